.. ==========================================================================
.. datapath_control.rst : sequencer, datapath registers, memories and BIST
.. ==========================================================================

==================================================
Datapath control, memories and memory self-test
==================================================

1. Function
===========

The switched datapath ``eri_core`` is run by three control units. The
``sequencer`` moves each quartet through the three stages of the datapath
and answers the power controller's stop request. ``core_regs`` holds the
datapath registers (offsets 0x100 to 0x124) and answers the accesses that
the APB register file forwards across the clock boundary. ``mbist`` runs
March C- on the eleven macros. Every macro sits behind a wrapper with a BIST
multiplexer and clock gates, so that its clock pulses only in cycles with an
access.

All of these units run on ``core_clk``. Their reset is the output of the
domain's reset synchronizer, used synchronously, and every control register
is cleared by it.

2. Sequencer
============

2.1 Stages and tokens
---------------------

A quartet takes a sequence number when its pair setup starts, and k is that
number modulo two. Quartet k uses E buffer set k and R half k from the start
of its S1 to the end of its S3. Each stage serves one quartet at a time and
takes quartets in sequence order. The start rules are listed below, where
"held" means that set k belongs to a quartet that has not finished S3.

=====  ================================  =====================================  ==================
Stage  Starts when                       Units                                  Ends with
=====  ================================  =====================================  ==================
S1     a descriptor is held, S1 is       ``pair_setup`` (start, set = k)        ``pair_setup`` done
       free and set k is not held
S2     S1 of the next quartet in         ``boys`` (start, rec), then            ``hermite_r`` done
       order is done and S2 is free      ``hermite_r`` (start, half = k)
S3     S2 of the next quartet in         ``contract_ctl`` (start, shells)       ``contract_ctl`` done
       order is done and S3 is free
=====  ================================  =====================================  ==================

Each start is a one-cycle pulse from a register, one cycle after the
condition is seen. ``hermite_r`` starts one cycle after the ``boys`` done
pulse. Set k and half k are released in the cycle after the ``contract_ctl``
done pulse, and a quartet waiting for set k may start S1 in the next cycle.
The sequencer raises ``quartet_done`` for one cycle per finished S3, and
QUARTETS counts these pulses.

The crossbar ownership signals come from registers. ``s2_active`` is high
from the cycle after the S2 start until the cycle after the ``hermite_r``
done pulse, which covers the Boys computation as well, and ``s2_half`` gives
k. ``s3_active`` and ``s3_set`` do the same for S3. Neither select changes
while its stage is active.

2.2 Records
-----------

When ``pair_setup`` raises done, the sequencer stores its 360-bit record in
a waiting register and the record's bits 359:352 (la in bits 1:0 to ld in
bits 7:6) in shell field k. When S2 starts, the waiting record moves to the
S2 register, which drives ``rec`` of ``boys`` directly for the whole of S2.
``contract_ctl`` receives shell field k on ``shells`` throughout S3. One
waiting register is enough, because the S1 of the quartet after a waiting
one needs the set of the quartet ahead of it, which is still in S2. The
records have no reset because the stage flags qualify them.

The descriptor must be released no later than the ``pair_setup`` done pulse
and ``desc_valid`` must fall at the clock edge after the release. Otherwise
a stale ``desc_valid`` in the cycle after done would start S1 a second time
on the same descriptor.

2.3 Intake, idle and stop
-------------------------

``intake_open`` is a register set to ENABLE and TABLE_VALID and not stop
requested and not BIST busy, so it follows a change of any of them by one
cycle. ``qin_unpack`` takes beats only while it is high, except that it
completes a quartet whose first beat it has taken.

The engine is idle when no descriptor is held, no partial descriptor is
held, no set is held and the output ring is empty. STATUS and ``core_regs``
see this condition through a register, one cycle late.

The stop request passes a two-flop synchronizer. ``stop_ack`` is a register
that is set to the synchronized request AND idle AND intake closed, where
idle is taken from the inputs of the current cycle. A beat accepted in the
last cycle before the intake closes therefore shows as a partial descriptor
and keeps ``stop_ack`` low. ``stop_ack`` falls one cycle after the
synchronized request falls, which completes the four-phase handshake. While
the request is high the intake stays closed and no new work can start, so
``stop_ack`` does not fall again until the request does.

