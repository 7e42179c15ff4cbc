Kimball-PRC specification
=========================

Kimball-PRC computes the weighted-MMSE sum-rate precoder of one component
carrier. For every subband it reads the channel of 8 single-layer users on 64
antenna ports, runs a configured number of WMMSE iterations and streams out the
64 x 8 precoder. The block is one flat macro, ``prc``, clocked by ``clk_core``
at 1.125 GHz (889 ps). This document is the plan that the RTL, the reference
model (``model/``) and the testbench follow. What is seen at the ports is
specified in ``doc/interface.rst``.

Algorithm
---------

We never form a 64 x 64 matrix. With H the 8 x 64 channel and G = H H^H, every
precoder is kept as V = H^H B with B an 8 x 8 matrix. The entry T_kj of
T = G B is then h_k v_j, and the power of V is trace(B^H G B).

.. list-table::
   :header-rows: 1

   * - Step
     - Computation
   * - Gram
     - G = H H^H
   * - Zero-forcing start
     - B0 = (G + eps I)^-1 with eps = 2^-14 max_k G_kk, then B = beta B0
       with beta found by bisection so that beta^2 P0 <= P
   * - Receive filter
     - T = G B, S_k = sum_j abs(T_kj)^2 + sigma^2, u_k = T_kk / S_k
   * - MSE weight
     - I_k = sum_{j != k} abs(T_kj)^2 + sigma^2, w_k = S_k / I_k
   * - Precoder
     - A(mu) = G + mu Delta, Delta_k = 1 / (w_k abs(u_k)^2),
       B(mu) = A(mu)^-1 C with C = diag(c_k), c_k = u_k / abs(u_k)^2
   * - Power
     - P(mu) = sum_k Re(conj(B_kk) c_k) - mu sum_k Delta_k sum_j abs(B_kj)^2
   * - Output
     - V = H^H B with one exponent per user column, taken from
       abs(v_j)^2 = (B^H T)_jj of a final T = G B

The weight w_k = 1/e_k is formed as S_k / I_k, so it never suffers the
cancellation of 1 - Re(conj(u_k) T_kk) at high SINR.

Each precoder update first solves at mu_hi = (sum of w_k over users that are
on) / P. Since A(mu) >= mu Delta, trace(B^H G B) <= trace(C^H (mu Delta)^-1 C)
= (1/mu) sum_k w_k, so the power at mu_hi is within the budget by
construction. The update then bisects [0, mu_hi] for the configured number of
steps and keeps the B of the smallest feasible mu that it evaluated. At the
defaults (4 iterations, 8 steps) the block factors 1 + 4 x 9 = 37 matrices per
subband.

A user whose gain g_k = w_k abs(u_k)^2 falls below 2^-16 of the largest gain is
switched off for that update: c_k = 0, Delta_k = 0 in the power sum, and row
and column k of A become the identity (A_kk = 1, A_kj = A_jk = 0).

A(mu) is Hermitian positive definite, so it is factored LDL^H without square
roots. The forward substitution runs inside the factorization on the diagonal
right-hand side C, so only the back substitution follows it.

Number formats
--------------

Two floating formats carry every value inside the block. Matrices use a
complex block-float entry with one exponent for both components, and the
scalar unit uses a real 24-bit float. Every entry carries its own exponent, so
users with widely spread gains (30 dB and more) and L columns with large
entries keep their precision without per-row bookkeeping.

.. list-table:: Formats
   :header-rows: 1

   * - Name
     - Fields
     - Value
   * - CF (matrix entry)
     - re, im: int16; e: int8
     - (re + j im) 2^(e-15)
   * - SF (scalar)
     - s: sign; m: uint24, 0 or in [2^23, 2^24); e: int10
     - (-1)^s m 2^(e-23)
   * - Channel sample
     - re, im: int16 (Q1.15); E_H: packet exponent, uint5
     - CF with e = E_H - 16
   * - Configuration value (P, sigma^2)
     - e: int8 in bits 31:24; m: uint24 in bits 23:0, bit 23 set
     - m 2^(e-23), positive
   * - Output sample
     - re, im: int16; x_j: column exponent, int6
     - (re + j im) 2^(x_j-15)

The zero of CF is re = im = 0, e = -128, and the zero of SF is s = 0, m = 0,
e = -512. Every CF or SF that the block produces is normalized, so these are
the only zero encodings. Note that a channel sample of zero is not a CF zero:
it keeps the packet exponent.

