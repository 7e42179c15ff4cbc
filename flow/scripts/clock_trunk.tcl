# Clock trunk from the clk_core pin to the core's center, and an upper tree
# from there to sixteen region drivers

source $::env(PRC_FLOW_DIR)/scripts/plan.tcl

set block $plan_block
set dbu $plan_dbu
set db [ord::get_db]
set clock_net [[$block findBTerm clk_core] getNet]

# Regions
# The core is cut into a grid of regions, each with a driver at its center.
# The tree builder starts from the region drivers, so every gate copy and
# every register belongs to exactly one region. The flow sources this file
# inside a procedure, so what the procedures below share is global.
set ::region_origin [list $core_x0 $core_y0]
set ::region_columns $::env(PRC_CLOCK_REGION_COLUMNS)
set ::region_rows $::env(PRC_CLOCK_REGION_ROWS)
set ::region_width [expr {($core_x1 - $core_x0) / $::region_columns}]
set ::region_height [expr {($core_y1 - $core_y0) / $::region_rows}]
set ::region_dbu $dbu
proc region_of {x y} {
  lassign $::region_origin x0 y0
  set column [expr {int(($x / $::region_dbu - $x0) / $::region_width)}]
  set row [expr {int(($y / $::region_dbu - $y0) / $::region_height)}]
  set column [expr {min($::region_columns - 1, max(0, $column))}]
  set row [expr {min($::region_rows - 1, max(0, $row))}]
  return [expr {$row * $::region_columns + $column}]
}

# SRAM clock pins leave the clock before the tree is built and join the
# register tree afterwards in post_cts.tcl. Left on, they get a macro tree of
# their own that is balanced apart from the registers.
set ::prc_sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend ::prc_sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

# Clock gates split by region and location
# A gate gets a copy for each region that holds its registers. Within a
# region its registers are cut at the median row until each copy clocks at
# most gate_sinks of them, and across the rows only where they spread wider
# than gate_span. A lane's pipeline stages lie side by side in its columns,
# so a copy serves every stage of its rows, and a stage's launch and capture
# registers share a copy. In tree-15 they sat on copies cut across the
# columns, whose clock pins arrived about 90 ps apart.
set gate_sinks $::env(PRC_CLOCK_GATE_SINKS)
set gate_span [expr {65 * $dbu}]

# Lane copies are cut smaller. A copy of 32 registers clocked a whole slice
# of a lane's column (30 flops), and on the slowest path of tree-19a its gate
# and wire took 53 ps at SS. A copy of 16 takes about 37 ps.
set lane_gate_sinks $::env(PRC_CLOCK_LANE_GATE_SINKS)

# Register file copies, when PRC_CLOCK_FILE_GATE_SPAN (um) is above 0, are
# cut only at the gap between the file's halves and where a half spreads
# wider than that span, not by region. An entry's 40 bits lie in 20 slice
# groups over about 140 um of each half, so the region and 65 um cuts gave
# every entry about eight copies of five flops each: 1,883 of the block's
# 2,162 copies stood over the file, and at equal cell use the file's 2 um
# bins with a copy held 1.2 to 2.3 times the detailed router's markers of
# those without (route-21a's iteration 1, runs/route-23.rst).
set file_gate_span 0
if {[info exists ::env(PRC_CLOCK_FILE_GATE_SPAN)]} {
  set file_gate_span [expr {$::env(PRC_CLOCK_FILE_GATE_SPAN) * $dbu}]
}

# A gate's registers that lie in two clusters with an empty stretch between
# them are cut at that stretch first. A register file entry lies in both
# halves of the folded file, 40.5 um apart, and copies that served both
# halves sat between them in four rows, where their leaf nets overflowed the
# horizontal layers a hundredfold.
set gate_gap [expr {20 * $dbu}]
proc widest_gap {values} {
  set sorted [lsort -integer $values]
  set best 0
  set cut 0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index] - [lindex $sorted [expr {$index - 1}]]}]
    if {$gap > $best} {
      set best $gap
      set cut [lindex $sorted $index]
    }
  }
  return [list $best $cut]
}
proc cut_by_location {sinks limit span gap} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  foreach axis {1 2} values [list $xs $ys] {
    lassign [widest_gap $values] widest cut
    if {$widest > $gap} {
      set low {}
      set high {}
      foreach sink $sinks {
        if {[lindex $sink $axis] < $cut} {
          lappend low $sink
        } else {
          lappend high $sink
        }
      }
      return [concat [cut_by_location $low $limit $span $gap] \
        [cut_by_location $high $limit $span $gap]]
    }
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width <= $span && $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width > $span ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span $gap] \
    [cut_by_location [lrange $sorted $half end] $limit $span $gap]]
}

