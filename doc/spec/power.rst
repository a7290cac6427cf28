.. ==========================================================================
.. power.rst : power controller, clamps, resets and APB forwarding
.. ==========================================================================

=================================
Power control, clamps and resets
=================================

1. Function
===========

The always-on part ``u_aon`` (module ``eri_aon``) stays powered while the
switched datapath ``u_eri`` is off. It carries the row bus through its two
flip-flop stages, answers the APB port, forwards datapath register accesses
across the clock boundary, sequences the switched domain on and off, and
clamps every output of the switched domain. It also synchronizes the row
and APB resets and forms the raw datapath reset.

The part is built from the modules below.

================  =========  ==============================================
Module            Clock      Function
================  =========  ==============================================
``row_stage``     row_clk    two row bus stages with synchronous reset
``apb_regs``      apb_clk    APB3 slave, ID and PWR_STATUS, forwarding
``pwr_ctl``       apb_clk    power state machine, clamp enable, reset hold
``iso_clamp``     none       one ``clamp_and`` for each clamped bit
``clamp_and``     none       one kit AND2 cell
``reset_sync``    any        two-flop reset synchronizer
``sync_2ff``      any        two-flop synchronizer for one bit
================  =========  ==============================================

``pwr_req`` and the APB inputs are synchronous to ``apb_clk`` and are used
without a synchronizer. ``test_mode`` is static.

2. Row bus stage
================

Each bit of ``row_in_data`` and ``row_in_side`` passes the registers
``u_aon.u_row.stage1`` and ``u_aon.u_row.stage2`` and nothing else but the
reset gating, so ``row_out_*`` carries the input of two ``row_clk`` edges
before. The sideband occupies bits 543 to 512 of both registers. Floorplan
scripts find the stages by these names.

``row_rst_n`` passes ``u_aon.u_row_rst_sync``. Counting ``row_clk`` edges
after a change of the pin, the outputs are as follows:

- after ``row_rst_n`` falls, the outputs still carry data at edges 1 and 2
  and are zero from edge 3 on,
- after ``row_rst_n`` rises, the outputs are zero up to edge 3, and from
  edge 4 on carry the input taken at the edge before.

The interface document gives the second edge for the start of the zero
outputs. The two synchronizer flip-flops make it the third, and this
section is the binding figure. The row bus is not affected by the power
state, the APB reset or the core reset.

3. Resets
=========

``reset_sync`` samples the raw low-active reset with two flip-flops and has
no reset of its own, because no ASAP7 scan flop has an asynchronous one. Its
clock must therefore run while the reset is asserted, and the synchronized
reset is asserted from the second edge after the pin falls and released at
the second edge after it rises. Every other flip-flop of the part uses the
synchronized reset of its own clock synchronously.

The resets of the part are listed below.

===============  ===================  ==========================================
Reset            Synchronizer         Effect in ``u_aon``
===============  ===================  ==========================================
``row_rst_n``    ``u_row_rst_sync``   clears both row bus stages
``apb_rst_n``    ``u_apb_rst_sync``   resets ``apb_regs`` and ``pwr_ctl``
                                      (section 5.4)
``core_rst_n``   in ``u_eri``         none, passed on as ``eri_rst_raw_n``
===============  ===================  ==========================================

The raw datapath reset is formed as ``eri_rst_raw_n`` = ``core_rst_n`` AND
NOT ``reset_hold``, where ``reset_hold`` is a flip-flop of ``pwr_ctl``. It
is asynchronous to ``core_clk`` and is synchronized inside ``u_eri``.

At chip power-on ``pwr_req`` must be low while ``apb_rst_n`` is asserted,
so that the controller starts in OFF whatever its flip-flops held. In a
four-state simulation the APB outputs, ``pwr_ack``, the clamped outputs and
the controls of the switched domain are known once ``apb_rst_n`` has been
low for five ``apb_clk`` edges. The held fields ``xwrite``, ``xaddr`` and
``xwdata`` stay unknown until the first forwarded access.

4. APB slave
============

4.1 Decode
----------

``apb_regs`` decodes every access from ``apb_paddr`` in the first cycle in
which it sees the transfer. The outcomes are listed below. Read data is zero
for every write and every error.

=====================================  =======================================
Access                                 Outcome
=====================================  =======================================
read 0x000                             ID, no wait state
read 0x004                             PWR_STATUS, no wait state
write 0x000 or 0x004                   ``apb_pslverr``, no wait state
0x008 to 0x0FF, 0x200 to 0xFFF         ``apb_pslverr``, no wait state
0x100 to 0x1FF, ``apb_paddr[1:0]``     ``apb_pslverr``, no wait state,
not zero                               not forwarded
0x100 to 0x1FF, power state not ON     ``apb_pslverr``, no wait state,
                                       not forwarded
