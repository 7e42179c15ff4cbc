# Clock trunk rule at legal widths on a route snapshot
#
# Databases whose tree was built before clock_trunk.tcl gave its rule the
# layers' minimum widths carry a double width (0.036 um on M2 and M3, 0.048
# on M4 and M5, 0.064 on M6 and M7), which no width table of the kit allows
# (LEF58_WIDTHTABLE: 0.018 then 0.09 on M2 and M3, 0.024 then 0.12 on M4 and
# M5, 0.032 then 0.16 on M6 and M7) and which the router left as Rect Only
# markers on those nets (runs/route-28.rst, route-28c). This stage sets each
# layer of the rule to the layer's minimum width, keeps the rule's spacing,
# and removes the wires of the nets that carry the rule, so that the next
# make route-step routes them again in its incremental warm-up along their
# global-route guides. It fails when the snapshot has no such rule, no net
# with it, a net without guides, or a rule already at minimum width.
#
# Environment:
#   PRC_MEND_SNAPSHOT  snapshot under the results folder, as
#                      route_snapshots/step_iterN.odb
#   The mended snapshot is written as route_snapshots/mended/<same name>,
#   for make route-step PRC_STEP_SNAPSHOT=<that path>.

source $::env(SCRIPTS_DIR)/load.tcl

set name $::env(PRC_MEND_SNAPSHOT)
if {![regexp {^route_snapshots/(drt|step)_iter\d+\.odb$} $name]} {
  utl::error FLW 1020 "PRC_MEND_SNAPSHOT=$name is not route_snapshots/drt_iterN.odb or step_iterN.odb."
}
if {![file exists $::env(RESULTS_DIR)/$name]} {
  utl::error FLW 1021 "No snapshot $::env(RESULTS_DIR)/$name."
}
load_design $name 5_1_grt.sdc

set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  utl::error FLW 1022 "The snapshot has no rule clock_trunk."
}
set changed 0
foreach layer [[ord::get_db_tech] getLayers] {
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    continue
  }
  set width [$layer getWidth]
  if {[$layer_rule getWidth] != $width} {
    utl::info FLW 1023 "Rule clock_trunk on [$layer getName]: width [$layer_rule getWidth] to $width DBU, spacing [$layer_rule getSpacing] DBU kept."
    $layer_rule setWidth $width
    incr changed
  }
}
if {$changed == 0} {
  utl::error FLW 1024 "Rule clock_trunk is at minimum width on every layer already."
}

set nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule} {
    lappend nets $net
  }
}
if {$nets eq ""} {
  utl::error FLW 1025 "No net carries rule clock_trunk."
}
foreach net $nets {
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 1026 "Net [$net getName] has no global-route guides."
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1027 "Wires removed from [llength $nets] nets with rule clock_trunk: [join [lmap net $nets {$net getName}] {, }]."

file mkdir $::env(RESULTS_DIR)/route_snapshots/mended
orfs_write_db $::env(RESULTS_DIR)/route_snapshots/mended/[file tail $name]
