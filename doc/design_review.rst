Kimball-PRC design review
=========================

The plan was reviewed against the requirements before design work started.
Each finding below comes with the case that shows it, the fix that the
specification carries, and the bench run or flow run that covers it. A second
reading of the plan and the requirements added cases C1 to C5. Where a cover
does not exist yet, the row says that it is open.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A configuration packet arrives while three subbands wait in the
       channel buffers. One shared configuration changes P, sigma^2 and the
       loop counts of queued subbands, and a lowered iteration count can
       miss an equality exit and run until the counter wraps.
     - high
     - Each channel buffer keeps a copy of the configuration in force when
       its header arrived, and the subband uses its copy. Loop exits compare
       against the copied counts.
     - bench runs config_change (three subbands held) and stalls (loop
       counts lowered in the third or fourth iteration of a running subband)
   * - R2
     - Two identical users, a rank-4 channel or a zero user make G singular.
       The zero-forcing start divides by a pivot of zero and B collapses to
       zero, which the iteration never leaves.
     - high
     - The start factors G + eps I (eps = 2^-14 of the largest diagonal of
       G). Every pivot below d_min is clamped to d_min and sets the clamp
       status, which reaches the header and slot_error.
     - bench run singular (cases singular, negative_c, lost_column and
       saturated_t, which clamps 44 pivots); pivot_clamp no longer clamps
       since POWER reads from T (see Known weaknesses)
   * - R3
     - With a 30 dB gain spread WMMSE switches weak users off and Delta
       spreads by up to 1e13. Under one block exponent G rounds to zero and
       the pivots vanish.
     - high
     - Every matrix entry carries its own exponent (CF format), which
       subsumes the planned per-row scaling. A user whose gain falls below
       2^-16 of the largest is switched off exactly.
     - model acceptance (model/acceptance.py); bench run hard
   * - R4
     - G01 = 0.99 and G12 = 0.1 give l21 = 5.03, which saturates under the
       block exponent of column 0 and misreads the start power (83 for 208).
     - high
     - L entries are CF values with their own exponents.
     - model acceptance on clustered and correlated channels; bench run hard
   * - R5
     - A 256-entry seed with one Newton step is about 6 bits short of the
       24-bit reciprocal.
     - medium
     - A bipartite seed good to at least 12.5 bits, then one Newton step.
       The bound is stated in ulps.
     - tests/test_recip.py checks every 24-bit mantissa
   * - R6
     - Lanes that read LANES entries of one 8-entry row waste reads, so
       cycles outside the pivot recurrence do not scale with LANES.
     - medium
     - Operands are read by flattened index across rows, with a broadcast
       operand per lane. The specification gives the schedule at 3, 4 and 5
       lanes.
     - workload runs at 3 and 5 lanes (runs/ record); open until recorded
   * - R7
     - At 4 lanes the Gram has no operand common to all lanes, and both iter
       SRAMs are busy as row buffers, so G has nowhere to go.
     - medium
     - Lanes select their own samples in the Gram, and G is written to an
       iter SRAM after the row buffers are free.
     - every bench run checks G through the output
   * - R8
     - The centre band holds about 90% of the logic at 70% local density,
       above the 52% average.
     - medium
     - The centre band is widened and every band is held to 60% of its free
       area, measured by the floorplan check.
     - flow/scripts/check_floorplan.py in CI
   * - R9
     - Gated registers arrive about 60 ps after free ones below a pre-placed
       trunk, so skew and the port-register spread fail.
     - high
     - Every register group sits at the same depth below the tap: the tree
       is built from the tap through the clock gates, and the tree builder's
       delay buffers match the free groups to the gated ones.
     - run signoff-1: skew 56.9 ps at SS and 40.8 ps at FF, port registers
       within 18.0 ps of the mean (clock_report.tcl)
   * - R10
     - Trunk, tree, derate and the outside driver add up to 361 to 380 ps
       against 350.
     - high
     - Insertion delay is measured from the clk_core pin, outside driver
       excluded, budgeted at 315 ps.
     - open: run signoff-1 measures 403.6 ps at SS (277.1 ps at FF); at
       the synthesized size the farthest register is about 400 um of wire
       from the pin
   * - R11
     - An iter SRAM turned R90 gets vertical M4 supply stripes that no M5
       strap can join.
     - medium
     - Every SRAM is R0 or MY, and the grid alternates direction from M5 to
       M9.
     - flow/scripts/check_floorplan.py in CI
   * - R12
     - A reset in mid-packet makes the parser take a data word as a header,
       which can load a random configuration.
     - high
     - After reset the parser discards through the next chan_last, and the
       source sends a no-operation packet after every reset (C1). Illegal
       headers and misplaced chan_last drop the packet.
     - bench runs reset_input, reset_output, reset_random and framing
   * - R13
     - At 40 dB SINR, 1 - Re(conj(u_k) T_kk) cancels to zero or below, so
       w_k is undefined.
     - medium
     - w_k = S_k / I_k, with the interference sum formed without the
       diagonal term.
     - model acceptance at 40 dB; bench run hard
   * - R14
     - The output exponent must be known before V exists, and a bound from P
       alone wastes 4.5 bits.
     - medium
     - One exponent per user column from (B^H T)_jj, carried in the header.
     - every bench run checks the header

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - After reset the parser discards through the next chan_last, so from
       an idle stream it throws away the first real packet, normally the
       configuration, with no error.
     - high
     - The source sends a one-word no-operation packet after every reset,
       which the discard consumes.
     - bench runs reset_input, reset_output and reset_random (a word is
       offered while reset is held, so the first ready cycle transfers)
   * - C2
     - A slot strobe arrives while two subbands of the previous slot wait.
       A count latched at the strobe either never matches or counts old
       subbands into the new slot.
     - high
     - Subbands per slot travels in each buffer's configuration copy, and
       slots are counted by subband index. The strobe changes no count.
     - bench run stalls (random strobes, each checked against the open
       slot)
   * - C3
     - A dropped channel packet leaves its slot one short, so slot_done never
       comes, and later outputs are taken for the wrong subband.
     - high
     - Channel and precoder headers carry the subband index, and a slot that
       lost a packet is closed short with slot_done and slot_error.
     - bench runs stalls (a slot closed short) and framing
   * - C4
     - The output exponent is taken from a T of the previous B, so a column
       that grew in the last update saturates.
     - medium
     - A final T = G B follows the last update, before the exponents.
     - model acceptance; every bench run
   * - C5
     - A packet that ends early also loses the next good packet, because the
       parser discards through the following chan_last.
     - medium
     - After an error on a word that carries chan_last, the next word is a
       header.
     - bench run framing

