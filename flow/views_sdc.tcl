set level $::env(VIEWS_LEVEL)
set corner $::env(CORNER)
set source_sdc $::env(VIEWS_SDC_INPUT)

# one corner, read as the sign-off reads it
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

# the sign-off reads the sdc of a routed level after the tree is built
source flow/views_sdc_commands.tcl
set ::clock_tree_built 1

proc object_words {value} {
  set kinds {Port get_ports Pin get_pins Clock get_clocks}
  set kind ""
  set names {}
  foreach object $value {
    if {[catch {sta::object_type $object} type] || ![dict exists $kinds $type]} {
      error "cannot write '$object' as an sdc object"
    }
    if {$kind ne "" && $type ne $kind} {
      error "a list mixes [string tolower $kind]s and [string tolower $type]s"
    }
    set kind $type
    lappend names [get_full_name $object]
  }
  if {$kind eq ""} {
    error "an empty object list"
  }
  return "\[[dict get $kinds $kind] {[join [lsort -dictionary -unique $names]]}\]"
}

# the words of at_mean_arrival, '-clock CLOCK -reference_pin PIN'
proc arrival_words {value} {
  if {[llength $value] != 4 || [lindex $value 0] ne "-clock" || [lindex $value 2] ne "-reference_pin"} {
    error "at_mean_arrival gave '$value', not a clock and a reference pin"
  }
  set pin [lindex $value 3]
  set ::chosen([lindex $value 1]) [get_full_name $pin]
  return "-clock [lindex $value 1] -reference_pin [object_words $pin]"
}

# every command of the committed sdc is resolved to plain sdc words, and the resolved text is what the
# timer reads, so the view holds exactly what was timed here
proc resolve {command} {
  upvar #0 literals literals
  set resolved ""
  while {[regexp -indices {\{\*\}\[at_mean_arrival (\w+)\]|\{\*\}\$(\w+)|\$(\w+)} $command match arrival expanded plain]} {
    append resolved [string range $command 0 [lindex $match 0]-1]
    if {[lindex $arrival 0] >= 0} {
      append resolved [arrival_words [uplevel #0 [list at_mean_arrival [string range $command {*}$arrival]]]]
    } elseif {[lindex $expanded 0] >= 0} {
      append resolved [arrival_words [set ::[string range $command {*}$expanded]]]
    } else {
      set name [string range $command {*}$plain]
      if {[dict exists $literals $name]} {
        append resolved \$$name
      } else {
        append resolved [object_words [set ::$name]]
      }
    }
    set command [string range $command [lindex $match 1]+1 end]
  }
  return $resolved$command
}

# a name that matches nothing only warns in OpenSTA, so a warning stops the view
proc evaluate {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$::source_sdc: $message"
  }
  # the sram derates are above 2.0 by derivation, and OpenSTA warns on them
  foreach line [split $log \n] {
    if {[regexp {^\[?(Warning|WARNING)} $line] && ![string match "*derating factor greater than 2.0*" $line]} {
      error "$::source_sdc: $line"
    }
  }
}

# a variable set once, to a number or to one sdc query, keeps its line and its name in the view
set channel [open $source_sdc]
set text [read $channel]
close $channel
set assigned {}
foreach {match variable} [regexp -all -inline -line {^\s*(?:set|lappend|incr)\s+(\w+)} $text] {
  dict incr assigned $variable
}

set literals {}
set written {}
set pending ""
foreach line [split $text \n] {
  if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend written $line
    continue
  }
  append pending $line \n
  if {![info complete $pending]} {
    continue
  }
  set command [string trimright $pending]
  set pending ""
  set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  if {$name eq "source"} {
    uplevel #0 $command
  } elseif {$name eq "set"} {
    if {[string match {*at_mean_arrival*} $command]} {
      uplevel #0 $command
    } else {
      evaluate $command
    }
    regexp {^\s*set\s+(\w+)\s+(.*)$} $command -> variable value
    set query [expr {[regexp {^\[(\w+) [^][$]*\]$} $value -> called] && $called in $sdc_commands}]
    if {[dict get $assigned $variable] == 1 && ([string is double -strict $value] || $query)} {
      dict set literals $variable 1
      lappend written $command
    }
  } elseif {$name in {for foreach lappend incr}} {
    evaluate $command
  } elseif {$name in $sdc_commands} {
    set command [resolve $command]
    evaluate $command
    lappend written $command
  } else {
    error "$source_sdc: $name is neither an sdc command nor a tcl statement of this file"
  }
}
if {$pending ne ""} {
  error "$source_sdc ends inside a command"
}

set channel [open $::env(VIEWS_SDC).part w]
puts $channel "# written by flow/views_sdc.tcl from $source_sdc on the final database, $corner corner"
puts -nonewline $channel [regsub -all {\n{3,}} [string trimright [join $written \n]] \n\n]\n
close $channel

# the rest of the sign-off's session, for its slacks
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(VIEWS_SPEF)

set channel [open $::env(VIEWS_SLACK) w]
puts $channel "sdc $source_sdc"
foreach clock [lsort [array names chosen]] {
  puts $channel "reference $clock $chosen($clock)"
}
puts $channel [format "setup %.6f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $channel [format "hold %.6f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $channel
file rename -force $::env(VIEWS_SDC).part $::env(VIEWS_SDC)
