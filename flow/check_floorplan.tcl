set input $::env(CHECK_INPUT)
set platform $::env(FLOW_HOME)/platforms/sky130hd
if {[file extension $input] eq ".def"} {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_def $input
} else {
  read_db $input
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set level [$block getName]
set failures {}
if {$level ni {xc_slice xc_core}} {
  puts "FAIL: block $level is neither xc_slice nor xc_core"
  exit 1
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc pin_side {bterm} {
  set box [$bterm getBBox]
  if {[$box xMin] >= [$box xMax]} {
    return unplaced
  }
  if {[$box yMin] <= [$::die yMin]} {
    return south
  }
  if {[$box yMax] >= [$::die yMax]} {
    return north
  }
  if {[$box xMin] <= [$::die xMin]} {
    return west
  }
  if {[$box xMax] >= [$::die xMax]} {
    return east
  }
  return inside
}

# gap between two boxes, negative when they overlap
proc gap {a b} {
  set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
  set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
  return [um [expr {max($dx, $dy)}]]
}

# macros
set slices {}
set srams {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    xc_slice {
      lappend slices [list [$inst getName] $inst]
    }
    sky130_sram_* {
      lappend srams [list [$inst getName] $inst]
    }
  }
}
set slices [lmap entry [lsort -dictionary -index 0 $slices] {lindex $entry 1}]
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]

# utilization at the floorplan, without taps and other physical cells
# a partition counts its cells over its rows, the top its cells and srams over the die outside the partitions
if {[info exists ::env(CHECK_UTILIZATION)]} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [string match sky130_sram_* [$master getName]]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set free_area 0.0
  if {$level eq "xc_slice"} {
    foreach row [$block getRows] {
      set free_area [expr {$free_area + [area [$row getBBox]]}]
    }
  } else {
    set free_area [area $die]
    foreach inst $slices {
      set free_area [expr {$free_area - [area [$inst getBBox]]}]
    }
  }
  set utilization [expr {$free_area > 0 ? 100.0 * $cell_area / $free_area : 0.0}]
  puts [format "utilization %.1f%% (%.0f of %.0f um2)" $utilization $cell_area $free_area]
  if {abs($utilization - $::env(CHECK_UTILIZATION)) > 3.0} {
    lappend failures [format "utilization %.1f%% is more than 3 points off %s%%" $utilization $::env(CHECK_UTILIZATION)]
  }
}

# partition pin sides
proc expected_side {name} {
  if {[regexp {^(ingress_data|scan_in)\[|^(settings_valid|rst_n|scan_en)$} $name]} {
    return south
  }
  if {[regexp {^settings_data\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit <= 86 ? "south" : "north"}]
  }
  if {[regexp {^(egress_data|counter_select|counter_data|scan_out)\[|^(counter_clear|alarm_settings|alarm_parity)$} $name]} {
    return north
  }
  if {$name eq "clk"} {
    return "inside west"
  }
  return ""
}

if {$level eq "xc_slice"} {
  set pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set expected [expected_side $name]
    set side [pin_side $bterm]
    if {$expected eq ""} {
      lappend failures "pin $name is not in the partition's port list"
    } elseif {$side eq "unplaced"} {
      lappend failures "pin $name is not placed"
    } elseif {$side ni $expected} {
      lappend failures "pin $name is on the $side edge, not $expected"
    }
  }
  puts "$pins signal pins"
}

# die shape
if {$level eq "xc_core"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
  if {$aspect < 1.27 || $aspect > 1.33} {
    lappend failures [format "die aspect %.3f is outside 1.27 to 1.33" $aspect]
  }
}

# partition columns
# a column leaves at most the 54.4 um pin band free at either end of the core
if {$level eq "xc_core"} {
  if {[llength $slices] != 4} {
    lappend failures "[llength $slices] partitions, not 4"
  }
  set previous ""
  foreach inst $slices {
    set box [$inst getBBox]
    set south_band [um [expr {[$box yMin] - [$core yMin]}]]
    set north_band [um [expr {[$core yMax] - [$box yMax]}]]
    puts [format "%s x %.2f to %.2f, y %.2f to %.2f" [$inst getName] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    if {$south_band < 0 || $north_band < 0 || $south_band > 54.401 || $north_band > 54.401} {
      lappend failures [format "%s is not a full-height column (%.2f um free below, %.2f um above)" [$inst getName] $south_band $north_band]
    }
    if {$previous ne "" && [$box xMin] <= [[$previous getBBox] xMin]} {
      lappend failures "[$inst getName] is not east of [$previous getName]"
    }
    set previous $inst
  }
  foreach {west east} [list [lindex $slices 0] [lindex $slices 1] [lindex $slices 2] [lindex $slices 3]] {
    if {$east eq ""} {
      continue
    }
    set channel [gap [$west getBBox] [$east getBBox]]
    puts [format "channel %s to %s %.2f um" [$west getName] [$east getName] $channel]
    if {$channel < 0 || $channel > 25.0} {
      lappend failures [format "channel of %.2f um between %s and %s is not 0 to 25 um" $channel [$west getName] [$east getName]]
    }
  }
}

# spine srams
if {$level eq "xc_core" && [llength $slices] == 4} {
  set spine_x0 [[[lindex $slices 1] getBBox] xMax]
  set spine_x1 [[[lindex $slices 2] getBBox] xMin]
  set narrowest ""
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] < $spine_x0 || [$box xMax] > $spine_x1 || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
      lappend failures "[$inst getName] lies outside the spine"
    }
    foreach other [lrange $srams [expr {[lsearch -exact $srams $inst] + 1}] end] {
      set channel [gap $box [$other getBBox]]
      if {$channel < 0} {
        lappend failures "[$inst getName] overlaps [$other getName]"
      } elseif {$channel < 60.0} {
        lappend failures [format "channel of %.2f um between %s and %s is under 60 um" $channel [$inst getName] [$other getName]]
      }
      if {$narrowest eq "" || $channel < $narrowest} {
        set narrowest $channel
      }
    }
  }
  puts [format "%d srams, narrowest channel %.2f um" [llength $srams] $narrowest]
}

