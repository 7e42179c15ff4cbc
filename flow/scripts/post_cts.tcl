# Constraints again on the built tree, then timing repair

# Port budgets now count from the registers' mean clock arrival, so the SDC
# is read again before any repair
set ::clock_tree_built 1
source $::env(PRC_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PRC_CTS_REPAIR=0 leaves the tree as built, for a trial
if {![info exists ::env(PRC_CTS_REPAIR)] || $::env(PRC_CTS_REPAIR)} {
  repair_timing_helper
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
