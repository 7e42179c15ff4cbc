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

Two trial trees were built on this placement, without timing repair, and
measured with flow/scripts/clock_report.tcl (latency from the clk_core pin
after the outside driver, at SS with the 5% late derate). A later trial on
the LANES = 3 placement of 2b68355 (668 ps and 554 ps of insertion, 310 ps
and 155 ps of skew) is in the specification, section Floorplan and
clocking, with the plan's budgets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Trunk and tap
     - Stock tree
   * - Insertion delay, longest
     - 350 ps
     - 604 ps
     - 578 ps
   * - Skew
     - 80 ps
     - 256 ps
     - 153 ps
   * - Port registers, farthest from the mean
     - 44 ps
     - 95 ps
     - 56 ps

Below the tap the tree builder balances each of the 243 gated nets on its
own, so gated registers land up to 256 ps after free ones (review item R9).
The matched buffer stages for free-running groups are not in place yet.

Not run
-------

Hold, routing and the sign-off timing were not run on this placement.
