# Clock trunk from the clk_core pin to a tap at the middle of the lanes

source $::env(PRC_FLOW_DIR)/scripts/plan.tcl

set block $plan_block
set dbu $plan_dbu
set db [ord::get_db]
set clock_net [[$block findBTerm clk_core] getNet]

# Path corners: south end of the west pin channel, channel at the middle of the
# stream gap, tap at the middle of the bit slices over the register file column
set channel_x [expr {$chan_column0 + $sram_width + $keepout + 1.0}]
set gap_y [expr {([lindex $stream_gap 0] + [lindex $stream_gap 1]) / 2}]
set tap_y [expr {$slice_y0 + $slice_bits * $slice_pitch / 2}]
set corners [list [list $channel_x [expr {$core_y0 + 0.5}]] [list $channel_x $gap_y] [list $center_mid $gap_y] [list $center_mid $tap_y]]

# A BUFx16f every 55 um along the path, under a double-width rule
set spacing 55.0
set points [list [lindex $corners 0]]
set carried 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set along [expr {$spacing - $carried}]
  while {$along < $length} {
    set fraction [expr {$along / $length}]
    lappend points [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    set along [expr {$along + $spacing}]
  }
  set carried [expr {$length - ($along - $spacing)}]
}
if {$carried < $spacing / 2} {
  set points [lrange $points 0 end-1]
}
lappend points [lindex $corners end]

# Sinks move from the pin's net to the tap
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set master [$db findMaster BUFx16f_ASAP7_75t_L]
create_ndr -name clock_trunk -width 2* -spacing 2*
set driver_net $clock_net
set index 0
foreach point $points {
  lassign $point x y
  set buffer [odb::dbInst_create $block $master clock_trunk_$index]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block clock_trunk_$index]
  $driver_net setSigType CLOCK
  [$buffer findITerm Y] connect $driver_net
  incr index
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $driver_net
}
for {set trunk 0} {$trunk < $index - 1} {incr trunk} {
  assign_ndr -ndr clock_trunk -net clock_trunk_$trunk
}
utl::info FLW 940 "Clock trunk: $index buffers, tap net [$driver_net getName] with [llength $sinks] sinks."

# Trees below the tap and below each clock gate
# The gated nets get plain names, since the tree builder can't find nets by
# escaped hierarchical names.
set tree_nets [list [$driver_net getName]]
set gate 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    $net rename gated_clock_$gate
    lappend tree_nets gated_clock_$gate
    incr gate
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L]
set_wire_rc -clock -layer M5
