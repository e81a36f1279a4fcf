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
# insert_buffer makes its names unique with a number, so each buffer and the net it drives are renamed after;
# the net takes a suffix, since a Verilog module cannot hold a net and an instance of one name, and the
# netlist reader dropped the parasitics of 40 tree nets that had one (run 20a)
proc rename_cell {output name} {
    if {[[$output getInst] getName] ne $name} {
        [$output getInst] rename $name
    }
    [$output getNet] rename ${name}_out
}

proc chain {sinks prefix master locations} {
    set index 0
    foreach location $locations {
        set net [get_full_name [get_nets -of_objects [get_pins [lindex $sinks 0]]]]
        insert_buffer -net $net -load_pins $sinks -buffer_cell $master -location $location \
            -buffer_name ${prefix}_$index -net_name ${prefix}_$index
        set buffer [[[[ord::get_db_block] findITerm [lindex $sinks 0]] getNet] getFirstOutput]
        rename_cell $buffer ${prefix}_$index
        incr index
    }
}

proc driver_of {pin} {
    return [[[[ord::get_db_block] findITerm $pin] getNet] getFirstOutput]
}

# h-tree geometry
# the root lies at the centre of the four partition clock pins, in the channel north of the map sram, so that
# the west and east branches are mirror images; run 17 had it in the spine channel 101 um east of that centre
set pin_y 0.0
set pin_xs {}
for {set slice 0} {$slice < 4} {incr slice} {
    set box [[$block findITerm u_slice$slice/clk] getBBox]
    lappend pin_xs [um [$box xCenter]]
    set pin_y [um [$box yCenter]]
}
set root_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs 3]) / 2}]
set map_box [box_of u_map.u_sram]
set north_box [box_of u_settings3.u_sram]
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] < $root_x - 80 && [um [$box xMax]] > $root_x + 80 &&
        [um [$box yMin]] > [lindex $map_box 3] && [um [$box yMax]] < [lindex $north_box 1]} {
        lappend channel_rows [um [$box yMin]]
    }
}
set channel_rows [lsort -real -unique $channel_rows]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set lower_y [expr {[lindex $channel_rows 0] + $row_height / 2}]
set upper_y [expr {[lindex $channel_rows end] + $row_height / 2}]
set root_y [expr {[lindex $channel_rows [expr {[llength $channel_rows] / 2}]] + $row_height / 2}]
set slice_origin [box_of u_slice0]
set west_strip [expr {([um [[$block getCoreArea] xMin]] + [lindex $slice_origin 0]) / 2}]
set west_channel [expr {([lindex [box_of u_slice1] 2] + [lindex $map_box 0]) / 2}]
set east_channel [expr {([lindex [box_of u_settings2.u_sram] 2] + [lindex [box_of u_slice2] 0]) / 2}]
set clk_y [um [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] yCenter]]
puts [format "h-tree root at %.2f %.2f um, branch rows at %.2f and %.2f um, channels at %.2f and %.2f um" \
    $root_x $root_y $lower_y $upper_y $west_channel $east_channel]

# routing feasibility
# met4 is blocked over the srams and partitions, so a vertical leg must lie in a channel, while met5 crosses
# everything between the straps
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [box_of [$inst getName]]
    }
}
set core_box [list [um [[$block getCoreArea] xMin]] [um [[$block getCoreArea] yMin]] \
    [um [[$block getCoreArea] xMax]] [um [[$block getCoreArea] yMax]]]

proc placeable {x y} {
    lassign $::core_box x0 y0 x1 y1
    if {$x < $x0 + 5 || $x > $x1 - 5 || $y < $y0 + 3 || $y > $y1 - 3} {
        return 0
    }
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 - 12 && $x < $bx1 + 12 && $y > $by0 - 12 && $y < $by1 + 12} {
            return 0
        }
    }
    return 1
}

proc column_free {x y0 y1} {
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 - 3 && $x < $bx1 + 3 && $high > $by0 && $low < $by1} {
            return 0
        }
    }
    return 1
}

