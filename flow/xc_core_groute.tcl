source [file dirname [info script]]/xc_core_load.tcl

read_db $core_dir/6_cts.odb

# probe cells carry a met5 pin and the lpflow cells other supplies, so repair must not pick them
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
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
# a partition input takes the gate and diode area of the partition's own cells on its net, from the routed
# partition (flow/slice_pin_antenna.py); with a default of 0.06 um2 in run 21 a single via4 onto a partition
# clock pin read 10.67 against 6.00, where the clkbuf_16 behind the pin has 0.852 um2 of gate
# the gate area is less what the partition's own wire takes of the ratio on its worst layer, since a top wire
# on the pin adds to that wire in the merged layout, which this check does not see
set channel [open $slice_dir/xc_slice_pin_antenna.txt]
set slice_pin_areas [dict create]
set pin_diodes {}
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 10} {
        error "unread line in $slice_dir/xc_slice_pin_antenna.txt: $line"
    }
    lassign $line pin gate diff length top_gate diode
    dict set slice_pin_areas $pin [list $top_gate $diff]
    if {$diode} {
        lappend pin_diodes $pin
    }
}
close $channel
foreach mterm [[[ord::get_db] findMaster xc_slice] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    if {![dict exists $slice_pin_areas [$mterm getName]]} {
        error "no antenna area for partition input [$mterm getName] in $slice_dir/xc_slice_pin_antenna.txt"
    }
    lassign [dict get $slice_pin_areas [$mterm getName]] gate diff
    [$mterm createDefaultAntennaModel] addGateAreaEntry $gate
    if {$diff > 0} {
        $mterm addDiffAreaEntry $diff
    }
}
foreach name {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
            [$mterm createDefaultAntennaModel] addGateAreaEntry 0.06
        }
    }
}

# partition clock taps
# the global router reaches a partition's clock pin, which sits on met4 in the middle of the blocked
# partition, only through met3 under the blockage, so the pins leave their nets for each global route and
# the tap nets get guides of their own
set taps {}
for {set slice 0} {$slice < 4} {incr slice} {
    set pin [$block findITerm u_slice$slice/clk]
    set net [$pin getNet]
    set buffer [[$net getFirstOutput] getInst]
    lassign [$buffer getLocation] x y
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] clk_slice${slice}_diode]
    $diode setLocation [expr {$x - 2 * 460}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend taps $pin $net
}

# a diode beside every other load of the h-tree
# the antenna round after detailed routing gave the tree's long wires diodes and new global routes without
# their guides, and they came back on met1 and met3 (run 20a, 185 ps on slice 1's branch), so each load
# carries its diode from the start
# and beside each leaf of a far branch that splits into groups, whose net has no guides: the engine's far
# branch took 330 um of met3 to its west leaf and broke the met3 side-area ratio (617 against 400) in a
# trial of run 22
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set tree_diodes 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    set splitter [expr {$driver ne "NULL" && [regexp {^clk_branch_\w+_far$} [[$driver getInst] getName]]}]
    if {[odb::dbStringProperty_find $net htree_first_leg] eq "NULL" && !$splitter} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        lassign [[$iterm getInst] getLocation] x y
        set diode [odb::dbInst_create $block $diode_master clk_tree_diode_$tree_diodes]
        $diode setLocation [expr {$x - 2 * 460}] $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        incr tree_diodes
    }
}
puts "h-tree load diodes: $tree_diodes"

# a diode beside each partition input whose own wire leaves no room for a top wire, one row outside the
# partition's edge, so that the router joins it to the pin on met1 or met2
set pin_diode_count 0
for {set slice 0} {$slice < 4} {incr slice} {
    set outline [[$block findInst u_slice$slice] getBBox]
    foreach pin $pin_diodes {
        set iterm [$block findITerm u_slice$slice/$pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {([$box yMin] + [$box yMax]) / 2 < ([$outline yMin] + [$outline yMax]) / 2} {
            set y [expr {[$outline yMin] - 2 * 2720}]
        } else {
            set y [expr {[$outline yMax] + 2720}]
        }
        set diode [odb::dbInst_create $block $diode_master pin_diode_$pin_diode_count]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        incr pin_diode_count
    }
}
puts "partition input diodes: $pin_diode_count"
# conb_1 beside some cells breaks npc.2, and the padding lives in the session, so each stage sets it again
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect

proc tap_pins {action} {
    foreach {pin net} $::taps {
        if {$action eq "connect"} {
            $pin connect $net
        } else {
            $pin disconnect
        }
    }
}

# global route
# clock wires stay off met1 and met2, whose resistance made the trunk of run 10b 0.56 ns slower than planned
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.0
source [file dirname [info script]]/htree_guides.tcl
htree_reserve
tap_pins disconnect
global_route -congestion_iterations 30 -allow_congestion
tap_pins connect

# repair on global routes
# wires of the top run far longer than placement estimates
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# long wires take repeaters of at least buf_4, as in the tree step, and hold repair takes the delay cells back
set weak_repeaters [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2 */sky130_fd_sc_hd__buf_1
    */sky130_fd_sc_hd__buf_2 */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__clkdlybuf*}]
set_dont_use $weak_repeaters

unset_case_analysis [get_ports scan_en]
# each repeater on the global routes reroutes its nets at once: with a wire length limit and a 40% margin
# the first pass had not finished after 30 minutes in run 16a, so the tree step cuts the long wires on the
# placement estimate and this repair keeps run 15's margin
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
# run 13 read +0.115 ns here and -0.115 ns on its extracted layout, on the scan output of slice 2's last chain
repair_timing -setup -setup_margin 0.3 -sequence "unbuffer,sizeup,buffer" -max_passes 40
# the extracted layout of run 12 left a scan stitch between the engine and top regions 0.11 ns short of hold
# at the fast corner after a margin of 0.08 here, so the margin is wider
unset_dont_use $weak_repeaters
repair_timing -hold -hold_margin 0.2
detailed_placement
global_connect

tap_pins disconnect
global_route -congestion_iterations 30 -congestion_report_file $reports/7_congestion.rpt -allow_congestion -verbose

# antennas on the global routes
# the macro inputs' gate area makes long top nets into them the usual case
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 50 -allow_congestion
tap_pins connect

# a second repair, global route and antenna round after the diodes added about 80 diodes to the south band
# west of the spine and put met5 wires beside the trunk, and detailed routing ended with 213 markers in run 16a,
# so the diodes stay as the first antenna round leaves them
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "the estimate on the global routes failed ($message), so the reports below read the placement estimate"
    estimate_parasitics -placement
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
}
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap} -digits 3

# h-tree guides
puts "h-tree nets guided: [htree_guides]"

# pclk feed
# the pin buffer's net to the strip and west channel taps runs on met5 between the straps
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^pclk_pin_\d+$} [[$driver getInst] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    foreach old [$net getGuides] {
        odb::dbGuide_destroy $old
    }
    foreach x $xs y $ys {
        foreach layer {li1 met1 met2 met3 met4} {
            guide $net $layer $x $y $x $y
        }
    }
    guide $net met5 [tcl::mathfunc::min {*}$xs] [expr {[tcl::mathfunc::min {*}$ys] - $gcell}] \
        [tcl::mathfunc::max {*}$xs] [expr {[tcl::mathfunc::max {*}$ys] + $gcell}]
}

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

write_db $core_dir/7_1_groute.odb
