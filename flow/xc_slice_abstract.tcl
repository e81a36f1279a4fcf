source flow/xc_slice_common.tcl

read_db $build/5_place.odb

# the partition owns met1 to met4 over its whole outline, including the edge margin where its port wires run
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer {met1 met2 met3 met4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $build/xc_slice.lef
