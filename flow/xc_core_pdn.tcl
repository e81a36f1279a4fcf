read_db $::env(CORE_DIR)/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
foreach mterm [[[ord::get_db] findMaster xc_slice] getMTerms] {
    switch [$mterm getSigType] {
        POWER {
            add_global_connection -net VDD -inst_pattern {.*} -pin_pattern "^[$mterm getName]\$"
        }
        GROUND {
            add_global_connection -net VSS -inst_pattern {.*} -pin_pattern "^[$mterm getName]\$"
        }
    }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and grid
define_pdn_grid -name core -voltage_domains CORE -pins {met5}
add_pdn_ring -grid core -layers {met4 met5} -widths 5.0 -spacings 2.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_core_ring
# the met5 straps sit on the met5 routing tracks. With the nominal 13.6 um offset they lay 0.34 um off a
# track, so the spacing rule took a third track from every gap and h-tree wires of run 29's trial ran on met3
set block [ord::get_db_block]
set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer met5]] getGridY]
set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set nominal [expr {[[$block getCoreArea] yMin] + round(13.6 * [$block getDbUnitsPerMicron])}]
set met5_offset [expr {13.6 - (($nominal - [lindex $tracks 0]) % $track_step) / double([$block getDbUnitsPerMicron])}]
puts [format "met5 strap offset %.2f um" $met5_offset]
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset $met5_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram hookup on their met4 supply pins
define_pdn_grid -name srams -macro -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

# partition hookup on their met4 straps
define_pdn_grid -name slices -macro -cells xc_slice -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid slices -layers {met4 met5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(CORE_DIR)/3_pdn.odb
