source [file dirname [info script]]/xc_core_load.tcl

read_db $core_dir/6_cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $core_dir/reports
file mkdir $reports

# antenna gate area on macro inputs
# neither the sram lefs nor the partition abstract give one, so wires into them would pass check_antennas
# here and break the rule in the merged layout
foreach name {xc_slice sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
            [$mterm createDefaultAntennaModel] addGateAreaEntry 0.06
        }
    }
}

# global route
set_routing_layers -signal met1-met5 -clock met1-met5
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1
global_route -congestion_iterations 30 -congestion_report_file $reports/7_congestion.rpt -allow_congestion -verbose

# band mouths
# wires that cross the cut between each inner partition and the spine, in the north and south bands
proc crossings {x y0 y1} {
    set counts [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] < $x && [$box xMax] > $x && [$box yMax] > $y0 && [$box yMin] < $y1} {
                dict incr counts [[$guide getLayer] getName]
            }
        }
    }
    return $counts
}
set core [$block getCoreArea]
set slice1 [[$block findInst u_slice1] getBBox]
set slice2 [[$block findInst u_slice2] getBBox]
set report [open $reports/7_band_mouths.txt w]
foreach {side x} [list west [expr {[$slice1 xMax] + 2 * $dbu}] east [expr {[$slice2 xMin] - 2 * $dbu}]] {
    foreach {band y0 y1} [list north [$slice1 yMax] [$core yMax] south [$core yMin] [$slice1 yMin]] {
        set line [format "%s cut at x %.2f um, %s band %.2f um high:" $side [expr {$x / double($dbu)}] $band \
            [expr {($y1 - $y0) / double($dbu)}]]
        dict for {layer count} [crossings $x $y0 $y1] {
            append line " $layer $count"
        }
        puts $line
        puts $report $line
    }
}
close $report

# antennas at global route
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# detailed route
detailed_route -output_drc $reports/7_route_drc.rpt -drc_report_iter_step 10 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2
    detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/7_antennas.txt
puts "router violations: [drt::detailed_route_num_drvs]"

write_db $core_dir/7_route.odb