# read port sides
# dout1 lies on the top edge at R0, and the floorplan turns settings 0 to 2 south with MX and leaves 3 and 4 north at R0
if {$level eq "xc_core"} {
  foreach inst $srams {
    if {![regexp {^u_settings(\d+)} [$inst getName] -> index]} {
      continue
    }
    set expected [expr {$index <= 2 ? "south" : "north"}]
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[string match {dout1\[*} [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    set box [$inst getBBox]
    set side [expr {$y / $count > ([$box yMin] + [$box yMax]) / 2.0 ? "north" : "south"}]
    puts "[$inst getName] [$inst getOrient], read port $side"
    if {$side ne $expected} {
      lappend failures "read port of [$inst getName] faces $side, not $expected"
    }
  }
}

# keep-outs
# cut_rows in the floorplan leaves a 10 um halo around every macro
if {$level eq "xc_core"} {
  set halo [expr {round(10.0 * $dbu)}]
  set macros [concat $slices $srams]
  set zones {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  set intruders {}
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    incr placed
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone name x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend intruders "[$inst getName] in the halo of $name"
      }
    }
  }
  if {[llength $intruders] > 0} {
    lappend failures "[llength $intruders] cells lie on a macro or its halo, [lindex $intruders 0] among them"
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach zone $zones {
      lassign $zone name x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend rows "[$row getName] in the halo of $name"
      }
    }
  }
  if {[llength $rows] > 0} {
    lappend failures "[llength $rows] rows run on a macro or its halo, [lindex $rows 0] among them"
  }
  puts "[llength $intruders] of $placed placed cells and [llength $rows] rows on a macro or its halo"

  # soft blockages beside every west column sram, across the channel to the east column
  if {[llength $slices] == 4} {
    set spine_middle [expr {($spine_x0 + $spine_x1) / 2}]
    set channel_x0 $spine_x0
    set channel_x1 $spine_x1
    set west_column {}
    foreach inst $srams {
      set box [$inst getBBox]
      if {[$box xMin] + [$box xMax] < 2 * $spine_middle} {
        lappend west_column $inst
        set channel_x0 [expr {max($channel_x0, [$box xMax])}]
      } else {
        set channel_x1 [expr {min($channel_x1, [$box xMin])}]
      }
    }
    set covered 0
    foreach inst $west_column {
      set box [$inst getBBox]
      set found 0
      foreach blockage [$block getBlockages] {
        set region [$blockage getBBox]
        if {[$blockage isSoft] && [$region xMin] <= $channel_x0 && [$region xMax] >= $channel_x1 \
            && [$region yMin] <= [$box yMin] && [$region yMax] >= [$box yMax]} {
          set found 1
        }
      }
      if {$found} {
        incr covered
      } else {
        lappend failures "no soft blockage in the sram channel beside [$inst getName]"
      }
    }
    puts [format "%d of %d srams in the west column have a soft blockage across the %.2f um channel" \
      $covered [llength $west_column] [um [expr {$channel_x1 - $channel_x0}]]]
  }
}

