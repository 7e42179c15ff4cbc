# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The register file's reads and writes cross its column of bit slices from
# west to east, and that column overflows the horizontal layers at the
# platform's reserve of 0.25 on every layer. The horizontal layers therefore
# keep no reserve; with 0.1 on M2 the overflow did not clear in 30 rounds.
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05

# Congestion reports of an earlier run would pass for this one's
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}
