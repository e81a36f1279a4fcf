set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set core $::env(FLAT_CORE)
set slice $::env(FLAT_SLICE)
set sdc $::env(FLAT_SDC)
set report $::env(FLAT_REPORT)
set figures [open $::env(FLAT_FIGURES).part w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "sdc $sdc"

# liberty
# the srams have a typical view only, read at both corners
set library(slow) sky130_fd_sc_hd__ss_100C_1v60
set library(fast) sky130_fd_sc_hd__ff_n40C_1v95
set views $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $views/sky130_fd_sc_hd/lib/$library($corner).lib
read_liberty $views/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $views/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# both levels
read_verilog $slice/xc_slice.v
read_verilog $core/xc_core.v
link_design xc_core

set slices [get_cells -quiet -filter "ref_name == xc_slice" *]
if {[llength $slices] == 0} {
  error "xc_core has no instance of xc_slice"
}
foreach instance $slices {
  if {![get_property $instance is_hierarchical]} {
    error "[get_full_name $instance] is not linked to the partition netlist"
  }
}
puts $figures "slices [llength $slices]"
set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]

# parasitics, the partition's own at each of its instances
read_spef $core/xc_core_$corner.spef
foreach instance $slices {
  read_spef -path [get_full_name $instance] $slice/xc_slice_$corner.spef
}

# annotation
# a tie cell, or a driver whose net reaches no other pin, needs no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  } else {
    if {[string match sky130_fd_sc_hd__conb_* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
  }
  if {$driver eq ""} {
    error "unannotated driver $name is neither a pin nor a port"
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  lappend unannotated $name
}
puts $figures "unannotated [llength $unannotated] [lrange $unannotated 0 9]"

# constraints
# a name that matches nothing only warns in OpenSTA, so a warning stops the run
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  error "$sdc: $message"
}
if {[regexp -line {^Warning.*$} $log line]} {
  error "$sdc: $line"
}
set_propagated_clock [all_clocks]

sta::redirect_string_begin
check_setup -verbose
set setup_log [string trim [sta::redirect_string_end]]
puts $figures "check_setup [llength [lsearch -all -regexp [split $setup_log \n] {^Warning}]]"

# slack
# paths that start or end at an sram rest on its typical view
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set sram_worst none
  foreach direction {-from -to} {
    foreach path [find_timing_paths $direction $srams -path_delay $side -sort_by_slack -group_path_count 10] {
      set slack [get_property $path slack]
      if {$sram_worst eq "none" || $slack < $sram_worst} {
        set sram_worst $slack
      }
    }
  }
  puts $figures [format "%s %.4f %.4f %s" $check $worst $total $sram_worst]
}

# clock arrival, late edge
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return $time
}

set sram_clocks [lmap pin [get_pins -of_objects $srams -filter "direction == input && name =~ clk*"] {get_full_name $pin}]
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {$name in $sram_clocks} {
    set group sram
  } elseif {[regexp {^[^/]+/[^/]+/} $name]} {
    set group partition
  } else {
    set group top
  }
  lappend arrivals($group) [list [arrival $pin] $name]
}
foreach group {top partition sram} {
  if {![info exists arrivals($group)]} {
    error "no $group register is clocked by clk"
  }
  set sorted [lsort -real -index 0 $arrivals($group)]
  puts $figures [format "arrival %s %d %.4f %s %.4f %s" $group [llength $sorted] \
    {*}[lindex $sorted 0] {*}[lindex $sorted end]]
}
if {[llength $arrivals(sram)] != [llength $sram_clocks] || [llength $sram_clocks] != 2 * [llength $srams]} {
  error "clk reaches [llength $arrivals(sram)] of [llength $sram_clocks] sram clock pins"
}

# taps
# a partition's tap is its clock pin, timed at the first cell behind it, and a top region's tap is the input
# of its clk_tap_ buffer. A tap that cannot be timed is written with the reason, so that the check fails on it.
proc tap_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return no_arrival
  }
  return [format %.4f $time]
}

foreach instance $slices {
  set name [get_full_name $instance]
  set net [get_nets -quiet $name/clk]
  set taps {}
  if {$net ne ""} {
    set taps [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
  }
  if {[llength $taps] == 0} {
    puts $figures "tap $name $name/clk unconnected"
  }
  foreach tap $taps {
    puts $figures "tap $name [get_full_name $tap] [tap_arrival $tap]"
  }
}

foreach cell [get_cells -quiet clk_tap_*] {
  set name [get_full_name $cell]
  set pin [get_pins -quiet $name/A]
  if {$pin eq ""} {
    puts $figures "tap $name $name/A no_pin"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == output"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == input"]] == 0} {
    puts $figures "tap $name $name/A unconnected"
    continue
  }
  puts $figures "tap $name $name/A [tap_arrival $pin]"
}

# report
set channel [open $report w]
puts $channel "flat timing of xc_core with [llength $slices] partitions, $mode mode, $corner corner"
puts $channel "\nannotation\n$annotation"
puts $channel "check_setup\n$setup_log"
close $channel
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -fields {slew capacitance fanout} -digits 3 >> $report
report_clock_latency -include_internal_latency >> $report

puts $figures end
close $figures
file rename -force $::env(FLAT_FIGURES).part $::env(FLAT_FIGURES)
