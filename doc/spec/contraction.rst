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
lanes a (pp|pp) quartet takes 431 cycles and a (dd|dd) quartet 13,575, and
at three lanes 347 and 10,696 (section 2.6).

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

``contract_ctl`` takes the parameter ``LANES`` (1 to 3) and builds that many
lanes. With one or two lanes every sum-group is formed as in section 2.2.
With three, lanes 0 and 1 run the sum-groups of section 2.2, except that a
member's step 1 sum-groups stop when its smaller parity class is used up,
and lane 2 runs the rest of the larger class one target at a time, beside
the step 2 pairs of lanes 0 and 1 (section 3).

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

The S3 cycles below were measured in the unit testbench (section 9) from
``start`` to ``done`` with the sink always ready. A bound is the number of
turns in which the memories can supply the operands under the schedule of
its lane count (section 3.1), without the pipeline and the W turnaround.

=========  =============  =======  =======  =======  ========  ========
Quartet    Multiply-adds  1 lane   2 lanes  3 lanes  Bound,    Bound,
                                                     2 lanes   3 lanes
=========  =============  =======  =======  =======  ========  ========
(ss|ss)    2              22       22       22       2         2
(ps|ps)    42             57       48       48       30        30
(pp|pp)    627            650      431      347      396       264
(dd|dd)    23,856         24,115   13,575   10,696   13,440    10,416
=========  =============  =======  =======  =======  ========  ========

Small quartets are dominated by the pipeline and the W turnaround. The
planned figures of about 340 and 12,000 cycles for (pp|pp) and (dd|dd)
assumed both lanes busy in every cycle of step 1, which the parity split of
the targets does not allow. The (ss|ss) and (ps|ps) quartets do not use
lane 2 (section 3.2) and take the figures of two lanes.

3. Third lane
=============

3.1 Operand words per cycle
---------------------------

In every cycle S3 can read one 64-bit row from each of the four memories of
its set and half, which are the bra E buffer, the ket E buffer and R banks
2k and 2k+1. Each row holds two FP32 words, so the memories offer eight
words a cycle, and each R bank can also write one row. A slot turn issues
one term of every sum of its sum-group, and every term needs one E word and
one R^(0) or W word. The table below counts the words that one turn reads
for the sum-groups that one, two and three lanes could form.

=====  ================================  =========  =================  ===========
Lanes  Sums of one turn                  E words    R bank words       Fed
                                         (rows)     (rows)
=====  ================================  =========  =================  ===========
1      one step 1 or step 2 sum          1 (1)      1 (1)              yes
2      step 1, one target of each        1 (1)      2 (2, one a bank)  yes
       parity
2      step 2, two members               1 (1)      2 (1)              yes
3      step 1, three targets             1 (1)      3 (3, two in one   no
                                                    bank)
3      step 2, three members             1 (1)      3 (2, one a bank)  yes, but
                                                                       see 3.6
3      step 2 pair and one step 1        2 (2)      3 (2, one a bank)  yes, built
       target
=====  ================================  =========  =================  ===========

Two lanes read at most three of the four rows and use one word of every E
row they read. The bound that stopped a third lane holds for step 1 alone.
Three targets that share a ket term need three R^(0) words, two of them of
one parity and so in one bank, and these lie in one row only when their
ranks happen to be 2r and 2r+1, which changes from one term to the next.
A step 2 pair uses one W row, which holds both members, and leaves the ket
buffer and the other R bank idle. Those two carry exactly one more step 1
sum, if W can be read from either bank. The third lane is built on this
turn, which feeds three multiply-adds from five words of four rows.

3.2 Work of the third lane
--------------------------

With three lanes the pair walk of section 2.2 gives lanes 0 and 1 one target
of each parity for as long as both classes last, and then ends the member.
The rest of the larger class goes to lane 2, one target a sum. At the end of
each member the pair walk puts a record of it (W buffer, member, ket E
address and ket term limits) into a queue of two records. A second walk
takes the records in turn and issues the remaining targets of each in rank
order. A full record queue holds the pair walk at the end of a member. The
split of the targets is listed below.

=======  =======  =======  ==========  ===============  ===================
la+lb    Even     Odd      Pairs per   Lane 2 sums per  First target of
         targets  targets  member      member           lane 2 (rank)
=======  =======  =======  ==========  ===============  ===================
1        1        3        1           2                (0,1,0), odd, 1
2        7        3        3           4                (1,0,1), even, 3
3        7        13       7           6                (1,1,1), odd, 7
4        22       13       13          9                (1,3,0), even, 13
=======  =======  =======  ==========  ===============  ===================

