Kimball-PRC interface
=====================

The block takes channel and configuration packets on one 64-bit stream from
the west, and returns one precoder packet per subband on a 64-bit stream to
the east. A slot strobe, a done pulse and an error pulse on the south edge
frame the slots. Everything below is synchronous to the rising edge of
``clk_core``, except the assertion of ``rst_n``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - clk_core
     - in
     - 1
     - the only clock, 889 ps in functional mode, 10 ns in scan shift
   * - rst_n
     - in
     - 1
     - reset, active low, asynchronous at the pin
   * - chan_valid, chan_ready, chan_last
     - in, out, in
     - 1 each
     - channel stream handshake and end of packet
   * - chan_data
     - in
     - 64
     - channel stream word
   * - prec_valid, prec_ready, prec_last
     - out, in, out
     - 1 each
     - precoder stream handshake and end of packet
   * - prec_data
     - out
     - 64
     - precoder stream word
   * - slot_strobe
     - in
     - 1
     - start of a slot period, one cycle high
   * - slot_done
     - out
     - 1
     - one-cycle pulse when a slot is closed
   * - slot_error
     - out
     - 1
     - one-cycle pulse on each error event
   * - scan_en
     - in
     - 1
     - scan shift enable; held low in functional mode
   * - scan_in, scan_out
     - in, out
     - 8 each
     - scan chain inputs and outputs; scan_out is not defined in functional mode

Both streams use the usual valid/ready rule: a word is transferred in a cycle
in which valid and ready are both high. While valid is high and ready is low,
the sender holds the word and its last flag. The block never lowers
prec_valid before the word is taken. Ready may be high without valid.

Packets
-------

Every packet is one header word followed by the number of data words that
its length field gives, and ``chan_last`` marks its final word. Reserved bits
should be sent as zero, and the block ignores them.

.. list-table:: Input header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - type: 0x00 no-operation, 0x01 configuration, 0x02 channel
   * - 55:48
     - sync, always 0xB5
   * - 47:32
     - length, in data words: 0, 1 and 256 for the three types
   * - 29:24
     - channel: subband index within its slot (0 to 63); configuration:
       subbands per slot (1 to 63)
   * - 23:20
     - configuration: WMMSE iterations (1 to 15)
   * - 19:16
     - configuration: bisection steps (1 to 15)
   * - 4:0
     - channel: block exponent E_H

The configuration packet has one data word: P in bits 63:32 and sigma^2 in
bits 31:0, each as an 8-bit two's-complement exponent e (bits 31:24 of the
half) and a 24-bit mantissa m (bits 23:0) with bit 23 set, for the value
m 2^(e-23). The channel packet has 256 data words. Word 32k + p holds user k
at antennas 2p and 2p+1:

.. list-table:: Channel and precoder data word
   :header-rows: 1

   * - Bits
     - Channel word 32k + p
     - Precoder word 32j + p
   * - 15:0
     - Re h_k[2p]
     - Re v_j[2p]
   * - 31:16
     - Im h_k[2p]
     - Im v_j[2p]
   * - 47:32
     - Re h_k[2p+1]
     - Re v_j[2p+1]
   * - 63:48
     - Im h_k[2p+1]
     - Im v_j[2p+1]

Channel samples are Q1.15 scaled by 2^(E_H - 16), and precoder samples are
Q1.15 scaled by 2^(x_j) for user column j. The power of a precoder packet,
the sum over its samples of (re^2 + im^2) 2^(2 x_j - 30), never exceeds
P (1 + 2^-8) + 2^-54 for the P of its subband's configuration, as the
specification derives under Power budget.

.. list-table:: Precoder header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - type, 0x03
   * - 55:50
     - subband index, copied from the channel header
   * - 49
     - clamp status: the pivot of a user that is on was clamped, the start power was not positive,
       or a user that is on read a column power of zero or below
   * - 48
     - reserved, 0
   * - 47:0
     - x_j, 6-bit two's complement, user j in bits 6j+5:6j; -32 is sent
       when (B^H T)_jj is zero or negative, and the column is then all zero
       only if the user is switched off (otherwise the clamp status is set)

