signoff-3: the frozen RTL to GDS
================================

signoff-3 runs the RTL of 9fa00c1 (registered step table and scalar read
addresses, arrays mapped before optimization) with the scalar register file
block of ad19709 from a clean clone. The tree stage was run three times as
the whole sign-off run of signoff-2 and the clock report pointed at faults;
the record gives the last, with flow 9e51926. The commands, from the clone
with its ``build/`` linked to the run folder::

    make synth place cts NUM_CORES=4
    make grt NUM_CORES=12 PRC_GRT_REPAIR=0
    make route finish NUM_CORES=14 PRC_GRT_REPAIR=0 DETAILED_ROUTE_END_ITERATION=0 \
      SKIP_ANTENNA_REPAIR_POST_DRT=1

Clock tree
----------

Three changes went into the tree stage during this run, each from a report:

- repair_design after restitching (0f598b3). On signoff-2's routed
  parasitics 2,838 pins missed the 320 ps slew limit, the worst on the
  scan_en branch of the lane gates, which the tree had cloned across the
  west half. Here it found 73 slew and 4 capacitance violations and added
  178 buffers.
- Clock gate copies at most 60 um across (9e51926). A copy of the output
  stream's gate clocked 112 registers over 130 um and left a leaf buffer
  100 um from 14 of them, at 264 ps of clock slew at TT. The gates now make
  765 copies instead of 54.
- Delay buffers for SRAMs that stay early (9e51926). The first tree of this
  run had u_out_sram1 at 282 ps against a register mean of 387 ps, for a
  skew of 130.8 ps::

      [INFO FLW-0954] Clock pin of u_out_sram1.u_macro delayed by 4 buffers to 384.8 ps against a mean of 383.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (74723be)
     - first tree (0f598b3)
     - signoff-3 (9e51926)
   * - Setup at SS after the tree's repair
     - -184 ps, TNS -192 ns
     - -93.1 ps, TNS -23 ns
     - -97.0 ps, TNS -67 ns
   * - Best setup round before hold repair
     - not recorded
     - -50.4 ps
     - -63.6 ps
   * - Hold buffers, hold slack
     - 706, +9.8 ps
     - 1,087, +9.8 ps
     - 1,366, +9.6 ps
   * - Insertion delay SS / FF
     - 414.4 / 289.0 ps
     - 412.9 / 290.7 ps
     - 412.2 / 280.6 ps
   * - Skew SS / FF
     - 58.2 / 48.5 ps
     - 130.8 / 96.4 ps
     - 59.1 / 43.1 ps
   * - Port registers from the mean SS / FF
     - 21.1 / 22.8 ps
     - 20.5 / 17.7 ps
     - 16.7 / 20.0 ps
   * - Tree stage
     - 26 min
     - 28 min
     - 34 min

Hold repair at both corners with its 10 ps margin costs 30 to 40 ps of
setup in each run. The setup misses left after the tree are on the lanes'
product and result registers (lane_gen[0].u_lane.result_data[24]_reg/D in
the last rounds).

Global routing
--------------

No overflow after 22 extra congestion iterations (14 in signoff-2), 1.86 m
of wire against 1.77 m, in 31 minutes against 14::

    Total          8175689       2723237           33.31%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1859634 um

Detailed routing
----------------

Iteration 0 (14 threads) took 94 minutes and ended with 229,503
violations, against 142,902 in signoff-2::

    [INFO DRT-0199]   Number of violations = 229503.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      242      0   5335      0  17094      0   8085      0   5240
    Short                0      3  18459   2078  17677    550  12189    640   5368
    eolKeepOut           0      0  31404      0  19566      0  25892      0   8503
    [INFO DRT-0267] cpu time = 20:56:41, elapsed time = 01:33:39, memory = 45954.16 (MB), peak = 47739.99 (MB)

The markers of the router's report, by 40 um square (x to the right, y up;
the report lists at most 10,000 of each kind, 63,490 in all)::

     160     9   767  2452  4860  1165    38
     120   377  1242  5045  8460  2218   381
      80   677  1317  3384  4968  1386   531
      40   162   617  4177  7589  1803   205
       0    42   229  2065  6616   692    16