Changes after the review
------------------------

The per-row and per-column exponents of the plan became one exponent per
matrix entry. This keeps every lane an integer multiply-accumulate, because a
dot product aligns its terms to the largest term exponent before the exact
sum, and it removes the row-scaling steps from SOLVE. The same failing cases
(R3, R4) are run against it in the model acceptance.

Known weaknesses
----------------

These were found by running the model and the RTL. Most of them are still
open.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Case
     - Severity
     - Status
   * - Two identical users: the identity p1 - mu p2 of POWER holds only for
       an exact solve, and B0 carries about 2^14 / gmax along the null
       direction of G, so the rounding of B is multiplied past the power
       itself. The start power read 631.2 instead of 1.379, the packet
       carried 0.088 of P, and the rate was 19.93 against 33.96 in double
       precision (case singular, first subband).
     - medium
     - fixed in the model and the specification (e774c48). POWER reads
       trace(B^H G B) from T = G B after a clamped pivot or when
       R = sum_k A_kk q_k exceeds 16 p_I. The start power now reads 1.379,
       the packet carries 0.510 of P and the rate is 34.23. Covered by
       tests/test_power_budget.py (POWER within 2^-9.5 of trace(B^H G B),
       output power within P (1 + 2^-8)), which failed on f3db707. The RTL
       follows since 5725be4.
   * - A pivot clamp in the pivot_clamp case gave an output power of 33.90
       against a budget of 1: the clamped step read -3.5 x 10^7, which passed
       p <= P, and its B was kept.
     - high
     - fixed in the model and the specification (e774c48), same rule as
       above, and a step is feasible only for 0 < p <= P. The case sent
       0.9983 of P on efe0621 and sends 0.0018 of P since the margin of G's
       rounding (089ac6d, see below), and it no
       longer clamps a pivot, so the clamped branch of the rule is covered by
       test_clamped_solve_reads_power_from_t (a SOLVE at gmax 2^-40 on the
       same channel reads 3,883 from T against 60,738 from the identity) and
       by saturated_t, whose B saturates. The RTL follows since 5725be4, and
       the testbench fails a precoder packet above the same bound.
   * - On a rank-4 mix, (B^H T)_jj can come out negative for a column whose
       B is not zero. G rounds to a matrix that is slightly indefinite on the
       null space of the channel, and B leans into it. The column then gets
       x_j = -32 and its samples saturate. With the final T on the final B,
       and with the new POWER, it still occurs: case lost_column (rank 4 at
       30 dB) reads nv_7 negative with user 7 on.
     - medium
     - flagged, not fixed (e774c48). A user that is on with nv_j zero or
       negative sets the clamp status, so slot_error reports the lost
       column. Covered by case lost_column and
       test_lost_column_sets_clamp_status, which failed on f3db707. The
       column itself is still lost. The RTL sets the flag since 5725be4,
       and lost_column is in the bench run singular.
   * - The RTL implements POWER as p1 - mu p2 alone and does not flag a lost
       column. The expected packets of pivot_clamp, singular, saturated_t,
       saturated_t_seed2 and the new lost_column changed with the model, so
       the bench mismatches on them until the RTL follows. saturated_t keeps
       its saturated first update, but saturated_t_seed2 now takes another
       path, and whether it still reaches the row-7 tracker fault is
       unchecked.
     - high
     - fixed in the RTL (5725be4, 89281a5). Every case of tests/cases
       matches the model played alone (+test=case), and the twelve bench
       runs pass with lost_column added to the run singular. Counted with a
       monitor outside the bench, the T branch is taken at the zero-forcing
       start of pivot_clamp, singular, hard, saturated_t, saturated_t_seed2,
       weak_users, negative_c and lost_column, in bisection steps of all of
       them but pivot_clamp, and never in the workload. The cycle schedule
       has not counted the rule yet.
   * - The reading of POWER is exact only against the block's own G, which
       is the channel's Gram matrix to 16 bits per entry. On a channel whose
       users share one line-of-sight path (case los_common) B is large, the
       bisection kept a B that read 0.985 P, and the packet carried 1.130 P
       at E_H 18 and 1.535 P at E_H 20. The final column norms had the same
       error, so a column could exceed the range of its exponent.
     - high
     - fixed in the specification, the model and the RTL (089ac6d). A step
       is feasible for 0 < p <= P - 2^-10 R, the zero-forcing search runs on
       p0 + 2^-10 R, and the output exponents take nv_j plus the margin of
       the kept B (Power budget). los_common now sends 0.136 P and 0.127 P.
       Covered by los_common in tests/test_power_budget.py and the bench run
       singular, both of which failed on the RTL and model of edb960f.
   * - The margin 2^-10 R is a worst case. On channels that are nearly
       rank-deficient R far exceeds the power, and the margin leaves most of
       the budget unused: los_common sends 0.127 P at 8.0 bit/s/Hz against
       27.7 in double precision (E_H 20), the rank-4 subband of singular
       0.104 P at 7.5 against 12.9, and lost_column 0.0026 P at 14.2 against
       24.3. The acceptance run stays within 0.2%.
     - medium
     - open. A tighter bound needs G to more than 16 bits per entry, or a
       reading of the power from H^H B itself.
   * - The zero-forcing start was scaled on p0 + 2^-10 R0, and R0 counts
       rows of B0 that transmit nothing. With a zero user or two identical
       users the start lay far below P, and the updates never climbed back:
       zero_user sent 0.328 P at 46.2 bit/s/Hz against 57.3 in double
       precision, identical_users lost 11% to 65%, and pivot_clamp sent
       0.0018 P at 24.9 against 80.3.
     - high
     - fixed in the specification, the model and the RTL. The start is
       scaled on p0 alone, and p0 + 2^-10 R0 bounds it only where it is
       sent, as the fallback of the first iteration (Subband program, steps
       2 and 3f). zero_user sends 0.993 P at 57.3, pivot_clamp 0.988 P at
       80.5, and no packet of identical_users falls more than 0.2% below
       double precision. Covered by tests/test_sum_rate.py, which failed on
       the model before the change, and by the bench run singular.
   * - The B of SOLVE(mu_hi) was kept without a POWER reading, and a
       clamped SOLVE(mu_hi) can lie far above P. Eight users in line of sight
       0.25 degrees apart (case los_close, 1 iteration) sent 2.95 x 10^21 P
       at 1 and at 8 bisection steps, with every step infeasible.
     - high
     - fixed in the specification, the model and the RTL (089ac6d). The
       bisection starts from the B of the update before, and SOLVE(mu_hi)
       runs only when no step was kept and is kept only if its reading is
       feasible. los_close now sends 0.0005 P and 0.0011 P. Covered by
       los_close in tests/test_power_budget.py and the bench run singular,
       both of which failed on edb960f. The workload, which keeps a step in
       every update, takes 21,154 cycles a subband instead of 22,221.
   * - SOLVE gave a user that is off the pivot 1.0 and then clamped it like
       any other below d_min = gmax 2^-24, so above gmax = 2^24 a switched-off
       user set the clamp status and sent POWER to the T branch (case
       weak_off_user: slot_error and 9 of 33 POWERs from T).
     - minor
     - fixed in the specification, the model and the RTL (089ac6d): the
       pivot of a user that is off is never clamped. weak_off_user now sends
       its packet with the clamp status clear, slot_done alone and 1 POWER
       from T. Covered by tests/test_off_user_pivot.py, which failed on
       edb960f, and by the bench run singular against the regenerated
       expected packet.
   * - The T branch of POWER costs 298 to 310 cycles at 3 lanes per
       affected SOLVE (089ac6d, tests/cycles/run.py on singular and hard;
       298 to 320 on 1a034ef). It is rare on average (200 of 40,590
       evaluations in the acceptance run of 089ac6d), but some clustered
       channels take it in every evaluation, about 10,000 cycles at 3 lanes
       in one subband.
     - medium
     - open. The cycle schedule must count the worst case.
   * - The subband takes 25,283 cycles at 3 lanes against 16,000 (89281a5,
       24,764 before the bound of POWER, which costs about 16 cycles per
       POWER). About 6,000 cycles are scalar commands that run one at a
       time, and the factorization and back substitution (about 10,900
       cycles) are bound by the lane latency.
     - high
     - open. A scalar unit that accepts a command every cycle with
       dependency tracking is the planned fix.
   * - The design is about twice the planned 50,000 cells.
     - medium
     - the size stands as measured, and the floorplan is derived from it.
   * - prc_scalar implements CMPLE and a flag output, but the sequencer
       compares SF values with its own logic and never reads the flag, so
       that compare serves no function.
     - low
     - open. Either the sequencer uses the scalar unit's compare or the
       operation is removed.
   * - Placed setup at SS misses by 253 ps after the clock tree's repair
       (74723be), mostly on sequencer paths that cross the die through
       placement buffers, although the synthesized netlist is within 49 ps.
     - high
     - open. The sequencer, the scalar unit and the reciprocal need to sit
       together, and the long control paths need a register at each end.
   * - Scan chains are stitched by location before the clock tree, so a
       hop between two flops on different clock leaves has no logic to
       absorb their skew. In signoff-1, 5,881 of the 7,965 hold buffers drive
       a scan-in pin directly and 1,299 more feed other hold buffers.
     - medium
     - fixed in the flow. The tree stage restitches the chains by clock
       leaf (signoff-2: 706 hold buffers instead of 6,761).
   * - Sign-off's rtl check cannot pair the final netlist with the RTL:
       Yosys widens arrays into memories and rebuilds their flops under new
       word numbers, merges list_pc into the command-list table and
       re-encodes three state machines (6,620 of 21,546 registers unmatched
       on 6c77476). The equiv check against the synthesized netlist passes.
     - medium
     - open. Mapping arrays to flops before optimization and keeping the
       state encodings leaves 2 registers (header_copy's type-byte bits,
       which synthesis ties to 1) but costs 170 ps of slack without wires,
       half of it in the step table. Registering the step table's output
       explicitly and storing only the changing header bits in
       prc_stream_out are the RTL changes that remain.
   * - The scan flush takes each chain's length from its own trace, so its
       shift simulation alone passes a chain that two swapped SI pins have
       shortened. The trace then fails on unchained and unbalanced flops.
     - low
     - open. The simulation should compare against the chain lengths of
       the placement.
   * - The clock report times with placement parasitics, so it gives the
       same figures on a routed database as on the tree's.
     - low
     - open. Sign-off's clocks check uses the extracted parasitics.
   * - Detailed routing does not converge in the center band. Each bit's
       register file logic lay in a slice 13 rows high across the whole
       file, so its nets ran 1.84 times more east and west than north and
       south, and global routing saw no overflow only because it kept no
       reserve on the horizontal layers (place-7: 8,856 overflow at the
       platform's 0.25).
     - high
     - open. The file is folded in two (place-8: 680 overflow at 0.25), the
       gate copies stay in one half and are spread over five heights, and
       global routing drops the tree builder's spacing rules, which it
       charged about a hundred tracks a gcell (tree-8). Global routing of the
       folded tree still converges slowly in the file's halves, and
       detailed routing has not been run on it.
   * - The saturated_t construction from seed 2 with user 7 in the place of
       user 4 (case saturated_t_seed2) gave the header 0302320820820820
       against the model's 030238c30d34d30e. The exponent tracker for the
       rows of B in prc_sequencer also counted the forward-pass results of
       row 7 (pivot 6) that are written after the back substitution has
       cleared the row. In the ninth bisection step of the second update,
       row 7 was tracked at exponent 22 instead of 2, q_7 of POWER summed to
       0 instead of 15.3, and a step within the budget was rejected.
     - medium
     - fixed in the RTL. lane_b_valid now also requires tag bit 7, which
       marks a back-substitution result, so the late updates of row 7 are
       left out. tests/test_bench_cases.py plays saturated_t_seed2 as a
       regression test beside saturated_t, and both match the model.
   * - The pipelined scalar path (add448e) maps prc_scalar alone to 28,494
       cells and 3,285 flops, against 17,261 and 1,684 before it and the
       plan's estimate of about 4,000 more cells. The whole netlist grew
       from 135,319 to 145,865 cells (a7f8803), 4,135 under sign-off's
       ceiling of 150,000. The pending bits now return from prc_scalar into
       the sequencer's step decision in the same cycle. At zero wire load
       the worst new path (sweep_kind to pending) has 69.5 ps of slack at
       SS without uncertainty or OCV.
     - medium
     - open. place-24 and tree-21 (adbcae2, runs/route-23.rst) placed
       this RTL: -98.2 ps at placement and -59.5 ps after the tree, with
       the sequencer's command addresses through the 72-entry read
       multiplexers the worst group (-80.3 ps on OpenSTA at placement,
       against +69.5 ps at zero wire load). Its 2,520 file flops, fixed in
       a block in the north-west, leave global routing over its capacity
       between that block and iter SRAM 0 (617 gcells at placement, 1,810
       after the tree). Left to global placement (the default since
       1696f62), the flops route (route-24), but the reads then cross the
       die and setup reads -137.7 ps at placement and -101.7 ps after the
       tree. fe569bf predecodes the read selects and moves the decisions
       after a read to the held reads, which gives the read groups 50 to
       250 ps more at zero wire load (146,445 cells); it has not been
       placed.
   * - A restructured narrowing stage of the lane (branch lanetime,
       bd4a43a, proved equal to the old lane by a SAT miter) shortened the
       lane's stage 6 alone from 636.5 to 611.3 ps at zero wire load, but
       in the flow's netlist the path into result_data read 822.0 ps
       against 798.8 ps, most likely because the flow's ABC script
       recovers area up to the design's worst path (the lane, sequencer
       and scalar paths all sat at 800 to 845 ps in those netlists), and it
       cost 2,088 cells.
     - low
     - not merged. It is worth taking once the other worst paths come
       down or the synthesis script maps for delay.

