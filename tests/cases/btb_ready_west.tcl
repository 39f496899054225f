# BTB ready pin on the west edge

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Move btb_ready to the middle of the west edge
place_pin -pin_name btb_ready -layer M4 -location [list 0 [expr {$height / 2 + 0.3}]] \
  -pin_size {0.096 0.024} -force_to_die_boundary
write_db $::env(CASE_OUTPUT)
