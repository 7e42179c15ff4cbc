route-26: global and detailed routing of tree-23
=================================================

route-25 left the RTL with the power margin (becc793) placed (place-27) and
with its tree (tree-23) in the clone of v34. This run takes that tree on
through global routing with hold repair and into detailed routing, in the
same clone, with nothing else large on the machine.

The clone's flow files are those of becc793 and d0fb4ac. 48bbbdc changed
one constraint after the tree was built: the reset input's one-period
bound keeps the clock latency at both ends. The tree's written constraints
(4_cts.sdc) were edited to match before global routing (the one
``-ignore_clock_latency`` taken off that bound); no other input changed.
The stages were started by the stock flow's step targets, so that make did
not rebuild synthesis from the clone's changed timestamps::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/v34 \
      NUM_CORES=8 DONT_USE_CELLS="..." do-5_1_grt
    make -f $FLOW_HOME/Makefile ... NUM_CORES=14 do-5_2_route

with DONT_USE_CELLS as in the Makefile, and the flow's defaults of 1696f62
(0.25 a layer, repair at global routing: hold only).

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Global route at 0.25 on every layer, gcells over
     - after 5 extra iterations
     - after 10
     - after 15
     - after 20
     - after 25
     - end
   * - tree-23 (this run)
     - 592
     - 74
     - 15
     - 5
     - 3
     - 0 after 26, 1.929 m
   * - tree-22 (route-24)
     - not reported
     - 13
     -
     -
     -
     - 0 after 19, 1.941 m

The overflow after 5 iterations was all horizontal and all east of the
middle of the die, over the east half of the factor register file and the
column east of it (x from 100 to 180 um, y from 40 to 160 um). Usage of the
final route by layer, from M2 to M7: 49.9, 55.8, 43.8, 37.9, 38.6 and
30.4%. The stage took 89.7 minutes at 8 threads (pin access 12.2, global
routing 66.9, hold repair 6.3), with a 5.5 GB peak. Hold repair added 98
buffers (worst hold -2.7 ps before, +10.0 ps after, both corners loaded).

Setup on the global route's parasitics (OpenSTA at SS with scan_en low,
the flow's SDC with the edit above; a scratch script outside the
repository, grouped by start and end register): WNS -62.9 ps, TNS
-28.3 ns, 1,510 endpoints below zero::

   -62.9     8  u_scalar.write_address[*] -> u_scalar.registers[*][*]
   -49.1    16  lane_gen[*].u_lane.bulk_b0[*] -> lane_gen[*].u_lane.head_scale[*]
   -48.3   632  u_sequencer.lane_column[*][*] -> u_factor_rf.vector[*].buffer[*].u_entry[*]
   -45.7   119  lane_gen[*].u_lane.bulk_b0[*] -> lane_gen[*].u_lane.queue_scale[*][*]
   -44.7     7  u_sequencer.component_held_value[*] -> u_scalar.write_value[*]
   -43.1    76  lane_gen[*].u_lane.a0[*] -> lane_gen[*].u_lane.queue_scale[*][*]

tree-23 read -39.2 ps on placement estimates. The two groups that
route-25 named as candidates for a register stage (held_a into
column_exponent, the margin capture) are not among the worst here. The
flow's own figure at this stage (FLW-0009, -445.3 ps) is taken with scan_en
free, as the flow's SDC leaves it so that shift paths get hold repair;
its path was not read.

.. image:: route-26/grt-26.png

5_1_grt.odb (flow/scripts/layout_image.py): SRAMs in blue, the scripted
registers in red, clock buffers and gates in green, the rest in
grey.

Detailed routing
----------------

The router ran at 14 threads from the global route as written (fill and
decap placed first by route.tcl), alone on the machine.

Iteration 0 left 80,593 violations (route-24: 79,674 at 12 threads) in
53.4 minutes, with a 47.8 GB peak of resident memory and up to 16.9 GB of
swap in use (the machine has 47 GB). The router's table after it, by layer
(no marker report is written for iteration 0)::

   Viol/Layer        M1    V1     M2    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
   Corner Spacing     0     0      0     0     0     0     1     0     0     0     0     0     0
   CutSpcTbl          0     0      0     0     0  1090     0  1575     0   314     0  1502     0
   EOL                0     0   4007     0  1120     0  1065     0   258     0   313     0    52
   Metal Spacing    306     0   1606     0  3618     0  1083     0   305     0   646     0   100
   Recheck           25     0   5493     0  3620     0  1729     0   833     0   370     0    46
   Rect Only          0     0      9     0    15     0    72     0   198     0    39     0    12
   Short              0     2   6063   268  2104    42  1611   117  1418    93  1353   102  2330
   eolKeepOut         0     0  21612     0  3740     0  5122     0  1461     0  1493     0   240