Each precoder packet is the header and 256 data words, with prec_last on the
last. Packets leave in the order in which their channel packets arrived.
Within a packet prec_valid can be low for up to 3 cycles between words while
prec_ready is high.

Configuration
-------------

.. list-table:: Configuration after reset
   :header-rows: 1

   * - Setting
     - Reset value
   * - WMMSE iterations
     - 4
   * - Bisection steps
     - 8
   * - Subbands per slot
     - 35
   * - P
     - 1.0 (e = 0, m = 0x800000)
   * - sigma^2
     - 2^-7 (e = -7, m = 0x800000)

A configuration packet takes effect for every channel packet whose header
arrives after the configuration packet's last word. Each of the four channel
buffers keeps a copy of the configuration that was in force when its header
arrived, and the computation of that subband uses the copy. A configuration
change therefore never reaches a subband that is already queued or running.

A configuration packet needs no buffer, but chan_ready does not depend on
the header that is offered. A configuration offered once chan_ready is low
waits like any other packet (parser rule 5), and is taken once a buffer is
released. For example, with the output stopped and six channel packets taken
(four held in the channel buffers, two written to the output buffers), a
configuration header offered after chan_ready has fallen waits until the
stopped output moves again, and then applies to the seventh channel packet
onwards. One taken in the cycle before chan_ready falls is parsed at once.
chan_ready is then low for one cycle only, since the parser no longer waits
for a header, and the packet is taken whole.

Parser rules
------------

The parser takes the first word after a packet's end as the next header.

1. After reset the parser discards words through the next word with
   chan_last. The source must send a no-operation packet (its header alone,
   with chan_last) after every reset, before its next real packet. If the
   source was idle at reset, the no-operation packet is discarded. If it was
   in mid-packet, the rest of that packet is discarded and the no-operation
   packet is then parsed, with no effect.
2. A header is legal when its sync is 0xB5, its type is one of the three
   input types, its length is that type's length, and, for a configuration,
   the loop counts and subbands per slot are in range and both mantissas have
   bit 23 set. The loop counts and subbands per slot of a configuration are
   checked together with its mantissas when its data word is taken, so an
   illegal configuration is found on its data word.
3. A packet is dropped, and slot_error pulses once, when its header is
   illegal, when chan_last comes before the word that the length gives, or
   when chan_last is missing on that word. A dropped channel packet leaves its
   buffer free, and a dropped configuration changes nothing.
4. After a drop, the parser discards the following words through the next
   chan_last only if the word on which the error was found did not carry
   chan_last. Otherwise the next word is a header. So a packet that ends early
   costs that packet alone.
5. While the parser waits for a header and all four channel buffers hold
   subbands that the sequencer has not yet released, chan_ready is low. In
   every other state outside reset chan_ready is high. Every word is taken
   into registers at the pins and parsed in the next cycle, and chan_ready is
   driven from a flop, so it falls in the second cycle after the last word of
   the packet that fills the fourth buffer. One more word can be taken in the
   cycle between. It is parsed at once unless it is a legal channel header
   without chan_last, which waits in the input registers until a buffer is
   released. Any other channel header is dropped at once. A channel buffer is
   released when its subband's precoder packet is posted to an output buffer,
   at the latest in the cycle in which that packet's header is first offered,
   so chan_ready, if low for want of a buffer, is high in the next cycle.

Slots
-----

A slot is the run of subbands with indices 0 to N - 1, where N is the
subbands per slot in each subband's configuration copy.

- slot_done pulses in the second cycle after the last word of the precoder
  packet whose subband index is N - 1 has been transferred. A precoder packet
  whose index is N or more does not close its slot, which stays open until a
  later header closes it short.
