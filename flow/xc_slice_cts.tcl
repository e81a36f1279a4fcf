source flow/xc_slice_common.tcl

read_db $build/5_place.odb
read_corners {slow fast}
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl
read_sdc_strict constraints/xc_slice_func.sdc

# a buffer at every port (the electrical rule of the sign-off); the clock port keeps its pin for the
# tree, and the scan enable, held by case analysis in the functional SDC, is freed for the command
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
set_case_analysis 0 [get_ports scan_en]

# clock tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_clock_inverters
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -dont_use_dummy_load -repair_clock_nets
detailed_placement

# port budgets move to the mean arrival of the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict constraints/xc_slice_func.sdc

set report $reports/6_cts_tree.txt
report_cts -out_file $report
foreach corner {slow fast} {
  report_clock_latency -scenes $corner >> $report
  puts [format "mean clock arrival at %s: %.3f ns" $corner [mean_clock_arrival clk $corner]]
}

# repair
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.08
report_design_area

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/6_1_cts.odb
