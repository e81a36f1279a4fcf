set platform $::env(FLOW_HOME)/platforms/sky130hd
set output $::env(FLAT_OUTPUT)
file mkdir $output
file delete $output/parasitics.txt

read_db $::env(FLAT_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist without tap, decap and fill cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(tapvpwrvgnd|decap|fill)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output/netlist.v

# cell area and hold buffers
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
set channel [open $output/cells.txt w]
puts $channel "design [$block getName]"
puts $channel "database $::env(FLAT_DATABASE)"
puts $channel [format "cells %d %.2f" $cell_count $cell_area]
puts $channel [format "hold_buffers %d %.2f" $hold_count $hold_area]
close $channel

# parasitics per corner
# each corner's extraction has the kit's rules for that corner
source $platform/setRC.tcl
set estimated [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
file delete $output/slow.spef $output/fast.spef
if {$estimated} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  estimate_parasitics -placement -spef_file $output/slow.spef

  # the estimate writes its capacitance in attofarad under a header that declares picofarad, and its wire
  # resistance near zero, so the header is mended and the nets stay close to lumped
  set channel [open $output/slow.spef]
  set spef [read $channel]
  close $channel
  if {[regsub -line {^\*C_UNIT 1 PF$} $spef {*C_UNIT 0.001 FF} spef] != 1} {
    error "$output/slow.spef has no capacitance unit of 1 PF to mend"
  }
  foreach corner {slow fast} {
    set channel [open $output/$corner.spef w]
    puts -nonewline $channel $spef
    close $channel
  }
} else {
  source flow/extraction.tcl
  foreach corner {slow fast} {
    extract_corner $corner
    write_spef $output/$corner.spef
  }
}

# the check refuses to pass on anything but extracted parasitics
set channel [open $output/parasitics.txt w]
puts $channel [expr {$estimated ? "estimated" : "extracted"}]
close $channel
