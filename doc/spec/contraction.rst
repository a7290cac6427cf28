.. ==========================================================================
.. contraction.rst : contraction, crossbar and output buffer
.. ==========================================================================

========================================
Contraction, crossbar and output buffer
========================================

1. Function
===========

The contraction stage (S3) forms the n_ab x n_cd integrals of one quartet
from the bra E products in E buffer 2k, the ket E products in E buffer 2k+1
and R^(0) in R half k. It evaluates the two sums of section 5.2 of the
microarchitecture for ket component pairs in groups of two. Step 1 of group
g forms W_tuv(cd) for both members and writes it into the W rows of half k,
and step 2 forms (ab|cd) from the bra products and W. Each sum starts from
+0 and adds its terms in E buffer order, one fused multiply-add each, so the
results are bit-exact to ``model/contract.py`` whatever the schedule. The
results leave in the stream order of section 3 of the interface, are packed
four to a 128-bit row into the output ring and are sent on the integral
stream.

The stage is built from the modules below.

=================  ===============================================================
Module             Function
=================  ===============================================================
``contract_ctl``   schedule, addresses, W write-back, reorder buffer, result port
``contract_lane``  one FP32 multiply-accumulate lane on one ``fp32_fma``
``xbar``           E buffer and R bank ports of pair setup, Hermite R and S3
``out_buf``        result packing, 512-row ring and integral stream
=================  ===============================================================

A quartet runs from a one-cycle ``start`` to a one-cycle ``done``. At two
lanes a (pp|pp) quartet takes 431 cycles and a (dd|dd) quartet 13,575
(section 2.6).

2. Schedule
===========

2.1 Lanes and slots
-------------------

Each lane holds one ``fp32_fma`` (latency 4, one operation a cycle, no
stall). Four slots take turns, one a cycle. A slot holds one sum-group from
its first term to its last, and issues the next term of its sums in every
turn. The next term of a sum therefore enters the FMA exactly four cycles
after the previous one, in the cycle in which the previous result leaves it,
and that result is fed straight back as the addend. The running sums need
no storage outside the FMA pipeline. The first term of a sum selects the
zero addend (t = 0), and the lane also forces that addend to zero so that an
unknown FMA output after reset cannot reach a sum.

A started sum-group is never delayed. All waiting happens when a free slot
looks for its next sum-group, which is allocated only when the checks of
section 2.3 pass.

2.2 Sum-groups
--------------

The lanes of one sum-group share the E word of every term. Their other
reads are chosen so that no two lanes ever need different rows of one
macro, as listed below.

======  ======================  ======================  ==============================
Step    Lane 0                  Lane 1                  Reads of one term
======  ======================  ======================  ==============================
1       W_tuv(cd), even t+u+v   W_tuv(cd), odd t+u+v    ket E word, one R^(0) row in
                                                        each bank
2       (ab|cd0)                (ab|cd1)                bra E word, one W row holding
                                                        both members
======  ======================  ======================  ==============================

The index of an R^(0) read is the target plus the ket term, so its parity is
the target's parity plus the term's. Targets of opposite parity thus read
opposite banks for every term, and their W results are written to opposite
banks in the same cycle. Targets are taken in rank order, the even ones on
lane 0 and the odd ones on lane 1, so that a member with unequal counts
(for example 7 even and 3 odd targets for la+lb = 2) ends with sum-groups in
which one lane is idle. The lone member of the last group of an odd n_cd
runs step 2 on lane 0 alone.

With one lane every sum is a sum-group of its own. Step 1 takes the even
targets and then the odd ones, and step 2 takes member 0 and then member 1
of each bra pair.

2.3 Phase order and W buffers
-----------------------------

Sum-groups are allocated in the phase order S1(0), S1(1), S2(0), S1(2),
S2(1), up to S1(G-1), S2(G-2), S2(G-1), where G = ceil(n_cd / 2). Step 1 of
group g writes W buffer g mod 2, which step 2 of group g-2 reads. The
allocation of a sum-group waits for these conditions:

- a step 2 sum-group of group g waits until every step 1 sum-group of
  buffer g mod 2 has written its W words,
