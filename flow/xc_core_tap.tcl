source [file dirname [info script]]/xc_core_load.tcl

read_db $core_dir/7_eco.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/htree_guides.tcl
set reports $core_dir/reports

# north branch match cell
# with every tree wire on met4 and met5 the north tap of run 29 arrived 0.181 ns before the latest tap at the slow
# corner (flat timing), over the 150 ps spread; a buf_2 in place of the second match cell's buf_4 puts it 0.097 ns
# later on the same parasitics, and the cell is narrower, so it stays where it is
set cell [$block findInst clk_match_north_b]
global_route -start_incremental
if {![$cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]]} {
    error "clk_match_north_b did not take sky130_fd_sc_hd__buf_2"
}
foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "rerouted: [$net getName]"
}
global_route -end_incremental -allow_congestion
htree_guides
detailed_route -output_drc $reports/7_tap_drc.rpt -verbose 1

set markers [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/7_tap_antennas.txt]
puts "router violations: $markers, antenna nets: $antennas"
if {$markers > 0 || $antennas > 0} {
    error "the match cell change left $markers router violations and $antennas antenna nets"
}
write_db $core_dir/7_tap.odb
