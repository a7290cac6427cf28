.. ==========================================================================
.. eco1.rst : ECO 1, metal-only change of release 1.1
.. ==========================================================================

==============================
eri_engine ECO 1 (release 1.1)
==============================

1. The change
=============

Release 1.0 reports an uncorrectable error in a Boys table read only in
ECC_STATUS bit 1. The engine goes on taking quartets, and every integral
computed from the damaged word leaves on the integral stream unmarked. The
Fock build polls ECC_STATUS once per batch, so it can accumulate a whole
batch of wrong integrals before it sees the flag. ECO 1 asks that such an
error close the intake at once.

In release 1.1 an uncorrectable error clears CTRL TABLE_VALID in the cycle
in which it sets ECC_STATUS bit 1, and TABLE_VALID can't be set while that
bit is set. The intake closes one cycle later, by the path that a software
clear of TABLE_VALID already takes. ``qin_ready`` falls, a quartet whose
first beat was taken is completed, and the quartets already taken finish
and their results leave. Software sees the closure in STATUS bit 4 or
ECC_STATUS bit 1, empties the quartet source, drains the results, reloads
the table and sends the batch again (interface, section 6.1). Corrected
errors change nothing. The register map, the reset values and the port
list are those of release 1.0.

The next state of the ``table_valid`` register of ``core_regs`` becomes the
one below, where ``uncorrectable_event`` is the error pulse of the Boys unit
after its register in ``core_regs`` and ``uncorrectable_seen`` is ECC_STATUS
bit 1.

   table_valid next (1.1) = table_valid next (1.0) AND NOT
   (uncorrectable_event OR uncorrectable_seen)

Closing the intake limits the wrong integrals to the quartets that the
engine has taken, or has started to take, when the error is flagged. The hold while ECC_STATUS bit 1
is set keeps a later CTRL write, such as the write of 0x2 with which
software pauses the engine, from reopening the intake on the damaged table
(design review, row E2). Both terms are registers that already exist in the
released netlist, and the change is one more clear term on one register, so
it is made in metal on the spare cells of the released layout.

2. Implementation as a metal-only change
========================================

2.1 RTL and reference netlist
-----------------------------

The RTL change is ``eco/eco1/core_regs.patch``. The sources and the flow
scripts of release 1.0 stay as released, so that ``make`` still rebuilds
release 1.0 exactly. ``make eco1-src`` copies the released sources to
``build/eco1/src`` and applies every patch in ``eco/eco1`` to the copy. The
unit tests, the bench and the sign-off of the ECO read that copy
(``eco/eco1/design.json``).

``make eco1-synth`` synthesizes the patched RTL into
``build/eco1/synth/eri_engine.v`` with the release 1.0 synthesis script.
That netlist is never laid out. It is the reference of the equivalence
check of the ECO netlist (``files.synth`` of
``signoff/eri_engine_eco1.toml``), where an undecided point fails.

Synthesis is repeatable: the release 1.0 RTL gives the release 1.0 netlist
byte for byte, and so does that RTL with a renamed wire or a changed
comment in ``core_regs``. A change of function draws the gates of the
datapath module anew, so the resynthesized netlist differs from release
1.0 outside ``core_regs`` too (55,653 cells against 55,467, with other
cell kinds and sizes). The difference stays when ``core_regs`` is kept as
a module of its own (56,348 against 56,162 cells), so it does not come
from logic merged across the module's ports. The equivalence check still
decides every point, the multipliers included: the release 1.0 final
netlist against the resynthesized one differs in ``table_valid`` alone
(143 s), and the ECO netlist proves equal to it (``runs/eco1-01.rst``).

2.2 Layout
----------

The ECO 1 stage (``flow/scripts/eco1.tcl``, ``make eco1``) starts from the
final database of release 1.0 and writes the ECO database, and ``make
eco1-final`` writes its DEF, GDS and netlist to ``build/eco1/final``. It is
not the timing repair stage of the release flow (``flow/scripts/eco.tcl``).

The stage uses two gates of the spare cluster ``u_eri.u_spare_17`` (layout,
section 5), which lies in the switched region 22.6 um from the
``table_valid`` register, 6.3 um from ``uncorrectable_event`` and 12.0 um
from ``uncorrectable_seen`` (Manhattan distances between cell origins). The
block's scan flip-flops have an inverted output (QN) only, so the stage
takes the QN nets of ``uncorrectable_event``
and ``uncorrectable_seen`` and forms NOT (event OR seen) as the AND of the
two. The gates are wired as follows.

