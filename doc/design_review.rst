.. ==========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ==========================================================================

=====================
Design review record
=====================

1. Findings on the plan
=======================

The plan was reviewed before design work, from the requirements and the
plan alone, by passes that each worked concrete cases through it. Each
finding below names the failing case, its severity, the fix that is now in
the specification and the RTL, and the test or run that covers it. The
status column gives the result of that test: the bench runs and the
netlist simulations in the whole sign-off run signoff-02 (``runs/``), the
unit tests in CI (``make unit``).

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 26 26 9

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - R1
     - ``pwr_req`` falls after beat 1 of a quartet: the clamp on ``qin_ready`` either duplicates beat 2 or blocks the drain
     - high
     - Stop request synchronized into core_clk; the unpacker finishes a started quartet before closing; idle means no partial descriptor, nothing in flight and the ring empty
     - bench ``+test=power_down`` (request before and after each beat, under back-pressure); unit ``qin_unpack_tb``
     - passes (bench in signoff-02, unit in CI)
   * - R2
     - Chain 10 flushed with 0101 engages the clamps every other shift cycle and zeroes half of chains 0 to 7
     - high
     - The clamp enable passes an OR gate with ``test_mode``, which releases the clamps in test mode; ``func_off`` holds the gate output
     - scan shift simulation through all eleven chains, chain 10 alternating (``make netlist-scan`` on the final netlist)
     - passes (route-06)
   * - R3
     - (dd|dd) at T = 1.25e5: F_8 underflows and the recursion returns F_0 = 0
     - high
     - Asymptotic form from T = 40 and scaled values (-2 alpha)^n F_n formed as products of ratios
     - bench ``+test=mixed`` (T = 1e5 and 1e6); unit ``boys_tb``; ``model/check_boys.py``
     - passes (bench in signoff-02, unit in CI; ``check_boys``: worst 1.6e-6 relative)
   * - R4
     - ``apb_rst_n`` with a (dd|dd) result half sent cuts off a powered engine
     - high
     - The power controller stays ON through an APB reset when ``pwr_req`` is high and it was ON
     - bench ``+test=apb_reset``; unit ``aon_tb`` (checks apb_reset_on, apb_reset_up)
     - passes (bench in signoff-02, unit in CI)
   * - R5
     - BIST started mid-quartet corrupts results and leaves a zero table marked valid
     - medium
     - BIST start accepted only when stopped and idle, else ``apb_pslverr``; the start clears TABLE_VALID
     - bench ``+test=bist``; unit ``core_control_tb``
     - passes (bench in signoff-02, unit in CI)
   * - R6
     - W of (dd|dd) needs 1,260 words against 512
     - high
     - Contraction in groups of two ket pairs with W double-buffered by group (at most 305 words of a half)
     - bench ``+test=mixed`` ((dd|dd), (dp|dd), (dd|dp)); assertions in ``xbar`` on the half and on rows below 96
     - passes (bench in signoff-02, no assertion fired)
   * - R7
     - Two products per R element make the round trip 12 cycles against 10
     - high
     - The R lanes' FMA pre-scales its addend exactly by t, so each element is one pass of 8 cycles
     - assertion in ``hermite_r`` (round trip at most 10 cycles); bench (dd|dd) bit-exact
     - passes (bench in signoff-02, no assertion fired)
   * - R8
     - Three quartets need E buffer sets at once
     - medium
     - Sustained interval is the larger of the longest stage and (S1 + S2 + S3) / 2
     - bench ``+test=workload`` (FIGURE pppp_cycles), goal pppp_cycles_at_two_lanes
     - passes (signoff-02: 652 cycles at one lane, goal 326 of at most 900)
   * - R9
     - IR budget left out the macros' Liberty clock and leakage power
     - high
     - Grid sized for 135 mW on VDD_ERI; macro clocks gated in cycles without an access
     - sign-off ``ir`` on both rails at the (dd|dd) window with the bump feed points
     - passes (signoff-02: VDD_AON 1.76%, VDD_ERI 2.29%, VSS 2.24%)
   * - R10
     - 12 um band over the Boys macro gives too few tracks for 544 row bus bits
     - medium
     - Band about 20 um tall and sparsely placed
     - first global route with congestion map (``make congestion``, ``doc/images/congestion_m6.png``)
     - passes (route-06: 29 gcell edges over the derated capacity, none over the real one; 0 router violations)
   * - R11
     - A 2x2 E buffer stack leaves 1.7 um for the Boys logic
     - medium
     - E buffers in one row, 42 um tall
     - ``make check-floorplan``; placement picture
     - passes (``make check-floorplan``; ``doc/images/placement.png``)

