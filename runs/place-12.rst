place-12: placement of a shorter channel parser
================================================

place-12 is ``make place`` with 4 threads on a clone of eb10f2d with one RTL
change to prc_stream_in (branch wip-stream-in-parser, commit 0406d77), made
for the worst group of place-11: chan_data into buffer_fill, chan_ready,
state and slot_error at -144.9 ps, through 19 levels of header decode. The
parser's next state and drop flag are now written out per case. Any word
taken with chan_last returns the parser to HEADER whatever it holds, so
chan_ready and the HEADER decision no longer depend on chan_data at all, and
each legal header is one flat 32-bit match. The original case table stays in
the RTL as a reference that an assertion holds the equations to every cycle.
That assertion was seen to fail (test=framing) with one term removed from
the CHANNEL_DATA equation.

Setup at SS was measured with ideal clocks on ``placed.odb`` as for place-11
(OpenSTA, flow/constraints/prc_func.sdc).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-11 (7e5c4b1)
     - place-12 (0406d77)
   * - WNS, TNS
     - -144.9 ps, -66.1 ns
     - -189.5 ps, -129.8 ns
   * - Failing endpoints
     - 1,394
     - 2,218
   * - chan_data inputs (worst endpoint)
     - -144.9 ps (buffer_fill)
     - -11.9 ps (slot_error), every u_stream_in endpoint met
   * - sweep_direct to the lanes' b0 and a0
     - -117.6 ps, -124.5 ps
     - -189.5 ps, -188.7 ps
   * - command_a to command_a
     - -108.6 ps
     - -173.7 ps
   * - sum_im5 to result_data
     - -135.1 ps
     - -170.0 ps

The input group is closed by the change, but the sequencer and lane groups,
whose RTL did not change, moved by 35 to 70 ps the other way. The same
netlist placed with 3 threads gave exactly the same figures, so the thread
count is not the cause. A small netlist change alone moves the timing-driven
placement this far, and one placement per RTL variant cannot judge a change
smaller than that spread. This is also why the second RTL round of
wip-timing-round2 (-154.7 ps) could not be judged. The change is therefore
kept on its branch and main stays at 7e5c4b1.

Bench (12 runs, subband_cycles 24,764), the unit tests, the four-state run,
pytest (41 passed) and mutants (PASS, 2 of 2 items) were run on 0406d77. The
spread between placements has not been measured on unchanged RTL with
different seeds, and no clock tree was built.
