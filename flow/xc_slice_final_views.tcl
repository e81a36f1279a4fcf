source flow/xc_slice_common.tcl

set corner $::env(CORNER)

read_db $build/final.odb
read_corners $corner
source $platform/setRC.tcl
source flow/extraction.tcl
extract_corner $corner

# the extraction reaches timing only through a spef
write_spef $build/final/xc_slice_$corner.spef
read_spef $build/final/xc_slice_$corner.spef
set ::clock_tree_built 1
read_sdc_strict $build/xc_slice_views.sdc

# mean clock pin to register latency, which the top's region trees are built to
set channel [open $build/final/xc_slice_latency_$corner.txt w]
puts $channel [format %.3f [mean_clock_arrival clk]]
close $channel

# write_timing_model adds source latency to every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xc_slice_$corner -cell_name xc_slice $build/final/xc_slice_$corner.lib
