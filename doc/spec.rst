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
     - P(mu) = sum_k Re(conj(B_kk) c_k) - mu sum_k Delta_k sum_j abs(B_kj)^2,
       or trace(B^H T) of T = G B where that identity cannot be trusted
   * - Output
     - V = H^H B with one exponent per user column, taken from
       abs(v_j)^2 = (B^H T)_jj of a final T = G B

The weight w_k = 1/e_k is formed as S_k / I_k, so it never suffers the
cancellation of 1 - Re(conj(u_k) T_kk) at high SINR.

Each precoder update bisects [0, mu_hi] for the configured number of steps,
with mu_hi = (sum of w_k over users that are on) / P, and keeps the B of the
smallest feasible mu that it evaluated. Since A(mu) >= mu Delta,
trace(B^H G B) <= trace(C^H (mu Delta)^-1 C) = (1/mu) sum_k w_k, so the power
at mu_hi is within the budget in exact arithmetic. When no step is feasible
the update solves at mu_hi and keeps that B if its power reads feasible, and
otherwise the B of the update before. At the defaults (4 iterations, 8 steps)
the block factors 1 + 4 x 8 = 33 matrices per subband when every update keeps
a step.

The power identity holds only for a B that solves A(mu) B = C. It costs two
sweeps over B instead of a product with G, which is why the block uses it, but
a clamped pivot solves a different matrix, and a B that leans into a direction
where A is small carries a rounding error that the identity multiplies far
beyond the power itself. POWER therefore falls back to trace(B^H G B) in those
cases, as described under POWER below.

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

   The tables are fitted in double precision on the mantissas
   m = 2^23 + 128 i + 64 (i = 0 to 65,535) against 2^16 / X. Starting from
   offsets of zero, four rounds each set every initial value to the midpoint
   of the largest and smallest 2^16 / X less the mantissa's offset over the
   fitted mantissas at its index, and then every offset to the mean of
   2^16 / X less the mantissa's initial value over those at its index. I is
   then RNE of the initial value less 2^15, and O is RNE of the offset.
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
   1.0, and SOLVE runs at mu = eps, giving B0 and (p0, R0) = POWER(B0, eps).
   If p0 is positive, beta = SCALE(p0), and the bound of the start is
   p_F = SMUL(SMUL(beta, beta), SADD(p0, M(R0))). If p0 is zero or negative
   (a numerical failure) the clamp status is set, beta = SCALE(M(R0)), and
   the start needs no bound. Then B_ij = N(DOT(B0_ij x CF(beta))), with the
   margin M_B = P.

   SCALE(p) is the bisection scale for a power p. If p is zero or negative,
   which belongs to a zero B0 or a zero channel, it is 1 and sets the clamp
   status. Otherwise let b be the smallest integer with 2^(2b) p >= P. With
   lo = 2^(b-1) and hi = 2^b, N_bs bisection steps take
   mid = SHALF(SADD(lo, hi)) and set lo = mid if
   SMUL(SMUL(mid, mid), p) <= P, else hi = mid. SCALE(p) is the final lo.

   The start is scaled on p0 alone, because M(R0) also counts rows of B0
   that transmit nothing, such as the row of a zero user. p_F bounds the
   transmitted power of the start (Power budget), which only step 3f sends.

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
   d. B_best = B, the B of the iteration before. Then lo = zero,
      hi = mu_hi and, N_bs times: mid = SHALF(SADD(lo, hi)), B = SOLVE(mid),
      (p, R) = POWER(B, mid); if the step is feasible, hi = mid, B_best = B
      and M_B = M(R), else lo = mid. A step is feasible when
      0 < p <= SADD(P, SNEG(M(R))). A power that reads zero or negative
      belongs to a B that the block cannot measure, so that step counts as
      infeasible.
   e. If no step was feasible, B = SOLVE(mu_hi) and (p, R) = POWER(B,
      mu_hi), and B_best = B with M_B = M(R) if that reading is feasible.
   f. If this is the first iteration, neither 3d nor 3e kept a B, and the
      start has a bound p_F, then B_best, which is still the start, is
      scaled: B_best_ij = N(DOT(B_best_ij x CF(SCALE(p_F)))), with M_B = P.
   g. B = B_best.

4. **Final T.** T = G B as in 3a, then for each column
   nv_j = SF of DOT over k of conj(B_kj) T_kj (the real part).

5. **Output exponents.** x_j is the smallest integer with
   2^(2 x_j) >= SADD(nv_j, M_B), clamped to [-32, 31], where M_B is the margin
   kept with B; a zero column (nv_j zero or negative) takes -32.
   A user that is on in the last update (c_j not zero) whose nv_j is zero or
   negative sets the clamp status, because its column is then sent at
   x_j = -32 and saturates.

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

   - if user j is on and D_j < d_min (negative included), D_j = d_min and
     the clamp status is set. The placeholder 1.0 of a user that is off is
     left alone, since that row of B is zero whatever its pivot;
   - r_j = RECIP(D_j) and r16_j = CF(r_j);
   - for i > j: l_ij = N(DOT(A_ij x r16_j)), and q_ij = N(DOT(A_ij x
     conj(A_ij))), which is real;
   - for i > j: D_i = NS(DOT(D_i, -(r16_j x q_ij))) (SF initial term);
   - for i > k > j: P_ikj = N(DOT(A_ij x conj(A_kj))) and A_ik =
     N(DOT(A_ik, -(r16_j x P_ikj))), where A_ij and A_kj are the values
     before this pivot divides column j;
   - for i > j and every column c: Y_ic = N(DOT(Y_ic, -(l_ij x Y_jc))).

   Column j of A now holds L below the diagonal.
3. Back substitution, for i = 7 down to 0 and every column c:
   B_ic = N(DOT(Y_ic x r16_i, -(conj(l_ki) x B_kc) for k > i)).

POWER(B, mu) works on the current c, Delta and mask, and on the clamp flag of
the SOLVE that gave B. It gives the power p and the bound R, and the margin of
G's rounding is M(R) = R with its exponent lowered by 10 (as SHALF lowers it
by one):

1. Identity. p1 = SF of DOT over k of conj(B_kk) c_k (real part); for each
   user k on, q_k = SF of DOT over j of B_kj conj(B_kj); p2 = SADD over k in
   decreasing order, from 7 to 0, of SMUL(Delta_k, q_k); m = SMUL(mu, p2)
   and p_I = SADD(p1, SNEG(m)).
2. Bound. R = SADD(SF of DOT over users k on of G_kk x CF(q_k), m), which is
   sum_k A_kk q_k.
3. Choice. If a pivot of that SOLVE was clamped, or R is greater than p_I with
   its exponent raised by 4 (SCMP against 16 p_I), the power is read from T:
   T = G B as in 3a, nv_j as in step 4 on that T, and the power is the SADD
   over all eight columns j in increasing order of nv_j. Otherwise the power
   is p_I. The raised exponent follows the range rule of NS, so a p_I of
   2^508 or more compares as the largest SF. A p_I of zero or below always
   takes the T branch, since R is positive for every B that is not zero. For
   a zero B both R and p_I are zero, and the power reads zero.

The identity misses trace(B^H E) for the residual E = A(mu) B - C. A clamped
pivot j factors A + (d_min - D_j) e_j e_j^H rather than A, so there the
identity is wrong even before rounding. Without a clamp, the rounding of L, D
and B to 16-bit mantissas leaves abs(trace(B^H E)) <= gamma sum_k A_kk q_k.
We take gamma = 2^-13.5, and both ``tests/test_power_budget.py`` and
``model/acceptance.py`` fail above it. On df8eb47 the largest is 2^-14.2 over
the committed cases (first subband of singular) and 2^-14.9 over the 1,230
channels of the acceptance run. The T branch rounds each T_kj to 16 bits,
within 2^-14.5 of abs(T_kj) <= sum_m sqrt(G_kk G_mm) abs(B_mj), so its sum is
within 2^-11.5 sum_k G_kk q_k <= 2^-11.5 R of trace(B^H G B). Power budget
adds the rounding of G itself.

Two identical users show why a test of p_I against p1 is not enough. B0 of
the zero-forcing start carries about 2^14 / gmax along the null direction of
G, so p1 and mu p2 are both about 1/eps. p1 is only 2.5 times p_I = 631.2,
but the trace is 1.379 (first subband of case singular). R is about 2^14 p_I,
so the T branch is taken.

Cost
   The bound adds, on every POWER, one dot product of 8 terms on one lane
   through the delay line (G_kk streamed from the Gram in the iteration SRAM,
   CF(q_k) broadcast, terms of users off left out), the SADD of R and the
   compare. The dot product runs beside the scalar sum of p2. The T branch
   adds, per affected SOLVE, the two sweeps of the final T: T = G B (8 x
   ceil(8 / LANES) groups of 8 terms, 24 at 3 lanes and 16 at 4 and 5) and
   the column norms (ceil(8 / LANES) groups of 8 terms), then 8 SADD. T is
   written over the A plane of the register file, which back substitution
   has finished with. The load of A for the next SOLVE still runs beside the
   power sum, and it runs again after the column norms when T is read. The
   diagonal of Y still holds B until the choice, so its load waits for it.

   The margin adds two scalar commands at the end of the power list, M(R)
   and P - M(R), ahead of the choice, so the T branch does not wait for
   them. Measured with ``tests/cycles/run.py`` at 3 lanes, the T branch
   takes 298 to 310 cycles from the choice to the end of POWER in the runs
   singular and hard on 089ac6d, against 298 to 320 on 1a034ef before the
   margin. The 4- and 5-lane figure of about 205 cycles is an estimate from
   the per-phase averages of the subband table.

   In the acceptance run of 089ac6d (1,230 channels at the defaults) 200 of
   40,590 POWER evaluations take the T branch, 0.5%, or about 50 cycles per
   subband on average. The branch clusters, though: a few clustered channels
   take it in every one of their 33 evaluations, so the schedule must allow
   for 33 affected SOLVEs in a subband (the zero-forcing start included),
   and one more per update that keeps no step, about 10,000 cycles at 3
   lanes and 6,800 at 4.

Status
   The clamp status of a subband is set when a pivot of a user that is on was
   clamped in any SOLVE, when step 2 found p0 <= 0, or when step 5 found a
   user that is on with nv_j zero or negative. It reaches the output header
   and slot_error.

Power budget
~~~~~~~~~~~~

The transmitted power of a precoder packet is

   P_out = sum_j 2^(2 x_j - 30) sum_n (re_nj^2 + im_nj^2)

over its samples. For every subband the block keeps

   P_out <= P (1 + 2^-8) + 2^-54,

and ``tests/test_power_budget.py`` holds every expected packet of
``tests/cases`` to it, as ``model/acceptance.py`` holds every packet of its
run. The testbench holds every precoder packet of its runs to the same bound,
with P from the configuration that stood when the subband's channel packet
was taken (1.0 after reset). The allowance 2^-8 (0.017 dB) covers the
rounding of the output, because the reading of the power is held above what
is sent.

