source [file dirname [info script]]/xc_core_load.tcl

set flow_dir [file dirname [info script]]
read_db $core_dir/7_route.odb

# probe cells carry a met5 pin and the lpflow cells other supplies, and strings of the smallest buffers ran
# about 2 ns a millimetre on the top's wires
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* \
    */sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__buf_1}]
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/htree_guides.tcl
set reports $core_dir/reports
file mkdir $reports

# extraction in a session of its own
# extracting in this session rewrites wires that detailed_route then cannot read back (DRT-1010), so each
# routed state is written out, extracted with the kit's rules by flow/xc_core_eco_extract.tcl and read back
proc read_extracted {database} {
    set log $::core_dir/logs/7_eco_extract.log
    set ::env(EXTRACT_ODB) $database
    set ::env(EXTRACT_SPEF) $::core_dir/7_eco
    if {[catch {exec openroad -no_init -exit -threads [ord::thread_count] -log $log \
            $::flow_dir/xc_core_eco_extract.tcl >& /dev/null}]} {
        error "extraction of $database failed, see $log"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::core_dir/7_eco_$corner.spef
    }
}

# the placement estimate stays the source for every net that repair changes
estimate_parasitics -placement
read_extracted $core_dir/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC)

# clock nets
# the tree step owns them: no clock net is buffered or rerouted here, the tree's buffers are held, and the
# registers and gates on them keep their size, since holding those cells would also bar buffers ahead of
# their data pins (RSZ-3006)
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] $net
    }
}
foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] > 0 && [sta::is_clock [lindex $drivers 0]]} {
        set net [sta::sta_to_db_net $net]
        dict set clock_nets [$net getName] $net
    }
}
set held_nets {}
set held_cells {}
set families {}
dict for {name net} $clock_nets {
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]} continue
        set tree_cell 1
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![dict exists $clock_nets [[$pin getNet] getName]]} {
                set tree_cell 0
            }
        }
        if {$tree_cell} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        } else {
            lappend families "*/[regsub {_[0-9]+$} [$master getName] {}]_*"
        }
    }
}
set families [lsort -unique $families]
set_dont_use [get_lib_cells $families]
puts "clock nets held: [dict size $clock_nets], tree cells held: [llength $held_cells], families kept at their size: $families"

proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            lappend shapes [list [[$item cget -layer] getName] [$shape isVia] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# the net of a pin or port, by its name in the database and in the timer
proc net_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -of_objects $pin]
        return [list [[sta::sta_to_db_net $net] getName] [get_full_name $net]]
    }
    return [list [[[sta::sta_to_db_port [get_ports $name]] getNet] getName] $name]
}

# pins over the slew or capacitance limit at one corner, as {check pin net timer_net}
# scan_en is free while they are listed, since the shift mode times its fan-out
proc limit_violators {corner} {
    set file $::reports/7_eco_limits.tmp
    unset_case_analysis [get_ports scan_en]
    report_check_types -scenes $corner -max_slew -max_capacitance -violators > $file
    set_case_analysis 0 [get_ports scan_en]
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    file delete $file
    set violators {}
    set check ""
    foreach line $lines {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} {
            set check $kind
        } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            if {$check eq ""} {
                error "violator line outside a slew or capacitance section: $line"
            }
            lappend violators [list $check $pin {*}[net_of $pin]]
        } elseif {[string match *VIOLATED* $line]} {
            error "unparsed violator line: $line"
        }
    }
    return [lsort -unique $violators]
}

proc signal_violator_nets {} {
    set nets [dict create]
    foreach corner {slow fast} {
        foreach violator [limit_violators $corner] {
            lassign $violator check pin name timer_name
            if {![dict exists $::clock_nets $name]} {
                dict set nets $name $timer_name
            }
        }
    }
    return $nets
}

