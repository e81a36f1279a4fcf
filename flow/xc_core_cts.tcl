source [file dirname [info script]]/xc_core_load.tcl

read_db $core_dir/5_place.odb

# probe cells carry a met5 pin and the lpflow cells other supplies, so repair must not pick them
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
source $platform/setRC.tcl
read_sdc $::env(CORE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_buffer sky130_fd_sc_hd__clkbuf_16

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_of {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}


proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# buffers in a row ahead of the sinks, the first location next to the driver
# insert_buffer names the new net after the driver or the load side depending on the driver, so each buffer
# goes in on whatever net then reaches the sinks
proc chain {sinks prefix master locations} {
    set index 0
    foreach location $locations {
        set net [get_full_name [get_nets -of_objects [get_pins [lindex $sinks 0]]]]
        insert_buffer -net $net -load_pins $sinks -buffer_cell $master -location $location \
            -buffer_name ${prefix}_$index -net_name ${prefix}_$index
        incr index
    }
}

proc driver_of {pin} {
    return [[[[ord::get_db_block] findITerm $pin] getNet] getFirstOutput]
}

# h-tree geometry
# the root sits in the spine channel between the sram columns, level with the partitions' clock pins
set map_box [box_of u_map.u_sram]
set east_box [box_of u_settings2.u_sram]
set root_x [expr {([lindex $map_box 2] + [lindex $east_box 0]) / 2}]
set slice_pin [lindex [[[[ord::get_db] findMaster xc_slice] findMTerm clk] getMPins] 0]
set pin_box [lindex [$slice_pin getGeometry] 0]
set slice_origin [box_of u_slice0]
set root_y [expr {[lindex $slice_origin 1] + [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]}]
set west_channel [expr {([lindex [box_of u_slice1] 2] + [lindex $map_box 0]) / 2}]
set east_channel [expr {([lindex [box_of u_settings1.u_sram] 2] + [lindex [box_of u_slice2] 0]) / 2}]
set west_strip [expr {([um [[$block getCoreArea] xMin]] + [lindex $slice_origin 0]) / 2}]
puts [format "h-tree root at %.2f %.2f um, channels at %.2f and %.2f um" $root_x $root_y $west_channel $east_channel]

# sinks of the top branch and of the engine
set clk_net [[$block findBTerm clk] getNet]
set gates {}
set top_sinks {}
foreach iterm [$clk_net getITerms] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
    } elseif {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend top_sinks [pin_name $iterm]
    }
}
if {[llength $gates] != 5} {
    error "expected five root gates on clk, found [llength $gates]"
}

# srams leave the tree builder and join the leaf net of their nearest register after it
# the builder puts macro sinks on a tree of their own, which clocks them well ahead of the registers
set sram_pins {}
set register_of [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
        dict lappend register_of [[$inst findITerm CLK] getNet] $inst
    }
}
foreach net [list $clk_net [$block findNet engine_clk]] {
    foreach iterm [$net getITerms] {
        if {![string match sky130_sram_* [[[$iterm getInst] getMaster] getName]]} continue
        set pin [$iterm getBBox]
        set nearest ""
        set shortest inf
        foreach register [dict get $register_of $net] {
            lassign [$register getLocation] x y
            set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
            if {$distance < $shortest} {
                set shortest $distance
                set nearest $register
            }
        }
        lappend sram_pins [list $iterm $nearest]
        set top_sinks [lsearch -all -inline -not -exact $top_sinks [pin_name $iterm]]
    }
}
foreach entry $sram_pins {
    [lindex $entry 0] disconnect
}