The reading has three errors, each bounded by R = sum_k A_kk q_k of POWER.
G is the Gram matrix of the channel rounded to 16 bits per component, so
each entry is within 2^-14.5 of its magnitude, and abs(G_kj) <=
sqrt(G_kk G_jj). For a column b of B the error of b^H G b is therefore at most
2^-14.5 (sum_k sqrt(G_kk) abs(b_k))^2 <= 2^-11.5 sum_k G_kk abs(b_k)^2 over
the 8 users, and 2^-11.5 R over all columns. The identity p_I misses
trace(B^H G B) by at most gamma R = 2^-13.5 R, and the T branch by at most
2^-11.5 R (see POWER). The transmitted power of B, the squared norm of H^H B,
is then below p + 2^-10.5 R, so the margin M(R) = 2^-10 R leaves room for the
floors of DOT and the roundings of SADD. Note that gamma is a measured bound
and the other two are derived.

Every B that can go out was held to it:

- A kept bisection step, or SOLVE(mu_hi) kept after its own reading, read
  0 < p <= SADD(P, SNEG(M(R))). Its transmitted power is below P, but for the
  single rounding of that SADD (2^-24 P).
- A zero-forcing B goes out only from step 3f, or as the start itself when
  p0 is not positive. p0 + M(R0), or M(R0) alone when p0 is not positive,
  bounds the power of B0, so the scale search holds beta^2 times that bound,
  and gamma^2 p_F in step 3f, to P. Rounding B0 CF(beta), and then B
  CF(gamma), to 16 bits moves each entry by up to 2^-13.5 of itself, which
  can add 2^-11 sqrt(P x) + 2^-24 x to the power for x the scaled R0, while
  the margin leaves (2^-10 - 2^-10.5) x of P unused. The net is below
  2^-12 P.
- The B of the update before is one of these.

So the B that goes out transmits at most P (1 + 2^-12) before the output is
rounded.

The rounding of the output works on V = H^H B exactly. Let
step_j = 2^(x_j - 15) be the sample step of column j and s_j = x_j - 14 - E
the shift of step 6. The alignment of DOT floors each of at most 7 terms by
less than one unit of 2^(E-1), which is 2^-s_j step_j, and RNE adds at most
step_j / 2. Saturation only moves a component toward zero. So the magnitude
of each sample component exceeds that of V by less than
(1/2 + 7 2^-s_j) step_j, and the norm of column j exceeds that of V by less
than sqrt(128) (1/2 + 7 2^-s_j) step_j. The rule for x_j gives
step_j^2 = 2^(2 x_j - 30) < 2^-28 (nv_j + M_B) unless x_j is held at -32.
The margin M_B keeps the column's true power below 2^(2 x_j), so no sample
saturates for want of range.