- a step 1 sum-group of group g waits until no step 2 sum-group of buffer
  g mod 2 is still issuing terms,
- a step 2 sum-group also waits for a free reorder buffer entry.

Step 1 of group g+1 runs while the last W words of group g are on their
way, which hides the write-to-read turnaround of about ten cycles.

2.4 Lane count
--------------

``contract_ctl`` takes the parameter ``LANES`` (1 to 3). With 1 or 2 it
builds that many lanes. With 3 it builds two lanes and behaves exactly as
with 2, and its cell count and cycle figures are those of two lanes.

A third lane cannot be fed from the memories of the plan. Each R bank
delivers one row a cycle, and the E buffers are single-port. In step 1 the
bank holding the larger parity class must deliver one word for every one of
its targets and ket terms, and two lanes already reach that bound. In step 2
the bra E buffer delivers one term a cycle, and one W row already serves
both members. A third lane would find operands only in cycles in which
step 2 leaves one bank idle, which depends on the term parities and would
need stalls inside sums and accumulator storage in every lane.

2.5 Pipeline
------------

The stages of one term are listed below. Cycle numbers count from the slot
turn.

=====  ======================================================================
Cycle  Action
=====  ======================================================================
0      slot turn: the term counters advance, or a new sum-group is allocated
1      Hermite indices of each lane
2      ranks and rows, requests at the E buffer and R bank ports
3      read data through the crossbar (row half, ket sign) into the lane
4      FMA issue
8      result, for a last term into the write-back or reorder register
9      W write at the R bank, or the result entry is complete
=====  ======================================================================

A step 2 sum-group of a group is allocated at the earliest in cycle 10 of
the last step 1 term of the group, so its first W read request (cycle 12)
comes three cycles after the last W write of the group.

2.6 Cycle figures
-----------------

The S3 cycles below were measured in the unit testbench from ``start`` to
``done`` with the sink always ready. The bound is the number of cycles in
which the memories of section 2.4 can supply the operands.

=========  ==================  =======  =======  =======  ================
Quartet    Multiply-adds       1 lane   2 lanes  3 lanes  Bound, 2 lanes
=========  ==================  =======  =======  =======  ================
(ss|ss)    2                   22       22       22       2
(ps|ps)    42                  57       48       48       30
(pp|pp)    627                 650      431      431      396
(dd|dd)    23,856              24,115   13,575   13,575   13,440
=========  ==================  =======  =======  =======  ================

Small quartets are dominated by the pipeline and the W turnaround. The
planned figures of about 340 and 12,000 cycles for (pp|pp) and (dd|dd)
assumed both lanes busy in every cycle of step 1, which the parity split of
the targets does not allow.

3. Addresses
============

Word w of an E buffer lies in row w/2, in the high half for odd w. The E
products of a component pair start at the sum of the term counts of the
pairs before it, and its term (t,u,v) lies at offset ((t x (ny+1)) + u) x
(nz+1) + v, where nx, ny and nz are the largest t, u and v of the pair.

The reads of one lane are formed from the Hermite index (T,U,V) as follows,
with rank as defined in section 4.3 of the microarchitecture.

======  ====================  ==============  ==================================  ==========
Step    Index                 Bank of half k  Row                                 Half-row
======  ====================  ==============  ==================================  ==========
1       target + ket term     parity of N     rank / 2                            rank mod 2
2       bra term              parity of N     48 + 24 x (g mod 2) + rank          member j
======  ====================  ==============  ==================================  ==========

Step 1 writes W_tuv(cd) to bank parity(t+u+v), row 48 + 24 x (g mod 2) +
rank(t,u,v), half-row j, with the other half masked. Because t+u+v is at
most 4, rank is at most 21 and the W rows are 48 to 69 and 72 to 93. The
ket sign is applied by the crossbar, which inverts the sign bit of the E
word when tau+nu+phi is odd.

4. Result order and back-pressure
=================================

