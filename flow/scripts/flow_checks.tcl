# Placed design health

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_CHECK_ODB) $::env(FLOW_CHECK_SDC)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Check that every endpoint and port is constrained
puts "checking constraints"
sta::redirect_string_begin
set setup_clean [check_setup -verbose]
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    puts "  $line"
  }
}
if {!$setup_clean} {
  fail "check_setup reports unconstrained or unclocked timing"
}

# Check the macros
# Each must be fixed inside the core, on the site grid, clear of the other
# macros and of the keep-out.
puts "checking macros"
set core [$block getCoreArea]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  fail "the keep-out blockage is missing"
}
set site_width [[lindex [$block getRows] 0] getSpacing]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    fail "macro $name is off the site grid"
  }
  if {$keepout ne "" && [$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
    fail "macro $name enters the keep-out"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "  [llength $macros] macros"
if {[llength $macros] != 7} {
  fail "expected 7 macros, found [llength $macros]"
}

# Check that every supply pin is on its net
puts "checking supply pins"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$open_pins < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins are not on their supply net"
}

# Check that the grid reaches every supply pin
# Before legalization only fixed instances can touch the rails.
foreach net {VDD VSS} {
  set arguments [list -net $net]
  if {$::env(FLOW_CHECK_STAGE) ne "legal"} {
    lappend arguments -floorplanning
  }
  if {[catch {check_power_grid {*}$arguments} message]} {
    fail "the $net grid does not reach every supply pin: $message"
  }
}

if {$failures} {
  puts "flow checks: $failures failed"
  exit 1
}
puts "flow checks: all passed"
