read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(tapvpwrvgnd|decap|fill)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

# repair_timing -hold names every buffer it inserts hold<n>, and no synthesised cell of either level carries
# such a name, so the name alone tells the hold buffers apart
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

set channel [open $::env(VIEWS_CELLS) w]
puts $channel "design [$block getName]"
puts $channel "database $::env(VIEWS_DATABASE)"
puts $channel [format "cells %d %.2f" $cell_count $cell_area]
puts $channel [format "hold_buffers %d %.2f" $hold_count $hold_area]
close $channel