2. Cases from a second review of the plan
=========================================

A second reading of the plan and the requirements gave the cases below. Each
held for the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 26 26 9

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - S1
     - An APB reset during power-up went straight to ON, so the clamps released on a domain that was never reset
     - high
     - During an APB reset the controller stays ON only if it was ON with ``pwr_req`` high, else it goes OFF and powers up again in full
     - unit ``aon_tb`` (apb_reset_up, powerup_abort); bench ``+test=apb_reset``
     - passes (unit in CI, bench in signoff-02)
   * - S2
     - A table write in flight when the clamps engage waits forever for its acknowledge
     - high
     - Datapath accesses answer ``apb_pslverr`` at once unless the state is ON; the clamps wait for a forwarded access to complete
     - unit ``aon_tb`` (not_on, outstanding); bench ``+test=power_down``
     - passes (unit in CI, bench in signoff-02)
   * - S3
     - A repair buffer on the clamp enable in the switched region leaves the south clamps unknown when the rail is off
     - high
     - The switched region is exclusive, so always-on cells (the clamp enable's buffers among them) can only sit in the band or the strip; cells the flow adds take the domain of their driver; nets that join both domains and the clamps are held against repair
     - ``make check-place`` (isolation: no always-on load of a switched net except a clamp input); netlist power-off simulation (``make netlist-power_off``)
     - passes (``make check-place`` and ``make netlist`` in signoff-02)
   * - S4
     - A core reset in mid-quartet leaves the stream misaligned for good
     - high
     - The unpacker restarts its count after every ``qin_last`` and discards short and long quartets
     - bench ``+test=core_reset``; unit ``qin_unpack_tb``
     - passes (bench in signoff-02, unit in CI)
   * - S5
     - A stale idle report ends a later power-down and discards accepted quartets
     - high
     - Four-phase stop handshake; after a withdrawal the controller waits for the acknowledge to fall before it can stop again
     - unit ``aon_tb`` (bounce)
     - passes (unit in CI)
   * - S6
     - The table is reloaded and marked valid while BIST still overwrites it
     - medium
     - Table writes, TABLE_VALID and ENABLE are refused during BIST; BIST state sits in the datapath and survives an APB reset
     - bench ``+test=bist``; unit ``core_control_tb``
     - passes (bench in signoff-02, unit in CI)

3. Findings of the implementation
=================================

Implementation work found the faults below in the plan or in its first
implementation.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 30

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - I1
     - The grid generator takes one rectangle per region, so a band that is 28 um tall at the ends cannot be cut out of VDD_ERI
     - medium
     - The north band is a uniform 20 um instead of 28 um at the ends; the band ends still hold the 544 stage flip-flops at about 30% density
     - placement run: every supply net in one piece (``make check-place``)
   * - I2
     - Rails of the rows that touch the region edge get no strap, and the grid generator stops
     - medium
     - The rows on both sides of each horizontal region edge are removed; VSS on the edge carries no cells
     - ``make check-place``
   * - I3
     - Only the row bus and band had always-on supply; the south strip was cut off from VDD_AON
     - high
     - Always-on M7 straps cross the region every 25 um and join the strip to the band
     - ``make check-place`` (VDD_AON in one piece)
   * - I4
     - A third contraction lane cannot be fed: with single-port E buffers and R banks two lanes already reach the memory bound
     - low
     - Counted in 64-bit rows of two FP32 words, the bound holds for step 1 only; ``CONTRACTION_LANES`` = 3 now builds a third lane beside the step 2 pairs (contraction specification, section 3; rows L1 to L6). One lane is built, the count nearest 51,000 cells
     - bench with ``ERI_LANES`` = 1, 2 and 3 (CONFIG and quartet schedule checks)
   * - I5
     - The floorplan's timing repair replaced an always-on inverter by a switched inverter of the same signal, so an always-on register read a switched cell with no clamp; found by the netlist power-off simulation
     - high
     - Nets that join both domains and the clamp cells are held before any repair, and released only while scan insertion rewires flip-flops
     - ``make check-place`` (isolation); ``make netlist-power_off``

4. Findings after the first whole sign-off
==========================================

A reading of the signed-off design (signoff-02, layout route-08) found the
cases below. Each held, and each is fixed in the commits that follow
route-08; the runs are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 30

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - M1
     - The layout and sign-off read copies of the Boys table and R bank abstracts with the M4 rails and obstruction set back from the pin edge; against the kit's macro every via that the router put in the set-back is a spacing error or a short, and no check saw it
     - high
     - Layout and sign-off read the kit's abstracts unchanged. The Boys table pins, which no router access reaches on the kit's abstract (route-09, route-10), take quarter-turned vias whose M4 pad lies in line with the pin (``VIA45_PIN``, at M4's minimum area since route-13); R banks 0 and 3 face 3 um pin channels. Open: the pads run north-south on M4, which the router's own rule check reports as 92 RightWayOnGridOnly markers and OpenROAD's check, which sign-off runs, does not
     - sign-off's ``macros`` and ``routing`` on the kit's abstracts (route-11 and signoff-03)
   * - M2
     - No spare cells, so no metal-only ECO is possible after tape-out
     - medium
     - 28 clusters of ten tied cells, each on its own domain's supply and outside the chains (layout section 5)
     - ``make check-spares``; floorplan check (scan coverage); sign-off's ``structure``, ``equiv`` and ``crossings``
   * - M3
     - No routed run record names a timing path, so the margin's cause is not written down
     - low
     - Each routed run record lists the five worst setup and hold paths of each mode from sign-off's report (``runs/worst_paths.py``) and says what limits the worst one
     - route-11 and later records
   * - M4
     - 2,124 hold buffers, 1,706 of them on port inputs with a median of 30 ps of slack against a 10 ps margin, because hold was repaired twice, on placement estimates and on global routes
     - medium
     - ``make hold-classes`` classes the buffers by path. Hold repaired once, on the global routes, cut route-08's placement to 1,769 and route-12 to 1,574 buffers, but on the third-lane netlist (route-16) it left 367 hold misses after detailed routing and 2,849 buffers with the ECO stage's repair, against 1,842 with both passes. Both passes are kept; the port chains' real need (minimum input delay 0 against core_clk's late west half) remains open
     - ``make hold-classes`` in every whole run (route-12, signoff-04, route-16, signoff-05)
   * - M5
     - With ``CONTRACTION_LANES`` = 3, CONFIG reported three lanes where two are built, so software and the throughput goal would count a lane that does not exist
     - medium
     - CONFIG reports the lanes built; at one lane the new RTL is proved equal to the frozen synthesized netlist
     - bench with ``ERI_LANES`` = 1, 2 and 3 (fails on the RTL of ef0602d at three lanes); equivalence check at one lane against the synthesized netlist of ef0602d, as ``make equiv`` runs it with that netlist in place of the placed one (exit 0)
   * - M6
     - The timing-only mutant of ``hermite_r.v:284`` survives, since no test checks a cycle count
     - medium
     - The workload run checks the start cycle of every (pp|pp) quartet against the specification's stage lengths
     - sign-off's ``mutants`` (the mutant is caught: 19 of 20 control mutants)
   * - M7
     - The RTL match left 494 of 33,107 compare points (the Boys table's ECC outputs and read data, and FMA partial products) to 20,000 random cycles
     - low
     - The check's prover was stopped at its time-out, spending 99% of its run on the FMA partial products, so none of its results counted; the ECC points prove in under a second. With four times the time-outs (``patience = 4``) it ends, and the 300 points left are the partial-product registers of the five FP32 multipliers, which its SAT method does not decide. The equivalence check of ``make equiv`` proves the whole netlist, multipliers included
     - sign-off's ``rtl`` (signoff-03); ``make equiv`` in CI
   * - M8
     - The stage targets took their databases as order-only prerequisites, so a reused build folder could be signed off on a layout of older scripts or RTL
     - medium
     - Each stage depends on a stamp of its inputs' digests, rewritten only when they change
     - a touched file reruns nothing, a changed script reruns its stage (``make handoff``)
   * - M9
     - Row bus input buffers placed in the 4 um at the band's edges, where the M6 straps are cut back over the pins, drew their current along the M2 rails: VSS drop 2.50% against 2.4% (signoff-04)
     - high
     - Those stretches of the band carry a placement blockage beside the row end caps
     - sign-off's ``ir`` (signoff-05)

5. Review of the third contraction lane
=======================================

The third lane (contraction specification, section 3) was reviewed as a
change of the architecture by a reader with no part in it, from the
specification and the RTL, with concrete cases worked through the design
note and the unit and top-level benches. The review found no fault in the
RTL: results keep their order, no single-port memory is read or written
twice in a cycle, W never overwrites R data still needed, and the one- and
two-lane behaviour is unchanged (lockstep simulation of the old and new
``contract_ctl`` and ``xbar`` at one and two lanes, three seeds of about
228,000 cycles each). Its findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 30

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - L1
     - The interface document still gave CONFIG as "1 or 2, two for 3", which software reads
     - medium
     - The CONFIG row gives 1 to 3, the lanes built
     - bench ``+test=workload`` with ``ERI_LANES`` = 3 (CONFIG = 3)
   * - L2
     - The verification plan still gave two lanes for ``CONTRACTION_LANES`` = 3 and the two-lane figures in its three-lane row
     - medium
     - Section 5 gives 347, 439 and 878 cycles at three lanes and both fail-once cases
     - the eight bench runs at ``ERI_LANES`` = 3
   * - L3
     - The design note said every sum of a quartet with lane 2 has three terms or more; step 2 sums have two where la + lb = 1
     - low
     - The note now says every step 1 sum; the W queue bound rests on step 1 sums only, so it holds
     - unit test with the W queue monitor (peak 5 of 6)
   * - L4
     - No test resets the core while lane 2 is busy, with words in the W queue and a record queued
     - low
     - None in the RTL: the reset clears the queue and the walk. A copy of the unit test that resets the units in mid-(dd|dd) and reruns the quartet passed all 87 quartets, and a copy whose W queue survives the reset was caught. The case is not yet in the unit test
     - open: to be added to ``contract_tb``
   * - L5
     - The unit test's W check counts written words by row, not by bank, so a read from a bank whose copy is not yet written would pass that check
     - low
     - None in the RTL: both copies are written in the same cycle, and a mutant that writes one bank only fails on results
     - unit test (results)
   * - L6
     - Lane 2's wait before step 2 sum-groups are issued is never exercised; a copy without it passes
     - low
     - The guard is kept: with la + lb = 1 the order without it would rest on timing alone
     - none; listed in the contraction specification

6. Findings on ECO 1
====================

The change request of ECO 1 (release 1.1, ``eco1.rst``) has the five
findings below. The request was amended for each of them, and E5 is listed
as a known limit. The covers run on the patched copy of the sources and on
the ECO database, and their results are recorded in ``runs/eco1-01.rst`` and
``runs/signoff-06.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 26 26 9

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - E1
     - A double error in quartet 50 of a 200-quartet batch clears TABLE_VALID; quartets 51 and 52 finish and the source holds the first beat of quartet 53 with ``qin_ready`` low. A host that reads ECC_STATUS only after the batch never gets there, and on a restart the held beats of the discarded batch run first, so results and requests no longer line up
     - high
     - Software polls STATUS bit 4 or ECC_STATUS bit 1 while a batch is outstanding, stops and empties the source, drains the results and sends the batch again from its start (interface, section 6.1)
     - bench ``+test=ecc_restart`` (error in mid-stream, source stopped and emptied, drain, reload, batch re-sent and compared); fails on the release 1.0 RTL and netlist
     - closed: ``ecc_restart`` passes on the patched RTL and on the resynthesized and ECO netlists (signoff-06) and fails on the release 1.0 RTL and netlists (``runs/eco1-01.rst``)
   * - E2
     - With only the error pulse clearing TABLE_VALID, a later CTRL write of 0x2, with which software pauses the engine, sets it again and the batch resumes on the damaged word
     - high
     - TABLE_VALID can't be set while ECC_STATUS bit 1 is set: next state AND NOT (``uncorrectable_event`` OR ``uncorrectable_seen``)
     - bench ``+test=ecc_restart`` (CTRL write while ECC_STATUS bit 1 is set); unit ``core_control_tb`` as patched in ``eco/eco1``
     - closed: ``ecc_restart`` and ``core_control`` pass on the patched copy (signoff-06); faults ``eco1_seen_term_dropped`` and ``eco1_event_term_dropped`` are caught
   * - E3
     - The datapath control unit test pulses ``ecc_uncorrectable`` and then waits for more quartets, which never come after the change, so ``make unit`` times out
     - medium
     - The unit test is patched in ``eco/eco1`` with the RTL and the bench
     - ``make eco1-unit`` on the patched copy
     - closed: ``make eco1-unit`` 10 of 10 (signoff-06)
   * - E4
     - Every spare gate and tie net is dont_touch, so the database refuses to reconnect them, and the release spare check fails any spare that is no longer tied
     - medium
     - The ECO lifts dont_touch on the used gates and the tie net and restores it, uses one cluster in the switched region, and the spare check takes the list of used spares
     - ``make eco1-check-spares`` (the spare check with the list of used spares); the power-off netlist simulation on the ECO database (``make eco1-netlist``)
     - closed: ``make eco1-check-spares`` 6 of 6 and the power-off netlist simulation pass on the ECO database (signoff-06); the spare check fails on the release 1.0 database (``runs/eco1-01.rst``)
   * - E5
     - A double error read while the engine drains before power-off can't be read, because ECC_STATUS answers ``apb_pslverr`` in STOPPING, and the datapath reset clears it. Release 1.0 has the same loss, and a fix needs an always-on register, which a metal-only change can't add
     - medium
     - None in the design. The interface states that such an error is lost and that software reads ECC_STATUS before it lowers ``pwr_req``
     - none beyond the document
     - known limit (``eco1.rst``, section 5)

7. Findings on the tall derivative
==================================

The plan of the tall derivative (``tall.rst``) has the five findings below.
The plan was amended for each before the layout. The covers ran on the
tile's layout of ``runs/tall-01.rst`` and in the sign-off run
``runs/signoff-07.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 26 26 9

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - D1
     - A 50 um bump grid centred on the 177.12 x 194.40 um die puts its top row at y = 147.2 um, 27 um below the band. No always-on M9 strap lies under the two VDD_AON bumps, so the drop analysis gets no feed points, and with those bumps moved by hand only 3 VDD_ERI and 4 VSS bumps remain (an estimated 3.5 to 4% drop against 2.4%)
     - high
     - The tile's own bump grid, 4 x 4 at x = 13.56 + 50 i, y = 34.4 + 50 j, with the top row's power bumps on VDD_AON inside the band: 2 VDD_AON, 6 VDD_ERI and 8 VSS bumps (``flow/tall/bump_sources.py``)
     - sign-off ``ir`` on each rail; ``make tall-check-ir`` for the south strip's worst node; ``make tall-check-bumps`` for the configuration's feed points
     - closed (signoff-07)
   * - D2
     - The block's floorplan check requires a 2:1 outline with the long side east-west and the table at R90, so it fails on the tile, and a sign-off pass would stand beside a failing own check
     - medium
     - The tile has its own floorplan check (``flow/tall/check_floorplan.tcl``): height 1.0 to 1.2 times the width, long side north-south, area at most 34,440 um2, table R0 or MY with its halos and its pins toward the Boys logic, pin sides and order, the exclusive region
     - ``make tall-check-floorplan`` on the tile, and the block's ``make check-floorplan`` on the block
     - closed: 22 of 22 on the tile, 4 failures on the block's database; the block's check 21 of 21 on the block, 3 failures on the tile (``runs/tall-01.rst``)
   * - D3
     - With only the die size changed, the block's macro script lays the table on its side again and the escape hooks bring back the M4.W.5 markers. Standing it up means editing scripts that releases 1.0 and 1.1 read, and a slip shows only after a whole sign-off run
     - high
     - The tile's macro placement, geometry, pins, grid cut-backs, bumps, spares, floorplan check and ECO stage are new files in ``flow/tall``, chosen by its own settings, with no escape hooks. Every file the release builds read stays as at 28ea688
     - ``make tall-check-frozen`` in CI (fails on a changed byte and on a Makefile tail that assigns a released variable); releases 1.0 and 1.1 rebuilt and their DEFs compared with signoff-06's
     - closed: both DEFs equal signoff-06's byte for byte (signoff-07)
   * - D4
     - The hand-off scripts write ``MACRO eri_engine``, the Liberty cell ``eri_engine`` and ``eri_engine_pins.txt``, so the tile's set would define ``eri_engine`` at 177.12 x 194.40 um beside the block's 262.44 x 131.22 um, and an integrator or a GDS merge gets a duplicate cell or the wrong footprint
     - high
     - The tile's views are renamed to ``eri_engine_tall`` throughout (``flow/tall/rename_views.py``), and the renamed netlist is proved equal to the patched RTL with the top names mapped
     - ``make tall-check-views`` (the block's view checks, then the renamed set against the written one, no view naming ``eri_engine`` as a cell, a timer linking the tile); ``make tall-equiv``
     - closed (signoff-07)
   * - D5
     - The VDD_ERI M7 straps run through the band and the strip to both die edges at the same x in every tile, so in a near-square array one row's switched rail meets the next row's, and a row switched off stays powered from its neighbour
     - high
     - The tile's VDD_ERI wires and pin shapes end at the switched region (``flow/tall/grid_openings.tcl``). The block's integration notes state that block tiles must not abut north to south
     - ``make tall-check-edges`` on the tile's DEF, seen to fail on the block's DEF; in CI on the placed tile
     - closed: VDD_ERI spans 3.24 to 174.42 um on the tile; the block's DEF fails at both edges (``runs/signoff-07.rst``)

Two risks were noted without a failing case. The south strip's only
always-on feed is seven 171 um M7 straps, against eleven of 108 um in the
block, so ``make tall-check-ir`` reports the strip's worst node. About 624
rows would keep 1 um stubs behind the table: the tile's macro script starts
those rows east of the table.

8. Findings on the 900 MHz grade
================================

The plan of the grade (``f900.rst``) has the two findings below and one
risk without a failing case. The plan was amended for each before the
layout. The covers ran on the grade's layouts of ``runs/f900-01.rst`` and
in the sign-off run ``runs/signoff-08.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 26 26 9

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - G1
     - Release 1.2's models give ``row_clk`` 123.3 to 136.9 ps at SS, and the row bus between abutted engines has no budget of its own (worst hold +8.3 ps at FF in release 1.2). The grade rebuilds every tree on a new netlist, so a grade tile whose ``row_clk`` arrives 10 ps later than its release 1.2 neighbour's breaks hold at the abutment, and nothing compared the grade's models with release 1.2's
     - high
     - The grade keeps release 1.2's band and row clock tree: the ``row_clk`` registers at release 1.2's sites (``flow/f900/row_sinks.tcl``) and release 1.2's 46-buffer tree put in after the trees are built (``flow/f900/row_tree.tcl``), both from ``flow/f900/row_tree.txt``. The tree builder's own tree was 5.9, 10.7 and 7.8 ps later at SS on three layouts (``runs/f900-01.rst``)
     - ``make f900-check-models``: every model's ``row_clk`` mean insertion delay within 4 ps of release 1.2's at SS and FF, ``core_clk`` and ``apb_clk`` stated; seen to fail on a copy with ``row_clk`` 5 ps later (``make f900-footprint-bad``, in every sign-off of the grade)
     - closed: +2.4 ps at SS, +2.2 ps at FF (signoff-08)
   * - G2
     - Release 1.2's worst VSS node (2.25%) is a row bus output buffer at the band's east end, on ``row_clk``, which does not speed up; the band's M8 is full and its M4 and M6 carry the row bus, and M9 is the abstract's supply pin set. Scaling every drop by 9/8 sends the effort to the band, where only M9 has room, and a new M9 shape breaks the footprint
     - high
     - The first drop run put the 900 MHz activity and macro powers on release 1.2's layout (VDD_ERI 2.408%, over; VSS 2.317% and VDD_AON 1.654%, under). The grid grows in the switched region only: a second set of VDD_ERI and VSS M7 straps (``flow/f900/pdn.tcl``); M9, the band and the strip are release 1.2's
     - sign-off's ``ir`` on each rail; ``make f900-check-ir`` for the strip's worst node; ``make f900-check-abstract`` against release 1.2's abstract, seen to fail on a pin moved one track
     - closed: VDD_AON 1.49%, VDD_ERI 2.19%, VSS 2.20%, strip 0.48% and 1.02%; abstract equal (signoff-08)
   * - G3
     - Risk without a failing case: the clamp enables run from the power controller in the band to the clamps in the strip across about 171 um of switched region with no always-on buffer inside, bounded by one ``core_clk`` period, which loses 139 ps at 1.111 ns; no record gave their slack
     - medium
     - Read in the first placed and routed run: +64.1 ps after the trees and +180.7 ps after routing on the first layout, for the clamp release into the ``iout_data`` clamps (``runs/f900-01.rst``, attempt 1)
     - sign-off's ``slack`` and ``exceptions`` in every mode
     - closed: +191.2 ps at SS from the clamp release register to ``iout_data[81]`` through its clamp (signoff-08, func_on)

9. Findings on revision B of the 900 MHz grade
==============================================

The plan of revision B (``f900b.rst``) has the five findings below. The
plan was amended for each before the layouts. The covers ran on the
layouts of ``runs/f900b-01.rst`` and in the sign-off runs
``runs/signoff-09.rst`` and ``runs/signoff-10.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 26 26 9

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - H1
     - The port budgets count from the register nearest the mean at every corner. With the row bus's input and output stages split into an early and a late group, the flow (both corners loaded) and sign-off (one corner a session) may pick references in different groups, so the flow pads nothing and sign-off misses hold on ``row_in_*`` at FF
     - high
     - The row bus stages were not split (``f900b.rst``, section 5.5): release 1.2's row tree is kept and the stages stay within 2 ps of their mean. The flow reports each clock's reference register (``flow/f900b/clock_report.tcl``, ``make f900b-clocks``)
     - ``make f900b-check-reference``: the flow's reference and sign-off's at SS and FF in every mode must be the same register or within 1 ps of it; seen to fail on a copy of sign-off's tables with every reference moved to the register farthest from the flow's
     - open: core_clk 1.42 ps apart at SS in every mode, row_clk and apb_clk within 0.24 ps, core_clk at FF 0.54 ps (signoff-10; signoff-09: within 0.58 ps). The flow's and sign-off's clock arrivals differ by branch by up to 2.5 ps at FF, and the flow's pick follows its own
   * - H2
     - A repair margin of the bare extraction difference leaves hold near +1 ps at sign-off, and hold inside a block reads 4 to 6 ps worse under flat timing at the chip
     - high
     - Margin 7 ps: 0.2 ps measured on release 1.3 (flow +12.5 ps, signoff-08 +12.3 ps), rounded to 1 ps, plus 6 ps (``flow/f900b/config.mk``); every hold repair pads only the ends that miss it
     - sign-off's hold at FF in every mode, at least +6 ps
     - open: +5.955 ps at FF in every mode at ``scan_in[2]`` (signoff-10; signoff-09: +6.5 ps); the flow read the path at +8.09 ps. Measured at sign-off's worst end of layout 11 the difference is 2.1 ps, so the margin so measured is 9 ps (``flow/f900b/config.mk``); on layout 12 with it, sign-off's slack check alone read +7.5 ps at FF; its full sign-off and the release run are still to come
   * - H3
     - Revision B plans the core tree and macro clocks anew; a core_clk mean 10 ps later breaks hold at FF on ``qin_*`` and ``iout_ready`` at a chip balanced to release 1.3's models, and one 10 ps earlier takes setup from ``iout_ready``
     - high
     - The macro plan moves only nets below which every sink is a planned macro gate, and no macro clock comes before the earliest one of the builder's tree; the quartet registers' twin leaves, which made every other register later, were taken out (runs 1 to 7 of f900b-01)
     - ``make f900b-check-models``: core_clk and apb_clk within 4 ps of release 1.3's models, row_clk of release 1.2's; seen to fail on copies with row_clk and core_clk 5 ps later (``make f900b-footprint-bad``)
     - closed: core_clk +1.6 ps at SS and +0.5 ps at FF, apb_clk +0.3 and 0.0 ps against release 1.3; row_clk -0.5 and +0.3 ps against release 1.2, with the ECO stage choosing the row tree's west branch flavour on the routed wires (signoff-10; signoff-09: -3.9 and -0.4 ps)
   * - H4
     - The first goals (74.2 mW, 9,120 um2) had no headroom against the plan's own estimates
     - medium
     - Goals of 74.5 mW and 9,150 um2; power and hold buffers broken down by class before and after (``make f900b-breakdown``)
     - sign-off's ``goals``; the breakdown in ``runs/signoff-09.rst``
     - closed: 74.31 mW and 9,009.6 um2 (signoff-10; signoff-09: 74.70 mW and 9,191.2 um2), after setup repair by threshold before size and a size recovery on the routed database (``f900b.rst``, section 6)
   * - H5
     - Release 1.3's DEF had no digest and signoff-08's build was thought gone
     - medium
     - Release 1.3 rebuilt twice from clean checkouts of ``4e8edf9`` before the first change; both DEFs equal, and equal to signoff-08's, whose build folder was still on the machine; the digest is the fourth line of ``runs/release_defs.sha256``; the frozen-file check covers release 1.3's 218 files
     - ``make f900b-release-defs`` (four digests) and ``make f900b-check-frozen`` (seen to fail on a changed grade file)
     - closed: in signoff-10's clean checkout of ``8e87e8e`` all four release DEFs matched their digests