# top branches, one for each quadrant around the root, each behind a buf_8 that drives the wire to its tree
# (a buf_4 there gave 0.69 ns slews in run 13); the tree builder skips a net whose driver is a clkbuf, which
# left run 14 without region trees
# a single tree over the whole die spread its registers over 0.93 ns on the extracted layout of run 12
# registers in the strip west of slice 0 form a fifth region, whose tap sits in the strip, since a quadrant's
# tree reached them across two partitions with a 1.1 ns slew in run 12a
set quadrant_sinks [dict create]
foreach pin $top_sinks {
    set box [[$block findITerm $pin] getBBox]
    if {[um [$box xCenter]] < [lindex $slice_origin 0]} {
        set quadrant 4
    } else {
        set quadrant [expr {([um [$box xCenter]] > $root_x) + 2 * ([um [$box yCenter]] > $root_y)}]
    }
    dict lappend quadrant_sinks $quadrant $pin
}
set top_taps {}
foreach quadrant [lsort [dict keys $quadrant_sinks]] {
    if {$quadrant == 4} {
        # a buffer beside the root drives the wire to the strip, so that the root's own net stays short;
        # with the strip tap on the root's net, run 15's root net ran 1.3 mm to the strip, carried 55 antenna
        # diodes and reached the root gates with a 0.57 ns slew at the slow corner
        set location [list [list [expr {$root_x - 24}] $root_y] [list $west_strip [expr {$root_y + 12}]]]
    } else {
        set side_x [expr {$quadrant % 2 ? 1 : -1}]
        set side_y [expr {$quadrant / 2 ? 1 : -1}]
        set location [list [list [expr {$root_x + 24 * $side_x}] [expr {$root_y + 12 * $side_y}]]]
    }
    chain [dict get $quadrant_sinks $quadrant] clk_top_match$quadrant sky130_fd_sc_hd__buf_8 $location
    set tap [[driver_of [lindex [dict get $quadrant_sinks $quadrant] 0]] getInst]
    lappend top_taps $tap
    foreach pin [dict get $quadrant_sinks $quadrant] {
        dict set top_tap_of [lindex [split $pin /] 0] [$tap getName]
    }
}

# root and trunk from the west pin
set root_sinks [lmap gate $gates {pin_name [$gate findITerm CLK]}]
# each branch joins the root at the head of its chain of buffers
foreach tap $top_taps {
    set head $tap
    while {1} {
        set upstream [[[$head findITerm A] getNet] getFirstOutput]
        if {$upstream eq "NULL" || ![string match clk_top_match* [[$upstream getInst] getName]]} break
        set head [$upstream getInst]
    }
    lappend root_sinks [pin_name [$head findITerm A]]
}
chain $root_sinks clk_root $clock_buffer [list [list $root_x $root_y]]
set root [[driver_of [lindex $root_sinks 0]] getInst]
chain [list [pin_name [$root findITerm A]]] clk_trunk $clock_buffer [list [list $west_strip $root_y] [list $west_channel $root_y]]

# root gates around the root
set offsets {{-8 6} {8 6} {-8 -6} {8 -6} {0 12}}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
foreach gate $gates offset $offsets {
    $gate setLocation [expr {round(($root_x + [lindex $offset 0]) * $dbu)}] \
        [expr {round(($root_y + [lindex $offset 1]) * $dbu)}]
    $gate setPlacementStatus PLACED
}

# partition branches
# each gate drives a buffer beside it and one in the channel beside its partition pair
for {set slice 0} {$slice < 4} {incr slice} {
    set channel [expr {$slice < 2 ? $west_channel : $east_channel}]
    set side [expr {$slice < 2 ? -1 : 1}]
    chain [list u_slice$slice/clk] clk_slice$slice $clock_buffer [list \
        [list [expr {$root_x + 16 * $side}] [expr {$root_y + ($slice % 2 ? 6 : -6)}]] \
        [list $channel $root_y]]
}

# pclk buffer at its pin
# the tree builder puts its root at the sinks' centre, which leaves the pin's driver a wire across the die
set pclk_pin [lindex [[$block findBTerm pclk] getBPins] 0]
set pclk_sinks [lmap iterm [[[$block findBTerm pclk] getNet] getITerms] {pin_name $iterm}]
set pclk_y [um [[$pclk_pin getBBox] yCenter]]
chain $pclk_sinks pclk_pin sky130_fd_sc_hd__buf_8 [list [list $west_strip $pclk_y]]
set pclk_tap [[driver_of [lindex $pclk_sinks 0]] getInst]

