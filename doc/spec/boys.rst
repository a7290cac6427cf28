.. ==========================================================================
.. boys.rst : Boys function unit
.. ==========================================================================

==================
Boys function unit
==================

1. Function
===========

The Boys unit ``boys`` takes the S1 record of a quartet and writes the
scaled Boys values

   G_n = coef x 2 pi^(5/2) / (p q sqrt(p+q)) x (-2 alpha)^n x F_n(T),  n = 0..L

into the register file of ``hermite_r``, together with PQ = P - Q and
L = la + lb + lc + ld. Here alpha = p q / (p+q), T = alpha \|PQ\|^2 and
F_n(T) is the Boys function. Below T = 40 the unit sums seven Taylor terms
around the nearest of 128 grid points of a table in the Boys table macro and
recurs downward to F_0. From T = 40 up it uses the asymptotic form. Every
G_n is formed as a product of ratios, so that nothing underflows at large T.

All arithmetic runs on one ``fp32_fma`` instance, one operation a cycle,
from a fixed program of operation slots. Table words pass the Hsiao SEC-DED
decoder ``secded_dec`` on the way in. The results are bit-exact to
``model/boys.py``.

2. Ports
========

The ports are listed below. All are synchronous to ``clk``.

=====================  =====  ======  ==================================================
Port                   Dir    Width   Function
=====================  =====  ======  ==================================================
``clk``                in     1       core clock
``rst_n``              in     1       synchronous reset, low active
``start``              in     1       one-cycle pulse, only while the unit is idle
``rec``                in     360     S1 record, held from ``start`` until ``done``
``done``               out    1       one-cycle pulse, the cycle after the last G write
``tbl_ce``             out    1       table access
``tbl_we``             out    1       table write, from the load port only
``tbl_addr``           out    11      table word index
``tbl_wdata``          out    39      table write data, equal to ``load_data``
``tbl_rdata``          in     39      read data, the cycle after the access, held
``load_we``            in     1       table write from ``core_regs``, only while idle
``load_addr``          in     11      word index of the write
``load_data``          in     39      code word of the write
``ecc_corrected``      out    1       one-cycle pulse per corrected read
``ecc_uncorrectable``  out    1       one-cycle pulse per read with a double error
``g_we``               out    1       G write
``g_index``            out    4       n of the write
``g_data``             out    32      G_n, valid while ``g_we`` is high
``pq_x``, ``pq_y``,    out    32      P - Q, valid at ``done``, held until the
``pq_z``                              next ``start``
``l_total``            out    4       L, valid at ``done``, held until the next ``start``
=====================  =====  ======  ==================================================

The record holds coef in bits 31:0, p in 63:32, q in 95:64, inv_p in 127:96,
inv_q in 159:128, P.x, P.y, P.z in 191:160 to 255:224, Q.x, Q.y, Q.z in
287:256 to 351:320 and the shells in 359:352 (la in bits 353:352, lb, lc and
ld above it). A shell code of 3 is read as 2.

3. Operation
============

3.1 Sequence
------------

``start`` must come while the unit is idle, that is before the first
``start`` after reset or in any cycle after a ``done``. The record must
then hold still until ``done``. The unit writes G_n once for every n from 0
to L. The Taylor path writes them in the order n = L down to 0, five
cycles apart, and the asymptotic path in the order n = 0 up to L, also
five cycles apart. ``done`` is high in the cycle after the last ``g_we``,
and ``pq_x``, ``pq_y``, ``pq_z`` and ``l_total`` hold their values from
then until the next ``start``.

The number of cycles from the cycle of ``start`` to the cycle of ``done``
depends only on L and the path, as the table below gives. The unit testbench
measures the six figures of the table.

=============================  =============  =====  =====  =====
Path                           Formula        L = 0  L = 4  L = 8
=============================  =============  =====  =====  =====
Taylor sum, T < 40             106 + 5 L      106    126    146
Asymptotic form, T >= 40       98 + 5 L       98     118    138
=============================  =============  =====  =====  =====

A (pp|pp) quartet (L = 4) takes 126 cycles on the Taylor path.

3.2 Table port
--------------

A Taylor quartet reads seven table words, F_m(T_i) for m = L+6, L+5 down to
L, at word index m x 128 + i. The asymptotic path reads no table word. The
read address is registered, ``tbl_ce`` is high for one cycle per read, and
the data is decoded and registered in the cycle after the access.
``ecc_corrected`` or ``ecc_uncorrectable`` is high in the cycle after that
when the word had an error. A corrected word is used corrected. With a
double error the data bits are used as read.

