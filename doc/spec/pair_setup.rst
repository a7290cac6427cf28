.. ==========================================================================
.. pair_setup.rst : quartet intake and pair setup
.. ==========================================================================

=============================
Quartet intake and pair setup
=============================

1. Function
===========

Stage S1 of a quartet has two units. ``qin_unpack`` takes the three beats of a
quartet descriptor from the quartet stream and holds the complete descriptor
in one 768-bit store. ``pair_setup`` reads the held descriptor and forms, for
the bra pair (a,b) and the ket pair (c,d), the Gaussian product terms, the
one-dimensional Hermite expansion coefficients E_t^{ij} and their products
E_tuv, which it writes into E buffer set k. It also hands the sequencer the
S1 record of the quartet. Every arithmetic step of ``pair_setup`` runs on one
``fp32_fma`` instance, and the results are bit-exact to the reference model
``model/pair.py``.

``pair_setup`` contains two instances of ``pair_stream``, one for each pair.
Each generates the sequence of FMA operations of its pair, and
``pair_setup`` issues one of them in every cycle.

2. Quartet intake
=================

2.1 Ports
---------

``qin_unpack`` has the ports below. All are synchronous to the core clock.

=====================  =====  ===================================================
Port                   Dir    Function
=====================  =====  ===================================================
``qin_valid``          in     beat valid, from the port
``qin_last``           in     last beat of a quartet
``qin_data[255:0]``    in     beat
``qin_ready``          out    beat accepted, to the port through its clamp
``intake_open``        in     new quartets may start (ENABLE, TABLE_VALID, no
                              stop request, no BIST)
``desc_valid``         out    a complete descriptor is held
``desc[767:0]``        out    beat 0 in bits 255:0, beat 1 in 511:256, beat 2 in
                              767:512
``desc_release``       in     one-cycle pulse, the holder may drop the descriptor
``partial``            out    beats of a quartet have been taken and its last
                              beat has not
=====================  =====  ===================================================

2.2 Framing
-----------

The unit counts the beats it takes and restarts the count after every beat
with ``qin_last`` high. A descriptor is complete when the third beat carries
``qin_last``. The other cases are discarded as listed below, and the count
restarts at the next beat.

===========================================  =================================
Beats taken                                  Result
===========================================  =================================
``qin_last`` on the third beat               descriptor held
``qin_last`` on the first or second beat     beats discarded
third beat without ``qin_last``              the three beats and every beat up
                                             to and including the next
                                             ``qin_last`` are discarded
===========================================  =================================

2.3 Intake and release
----------------------

``qin_ready`` is high while the store is free and either ``intake_open`` is
high or ``partial`` is high. A quartet whose first beat has been taken is
therefore always taken to its last beat, even when ``intake_open`` falls in
between, and a power-down never leaves the source holding part of a quartet.
No beat is taken while a descriptor is held. ``qin_ready`` is the AND of a
flip-flop, ``intake_open`` and ``partial``, and never depends on
``qin_valid``.

``desc_valid`` rises in the cycle after the third beat is taken. The
descriptor stays unchanged until ``desc_release``, and ``qin_ready`` rises in
the cycle after the release, so a new quartet can be taken while
``pair_setup`` is still working on the one it has released. With an
immediate release the unit takes a quartet every four cycles.

2.4 Reset
---------

During the core reset ``qin_ready`` is low, the count and the discard state
are cleared and no descriptor is held. ``qin_ready`` rises in the second
cycle after the reset ends. When the reset falls in the middle of a quartet,
the source may go on with the beats it holds. These are discarded by the
framing rules, and the next whole quartet is taken normally.

3. Pair setup ports
===================

``pair_setup`` has the ports below. All are synchronous to the core clock.

===================  =====  ==================================================
Port                 Dir    Function
===================  =====  ==================================================
``start``            in     one-cycle pulse, accepted only while idle
``set``              in     E buffer set k of the quartet
``desc[767:0]``      in     descriptor, stable from ``start`` until
                            ``desc_release``
``desc_release``     out    one-cycle pulse, the descriptor is no longer read
``done``             out    one-cycle pulse, every E row is written and
                            ``rec`` is valid
``e_we``             out    E buffer row write
``e_buf[1:0]``       out    {set, side}, side 0 bra and 1 ket
``e_row[7:0]``       out    row
``e_wdata[63:0]``    out    word 2r in bits 31:0, word 2r+1 in bits 63:32
``rec[359:0]``       out    S1 record, valid from ``done`` to the next
                            ``start``
===================  =====  ==================================================

The record holds the fields below, each an FP32 word except the shells.

==========  ============  ====================================================
Bits        Field         Value
==========  ============  ====================================================
31:0        coef          descriptor coefficient, unchanged
63:32       p             a + b
95:64       q             c + d
127:96      inv_p         1/p
159:128     inv_q         1/q
255:160     P             P.x, P.y, P.z from bit 160 up
351:256     Q             Q.x, Q.y, Q.z from bit 256 up
359:352     shells        la, lb, lc, ld, two bits each, with 3 read as 2
==========  ============  ====================================================