We take s_j >= 8, which both test runs check (the smallest is 8 in column 3
of lost_column, and 11 over the acceptance run). Nothing in the arithmetic
holds s_j at 8 or above, so this premise rests on the tests. The error of the
whole packet is then below k sqrt(N') in norm, with
k = sqrt(128) (1/2 + 7 2^-8) 2^-14 = 2^-11.42 and N' the sum over the columns
not held at -32 of nv_j + M_B. The positive nv_j sum to less than
P (1 + 2^-12) + 2^-9.5 R, and M_B <= P for every kept B (M(R) <= P - p for a
kept step, and M_B = P for the zero-forcing B). With 2^-10 R <= P that gives
N' < 10.5 P, so

   P_out <= P ((1 + 2^-12)^(1/2) + 2^-11.42 sqrt(10.5))^2 < P (1 + 2^-8.5).

A column held at x_j = -32 is bounded on its own: 64 samples of at most
2^15 sqrt(2) at a step of 2^-47 give 2^-57, and 2^-54 for all 8 columns.
That floor matters only for a budget below 2^-46.

The margin is a worst case, which assumes that the roundings of G line up
with B. On the acceptance run the mean sum rate stays within 0.2% of double
precision at every point. On channels that are nearly rank-deficient it costs
much more, since B is large there and R far exceeds the power. Case
los_common sends 0.133 P at E_H 18 and 0.127 P at E_H 20 (2.5 and 8.0
bit/s/Hz against 7.0 and 27.7), los_close sends 0.0005 P, the rank-4 subband
of singular 0.104 P (7.5 against 12.9) and lost_column 0.0026 P (14.2 against
24.3). Without the margin these cases sent up to 1.535 P (los_common) and
2.95 x 10^21 P (los_close, through the unread SOLVE(mu_hi)). The zero-forcing
start is scaled without the margin, so a zero user or two identical users
cost nothing: no packet of zero_user, identical_users or pivot_clamp falls
more than 0.2% below double precision.

Cycle schedule
--------------

The subband program is bound by dependency chains more than by the lanes'
issue rate: the pivot recurrence and the trailing updates that feed it, the
back substitution's rows, and the scalar commands of every user. The schedule
below keeps all three chains short and lets independent work fill the lanes
and the scalar unit beside them. At the defaults (4 iterations, 8 bisection
steps, 37 SOLVEs and 33 POWERs) and LANES = 3 it takes 14,844 cycles by the
model and 14,786 by the derivation below. The bench adds 542 cycles from one
precoder packet to the next (24,764 measured against a phase sum of 24,222 on
the current RTL), so the schedule should measure about 15,390 cycles against
the 16,000 required. The RTL does not implement it yet, and its measured
phases are given at the end of this section.

The schedule does not yet count the bound of POWER (Power budget). On the
current RTL the bound's lane dot product and compare added 519 cycles to the
workload (25,283 against 24,764, 89281a5), about 16 cycles a POWER, and a
SOLVE whose power is read from T costs 305 more. Counted at the same rate
the schedule comes to about 15,910 cycles with the packet overhead, 90
cycles inside the requirement, so the bound must overlap the q_k tail in the
new schedule to keep a margin.

The schedule needs two changes of arithmetic, stated under Changes of
arithmetic. Without them it takes 16,514 cycles at 3 lanes, which misses
16,000 once the packet overhead is added, and 14,557 at 4 lanes.

Resources and latencies
~~~~~~~~~~~~~~~~~~~~~~~

The engine issues dot products to the lanes one term per lane and cycle, and
the terms of one dot product issue in consecutive cycles on one lane. Column c
of both register file planes belongs to lane c mod LANES, so a dot product
whose result is a matrix entry runs on the lane that owns the entry's column. A
dot product whose result goes to a vector or to the scalar unit (q_ij and Z_k)
may run on any lane, and the sequencer gives it the highest-numbered free lane,
because lane 0 owns columns 0, 3 and 6 and carries the most work of its own. A
result can be read 8 cycles after the last term of its dot product issued:
operand register, two multiply stages, alignment, accumulator, two narrowing
stages and the write.

Every dot product gets its scale E at issue. A scale unit beside each lane
adds the two exponents of every term and keeps the largest over the live
terms, while the first term passes the operand and multiply stages, so the
alignment stage has E when the first term reaches it. This is exactly the E of
Arithmetic, since E depends only on the exponents and the zero encodings, and
no result changes. The exponents come from the lane's own column of either
plane and from a broadcast vector: a column of L from the factor store, a row
of G from an exponent copy of G that the sequencer keeps (36 entries of 8
bits), or E_H. The six-stage delay line of the lanes is removed, about 1,460
flops at 3 lanes. The rule needs every operand to exist when the first term
issues, which the back substitution arranges by issuing its dependent term
first.

A dot product over a row of T or B (Q_k and q_k) or over the diagonal of B
(p1) is split by columns. Each lane sums its own columns at the dot product's
scale whenever it has a free cycle, and a partial-sum adder beside lane 0 adds
the LANES partial sums and narrows the result. The sum is exact in any
grouping, because every term was aligned to the same E. The result can be
read 2 cycles later than a lane result would be.

prc_recip takes an operand every cycle and returns it 7 cycles later. The
pivot process has priority over the scalar unit at its input (see the RECIP
rule under Scalar path). r16_j is written to the register file in the cycle
after r_j returns, so a lane can read it 9 cycles after D_j was sent.

The pivot recurrence of the requirements (diagonal to reciprocal to next
diagonal) is the path from D_j through prc_recip and the update with
r16_j q_(j+1,j) to the final D_(j+1). It is unchanged at 13 cycles (table
below), and this specification reads the requirement's 14 cycles as a bound
on that path. An assertion in prc_sequencer checks it at every pivot of every
SOLVE: D_(j+1) must be sent at most 7 cycles after the later of r_j returning
and q_(j+1,j) becoming readable. Together with prc_recip's fixed 7 cycles
this bounds the path at 14.

The interval from one send to the next is longer, because q_(j+1,j) is a
square of column j+1 after pivot j, which waits on the lane chain of P and the
trailing update (8 + 8 + 1 cycles, under SOLVE and POWER). D_1 is sent 13
cycles after D_0 and every later pivot 16 to 18 cycles after the one before,
17 in most. Pivot 1 of the first bisection SOLVE of an iteration waits 34
cycles, because its column needs the copy of plane A. Read as the interval
between sends, the requirement would be missed by 2 to 4 cycles at every pivot
after the first. Two dot products of the lanes set the interval, so it cannot
reach 14 with today's lane pipeline, and the reading is listed as open in the
design review.

.. list-table:: Pivot recurrence
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - D_j is clamped to d_min and sent to prc_recip
   * - 7
     - r_j returns, r16_j = CF(r_j) and the operands of the update of D_(j+1)
       are registered
   * - 8
     - product r16_j q_(j+1,j), negated, and the larger scale with both
       alignment shifts
   * - 9
     - alignment and sum with D_(j+1)
   * - 10, 11
     - narrowing to SF
   * - 12
     - D_(j+1) is written
   * - 13
     - D_(j+1) is clamped and sent to prc_recip

.. list-table:: Schedule constants
   :header-rows: 1

   * - Constant
     - Cycles
     - Meaning
   * - ``iterations``
     - 4
     - WMMSE iterations at the defaults
   * - ``steps``
     - 8
     - bisection steps at the defaults
   * - ``lane_latency``
     - 8
     - from the last term of a dot product to the first issue that reads its
       result
   * - ``delay_line``
     - 6
     - extra lane latency of a dot product that passed the delay line (current
       RTL only)
   * - ``partial_sum``
     - 2
     - extra latency of a split dot product for the partial-sum adder
   * - ``recip_latency``
     - 7
     - prc_recip, operand to result
   * - ``r16_to_lane``
     - 2
     - from r_j to the first lane issue that reads r16_j
   * - ``pivot_update``
     - 6
     - from the operands of a diagonal update to the updated D, ready to send
   * - ``scalar_latency``
     - 5
     - from a scalar command to the first command that reads its result
   * - ``scalar_recip_latency``
     - 10
     - the same for RECIP
   * - ``lane_to_scalar``
     - 1
     - from a lane's SF result to a scalar command that reads it
   * - ``component_to_scalar``
     - 3
     - from T_kk to a scalar command that reads SF(T_kk.re) or SF(T_kk.im)
   * - ``c_store``
     - 3
     - from the second SMUL of c_k to c_k in the register file
   * - ``decision``
     - 1
     - from p to the decision of a bisection step
   * - ``d_store``
     - 1
     - from the store of D_k to its first use by the pivot process
   * - ``row_exponent``
     - 1
     - from the last entry of a row of T or B to the row's tracked exponent
   * - ``a_load``
     - 64
     - copy of the off-diagonal entries of G from iter SRAM 0 into plane A
   * - ``y_load``
     - 3
     - clear of plane Y and c_k on its diagonal
   * - ``best_load``
     - 66
     - copy of the best B from iter SRAM 1 into plane Y
   * - ``start_exponent``
     - 2
     - from p0 to lo and hi of the scale search
   * - ``beta_convert``
     - 4
     - from the last decision of the scale search to CF(beta)
   * - ``output_post``
     - 1
     - from the last output sample to the post of the output buffer
   * - ``gram_lanes``
     - 4
     - most lanes that the three SRAM ports can feed in the Gram
   * - ``gram_rest_3``
     - 139
     - configuration load, copy of G and drain at 3 lanes, measured as the
       Gram phase of the current RTL less its loads and streams (bench,
       74723be)
   * - ``gram_rest_4``
     - 159
     - the same at 4 and 5 lanes
   * - ``packet_overhead``
     - 542
     - bench cycles from one precoder packet to the next less the phase sum,
       at 3 lanes on the current RTL (bench, 74723be)

Scalar path
~~~~~~~~~~~

prc_scalar is a pipeline that accepts a command every cycle. It keeps the
arithmetic of the single-command unit before it (SMUL, SADD, SUB, SHALF as
SCALE, MOV, RECIP through prc_recip) and its stages:

- Acceptance reads both operands, with the write stage forwarded. The
  read ports take predecoded selects from the sequencer, registered beside
  the 7-bit addresses: a one-hot block of eight registers (address bits 6:3)
  and a one-hot entry in it (bits 2:0). The pending lookups and the
  destination use the same form, so no address decoder follows a flop on
  these paths.
- Stages 1 to 3 form the carry-save rows, the exact product and its
  normalization for MUL, and the alignment, the exact sum and its
  normalization for ADD and SUB. MOV and SCALE take their result in stage 1
  and carry it along.
- Stage 4 rounds, shared by MUL and ADD, into the write stage.
- The register file takes the write stage a cycle later. A command accepted
  5 cycles after its source's command reads the result through the forward
  path.

RECIP sends its operand to prc_recip in stage 1 and reaches the write stage
10 cycles after acceptance. Up to five commands are in the arithmetic stages
at once and up to seven reciprocals in prc_recip. Each result needs the write
stage in one given cycle, so a reservation register keeps the next nine write
cycles. An ordinary command books the cycle 5 ahead and RECIP the one 10
ahead, so a command is refused only where a RECIP accepted 5 cycles before
holds its cycle. Direct writes (list WRITE steps, lane results and
configuration values) share the write stage and wait for a cycle that no
result takes. With a second write port prc_scalar mapped to 29,322 cells on
a532d7a against 28,335 with one on 70a2068 (synthesis as below), and the
bench workload loses no cycle to the wait.

The file holds 72 registers of 35 bits: eight per user, addressed by a base
with the user number in its low three bits, and eight shared.

.. list-table:: Scalar registers
   :header-rows: 1

   * - Address
     - Register
     - Use
   * - 0 + k
     - Delta_k
     - Delta of user k
   * - 8 + k, 16 + k
     - W_k, G_k
     - w_k, and S_k then g_k; later the two candidate D of the next
       midpoints
   * - 24 + k, 32 + k, 40 + k, 48 + k, 56 + k
     - chain registers of user k
     - the receive filter chain, then q_k and Delta_k q_k in POWER and the
       products mu Delta_k of the D sets; user 0's first two also hold the
       scale search's next midpoints
   * - 64 to 71
     - P, sigma^2, mu, lo, hi, 1/P, T0, T1
     - configuration, bisection bracket and the sums over users

The sequencer issues from one command list and keeps the pipeline full by
running each step of a per-user chain for users 0 to 7 in turn. For example,
the receive filter list issues SADD(Q_k, sigma^2) for all eight users in 8
cycles, and user 0's next command, which reads that sum, issues 8 cycles
after its own. A step waits at the head of the list until these rules let it
go:

.. list-table:: Issue rules of the scalar path
   :header-rows: 1

   * - Step
     - Waits while
     - Checked by
   * - any command
     - a source or its destination is pending (from acceptance until its
       result is in the write stage), looked up in prc_scalar for the step's
       three registers
     - assertion in prc_scalar
   * - ordinary command
     - its write cycle is booked
     - assertion in prc_scalar
   * - RECIP
     - the pivot process can send to prc_recip in the next cycle (the pivot
       start, PV_CLAMP, or PV_WAIT, whose reciprocal may return)
     - assertion in prc_sequencer at every send
   * - WRITE
     - its destination is pending, or a result takes the write stage in the
       next cycle
     - assertion in prc_scalar
   * - STORE, TEST_ZERO
     - a register that it reads is pending
     - the same lookup
   * - END
     - any command is in flight
     -

The pivot process keeps priority at prc_recip. A scalar RECIP reaches
prc_recip a cycle after acceptance, so it is held back while the pivot
process might send then. That test is wider than the pivot's own send
condition, but no list with a RECIP runs beside a factorization, so it
costs no cycle.

The users' chains of step 3b overlap in this way, as do the products and sums
of the D sets. POWER forms Delta_k q_k in user k's registers as q_k arrives,
from user 7 down, and adds each product to p2 one user later, so no sum
waits for its product. The zero-forcing scale search forms both possible next
midpoints while it tests the current one, and the move list already starts
the next test from the chosen one.

The plan's issue from nine command lists, one per user and a common one with
a program counter each, is not built. It would let a user's chain start as
soon as its Q_k, Z_k and T_kk are written, while T is still issuing, as the
schedule counts. With one list every step waits for all users, so the chains
start after the last row of T. The sequencer also still reads g_k through
the read ports to find the largest gain and the users on (17 cycles an
iteration).

CMPLE, the flag, MAX and NEG are dropped. The sequencer compares with its own
comparators on the values that it reads, and p takes SUB, which is exactly
SADD(p1, SNEG(x)).

prc_scalar alone maps to 28,494 cells and 3,285 flops (3,320 um2) on commit
d9991da, against 17,261 cells and 1,684 flops for the single-command unit of
1ff20da. The figures come from Yosys on prc_scalar.sv alone with the
libraries, flop mapping and ABC script of ``synth.tcl``, flattened. OpenSTA
on that netlist at SS (LVT, zero wire load, 889 ps) gives 671.9 ps for the
longest path between its flops, from use_reverse_2 to round_exponent in the
ADD normalization (702 ps before), 241 ps from command_valid to its last flop
and 314 ps from a read address to its pending bit. The sequencer's side of
the issue rules, where the three pending bits join the step decision, has not
been synthesized.

Gram
~~~~

The Gram runs in rounds of one entry per lane, each entry a dot product of
64 terms with every term at the same scale. Pass p buffers rows 2p and 2p+1
in the iter SRAMs while its first round forms G_(2p,2p), G_(2p,2p+1) and
G_(2p+1,2p+1) from the words being loaded, and the later rounds pair the
buffered rows with the streamed rows. Lanes 0 and 1 share one streamed row
and lane 2 takes another, so every two cycles the channel SRAM gives two
words and the iter SRAMs three between them. The three entries of the last
pass need no buffered row: G_(7,7) fills the idle lane of pass 1's last round,
and G_(6,6) and G_(6,7) those of pass 2, on the row that round streams.
The 36 entries then take 12 rounds of 64 cycles at 3 lanes (768 cycles), and
10 at 4 lanes, where each load round leaves a lane idle. Beyond 4 lanes the
three ports feed no more lanes.

Zero-forcing start and iterations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The zero-forcing SOLVE and its POWER run like the bisection's below. The
scale search then forms both possible next midpoints while it tests the
current one, so a step takes SMUL(mid, mid), SMUL(., p0), the compare and the
choice, 12 cycles. CF(beta) follows in 4 cycles and the scaling of B0 in 3
groups of one term per row. A three-command list forms p_F from p0, which is
still in REG_T1, while B0 is scaled, and the sequencer keeps it in a
register of its own. When the first iteration keeps no B (step 3f), the
sequencer loads p_F back into REG_T1 after B_best is loaded and runs the same
search and scaling again, about 150 cycles by the counts above (not measured).
No workload subband takes that path, and case los_common does.

T = G B issues a group of 8 terms per row and slot, 192 cycles at 3 lanes.
Once a row of T is written and its exponent tracked, its Q_k (3 cycles on the
busiest lane) and Z_k (1 cycle) go ahead of the next group. Those of rows 0 to
6 add 27 cycles to the sweep, since Z_6 fits beside Q_6, and those of row 7
are the start of the users' phase. Each user's chain of step 3b starts in its
own list as soon as its Q_k, Z_k and T_kk arrive, so the chains of the first
users run while T is still issuing. The sequencer keeps the largest g_k as each one is written and
tests the users on in one cycle after the last. W is summed in increasing k
as the weights arrive, and mu_hi follows the test. When the test turns a live
user off, W is summed again over the users that are on, 35 cycles that the
bench workload never needs.

SOLVE and POWER
~~~~~~~~~~~~~~~

The pivot process sends D_j to prc_recip as soon as its last update is written,
as today. The lanes issue, pivot by pivot and in order of priority: the l and q
of column j and the updates of column j+1, then the products P of pivot j+1,
then the other trailing updates. The forward pass takes what is left. A
trailing update takes the new form given under Changes of arithmetic, A_ik =
N(DOT(A_ik, -(r16_j x P_ikj))) with P_ikj = A_ij conj(A_kj) formed before r_j
returns. Column j+1 after pivot j then waits on column j after pivot j-1
through two dot products (P, then the update), not on r16_j through l. With a_j
the cycle at which column j after pivot j-1 can be read and t_j the cycle at
which D_j is sent:

   a_(j+1) = a_j + 8 + 8 + 1,   t_(j+1) = a_j + 8 + 6.

The squares and products of pivot 0 need only A, so they are formed before
D_0 is sent. That gives t_1 = 13 and t_2 = 31. A column's updates leave their
owner lane one per cycle, so the last entry that a P needs comes a cycle after
the first, which is the 1 in the recurrence. The last pivot is sent at cycle
116 (117 in the model), and back substitution can read r16_7 at 125.

P_ikj waits for its update in plane Y at (i, k), on the lane that owns column
k. That entry is zero and unused until the forward pass reaches column k at
pivot k, and the forward pass's first update of the entry takes no initial
term. A P takes the place once the update before it has read the last one, and
the products of pivot 0 once plane Y is cleared.

The forward pass works only on the nonzero part of Y: Y = L^-1 diag(c) is
lower triangular, so pivot j updates Y_ic for i > j and c <= j only, 84 dot
products instead of 224. The factorization then issues 28 l, 28 q, 56 P, 56
updates and 84 forward updates, 252 one-term dot products. Lane 0 owns 87 of
them, lanes 1 and 2 own 72 and 65, and the 28 q go to lanes 2 and 1 first, so
87 cycles of issue sit under the 126 cycles of latency.

The back substitution computes B_ic as one dot product per row and column,
Y_ic r16_i (left out for c > i, where Y_ic is zero) and conj(l_ki) B_kc for
k > i. The term with B_(i+1,c), the one solved just before, issues first, so
every operand exists at the first term and the scale unit gives E exactly.
Row i of column c starts once B_(i+1,c) can be read. Lane 0 owns columns 0, 3
and 6 with 36 + 33 + 30 = 99 terms, so the back substitution is issue-bound at
3 lanes: the chain of column 0 alone takes 92 cycles. Rows 7, 6 and 5 are
short, and lane 0 waits 10 cycles for their results (cycles 3 to 7, 14 to 16,
25 and 26 from its first issue) unless q_k fill them.

POWER starts q_k once row k of B is written and its exponent tracked. A q_k
waits for the back substitution of row k-2 and goes ahead of every row below
it, and p1 waits for the last diagonal entry. Each Delta_k q_k is formed in
user k's list as q_k arrives, and p2 is summed in decreasing k (Changes of
arithmetic).