2.4 Ports
---------

The sequencer has the ports below besides ``clk`` and ``rst_n``. Every
output except ``boys_rec``, ``s3_shells`` and ``stop_requested`` comes
straight from a register.

==================  ===  =====  ==================================================
Port                Dir  Width  Function
==================  ===  =====  ==================================================
``enable``          in   1      CTRL ENABLE
``table_valid``     in   1      CTRL TABLE_VALID
``bist_busy``       in   1      BIST running
``stop_req``        in   1      stop request from the power controller, unsynchronized
``stop_ack``        out  1      stopped and idle, four-phase answer to ``stop_req``
``intake_open``     out  1      to ``qin_unpack``
``idle``            out  1      engine idle, one cycle late
``stop_requested``  out  1      synchronized ``stop_req``
``quartet_done``    out  1      one pulse per finished quartet
``desc_valid``      in   1      descriptor held by ``qin_unpack``
``partial``         in   1      partial descriptor held by ``qin_unpack``
``out_empty``       in   1      output ring empty
``s1_start``        out  1      ``pair_setup`` start
``s1_set``          out  1      ``pair_setup`` set k
``s1_done``         in   1      ``pair_setup`` done
``s1_rec``          in   360    ``pair_setup`` record
``boys_start``      out  1      ``boys`` start
``boys_rec``        out  360    record of the quartet in S2
``boys_done``       in   1      ``boys`` done
``hr_start``        out  1      ``hermite_r`` start
``hr_done``         in   1      ``hermite_r`` done
``s3_start``        out  1      ``contract_ctl`` start
``s3_shells``       out  8      shells of the quartet in S3
``s3_done``         in   1      ``contract_ctl`` done
``s2_active``       out  1      S2 owns R half ``s2_half``, also ``hermite_r`` half
``s2_half``         out  1      k of the quartet in S2
``s3_active``       out  1      S3 owns set ``s3_set``
``s3_set``          out  1      k of the quartet in S3
==================  ===  =====  ==================================================

3. Datapath registers
=====================

3.1 Forwarded access
--------------------

``xwrite``, ``xaddr`` and ``xwdata`` are set before ``xreq`` rises and held
until ``xack`` has been seen. ``core_regs`` synchronizes ``xreq`` with two
flip-flops. In the first cycle in which the synchronized request is high
after being low, it registers the address decode. In the next cycle, the
access cycle, it performs the write or reads the register, and at the end
of it ``xack`` rises with ``xrdata`` and ``xerr``. These hold until the next
access. The held fields are thus read only under the synchronized request.
``xack`` falls one cycle after the synchronized request is seen low. From a
rising ``xreq`` to a rising ``xack`` takes three to four ``core_clk``
cycles, and one more when the first synchronizer flip-flop resolves late.

A write returns ``xrdata`` = 0.

In release 1.1.1 (``eco2.rst``) the ``xreq`` synchronizer, ``xack``,
``xrdata`` and ``xerr`` are never cleared by the datapath reset, and an
access cycle starts only while ``xack`` is low. Each forwarded access that
meets a datapath reset is then performed exactly once, as follows.

- If its access cycle ends before the reset acts, the access is performed
  then and answers with the register values before the reset, or with the
  error of a refused write. ``xack``, ``xrdata`` and ``xerr`` hold across
  the reset until the synchronized request falls, so the access completes
  with that answer, also while the reset is still held. The effect of a
  write is then cleared with its register if the reset clears it.
- Otherwise the access is performed once the reset has ended and answers
  with the values after the reset. This includes an access cycle at whose
  end the reset acts: it has no effect, loads a zero answer and raises no
  ``xack``.

Releases 1.0 to 1.3 clear ``xack``, ``xrdata`` and ``xerr`` and the ``xreq``
synchronizer with the datapath reset. An access whose ``xack`` the APB
slave has already seen then completes with ``xrdata`` = 0 and no error, and
one whose ``xack`` it has not seen is performed again after the reset.

3.2 Register behaviour
----------------------

The register map and fields are those of the interface specification. The
points below settle what it leaves open.

