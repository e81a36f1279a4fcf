source flow/xc_slice_common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)

read_db $build/$stage.odb
read_corners $corner
source $platform/setRC.tcl

# parasitics ahead of the sdc, which picks its reference register by them
if {$stage eq "6_cts"} {
  estimate_parasitics -placement
} else {
  source flow/extraction.tcl
  extract_corner $corner
  write_spef $build/${stage}_${mode}_$corner.spef
  read_spef $build/${stage}_${mode}_$corner.spef
}

set ::clock_tree_built 1
read_sdc_strict constraints/xc_slice_$mode.sdc

set report $reports/${stage}_${mode}_$corner.txt
check_constraints $reports/${stage}_${mode}_${corner}_check_setup.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
set channel [open $report a]
puts $channel [format "mean clock arrival %.3f" [mean_clock_arrival clk]]
close $channel
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report

# the scan enable, timed in shift mode only, where its own budget counts from the mean clock arrival
if {$mode eq "shift"} {
  set channel [open $report a]
  puts $channel "scan_en paths"
  close $channel
  report_checks -from [get_ports scan_en] -path_delay max -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -from [get_ports scan_en] -path_delay min -fields {slew capacitance fanout} -digits 3 >> $report
}
