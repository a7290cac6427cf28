.. ==========================================================================
.. hermite_r.rst : Hermite R unit
.. ==========================================================================

=================
Hermite R unit
=================

1. Function
===========

``hermite_r`` builds the Hermite Coulomb integrals R^(0)_TUV for every
T+U+V <= L from the Boys values G_0 to G_L and the distance PQ, and leaves
them in the R half k of the quartet. It builds the levels n = L-1 down to 0
exactly as section 5.1 of the microarchitecture defines them. Every element
is one pass of an ``fp32_fma`` with the exact addend pre-scale t, so the
values are bit-exact to ``model/hermite.py`` whatever the order of work. Two
FMA lanes work side by side, and the unit also holds the nine-word G
register file that the Boys unit writes.

A build runs from a one-cycle ``start`` to a one-cycle ``done``. It takes
between 1 cycle (L = 0) and 294 cycles (L = 8), and a (pp|pp) quartet with
L = 4 takes 53 cycles.

2. Ports
========

The ports are listed below. All are synchronous to ``clk``. Bank port index
0 is bank 2k (even N = T+U+V) and index 1 is bank 2k+1 (odd N), with bank 0
in the low half of every packed bus.

==============  =====  ====  ==================================================
Port            Dir    Bits  Function
==============  =====  ====  ==================================================
``clk``         in     1     core clock
``rst_n``       in     1     synchronous reset, low active
``start``       in     1     one-cycle pulse that starts a build
``half``        in     1     R half k, checked for stability only
``l_total``     in     4     L, 0 to 8, held from start until done
``pq_x``        in     32    X_PQ, held from start until done
``pq_y``        in     32    Y_PQ, held from start until done
``pq_z``        in     32    Z_PQ, held from start until done
``g_we``        in     1     G register file write
``g_index``     in     4     G word 0 to 8 (higher indices are ignored)
``g_data``      in     32    G_n as FP32
``done``        out    1     high in the cycle of the last write of the build
``r_re``        out    2     read enable per bank
``r_rrow``      out    14    read row per bank, 7 bits each
``r_rdata``     in     128   read data per bank, 64 bits each
``r_we``        out    2     write enable per bank
``r_wrow``      out    14    write row per bank, 7 bits each
``r_wdata``     out    128   write data per bank
``r_wmask``     out    128   write mask per bank, 1 writes the bit
==============  =====  ====  ==================================================

Read data must appear in the cycle after the read and hold until the next
read of that bank, as the memory wrappers provide. The unit reuses held rows
without reading them again. A read and a write of one row in the same cycle
return the old contents.

3. Operation
============

3.1 Start and done
------------------

The Boys unit writes G_0 to G_L through ``g_we`` before ``start``, at the
latest in the cycle before it. Words above G_L are never used. From
``start`` until ``done`` the G register file must not be written and
``l_total``, ``half`` and the three PQ words must hold their values.

In the cycle after ``start`` the unit writes G_0 into word 0 (row 0, bits
31:0) of bank 2k. Every other element is written by the lanes. ``done`` is
high in the cycle in which the last write of R^(0) is presented at the bank
ports, so a read in any later cycle returns the final data. A new ``start``
is accepted in the cycle of ``done`` or later. For L = 0 the G_0 write is the
whole build and ``done`` follows ``start`` by one cycle.

A reset during a build stops it at once. The bank contents are then
undefined, and the next ``start`` builds from scratch.

3.2 Storage
-----------

Elements are placed as section 4.3 of the microarchitecture defines. An
element of rank r lies in row r/2 and half-row r mod 2 of the bank of its
parity, and each write sets exactly the 32 mask bits of the words that it
writes. Level n is written to region R0 (rows 0 to 47) when n is even and to
region LIVE (rows 48 to 82) when n is odd, so level 0 ends in R0. The
highest row that the unit reads or writes is 82, and rows 83 to 127 are never
touched.

The element R^(n)_000 of every level equals G_n and is taken from the G
register file wherever it is an operand, so it is never stored, apart from
the final G_0. After the build the words of R0 that belong to R^(0) hold the
result, and the remaining words of R0 and all of LIVE hold leftovers of the
build or of earlier quartets.

4. Schedule
===========

4.1 Order of work
-----------------

The unit finishes one level before it starts the next. Within level n it
takes the elements by rising N and, within one N, by rising rank, which is
the order of the rows in their bank. All elements of one N go to one bank,
and a group of elements issued in one cycle always shares one N.

A group holds two elements when the first has an even rank and the next
element of the same N fills the other half of its row, and when the
operands of both can be read in that cycle. Otherwise it holds one element,
and the next cycle takes the element that was left. Lane 0 takes the element
of even rank and writes bits 31:0. Both lanes of a group therefore write one
row of one bank together.

Each element reads its first operand R^(n+1) one step down its axis from the
bank of the other parity and its second operand, if t > 0, two steps down
from the bank of its own parity. Operands equal to R^(n+1)_000 come from the
G register file. For every element the two operands therefore lie in
different banks.