For example, take a bisection step at 3 lanes and count cycles from the first
back substitution issue. Lane 0 issues the three one-term dot products of
row 7 at cycles 0 to 2 and can read row 7 only at 8. q_7 needs the whole row
and its exponent, so it cannot issue before 11, and lane 0 stays idle from 3
to 7. Its other 5 idle cycles are filled by q_7 and q_6. From cycle 8 lane 0
issues without a gap its remaining 96 back substitution terms and the 15
lane-0 terms of q_7 to q_3. The last term of row 0 issues at 118, and row 0
can be read at 126, where the back substitution ends. While lane 0 waits for
row 0 it issues q_2, q_1 and p1 (119 to 127), and q_0 follows at 128 to 130.
q_0 reaches the scalar unit at 141 after the lane latency, the partial sum and
the write. q_2 arrived at 132, and user 2's SMUL and the SADDs of users 2 and
1 end at 147, while user 0's SMUL ends at 146, so user 0's SADD waits one
cycle. That SADD, SMUL(mu, p2) and SUB end at 162 and the decision at 163, so
POWER takes 37 cycles after the back substitution.

Giving back substitution priority over every q_k would leave all eight q_k at
the end of lane 0's work. They would then reach the scalar unit 3 cycles
apart while each SADD of p2 takes 5, which costs 264 cycles in all at 3 lanes
(Variants).

Bisection step
   While a SOLVE runs, the users' lists form the D of both possible next
   midpoints. After the decision the chosen D set is stored, D_0 first, and
   pivot 0 is sent in the next cycle. A copy engine of its own loads A from
   iter SRAM 0 as soon as the factorization has last read plane A, so the
   load hides under the back substitution. Plane Y is cleared and takes c on
   its diagonal once POWER's last sweep has issued. Back substitution writes
   B to iter SRAM 1 as today, and after the last step the best B is copied
   back into plane Y.

Output
   The column norms take 8 terms on their own column's lane, and the output
   groups issue as today, 32 x 2 x ceil(8 / LANES) groups of 8 terms, without
   the delay line.

Derived count
~~~~~~~~~~~~~

The table gives each phase's cycles at LANES = 3, as the larger of the issue
bound (lane slots, scalar slots and SRAM ports) and the latency bound
(dependency chains) of one instance. The model's figures come from
``python3 -m model.schedule`` on the constants above at 3a3503d, and
tests/test_schedule.py holds the model to this table.
A phase ends in the cycle in which its last result can be read, which is
where the next one starts on the critical path, so the model's phases add up
to its total. A result can be read 8 cycles after the last term of its dot
product, so a phase whose lanes issue for N cycles ends N + 7 cycles after its
first issue.

.. list-table:: Subband cycles of the schedule at LANES = 3
   :header-rows: 1

   * - Phase
     - Count
     - Issue
     - Latency
     - Derived
     - Model
   * - Gram and configuration load
     - 1
     - 768 + 139
     - 64 + 8 a round
     - 907
     - 907
   * - Zero-forcing start
     - 1
     - 240
     - 443
     - 443
     - 449
   * - T = G B with Q_k and Z_k
     - 5
     - 219 (192 for the final T)
     - 15
     - 1,103
     - 1,103
   * - Receive filters, weights, users on, mu_hi
     - 4
     - 29
     - 61
     - 244
     - 252
   * - SOLVE: D and factorization
     - 36
     - 87
     - 126 (136 for SOLVE(mu_hi))
     - 4,576
     - 4,620
   * - SOLVE: back substitution
     - 36
     - 119 (109 for SOLVE(mu_hi))
     - 92
     - 4,496
     - 4,496
   * - POWER and decision
     - 32
     - 12
     - 37
     - 1,184
     - 1,184
   * - POWER from T = G B
     - 0
     -
     -
     - 0
     - 0
   * - Loading the best B
     - 4
     - 66
     - 66
     - 264
     - 264
   * - Column norms, exponents and output V
     - 1
     - 1,560
     - 1,569
     - 1,569
     - 1,569
   * - Total
     -
     -
     -
     - 14,786
     - 14,844

The zero-forcing start is the sum of its parts: D of every user (12), the
factorization (125), back substitution (126), POWER without the decision
(36), the scale search (2 + 10 + 8 x 12 = 108) and the scaling of B0 (36).
Its issue bound is lane 0's work in them. T issues its groups in 192 cycles
and the Q_k and Z_k of rows 0 to 6 in 27 more, and its last result can be
read 7 cycles after that, 226 in all. The final T has no Q_k and Z_k, 199.
The users' phase is the chain of user 7 from its last T group: Q_7 (13, and 1 to
the scalar unit), I, S, RECIP(S), u, a and g (40), then the largest g, the
test and mu_hi (7). Of the phase's 128 scalar commands only 29 are left when
T ends. A bisection SOLVE takes 1 cycle to store D_0, 116 to the last pivot
and 9 to r16_7, and SOLVE(mu_hi) 10 more to form its D. The back substitution
of a bisection SOLVE is lane 0's 99 terms, 15 terms of q_7 to q_3 and 5 idle
cycles, 119 cycles of issue and 126 to its last result. That of SOLVE(mu_hi)
has no POWER behind it and keeps all 10 idle cycles, 116. POWER takes the 37
cycles of the example under SOLVE and POWER. POWER from T counts nothing
here, since the bench workload clamps no pivot. The column norms start once
the last T group has issued, 7 cycles before T ends, so the output phase
holds the last 17 of lane 0's 24 norm cycles, 7 to the last norm's result and
1 to the exponents, 1,536 cycles of groups, 7 to the last group's result and
the post, 1,569 in all.

Variants
~~~~~~~~

The model counts each choice of the schedule against its alternative
(``python3 -m model.schedule --lanes N --variant NAME`` at 3a3503d). At 5
lanes a row still takes two slots, and every count is within 50 cycles of the
4-lane one except with split dot products in lockstep (190 more).

.. list-table:: Schedule variants
   :header-rows: 1

   * - Variant
     - 3 lanes
     - 4 lanes
   * - schedule
     - 14,844
     - 12,854
   * - POWER summed in increasing k
     - 15,801
     - 13,844
   * - trailing updates through l
     - 15,557
     - 13,567
   * - both, no change of arithmetic
     - 16,514
     - 14,557
   * - P in a store of its own
     - 14,751
     - 12,810
   * - dependent term last, delay line
     - 15,041
     - 13,150
   * - dependent term last, scale bound
     - 14,791
     - 12,563
   * - split dot products in lockstep
     - 15,263
     - 13,301
   * - one clamped SOLVE, power from T
     - 15,034
     - 12,983
   * - SOLVE(mu_hi) only when needed
     - 13,916
     - 11,998
   * - back substitution ahead of every q_k
     - 15,108
     - 12,854

Each row changes one thing:

- POWER as specified today sums p2 in increasing k, so the whole chain of
  seven SADDs waits for q_0, the last row of B (30 cycles a POWER).
- Trailing updates formed as today, through l_ij = N(A_ij r16_j), put r16_j
  in front of every column's chain: 18 to 27 cycles a pivot, and the last
  pivot at cycle 138 instead of 117. At 4 lanes the model then gives 13
  cycles for the first pivot, 17 to 27 for the others and 137 from the first
  to the last, close to the current RTL's measured 13, 18 to 28 and 136 cycles
  a factorization. This is the one place where the model was compared with
  the RTL.
- A store of 21 CF entries for P (840 flops) would let P run on any lane and
  the P of pivot 0 start before plane Y is cleared. It gains 93 cycles, too
  few for its flops and write port.
- With the dependent term last, the earlier terms of a back substitution row
  must wait for E, either in today's delay line or with an upper bound of the
  exponent of B_(i+1,c) as E. The bound changes rounding and gains 53 cycles,
  so the schedule keeps the exact order.
- Without the partial-sum adder a split dot product needs every lane at once
  and waits for the back substitution to leave them all free.
- If the power of a clamped SOLVE is taken from T = G B, as the POWER rule
  under change may require, the affected SOLVE costs one T sweep, the column
  norms and their sum, 190 cycles at 3 lanes and 129 at 4. The bench workload
  clamps no pivot.
- SOLVE(mu_hi) is needed only when no midpoint is feasible, and the subband
  program now runs it only then (step 3e), which also keeps a clamp in it
  from setting the status when a midpoint is feasible. In the schedule model
  it leaves the bench workload, where every iteration has a feasible
  midpoint, 928 cycles shorter. The derived count above still includes it.
- With back substitution ahead of every q_k, the q_k issue only in lane
  cycles that the back substitution leaves free, which puts them all at the
  end of lane 0's work (SOLVE and POWER). At 4 lanes lane 0 has free cycles
  to spare and the count does not change.

Lane count
~~~~~~~~~~

The requirements accept 3 to 5 lanes and ask that cycles outside the pivot
recurrence scale inversely with the lane count. This schedule does not meet
that. Taking the row "SOLVE: D and factorization" as the pivot recurrence's
share, the model (``python3 -m model.schedule --lanes N`` at 3a3503d) gives:

.. list-table:: Cycles outside the factorization against inverse scaling
   :header-rows: 1

   * - Lanes
     - Total
     - Factorization
     - Rest
     - Rest scaled from 3 lanes
   * - 3
     - 14,844
     - 4,620
     - 10,224
     - 10,224
   * - 4
     - 12,854
     - 4,584
     - 8,270
     - 7,668
   * - 5
     - 12,850
     - 4,580
     - 8,270
     - 6,134

At 4 lanes the rest misses inverse scaling by 602 cycles, and a fifth lane
gains 4 cycles. The Gram's three SRAM ports feed at most 4 lanes, and T and
the output issue a row in ceil(8 / LANES) slots, two at both 4 and 5 lanes.
Much of the rest does not depend on the lane count at all: the back
substitution's column chains (92 cycles for column 0), the users' scalar
chains, the POWER tail and the copy of the best B. At 4 lanes the users' phase even grows from
252 to 316 cycles, because T ends sooner and leaves more of their chains
exposed.

A fourth SRAM port, or a Gram whose rounds scale with the lanes, would let the
Gram use a fifth lane. The model then gives 735 cycles for the Gram and
12,786 in all at 5 lanes (``--lanes 5 --set gram_lanes=5``), against 10,714
for inverse scaling. Narrowing the accepted range to 3 and 4 lanes would
remove the 5-lane case but leave the 602 cycles at 4 lanes. None of these has
been decided, and the requirement stands as written, so the conflict is open
in the design review.

Changes of arithmetic
~~~~~~~~~~~~~~~~~~~~~

