source flow/xc_slice_common.tcl

read_db $build/3_pdn.odb
read_corners {slow fast}
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl

read_sdc_strict constraints/xc_slice_func.sdc
check_constraints $reports/4_check_setup.txt

set_global_routing_layer_adjustment met1-met4 0.2

# ties
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# the target leaves room above 48% for repair and the clock tree
global_placement -timing_driven -routability_driven -density 0.56 -skip_io

write_db $build/4_place_global.odb
