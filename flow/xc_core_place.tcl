source [file dirname [info script]]/xc_core_load.tcl

read_db $core_dir/3_scan.odb

# probe cells carry a met5 pin and the lpflow cells other supplies, so repair must not pick them
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
read_sdc $::env(CORE_SDC)
source $platform/setRC.tcl
# port buffering and repair pass over an input held by case analysis, and scan_en still needs both
unset_case_analysis [get_ports scan_en]

# taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
global_connect

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# global placement
# rebuffering the settings fan-out inside timing-driven placement stops with RSZ-2008, so the top is
# placed for wire length and repaired after
global_placement -density 0.6 -pad_left 1 -pad_right 1

# core reset synchroniser in the west strip
# the rst_n bound of one clk period starts from the pin's input budget of 6.4 ns after the mean clock arrival,
# which leaves about 1.7 ns at the slow corner for the wire to the first stage. Placed for the fan-out of the
# synchronised reset, the first stage sat beside the spine 540 um from the pin, and the routed top of run 27
# missed the bound by 0.021 ns there. So the pin's input buffer stays at the pin, and both stages go to the
# north end of the west strip, 520 um up the strip from the pin. The strip's tree reaches registers there from
# a tap in the north band; with the stages beside the pin its tap fell in the west channel, and its drive net
# crossed slices 0 and 1 with a slew of 0.60 ns at the slow corner (trial of run 28)
set block [ord::get_db_block]
set strip_x [expr {([[$block getCoreArea] xMin] + [[[$block findInst u_slice0] getBBox] xMin]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_top [expr {[[[$block findInst u_slice0] getBBox] yMax] - 3 * $row_height}]
set rst_pin [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set rst_buffer [lindex [[[$block findBTerm rst_n] getNet] getITerms] 0]
if {[[$rst_buffer getMTerm] getName] ne "A" || [llength [[$rst_buffer getNet] getITerms]] != 1} {
    error "rst_n does not end at a single input buffer"
}
set rst_buffer [$rst_buffer getInst]
$rst_buffer setLocation [expr {$strip_x - [[$rst_buffer getMaster] getWidth] / 2}] [$rst_pin yCenter]
$rst_buffer setPlacementStatus PLACED
foreach name {u_core_reset_sync.first_reg u_core_reset_sync.q_reg} offset {0 2} {
    set inst [$block findInst $name]
    $inst setLocation [expr {$strip_x - [[$inst getMaster] getWidth] / 2}] [expr {$strip_top - $offset * $row_height}]
    $inst setPlacementStatus PLACED
}
puts "rst_n input buffer [$rst_buffer getName] at the pin, core reset synchroniser at the north end of the west strip"

# scan chains by location
# every chain runs nearest neighbour from its scan_in pin, and its scan_out buffer takes the last flop in place
# of the tie cell
proc stitch {chain flops} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set pin [[lindex [$scan_in getBPins] 0] getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    set order {}
    while {[llength $flops] > 0} {
        set nearest 0
        set shortest inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $shortest} {
                set nearest $index
                set shortest $distance
            }
            incr index
        }
        lassign [lindex $flops $nearest] inst x y
        set flops [lreplace $flops $nearest $nearest]
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm Q] getNet]
        lappend order [$inst getName]
    }

    set buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    set buffer_input [$buffer findITerm A]
    set tie [$buffer_input getNet]
    set tie_cell [[$tie getFirstOutput] getInst]
    if {![string match sky130_fd_sc_hd__conb_* [[$tie_cell getMaster] getName]]} {
        error "scan_out\[$chain\] is not tied off in the netlist"
    }
    $buffer_input disconnect
    $buffer_input connect $previous
    if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $tie
    }
    puts "scan chain $chain: [llength $order] flops, [lindex $order 0] to [lindex $order end]"
}

# clock of every clock net, the root gates pass clk in shift
set block [ord::get_db_block]
set clock_of [dict create]
dict set clock_of [[$block findBTerm clk] getNet] clk
dict set clock_of [[$block findBTerm pclk] getNet] pclk
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        dict set clock_of [[$inst findITerm GCLK] getNet] [dict get $clock_of [[$inst findITerm CLK] getNet]]
    }
}

set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_of $clock_net]} {
        error "[$inst getName] is clocked by [$clock_net getName], neither clk nor pclk"
    }
    lappend [dict get $clock_of $clock_net]_flops [concat $inst [$inst getLocation]]
}

# chains 16 to 18 take the clk flops in three bands from south to north, chain 19 the pclk flops
# the engine's gated flops and the top's own share the clk chains without lockup latches, because every one
# takes the rising edge of clk
set clk_flops [lsort -integer -index 2 $clk_flops]
set length [expr {int(ceil([llength $clk_flops] / 3.0))}]
for {set band 0} {$band < 3} {incr band} {
    stitch [expr {16 + $band}] [lrange $clk_flops [expr {$band * $length}] [expr {($band + 1) * $length - 1}]]
}
stitch 19 $pclk_flops

# weak complex gates
# a222oi_1 comes in one size only, and at the slow corner its own output slew reaches 0.46 to 0.61 ns, over
# the SDC's 0.5 ns and over repair's target, which strung up to 64 buffers behind each of them (run 20a); each
# is rebuilt as an a22o_1 that forms the first two terms and an a21oi_2 that adds the third and drives the net
set block [ord::get_db_block]
set first_half [[ord::get_db] findMaster sky130_fd_sc_hd__a22o_1]
set second_half [[ord::get_db] findMaster sky130_fd_sc_hd__a21oi_2]
set rebuilt 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__a222oi_1"} continue
    set name [$inst getName]
    set nets [dict create]
    foreach pin {A1 A2 B1 B2 C1 C2 Y} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set terms [odb::dbInst_create $block $first_half ${name}_terms]
    set output [odb::dbInst_create $block $second_half ${name}_output]
    set middle [odb::dbNet_create $block ${name}_terms_out]
    foreach pin {A1 A2 B1 B2} {
        [$terms findITerm $pin] connect [dict get $nets $pin]
    }
    [$terms findITerm X] connect $middle
    [$output findITerm A1] connect [dict get $nets C1]
    [$output findITerm A2] connect [dict get $nets C2]
    [$output findITerm B1] connect $middle
    [$output findITerm Y] connect [dict get $nets Y]
    $terms setLocation $x $y
    $output setLocation [expr {$x + [$first_half getWidth]}] $y
    foreach cell [list $terms $output] {
        $cell setPlacementStatus PLACED
    }
    incr rebuilt
}
global_connect
puts "a222oi_1 rebuilt as a22o_1 and a21oi_2: $rebuilt"

# electrical repair
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# detailed placement
detailed_placement

# legalization moves repair buffers off the partitions, which leaves long wires behind
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# timing repair, with scan_en held as in functional mode
# the stock move order leaves the long counter read wire short, and taking out its repair buffers first closes it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,buffer" -max_passes 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_design_area

write_db $core_dir/5_place.odb
