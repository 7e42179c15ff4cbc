Own checks on broken inputs
===========================

Every check that the project writes was run once on its clean input and
once on a copy broken on purpose, and had to fail with its own message for
that defect. tests/negative/placed.py covers the placement checks and runs
in CI (``make check-negative``); tests/negative/routed.py covers the checks
of the tree and routed databases (``make check-negative-routed DB=...``,
part of ``make signoff``).

Placement checks
----------------

Run from 349e48a's placed.py on the placed database of place-8 (RTL
9fa00c1, register file folded), 3 threads. The case bitslice_fold_swap
swaps bits 0 and 1 of a register file entry, which share a row in the two
halves of the fold::

    NEGATIVE bitslice_clean: check passed on the unmodified input (check_bitslice: clean)
    NEGATIVE bitslice_offslot: check failed as expected (lane_gen\[0\].u_lane.a0\[0\]_reg at (62.316, 25.920), slot (62.154, 25.920))
    NEGATIVE bitslice_swap: check failed as expected (lane0 a0: bits out of order)
    NEGATIVE bitslice_fold_swap: check failed as expected (rf row[0].column[0].entry_a: bits out of order)
    NEGATIVE vt_clean: check passed on the unmodified input (check_vt: clean, SLVT 0.10% of 146141 cells (limit 25.0%))
    NEGATIVE vt_slvt: check failed as expected (SLVT share 25.00% of 146141 cells, above 25.0%)
    NEGATIVE floorplan_clean: check passed on the unmodified input (check_floorplan: clean)
    NEGATIVE floorplan_orient: check failed as expected (macro u_chan_sram0.u_macro is R180, planned MY)
    NEGATIVE floorplan_pin: check failed as expected (pin chan_valid on M4, not on the west edge on M4)
    NEGATIVE floorplan_layer: check failed as expected (setting MAX_ROUTING_LAYER is not M7)
    NEGATIVE flow_clean: check passed on the unmodified input (check_flow: clean)
    NEGATIVE flow_nomatch: check failed as expected (constraint: [WARNING STA-0363] pin 'u_reset_sync.sync_reg/D' not found.)
    NEGATIVE flow_quiet: check failed as expected (constraint: [WARNING STA-0473] no valid objects specified for -to.)
    NEGATIVE flow_unconstrained: check failed as expected (timing setup: chan_ready)
    NEGATIVE PASS 14 cases (933 s)

check_flow.tcl first passed an SDC line whose query used ``-quiet``, which
drops the constraint with only STA-0473 (found while the cases were
written). It now fails on that warning and on a read_sdc that stops, and
flow_quiet holds it there.

Checks of the routed database
-----------------------------

Run with the checks of 49ca0b3 on signoff-2's 6_final.odb, 3 threads
and 6 GB at most, 1,033 s::

    NEGATIVE xprop_unmodified: check passed as expected (XPROP PASS 7592 cycles checked, 261 words in, 257 words out)
    NEGATIVE xprop_unreset_output: check failed as expected (XPROP FAIL cycle 1 after reset: chan_ready 0 prec_valid x prec_last 0 slot_done 0 slot_error 0 prec_data xxxxxxxxxxxxxxxx)
    NEGATIVE ir_unmodified: check passed as expected (PASS: static drop within 2% on VDD and VSS, worst VDD 1.29%, VSS 1.35%)
    NEGATIVE clock_unmodified: check reported as expected (slow: the design misses its insertion delay limit alone, 'Insertion delay 414.4 ps over the limit of 350, u_chan_sram2.u_macro', skew 58.2 ps within; fast: within every limit)
    NEGATIVE clock_delayed_leaf: check failed as expected (lane_gen[0].u_lane.a0[0]_reg behind 16 buffers; slow: Skew 323.4 ps over the limit of 80; fast: Skew 184.4 ps over the limit of 80)
    NEGATIVE ir_thinned_straps: check failed as expected (FAIL: static drop over 2% on VDD VSS, worst VDD 6.19%, VSS 6.14%; 33 of 45 M5 straps removed from VDD and VSS)
    NEGATIVE scan_unmodified: check passed as expected (SCAN PASS: 6628 shift cycles)
    NEGATIVE scan_broken_chain: check failed as expected (FAIL: chain 0: 0 scan loads after u_chan_sram0.read_data[61]_reg; SCAN FAIL: 1580 mismatches in 6628 shift cycles)
    NEGATIVE PASS 8 cases (1033 s)

The broken inputs: chain 0's middle flop takes its SI from chain 1, a copy
of rtl/ in which prec_valid has no reset, 16 BUFx2 in front of one lane
flop's clock pin, and 33 of the 45 M5 straps outside the SRAMs removed.
The static drop figures here are vectorless (0.2 toggles a cycle, no SPEF).

Weaknesses found on the way
---------------------------

- The scan flush takes each chain's length from its own trace. With the SI
  pins of two flops 10 apart in chain 2 swapped, the trace reported 10
  flops on no chain and unbalanced chains, and failed, but the shift
  simulation alone passed on the shortened chain of 2,663 flops.
- The clock report of this run timed with placement parasitics, so a
  routed database gave the same figures as the tree's database, and
  clock_unmodified passed with the insertion delay over its limit.
- The static drop check has no workload activity of its own; sign-off's ir
  group is the figure that uses the workload.

Clock check on extracted parasitics
-----------------------------------

The clock check reads the SPEF beside a routed database (the flow's
6_final.spef) and fails on a routed database without one, and on any
figure over its limit, insertion delay at SS included. The cases changed
with it:

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Expected
   * - clock_unmodified
     - the routed database and its SPEF
     - PASS at SS and FF
   * - clock_delayed_leaf
     - 16 BUFx2 in front of one lane flop's clock pin
     - FAIL on skew at SS and FF
   * - clock_delayed_root
     - 16 BUFx2 between the clock pin and the tree, so every sink is later
     - FAIL on insertion delay at SS
   * - clock_unextracted
     - the routed database without its SPEF
     - FAIL before any figure

None of these has run on a routed database of this block, since none is
at hand. signoff-2's insertion delay read 414.4 ps at SS above (placement
estimates), over the limit that the baseline has to meet.
