.. ==========================================================================
.. eco2.rst : ECO 2, metal-only change of release 1.1.1
.. ==========================================================================

=================================
eri_engine ECO 2 (release 1.1.1)
=================================

1. The change
=============

A forwarded APB access ends in ``apb_regs`` two ``apb_clk`` edges after
the first flip-flop of its ``xack`` synchronizer has seen ``xack``, when it
takes ``xrdata`` and ``xerr``. In releases 1.0 to 1.3 the datapath reset
clears ``xrdata``, ``xerr``, ``xack`` and the ``xreq`` synchronizer of
``core_regs``. A core reset that acts in that window, about 20 ns after
every rise of ``xack``, leaves the access to complete with zero data and no
``apb_pslverr``: a read of CONFIG returns 0, a read of an unlisted address
ends without the error, and a refused write is answered OKAY. When the
reset clears ``xack`` before the APB slave has seen it, the request is
taken again after the reset, so a write can be performed twice.

In release 1.1.1 every forwarded access that meets a datapath reset is
performed exactly once, and it returns the answer of that one access.

- An access whose access cycle ends before the reset acts answers with the
  register values before the reset, or with the error of a refused write.
  ``xack``, ``xrdata`` and ``xerr`` hold across the reset until the
  synchronized request falls, so the access completes with that answer,
  also while ``core_rst_n`` is still low. A write performed so is undone by
  the reset where the reset clears its register.
- Any other access is performed once the reset has ended, and answers with
  the values after the reset. This includes an access cycle at whose end
  the reset acts, which has no effect, loads a zero answer and raises no
  ``xack``.

The stop handshake carries no value besides its acknowledge, and the
request fields ``xaddr``, ``xwrite`` and ``xwdata`` have no reset, so the
forwarded answer was the one value that the sender's reset could change
while its acknowledge could still be taken. The register map, reset
values, ports, pins, outline, placement and clock trees are those of
release 1.1.

The registers of ``core_regs`` change as shown below.

====================  ============================  ==============================================
Register              Release 1.1                   Release 1.1.1
====================  ============================  ==============================================
``u_xreq_sync``       cleared by the reset          never cleared, as ``u_apb.u_xack_sync``
``access``            request seen                  request seen and ``xack`` low
``xack``              cleared by the reset          set by an access cycle while the reset is
                                                    released, cleared when the synchronized
                                                    request is low
``xrdata``, ``xerr``  cleared by the reset          loaded in an access cycle alone, zero if the
                                                    reset acts at its end
====================  ============================  ==============================================

Taking the reset off ``xrdata`` and ``xerr`` alone is not enough. The
request synchronizer and ``xack`` are still cleared, so after a short reset
the request is taken again while the APB slave is about to take the first
answer, and a refused TABLE_DATA write answers with the error and is then
performed after the reset. The bench's ``access_reset`` run shows this
(section 4).

2. Implementation as a metal-only change
========================================

2.1 RTL and reference netlist
-----------------------------

The RTL change is ``eco/eco2/core_regs.patch`` and the bench's new run is
``eco/eco2/eri_tb.patch``. ``make eco2-src`` copies the released sources to
``build/eco2/src`` and applies ECO 1's patches and then ECO 2's, so
``rtl/``, ``tb/`` and releases 1.0 and 1.1 stay as released. ``make
eco2-synth`` synthesizes the copy into ``build/eco2/synth/eri_engine.v``,
the reference of sign-off's equivalence check, which is never laid out.
``make eco2-equiv`` proves the ECO netlist equal to the patched RTL.

2.2 Layout
----------

The ECO 2 stage (``flow/scripts/eco2.tcl``, ``make eco2``) starts from the
final database of release 1.1, ECO 1's, and ``make eco2-final`` writes
the DEF, GDS and netlist to ``build/eco2/final``. The stage finds each
gate from the registers that it feeds and checks its kind and inputs
before it changes anything. Five pins move to nets that already exist,
and one spare gate is taken.

- The OR2 ``u_eri._056463_`` forms the load of the answer registers, the
  OR of the active-high reset and the access cycle. It drives the 33 D
  cones of ``xrdata`` and ``xerr`` and nothing else. Its reset input A
  moves to the access cycle, the net on its input B.
- The AO32 ``u_eri._066619_`` forms the next state of ``xack``. Its A2 and
  A3, the AND of the synchronized request and the active-low reset, move
  to the synchronized request.
