# Scan chain trace and netlist for the shift simulation (DATABASE, NETLIST, CHAINS, MASTERS)

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Verilog keeps nets and instances in one name space, so a net named like an
# instance is renamed in this session before the netlist is written
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
    $net rename "[$net getName]_net"
  }
}
if {[llength $clashes]} {
  puts "NOTE: [llength $clashes] nets named like instances, renamed for the netlist: [lrange $clashes 0 9]"
}
write_verilog $::env(NETLIST)

set findings 0
proc finding {text} {
  global findings
  incr findings
  puts "FAIL: $text"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Buffers pass a scan value unchanged and inverters flip it
proc stage_kind {master} {
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  return ""
}

# Scan loads of a net, through any buffers and inverters between them: scan
# inputs of flops and scan_out ports, each with the inversions on the way
proc scan_loads {net} {
  set loads {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\\?\[(\d+)\\?\]$} [$bterm getName] -> port]} {
        lappend loads [list port $port $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend loads [list flop $inst $parity]
        continue
      }
      set kind [stage_kind $master]
      if {$kind ne "" && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$parity ^ ($kind eq "inverter")}]]
      }
    }
  }
  return $loads
}

# Source of a net back through buffers and inverters: a port, a tie cell or logic
proc net_source {net} {
  set parity 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return [list open $parity]
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list port:[plain [[lindex $bterms 0] getName]] $parity]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list open $parity]
    }
    set master [[$driver getMaster] getName]
    if {[string match TIEHI* $master]} {
      return [list tie1 $parity]
    }
    if {[string match TIELO* $master]} {
      return [list tie0 $parity]
    }
    set kind [stage_kind $master]
    if {$kind eq ""} {
      return [list logic:[plain [$driver getName]] $parity]
    }
    set parity [expr {$parity ^ ($kind eq "inverter")}]
    set net [[$driver findITerm A] getNet]
  }
  return [list deep $parity]
}

# Chains from every scan_in port
set total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr total
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> chain]} {
    dict set ports $chain $bterm
  }
}
if {[dict size $ports] == 0 || $total == 0} {
  finding "no scan_in ports or no scan flops ([dict size $ports] ports, $total flops)"
}

set chains [open $::env(CHAINS) w]
puts $chains "chain\tend\tlength\tinversions\tfirst\tlast"
set on_chain {}
set lengths {}
foreach chain [lsort -integer [dict keys $ports]] {
  set net [[dict get $ports $chain] getNet]
  set length 0
  set inversions 0
  set first ""
  set last ""
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      finding "chain $chain: [llength $loads] scan loads after [expr {$last eq {} ? {scan_in} : [plain $last]}]"
      break
    }
    lassign [lindex $loads 0] kind target parity
    set inversions [expr {$inversions ^ $parity}]
    if {$kind eq "port"} {
      set end $target
      break
    }
    set name [$target getName]
    if {[dict exists $on_chain $name]} {
      finding "chain $chain: [plain $name] is reached twice"
      break
    }
    dict set on_chain $name $chain
    if {$first eq ""} {
      set first $name
    }
    set last $name
    incr length
    set inversions [expr {$inversions ^ 1}]
    set net [[$target findITerm QN] getNet]
  }
  if {$end eq ""} {
    set end -1
  } elseif {$end != $chain} {
    finding "chain $chain ends at scan_out\[$end\]"
  }
  if {[string match *u_reset_sync* $last]} {
    finding "chain $chain ends on the reset synchronizer ([plain $last])"
  }
  lappend lengths $length
  puts $chains "$chain\t$end\t$length\t$inversions\t[plain $first]\t[plain $last]"
  puts "Chain $chain: $length flops to scan_out\[$end\], [expr {$inversions ? {inverted} : {true}}] at the output, last [plain $last]"
}
close $chains

# Coverage and balance
if {[dict size $on_chain] != $total} {
  set missing 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
      if {[incr missing] <= 10} {
        finding "scan flop [plain [$inst getName]] is on no chain"
      }
    }
  }
  finding "[expr {$total - [dict size $on_chain]}] of $total scan flops are on no chain"
}
if {[llength $lengths] != 8} {
  finding "[llength $lengths] chains, 8 planned"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  finding "chains not balanced within one flop: $lengths"
}

# Scan enables: every scan flop from scan_en; every clock gate from scan_en or tied high
set enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set kind flop
  } elseif {[string match ICG* $master]} {
    set kind gate
  } else {
    continue
  }
  lassign [net_source [[$inst findITerm SE] getNet]] source parity
  if {$parity} {
    set source "inverted $source"
  }
  dict incr enables "$kind $source"
  if {$source eq "port:scan_en" || ($kind eq "gate" && $source eq "tie1")} {
    continue
  }
  if {[dict get $enables "$kind $source"] <= 5} {
    finding "$kind [plain [$inst getName]] has its SE from $source"
  }
}
dict for {key count} $enables {
  puts "SE of $key: $count"
}

# Reset synchronizer stays off the chains
foreach inst [$block getInsts] {
  if {[string match *u_reset_sync* [$inst getName]] && [dict exists $on_chain [$inst getName]]} {
    finding "reset synchronizer flop [plain [$inst getName]] is on chain [dict get $on_chain [$inst getName]]"
  }
}

# Masters for the cell models: physical-only cells have no signal pins
set masters [open $::env(MASTERS) w]
puts $masters "master\tkind\tcount"
set used {}
set counts {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
  dict incr counts [[$inst getMaster] getName]
}
dict for {name master} $used {
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  puts $masters "$name\t[expr {$signal ? {logic} : {physical}}]\t[dict get $counts $name]"
}
close $masters

puts "Scan flops: $total, on chains: [dict size $on_chain]"
if {$findings} {
  puts "chains: $findings findings"
  exit 1
}
puts "chains: clean"
