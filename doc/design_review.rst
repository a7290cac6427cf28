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
     - None: one lane is built (the count nearest 51,000 cells), and ``CONTRACTION_LANES`` = 3 builds two
     - none; CONFIG reports the parameter
   * - I5
     - The floorplan's timing repair replaced an always-on inverter by a switched inverter of the same signal, so an always-on register read a switched cell with no clamp; found by the netlist power-off simulation
     - high
     - Nets that join both domains and the clamp cells are held before any repair, and released only while scan insertion rewires flip-flops
     - ``make check-place`` (isolation); ``make netlist-power_off``
