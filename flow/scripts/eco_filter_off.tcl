# Functional ECO: CTRL.FILTER_OFF on the released block

source $::env(SCRIPTS_DIR)/load.tcl

# Load the released block
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set added {}
set changed {}
set placed_beside {}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: the released block has no instance $name"
  }
  return $inst
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Cell driving a net, or NULL for a port or an undriven net
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Last net before the first driver that is not a repair buffer
proc eco_behind_buffers {net} {
  set driver [eco_driver $net]
  while {$driver ne "NULL" && [string match BUFx* [[$driver getMaster] getName]]} {
    set net [eco_pin_net $driver A]
    set driver [eco_driver $net]
  }
  return $net
}

# Driving instance of a net, through repair buffers
proc eco_source {net} {
  set driver [eco_driver [eco_behind_buffers $net]]
  if {$driver eq "NULL"} {
    error "ECO: net [$net getName] has no driving cell"
  }
  return $driver
}

# Port behind a net, through buffers, or nothing
proc eco_port_behind {net} {
  foreach bterm [[eco_behind_buffers $net] getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Driving cell of the first of the pins whose driver matches a master pattern
proc eco_input_cell {cell pins pattern} {
  foreach pin $pins {
    set source [eco_source [eco_pin_net $cell $pin]]
    if {[string match $pattern [[$source getMaster] getName]]} {
      return $source
    }
  }
  error "ECO: no $pattern drives [$cell getName]"
}

# Net on the input of a two-input gate that does not come from a given cell
proc eco_other_input {gate from} {
  if {[eco_source [eco_pin_net $gate A]] eq $from} {
    return [eco_pin_net $gate B]
  }
  if {[eco_source [eco_pin_net $gate B]] eq $from} {
    return [eco_pin_net $gate A]
  }
  error "ECO: [$gate getName] does not read [$from getName]"
}

# Stop unless a cell found by structure has the expected function
proc eco_expect {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "ECO: [$inst getName] is $master, where the patch expects $pattern"
  }
}

proc eco_add {master name} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "ECO: cannot add $name ($master)"
  }
  lappend ::added $cell
  return $cell
}

proc eco_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO: cannot add net $name"
  }
  return $net
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::changed [$old getName] 1
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
}

# Add a gate with its inputs and a new output net
proc eco_gate {master name output inputs} {
  set cell [eco_add $master $name]
  set net [eco_net $output]
  dict for {pin input} $inputs {
    eco_connect $cell $pin $input
  }
  eco_connect $cell Y $net
  return $net
}

# Net that carries a flop's stored value, from an inverter on its QN
proc eco_true_output {flop name} {
  set inverted [eco_pin_net $flop QN]
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[string match INVx* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [eco_pin_net $inst Y]
    }
  }
  return [eco_gate INVx2_ASAP7_75t_L ${name}_inv $name [list A $inverted]]
}

# Find the released logic
# Bit 0 of the write data is held by write_bit_reg through
# AO21(A1 = held bit, A2 = no data handshake, B = AND3(wvalid, wdata, wready)).
set write_bit [eco_inst u_cfg.write_bit_reg]
set write_mux [eco_source [eco_pin_net $write_bit D]]
eco_expect $write_mux AO21x*
set write_load [eco_source [eco_pin_net $write_mux B]]
eco_expect $write_load AND3x*
set no_handshake ""
foreach pin {A1 A2} {
  set source [eco_source [eco_pin_net $write_mux $pin]]
  if {!([string match INVx* [[$source getMaster] getName]] && [eco_source [eco_pin_net $source A]] eq $write_bit)} {
    set no_handshake [eco_pin_net $write_mux $pin]
  }
}
if {$no_handshake eq ""} {
  error "ECO: no handshake input found on [$write_mux getName]"
}

# The AND3 input that leads back to axi_wdata[0] is the data pin
set handshake {}
set data_pin ""
foreach pin {A B C} {
  if {[eco_port_behind [eco_pin_net $write_load $pin]] eq {axi_wdata[0]}} {
    set data_pin $pin
  } else {
    lappend handshake [eco_pin_net $write_load $pin]
  }
}
if {$data_pin eq "" || [llength $handshake] != 2} {
  error "ECO: [$write_load getName] does not take axi_wdata\[0\] on one pin"
}
lassign $handshake write_valid write_ready

