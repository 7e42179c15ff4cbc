# Scan chains stitched by location

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set band [expr {[$block getDefUnits] * 1.08}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# Serpentine order in bands of four rows, upward or downward
proc serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [lsort -integer -index 1 $keyed]
  set order [lsort -integer -index 0 $order]
  return [lmap item $order {lindex $item 2}]
}

# A buffer at each scan port, as at every other port, placed at the core edge
proc port_buffer {block master port name net_in net_out} {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [[$pin getBBox] xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net_in
  [$buffer findITerm Y] connect $net_out
}

# Each chain takes one of eight strips of equal flop count, west to east, so
# the chains are balanced within one flop. It climbs the western half of its
# strip and returns down the eastern half, so both of its ports sit on the
# south edge under the strip.
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set strip [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set west [lsort -integer -index 1 $strip]
  set order [concat [serpentine [lrange $west 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $west $half end] $band 0]]

  # Scan input: port, buffer, first flop
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set net_in [$port_in getNet]
  if {$net_in eq "NULL"} {
    set net_in [odb::dbNet_create $block "scan_in_$chain"]
    $port_in connect $net_in
  }
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  port_buffer $block $buffer_master "scan_in\[$chain\]" scan_in_buffer_$chain $net_in $previous

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Scan output: last flop, buffer, port; whatever drove the port before is dropped
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port_out getNet]
  if {$old_net ne "NULL"} {
    $port_out disconnect
  }
  set net_out [odb::dbNet_create $block "scan_out_$chain"]
  $port_out connect $net_out
  port_buffer $block $buffer_master "scan_out\[$chain\]" scan_out_buffer_$chain $previous $net_out
  utl::info FLW 920 "Scan chain $chain: [llength $order] flops."
}

# Constant drivers and buffers that fed the scan outputs and now drive nothing
set removed 1
while {$removed} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      continue
    }
    set driver [[lindex $iterms 0] getInst]
    if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set removed 1
      break
    }
  }
}
