read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# scan output of partition 2's chain 1 back on the west edge
set y [expr {[[$block getDieArea] yMax] / 1000.0 / 2 + 0.34}]
place_pin -pin_name {scan_out[9]} -layer met3 -location [list 1.0 $y] -pin_size {2.0 0.3} -force_to_die_boundary

write_db $::env(CASE_OUTPUT)
