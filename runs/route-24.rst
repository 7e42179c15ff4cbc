route-24: the first tree that routes globally at the platform's reserves
=========================================================================

route-23 found two sources of global-routing overflow in main's placement
(RTL of a7f8803, the pipelined scalar unit): the scalar register file's
block in the north-west, and the factor register file, whose demand shows
only at the platform's reserve of 0.25 a layer. It tried a fix for each on
its own (v29 and v28). This run, v30, takes both together in a clean clone
of main at de27024, with synth-27's netlist copied in:

- the scalar file's flops left to global placement (PRC_SCALAR_BLOCK=0),
- the factor register file's blockage at 65% (PRC_RF_PLACE_DENSITY=65),
- the file's gate copies cut by its own geometry (PRC_CLOCK_FILE_GATE_SPAN=75),
- global routing at 0.25 on every layer (new PRC_GRT_RESERVE=0.25).

Commands (in the clone; V names the four settings)::

    make place BUILD_DIR=build/v30 NUM_CORES=8 $V
    make grt-place BUILD_DIR=build/v30 NUM_CORES=4 $V PRC_GRT_RESERVE=0.25
    make cts BUILD_DIR=build/v30 NUM_CORES=8 $V
    make clock-report BUILD_DIR=build/v30 $V
    make grt BUILD_DIR=build/v30 NUM_CORES=8 $V PRC_GRT_RESERVE=0.25 PRC_GRT_REPAIR=0 \
      GLOBAL_ROUTE_ARGS="-congestion_iterations 30 -congestion_report_iter_step 10 -verbose -critical_nets_percentage 10 -allow_congestion"
    make checks check-negative signoff-early BUILD_DIR=build/v30 NUM_CORES=3

The placement is place-25 and the tree tree-22. The four settings are now
the flow's defaults (1696f62), and CI's later steps were run on place-25
with them.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Global route at 0.25 on every layer, gcells over
     - after 5 extra iterations
     - after 10
     - end
   * - place-25 (make grt-place)
     - 69, all in the file
     - 0
     - 0, 1.769 m
   * - tree-22, no repair
     - not reported
     - 13 (11 in the file)
     - 0 after 19, 1.941 m
   * - tree-21 (grt-probe, runs/route-23.rst)
     - not reported
     - 4,121 (858 in the file, 3,027 west of it)
     - stopped

This is the first tree of the full block whose global route converges at
the platform's reserves. Usage of the final route by layer, from M2 to M7:
50.1, 55.4, 43.3, 39.1, 40.4 and 32.3%. The extra iterations took 2 to 4
minutes each at 8 threads, and the stage about an hour.

PRC_GRT_RESERVE sets one reserve on M2 to M7 in place of grt.tcl's own
(0.20, 0.25, 0.15, 0.20, 0.10, 0.10). Its error FLW-0944 was seen to fail
once: grt.tcl sourced on v29's placement stopped with it for 'abc' and for
1.5, and took 0.25 (FLW-0945).

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-25 / tree-22 (v30)
     - place-24 / tree-21 (route-23)
   * - Setup after placement repair, ideal clock (flow's figure)
     - -151.6 ps, TNS -235 ns
     - -98.2 ps, TNS -120 ns
   * - Same, OpenSTA at SS, scan_en low
     - -137.7 ps, TNS -75.1 ns, 2,095 endpoints
     - -80.3 ps, TNS -29.8 ns, 906 endpoints
   * - Gate copies
     - 1,292
     - 2,195
   * - Setup after the tree's repair (last round, kept)
     - -101.7 ps, TNS -70 ns (-87.6 ps two rounds before)
     - -59.5 ps, TNS -28 ns
   * - Hold buffers at the tree
     - 1,173
     - 1,372
   * - Insertion / skew / ports at SS (placement parasitics)
     - 321.9 / 38.8 / 11.4 ps
     - 320.4 / 40.7 / 14.4 ps
   * - Same at FF
     - 221.3 / 24.7 / 7.9 ps
     - not recorded

The routing gain costs setup. Without the block, the scalar unit's reads
cross the die: the worst path, u_sequencer.command_b[0] to
u_scalar.operand_b[32] (-137.7 ps at placement), starts at (85, 159) um,
goes through read logic at (28 to 62, 110 to 155) and ends at (152, 24).
The lanes' narrowing stage also lost: fine5 of lane 1 sits at the west
edge (15, 59) while its scripted result_data register is at (84, 127),
and lane 2's accumulator_re[1] at (202, 29) feeds lane 1's
accumulator_re[39] at (89, 163) through a carry chain that climbs the
column. The path groups at placement (OpenSTA, worst, endpoints):

.. code-block:: text

   -137.7     3  u_sequencer.command_b[*] -> u_scalar.operand_b[*]
   -134.2    38  lane_gen[*].u_lane.accumulator_re[*] -> lane_gen[*].u_lane.accumulator_re[*]
   -133.7    35  u_sequencer.command_a[*] -> u_scalar.write_value[*]
   -131.5     7  u_sequencer.command_a[*] -> u_sequencer.command_a[*]
   -123.7    35  u_sequencer.command_a[*] -> u_sequencer.gain_floor[*]
   -119.5   118  lane_gen[*].u_lane.fine5[*] -> lane_gen[*].u_lane.result_data[*]

The scalar reads are too deep for their spread whichever way the file is
placed (+69.5 ps at zero wire load, synth-27), so they are shortened in the
RTL, not by the floorplan.

.. image:: route-24/tree-22.png

tree-22 (flow/scripts/layout_image.py on 4_cts.odb): SRAMs in blue, the
scripted registers in red, clock cells in green (the file's gate copies
are the blocks over it), the rest in grey. place-25's picture is
route-24/place-25.png.

CI's later steps on place-25
----------------------------

With the new defaults: check-flow clean in both modes, check-floorplan and
check-bitslice clean, the 14 negative cases of tests/negative/placed.py
passed, and sign-off's early run passed its 5 checks.

Detailed routing
----------------

tree-22's global route went to the detailed router as it was (no repair
at global routing), at 12 threads with nothing large beside it::

    make -f $FLOW_HOME/Makefile ... NUM_CORES=12 do-5_2_route   (in the clone)

.. list-table::
   :header-rows: 1

   * - Violations after iteration 0
     - route-24 (tree-22, 0.25 a layer)
     - route-22 (tree-20, project reserves)
     - route-21 (project reserves)
   * - count
     - 79,674
     - 97,332
     - 93,213
   * - time and peak memory
     - 48.7 min at 12 threads, 47.7 GB
     - 44.8 min at 14 threads, 47.8 GB
     - about 60 min at 8 threads, 47.5 GB

The router writes its marker report from iteration 1 on, so iteration 0's
markers were not mapped by layer or place. The global route at the
platform's reserves took 18% off iteration 0 against route-22. The run was
stopped in iteration 1 to free the machine, when the router's progress
line read 61,115 violations at 30% of the iteration. The router reported a
47.7 GB peak, and up to 14 GB of swap was in use beside it.
