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
