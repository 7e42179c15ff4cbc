# Kimball-PRC

Kimball-PRC is the weighted-MMSE sum-rate precoder of one component carrier
in a 64-antenna FDD massive-MIMO baseband. For every subband it reads the
channel of 8 single-layer users on 64 antenna ports, starts from
zero-forcing, runs a configured number of WMMSE iterations (default 4, with
8 bisection steps of the power multiplier each) and streams out the 64 x 8
precoder. It is built as one flat hard macro, `prc`, in ASAP7 at 1.125 GHz
(889 ps), with eight SRAMs.

The design is not signed off. The RTL changed after its freeze (see below).
route-27 and route-28 run main's RTL (977fa85), and the other layout runs
below ran earlier RTL (named with each).
The figures below name their run and commit.

Detailed routing has not converged. route-28 routed tree-24 (977fa85)
globally with no overflow after 26 extra iterations (1.999 m), added 105
hold buffers and read -70.9 ps, TNS -47.5 ns on the global route's
parasitics. Its detailed routing left 82,981 violations after iteration 0
(49.2 minutes at 14 threads, 47.8 GB and up to 15 GB of swap) and
20,501 after iteration 1 (58.4 minutes), two in three over the columns of
the factor register file (runs/route-28.rst). From there `make route-step`
(route-28c) ran rows 2 to 17 of the router's schedule in 148.7 minutes:
20,098 after row 2, 1,157 after row 3, 127 after rows 13 to 16 and 468
after the full rip-up of row 17, where its time budget stopped it. Of the
127, 120 were Rect Only on the six nets of the trunk and the upper tree,
whose rule had a double width that the kit's width tables do not allow; the
rule now has the minimum width, and `make ndr-mend` has given the snapshot
that rule and removed those nets' wires for the next route-step to route
again. A route-step from the mended snapshot (route-28d) prepared without
an error and was stopped at 70% of its warm-up, before any row.

On parasitics extracted from the snapshot after row 17 (not clean), the
clock check fails at SS: insertion 347.6 ps against 350 and skew 85.1 ps
against 80 (250.1 and 68.4 ps at FF), against 320.1 and 41.8 ps on
placement estimates. Setup reads -182.2 ps, TNS -147.0 ns (OpenSTA at SS,
scan_en low), led by the sequencer's sweep_direct into the lanes' operand
registers, and hold -17.7 ps.

Main's RTL (a7f8803, the pipelined scalar unit) was placed for the first
time in route-23 (place-24 and tree-21 on adbcae2): -98.2 ps at placement
and -59.5 ps after the tree. Its global route overflowed beside the scalar
file's block and, at the platform's reserve of 0.25 a layer, over the
factor register file. route-24 (place-25 and tree-22) left the scalar
file's flops to global placement, lowered the file's blockage to 65% and
cut the file's gate copies by its geometry. Its tree is the first whose
global route converges at 0.25 on every layer (no overflow after 19 extra
iterations, 1.941 m), with insertion 321.9 ps and skew 38.8 ps at SS on
placement parasitics. Setup is worse: -137.7 ps at placement and -101.7 ps
after the tree, led by the scalar unit's reads across the die and the
lanes' narrowing. These settings are the flow's defaults since 1696f62.

route-25 placed main's RTL with the power margin (becc793, 146,892 cells)
at -89.1 ps, TNS -18.7 ns (OpenSTA at SS on placement parasitics), led by
the scalar read into held_b_times16. Its first try (9c62fae) read -195.5 ps
through the zero-forcing sweep's quotient table, which becc793 removed
(runs/route-25.rst).
Its tree (tree-23) reads -39.2 ps, TNS -8 ns after repair, with
insertion 316.7 ps and skew 42.4 ps at SS on placement estimates.
route-26 routed that tree globally at 0.25 on every layer: no overflow
after 26 extra iterations (1.929 m), 98 hold buffers, and -62.9 ps, TNS
-28.3 ns on the global route's parasitics. Its detailed routing left 80,593
violations after iteration 0, half of them on M2, and 21,314 after iteration 1, three in four over the factor register file
(runs/route-26.rst).

![route-21a markers](runs/route-22/route-21-markers-iter1.png)

route-21a after iteration 1 of detailed routing: SRAMs in blue, the scripted
bit-slice registers in red, clock cells in green, the router's markers in
orange.