# Gates are swapped to a stronger cell first, since each copy drives its
# registers without buffers. At SS with a 20 ps clock slew into 23 fF, the
# synthesized ICGx2 in LVT takes 76 ps and ICGx5 in SLVT 41 ps, for the same
# clock pin load (2.2 fF).
set gate_master [$db findMaster $::env(PRC_CLOCK_GATE_CELL)]
set copies 0
set copy_step 0
set ::prc_gate_copies {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set by_region [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend by_region [region_of $x $y] [list $iterm $x $y]
    }
  }
  set limit $gate_sinks
  if {[string match lane_gen* [$gate getName]]} {
    set limit $lane_gate_sinks
  }
  set groups {}
  if {$file_gate_span > 0 && [string match u_factor_rf* [$gate getName]]} {
    set sinks [concat {*}[dict values $by_region]]
    set groups [cut_by_location $sinks $limit $file_gate_span $gate_gap]
  } else {
    dict for {region sinks} $by_region {
      lappend groups {*}[cut_by_location $sinks $limit $gate_span $gate_gap]
    }
  }
  if {[llength $groups] == 1} {
    continue
  }
  set part 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set ys [lmap sink $group {lindex $sink 2}]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]

    # The register file's entries share their columns and rows, so copies
    # at the centroid piled up in two rows over the file, and their clock,
    # enable and scan nets overflowed those rows. Copies step through five
    # heights within their sinks' extent instead.
    set y [expr {round($low + ($copy_step % 5 + 0.5) * ($high - $low) / 5.0)}]
    incr copy_step
    if {$part == 0} {
      $gate setLocation $x $y
      lappend ::prc_gate_copies $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master [$gate getName]_part$part]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      lappend ::prc_gate_copies $copy
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_part$part]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    incr part
  }
}
utl::info FLW 941 "Clock gates: $copies copies added."

# The tree builder moves a gate to the middle of its registers, which undid
# the steps above (the copies of tree-8c stood where those of tree-8b did).
# The gates and copies are therefore legalized here and locked until the
# tree is built; post_cts.tcl frees them.
detailed_placement
foreach gate $::prc_gate_copies {
  $gate setPlacementStatus LOCKED
}

# Clock sinks by region: free-running registers and gate clock pins
set region_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend region_sinks [region_of $x $y] $iterm
  }
}

# Trunk
# From the south end of the west pin channel north to the core's middle
# row and east to its center, with a buffer every trunk_spacing.
set ::tree_master [$db findMaster $::env(PRC_CLOCK_TREE_BUFFER)]
set trunk_spacing $::env(PRC_CLOCK_TRUNK_SPACING)
set root_x [expr {($core_x0 + $core_x1) / 2}]
set root_y [expr {($core_y0 + $core_y1) / 2}]
set channel_x [expr {$chan_column0 + $sram_width + $keepout + 1.0}]
set corners [list [list $channel_x [expr {$core_y0 + 0.5}]] [list $channel_x $root_y] [list $root_x $root_y]]
set points [list [lindex $corners 0]]
set carried 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set along [expr {$trunk_spacing - $carried}]
  while {$along < $length} {
    set fraction [expr {$along / $length}]
    lappend points [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    set along [expr {$along + $trunk_spacing}]
  }
  set carried [expr {$length - ($along - $trunk_spacing)}]
}
if {$carried < $trunk_spacing / 2} {
  set points [lrange $points 0 end-1]
}
lappend points [lindex $corners end]

