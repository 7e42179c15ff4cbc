# Delay buffers that the tree builder added beyond the need

# The tree builder pads every branch toward its own estimate of the slowest
# one and overshoots on some (the register file columns by about 28 ps).
# A delay buffer goes when every register below it would still arrive no
# earlier than the earliest register of the whole tree, and the latest one
# is below it. The timer is asked once, and the latencies are then updated by
# the removed buffer's delay.

set block [ord::get_db_block]

proc pin_arrival {inst terminal} {
  return [get_property [get_pins [string map {\\ {}} [$inst getName]]/$terminal] arrival_max_rise]
}

# Registers and SRAMs below a net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $inst
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $sinks
}

set latency [dict create]
foreach inst [clock_sinks [$block findNet $::prc_tap_net]] {
  if {[[$inst getMaster] isSequential]} {
    dict set latency $inst [pin_arrival $inst CLK]
  }
}
set earliest [tcl::mathfunc::min {*}[dict values $latency]]

set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    set below {}
    foreach sink [clock_sinks [[$inst findITerm Y] getNet]] {
      if {[dict exists $latency $sink]} {
        lappend below $sink
      }
    }
    set delay [expr {[pin_arrival $inst Y] - [pin_arrival $inst A]}]
    lappend delay_buffers [list $inst $delay $below]
  }
}

set removed 0
set trimmed 1
while {$trimmed} {
  set trimmed 0
  set latest [tcl::mathfunc::max {*}[dict values $latency]]
  foreach entry $delay_buffers {
    lassign $entry inst delay below
    if {[llength $below] == 0} {
      continue
    }
    set arrivals [lmap sink $below {dict get $latency $sink}]
    if {[tcl::mathfunc::max {*}$arrivals] < $latest - 1.0 || [tcl::mathfunc::min {*}$arrivals] - $delay < $earliest} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach sink $below {
      dict set latency $sink [expr {[dict get $latency $sink] - $delay}]
    }
    set index [lsearch -exact -index 0 $delay_buffers $inst]
    set delay_buffers [lreplace $delay_buffers $index $index]
    incr removed
    set trimmed 1
    break
  }
}
utl::info FLW 960 "Delay buffers removed: $removed."
estimate_parasitics -placement