The schedule needs two changes to the subband program, and both are made.
SOLVE and POWER in Subband program, the model (``solve`` and ``power`` in
``model/prc_model.py``), the expected outputs of tests/cases and the RTL
(Current RTL) follow them:

1. The trailing update of the factorization is A_ik = N(DOT(A_ik,
   -(r16_j x P_ikj))) with P_ikj = N(DOT(A_ij x conj(A_kj))) and A_kj, A_ij
   the values before pivot j divides column j. l_ij = N(DOT(A_ij x r16_j))
   stays as it was for the forward pass and the back substitution. The old
   rule rounded A_ij r16_j to CF and the new one rounds A_ij conj(A_kj), so
   the update is still one rounding of an exact product and one rounding of
   the sum.
2. p2 is summed in decreasing k: p2 = SADD over the users that are on, from
   k = 7 down to 0, of SMUL(Delta_k, q_k). Only the order of the SADDs
   changes.

With both changes ``python3 -m model.acceptance`` (1,230 channels) passes at
every SNR on the model of commit efe0621. The mean sum-rate ratio to
double precision is 1.0000 at 0, 10, 20 and 30 dB, and the worst channel is
at 0.9966 (10 dB), as before the changes. The largest identity error of
POWER is 2^-14.7 R over the acceptance run (2^-14.9 before) and 2^-14.2 R
over the committed cases, 198 of 40,590 POWER evaluations read the power
from T, and the smallest output shift of the acceptance run is 11.

One committed case fell below the premise that Power budget took before.
Column 3 of lost_column, whose subband also loses column 7 and sets the
clamp status, has an output shift s_j of 8 (9 before the changes), so Power
budget now takes s_j >= 8, for a bound of P (1 + 2^-8.88), still inside the
allowance of 2^-8. The sigma^2
of case negative_c was chosen again (mantissa 11,986,633), because the new
rounding moved c_3 away from the CF conversion corner that the case holds.
Case saturated_final_t now takes the saturated_t channel of seed 7 with two
bisection steps, P = 2^82 and sigma^2 = 1.5 x 2^40, because the channel of
seed 6 now sends every column at x_j = -32, which hides the rounding of
T_40 that the case is built to show.

What the RTL must meet
~~~~~~~~~~~~~~~~~~~~~~

The count holds only if the RTL meets the constants above and these rules:

- The scale unit has E within the 3 cycles from issue to alignment, which
  takes reading the exponents of a whole column of a plane and the L column,
  8 adds and an 8-way maximum.
- The sweep engine issues any ready one-term dot product in any free cycle of
  its lane, with a scoreboard entry for every register file entry, as the
  model's list scheduler does. Today's sweep list and forward-pass stream
  issue by groups.
- Lanes that work on different rows at once read different entries of L and
  of 1/D, so each lane needs a read port of its own on the factor store and on
  r16 instead of today's one broadcast read, roughly 4,500 cells at 3 lanes.
  The q vector and the scalar unit's direct write port must take a result
  from every lane in the same cycle, which the model assumes without counting
  any conflict.
- The scalar path takes a command every cycle at 5 cycles of latency in
  today's stages at 889 ps, and the register file never runs out (the model
  counts no register pressure).
- One more cycle of lane latency costs 578 cycles (15,422 by
  ``python3 -m model.schedule --set lane_latency=9`` at 3a3503d), which meets
  16,000 with the packet overhead by 36 cycles. One more cycle of scalar latency costs 286
  (``--set scalar_latency=6``), and one more in any other constant at most
  70.
- The partial-sum adder finishes 2 cycles after a lane's result would.
- The copy engine for A runs beside the lanes, and plane A's write port is
  free for it during the back substitution.
- Every user is on and no pivot is clamped. That holds for the bench
  workload: the model's trace of its 6 subbands (run_subband on the channels
  of make_cases' workload, 03c9ea7) has all 8 users on in every iteration and
  no clamped pivot. Users that are off leave the count as it is, since their
  rows are still swept.
- The best B is copied every iteration. The copy could be skipped when the
  last step was feasible, in 13 of the workload's 24 iterations by the same
  trace. All 24 have a feasible midpoint.
- The remainder of the Gram (139 cycles) is the current RTL's.

Current RTL
~~~~~~~~~~~

The current RTL runs an older schedule in which T, the output and back
substitution rows 5 to 0 pass the delay line, split dot products run on all
lanes at once, and the scalar path issues from one command list (Scalar
path). Before the scalar pipeline its phases, measured on the RTL for one
subband whose users' gains spread over 30 dB, added up to 24,222 cycles at 3
lanes. Assertions in prc_sequencer check that no
engine reads c_k or CF(beta) before its conversion is written and that no back
substitution term reads a pending entry. The decision states of the
zero-forcing search and of POWER compare scalar reads registered in the cycle
before, so further assertions check that those reads have not changed, and
that the bound of POWER, whose q_k is aligned a stage early, aligned the q_k
that its descriptor names.

The RTL computes the arithmetic of Changes of arithmetic within that older
schedule. The products P_ikj of pivot j go to plane Y at row k and column i.
Y = L^-1 diag(c) is lower triangular, so the factorization has no other use
for that entry before back substitution writes B there, and the entry sits
on the lane of column i, which runs the update of A_ik. The trailing
update then reads A_ik from plane A, P_ikj from plane Y and r16_j from the
broadcast, and the forward pass yields its Y read port while a trailing
update issues. The sweep list of a pivot j runs the trailing updates of
columns j+1 and j+2, l of column j, the q of column j+1, the P of pivot j+1
for column j+2, the other trailing updates, the other P of pivot j+1 and the
copy of l. The P of pivot j+1 replace those of pivot j in plane Y, so each
follows the update that reads its entry, and an assertion checks that order
and that no update reads a P before it is written or before r16_j. POWER
forms q_k from row 7 up and sums p2 in the same order.

The testbench's workload run measures 25,654 cycles per subband at 3 lanes on
commit 1c3a37f, against 25,283 before the changes, or about 10 cycles
more per SOLVE. The user-on decision, which takes its gains from held reads,
adds one more cycle in each of the four iterations. The list now has about
twice as many sweeps a pivot, each ending in an idle issue cycle, and the P
of pivot j+1 must wait for the trailing updates of pivot j. The schedule
above avoids both by issuing single dot products from a scoreboard. The table below was measured
before the changes and before the scalar pipeline, and the 4- and 5-lane
figures have not been measured since.

With the scalar pipeline the workload run measures 22,220 cycles per subband
at 3 lanes on commit 55a1899 (``signoff run signoff/prc.toml --only bench``).
The table after the phases counts the cycles of one steady-state subband of
that run in the sequencer's states, on 1ff20da and on 55a1899. The users'
phase loses most of its cycles, since the eight chains now share the
pipeline, and POWER's scalar tail now ends about 8 cycles after the bound's
lane result instead of waiting on its own sums. Much of that gain moves to
IT_NEXT_STEP, which now waits for the lanes' copy of A and clear of Y that
POWER's scalar tail used to hide (33 cycles a bisection step against 10).
MOV and SCALE now take 5 cycles instead of 1 and 2, which costs 2 cycles in
each IT_MU_HI. SOLVE_FACTOR grows by about a cycle a SOLVE, which we have not
traced.

.. list-table:: Subband cycles by phase, current RTL
   :header-rows: 1

   * - Phase
     - Count
     - 3 lanes
     - 4 lanes
     - 5 lanes
   * - Gram and configuration load
     - 1
     - 1,675
     - 1,055
     - 1,055
   * - Zero-forcing scale search
     - 1
     - 301
     - 293
     - 293
   * - T = G B (iterations and final)
     - 5
     - 1,045
     - 725
     - 725
   * - Q_k and Z_k
     - 4
     - 260
     - 256
     - 288
   * - Receive filters, weights, users on, mu_hi
     - 4
     - 3,760
     - 3,760
     - 3,760
   * - SOLVE: load A and diagonal of Y
     - 37
     - 452
     - 452
     - 452
   * - SOLVE: D of every user
     - 37
     - 279
     - 279
     - 279
   * - SOLVE: factor with forward pass
     - 37
     - 5,328
     - 5,032
     - 5,069
   * - SOLVE: back substitution
     - 37
     - 5,587
     - 4,625
     - 4,699
   * - POWER: q_k and p1 sweeps
     - 33
     - 1,749
     - 1,749
     - 2,046
   * - POWER: rest of the scalar sum
     - 33
     - 1,633
     - 1,633
     - 1,368
   * - Bisection bookkeeping and loading the best B
     - 36
     - 556
     - 564
     - 660
   * - Column norms, exponents and output V
     - 1
     - 1,597
     - 1,079
     - 1,078
   * - Total
     -
     - 24,222
     - 21,502
     - 21,772

The testbench's workload run measures 24,764 cycles from one precoder packet
to the next at 3 lanes and 22,050 at 4 lanes, 542 and 548 more than the phase
sums.

.. list-table:: Cycles of one workload subband by sequencer state, scalar path before and after
   :header-rows: 1

   * - States
     - 1ff20da
     - 55a1899
   * - IT_USER to IT_MU_HI: receive filters, weights, users on, mu_hi
     - 3,872
     - 1,064
   * - ZF_VALUES to ZF_BETA_READ: zero-forcing scale search
     - 226
     - 178
   * - POWER_INIT: POWER's scalar tail
     - 1,716
     - 627
   * - IT_NEXT_STEP: wait for the next SOLVE's loads
     - 320
     - 1,056
   * - SOLVE_D: D of every user
     - 339
     - 74
   * - SOLVE_FACTOR
     - 11,282
     - 11,322
   * - every other state
     - 7,898
     - 7,898
   * - Subband
     - 25,653
     - 22,219

The state counts come from a probe added to a scratch copy of prc_sequencer
for the fourth of the workload's six subbands. The subband sum is a cycle
shorter than the bench figure, which is taken from one precoder packet to the
next.

The current RTL runs the bisection without the leading SOLVE(mu_hi) (Subband
program, step 3e) and scales the zero-forcing start on p0 alone (step 2).
Its workload run measures 21,148 cycles per subband at 3 lanes on 977fa85
(21,154 on 089ac6d, where the start's search waited for the margin's
addition). None of the workload's updates keeps no step, so none solves at
mu_hi and none takes the fallback of step 3f. Each POWER's list forms the margin and the limit in two more
commands before the choice, the zero-forcing B goes to iter SRAM 1 one column
a cycle, and the output exponents take a cycle each after a short list that
adds the margin.

In place-24 (runs/route-23.rst) the longest paths of the sequencer were the
reads of the scalar file, which the list and the state machine take back and
compare in the cycle of the read, and the step decision of the list. We
shortened them without changing a result:

- The file's multiplexers and the pending lookups take predecoded selects
  (Scalar path), and the list's start entry is looked up beside its address
  instead of from the decoded address.
- IT_MAX, the zero test of a user and the zero-forcing start exponent take
  the held read of the cycle before. IT_MAX compares each gain a cycle after
  its read, and its last compare reads g_0 again, which is the first cycle
  of IT_ON, so the two states still take 17 cycles. A user's live flag is
  written a cycle after its TEST_ZERO step, and an assertion checks that no
  step reads the flag in that cycle.