# the corner of a wire from one point to another: along met5 first and down the channel at the far end, or
# down the channel at the near end first
proc elbow {x0 y0 x1 y1} {
    if {abs($y1 - $y0) < 1.0} {
        return [list $x1 $y0]
    }
    if {[column_free $x1 $y0 $y1]} {
        return [list $x1 $y0]
    }
    if {[column_free $x0 $y0 $y1]} {
        return [list $x0 $y1]
    }
    return ""
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc ring {centre radius step} {
    lassign $centre x y
    set points {}
    for {set d [expr {-$radius}]} {$d <= $radius} {set d [expr {$d + $step}]} {
        set rest [expr {$radius - abs($d)}]
        lappend points [list [expr {$x + $d}] [expr {$y + $rest}]]
        if {$rest > 0} {
            lappend points [list [expr {$x + $d}] [expr {$y - $rest}]]
        }
    }
    return $points
}

# the wire of a branch net, kept with the net for the route guides
proc mark_route {driver from to} {
    set corner [elbow {*}$from {*}$to]
    if {$corner eq ""} {
        error "no channel for the wire from $driver at $from to $to"
    }
    set net [[[ord::get_db_block] findITerm $driver] getNet]
    set first_leg [expr {abs([lindex $corner 1] - [lindex $from 1]) < 1.0 ? "met5" : "met4"}]
    odb::dbStringProperty_create $net htree_first_leg $first_leg
}

# one buffer of a given name ahead of the sinks
proc place_buffer {sinks name master location} {
    set net [get_full_name [get_nets -of_objects [get_pins [lindex $sinks 0]]]]
    insert_buffer -net $net -load_pins $sinks -buffer_cell $master -location $location \
        -buffer_name $name -net_name $name
    set buffer [[[[ord::get_db_block] findITerm [lindex $sinks 0]] getNet] getFirstOutput]
    rename_cell $buffer $name
}

# sinks of the top branches and of the engine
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
set gate_of [dict create]
foreach gate $gates {
    regexp {^u_gate_(\w+)\.u_cell$} [$gate getName] -> branch
    dict set gate_of $branch $gate
}

# sinks far from the rest of their tree
# five word registers lie beside the data pins of settings 0 and 1, about 700 um south of the other 892 engine
# registers, and with the clock pins of those two srams they stretched the engine's tree over 1,300 um: its root
# sat 300 um south of the registers, nets of its second level spanned up to 1,029 um, and its late end set the
# flat skew (0.958 ns at u_engine.word[54]) and the worst clock slew (302 ps at typical on u_engine.word[37]) in
# run 21; two west registers 400 um north of the others did the same to the west tree. So each tree spans the
# box of the middle 96% of its register coordinates, grown by 100 um, and the sinks outside it get a branch of
# their own from the same tap
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
proc far_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set box [$iterm getBBox]
        lappend xs [um [$box xCenter]]
        lappend ys [um [$box yCenter]]
    }
    if {[llength $xs] < 20} {
        return {}
    }
    set x0 [expr {[percentile $xs 0.02] - 100}]
    set y0 [expr {[percentile $ys 0.02] - 100}]
    set x1 [expr {[percentile $xs 0.98] + 100}]
    set y1 [expr {[percentile $ys 0.98] + 100}]
    set far {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [um [$box xCenter]]
        set y [um [$box yCenter]]
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            lappend far $iterm
        }
    }
    puts [format "tree box %.1f %.1f %.1f %.1f um, sinks outside it: %s" $x0 $y0 $x1 $y1 \
        [join [lmap iterm $far {pin_name $iterm}] ", "]]
    return $far
}
set engine_net [$block findNet engine_clk]
set far_sinks [far_of [lmap iterm [$engine_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]]
set far_of_tree [dict create engine $far_sinks]

# srams leave the tree builder and get a leaf driver of their own after it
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
        if {[lsearch -exact $far_sinks $iterm] >= 0} continue
        set pin [$iterm getBBox]
        set nearest ""
        set shortest inf
        foreach register [dict get $register_of $net] {
            if {[lsearch -exact $far_sinks [$register findITerm CLK]] >= 0} continue
            lassign [$register getLocation] x y
            set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
            if {$distance < $shortest} {
                set shortest $distance
                set nearest $register
            }
        }
        lappend sram_pins [list $iterm $nearest $net]
        set top_sinks [lsearch -all -inline -not -exact $top_sinks [pin_name $iterm]]
    }
}
foreach entry $sram_pins {
    [lindex $entry 0] disconnect
}
foreach iterm $far_sinks {
    $iterm disconnect
}

