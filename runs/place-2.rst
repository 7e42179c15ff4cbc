place-2: placement at LANES = 3 through the CI flow
===================================================

This run is the CI sequence (make ci) on a clean clone of 2b68355's flow
with the RTL of 28050c7, that is, LANES = 3 before the path pipelining of
993c7c9. It is the first placement at the chosen lane count, and it is the
run that shows the CI flow and its checks passing end to end.

.. image:: place-2/placed.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1 (LANES = 4)
     - place-2 (LANES = 3)
   * - Cells after synthesis (ORFS)
     - 144,340
     - 128,356
   * - Core
     - 244.4 x 195.5 um
     - 234.3 x 187.4 um
   * - Utilization after placement (cells and macros)
     - not measured
     - 57.5%
   * - Densest band (centre)
     - not measured
     - 57.5% of its free area (limit 60%)
   * - Worst setup slack, timing-driven global placement
     - -1,103 ps
     - -1,188 ps
   * - Routing overflow estimate
     - 4.04% of tiles
     - 4.70% of tiles
   * - Scan flops, chains
     - not measured
     - 20,542 in 8 chains of 2,567 or 2,568

From the checks::

    Band west   x 2.2 to 54.9 um: 2542 of 6408 um2 free, density 39.7%
    Band center x 54.9 to 217.7 um: 16967 of 29525 um2 free, density 57.5%
    Band east   x 217.7 to 236.4 um: 787 of 1860 um2 free, density 42.3%
    12718 registers in 338 columns, worst offset 0.0 sites
    check_bitslice: clean
    PASS  exceptions   3 of 3 items passed, 101 s
    PASS  constrained  19 of 19 items passed, 101 s
    PASS  sdc          22 of 22 items passed, 102 s

The first attempt of this run stopped in global placement with
``[ERROR FLW-0930] Bit-slice column lane3 has no registers``, because the
bit-slice plan still held a fourth lane column. 2b68355 drops the columns of
lanes that are not built, and the run then passed.

Diagnosis
---------

Setup is as far off as in place-1, since this RTL predates the pipelining.
The placer's routing overflow estimate is 4.7% of tiles. Global routing has
not been run and the congestion map has not been read yet, so where the
overflow sits is not known.

Time on 4 threads: synthesis 4 min, floorplan 9 min (most of it the flow's
timing repair of the synthesized netlist), global placement 9 min, the
checks and signoff --early about 5 min.

Not run
-------

Clock tree, global routing, hold and the sign-off timing were not run on
this placement. The RTL of 993c7c9 has not been placed yet.