- The OA22 gives (A1 OR A2) AND (B1 OR B2). A1 takes the QN net of
  ``uncorrectable_event`` and B1 that of ``uncorrectable_seen``, and A2 and
  B2 stay on the cluster's tie-low net, so the output is the AND of the two
  QN nets.
- The AO22 gives (A1 AND A2) OR (B1 AND B2). A1 takes the release 1.0
  next-state net of ``table_valid`` and A2 the OA22 output, and B1 and B2
  stay on the tie-low net. Its output drives the D pin of ``table_valid``.

The spare gates and their tie nets are dont_touch, which also refuses any
new connection. The stage lifts dont_touch on the two gates and the tie-low
net, reconnects the pins and sets it again. Only the nets that it touched lose
their wires and are routed again, and every other wire is kept. The Boys
table's escape vias are taken off for that route and drawn again after it,
as in the release flow. No cell is added, removed, moved or resized, filler
included, and the base layers, M8 and M9, the pins and the clock trees are
unchanged.

The cells of the change are listed below.

=====================================================  ===================  ====================================
Cell                                                   Master               Role in release 1.1
=====================================================  ===================  ====================================
``u_eri.u_spare_17.oa22``                              OA22x2_ASAP7_75t_R   AND of the two QN nets
``u_eri.u_spare_17.ao22``                              AO22x1_ASAP7_75t_R   AND of the next state and the OA22
``u_eri.u_core_regs.table_valid$_DFFE_PP_``            SDFHx1_ASAP7_75t_R   D pin moved to the AO22 output
``u_eri.u_core_regs.uncorrectable_event$_DFF_P_``      SDFHx1_ASAP7_75t_R   QN gains the OA22 as a load
``u_eri.u_core_regs.uncorrectable_seen$_DFF_P_``       SDFHx1_ASAP7_75t_R   QN gains the OA22 as a load
=====================================================  ===================  ====================================

The pins whose nets change are listed below. The gates' pins are given
within ``u_eri.u_spare_17``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Pin
     - Net in release 1.0
     - Net in release 1.1
   * - ``oa22/A1``
     - ``u_eri.u_spare_17.low``
     - ``u_eri._009027_`` (QN of ``uncorrectable_event``)
   * - ``oa22/B1``
     - ``u_eri.u_spare_17.low``
     - ``u_eri._008837_`` (QN of ``uncorrectable_seen``)
   * - ``oa22/Y``
     - none
     - ``u_eri.u_core_regs.eco1_no_error_n``
   * - ``ao22/A1``
     - ``u_eri.u_spare_17.low``
     - ``u_eri._029191_`` (release 1.0 next state of ``table_valid``)
   * - ``ao22/A2``
     - ``u_eri.u_spare_17.low``
     - ``u_eri.u_core_regs.eco1_no_error_n``
   * - ``ao22/Y``
     - none
     - ``u_eri.u_core_regs.eco1_table_valid_next``
   * - ``table_valid$_DFFE_PP_/D``
     - ``u_eri._029191_``
     - ``u_eri.u_core_regs.eco1_table_valid_next``

The pins A2 and B2 of the OA22 and B1 and B2 of the AO22 stay on
``u_eri.u_spare_17.low``, as does every pin of the cluster's other cells.

3. Timing of the new path
=========================

The change adds two kinds of path at the D pin of ``table_valid``. The
paths from ``uncorrectable_event`` and ``uncorrectable_seen`` pass only
their QN, the OA22 and the AO22, so they are short and hold is their check.
Every path of release 1.0 into the D pin gains the AO22, so setup is the
check of those. Among them is the crossing from the APB write data in
``u_aon``, which is constrained by a maximum delay.

The slacks below come from ``make eco1-paths`` in signoff-06, which times
the paths through the OA22 output (error) and through the AO22's A1 pin
(released) in each mode on the hand-off parasitics of the ECO database,
with the flow's derates. The block columns give sign-off's worst slack of
the whole ECO layout in the same run, which equals release 1.0's. Setup is
at the slow corner and hold at the fast one (ps).

========  ===========  ==========  ===========  ==========  ===========  ==========
Mode      Error path   Error path  Released     Released    Block setup  Block hold
          setup        hold        path setup   path hold   (sign-off)   (sign-off)
========  ===========  ==========  ===========  ==========  ===========  ==========
func_on   +944.6       +69.7       +504.5       +103.1      +65.1        +7.5
func_off  +944.6       +69.7       +504.5       +103.1      +65.1        +7.5
shift     +9,694.6     +69.7       +9,254.5     +103.1      +5,129.8     +7.5
========  ===========  ==========  ===========  ==========  ===========  ==========

