place-1: first placement of the full design
===========================================

The RTL of 28050c7, synthesized at LANES = 4 before LANES was set to 3, went
through the flow of 7741e80 to global and detailed placement with 4 threads.
It was the first time the whole design met the floorplan, so it decides the
core size and shows where the long paths are.

.. image:: place-1/placed.png

The picture shows the channel SRAMs in the west band, the iter SRAMs beside
the register-file column in the centre, the out SRAMs at the east edge, and
the scripted bit-slice columns (red) of the four lanes and the register file.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (ORFS)
     - 144,340 (23,018 um2)
   * - Core
     - 244.4 x 195.5 um at 52% (planned 170 x 136 um)
   * - Worst setup slack, timing-driven global placement (SS)
     - -1,103 ps
   * - Routing overflow estimate in global placement
     - 4.04% of tiles
   * - Global placement time
     - 727 s on 4 threads

From the reports::

    Outline: cells 19825 um2 (scan flops), macros 4936 um2, core 244.40 x 195.48 um at 52%
    [INFO GPL-0106] Timing-driven: worst slack -1.1025463e-09
    [INFO GPL-0042] Number of overflowed tiles: 6165 (4.04%)

Diagnosis
---------

The cell count is about 2.2 times the plan's 50,000 estimate, so the core
grew from the planned 170 x 136 um to 244 x 195 um. The worst paths were
control paths, not the arithmetic the plan feared: a sequencer state decode
that fanned into the scalar unit's register-file write enables took about
1.7 ns, and the CF conversion of scalar results, the Gram store and the lane
narrowing each took over 1.2 ns. The 40-bit accumulator loop itself was
about -500 ps.

Fix that followed
-----------------

993c7c9 registers the decoded control between the sequencer and the scalar
unit, splits CF conversion into align and round stages and adds carry-select
increments in the lanes. In our synthesis loop with no wires (timing-1) the
worst slack moved from -1,824 ps to -714 ps at LANES = 3. That is still far
from the goal of -45 ps after placement, so the next run comes after another
round of RTL pipelining.

Trial clock tree
----------------

A trial clock tree (flow/scripts/clock_trunk.tcl ahead of the tree
builder) on an earlier placement of the same RTL and flow gave clock
latencies from 284 ps (a register-file clock gate) to 587 ps (a lane
register), so about 303 ps of setup skew between the worst pair, against
350 ps of insertion delay and 80 ps of skew. From the flow's report::

    586.53 source latency lane_gen[0].u_lane.result_tag[1]_reg/CLK ^
   -284.35 target latency u_factor_rf.vector[4].buffer[1].u_yj_gate.u_icg/CLK ^
    303.08 setup skew

These figures come from the flow's own report. Our measurement script
(flow/scripts/clock_report.tcl, with the plan's definition of insertion
delay and the spread of port registers) was not run on this tree, and the
equal gate depth of every register group below the tap is not in place.

Not run
-------

Hold, routing and the sign-off timing were not run on this placement.
