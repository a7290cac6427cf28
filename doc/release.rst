.. ==========================================================================
.. release.rst : contents and known limits of the releases
.. ==========================================================================

========
Releases
========

1. Release 1.0
==============

Release 1.0 of ``eri_engine`` is the block at one contraction lane, as the
repository builds it at the release commit named in the README. It consists
of the RTL (``rtl/``), the constraints (``flow/constraints/eri_engine.sdc``),
the power intent (``flow/eri_engine.upf``), the layout flow that builds the
GDS from them (``make handoff``), and the hand-off views that ``make
handoff-views`` writes from the final database into ``build/final``. No
view is kept in the repository; each is rebuilt from the committed files.

The hand-off set is listed below. ``doc/integration.rst`` section 5 says how
each view is made and checked.

===================================  =========================================
File                                 View
===================================  =========================================
``eri_engine.gds``                   merged layout
``eri_engine.v``                     final netlist
``eri_engine_ss.spef``, ``_ff``      parasitics at the slow and fast corners
``eri_engine.upf``                   power intent
``eri_engine.lef``                   abstract
``eri_engine_MODE_ss.lib``, ``_ff``  timing models, MODE = func_on, func_off,
                                     shift
``eri_engine_MODE.sdc``              stand-alone constraints of each mode
``eri_engine_pins.txt``              pin order
===================================  =========================================

2. Known limits of release 1.0
==============================

The limits below hold for release 1.0. Each is listed in the README with
the run that shows it.

* The block is not signed off. ``signoff run --release`` on the build of
  the release commit ends in SIGNOFF FAIL with drc as the only failed check
  (28 passed). Sign-off's DRC finds the Boys table's escape
  vias under the deck's M4 horizontal width (rule M4.W.5), an item of
  ``signoff/pending``: the table lies on its side, and the kit's abstract
  leaves no marker-free access to its pins. The router's own rule check
  reports the same 92 pads as RightWayOnGridOnly markers.
* The memories have typical timing views only, so paths into and out of
  them are estimates at both corners.
* The DRC deck runs on a sample of the die's windows, as sign-off draws
  them.
* The RTL match leaves the partial products of the five FP32 multipliers
  to random cycles; the equivalence check of ``make equiv`` proves them.
* Hold slack at the fast corner is within a few picoseconds of the repair
  margin of 10 ps.
* ``CONTRACTION_LANES`` = 2 and 3 are verified on RTL only; at three lanes
  synthesis misses 1.25 ns by 5 ps on a path of the Boys unit.
* The timing models declare a maximum capacitance of 10 fF on every
  output, the load at which the block was signed; three scan outputs share
  their nets with logic inside the block.
* A forwarded APB access that meets a core reset can return a wrong
  answer. The datapath reset clears ``xrdata``, ``xerr``, ``xack`` and the
  ``xreq`` synchronizer, so a reset that acts in the 20 ns after ``xack``
  has reached the APB slave's synchronizer ends the access with zero data
  and no ``apb_pslverr`` (a read of CONFIG returns 0, an unlisted address
  and a refused write are answered OKAY), and a reset that clears ``xack``
  before the slave has seen it lets the access be performed again after
  the reset. Release 1.1.1 mends it (``eco2.rst``); the bench's
  ``access_reset`` run fails on this release.

3. Release 1.1
==============

Release 1.1 is release 1.0 with ECO 1 (``eco1.rst``): an uncorrectable
Boys table error clears TABLE_VALID and so closes the intake, and
TABLE_VALID can't be set again while ECC_STATUS bit 1 is set. The change
was made in metal on two spare gates of the release 1.0 layout. The RTL
and bench changes are the patches in ``eco/eco1``, and rtl/, tb/ and the
release 1.0 flow are unchanged, so the repository still builds release
1.0 exactly (``make handoff``) and builds release 1.1 from it (``make
eco1-final``). The register map, reset values, ports, pins, outline,
placement and clock trees are those of release 1.0.

The hand-off set of release 1.1 holds the same views as that of release
1.0, written from the ECO database into ``build/eco1/final`` by ``make
eco1-handoff-views`` and checked by ``make eco1-check-views`` (7 of 7 in
signoff-06). The UPF, abstract and pin order equal release 1.0's byte for
byte, the stand-alone constraints differ in port delays by less than
0.01 ps, and the netlist, GDS, parasitics and timing models carry the
change.

4. Known limits of release 1.1
==============================

The limits of release 1.0 hold for release 1.1, and the ones below are
added.

* An uncorrectable error read during the drain before power-off is lost,
  as in release 1.0 (``eco1.rst`` section 5, review row E5).
* A host must poll STATUS bit 4 or ECC_STATUS bit 1 while a batch is
  outstanding, or a closure stalls it (``interface.rst`` section 6.1).
* The results of the quartets taken before the closure leave unmarked, so
  software discards the whole batch.
* A forwarded APB access that meets a core reset can return zero data
  without ``apb_pslverr``, or be performed twice, as in release 1.0
  (section 2). Release 1.1.1 mends it.