Arithmetic
----------

Every result is computed exactly in integers and then rounded once. Rounding
is always round half to even (RNE). The order in which the hardware forms the
terms of a sum never changes a result, because the sums are exact.

Normalization to CF
   For an exact complex integer X = (xr, xi) at scale 2^f (value X 2^f), N(X,
   f) is the zero if X = 0. Otherwise n is the smallest integer, possibly
   negative, for which RNE(xr / 2^n) and RNE(xi / 2^n) both lie in
   [-2^15, 2^15 - 1]. Then re and im are those two values and e = f + n + 15.
   If e > 127 the result saturates: e = 127 and each component that is
   nonzero after rounding takes the largest magnitude of its sign (32767 or
   -32768). If e < -127 the result is the zero, so the exponent -128 belongs
   to the zero alone.

Normalization to SF
   For an exact real integer x at scale 2^f, NS(x, f) is the zero if x = 0.
   Otherwise n is the smallest integer for which RNE(abs(x) / 2^n) < 2^24,
   m = RNE(abs(x) / 2^n), s is the sign of x and e = f + n + 23. If e > 511,
   m = 2^24 - 1 and e = 511. If e < -512 the result is the zero.

Conversions
   CF to SF takes the real part: SF(a) = NS(a.re, a.e - 15), which is exact.
   SF to CF is CF(x) = N((-1)^s m, e - 23), which rounds 24 bits to 16.
   The conjugate of a CF that is stored (G_jk in the Gram) is
   (re, sat(-im), e), where sat maps 32768 to 32767.

Dot product (lanes)
   DOT forms y = sum_t P_t over a list of terms. A product term t has CF
   operands a and b, optionally conjugated and optionally negated: P_t is the
   exact complex product of the mantissas at scale f_t = a.e + b.e - 30. The
   conjugate and the negation inside DOT are exact and never saturate, so a
   component of P_t can reach 2^31 (a times conj(a) with re = im = -32768)
   and needs 33 bits. An initial term adds a CF x with P = x.m 2^15 and
   f = x.e - 30, or an SF x (real) with P = (-1)^s m and f = x.e - 23. A term
   with an operand whose exponent is -128 (a CF zero) or an SF zero (m = 0)
   is left out entirely. E is the largest f_t of the remaining terms. Each
   term is aligned as A_t = floor(P_t 2^(1 - d_t)) per component, with
   d_t = min(E - f_t, 48), and S = sum_t A_t is exact (it fits in a signed
   40-bit accumulator for every dot product of this design). The CF result is
   N(S, E - 1); the SF result, where a real value is wanted, is NS(Re S, E - 1).
   With no term left, the result is the zero.

Scalar operations
   SMUL(x, y) = NS(exact product of the signed mantissas, x.e + y.e - 46).
   SADD(x, y) = NS(exact signed sum of the aligned mantissas, min exponent -
   23), that is, one rounding of the exact sum. SNEG flips s (a zero stays
   zero). SHALF(x) subtracts 1 from e (a zero stays zero), and lowering an
   exponent by a constant (eps, d_min and the user-off threshold) works the
   same way. Both flush to the zero below e = -512. SCMP compares two SF values
   exactly. RECIP(x) is the reciprocal of prc_recip, defined below; it is
   within 1 ulp of the exact 1/x. Every divisor is floored first, so RECIP
   sees zero only when the whole channel is zero (gmax and d_min are then
   zero). RECIP of zero, a negative or an unnormalized value is the largest
   SF (m = 2^24 - 1, e = 511).

