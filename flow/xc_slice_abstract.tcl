source flow/xc_slice_common.tcl

read_db $build/5_place.odb
write_abstract_lef -bloat_occupied_layers $build/xc_slice.lef