# top regions
# the ungated registers lie in the strip west of slice 0, in the west channel, in the south and north bands,
# between settings 1 and 2, and around the root; a single tree over the whole die spread them over 0.93 ns
# in run 12, and a quadrant's tree reached the strip across two partitions with a 1.1 ns slew in run 12a
set settings0_box [box_of u_settings0.u_sram]
set settings2_box [box_of u_settings2.u_sram]
proc region_at {x y} {
    if {$x < [lindex $::slice_origin 0]} {
        return strip
    }
    if {$x < [lindex $::settings0_box 0]} {
        return west
    }
    if {$y < [lindex $::settings0_box 3]} {
        return south
    }
    if {$y > [lindex $::north_box 1]} {
        return north
    }
    if {$y < ([lindex $::settings2_box 1] + [lindex $::settings2_box 3]) / 2} {
        return east
    }
    return spine
}
set region_sinks [dict create]
foreach pin $top_sinks {
    set box [[$block findITerm $pin] getBBox]
    dict lappend region_sinks [region_at [um [$box xCenter]] [um [$box yCenter]]] $pin
}
foreach region [lsort [dict keys $region_sinks]] {
    set far [far_of [lmap pin [dict get $region_sinks $region] {$block findITerm $pin}]]
    if {[llength $far] == 0} continue
    dict set far_of_tree $region $far
    set far_names [lmap iterm $far {pin_name $iterm}]
    dict set region_sinks $region [lmap pin [dict get $region_sinks $region] {
        expr {[lsearch -exact $far_names $pin] >= 0 ? [continue] : $pin}
    }]
    foreach iterm $far {
        $iterm disconnect
    }
}
# an sram whose nearest register went to a far branch takes the nearest of the others
set all_far [concat {*}[dict values $far_of_tree]]
set sram_pins [lmap entry $sram_pins {
    lassign $entry iterm register net
    if {[lsearch -exact $all_far [$register findITerm CLK]] >= 0} {
        set pin [$iterm getBBox]
        set shortest inf
        foreach other [dict get $register_of $net] {
            if {[lsearch -exact $all_far [$other findITerm CLK]] >= 0} continue
            lassign [$other getLocation] x y
            set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
            if {$distance < $shortest} {
                set shortest $distance
                set register $other
            }
        }
    }
    list $iterm $register $net
}]
set engine_sinks [lmap iterm [[$block findNet engine_clk] getITerms] {
    if {[$iterm isOutputSignal]} continue
    pin_name $iterm
}]

