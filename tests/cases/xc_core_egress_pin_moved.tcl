read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# egress bit 13 of partition 1 over partition 2
set slice [[$block findInst u_slice2] getBBox]
set x [expr {([$slice xMin] + [$slice xMax]) / 2 / 1000.0 + 0.23}]
set y [expr {[[$block getDieArea] yMax] / 1000.0 - 1.0}]
place_pin -pin_name {egress_data[13]} -layer met2 -location [list $x $y] -pin_size {0.28 2.0} -force_to_die_boundary

write_db $::env(CASE_OUTPUT)
