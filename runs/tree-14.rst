tree-14: clock trees on the repaired placements
===============================================

Two placements of the RTL of 6b99bb2 were taken through the tree stage,
both from the same global placement (place-13's ``3_4_place_resized.odb``,
4 threads):

- tree-13: place-13 (flow 0f8e679, one repair at placement), ``make cts``
  with 8 threads, then ``make grt PRC_GRT_REPAIR=1`` with 8 threads.
- place-14 and tree-14: the detailed placement step again with the flow of
  31a4133 (a second repair on the legalized placement; 3 threads), then
  ``make cts`` with 4 threads.

Setup at SS was measured with OpenSTA on ``placed.odb`` with ideal clocks
(place-14) and on ``4_cts.odb`` with the propagated tree, scan_en held low
and the constraints read as after the tree (tree-13, tree-14). The clock
figures are flow/scripts/clock_report.tcl on ``4_cts.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - tree-10 (4e7fce3)
     - tree-13 (0f8e679)
     - tree-14 (31a4133)
   * - Setup at placement, ideal clocks
     - -216.4 ps (no repair)
     - -18.4 ps, TNS -0.088 ns
     - 0.0 ps, TNS 0 (place-14)
   * - Setup before the tree's repair
     - -204.3 ps
     - -248.1 ps, TNS -40 ns
     - -248.1 ps, TNS -38 ns
   * - Setup after the tree's repair and hold repair
     - -112.1 ps, TNS -172.5 ns
     - -54.9 ps, TNS -3.6 ns, 349 endpoints
     - -57.3 ps, TNS -6.8 ns, 527 endpoints
   * - Hold at SS after repair (worst)
     - -6.0 ps
     - +18.7 ps (+9.8 ps in the stage, scan_en free)
     - +18.7 ps (+9.8 ps in the stage)
   * - Hold buffers
     - 2,940
     - 1,777
     - 1,777
   * - Insertion delay, skew, port spread at SS
     - 432.7, 58.7, 29.2 ps
     - 422.8, 56.2, 32.9 ps
     - 422.8, 56.2, 32.9 ps
   * - Insertion delay, skew, port spread at FF
     - 299.1, 49.4, 26.3 ps
     - 288.7, 41.8, 21.0 ps
     - 288.7, 41.8, 21.0 ps
   * - SLVT share after the tree (check_vt.tcl)
     - not measured
     - not measured
     - 14.88% of 152,891 cells

The tree's setup repair ran 13 rounds in 20 minutes at 8 threads in
tree-13 and fewer, slower rounds at 4 threads in tree-14, which explains
the difference between the two after the tree. The tree is the same in
both, since the registers did not move.

The largest insertion delay is u_chan_sram0's clock pin (422.8 ps at SS,
against 350 ps); the registers' mean latency is 400.6 ps.

Failing groups of tree-14 after the tree (group.py)::

    16 -57.3 u_sequencer.lane_column[*][*]_reg -> u_factor_rf.vector[*].buffer[*].u_u_gate.u_icg
    16 -56.0 u_sequencer.lane_column[*][*]_reg -> u_factor_rf.vector[*].buffer[*].u_u_gate.u_icg_part2
    73 -50.4 u_sequencer.sweep_direct_reg -> lane_gen[*].u_lane.a0[*]_reg
    11 -49.0 u_sequencer.lane_column[*][*]_reg -> u_factor_rf.vector[*].buffer[*].u_u_gate.u_icg_part1
     2 -48.0 u_reset_sync.rst_reg -> lane_gen[*].u_lane_gate.u_icg
    70 -43.8 u_sequencer.sweep_direct_reg -> lane_gen[*].u_lane.b0[*]_reg
    37 -43.0 lane_gen[*].u_lane.sum_im5[*]_reg -> lane_gen[*].u_lane.result_data[*]_reg

The worst endpoints are clock gate enables of the register file's U
entries. Their gates' clock pins see the clock about 130 ps before the
launching register (tree-13: launch at 399.4 ps, capture at 269.0 ps,
OCV and reconvergence included), and the enable comes through the
sequencer's issue logic (take_u from capture_u and the lane's read pick).
With ideal clocks at placement this lead is not seen, so the placement's
repair left these paths alone. The paths into the lanes' operand
registers, met at placement (-2.4 ps for sweep_direct to a0 in place-13),
lost up to 38 ps to the tree's skew.

