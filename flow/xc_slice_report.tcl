source flow/xc_slice_common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)

read_db $build/$stage.odb
read_corners $corner
source $platform/setRC.tcl
read_sdc_strict constraints/xc_slice_$mode.sdc
estimate_parasitics -placement

set report $reports/${stage}_${mode}_$corner.txt
check_constraints $reports/${stage}_${mode}_${corner}_check_setup.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report

# paths that scan_en does not start
report_checks -path_delay max -from [all_registers -clock_pins] -group_path_count 5 -format end >> $report
report_checks -path_delay max -from [get_ports {ingress_data[*] settings_* counter_* rst_n scan_in[*]}] \
  -group_path_count 5 -format end >> $report
report_checks -path_delay max -from [all_registers -clock_pins] -fields {slew capacitance fanout} -digits 3 >> $report
