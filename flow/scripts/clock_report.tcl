# Clock insertion delay, skew and port-register spread at one corner (DATABASE, SDC, CORNER, SPEF)

proc give_up {message} {
  puts "FAIL: $message"
  exit 1
}

# One corner a session: with several loaded, latencies mix corners
set corner $::env(CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
switch $corner {
  slow { set flavour SS }
  fast { set flavour FF }
  default { give_up "CORNER must be slow or fast, not $corner." }
}
foreach lib [glob $kit/asap7sc7p5t_*_{R,L,SL}VT_${flavour}_*.lib*] {
  read_liberty $lib
}
foreach sram {fakeram_256x64 fakeram7_128x64} {
  read_liberty $kit/$sram.lib
}
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Limits in ps
# Insertion delay is bound at the slow corner only. A lower limit can be
# given to try the check, never a higher one.
set limits [dict create insertion 350 skew 80 port 44]
foreach {name variable} {insertion INSERTION_LIMIT skew SKEW_LIMIT port PORT_LIMIT} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set value $::env($variable)
    if {![string is double -strict $value] || $value > [dict get $limits $name]} {
      give_up "$variable=$value, but the $name limit is [dict get $limits $name] ps and can only be lowered."
    }
    dict set limits $name $value
  }
}

# Parasitics
# A routed database is timed on its extracted SPEF only, since the
# placement estimate gives a routed tree the figures of its tree database.
set block [ord::get_db_block]
proc has_wire {net} {
  return [expr {[$net getWire] ne "NULL"}]
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [has_wire $net]} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    give_up "no SPEF $::env(SPEF)."
  }
  read_spef $::env(SPEF)
  set parasitics spef
} elseif {$routed} {
  give_up "[file tail $::env(DATABASE)] is routed but no SPEF was given, and placement estimates would not show the routed tree."
} else {

  # The placement estimate charges one RC to every clock net that drives no
  # register (trunk, upper tree, the tree builder's inner nets and the nets
  # into the gates' clock pins) and the signal RC to every other net, the
  # gates' and leaves' nets into the registers included. The flow routes the
  # first class on the same layers (MIN_CLK_ROUTING_LAYER).
  if {[info exists ::env(PRC_CLOCK_RC_LAYERS)]} {
    set clock_layers $::env(PRC_CLOCK_RC_LAYERS)
  } else {
    set clock_layers {M6 M7}
  }
  if {[llength $clock_layers] == 1} {
    set_wire_rc -clock -layer $clock_layers
  } else {
    set_wire_rc -clock -layers $clock_layers
  }
  estimate_parasitics -placement
  set parasitics "placement estimate, clock nets without registers at $clock_layers (the database is not routed)"
}

# Late rising arrival, or nothing where no clock reaches the pin
proc late_arrival {pin} {
  if {[llength [get_property $pin clocks]] == 0} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

if {[info exists ::env(CLOCK)]} {
  set clock_name $::env(CLOCK)
} else {
  set clock_name clk_core
}
set clocks [get_clocks -quiet $clock_name]
if {[llength $clocks] != 1 || ![get_property $clocks is_propagated]} {
  give_up "$clock_name is missing or not propagated."
}
set clock_port [lindex [get_property $clocks sources] 0]

# Latency counts from the clock pin, after the outside driving cell, to
# every register and SRAM clock pin, late and with the SDC's derates.
# Arrivals are found first, since a property query on a pin before the
# timing graph exists crashes OpenSTA after read_spef.
sta::find_timing -full_update
set source [get_property $clock_port arrival_max_rise]
if {![string is double -strict $source]} {
  give_up "no arrival at the $clock_name pin."
}

set registers {}
set unclocked {}
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match {ICG*} [get_property $cell ref_name]] || [string match {fakeram*} [get_property $cell ref_name]]} {
    continue
  }
  set arrival [late_arrival $pin]
  if {$arrival eq "" || $arrival <= $source} {
    lappend unclocked [get_full_name $pin]
  } else {
    dict set registers [get_full_name $cell] [expr {$arrival - $source}]
    lappend sinks $pin
  }
}
set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set pin [get_pins [get_full_name $cell]/clk]
  set arrival [late_arrival $pin]
  if {$arrival eq "" || $arrival <= $source} {
    lappend unclocked [get_full_name $cell]/clk
  } else {
    dict set srams [get_full_name $cell] [expr {$arrival - $source}]
    lappend sinks $pin
  }
}
if {[llength $unclocked] > 0} {
  give_up "[llength $unclocked] clock pins have no clock arrival, first [lindex $unclocked 0]."
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
if {[dict size $registers] == 0 || [dict size $srams] != $macros} {
  give_up "found [dict size $registers] registers and [dict size $srams] of $macros SRAMs with a clock."
}

# Tracing the tree from a sink back to the pin
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $driver
  }
  return ""
}
proc clock_input {cell} {
  foreach name {CLK A} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin] > 0} {
      return $pin
    }
  }
  return ""
}

