source flow/xc_slice_common.tcl

read_db $build/6_1_cts.odb
read_corners {slow fast}
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc_strict constraints/xc_slice_shift.sdc
estimate_parasitics -placement

# shift repair
# scan_en is timed here with its own budget, and the scan chains and port paths are repaired for hold
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.08
detailed_placement
optimize_mirroring
check_placement -verbose

# hold buffer share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "hold buffers: %d, %.0f um2 of %.0f um2 cell area (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
if {$hold_area > 0.08 * $cell_area} {
  error "hold buffers take more than 8% of the cell area"
}

write_db $build/6_cts.odb