# FETCH_EN is loaded by
# AO21(A1 = OR2(held bit, no CTRL write), A2 = NAND2(QN, no CTRL write), B = cfg reset).
set fetch_enable [eco_inst u_cfg.ctrl_fetch_enable_reg]
set fetch_mux [eco_source [eco_pin_net $fetch_enable D]]
eco_expect $fetch_mux AO21x*
set fetch_hold [eco_input_cell $fetch_mux {A1 A2} NAND2x*]
set no_ctrl_write [eco_other_input $fetch_hold $fetch_enable]
set config_reset [eco_inst cfg_rst_n_reg]
if {[eco_source [eco_pin_net $fetch_mux B]] ne $config_reset} {
  error "ECO: FETCH_EN is not set by the configuration reset flop"
}

# Every use of the filter decision follows from one not-duplicate net, read
# by the NOR2 of evt_hint_dup_reg and the AND3 of insert_valid_reg.
set insert_valid [eco_inst u_dup_filter.insert_valid_reg]
set decide_valid [eco_inst u_dup_filter.decide_valid_reg]
set insert_gate [eco_source [eco_pin_net $insert_valid D]]
eco_expect $insert_gate AND3x*
set event_dup [eco_inst u_dup_filter.evt_hint_dup_reg]
set event_gate [eco_source [eco_pin_net $event_dup D]]
eco_expect $event_gate AND2x*
set decision_dup [eco_input_cell $event_gate {A B} NOR2x*]
set decision_cell [eco_source [eco_other_input $decision_dup $decide_valid]]
set found 0
foreach pin {A B C} {
  if {[eco_source [eco_pin_net $insert_gate $pin]] eq $decision_cell} {
    set found 1
  }
}
if {!$found} {
  error "ECO: insert_valid_reg does not read [$decision_cell getName]"
}
set not_duplicate [eco_pin_net $decision_cell Y]
puts "ECO: decision net [$not_duplicate getName], driven by [$decision_cell getName]"

# Add the write data flop for bit 1
set flop_master [[$write_bit getMaster] getName]
set write_filter_off [eco_add $flop_master u_cfg.write_filter_off_reg]
set held_inverted [eco_net u_cfg.write_filter_off_qn]
eco_connect $write_filter_off QN $held_inverted
set held [eco_true_output $write_filter_off u_cfg.write_filter_off]

set data_port [$block findBTerm {axi_wdata[1]}]
set data_net [$data_port getNet]
if {$data_net eq "NULL"} {
  set data_net [eco_net {axi_wdata[1]}]
  $data_port connect $data_net
}
set data_loaded [eco_gate AND3x1_ASAP7_75t_L u_cfg.eco_write_data_and u_cfg.eco_write_data_loaded \
  [list A $write_valid B $data_net C $write_ready]]
set data_next [eco_gate AO21x1_ASAP7_75t_L u_cfg.eco_write_data_mux u_cfg.eco_write_data_next \
  [list A1 $held A2 $no_handshake B $data_loaded]]
eco_connect $write_filter_off D $data_next

# Add CTRL.FILTER_OFF, cleared by the configuration reset
set filter_off_reg [eco_add $flop_master u_cfg.ctrl_filter_off_reg]
set filter_off_inverted [eco_net u_cfg.ctrl_filter_off_qn]
eco_connect $filter_off_reg QN $filter_off_inverted
set ctrl_kept [eco_gate NAND2x1_ASAP7_75t_L u_cfg.eco_ctrl_hold u_cfg.eco_ctrl_kept \
  [list A $filter_off_inverted B $no_ctrl_write]]
set reset_released [eco_true_output $config_reset cfg_rst_n]
set ctrl_next [eco_gate OA211x2_ASAP7_75t_L u_cfg.eco_ctrl_mux u_cfg.eco_ctrl_next \
  [list A1 $held A2 $no_ctrl_write B $ctrl_kept C $reset_released]]
eco_connect $filter_off_reg D $ctrl_next

