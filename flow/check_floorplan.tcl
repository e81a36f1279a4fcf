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
set failures {}

# utilization at the floorplan, without taps and other physical cells
if {[info exists ::env(CHECK_UTILIZATION)]} {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  puts [format "utilization %.1f%% (%.0f of %.0f um2)" $utilization $cell_area $row_area]
  if {abs($utilization - $::env(CHECK_UTILIZATION)) > 3.0} {
    lappend failures [format "utilization %.1f%% is more than 3 points off %s%%" $utilization $::env(CHECK_UTILIZATION)]
  }
}

# pin sides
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

set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set expected [expected_side $name]
  if {$expected eq ""} {
    lappend failures "pin $name is not in the partition's port list"
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] >= [$box xMax]} {
    lappend failures "pin $name is not placed"
    continue
  }
  if {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  if {$side ni $expected} {
    lappend failures "pin $name is on the $side edge, not $expected"
  }
}
puts "$pins signal pins"

# layers
set top_level [[$tech findLayer met4] getRoutingLevel]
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
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
if {$highest > $top_level} {
  lappend failures "shapes reach routing level $highest, above met4"
}
set setting [$block getMaxRoutingLayer]
if {$setting > $top_level} {
  lappend failures "signal routing is allowed up to level $setting, above met4"
}
puts "highest routing level used $highest, allowed [expr {$setting > 0 ? $setting : "not set"}], met4 is $top_level"

# scan replacement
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

# macros fixed inside the core
set core [$block getCoreArea]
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