# gates over the antenna ratio, as {net pin}
proc antenna_gates {file} {
    check_antennas -report_file $file
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set gates {}
    set net ""
    set pin ""
    foreach line $lines {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin eq ""} {
                error "antenna violation without a pin in $file: $line"
            }
            lappend gates [list $net $pin]
        }
    }
    return [lsort -unique $gates]
}

proc router_markers {file} {
    if {![file readable $file]} {
        error "no router report at $file"
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# slack, limit violators, antenna nets and router markers, written to one report
proc figures {name markers} {
    set report [open $::reports/7_eco_$name.txt w]
    set figures [dict create]
    foreach corner {slow fast} {
        foreach {check min_max} {setup max hold min} {
            set wns [sta::worst_slack -$min_max -scene $corner]
            set tns [sta::total_negative_slack -$min_max -scene $corner]
            dict set figures $corner $check [list $wns $tns]
            puts $report [format "%-5s %-6s wns %8.3f  tns %9.3f" $corner $check $wns $tns]
        }
    }
    set listing {}
    foreach corner {slow fast} {
        set counts [dict create slew,clock 0 slew,signal 0 capacitance,clock 0 capacitance,signal 0]
        foreach violator [limit_violators $corner] {
            lassign $violator check pin net timer_net
            set kind [expr {[dict exists $::clock_nets $net] ? "clock" : "signal"}]
            dict incr counts $check,$kind
            lappend listing [format "%-5s %-11s %-6s %-45s %s" $corner $check $kind $pin $net]
        }
        foreach check {slew capacitance} {
            set clock [dict get $counts $check,clock]
            set signal [dict get $counts $check,signal]
            puts $report [format "%-5s %-11s pins over %4d  on clock nets %4d  on signal nets %4d" \
                $corner $check [expr {$clock + $signal}] $clock $signal]
            dict set figures $corner $check $signal
        }
    }
    set antenna_nets [dict create]
    foreach gate [antenna_gates $::reports/7_eco_${name}_antennas.txt] {
        lassign $gate net pin
        dict set antenna_nets $net [expr {[dict exists $::clock_nets $net] ? "clock" : "signal"}]
        lappend listing [format "antenna %-6s %-45s %s" [dict get $antenna_nets $net] $pin $net]
    }
    set clock [llength [lsearch -all [dict values $antenna_nets] clock]]
    set signal [expr {[dict size $antenna_nets] - $clock}]
    puts $report [format "antenna nets %d  clock %d  signal %d" [dict size $antenna_nets] $clock $signal]
    puts $report "router markers $markers"
    puts $report ""
    puts $report [join $listing \n]
    close $report
    dict set figures antenna $signal
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    return $figures
}

set before [figures before [router_markers $reports/7_route_drc.rpt]]

proc snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $state
}

# signal nets at new, resized or moved cells
proc touched_nets {before} {
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
                [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}

# legalisation of the new cells and routing of every net that they touch
proc reroute {before} {
    set block [ord::get_db_block]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect

    set touched [touched_nets $before]
    dict for {name net} $touched {
        if {[dict exists $::clock_nets $name]} {
            error "clock net $name would be rerouted"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "cells changed: [expr {[llength [$block getInsts]] - [dict size $before]}] new, nets rerouted: [dict size $touched]"

    # the global router would otherwise rip up and reroute untouched nets round the full partition columns
    # an incremental global route after a round with held tree wires drops the wires of clk_root_0_out, engine_clk
    # and slice_clk, so the tree's wires are kept off their nets while it runs
    set kept {}
    dict for {name net} $::tree_nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "tree net $name has no wire ahead of the global route"
        }
        $wire detach
        lappend kept $net $wire
    }
    global_route -end_incremental -allow_congestion
    foreach {net wire} $kept {
        if {[$net getWire] ne "NULL"} {
            error "the global router gave tree net [$net getName] a wire of its own"
        }
        $wire attach $net
    }
    htree_guides
    set held [hold_tree_wires $::tree_nets]
    detailed_route -output_drc $::reports/7_eco_drc.rpt -verbose 1
    release_tree_wires $held
}

# the point of a routed wire about halfway from its driver to its farthest load, and that load's place and
# distance from the driver
# a port counts as the driver of an input's net and as a load of an output's: in run 21 the last two nets over
# the slew limit were port nets, alarm_map routed 1,000 um round slice 0 on met1 and met2, and ingress_data[984]
# 300 um along the south edge to an input buffer 56 um from its pin
proc halfway {net} {
    set boxes {}
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getIoType] [[lindex [$bterm getBPins] 0] getBBox]
    }
    if {[$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getBBox]
    } elseif {[lsearch -exact $boxes INPUT] >= 0} {
        set driver [lindex $boxes [expr {[lsearch -exact $boxes INPUT] + 1}]]
    } else {
        return {}
    }
    set x0 [$driver xCenter]
    set y0 [$driver yCenter]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend boxes LOAD [$iterm getBBox]
        }
    }
    set far -1
    foreach {kind box} $boxes {
        if {$kind eq "INPUT"} continue
        set distance [expr {abs([$box xCenter] - $x0) + abs([$box yCenter] - $y0)}]
        if {$distance > $far} {
            set far $distance
            set x1 [$box xCenter]
            set y1 [$box yCenter]
        }
    }
    # a net that reaches only macro pins has no input signal load to measure from
    if {$far < 0} {
        return {}
    }
    set step [expr {$::dbu / 2}]
    set best inf
    set point {}
    foreach shape [wire_shapes $net] {
        lassign $shape layer via xmin ymin xmax ymax
        if {$via} continue
        if {$xmax - $xmin >= $ymax - $ymin} {
            set y [expr {($ymin + $ymax) / 2}]
            set samples {}
            for {set x $xmin} {$x <= $xmax} {incr x $step} {
                lappend samples $x $y
            }
        } else {
            set x [expr {($xmin + $xmax) / 2}]
            set samples {}
            for {set y $ymin} {$y <= $ymax} {incr y $step} {
                lappend samples $x $y
            }
        }
        foreach {x y} $samples {
            set gap [expr {abs(abs($x - $x0) + abs($y - $y0) - abs($x - $x1) - abs($y - $y1))}]
            if {$gap < $best} {
                set best $gap
                set point [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
            }
        }
    }
    if {$point eq ""} {
        return {}
    }
    return [list $point [list $x1 $y1 $far]]
}

