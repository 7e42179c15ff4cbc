signoff-2: chains restitched after the tree, first routed database
==================================================================

signoff-2 runs the flow of 6991e6a from a clean clone: the RTL of 74723be
(with the declaration moves of d47c0d2), placement as in place-6, and a
clock tree stage that stitches the scan chains again by clock leaf before
its repairs (scan_restitch.tcl). It is the first run whose detailed
routing ended with a database, but the run was cut to two router
iterations and nothing after them fits in the session, so there is still
no GDS or whole sign-off run. The commands, from the clone with its
``build/`` linked to the run folder::

    make place NUM_CORES=4
    make cts NUM_CORES=4
    make grt NUM_CORES=12 PRC_GRT_REPAIR=0
    make route NUM_CORES=14 PRC_GRT_REPAIR=0 DETAILED_ROUTE_END_ITERATION=1 \
      SKIP_ANTENNA_REPAIR_POST_DRT=1

DETAILED_ROUTE_END_ITERATION=1 was meant to stop the router after its
first iteration; the router counts from 0 and ran two.

Scan chains by clock leaf
-------------------------

At placement the chains are stitched in serpentine bands, so consecutive
flops sit on different clock leaves at 15,315 of 21,386 hops, and each such
hop meets the tree's skew with no logic in between. After the tree, each
chain keeps its flops, ports and halves and visits them leaf by leaf
(leaves in serpentine order, flops of a leaf nearest first)::

    [INFO FLW-0962] Scan chains stitched by clock leaf: 15315 hops between leaves before, 2894 after; 0 scan buffers removed.
    [INFO RSZ-0032] Inserted 706 hold buffers.

The scan wire grows from 33 mm to 55 mm by placement distance (measured on
place-6's tree database with the same script).

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - signoff-1 (6c77476)
     - place-6 (74723be)
     - signoff-2 (74723be, flow 6991e6a)
   * - Hold buffers of the tree stage
     - 6,761
     - 6,838
     - 706
   * - Worst setup slack after the tree's repair
     - -294 ps, TNS -534 ns
     - -253 ps, TNS -421 ns
     - -184 ps, TNS -192 ns
   * - Worst hold slack after the tree's repair (both corners)
     - +9.9 ps
     - +9.6 ps
     - +9.8 ps
   * - Tree stage
     - 35 min
     - 37 min
     - 26 min
   * - Insertion delay, SS / FF
     - 403.6 / 277.1 ps
     - 415.3 / 283.9 ps
     - 414.4 / 289.0 ps
   * - Skew, SS / FF
     - 56.9 / 40.8 ps
     - 65.6 / 48.8 ps
     - 58.2 / 48.5 ps
   * - Port registers from the mean, SS / FF
     - 18.0 / 14.6 ps
     - 27.6 / 15.2 ps
     - 21.1 / 22.8 ps
   * - Global route
     - no overflow after about 12 extra iterations, 1.85 m
     - not run
     - no overflow after 14 extra iterations, 1.77 m, 14 min
   * - Detailed route, iteration 0
     - 159,220 violations, 53 min (12 threads)
     - not run
     - 142,902 violations, 45 min (14 threads)

With hold repair short, the setup rounds of the tree stage ran on within
their 20 minutes and took the worst slack from -295 ps to -184 ps. The
insertion delay (414.4 ps at SS, u_chan_sram2) still misses 350 ps.

Detailed routing
----------------

Iteration 0 left 142,902 violations, again mostly on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      241   3087      0   8600      0   5190      0   3369
    Short                0  11800   1187  10298    274   7628    351   2684
    eolKeepOut           0  24180      0  10670      0  15503      0   3349
    [INFO DRT-0267] cpu time = 09:09:39, elapsed time = 00:45:03, memory = 44339.44 (MB), peak = 47669.84 (MB)

The router's memory again reached 47.7 GB, the machine's whole memory, and
the run went on with up to 23 GB in swap; iteration 1 was about four times
slower than iteration 0 while it swapped.

Iteration 1 ended with 77,184 violations at 14:00, and the finish stage
(final report with extraction, GDS merge) took 7 minutes after it.

Whole sign-off run
------------------

The whole ``signoff run signoff/prc.toml -j 8 --record`` ran afterwards on
this run's GDS and database, from its clone (flow 6991e6a, RTL 74723be, with
the ``patience = 4`` of 8cfb747), in 50 minutes. The clone had no lock to
compare, so lock reads N/A there. The verdict::

    SIGNOFF FAIL prc (not signed off): 18 passed; failed: routing, drc, lvs,
    slack, clocks, electrical; open: mutants, rtl, goals

.. list-table::
   :header-rows: 1

   * - Group or check
     - Result
   * - bench, design, coverage, gatesim
     - pass; 98.0% lines, 96.5% branches; gate simulation 24 of 24
   * - equiv, crossings, structure, size, placement, grid, macros
     - pass
   * - power, ir
     - pass; 103.7 mW on the workload at TT; static drop 0.80% on VDD and
       0.83% on VSS (at most 2%), estimates since the SRAMs have only their
       stated power
   * - slack, func
     - setup -436.9 ps at SS (10,885 endpoints), -117.4 ps at TT; hold
       -15.0 ps at SS, -25.5 ps at TT, -36.8 ps at FF (94 endpoints)
   * - slack, shift
     - recovery -3,531 ps at rst_n to u_reset_sync (see below); hold as in
       func
   * - electrical
     - 2,838 pins over the 320 ps slew limit at SS, worst 1,579 ps; 2 pins
       over the capacitance limit (51.8 fF against 46.1 fF)
   * - clocks
     - 25 clock pins over 60 ps slew at TT, worst 264.1 ps at
       u_stream_out.header_copy[0][46]_reg; port spread 30.8 ps at SS
       (limit 44.5 ps)
   * - routing, drc, lvs
     - the router's 77,184 markers; deck markers on M3 to V3 in the
       center column; 1,709 shorts, VDD to VSS among them
   * - rtl (open)
     - 6,407 of 21,638 registers differ, as expected on the RTL of 74723be
       and its synthesis
   * - mutants (open), goals (open)
     - 24 of 30; 24,764 cycles per subband

Three findings went into the flow at once (0f598b3):

- The worst slew pins hang on long nets that the tree made or changed after
  the placement's repair. net54786, the scan_en branch of the lane clock
  gates, has 197 fF of wire after the tree cloned the gates across the
  west half; its far pins see 1.58 ns from a BUFx24. The tree stage now runs
  repair_design after restitching.
- In shift, rst_n took the tester's 4,000 ps input delay of every port and
  failed its 889 ps bound by 3.5 ns. It now keeps its functional budget of
  445 ps in both modes.
- The clock slew misses sit on gated branches whose buffer was left far
  from its sinks. clkbuf_3_1_0_u_stream_out.gated_clk stands at x 110.6 um
  and drives 14 header_copy registers at x 212 to 218 um. Not yet fixed.

The own checks of the routed database (``make own-checks``, run from HEAD
6e857a7 against this database) passed: every chain shifts (SCAN PASS, 8
chains of 2,673 or 2,674 flops), SLVT 17.2% of 158,044 cells, utilization
58.7% with bands at 44.2%, 57.7% and 53.3%, and every scripted register on
its slot.

Not run on this database: the ECO round and the views.