While ``load_we`` is high, ``tbl_ce`` and ``tbl_we`` are high and
``tbl_addr`` and ``tbl_wdata`` follow ``load_addr`` and ``load_data`` in the
same cycle. A load has priority over a read. It must come only while the
unit is idle, which an assertion checks. The load data is passed as given,
so ``core_regs`` can store a raw code word with errors on purpose.

4. Numerical definition
=======================

4.1 Conventions
---------------

Each step below is one fused multiply-add fma(a, b, c) of
``model/fp32.py``, x*y stands for fma(x, y, +0), and recip and rsqrt are
the sequences of ``model/fpmath.py`` (a seed from ``fp32_seed`` and three
Newton steps, 6 and 10 operations). The order of the steps within one
dependency chain is part of the definition. The schedule is not.

The constants are listed below.

==================  ===========  ==========================================
Name                Pattern      Value
==================  ===========  ==========================================
K                   420BF285     2 pi^(5/2) = 34.986837
S                   3F62DFC5     sqrt(pi) / 2 = 0.88622693
GRID_INV            404CCCCD     3.2, rounded
GRID                3EA00000     0.3125, the grid step
MAGIC               4B400000     1.5 x 2^23
R_n, n = 0..7       see model    1/(2n+1) rounded: 1, 1/3, 1/5 .. 1/15
D_n, n = 0..7       see model    2/(2n+1) rounded, 2 R_n exactly
N_n, n = 1..8       see model    -(2n-1): -1, -3 .. -15
1/k, k = 1..6       see model    1, 1/2, 1/3, 1/4, 1/5, 1/6 rounded
==================  ===========  ==========================================

4.2 Pair quantities
-------------------

Both paths start with the steps below.

====  ==============================================  ==========================
Step  Operation                                       Meaning
====  ==============================================  ==========================
1     s = fma(p, 1, q)                                p + q
2     sigma = fma(inv_p, 1, inv_q)                    1/alpha
3     PQ_k = fma(P_k, 1, -Q_k), k = x, y, z           P - Q
4     c1 = coef * K, c2 = inv_p * inv_q,              prefactor terms
      c3 = c1 * c2
5     r2 = PQ_x * PQ_x, r2 = fma(PQ_y, PQ_y, r2),     \|PQ\|^2
      r2 = fma(PQ_z, PQ_z, r2)
6     alpha = recip(sigma)                            alpha
7     rs = rsqrt(s)                                   1/sqrt(p+q)
8     mi = sigma * (-1/2)                             1/(-2 alpha), exact scaling
9     T = alpha * r2                                  T
10    m = alpha * (-2)                                -2 alpha, exact
====  ==============================================  ==========================

alpha is formed as 1/(1/p + 1/q) rather than as p q times the reciprocal of
p + q. Then m and mi are exact scalings of one rounded pair, and m x mi
differs from 1 only by the error of recip. The weights w of section 4.4,
which descend from prefactor x (-2 alpha)^L by the factor mi, therefore
keep about the error of (-2 alpha)^n itself. The depth of the chain to T is
the same either way.

The path is chosen on the bits of T: the asymptotic form when T[30:0] is at
least 42200000 (\|T\| >= 40, infinities and NaN included), the Taylor sum
otherwise.

4.3 Asymptotic path, T >= 40
----------------------------

F_0 = sqrt(pi/T)/2 and F_n = F_(n-1) (2n-1)/(2T). With the weight, the step
from G_(n-1) to G_n is the ratio (-2 alpha)(2n-1)/(2T) = -(2n-1)/\|PQ\|^2.

====  ==============================================  ==========================
Step  Operation                                       Meaning
====  ==============================================  ==========================
1     pref = c3 * rs, h = pref * S                    prefactor, times sqrt(pi)/2
2     rt = rsqrt(T), y = recip(r2)                    1/sqrt(T), 1/\|PQ\|^2
3     G_0 = h * rt
4     for n = 1 to L: r = y * N_n, G_n = G_(n-1) * r  ratio -(2n-1)/\|PQ\|^2
====  ==============================================  ==========================

4.4 Taylor path, T < 40
-----------------------

The grid point is i = round(T / 0.3125), clamped to 127, formed as below.
Because GRID_INV is rounded and ties go to even, T within 1e-6 of a midpoint
may take the other neighbour, and T from 39.84375 up takes i = 127
with delta up to 0.3125. Both are covered by the error bound of section 6.

