.. ==========================================================================
.. scan.rst : scan chains and the floorplan check
.. ==========================================================================

=====================================
Scan chains and the floorplan check
=====================================

1. Chains
=========

Every flip-flop of the block is a scan flip-flop and belongs to exactly one
of eleven chains. No chain crosses a clock or a power domain. The chains are
listed below, with the lengths of the first placement at one contraction lane
(10,325 flip-flops).

=======  ==========  =======  ==============  ==============================================
Chain    Clock       Domain   Flip-flops      Contents
=======  ==========  =======  ==============  ==============================================
0 to 7   core_clk    VDD_ERI  1,142 or 1,143  every flip-flop of ``u_eri``
8, 9     row_clk     VDD_AON  545 each        both row bus stages and the row reset
                                              synchronizer
10       apb_clk     VDD_AON  96              APB slave, power controller with the clamp
                                              enable, APB reset and handshake synchronizers
=======  ==========  =======  ==============  ==============================================

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and ``scan_en`` drives
the SE pin of every flip-flop. The chains of the switched domain end at the
clamp of their ``scan_out`` bit, which ``test_mode`` releases, and chains 8 to
10 drive their ports directly. A shift therefore needs ``test_mode`` = 1 as
well as ``scan_en`` = 1.

The kit's scan flip-flop has an inverted output only, so each stage inverts.
A bit shifted through a chain of L flip-flops arrives at ``scan_out``
inverted when L is odd. The chain report gives L and this parity for each
chain.

2. Insertion
============

Synthesis uses plain flip-flops only. After the floorplan each one is
replaced by the scan flip-flop of the same drive strength and threshold
voltage, with its D, clock and output nets unchanged. The scan pins stay
open until the chains are stitched.

After the first global placement the flip-flops are grouped by domain and
clock. Each group is ordered along a serpentine over the placement, whose
stripes run across the longer side of the group and are sqrt(3A/n) wide for
n flip-flops over an area A, which gives the shortest path. The order is cut
into chains whose lengths differ by one flip-flop at most. The first stage of
a synchronizer (``stage1`` of ``sync_2ff`` and ``reset_sync``) samples an
asynchronous signal, so it is never placed at either end of a chain, where it
would face a scan port. The tie cells that held the scan outputs low are
removed once nothing else reads them. The chain lists go to
``scan_chains.rpt`` in the flow's reports.

3. Floorplan check
==================

``make check-floorplan`` reads the floorplan and placed databases and prints
one PASS or FAIL line for each check below. A check that cannot be made, for
example because an object is missing, fails.

=====================  ==========================================================
Check                  Rule
=====================  ==========================================================
utilization            all cells of the floorplan database (after the scan swap,
                       tap cells included) and the macros over the core area,
                       52% within 2 points
die outline            2:1 within 1%, long side east-west
macro keep-out         no cell within the flow's row halo of a macro, no two
                       macros overlapping
macro places           every macro within one row height of the place that the
                       floorplan script gives it
macro orientation      Boys table R90 with pins south, E buffers MY with pins
                       east, R banks 0 and 1 MY with pins east, R banks 2 and 3
                       R0 with pins west, output buffer R0 with pins west
pin sides              row bus inputs west and outputs east, streams,
                       ``core_clk`` and ``core_rst_n`` south, all others north
row bus order          ``row_in_*[i]`` and ``row_out_*[i]`` at the same height
                       and layer for every i
routing layers         top routing layer M7 in the settings and the database,
                       no signal pin above M7
switched region        every cell of ``u_eri`` in group ERI and inside its
                       region, every other standard cell outside it
scan chain k           traced from ``scan_in[k]``: clock, domain, SE on
                       ``scan_en``, no synchronizer first stage at an end, and
                       the end at ``scan_out[k]`` (through the clamp for 0 to 7)
scan coverage          every flip-flop a scan flip-flop in one chain, lengths of
                       the chains of one clock within one flip-flop
=====================  ==========================================================

4. Equivalence
==============

The placed netlist, with its chains stitched, is proved equal to the RTL
with ``scan_en`` held at 0, so that every scan flip-flop acts as a plain one.
``scan_out`` is taken off both sides, because the RTL ties it low. An unknown
value of the RTL may take any value in the netlist, because some array reads
can pass the end of their array. The scan paths themselves are not covered
by this proof.
