place-11: placement after the RTL timing rework
===============================================

place-11 is ``make place`` with 4 threads on a clean clone of 7e5c4b1, whose
RTL change answers the setup report of place-10 (RTL 4e7fce3). Setup at SS
was measured on ``placed.odb`` with ideal clocks and the placement's wire
estimate (OpenSTA, flow/constraints/prc_func.sdc). Global routing of the
placement alone ran with the flow's reserves (grt.tcl) and 10 extra
iterations.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-10 (4e7fce3)
     - place-11 (7e5c4b1)
   * - WNS, TNS
     - -216.4 ps, -293.9 ns
     - -144.9 ps, -66.1 ns
   * - Failing endpoints
     - not counted
     - 1,394
   * - Lanes' narrowing stage (sum_im5 to result_data)
     - -216.4 ps
     - -135.1 ps
   * - sweep_direct to the lanes' a0
     - -191.7 ps
     - -124.5 ps
   * - Register file writes (yj, q, l entries)
     - down to -176 ps (place-8)
     - met
   * - Global routing overflow of the placement, 10 extra iterations
     - not run
     - 21 (M4 13, M6 5, M2 3)

The worst paths at place-11 are the chan_data inputs into u_stream_in and
u_slot_ctrl (-144.9 ps), the narrowing stage and the sequencer's
sweep_direct and list_user into the lanes' operand registers. Since the
placement alone routes with 21 overflow, most of tree-10's overflow comes
with the tree stage (gate copies, clock nets and hold cells).

Two further trials were placed the same way and are not in main: a second
RTL round (one-hot scalar reads, pivot clamp flags, operand reads held
apart in the lanes) gave -154.7 ps and -78.5 ns, no better than place-11;
leaving sum_re5 and sum_im5 out of the bit slices removed the narrowing
group from the failing list (distance5 to result_data -99.9 ps) but the
design WNS stayed at -154.6 ps, within the spread between placements. A
density cap over the register file (a partial placement blockage) was
started and stopped before its placement ended. No tree has been built on
7e5c4b1.