A quartet uses lane 2 when la+lb is at least 1 and lc+ld at least 2, which
``contract_ctl`` decides at ``start``. Otherwise it runs exactly as with two
lanes, except for the W rows of section 3.4. A bra of two s shells has a
single target. A ket of three pairs or fewer forms at most two groups, so
that step 1 of one group hardly overlaps step 2 of another, while the W
writes to both banks of section 3.4 would slow its step 1. The condition
also makes every step 1 sum of a quartet that uses lane 2 at least three
terms long (its step 2 sums have two terms where la + lb = 1).

3.3 Turns
---------

Each slot of the ring (section 2.1) holds, beside its sum-group of lanes 0
and 1, one sum of lane 2 with its own term counter. Both issue in the slot's
turn, and lane 2 follows the pipeline of section 2.5 with the ket E buffer
on a port of its own. The turns that can occur read the memories as listed
below, where p is the parity of the R^(0) index that lane 2 reads.

=====================  =============  ======  ======  ======================
Lanes 0 and 1          Lane 2         Bra E   Ket E   R banks
=====================  =============  ======  ======  ======================
step 1 pair or single  idle           none    1 word  R^(0) rows, one or
                                                      both banks
step 2 pair or single  idle           1 word  none    W row, bank of the
                                                      parity of t+u+v
step 2 pair or single  step 1 target  1 word  1 word  R^(0) row in bank p,
                                                      W row in the other
idle                   step 1 target  none    1 word  R^(0) row in bank p
=====================  =============  ======  ======  ======================

In cycle 2 of a turn (section 2.5) the requests of both go out together, the
row of lanes 0 and 1 on the E port, the ket row of lane 2 on its own port
and at most one row on each R bank port. In cycle 3 the crossbar returns
``ct_e_word``, ``ct_k_word`` and the three lane words, and in cycle 4 all
three lanes issue. A step 1 sum-group of lanes 0 and 1 never shares a turn
with lane 2, because both would read the ket buffer at different words and
need up to three R^(0) rows.

3.4 W in both banks
-------------------

With three lanes W_tuv of member j of group g lies in both R banks of half
k, in the same row, 48 + 36 x (g mod 2) + 22 x p + rank(t,u,v), half-row j,
where p is the parity of t+u+v. Buffer 0 takes rows 48 to 82 and buffer 1
rows 84 to 118, and each buffer holds the 22 even and 13 odd indices of
la+lb = 4. A step 2 sum-group reads its W row from the bank that lane 2
leaves free in that turn, and from the bank of parity p when lane 2 is idle.

A quartet that uses lane 2 writes every W word to both banks in one cycle,
through a queue of six words that writes one word a cycle. Only one of the
two step 1 sources ends sums in a turn, so at most two words enter the queue
in a cycle. Every step 1 sum of such a quartet has at least three terms, so a slot
ends step 1 sums at most every third turn. At most eight words therefore
arrive in four cycles and then none in the next eight, and the queue holds
at most five. The pending W count of a buffer falls as each word leaves
the queue, so step 2 waits for the queue as well. A quartet without lane 2
writes each word once, in the bank of its parity, at once and without the
queue.

3.5 Allocation
--------------

The checks of section 2.3 hold for the sums of all three lanes, with the
pending W counted in words. The rules below are added.

- A step 1 sum-group of lanes 0 and 1 is allocated only in a turn whose slot
  holds no lane 2 sum. Lanes 0 and 1 take a free turn first.
- A lane 2 sum is allocated only in a turn without a step 1 sum-group of
  lanes 0 and 1, and only while no step 2 sum-group of its W buffer is
  issuing terms.
- A step 2 sum-group of group g waits until every W word of buffer g mod 2
  is written and no record of that buffer is left whose last lane 2 sum is
  still to be allocated.

The lane 2 sums of group g+1 thus run beside the step 2 pairs of group g,
and those of group 0 in the turns that lanes 0 and 1 leave free while step 2
of group 0 waits for them. A record of group g reaches the second walk only
after the last step 2 sum-group of group g-2 has been allocated, because the
pair walk reaches group g after it in the phase order, so the issuing count
covers every step 2 sum-group that could still read the buffer.