Half of them are on M2 (38,790), and the end-of-line keep-out on M2 alone
is 21,612. Wire after iteration 0: 1.637 m, 2.13 million vias.

The resident memory grew with the iteration's progress (17.6 GB at 2.5
minutes, 32.5 GB at 7.5, 38.4 GB at 10.6, 43.9 GB at 24.8, 47.1 GB from
36.8 on), not with the
thread count. The router builds its workers in four checkerboard groups of
up to its batch size and frees a group's workers only when the whole group
is done; at 425 x 342 gcells of 0.57 um a group is about 750 workers, so
the peak follows the die's area. This reading is from the router's
published source and the figures above; no run at another thread count or
gcell size was made to test it.

Iteration 1 left 21,314 violations (route-21a: 40,229 after iteration 1)
in 75.9 minutes, with up to 13.6 GB of swap in use::

   Viol/Layer        M1     M2    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
   Corner Spacing     0      1     0     0     0     0     0     0     0     0     0     0
   CutSpcTbl          0      0     0     0   636     0   535     0    70     0   216     0
   EOL                0   1139     0   477     0   590     0   133     0    37     0    21
   Metal Spacing    181    353     0  2065     0   371     0   115     0    59     0    29
   Recheck           10    444     0   305     0    36     0     1     0     0     0     0
   Rect Only          0     12     0    12     0    81     0   231     0    16     0     0
   Short              0    949    63   740    10   730    19   166     2    94     6    26
   eolKeepOut         0   4995     0  1559     0  2869     0   642     0   205     0    63

Its marker report (5_route_drc.rpt-1.rpt, 20,981 markers) puts 15,731 of
them, three in four, between x = 97 and 180 um, the columns of the factor
register file, with the densest 20 um squares (590 to 925 markers) over
its north half. End-of-line keep-out on M2 and M4 and M3 spacing lead.

.. image:: route-26/route-26-markers-iter1.png

The snapshot after iteration 1 (flow/scripts/layout_image.py with the
marker report): the router's markers in orange over the layout colours
above.

The run was stopped at the start of iteration 2, to free the machine. The
snapshots after iterations 0 and 1 are kept outside the repository.

Resume from iteration 1
-----------------------

In the next session make route-resume (route_resume.tcl of 33873ba) took
the snapshot after iteration 1 at 10 threads, beside the placement of
route-27. Pin access ran through without DRT-1231 in 17.0 minutes, so the
retry never fired. The router then started its schedule again at
iteration 0. It reached 20% of that iteration in 8.2 minutes with 44.8 GB
resident, and the machine was 13.3 GB into swap a minute later, so we
stopped the run there to keep the placement alive::

   [INFO DRT-0267] cpu time = 02:39:08, elapsed time = 00:17:01, memory = 2375.28 (MB)
       Completing 20% with 0 violations.
       elapsed time = 00:08:14, memory = 44797.11 (MB).

Reading the router's published source (FlexDR::main and its strategy
table) explains both the memory and why this resume is a poor way to
carry a route. A new detailed_route call restarts at iteration 0, and for
nets that already have wires its iterations 0 to 2 run in incremental
rip-up mode, which never rips up a routed net. So the first three
iterations of a resume cannot repair the markers it starts from, and
iteration 0 still builds every worker of the die. Workers are kept until
their checkerboard group is done, the batch limit of 1024 workers being
above a group's 720 to 775 here, so a quarter of the die's workers stay
resident whatever the thread count. No option of the installed router
changes that batch size. We did not measure how much of the 45 GB is
retained workers and how much is the allocator's.

A second resume of the same snapshot with glibc held to two allocation
arenas (MALLOC_ARENA_MAX=2, 10 threads) was meant to show the allocator's
share. Its pin access was still running after 42 minutes, against 17.0
without the limit, so we stopped it before iteration 0 began. The limit
costs too much time to be worth its memory, which stays unmeasured.
