source [file dirname [info script]]/xc_core_load.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set reports $core_dir/reports

read_db $core_dir/$stage.odb
source $platform/setRC.tcl

# parasitics ahead of the sdc, which picks its reference register by them
if {$stage eq "7_eco"} {
    # the extraction reaches timing only through a spef, and each rule file holds one process corner
    source flow/extraction.tcl
    foreach corner {slow fast} {
        extract_corner $corner
        write_spef $core_dir/${stage}_${mode}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $core_dir/${stage}_${mode}_$corner.spef
    }
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built [expr {$stage ne "5_place"}]
read_sdc constraints/xc_core_$mode.sdc

set check $reports/${stage}_${mode}_check_setup.txt
check_setup -verbose > $check
if {[file size $check] > 0} {
    error "check_setup is not clean, see $check"
}

foreach corner {slow fast} {
    set report $reports/${stage}_${mode}_$corner.txt
    set summary [open $report w]
    puts $summary [format "setup  wns %8.3f  tns %10.3f" [sta::worst_slack -max -scene $corner] \
        [sta::total_negative_slack -max -scene $corner]]
    puts $summary [format "hold   wns %8.3f  tns %10.3f" [sta::worst_slack -min -scene $corner] \
        [sta::total_negative_slack -min -scene $corner]]
    close $summary
    report_check_types -scenes $corner -violators -max_slew -max_capacitance -max_fanout >> $report
    report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $report
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
}