- Every next value of the list is formed for a list start, a moving step and
  a holding step, so that the step decision only drives the last mux. The
  same holds for the result count of the sweeps, which picks its sum from
  one-hot counts.
- A scalar RECIP now waits through the whole of PV_WAIT (Scalar path).
- cf_align aligns the minor component of both orders beside the exponent
  compare and shifts it by the exponent distance with no adder before the
  shifter. The ADD normalization counts its leading zeros with a tree beside
  the shift. A Yosys SAT proof shows each equal to the form before it.

ZF_CHECK now takes its start exponent a cycle later, so the workload run
measures 22,221 cycles per subband on fe569bf. The table gives the setup
slack of the worst path of each group on the synthesized netlist (``make
synth``, OpenSTA at SS with flow/constraints/prc_func.sdc, ideal clocks and
no wire load), on de27024 and fe569bf. The slacks of one group move by up to
100 ps from one synthesis to the next, since ABC maps the whole block at
once.

.. list-table:: Setup slack (ps) of the scalar read and list paths in synthesis
   :header-rows: 1

   * - Path group
     - de27024
     - fe569bf
   * - command_a to gain_floor (held_a from fe569bf)
     - 23.6
     - 187.4
   * - command_a to start_exponent_held (held_a from fe569bf)
     - 26.2
     - 245.9
   * - command_a to user_live (held_a from fe569bf)
     - 126.0
     - 376.9
   * - command_b to held_b_times16
     - 144.2
     - 251.9
   * - step to command_b
     - 42.4
     - 115.6
   * - step to step
     - 63.6
     - 151.1
   * - step to u_scalar.write_value
     - 80.2
     - 254.9
   * - lane_column to pending
     - 22.4
     - 75.9
   * - held_a to pair_aligned
     - 32.9
     - 73.4
   * - u_scalar.use_reverse_2 to round_exponent
     - 26.9
     - 200.9
   * - state to command_a and command_b
     - 103.4
     - 73.6

The sequencer keeps 3,322 flops against 3,268 and prc_scalar its 3,275, and
the block maps to 146,445 cells against 145,857. Placement has not been run
on this RTL. The step decision still joins the three pending lookups in
prc_scalar, across the die, and drives the list's registers in the same cycle
(60.1 ps from the destination select to the read selects).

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

LANES sets the number of complex MAC lanes, 3 by default and legal from 3 to
5. Every unit is one module under ``rtl/``. The top ``prc`` instantiates the
units and the eight SRAM wrappers and holds the muxes that share each SRAM's
single port.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - prc_lane (x LANES)
     - 16 x 16 complex multiply in two stages (Booth rows reduced to
       carry-save form, then one add), alignment shift, 40-bit accumulator
       closing in one cycle, CF and SF narrowing, and operand registers of
       its own for the forward pass on Y
   * - prc_factor_rf
     - two planes of 8 x 8 CF entries, D and 1/D, flattened LANES-wide
       reads, the operand reads of the forward pass on Y, one pivot read,
       one write port per plane
   * - prc_recip
     - reciprocal pipeline, SF in and SF out
   * - prc_scalar
     - SF register file and operations for the per-user scalars
   * - prc_sequencer
     - the subband program, loop counters, SRAM address generation
   * - prc_stream_in
     - port registers of the channel stream, packet parser, configuration,
       channel buffer writes and copies
   * - prc_stream_out
     - precoder packets from the two output buffers
   * - prc_slot_ctrl
     - strobe port register, slot_done and slot_error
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
   the sequencer owns it otherwise. The subband index, E_H and configuration
   copy of a buffer are written with the first data word of its packet, from
   the header held in the write data register. The sequencer writes output buffers 0, 1,
   0 and so on, and posts each with its header. prc_stream_out owns an output
   SRAM's port from the post until the packet's last word has left.

Input registers
   chan_data, chan_last and chan_valid go straight from their pins into
   port registers in prc_stream_in (port_data, port_last and port_valid),
   and slot_strobe into one in prc_slot_ctrl. No input reaches any other
   flop or any decode, and the parser works on the word in the port
   registers one cycle after it was transferred.
   chan_ready is driven from a flop whose input comes from the parser, so
   it reacts to a word two cycles after the transfer. If the last word of
   the packet that fills the fourth buffer is taken in cycle t, chan_ready
   is high in t + 1 and low from t + 2, and the word taken in t + 1 is the
   one word that can arrive with no buffer free. It is parsed at once
   unless it is a channel header. A channel header waits in the port
   registers, which serve as a one-word skid buffer, with chan_ready low
   until a buffer is released. chan_ready rises in the cycle after the
   release, and the header is parsed in that cycle. A drop is found one
   cycle after its word was transferred.
   prc_slot_ctrl registers the packet events of prc_stream_out as well as
   the strobe, so a drop, a strobe and a slot close all show on slot_done
   and slot_error in the second cycle after the event, and events of the
   same cycle give one pulse. A strobe is judged against the slot as it
   stood at the start of its own cycle.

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
packet_sent groups, registers the strobe and both groups, and drives
slot_done and slot_error from flops.

.. list-table:: prc_scalar ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - clk, rst
     - in
     - clock and synchronous reset
   * - command_valid
     - in
     - a command is accepted in every cycle that it is high
   * - command_op[3:0], command_dst[6:0], command_a[6:0], command_b[6:0], command_imm[9:0]
     - in
     - operation, destination and source registers, signed exponent offset
   * - write_enable, write_addr[6:0], write_data[34:0]
     - in
     - direct write of an SF register (lane results, configuration)
   * - read_addr_a[6:0], read_data_a[34:0], read_addr_b[6:0], read_data_b[34:0]
     - in, out
     - two combinational reads of the register file
   * - pending_a, pending_b, pending_dst
     - out
     - pending bits of read_addr_a, read_addr_b and command_dst
   * - write_free, direct_free
     - out
     - a command accepted now has its write cycle; a direct write now has
       the write stage
   * - busy
     - out
     - a command is in flight
   * - recip_request, recip_operand[34:0], recip_done, recip_result[34:0]
     - out, out, in, in
     - use of the shared prc_recip

The operations are MOV, MUL (SMUL), ADD (SADD), SUB (SADD with the second
operand negated), SCALE (exponent plus command_imm, zero stays zero) and
RECIP. The encodings are in prc_scalar, and Scalar path gives the pipeline
and the rules that the sequencer keeps when it issues.
prc_recip has in_valid, in_data[34:0], out_valid and out_data[34:0], with a
fixed latency of at most 8 cycles, and accepts a new operand every cycle.

Area by unit
~~~~~~~~~~~~

The plan sized the block at about 49,500 logic cells before buffering and
8,300 flops with four lanes, 45,000 cells with three. It gave the cells of
each unit but did not split the flops. The table below sets those estimates
against a synthesis that keeps the hierarchy. ``flow/scripts/unit_area.tcl``
maps the RTL as ``synth.tcl`` does, with the same libraries, flop mapping
and ABC script, but without flattening, and writes ``stat`` for every module
instance to ``synth_unit_stat.txt`` among the reports. The figures come from
commit 4dbcc93 with::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
     WORK_HOME=$PWD/build/units NUM_CORES=1 \
     DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
     SYNTH_SCRIPT=$PWD/flow/scripts/unit_area.tcl \
     do-yosys-canonicalize do-yosys

A unit's cells are all the library cells of its instance and of the clock
gates inside it, flops included, and a wrapper's SRAM macro counts as one
of its cells. No logic is shared or removed across a unit's ports here, so
the total is 13% above the flat netlist of ``make synth`` on the same
commit (135,781 cells and 21,863 flops). The flat netlist keeps the
register names, so its flops are given by unit as well, while its logic
cells carry no unit. Note that ABC maps an unchanged unit differently when
another unit changes. On 03c9ea7, before the port registers, the same
command gave 17,622 cells for lanes 1 and 2 against 18,097 here (152,795 in
all), so the cell figures hold to a few percent.

.. list-table:: Cells and flops by unit, planned and synthesized
   :header-rows: 1
   :widths: 16 9 10 8 8 49

   * - Unit
     - Planned cells
     - Cells
     - Flops
     - Flops, flat
     - Contents of the flops (flat netlist)
   * - prc_lane, each of 3
     - 4,500
     - 17,954 (lane 0), 18,097 (lanes 1 and 2)
     - 1,935
     - 1,935
     - delay line (486), issue queue of tags, scales and formats (248),
       both multiplier stages (266), operand registers A, B, bulk and
       initial (240), the two 40-bit accumulators (80); the rest are the
       alignment, narrowing and result stages
   * - prc_factor_rf
     - 15,000
     - 36,342
     - 9,400
     - 9,288
     - the A and Y planes (2 x 64 entries of 40 bits, 5,120), factor
       values (1,120), the L, U and Y_j buffers (640 each), C and Q (320
       each), D (280) and R (208)
   * - prc_sequencer
     - 3,500
     - 30,490
     - 3,092
     - 3,076
     - saved rows of B (320), the Gram diagonal (280), exponents by row
       and column of B, T, C and L (304), lane picks and pending masks of
       the register file (256), the update, pair and power pipelines,
       the configuration loaded for the subband, loop counters and state
   * - prc_scalar
     - 3,000
     - 17,992
     - 1,684
     - 1,674
     - 32 SF registers of 35 bits (1,120) and the multiply, add and round
       pipeline (554)
   * - prc_recip
     - 5,000
     - 8,093
     - 383
     - 383
     - seven pipeline stages: mantissa, seed, correction and Newton terms,
       and the exponent and valid bit of each stage
   * - prc_stream_in
     - 2,000
     - 2,394
     - 599
     - 599
     - configuration copies of the four channel buffers (312) with their
       subband index and E_H (44), the configuration (78), port registers
       (66), SRAM write data and address (72), parser state, word count
       and buffer allocation (27)
   * - prc_stream_out
     - 1,000
     - 2,611
     - 486
     - 484
     - four-word skid FIFO (260), header copies of both output buffers
       (122), output register (67), read issue and FIFO control (35)
   * - prc_slot_ctrl
     - 500
     - 139
     - 26
     - 26
     - strobe port register, packet events (15), slot state (8),
       slot_done and slot_error
   * - prc_sram_256x64 and prc_sram_128x64, 8 SRAMs
     - 1,500 with the clock gate and reset synchronizer, 8 SRAMs
     - 1,032 with the 8 macros
     - 512
     - 512
     - read data registers, 64 bits a SRAM
   * - prc_reset_sync
     - see above
     - 6
     - 2
     - 2
     - the two synchronizer stages
   * - prc, top level
     - none
     - 805
     - 14
     - 14
     - the reciprocal's owner queue (8 owners and two 3-bit pointers);
       its cells are mostly the SRAM port muxes, with the clock gates of
       the lanes and the reciprocal
   * - Total
     - 45,000
     - 154,052
     - 22,003
     - 21,863
     -

The register file is 2.4 times its estimate, the lanes 4.0 times, the
scalar unit 6.0 times and the sequencer 8.7 times. The stream input and
the reciprocal come within a factor of 1.7, the stream output is 2.6 times
its estimate and the slot controller a quarter of it. The flops (21,863
against 8,300 planned at four lanes) take 6,375 um2, 29% of the flat
netlist's 22,056 um2 with the SRAMs.

