# Repair on global-route parasitics

# PRC_GRT_REPAIR=0 leaves the routed design as the tree left it, for a trial
if {[info exists ::env(PRC_GRT_REPAIR)] && !$::env(PRC_GRT_REPAIR)} {
  return
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Slew, capacitance and fanout
# On a design this size repair_design at global route takes over an hour
# (about 1,000 nets in 90 s), so PRC_GRT_REPAIR_DESIGN=0 leaves it to the
# repairs of the clock tree stage.
if {![info exists ::env(PRC_GRT_REPAIR_DESIGN)] || $::env(PRC_GRT_REPAIR_DESIGN)} {
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
  estimate_parasitics -global_routing
}

# Setup repair within a time budget
# Setup repair on a design far from closure runs for hours, so it runs in
# short rounds and stops when the budget is spent or a round gains nothing.
set budget [expr {[clock seconds] + 60 * $::env(PRC_GRT_REPAIR_MINUTES)}]
set worst [sta::worst_slack -max]
while {[clock seconds] < $budget} {
  repair_timing -setup -setup_margin 0 -repair_tns $::env(PRC_GRT_REPAIR_TNS) \
    -max_passes $::env(PRC_GRT_REPAIR_PASSES) -skip_last_gasp
  set slack [sta::worst_slack -max]
  utl::info FLW 965 [format "Setup round at global route: worst slack %.1f ps." $slack]
  if {$slack <= $worst + 1.0} {
    break
  }
  set worst $slack
}

# Hold repair at both corners, in full
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