Reciprocal
   prc_recip works on the mantissa of a positive SF x = m 2^(e-23), so the
   input is X = m / 2^23 in [1, 2). With f = m - 2^23 (the 23 fraction
   bits), a bipartite table gives the 16-bit seed

   Y0 = 2^15 + I[f >> 14] + O[16 (f >> 18) + ((f >> 10) mod 16)],

   which stands for y0 = Y0 / 2^16. The table of initial values I has 512
   unsigned 15-bit entries indexed by the nine leading fraction bits. The
   table of offsets O has 512 two's-complement 7-bit entries indexed by the
   five leading fraction bits and fraction bits 13 to 10. Every seed has
   abs(1 - X y0) < 2^-13.39. One Newton step, y1 = y0 (2 - X y0) written as
   y0 - y0 (X y0 - 1), then runs in integers:

   .. list-table::
      :header-rows: 1

      * - Quantity
        - Definition
        - Width
      * - D
        - m Y0 - 2^39, so that X y0 - 1 = D 2^-39
        - 27 bits, signed
      * - C
        - RNE(D / 2^11)
        - 16 bits, signed
      * - T
        - Y0 2^28 - Y0 C
        - 44 bits, positive
      * - R
        - RNE(T / 2^20)
        - 24 bits, in [2^23, 2^24)

   For m > 2^23 the result is s = 0, e' = -e - 1 and mantissa R. For
   m = 2^23 it is exactly s = 0, e' = -e, mantissa 2^23, and for e = -512
   that exponent saturates to the largest SF (m = 2^24 - 1, e = 511) as in
   NS. For every mantissa abs(R - 2^47 / m) is below 0.645 ulp (largest
   0.6447), so RECIP is within 0.65 ulp of 1/x. A zero, negative or
   unnormalized input gives the largest SF. The result leaves prc_recip 7
   cycles after its operand, and a new operand is taken every cycle.

   The initial values center the seed error of each group of 2^14
   mantissas, and each offset is the mean remaining error of its
   (leading five bits, bits 13 to 10) pair, both rounded to 2^-16.
   ``model/recip.py`` makes the tables, checks the bound over all 2^23
   mantissas, and writes ``rtl/prc_recip_table.sv``.

Subband program
---------------

The sequencer runs the following program for each subband. Names in capitals
are the primitives above. Loop counts (N_it iterations, N_bs bisection steps)
and P and sigma^2 come from the configuration copy of the subband's channel
buffer. Indices k, j, i and c run over the 8 users, n over the 64 antennas.

1. **Gram.** G_kj = N(S_kj, 2 e - 30), where e = E_H - 16 is the exponent of
   the channel samples and S_kj = sum_n h_k[n] conj(h_j[n])
   exact, for k <= j; G_jk = conj(G_kj). This is DOT with every term at the
   same scale. gmax = the largest SF(G_kk).

2. **Zero-forcing start.** eps = gmax with its exponent lowered by 14.
   Every user is on, c_k = CF 1.0 (re = 16384, im = 0, e = 1), Delta_k = SF
   1.0, and SOLVE runs at mu = eps, giving B0 and its power p0 = POWER(B0,
   eps). Let b be the smallest integer with 2^(2b) p0 >= P. With
   lo = 2^(b-1) and hi = 2^b, N_bs bisection steps take mid = SHALF(SADD(lo,
   hi)) and set lo = mid if SMUL(SMUL(mid, mid), p0) <= P, else hi = mid.
   Then beta = lo and B_ij = N(DOT(B0_ij x CF(beta))). If p0 is zero or
   negative (a numerical failure) beta = 1 and the clamp status is set.

3. **Iterations,** N_it times:

   a. T = G B: T_kj = DOT over m of G_km B_mj.
   b. For each user k, with the lanes: Q_k = SF of DOT over j != k of
      T_kj conj(T_kj), and Z_k = SF of DOT of T_kk conj(T_kk). With the
      scalar unit, in this order: I_k = SADD(Q_k, sigma^2);
      S_k = SADD(I_k, Z_k); u_k = (SMUL(SF(T_kk.re), RECIP(S_k)),
      SMUL(SF(T_kk.im), RECIP(S_k))), where SF of a component is that
      component converted exactly; w_k = SMUL(S_k, RECIP(I_k));
      a_k = SADD(SMUL(u_k.re, u_k.re), SMUL(u_k.im, u_k.im)) (that is
      abs(u_k)^2); g_k = SMUL(w_k, a_k); Delta_k = RECIP(g_k);
      r_a = RECIP(a_k); c_k = CF2(SMUL(u_k.re, r_a), SMUL(u_k.im, r_a)),
      where CF2 of two SF values is N of their exact complex value.
      If a_k is zero the user is off.
   c. Users on: g_k >= gmax_g with its exponent lowered by 16, where gmax_g
      is the largest g_k. mu_hi = SMUL(W, RECIP(P)) with W the SADD of w_k
      over users on, k in increasing order.
   d. B_best = SOLVE(mu_hi). Then lo = zero, hi = mu_hi and, N_bs times:
      mid = SHALF(SADD(lo, hi)), B = SOLVE(mid), p = POWER(B, mid); if
      p <= P then hi = mid and B_best = B, else lo = mid.
   e. B = B_best.

