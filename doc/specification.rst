.. ==========================================================================
.. specification.rst : eri_engine block specification
.. ==========================================================================

================================
eri_engine block specification
================================

1. Design
=========

``eri_engine`` computes primitive electron-repulsion integrals (ab|cd) by the
McMurchie-Davidson method for Cartesian shells up to d, in FP32. It is one
flat ASAP7 block of about 51,000 cells and 11 SRAM macros, clocked at
800 MHz. Sixty-four engines sit in rows of eight, abutted east to west, and a
544-bit row bus runs through every engine of a row.

A quartet enters as three 256-bit beats on the quartet stream. Pair setup
forms the Gaussian products of the bra and ket pairs and their Hermite
expansion coefficients, the Boys unit forms the scaled Boys values, two FMA
lanes build the Hermite Coulomb integrals R_tuv, and the contraction lanes
form every Cartesian integral of the quartet, which leaves on the integral
stream as 128-bit beats of four FP32 results. Successive quartets overlap in
three stages through double-buffered coefficient and R storage.

The block has two power domains that share VSS. VDD_ERI carries the datapath
and every SRAM and is switched off by the board regulator between Fock
builds. VDD_AON carries the row bus stage, the APB register file, the power
controller and the clamps. The hierarchy follows the domains: ``u_aon``
(module ``eri_aon``) is always on and ``u_eri`` (module ``eri_core``) is
switched.

The ports, formats, registers and sequences seen from outside are specified
in the interface document (``interface.rst``). The modules and their internal
interfaces are in the microarchitecture document (``microarchitecture.rst``).

2. Clocks, resets and modes
===========================

The three clocks are mutually asynchronous. Every crossing uses a two-flop
synchronizer behind the ``sync_2ff`` wrapper, with a four-phase handshake and
held data for buses. The clocks are listed below.

============  ========  ==================  =================  =========
Clock         Period    Setup uncertainty   Hold uncertainty   Domain
============  ========  ==================  =================  =========
``core_clk``  1.25 ns   35 ps               8 ps               VDD_ERI
``row_clk``   1.00 ns   30 ps               8 ps               VDD_AON
``apb_clk``   10.0 ns   300 ps              8 ps               VDD_AON
============  ========  ==================  =================  =========

Each reset port is asynchronous at the pin and passes a ``reset_sync`` in
its own clock domain, and every flip-flop has a synchronous reset because no
ASAP7 scan flop has an asynchronous one. The effect of each reset alone is
stated in the interface document, section 8.

Timing is signed off in the three modes below. One constraint file serves all
of them and selects the mode by the variable ``SIGNOFF_MODE``.

============  ==================  =============================================
Mode          Clocks              Case analysis
============  ==================  =============================================
``func_on``   functional periods  ``test_mode`` = 0, ``scan_en`` = 0
``func_off``  functional periods  as ``func_on``, and the output of the
                                  test-mode gate of the clamp enable held at 1
``shift``     all three at 10 ns  ``test_mode`` = 1, ``scan_en`` = 1
============  ==================  =============================================

3. Units
========

The units, their clock and their size are listed below. Sizes are the
synthesis estimates of each unit at ``PERIOD`` = 1.1 ns, except where marked
as planned.

=================  =================================================  ============
Unit               Contents                                           Cells
=================  =================================================  ============
``qin_unpack``     beat framing, three-beat descriptor store          planned 1,500
``pair_setup``     one FMA, reciprocal and exp sequences, E products  planned 8,000
``boys``           one FMA, SEC-DED decode, Taylor sum, recursion     planned 6,500
``hermite_r``      two FMA lanes, R recursion, bank addressing        11,491
``xbar``           E buffer and R bank port network, ket sign         planned 2,500
``contract_ctl``   contraction loops and lanes                        planned 11,000
``out_buf``        result packing, ring, integral stream              planned 1,500
``sequencer``      stage tokens, records, stop and idle               planned 3,000
``mbist``          March C- engine                                    planned 2,500
``core_regs``      datapath registers, forwarded accesses             planned 500
``apb_regs``       APB slave, always-on registers, forwarding         planned 1,000
``pwr_ctl``        power state machine, clamp enable                  planned 200
``iso_clamp``      174 AND2 clamps                                    174
``row_stage``      1,088 flip-flops with synchronous reset            planned 2,200
``fp32_fma``       FP32 fused multiply-add, four stages (each)        3,858
=================  =================================================  ============

``CONTRACTION_LANES`` (1 to 3) sets the number of contraction lanes. It is
set to the value whose synthesized cell count lies nearest 51,000 (section 10).

4. Pipeline and throughput
==========================

