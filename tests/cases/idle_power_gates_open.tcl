read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# tie the enables of the four partition clock gates high
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] idle_power_tie]
set high [odb::dbNet_create $block idle_power_high]
[$tie findITerm HI] connect $high
for {set k 0} {$k < 4} {incr k} {
  set gate [[$block findInst u_gate_slice$k.u_cell] findITerm GATE]
  $gate disconnect
  $gate connect $high
}
puts "partition clock gates u_gate_slice0 to u_gate_slice3 held open"

write_db $::env(CASE_OUTPUT)