4. **Final T.** T = G B as in 3a, then for each column
   nv_j = SF of DOT over k of conj(B_kj) T_kj (the real part).

5. **Output exponents.** x_j is the smallest integer with 2^(2 x_j) >= nv_j,
   clamped to [-32, 31]; a zero column (nv_j zero or negative) takes -32.

6. **Output.** V_nj = DOT over k of conj(h_k[n]) B_kj, with E and S as in
   DOT, and the sample is RNE(S 2^(E - 1) / 2^(x_j - 15)) per component,
   saturated to [-2^15, 2^15 - 1]. A negative shift is an exact left shift
   before saturation.

SOLVE(mu) runs on the current Delta, c and on/off mask:

1. Form A. For users i != j both on, A_ij = G_ij. For each user k on,
   D_k = SADD(SF(G_kk), SMUL(mu, Delta_k)). For a user off, D_k = SF 1.0 and
   the row and column of A are zero off the diagonal. The right-hand side is
   Y = diag(c) (zero where c_k is zero).
2. Factor with forward pass. d_min = gmax with its exponent lowered by 24.
   For each pivot j = 0 to 7:

   - if D_j < d_min (negative included), D_j = d_min and the clamp status is
     set;
   - r_j = RECIP(D_j) and r16_j = CF(r_j);
   - for i > j: l_ij = N(DOT(A_ij x r16_j)), and q_ij = N(DOT(A_ij x
     conj(A_ij))), which is real;
   - for i > j: D_i = NS(DOT(D_i, -(r16_j x q_ij))) (SF initial term);
   - for i > k > j: A_ik = N(DOT(A_ik, -(l_ij x conj(A_kj)))), where A_kj
     is the value before this pivot divides column j;
   - for i > j and every column c: Y_ic = N(DOT(Y_ic, -(l_ij x Y_jc))).

   Column j of A now holds L below the diagonal.
3. Back substitution, for i = 7 down to 0 and every column c:
   B_ic = N(DOT(Y_ic x r16_i, -(conj(l_ki) x B_kc) for k > i)).

POWER(B, mu) for the current c, Delta and mask:
p1 = SF of DOT over k of conj(B_kk) c_k (real part); for each user k on,
q_k = SF of DOT over j of B_kj conj(B_kj); p2 = SADD over k in increasing
order of SMUL(Delta_k, q_k); the power is SADD(p1, SNEG(SMUL(mu, p2))).

Status
   The clamp status of a subband is set when any pivot of any SOLVE was
   clamped, or when step 2 found p0 <= 0. It reaches the output header and
   slot_error.

Reset and modes
---------------

rst_n passes prc_reset_sync, two flops that are set asynchronously when
rst_n falls and released on the second rising edge of clk_core after rst_n
rises. Every other control flop has a synchronous reset from that output, and
datapath flops have none. The minimum reset is 4 cycles of rst_n low: the
synchronizer needs 2 cycles to pass the release, and the control flops need
at least one edge with the synchronized reset asserted. No pipeline or
handshake of the block holds state that a longer reset would clear further.
During reset the ports behave as doc/interface.rst states.

The block has two modes on the one clock. In func (scan_en low) clk_core runs
at 889 ps. In shift (scan_en high) it runs at 10 ns and the scan chains shift;
capture uses func. Every clock gate takes scan_en as its test enable, so every
register is clocked while shifting. The reset synchronizer's flops have an
asynchronous set, so they are not on a chain.

Full scan uses SDFHx1 flops, swapped in after synthesis and stitched by
placement into 8 chains balanced within one flop, with scan_in and scan_out
on the south edge. SDFHx1 has only the inverted output QN, so the value on a
chain inverts at every flop, and the shift test accounts for that.

Units
-----

LANES sets the number of complex MAC lanes, 4 by default and legal from 3 to
5. Every unit is one module under ``rtl/``. The top ``prc`` instantiates the
units and the eight SRAM wrappers and holds the muxes that share each SRAM's
single port.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - prc_lane (x LANES)
     - 16 x 16 complex multiply in two stages, alignment shift, 40-bit
       accumulator closing in one cycle, CF and SF narrowing
   * - prc_factor_rf
     - two planes of 8 x 8 CF entries, D and 1/D, flattened LANES-wide
       reads, one pivot read, one write port per plane
   * - prc_recip
     - reciprocal pipeline, SF in and SF out
   * - prc_scalar
     - SF register file and operations for the per-user scalars
   * - prc_sequencer
     - the subband program, loop counters, SRAM address generation
   * - prc_stream_in
     - packet parser, configuration, channel buffer writes and copies
   * - prc_stream_out
     - precoder packets from the two output buffers
   * - prc_slot_ctrl
     - slot_done and slot_error
   * - prc_sram_256x64, prc_sram_128x64
     - SRAM wrappers with registered read data (two-cycle read latency)
   * - prc_clock_gate, prc_reset_sync
     - ICG with test enable, two-flop reset synchronizer