- When the header of a precoder packet is transferred whose subband index is
  not greater than that of the previous packet, and the previous slot is not
  closed, that slot is closed short: slot_done and slot_error pulse together
  in the second cycle after the header. This is how a slot that lost a channel packet ends.
- slot_error also pulses with slot_done when the slot being closed holds a
  subband whose clamp status is set.
- slot_error pulses in the second cycle after the word on which a packet is
  dropped has been transferred (parser rule 3). A header that waits in the
  input registers is legal, so no drop is found on it.
- slot_strobe marks the start of a slot period. If it arrives while a slot is
  open (its first precoder header has been sent and the slot is not closed),
  slot_error pulses in the second cycle after the strobe, since that slot
  missed its period.
  The strobe changes no count. It is judged against the slot as it stood at
  the start of its cycle: a strobe in the cycle in which a slot's first
  header is transferred is no error, and one in the cycle in which a slot's
  last word is transferred is an error.

When a drop, a slot close with an error and a strobe error fall in the same
cycle, slot_error pulses once for all of them. Events in consecutive cycles
keep slot_error high for as many cycles.

A strobe in a cycle in which prec_ready is low while a word waits is judged in
the same way, against the slot as it stands in that cycle. A strobe while the
synchronized reset is asserted has no effect, and no slot is open after a
reset, so the first strobe after it is no error.

Reset
-----

rst_n is asserted asynchronously and released synchronously through a
two-flop synchronizer. It must stay low for at least 4 cycles of clk_core.
One reset at that length brings the block from any state, including the
unknown state at power-up, to the state below. A longer reset clears nothing
more.

While the synchronized reset is asserted, every channel and output buffer is
emptied, the configuration takes its reset values, the slot state is cleared
and a subband in progress is abandoned. chan_ready, prec_valid, slot_done and
slot_error are low from the first rising edge of clk_core after rst_n falls
until the reset ends (one edge later if rst_n falls close to that edge). The
SRAM contents are not cleared, and nothing reads them before they are written
again.

A transfer offered in the cycle in which rst_n falls may or may not be taken
(the order is free). None is taken after that until the reset ends. On each
stream, a reset in the middle of a packet has this outcome:

- Channel stream: the words of the packet that were taken are lost, and the
  parser discards the rest of the packet after the reset (parser rule 1).
  The source may finish the packet or start afresh, and in either case must
  send a no-operation packet before its next real packet.
- Precoder stream: the packet is cut short without prec_last and is never
  finished or sent again, since its buffers were emptied. The sink must drop
  a packet that it was receiving when the block was reset. prec_ready may
  take any level while rst_n is low. The block ignores it and offers no word
  until a subband taken after the reset is finished.

The edges of clk_core after rst_n rises are counted from the first rising
edge after it. The synchronized reset ends at edge 2, and chan_ready, driven
from a flop, rises at edge 3 with the parser in its discard state. A word
offered from the first cycle after rst_n rises is therefore taken at edge 4,
and not before. slot_strobe is sampled from edge 3. If rst_n rises close to
an edge, each of these moves one edge later.

Throughput
----------

At the defaults a subband occupies the core for at most 16,000 cycles, so 35
subbands fit a 0.5 ms slot. The channel input and the precoder output overlap
with the computation of other subbands through the four channel buffers and
the two output buffers.

Testbench coverage
------------------

The self-checking testbench (tb/prc_tb.sv) plays the cases in tests/cases,
which the model writes from fixed seeds, and compares every precoder word,
every slot_done and slot_error pulse and chan_ready with a reference of the
rules above. Its runs are those of the sign-off bench (design.json). Every run
begins with a reset at the minimum length of 4 cycles. The table gives the
run for each place where requests meet on one resource. The checks of the
strobe rule and of the reset window were each seen to fail once against a
wrong expectation (a strobe judged at the end of its cycle, chan_ready
required low through edge 4).

