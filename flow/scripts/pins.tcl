# Block pins by edge, in bus order

source $::env(PRC_FLOW_DIR)/scripts/plan.tcl

# Spread ports evenly over one segment of an edge; the pins sit on the
# horizontal M4 on the west and east edges and on the vertical M5 on the south.
proc spread_pins {ports edge from to} {
  set block [ord::get_db_block]
  set die_x1 [expr {[[$block getDieArea] xMax] / double([$block getDefUnits])}]
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west {place_pin -pin_name $port -layer M4 -location [list 0.12 $along] -pin_size {0.24 0.024} -force_to_die_boundary}
      east {place_pin -pin_name $port -layer M4 -location [list [expr {$die_x1 - 0.12}] $along] -pin_size {0.24 0.024} -force_to_die_boundary}
      south {place_pin -pin_name $port -layer M5 -location [list $along 0.12] -pin_size {0.024 0.24} -force_to_die_boundary}
    }
    incr index
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Channel stream, west edge
spread_pins [concat [bus chan_data 0 31] chan_valid chan_ready chan_last [bus chan_data 32 63]] west {*}$stream_gap

# Precoder stream, east edge
spread_pins [concat [bus prec_data 0 31] prec_valid prec_ready prec_last [bus prec_data 32 63]] east {*}$stream_gap

# Clock and reset, south edge at the west corner
place_pin -pin_name clk_core -layer M5 -location [list $clock_pin_x 0.12] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list $reset_pin_x 0.12] -pin_size {0.024 0.24} -force_to_die_boundary

# Scan enable and slot ports, south edge below the register file column
spread_pins {scan_en slot_strobe slot_done slot_error} south [expr {$center_mid - 2}] [expr {$center_mid + 2}]

# Scan chains, south edge, one pair under each of eight equal strips
set strip [expr {($core_x1 - $core_x0) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set middle [expr {$core_x0 + ($chain + 0.5) * $strip}]
  spread_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {$middle - 1}] [expr {$middle + 1}]
}