# the apb registers lie in the west strip and in the west channel, so each group gets its own tap
# one tree over both crossed slices 0 and 1 twice, with 1.0 ns slews in run 12a
set pclk_groups [dict create]
foreach pin $pclk_sinks {
    set box [[$block findITerm $pin] getBBox]
    dict lappend pclk_groups [expr {[um [$box xCenter]] < [lindex $slice_origin 0] ? "west" : "channel"}] $pin
}
set pclk_taps {}
dict for {group sinks} $pclk_groups {
    set x [expr {$group eq "west" ? $west_strip : $west_channel}]
    chain $sinks pclk_$group sky130_fd_sc_hd__buf_8 [list [list $x [expr {$pclk_y + 6}]]]
    lappend pclk_taps [[driver_of [lindex $sinks 0]] getInst]
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# the tree's own cells stay where they were put
# in run 10b repair moved the top branch's matching cell 470 um and the pclk buffer 510 um from their places
set tree_cells [list $root $pclk_tap {*}$pclk_taps {*}$top_taps {*}$gates]
foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk|slice\d)_\d+$} [$inst getName]]} {
        lappend tree_cells $inst
    }
}
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}
puts "h-tree cells held in place: [llength $tree_cells]"

# region trees from the top taps, the engine gate and the pclk taps
set tap_nets [lmap tap $top_taps {[$tap findITerm X] getNet}]
lappend tap_nets [$block findNet engine_clk]
foreach tap $pclk_taps {
    lappend tap_nets [[$tap findITerm X] getNet]
}
set tap_nets [lmap net $tap_nets {$net getName}]
puts "region taps: $tap_nets"
# the builder stops splitting a region's tree at 15 sinks a leaf unless a fanout limit is set, and the top's
# registers lie spread along the srams and bands: leaves of 8 to 14 sinks spanned up to 240 x 430 um, and 144
# clock pins of run 15 came out over 150 ps at the typical corner, worst 332 ps; with 6 sinks a leaf the
# placement estimate at the slow corner put 24 clock pins over 0.22 ns where 15 a leaf put 63 (run 16
# trials on the run 15 placement); the limit holds only for the tree builder, not for the repair after it
set_max_fanout 6 [current_design]
clock_tree_synthesis -root_buf $clock_buffer \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -clk_nets $tap_nets -sink_clustering_enable -dont_use_dummy_load
set_max_fanout 100000 [current_design]
detailed_placement

foreach entry $sram_pins {
    lassign $entry iterm register
    set leaf [[$register findITerm CLK] getNet]
    $iterm connect $leaf
    puts "[pin_name $iterm] joins [$leaf getName], the leaf of [$register getName]"
}

# tap balance
# the east branches are shorter, since the spine lies east of the die's centre, so the earliest branch's
# channel buffer steps down in size until the taps lie within 60 ps at the slow corner
proc tap_arrivals {corner} {
    set taps [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        if {[regexp {^u_slice(\d)$} [get_full_name [$pin instance]] -> slice]} {
            dict set taps $slice [expr {[dict get $corners $corner] * 1e9}]
        }
    }
    return $taps
}

set sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set ::clock_tree_built 1
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set taps [tap_arrivals slow]
    set order [lsort -real -stride 2 -index 1 $taps]
    set spread [expr {[lindex $order end] - [lindex $order 1]}]
    puts [format "taps %s, spread %.3f ns" $taps $spread]
    if {$spread <= 0.06} break
    set early [lindex $order 0]
    set buffer [[[$block findITerm u_slice$early/clk] getNet] getFirstOutput]
    set buffer [$buffer getInst]
    set size [lsearch -exact $sizes [[$buffer getMaster] getName]]
    if {$size == [llength $sizes] - 1} {
        puts "branch $early has no smaller buffer left"
        break
    }
    replace_cell [get_cells [$buffer getName]] [lindex $sizes [expr {$size + 1}]]
}

# region latency
# a partition's own tree is about 2 ns deep and a region's far less, so delay cells ahead of each region's tap
# bring its registers to the partitions' mean tap-to-register latency
# a delay cell behind the tap would drive the region's long root wire, which made steps of 1 ns
set partition_latency [dict create]
foreach corner {slow fast} {
    set channel [open $slice_dir/xc_slice_latency_$corner.txt]
    dict set partition_latency $corner [string trim [read $channel]]
    close $channel
}
set region_of [dict create]
# the database escapes the brackets of bus registers and the timer does not
proc plain {name} {
    return [string map {\\ {}} $name]
}
dict for {inst tap} $top_tap_of {
    dict set region_of [plain $inst] $tap
}
foreach register [dict get $register_of [$block findNet engine_clk]] {
    dict set region_of [plain [$register getName]] u_gate_engine.u_cell
}
foreach entry $sram_pins {
    dict set region_of [plain [[[lindex $entry 0] getInst] getName]] [dict get $region_of [plain [[lindex $entry 1] getName]]]
}