4.2 Held rows
-------------

Each bank can supply a new row every cycle. The unit also keeps the row read
before the last one in a holding register, so a group can use two rows of a
bank. A group reads at most one new row per bank. Its operands in that bank
must lie either in the two held rows (no read) or in the last row and the new
one. A two-element group that needs more falls back to one element. Both
held rows are forgotten whenever a new level starts.

This window lets runs whose operand ranks are offset by an odd amount from
the element ranks go two at a time, because each row of operands then serves
two consecutive groups.

4.3 Read-after-write wait
-------------------------

A row of level n+1 may be read only after every write to it has reached the
bank. The unit compares the row that a group would read with the write rows
of the groups issued in the seven cycles before, and holds the group back
while one of them matches. Because the unit finishes each level before it
starts the next, level n reads only rows that level n+1 wrote, and level n
overwrites level n+2 only after level n+1 has issued all of its reads.

4.4 Build time
--------------

For L of 1 or more, the build time from the ``start`` cycle to the
``done`` cycle is the number of issue cycles, plus the stall cycles of
section 4.3, plus 8. The figures below were measured in the unit test and do
not depend on the data.

====  ========  ============  ==========  ======  ======
L     Elements  Issue cycles  Two-lane    Stalls  Cycles
====  ========  ============  ==========  ======  ======
0     0         0             0           0       1
1     3         2             1           0       10
2     12        8             4           4       20
3     31        20            11          4       32
4     65        41            24          4       53
5     120       74            46          4       86
6     203       122           81          4       134
7     322       190           132         4       202
8     486       282           204         4       294
====  ========  ============  ==========  ======  ======

At L = 4 the lanes carry 65 elements in 41 issue cycles, against 33 for two
elements in every cycle. The rest are rows shared with another N at the
start or end of a block, and the change from the x to the y elements of a
block, where the first operands step back.

5. Pipeline
===========

A group passes the stages below. Cycle c0 is the cycle in which its read
addresses are at the bank ports.

=======  ==================================================================
Cycle    Work
=======  ==================================================================
c0       read addresses at the banks, read enables for new rows only
c1       ``r_rdata`` and held rows, operand and PQ selection, FMA inputs
         registered
c2-c5    the four FMA stages
c6       results registered for the write
c7       write at the bank ports with its mask
=======  ==================================================================

The round trip from a read address to the dependent write is therefore 8
cycles, counting c0 and c7, against the limit of 10. The earliest dependent
read is in c8.

6. Assertions
=============

The RTL carries the concurrent assertions below. They are disabled during
reset and are not synthesized.

====================  =========================================================
Assertion             Fails when
====================  =========================================================
Round trip            a lane write comes more than 10 cycles after the c0 of its
                      group, counting both cycles
Rows                  a read or write of either bank uses row 96 or above
Read after write      a read meets a row with a write of an earlier group that
                      has not yet reached the bank
Lane timing           an FMA result arrives in a cycle other than c6 of its
                      group
Inputs                ``start`` comes with L above 8 or during a build, or G
                      is written, or L, ``half`` or PQ change from start to
                      done
====================  =========================================================

For an element whose operands come from held rows, the round trip is counted
from the c0 of its group, which is the last point at which its operands
could have been read.

7. Verification
===============

The unit test (``tests/unit/hermite_r_tb.sv``) models the four R banks as
1R1W memories that return the old row on a collision, with the unit's two
ports mapped onto the banks of half k. ``gen_hermite_r.py`` draws 180 cases,
ten for each L from 0 to 8 and each half. Their PQ and G values are taken
from realistic quartets (pair exponents p and q from 0.2 to 200, distances
up to 6 bohr, G_n = prefactor (-2 alpha)^n F_n(T)), from signed values near one, from tiny
values whose products flush to zero, from PQ with zero components of either
sign, and from random words of any exponent. Before every case the banks of
the half are filled with random words, so that a word read before it is
written never matches.

After each ``done`` the test compares every word of R^(0) in R0 with the
model bit for bit, checks the build time of section 4.4, that the other half
is unchanged, that no access uses row 96 or above, and that the ports stay
idle after ``done``. One case is interrupted by a reset in mid-build and is
then run again from the first cycle after the reset ends. The test passes in
the simulator and in Verilator.

The assertions were shown to fire on altered copies of the RTL. With three
more write-back stages the round trip becomes 11 cycles and its assertion
fails on every write. A wait window one stage short triggers the
read-after-write assertion and, with assertions off, the data compare. A
wrong operand offset is caught by the data compare alone.

Synthesis at a 1.1 ns clock gives about 11,500 cells for the unit with its
two FMA lanes (1,481 of them registers), of which about 3,800 lie outside
the lanes. The longest path runs from the element position through the
operand ranks and the row compares back to the next position. The unit
also meets a 1.0 ns clock in synthesis, with about 600 more cells. These
figures are estimates from synthesis without placement.
