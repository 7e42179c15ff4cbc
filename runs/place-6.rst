place-6: the RTL of 74723be through placement and the clock tree
===================================================================

place-6 runs the flow of 74723be on a clean clone through placement, and
the clock tree stage of signoff-1 (17c9c1d's scripts, 4 threads) on its
placement. The RTL shortens the sequencer, lane and stream-in paths that
place-5 showed, and the synthesized netlist improves from -181 ps to -49 ps
without wires. The placed figures hardly move.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - place-5 / signoff-1 (6c77476)
     - place-6 (74723be)
   * - Cells after synthesis
     - 134,059
     - 134,306
   * - Worst setup slack, synthesized netlist, no wires
     - -181 ps
     - -49 ps
   * - Worst setup slack, placement, no repair (scan_en held low)
     - -378 ps, TNS -574 ns, 4,910 endpoints
     - -393 ps, TNS -450 ns, 4,829 endpoints
   * - Worst setup slack after the tree's repair
     - -294 ps, TNS -534 ns
     - -253 ps, TNS -421 ns
   * - Worst hold slack after the tree's repair
     - +9.9 ps
     - +9.6 ps
   * - Hold buffers of the tree stage
     - 6,761
     - 6,838
   * - Insertion delay, SS / FF
     - 403.6 / 277.1 ps
     - 415.3 / 283.9 ps
   * - Skew, SS / FF
     - 56.9 / 40.8 ps
     - 65.6 / 48.8 ps
   * - Port registers from the mean, SS / FF
     - 18.0 / 14.6 ps
     - 27.6 / 15.2 ps

The placement checks of make ci (check_flow in both modes, check_floorplan,
check_bitslice) are clean on this placement, and ``signoff run --early``
passes (lock, placement, exceptions, constrained, sdc). Core 238.30 x 190.62
um, utilization 55.9%, bands 41.3%, 54.4% and 51.4%, 8 chains of 2,673 or
2,674 flops.

The worst placed path runs from u_sequencer.list_active through the scalar
register read to user_on (-393 ps): 30 cells, 11 of them placement buffers,
with net loads of 9 to 15 fF on x1 gates. In the synthesized netlist the
worst slack is -49 ps, so most of the loss on this path, which reads the
scalar unit's registers for the sequencer, is in wires and buffering. Where
the sequencer and the scalar unit sit relative to each other was not
measured. Keeping them and the reciprocal together, and registering the long
control nets at both ends, comes before shortening the logic further.
