source flow/xc_slice_common.tcl

read_db $build/3_pdn.odb
read_corners {slow fast}
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl

read_sdc_strict constraints/xc_slice_func.sdc
check_constraints $reports/4_check_setup.txt

set_global_routing_layer_adjustment met1-met4 0.2

# ties
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# stage bands
source flow/xc_slice_bands.tcl

# the target leaves room above 48% for repair and the clock tree
global_placement -timing_driven -routability_driven -density 0.56 -skip_io

# the bands fill the core, and the later repair and clock buffers join no group, so the groups only steer
# global placement and legalisation starts from the banded positions
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# scan chains by location
# chain c takes the c-th quarter of the flops from west to east, and runs from south to north turning at every row
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    lappend flops [concat $inst [$inst getLocation]]
  }
}
set flops [lsort -integer -index 1 $flops]
set length [expr {int(ceil([llength $flops] / 4.0))}]
for {set chain 0} {$chain < 4} {incr chain} {
  set quarter [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set rows [dict create]
  foreach flop [lsort -integer -index 2 [lsort -integer -index 1 $quarter]] {
    dict lappend rows [lindex $flop 2] [lindex $flop 0]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set turn 0
  foreach row [dict keys $rows] {
    set members [dict get $rows $row]
    if {$turn} {
      set members [lreverse $members]
    }
    set turn [expr {!$turn}]
    foreach inst $members {
      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
  }

  # the output buffer takes the last flop in place of its tie cell
  set buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set buffer_input [$buffer findITerm A]
  set tie [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    odb::dbInst_destroy [[$tie getFirstOutput] getInst]
    odb::dbNet_destroy $tie
  }
  puts "scan chain $chain: [llength $quarter] flops"
}

write_db $build/4_place_global.odb