proc centre_of {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [[[ord::get_db_block] findITerm $pin] getBBox]
        lappend xs [um [$box xCenter]]
        lappend ys [um [$box yCenter]]
    }
    return [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# partition branches
# every branch is a root gate, a clkbuf_16 in a branch row of the root channel and a clkbuf_16 in the channel
# beside its partition pair, so every partition tap sits behind the same cells; the inner partition's channel
# buffer sits below its pin by the difference of the two pins' distances, so both wires behind it are as long
# as the outer partition's
set head_rise [expr {$upper_y - $root_y - $row_height}]
set branches {}
for {set slice 0} {$slice < 4} {incr slice} {
    set side [expr {$slice < 2 ? -1 : 1}]
    set outer [expr {$slice == 0 || $slice == 3}]
    set channel [expr {$side < 0 ? $west_channel : $east_channel}]
    set x [expr {$root_x + 12 * $side}]
    set head [list $x [expr {$root_y + ($outer ? $row_height : -$row_height)}]]
    set first [list $x [expr {$outer ? $upper_y : $lower_y}]]
    set pin [list [lindex $pin_xs $slice] $pin_y]
    set outer_pin [lindex $pin_xs [expr {$side < 0 ? 0 : 3}]]
    set detour [expr {abs($outer_pin - $channel) - abs([lindex $pin 0] - $channel)}]
    set second [list $channel [expr {$pin_y - $detour}]]
    lappend branches [list slice$slice $head $first $second $pin]
}
foreach branch $branches {
    lassign $branch name head first second tap
    puts [format "branch %s: %.1f um to its first buffer, %.1f um to the channel, %.1f um to the tap" $name \
        [manhattan $head $first] [manhattan $first $second] [manhattan $second $tap]]
}
set first_length [expr {([manhattan [lindex $branches 0 2] [lindex $branches 0 3]] + \
    [manhattan [lindex $branches 1 2] [lindex $branches 1 3]]) / 2}]
set second_length [expr {([manhattan [lindex $branches 0 3] [lindex $branches 0 4]] + \
    [manhattan [lindex $branches 1 3] [lindex $branches 1 4]]) / 2}]

# region and engine branches
# each ends at a tap of its own in or near its region, behind wires as long as a partition branch's, found
# on a 10 um grid; the head slots beside the root are taken from the root outwards on the region's side
set slots {}
foreach k {2 3 4 5} {
    foreach side {-1 1} {
        foreach row {1 -1} {
            lappend slots [list [expr {$root_x + 12 * $k * $side}] [expr {$root_y + $row * $row_height}] $side $row]
        }
    }
}
set taken {}
proc find_branch {name centre} {
    set best ""
    set best_cost inf
    foreach slot $::slots {
        if {[lsearch -exact $::taken $slot] >= 0} continue
        lassign $slot x y side row
        if {$side * ([lindex $centre 0] - $::root_x) < -100} continue
        set head [list $x $y]
        set first [list $x [expr {$row > 0 ? $::upper_y : $::lower_y}]]
        foreach second [ring $first $::first_length 10] {
            if {![placeable {*}$second] || [elbow {*}$first {*}$second] eq ""} continue
            set reach [expr {hypot([lindex $second 0] - [lindex $centre 0], [lindex $second 1] - [lindex $centre 1]) - $::second_length}]
            if {$reach > $best_cost} continue
            foreach tap [ring $second $::second_length 10] {
                if {![placeable {*}$tap] || [elbow {*}$second {*}$tap] eq ""} continue
                set cost [expr {hypot([lindex $tap 0] - [lindex $centre 0], [lindex $tap 1] - [lindex $centre 1])}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $name $head $first $second $tap $slot]
                }
            }
        }
    }
    if {$best eq ""} {
        error "no branch of the h-tree reaches region $name"
    }
    lappend ::taken [lindex $best 5]
    puts [format "branch %s: tap at %.1f %.1f um, %.1f um from the centre of its sinks" $name \
        {*}[lindex $best 4] $best_cost]
    return [lrange $best 0 4]
}
set region_branches {}
foreach region [lsort [dict keys $region_sinks]] {
    lappend region_branches [find_branch $region [centre_of [dict get $region_sinks $region]]]
}
lappend region_branches [find_branch engine [centre_of $engine_sinks]]

# branch cells
# an ungated branch starts with a buf_8 and a buf_4 in place of the root gate: a buf_8 and a buf_6 matched the
# gate within 10 ps at the fast corner but ran about 60 ps ahead of it at the slow corner in run 20, and the
# buf_4 adds 38 ps there and 13 ps at the fast corner (Liberty tables at 0.15 ns input slew and 20 fF)
proc build_branch {branch sinks head_cells} {
    lassign $branch name head first second tap
    foreach master $head_cells suffix {a b} offset {0 4} {
        if {$master eq ""} break
        place_buffer $sinks clk_match_${name}_$suffix $master [list [expr {[lindex $head 0] + $offset}] [lindex $head 1]]
    }
    chain $sinks clk_branch_$name $::clock_buffer [list $first $second]
    place_buffer $sinks clk_tap_$name $::clock_buffer $tap
    # the tree builder skips a net whose driver is a clkbuf, so each region's tree hangs from a buf_12
    place_buffer $sinks clk_drive_$name sky130_fd_sc_hd__buf_12 [list [expr {[lindex $tap 0] + 6}] [lindex $tap 1]]
}

