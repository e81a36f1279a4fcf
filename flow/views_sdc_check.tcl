set level $::env(VIEWS_LEVEL)
set corner $::env(CORNER)
set sdc $::env(VIEWS_SDC)

# the view must read in any sdc reader, so every command and every bracketed call is one of the standard's
source flow/views_sdc_commands.tcl
set faults 0
set channel [open $sdc]
set number 0
set pending ""
foreach line [split [read $channel] \n] {
  incr number
  if {$pending eq ""} {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    set first $number
  }
  append pending $line \n
  if {![info complete $pending]} {
    continue
  }
  set calls [concat [lindex [regexp -inline {^\s*(\S+)} $pending] 1] \
    [lmap {match name} [regexp -all -inline {\[\s*([A-Za-z_:][\w:]*)} $pending] {set name}]]
  foreach name [lsort -unique $calls] {
    if {$name ni $sdc_commands} {
      puts "FAIL: $sdc:$first: $name is not an sdc command"
      incr faults
    }
  }
  if {[string first "\{*\}" $pending] >= 0} {
    puts "FAIL: $sdc:$first: argument expansion is not sdc"
    incr faults
  }
  set pending ""
}
close $channel
if {$pending ne ""} {
  puts "FAIL: $sdc ends inside a command"
  incr faults
}
if {$faults} {
  exit 1
}

set library(slow) sky130_fd_sc_hd__ss_100C_1v60
set library(typical) sky130_fd_sc_hd__tt_025C_1v80
set library(fast) sky130_fd_sc_hd__ff_n40C_1v95
set views $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $views/sky130_fd_sc_hd/lib/$library($corner).lib
if {$level eq "xc_core"} {
  read_liberty $views/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
  read_liberty $views/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_liberty $::env(VIEWS_SLICE_LIB)
}
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

# a name that matches nothing only warns in OpenSTA, so a warning fails the view
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  puts "FAIL: $sdc: $message"
  exit 1
}
# the sram derates are above 2.0 by derivation, and OpenSTA warns on them
foreach line [split $log \n] {
  if {[regexp {^\[?(Warning|WARNING)} $line] && ![string match "*derating factor greater than 2.0*" $line]} {
    puts "FAIL: $sdc: $line"
    exit 1
  }
}
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival] || [info exists ::clock_tree_built]} {
  puts "FAIL: $sdc: the sign-off's sdc procedures were loaded"
  exit 1
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(VIEWS_SPEF)

# against the committed sdc read the sign-off's way in the same session
set channel [open $::env(VIEWS_SLACK)]
set reference [read $channel]
close $channel
set report [open $::env(VIEWS_CHECK).part w]
foreach {check side} {setup max hold min} {
  if {![regexp -line "^$check (\\S+)$" $reference -> expected]} {
    puts "FAIL: $::env(VIEWS_SLACK) has no $check line"
    exit 1
  }
  set slack [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set difference [expr {abs($slack - $expected) * 1000}]
  set text [format "%s %s %s, %.6f ns from the view, %.6f ns from the committed sdc, %.3f ps apart (limit 1 ps)" \
    $check [file tail $sdc] $corner $slack $expected $difference]
  if {$difference > 1.0} {
    puts "FAIL: $text"
    incr faults
  } else {
    puts "PASS: $text"
  }
  puts $report $text
}
close $report
if {$faults} {
  exit 1
}
file rename -force $::env(VIEWS_CHECK).part $::env(VIEWS_CHECK)