Step 2 sums of one group end out of stream order, because their term counts
differ. ``contract_ctl`` therefore holds a reorder buffer of six entries,
each with one word per lane. A step 2 sum-group takes the next entry when it
is allocated, which is in stream order, and fills it when its last term
leaves the FMA. The oldest entry is handed to ``out_buf`` once it is full,
word 0 before word 1.

Because the entry is taken at allocation, every result finds room when it
leaves the FMA. A refusing ``out_buf`` fills the reorder buffer and stops
the allocation of step 2 sum-groups, and the lanes finish the sums already
started. ``res_last`` marks the last result of the quartet, and ``done``
follows one cycle after it is taken. A new ``start`` is accepted in the
cycle of ``done``.

5. Unit ports
=============

The ports of ``contract_ctl`` are listed below. All are synchronous to
``clk``. Bank index 0 of a packed bus is bank 2k and index 1 bank 2k+1 of
the half owned by S3, which the crossbar selects, so the unit needs no set
index.

==================  =====  ====  ===================================================
Port                Dir    Bits  Function
==================  =====  ====  ===================================================
``clk``             in     1     core clock
``rst_n``           in     1     synchronous reset, low active
``start``           in     1     one-cycle pulse, ignored while a quartet runs
``shells``          in     8     shell word bits 7:0, taken with ``start``
``done``            out    1     one-cycle pulse after the last result is taken
``ct_e_re``         out    1     E word read
``ct_e_side``       out    1     0 bra buffer, 1 ket buffer
``ct_e_row``        out    8     E buffer row
``ct_e_half``       out    1     word of the row, 1 for bits 63:32
``ct_e_negate``     out    1     ket sign of the word
``ct_r_re``         out    2     R bank read per bank
``ct_r_row``        out    14    R bank row per bank, 7 bits each
``ct_lane_bank``    out    2     bank of each lane's word
``ct_lane_half``    out    2     half-row of each lane's word
``ct_e_word``       in     32    E word, the cycle after the request
``ct_lane_word``    in     64    R or W word of each lane, the cycle after
``ct_w_we``         out    2     W write per bank
``ct_w_row``        out    14    W row per bank
``ct_w_half``       out    2     written half-row per bank
``ct_w_word``       out    64    W word per bank
``res_valid``       out    1     result valid
``res_data``        out    32    result
``res_last``        out    1     last result of the quartet
``res_ready``       in     1     result taken
==================  =====  ====  ===================================================

``contract_lane`` takes ``in_valid``, ``in_first``, ``in_last``, a tag and
the operands ``in_a`` (E word) and ``in_b`` (R or W word), registers them
and issues them to its FMA in the next cycle. It reports ``out_valid`` with
the result and the tag four cycles later, for last terms only. The tag holds
the W address of a step 1 sum or the reorder buffer entry of a step 2 sum.

6. Crossbar
===========

6.1 Routing
-----------

``xbar`` connects the units to the wrapper ports of the four E buffers and
the four R banks. It is combinational from the unit requests to the
wrappers, and holds only the selects that travel one cycle behind a read
request beside its data. Its routing is listed below.

======================  =====================================  ==============================
Port                    Granted to                             Condition
======================  =====================================  ==============================
E buffer n              pair setup write                       ``ps_e_we`` and ``ps_e_buf`` = n
E buffer n              S3 read                                ``s3_active``, n = 2 s3_set + side
R bank 2h+i, read       Hermite R port i                       ``s2_active``, h = ``s2_half``
R bank 2h+i, read       S3 port i                              ``s3_active``, h = ``s3_set``
R bank 2h+i, write      Hermite R port i                       ``s2_active``, h = ``s2_half``
R bank 2h+i, write      S3 port i                              ``s3_active``, h = ``s3_set``
======================  =====================================  ==============================

Requests of a unit that does not own its window are dropped. The S3 W word
is copied to both halves of the row, and the mask selects the half-row.
``hr_rdata`` returns the two banks of ``s2_half`` as registered one cycle
earlier. ``ct_e_word`` is the selected half of the E row with the ket sign
applied, and ``ct_lane_word`` holds for each lane the selected half of the
selected bank row.

6.2 Checks
----------