The bench expects every slot_done and slot_error pulse in the second cycle
after the transfer or strobe behind it. For a drop this is the cycle after
its word is parsed. chan_ready is judged against the bench's parser as it
stood two cycles before. The bench does not see when a channel buffer is
released, so it requires chan_ready low only when six or more channel packets
are ahead of the output, and high when fewer than four are. The reference
holds a legal channel header until chan_ready is seen high again or the next
word is taken. These checks each failed once against a wrong expectation on a
scratch copy of the bench (commit b0c6f3d): pulses in the cycle after the
event, chan_ready falling in the cycle after the filling packet, a channel
header parsed at once, illegal channel headers held until a release, and the
full run without its no-operation packet or without its extra drop. The bench
does not check the gaps within a precoder packet, and no case sends a subband
index of N or more.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome checked
     - Run
   * - Slot strobe in the cycle in which the header that opens a slot is
       transferred, and in the cycle in which the word that closes a slot is
       transferred
     - no error and one slot_error pulse
     - stalls (seeds 1 and 2), singular, framing, which hold that word
       until a strobe and count both kinds. A slot that closes with a
       clamped subband gets no aimed strobe, so its own slot_error is seen
   * - Slot strobe at random cycles, transfers included
     - error exactly when a slot is open at the start of the cycle
     - stalls, singular, full, config_change, hard, framing, reset_random
   * - Configuration packet while every channel and output buffer is held
     - chan_ready low, configuration not taken until the output moves, only
       the two later subbands take it (case full_config)
     - full
   * - Header taken in the cycle between the last word of the packet that
       fills the fourth buffer and the fall of chan_ready: a channel header,
       a channel header with chan_last, a channel header of the wrong
       length, a configuration and a no-operation packet
     - chan_ready low from the second cycle after the filling packet, the
       channel header held and parsed once a buffer is released, the others
       parsed at once (the configuration's data word taken, one slot_error
       for each illegal header), every precoder word unchanged
     - full, which offers each kind in that cycle and requires it seen
       there. The other runs meet the cycle unaided: legal channel headers
       in workload, stalls, singular and config_change, configurations in
       config_change, no-operation packets in singular and an illegal
       channel header in hard
   * - Configuration packet while subbands are queued or running, a lower
       iteration count than the running subband's
     - the queued and running subbands keep their copy
     - config_change, stalls (seeds 1 and 2)
   * - Drops of every kind, short and long packets
     - one slot_error pulse a drop, no change of output
     - framing, config_change, hard
   * - Reset of 4 cycles in the middle of a channel packet, source finishing
       its packet, prec_ready high
     - rest of the packet discarded, no-operation packet parsed
     - reset_input
   * - Reset of 4 cycles in the middle of a precoder packet, prec_ready low
       while rst_n is low, source starting afresh
     - packet cut short, no word offered until a new subband is finished
     - reset_output
   * - Reset of random length at a random point of random traffic, a second
       reset of 4 cycles soon after it
     - as above for whichever stream was in a packet
     - reset_random (seeds 1 and 2)
   * - Word offered in the first cycle after rst_n rises, strobes while rst_n
       is low and in the first cycle after the synchronized reset ends
     - chan_ready, prec_valid, slot_done and slot_error low through edge 3,
       the word taken at edge 4, no slot_error from those strobes
     - reset_input, reset_output, reset_random (seeds 1 and 2)
   * - Reset at the minimum length from an unknown start state
     - every port as stated above after the reset
     - every run, whose rst_n falls before the first clock edge. The
       sign-off bench starts every flop at zero. The same twelve runs pass
       from random flop and SRAM contents (Verilator's
       +verilator+rand+reset+2 with seeds 11, 12 and 13, 36 of 36 on commit
       0c95324). Sign-off's gate simulation repeats every run on the
       netlists from three random starts and from all ones, and the
       four-state run (tests/xprop) starts from X.

The block has one clock and one reset, so no transfer crosses clocks and no
reset of one part alone exists.