route-22 took the retimed RTL of bf1a698 (main at 1ff20da) through the
clock flow that routes the clock nets above the leaves on M6 and M7:
-24.7 ps of setup after the tree, 319.3 ps of insertion at SS and 38.4 ps
of skew on placement parasitics, and a global route without overflow after
10 extra iterations that reads -40.2 ps, TNS -10.4 ns on its parasitics.
Its detailed routing left 97,332 violations after iteration 0 and was
stopped there. The die is fixed
at the outline of the RTL freeze, 242.622 x 194.940 um (e8a797e).

The specification derives a new schedule for 16,000 cycles (Cycle
schedule): 14,844 cycles by its schedule model at LANES = 3, about 15,390
with the packet overhead and about 15,910 once POWER's new bound is counted
at the current RTL's cost, reviewed and corrected (doc/design_review.rst,
Cycle schedule review). The RTL has the two changes of arithmetic that
the schedule needs (efe0621, bit-exact with the model) and a scalar path that
takes a command every cycle, so the eight users' chains interleave (add448e).
That brings the workload from 25,654 to 22,220 cycles a subband, and 145,865
cells after synthesis (a7f8803). The factorization and back substitution
still issue from sweep lists rather than single dot products from a
scoreboard.

Every precoder packet stays within P (1 + 2^-8) + 2^-54 on every legal
channel (doc/spec.rst, Power budget), and the bench and the model's tests
check every packet. A bisection step is feasible only when its power reading
plus a margin of 2^-10 R for the 16-bit Gram matrix stays within P, the
bisection starts from the B of the update before, and SOLVE(mu_hi) runs only
when no step is kept and is kept only on a feasible reading (089ac6d). The
zero-forcing start is scaled on its power reading alone, and the margin
bounds it only where it can be sent, as the fallback of a first iteration
that keeps no B (977fa85). A zero user or two identical users then cost no
sum rate (zero_user, identical_users and pivot_clamp in
tests/test_sum_rate.py). The workload takes 21,148 cycles a subband. The
margin is a worst case, and on nearly rank-deficient channels it leaves most
of the budget unused (the rank-4 subband of singular sends 0.104 P at 7.5
bit/s/Hz against 12.9 in double precision; doc/design_review.rst). The
model's acceptance run stays within 0.2% of double precision.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Subband throughput at defaults | 16,000 cycles | 21,148 at LANES = 3 with the start scaled on p0 alone (21,154 before, with SOLVE(mu_hi) only in updates that keep no step; 22,221 before that, with the scalar read paths shortened (22,220 before, with the pipelined scalar path; 25,654 before it, with the sequencer's held decisions; 25,650 before them, with the changes of arithmetic; 25,283 before those; 24,764 before POWER's bound; 22,050 at 4 and 22,188 at 5 before the timing rework); 18,174 at LANES = 4 and 18,700 at LANES = 5 on 977fa85 and on 089ac6d (command under Test; 19,057 and 19,603 on fe569bf) | bench workload, 977fa85; 089ac6d; fe569bf; add448e; bf1a698; f84f650; 89281a5; 74723be; 993c7c9 |
| Fixed-point sum rate against double precision | mean sum rate within 3% at each SNR point (0 to 30 dB), for i.i.d., clustered and exponentially correlated channels, each and together, with user gains spread over 0 to 30 dB | within 0.2% at 0, 10, 20 and 30 dB, 1,230 channels, with the power margin (within 0.01% before it); largest packet 0.99865 P | model acceptance, 977fa85 and 089ac6d; 9cc547e and df8eb47 before the margin |
| Reciprocal | 24 bits after one Newton step | within 0.645 ulp over every mantissa | tests/test_recip.py, 9cc547e |
| Pivot recurrence | 14 cycles | 13 cycles from D_j to D_(j+1) on the recurrence's path; the RTL assertion's condition holds only for pivot 0, so pivots 1 to 7 are unchecked (Cycle schedule review, S1); the interval between sends is 18 to 28 cycles at 4 lanes | bench, 993c7c9; review on 3a3503d |
| Cells | about 50,000 planned (sign-off's ceiling 150,000 logic cells in the synthesized netlist) | 146,669 after synthesis on 977fa85 (synth-30); 146,892 on becc793 (synth-29); 145,865 after synthesis with the pipelined scalar path (135,319 on 1ff20da before it; table by unit in doc/spec.rst, Units, measured on 4dbcc93) | make synth, 977fa85 (synth-30); becc793 (synth-29); make synth, a7f8803 (synth-27) |
| Setup at SS, 5% OCV, 25 ps uncertainty | 0 ps (sign-off slack) | -97.0 ps after the clock tree's repair (TNS -67 ns; -63.6 ps before hold repair); -731 ps on the parasitics of the unconverged route | signoff-3, 9e51926 |
| Setup at SS after the tree, folded register file | 0 ps (sign-off slack) | -63.2 ps, TNS -28.1 ns after the tree on the RTL of 977fa85 (OpenSTA at SS, scan_en low, placement estimates; the flow's last repair round -46.0 ps), worst the sequencer's sweep_outer into the file's buffer entries (route-27, tree-24); -62.9 ps, TNS -28.3 ns on the global route's parasitics of tree-23 (route-26; OpenSTA at SS, scan_en low); -39.2 ps, TNS -8 ns after the tree on the RTL of becc793 (placement estimates; OpenSTA read -75.1 ps on the reset input, +281.7 ps with the reset bound that keeps the clock latency, route-25); -24.7 ps, TNS -0.65 ns after the tree and -40.2 ps, TNS -10.4 ns on the global route's parasitics, worst the sequencer's column writes into the file's buffer entries (route-22, RTL of bf1a698); -137.7 ps after the tree and -127.2 ps at global routing on route-21 (RTL of 9258ae1) | route-27 (tree-24), 977fa85; route-26, route-25 (tree-23), becc793; route-22, 1ff20da; route-21, ea6c60e |
| Setup at SS at placement, ideal clocks | 0 ps (sign-off slack), with -45 ps as the placement-stage aim | -98.0 ps, TNS -24.1 ns (OpenSTA; flow -125.2 ps) on the RTL of 977fa85 (place-28; -101.5 ps with the file's blockage at 50%, place-29); -89.1 ps, TNS -18.7 ns (OpenSTA; flow -111.3 ps) on the RTL of becc793 (place-27); 0.0 ps, TNS 0, with setup repair after detailed placement (-189.5 ps before it); -18.4 ps with one repair pass (place-13, 0f8e679); -144.9 ps without repair on 7e5c4b1 (place-11); -19.1 ps with the current flow's margin and gate lead (place-15, 19e82a0) | route-27 (place-28, place-29), 977fa85; route-25 (place-27), becc793; place-14, 31a4133 |
| Clock insertion delay | 350 ps | 320.1 ps at SS, 222.8 ps at FF on the RTL of 977fa85 (tree-24, placement estimates); 316.7 ps at SS, 220.8 ps at FF on the RTL of becc793 (placement estimates, nothing extracted); 321.9 ps at SS in tree-22 (1696f62 settings, RTL of a7f8803); 319.3 ps at SS in tree-20 (1ff20da); 358.7 ps at SS on place-21 with the flow of ea6c60e (clock nets at M5) | route-27 (tree-24); route-25 (tree-23); route-24 (tree-22); route-22 (tree-20); route-21 |
| Clock skew | 80 ps | 41.8 ps at SS, 27.0 ps at FF on 977fa85 (tree-24, placement estimates); 42.4 ps at SS, 25.9 ps at FF on becc793 (placement estimates); 38.8 ps at SS in tree-22 | route-27 (tree-24), 977fa85; route-25 (tree-23), becc793; route-24 (tree-22) |
| Port registers around the mean arrival | 44 ps | 15.8 ps at SS, 10.8 ps at FF on 977fa85 (tree-24, placement estimates); 12.7 ps at SS, 8.0 ps at FF on becc793 (placement estimates); 11.4 ps at SS in tree-22 | route-27 (tree-24), 977fa85; route-25 (tree-23), becc793; route-24 (tree-22) |
| Die area | at most 47,300 um2 (outline of the RTL freeze) | 47,297 um2, 242.622 x 194.940 um, fixed in the flow; 52.1% starting utilization for the netlist of ee3780b | place-19, e8a797e |
| Utilization and band density | 52% at floorplan, each band at most 60% of its free area | 59.3% after routing; bands 40.6%, 60.4% (over), 36.5% | signoff-3, 9e51926 |
| SLVT share | 25% of cells | 15.9% of 147,729 cells after global routing (route-22); 21.3% of 155,694 cells after routing in signoff-3 (check_vt.tcl) | route-22, 1ff20da; signoff-3, 9e51926 |
| Static IR drop | 2% per rail | 0.85% on VDD, 0.83% on VSS at the workload's 106.8 mW (sign-off ir and power, estimates: SRAM power as stated) | signoff-3, 9e51926 |
| Final netlist against the RTL | sign-off rtl check | every output, clock, reset and macro input proved; 22,104 of 22,252 next states proved, the rest without a difference in 64 random runs | signoff-3, 9e51926 |
| Bench, coverage | every run passes, 90% lines and branches | 12 of 12 runs and 15 of 15 items on 977fa85, with zero_user and identical_users added to the singular run, the runs taking 55 s together; coverage 98.6% of lines and 98.7% of branches on 977fa85. Before: 12 of 12 runs, 15 of 15 items, the output power of every packet checked against P, with off_user_4 in the singular run (123 to 137 us simulated); the runs took 41 s together, over the 40 s that sign-off notes, and de27024 took 44 s on the same loaded machine; coverage 3 of 3 items, 98.8% of lines and 98.8% of branches | signoff --only bench and coverage, 977fa85; --only bench, 569a813 and de27024; --only coverage, add448e |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 14 of 20 in control (1 more proved equivalent on 977fa85, 2 on becc793); the draw no longer takes lane 0's out_even, and the nine survivors are those of doc/design_review.rst, Mutant survivors, under other numbers; no test was added for the control bar | signoff --only mutants, 977fa85; 804a2b7 (RTL of 089ac6d) and becc793 |
| Scan | 8 chains balanced within one flop | 2,670 or 2,671 flops a chain; every chain shifts on the routed netlist (SCAN PASS) | signoff-3, 9e51926 |
| Reset | no control output unknown after reset | XPROP PASS, 6,604 cycles on 977fa85 (6,808 on add448e) | make test-xprop, 977fa85; add448e |
| Routing | no overflow, no violations | global route without overflow (1.86 m) only with no reserve on the horizontal layers; 229,503 violations after iteration 0 of detailed routing | signoff-3, 9e51926 |
| Routing, folded register file | no overflow, no violations | on main's RTL, tree-23's global route at 0.25 a layer has no overflow after 26 extra iterations (1.929 m), and its detailed routing left 80,593 violations after iteration 0 and 21,314 after iteration 1 (stopped there); at the platform's reserve of 0.25 a layer, tree-22's global route has no overflow after 19 extra iterations (1.941 m), and its detailed routing left 79,674 violations after iteration 0 (stopped in iteration 1); at the project's lower reserves, route-22 left 97,332 after iteration 0, and route-21a 93,182 after iteration 0 and 40,229 after iteration 1 | route-26, becc793; route-24, 1696f62 settings; route-22, 1ff20da; route-21a, ea6c60e |
| Sign-off | SIGNOFF PASS | FAIL in routing, drc, lvs, slack, clocks and electrical; open mutants, rtl and goals | signoff-2 whole run, 6991e6a |

The run records are in runs/ (runs.csv and one .rst for each deciding run).

## Repository

| Folder | Contents |
|---|---|
| doc/ | the specification (spec.rst), the interface (interface.rst), the integration notes (integration.rst) and the design review (design_review.rst) |
| rtl/ | SystemVerilog, one module per file; `prc` is the top |
| model/ | bit-exact Python model, double-precision reference, acceptance command and case generator |
| tb/ | top-level testbench and the SRAM simulation models |
| tests/ | model and reciprocal tests, the unit bench of prc_recip and prc_scalar, and the generated cases |
| flow/ | constraints by mode, synthesis, floorplan, power grid, scan, bit-slice placement, clock tree and checks |
| signoff/ | sign-off configuration, the locked limits and the open items (pending) |
| runs/ | run table and run records |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
required: only its SIGNOFF PASS signs the block off), OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator 5, Icarus Verilog, Python 3.11 with NumPy, and pytest
(installed by `.ci/run`).

## Test

    make ci

runs the model and reciprocal tests, the unit bench of the reciprocal and
the scalar unit, the four-state reset run (`make test-xprop`),
`signoff run signoff/prc.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its own checks, and `signoff run --early`
on the placed database.

The bench sets no parameter, so the workload's cycles at another lane count
are measured on a copy of `prc.sv`. At LANES = 5 (and likewise at 4):

    mkdir -p build/lanes5
    sed 's/int LANES = 3$/int LANES = 5/' rtl/prc.sv > build/lanes5/prc.sv
    grep 'int LANES = 5$' build/lanes5/prc.sv &&
      verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module prc_tb \
        --Mdir build/lanes5/obj -o bench build/lanes5/prc.sv rtl/prc_*.sv tb/models/*.sv tb/prc_tb.sv \
        > build/lanes5/verilator.log 2>&1 &&
      build/lanes5/obj/bench +test=workload +period_ns=0.889 | grep -e FIGURE -e BENCH

The flow's stages are make targets: `synth`, `floorplan`, `place`, `cts`,
`grt`, `route`, `finish` (GDS), `eco` and `views`; `make signoff` builds
the block to GDS and its views and then runs the whole sign-off and the own
checks of the routed database (`make own-checks DB=...`: scan flush through
every chain, SLVT share, bands, bit-slice slots, clock tree and static drop).
The clock tree check (`make check-clock DB=...`) reads the SPEF beside the
database and fails on any figure over its limit (insertion delay at SS,
skew and the port registers' spread at SS and FF), and on a routed database
without a SPEF. `make clock-report` runs it on the tree's database with placement
estimates. See `make help`. `build/` holds every
result; link it to a cache folder if you like.

Detailed routing of the full block holds about 48 GB in its first
iteration at any thread count (the router keeps a quarter of the die's
workers resident), more than a 47 GB machine holds without swap, so it
cannot share the machine with another large run. An iteration takes 50 to
80 minutes, and the router writes the database after each one under the
results folder's route_snapshots (drt_iterN.odb). Two targets carry on from
there:

- `make route-step` loads the last snapshot, prepares the router once
  (pin access, guides, track assignment), finds the snapshot's markers in
  an incremental pass and then runs the router's default schedule row by
  row from the row after the snapshot's iteration, until no violation is
  left, the schedule ends or its time budget (PRC_STEP_MINUTES) would be
  passed. It ends with a snapshot of its own (step_iterN.odb), which the
  next run starts from, and writes the routed database only when no
  violation is left. No row starts when the run's minutes plus twice the
  longest of the last three rows would pass the budget; the first row
  always runs. On the flow's small gcd design with routing cut to M2 to M4
  it went from the snapshot after iteration 1 to no violations in rows 2
  to 5. On this block it ran rows 2 to 17 from route-28's snapshot after
  iteration 1 (route-28c, 468 violations left), under the earlier rule that
  predicted a row by the longest so far.
- `make ndr-mend PRC_MEND_SNAPSHOT=route_snapshots/step_iterN.odb` writes
  route_snapshots/mended/step_iterN.odb with the clock trunk rule at the
  layers' minimum widths and the wires of its nets removed, for
  `make route-step PRC_STEP_SNAPSHOT=<that file>`. It is for databases whose
  tree was built before the rule lost its double width.
- `make route-resume` runs a plain detailed_route on the last snapshot. The
  router then restarts its schedule, and its first three iterations leave
  routed nets alone, so it repeats work; on route-26's snapshot after
  iteration 1 it passed pin access without DRT-1231 and held 44.8 GB at 20%
  of its restarted iteration 0, where it was stopped (runs/route-26.rst).
  If a pin loses its access points (DRT-1231) it destroys the wires of that
  pin's net and routes again, up to PRC_RESUME_ATTEMPTS times (6); that
  retry has been run only on a DRT-1231 message raised by hand.

## RTL freeze

The RTL was frozen at commit 9fa00c1 (rtl/ and flow/cells/). Any later
change to the RTL names its reason in the commit: a report, a review finding
or a failing test. Ten changes have been made since. In 4e7fce3 the
sequencer's exponent tracker for the rows of B counts only
back-substitution results, for the failing test saturated_t_seed2 (a
saturated T case that differed from the model). The routed runs signoff-2,
signoff-3 and the trees of tree-8 ran the RTL before it. In 7e5c4b1 the
lanes, the register file and the sequencer were restructured for setup,
for the placement report of place-10 (-216.4 ps against -45 ps), with the
cycle behaviour unchanged (bench 12 of 12, subband_cycles 24,764); see
runs/place-11.rst. In 6b99bb2 the channel parser's next state and drop flag
are written out per case, for the worst group of place-11 (chan_data into
u_stream_in, -144.9 ps); see runs/place-12.rst. In ee3780b the register
file's U entries take their clock gate enable from the sequencer's capture
window and the capture as a data enable, for the worst group of tree-15 (the
gate enables, -68.0 ps); see runs/tree-17.rst. In 5725be4 and 89281a5 the
sequencer's POWER follows the specification's rule (the bound R, the
reading from T, 0 < p <= P, the lost-column status), for the failing bench
cases pivot_clamp, singular, saturated_t, saturated_t_seed2 and lost_column
whose expected packets changed with the model. In 4cdd037 and 4dbcc93 the
stream inputs are registered at their pins before any decode, for the worst
path of tree-17 (chan_data[54] through the parser's header checks to
slot_error, -30.1 ps); chan_ready falls one cycle later and every slot event
shows in the second cycle after it (doc/interface.rst). place-19, place-20,
place-21 and route-21 ran the RTL with them. In efe0621 the trailing update
of the factorization and the order of POWER's p2 follow the changes of
arithmetic that the derived schedule needs (doc/spec.rst, Changes of
arithmetic), with the model and the cases changed alike, for the
throughput goal (25,283 cycles against 16,000); the bench reads 25,650
cycles after it. In bf1a698 and the commits before it on the same branch,
the sequencer holds its scalar reads a cycle before its decisions, rounds
constants with the candidates built in full, and the lanes split the
narrowing shift across two stages, for the worst groups of route-21 after
the tree (shared_1 to broadcast_constant -137.7 ps, command_b to state
-102.4 ps, sum_im5 to result_data -100.9 ps); the bench reads 25,654
cycles. place-22 ran the RTL of efe0621, and route-22 that of bf1a698. In
add448e and the commits before it on the same branch, prc_scalar accepts a
command every cycle with pending bits and a write reservation, and the
sequencer runs each step of the users' chains for all users in turn, for
the throughput goal (25,654 cycles against 16,000); the bench reads 22,220
cycles after it, and synthesis 145,865 cells; route-23 and route-24 placed
it. In fe569bf the scalar file's reads take predecoded selects, the
sequencer's decisions after a read take the held read, and the list's next
values are formed ahead of the step decision, for the scalar read groups of
route-23 and route-24 (command_a to gain_floor -80.3 ps at placement); the
bench reads 22,221 cycles. In 089ac6d the bisection judges each step
against P less a margin for the 16-bit Gram matrix, starts from the B of
the update before and solves at mu_hi only when no step is kept, the
output exponents take the same margin, and the pivot of a user that is off
is never clamped, for packets above the power budget (cases los_common and
los_close) and a false clamp status (weak_off_user); the bench reads 21,154
cycles. In 977fa85 the zero-forcing start is scaled on p0 alone and the
margin bounds it only as the first iteration's fallback, for the sum rate
lost on a zero user or two identical users (cases zero_user and
identical_users); the bench reads 21,148 cycles, and route-27 takes it
through the tree. No ECO or metal-change patch exists, and the scripted ECO round
(`make eco`) has not run on any commit.

## Status

Done: the specification, the model and its acceptance, the full RTL of
every unit, the testbench (twelve runs, bit-exact against the model's
cases), constraints for both modes, and the flow from synthesis to GDS and
views (LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode). The own
checks run on the routed database (scan flush, four-state reset, clock tree
at both corners, SLVT share, bands, bit-slice slots, static drop), and each
was seen to fail on a broken input (runs/checks-negative.rst). Insertion
delay and skew are held by sign-off's goals (clock_latency_ns and
clock_skew_ns) and by the own clock check on the routed block's extracted
parasitics, since sign-off's clocks check covers only clock slew and the
port registers' spread. That clock check has run on extracted parasitics
only once, on route-28c's snapshot after row 17, which is fully wired but
not clean (468 markers), and it failed there at SS on skew (85.1 ps).

Open items are listed with their figures in `signoff/pending`, and the
design's known weaknesses in doc/design_review.rst. The main ones are
detailed routing (route-28c: 468 violations after row 17 of the schedule),
the subband throughput (21,148 cycles against 16,000, with a derived
schedule of about 15,390 only partly in RTL), setup at SS on routed
parasitics (-182.2 ps on parasitics extracted from route-28c's unclean
snapshot of 977fa85), and the clock skew and insertion delay on those
parasitics (85.1 ps against 80 and 347.6 ps against 350 at SS). The RTL of
977fa85 has been placed, given its tree (route-27), routed globally
(route-28) and detailed-routed to row 17 of the schedule (route-28c). The ECO stage
(`make eco`) exists but has not been run, since it is meant for the last
fixes on a converged route. The integration notes are in
doc/integration.rst, and `make views` writes the hand-off views; they have
been exercised on clock-tree databases only, since no route has converged.

There is one level and no hierarchy, so flat timing across levels does not
apply.
