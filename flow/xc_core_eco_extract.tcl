read_db $::env(EXTRACT_ODB)
source [file dirname [info script]]/extraction.tcl

foreach corner {slow fast} {
    extract_corner $corner
    write_spef $::env(EXTRACT_SPEF)_$corner.spef
}