4. Numerical definition
=======================

4.1 Gaussian product
--------------------

Each pair (exponents a and b, centres A and B) is formed by the steps below.
In the tables mul(x, y) is fma(x, y, +0) with t = 0, and -x is x with its
sign bit inverted. The ket pair uses c, d, C and D in the same way.

=====  ==================  ====================================================
Step   Value               Operation
=====  ==================  ====================================================
1      p                   fma(a, 1, b)
2      1/p                 ``recip`` of the reference model: y = seed(p), then
                           three times e = fma(-p, y, 1) and y = fma(y, e, y)
3      w_b                 mul(b, 1/p)
4      w_a                 mul(a, 1/p)
5      h = 1/(2p)          mul(1/p, 0.5)
6      mu                  mul(mul(a, b), 1/p)
7      X_AB                fma(A, 1, -B), for each direction
8      P                   fma(-w_b, X_AB, A)
9      X_PA                mul(-w_b, X_AB)
10     X_PB                mul(w_a, X_AB)
11     x                   mul(mu, mul(X_AB, X_AB))
12     E_0^{00}            exp(-x) by ``exp_neg`` of the reference model
=====  ==================  ====================================================

X_PA and X_PB are formed as products with X_AB, not as P - A and P - B,
which would lose the leading bits of X_PA when P lies near A. mu is formed
from a x b so that a x b and X_AB^2 can be computed while 1/p is still in
its Newton steps.

The exp of step 12 is twelve FMA steps and some integer work next to the
FMA. With s = fma(x, -log2 e, 1.5 x 2^23), the integer k is the low 23 bits
of s minus 2^22. The result is +0 when the magnitude bits of x are
0x42B00000 (88.0) or more, or when k is below -126. Otherwise the final step
is mul(q, 2^k), where 2^k is built as the biased exponent k + 127 with a zero
fraction. The hardware takes the 88 test from the written-back x and k from
the written-back s, and forces both factors of the final step to zero for
the +0 cases.

4.2 Hermite coefficients
------------------------

Level (i,j) of a direction holds E_t^{ij} for t = 0 to i + j. Level (i,0)
is formed from (i-1,0) with X = X_PA, and level (i,j) for j > 0 from
(i,j-1) with X = X_PB. From an old level of n + 1 values E_0 to E_n the new
one is formed as follows, with the addend pre-scale of the FMA for the
(t+1) E_{t+1} term.

==========  ===================================================================
t           Operations
==========  ===================================================================
0           fma(X, E_0, E_1, t = 1), or mul(X, E_0) when n = 0
1 to n      u = fma(X, E_t, E_{t+1}, t = t + 1), or u = mul(X, E_n) at t = n,
            then E'_t = fma(h, E_{t-1}, u)
n + 1       mul(h, E_n)
==========  ===================================================================

Terms outside 0 <= t <= n are left out, never added as zeros, because a zero
addend can change the sign of a zero result.

4.3 Products
------------

Every word of the E buffer is E_tuv = mul(mul(E^x_t, E^y_u), E^z_v), with
E^x from level (a_x, b_x), E^y from (a_y, b_y) and E^z from (a_z, b_z) of the
component pair. The words follow the E buffer order of the microarchitecture
(section 4.2), bra component outer and ket component inner, then t, u and v
with v fastest, from word 0 of buffer {set, side}. Ket words carry no sign.

5. Operation
============

5.1 Issue
---------

Each ``pair_stream`` holds its next operation in a head register. An
operation names its three operand sources, its addend pre-scale and its
destination. The issue stage takes a head whose source registers have no
write in flight, both heads in turn when both are ready, and loads the three
operand registers. The FMA follows with its four stages, and the result is
written back in the fifth cycle after issue. An operation can therefore use
a result from the sixth cycle after its producer was issued. The readiness
of a head is registered, computed one cycle ahead from the flight stages.

A pair runs its program in the order below. Its own steps are ordered so
that the three directions and the two pairs interleave and hide the FMA
latency.

#. The scalar part: steps 1 to 12 of section 4.1 except the final exp step,
   with a x b and X_AB^2 placed between the Newton steps. h, X_PA and X_PB
   are skipped where no recurrence needs them.
#. E_0^{00} of the three directions.
#. The column levels (1,0) and (2,0), for t outer and direction inner.
#. For each bra component (a_x, a_y, a_z): the rows (a_d,1) and (a_d,2) of
   each direction, then the products of this bra component with every ket
   component. Each component pair first forms its E^x_t E^y_u factors into
   the scalar file and then its words.

5.2 Storage
-----------

Each pair has a scalar file of 16 words for 1/p, w_a, w_b, mu, h, X_AB, the
exp intermediates, X_PA and X_PB. The same words hold up to nine E^x_t E^y_u
factors during the products. p, 1/p, q, 1/q, P and Q are the record
registers themselves.

