set platform $::env(FLOW_HOME)/platforms/sky130hd
set build $::env(BUILD)/xc_slice
set reports $build/reports
file mkdir $reports

set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set liberty(slow) $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set liberty(typical) $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set liberty(fast) $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set dont_use {*__probe* *__lpflow* *__sdlclkp* *__dlclkp*}

proc read_corners {corners} {
  global liberty
  if {[llength $corners] == 1} {
    read_liberty $liberty($corners)
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner $liberty($corner)
    }
  }
}

# a name that matches nothing only warns in OpenSTA, and is fatal here
proc read_sdc_strict {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$file: $message"
  }
  if {[regexp -line {^\[(WARNING|ERROR) (STA|ORD)-\d+\].*$} $log line]} {
    error "$file: $line"
  }
}

proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  set channel [open $report w]
  puts $channel $log
  close $channel
  if {$log ne ""} {
    error "check_setup is not clean, see $report"
  }
}
