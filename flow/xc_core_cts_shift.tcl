source [file dirname [info script]]/xc_core_load.tcl

read_db $core_dir/6_1_cts.odb

# probe cells carry a met5 pin and the lpflow cells other supplies, so repair must not pick them
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/xc_core_shift.sdc
estimate_parasitics -placement

# shift hold
# scan_en is held at 1 here, so only the chains and the port paths are repaired
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -hold -hold_margin 0.08
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# hold buffer share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts [format "hold buffers: %d, %.0f um2 of %.0f um2 standard-cell area (%.2f%%)" \
    $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

write_db $core_dir/6_cts.odb
