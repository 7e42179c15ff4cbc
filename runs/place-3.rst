place-3: placement after the path pipelining
============================================

The full CI sequence (.ci/run) on a clean clone of 6a219cd, with the RTL of
993c7c9 at LANES = 3. Every step passed: the model and unit tests, signoff
lock, design, bench and coverage (mutants open at 23 of 30, as listed), the
flow through placement, its three checks and signoff --early.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2 (28050c7)
     - place-3 (993c7c9)
   * - Cells after synthesis (ORFS)
     - 128,356
     - 130,168
   * - Core
     - 234.3 x 187.4 um
     - 236.3 x 189.0 um
   * - Utilization after placement
     - 57.5%
     - 56.5%
   * - Band densities (west, centre, east)
     - 39.7%, 57.5%, 42.3%
     - 48.8%, 53.6%, 49.9%
   * - Worst setup slack, timing-driven global placement
     - -1,188 ps
     - -522 ps
   * - Routing overflow estimate
     - 4.70% of tiles
     - 4.04% of tiles

From the log::

    [INFO GPL-0106] Timing-driven: worst slack -5.216231e-10
    Utilization 56.5% (cells 20293 um2, macros 4936 um2)
    check_bitslice: clean
    PASS  sdc          22 of 22 items passed, 97 s

The pipelining of the control and narrowing paths more than halved the
worst slack, but -522 ps is still far from the goal of -45 ps. The worst
paths of this placement have not been read yet. The picture was not made
for this run; place-2's shows the same floorplan.
