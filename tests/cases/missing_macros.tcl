# Floorplan without the north macro row

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Remove the hint queue and both filter banks
foreach inst [$block getInsts] {
  if {[regexp {(u_hint_queue|u_filter_bank[01])\.u_macro$} [$inst getName]]} {
    puts "removing [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
write_db $::env(CASE_OUTPUT)
