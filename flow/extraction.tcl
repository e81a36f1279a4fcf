# extraction for one corner
# the kit's rule files for openrcx hold one process corner each: the slow corner takes the maximum
# wire, the fast corner the minimum and the typical corner the nominal; the tech LEF's via resistances
# are replaced by the kit's values for each cut (via3 is 3.41 ohm in the kit and 0.38 ohm in the LEF)
# so the repair, the partition's views and the flat timing see the wires that the sign-off corners see
proc extract_corner {corner} {
  set rules [dict get {slow max fast min typical nom} $corner]
  set file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  if {![file readable $file]} {
    error "no extraction rules at $file"
  }
  dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $file
}
