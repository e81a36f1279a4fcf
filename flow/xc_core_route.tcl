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
# run 12 left 73 nets over the ratio after diodes with a margin of 50% on the global routes, so one round
# follows on the detailed routes; in run 10 such a round from 187 markers ended at 828, so it runs only on a
# layout with few markers left
# the partitions' clock pins leave their nets meanwhile, since the global router cannot reach them (GRT-0232)
if {[drt::detailed_route_num_drvs] < 20 && [check_antennas] > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    source [file dirname [info script]]/htree_guides.tcl
    htree_reserve
    set taps {}
    for {set slice 0} {$slice < 4} {incr slice} {
        set pin [$block findITerm u_slice$slice/clk]
        lappend taps $pin [$pin getNet]
        $pin disconnect
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    foreach {pin net} $taps {
        $pin connect $net
    }
    global_connect
    # the antenna round writes fresh global routes for every net, and the h-tree's would let detailed routing
    # lay its wires on met3: the first wires of four region branches took 81 to 584 um of met3 in run 22
    puts "h-tree nets guided again: [htree_guides]"
    detailed_route -output_drc $reports/7_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
}
check_antennas -report_file $reports/7_antennas.txt
puts "router violations: [drt::detailed_route_num_drvs]"

write_db $core_dir/7_route.odb
