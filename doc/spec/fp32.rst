.. ==========================================================================
.. fp32.rst : FP32 fused multiply-add and seed tables
.. ==========================================================================

=======================================
FP32 fused multiply-add and seed tables
=======================================

1. Function
===========

``fp32_fma`` computes round(a x b + t x c) on IEEE binary32 operands, where t
is an integer from 0 to 7, with a single rounding. It accepts one operation
in every cycle and returns each result exactly four cycles later. Every
arithmetic step of the engine runs on an instance of it: one in pair setup,
one in the Boys unit, two in Hermite R and one in each contraction lane. The
addend pre-scale t x c is exact (a 27-bit significand), so a Hermite R
element with two products takes one pass.

``fp32_seed`` is combinational. It gives the table seed of 1/x or 1/sqrt(x)
from which pair setup and the Boys unit start their Newton steps.

Both modules are bit-exact to the reference model (``model/fp32.py`` for
the FMA, ``model/fpmath.py`` for the seeds) for every input that the model
defines.

2. Ports
========

The ports of ``fp32_fma`` are listed below.

=============  ===  =====  ======================================================
Port           Dir  Width  Function
=============  ===  =====  ======================================================
``clk``        in   1      clock
``rst_n``      in   1      synchronous reset, low active
``in_valid``   in   1      operation valid
``a``          in   32     multiplicand
``b``          in   32     multiplier
``c``          in   32     addend
``t``          in   3      addend multiplier, 1 for a plain FMA, 0 for a +0 addend
``out_valid``  out  1      result valid
``result``     out  32     rounded result
=============  ===  =====  ======================================================

The operands and ``in_valid`` are taken at the rising edge that ends cycle
n, and ``result`` and ``out_valid`` come from registers during cycle n + 4.
There is no stall input. ``out_valid`` is ``in_valid`` delayed through four
flip-flops that a reset clears, so a reset loses the operations in flight
and ``out_valid`` stays low until an operation taken after it reaches the
output. The data registers have no reset, and ``result`` is defined only
while ``out_valid`` is high. With t = 0 the addend port is not read, so it
may hold any value, an unknown one in simulation included.

The ports of ``fp32_seed`` are listed below.

=========  ===  =====  ==================================================
Port       Dir  Width  Function
=========  ===  =====  ==================================================
``x``      in   32     positive normal argument
``rsqrt``  in   1      0 for the reciprocal seed, 1 for the 1/sqrt seed
``seed``   out  32     seed, positive normal or +0
=========  ===  =====  ==================================================

3. Arithmetic rules
===================

These rules restate section 4 of the port interface specification. The
exact value a x b + t x c is rounded once to 24 bits, to nearest even,
with an unbounded exponent. A rounded magnitude of 2^128 or more gives an
infinity of the result's sign, and one below 2^-126 gives a zero of that
sign. Subnormal inputs are read as zeros of their sign. With t = 0 the
addend is +0 whatever c holds, so a NaN or an infinity in c then has no
effect.

Special operands decide the result ahead of the sum, in the order of the
table below. A zero here includes a subnormal.

====================================================  ===========================
Condition                                             Result
====================================================  ===========================
a or b is a NaN, or c is a NaN and t > 0              0x7FC00000
infinity times zero                                   0x7FC00000
infinite product and infinite addend of other sign    0x7FC00000
infinite product                                      infinity, sign of a x b
infinite addend (t > 0)                               infinity, sign of c
zero product and zero addend                          -0 if both are -0, else +0
nonzero terms whose exact sum is zero                 +0
====================================================  ===========================

4. Pipeline
===========

4.1 Sum window
--------------

The sum is formed in an 80-bit two's complement window. Bit j of the
window weighs 2^(W - 127 + j), where W is the window scale carried with the
operation. The 48-bit product of the significands lies at bits 48:1. The
27-bit addend significand t x m_c has its least significant bit at bit
51 - s, with

   s = e_a + e_b - e_c - 100

for the biased exponents e_a, e_b and e_c. The shift s and the scale W are
chosen as in the table below.

============================================  ==========  ==================
Case                                          Shift       W
============================================  ==========  ==================
zero product, or s < 0 and a nonzero addend   0           e_c - 74
any other operation with s <= 77              s           e_a + e_b - 174
any other operation with s > 77               77          e_a + e_b - 174
============================================  ==========  ==================

With a zero addend the shift has no effect and W follows the product.

An addend bit that falls below bit 1 is ORed into bit 0. This happens only
when the product keeps the sum's leading one at bit 46 or higher, so the
round bit lies at bit 22 or higher and the OR rounds exactly as the lost
bits would, also in a subtraction. In the first case the addend is pinned
at bits 77:51 and the sum's leading one lies at bit 73 or higher. The
product, whatever its true place below bit 49, then only decides the
sticky part of the rounding, which it does correctly from bits 48:1.

4.2 Stages
----------

The work of each stage is listed below with the register bits that end it.

=====  ==============================================================  =========
Stage  Logic                                                           Registers
=====  ==============================================================  =========
1      operand classes and the special result, the two partial         124
       products a x b[11:0] and a x b[23:12] (24 x 12 bits each),
       t x c, the shift s and the scale W
2      addend alignment with the sticky OR, and the sum of both        97
       partial products and the addend, which is negated for an
       effective subtraction
3      magnitude, leading-zero count z over 79 bits, left shift, 23    43
       fraction bits, round bit, sticky bit and the exponent
       E = W + 78 - z