The table predates the scalar pipeline, and the unit run has not been
repeated since. prc_scalar alone now maps to 28,494 cells (Scalar path),
about 10,500 more than its row, and its 3,285 flops are the 72 registers
(2,520) and the pipeline with its reservations and pending bits (765).

Floorplan and clocking
----------------------

The block is one flat macro whose floorplan follows the data flow from west to
east: channel SRAMs and the stream input on the west edge, the lanes and the
factor register file in the middle, the output SRAMs and the precoder stream on
the east edge. The flow scripts in ``flow/scripts`` compute every position below
from the core box and the SRAM sizes, so the figures here are those of the
current synthesis, and they move with it.

Outline
~~~~~~~

The die is fixed at 242.622 x 194.940 um (47,297 um2). It was sized from the
netlist of the RTL freeze (9fa00c1) and stays as it is, so reworked RTL must
fit it. At that freeze every flop was counted at the size of its scan twin
(SDFHx1, 0.3645 um2, against 0.2916 um2 for DFFHQNx1), since the scan swap
comes right after the floorplan is made. The eight SRAMs take 6 x 16.72 x
42.0 + 2 x 16.72 x 21.6 = 4,936 um2. The core had to hold both at 52%
utilization, 1.25 wide to 1 tall:

- cells: 18,667 um2 (134,306 cells, 21,386 of them flops), SRAMs 4,936 um2
- core area: (18,667 + 4,936) / 0.52 = 45,390 um2
- height: sqrt(45,390 / 1.25) = 190.56 um, rounded up to whole row pairs
  (0.54 um) to 190.62 um
- width: 1.25 x 190.62 = 238.28 um, rounded up to a whole number of sites
  (0.054 um) to 238.302 um

The die adds a margin of 2.16 um (8 rows, 40 sites) on every side, which is the
2 um SRAM keep-out rounded up to the row and site grid. An SRAM flush with the
core edge then keeps its keep-out inside the die. ``outline.tcl`` takes the die
from the flow's settings (PRC_DIE) and reports the starting utilization of the
netlist it is given, and ``check_floorplan.tcl`` fails on any other die. The
netlist of ee3780b (18,747 um2 of cells) starts at 52.1% in this core.

Note that the synthesized size is far above the estimate of the unit table: 134,000 cells and
18,700 um2 at 3 lanes against about 50,000 cells and 7,000 um2 at 4, mostly
from 21,400 flops against 8,300 (the lanes' delay lines and the register file's vectors).

Bands
~~~~~

Coordinates below are in um from the core's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Band
     - x
     - Contents
     - Free area
     - Density after placement
   * - West
     - 0 to 52.72
     - chan SRAMs 0 and 1 flush with the west edge (MY), chan SRAMs 2 and 3
       at x 34.02 (R0), with a 17.3 um pin channel between the columns; the
       stream input logic in the gap between the north and south SRAMs
     - 6,580 um2
     - 41.3%
   * - Center
     - 52.72 to 219.58
     - the bit-sliced lanes and register file, the reciprocal, scalar unit
       and sequencer; iter SRAM 0 at the north edge and 1 at the south edge
     - 30,825 um2
     - 54.4%
   * - East
     - 219.58 to 238.30
     - out SRAMs 0 and 1 flush with the east edge (R0), the stream output
       logic between them
     - 1,921 um2
     - 51.4%

The west band ends 2 um (one keep-out) east of the inner channel SRAMs
(34.00 + 16.72 + 2), and the east band starts one keep-out west of the out
SRAMs (238.30 - 16.72 - 2). A band's free area is its area less the SRAMs and
their keep-outs. The floorplan check holds each band at or under 60% of its
free area, because the block's average (55.9% after placement, with port, repair
and scan buffers) hides the local density that routing sees.

The pin channel is 17.28 um wide (17.30 after rounding to sites): two
keep-outs of 2 um and 13.28 um (246 sites) of rows. It carries the pins of four
SRAMs, which all sit on the SRAMs' inner edges on M4. Soft blockages cover the
channel beside the SRAMs, so global placement leaves these pin mouths to the
hold and repair buffers that the pins need, and the read-data registers settle
in the stream gap between the north and south SRAMs.

SRAMs
~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner
     - Pins face
   * - u_chan_sram0, u_chan_sram1
     - MY
     - (0, 148.61), (0, 0)
     - east, into the pin channel
   * - u_chan_sram2, u_chan_sram3
     - R0
     - (34.02, 148.61), (34.02, 0)
     - west, into the pin channel
   * - u_iter_sram0
     - MY
     - (78.95, 169.01), east edge 2 um west of the register file column
     - east, to the register file
   * - u_iter_sram1
     - R0
     - (176.63, 0), west edge 2 um east of the register file column
     - west, to the register file
   * - u_out_sram0, u_out_sram1
     - R0
     - (221.56, 148.61), (221.56, 0)
     - west, to the output logic

Every SRAM is R0 or MY, never rotated, because its supply pins are horizontal
M4 stripes that only vertical M5 straps can join. Each SRAM's x is rounded to
the site grid (34.00 becomes 34.02), and its y onto the M4 track grid
(0.048 um), so that its pins sit on tracks. Each SRAM keeps
a 2 um keep-out, made by cutting the rows around it.

Bit slices
~~~~~~~~~~

Each lane's datapath registers and the register file's entries are placed by
``bitslice.tcl`` before global placement and fixed there. A scripted register
is any register of 16 to 40 bits under ``lane_gen[i].u_lane`` or
``u_factor_rf``. Slice b holds bit b of every scripted register, from bit 0 at
the south, and every lane register is a column of flops at one x in all
slices, so the operand buses between the register file and the lanes run
straight east and west.

The slices span the center band between the iter SRAMs and their keep-outs:
they start 23.76 um above the core's south edge (21.6 + 2 um, rounded up to
88 rows), and 40 slices must fit below 190.62 - 23.6 = 167.02 um. That gives
(167.02 - 23.76) / 40 = 3.58 um, rounded down to 13 rows (3.51 um) a slice.
Within a slice the registers of a column are spread over the 13 rows. A lane
register gets a slot of two flop widths (2.70 um), so the flops fill half of
their rows and the logic that they feed can sit between them. A register file
entry gets three flop widths (4.05 um), since its write muxes and read trees
are the densest logic of the block.

The register file is folded in two. A bit's read trees and write muxes stay
inside its slice, and a slice 13 rows high across the whole file (19 slots
a row, 77 um) is 22 times wider than it is high. In place-7 the nets that lie
wholly inside the file then had 1.87 times more horizontal than vertical
extent (0.85 elsewhere in the band), and the file's column could not be
routed on the horizontal layers. With the fold, slices 2k and 2k + 1 form
one group of 26 rows, bit 2k of every entry lies in the west half and bit
2k + 1 in the east half, and each half has 10 slots a row. Each bit's logic
then covers 40.5 um by 7.02 um. The operand buses still run east and west,
within 3.51 um of their lanes' bits.

The register file's slots step clear of the M5 supply straps. The grid joins
each strap pair to the M2 rails by a via stack in every row, and the stack's
M3 and M4 pads take horizontal tracks beside the strap. With 4.05 um slots
under a 5.4 um strap pitch, about every fourth column of the file's flops sat
under a strap pair, and those crossings held most of the horizontal overflow
of global routing. ``bitslice.tcl`` reads the straps from the grid and moves a
file slot by the least distance that leaves the strap pair, with two sites
each side, outside the flop: at most about 0.9 um, less than half the space
between two columns, so the order of the registers holds.

A column of flops with one flop in every row also takes horizontal tracks
from its gcell column in every row, and the gcell columns of the file's flop
columns held nearly all of the horizontal overflow of global routing, with
or without a strap on them. The file's rows therefore alternate a quarter
slot (1.01 um) west and east: each register column becomes two thinner
columns in alternate rows, 2.03 um apart, and every bit of one register
keeps the same x.

The file's fixed flops take about a quarter of its area, and global
placement fills the rest up to its target density like any other region. In
route-18 the file's 10 um bins held 69 to 88% cells after the tree, and
nearly all markers of detailed routing lay there, while bins without a
marker held 34%. A partial placement blockage over the file's slots
(``PRC_RF_PLACE_DENSITY``, 65% of the sites) therefore lowers the target there
during global placement, and the read and write logic spreads into the band
around it. Detailed placement takes any blockage that is not soft as a hard
one, so the blockage is removed right after global placement. On the netlist
of 9258ae1 the file's bins came out of placement at 54.2% on average and 64.0%
at most, against 65.7% and 74.2% without it (place-21). At 75%, global
routing of the tree at the platform's reserve of 0.25 a layer still left 858
gcells over in the file (grt-probe, runs/route-23.rst), and 489 at 65% with
the file's gate copies cut by span (v28), so the share is 65%.

.. list-table::
   :header-rows: 1

   * - Column
     - Registers
     - Slots per slice row
     - Width
     - Centre x
   * - lane 0, lane 1
     - 30 each
     - 3
     - 8.1 um
     - a quarter and three quarters of the band west of the register file
   * - register file
     - 236
     - 10 in each half, over 26 rows
     - 81.0 um
     - middle of the center band (136.15)
   * - lane 2 to LANES - 1
     - 30 each
     - 3
     - 8.1 um
     - equal shares of the band east of the register file (at 3 lanes,
       the middle of it)

A slot that falls on a tap cell moves to the nearest free sites of its row, and
that legal place is the slot that the bit-slice check holds the register to
(within two sites, bit order intact: upward, and eastward between the halves
of a folded group). The current placement (place-8) has 12,462
scripted flops, all on their slots.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge and layer
     - Place (die coordinates)
   * - Channel stream
     - chan_data[63:0], chan_valid, chan_ready, chan_last
     - west, M4
     - y 46.91 to 148.00 (pin centres), between the channel SRAMs, 1.53 um apart, bus
       order from the south with the handshake in the middle
   * - Precoder stream
     - prec_data[63:0], prec_valid, prec_ready, prec_last
     - east, M4
     - y 46.91 to 148.00, between the out SRAMs, as on the west edge
   * - Clock
     - clk_core
     - south, M5
     - x 18.0, 18 um from the southwest corner, below the pin channel
   * - Reset
     - rst_n
     - south, M5
     - x 22.0
   * - Scan enable and slot
     - scan_en, slot_strobe, slot_done, slot_error
     - south, M5
     - x 136.81 to 139.79, below the register file column
   * - Scan chains
     - scan_in[i], scan_out[i]
     - south, M5
     - one pair 1 um either side of the middle of strip i, the core cut into
       eight strips of 29.79 um

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - VDD to VSS spacing
     - Pitch
   * - M1, M2
     - horizontal rails
     - 0.018 um
     - one row
     - 0.54 um
   * - M5
     - vertical, also over every SRAM
     - 0.12 um
     - 0.072 um
     - 5.4 um (2.7 um over the SRAMs)
   * - M6
     - horizontal
     - 0.288 um
     - 0.096 um
     - 5.4 um
   * - M7
     - vertical
     - 0.544 um
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal
     - 1.6 um
     - 1.6 um
     - 10.8 um
   * - M9
     - vertical, the block's supply pins
     - 1.6 um
     - 1.6 um
     - 10.8 um

