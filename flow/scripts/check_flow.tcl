# Flow checks on a placed database (DATABASE, SDC, MODE)

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

# Design and libraries as the flow reads them
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_SS_*.lib*] {
  read_liberty $lib
}
foreach sram {fakeram_256x64 fakeram7_128x64} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram.lib
}
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]

# Constraints: every name must match something
# A query with -quiet drops its constraint with only STA-0473.
sta::redirect_string_begin
set error [catch {read_sdc $::env(SDC)} result]
set messages [sta::redirect_string_end]
if {$error} {
  fail "constraint: read_sdc stopped: $result"
}
foreach line [split $messages "\n"] {
  if {[string match "*not found*" $line] || [string match "*ERROR*" $line]
      || [string match "*STA-0473*" $line]} {
    fail "constraint: [string trim $line]"
  }
}

# Timing endpoints: all constrained, every register clocked
# Only in functional mode: in shift the clock gates' test enables are held at
# 1, and OpenSTA passes no edge through such a gate, though sign-off does.
estimate_parasitics -placement
if {$::env(MODE) eq "func"} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set messages [sta::redirect_string_end]
  foreach line [split [string trim $messages] "\n"] {
    if {[string trim $line] ne ""} {
      fail "timing setup: [string trim $line]"
    }
  }
}

# Macros: placed and fixed, inside the core, clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps $other"
    }
  }
  lappend macros $name $box
}
if {[llength $macros] != 16} {
  fail "[expr {[llength $macros] / 2}] macros found, 8 expected"
}

# Standard cells: legal placement
sta::redirect_string_begin
set illegal [catch {check_placement -verbose} result]
set messages [sta::redirect_string_end]
if {$illegal} {
  fail "placement: $result"
}

# Supplies: every supply pin on its net, and each grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    fail "grid $net: $result"
  }
}

if {[llength $failures]} {
  puts "check_flow: [llength $failures] findings"
  exit 1
}
puts "check_flow: clean"
