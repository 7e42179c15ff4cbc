tree-10: the frozen RTL with its fix, placed, with a tree and global routing
==========================================================================

tree-10 takes the RTL of 4e7fce3 (the freeze with its one fix) through
the flow of dff5e3a from a clean clone: ``make place`` with 4 threads
(place-10), ``make cts`` with 8 threads and ``make grt PRC_GRT_REPAIR=1``
with 8 threads. It is the first run of that RTL on the folded register
file with the gate copies spread and locked, and it measures whether the
block is ready for detailed routing.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - tree-8b (RTL 9fa00c1)
     - tree-10 (RTL 4e7fce3)
   * - Cells after synthesis
     - 131,919
     - 132,193
   * - Setup at placement, ideal clocks (WNS, TNS)
     - -189.3 ps, -345 ns (place-8)
     - -216.4 ps, -294 ns (place-10)
   * - Clock gate copies
     - 771
     - 773
   * - Setup rounds after the tree, worst slack
     - -217.5, -157.5, -129.9, -106.9 ps
     - -204.3, -160.5, -136.4, -118.7, -111.2 ps
   * - Setup after hold repair (WNS, TNS)
     - -109.5 ps
     - -112.1 ps, -172.5 ns
   * - Hold after repair
     - +9.7 ps
     - -6.0 ps (RSZ-0064: not every hold check repaired within the 10 ps margin)
   * - Cells named hold*
     - 2,489
     - 2,940 (1,265 of them over the register file)
   * - Insertion delay, skew, port spread at SS
     - 425.4, 63.7, 19.9 ps
     - 432.7, 58.7, 29.2 ps
   * - Insertion delay, skew, port spread at FF
     - 290.8, 47.9, 19.2 ps
     - 299.1, 49.4, 26.3 ps

The clock figures come from flow/scripts/clock_report.tcl on
``4_cts.odb``. The largest insertion delay at SS is u_out_sram0's clock
pin (432.7 ps, the registers' mean 405.8 ps). Scan restitching by clock
leaf left 3,729 hops between leaves (14,986 before), and about half of
the hold cells drive a scan input.

At placement the worst groups were the lanes' narrowing stage
(sum_im5 to result_data, -216.4 ps), the sequencer's sweep and list
registers into the lanes' operand registers (-211.9 ps) and the register
file's clock gate enables, which see the gates' early clock (-345 ps
before the tree's repair, -129 ps after). These paths have 20 to 30 logic
levels, which no repair closes; the RTL change of 7e5c4b1 answers them.

.. image:: tree-10/tree.png

Global routing
--------------

Global routing ran with the flow's reserves (M2 0.20, M3 0.25, M4 0.15,
M5 0.20, M6 and M7 0.10) and the tree's rules removed. Pin access took
18 minutes. The stage's own congestion reports, with the other runs of the
session beside it::

    extra iterations    overflow    tree-8b
          5               2,425      2,311
         10               1,213      1,129
         15                 787        707
         20                 688        524
         25                 369        247

Iterations took 2 minutes at first and about 10 minutes from the 25th,
with up to 11 other threads of the session's runs beside them. The stage
was stopped in its 27th iteration, 86 minutes after the first, since it
was no longer converging at a useful rate.
All overflow is horizontal and lies over the middle of both halves of the
register file (x 100 to 160 um, y 40 to 140 um); after 25 iterations
(20 um squares)::

      y\x    80   100   120   140   160
      140     0    12     4    15     0
      120     0    29    14     3     0
      100     0    44     6    26     1
       80     0    59    13    23     6
       60     0    35    18    29     0
       40     0    19     4     8     0

Detailed routing was not started, since setup after the tree (-112 ps)
is far from met and the global route had not cleared. Global routing of
this RTL is slower to clear than tree-8b's at every step, and the file's
halves are still too dense for the horizontal layers.