proc wire_length {net} {
    set length 0
    foreach shape [wire_shapes $net] {
        lassign $shape layer via xmin ymin xmax ymax
        if {!$via} {
            incr length [expr {max($xmax - $xmin, $ymax - $ymin)}]
        }
    }
    return $length
}

# the router may move clock wires beside the nets that it reroutes, and the result lists each one that it moved
set clock_wires [dict create]
dict for {name net} $clock_nets {
    dict set clock_wires $name [list [wire_shapes $net] [wire_length $net]]
}

# h-tree wires
# the tree step laid and matched the wires from the trunk to the taps and those of the far branches on its
# guides; the router works with them held (hold_tree_wires), and a round that moves one is still refused; the
# region trees below the taps may move
source [file dirname [info script]]/clock_tree_nets.tcl
set tree_nets [dict create]
foreach net [htree_nets $block] {
    dict set tree_nets [$net getName] $net
}
dict for {name net} $tree_nets {
    if {![dict exists $clock_wires $name]} {
        error "tree net $name is not a clock net"
    }
}
puts "tree nets whose wires must stay: [dict size $tree_nets]"

# h-tree wires held while the router works
# the router rips up and reroutes every net in a region that it repairs, whatever the wire's type or the net's
# dont_touch, so it can move a tree wire beside a partition clock pin. Shapes of a special net are fixed
# obstacles to it, but the router crashes on a special net with instance pins (in updateDbAccessPoints) and on
# a port without a net (in processBTermsAboveTopLayer). So each tree net's
# shapes are copied to a special net of their own, its wire is taken off it and kept aside, its cell pins are
# taken off it and its port is put on a net of its own, which leaves the router nothing of it to route; after
# detailed_route the pins, the port, the kept wire and the guides are put back and the special net is removed.
# A net left without guides loses its wire at the next incremental global route. A tree cell
# is dont_touch here, which bars any change to its pins, so that is lifted around each one
proc hold_tree_wires {tree_nets} {
    set block [ord::get_db_block]
    set held {}
    dict for {name net} $tree_nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "tree net $name has no wire to hold"
        }
        set holder [odb::dbNet_create $block "held_wire_[$net getId]"]
        $holder setSpecial
        set swire [odb::dbSWire_create $holder ROUTED]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set item [odb::dbWirePathShape]
        set count 0
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                set point [$item cget -point]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    if {$via eq "NULL"} {
                        error "tree net $name has a via without a master"
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    set w [expr {[$shape xMax] - [$shape xMin]}]
                    set h [expr {[$shape yMax] - [$shape yMin]}]
                    odb::dbSBox_create $swire [$item cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                        NONE [expr {$w >= $h ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}] [expr {min($w, $h)}]
                }
                incr count
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
        }
        set touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        set iterms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $inst setDoNotTouch $inst_touch
            lappend iterms $iterm
        }
        set bterms {}
        foreach bterm [$net getBTerms] {
            set port_net [odb::dbNet_create $block "held_port_[$bterm getId]"]
            $bterm connect $port_net
            lappend bterms $bterm $port_net
        }
        $wire detach
        lappend held [list $net $wire $holder $count $iterms $bterms $touch $guides]
    }
    return $held
}