foreach branch $branches {
    set name [lindex $branch 0]
    regexp {\d} $name slice
    chain [list u_slice$slice/clk] clk_slice$slice $clock_buffer [lrange $branch 2 3]
}
set region_tap_of [dict create]
foreach branch $region_branches {
    set name [lindex $branch 0]
    if {$name eq "engine"} {
        build_branch $branch $engine_sinks {}
    } else {
        build_branch $branch [dict get $region_sinks $name] {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_4}
        foreach pin [dict get $region_sinks $name] {
            dict set region_tap_of [lindex [split $pin /] 0] clk_tap_$name
        }
    }
}

# far branches
# a buf_12 beside the tree's tap takes a met5 wire along its row and a met4 wire down a free channel to a
# clkbuf_16 near the centre of the far sinks, found on a 10 um grid; that clkbuf_16 drives the sinks, or, where
# they lie in several groups more than 300 um apart, a clkbuf_16 beside each group; the branch takes delay cells
# ahead of its buf_12 as a region does
proc far_groups {iterms} {
    set sinks [lsort -real -index 0 [lmap iterm $iterms {
        set box [$iterm getBBox]
        list [um [$box xCenter]] [um [$box yCenter]] $iterm
    }]]
    set groups {}
    foreach sink $sinks {
        lassign $sink x y
        if {[llength $groups] > 0} {
            lassign [lindex $groups end 0] gx gy
            if {$x - $gx < 300 && abs($y - $gy) < 300} {
                lset groups end [concat [lindex $groups end] [list $sink]]
                continue
            }
        }
        lappend groups [list $sink]
    }
    return [lmap group $groups {lmap sink $group {lindex $sink 2}}]
}
set far_branches {}
dict for {name far} $far_of_tree {
    if {[llength $far] == 0} continue
    set branch [lindex $region_branches [lsearch -index 0 $region_branches $name]]
    lassign [lindex $branch 4] tap_x tap_y
    set drive_point [list [expr {$tap_x + 6}] [expr {$tap_y - 2 * $row_height}]]
    set tap_net [[[$block findInst clk_tap_$name] findITerm X] getNet]
    foreach iterm $far {
        $iterm connect $tap_net
    }
    set far_pins [lmap iterm $far {pin_name $iterm}]
    lassign [centre_of $far_pins] centre_x centre_y
    set leaf_point ""
    set best_cost inf
    for {set dx -400} {$dx <= 400} {incr dx 10} {
        for {set dy -300} {$dy <= 300} {incr dy 10} {
            set point [list [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]]
            if {![placeable {*}$point] || [elbow {*}$drive_point {*}$point] eq ""} continue
            set cost [expr {hypot($dx, $dy)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set leaf_point $point
            }
        }
    }
    if {$leaf_point eq ""} {
        error "no channel leads from the $name tap to its far sinks"
    }
    set groups [far_groups $far]
    if {[llength $groups] == 1} {
        place_buffer $far_pins clk_leaf_${name}_far $clock_buffer $leaf_point
        set first clk_leaf_${name}_far/A
    } else {
        set leaf_pins {}
        foreach group $groups index [lsearch -all $groups *] {
            set pins [lmap iterm $group {pin_name $iterm}]
            place_buffer $pins clk_leaf_${name}_far$index $clock_buffer [centre_of $pins]
            lappend leaf_pins clk_leaf_${name}_far$index/A
        }
        place_buffer $leaf_pins clk_branch_${name}_far $clock_buffer $leaf_point
        set first clk_branch_${name}_far/A

        # the split's wire to each leaf keeps its first leg for the route guides, as the tree's own wires do:
        # unguided, the engine's split took 535 um of met3 in run 22
        set split_net [[[$block findInst clk_branch_${name}_far] findITerm X] getNet]
        foreach group $groups index [lsearch -all $groups *] {
            set leaf_location [centre_of [lmap iterm $group {pin_name $iterm}]]
            set corner [elbow {*}$leaf_point {*}$leaf_location]
            if {$corner eq ""} {
                puts "no channel for the wire from clk_branch_${name}_far to clk_leaf_${name}_far$index, left unguided"
                continue
            }
            set first_leg [expr {abs([lindex $corner 1] - [lindex $leaf_point 1]) < 1.0 ? "met5" : "met4"}]
            odb::dbStringProperty_create $split_net htree_leg_clk_leaf_${name}_far$index $first_leg
        }
    }
    place_buffer [list $first] clk_drive_${name}_far sky130_fd_sc_hd__buf_12 $drive_point
    mark_route clk_drive_${name}_far/X $drive_point $leaf_point
    lappend far_branches ${name}_far
    puts [format "far branch of %s: %d sinks in %d groups, first buffer at %.1f %.1f um, %.1f um from their centre and %.1f um from the tap" \
        $name [llength $far_pins] [llength $groups] {*}$leaf_point $best_cost [manhattan $drive_point $leaf_point]]
}

# root gates at their heads
foreach branch [concat $branches $region_branches] {
    set name [lindex $branch 0]
    if {![dict exists $gate_of $name]} continue
    set gate [dict get $gate_of $name]
    lassign [lindex $branch 1] x y
    $gate setLocation [expr {round($x * $dbu)}] [expr {round(($y - $row_height / 2) * $dbu)}]
    $gate setPlacementStatus PLACED
}

# root and trunk from the west pin
set root_sinks [lmap gate $gates {pin_name [$gate findITerm CLK]}]
foreach branch $region_branches {
    set name [lindex $branch 0]
    if {$name ne "engine"} {
        lappend root_sinks clk_match_${name}_a/A
    }
}
chain $root_sinks clk_root $clock_buffer [list [list $root_x $root_y]]
set root [[driver_of [lindex $root_sinks 0]] getInst]
chain [list [pin_name [$root findITerm A]]] clk_trunk $clock_buffer [list [list $west_strip $clk_y] [list $west_channel $clk_y]]

# wires of the tree
mark_route clk_trunk_0/X [list $west_strip $clk_y] [list $west_channel $clk_y]
mark_route clk_trunk_1/X [list $west_channel $clk_y] [list $root_x $root_y]
foreach branch $branches {
    lassign $branch name head first second tap
    regexp {\d} $name slice
    mark_route u_gate_$name.u_cell/GCLK $head $first
    mark_route clk_slice${slice}_0/X $first $second
    mark_route clk_slice${slice}_1/X $second $tap
}
foreach branch $region_branches {
    lassign $branch name head first second tap
    mark_route [expr {$name eq "engine" ? "u_gate_engine.u_cell/GCLK" : "clk_match_${name}_b/X"}] $head $first
    mark_route clk_branch_${name}_0/X $first $second
    mark_route clk_branch_${name}_1/X $second $tap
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
set tree_cells [list $root $pclk_tap {*}$pclk_taps {*}$gates]
foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk_\d+|root_\d+|slice\d_\d+|match_\w+|branch_\w+|tap_\w+|drive_\w+|leaf_\w+)$} [$inst getName]]} {
        lappend tree_cells $inst
    }
}
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}
puts "h-tree cells held in place: [llength $tree_cells]"

