signoff-1: first pass past the clock tree
=========================================

This is the first run of the whole flow past placement: the RTL of 6c77476
with the register file column of 21bdcda and the grid of 534f7e7, the clock
tree, global routing and detailed routing stages of 17c9c1d. Synthesis and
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