====  ==============================================  ==========================
Step  Operation                                       Meaning
====  ==============================================  ==========================
1     u = fma(T, GRID_INV, MAGIC)                     i in the low bits
2     i = 0 if u[22] = 0, else 127 if u[21:7] is not  grid point
      zero, else u[6:0]
3     d = fma(float(i), GRID, -T)                     T_i - T = -delta, exact
4     a = F_(L+6); for k = 6 down to 1:               F_L(T) by Horner
      a = fma(a, d * (1/k), F_(L+k-1))
5     e = exp_neg(T)                                  exp(-T), 12 operations
6     v = c3; L times v = v * m; w = v * rs           w = prefactor (-2 alpha)^L
7     G_L = (w * 1) * a                               H_L = F_L
8     M = T * 2
9     for n = L-1 down to 0:                          H_n = (2n+1) F_n
      H_n = fma(M, H_(n+1), e), w = w * mi,           = 2T F_(n+1) + exp(-T)
      x = w * R_n, G_n = x * H_n,
      then M = T * D_n if n >= 1                      2T/(2n+1)
====  ==============================================  ==========================

F_(L+k) in step 4 is table word (L+k) x 128 + i after correction. The
recursion carries H_n = (2n+1) F_n so that exp(-T) is the plain addend of
one operation a level, and the division by 2n+1 moves into the weight x.

Two steps of exp_neg are formed in logic, each exactly equal to the FMA
step of the model. The integer part of the split, fma(shifted, 1, -MAGIC),
is a small integer and is converted exactly, like float(i). The final
mul(poly, 2^k) adds k to the exponent field, which is exact because
-58 <= k <= 58 for \|T\| < 40.

5. Boys table
=============

5.1 Contents
------------

Word m x 128 + i (m = 0..15, i = 0..127) holds F_m(0.3125 i), computed as
1F1(m+1/2; m+3/2; -T)/(2m+1) with 60 significant digits and rounded to the
nearest FP32 value. Every word is a normal number, the smallest being
F_15(39.6875), about 2.8e-14. The unit reads orders 0 to 14. The table is lost
at power-off, and software loads it over APB after each power-up.
``python3 -m model.boys_table OUT.hex`` writes the 2048 words, one 8-digit
hex pattern a line in word order, and ``model.boys_table.table_words()``
returns them as a list.

5.2 SEC-DED code
----------------

A code word holds the check bits in bits 38:32 above the data word. The code
is a Hsiao (39,32) code. Check bit j is the parity of the data bits selected
by the row mask below, so every data column has weight 3 and every check
column weight 1. The 32 data columns are the 35 columns of weight 3 less 23,
4C and 70 (hex), in rising order, which gives row weights of 14 and 13.

=====  ===========  ======
Check  Row mask     Weight
=====  ===========  ======
0      115894B7     14
1      22A9295B     14
2      44324E6D     14
3      88C4738E     14
4      0F0783F0     14
5      F007FC00     13
6      FFF80000     13
=====  ===========  ======

``secded_enc`` forms the code word of a data word. ``secded_dec`` forms the
syndrome, the stored check bits exclusive-or the recomputed ones. A zero
syndrome passes the word. A syndrome equal to a column flips that bit and
asserts ``corrected``, so a check bit error also counts as corrected. Any
other nonzero syndrome asserts ``uncorrectable`` and passes the data bits
unchanged. Every double error gives an even, nonzero syndrome and is
reported. Both modules are combinational. Note that the all-zero word is a
code word, so a table left at zero by BIST decodes without error, and the
engine relies on TABLE_VALID for that case.

6. Accuracy
===========

The two methods alone, in exact arithmetic, have the truncation errors
below, both far below the FP32 rounding unit of 6e-8.

=======================================================  ==============
Method                                                   Relative error
=======================================================  ==============
Taylor sum, 7 terms, \|delta\| <= 0.3125, n <= 8         2.8e-10
Asymptotic form, T >= 40, n <= 8                         3.8e-10
=======================================================  ==============

``python3 -m model.check_boys`` compares the model with mpmath at 40 digits
over 2,270 values of T from 0 to 1e6 (a logarithmic sweep, every grid point,
every midpoint and values around 40), with random exponents from 0.05 to 100
and all L from 0 to 8. The reference is the exact G_n of the record's FP32
inputs. The worst relative errors are listed below.

=====  ==============  ====================
L      Taylor, T < 40  Asymptotic, T >= 40
=====  ==============  ====================
0      3.4e-7          3.0e-7
4      6.2e-7          8.1e-7
8      1.32e-6         1.60e-6
=====  ==============  ====================

