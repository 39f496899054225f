# Keep-out without its M3 routing blockage

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Remove the M3 obstruction
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
    puts "removing the M3 obstruction"
    odb::dbObstruction_destroy $obstruction
  }
}
write_db $::env(CASE_OUTPUT)
