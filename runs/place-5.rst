place-5: the reworked RTL with a wider register file column
=============================================================

place-4 is the flow of 12d11af (pin-channel soft blockages) on the RTL of
993c7c9, run on a clean clone. Global routing of the same floorplan
(tried on the place-3 database, which has the same register file column) did
not converge: over 10,000 gcells overflowed at the platform's layer reserve,
97 to 99% of it on the horizontal layers, in one strip over the register
file column (66 to 81% cell density per 20 um window, of which 42 to 53
points were fixed scripted flops).

place-5 makes two changes. The RTL of 6c77476 shortens the worst placed
paths (register file read selects from flops, carry-save Booth rows, a
dedicated pivot read, column exponents in one cycle). The register file's
bit-slice slots grow from two to three flop widths (21bdcda), which widens
its column from 51.3 to 77.0 um and moves the iter SRAMs out with it. The run
was made on a clean clone of 6c77476 with the plan and bit-slice scripts of
21bdcda.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3 (993c7c9)
     - place-4 (12d11af)
     - place-5 (6c77476, 21bdcda)
   * - Cells after synthesis (ORFS)
     - 130,168
     - 130,168
     - 134,059
   * - Worst setup slack, timing-driven global placement
     - -522 ps
     - -529 ps
     - -445 ps
   * - Worst setup slack, OpenSTA at SS, placement parasitics, no repair
     - -574 ps
     - not measured
     - -378 ps
   * - Total negative slack, same
     - -7,419 ns
     - not measured
     - -3,148 ns
   * - Failing endpoints, same
     - 29,024
     - not measured
     - 22,894
   * - Routing overflow estimate of global placement
     - 4.04%
     - 3.37%
     - 4.05%
   * - Global routing, M2 to M7, reserves 0.10 0.10 0 0.05 0 0.05
     - overflow left after 25 iterations (68 min, stopped); with no
       reserve on M2 as well, clear after 27 iterations (25 min)
     - same column as place-3, not routed
     - no overflow, 5.8 min

The placement estimate of overflow does not see the problem: it reads about
the same for all three runs, while only place-5 routes. From the global
route of place-5::

    Layer         Resource        Demand        Usage (%)
    M2             1221348        426416           34.91%
    M3             1721399        768268           44.63%
    M4             1511148        515161           34.09%
    M6             1133500        251225           22.16%
    Total          7998791       2412295           30.16%
    [INFO GRT-0018] Total wirelength: 1644248 um

The worst placed path of place-5 runs inside the sequencer, from list_user
through the scalar read to user_on (-378 ps, about 30 levels); the next ones
are the command list's step register (-344 ps) and sweep_kind to the lane
operands (-308 ps). These drove the RTL changes of 74723be. The SS figures
come from ``paths.tcl`` style OpenSTA sessions (SS LVT and SLVT Liberty,
placement parasitics, the flow SDC with scan_en free). The trial-tree and
later stages of this placement are recorded in the signoff-1 record.

.. image:: place-5/placed-small.png