- The AND2 ``u_eri._056768_`` gates the first synchronizer stage with the
  reset. Its B moves to the request net on its A, so it passes the request.
- The NOR2 ``u_eri._056766_`` gates the second stage with the reset. Its B
  moves to the first stage's QN net on its A, so it inverts QN.
- The spare NOR2 ``u_eri.u_spare_17.nor2`` takes the active-high reset on
  A and ``xack`` on B, and drives ``u_eri.u_core_regs.eco2_access_allowed``,
  the AND of the released reset and NOT ``xack``. The AND2
  ``u_eri._066050_`` of the access cycle takes it on B in place of the
  active-low reset.

The spare cluster ``u_eri.u_spare_17`` is the one of ECO 1, 12.9 um from
the AND2 of the access cycle. The request and acknowledge nets are
dont_touch, as are the spare and its tie net. The stage lifts the flag on
each net for the move and sets it again. Only the eleven touched nets are
routed again: the new net and ten whose pins changed (``make eco2-final``
compares the DEF with release 1.1's and finds nothing else changed). No
cell is added, removed, moved or resized, filler included.
``doc/images/eco2.png`` shows the touched nets around the cluster (``make
eco2-picture``).

3. Timing
=========

The stage's own timing (``eco2.rpt``, flow extraction) leaves the block's
worst slacks unchanged, at +40.79 ps setup at the slow corner and +5.60 ps
hold at the fast one, with no failing end. The changed ends keep hundreds
of picoseconds of setup. The worst slacks are listed below (ps).

======================  ==============  ==============  =============  =============
End                     Setup before    Setup after     Hold before    Hold after
======================  ==============  ==============  =============  =============
``access`` D            +701.15         +689.38         +63.71         +63.87
``xack`` D              +680.53         +718.67         +47.35         +48.11
``stage1`` D            +1,012.44       +1,003.65       +118.18        untimed
``stage2`` D            +764.40         +1,033.69       +29.62         +23.98
answer load             +497.97         +767.01         +80.48         +81.63
spare NOR2 output                       +689.38                        +88.47
======================  ==============  ==============  =============  =============

The first stage's D pin has no hold check after the change, because its
one input is the request from ``apb_clk``, a crossing with a maximum delay
and no hold requirement.

4. Verification
===============

The ECO is signed off with its own configuration
(``signoff/eri_engine_eco2.toml``), which holds it to the block's limits and
compares it with release 1.1. Its drc check fails on the Boys table's
M4.W.5 markers, the item that ``signoff/pending`` holds open for releases
1.0 and 1.1. That file takes no row for ECO 2, because it is a file of
releases 1.0 to 1.3, which the frozen-file checks hold byte for byte, so
sign-off ends in SIGNOFF FAIL with drc the one failed check. Results are
recorded in ``runs/eco2-01.rst`` and ``runs/signoff-11.rst``.

The bench's run ``+test=access_reset`` sweeps a core reset across three
forwarded accesses: a read of CONFIG, a read of the unlisted address 0x130
and a TABLE_DATA write refused because ENABLE is set. The reset starts at
63 offsets 1.45 ns apart, from 9.9 ns before the setup phase to 80 ns
after it, and lasts 30 ns or 3 ``core_clk`` cycles. Each access must end
with CONFIG's value and no error, with the error and zero data, or, for the
write, with the error and TABLE_ADDR at 0 (performed before the reset) or
without it and TABLE_ADDR at 1 (performed after). CTRL must read 0 after
each reset. The run takes 378 accesses and 83 us at one lane.

On the release 1.1 RTL the run fails in 54 of its 378 steps, in the window
from 26 to 45 ns with the long reset and 39 to 45 ns with the short one.
The RTL that takes the reset off ``xrdata`` and ``xerr`` alone fails it too,
at a refused write with a 3.75 ns reset 39.4 ns into the access, which
ends with the error and TABLE_ADDR at 1. ``make eco2-release-miss`` runs it
on the release 1.1 RTL and on both release 1.1 netlists through sign-off,
where it must fail in each.

5. Known limits
===============

The limits of release 1.1 (``eco1.rst`` section 5 and ``release.rst``
section 4) hold unchanged, because the layout is that of release 1.1 but
for the touched nets. The Boys table's M4.W.5 markers keep the block
unsigned: sign-off fails on them, with no pending row (section 4), and so
does ``--release``. Releases 1.2 and 1.3, the tall
tile and the 900 MHz grade, carry the fault that ECO 2 mends.