proc release_tree_wires {held} {
    foreach entry $held {
        lassign $entry net wire holder count iterms bterms touch guides
        set boxes 0
        foreach swire [$holder getSWires] {
            incr boxes [llength [$swire getWires]]
        }
        odb::dbNet_destroy $holder
        if {$boxes != $count} {
            error "tree net [$net getName] held $count shapes and gives back $boxes"
        }
        if {[$net getWire] ne "NULL"} {
            error "the router gave tree net [$net getName] a wire of its own"
        }
        foreach iterm $iterms {
            set inst [$iterm getInst]
            set inst_touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect $net
            $inst setDoNotTouch $inst_touch
        }
        foreach {bterm port_net} $bterms {
            $bterm connect $net
            odb::dbNet_destroy $port_net
        }
        $wire attach $net
        foreach entry $guides {
            lassign $entry layer via_layer x0 y0 x1 y1 congested jumper to_term
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $to_term
        }
        $net setDoNotTouch $touch
    }
}

# gates over the antenna ratio on signal nets
proc signal_antenna_gates {} {
    set gates {}
    foreach gate [antenna_gates $::reports/7_eco_antennas.txt] {
        if {![dict exists $::clock_nets [lindex $gate 0]]} {
            lappend gates $gate
        }
    }
    return $gates
}

