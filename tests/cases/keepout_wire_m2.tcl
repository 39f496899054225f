# A signal wire on M2 inside the keep-out

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]

# The keep-out is the north-east fifth of the core in each direction
set core [$block getCoreArea]
set x1 [expr {[$core xMax] - ([$core xMax] - [$core xMin]) / 10}]
set y [expr {[$core yMax] - ([$core yMax] - [$core yMin]) / 10}]
set x2 [expr {$x1 + 2000}]

# Give a net of its own a short M2 segment there
set net [odb::dbNet_create $block case_keepout_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m2 ROUTED
$encoder addPoint $x1 $y
$encoder addPoint $x2 $y
$encoder end
puts "M2 wire from ($x1 $y) to ($x2 $y) on net case_keepout_wire"
write_db $::env(CASE_OUTPUT)
