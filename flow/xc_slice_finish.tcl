source flow/xc_slice_common.tcl

read_db $build/7_route.odb
set block [ord::get_db_block]

# fill
# it follows the antenna diodes, and decap cells carry the same li1 and mcon obstructions as plain fill
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# plain fill beside and2_0
# a flipped and2_0 beside a decap cell breaks npc.2, which the first sign-off of the partition showed 17 times
set fill [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set site_width [$fill getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
  dict lappend rows [lindex [$inst getLocation] 1] $inst
}
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__and2_0"} continue
  set box [$inst getBBox]
  foreach neighbour [dict get $rows [lindex [$inst getLocation] 1]] {
    set other [$neighbour getBBox]
    if {![regexp {__decap_(\d+)$} [[$neighbour getMaster] getName] -> sites]} continue
    if {[$other xMax] != [$box xMin] && [$other xMin] != [$box xMax]} continue
    lassign [$neighbour getLocation] x y
    set orient [$neighbour getOrient]
    set name [$neighbour getName]
    odb::dbInst_destroy $neighbour
    for {set site 0} {$site < $sites} {incr site} {
      set cell [odb::dbInst_create $block $fill ${name}_$site]
      $cell setOrient $orient
      $cell setLocation [expr {$x + $site * $site_width}] $y
      $cell setPlacementStatus PLACED
    }
    incr swapped
  }
}
puts "decap cells beside and2_0 replaced by fill: $swapped"
check_placement -verbose

# supplies of the tree, repair, diode and fill cells
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}

write_db $build/final.odb
write_def $build/final.def

# netlist without tap, decap and fill cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(tapvpwrvgnd|decap|fill)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

file mkdir $build/final
write_abstract_lef -bloat_occupied_layers $build/final/xc_slice.lef