Channel buffers and output buffers
   prc_stream_in fills channel buffers 0, 1, 2, 3, 0 and so on, and the
   sequencer takes them in the same order. A buffer is full from the cycle
   after its last word is written until the sequencer releases it after the
   output phase.
   prc_stream_in owns a channel SRAM's port while it fills that buffer, and
   the sequencer owns it otherwise. The sequencer writes output buffers 0, 1,
   0 and so on, and posts each with its header. prc_stream_out owns an output
   SRAM's port from the post until the packet's last word has left.

.. list-table:: prc_stream_in ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - clk, rst, scan_en
     - in
     - clock, synchronous reset (active high), test enable for its clock gate
   * - chan_valid, chan_ready, chan_data[63:0], chan_last
     - in, out, in, in
     - channel stream
   * - chan_write[3:0], chan_write_addr[7:0], chan_write_data[63:0]
     - out
     - write to channel buffer b while chan_write[b] is high
   * - buffer_full[3:0]
     - out
     - buffer b holds a complete subband not yet released
   * - buffer_fill[3:0]
     - out
     - buffer b is being filled (its SRAM port belongs to the parser)
   * - buffer_index[23:0], buffer_exponent[19:0], buffer_config[311:0]
     - out
     - per buffer b: subband index in bits 6b+5:6b, E_H in 5b+4:5b,
       configuration copy in 78b+77:78b
   * - buffer_release, buffer_release_id[1:0]
     - in
     - one-cycle pulse from the sequencer that frees a buffer
   * - drop_event
     - out
     - one-cycle pulse for each dropped packet

.. list-table:: prc_stream_out ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - clk, rst, scan_en
     - in
     - as above
   * - out_post, out_post_id, out_header[63:0], out_count[5:0]
     - in
     - one-cycle pulse from the sequencer: output buffer out_post_id is
       complete, with its header word and the subbands per slot of its
       configuration
   * - out_free[1:0]
     - out
     - output buffer is free for the sequencer to write
   * - out_read[1:0], out_read_addr[7:0], out_read_data0[63:0], out_read_data1[63:0]
     - out, out, in, in
     - read of an output SRAM through its wrapper (data two cycles later)
   * - prec_valid, prec_ready, prec_data[63:0], prec_last
     - out, in, out, out
     - precoder stream
   * - header_sent, header_index[5:0]
     - out
     - pulse when a header word is transferred
   * - packet_sent, packet_index[5:0], packet_count[5:0], packet_clamp
     - out
     - pulse when a packet's last word is transferred

prc_slot_ctrl takes clk, rst, slot_strobe, drop_event, the header_sent and
packet_sent groups, and drives slot_done and slot_error from flops.

.. list-table:: prc_scalar ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - clk, rst
     - in
     - clock and synchronous reset
   * - command_valid, command_ready
     - in, out
     - an operation is accepted when both are high
   * - command_op[3:0], command_dst[4:0], command_a[4:0], command_b[4:0], command_imm[9:0]
     - in
     - operation, destination and source registers, signed exponent offset
   * - write_enable, write_addr[4:0], write_data[34:0]
     - in
     - direct write of an SF register (lane results, configuration)
   * - read_addr_a[4:0], read_data_a[34:0], read_addr_b[4:0], read_data_b[34:0]
     - in, out
     - two combinational reads of the register file
   * - busy, flag
     - out
     - an operation is in progress; result of the last compare
   * - recip_request, recip_operand[34:0], recip_done, recip_result[34:0]
     - out, out, in, in
     - use of the shared prc_recip

The operations are MOV, MUL (SMUL), ADD (SADD), SUB (SADD with the second
operand negated), NEG, SCALE (exponent plus command_imm, zero stays zero),
RECIP, MAX and CMPLE (flag = a <= b). The encodings are in prc_scalar.
prc_recip has in_valid, in_data[34:0], out_valid and out_data[34:0], with a
fixed latency of at most 8 cycles, and accepts a new operand every cycle.