They lie, as in signoff-2, in the middle of the center band (x 80 to
160 um), over its whole height. The run has more of them: 765 gate copies
instead of 54, each with its own clock, enable and scan_en wiring, and 5%
more wire. 5,276 of the listed markers involve VDD or VSS. Cell area in
10 um squares there is 50 to 77% (signoff-2's tree database) and signal
pins 1,100 to 1,900 per 100 um2 (this run's global route database), no
denser than the rest of the band, and only 1,713 nets cross the
band between x 125 and 160 um (367 of them from the register file's
vectors), so the crossing demand alone does not explain it. The picture
below shows where they are: the register file's bit-slice block (red, x
about 100 to 175 um), with its fixed flops in 19 columns and the clock
cells of its gates (green) in horizontal bands across them. Why that block
cannot be routed is not yet measured; global routing with the platform's reserve on every layer
is the next measurement, since it shows the overflow that the detailed
router meets.

.. image:: signoff-3/final.png

Finish, views and sign-off
--------------------------

The finish stage (extraction, final report, GDS) took 10 minutes, and
``make view-files`` wrote the LEF, Liberty at SS and at FF (one corner a
session), netlist, SPEF and both SDCs in 13 minutes. The sign-off run was
``signoff run signoff/prc.toml -j 10 --only`` every group but the function
checks (bench, coverage, mutants, goals, which CI runs on the same RTL) and
the routing check (the router's own report above stands for it), to fit
the session; it is therefore no sign-off. Its lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    6 of 6 items passed, 74 s
    PASS  placement    4 of 4 items passed, 74 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  crossings    3 of 3 items passed, 218 s
    FAIL  lvs          6 of 7 items passed, 878 s
    PASS  power        3 of 3 items passed, 946 s
    PASS  macros       11 of 11 items passed, 1054 s
    PASS  gatesim      24 of 24 items passed, 1117 s
    PASS  parasitics   3 of 3 items passed, 1149 s
    FAIL  electrical   1 of 13 items passed, 1149 s
            fail slew/func/SS: 5393 pins over; worst _152075_/A 1.171 ns (at most 0.32), _153751_/A 1.1 ns (at most 0.32)
            fail capacitance/func/SS: 60 pins over; worst u_factor_rf.vector[6].c_entry[22]_reg/QN 65.21 fF (at most 46.08), _152119_/Y 61.69 fF (at most 46.08)
    FAIL  slack        33 of 42 items passed, 1157 s
            fail setup/func/SS: -0.73089 ns (at least 0), u_sequencer.prep_state[1]_reg/QN to u_sequencer.sweep_pass[0]_reg/D; 11693 of 44273 endpoints miss, by 3271 ns in all
            fail setup/func/TT: -0.42819 ns (at least 0), u_sequencer.prep_state[1]_reg/QN to u_sequencer.sweep_pass[3]_reg/D; 7693 of 44273 endpoints miss, by 839 ns in all
            fail setup/func/FF: -0.25619 ns (at least 0), u_sequencer.lane_2[47]_reg/QN to lane_gen[1].u_lane.b0[28]_reg/D; 1138 of 44273 endpoints miss, by 74.55 ns in all
            fail hold/func/FF: -0.048428 ns (at least 0), u_factor_rf.vector[6].d_entry[30]_reg/QN to u_sequencer.update_d_1[30]_reg/D; 144 of 44273 endpoints miss, by 2.2 ns in all
    PASS  corners      11 of 11 items passed, 1157 s
    PASS  ir           2 of 2 items passed, 1253 s
    FAIL  drc          3 of 23 items passed, 1379 s
            fail rule/M4.S.2: 2820 of 'Min. horizontal spacing between M4 : 40nm' at (115.48, 155.53) in prc, (115.44, 155.53) in prc, (114.89, 155.39) in prc and 2817 more; stock blocks have none
    PASS  exceptions   3 of 3 items passed, 1594 s
    PASS  constrained  19 of 19 items passed, 1594 s
    PASS  clocks       10 of 10 items passed, 1595 s
    PASS  sdc          22 of 22 items passed, 1595 s

The lvs and rtl lines that came after::

    FAIL  lvs          6 of 7 items passed, 878 s
            fail shorts: 3368 shorts: VDD to VSS to _000009_ to _000061_, ...
    FAIL  rtl          7 of 8 items passed, 1971 s
            fail pending/*: nothing fails under the pending row prc:rtl: remove the row
    SIGNOFF FAIL prc (not signed off): 18 passed; failed: rtl, drc, lvs, slack, electrical; not run: bench, coverage, mutants, frozen, routing, antenna, rebuilt, levels, goals, faults, record

The rtl check now passes on the final netlist: 69 of 69 outputs, 22,104 of
22,252 registers' next states proved, the rest held by 64 random runs of
20,000 cycles without a difference, and 598 of 598 macro inputs. Its only
failure is the stale pending row, which has been removed. Power is
106.8 mW on the workload at TT, and the static drop 0.85% on VDD and 0.83%
on VSS (limit 2%, estimates since the SRAMs have only their stated power).

Against signoff-2, the clock checks now pass (the clock slew of the gate
copies is gone) and shift has no recovery miss. Setup on the routed
parasitics is worse (-731 ps against -437 ps at SS) and the slew misses
grew from 2,838 to 5,393 pins: the tree stage's estimate was -97 ps, so
most of the loss is in wires that the unconverged route stretched. The
worst setup path runs from the sequencer's prep_state to its sweep_pass
registers. Hold misses by 15 to 48 ps on 7 to 144 endpoints, mostly scan
hops out of the register file, which the ECO round would take.

The own checks of the routed database (``make own-checks``, flow
9e51926): every chain shifts (SCAN PASS, 6,622 shift cycles, 8 chains of
2,670 or 2,671 flops), SLVT 21.3% of 155,694 cells (limit 25%), every
scripted register on its slot, and utilization 59.3% with bands at 40.6%,
60.4% and 36.5%. The center band now fails its 60% bar::

    FAIL: band center at 60.4%, above 60%

The gate copies, the hold buffers and the SLVT swaps of the tree stage
added the area. The clock report of the tree database is given above.
make check-negative passed on this run's placed database as well
(NEGATIVE PASS 13 cases, 666 s).

Not run or not finished: the function checks and the routing check of the
sign-off run (see above), the ECO round, and detailed routing beyond
iteration 0.