proc tree_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::tree_master $name]
  $buffer setLocation [expr {round($x * $::region_dbu)}] [expr {round($y * $::region_dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}
set driver_net $clock_net
set ::prc_upper_nets {}
set index 0
foreach point $points {
  set driver_net [tree_buffer clock_trunk_$index {*}$point $driver_net]
  lappend ::prc_upper_nets $driver_net
  incr index
}

# Upper tree
# The root at the center drives an H to the middle of each quadrant, whose
# driver drives an H to the centers of its four regions. The cross points of
# each H carry no buffer, since a BUFx16f costs about 20 ps at SS before any
# load. On the placement of tree-18 the region drivers' inputs saw the clock
# at 205 ps this way, against 218 ps with a buffer at every branch point.
proc upper_tree {net x0 y0 x1 y1 depth} {
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set columns [expr {round(($x1 - $x0) / $::region_width)}]
  set rows [expr {round(($y1 - $y0) / $::region_height)}]
  if {$columns == 1 && $rows == 1} {
    set region [region_of [expr {$x * $::region_dbu}] [expr {$y * $::region_dbu}]]
    set net [tree_buffer clock_region_$region $x $y $net]
    dict set ::prc_region_nets $region $net
    return
  }
  if {$depth % 2 == 0 && $depth > 0} {
    set net [tree_buffer clock_tree_[llength $::prc_upper_nets] $x $y $net]
    lappend ::prc_upper_nets $net
  }
  if {$columns >= $rows} {
    upper_tree $net $x0 $y0 $x $y1 [expr {$depth + 1}]
    upper_tree $net $x $y0 $x1 $y1 [expr {$depth + 1}]
  } else {
    upper_tree $net $x0 $y0 $x1 $y [expr {$depth + 1}]
    upper_tree $net $x0 $y $x1 $y1 [expr {$depth + 1}]
  }
}
set ::prc_region_nets [dict create]
upper_tree $driver_net $core_x0 $core_y0 $core_x1 $core_y1 0

dict for {region sinks} $region_sinks {
  set net [dict get $::prc_region_nets $region]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}
set ::prc_tap_nets [lmap net [dict values $::prc_region_nets] {$net getName}]
utl::info FLW 940 "Clock trunk: $index buffers, upper tree [expr {[llength $::prc_upper_nets] - $index}] buffers, [dict size $::prc_region_nets] region drivers, [llength $::prc_sram_clock_pins] SRAM clock pins held back."

# Double spacing on the trunk and the upper tree, at the layers' minimum
# width. The kit's width tables (LEF58_WIDTHTABLE) allow 0.018 and then
# 0.09 um on M2 and M3, 0.024 and 0.12 on M4 and M5, and 0.032 and 0.16 on
# M6 and M7, and every layer is RECTONLY: a double width is no legal width,
# and where such a wire met a via or a pin the router left non-rectangular
# shapes (Rect Only) that its later passes did not remove.
create_ndr -name clock_trunk \
  -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach net $::prc_upper_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Tree roots at the region drivers
# The clock starts at the region drivers while the tree is built, and
# post_cts.tcl puts it back on the pin. The tree builder builds only the
# region nets. Each gate copy then drives its registers itself: left to the
# tree builder, every gated net got a root buffer and a leaf level, even for
# four registers, which cost two stages (about 50 ps at SS) below the gate.
set period [get_property [get_clocks clk_core] period]
delete_clock [get_clocks clk_core]
create_clock -name clk_core -period $period [get_pins [lmap region [dict keys $::prc_region_nets] {string cat clock_region_$region/Y}]]

# Clock buffers are SLVT, since LVT buffers alone leave the insertion delay
# well over its limit at this size
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL \
  -clk_nets $::prc_tap_nets {*}$::env(PRC_CTS_EXTRA_ARGS)]

# Clock wire estimate
# Global routing keeps every clock net that drives no register on the
# layers of MIN_CLK_ROUTING_LAYER and up, and the estimate charges that class
# one RC, so both name the same layers. Nets into registers are routed and
# estimated as signals.
set_wire_rc -clock -layers $::env(PRC_CLOCK_RC_LAYERS)
