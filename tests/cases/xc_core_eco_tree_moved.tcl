# a 1.4 um stub on the wire of the second trunk buffer, sourced by the repair stage ahead of its checks
set wire [[[ord::get_db_block] findNet clk_trunk_1_out] getWire]
set paths [odb::dbWirePathItr]
$paths begin $wire
set path [odb::dbWirePath]
$paths getNextPath $path
set point [$path cget -point]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$path cget -junction_id] ROUTED
$encoder addPoint [expr {[$point getX] + 1400}] [$point getY]
$encoder end