Every pitch is a multiple of 5.4 um, ten row pairs, so the via stacks of all
layers meet at the same crossings. M5 joins the rails through M2 to M5 stacks
and the SRAMs' M4 supply stripes through the SRAM grid, which has M5 straps of
its own at half the core pitch and joins them to M6. Between M6 and M7 the
cuts (32 nm) are set 78 nm apart, since the kit's rules want 45 nm between V6
cuts and pdngen packs them at 34 nm. Between M8 and M9 they are set 114 nm
apart, the pitch that the kit's layout checks accept. No signal routes above
M7, so M8 and M9 follow the M7 pitch at no cost to routing.

Each SRAM draws several times the current density of the logic around it
(an iter SRAM about 5.2 mW in 361 um2, 14 uW/um2 against about 1.6 for the
logic), so the SRAMs set the worst drop. ``check_ir.tcl`` estimates the static
drop at TT, fed from the M9 pins, with M8 and M9 at 10 mohm a square. With the
activity of a gate-level run of the bench's workload on the trial-tree
database (88 mW, plus the 25 mW that the limits add for the SRAMs) the old
grid (M8 and M9 at 21.6 um, no SRAM straps) dropped 2.33% on VDD and 2.43% on
VSS at u_iter_sram0. This grid drops 1.40% and 1.35% on the same database.
A vectorless estimate with an input activity of 0.1 (282 mW) gives up to 11%
in small clusters of XOR gates, whose toggle rates it overstates about a
hundredfold; it is not used to size the grid.

Clock
~~~~~

clk_core enters on M5 at the south edge, 18 um from the southwest corner. A
trunk of two SLVT BUFx16f buffers runs north up the west pin channel to the
core's middle row and east to its center. The first stands at the pin and
the second, the root, at the center, after 201 um of wire. The core is cut
into a grid of 4 x 4 regions of 59.8 x 47.8 um. The root drives an H to the
middle of each quadrant, and a BUFx16f there drives an H to the centers of
its four regions. The trunk and these two levels, the upper tree, are placed
by ``clock_trunk.tcl`` and carry a double-spacing rule at the layers'
minimum width. The kit allows no double width: its width tables give 0.018
and then 0.09 um on M2 and M3, 0.024 and then 0.12 on M4 and M5, and 0.032
and then 0.16 on M6 and M7, and every layer takes rectangles only. Below
the upper tree the tree builder builds one tree a region, from the region's
center, with SLVT buffers from BUFx4 to BUFx12f.

Every clock net that drives no register is routed on M6 and M7
(MIN_CLK_ROUTING_LAYER). These are the trunk, the upper tree, the tree
builder's inner levels and the nets into the gates' clock pins. The nets
from a gate or a leaf buffer into its registers are routed as signals.
Global routing takes its layer range from this split and has no range for a
single net, so the trunk and the upper tree cannot be kept on M6 and M7
alone. The placement estimate makes the same split. It charges every clock
net that drives no register M6's resistance and capacitance on horizontal
wire and M7's on vertical wire (``set_wire_rc -clock -layers {M6 M7}``), at
the minimum width, and every other net the platform's signal values.

Each clock gate is swapped to an SLVT ICGx5 and copied for every region that
holds some of its registers. Within a region its registers are cut at the
median row until a copy clocks at most 32 of them, or 16 for the three lane
gates, after a first cut at any empty stretch of 20 um. A lane's pipeline
stages lie side by side in its columns, so a copy clocks every stage of its
rows, and a stage's launch and capture registers mostly share a gate copy. A
lane copy of 16 covers about half a slice of its column. The gate copies
are sinks of their region's tree, and each copy drives its registers itself
without buffers. In run tree-19 the 242 gates of the netlist were copied
2,150 times, against 1,930 times with lane copies of 32 on the same
placement (tree-19a).

The register file's gates are copied differently. An entry's 40 bits lie in
20 slice groups over about 140 um of each half of the file, so cutting by
region gave each entry about eight copies, and 2 um bins with a copy held
1.2 to 2.3 times the detailed router's markers of bins without one. Their
copies are cut only at the gap between the halves and where a half spreads
wider than 75 um (``PRC_CLOCK_FILE_GATE_SPAN``). In tree-22 the netlist's
gates were copied 1,292 times, against 2,195 times by region in tree-21.

After the tree is built, ``post_cts.tcl`` takes out the region drivers that
held the tree builder's roots during the build, so the quadrant drivers drive
the roots directly. ``cts_balance.tcl`` removes the tree builder's delay
buffers. They balance the gates' clock pins against the free-running
registers of a region, while the gates' registers come a gate later.
``cts_balance.tcl`` then puts a buffer in front of any root whose registers
arrive more than 12 ps before the mean of all registers, unless that root's
latest register would come within 30 ps of the latest of all. It does the
same for single gate copies. The tree builder clusters a region's copies
eight to a leaf buffer but hangs some of them on a branch buffer without a
leaf, a stage early, so every copy whose registers arrive more than 15 ps
before the mean gets a BUFx4 in front of its clock pin, in up to three
rounds. The SRAM clock
pins are taken off the clock before the tree is built, since the tree builder
would put them on a macro tree of their own, ahead of the registers. Each
SRAM then hangs on the register tree through a buffer of its own, one level
above the nearest free-running leaf. The SDC is read again with the tree in
place, and setup is repaired in rounds within a time budget and then hold at
both corners.

Budget
^^^^^^

The budget follows the path from the pin to a register behind a gate copy.
The upper tree reaches every region's center over the same length of wire
(201 um of trunk and 161 um of H), so the path is the same in every region. Cell delays are the kit's SS tables
(0.63 V, 100 C) at the load and input slew of each stage. Wire delay is
0.38 RC of the wire plus 0.69 R times the load at its end, with R and C from
the platform's layer values, and the slew that a long wire leaves is taken
as ln 9 times its Elmore delay, added in quadrature to the driver's. The
placement estimate charges M6's 11.9 ohm and 0.176 fF per um on horizontal
wire and M7's 12.5 ohm and 0.147 fF per um on vertical wire, at the minimum
width. On M7 at twice the width the resistance is 6.3 ohm per um, and we
assume 0.15 fF per um, the platform's 0.147 fF at the minimum width with the
wider spacing making up for the wider wire.

.. list-table:: Insertion delay budget at SS, and run tree-19
   :header-rows: 1

   * - Segment
     - Stages and wire
     - Budget, estimate at M6 and M7
     - Budget, M7 at double width
     - tree-19, latest register
   * - Trunk
     - BUFx16f at the pin into 201 um and the root's input (35 fF, 32.5 fF
       at double width): 29.0 (28.2); the wire, 95 um north and 106 um
       east: 34.3 (16.6); the root at the slew that the wire leaves
       (105 ps, 57 ps) into the H of 311 um and four inputs (58.5 fF, 56 fF):
       45.0 (40.3)
     - 108 ps
     - 85 ps
     - 105.4 ps
   * - Upper tree
     - H wire from the root, 59.8 + 47.8 um (Elmore 20.5 ps, 11 ps at double
       width, of which we take 60% as delay); quadrant BUFx16f into the H of
       155 um and eight root inputs (42.6 fF, 42.0 fF): 34.6 (34.4); H wire
       to the roots, 29.9 + 23.9 um (Elmore 8.6 ps, 4.5 ps, 60% of it)
     - 52 ps
     - 44 ps
     - 57.8 ps
   * - Region tree
     - BUFx12f root (30 fF): 30.0; BUFx12f level (20 fF): 26.0; BUFx8 leaf
       into eight gate clock pins and 15 um (20 fF): 38.0
     - 94 ps
     - 94 ps
     - 96.1 ps
   * - Gate and registers
     - ICGx5 into 32 clock pins and 40 um (22 fF): 42.6; wire to the
       farthest register: 3. A lane copy of 16 clock pins and 20 um
       (11 fF): 32.6 and 2
     - 45 ps
     - 45 ps
     - 56.0 ps
   * - Sum
     - late derate 1.05 on the budget; the run's figures are derated
     - 314 ps
     - 281 ps
     - 315.3 ps

The limit is 350 ps. Charged as the placement estimate charges it, the
slowest path has 36 ps to spare. The column at double width is kept for
comparison only, since the kit has no such width (see Clock): the trunk and
the upper tree are at the minimum width, as the estimate column takes them.
A trunk of three buffers, 100 um apart, comes to the same 108 ps in the
estimate. Free-running registers
lack the gate's 45 ps and are padded toward the mean, which does not move
the insertion delay.

Run tree-19 keeps to the budget in the trunk (105.4 ps against 113.6
derated) and comes close in the region tree (96.1 against 98.7). Its latest
register sits behind a copy of ``u_recip_gate`` and misses the budget in the
upper tree (57.8 against 54.7) and in the gate with its wire (56.0 against
47.3), since that copy's 26 registers lie along 9.2 ps of wire. The lane
copies, at 16 registers, are no longer the latest.

Measured
^^^^^^^^

.. list-table:: Clock tree after repair, placement parasitics (run tree-19)
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - insertion delay, longest
     - 350 ps
     - 315.7 ps (``u_chan_sram0``)
     - 223.7 ps (``u_iter_sram0``)
   * - latest register
     -
     - 315.3 ps
     - 219.0 ps
   * - skew (registers only)
     - 80 ps
     - 42.7 ps (42.3 ps)
     - 29.5 ps (24.8 ps)
   * - port registers, farthest from the mean
     - 44 ps
     - 14.1 ps
     - 9.0 ps
   * - trunk, upper tree, region tree, gate and wire on the latest
       register's path
     -
     - 105.4, 57.8, 96.1, 56.0 ps
     - 76.2, 43.9, 98.6, 0.3 ps (a free-running register)

The figures are ``clock_report.tcl`` on the ``4_cts.odb`` of run tree-19,
one corner loaded per session, on the placement estimate described above.
They are not the extracted figures that the limits are judged on. On the
same placement the flow of tree-18 gave 359.7 ps of insertion delay and
59.7 ps of skew at SS with the clock nets that drive no register charged at
M5, and 322.2 ps and 53.8 ps with the estimate used here (run tree-19a). An SRAM is now the
latest sink. Each SRAM's buffer is hung where the estimate put it nearest
the registers' mean, and ``u_chan_sram0`` was chosen for 303.8 ps and came
out 11.9 ps later. That gap has not been traced.

Insertion delay is the latency from the clk_core pin, after the outside
driving cell, to every register and SRAM clock pin, late and derated, as
``clock_report.tcl`` measures it. The report also lists the slowest path,
the fastest, and the latest register's where an SRAM is the slowest, stage
by stage with each driver's loads, and sums each by segment (trunk, upper
tree, tree builder, gate, SRAM buffer).

Scan
~~~~

``scan_swap.tcl`` replaces every DFFHQN by the SDFH of its drive right after
the floorplan, with SE on scan_en, so placement sees the final cell sizes. The
two synchronizer flops have an asynchronous set and stay as they are.
After global placement ``scan_stitch.tcl`` orders the scan flops by location
into 8 chains: the flops are cut into eight strips of equal count from west to
east, and each chain climbs the western half of its strip and returns down the
eastern half in bands of four rows, so both of its ports sit on the south edge
under the strip. The chains hold 2,673 or 2,674 flops each (21,386 in all),
every scan port has its own buffer, and no chain ends on a synchronizer flop.
