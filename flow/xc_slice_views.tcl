source flow/xc_slice_common.tcl

set corner $::env(CORNER)

read_db $build/5_place.odb
read_corners $corner
source $platform/setRC.tcl
read_sdc_strict $build/xc_slice_views.sdc
estimate_parasitics -placement

# write_timing_model adds source latency to every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xc_slice_$corner -cell_name xc_slice $build/xc_slice_$corner.lib
