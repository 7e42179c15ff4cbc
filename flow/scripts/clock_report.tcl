# Clock insertion delay, skew and port-register spread at SS (DATABASE, SDC)

foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_SS_*.lib*] {
  read_liberty $lib
}
foreach sram {fakeram_256x64 fakeram7_128x64} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram.lib
}
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Latest rising arrival at a pin, in ps
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Latency runs from the clk_core pin, after the outside driver, to every
# register and SRAM clock pin, late and with the SDC's 5% derate
set source [late_arrival [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]]
set latencies {}
foreach pin [sta::all_registers -clock_pins] {
  set arrival [late_arrival $pin]
  if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
    dict set latencies [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $source}]
  }
}
set srams [get_cells -hierarchical *u_macro]
foreach inst $srams {
  set pin [get_pins [get_full_name $inst]/clk]
  dict set latencies [get_full_name $inst] [expr {[late_arrival $pin] - $source}]
}

set values [dict values $latencies]
set longest [tcl::mathfunc::max {*}$values]
set shortest [tcl::mathfunc::min {*}$values]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set slowest [lindex [lsort -real -stride 2 -index 1 -decreasing $latencies] 0]
set fastest [lindex [lsort -real -stride 2 -index 1 $latencies] 0]

# Registers on port paths; scan_en is held by case analysis and rst_n only
# reaches the synchronizer's set pins, so neither counts
set inputs [get_ports -filter "direction == input" {chan_* prec_* slot_* scan_in*}]
set port_cells {}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set port_registers [lsort -unique $port_cells]
set spread 0.0
set spread_cell ""
foreach cell $port_registers {
  if {[dict exists $latencies $cell] && abs([dict get $latencies $cell] - $mean) > $spread} {
    set spread [expr {abs([dict get $latencies $cell] - $mean)}]
    set spread_cell $cell
  }
}

puts [format "Clock pins: %d (registers and SRAMs)" [llength $values]]
puts [format "Insertion delay: %.1f ps at %s (limit 350)" $longest $slowest]
puts [format "Shortest: %.1f ps at %s" $shortest $fastest]
puts [format "Skew: %.1f ps (limit 80)" [expr {$longest - $shortest}]]
puts [format "Mean arrival: %.1f ps" $mean]
puts [format "Port registers: %d, largest distance from the mean %.1f ps at %s (limit 44)" \
  [llength $port_registers] $spread $spread_cell]
foreach inst $srams {
  puts [format "SRAM %s: %.1f ps" [get_full_name $inst] [dict get $latencies [get_full_name $inst]]]
}
