source [file dirname [info script]]/xc_core_load.tcl

read_db $core_dir/7_1_groute.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC)
set reports $core_dir/reports

# detailed route
# the router is stopped after a fixed number of passes, since markers near the south pins of slice 2 levelled
# out at about 300 after ten passes in an earlier run; what is left goes to sign-off
detailed_route -output_drc $reports/7_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 14 -verbose 1

# antennas left after the diodes on the global routes
# a round on a partly routed layout took the markers from 187 to 828 in run 10, so it runs only on a clean one
if {[drt::detailed_route_num_drvs] == 0 && [check_antennas] > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 10
    global_connect
    detailed_route -output_drc $reports/7_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 14 -verbose 1
}
check_antennas -report_file $reports/7_antennas.txt
puts "router violations: [drt::detailed_route_num_drvs]"

write_db $core_dir/7_route.odb
