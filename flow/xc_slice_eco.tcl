source flow/xc_slice_common.tcl

read_db $build/7_route.odb
read_corners {slow fast}
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl
set block [ord::get_db_block]

# parasitics of the routed partition from its reports
# extracting here would drop the router's patches and leave wires that it cannot read back (DRT-1010)
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_route_func_$corner.spef
}
set ::clock_tree_built 1
read_sdc_strict constraints/xc_slice_func.sdc

proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

# gates still in antenna violation
check_antennas -report_file $reports/7_route_antennas_left.txt
set channel [open $reports/7_route_antennas_left.txt]
set gates {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    lappend gates $pin
  }
}
close $channel

# slew and capacitance on the extracted wires, and a diode beside each gate still in antenna violation
# the estimates ahead of routing left long lane wires in the middle stages over the slew limit
report_check_types -max_slew -max_capacitance -violators > $reports/7_eco_limits_before.txt
puts "slew violators before: [sta::max_slew_violation_count], capacitance: [sta::max_capacitance_violation_count]"

set before [snapshot]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/7_eco_limits_after.txt
puts "slew violators after repair_design: [sta::max_slew_violation_count], capacitance: [sta::max_capacitance_violation_count]"

set index 0
foreach gate [lsort -unique $gates] {
  set iterm [$block findITerm $gate]
  if {$iterm eq "NULL"} {
    error "no pin $gate"
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] antenna_eco_$index]
  $diode setLocation {*}[[$iterm getInst] getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect [$iterm getNet]
  incr index
}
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

# every net at a new, resized or moved cell loses its wires and is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "cells changed: [expr {[llength [$block getInsts]] - [dict size $before]}] new, nets rerouted: [dict size $touched]"

# keep -allow_congestion, because the column is over capacity for the global router, which otherwise rips up
# and reroutes about 2,000 untouched nets as well and hands the detailed router some 24,000 violations
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1

# antennas on the rerouted nets
# the detailed router ignores antenna ratios, so the rerouted rank register outputs can break them again
# the diode reroutes must allow congestion as well, or detailed_route refuses their guides (DRT-0352)
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -allow_congestion
  detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
}
check_antennas -report_file $reports/7_eco_antennas.txt
puts "router violations: [drt::detailed_route_num_drvs]"

write_db $build/7_eco.odb