- TABLE_DATA is write-only, and a read returns zero without an error.
- A TABLE_DATA write stores the value with the check bits of the Hsiao
  (39,32) encoder, or with TABLE_CHECK 6:0 when RAW (TABLE_CHECK bit 8) is
  set, at TABLE_ADDR. The word reaches the Boys table load port two cycles
  after the access cycle. TABLE_ADDR then increments and wraps from 2047 to
  0.
- TABLE_ADDR and TABLE_CHECK can be written at any time, also during BIST.
- ECC_STATUS bit 0 and bit 1 clear when written with a one. Writing a one
  to any bit of 15:8 clears the whole count. The count saturates at 255.
  Each cycle in which ``boys`` reports a corrected error counts once.
- A BIST_CTRL write without START is accepted at any time and stores the
  mask and the inject bit for the next start. A running test keeps the
  values that it started with.
- CONFIG reads 0x0000_0202 for two lanes, with the lane count in bits 1:0.
- STATUS bit 5 shows the synchronized stop request.

Requests that can meet on one register or resource are answered as shown
below. "Stopped and idle" means that ENABLE is clear, the engine is idle
and BIST is not busy.

===============================================  ====================================================
Request                                          Outcome
===============================================  ====================================================
BIST START while not stopped and idle            ``xerr``, no effect, mask and inject unchanged
TABLE_DATA write while not stopped and idle      ``xerr``, no effect, TABLE_ADDR unchanged
CTRL write with bit 0 or bit 1 set while BIST    ``xerr``, no effect
busy
CTRL write of zero while BIST busy               accepted
BIST START accepted                              TABLE_VALID cleared at the end of the access cycle,
                                                 BIST busy one cycle later, intake closed
ECC_STATUS clear and an error in the same cycle  the bit stays set and the count becomes 1
Write to CONFIG, STATUS, QUARTETS, BIST_STATUS   ``xerr``, no effect
Access to an unlisted address                    ``xerr``, no effect
Uncorrectable error (release 1.1)                TABLE_VALID cleared in the cycle in which
                                                 ``uncorrectable_seen`` is set, intake closed one
                                                 cycle later
CTRL write setting TABLE_VALID while             accepted, ENABLE written, TABLE_VALID stays clear
``uncorrectable_seen`` is set or in the cycle
of the error (release 1.1)
===============================================  ====================================================

In release 1.1 the next state of ``table_valid`` is that of release 1.0
AND NOT (``uncorrectable_event`` OR ``uncorrectable_seen``), where
``uncorrectable_event`` is ``ecc_uncorrectable`` one cycle late and
``uncorrectable_seen`` is ECC_STATUS bit 1 (``eco1.rst``).

3.3 Ports
---------

Besides the forwarded access (``xreq``, ``xwrite``, ``xaddr``, ``xwdata``,
``xack``, ``xrdata``, ``xerr``), ``core_regs`` has the ports below.

=====================  ===  =====  ==============================================
Port                   Dir  Width  Function
=====================  ===  =====  ==============================================
``idle``               in   1      from the sequencer
``intake_open``        in   1      from the sequencer, for STATUS
``stop_requested``     in   1      from the sequencer, for STATUS
``quartet_done``       in   1      counts QUARTETS
``ecc_corrected``      in   1      corrected table read, one per cycle
``ecc_uncorrectable``  in   1      uncorrectable table read
``enable``             out  1      CTRL ENABLE
``table_valid``        out  1      CTRL TABLE_VALID
``load_we``            out  1      table write, one cycle
``load_addr``          out  11     table word index
``load_data``          out  39     code word, check bits in 38:32
``bist_start``         out  1      BIST start, one cycle
``bist_mask``          out  11     macros to test
``bist_inject``        out  1      inject a fault
``bist_busy``          in   1      from ``mbist``
``bist_done``          in   1      from ``mbist``
``bist_fail``          in   1      from ``mbist``
``bist_fail_mask``     in   11     from ``mbist``
=====================  ===  =====  ==============================================

4. Memories
===========

4.1 Wrappers
------------

Each macro sits in a wrapper, listed below with its instances. The macro is
the instance ``u_macro`` in every wrapper.