# SPEF coverage of the tree
# A routed clock net that the SPEF leaves out would be timed with its pin
# loads alone. A net without wires (an edit after routing) has no extracted
# parasitics to take, and is only counted.
if {$parasitics eq "spef"} {
  set tree_drivers [dict create [get_full_name $clock_port] $clock_port]
  foreach sink $sinks {
    set driver [clock_driver $sink]
    while {$driver ne "" && ![dict exists $tree_drivers [get_full_name $driver]]} {
      dict set tree_drivers [get_full_name $driver] $driver
      set input [clock_input [get_cells -of_objects $driver]]
      if {$input eq ""} {
        break
      }
      set driver [clock_driver $input]
    }
  }
  proc db_net {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
    return [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getNet]
  }
  set scene [lindex [sta::scenes] 0]
  set unannotated {}
  set unrouted {}
  dict for {name driver} $tree_drivers {
    set net [db_net $driver]
    if {[sta::parasitics_annotated $driver $scene]} {
      continue
    } elseif {[has_wire $net]} {
      lappend unannotated [$net getName]
    } else {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unannotated] > 0} {
    give_up "[llength $unannotated] routed clock nets have no parasitics in $::env(SPEF), first [lindex $unannotated 0]."
  }
  if {$routed} {
    set parasitics "extracted, read from $::env(SPEF), [dict size $tree_drivers] clock nets"
  } else {
    set parasitics "read from $::env(SPEF) for a database that is not routed, [dict size $tree_drivers] clock nets"
  }
  if {[llength $unrouted] > 0} {
    append parasitics ", [llength $unrouted] of them without wires or parasitics and timed on pin loads, first [lindex $unrouted 0]"
  }
}

set latencies [dict merge $registers $srams]
set values [dict values $latencies]
set longest [tcl::mathfunc::max {*}$values]
set shortest [tcl::mathfunc::min {*}$values]
set slowest [lindex [lsort -real -stride 2 -index 1 -decreasing $latencies] 0]
set fastest [lindex [lsort -real -stride 2 -index 1 $latencies] 0]
set register_values [dict values $registers]
set slowest_register [lindex [lsort -real -stride 2 -index 1 -decreasing $registers] 0]
set mean [expr {[tcl::mathop::+ {*}$register_values] / [llength $register_values]}]
set register_skew [expr {[tcl::mathfunc::max {*}$register_values] - [tcl::mathfunc::min {*}$register_values]}]

# Registers on port paths; scan_en is held by case analysis and rst_n only
# reaches the synchronizer's set pins, so neither counts
if {[info exists ::env(PORT_INPUTS)]} {
  set input_names $::env(PORT_INPUTS)
} else {
  set input_names {chan_* prec_* slot_* scan_in*}
}
set inputs [get_ports -filter "direction == input" $input_names]
set port_cells {}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set port_registers {}
foreach cell [lsort -unique $port_cells] {
  if {[dict exists $registers $cell]} {
    lappend port_registers $cell
  }
}
if {[llength $port_registers] == 0} {
  give_up "no registers found on port paths."
}
set spread 0.0
set spread_cell ""
foreach cell $port_registers {
  set distance [expr {abs([dict get $registers $cell] - $mean)}]
  if {$distance > $spread} {
    set spread $distance
    set spread_cell $cell
  }
}