In the flow's own timing of the stage (``eco1.rpt``), the worst setup
slack at the D pin of ``table_valid`` falls from +594.9 to +504.5 ps, on the
APB write-data crossing, and its worst hold slack rises from +64.8 to
+69.7 ps. The block's worst slacks do not change.

4. Verification
===============

The ECO is signed off with its own configuration
(``signoff/eri_engine_eco1.toml``), which holds it to the block's limits and
adds the comparison with release 1.0. The checks are listed below, and their
results are recorded in ``runs/eco1-01.rst``.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Check
     - Run
     - Result
   * - Unit tests
     - ``make eco1-unit`` on the patched copy. ``core_control_tb`` clears ECC_STATUS bit 1 and sets CTRL again before its stop handshake step, and expects a CTRL write setting TABLE_VALID with bit 1 set to leave it clear
     - 10 of 10 (signoff-06)
   * - Bench
     - The nine runs of ``eco/eco1/design.json`` on the patched RTL. ``+test=ecc_restart`` takes an error in mid-stream, stops and empties the source, drains, reloads, writes CTRL while ECC_STATUS bit 1 is set, and sends the batch again, which must match the model. ``+test=secded`` and ``+test=bist`` take their error in a quartet already taken and pass unchanged
     - 9 of 9 runs pass on the RTL; 18 of 18 on the resynthesized and ECO netlists from every start (signoff-06, ``bench``, ``gatesim``)
   * - Bench on release 1.0
     - ``+test=ecc_restart`` on the release 1.0 RTL and netlist, where it must fail
     - fails: on the RTL, and on both release 1.0 netlists from every start (``runs/eco1-01.rst``); fault ``eco1_clear_term_dropped`` caught (signoff-06)
   * - Coverage and mutants
     - sign-off's ``coverage`` and ``mutants`` on the patched design
     - 99.5% lines, 99.1% branches; 29 of 30 and 19 of 20 mutants, survivors as in release 1.0 (signoff-06)
   * - Equivalence
     - the ECO netlist against the synthesized patched RTL (sign-off's ``equiv``)
     - 6 of 6 items: 10,340 registers and 710 outputs proved, no point undecided (signoff-06)
   * - Frozen comparison
     - sign-off's ``frozen`` against ``build/final/eri_engine.def`` (ports, pins, pin order, outline, placement, base layers, clock trees, M8, V8 and M9), with the goals of no cell added, removed, moved or resized
     - 10 of 10 items, 0 cells added, removed, moved or resized, 6 nets rerouted; goals 6 of 6 (signoff-06)
   * - Spare check
     - ``make eco1-check-spares`` with the list of used spares. The two gates are on VDD_ERI in the switched region, outside the scan chains and on the nets of section 2.2, and every other spare is still tied
     - 6 of 6 checks, 6 pins of 2 used spares joined (signoff-06); fails on the release 1.0 database (``runs/eco1-01.rst``)
   * - Placement and isolation
     - the checks of ``make check-place`` on the ECO database
     - passes in every mode, 0 unclamped loads (signoff-06)
   * - Netlist simulations
     - ``make eco1-netlist``: ``known``, ``power_off``, ``bist`` and ``scan`` on the ECO database
     - 4 of 4 (signoff-06)
   * - Hand-off views
     - the views of ``make handoff-views`` written from the ECO database, with their checks
     - 16 views, 7 of 7 checks (signoff-06)

5. Known limits
===============

The limits below hold for release 1.1.

* An uncorrectable error read during the drain before power-off is lost, as
  in release 1.0 (design review, row E5). ECC_STATUS answers
  ``apb_pslverr`` in STOPPING, and the datapath reset clears it. A fix needs
  an always-on register, which a metal-only change can't add. Software must
  read ECC_STATUS after the last result of a batch and before it lowers
  ``pwr_req``.
* The integrals of the quartets taken before the intake closes still leave
  unmarked, so only a whole batch can be discarded.
* A host that does not poll STATUS or ECC_STATUS during a batch stalls on
  a closure, with its source holding a beat that is never taken.
* A reload repairs a word that changed after it was written, not a failing
  bit of the macro. A hard fault therefore closes the intake again after
  every restart, and BIST of the Boys table (mask bit 4) finds it.
* The limits of release 1.0 (``release.rst``, section 2) hold unchanged,
  because the layout is that of release 1.0 but for the touched nets.
