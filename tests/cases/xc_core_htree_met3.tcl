read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the spine branch's second wire rerouted along met3, 200 um east of its driver
set net [$block findNet clk_branch_spine_1_out]
lassign [[$net getFirstOutput] getAvgXY] found x y
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer met3] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 200 * $dbu}] $y
$encoder end

write_db $::env(CASE_OUTPUT)