# Figures against the limits
set misses {}
proc figure {label value limit {where ""}} {
  upvar misses misses
  if {$limit ne "" && $value > $limit} {
    set verdict "over the limit of $limit"
    lappend misses [format "%s %.1f ps > %s" [string tolower $label] $value $limit]
  } elseif {$limit ne ""} {
    set verdict "limit $limit"
  } else {
    set verdict ""
  }
  puts [format "%-28s %7.1f ps  %s" $label $value [join [lsearch -all -inline -not -exact [list $verdict $where] ""] ", "]]
}
puts "Corner $corner, [dict size $registers] registers and [dict size $srams] SRAMs"
puts "Parasitics: $parasitics"
if {$corner eq "slow"} {
  figure "Insertion delay" $longest [dict get $limits insertion] $slowest
} else {
  figure "Insertion delay" $longest "" "no limit at the fast corner, $slowest"
}
figure "Shortest latency" $shortest "" $fastest
figure "Skew" [expr {$longest - $shortest}] [dict get $limits skew]
figure "Skew, registers only" $register_skew [dict get $limits skew]
figure "Mean register latency" $mean ""
figure "Port registers from mean" $spread [dict get $limits port] "[llength $port_registers] registers, farthest $spread_cell"
dict for {cell latency} $srams {
  puts [format "SRAM %-28s %7.1f ps" $cell $latency]
}

# Segments of the slowest and the fastest clock path, and of the slowest
# register's where an SRAM is the slowest, from the sink back to the pin
proc segment_of {cell} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match clock_trunk_* $name]} {
    return trunk
  } elseif {[string match clock_tree_* $name] || [string match clock_region_* $name]} {
    return "upper tree"
  } elseif {[string match ICG* $master]} {
    return gate
  } elseif {[string match sram_clock_* $name]} {
    return "SRAM buffer"
  }
  return "tree builder"
}
proc report_path {title sink latency} {
  global source
  set sink_pin [get_pins -quiet $sink/clk]
  if {[llength $sink_pin] == 0} {
    set sink_pin [get_pins -quiet $sink/CLK]
  }
  set stages {}
  set pin [clock_driver $sink_pin]
  while {$pin ne ""} {
    set cell [get_cells -of_objects $pin]
    set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    lappend stages [list [get_full_name $cell] [get_property $cell ref_name] [segment_of $cell] \
      [expr {[late_arrival $pin] - $source}] $loads]
    set input [clock_input $cell]
    if {$input eq ""} {
      break
    }
    set pin [clock_driver $input]
  }
  if {[llength $stages] == 0} {
    give_up "no clock path traced back from $sink."
  }
  puts "$title path, arrival at each driver's output and its loads:"
  set segments [dict create]
  set previous 0.0
  foreach stage [lreverse $stages] {
    lassign $stage name master segment arrival loads
    puts [format "  %-12s %-24s %7.1f ps %5d  %s" $segment $master $arrival $loads $name]
    if {![dict exists $segments $segment]} {
      dict set segments $segment 0.0
    }
    dict set segments $segment [expr {[dict get $segments $segment] + $arrival - $previous}]
    set previous $arrival
  }
  dict set segments "sink wire" [expr {$latency - $previous}]
  dict for {segment delay} $segments {
    puts [format "%s segment %-20s %7.1f ps" $title $segment $delay]
  }
}
report_path Slowest $slowest $longest
if {$slowest_register ne $slowest} {
  report_path "Slowest register" $slowest_register [dict get $registers $slowest_register]
}
report_path Fastest $fastest $shortest
if {[llength $misses] > 0} {
  puts "FAIL: clock tree over its limits at the $corner corner: [join $misses {, }]"
  exit 2
}
puts "PASS: clock tree within its limits at the $corner corner"