# Drive the bit to the filter and the read data
# The filter lies away from the registers, so a strong inverter drives it.
set filter_off [eco_gate INVx4_ASAP7_75t_L u_cfg.eco_filter_off_driver filter_off [list A $filter_off_inverted]]
dict set placed_beside [$block findInst u_cfg.eco_filter_off_driver] $fetch_enable

# Read the bit back in bit 1 of CTRL
# The read word is 1 when read_word[0] is 1 and read_word[9:1] are 0; the
# flops' QN outputs give the inverted bits.
proc eco_read_word_inverted {bit} {
  return [eco_pin_net [eco_inst "u_cfg.read_word\\\[$bit\\\]_reg"] QN]
}
set word_high_zero [eco_gate AND5x1_ASAP7_75t_L u_cfg.eco_read_word_high u_cfg.eco_read_word_high_zero \
  [list A [eco_read_word_inverted 5] B [eco_read_word_inverted 6] C [eco_read_word_inverted 7] \
    D [eco_read_word_inverted 8] E [eco_read_word_inverted 9]]]
set word_low_zero [eco_gate AND4x1_ASAP7_75t_L u_cfg.eco_read_word_low u_cfg.eco_read_word_low_zero \
  [list A [eco_read_word_inverted 1] B [eco_read_word_inverted 2] C [eco_read_word_inverted 3] \
    D [eco_read_word_inverted 4]]]
set read_selected [eco_gate AND3x1_ASAP7_75t_L u_cfg.eco_read_select u_cfg.eco_read_filter_off \
  [list A $word_high_zero B $word_low_zero C $filter_off]]
set read_data [eco_inst "u_cfg.axi_rdata\\\[1\\\]_reg"]
set read_old [eco_pin_net $read_data D]
set word_zero [eco_true_output [eco_inst "u_cfg.read_word\\\[0\\\]_reg"] u_cfg.eco_read_word_0]
set read_next [eco_gate AO21x1_ASAP7_75t_L u_cfg.eco_read_mux u_cfg.eco_read_data_1 \
  [list A1 $read_selected A2 $word_zero B $read_old]]
eco_connect $read_data D $read_next
dict set placed_beside [$block findInst u_cfg.eco_read_select] $read_data

# Force every hint new while the bit is set
set decision_or [eco_add OR2x2_ASAP7_75t_SL u_dup_filter.eco_filter_off_or]
set not_duplicate_forced [eco_net u_dup_filter.eco_not_duplicate]
set decision_loads {}
foreach iterm [$not_duplicate getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend decision_loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
foreach load $decision_loads {
  eco_connect {*}$load $not_duplicate_forced
}
eco_connect $decision_or A $not_duplicate
eco_connect $decision_or B $filter_off
eco_connect $decision_or Y $not_duplicate_forced

# Buffer axi_wdata[1] as axi_wdata[0] is buffered
# The port buffer and the hold buffers of bit 0, from the port to its AND3,
# are repeated in the same order and masters, each beside its twin, so
# that bit 1 gets the same hold margin.
set twins {}
set net [eco_pin_net $write_load $data_pin]
while {1} {
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    break
  }
  if {![string match BUFx* [[$driver getMaster] getName]]} {
    error "ECO: [$driver getName] lies between axi_wdata\[0\] and its AND3"
  }
  set twins [linsert $twins 0 $driver]
  set net [eco_pin_net $driver A]
}
if {[[$block findBTerm {axi_wdata[0]}] getNet] ne $net} {
  error "ECO: the buffers in front of the write data AND3 do not start at axi_wdata\[0\]"
}
set net $data_net
set index 0
foreach twin $twins {
  set buffer [eco_add [[$twin getMaster] getName] u_cfg.eco_write_data_buffer_$index]
  set buffered [eco_net u_cfg.eco_write_data_$index]
  eco_connect $buffer A $net
  eco_connect $buffer Y $buffered
  dict set placed_beside $buffer $twin
  set net $buffered
  incr index
}
eco_connect [$block findInst u_cfg.eco_write_data_and] B $net
puts "ECO: axi_wdata\[1\] buffered by [llength $twins] cells, as bit 0"

