route-28: global and detailed routing of tree-24
=================================================

route-27 took the RTL of 977fa85 through synthesis (synth-30), placement
(place-28) and the tree (tree-24) in the clone v35, and stopped its global
route at the end of a session. This run routes tree-24 globally again, with
hold repair, and starts its detailed routing, in the same clone, with the
flow's settings unchanged (those of 1696f62 and the reset bound of
48bbbdc) and nothing else large on the machine::

   make grt BUILD_DIR=build/v35 NUM_CORES=14
   make route BUILD_DIR=build/v35 NUM_CORES=14

Global routing
--------------

The stage took 76.7 minutes at 14 threads (pin access 9.4, global routing
59.6, hold repair 4.8) with a 5.6 GB peak, and it repeats route-27's
overflow figures exactly:

.. list-table::
   :header-rows: 1

   * - Global route at 0.25 on every layer, gcells over
     - after 5 extra iterations
     - after 10
     - after 15
     - after 20
     - after 25
     - end
   * - tree-24 (this run)
     - 181
     - 33
     - 21
     - 2
     - 1
     - 0 after 26, 1.999 m
   * - tree-23 (route-26)
     - 592
     - 74
     - 15
     - 5
     - 3
     - 0 after 26, 1.929 m

Usage of the final route by layer, from M2 to M7: 50.9, 58.8, 45.4, 40.4,
40.0 and 30.8% (route-26: 49.9, 55.8, 43.8, 37.9, 38.6 and 30.4). Hold
repair added 105 buffers (worst hold -1.8 ps before, +10.0 ps after, both
corners loaded).

Setup on the global route's parasitics (OpenSTA at SS with scan_en low and
the stage's written constraints; a scratch script outside the repository,
grouped by start and end register): WNS -70.9 ps, TNS -47.5 ns::

   -70.9   637  u_sequencer.sweep_group[*]_reg -> u_factor_rf.vector[*].buffer[*].u_entry[*]_reg
   -68.6    69  u_sequencer.sweep_direct_reg -> lane_gen[*].u_lane.b0[*]_reg
   -65.9    77  u_sequencer.sweep_direct_reg -> lane_gen[*].u_lane.a0[*]_reg
   -60.2    12  u_sequencer.user[*]_reg -> u_sequencer.scalar_read_select_a[*]_reg
   -58.2    64  u_sequencer.state[*]_reg -> u_sequencer.row_b_exponent[*][*]_reg

tree-24 read -63.2 ps, TNS -28.1 ns on placement estimates, and route-26's
global route -62.9 ps. The sequencer's writes into the file's buffer
entries lead, as after the tree. The flow's own figure at this stage
(FLW-0009, -534.1 ps) is taken with scan_en free; its path was not read.

Detailed routing
----------------

The router ran at 14 threads from the global route as written (fill and
decap placed first by route.tcl), alone on the machine. Pin access took
9.2 minutes.

Iteration 0 left 82,981 violations (route-26: 80,593) in 49.2 minutes,
with a 47.8 GB peak of resident memory and up to 15 GB of swap in use::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    981      0   1425      0    318      0   1546      0
   EOL                  0      0   4161      0   1179      0   1035      0    220      0    338      0     45
   Metal Spacing      272      0   1701      0   3768      0   1040      0    302      0    701      0     99
   Recheck             25      0   5881      0   3849      0   1896      0    921      0    377      0     55
   Short                0      4   6193    302   2192     51   1711    125   1374     96   1321     84   2315
   eolKeepOut           0      0  22414      0   3969      0   5281      0   1311      0   1467      0    222

(rows with fewer than 300 markers left out: Corner Spacing 1, NS Metal 2,
Rect Only 411). Iteration 1 left 20,501 (route-26: 21,314) in 58.4
minutes, up to 12 GB of swap in use::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    562      0    441      0     51      0    180      0
   EOL                  0   1244      0    449      0    506      0    110      0     28      0     19
   Metal Spacing      166    358      0   2150      0    383      0     95      0     47      0     25
   Recheck             16    407      0    280      0     28      0      0      0      0      0      0
   Rect Only            0     18      0      9      0    102      0    244      0     26      0      0
   Short                0    969     60    751     13    637     17    125      0     65      6     16
   eolKeepOut           0   5304      0   1455      0   2420      0    534      0    124      0     57

Its marker report (5_route_drc.rpt-1.rpt, 20,501 markers; read with a
scratch script outside the repository, in 20 um bins) puts 14,024 of them
between x = 100 and 180 um, the columns of the factor register file, and
the densest bins (600 to 1,053 markers) over the file's north half, at y =
140 to 160 um. End-of-line keep-out on M2 and M4 and M3 spacing lead, as
in route-26. The power nets are named in 2,777 of them (VSS 1,605, VDD
1,172), and the tree's leaf nets clock_tree_2 to clock_tree_5 in about 100
each.

.. image:: route-28/route-28-markers-iter1.png

The snapshot after iteration 1 (flow/scripts/layout_image.py with the
marker report): SRAMs in blue, the scripted registers in red, clock cells
in green, the rest in grey, the router's markers in orange.

The run was stopped at the start of iteration 2, at the end of the
session, so that nothing runs beside the project's checks. The snapshots
after iterations 0 and 1 are kept in the clone's results, outside the
repository. The next run is ``make route-step`` from the snapshot after
iteration 1, which continues the router's schedule at its row 2 instead
of restarting it; it has not yet run on this block.

route-28b: make route-step on the block
---------------------------------------

``make route-step BUILD_DIR=build/v35 NUM_CORES=14`` (the clone at
e724689, whose flow files differ from 977fa85's only by route_step.tcl and
its target) was started from the snapshot after iteration 1 only to see
it prepare. It found the snapshot, prepared the router in 10.0 minutes
(pin access 8.6, then guides and track assignment) without an error, and
began its warm-up step, which the router logs as its iteration 0; it was
stopped there, at 14 GB, before any row ran. The snapshot is unchanged.