5. Release 1.2
==============

Release 1.2 adds the tall derivative ``eri_engine_tall`` (``tall.rst``):
release 1.1's netlist laid out in a 177.12 x 194.40 um tile, with the Boys
table upright, for arrays that place engines in rows and columns. The
block and its releases 1.0 and 1.1 are unchanged. Every file that their
builds read is as at commit 28ea688, and both still build to the same DEFs
(signoff-07).

The tile's hand-off set holds the same sixteen views as the block's, named
``eri_engine_tall`` throughout, written into ``build/tall/handoff`` by
``make tall-handoff-views`` and checked by ``make tall-check-views``. Its
ports, pin sides, row bus order and layers, constraints, UPF and power
sequence are the block's. Its row bus pins sit 63.168 um higher, its bumps
lie on their own grid, and its VDD_ERI straps end at the switched region,
so tiles may abut north to south (``integration.rst``, section 6).

The tile is signed off: SIGNOFF PASS in signoff-07, with no pending row.

6. Known limits of release 1.2
==============================

The tile keeps every known limit of release 1.1 that does not follow from
the layout (sections 2 and 4). Those of its layout are listed below.

- Global routing ends with 30 gcell edges one track over the derated
  capacity; detailed routing closes with no violation.
- Hold is +8.3 ps at the fast corner, under the 10 ps repair margin, and
  the VSS and VDD_ERI drops are 2.25% and 2.15% of the 2.4% limit.
- The DRC deck ran on 72 of the tile's 360 windows.
- The memories have typical timing views only, so paths through them and
  their power are estimates, as in the block.
- A forwarded APB access that meets a core reset can return zero data
  without ``apb_pslverr``, or be performed twice, as in releases 1.0 and
  1.1 (section 2). The tile has release 1.1's netlist, so ECO 2's mend is
  not in it.

7. Release 1.3
==============

Release 1.3 adds the 900 MHz grade ``eri_engine_tall_f900`` (``f900.rst``):
release 1.2's tile with ``core_clk`` at 1.111 ns, release 1.1's function
synthesized again at the new period, in release 1.2's footprint. Its
abstract equals release 1.2's but for its name, and its ``row_clk``
insertion delay is within 4 ps of release 1.2's in every model, so tiles
of both grades may abut. ``core_clk`` and ``apb_clk`` latencies differ
(``integration.rst``, section 7). Releases 1.0, 1.1 and 1.2 are unchanged:
every file that their builds read is as at commits 28ea688 and 6c365ec,
and all three rebuilt in signoff-08.

The grade's hand-off set holds the same sixteen views as the tile's, named
``eri_engine_tall_f900`` throughout, written into ``build/f900/handoff`` by
``make f900-handoff-views`` and checked by ``make f900-check-views``.

The grade is signed off: SIGNOFF PASS in signoff-08, with no pending row.

8. Known limits of release 1.3
==============================

The grade keeps every known limit of release 1.2 that does not follow from
its layout (sections 4 and 6). Those of its layout are listed below.

- Global routing ends with 84 gcell edges one track over the derated
  capacity, most at the R banks' pin edge and in the band; detailed
  routing closes with no violation.
- 2,500 hold buffers against release 1.2's 1,557, and an SLVT share of
  10.4% against 5.5%, with cell leakage of 0.093 mW against 0.053 mW.
- Setup is +32.9 ps at SS, on ``iout_ready`` into the output buffers'
  clock gates.
- The row clock tree and the pin places are copies of release 1.2's,
  taken from a release 1.2 build (``flow/f900/row_tree.txt``,
  ``flow/f900/pins_tall.tcl``).
- The DRC deck ran on 72 of the grade's 360 windows.
- A forwarded APB access that meets a core reset can return zero data
  without ``apb_pslverr``, or be performed twice, as in releases 1.0 to
  1.2 (section 2). The grade is release 1.1's function synthesized again,
  so ECO 2's mend is not in it.

9. Release 1.1.1
================

Release 1.1.1 is release 1.1 with ECO 2 (``eco2.rst``): a forwarded APB
access that meets a core reset is performed exactly once and completes
with the answer of that access, the one formed before the reset if the
datapath performed it then, and otherwise the one formed after the reset.
The change was made in metal on release 1.1's layout, with one spare
NOR2 and five pins moved to existing nets. The RTL and bench changes are
the patches in ``eco/eco2``, applied after ECO 1's to a copy of the
sources, so the repository still builds releases 1.0 and 1.1 exactly and
builds release 1.1.1 from release 1.1 (``make eco2-final``). The register
map, reset values, ports, pins, outline, placement and clock trees are
those of release 1.1.

The hand-off set of release 1.1.1 holds the same views as that of release
1.1, written from the ECO 2 database into ``build/eco2/final`` by ``make
eco2-handoff-views`` and checked by ``make eco2-check-views``.

10. Known limits of release 1.1.1
=================================

The limits of release 1.1 (section 4) hold for release 1.1.1 but the one
that ECO 2 mends. The block is not signed off, for the Boys table's
M4.W.5 markers of section 2.