# Repeat the hold buffers in front of each twin's D
# The released hold repair put buffers between some flops' next-state gates
# and their D pins (write_bit_reg has one). Each new flop gets copies of its
# twin's, in the same order and masters and beside them, since a new path
# from the same launch points, without them, misses hold at FF (the trial on
# the clock-tree database read -3.5 ps at write_filter_off_reg/D).
foreach {flop twin} [list $write_filter_off $write_bit $filter_off_reg $fetch_enable] {
  set twin_buffers {}
  set net [eco_pin_net $twin D]
  set driver [eco_driver $net]
  while {$driver ne "NULL" && [string match BUFx* [[$driver getMaster] getName]]} {
    set twin_buffers [linsert $twin_buffers 0 $driver]
    set net [eco_pin_net $driver A]
    set driver [eco_driver $net]
  }
  set net [eco_pin_net $flop D]
  set index 0
  foreach twin_buffer $twin_buffers {
    set buffer [eco_add [[$twin_buffer getMaster] getName] [$flop getName]_hold_$index]
    # The net's name differs from the buffer's: the netlist writer gives a
    # net and a cell of one name the same identifier (run r10).
    set buffered [eco_net [$flop getName]_hold_${index}_y]
    eco_connect $buffer A $net
    eco_connect $buffer Y $buffered
    dict set placed_beside $buffer $twin_buffer
    set net $buffered
    incr index
  }
  eco_connect $flop D $net
  puts "ECO: [$flop getName]/D buffered by [llength $twin_buffers] cells, as [$twin getName]/D"
}

# Clock and scan the new flops as their twins
# Each new flop joins the clock leaf net and scan enable of its bit 0 twin,
# and follows it in its scan chain.
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set handle [open $chain_file]
set chain_lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
foreach {flop twin} [list $write_filter_off $write_bit $filter_off_reg $fetch_enable] {
  eco_connect $flop CLK [eco_pin_net $twin CLK]
  eco_connect $flop SE [eco_pin_net $twin SE]

  # Find the twin's successor on its chain
  set twin_name [$twin getName]
  set position [lsearch -exact $chain_lines "  $twin_name"]
  if {$position < 0} {
    error "ECO: $twin_name is on no scan chain"
  }
  set next_line [lindex $chain_lines [expr {$position + 1}]]
  if {[string match "  *" $next_line]} {
    set next_si [[eco_inst [string trim $next_line]] findITerm SI]
  } else {
    # The twin ends its chain: the next stage is the scan_out port
    set next_si ""
  }

  # Take the successor's scan input and drive the successor from the new flop
  if {$next_si ne ""} {
    set shift_in [$next_si getNet]
    eco_connect $flop SI $shift_in
    eco_connect [$next_si getInst] SI [eco_pin_net $flop QN]
  } else {
    error "ECO: $twin_name ends its chain, which the patch does not handle"
  }
  set chain_lines [linsert $chain_lines [expr {$position + 1}] "  [$flop getName]"]
  dict set placed_beside $flop $twin
}

# Write the chains with their new lengths
set handle [open $chain_file w]
set chain_header ""
set chain_stages {}
proc eco_flush_chain {handle header stages} {
  if {$header ne ""} {
    regsub {length \d+} $header "length [llength $stages]" header
    puts $handle $header
    foreach stage $stages {
      puts $handle $stage
    }
  }
}
foreach line $chain_lines {
  if {[string match "chain *" $line]} {
    eco_flush_chain $handle $chain_header $chain_stages
    set chain_header $line
    set chain_stages {}
  } elseif {[string match "  *" $line]} {
    lappend chain_stages $line
  } else {
    puts $handle $line
  }
}
eco_flush_chain $handle $chain_header $chain_stages
close $handle

