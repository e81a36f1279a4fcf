source flow/xc_slice_common.tcl
source flow/enable_tree.tcl

read_db $build/4_place_global.odb
read_corners {slow fast}
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl
read_sdc_strict constraints/xc_slice_func.sdc

# scan enable tree
# repair passes over a net held by case analysis, and the scan enable still needs its buffers. Four cuts a level
# leave groups of 1,256, 314 and then 79 loads, so a leaf size of 80 gives 64 leaves and 85 buffers in all, in
# place of the 263 or so that slew repair strung (run 22); a leaf size of 24 gave 341 (trial 23p)
unset_case_analysis [get_ports scan_en]
enable_tree scan_en scan_enable 80

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
report_design_area

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/5_place.odb
write_def $build/5_place.def
