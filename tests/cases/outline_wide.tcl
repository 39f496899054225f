# Floorplan whose die is two sites wider than the frozen outline

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 108}] [$die yMax]]
puts "die now [expr {[[$block getDieArea] dx] / 1000.0}] um wide"
write_db $::env(CASE_OUTPUT)
