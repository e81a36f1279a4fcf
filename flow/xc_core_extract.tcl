set corner $::env(CORNER)

read_db $::env(VIEWS_DATABASE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source flow/extraction.tcl
extract_corner $corner
write_spef $::env(VIEWS_SPEF)
