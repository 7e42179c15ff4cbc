# Timing repair round on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(PRC_ECO_SOURCE)
read_db $source/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Fill leaves before the parasitics are read: an edit after them stops the
# repair commands (EST-0104).
remove_fillers

# Parasitics from the routed block, at each corner
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::source/6_final.spef
  }
}
read_parasitics
set ::clock_tree_built 1
source $::env(PRC_SDC)
read_parasitics
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells and connections before the edits
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Edits
# The incremental global route opens ahead of the repairs and records the
# nets that they change.
global_route -start_incremental
repair_design_helper
set budget [expr {[clock seconds] + 60 * $::env(PRC_ECO_REPAIR_MINUTES)}]
set worst [sta::worst_slack -max]
while {[clock seconds] < $budget && $worst < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns $::env(PRC_GRT_REPAIR_TNS) \
    -max_passes $::env(PRC_GRT_REPAIR_PASSES) -skip_last_gasp
  set slack [sta::worst_slack -max]
  if {$slack <= $worst + 1.0} {
    break
  }
  set worst $slack
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    $inst setPlacementStatus [lindex [dict get $cells_before $name] 2]
  }
}
utl::info FLW 980 "ECO: [llength $changed] new or resized cells."

# Wires of every net whose pins changed or moved are destroyed, so the
# detailed router connects them again from the new guides.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] eq [$inst getLocation]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 981 "ECO: [dict size $touched] nets to route again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Decap and fill, then detailed routing
source $::env(PRC_FLOW_DIR)/scripts/route.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 982 "ECO: the design has unrouted nets."
}

# Result in place of the fill stage of this variant
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
