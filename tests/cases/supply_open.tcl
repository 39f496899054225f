# Cell with an open supply pin

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Take the first scan flop off VDD
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "took [$inst getName] off VDD"
    break
  }
}
write_db $::env(CASE_OUTPUT)
