route-25: the RTL with the power margin, placed and with its tree
=================================================================

089ac6d changed the sequencer for the power budget (doc/spec.rst, Power
budget): every bisection step is judged against P less a margin of
2^-10 R, the bisection starts from the B of the update before and solves at
mu_hi only when no step is kept, the zero-forcing B goes to iter SRAM 1 one
column a cycle, and the output exponents take a margin. This run takes that
RTL through synthesis, placement and the clock tree with the flow's
defaults of 1696f62, in clean clones of main. It is the first layout of the
scalar read changes of fe569bf as well.

Commands (in each clone)::

    make place BUILD_DIR=build/v33 NUM_CORES=8          # main at 9c62fae
    make place BUILD_DIR=build/v34 NUM_CORES=8          # main at becc793
    make cts BUILD_DIR=build/v34 NUM_CORES=12
    make checks signoff-early layout-image BUILD_DIR=build/v34

Setup was read with OpenSTA at SS on placement parasitics, scan_en low,
grouped by start and end register (a scratch script outside the
repository; the flow's own FLW-0952 figure adds the repair margin and the
clock gates' lead).

Placement
---------

v33 (synth-28, 147,278 cells) placed at -195.5 ps, TNS -181 ns. Two groups
led::

   -195.5    35  u_sequencer.scalar_read_select_b[*] -> u_sequencer.held_b_times16[*]
   -162.2   640  u_sequencer.sweep_group[*] -> u_factor_rf.vector[*].buffer[*].u_entry[*]
   -152.4    53  lane_gen[*].u_lane.accumulator_im[*] -> lane_gen[*].u_lane.accumulator_im[*]

Before repair the second group read -313.4 ps through a chain of OR4 and OR3
gates. The one-column sweep of the zero-forcing B took its lane and slot
from lane_quotient(sweep_group), a 128-entry table, in the descriptor that
every sweep's issue passes. becc793 decodes them from the group's three low
bits instead (the sweep never has more than 8 groups), and takes the off
user's pivot test from the one-hot pivot. Synthesis then gives 146,892
cells (synth-29).

v34 (becc793) placed at -89.1 ps, TNS -18.7 ns, and the group through the
table is gone::

   -89.1    35  u_sequencer.scalar_read_select_b[*] -> u_sequencer.held_b_times16[*]
   -77.6     8  lane_gen[*].u_lane.first3[*] -> lane_gen[*].u_lane.accumulator_im[*]
   -74.8    14  u_sequencer.active_held -> u_scalar.write_value[*]
   -74.2    24  lane_gen[*].u_lane.first3[*] -> lane_gen[*].u_lane.accumulator_re[*]
   -61.7    40  u_sequencer.held_a[*] -> u_sequencer.column_exponent[*][*]
   -51.6     5  u_sequencer.scalar_read_select_b[*] -> u_sequencer.margin_best[*]

.. list-table::
   :header-rows: 1

   * - Placement (OpenSTA, SS, placement parasitics)
     - WNS
     - TNS
     - flow's last repair round
   * - place-25 (RTL of a7f8803, route-24)
     - -137.7 ps
     - -75.1 ns
     - -151.6 ps
   * - place-26 (v33, 9c62fae)
     - -195.5 ps
     - -181 ns
     - -259.5 ps
   * - place-27 (v34, becc793)
     - -89.1 ps
     - -18.7 ns
     - -111.3 ps

The scalar read into held_b_times16 still leads, at -89.1 ps against
-137.7 ps for the scalar groups of place-25 (command_b to operand_b), which
fe569bf's predecoded selects were meant to shorten. Two groups are new with the margin: the output exponent formed
from the held read (held_a to column_exponent) and the capture of a kept
step's margin from the read port (margin_best). Both can take a register
stage, since FINAL_EXPONENTS and IT_NEXT_STEP wait for other engines
anyway; that has not been done.

.. image:: route-25/place-27.png

place-27: SRAMs in blue, the scripted bit-slice registers in red, clock
cells in green.

Clock tree
----------

The tree of place-27 (tree-23, ``make cts`` at 12 threads, 29.7 min) with
the flow's repair reads -39.2 ps, TNS -8 ns at its last setup round
(-30.6 ps two rounds before; the flow keeps the last), and +9.9 ps of hold
after 1,153 hold buffers. tree-22 on the RTL of a7f8803 read -101.7 ps,
TNS -70 ns. ``make clock-report`` (the clock check with placement
estimates)::

    Corner slow, 23742 registers and 8 SRAMs
    Insertion delay                316.7 ps  limit 350, u_out_sram0.u_macro
    Skew                            42.4 ps  limit 80
    Port registers from mean        12.7 ps  limit 44, 184 registers
    PASS: clock tree within its limits at the slow corner
    Insertion delay                220.8 ps  no limit at the fast corner
    Skew                            25.9 ps  limit 80
    PASS: clock tree within its limits at the fast corner

OpenSTA on the tree (propagated clocks, placement parasitics) puts two
paths of the reset input ahead of the flow's figure::

   -75.1     1  rst_n -> u_reset_sync.rst_reg/SETN
   -70.5     1  rst_n -> u_reset_sync.stage_reg/SETN
   -56.1   597  u_sequencer.lane_column[*][*] -> u_factor_rf.vector[*].buffer[*].u_entry[*]
   -37.2    58  u_sequencer.sweep_direct -> lane_gen[*].u_lane.b0[*]

The reset paths are a fault of the constraints, not of the tree. rst_n's
input delay is referenced to a register's clock pin, whose latency
(455.2 ps here) the launch then carries, while set_max_delay
-ignore_clock_latency took none off the capture. That left the reset net
less than nothing of its 889 ps bound. The earlier trees were not read for
these two paths. The bound now keeps the latency at both ends (both modes'
constraints). On tree-23's database with placement estimates the reset path
then reads +281.7 ps against -77.5 ps with the old constraint (OpenSTA,
same script for both), and check-flow and signoff-early pass on place-27
with it. The flow's stages were not rerun with the new constraint.

Not run
-------

Global and detailed routing, the ECO round, finishing, the views and the
sign-off run were not reached, so the block is still not signed off and no
extracted clock figure exists. The clock check on extracted parasitics
(make check-clock) has therefore not run on this block.
