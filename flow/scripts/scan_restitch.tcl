# Scan chains stitched again by clock leaf, before hold repair

# The chains from placement hop between flops of different clock leaves at
# almost every step, and each such hop needs hold buffers once the tree's
# skew is there. Each chain keeps its flops, its ports and its two halves,
# and now visits its flops leaf by leaf, so only the hops between leaves
# remain exposed to skew.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chains 8

proc scan_stage {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Next scan input along a net, through buffers and inverters: an SDFH
# instance, or the chain's output buffer
proc scan_next {net out_buffer} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[$inst getName] eq $out_buffer} {
        lappend found $inst
      } elseif {[scan_stage $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Serpentine order of keyed items {item x y} in bands, upward or downward
proc scan_serpentine {items band upward} {
  set keyed {}
  foreach entry $items {
    lassign $entry item x y
    set row [expr {int($y / $band)}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $item]
  }
  set order [lsort -integer -index 1 $keyed]
  set order [lsort -integer -index 0 $order]
  return [lmap entry $order {lindex $entry 2}]
}

set old_nets {}
set hops_before 0
set hops_after 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_buffer [$block findInst scan_in_buffer_$chain]
  set out_name scan_out_buffer_$chain
  if {$in_buffer eq "NULL" || [$block findInst $out_name] eq "NULL"} {
    utl::error FLW 963 "Scan chain $chain has lost its port buffers."
  }

  # Chain as stitched
  set flops {}
  set net [[$in_buffer findITerm Y] getNet]
  while 1 {
    set next [scan_next $net $out_name]
    if {[llength $next] != 1} {
      utl::error FLW 964 "Scan chain $chain forks or breaks after [llength $flops] flops ([llength $next] scan loads)."
    }
    set inst [lindex $next 0]
    if {[$inst getName] eq $out_name} {
      break
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  set previous_leaf ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} {
      incr hops_before
    }
    set previous_leaf $leaf
  }

  # Halves as at placement: up the western half, down the eastern one, and
  # leaf by leaf in each
  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 1 $located]
  set half [expr {[llength $located] / 2}]
  set order {}
  foreach part [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]] upward {1 0} {
    set leaves [dict create]
    foreach entry $part {
      dict lappend leaves [[[lindex $entry 0] findITerm CLK] getNet] $entry
    }
    set groups {}
    dict for {leaf members} $leaves {
      set x 0
      set y 0
      foreach entry $members {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
      }
      set count [llength $members]
      lappend groups [list $members [expr {$x / $count}] [expr {$y / $count}]]
    }
    set x -1
    foreach members [scan_serpentine $groups [expr {5 * $dbu}] $upward] {
      if {$x < 0} {
        set x [lindex $members 0 1]
        set y 0
      }
      while {[llength $members]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $members {
          set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        lassign [lindex $members $best] inst x y
        lappend order $inst
        set members [lreplace $members $best $best]
      }
    }
  }

  # Stitch in the new order
  set previous [[$in_buffer findITerm Y] getNet]
  set previous_leaf ""
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} {
      incr hops_after
    }
    set previous_leaf $leaf
  }
  set a [[$block findInst $out_name] findITerm A]
  lappend old_nets [[$a getNet] getName]
  $a disconnect
  $a connect $previous
}

# Buffers and inverters that served only the old hops
set removed 0
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || $driver eq "" || ![scan_stage $driver]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend queue [$input getName]
  }
}
utl::info FLW 962 "Scan chains stitched by clock leaf: $hops_before hops between leaves before, $hops_after after; $removed scan buffers removed."