4      round to nearest even, carry into E, overflow at E >= 255,      33
       flush at E <= 0, special results, result register
=====  ==============================================================  =========

The result sign is the sign of a x b, inverted when the window sum is
negative. The special-result flags travel beside the sum and replace the
result in stage 4.

4.3 Input timing
----------------

Stage 1 holds the longest logic from the ports. By the synthesis estimate
at the 1.25 ns core clock, the operands may arrive up to about 650 ps after
the clock edge, at a cost of some 390 cells over the figures of section 6.
A caller therefore drives them from its own registers or through a short
multiplexer.

5. Seeds
========

A seed has a zero sign, an exponent from the rules below and a significand
of (256 + entry) / 256, that is, fraction bits 22:15 hold the entry and bits
14:0 are zero. The entries of both tables are listed below. The value
column gives (256 + entry) / 512, the seed's significand scaled into
[0.5, 1).

=====  ============  ========  ============  ========
Index  Reciprocal    Value     1/sqrt        Value
=====  ============  ========  ============  ========
0      240           0.968750  241           0.970703
1      212           0.914063  214           0.917969
2      187           0.865234  191           0.873047
3      164           0.820313  171           0.833984
4      144           0.781250  154           0.800781
5      125           0.744141  138           0.769531
6      108           0.710938  124           0.742188
7      93            0.681641  112           0.718750
8      78            0.652344  95            0.685547
9      65            0.626953  76            0.648438
10     53            0.603516  60            0.617188
11     42            0.582031  46            0.589844
12     31            0.560547  34            0.566406
13     22            0.542969  23            0.544922
14     13            0.525391  13            0.525391
15     4             0.507813  4             0.507813
=====  ============  ========  ============  ========

For the reciprocal the index is x[22:19] and the seed's biased exponent is
253 - e_x. An argument with e_x of 253 or more gives +0, because its
reciprocal is not normal.

For 1/sqrt the index is x[22:20], plus 8 when the unbiased exponent
e_x - 127 is odd, that is, when e_x is even. The seed's biased exponent is
126 - floor((e_x - 127) / 2), which the RTL forms as 190 - ceil(e_x / 2).

The seeds ignore the sign bit and fraction bits 18:0 (19:0 for 1/sqrt).
Only positive normal arguments are defined. For a biased exponent of 0 or
255 the RTL applies the same rules, as the model does.

6. Implementation figures
=========================

The figures below are synthesis estimates at SS, 0.63 V and 100 C, with
35 ps of clock uncertainty and 200 ps of input and output delay. Synthesis
trades spare time for smaller cells, so the spare time it reports stays
near zero at any period that is met. The shortest period met shows the
real depth of the stages.

==========  ===================  =====  =========  =============
Period      Result               Cells  Registers  Area (um2)
==========  ===================  =====  =========  =============
1250 ps     met, 5 ps to spare   3719   294        405.4
1100 ps     met, 1 ps to spare   3858   294        415.9
800 ps      met, 6 ps to spare   4380   294        454.1
700 ps      missed by 76 ps      4754   294        480.4
==========  ===================  =====  =========  =============

Synthesis keeps 294 of the 297 register bits of section 4.2. ``fp32_seed``
takes 97 cells and 7.1 um2.

7. Verification
===============

The unit testbench ``tests/unit/fp32_fma_tb.sv`` compares both modules
with vectors that ``tests/unit/gen_fp32_fma.py`` writes from the model. The
generator takes the output folder and an optional seed:

   python3 tests/unit/gen_fp32_fma.py build/unit/fp32_fma

The simulator then runs ``tests/unit/fp32_fma.f`` with the plusarg
``+vectors=build/unit/fp32_fma``. The testbench offers an operation in
about 15 of every 16 cycles, checks ``out_valid`` in every cycle against
``in_valid`` four cycles earlier and compares every result bit for bit. It
resets the unit once for three cycles in mid-traffic, with operations
offered during the reset and in the first cycle after it. It prints
``UNIT PASS`` when every vector matches.

The vector classes and their counts at seed 1 are listed below.

=========================  =======  ==============================================
Class                      Vectors  Contents
=========================  =======  ==============================================
special operands           74,088   every t with all triples of 21 values: zeros,
                                    infinities, quiet and signalling NaNs,
                                    subnormals, smallest and largest normals
uniform bits               40,000   random bit patterns
uniform exponents          40,000   random normal operands
near exponents             80,000   exponents of addend and product at most 60
                                    apart
close exponents            40,000   exponents at most 3 apart
alignment edges            20,000   s around 0, 50 and 77, and far outside
massive cancellation       30,000   t x c within a few ulps of -(a x b)
exact cancellation         10,000   t x c equal to -(a x b)
flush boundary             20,000   results just below, at and above 2^-126
overflow boundary          15,000   results around the largest value and 2^128
rounding ties              15,000   exact sums halfway between two results
near ties                  10,000   sums a hair off a tie, decided only by addend
                                    bits below the window
tie-adjacent products      10,000   product bits under the round position a few
                                    units from half an ulp, small addends
=========================  =======  ==============================================

Of the 404,088 vectors, 21,633 are exact ties, 242 round up to 2^-126 from
below, 11,079 have an exact sum below 2^-126 and 27,305 reach 2^128. Every
t from 0 to 7 occurs at least 41,000 times. The seed vectors cover every
exponent from 0 to 255 with every table index, 8,192 in all.