# Choose a place for each new cell
# A buffer or flop goes beside its twin, any other cell to the mean of the
# released pins that it connects, or else of the new cells around it.
proc eco_mean_place {cell known} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell} {
        continue
      }
      if {[dict exists $known $inst]} {
        lassign [dict get $known $inst] other_x other_y
      } else {
        continue
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set released {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set released $inst [$inst getLocation]
  }
}
set targets {}
foreach cell $added {
  if {[dict exists $placed_beside $cell]} {
    dict set targets $cell [[dict get $placed_beside $cell] getLocation]
  }
}
foreach pass {released new} {
  foreach cell $added {
    if {[dict exists $targets $cell]} {
      continue
    }
    if {$pass eq "released"} {
      set place [eco_mean_place $cell $released]
    } else {
      set place [eco_mean_place $cell [dict merge $released $targets]]
    }
    if {$place ne ""} {
      dict set targets $cell $place
    }
  }
}
foreach cell $added {
  if {![dict exists $targets $cell]} {
    error "ECO: no place found for [$cell getName]"
  }
}

# Place each new cell on a run of fill cells
# Every free site of the released block holds a fill cell, and no released
# cell may move. Each new cell therefore takes the run of adjacent fill cells
# nearest its place whose width is the cell's or just above it, in the rows
# around the place. Only that run is removed; any sites left over are filled
# again after routing.
set fill_masters $::env(FILL_CELLS)
set fills_by_row {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    lassign [$inst getLocation] x y
    dict lappend fills_by_row $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set removed {}

proc eco_take_run {cell place} {
  global fills_by_row row_orient row_height site_width removed
  lassign $place x y
  set width [[$cell getMaster] getWidth]
  set best ""
  foreach row_y [dict keys $fills_by_row] {
    if {abs($row_y - $y) > 4 * $row_height} {
      continue
    }
    set fills [lsort -integer -index 0 [dict get $fills_by_row $row_y]]
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $fills $first 0]
      set end $start
      set last $first
      while {$last < $count && [lindex $fills $last 0] == $end && $end - $start < $width} {
        set end [expr {$end + [lindex $fills $last 1]}]
        incr last
      }
      if {$end - $start < $width} {
        continue
      }
      set spare [expr {($end - $start - $width) / $site_width}]
      set distance [expr {abs($start - $x) + abs($row_y - $y)}]
      set cost [expr {$distance + $spare * 20 * $site_width}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $first $last $start]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no run of fill cells near [$cell getName]"
  }
  lassign $best cost row_y first last start
  set fills [lsort -integer -index 0 [dict get $fills_by_row $row_y]]
  foreach fill [lrange $fills $first [expr {$last - 1}]] {
    lappend removed [[lindex $fill 2] getName]
    odb::dbInst_destroy [lindex $fill 2]
  }
  dict set fills_by_row $row_y [concat [lrange $fills 0 [expr {$first - 1}]] [lrange $fills $last end]]
  $cell setOrient [dict get $row_orient $row_y]
  $cell setLocation $start $row_y
  $cell setPlacementStatus PLACED
}

foreach cell $added {
  eco_take_run $cell [dict get $targets $cell]
}
puts "ECO: removed [llength $removed] fill cells under the new cells"
check_placement -verbose
foreach cell $added {
  set place [dict get $targets $cell]
  set location [$cell getLocation]
  puts [format "ECO: placed %-40s %-22s at (%.3f, %.3f), %.2f um from its place" [$cell getName] \
    [[$cell getMaster] getName] [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] \
    [ord::dbu_to_microns [expr {abs([lindex $location 0] - [lindex $place 0]) + abs([lindex $location 1] - [lindex $place 1])}]]]
}
global_connect

# Destroy the wires of every net whose connections changed
set changed_nets {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: changed net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed_nets $name
}

# Record the patch
set handle [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $handle "# Nets whose connections the ECO changed, written by flow/scripts/eco_filter_off.tcl"
foreach name $changed_nets {
  puts $handle $name
}
close $handle
set handle [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $handle "# Cells added and fill cells removed by the ECO, written by flow/scripts/eco_filter_off.tcl"
foreach cell $added {
  puts $handle "added [$cell getName] [[$cell getMaster] getName]"
}
foreach name $removed {
  puts $handle "removed $name"
}
close $handle
puts "ECO: [llength $added] cells added, [llength $removed] fill cells removed, [llength $changed_nets] nets to route"

set handle [open $::env(RESULTS_DIR)/eco_fill_cells.txt w]
puts $handle $::env(FILL_CELLS)
close $handle
write_db $::env(RESULTS_DIR)/eco_patch.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/eco_patch.sdc