The error grows with n by about two rounding units a step. Most of it is
the conditioning of G_n on its inputs, not the method: G_n varies as
\|PQ\|^-(2n+1) on the asymptotic path and as alpha^n times F_n(T) on the
Taylor path, so the rounding of r2 and of alpha, about one unit each, is
multiplied by up to 8.5.

7. Ranges
=========

No intermediate value overflows, and none but those proportional to \|PQ\|^2
becomes subnormal, inside the ranges below. ``model/check_boys.py`` checks
every corner of each range at L = 8. Values proportional to coef scale with
it, and the last column gives the coef for which they stay normal.

=================  =========  ================  ===================  ===============
Exponents          \|PQ\|     Other values      Values times coef    Allowed \|coef\|
=================  =========  ================  ===================  ===============
0.05 to 100        <= 140     6.7e-9 to 2.0e6   2.6e-36 to 2.2e15    4.6e-3 to 1.5e23
0.01 to 1000       <= 100     1.4e-11 to 1e7    7.9e-37 to 2.2e21    1.5e-2 to 1.5e17
=================  =========  ================  ===================  ===============

The smallest value is always G_8 of the asymptotic path at the largest
exponents and distance, and the largest the weight c3 (-2 alpha)^8 at the
largest exponents. The (dd|dd) quartet with exponents of 100 and \|PQ\| =
35.4 bohr (T = 1.25e5) gives G_0 of about 1.1e-7 and G_8 of about 3.7e-26,
both times coef. r2, T, the
multipliers M and delta flush to zero only below \|PQ\| of about 1e-18 bohr,
where the result is that of T = 0.

8. Implementation
=================

8.1 Program
-----------

A step counter reads a program of slot words, one a cycle: 43 common slots,
47 slots for the chosen path, and a loop body of five slots that the Taylor
path runs L + 2 times and the asymptotic path L times. The path is chosen
from T on the FMA result in slot 41, and a slot word is registered before
its operands are selected. A slot selected in cycle k has its result on the
bypass in cycle k + 5 and in its register from cycle k + 6, so dependent
slots sit five apart and up to five chains interleave. The seven table reads
are fields of the slot words, at least three cycles ahead of the Horner step
that uses the word.

The loop body of the Taylor path is listed below for the pass with count c,
which runs from L + 1 down to 0.

====  ========================  ======================
Slot  Operation                 Runs when
====  ========================  ======================
0     w = bypass * mi           c >= 2
1     x = w * R_(c-1)           c >= 1, with 1 for c = L+1
2     G_c = x * H               c <= L
3     M = T * D_(c-2)           c >= 3
4     H = fma(M, bypass, e)     c >= 2
====  ========================  ======================

8.2 Storage
-----------

The unit holds twelve 32-bit working registers, two table data registers,
the three PQ outputs, which also serve as operands, and the 7-bit grid point
and 8-bit exp split. Working registers, operand and FMA pipeline registers
have no reset. Control registers, the table port registers and every output
but ``g_data``, ``pq_x``, ``pq_y`` and ``pq_z`` are reset. ``g_data`` takes
the FMA result in every cycle, so it holds G_n while ``g_we`` is high.

8.3 Size and timing
-------------------

The synthesis estimate at SS, 0.63 V, 100 C and a 1,100 ps clock meets
timing with the latest path inside ``fp32_fma``. The unit comes to about
7,800 cells, 1,081 of them registers, of which ``fp32_fma`` takes about
3,700 and the slot program about 460. This is about 1,300 cells above the
plan's 6,500, mostly operand multiplexers and working registers.

9. Verification
===============

The unit testbench ``tests/unit/boys_tb.sv`` loads the encoded table through
the load port into a behavioural table memory and runs some 470 records,
whose vectors ``tests/unit/gen_boys.py`` writes from the model into a
folder given with ``+vectors=``. The records cover random exponents from
0.05 to 100 with centres within the 40 bohr box, every L from 0 to 8, T from
0 to 1e6, T exactly on grid points and at 40, the (dd|dd) cases at T = 1e5,
1.25e5 and 1e6, and back-to-back starts. Every G write, PQ and ``l_total``
are compared bit for bit, and the ``done`` timing and the cycle counts of
section 3.1 are checked. Eight records run with single and double errors
stored on purpose in the words they read, or in a word they do not read, and
the testbench counts the error pulses and compares the results. The
testbench also drives ``secded_enc`` and ``secded_dec`` with every single
and double error of 40 data words.
