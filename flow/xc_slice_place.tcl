source flow/xc_slice_common.tcl

read_db $build/4_place_global.odb
read_corners {slow fast}
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl
read_sdc_strict constraints/xc_slice_func.sdc

estimate_parasitics -placement
# repair passes over a net held by case analysis, and the scan enable still needs its buffers
unset_case_analysis [get_ports scan_en]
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
