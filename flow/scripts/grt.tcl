# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserves
# With the register file folded, the placement routes at the platform's 0.25
# on every layer with 680 overflow left, all on M2 and M4 inside the file.
# M6 and M7 carry a quarter and a tenth of their capacity there, so they keep
# less reserve and draw the longer horizontal runs up. With 0.15 on M2 as
# well, 36 overflow was left after 10 iterations; M2 keeps 0.2 for pin access.
# PRC_GRT_RESERVE, when set, puts one reserve on every layer instead: the
# platform's 0.25 shows demand that the lower reserves hide and that the
# detailed router then cannot meet.
if {[info exists ::env(PRC_GRT_RESERVE)] && $::env(PRC_GRT_RESERVE) ne ""} {
  set reserve $::env(PRC_GRT_RESERVE)
  if {![string is double -strict $reserve] || $reserve < 0 || $reserve >= 1} {
    utl::error FLW 944 "PRC_GRT_RESERVE must be a number from 0 to below 1, not '$reserve'."
  }
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer $reserve
  }
  utl::info FLW 945 "Global routing reserve $reserve on M2 to M7."
} else {
  set_global_routing_layer_adjustment M2 0.20
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4 0.15
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.10
  set_global_routing_layer_adjustment M7 0.10
}

# Tree rules
# The tree builder gives the root net of every gated subtree a rule of its
# own, and the register file has several hundred such roots. Global routing
# charged each of them about a hundred tracks where it crossed a gcell,
# which showed as hundreds of overflow on one gcell over the file's clock
# gates. Only the trunk keeps a rule.
set stripped 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
    $net setNonDefaultRule NULL
    incr stripped
  }
}
utl::info FLW 963 "Tree rules removed from $stripped nets."

# Congestion reports of an earlier run would pass for this one's
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}