Mutant survivors
----------------

The last mutant run (RTL of 7e5c4b1, after the timing rework of the
lanes, the register file and the sequencer) caught 26 of 30 mutants over all
modules and 14 of 20 in control logic, against bars of 26 and 14. Each
survivor below was traced to the node that the draw changes, and for the
register file and sequencer survivors a copy of the bench that compares
the mutated node with the unmutated one was run over the bench's runs and
about 90 further generated cases (zero users in every slot, random
configurations, extreme power and noise, variants of saturated_t). That
copy looks inside the design, so it is an analysis aid and not part of
the bench.

On the RTL of ee3780b (the U entries' clock gates on the capture window)
the mutant run drew the same 53 mutants as the run before it (line numbers
aside) and gave each the same verdict: 26 of 30 and 14 of 20 caught, with
the same ten survivors.

On the RTL of 89281a5 (POWER's bound and reading from T) the run misses both
bars by one: 25 of 30 and 13 of 20 caught, with the ten survivors below and
two more. One is the inverted AND in lane 0's round_re, which saturated_t no
longer catches. The case still has saturated T entries in lane 0 whose real
part rounds to zero at the third candidate, 11 of them, but with the new
POWER they no longer reach the output. The inverted carry turns that real
part into 2^23 before saturation, so it reads 32767, and setting it so in
the model changes no output word. Every variant of the construction tried
(seed 1 with user 4, N_it 1 to 3, N_bs 1 to 10, P from 2^-40 to 2^127,
sigma^2 from 2^-20 to 2^20) either changes nothing or sends x_j = -32 in
every column, which hides the node. The other is new
with the bound: the magnitude compare of sf_less_equal in power_from_t for
two negative operands stuck at 0. R is a sum of nonnegative terms, so that
branch never runs, and no test can show it.

The case saturated_final_t brings the round_re node to the output again,
through the final T instead of the next update. It takes the saturated_t
channel from seed 6 with one iteration, one bisection step, P = 2^81 and
sigma^2 = 1.5 x 2^36. The step's B is read from T at 2^257, far over the
budget, so the saturated B of SOLVE(mu_hi) goes out. Its final T_40 is
(0, 32767) at exponent 127 with the real part rounded from -1 to 0 at the
third candidate, and B_40 has a real part of -32768. With the node inverted
that real part reads 32767, which takes about 2^254 off nv_0 = 2^254
(1 - 2^-12), and x_0 in the precoder header goes from 31 to -32. The case
came from a model search that applied the inverted node to lane 0's T
entries (columns 0, 3 and 6). Of 10,416 saturated_t variants (seeds 1 to 7,
N_it = 1, N_bs 1 or 2, P from 2^61 to 2^128, sigma^2 from 2^-20 to 2^41), 4
changed an output word, all through x_0. On the mutant bench of the 89281a5
run (+test=case) the case passes with no mutant and fails at its header with
the round_re mutant.

Before the singular run played saturated_final_t, a copy of 126a140 with
the case appended to its list passed 12 of 12 runs (the singular run grew
from 128 to 134 us of simulated time), and its mutant run caught round_re in
the singular run. Its equivalence proofs stopped when Yosys ran out of memory
under a 2 GB limit, so three draws that the 89281a5 run proved equivalent
(two memory write constants and the OUT_POST case match of release_id) stood
as survivors, and that run reported 24 of 30 and 12 of 20. The singular run
plays the case since a5daa81, and CI's run on 2a02162 caught 26 of 30 and 13
of 20 with round_re caught there.

The mutant run on 3543f91, whose RTL, bench and cases are those of 2a02162
(``signoff run signoff/prc.toml --only mutants -j 3``), drew 52 mutants. It
caught 39, proved 2 equivalent and replaced them, and left the eleven
survivors of the table below, numbered as in that run. That is again 26 of 30
over all modules and 13 of 20 in control logic, one short of the bar of 14.
We traced each of the seven control survivors from the RTL to see whether
some input carries the changed node to a port. For six of them none can, for
the reasons in the table, and for 102 we found none (see below). No case was
added, so the control bar stays one short.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Why no bench run shows it
   * - 6: less_equal of prc_scalar (positive operand branch inverted)
     - It feeds only the CMPLE flag and the MAX result, and the sequencer
       issues neither command; its own comparisons use sf_less_equal. The
       MAX path therefore stays in the netlist without a use, which is a
       small loss of area that has not been removed.
   * - 7: enable latch of a factor entry's clock gate
     - The register then loads l_65 every cycle; it holds until the next
       SOLVE's first pivot, after back substitution has read it (no
       difference in 2,247 reads). Only a high scan_en in functional mode
       would show it.
   * - 15: lane_t_valid stuck at 1
     - It adds the lanes' held results and zero T entries (exponent -128).
       Before every T sweep the held results are B writes or scalar
       results, and a zero entry never wins the maximum. A row whose
       off-diagonal T entries are all zero becomes live at scale -286, but
       its Q_k still sums to the SF zero.
   * - 22: bus_valid of lane 1 stuck at 1
     - Since 7e5c4b1 this bus only clears pending_a and pending_y. Lane 1's
       stale tag does clear bits early, but no readiness decision of the
       factor sweeps or the forward pass changed in any run, and the
       subband timing was identical.
   * - 95: the stall term of shared_i's issue gate stuck at 0 (control)
     - The gate matters only while a direct sweep stalls with an SRAM
       sweep's issue in descriptor stage 2. The sweep-start interlocks keep
       stage 2 empty during a direct sweep. The sequencer's assertion on
       that (no stage 2 issue with sweep_direct or bulk_active) held in all
       twelve bench runs of a Verilator build with --assert on 3543f91.
       Verilator 5.046 checks assertions without that flag too (a failing
       concurrent assertion stopped a small --binary --timing build), so
       the sign-off bench runs them as well.
   * - 96: reset condition of config_count stuck at 0 (control)
     - config_count then follows the IDLE load during a reset too. It is
       read only by the output post of a subband, and the IDLE load of that
       subband always comes after the reset and before the post.
   * - 101: first-lane priority of wb_scalar stuck at 1 (control)
     - Only lane 0 closes a scalar-port result (the p1 sweep closes in lane
       0 and the bound runs on lane 0 alone), so two lanes never ask at
       once.
   * - 102: lane 2's zero test of operand a stuck at 1, in
       product_live_direct (control)
     - A product whose a operand is zero counts as live at the scale of its
       b operand less 158. We found no input that carries this to an
       output; see below.
   * - 105: side_write of lane 0 stuck at 0 in bus_valid (control)
     - Side writes happen only in sweeps that mark nothing pending and that
       start after every result is back, so the bits they would clear are
       already clear. The pending state never differed in any run.
   * - 106: sf_less_equal in power_from_t, magnitude compare for two
       negative operands stuck at 0 (control)
     - The first operand is POWER's bound R, a sum of nonnegative terms, so
       the branch for two negative operands never runs.
   * - 109: the even-sample test of lane 0's out_even stuck at 1 (control)
     - Lane 0's holding register then also loads its odd sample, in the
       cycle in which that sample goes out. Lane 0 always wins the output
       port, so the odd sample never waits, and the next even sample
       reloads the register before it is read.

Survivor 102 is the only one whose node depends on data, so we looked at it
more closely. With the draw, lane 2 counts a direct product as live when its
operand a is the zero code and operand b is not. The product itself adds
nothing, but its scale (the exponent of b less 158) can become the scale of
the dot product. The live terms are then aligned to it and truncated, and a
sum whose live terms underflow can come out as one negative LSB at that
scale instead of zero. In lane 2 this can only happen in the dot products of
columns 2 and 5 with more than one term, and in the trailing update of rows
2 and 5:

- In T = G B, a is B_mj and b is G_km, at most 2^37, so the false value
  stays below 2^-121 and only T entries near that size change. Such an
  entry adds nothing to Q_k next to sigma^2 (at least 2^-128). A diagonal
  T_kk that small needs B_kk = 0 beside nonzero entries of column k, which
  only a subband with every output exponent at -32 gave (below).
- In the column norms, a is B_kj and b is T_kj. Because abs(T_kj)^2 is at
  most G_kk nv_j, the false scale can lead the live terms only when nv_j is
  below about 2^-215, where the output exponent is -32 either way, and then
  by at most about 20 binades.
- In back substitution, a is Y_ic (first term) or B_kc, and b is r16_i or
  l_ki. A false value above 2^-128 needs r16_i or l_ki of at least 2^32 and
  live terms below 2^-128, so the new entry of B is tiny next to the
  entries that the output reads. It then reaches a port only where it tips
  the rounding tie of an output sample (or of a T entry).
- In the trailing update, a is l_ij and the one product meets an initial
  term, an entry of A whose 16-bit mantissa sits 15 places up in the
  accumulator. The false scale truncates it only when it leads by 17
  binades, that is, with the entry 145 binades below U_k, at most 2^37.

We modelled the draw in the bit-exact model (these four sweeps in lane 2,
with the zero test of a removed) and ran it on every case in tests/cases and
on about 20,000 generated subbands: disjoint antenna groups, scaled copies
of users, zero users, E_H from 0 to 31, P and sigma^2 from 2^-128 to 2^127,
one to three iterations and one to eight steps. The false scale led the live
terms by up to 102 binades, but only one result of those dot products
changed: the last bit of a T entry near 2^-118, in a power sweep and in the
row of a user whose diagonal B entry was zero. No output word, pulse count
or header changed in any of them. A first version of the model that dropped
the zero test of both operands did change B entries, and with the samples of
user 5 chosen so that an output sample of column 5 sat on a rounding tie, it
changed that sample. Those subbands show the route a case for 102 would have
to take. The mutant bench (+test=case) passed six of them with and without
mutant 102, as the corrected model predicts. So 102 stays a survivor. This
is an analysis, not a proof, and sign-off's own proof does not finish on
this design.

The cases weak_users, orthogonal and small_parts were added for the
survivors that the ports can show (power_live, a reciprocal carry bit and
the narrowing carry). The case negative_c, in the singular run, catches the
pair_cf candidate test: a user that is a scaled copy of another drives p0
negative in the zero-forcing start, T_33 and c_3 land in the third quadrant,
and sigma^2 is chosen so that the imaginary part of c_3 converts to -32768
with an odd real part beside it.

The case saturated_t, also in the singular run, caught the inverted AND of
bits 0 to 22 in lane 0's round_re up to the RTL of ee3780b. That AND
carries into bit 23 of the third rounding candidate. Bits above 15 of a CF candidate are read only by the
sign and zero test of a saturated result, so the node shows only where the
real part of a saturated lane 0 result rounds from -1 to 0 at the third
candidate. The earlier model search of random subbands met no result of that
shape, so the case is built from the arithmetic. All users but user 4 share one rank-1 channel, so pivots
clamp and, at the largest power budget, the B of the first update saturates.
User 4 has antenna 0, where it is the negative of user 2 but for an imaginary
-1, and two small samples that make G_44 + G_42 exactly 2^14 (1 - j) in
squared sample steps. B_40 and B_20 saturate to the same (-32768, 32767), so
lane 0 sums T_40 to 2^14 (-1 + 65535 j) at the start of the second
iteration. The imaginary part ties at 2^15 in the second candidate, so the
third is kept, and the result saturates to (0, 32767). With the node
inverted the real part reads 32767, and the model shows 127 of the 257
output words changed.

Most channels built this way did not pass the bench at first. Of eleven
seeds and user pairs tried with two iterations and ten steps, ten gave a
precoder header that differs from the model (output exponents one or two
lower, or -32 with zero samples), and the case was built from the one seed
that passed. The cause was the exponent tracker for the rows of B, which
also counted the late forward-pass updates of row 7 (see Known weaknesses),
so q_7 of POWER was summed at the wrong scale and a bisection step within
the budget was rejected. With the tracker fixed, the construction matches
the model on the bench for seeds 0 to 5 with user 4 or 7 (8 of these 12
differed before) and for all 112 pairs of seeds 0 to 15 with users 0, 1
and 3 to 7 (89 differed before).

The changes of arithmetic (efe0621) changed the outputs of every case. Two
cases were rebuilt so that they reach their corner again: negative_c takes a
new sigma^2 mantissa (11,986,633), and saturated_final_t is now built from
seed 7 with two bisection steps, P = 2^82 and sigma^2 = 1.5 x 2^40, since the
seed 6 construction sent x_j = -32 in every column and hid lane 0's round_re
again. On the mutant bench the rebuilt case fails at x_0 with that mutant.

The mutant run on f84f650 caught 26 of 30 over all modules and 14 of 20 in
control logic. The draw changed with the RTL: lane 0's out_even (109 above)
is no longer drawn, so the control bar is met by the draw and not by a new
test. Its control survivors are shared_i's issue gate, config_count's reset
condition, wb_scalar's priority, lane 2's product_live_direct, lane 0's
side_write and the power_from_t compare, and over all modules less_equal,
the factor file's clock gate latch, lane_t_valid and bus_valid[1]. Lane 2's
product_live_direct is new in the control list and has not been traced.

The mutant run on add448e (the pipelined scalar path) draws lane 0's out_even
again. A run on de27024, whose RTL, bench and cases are those of add448e
(``signoff run signoff/prc.toml --only mutants -j 2``), drew the same 52
mutants and gave each the same verdict, 26 of 30 over all modules and 13 of 20
in control logic. Its control survivors are the seven of the table (95 in the
table is 94 there). Over all modules it left the factor file's clock gate
latch (7), lane_t_valid (15), bus_valid[1] (22) and a new survivor, write_c
stuck at 1 in c_exponent_next (25).

The sequencer keeps the exponent of each c_k in c_exponent. It sets the scale
of the p1 sweep, and in the final exponents it tells a user that is off (c_k
zero, exponent -128) from one that is on but reads a column power of zero or
below, which sets the clamp status. The draw holds the write enable high for
entry 4 alone. The write index and data come from the c conversion, which
runs in every cycle. The CF converter takes the scalar reads of every list
step, and the index is list_user three cycles late, so the mutant's entry 4
follows whatever pair is converted after any step that addresses user 4, long
after the last store of c. The power list of POWER runs from user 7 down to
0, last in the final bisection step, so at the final exponents the entry holds
the exponent of a pair that this list read for user 4, and not -128.

Two reads could show this. We ran an analysis copy of the bench that keeps
entry 4 beside the register as the mutant would hold it (it looks inside the
design, so it is not part of the bench) on the 18 cases of de27024. The scale
of p1 would differ in 62 of 657 p1 sweeps, higher by 1 to 82 binades or lower
by one, yet all 18 cases pass with mutant 25 on the add448e mutant bench
(``+test=case``). We did not trace further why those sweeps change no output.
The clamp test is the route a case can take. When user 4 is off at the end of
a subband, its column and c_4 are zero, so the design leaves the clamp status
clear while the mutant sets it. That changes bit 49 of the precoder header and
adds a slot_error pulse. Before this, column 4 went out at x = -32 only in
saturated_t, whose clamp status is already set by its clamped pivots. In the
other cases the columns sent at x = -32 are 6 (singular), 5, 2 and 3
(weak_users), 7 (lost_column) and 0, 1 and 6 (saturated_t_seed2).

The case off_user_4, appended to the singular run, has user 4 off in both of
its subbands. It is all zero in the first, and 60 dB below the others in the
second, where WMMSE switches it off in the second iteration. At the final
exponents the mutant's entry 4 reads -13 and -19. On the add448e mutant bench
(``+test=case +case=off_user_4 +signoff_mutant=25``) the case fails at both
headers (0x0302 for 0x0300 and 0x0306 for 0x0304 in the top 16 bits) and at
the slot's error count, each subband alone fails too, and with no mutant it
passes. With the draw applied by hand to a copy of the RTL, the singular run
fails the same way.

The mutant run on 569a813, which adds off_user_4 to the singular run
(``signoff run signoff/prc.toml --only mutants -j 3``), drew the same 52
mutants and caught 25 in the singular run, at both headers and at the slot's
error count. That gives 27 of 30 over all modules. The control bar stays one
short at 13 of 20, because 25 is drawn over all modules and not in control
logic, and the seven control survivors are unchanged.

The mutant run on 804a2b7 (RTL of 089ac6d, ``signoff run signoff/prc.toml
--only lock,design,bench,coverage,mutants``) drew 53 mutants, proved 2
equivalent and caught 27 of 30 over all modules and 14 of 20 in control
logic, which meets both bars. No test was added for that. The draw no longer
takes lane 0's out_even, and its nine survivors are those of the table
above under other numbers: 7, 18 and 27 over all modules (7, 15 and 22
above), and 95, 97, 102, 103, 107 and 108 in control (95, 96, 101, 102, 105
and 106 above). The run on becc793 drew the same mutants with the same
verdicts. The survivors were not traced again on this RTL.

Cycle schedule review
---------------------

The rewritten Cycle schedule section of the specification, with the
prc_scalar note under Units, was reviewed by a reviewer who had no part in it
and got only the requirements and that section. It found the seven faults
below, none of which takes the count past 16,000. Each case was rerun in the
schedule model before it was fixed. The fixes are in 3a3503d, where
``python3 -m model.schedule --check`` holds the section's tables to the model
and tests/test_schedule.py adds a test for each fixed rule. The model's total
stays at 14,844 cycles at 3 lanes, and the derived total moves from 14,753 to
14,786. The schedule is not in the RTL yet, so the RTL side of S1 and S4 is
open, and S5 is open against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The pivot assertion applied only when q_(j+1,j) was ready as r_j
       returned. With D_j sent at 0, 13, 31, 48 and so on to 116 (117 in
       the model), q_(j+1,j) becomes readable 4 or 5 cycles after r_j at
       every pivot but the first, so the assertion checked pivot 0 alone, and the interval
       between sends is 17 or 18 cycles against the 14 of the requirements.
     - high
     - The assertion checks every pivot: D_(j+1) is sent at most 7 cycles
       after the later of r_j and q_(j+1,j), which with prc_recip's 7 cycles
       bounds the path at 14. The section gives the intervals from the model
       (13, then 16 to 18, and 34 where pivot 1 waits for plane A) and reads
       the requirement as a bound on the path. Open: whether the
       requirement means the path or the interval, which is missed by 2 to 4
       cycles and set by two lane latencies.
     - test_pivot_path_meets_assertion (6 cycles at every pivot, 7 at
       pivots 3 and 4 of SOLVE(mu_hi)) and test_slow_pivot_path_is_found
       (pivot_update = 8). The RTL assertion is open.
   * - S2
     - The q_k were said to fill the idle cycles of back substitution rows 7
       to 5 (125 cycles, then POWER 37). q_7 needs all of row 7 and its
       exponent, so it cannot issue before cycle 11, and lane 0 stays idle
       from 3 to 7. The reviewer's simulation gave 164 cycles for back
       substitution and POWER against 162 derived.
     - medium
     - Rerun in the model, which also counts the SADD chain of p2, the
       stated priority gives 126 + 37 = 163 cycles a bisection step. The
       proposed fix, back substitution ahead of every q_k, gives 15,108
       cycles at 3 lanes against 14,844, because the q_k then reach the
       scalar unit 3 cycles apart while each SADD takes 5. The priority
       stays and is stated exactly. The back substitution is derived from
       lane 0's 99 terms, 15 q_k terms and 5 idle cycles (126, and 116 for
       SOLVE(mu_hi) with 10 idle cycles), and the proposed priority is a
       variant.
     - schedule check: back substitution 4,496 and POWER 1,184, derived and
       model, and the variant row at 15,108 and 12,854
   * - S3
     - The POWER tail assumed that every SADD but user 0's was done when
       q_0 arrived. With q_1 and q_0 back to back on lane 0, user 1's SADD
       ends 2 cycles after user 0's SMUL. p1's three lane-0 terms were left
       out of POWER's issue.
     - low
     - The section works the tail through cycle by cycle from the model.
       q_2, q_1 and p1 issue while lane 0 waits for row 0, and q_0 follows
       (12 lane-0 terms). User 0's SADD waits one cycle for those of users 2
       and 1, which the 37 cycles include.
     - schedule check: POWER and decision, 32 x 37 = 1,184 in both columns
   * - S4
     - A scalar RECIP accepted in the cycle before a pivot send reaches
       prc_recip's input together with D_(j+1). The pivot wins, but the
       RECIP's write cycle is booked and no stall was defined, so its
       result is lost or its write collides.
     - high
     - The sequencer knows every send one cycle ahead (the last update of
       D_(j+1) written, or D_0 stored), and no RECIP is accepted in that
       cycle. The model counts the rule and stops with an error if a send
       meets a RECIP. At the defaults no RECIP falls in such a cycle, so the
       count does not change.
     - test_recip_waits_for_pivot_send, which fails with the rule taken out
       of the model. The RTL side is open.
   * - S5
     - The requirements accept 3 to 5 lanes and expect cycles outside the
       pivot recurrence to scale inversely with the lane count. Outside the
       factorization row the model gives 10,224 cycles at 3 lanes and 8,270
       at both 4 and 5, against 7,668 and 6,134 by inverse scaling. A fifth
       lane gains 4 cycles.
     - high
     - None. The section states the conflict with these figures and what
       would remove it: a fourth SRAM port or a Gram whose rounds scale
       with the lanes (12,786 cycles at 5 lanes in the model, against 10,714
       by inverse scaling), or an accepted range of 3 and 4 lanes, which
       still leaves 602 cycles at 4 lanes. Nothing has been decided, and the
       requirement is unchanged. Open.
     - schedule check: lane count table at 3, 4 and 5 lanes
   * - S6
     - Lanes 1 and 2 were said to own 66 and 65 of the factorization's
       one-term dot products. Lane 1 owns 72, since 87 + 72 + 65 and the 28
       q make 252.
     - low
     - 72. No count changes.
     - test_factorization_terms_by_lane
   * - S7
     - T was derived as 192 + 24 + 8 + 2 = 226 with a row exponent of 2
       against the tabled 1, and the final T as 199, which the same rule
       makes 202. The output counted all 24 norm cycles of lane 0, although
       7 of them fall before T ends.
     - low
     - One rule for every phase: a phase ends when its last result can be
       read, N + 7 cycles after N cycles of issue. T is 192 cycles of groups
       and 27 of Q_k and Z_k for rows 0 to 6, 226 (199 for the final T), and
       row 7's exponent starts the users' phase. The output is the last 17
       norm cycles, 8 to the exponents, 1,536 cycles of groups and 8 to the
       post, 1,569. The totals do not change.
     - schedule check: T 1,103 and output 1,569 in both columns. The wording
       of the derivation is not checked.

Two weaknesses remain in the model. When it refuses a RECIP in the cycle
before a send, it leaves the scalar unit idle in that cycle instead of
passing the slot to another list, which can only lengthen its count. The
check compares the derived figures with the model's within 5% per phase and
1% in total, so a derivation that is wrong by less than that is not caught.