The wait of lane 2 for issuing step 2 sum-groups never decides in the unit
test, and a copy without it passes. For la+lb of 2 or more the pair walk
ends a member only after its first pairs have been allocated, and these
wait on the same count. For la+lb = 1 the step 2 sums have two terms and
end before the first W word of lane 2 is written. The wait is kept so that
the W rule of section 2.3 holds for every lane without these timings.

3.6 Forms not built
-------------------

Three lanes in step 1 cannot be fed (section 3.1). Step 2 in groups of three
ket pairs can, with two members in one row of the bank of parity p and the
third in the other bank. The stream order of the interface takes the ket
pairs in groups of two, however, so the results of every third member would
wait for the rest of a group of two. For a bra of two d shells that is up
to 72 words held at a time, more storage than a lane.

3.7 Rate
--------

With three lanes a (pp|pp) quartet spends 347 cycles in S3 against 431 with
two (section 2.6). The bound of three lanes counts the turns of lanes 0 and
1, which are their step 1 pairs plus the larger of their step 2 pairs and the
sums of lane 2, since lane 2 runs only in turns without step 1 of lanes 0 and
1. For (pp|pp) that is 99 + 165 = 264, with 132 turns of lane 2 beside the
165, and for (dd|dd) 4,368 + 6,048 = 10,416, with 3,024 beside.

Back-to-back (pp|pp) quartets are then bound by the two E sets. Quartet i+2
starts S1 when S3 of quartet i is done, 345 + 2 + 126 + 1 + 53 + 2 + 347 + 2
= 878 cycles after S1 of quartet i, which gives 439 cycles a quartet against
481 with two lanes and 652 with one. The workload run of the testbench
reports these as ``FIGURE pppp_cycles`` with ``ERI_LANES`` set to 3, 2 and 1.

4. Addresses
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
most 4, rank is at most 21 and the W rows are 48 to 69 and 72 to 93. With
three lanes W takes the rows of section 3.4 instead, in both banks when the
quartet uses lane 2, and a step 2 read takes the bank given there. Lane 2
reads like lane 0 in step 1. The ket sign is applied by the crossbar, which
inverts the sign bit of the E word when tau+nu+phi is odd.

5. Result order and back-pressure
=================================

Step 2 sums of one group end out of stream order, because their term counts
differ. ``contract_ctl`` therefore holds a reorder buffer of six entries,
each with one word for each of lanes 0 and 1, which alone run step 2. A
step 2 sum-group takes the next entry when it
is allocated, which is in stream order, and fills it when its last term
leaves the FMA. The oldest entry is handed to ``out_buf`` once it is full,
word 0 before word 1.

Because the entry is taken at allocation, every result finds room when it
leaves the FMA. A refusing ``out_buf`` fills the reorder buffer and stops
the allocation of step 2 sum-groups, and the lanes finish the sums already
started. ``res_last`` marks the last result of the quartet, and ``done``
follows one cycle after it is taken. A new ``start`` is accepted in the
cycle of ``done``.

6. Unit ports
=============

The ports of ``contract_ctl`` are listed below. All are synchronous to
``clk``. Bank index 0 of a packed bus is bank 2k and index 1 bank 2k+1 of
the half owned by S3, which the crossbar selects, so the unit needs no set
index. The lane buses have one entry for each of lanes 0 and 1, and one more
for lane 2 with three lanes. Below three lanes the ket port of lane 2 is
held low and its word is not read.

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
``ct_lane_bank``    out    2, 3  bank of each lane's word
``ct_lane_half``    out    2, 3  half-row of each lane's word
``ct_k_re``         out    1     ket E word read for lane 2
``ct_k_row``        out    8     ket E buffer row for lane 2
``ct_k_half``       out    1     word of the row for lane 2, 1 for bits 63:32
``ct_k_negate``     out    1     ket sign of the lane 2 word
``ct_e_word``       in     32    E word, the cycle after the request
``ct_k_word``       in     32    ket E word of lane 2, the cycle after
``ct_lane_word``    in     64,   R or W word of each lane, the cycle after
                           96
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

7. Crossbar
===========

7.1 Routing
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
E buffer n              S3 read for lane 2 (three lanes)       ``s3_active``, n = 2 s3_set + 1
R bank 2h+i, read       Hermite R port i                       ``s2_active``, h = ``s2_half``
R bank 2h+i, read       S3 port i                              ``s3_active``, h = ``s3_set``
R bank 2h+i, write      Hermite R port i                       ``s2_active``, h = ``s2_half``
R bank 2h+i, write      S3 port i                              ``s3_active``, h = ``s3_set``
======================  =====================================  ==============================