The crossbar asserts that the S2 and S3 windows never share an R half, that
pair setup never writes the E set owned by S3, that Hermite R and S3 access
the banks only while they own them, and that every R bank access, read or
write, lies in its owner's half and uses a row below 96. These assertions
cover review finding R6 in simulation.

7. Output buffer
================

7.1 Packing and ring
--------------------

``out_buf`` packs results four to a row, the first in bits 31:0. The row is
written to the ring in the cycle in which its fourth result, or the last
result of a quartet, is taken. Words past the last result are zero. The ring
is 512 rows, rows 0 to 255 in ``mem_obuf`` 0 and 256 to 511 in 1, each
single-port and written in whole rows.

Because a row has no spare bit, the quartet boundaries are kept in a FIFO
of four beat counts, pushed with each last result. ``res_ready`` is low
while the ring is full, while the FIFO is full, during reset and in the
first cycle after it. The FIFO fills only at quartet boundaries, so a full
FIFO refuses the first result of the next quartet.

7.2 Integral stream
-------------------

The read side fetches the next row into the macro output and moves it into
the registered output stage when that stage is empty or its beat is being
taken. ``iout_valid``, ``iout_last`` and ``iout_data`` come from registers,
hold while ``iout_ready`` is low and are low (valid) during reset.
``iout_last`` is set on the beat that ends the oldest quartet in the FIFO.
With the sink always ready the stream carries one beat a cycle.

The requests that can meet on one macro are resolved as follows.

============================================  ===========================================
Request                                       Outcome
============================================  ===========================================
row write and row read of one macro           the write goes first, the read one cycle later
row write to the macro holding a fetched row  the fetched row is lost and read again
that has not moved to the output stage
ring full                                     ``res_ready`` low
beat count FIFO full                          ``res_ready`` low until the sink takes the
                                              last beat of the oldest quartet
============================================  ===========================================

A single-port macro returns the old row on a write, so its output holds a
fetched row only until the next access of either kind. ``empty`` is high
when the ring, the packing register and the output stage hold nothing.

8. Verification
===============

``model/contract.py`` is the reference. ``python3 -m model.contract`` checks
it against double precision for five shell combinations and checks the rank
order.

``tests/unit/contract_tb.sv`` runs three harnesses side by side, with
``LANES`` 1, 2 and 3, each with ``contract_ctl``, ``xbar``, ``out_buf``, the
real ``fp32_fma`` and behavioural memories. Stand-ins for pair setup and
Hermite R load E set k and R half k through the crossbar while S3 runs on
the other set, fill the rows of the R build with random words, and read
R^(0) rows back. The vectors, written by ``tests/unit/gen_contract.py``,
hold 87 quartets: the four of section 2.6, every shell combination, and two
more (dd|dd) contracted with the sink stopped until the contraction is
refused, which fills the ring. Every beat and its ``iout_last`` are compared
bit-exactly, and the sink otherwise stops at random. The vectors are written
with ``python3 tests/unit/gen_contract.py DIR``, and the simulator runs the
file list ``tests/unit/contract.f`` with top ``contract_tb`` and the plusarg
``+vectors=DIR``. The same files build with Verilator (``--binary --timing
--assert``).
Copies with a ket sign taken from two of the three term indices, with the
step 2 wait for the W writes removed, and with the step 1 wait for step 2
removed all fail, the last one by the W buffer assertion in
``contract_ctl``.

9. Size and timing
==================

The figures below are estimates from unit synthesis at SS, 0.63 V, 100 C
with a 1100 ps clock, before placement.

==========================================  ======  ==========
Block                                       Cells   Slack
==========================================  ======  ==========
``contract_lane`` with ``fp32_fma``         3,644   3 ps
``contract_ctl``, LANES = 1, with lanes     6,406   4 ps
``contract_ctl``, LANES = 2, with lanes     10,842  7 ps
``contract_ctl``, LANES = 3, with lanes     10,842  7 ps
``xbar``                                    1,571   30 ps
``out_buf``                                 1,414   1 ps
==========================================  ======  ==========

The worst paths of the contraction lie inside ``fp32_fma``. Synthesis trades
spare time for area, so small slacks are expected.
