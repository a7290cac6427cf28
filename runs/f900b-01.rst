.. ==========================================================================
.. f900b-01.rst : release 1.3 rebuilt, and revision B's layouts
.. ==========================================================================

========
f900b-01
========

1. Release 1.3 rebuilt
======================

Before revision B changed anything, release 1.3 was built twice from
clean checkouts of ``4e8edf9``, each with an empty build folder under
/var/cache (``make f900-layout THREADS=8``, 8 min 36 s each, side by side).
Both final DEFs have the same digest, which is also the digest of the DEF
that signoff-08 signed off (its build folder from a clean checkout of
``fb8ddf4`` was still on the machine) and of the working build's::

    854f4379194aabce8783f976008dc74c45df2689cff73c3aaa8716a8367faffd  build/f900/final/eri_engine.def

The digest is the fourth line of ``runs/release_defs.sha256``, which
``make f900b-release-defs`` compares with a build. The frozen-file check
``make f900b-check-frozen`` (``tests/f900b/check_frozen.py``) runs the
grade's check for releases 1.0 to 1.2 and adds release 1.3: the 218 files
of ``4e8edf9`` that are not records are byte-identical, and the Makefile
and ``tools/flow.mk`` are ``4e8edf9``'s text with a tail. It was seen to
fail on one appended line in ``flow/f900/eco.tcl``::

    FAIL  1.3 files      217 files equal to 4e8edf9, 1 not
          flow/f900/eco.tcl: differs from line 383: '' -> '# x'