# die pins
# bit 36p + 9k + i of a data bus belongs to partition k, and scan chain 4k + c passes through it
if {$level eq "xc_core"} {
  set sides [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set side [pin_side $bterm]
    dict incr sides $side
    if {[regexp {^(ingress|egress)_data\[(\d+)\]$} $name -> bus bit]} {
      set expected [expr {$bus eq "ingress" ? "south" : "north"}]
      set slice [lindex $slices [expr {$bit % 36 / 9}]]
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$side ne $expected} {
        lappend failures "pin $name is on the $side edge, not $expected"
      } elseif {$slice ne "" && ($x < [[$slice getBBox] xMin] || $x > [[$slice getBBox] xMax])} {
        lappend failures [format "pin %s is not %s %s (x %.2f um)" $name \
          [expr {$bus eq "ingress" ? "under" : "above"}] [$slice getName] [um $x]]
      }
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain < 16} {
      set expected [expr {$direction eq "in" ? "south" : "north"}]
      set slice [lindex $slices [expr {$chain / 4}]]
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$side ne $expected} {
        lappend failures "pin $name is on the $side edge, not $expected"
      } elseif {$slice ne "" && ($x < [[$slice getBBox] xMin] || $x > [[$slice getBBox] xMax])} {
        lappend failures [format "pin %s is not %s %s (x %.2f um)" $name \
          [expr {$direction eq "in" ? "under" : "above"}] [$slice getName] [um $x]]
      }
    } elseif {$side ne "west"} {
      lappend failures "pin $name is on the $side edge, not west"
    }
  }
  puts "signal pins by edge: $sides"
}

# layers
# an unset limit leaves the router the top layer
set limit [expr {$level eq "xc_slice" ? "met4" : "met5"}]
set top_level [[$tech findLayer $limit] getRoutingLevel]
set highest 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set highest [expr {max($highest, [[$decoder getLayer] getRoutingLevel])}]
      }
    }
  }
}
if {$highest > $top_level} {
  lappend failures "shapes reach routing level $highest, above $limit"
}
set setting [$block getMaxRoutingLayer]
set allowed [expr {$setting > 0 ? $setting : [$tech getRoutingLayerCount]}]
if {$allowed > $top_level} {
  lappend failures "signal routing is allowed up to level $allowed, above $limit"
}
puts "highest routing level used $highest, allowed $allowed[expr {$setting > 0 ? "" : " (not set)"}], $limit is $top_level"

# scan replacement
if {$level eq "xc_slice"} {
  set flops 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s?e?df} $name]} {
      incr flops
    }
    if {[regexp {^sky130_fd_sc_hd__se?df} $name]} {
      incr scan_flops
    }
  }
  puts "scan flops $scan_flops of $flops"
  if {$scan_flops < 0.95 * $flops} {
    lappend failures "only $scan_flops of $flops flops are scan flops"
  }
}

# scan chains, once stitched
# scan data inputs and chain outputs fed by a net, also through buffers
proc scan_loads {net} {
  set flops {}
  set outputs {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sky130_fd_sc_hd__se?df} [$master getName]] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops [$iterm getInst]
      } elseif {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $outputs]
}

