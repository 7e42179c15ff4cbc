# Supply pins of the cells that placement added (port, repair and scan buffers)
global_connect

# Setup repair with ideal clocks (PRC_PLACE_REPAIR=0 leaves the placement as
# placed): gate sizing, flavour swaps and buffering on the worst paths. It
# repairs to a margin that the clock tree takes back (PRC_PLACE_REPAIR_MARGIN;
# the tree of place-13 cost up to 38 ps on paths that repair had met,
# sweep_direct into the lanes' a0 from -2.4 to -40.2 ps). The scan and clock
# gate cells stay out through the flow's cell exclusions, so the scripted
# register slots keep their cells.
if {[info exists ::env(PRC_PLACE_REPAIR)] && $::env(PRC_PLACE_REPAIR)} {
  set_dont_use $::env(DONT_USE_CELLS)
  # Repair refuses to start on nets changed since the last estimate
  estimate_parasitics -placement
  source $::env(PRC_FLOW_DIR)/scripts/setup_repair.tcl
  # Clock gates see the clock before their registers do, by the depth of
  # the tree below them. With ideal clocks their enables are timed with that
  # lead as a negative latency on the gates' clock pins
  # (PRC_PLACE_GATE_LEAD). In tree-14 the gates' clock pins arrived at 326 ps
  # on average against a register mean of 400.6 ps at SS, and the worst gate
  # enable captured at 269 ps against a 399 ps launch, OCV included. The
  # latency lives in the timer only; the saved constraints are untouched.
  set gate_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "name == CLK"]
  if {[llength $gate_clocks] == 0} {
    utl::error FLW 957 "No clock gate found for the placement repair."
  }
  set_clock_latency -$::env(PRC_PLACE_GATE_LEAD) $gate_clocks
  # Legalizing the repaired cells moves their neighbours (place-13: +0.1 ps
  # after repair, -18.4 ps once legal), so a second repair runs on the legal
  # placement.
  for {set pass 0} {$pass < 2} {incr pass} {
    prc_setup_repair $::env(PRC_PLACE_REPAIR_MINUTES) $::env(PRC_SETUP_REPAIR_TNS) \
      $::env(PRC_SETUP_REPAIR_PASSES) $::env(PRC_PLACE_REPAIR_MARGIN)
    detailed_placement
    utl::info FLW 956 "Placement violations after repair [check_placement -verbose]."
    global_connect
    estimate_parasitics -placement
  }
  unset_clock_latency $gate_clocks
}
