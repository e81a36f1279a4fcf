source flow/xc_slice_common.tcl

read_db $build/2_floorplan.odb
read_corners slow

set_dft_config -max_chains 4 -clock_mixing no_mix
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan enable, and hold in shift until the chains are stitched by location after global placement
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s?e?df} $name]} {
    incr flops
  }
  if {![regexp {^sky130_fd_sc_hd__se?df} $name]} {
    continue
  }
  incr scan_flops
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    error "[$inst getName] drives nothing from Q"
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $output
}
puts "scan flops: $scan_flops of $flops"

write_db $build/2_scan.odb
