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
set library(typical) sky130_fd_sc_hd__tt_025C_1v80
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
# the sram derates are above 2.0 by derivation, and OpenSTA warns on them
foreach line [split $log \n] {
  if {[regexp {^Warning} $line] && ![string match "*derating factor greater than 2.0*" $line]} {
    error "$sdc: $line"
  }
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

# register to register
# the worst path between two registers' data and clock pins, apart from the port paths, the reset bounds
# and the recovery checks of the synchronisers
set register_paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -sort_by_slack -group_path_count 1]
if {[llength $register_paths] == 0} {
  error "no path runs from one register to another"
}
set register_path [lindex $register_paths 0]
puts $figures [format "register_setup %.4f %s %s" [get_property $register_path slack] \
  [get_full_name [get_property $register_path startpoint]] [get_full_name [get_property $register_path endpoint]]]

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

# earliest data at the partition inputs
# for each input of the partition, the earliest arrival at the first cells behind its pin in any instance, counted
# from that instance's mean register clock, midway between the early and the late edge as the sign-off counts
# it; the check holds it against the partition's own minimum budget. An input without a timed load is written
# untimed, with no arrival, so that the check can tell a held input from a lost one.
foreach instance $slices {
  set name [get_full_name $instance]
  set times {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match $name/* [get_full_name $pin]]} {
      lappend times [expr {([arrival $pin] + [get_property $pin arrival_min_rise]) / 2}]
    }
  }
  set instance_mean($name) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set earliest_inputs [dict create]
foreach instance $slices {
  set name [get_full_name $instance]
  foreach port [get_pins -of_objects $instance -filter "direction == input"] {
    set port_name [lindex [split [get_full_name $port] /] end]
    if {$port_name eq "clk"} {
      continue
    }
    set net [get_nets -quiet $name/$port_name]
    if {$net eq ""} {
      error "no net behind [get_full_name $port]"
    }
    if {![dict exists $earliest_inputs $port_name]} {
      dict set earliest_inputs $port_name {untimed {}}
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load is_hierarchical] || ![string match $name/* [get_full_name $load]]} {
        continue
      }
      foreach edge {rise fall} {
        set time [get_property $load arrival_min_$edge]
        if {![string is double -strict $time] || abs($time) > 1e6} {
          continue
        }
        set lead [expr {$time - $instance_mean($name)}]
        lassign [dict get $earliest_inputs $port_name] best
        if {$best eq "untimed" || $lead < $best} {
          dict set earliest_inputs $port_name [list $lead [get_full_name $load]]
        }
      }
    }
  }
}
dict for {port_name entry} $earliest_inputs {
  lassign $entry lead load
  if {$lead eq "untimed"} {
    puts $figures "input $port_name untimed"
  } else {
    puts $figures [format "input %s %.4f %s" $port_name $lead $load]
  }
}

# slack by port group and by partition pin group, for the integration tables
set groups [open $::env(FLAT_GROUPS).part w]
proc group_worst {side args} {
  set worst none
  foreach path [find_timing_paths {*}$args -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]
}

set port_groups {
  ingress_data {-from {ingress_data[*]}}
  frame_start {-from frame_start}
  rst_n {-from rst_n}
  egress_data {-to {egress_data[*]}}
  alarm {-to {alarm_*}}
  apb_inputs {-from {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}}
  apb_outputs {-to {apb_prdata[*] apb_pready apb_pslverr}}
  presetn {-from presetn}
  scan_en {-from scan_en}
  scan_in_partitions {-from {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}}
  scan_in_top {-from {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}}
  scan_out_partitions {-to {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}}
  scan_out_top {-to {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}}
}
dict for {group selection} $port_groups {
  lassign $selection direction names
  set ports [get_ports $names]
  puts $groups [format "ports %s %s %s" $group [group_worst max $direction $ports] [group_worst min $direction $ports]]
}

set pin_groups {
  ingress_data {ingress_data[*]}
  settings_data {settings_data[*] settings_valid}
  counter_select {counter_select[*] counter_clear}
  rst_n rst_n
  egress_data {egress_data[*]}
  counter_data {counter_data[*]}
  alarm {alarm_settings alarm_parity}
  scan_in {scan_in[*]}
  scan_out {scan_out[*]}
}
dict for {group names} $pin_groups {
  set patterns {}
  foreach instance $slices {
    foreach name $names {
      lappend patterns [get_full_name $instance]/$name
    }
  }
  set pins [get_pins $patterns]
  puts $groups [format "pins %s %s %s" $group [group_worst max -through $pins] [group_worst min -through $pins]]
}

# clock arrival midway between the early and the late edge, as the sign-off measures it
proc middle {pin} {
  return [expr {([arrival $pin] + [get_property $pin arrival_min_rise]) / 2}]
}

# the reference pins of the port budgets, as the sdc names them
foreach {match clock name} [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]*)\}\]} \
    [read [set channel [open $sdc]]]] {
  set references($clock) $name
}
close $channel
foreach clock [lsort [array names references]] {
  puts $groups [format "reference %s %s %.4f" $clock $references($clock) [middle [get_pins $references($clock)]]]
}

# mean arrival over the top's own registers of each clock, which the reference pins lie nearest
foreach clock {clk pclk} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^[^/]+/[^/]+$} $name] && $name ni $sram_clocks} {
      lappend times [middle $pin]
    }
  }
  if {[llength $times] == 0} {
    error "no register of the top is clocked by $clock"
  }
  puts $groups [format "top_mean %s %d %.4f" $clock [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# the partition's own latency, from its clock pin to its registers
set total 0.0
set count 0
foreach entry $arrivals(partition) {
  lassign $entry time name
  set instance [lindex [split $name /] 0]
  if {![info exists tap_times($instance)]} {
    set tap_times($instance) [arrival [lindex [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input && is_hierarchical == 0"] 0]]
  }
  set total [expr {$total + $time - $tap_times($instance)}]
  incr count
}
puts $groups [format "partition_latency %d %.4f" $count [expr {$total / $count}]]
puts $groups end
close $groups
file rename -force $::env(FLAT_GROUPS).part $::env(FLAT_GROUPS)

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
