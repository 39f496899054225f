# Scan flop swap

# Replace each flop by the scan flop of the same drive and Vt
# scan_replace fails on this kit, so the swap is done in the database. The
# scan input stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
set other_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
      lappend other_flops "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $name"
  }

  # Build the scan flop beside the flop, move the nets over, then take the name
  set flop_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${flop_name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  incr swapped
}

# Refuse flops that cannot join a chain
if {[llength $other_flops]} {
  foreach flop $other_flops {
    puts "flop without a scan twin: $flop"
  }
  error "[llength $other_flops] flops have no scan twin"
}
puts "swapped $swapped flops for scan flops, scan enable on net [$scan_enable getName]"