===============  ======================  ==============================  ==========
Wrapper          Macro                   Instances                       BIST index
===============  ======================  ==============================  ==========
``mem_ebuf``     ``fakeram_256x64``      ``u_ebuf0`` to ``u_ebuf3``      0 to 3
``mem_boys``     ``fakeram7_2048x39``    ``u_boys_table``                4
``mem_rbank``    ``fakeregfile_128x64``  ``u_rbank0`` to ``u_rbank3``    5 to 8
``mem_obuf``     ``fakeram_256x128``     ``u_obuf0``, ``u_obuf1``        9, 10
===============  ======================  ==============================  ==========

The functional ports are those of the microarchitecture (ce, we, row or
addr, wdata, rdata, and for the R banks re, rrow, we, wrow, wdata, wmask).
An access presented in cycle n reaches the macro at the rising edge that
ends cycle n, and the read data appears in cycle n + 1 and holds until the
next read of that macro. A read returns the row as it was before a write in
the same cycle. The wrapper adds no register.

Every wrapper has the same BIST port, driven by ``mbist``.

=================  ===  ================================================
Port               Dir  Function
=================  ===  ================================================
``bist_active``    in   the macro takes the BIST port
``bist_ce``        in   access
``bist_we``        in   write (R bank: write port, else read port)
``bist_row``       in   row (``bist_addr`` in ``mem_boys``)
``bist_data``      in   value of every bit of the row written
``bist_flip``      in   inverts bit 0 of the row written
``bist_expect``    in   value that every bit read must have
``bist_mismatch``  out  some bit of the read data differs from ``bist_expect``
=================  ===  ================================================

While ``bist_active`` is high the functional port is ignored. The BIST port
writes whole rows, and in the R banks with an all-one mask. The compare is
combinational on the macro output, so only one wire per macro returns to
``mbist``.

4.2 Clock gates
---------------

Each wrapper gates the macro clock with ``clock_gate``, enabled by the
access signal that also drives the macro's ce. The R bank wrapper has two
gates, one for ``rclk`` enabled by the read and one for ``wclk`` enabled by
the write. The test enable of every gate is ``test_mode``, so the macro
clocks run freely in test mode, while ce still qualifies each access.

``clock_gate`` instantiates the library's integrated clock gate
``ICGx1_ASAP7_75t_R``. Its parameter ``KIT_CELL`` selects, when set to 0, a
latch that is transparent while the clock is low followed by an AND gate,
for a simulation that cannot read the library's cell model. Synthesis must
use the default, 1.

4.3 Simulation models
---------------------

The library's Liberty views define the macros' pins but give no usable
simulation model, so ``sim/macros/`` holds one model per macro. On a rising
clock edge with ce (for the register file, ren) high, the read data takes
the old contents of the row. A write with ce and we high replaces the row.
In the register file a write with wen high replaces the bits whose
``wmask_in`` bit is one and keeps the others. With ce low the read data
holds. The contents start unknown. These models are used for simulation
only, and synthesis reads the Liberty views.

5. Memory self-test
===================

5.1 Algorithm
-------------

``mbist`` runs March C- on every macro whose mask bit is set, with these
elements over all rows, writing and reading whole rows of all zeros or all
ones:

- up: write 0
- up: read 0, write 1
- up: read 1, write 0
- down: read 0, write 1
- down: read 1, write 0
- up: read 0

A read and the following write at the same row take one cycle each, so an
element with a read and a write takes two cycles per row. The R banks read
on the read port and write on the write port.

All selected macros run in parallel on one row counter. The counter runs to
the depth of the deepest selected macro, and a macro takes part only while
the counter lies inside it, so the order of every element holds in each
macro. A test lasts 10 x D + 4 cycles, where D is 2048 when the Boys table
is selected, 256 when an E buffer or an output buffer is the deepest
selected macro, and 128 when only R banks are selected. The measured
durations, from the cycle of the start pulse to the first cycle with done,
are listed below.

=============================  =======  =========================
Mask                           Cycles   Time at 800 MHz
=============================  =======  =========================
all macros (0x7FF)             20,484   25.6 us
without the Boys table         2,564    3.2 us
R banks only (0x1E0)           1,284    1.6 us
=============================  =======  =========================