# region trees
# leaves are built by span: the fanout limit of six gave leaves along the srams whose clock pins reached
# 287 ps at the typical corner in run 17
set drive_nets {}
foreach branch $region_branches {
    lappend drive_nets [[[$block findInst clk_drive_[lindex $branch 0]] findITerm X] getNet]
}
foreach tap $pclk_taps {
    lappend drive_nets [[$tap findITerm X] getNet]
}
set drive_nets [lmap net $drive_nets {$net getName}]
puts "region tree roots: $drive_nets"
clock_tree_synthesis -root_buf $clock_buffer \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -clk_nets $drive_nets -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 60 \
    -dont_use_dummy_load
detailed_placement

# registers on branch nets
# the tree builder hung u_engine.word[65]_reg on a net of the engine tree's third level beside eleven buffers,
# 0.26 ns ahead of the other engine registers and with a 0.26 ns slew at the slow corner on the placement estimate
# (trial of run 22), so a register on a net that also drives clock buffers moves to the nearest leaf of its tree
proc tree_root {inst} {
    for {set depth 0} {$depth < 12} {incr depth} {
        if {[regexp {^(clk_drive_\w+|pclk_\w+)$} [$inst getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
            return ""
        }
        set inst [[[$input getNet] getFirstOutput] getInst]
    }
    return ""
}
set leaves [dict create]
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        dict lappend leaves [tree_root $inst] $inst
    }
}
set moved {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clkbuf_\d} [[$driver getInst] getName]]} continue
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        } else {
            incr buffers
        }
    }
    if {$buffers == 0 || [llength $registers] == 0} continue
    set root [tree_root [$driver getInst]]
    if {![dict exists $leaves $root]} {
        error "no leaf of the tree of $root for the registers on [$net getName]"
    }
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set nearest ""
        set shortest inf
        foreach leaf [dict get $leaves $root] {
            lassign [$leaf getLocation] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $shortest} {
                set shortest $distance
                set nearest $leaf
            }
        }
        $iterm disconnect
        $iterm connect [[$nearest findITerm X] getNet]
        lappend moved "[pin_name $iterm] to [$nearest getName]"
    }
}
puts "registers moved from branch nets to leaves: [llength $moved] [join $moved {, }]"

