# Scan chain with an open link

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Open the scan input of the tenth flop of chain 3
set handle [open $::env(CASE_CHAINS)]
set chain -1
set position 0
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    set position 0
    continue
  }
  incr position
  if {$chain == 3 && $position == 10} {
    set inst [$block findInst [string trim $line]]
    [$inst findITerm SI] disconnect
    puts "opened the scan input of [$inst getName]"
  }
}
close $handle
write_db $::env(CASE_OUTPUT)
