route-27: the RTL of 977fa85 through placement and the tree
===========================================================

977fa85 scales the zero-forcing start on p0 alone, which changes the
sequencer (a list, a state and a 35-bit register), so the block goes
through the flow again from synthesis. This run does that in a clean clone
of main at 977fa85 (v35), with the flow's settings unchanged since
1696f62 and the reset bound of 48bbbdc. Beside it, a second placement of
the same netlist (v35b) tests the one placement setting that the markers
of route-26 pointed at, the density of the factor register file.

Commands (in the clone; the thread counts are pinned)::

   make place BUILD_DIR=build/v35 NUM_CORES=4
   make grt-place BUILD_DIR=build/v35 NUM_CORES=4 PRC_GRT_RESERVE=0.25
   make cts BUILD_DIR=build/v35 NUM_CORES=8
   make grt BUILD_DIR=build/v35 NUM_CORES=14

v35b took v35's synthesis and floorplan (copied with their dates) and ran
``make place`` and ``make grt-place`` with ``PRC_RF_PLACE_DENSITY=50``.

Synthesis
---------

synth-30 has 146,669 cells and 23,440.6 um2 of cell area (synth-29 on
becc793: 146,892 and 23,481).

Placement
---------

The file's blockage caps the density of global placement over the
factor register file. In route-26, three in four of the router's markers
lay over the file, and the global route's overflow sat there too, so we
asked whether fewer cells over the file would leave its wiring more room.
They do not. At 50% the file's cells thin out (47.8% of the file's box
against 50.2%), but the global route of the placement overflows more, all
of it over the file, and timing is a little worse:

.. list-table::
   :header-rows: 1

   * - Placement
     - File blockage
     - Utilization over the file
     - Setup, flow (scan_en free)
     - Setup, OpenSTA (scan_en low)
     - Global route, gcells over after 5 / 10 extra iterations
   * - place-28 (v35)
     - 65%
     - 50.2%, largest 10 um bin 59.8%
     - -125.2 ps, TNS -136 ns
     - -98.0 ps, TNS -24.1 ns
     - 94 / 1, all over the file, 1.823 m
   * - place-29 (v35b)
     - 50%
     - 47.8%, largest bin 53.1%
     - -127.5 ps, TNS -161 ns
     - -101.5 ps, TNS -31.7 ns
     - 427 / 13, all over the file
   * - place-27 (route-25, becc793)
     - 65%
     - 52.9%, largest bin 59.5%
     - -111.3 ps, TNS -157 ns
     - -89.1 ps, TNS -18.7 ns
     - not run

The file's own wiring is the demand. Cells pushed out of the box still
connect into it, so their wires cross the file instead of ending in it.
v35 stays on 65%, and place-29 goes no further. The utilization figures
come from a scratch script outside the repository that sums the standard
cells (fill, tap and decap excepted) whose centres lie in the box of the
file's fixed flops, 98.1 to 178.5 um by 25.9 to 165.8 um.

The worst groups of place-28 on OpenSTA::

   -98.0    46  lane_gen[*].u_lane.accumulator_re[*]_reg -> lane_gen[*].u_lane.accumulator_re[*]_reg
   -87.9   120  lane_gen[*].u_lane.fine5[*]_reg -> lane_gen[*].u_lane.result_data[*]_reg
   -86.2    35  u_sequencer.scalar_read_select_b[*]_reg -> u_sequencer.held_b_times16[*]_reg
   -84.9    14  lane_gen[*].u_lane.first3[*]_reg -> lane_gen[*].u_lane.accumulator_im[*]_reg
   -77.3    64  u_sequencer.state[*]_reg -> u_sequencer.row_t_exponent[*][*]_reg

.. image:: route-27/place-28.png

place-28 (make layout-image): SRAMs in blue, the scripted registers in
red, clock gates in green, the rest in grey.

Clock tree
----------

tree-24 is place-28's tree (``make cts`` at 8 threads, 40 minutes). Its
setup repair ended at -46.0 ps, TNS -12 ns, in the flow's own figures,
with -41.8 ps one round before (the flow keeps the last), and hold repair
added 1,089 buffers for +10.0 ps (tree-23: 1,153). On OpenSTA at SS with
scan_en low, the tree's written constraints and placement estimates, it
reads -63.2 ps, TNS -28.1 ns::

   -63.2   595  u_sequencer.sweep_outer[*]_reg -> u_factor_rf.vector[*].buffer[*].u_entry[*]_reg
   -50.1    10  u_sequencer.pivot_onehot[*]_reg -> u_recip.exponent_1[*]_reg
   -47.9     7  u_sequencer.step[*]_reg -> lane_gen[*].u_lane.a0[*]_reg
   -47.0     3  prec_ready -> u_stream_out.fifo_count[*]_reg
   -46.7    74  u_sequencer.sweep_direct_reg -> lane_gen[*].u_lane.b0[*]_reg

The sequencer's writes into the file's buffer entries lead again, as in
route-22 and route-26. ``make clock-report`` (check-clock on 4_cts.odb,
placement estimates, nothing extracted)::

   Insertion delay                320.1 ps  limit 350, u_recip.exponent_4[0]_reg
   Skew                            41.8 ps  limit 80
   Port registers from mean        15.8 ps  limit 44, 184 registers
   PASS: clock tree within its limits at the slow corner
   Insertion delay                222.8 ps  no limit at the fast corner
   Skew                            27.0 ps  limit 80
   PASS: clock tree within its limits at the fast corner

Global routing
--------------

``make grt`` at 14 threads started from tree-24 and was stopped in its
22nd extra iteration after 52 minutes, at the end of the session, so it
wrote no database. The overflow fell faster than on tree-23 (route-26):

.. list-table::
   :header-rows: 1

   * - Global route at 0.25 on every layer, gcells over
     - after 5 extra iterations
     - after 10
     - after 15
     - after 20
   * - tree-24 (this run)
     - 181
     - 33
     - 21
     - 2
   * - tree-23 (route-26)
     - 592
     - 74
     - 15
     - 5

The global route, its hold repair and detailed routing of tree-24 are
the next runs. Nothing of this run was routed or extracted.
