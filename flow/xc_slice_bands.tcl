# stage bands, south to north: name, height in um, register name patterns
# a band is its cell area over 217 um at a target utilization, and all bands are then scaled by 1.03 to fill
# the column. The targets are 56% for ingress and align, 54% for the counters, 50% for stages 1, 2, 8 and 9,
# and 44% for stages 3 to 7, whose lanes cross the whole width. The last band ends at the core edge.
set bands {
  ingress 308 {{^ingress_q} {^align[123]_q} {^settings_q\[([0-9]|[1-7][0-9]|8[0-6])\]} {^valid_skew_q} {^rst_q}}
  stage1  72  {{^g_stage\[1\]\.}}
  stage2  109 {{^g_stage\[2\]\.}}
  stage3  128 {{^g_stage\[3\]\.}}
  stage4  134 {{^g_stage\[4\]\.}}
  stage5  138 {{^g_stage\[5\]\.}}
  stage6  113 {{^g_stage\[6\]\.}}
  stage7  132 {{^g_stage\[7\]\.}}
  stage8  128 {{^g_stage\[8\]\.}}
  checks  270 {{^g_counter} {^counter_data_q} {^parity_error_q} {^settings_error_q} {^alarm_} {^select_q} {^clear_q} {^settings_q}}
  stage9  179 {{^g_stage\[9\]\.}}
}

proc is_flop {inst} {
  regexp {__s?e?df} [[$inst getMaster] getName]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_names {}
foreach {name height patterns} $bands {
  lappend band_names $name
}

# registers by name
set band_of [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  # odb keeps the netlist's escapes before brackets
  set plain [string map {\\ ""} [$inst getName]]
  foreach {name height patterns} $bands {
    foreach pattern $patterns {
      if {[regexp $pattern $plain]} {
        dict set band_of [$inst getName] $name
        break
      }
    }
    if {[dict exists $band_of [$inst getName]]} {
      break
    }
  }
  if {![dict exists $band_of [$inst getName]]} {
    error "register [$inst getName] is in no band"
  }
}

# logic by the registers that drive it
# the bands are walked from north to south, so a stage's multiplexers join the band of their skew registers
# rather than that of the previous rank. Nets of more than 64 loads (reset, scan enable) are not followed.
foreach band [lreverse $band_names] {
  set front {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && [dict get $band_of [$inst getName]] eq $band} {
      lappend front $inst
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 65} {
          continue
        }
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {[$load isInputSignal] && ![is_flop $cell] && ![dict exists $band_of [$cell getName]]} {
            dict set band_of [$cell getName] $band
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
}

# ties and port buffers
# the scan-out buffers and their tie wait for the chains, and their pins are on the north edge
for {set round 0} {$round < 4} {incr round} {
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [dict exists $band_of [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isSpecial] || $net eq "NULL" || [llength [$net getITerms]] > 65} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $band_of $name]} {
          dict set band_of [$inst getName] [dict get $band_of $name]
          break
        }
      }
      if {[dict exists $band_of [$inst getName]]} {
        break
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![dict exists $band_of [$inst getName]]} {
    dict set band_of [$inst getName] [lindex $band_names end]
  }
}

# regions and groups
set core [$block getCoreArea]
set groups [dict create]
set area [dict create]
set span [dict create]
set y [$core yMin]
foreach {name height patterns} $bands {
  set top [expr {min([$core yMax], $y + int(round($height * $dbu)))}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$core xMin] $y [$core xMax] $top
  dict set groups $name [odb::dbGroup_create $region $name]
  dict set area $name 0.0
  dict set span $name [list $y $top]
  set y $top
}
if {$y < [$core yMax]} {
  error "the bands end [expr {double([$core yMax] - $y) / $dbu}] um below the core edge"
}

foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  set name [dict get $band_of [$inst getName]]
  [dict get $groups $name] addInst $inst
  set master [$inst getMaster]
  dict set area $name [expr {[dict get $area $name] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set width [expr {double([$core dx]) / $dbu}]
foreach {name height patterns} $bands {
  lassign [dict get $span $name] low high
  puts [format "band %-8s y %7.2f to %7.2f um, cells %6.0f um2, utilization %4.1f%%" $name \
    [expr {double($low - [$core yMin]) / $dbu}] [expr {double($high - [$core yMin]) / $dbu}] \
    [dict get $area $name] [expr {100.0 * [dict get $area $name] * $dbu / ($high - $low) / $width}]]
}
