read_db $::env(ODB)
set block [ord::get_db_block]
set channel [open $::env(OUT) w]
proc box {channel kind b} { puts $channel "$kind [$b xMin] [$b yMin] [$b xMax] [$b yMax]" }
box $channel die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind [expr {$name eq "xc_slice" ? "slice" : "sram"}]
  } elseif {[string match *tapvpwr* $name]} {
    continue
  } else {
    set kind cell
    set n [$inst getName]
    if {[string match u_engine* $n]} { set kind engine } elseif {[string match u_settings_read* $n]} { set kind read } elseif {[string match u_apb* $n]} { set kind apb }
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  box $channel $kind [$inst getBBox]
}
foreach b [$block getBlockages] { box $channel soft [$b getBBox] }
close $channel