5.2 Control and results
-----------------------

A start from BIST_CTRL is accepted only while the engine is stopped and
idle (section 3.2). Busy rises in the cycle after the start pulse and falls
when the last read compare has been taken, when done rises. A start clears
done and the failing-macro mask. The failing-macro mask has one bit per
macro in the BIST index order, set by any mismatch on that macro, and fail
is the OR of its bits. An empty mask runs for 1,284 cycles and passes.

With inject set, bit 0 of every row written to the lowest-indexed selected
macro is inverted, so the first read of that macro reports a mismatch and
its mask bit must be set at done. The other macros must pass.

The ports of ``mbist`` besides ``clk`` and ``rst_n`` are listed below. The
per-macro vectors are in BIST index order. Every output comes from a
register, ``fail`` through an OR and ``bist_active`` as a copy of ``busy``.

=================  ===  =====  ===============================================
Port               Dir  Width  Function
=================  ===  =====  ===============================================
``start``          in   1      start pulse, ignored while busy
``mask``           in   11     macros to test, taken at the start
``inject``         in   1      inject a fault, taken at the start
``busy``           out  1      test running
``done``           out  1      test finished, until the next start
``fail``           out  1      OR of ``fail_mask``
``fail_mask``      out  11     macros with a mismatch
``bist_active``    out  1      to every wrapper
``bist_ce``        out  11     access, one per macro
``bist_we``        out  1      write
``bist_addr``      out  11     row, low bits used by the smaller macros
``bist_data``      out  1      value written or expected
``bist_flip``      out  11     fault injection, one per macro
``bist_expect``    out  1      value expected in the read data, one cycle later
``bist_mismatch``  in   11     compare result, one per macro
=================  ===  =====  ===============================================

A passing test leaves every selected macro all zero, which is a valid
codeword in the Boys table. The start therefore clears TABLE_VALID, and the
table must be reloaded before quartets are taken again. Unselected macros
keep their contents.

6. Verification
===============

Three unit tests cover these units. They run in the simulator and in
Verilator and print ``UNIT PASS``.

=====================================  ==================================================
Test                                   Checks
=====================================  ==================================================
``tests/unit/mbist_tb.sv``             eleven wrappers with the macro models: functional
                                       write and read, all macros pass, inject on the
                                       lowest selected macro for four masks, stored bit
                                       upsets in two macros, unselected macros untouched,
                                       test durations, macro clock pulses equal to the
                                       accesses
``tests/unit/core_control_tb.sv``      ``core_regs``, ``sequencer`` and ``mbist`` with
                                       stage stand-ins: reset values, decode errors, table
                                       writes encoded and raw, every row of the outcome
                                       table, records and sets in order with overlapping
                                       stages, ENABLE cleared mid-traffic, stop handshake
                                       with quartets in flight, ECC clear race over eight
                                       offsets, a datapath reset during a forwarded access
``tests/unit/core_bist_tb.sv``         ``eri_core`` with every unit: BIST started through
                                       the registers, and for each BIST index an injected
                                       fault that must appear in that index and in the
                                       instance of section 4.1
=====================================  ==================================================

Each test was also run on a copy of the design with one fault placed on
purpose and failed there: a compare taken on write cycles, a macro model
that ORs writes, an ECC clear that wins over a new error, a BIST start that
keeps TABLE_VALID, a table write accepted during BIST, a CTRL write of
TABLE_VALID accepted during BIST, S1 started on a held set, ``hermite_r``
started with ``boys``, ``stop_ack`` raised without idle, a record replaced
during S2 and two R banks with swapped BIST indices.

7. Size and timing
==================

Each unit was synthesized alone at the slow corner (SS, 0.63 V, 100 C) with
a 1.1 ns clock, 35 ps of uncertainty and 200 ps of delay at every port. The
figures below are estimates before layout.

=============  =====  =========  ======================
Unit           Cells  Registers  Slack at 1.1 ns (ps)
=============  =====  =========  ======================
``core_regs``  771    177        9
``sequencer``  2,302  761        22
``mbist``      358    91         62
=============  =====  =========  ======================

The two records and the two shell fields take 736 of the sequencer's
registers.