0x100 to 0x1FF, power state ON         forwarded, ``apb_pslverr`` = ``xerr``
=====================================  =======================================

Bit 2 of PWR_STATUS shows the controller's clamp enable flip-flop. A high
``test_mode`` releases the clamps without changing it.

4.2 Timing
----------

The outputs ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` are
registers. The answer is computed in the setup phase and ``apb_pready`` is
high in the first access cycle, so an access that is not forwarded has no
wait state. ``apb_pready`` is low in every other cycle.

The synchronized APB reset holds ``apb_pready`` low. It acts from the third
``apb_clk`` edge after ``apb_rst_n`` falls. A transfer whose setup phase
begins in the first cycle after ``apb_rst_n`` rises is seen in its access
phase, once the synchronized reset is released, and is answered with two
wait states more than usual. ``apb_psel`` must stay high until the transfer
completes, as APB3 requires.

4.3 Forwarding
--------------

A forwarded access follows the four-phase handshake of section 2 of the
microarchitecture. At the edge that ends the setup phase, ``xwrite``,
``xaddr`` (``apb_paddr[11:2]``) and ``xwdata`` are loaded while ``xreq`` is
low. ``xreq`` rises at the next edge at which the synchronized ``xack`` is
low, so that no request starts while the datapath still acknowledges an
earlier one. At the edge at which the synchronized ``xack`` is high,
``apb_regs`` drops ``xreq``, takes ``xrdata`` and ``xerr`` and raises
``apb_pready`` for the next cycle. The held fields do not change while
``xreq`` is high.

A forwarded access takes six ``apb_clk`` cycles from the start of the setup
phase to the end of the transfer when ``xack`` rises less than one
``apb_clk`` cycle after ``xreq``, as it does at the nominal clock ratio, and
one cycle more for each further cycle that the datapath takes. At that ratio
a back-to-back access is not slowed by the return to zero of the previous
one.

The ``xack`` synchronizer ``u_apb.u_xack_sync`` is never cleared. An APB
reset drops ``xreq`` in the middle of an access, and the datapath may still
raise or hold ``xack`` for it afterwards. The synchronizer keeps showing that
acknowledge after the reset, so the first forwarded access after the reset
waits for it to fall. An access cut off by an APB reset may or may not have
taken effect in the datapath.

``apb_regs`` reports a forwarded access as busy to ``pwr_ctl`` from the
edge that ends its setup phase until the synchronized ``xack`` has fallen
again.

5. Power controller
===================

5.1 States
----------

``pwr_ctl`` runs on ``apb_clk``. Its state register holds the codes that
PWR_STATUS shows, and the controls of the switched domain are registers as
well. The states and their outputs are listed below.

=====  ==============  ===================  ===============  =============  ============
Code   State           Clamps               Datapath reset   ``pwr_ack``    ``stop_req``
=====  ==============  ===================  ===============  =============  ============
0      OFF             engaged              held             low            low
1      POWERING_UP     engaged              held, released   low            low
2      ON              released             released         high           low
3      STOPPING        released, engaged    released         high           high, low
=====  ==============  ===================  ===============  =============  ============

STOPPING has three steps: draining (``stop_req`` high, clamps released),
clamping (clamps engaged, one cycle) and withdrawing (``stop_req`` low).

5.2 Transitions
---------------

The table below is the state diagram. Each row is tested at a rising
``apb_clk`` edge while the synchronized APB reset is released, in the order
given within a state, and the first row that applies is taken. The counter
is cleared on entry into POWERING_UP and into the withdrawing step, and
``stop_ack`` here is the synchronized acknowledge.

====================  ========================================  =================  ===========================================
State                 Condition                                 Next               Action
====================  ========================================  =================  ===========================================
OFF                   ``pwr_req`` high                          POWERING_UP        clear the counter
OFF                   otherwise                                 OFF
POWERING_UP           ``pwr_req`` low                           OFF                hold the datapath reset
POWERING_UP           counter = 5                               ON                 release the clamps, raise ``pwr_ack``
POWERING_UP           counter = 3                               POWERING_UP        release the datapath reset, count
POWERING_UP           otherwise                                 POWERING_UP        count
ON                    ``pwr_req`` low                           STOPPING           raise ``stop_req`` (draining)
ON                    otherwise                                 ON
STOPPING, drain       ``pwr_req`` high                          STOPPING           drop ``stop_req``, clear the counter
                                                                                   (withdrawing)
STOPPING, drain       ``stop_ack`` high and no forwarded        STOPPING           engage the clamps (clamping)
                      access busy
STOPPING, clamp       always                                    OFF                hold the datapath reset, drop ``pwr_ack``
                                                                                   and ``stop_req``
STOPPING, withdraw    counter below 4                           STOPPING           count
STOPPING, withdraw    ``stop_ack`` low                          ON
====================  ========================================  =================  ===========================================

The following rules close the cases that the interface leaves open:

- ``pwr_req`` falling during POWERING_UP abandons the power-up and returns
  to OFF with the datapath reset held, also after the reset was released.
  The clamps have not been released, so nothing is lost.
- A withdrawal always completes to ON, even when ``pwr_req`` falls again
  meanwhile. The next power-down then raises a fresh ``stop_req`` and waits
  for a fresh acknowledge.
- Once the clamps have engaged, ``pwr_req`` rising again is served by a
  full power-up after OFF.

5.3 Sequence timing
-------------------

Counting ``apb_clk`` edges from the edge P that first samples ``pwr_req``
high in OFF, the datapath reset is held until edge P+4, and the clamps are
released and ``pwr_ack`` rises at edge P+6. The datapath reset must last at
least 16 ``core_clk`` cycles and the released reset must pass the datapath's
two-flop synchronizer before the clamps release, so ``core_clk`` must run at
no less than four times the ``apb_clk`` frequency during power-up. At the
nominal 800 and 100 MHz the ratio is 8.

When ``pwr_req`` is sampled low in ON at edge D, ``stop_req`` rises at edge
D. The clamps engage at the first later edge E at which the synchronized
``stop_ack`` is high and no forwarded access is busy, at the earliest the
third edge after ``stop_ack`` rises at ``u_aon``. The datapath reset is
held, ``pwr_ack`` falls and the state becomes OFF at edge E+1, so the clamps
engage one cycle before the power manager sees the acknowledge fall.

When ``pwr_req`` is sampled high while draining at edge W, ``stop_req``
falls at edge W. The datapath may have raised ``stop_ack`` just before it
saw the withdrawal. Its synchronizer holds ``stop_req`` for up to three
``core_clk`` edges after W, and it drops ``stop_ack`` one cycle after that,
so at a clock ratio of four or more the acknowledge is low at the pins of
``u_aon`` within one ``apb_clk`` cycle after W. It then needs two more
edges through ``u_pwr.u_stop_ack_sync``. The controller therefore counts
four cycles before it looks at the synchronized ``stop_ack``, which gives one
cycle of margin, and returns to ON at the first edge from W+5 at which the
synchronized ``stop_ack`` is low. A datapath that holds its acknowledge
longer only delays the return.

5.4 APB reset
-------------

While the synchronized APB reset is asserted, the controller does the
following at each ``apb_clk`` edge:

- if the state is ON and ``pwr_req`` is high, it stays ON with the clamps
  released, the datapath reset released, ``pwr_ack`` high and ``stop_req``
  low, so a running datapath is not disturbed,
- otherwise it goes to OFF with the clamps engaged, the datapath reset held,
  ``pwr_ack`` and ``stop_req`` low and the counter cleared.

A drain, a withdrawal or a power-up in progress is therefore abandoned, and
the clamps engage at once on whatever the datapath drives. After the reset a
power-up starts from OFF if ``pwr_req`` is high, so the datapath is reset for
four cycles before the clamps release even when ``apb_rst_n`` and ``pwr_req``
change together. Note that a STOPPING state with ``pwr_req`` high (a
withdrawal) also goes to OFF. The ``stop_ack`` synchronizer is cleared by
the APB reset.

6. Clamps
=========

Every output of ``u_eri`` passes one ``clamp_and`` in ``u_aon.u_iso``,
which instantiates the kit cell ``AND2x2_ASAP7_75t_R`` with the datapath
signal on A and the active-low clamp enable ``clamp_n`` on B. Synthesis keeps
each clamp as a cell of its own, and placement puts it on the always-on
rail. A clamped output is zero. The clamped signals are listed below.

===============  =====  ======================================
Signal           Bits   Destination
===============  =====  ======================================
``qin_ready``    1      port
``iout_valid``   1      port
``iout_last``    1      port
``iout_data``    128    port
``xack``         1      ``u_apb.u_xack_sync``
``xrdata``       32     ``apb_regs``
``xerr``         1      ``apb_regs``
``stop_ack``     1      ``u_pwr.u_stop_ack_sync``
``scan_out``     8      ports ``scan_out[7:0]``
Total            174
===============  =====  ======================================

The clamp enable is the flip-flop ``clamp_release`` in ``pwr_ctl`` (high
when released). ``clamp_n`` is its OR with ``test_mode``, formed by the kit
cell ``OR2x2_ASAP7_75t_R`` with the fixed instance name
``u_aon/u_pwr/u_clamp_gate``, so the clamps are released whenever
``test_mode`` is high. The flip-flop can then sit in scan chain 10 without
masking the outputs of chains 0 to 7. The mode ``func_off`` holds the clamps
engaged by case analysis 0 on the output pin ``Y`` of that cell. Note that
the value is 0, because ``clamp_n`` is low when the clamps are engaged.

``scan_out[10:8]`` are low in the RTL. Chains 8 to 10 are stitched after
synthesis, which also connects ``scan_en`` and ``scan_in[10:8]`` in
``u_aon``.

7. Clock-domain crossings
=========================

The crossings of the part are listed below. Each synchronizer is a
``sync_2ff`` or ``reset_sync`` whose stage registers are ``stage1`` and
``stage2``, one instance for each bit.

==================================  ===========  ===========  ==============================================
Signal                              From         To           Scheme
==================================  ===========  ===========  ==============================================
``row_rst_n``                       pin          row_clk      ``u_row_rst_sync``
``apb_rst_n``                       pin          apb_clk      ``u_apb_rst_sync``
``stop_ack``                        core_clk     apb_clk      ``u_pwr.u_stop_ack_sync``, cleared by the
                                                              APB reset
``xack``                            core_clk     apb_clk      ``u_apb.u_xack_sync``, never cleared
``xrdata``, ``xerr``                core_clk     apb_clk      loaded only in an access cycle, held while
                                                              ``xack`` is high, taken when the synchronized
                                                              ``xack`` is high
``xreq``                            apb_clk      core_clk     ``u_eri.u_core_regs.u_xreq_sync``, never
                                                              cleared
``stop_req``                        apb_clk      core_clk     ``u_eri.u_sequencer.u_stop_sync``, cleared by
                                                              the datapath reset
``xwrite``, ``xaddr``, ``xwdata``   apb_clk      core_clk     loaded while ``xreq`` is low, held while high
``eri_rst_raw_n``                   apb_clk      core_clk     ``reset_sync`` in ``u_eri``
==================================  ===========  ===========  ==============================================

The table is that of release 1.1.1. No value crosses under the forwarded
access while its sender's reset could change it and the acknowledge that
qualifies it could still be taken, and the stop handshake carries no value
besides its acknowledge. In releases 1.0 to 1.3 the datapath reset also
clears ``u_xreq_sync``, ``xack``, ``xrdata`` and ``xerr``, so an answer
that ``apb_regs`` has not yet taken can be lost (datapath control, section
3.1).

8. Verification
===============

The unit testbench ``tests/unit/aon_tb.sv`` runs ``eri_engine`` with a
behavioural stand-in for ``eri_core`` (``tests/unit/aon_core_standin.sv``).
The stand-in answers forwarded accesses and the stop handshake after delays
that the bench sets through stand-in registers at 0x1F0 to 0x1F8, and drives
ones on every output while its reset is asserted, in place of the unknown
outputs of an unpowered domain. Monitors check at every cycle that clamped
outputs are zero while the clamps are engaged and equal to the datapath's
while released, that every clamp release follows four held and two free
cycles of POWERING_UP, that no power-down ends without an acknowledge raised
after its own stop request, that ``apb_pready`` is low during the APB reset,
and that the row bus matches a two-stage reference. The bench sequences are
listed below.

===================  ==============================================================
Check                Sequence
===================  ==============================================================
``powerup``          reset release at P+4, clamps and ``pwr_ack`` at P+6
``powerup_abort``    ``pwr_req`` falls during POWERING_UP, before and after the
                     datapath reset is released
``powerdown``        a drain of 400 ``core_clk`` cycles, clamps one cycle before
                     ``pwr_ack`` falls
``outstanding``      a forwarded read of 300 ``core_clk`` cycles delays the clamps
                     past a stop acknowledge
``not_on``           datapath accesses in OFF, POWERING_UP and STOPPING refused
                     at once, no request sent
``bounce``           ``pwr_req`` rises at the acknowledge and falls again, and rises
                     one cycle before it so that the acknowledge crosses the
                     withdrawal
``apb_reset_on``     APB reset during a forwarded access in ON, then an always-on
                     and a datapath access in the first cycle after it
``apb_reset_up``     APB reset with ``pwr_req`` rising together in OFF, during the
                     reset hold and after it
``test_mode``        clamps released in OFF by ``test_mode``
``clamp_zero``       clamped outputs zero while engaged
``row``              latency two, zero from the third edge after reset
``decode``           undecoded, unaligned and read-only accesses give
                     ``apb_pslverr``
``status``           ID and PWR_STATUS in OFF, ON and STOPPING
``forward``          datapath write, read back and error through the handshake
``core_reset``       ``core_rst_n`` reaches ``eri_rst_raw_n`` while ON
===================  ==============================================================

The bench runs in the simulator and in Verilator and prints UNIT PASS.