if {[info exists ::env(CHECK_SCAN_CHAINS)]} {
  set chain_of [dict create]
  set lengths {}
  # the top's own chains follow the partitions' chains 0 to 15
  set first_chain [expr {[info exists ::env(CHECK_SCAN_FIRST)] ? $::env(CHECK_SCAN_FIRST) : 0}]
  for {set chain $first_chain} {$chain < $first_chain + $::env(CHECK_SCAN_CHAINS)} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend failures "scan chain $chain has no scan_in\[$chain\]"
      continue
    }
    set net [$scan_in getNet]
    set last "scan_in\[$chain\]"
    set length 0
    while {1} {
      lassign [scan_loads $net] flops outputs
      if {[llength $flops] > 1} {
        lappend failures "scan chain $chain forks after $last"
        break
      }
      if {[llength $flops] == 0} {
        if {"scan_out\[$chain\]" ni $outputs} {
          lappend failures "scan chain $chain is broken after $last ($length flops)"
        }
        break
      }
      set inst [lindex $flops 0]
      set last [$inst getName]
      if {[dict exists $chain_of $last]} {
        lappend failures "scan chain $chain runs into $last, already on chain [dict get $chain_of $last]"
        break
      }
      dict set chain_of $last $chain
      incr length
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend failures "scan chain $chain is broken at $last, which drives nothing"
        break
      }
    }
    lappend lengths $length
  }
  puts "scan chain lengths $lengths"

  set left_out {}
  foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]] && ![dict exists $chain_of [$inst getName]]} {
      lappend left_out [$inst getName]
    }
  }
  if {[llength $left_out] > 0} {
    lappend failures "[llength $left_out] scan flops are on no chain, [lindex $left_out 0] among them"
  }
}

# h-tree layers on the routed top
# every wire from the trunk to the taps and of the far branches runs on met4 and met5, and only its drops to
# the cell pins may use the layers below, up to 15 um a pin (a via stack and a short jog on met1 to met3); the
# feed from the clk pin to the trunk runs on the pin's own met3 and is not a tree wire
if {[info exists ::env(CHECK_CLOCK_LAYERS)]} {
  source [file dirname [info script]]/clock_tree_nets.tcl
  set drop_allowance 15.0
  set report [open $::env(CHECK_CLOCK_LAYERS) w]
  set tree_nets [htree_nets $block]
  if {[llength $tree_nets] < 40} {
    lappend failures "only [llength $tree_nets] h-tree nets found"
  }
  foreach net $tree_nets {
    if {[llength [$net getBTerms]] > 0} continue
    utl::teeStringBegin
    report_wire_length -net [$net getName] -detailed_route -verbose
    set lines [utl::teeStringEnd]
    set lengths [dict create]
    foreach line [split $lines \n] {
      if {[regexp {Layer (\S+)\s*:\s*([0-9.]+)um} $line -> layer length]} {
        dict set lengths $layer $length
      } elseif {[string trim $line] ne "" && ![regexp {GRT-0240} $line]} {
        lappend failures "h-tree net [$net getName]: unread line '$line'"
      }
    }
    if {[dict size $lengths] == 0} {
      lappend failures "h-tree net [$net getName] has no routed wire"
      continue
    }
    set low 0.0
    foreach layer {li1 met1 met2 met3} {
      if {[dict exists $lengths $layer]} {
        set low [expr {$low + [dict get $lengths $layer]}]
      }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set allowed [expr {$drop_allowance * $pins}]
    set line [format "%-28s %3d pins, below met4 %7.2f um of %7.2f allowed:" [$net getName] $pins $low $allowed]
    dict for {layer length} $lengths {
      append line " $layer $length"
    }
    puts $report $line
    if {$low > $allowed} {
      lappend failures [format "h-tree net %s runs %.2f um below met4, over the %.2f um of its %d pin drops" \
        [$net getName] $low $allowed $pins]
    }
  }
  close $report
}

# power feed points on the core ring
# the sign-off feeds the grid at the points of its configuration, so each must lie on a ring shape of its net
if {[info exists ::env(CHECK_FEEDS)]} {
  set reader {
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]
for net, points in sources.items():
    for layer, x, y in points:
        print(net, layer, x, y)
}
  if {[catch {exec python3 -c $reader $::env(CHECK_FEEDS)} feeds]} {
    lappend failures "no power feed points read from $::env(CHECK_FEEDS): [lindex [split $feeds \n] end]"
    set feeds {}
  } elseif {$feeds eq ""} {
    lappend failures "no power feed points in $::env(CHECK_FEEDS)"
  }
  set rings [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] eq "RING"} {
          dict lappend rings "[$net getName] [[$box getTechLayer] getName]" $box
        }
      }
    }
  }
  set count 0
  foreach {net layer x y} $feeds {
    incr count
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found 0
    if {[dict exists $rings "$net $layer"]} {
      foreach box [dict get $rings "$net $layer"] {
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      lappend failures [format "%s feed point %s %.2f %.2f is not on the core ring" $net $layer $x $y]
    }
  }
  puts "$count power feed points checked against the rings of [dict size $rings] net layers"
}

# macros fixed inside the core
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS: $input"
