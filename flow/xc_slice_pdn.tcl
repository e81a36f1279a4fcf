source flow/xc_slice_common.tcl

read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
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

# grid
set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# straps of either net every half pitch, a quarter pitch either side of the clock pin
set clock_box [[$block findBTerm clk] getBBox]
set clock_x [expr {(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - [[$block getCoreArea] xMin]) / $dbu}]
set strap_pitch 27.14
set strap_offset [expr {fmod($clock_x + $strap_pitch / 4, $strap_pitch / 2)}]
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {met1 met4}
pdngen

check_power_grid -net VPWR
check_power_grid -net VGND

write_db $build/3_pdn.odb
