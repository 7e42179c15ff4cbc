place-13: setup repair at placement
===================================

place-13 is ``make place`` with 4 threads on a clean clone of 0f8e679: the
RTL of place-12 (the channel parser of 0406d77, now on main as 6b99bb2)
with a new step after detailed placement (flow/scripts/post_place.tcl and
setup_repair.tcl). The step runs the resizer's setup repair with ideal
clocks, in rounds on the worst 1% of endpoints, with scan_en held low:
gate sizing, swaps to the SLVT flavour, buffering, pin swaps and cloning.
Scan flops and clock gates are excluded cells, so the scripted register
slots keep their cells. Before it, the flow had no setup repair before the
clock tree.

The reason for the step is a measurement on the synthesized netlist of this
RTL. OpenSTA at SS on ``1_2_yosys.v`` with no wires gives +2.2 ps: the
logic of every path fits the period, and the whole of place-12's -189.5 ps
comes from wires and loads at placement (result_data +36.0 ps at synthesis
and -170.0 ps at place-12; the lanes' a0 +91.8 ps and -188.7 ps).

Repair rounds, from the log of the step (worst slack, TNS)::

    Setup before repair: worst slack -189.5 ps, total -130 ns.
    Setup round of 44 s: worst slack -123.0 ps, total -83 ns.
    Setup round of 33 s: worst slack -92.2 ps, total -50 ns.
    Setup round of 22 s: worst slack -69.4 ps, total -24 ns.
    Setup round of 21 s: worst slack -46.0 ps, total -12 ns.
    Setup round of 22 s: worst slack -35.2 ps, total -4 ns.
    Setup round of 17 s: worst slack -22.2 ps, total -1 ns.
    Setup round of 15 s: worst slack -13.8 ps, total -0 ns.
    Setup round of 12 s: worst slack 0.1 ps, total 0 ns.

The figure before repair equals place-12's, since the netlist and thread
count are the same. The loop went on with empty rounds until its 20-minute
budget, since it only stopped on a round without gain; it now stops once
setup is met (93ea5a3).

Setup at SS was then measured on ``placed.odb`` as for place-11 and
place-12 (OpenSTA, flow/constraints/prc_func.sdc, ideal clocks, the
placement's wire estimate):

.. list-table::
   :header-rows: 1

   * - Figure
     - place-11 (7e5c4b1)
     - place-12 (0406d77)
     - place-13 (0f8e679)
   * - WNS, TNS
     - -144.9 ps, -66.1 ns
     - -189.5 ps, -129.8 ns
     - -18.4 ps, -0.088 ns
   * - Failing endpoints
     - 1,394
     - 2,218
     - 26
   * - Standard cells (without taps)
     - not counted
     - not counted
     - 142,410 (134,150 after synthesis)
   * - SLVT share (check_vt.tcl)
     - none
     - none
     - 8.17% of cells, 6.2% of the area

The 26 failing endpoints after legalization (group.py on the paths)::

    3 -18.4 u_sequencer.bulk_row[*]_reg -> lane_gen[*].u_lane.b0[*]_reg
    2 -14.3 u_sequencer.bulk_row[*]_reg -> lane_gen[*].u_lane.a0[*]_reg
    1  -5.3 u_sequencer.command_b[*]_reg -> u_sequencer.best_area_reg
    1  -3.5 lane_gen[*].u_lane.product_re1[*]_reg -> lane_gen[*].u_lane.product_re2[*]_reg
    4  -3.4 lane_gen[*].u_lane.distance5[*]_reg -> lane_gen[*].u_lane.result_data[*]_reg
    5  -2.4 u_sequencer.sweep_direct_reg -> lane_gen[*].u_lane.a0[*]_reg
    (8 more groups between -2.5 and -0.2 ps)

Repair ended at +0.1 ps; legalizing the resized and added cells moved
their neighbours and cost 18.4 ps, so the step now repairs a second time on
the legal placement (31a4133).

Checks on the placement: ``make checks`` clean (check_flow in both modes,
utilization 54.4%, bands 42.8%, 52.4% and 41.8%, 8 chains of 2,722 or 2,723
flops, 12,461 scripted registers at offset 0.0 sites), and
``signoff run --early`` on ``placed.odb`` PARTIAL with lock, placement,
exceptions, constrained and sdc passing (signoff 1.6d).

A second placement, with ``ABC_CLOCK_PERIOD_IN_PS=650`` on the command line,
gave the same netlist (134,150 cells) and the same figures, so the mapping
target does not reach the area script's mapping; it is not pursued.

.. image:: place-13/placed.png