# slew, capacitance and antennas on signal nets
# each round is judged on a fresh extraction and on the routed wires, and another follows until nothing is left
# to repair or the count of nets and gates has not fallen in two rounds: in run 29 the third round's reroute
# put one net over a limit as it cleared another, and a stop at the first round without progress left both
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set repeater 0
set markers [router_markers $reports/7_route_drc.rpt]
set last inf
set stalls 0
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 6}]
for {set round 1} {$round <= $rounds} {incr round} {
    set violator_nets [signal_violator_nets]
    set gates [signal_antenna_gates]

    # nets on paths that already miss setup keep their wires
    # in a trial of run 20 a repeater halfway along the 1,118 um feed of scan_out[11] cleared its slew but cost
    # that test output 0.178 ns, since on these lengths a buf_8 adds more delay than it takes out of the wire
    set kept {}
    dict for {name timer_name} $violator_nets {
        set driver [get_pins -quiet -of_objects [get_nets $timer_name] -filter "direction == output"]
        if {$driver ne "" && [get_property $driver slack_max] < 0} {
            lappend kept [$block findNet $name]
            dict unset violator_nets $name
            puts [format "kept for setup: %s, %.3f ns at %s" $name [get_property $driver slack_max] \
                [get_full_name $driver]]
        }
    }
    set count [expr {[dict size $violator_nets] + [llength $gates]}]
    puts "round $round: signal nets over a limit [dict size $violator_nets], gates over the antenna ratio [llength $gates]"
    if {$count == 0} break
    if {$count >= $last} {
        incr stalls
        if {$stalls >= 2} break
    }
    set last [expr {min($last, $count)}]

    set state [snapshot]
    global_route -start_incremental
    foreach net $kept {
        $net setDoNotTouch 1
    }

    # long wires take a buf_8 halfway along their route, which drives the loads beyond it
    # repair spaces its buffers along the steiner tree of the pins, which runs straight across partitions and
    # srams, so its buffers land off the wire, and the routed wire may go round through a band at several times
    # the length that repair assumed
    # repair also misses nets that the router lengthened: in the trial of run 28 three o21ai_4 in the west
    # channel drove 0.04 to 0.05 pF into a single buffer 120 um away (0.51 to 0.57 ns at the slow corner)
    # through five rounds, so every net over a limit with 100 um of wire or more takes the repeater
    dict for {name timer_name} $violator_nets {
        set net [$block findNet $name]

        # a register keeps its size, so a register over a limit gets a buf_8 beside it for all its loads: in run 29
        # a halfway repeater each round left u_apb_port.state[1]_reg's sdfrtp_2 at 0.56 ns
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
            set box [[$driver getInst] getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            puts [format "buffer beside register %s at %.2f %.2f um" [[$driver getInst] getName] {*}$point]
            insert_buffer -net $timer_name -load_pins [get_pins -of_objects [get_nets $timer_name] -filter "direction == input"] \
                -buffer_cell sky130_fd_sc_hd__buf_8 -location $point \
                -buffer_name eco_repeater_$repeater -net_name eco_repeater_$repeater
            incr repeater
            continue
        }

        if {[wire_length $net] < 100 * $dbu} continue
        lassign [halfway $net] point far
        if {$point eq ""} continue
        lassign $far x1 y1 distance
        set loads [get_pins -of_objects [get_nets $timer_name] -filter "direction == input"]
        set loads [lmap pin $loads {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            expr {abs([$box xCenter] - $x1) + abs([$box yCenter] - $y1) <= $distance / 2 ? $pin : [continue]}
        }]
        puts [format "repeater halfway along %s (%.0f um routed) at %.2f %.2f um for %d loads" $name \
            [expr {[wire_length $net] / double($dbu)}] {*}$point [llength $loads]]
        if {[llength [$net getBTerms]] > 0} {
            # a port net: the repeater takes every load beyond the driver, or the whole net behind an input port
            insert_buffer -net $timer_name -buffer_cell sky130_fd_sc_hd__buf_8 -location $point \
                -buffer_name eco_repeater_$repeater -net_name eco_repeater_$repeater
        } else {
            insert_buffer -net $timer_name -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_8 -location $point \
                -buffer_name eco_repeater_$repeater -net_name eco_repeater_$repeater
        }
        incr repeater
    }

    # drivers too weak for their load
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    foreach net $kept {
        $net setDoNotTouch 0
    }

    # a gate over the antenna ratio gets a diode beside it, and a macro pin a buf_8 beside it instead, since
    # the 0.06 um2 gate area given to macro inputs leaves ratios that no row of diodes covers
    foreach gate $gates {
        set pin [lindex $gate 1]
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "antenna report names $pin, which is not in the database"
        }
        set timer_pin [string map {\\ ""} $pin]
        set box [$iterm getBBox]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set point [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
            puts [format "repeater beside %s at %.2f %.2f um" $pin {*}$point]
            insert_buffer -net [lindex [net_of $timer_pin] 1] -load_pins [get_pins $timer_pin] \
                -buffer_cell sky130_fd_sc_hd__buf_8 -location $point \
                -buffer_name eco_antenna_$repeater -net_name eco_antenna_$repeater
        } else {
            puts "diode beside $pin"
            set diode [odb::dbInst_create $block $diode_master eco_antenna_$repeater]
            $diode setLocation {*}[[$iterm getInst] getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect [$iterm getNet]
        }
        incr repeater
    }
    reroute $state
    set markers [drt::detailed_route_num_drvs]

    write_db $core_dir/7_eco_unchecked.odb
    read_extracted $core_dir/7_eco_unchecked.odb
}