Requests of a unit that does not own its window are dropped. The S3 W word
is copied to both halves of the row, and the mask selects the half-row.
``hr_rdata`` returns the two banks of ``s2_half`` as registered one cycle
earlier. ``ct_e_word`` is the selected half of the E row with the ket sign
applied, and ``ct_k_word`` the same for the ket port of lane 2.
``ct_lane_word`` holds for each lane the selected half of the selected bank
row. The crossbar takes the parameter ``LANES`` for the width of the lane
buses and the ket port.

7.2 Checks
----------

The crossbar asserts that the S2 and S3 windows never share an R half, that
pair setup never writes the E set owned by S3, that Hermite R and S3 access
the banks only while they own them, and that every R bank access, read or
write, lies in its owner's half and uses a row below 96. With three lanes
the rows of S3 must lie below 119, and the two E reads of S3 never both
address the ket buffer. These assertions cover review finding R6 in
simulation.

8. Output buffer
================

8.1 Packing and ring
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

8.2 Integral stream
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

9. Verification
===============

``model/contract.py`` is the reference. ``python3 -m model.contract`` checks
it against double precision for five shell combinations and checks the rank
order.

``tests/unit/contract_tb.sv`` runs three harnesses side by side, with
``LANES`` 1, 2 and 3, each with ``contract_ctl``, ``xbar``, ``out_buf``, the
real ``fp32_fma`` and behavioural memories. Stand-ins for pair setup and
Hermite R load E set k and R half k through the crossbar while S3 runs on
the other set, fill the remaining rows of the half with random words, and
read R^(0) rows back. The vectors, written by ``tests/unit/gen_contract.py``,
hold 87 quartets: the four of section 2.6, every shell combination, and two
more (dd|dd) contracted with the sink stopped until the contraction is
refused, which fills the ring. Every beat and its ``iout_last`` are compared
bit-exactly, and the sink otherwise stops at random. The vectors are written
with ``python3 tests/unit/gen_contract.py DIR``, and the simulator runs the
file list ``tests/unit/contract.f`` with top ``contract_tb`` and the plusarg
``+vectors=DIR``. The same files build with Verilator (``--binary --timing
--assert``).

Each harness also watches the W rows of the R banks of S3. A W buffer starts
a new epoch with its first write after a read, and every read of one of its
rows must find all words of the epoch's group written, members times
targets, each counted once by bank, row and half-row (by row and half-row
with three lanes). A read that comes early fails the run with the row, the
buffer and the count of words written.

Copies with a ket sign taken from two of the three term indices, with the
step 2 wait for the W writes removed, and with the step 1 wait for step 2
removed all fail, the last one by the W buffer assertion in
``contract_ctl``. For three lanes the copies below were run in the
simulator on the vectors of seed 1, with the outcome listed.

============================================================  ==============================================
Copy of ``contract_ctl``                                      Outcome
============================================================  ==============================================
lane 2 allocated beside a step 1 sum-group of lanes 0 and 1   assertions in ``contract_ctl`` and ``xbar``,
                                                              no ``done``
step 1 of lanes 0 and 1 allocated beside a lane 2 sum         assertions in ``contract_ctl`` and ``xbar``,
                                                              result mismatch
step 2 without the wait for the records of lane 2             W check (early read of buffer 0)
step 2 pair reading W from the bank of its parity only        result mismatch
W copy written to one bank only                               result mismatch
W queue of four words                                         queue assertion, W check
lane 2 without the wait for issuing step 2 sum-groups         passes (section 3.5)
============================================================  ==============================================

10. Size and timing
===================

The figures below are estimates from unit synthesis at SS, 0.63 V, 100 C
with a 1100 ps clock, before placement.

==========================================  ======  ==========
Block                                       Cells   Slack
==========================================  ======  ==========
``contract_lane`` with ``fp32_fma``         3,644   3 ps
``contract_ctl``, LANES = 1, with lanes     6,406   4 ps
``contract_ctl``, LANES = 2, with lanes     10,842  7 ps
``xbar``                                    1,571   30 ps
``out_buf``                                 1,414   1 ps
==========================================  ======  ==========

The worst paths of the contraction lie inside ``fp32_fma``. Synthesis trades
spare time for area, so small slacks are expected. Three lanes were not
synthesized as a unit. The whole block grows by 5,431 cells from two lanes
to three (specification, section 10).
