source [file dirname [info script]]/xc_core_load.tcl

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $sram_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $slice_dir/xc_slice.lef
read_verilog $::env(CORE_NETLIST)
link_design xc_core

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc snap {value grid {offset 0.0}} {
    return [expr {round(($value - $offset) / $grid) * $grid + $offset}]
}

# partitions, srams and the top's own cells
set slices {}
set settings {}
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch -glob [$master getName] {
        xc_slice {
            lappend slices [list [$inst getName] $inst]
        }
        sky130_sram_1kbyte_1rw1r_32x256_8 {
            lappend settings [list [$inst getName] $inst]
            set sram_area [expr {$sram_area + $area}]
        }
        sky130_sram_2kbyte_1rw1r_32x512_8 {
            set map $inst
            set sram_area [expr {$sram_area + $area}]
        }
        default {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
set slices [lmap entry [lsort -dictionary -index 0 $slices] {lindex $entry 1}]
set settings [lmap entry [lsort -dictionary -index 0 $settings] {lindex $entry 1}]
if {[llength $slices] != 4 || [llength $settings] != 5 || ![info exists map]} {
    error "expected four xc_slice, five settings srams and one map sram"
}

# spine columns
# the two sram columns meet at a straight channel, the map widens the west one on its outer side
set west_column [list [lindex $settings 0] $map [lindex $settings 3]]
set east_column [list [lindex $settings 1] [lindex $settings 2] [lindex $settings 4]]
set west_width [tcl::mathfunc::max {*}[lmap inst $west_column {um [[$inst getMaster] getWidth]}]]
set east_width [tcl::mathfunc::max {*}[lmap inst $east_column {um [[$inst getMaster] getWidth]}]]
set gap 64.40

# die
# fixed at RTL freeze as 5196 sites by 673 rows of core, 2430.64 x 1868.64 um, so that a new netlist keeps
# every pin, strap and feed point
set slice_master [[ord::get_db] findMaster xc_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set margin_x 20.24
set margin_y 19.04
set strip 29.90
set channel 20.24
set core_height [expr {673 * 2.72}]
set core_width [expr {5196 * 0.46}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]

# the netlist against the outline
# utilization counts the top's cells and srams over the die area outside the partition outlines
# the die is sized for 44%, and a netlist more than one point off it no longer fits the frozen outline as the
# specification derives it, so the stage stops
set slice_area [expr {4 * $slice_width * $slice_height}]
set top_area [expr {$die_width * $die_height - $slice_area}]
set utilization [expr {100 * ($cell_area + $sram_area) / $top_area}]
puts [format "die %.2f x %.2f um, top cells %.0f um2, srams %.0f um2, utilization %.1f%%" \
    $die_width $die_height $cell_area $sram_area $utilization]
if {abs($utilization - 44.0) > 1.0} {
    error [format "utilization %.1f%% of the frozen outline is more than 1 point off 44%%" $utilization]
}

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl
set_routing_layers -signal met1-met5 -clock met1-met5

# partition columns
set band [snap [expr {($core_height - $slice_height) / 2}] 2.72]
set slice_y [expr {$margin_y + $band}]
set slice_x [list \
    [expr {$margin_x + $strip}] \
    [expr {$margin_x + $strip + $slice_width + $channel}] \
    [expr {$margin_x + $core_width - $strip - 2 * $slice_width - $channel}] \
    [expr {$margin_x + $core_width - $strip - $slice_width}]]
foreach inst $slices x $slice_x {
    place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
}

# spine srams
# read ports (dout1, the top edge at R0) of settings 0 to 2 face south, those of 3 and 4 face north
set spine_x0 [expr {[lindex $slice_x 1] + $slice_width}]
set spine_x1 [lindex $slice_x 2]
set side [expr {($spine_x1 - $spine_x0 - $west_width - $gap - $east_width) / 2}]
set west_edge [snap [expr {$spine_x0 + $side + $west_width}] 0.46]
set east_edge [expr {$west_edge + $gap}]

# a top edge 0.8 um above a multiple of 6.9 um leaves the pins of that edge routable
proc sram_y {top height} {
    return [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8 - $height}]
}

set south $slice_y
set north [expr {$slice_y + $slice_height}]
set middle [expr {($south + $north) / 2}]
set placement [list \
    [lindex $settings 0] west south MX \
    [lindex $settings 1] east south MX \
    $map west middle R0 \
    [lindex $settings 2] east middle MX \
    [lindex $settings 3] west north R0 \
    [lindex $settings 4] east north R0]
foreach {inst column row orient} $placement {
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    if {$column eq "west"} {
        set x [expr {$west_edge - $width}]
    } else {
        set x $east_edge
    }
    switch $row {
        south {
            set top [expr {$south + $height + 6.9}]
        }
        middle {
            set top [expr {$middle + $height / 2}]
        }
        north {
            set top $north
        }
    }
    place_macro -macro_name [$inst getName] -location [list $x [sram_y $top $height]] -orientation $orient -exact
}

foreach inst [concat $slices $settings [list $map]] {
    $inst setPlacementStatus FIRM
}

# channel check
set boxes {}
foreach inst [concat $settings [list $map]] {
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach a $boxes {
    foreach b $boxes {
        if {$a eq $b} continue
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {max($dx, $dy) < 60} {
            error "sram channel of [format %.1f [expr {max($dx, $dy)}]] um"
        }
    }
}

# rows and halos
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# soft blockages in the channel between the sram columns
# the placer fills it with engine logic otherwise, and global routing overflows at its mouths
foreach row [list [lindex $settings 0] $map [lindex $settings 3]] {
    set box [$row getBBox]
    create_blockage -soft -region [list $west_edge [um [$box yMin]] $east_edge [um [$box yMax]]]
}

# ingress pins under their partition and egress pins above it, each partition's in port order
proc edge_pins {inst bus slice edge} {
    set xs {}
    set layer ""
    for {set bit 0} {$bit < 288} {incr bit} {
        set iterm [$inst findITerm "$bus\[$bit\]"]
        set box [$iterm getBBox]
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$layer eq ""} {
            set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
            set layer [[$shape getTechLayer] getName]
        }
    }
    if {$layer ni {met2 met4}} {
        set layer met2
    }
    set pitch [expr {$layer eq "met2" ? 0.46 : 0.92}]
    set xs [lsort -real $xs]
    set y [expr {$edge eq "south" ? 1.0 : [um [[[ord::get_db_block] getDieArea] yMax]] - 1.0}]
    set index 0
    for {set port 0} {$port < 32} {incr port} {
        for {set i 0} {$i < 9} {incr i} {
            set x [snap [lindex $xs $index] $pitch [expr {$pitch / 2}]]
            place_pin -pin_name "$bus\[[expr {36 * $port + 9 * $slice + $i}]\]" -layer $layer \
                -location [list $x $y] -pin_size {0.28 2.0} -force_to_die_boundary
            incr index
        }
    }
}

foreach inst $slices slice {0 1 2 3} {
    edge_pins $inst ingress_data $slice south
    edge_pins $inst egress_data $slice north
}

# scan pins of the partition chains beside the partition's own
# on the west edge the chains of slices 2 and 3 crossed 2.6 mm of top wiring, which the test outputs'
# 6.4 ns budget did not leave room for in run 17
set die_top [um [[$block getDieArea] yMax]]
foreach inst $slices slice {0 1 2 3} {
    for {set chain 0} {$chain < 4} {incr chain} {
        foreach {bus y} [list scan_in 1.0 scan_out [expr {$die_top - 1.0}]] {
            set box [[$inst findITerm "$bus\[$chain\]"] getBBox]
            set x [snap [um [expr {([$box xMin] + [$box xMax]) / 2}]] 0.46 0.23]
            place_pin -pin_name "$bus\[[expr {4 * $slice + $chain}]\]" -layer met2 -location [list $x $y] \
                -pin_size {0.28 2.0} -force_to_die_boundary
        }
    }
}

# west pins, south to north, the clock near the middle of the edge
set west_pins {}
for {set chain 16} {$chain < 20} {incr chain} {
    lappend west_pins "scan_in\[$chain\]"
}
lappend west_pins scan_en apb_psel apb_penable apb_pwrite
foreach {bus width} {apb_paddr 12 apb_pstrb 4 apb_pwdata 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend west_pins "$bus\[$bit\]"
    }
}
lappend west_pins pclk presetn clk rst_n frame_start
for {set bit 0} {$bit < 32} {incr bit} {
    lappend west_pins "apb_prdata\[$bit\]"
}
lappend west_pins apb_pready apb_pslverr
foreach {bus width} {alarm_settings 4 alarm_parity 4} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend west_pins "$bus\[$bit\]"
    }
}
lappend west_pins alarm_map alarm_address
for {set chain 16} {$chain < 20} {incr chain} {
    lappend west_pins "scan_out\[$chain\]"
}
# the clock pin sits level with the h-tree root, in the middle row of the channel north of the map sram and
# midway between the partitions' clock pins, so that the trunk runs straight to it
set pin_xs [lmap inst $slices {um [[[$inst findITerm clk] getBBox] xCenter]}]
set root_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs 3]) / 2}]
set map_top [um [[$map getBBox] yMax]]
set north_bottom [um [[[lindex $settings 3] getBBox] yMin]]
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] < $root_x - 80 && [um [$box xMax]] > $root_x + 80 &&
        [um [$box yMin]] > $map_top && [um [$box yMax]] < $north_bottom} {
        lappend channel_rows [um [$box yMin]]
    }
}
set channel_rows [lsort -real -unique $channel_rows]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set root_y [expr {[lindex $channel_rows [expr {[llength $channel_rows] / 2}]] + $row_height / 2}]
set pitch 6.8
set first [expr {$root_y - $pitch * ([lsearch -exact $west_pins clk])}]
foreach name $west_pins {
    place_pin -pin_name $name -layer met3 -location [list 1.0 [snap $first 0.68 0.34]] \
        -pin_size {2.0 0.3} -force_to_die_boundary
    set first [expr {$first + $pitch}]
}

# report
file mkdir $core_dir/reports
set report [open $core_dir/reports/2_floorplan.rpt w]
puts $report [format "die              %.2f x %.2f um (%.3f mm2, aspect %.3f)" $die_width $die_height \
    [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
puts $report [format "core             %.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts $report [format "top cells        %.0f um2" $cell_area]
puts $report [format "srams            %.0f um2" $sram_area]
puts $report [format "partitions       %.0f um2 (4 x %.2f x %.2f)" $slice_area $slice_width $slice_height]
puts $report [format "top utilization  %.1f %%" $utilization]
foreach inst [concat $slices $settings [list $map]] {
    set box [$inst getBBox]
    puts $report [format "%-28s %-34s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report

write_db $core_dir/2_floorplan.odb
