signoff-1: first pass past the clock tree
=========================================

This is the first run of the whole flow past placement: the RTL of 6c77476
with the register file column of 21bdcda and the grid of 534f7e7, the clock
tree, global routing and detailed routing stages of 17c9c1d. It reached the
first iteration of detailed routing and was stopped there, so no routed
database, GDS or whole sign-off run came of it. Synthesis and
floorplan came from a clean clone; the later stages ran from the stock ORFS
Makefile with this repository's flow/config.mk::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/prc \
      NUM_CORES=4 DONT_USE_CELLS="..." do-cts
    make -f $FLOW_HOME/Makefile ... NUM_CORES=12 PRC_GRT_REPAIR=0 finish

Clock tree
----------

The tree took 35 minutes on 4 threads, 20 of them in two rounds of setup
repair and 11 in hold repair, which inserted 6,761 hold buffers. After it
the block holds 163,708 standard cells, 6.2% of them SLVT (clock buffers and
repair swaps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - Insertion delay, longest
     - 350 ps
     - 403.6 ps
     - 277.1 ps
   * - Skew (registers only)
     - 80 ps
     - 56.9 ps (48.7 ps)
     - 40.8 ps (32.5 ps)
   * - Port registers, farthest from the mean
     - 44 ps
     - 18.0 ps
     - 14.6 ps
   * - Worst setup slack after repair
     - -45 ps
     - -294 ps (TNS -534 ns)
     -
   * - Worst hold slack after repair (both corners loaded)
     - 0
     - +9.9 ps
     -

From the stage log::

    [INFO FLW-0940] Clock trunk: 4 buffers, tap net clock_trunk_3 with 5463 sinks, 8 SRAM clock pins held back.
    [INFO FLW-0952] Setup round of 700 s: worst slack -262.0 ps, total -633 ns.
    [INFO RSZ-0032] Inserted 6761 hold buffers.
    worst slack max -294.09
    worst slack min 9.85

Most hold buffers sit on the scan chains: of the 7,965 hold buffers in the
database after the tree (the log's last hold repair reports 6,761 of them),
5,881 drive a scan-in pin directly and 1,299 drive other hold
buffers. The chains are stitched by location after global placement, before
the tree, and a hop between flops on different clock leaves has no logic to
absorb their skew. Restitching by clock leaf after the tree would save most
of these cells.

Global routing
--------------

Global routing converged with no overflow after about 12 extra congestion
iterations (1,013 overflowing gcells at iteration 5 and 157 at iteration 10,
all horizontal, in the register file column). The clock tree, its dummy
loads and the hold buffers made the column denser than at placement, where
the same settings converged at once. Total wire 1.85 m.

Repair at global route was tried first: repair_design worked through about
1,000 nets every 90 seconds, more than an hour for the block, and hold repair
then stopped gaining at -104 ps (u_recip.mantissa_1[6]_reg/D, global-route
parasitics, both corners loaded) while still adding buffers. Both runs were
stopped, and this run routes with PRC_GRT_REPAIR=0, so hold is as the tree
stage left it.

Detailed routing
----------------

route.tcl filled every free site with LVT and SLVT decap and filler, and
detailed routing started on 12 threads. Iteration 0 took 44 minutes and
ended with 159,220 violations; the router's memory grew steadily through it
to about 48 GB, more than the machine's 47 GB, and the run went on only
because 40 GB of swap were added while it ran. The run was stopped two
minutes into iteration 1, since at that size it could not converge within
the session. From the log::

    [INFO DRT-0199]   Number of violations = 159220.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      246      0   3612      0   8990      0   5051      0   2986
    Short                0      1  14324   1263  11342    343   8838    403   3011
    eolKeepOut           0      0  26049      0  12676      0  17753      0   4287
    Total wire length = 1573771 um.
    Total number of vias = 2099966.

Most violations lie on M2 to M4, where global routing left no reserve on M2
and M4. Three causes are known, and each is for the next run:

- the register file column is still the densest part of the block, and the
  tree and hold buffers added to it after placement;
- about 7,200 of the hold buffers serve scan-in hops between clock leaves,
  which restitching the chains after the tree would save;
- global routing keeps no reserve on M2, M4 and M6, so the detailed router
  starts from tracks that are already full where the column is dense.

The picture of the tree's database (clock gates and tree buffers in green)
shows a fourth: the register file's clock cells sit in three horizontal
bands across the column, where they add to the horizontal demand of the
slices that they cross. Where the hot gcells of iteration 0 lie against these
bands was not measured.

.. image:: signoff-1/cts-small.png

Not run
-------

Detailed routing to completion, fill and GDS, the ECO round, the views, the
final report with extracted parasitics, the whole sign-off run and the own
checks of a routed database. Partial sign-off runs on the same synthesis
(scratch configurations pointing files.odb at the placement and at the
tree's database) gave: size, structure, equiv, crossings, placement and
macros passing; gatesim 12 of 12 runs passing on the synthesized netlist;
rtl failing (see the review's weaknesses); grid failing at the tree stage
on 16,402 supply pins of repair buffers that the final global_connect
joins; and equiv, structure and the final netlist's gatesim stopping on
clock nets that shared their buffers' names, fixed in 2ccd071 and
finish.tcl. The scan flush (tests/scan) passed on the tree's database.
