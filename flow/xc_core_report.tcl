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

# tap arrivals
# the rising clock at each partition's clock pin and at each region's clk_tap_ input, the latest of early and late,
# once the tree is built
if {$stage ne "5_place"} {
    set tap_pins [concat [get_pins u_slice*/clk] [get_pins clk_tap_*/A]]
    if {[llength $tap_pins] != 11} {
        error "[llength $tap_pins] taps found, not 11"
    }
    set taps_report [open $reports/${stage}_${mode}_taps.txt w]
    foreach corner {slow fast} {
        set arrivals {}
        foreach pin $tap_pins {
            set latest ""
            dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
                lassign $key clock scene
                if {$clock eq "clk" && $scene eq $corner} {
                    set latest [expr {$time * 1e9}]
                }
            }
            if {$latest eq ""} {
                error "no $corner clock arrival at [get_full_name $pin]"
            }
            lappend arrivals [list [get_full_name $pin] $latest]
            puts $taps_report [format "%s %-16s %.3f ns" $corner [get_full_name $pin] $latest]
        }
        set sorted [lsort -real -index 1 $arrivals]
        puts $taps_report [format "%s spread %.0f ps, %s earliest, %s latest" $corner \
            [expr {1000 * ([lindex $sorted end 1] - [lindex $sorted 0 1])}] [lindex $sorted 0 0] [lindex $sorted end 0]]
    }
    close $taps_report
}
