# Constraints again on the built tree, then timing repair

# The tree builder clones a clock gate whose sinks lie far apart, and below
# our own roots it leaves the clone's clock pin open. Join it to the clock net
# of the gate that it was cloned from.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {![string match ICG* [[$inst getMaster] getName]] || [$clock getNet] ne "NULL"} {
    continue
  }
  regsub {^clone_\d+_} [$inst getName] {} original
  set net [[[$block findInst $original] findITerm CLK] getNet]
  $clock connect $net
  utl::info FLW 950 "Clock pin of [$inst getName] joined to [$net getName]."
}

# Supply pins of the tree's buffers
global_connect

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
