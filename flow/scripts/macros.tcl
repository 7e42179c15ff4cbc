# SRAMs at their planned slots, found by query

source $::env(PRC_FLOW_DIR)/scripts/plan.tcl

# Rows fall on the site grid and the SRAM pins on the M4 tracks (pitch 0.048)
set site 0.054
set m4_pitch 0.048

set placed {}
foreach inst [$plan_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $macro_slots $name]} {
    utl::error FLW 901 "Macro $name has no slot in the floorplan plan."
  }
  lassign [dict get $macro_slots $name] x y orient
  set x [expr {$core_x0 + round(($x - $core_x0) / $site) * $site}]
  set y [expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  lappend placed $name
}

foreach name [dict keys $macro_slots] {
  if {$name ni $placed} {
    utl::error FLW 902 "Planned macro $name is not in the netlist."
  }
}

# Soft blockages in the pin channel beside the channel SRAMs
# Global placement keeps the SRAMs' pin mouths free, so that the hold and
# repair buffers of their pins find room there and routing doesn't crowd.
set channel_x0 [expr {$chan_column0 + $sram_width + $keepout}]
set channel_x1 [expr {$chan_column1 - $keepout}]
foreach {y0 y1} [list $core_y0 [expr {$core_y0 + $chan_height + $keepout}] \
    [expr {$north_chan - $keepout}] $core_y1] {
  set blockage [odb::dbBlockage_create $plan_block \
    [expr {round($channel_x0 * $plan_dbu)}] [expr {round($y0 * $plan_dbu)}] \
    [expr {round($channel_x1 * $plan_dbu)}] [expr {round($y1 * $plan_dbu)}]]
  $blockage setSoft
}
