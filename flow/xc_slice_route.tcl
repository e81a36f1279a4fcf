source flow/xc_slice_common.tcl

read_db $build/6_cts.odb
read_corners {slow fast}
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict constraints/xc_slice_func.sdc

# global route
# the tall column needs several times more vertical than horizontal tracks, so met2 and met4 keep their
# full capacity and only the horizontal layers are derated
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.3
set_global_routing_layer_adjustment met4 0.0
set congestion $reports/7_congestion.rpt
global_route -congestion_iterations 20 -congestion_report_file $congestion -allow_congestion -verbose

# overflow by band, south to north
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bands 10
set band_height [expr {double([$core dy]) / $dbu / $bands}]
set overflow [lrepeat $bands 0]
set channel [open $congestion]
foreach line [split [read $channel] \n] {
  regexp {overflow:(\d+)} $line -> count
  if {[regexp {bbox = \(\S+, (\S+)\) - \(\S+, (\S+)\)} $line -> y_low y_high]} {
    set band [expr {int((($y_low + $y_high) / 2 - double([$core yMin]) / $dbu) / $band_height)}]
    set band [expr {max(0, min($bands - 1, $band))}]
    lset overflow $band [expr {[lindex $overflow $band] + $count}]
  }
}
close $channel
for {set band 0} {$band < $bands} {incr band} {
  puts [format "band %d (%.0f to %.0f um): overflow %d" $band \
    [expr {$band * $band_height}] [expr {($band + 1) * $band_height}] [lindex $overflow $band]]
}

# repair on global routes
# placement estimates miss the detours of the long lane wires in the middle stages, whose rank registers
# then broke the slew limit on the extracted layout (569 pins in the first routed partition)
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.08

# a flipped and2_0 abutting an o21ai_0 breaks npc.2 as conb_1 does
global_route -start_incremental
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair.rpt -allow_congestion

# second repair on the moved cells' routes
# the sign-off extraction loads these wires more than the global routes do, so the margin is wider here
# in run 11 a 35% margin left 27 pins over the slew limit and 4 over the capacitance limit: the extraction
# put 0.109 pF on the wire of one rank register's output where the placement estimate had 0.067 pF (1.6 times),
# and up to 3 times on short nets that detailed routing took round the congested middle of the column,
# so the margin is 55% (0.675 ns and 45% of each pin's capacitance limit on the global routes)
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 55 -cap_margin 55
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# detailed route
detailed_route -output_drc $reports/7_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# antennas
# diodes at global route move cells, and rerouting them through the congested middle of the column fails
# (GRT-0232), so they go in on the detailed routes as in the stock flow, with fill after them
# the diodes' reroutes allow congestion, as in the repair stage: a partition with 71 more hold buffers and a scan
# enable tree had its first round's guides refused by the detailed router (DRT-0352, trial 23p)
for {set round 0} {$round < 5 && [check_antennas] > 0} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -allow_congestion
  detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/7_antennas.txt
puts "router violations: [drt::detailed_route_num_drvs]"

write_db $build/7_route.odb