# wide leaf nets
# the tree builder clusters a tree's registers only when it has many: the engine's 892 were clustered and the
# regions' 29 to 155 were not, so a region's H-tree stops at up to 15 registers a leaf net wherever they lie.
# In run 25 one such net of the spine tree ran from x = 872 to 1,594 um and gave 201 ps of clock slew at the
# typical corner. A buffer for the registers over 250 um from the driver (run 26) left those near it on the wide
# net, at 161.87 ps. So a leaf net whose pins span more than 300 um, half perimeter, has all its registers split
# into groups of at most 100 um by 100 um, each behind a clkbuf_8 at its centre, and the leaf buffer drives
# only those buffers
proc span_of {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set group_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set group_count 0
set wide_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clkbuf_\d} [[$driver getInst] getName]]} continue
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "CLK"} {
            incr buffers
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend registers [list [um $x] [um $y] $iterm]
    }
    if {$buffers > 0 || [llength $registers] == 0} continue
    lassign [[$driver getInst] getLocation] x y
    lassign [span_of [concat $registers [list [list [um $x] [um $y]]]]] width height
    if {$width + $height <= 300} continue
    set registers [lsort -real -index [expr {$width >= $height ? 0 : 1}] $registers]
    set groups {}
    set group {}
    foreach register $registers {
        if {[llength $group] > 0} {
            lassign [span_of [concat $group [list $register]]] group_width group_height
            if {$group_width > 100 || $group_height > 100} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $register
    }
    lappend groups $group
    foreach group $groups {
        set name clkbuf_group_$group_count
        incr group_count
        set buffer [odb::dbInst_create $block $group_master $name]
        set group_net [odb::dbNet_create $block ${name}_out]
        $group_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $group_net
        foreach register $group {
            [lindex $register 2] disconnect
            [lindex $register 2] connect $group_net
        }
        set centre_x [expr {[::tcl::mathop::+ {*}[lmap register $group {lindex $register 0}]] / [llength $group]}]
        set centre_y [expr {[::tcl::mathop::+ {*}[lmap register $group {lindex $register 1}]] / [llength $group]}]
        $buffer setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
        $buffer setPlacementStatus PLACED
    }
    lappend wide_nets [format "%s (%.0f um, %d registers in %d groups)" [$net getName] [expr {$width + $height}] \
        [llength $registers] [llength $groups]]
}
puts "wide leaf nets split: [llength $wide_nets] [join $wide_nets {, }]"

