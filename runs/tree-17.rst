tree-17: U entry gates off the late decode, and the register file's flop walls
==============================================================================

Three changes came from the reports of tree-15 (runs/tree-14.rst):

- ee3780b (RTL): the register file's U entries no longer take their clock
  gate enable from the lane's capture decode. The gates open over the
  sequencer's capture window (``u_window``: a direct Q-column sweep is
  issuing, decoded from three flops), and the capture enables the entry's
  data under the gate. An RTL assertion holds every capture inside the
  window. In tree-15 the enable path from ``u_sequencer.lane_column`` to
  the gates' ENA pins was the worst of the block (-68.0 ps), since a gate's
  clock pin sees the clock about 75 ps before the registers.
- e3e6feb (flow): the register file's slots step clear of the M5 supply
  straps, whose via stacks take M3 and M4 tracks in every row. In the
  global routing of tree-15, 144 of the 144 overflow left after 20 extra
  iterations sat on gcells that hold a strap (141 at x = 164.2 um).
- d96370a (flow): the register file's rows alternate a quarter slot west
  and east, so each column of its flops becomes two thinner columns in
  alternate rows. This came from tree-16 below.

Checks of the RTL change on ee3780b: ``signoff run --only bench`` 15 of 15
items, ``FIGURE subband_cycles 24764`` as before; ``make test-xprop`` XPROP
PASS (7,592 cycles); ``make test-unit`` PASS; ``pytest tests`` 41 passed;
``signoff run --only mutants`` 26 of 30 caught (at least 85%), 14 of 20 in
control (at least 70%), with the same ten survivors as listed in
doc/design_review.rst. Synthesis: 134,918 cells against 134,150 (the U
entries' data enables).

Runs
----

All at 4 threads for placement and the tree, 8 for global routing, each in
a clone with its own build folder:

- place-16 and tree-16: the synthesized netlist and floorplan of place-13
  (RTL 6b99bb2) copied, then ``make place`` from global placement with the
  flow of e3e6feb (slots clear of the straps), ``make cts``, and ``make grt
  PRC_GRT_REPAIR=0``.
- place-17 and tree-17: ``make synth place cts`` on ee3780b with the flow of
  e3e6feb (RTL change and slots clear of the straps). Its global routing was
  started and stopped in pin access, since tree-16 had answered the
  question it was to answer.
- place-18: the staggered rows (d96370a) on the netlist and floorplan of
  place-17, ``make place`` from global placement.

Setup at SS was measured with OpenSTA on ``placed.odb`` with ideal clocks
and on ``4_cts.odb`` with the propagated tree, scan_en held low and the
constraints read as after the tree. Clock figures are
flow/scripts/clock_report.tcl on ``4_cts.odb``; SLVT share is
flow/scripts/check_vt.tcl.

.. list-table::
   :header-rows: 1

   * - Figure
     - tree-15 (19e82a0)
     - tree-16 (e3e6feb)
     - tree-17 (ee3780b RTL, e3e6feb flow)
   * - Setup at placement, ideal clocks
     - -19.1 ps, TNS -1.15 ns (place-15)
     - -9.8 ps, TNS -0.43 ns, 106 endpoints (place-16)
     - -36.6 ps, TNS -7.95 ns, 544 endpoints (place-17)
   * - Setup after the tree's repair and hold repair
     - -68.0 ps, TNS -2.6 ns, 108 endpoints
     - -51.0 ps, TNS -1.30 ns, 55 endpoints
     - -30.1 ps, TNS -0.12 ns, 39 endpoints
   * - Hold at SS (worst, scan_en held)
     - +9.8 ps in the stage
     - +13.5 ps
     - +18.6 ps
   * - Hold buffers
     - not recorded
     - 2,720
     - 1,400
   * - Insertion delay at SS / FF
     - 422.8 / 288.7 ps
     - 423.0 / 287.9 ps
     - 420.6 / 290.1 ps
   * - Skew at SS / FF (registers only)
     - 56.2 / 41.8 ps
     - 52.8 / 35.0 ps
     - 49.2 / 41.5 ps
   * - Port registers from the mean at SS / FF
     - 32.9 / 21.0 ps
     - 17.8 / 12.9 ps
     - 25.9 / 19.9 ps
   * - Cells after the tree, SLVT share
     - 153,061, 21.71%
     - 151,983, 21.6%
     - 153,472, 21.6%

place-17 is a new global placement of a new netlist, and it left the
repair at -36.6 ps (the sequencer's command decode and the lanes'
narrowing stage) where place-16 left -9.8 ps; the tree's repair took both
below the lanes' and sequencer's paths seen here.

Failing groups of tree-17 after the tree (group.py)::

    1 -30.1 u_slot_ctrl.slot_error_reg -> u_slot_ctrl.slot_error_reg
    5  -8.0 u_sequencer.sweep_direct_reg -> lane_gen[*].u_lane.a0[*]_reg
    1  -6.1 u_stream_out.posted[*]_reg -> u_stream_out.posted[*]_reg
   12  -5.1 u_sequencer.sweep_group[*]_reg -> u_factor_rf.vector[*].buffer[*].u_entry[*]_reg
    2  -4.3 u_sequencer.pivot_state[*]_reg -> u_scalar.pending_value[*]_reg
   10  -3.5 u_sequencer.sweep_direct_reg -> lane_gen[*].u_lane.b0[*]_reg

The U entry gate enables, 16 to 68 ps short in tree-15 and 32 to 51 ps in
tree-16 (which has the old RTL), are gone; their data enables meet (-5.1 ps
at worst, from ``sweep_group``). The worst path left is an input: group.py
names it by the capturing flop, and the path starts at ``chan_data[54]``
with its 400 ps input budget, runs through the parser's header checks on
the west side and reaches the slot controller in the south (tree-15:
-24.1 ps on the same path; a BUFx6f there drives 22 fF of wire).

Global routing of tree-16
-------------------------

Overflow from the stage's congestion reports (sum over the reported gcells),
with the gcell columns that held most of it::

    extra iterations   tree-15   tree-16   largest column in tree-16
          5            1,219     1,215     x = 163.0 um: 380
         10              438       412     x = 163.0 um: 249
         15              203       208     x = 163.0 um: 172
         20              144       127     x = 163.0 um: 121

Both runs were stopped after their 20th extra iteration. Clearing the
straps moved the overflow by one gcell, from the strap's (164.2 um) to the
moved flops' own (163.0 um), and left its amount as it was. Every column
high in the reports, in both runs, is a gcell column that holds one of the
register file's flop columns: 152.2, 155.6, 160.2, 163.0/164.2 and
168.2 um. A flop column has a flop in every row, whose M1 pins and M2
access take horizontal tracks in every row of that gcell column, while the
logic between the columns is sparser. The strap crossing was the worst of
them in tree-15, not the cause.

The probe behind d96370a: place-16's ``placed.odb`` was copied, each of the
register file's flops was moved a quarter slot (19 sites) west in even rows
of its slice group and east in odd rows, ``detailed_placement`` legalized the
copy, and global routing ran on both (flow reserves, 10 extra iterations,
3 threads, no tree). This is a placement changed after the fact, not a
placement made for the new slots::

    extra iterations   place-16   place-16, rows staggered
          5              222         21
         10               29          3

place-18, a placement made with the staggered slots, is recorded below. A
tree stage and its global routing after the tree have not been run on it.

place-18
--------

``make place`` with d96370a on place-17's netlist and floorplan (4 threads),
then the placement checks and the same global routing probe as above
(flow reserves, at most 10 extra iterations, 3 threads, no tree):

- check_bitslice: clean (12,461 registers in 332 columns, worst offset
  0.0 sites); check_floorplan: clean (utilization 54.5%, center band 52.8%
  of its free area).
- Global routing at placement: 19 overflow after five extra iterations,
  none after six (1.538 m); the 19 were west of the file (x 72 to 76 um).
  place-16 without the stagger had 29 left after ten.
- Setup at SS with ideal clocks: -60.7 ps, TNS -10.7 ns, 435 endpoints,
  against -36.6 ps for place-17 on the same netlist. The worst groups are
  the lanes' product and narrowing stages and the sequencer's command
  decode, none in the register file; the cause of the loss has not been
  traced, and the tree's repair has not been run on this placement::

      5 -60.7 lane_gen[*].u_lane.product_im1[*]_reg -> lane_gen[*].u_lane.product_im2[*]_reg
      5 -57.2 u_sequencer.command_a[*]_reg -> u_sequencer.list_pc[*]_reg
     93 -55.0 lane_gen[*].u_lane.distance5[*]_reg -> lane_gen[*].u_lane.result_data[*]_reg
     35 -52.0 u_sequencer.command_a[*]_reg -> u_sequencer.gain_max[*]_reg

The picture of place-18 is ``tree-17/place-18.png``.

Pictures: ``tree-17/placed.png`` is place-17 and ``tree-17/tree.png`` is
tree-17 (register file and lane columns in red, clock cells in green; the
register file's flop walls are the red bars in the middle).
