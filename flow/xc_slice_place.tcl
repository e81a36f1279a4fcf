source flow/xc_slice_common.tcl

read_db $build/4_place_global.odb
read_corners {slow fast}
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl
read_sdc_strict constraints/xc_slice_func.sdc

estimate_parasitics -placement
repair_design
# the scan enable reaches every flop, and slew repair alone leaves it a chain
repair_timing -setup
report_design_area

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/5_place.odb
write_def $build/5_place.def