The flow of 19e82a0 takes both into the placement's repair: it works to a
40 ps margin and times the clock gate enables with a 100 ps lead of the
gates' clock (a negative latency on their clock pins, in the timer only).
The margin closed the operand paths after the tree; the gate enables need
an RTL change (place-15 and tree-15 below).

Global routing of tree-13
-------------------------

``make grt`` with 8 threads on tree-13, with the flow's reserves (M2 0.20,
M3 0.25, M4 0.15, M5 0.20, M6 and M7 0.10). Pin access took 14 minutes.
Overflow from the stage's congestion reports (sum of the overflow of every
reported gcell), with tree-10 beside it::

    extra iterations    tree-13    tree-10
          5              1,216      2,425
         10                428      1,213
         15                207        787
         20                120        688
         25                115        369
         30                120    (stopped)
         35                 81
         40                 94

All of it is horizontal, and after 30 iterations it lies at the register
file's east edge (20 um squares, x from 160 um, y 60 to 140 um: 15, 40,
35 and 23 of the 120). Inside the file's halves, which held most of
tree-10's overflow, 6 are left; the nets involved were not traced.
The stage was stopped in its 41st extra iteration, since the overflow had
stayed between 81 and 120 for 20 iterations. Its repair after routing and
detailed routing were not run.

place-15 and tree-15: the margin and the gate lead
--------------------------------------------------

The detailed placement step was run again on the same global placement with
the flow of 19e82a0 (4 threads): repair to a 40 ps margin, with the clock
gates' clock pins 100 ps early, then ``make cts`` with 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-14 / tree-14 (31a4133)
     - place-15 / tree-15 (19e82a0)
   * - Setup at placement, ideal clocks, no lead
     - 0.0 ps, TNS 0
     - -19.1 ps, TNS -1.15 ns
   * - Detailed placement step
     - 8 minutes
     - 21 minutes
   * - Setup before the tree's repair
     - -248.1 ps, TNS -38 ns
     - -201.0 ps, TNS -36 ns
   * - Setup after the tree stage
     - -57.3 ps, TNS -6.8 ns, 527 endpoints
     - -68.0 ps, TNS -2.6 ns, 108 endpoints
   * - Hold at SS after repair
     - +9.8 ps in the stage
     - +9.8 ps in the stage, +20.6 ps with scan_en low
   * - SLVT share after the tree
     - 14.88% of 152,891 cells
     - 21.71% of 153,061 cells (limit 25%)

The repair at placement did not reach its margin: with the gates' lead,
the U entries' gate enables stayed at about -45 ps in its own view, rounds
stopped gaining, and the loop ended with other paths short of the margin
(-19.1 ps without the lead). After the tree, the operand paths of the lanes
(sweep_direct to a0 and b0) are met, and 108 endpoints fail, against 527::

    16 -68.0 u_sequencer.lane_column[*][*]_reg -> u_factor_rf.vector[*].buffer[*].u_u_gate.u_icg_part2
    16 -66.0 u_sequencer.lane_column[*][*]_reg -> u_factor_rf.vector[*].buffer[*].u_u_gate.u_icg
    14 -47.4 u_sequencer.lane_column[*][*]_reg -> u_factor_rf.vector[*].buffer[*].u_u_gate.u_icg_part1
    27 -47.2 lane_gen[*].u_lane.sum_im5[*]_reg -> lane_gen[*].u_lane.result_data[*]_reg
     1 -24.1 u_slot_ctrl.slot_error_reg -> u_slot_ctrl.slot_error_reg
     7 -22.3 u_sequencer.lane_column[*][*]_reg -> u_factor_rf.vector[*].buffer[*].u_u_gate.u_icg_part3

The U entries' gate enables are beyond sizing: their enable runs through
the sequencer's issue selection (sweep_advance, the lane descriptor and the
read pick) into a gate that sees the clock early. A registered enable, or
the U entries written through a data enable under a coarser gate, is the
RTL change that these paths call for; neither has been made. The SLVT share
after the tree is close to its limit.

.. image:: tree-14/tree.png