# a case script damages the result ahead of the checks, for check-eco-cases
if {[info exists ::env(ECO_CASE_SCRIPT)]} {
    source $::env(ECO_CASE_SCRIPT)
}

# result
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
write_db $core_dir/7_eco_unchecked.odb
read_extracted $core_dir/7_eco_unchecked.odb
set after [figures after $markers]

set moved {}
set tree_moved {}
dict for {name net} $clock_nets {
    lassign [dict get $clock_wires $name] shapes length
    if {[wire_shapes $net] ne $shapes} {
        set kind [expr {[dict exists $tree_nets $name] ? "tree" : "other"}]
        lappend moved [format "clock wire moved by the router %-6s %-40s %8.1f um, was %8.1f um" $kind $name \
            [expr {[wire_length $net] / double($dbu)}] [expr {$length / double($dbu)}]]
        if {$kind eq "tree"} {
            lappend tree_moved $name
        }
    }
}
set report [open $reports/7_eco_after.txt a]
puts $report [join $moved \n]
close $report
set failures {}
if {$markers > 0} {
    lappend failures "the router left $markers violations (reports/7_eco_drc.rpt)"
}
if {[dict get $after antenna] > 0} {
    lappend failures "[dict get $after antenna] signal nets break an antenna rule (reports/7_eco_after_antennas.txt)"
}
if {[llength $tree_moved] > 0} {
    lappend failures "clock tree wires changed by the repair: [join $tree_moved {, }] (reports/7_eco_after.txt)"
}

# a positive slack may fall by at most 20 ps, twice what the three rounds of run 22 took from the setup slack
# at the slow corner (0.468 to 0.458 ns)
set slack_loss 0.020
foreach corner {slow fast} {
    foreach check {setup hold} {
        lassign [dict get $before $corner $check] wns_before tns_before
        lassign [dict get $after $corner $check] wns_after tns_after
        if {$wns_after < min($wns_before, 0.0) - 0.0005 || $tns_after < $tns_before - 0.0005} {
            lappend failures [format "%s at the %s corner is worse: wns %.3f ns, tns %.3f ns, from %.3f and %.3f ns" \
                $check $corner $wns_after $tns_after $wns_before $tns_before]
        } elseif {$wns_before > 0.0 && $wns_after < $wns_before - $slack_loss - 0.0005} {
            lappend failures [format "%s slack at the %s corner fell by %.0f ps, from %.3f to %.3f ns, more than %.0f ps" \
                $check $corner [expr {($wns_before - $wns_after) * 1000}] $wns_before $wns_after [expr {$slack_loss * 1000}]]
        }
    }
}
# a repair that leaves markers, signal antennas, worse timing or a moved tree wire is not taken: the routed
# database goes on in its place, so that the rest of the flow and sign-off judge the layout as routed, and the
# refusal is written
set refusal $reports/7_eco_refused.txt
file delete $refusal
if {[llength $failures] > 0} {
    set channel [open $refusal w]
    puts $channel [join $failures \n]
    close $channel
    puts "eco stage refused, 7_eco_unchecked.odb kept for inspection and 7_route.odb taken: [join $failures {; }]"
    file copy -force $core_dir/7_route.odb $core_dir/7_eco.odb
} else {
    file rename -force $core_dir/7_eco_unchecked.odb $core_dir/7_eco.odb
}