proc mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc region_means {corner} {
    set arrivals [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set inst [plain [get_full_name [$pin instance]]]
        set time [expr {[dict get $corners $corner] * 1e9}]
        if {[string match u_slice* $inst]} {
            dict lappend arrivals slices $time
        } elseif {[dict exists $::region_of $inst]} {
            dict lappend arrivals [dict get $::region_of $inst] $time
        }
    }
    dict for {key values} $arrivals {
        dict set arrivals $key [mean $values]
    }
    return $arrivals
}

set ::clock_tree_built 1
set delay_cell sky130_fd_sc_hd__clkbuf_2
foreach tap [list {*}[lmap tap $top_taps {$tap getName}] u_gate_engine.u_cell] {
    set driver [$block findInst $tap]
    lassign [$driver getLocation] x y
    set step 0.0
    for {set count 0} {$count < 24} {incr count} {
        estimate_parasitics -placement
        set means [region_means slow]
        if {![dict exists $means $tap]} {
            puts "$tap: no register with a clock arrival"
            break
        }
        set target [expr {[dict get $means slices] + [dict get $partition_latency slow]}]
        set short [expr {$target - [dict get $means $tap]}]
        puts [format "%s: registers at %.3f ns, partition registers at %.3f ns, short by %.3f ns" \
            $tap [dict get $means $tap] $target $short]
        if {$short < $step / 2 || $short < 0.05} break
        set before [dict get $means $tap]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        insert_buffer -net [[$input getNet] getName] -load_pins [list [pin_name $input]] -buffer_cell $delay_cell \
            -location [list [um $x] [um [expr {$y + 2720}]]] \
            -buffer_name [string map {. _} $tap]_delay$count -net_name [string map {. _} $tap]_delay$count
        estimate_parasitics -placement
        set step [expr {[dict get [region_means slow] $tap] - $before}]
    }
}
detailed_placement

# port budgets move to the mean arrival of the tree
read_sdc $::env(CORE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        if {[string match u_slice* [get_full_name [$pin instance]]]} {
            puts [format "%s: tap %s at %.3f ns" $corner [get_full_name $pin] [expr {[dict get $corners $corner] * 1e9}]]
        }
    }
    set means [region_means $corner]
    puts [format "%s: partition taps %.3f ns, partition latency %.3f ns" $corner [dict get $means slices] \
        [dict get $partition_latency $corner]]
    foreach tap [list {*}[lmap tap $top_taps {$tap getName}] u_gate_engine.u_cell] {
        if {[dict exists $means $tap]} {
            puts [format "%s: region of %s at %.3f ns" $corner $tap [dict get $means $tap]]
        }
    }
}

# long wires take stronger repeaters
# repair leaves long wires with strings of clkbuf_1 repeaters, about 2 ns a millimetre, so those strings go
# and the smallest buffers are barred
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__buf_1}]
set strings [get_cells -quiet -filter "ref_name == sky130_fd_sc_hd__clkbuf_1 || ref_name == sky130_fd_sc_hd__buf_1" wire*]
if {[llength $strings] > 0} {
    remove_buffers {*}[lmap cell $strings {get_full_name $cell}]
}

# repair
# run 15 left 911 pins over the SDC's 0.5 ns at the slow corner on the sign-off extraction, 826 of them antenna
# diodes: wires up to 1 mm long on met2 (0.206 pF on the prdata[10] feed along the west strip) with up to 55
# diodes each, so wires are cut at 500 um
# each repeater makes the timer relevelize the whole graph: with margins of 40% and 30% the first pass had not
# finished after 10 minutes in run 16a, so the margin stays at 20%
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 500
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,buffer" -max_passes 20
repair_timing -hold -hold_margin 0.08
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
report_design_area

write_db $core_dir/6_1_cts.odb
