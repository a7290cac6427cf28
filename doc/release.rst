.. ==========================================================================
.. release.rst : contents and known limits of release 1.0
.. ==========================================================================

=============
Release 1.0
=============

1. Contents
===========

Release 1.0 of ``eri_engine`` is the block at one contraction lane, as the
repository builds it at the release commit named in the README. It consists
of the RTL (``rtl/``), the constraints (``flow/constraints/eri_engine.sdc``),
the power intent (``flow/eri_engine.upf``), the layout flow that builds the
GDS from them (``make handoff``), and the hand-off views that ``make
handoff-views`` writes from the final database into ``build/final``. No
view is kept in the repository; each is rebuilt from the committed files.

The hand-off set is listed below. ``doc/integration.rst`` section 5 says how
each view is made and checked.

==================================  =========================================
File                                View
==================================  =========================================
``eri_engine.gds``                  merged layout
``eri_engine.v``                    final netlist
``eri_engine_ss.spef``, ``_ff``     parasitics at the slow and fast corners
``eri_engine.upf``                  power intent
``eri_engine.lef``                  abstract
``eri_engine_MODE_ss.lib``, ``_ff``  timing models, MODE = func_on, func_off,
                                    shift
``eri_engine_MODE.sdc``             stand-alone constraints of each mode
``eri_engine_pins.txt``             pin order
==================================  =========================================

2. Known limits
===============

The limits below hold for this release. Each is listed in the README with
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
