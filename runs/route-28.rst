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

route-28c: make route-step from iteration 1 to row 17
-----------------------------------------------------

In the clone at e724689, from the snapshot after route-28a's iteration 1,
alone on the machine::

   make route-step BUILD_DIR=build/v35 NUM_CORES=14 PRC_STEP_MINUTES=200

.. list-table::
   :header-rows: 1

   * - Step (row of the schedule)
     - Violations after it
     - Minutes
   * - preparation (pin access, guides, track assignment)
     -
     - 12.4
   * - warm-up (geometry of iteration 0, incremental)
     - 19,367
     - 37.0
   * - row 2 (full rip-up, offset -5)
     - 20,098
     - 52.6
   * - row 3 (markers, offset 0)
     - 1,157
     - 24.5
   * - row 4
     - 367
     - 5.5
   * - rows 5 to 9
     - 305, 254, 217, 192, 177
     - 1.1 to 1.6 each
   * - rows 10 to 16
     - 141, 138, 128, 127, 127, 127, 127
     - 0.9 to 1.1 each
   * - row 17 (full rip-up, clip 7, offset -3)
     - 468
     - 2.8

Memory stood at the machine's 47 GB with 10 to 12 GB of swap through the
warm-up and rows 2 and 3. The script stopped before row 18, since the
longest row so far (row 2) would have passed its 200 minutes, and wrote
route_snapshots/step_iter17.odb after 148.7 minutes. Its budget rule has
since been changed to predict a row from the last three.

The router's marker mode cleared the file's columns: from 20,098 after row
2 to 127 after row 13, where it stayed for four rows. The marker report
after row 15 (5_route_drc.rpt-15.rpt, read with a scratch script outside
the repository) holds 120 Rect Only, 6 metal spacing and 1 short, and names
the nets of the trunk and the upper tree (clock_tree_2 to clock_tree_5 and
clock_trunk_1) in 123 of them. Those six nets carry the clock_trunk rule,
whose double width (0.036 um on M2 and M3, 0.048 on M4 and M5, 0.064 on M6
and M7) is no width of the kit's width tables (LEF58_WIDTHTABLE: 0.018 then
0.09 on M2 and M3, 0.024 then 0.12 on M4 and M5, 0.032 then 0.16 on M6 and
M7), on layers that take rectangles only (LEF58_RECTONLY). The full rip-up
of row 17 raised the count to 468: 235 Rect Only (135 on M5), 102
end-of-line keep-out, 45 shorts, 43 metal spacing, 26 cut spacing, 12
end-of-line spacing and 5 rechecks; the six nets are named in 280.

The rule now keeps its double spacing at the minimum width
(clock_trunk.tcl), and ``make ndr-mend PRC_MEND_SNAPSHOT=...`` gives an
older snapshot the same rule and removes the six nets' wires, for the next
route-step's warm-up to route them again. It has run on step_iter17.odb
(route_snapshots/mended/step_iter17.odb, widths 36 to 18, 48 to 24 and 64
to 32 DBU); route-28d below started from it.

.. image:: route-28/route-28c-markers-row17.png

The snapshot after row 17 (flow/scripts/layout_image.py with the marker
report of row 17), coloured as above; the 468 markers are too small to show
at this scale.

Parasitics extracted from the snapshot
--------------------------------------

The snapshot is not clean (468 markers), but every net has its wires, so
its parasitics were extracted (OpenRCX with the platform's rules, in a
scratch script outside the repository) to see the routed figures early.

The project's clock check on that SPEF (``make check-clock
DB=.../step_iter17.odb CLOCK_SPEF=...``) fails at SS and passes at FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - tree-24, placement estimates (SS)
   * - Insertion delay
     - 347.6 ps (limit 350)
     - 250.1 ps
     - 320.1 ps
   * - Skew
     - 85.1 ps (limit 80: fails)
     - 68.4 ps
     - 41.8 ps
   * - Trunk, upper tree
     - 95.7 ps, 56.4 ps
     - 70.0 ps, 43.6 ps
     -
   * - Tree builder's segment, fastest to slowest
     - 78.9 to 138.3 ps
     - 47.2 to 98.1 ps
     -

OpenSTA on the same SPEF (SS, scan_en low, SDC of the global route): setup
WNS -182.2 ps, TNS -147.0 ns, 3,000 or more endpoints negative; hold WNS
-17.7 ps, TNS -0.63 ns; 761 pins over the 320 ps slew limit (worst 689 ps)
and none over the capacitance limit. The worst groups are the sequencer's
sweep_direct into the lanes' a0 and b0 (-182.2 ps, 168 endpoints) and
active_held into the sequencer's held values and the lanes' operands
(-150.1 ps) and into the file's buffer entries (-107.9 ps, 179 endpoints).
The worst path reaches 53 fF of load at fanout 14 and about 80 ps of wire delay
into one gate, on nets that global routing's estimate had put at -70.9 ps
(route-28). An extraction in the same session as the timing (extract_parasitics
then report_checks) gave +62.7 ps with pin loads alone and is not used.

route-28d: make route-step from the mended snapshot
---------------------------------------------------

In the clone, with route_step.tcl of febe9c7 and ndr_mend.tcl of d1367ec::

   make route-step BUILD_DIR=build/v35 NUM_CORES=14 PRC_STEP_MINUTES=40 \
     PRC_STEP_SNAPSHOT=.../route_snapshots/mended/step_iter17.odb

It found the snapshot of row 17, prepared the router in 9.8 minutes without
an error and began its warm-up, which routes the six unrouted nets of the
trunk rule. The warm-up had reached 70% after about 25 minutes, with 222
violations counted so far, when it was stopped at the end of the session;
no row ran and no snapshot was written. The mended snapshot is unchanged.