A quartet passes three stages: input and pair setup (S1), Boys and R build
(S2), and contraction with output (S3). A quartet holds its E buffer set from
S1 to the end of S3, and there are two sets, so three quartets can never need
sets at once and the sustained interval is the larger of the longest stage
and (S1 + S2 + S3) / 2.

The R round trip, from a bank read through the operand select and the FMA to
the dependent bank write, is 8 cycles against the limit of 10: address at the
macro (1), read and operand select (1), FMA (4), write-back register (1),
write (1). Assertions in ``hermite_r`` hold it at every element.

The stage lengths below are counted by the unit tests.

=================  ==========  ==========  =======
Stage              (ss|ss)     (pp|pp)     (dd|dd)
=================  ==========  ==========  =======
S2, R build        1           53          294
=================  ==========  ==========  =======

5. Numerical definitions
========================

Every arithmetic step is one fused multiply-add with the exact addend
pre-scale, as stated in the interface document, section 4, and the FP32
unit's section below. The reference model in ``model/`` executes the same
steps in the same data order, so the RTL is bit-exact to it for every input.
The hardware schedule is free, but the steps are not.

The model's accuracy was checked against a float64 McMurchie-Davidson
evaluation with Boys values from mpmath (``python3 -m model.check_eri``).
Over 60 random quartets with shells s to d, exponents from 0.1 to 50 and
centres within 2 bohr of the origin, the worst error relative to the largest
integral of the quartet was 4.2e-6. Where every integral of a quartet lies
below 1e-30 the error is taken against 1e-30, because FP32 flushes values
below 2^-126 and such quartets are zero to the engine.

.. include:: spec/fp32.rst

.. include:: spec/pair_setup.rst

.. include:: spec/boys.rst

.. include:: spec/hermite_r.rst

.. include:: spec/contraction.rst

6. Memories
===========

The eleven macros are the kit's fakeram views, behind wrappers that hold the
BIST multiplexer and a clock gate. The project writes its own simulation
model for each (``sim/macros/``), because the kit's register-file model has
the wrong ports and the others OR their writes.

=================  ==================  =====  ==============  ================  =========================
Role               Macro               Count  Size (um)       Orientation       Use
=================  ==================  =====  ==============  ================  =========================
E buffers          fakeram_256x64      4      16.72 x 42.00   MY, pins east     bra and ket, two sets
Boys table         fakeram7_2048x39    1      20.33 x 166.60  R90, pins south   F_m(T_i) with SEC-DED
R banks            fakeregfile_128x64  4      8.36 x 33.60    to the crossbar   1R1W, two halves
Output buffer      fakeram_256x128     2      16.72 x 84.00   R0, pins west     512-row result ring
=================  ==================  =====  ==============  ================  =========================

The macro area is 10,129 um2.

.. include:: spec/datapath_control.rst

7. Power intent
===============

The UPF (``flow/eri_engine.upf``) defines two domains that share VSS.
PD_AON holds the top and ``u_aon`` on VDD_AON, and PD_ERI holds ``u_eri`` on
VDD_ERI. Every output of ``u_eri`` passes an AND2 clamp in ``u_aon`` whose
other input is the clamp enable after the test-mode gate, so a clamped
output is zero. Synthesis keeps the two instances apart with the ports of the
RTL, so that no gate ever combines signals of both domains, and the layout
sorts cells into the domains by their instance path.

.. include:: spec/power.rst

8. Floorplan
============

8.1 Outline
-----------

The outline is a 2:1 rectangle sized for a starting utilization of 52%. The
first synthesis at one contraction lane gave 7,709 um2 of standard cells,
and with the macros' 10,129 um2 the floorplan stage counts 17,837 um2. A 2:1
outline of 17,837 / 0.52 = 34,300 um2 is 131.0 um tall, which is rounded up to
486 rows of 0.27 um:

=============================  ===============================
Quantity                       Value
=============================  ===============================
Die and core                   262.44 x 131.22 um (34,437 um2)
Rows                           486, 0.27 um, less four cut at
                               the region edges
Utilization at the floorplan   51.8% (``make place`` log)
=============================  ===============================

8.2 Regions
-----------

VDD_ERI fills one exclusive rectangle from y = 3.24 to y = 111.24 um over
the full width. The north band (111.24 to 131.22 um, 20 um) and the south
strip (0 to 3.24 um, twelve rows) are always on. The band holds the APB
slave, the power controller and the row bus stage, whose 544 stage 1
flip-flops gather at the west end and the 544 stage 2 flip-flops at the east
end, with the repeaters of the flop-to-flop leg between them. The strip holds
the clamps and port buffers of the south outputs. The rows that touch a
region edge are removed, because the grid generator leaves their rails
without straps.

