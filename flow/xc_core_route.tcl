source [file dirname [info script]]/xc_core_load.tcl

read_db $core_dir/7_1_groute.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC)
set reports $core_dir/reports

# detailed route, then antennas left after the repair on the global routes
detailed_route -output_drc $reports/7_route_drc.rpt -drc_report_iter_step 10 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/7_antennas.txt
puts "router violations: [drt::detailed_route_num_drvs]"

write_db $core_dir/7_route.odb
