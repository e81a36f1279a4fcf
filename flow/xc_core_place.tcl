source [file dirname [info script]]/xc_core_load.tcl

read_db $core_dir/3_pdn.odb
read_sdc $::env(CORE_SDC)
source $platform/setRC.tcl

# taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
global_connect

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# global placement
# buffer pruning stops timing-driven rebuffering of the settings fan-out (RSZ-2008), so it is off
set_opt_config -disable_buffer_pruning true
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# electrical repair
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# detailed placement
detailed_placement

# legalization moves repair buffers off the partitions, which leaves long wires behind
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set reports $core_dir/reports
foreach corner {slow fast} {
    set report $reports/5_place_$corner.rpt
    set summary [open $report w]
    puts $summary [format "setup  wns %8.3f  tns %10.3f" [sta::worst_slack -max -scene $corner] \
        [sta::total_negative_slack -max -scene $corner]]
    puts $summary [format "hold   wns %8.3f  tns %10.3f" [sta::worst_slack -min -scene $corner] \
        [sta::total_negative_slack -min -scene $corner]]
    close $summary
    report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 10 -fields {slew capacitance fanout} >> $report
    report_check_types -scenes $corner -violators -max_slew -max_capacitance -max_fanout >> $report
}
report_design_area > $reports/5_place_area.rpt

write_db $core_dir/5_place.odb
