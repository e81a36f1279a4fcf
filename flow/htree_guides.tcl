# h-tree guides
# every wire of the tree carries its first leg from the tree step: met5 along the rows between the straps, met4
# down the channels, a stack at each cell pin and met4 alone at a partition's clock pin
set gcell [expr {round(6.9 * $dbu)}]
proc gcell_of {value} {
    return [expr {($value / $::gcell) * $::gcell}]
}
proc guide {net layer x0 y0 x1 y1} {
    set layer [[[ord::get_db] getTech] findLayer $layer]
    set xa [gcell_of [expr {min($x0, $x1)}]]
    set ya [gcell_of [expr {min($y0, $y1)}]]
    set xb [expr {[gcell_of [expr {max($x0, $x1)}]] + $::gcell}]
    set yb [expr {[gcell_of [expr {max($y0, $y1)}]] + $::gcell}]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $xa $ya $xb $yb] 0
}
# a met4 leg's guide is three gcells wide, so that two tree wires in one channel can pass each other: with one
# gcell, slice 0's wire and slice 1's drop to its clock pin shorted on met5 in run 20
# a met5 leg's guide is five gcells wide, because the straps leave three tracks a gap and up to four tree wires
# share a branch row; its box is kept in htree_met5_boxes, in um, for the global router to keep signals out.
# The met4 guides at its ends span the same rows, so that each wire can climb to any of those tracks: in run
# 29's trial a branch wire found both met5 tracks of its driver's gcell taken and ran 610 um on met3
set htree_met5_boxes {}
proc segment {net layer x0 y0 x1 y1} {
    if {$x0 == $x1 && $y0 == $y1} return
    if {$layer eq "met5"} {
        set y0 [expr {$y0 - 2 * $::gcell}]
        set y1 [expr {$y1 + 2 * $::gcell}]
        guide $net $layer $x0 $y0 $x1 $y1
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        lappend ::htree_met5_boxes [list [expr {[gcell_of [expr {min($x0, $x1)}]] / double($dbu)}] \
            [expr {[gcell_of $y0] / double($dbu)}] [expr {([gcell_of [expr {max($x0, $x1)}]] + $::gcell) / double($dbu)}] \
            [expr {([gcell_of $y1] + $::gcell) / double($dbu)}]]
    } else {
        guide $net $layer [expr {$x0 - $::gcell}] [expr {min($y0, $y1) - 2 * $::gcell}] [expr {$x1 + $::gcell}] \
            [expr {max($y0, $y1) + 2 * $::gcell}]
    }
}

# signal nets lose their met5 capacity along the tree's rows, so that no signal wire takes a track between the
# straps that the tree needs. The guides laid here only give the boxes, since the next global route replaces them
proc htree_reserve {} {
    set ::htree_met5_boxes {}
    htree_guides
    foreach box $::htree_met5_boxes {
        set_global_routing_region_adjustment $box -layer met5 -adjustment 1.0
    }
    puts "h-tree met5 boxes kept from signals: [llength $::htree_met5_boxes]"
}

# the guides of every tree wire, in place of the global router's
# a net of one load carries its first leg in htree_first_leg, and the split net of a far branch one for each
# leaf in htree_leg_<leaf>
proc htree_guides {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tree_nets 0
    foreach net [$block getNets] {
        set legs {}
        set property [odb::dbStringProperty_find $net htree_first_leg]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
            if {$property ne "NULL"} {
                set legs [list $iterm [$property getValue]]
                continue
            }
            set leaf [odb::dbStringProperty_find $net htree_leg_[[$iterm getInst] getName]]
            if {$leaf ne "NULL"} {
                lappend legs $iterm [$leaf getValue]
            }
        }
        if {$property eq "NULL" && ![llength $legs]} continue
        if {![llength $legs]} {
            error "h-tree net [$net getName] has no load"
        }
        set driver [[$net getFirstOutput] getBBox]
        set dx [$driver xCenter]
        set dy [$driver yCenter]
        foreach old [$net getGuides] {
            odb::dbGuide_destroy $old
        }
        foreach {load first_leg} $legs {
            set lx [[$load getBBox] xCenter]
            set ly [[$load getBBox] yCenter]
            # along met5 first and down the channel at the load, or down the channel at the driver first; a
            # partition's clock pin is reached along met5 from the channel, since met4 is blocked around it
            if {[[[$load getInst] getMaster] isBlock]} {
                set first_leg met4
            }
            if {$first_leg eq "met5"} {
                set ex $lx
                set ey $dy
            } else {
                set ex $dx
                set ey $ly
            }
            set second_leg [expr {$first_leg eq "met5" ? "met4" : "met5"}]
            segment $net $first_leg $dx $dy $ex $ey
            segment $net $second_leg $ex $ey $lx $ly
            foreach layer {met4 met5} {
                guide $net $layer [expr {$ex - 2 * $::gcell}] [expr {$ey - 2 * $::gcell}] [expr {$ex + 2 * $::gcell}] \
                    [expr {$ey + 2 * $::gcell}]
            }
            puts [format "h-tree net %s: %.2f %.2f to %.2f %.2f um by %.2f %.2f" [$net getName] [expr {$dx / double($dbu)}] \
                [expr {$dy / double($dbu)}] [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] \
                [expr {$ex / double($dbu)}] [expr {$ey / double($dbu)}]]
        }
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                guide $net met4 [$box xCenter] [$box yCenter] [$box xCenter] [$box yCenter]
                continue
            }
            foreach layer {li1 met1 met2 met3} {
                guide $net $layer [$box xCenter] [$box yCenter] [$box xCenter] [$box yCenter]
            }
            guide $net met4 [$box xCenter] [expr {[$box yCenter] - 2 * $::gcell}] [$box xCenter] \
                [expr {[$box yCenter] + 2 * $::gcell}]
        }
        incr tree_nets
    }
    if {$tree_nets < 30} {
        error "only $tree_nets nets of the h-tree carry a wire corner"
    }
    return $tree_nets
}