# sram leaf drivers
# each sram clock pin gets a leaf buffer of its own beside it, on the net that feeds the leaf of its nearest
# register, so that it lands at the register's arrival instead of one buffer later
foreach entry $sram_pins {
    lassign $entry iterm register
    set leaf [[[$register findITerm CLK] getNet] getFirstOutput]
    set leaf_inst [$leaf getInst]
    set parent [[$leaf_inst findITerm A] getNet]
    set sram [$iterm getInst]
    set name [string map {. _} [$sram getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [$leaf_inst getMaster] clk_sram_$name]
    set net [odb::dbNet_create $block clk_sram_${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $iterm connect $net
    set pin [$iterm getBBox]
    set sram_box [$sram getBBox]
    set x [$pin xCenter]
    set middle [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]
    set y [expr {[$pin yCenter] < $middle ? [$sram_box yMin] - 14 * $dbu : [$sram_box yMax] + 12 * $dbu}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "[pin_name $iterm] gets leaf [$buffer getName] on [$parent getName], the parent of [$leaf_inst getName]"
}
global_connect
detailed_placement

# tap arrivals on the placement estimate
set ::clock_tree_built 1
estimate_parasitics -placement
set tap_pins [lmap slice {0 1 2 3} {string cat u_slice$slice/clk}]
foreach branch $region_branches {
    lappend tap_pins clk_tap_[lindex $branch 0]/A
}
foreach pin $tap_pins {
    puts [format "tap %s at %.3f ns, slew %.3f ns (slow)" $pin [get_property [get_pins $pin] arrival_max_rise] \
        [get_property [get_pins $pin] slew_max_rise]]
}

# region latency
# a partition's own tree is about 2 ns deep and a region's far less, so delay cells between each region's tap
# and its tree driver bring its registers to the partitions' mean tap-to-register latency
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
dict for {inst tap} $region_tap_of {
    dict set region_of [plain $inst] $tap
}
foreach register [dict get $register_of [$block findNet engine_clk]] {
    dict set region_of [plain [$register getName]] clk_tap_engine
}
foreach entry $sram_pins {
    dict set region_of [plain [[[lindex $entry 0] getInst] getName]] [dict get $region_of [plain [[lindex $entry 1] getName]]]
}
# far sinks by pin, since a far sram's other clock pin belongs to another tree
set region_of_pin [dict create]
dict for {name far} $far_of_tree {
    foreach iterm $far {
        dict set region_of_pin [plain [pin_name $iterm]] ${name}_far
    }
}

proc mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc region_means {corner} {
    set arrivals [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set inst [plain [get_full_name [$pin instance]]]
        set time [expr {[dict get $corners $corner] * 1e9}]
        if {[dict exists $::region_of_pin [plain [get_full_name $pin]]]} {
            dict lappend arrivals [dict get $::region_of_pin [plain [get_full_name $pin]]] $time
        } elseif {[string match u_slice* $inst]} {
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

set delay_cell sky130_fd_sc_hd__clkbuf_2
set delay_groups [lmap branch $region_branches {string cat clk_tap_[lindex $branch 0] " " [lindex $branch 0]}]
foreach name $far_branches {
    lappend delay_groups [list $name $name]
}
foreach group $delay_groups {
    lassign $group tap name
    set driver [$block findInst clk_drive_$name]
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
        set input [$driver findITerm A]
        insert_buffer -net [[$input getNet] getName] -load_pins [list [pin_name $input]] -buffer_cell $delay_cell \
            -location [list [um [expr {$x - 4 * $dbu * ($count + 1)}]] [um $y]] \
            -buffer_name clk_delay_${name}_$count -net_name clk_delay_${name}_$count
        set delay [[$input getNet] getFirstOutput]
        rename_cell $delay clk_delay_${name}_$count
        estimate_parasitics -placement
        set step [expr {[dict get [region_means slow] $tap] - $before}]
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^clk_(delay_\w+|sram_\w+)$} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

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
    foreach tap [lmap group $delay_groups {lindex $group 0}] {
        if {[dict exists $means $tap]} {
            puts [format "%s: region of %s at %.3f ns" $corner $tap [dict get $means $tap]]
        }
    }
}

# long wires take stronger repeaters
# repair leaves long wires with strings of weak repeaters, about 2 ns a millimetre, and laid 64 of them along
# a 70 um wire in the north band of run 20a, so those strings go and repeaters are at least buf_4; hold
# repair takes the delay cells back
set weak_repeaters [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2 */sky130_fd_sc_hd__buf_1
    */sky130_fd_sc_hd__buf_2 */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__clkdlybuf*}]
set_dont_use $weak_repeaters
set strings {}
foreach cell [get_cells -quiet wire*] {
    if {[lsearch -exact [lmap lib_cell $weak_repeaters {get_name $lib_cell}] [get_property $cell ref_name]] >= 0} {
        lappend strings [get_full_name $cell]
    }
}
if {[llength $strings] > 0} {
    puts "weak repeaters taken out: [llength $strings]"
    remove_buffers {*}$strings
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
unset_dont_use $weak_repeaters
repair_timing -hold -hold_margin 0.08
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
report_design_area

write_db $core_dir/6_1_cts.odb