8.3 Macros
----------

The macros are placed by ``flow/scripts/macros.tcl``, which finds them by
their master and places them from the data flow, west to east.

===================  ===========================  ========================================
Macro                Place (lower left, um)       Reason
===================  ===========================  ========================================
Boys table, R90      x = 47.89, y = 88.83         under the band, pins south toward the
                                                  Boys logic strip, pin centres on M5
                                                  tracks
E buffers 0 to 3     x = 10 + 19.72 k, y = 34.85  one row, 3 um pin channels, pins east
R banks 0 and 1      x = 110.48, 121.88, MY       pins east, 3 um pin channel between
                                                  the two, bank 1 toward the crossbar
R banks 2 and 3      x = 147.20, 158.60, R0       pins west, bank 2 toward the crossbar,
                                                  3 um pin channel between the two
Output buffer 0, 1   x = 223.0, 242.7, y = 7.30   east end above the integral pins,
                                                  pins west toward the lane
===================  ===========================  ========================================

The middle column adds up, from north to south, as band (20), halo (2),
Boys table (20.33), Boys logic (at least 10), halo (2), E buffers (42),
channel to the strip (31.6) and strip (3.24), which is 131.22 um.

8.4 Pins
--------

The row bus enters on the west edge and leaves on the east edge at the same
heights and layers, bit j of the 544-bit bus (data 0 to 511, then sideband)
on M4 for even j and M6 for odd j, one pin per track from 1 um above the
band's lower edge. The quartet stream and ``core_clk`` sit on the west half
of the south edge, the integral stream on the east half, and the APB, power
handshake, test and scan ports, ``row_clk`` and ``apb_clk`` on the north edge
between the band ends.

9. Power grid
=============

Each domain has M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) and M6
straps (0.288 um, 5.4 um pitch), and M7 (0.544 um), M8 and M9 (1.6 um)
straps at 8 um pitch that run out to the die edge, so that the two domains'
upper straps interleave and VSS is joined in metal. The always-on domain's
M8 straps are 1.8 um wide at 5.6 um pitch, since they carry the band's
current east-west between its bumps and the row bus clusters at the band
ends. Each grid's M9 straps end at its own domain's edge, so an M8 VSS strap
across the die between the region's last M8 strap and the band's first
joins the VSS M9 straps of both, which are extended to it, and the VSS M7
straps that cross it. Always-on M7 straps
cross the switched region every 25 um and join the south strip to the band.
Every macro takes its M4 supply rails from the M5 straps; the Boys table,
which lies on its side, takes stacked vias to the M6 straps instead (layout
section).

The bumps lie on a 50 um grid centred on the die, with power and VSS in a
checkerboard. Of the eight power bumps, the two at the west and east ends of
the top row, over the band ends, carry VDD_AON and the rest VDD_ERI. Each
bump feeds the M9 straps under a 16 um pad.

10. Sizing of the contraction
=============================

``CONTRACTION_LANES`` (1 to 3) builds that many contraction lanes, and CONFIG
reports the count. It was set after the first full synthesis at 1.25 ns to
one lane, the count whose cells lie nearest the planned 51,000 (56,687,
against 60,851 at two lanes). The flat count with the two domains kept apart
is 56,151 cells.

Every lane count was synthesized again once the third lane was built
(``make synth LANES=N``). The cells and the (pp|pp) figures of each count
are listed below. S3 is the contraction of one (pp|pp) quartet (contraction
section 2.6), and the interval is the sustained interval of section 4 for
back-to-back (pp|pp) quartets, which the workload run of the testbench
reports as ``FIGURE pppp_cycles``.

=====  ======  =========  ========  =====
Lanes  Cells   S3         Interval  Note
=====  ======  =========  ========  =====
1      55,467  650        652       built
2      60,874  431        481
3      66,305  347        439
=====  ======  =========  ========  =====

At one lane the interval is the contraction and its start. At two and three
lanes it is set by the two E sets, half of S1, S2 and S3 of one quartet with
their start cycles, so the third lane gains 42 cycles a quartet where S3
gains 84. The synthesis estimate at three lanes misses the 1.25 ns clock by
5 ps on a path inside the Boys unit, within the spread of the estimate, and
one and two lanes meet it.

11. Test
========

Scan uses eleven chains, none of which crosses a power domain, and the
macros are covered by March C- BIST through APB (section 6 and the
datapath control section). Clock gates take ``test_mode`` on their test
enable.

.. include:: spec/scan.rst

12. Layout
==========

The clock trees, the run-time memory abstracts, the changes made to the
power grid after it is built and the placement edge row are specified in
the section that follows.

.. include:: spec/layout.rst