The E table of 37 words holds the column levels of the three directions and
the rows of the current bra component only. The rows are rebuilt for every
bra component, which costs some FMA steps for d shells but roughly halves
the table. When la + lb <= 2 and lc + ld <= 2 the table is split: the bra
uses words 0 to 17, the ket words 18 to 36, and both pairs run together.
Otherwise each pair needs the whole table, and the ket stops before its
E_0^{00} step until the bra has issued its last product. Its exp
intermediates wait in its scalar file.

5.3 Writes, release and completion
----------------------------------

A product word is written back to a row register of its pair. The even word
waits for the odd one, and the row goes out with ``e_we`` in the next cycle.
Rows of one pair are written in rising order from row 0, and bra and ket rows
may interleave. When a pair has an odd number of words its last row carries
zero in bits 63:32.

``desc_release`` pulses once both pairs have issued their last operation that
reads the descriptor, the P or Q step of the z direction, about 70 cycles
after ``start``. The coefficient and the shells are latched at ``start``.
``done`` pulses two cycles after the last row write. ``rec`` keeps its value
until the next ``start``, and the sequencer copies it at ``done``.

5.4 Cycles
----------

The table below gives the cycles from ``start`` to ``done``, measured in the
unit testbench.

=========  =======  =========  =======  =========  =======
Quartet    Cycles   Quartet    Cycles   Quartet    Cycles
=========  =======  =========  =======  =========  =======
(ss|ss)    158      (sp|pp)    298      (pd|pd)    776
(ps|ss)    188      (sd|pp)    321      (dd|ss)    943
(ps|ps)    197      (pp|pp)    345      (dd|sd)    1,015
(ds|ps)    246      (ss|dp)    478      (dd|dp)    1,250
(ds|sd)    271      (pp|dp)    614      (dd|dd)    1,702
=========  =======  =========  =======  =========  =======

A (ss|ss) quartet takes 122 FMA operations, a (pp|pp) quartet 304 and a
(dd|dd) quartet 1,504, so the FMA is busy in 88% of the (pp|pp) cycles.

6. Ranges and accuracy
======================

For exponents from 2^-20 to 2^40 and coordinates below 2^40 in magnitude no
intermediate value overflows. Within these ranges a value is flushed to zero
only where its exact magnitude lies below 2^-126, and a random sample of
(dd| pairs over these ranges shows no E word that is zero in FP32 while its
double-precision value lies above 2^-120. Outside these ranges a product of
very unequal factors can be flushed before the last multiply, and the top
coefficients, which grow as h^4, overflow once p falls below about 2^-33.

E_0^{00} is +0 once mu X_AB^2 exceeds 126 ln 2 (about 87.34), where
exp(-x) lies below the smallest normal FP32 value. Every E word of that
direction is then zero, which is the correct limit for centres far apart.

``model/check_pair.py`` compares the model with the same formulas in double
precision. Over 400 random pairs, with exponents from 0.03 to 10^4,
coordinates within 4 bohr and shells s to d, the largest error of an E word
is 8.8 x 10^-6 of the largest word of its pair, and the largest relative
error of a word above 10^-3 of the largest is 2.0 x 10^-5. Both are set by
the rounding of x in exp(-x), which gains a relative error of about x times
2^-24, and by cancellation among the recurrence terms.

7. Size and timing
==================

The estimates below are from synthesis at the slow corner with a period of
1,100 ps.

=================================  ============  ============================
Unit                               Cells         Timing
=================================  ============  ============================
``pair_setup`` with ``fp32_fma``   17,342        met, 2 ps spare in the FMA
``pair_setup`` without the FMA     about 13,500  met even at 800 ps
``qin_unpack``                     2,592         met, 72 ps spare
=================================  ============  ============================

The storage sets the size of ``pair_setup``. The E table, the two scalar
files and the record hold 87 FP32 words, and each word costs its flip-flops,
a load multiplexer for each of them and its share of two or three read
multiplexers, about 110 cells in all. In ``qin_unpack`` the 768 store
flip-flops each have a load multiplexer.

8. Verification
===============

``tests/unit/pair_setup_tb.sv`` runs descriptors written by
``tests/unit/gen_pair_setup.py`` into the folder named on its command line.
The testbench reads ``build/unit/pair_setup`` unless ``+vectors=`` names
another folder. The descriptors are (ss|ss), (pp|pp) and (dd|dd), shell code
3, four centres in one point, exp arguments above 88 and between 87.68 and
88, exponents from 0.03 to 2 x 10^5, negative zero coordinates, every bra
shell pair with a random ket, and random quartets. It checks every row write
against the model, the record at ``done`` and one cycle later, a single
``desc_release`` before ``done``, and it overwrites the descriptor with
random bits after each release. It also resets the unit in the middle of a
(dd|dd) quartet and starts the next one in the first cycle after the reset.

``tests/unit/qin_unpack_tb.sv`` frames the accepted beats by its own model
and checks every held descriptor and the port rules. Its cases are a normal
quartet offered in the first cycle after reset, a last beat on the first and
the second beat, missing last beats, the intake closing after the first and
after the second beat and while discarding, a beat offered to a closed
intake, 20 quartets back to back, a long hold before release, a reset in
the middle of a quartet and 200 random quartets with source stalls.
