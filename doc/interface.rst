.. ==========================================================================
.. interface.rst : ports, formats and registers of eri_engine
.. ==========================================================================

=========================
eri_engine port interface
=========================

1. Ports
========

The block has the ports listed below. Every input of the quartet and
integral streams is sampled on the rising edge of ``core_clk``, every row bus
port on ``row_clk`` and every APB and power handshake port on ``apb_clk``.

============================  =====  =========  ====  =======================================
Port                          Dir    Clock      Edge  Function
============================  =====  =========  ====  =======================================
``core_clk``                  in     .          S     datapath clock, 800 MHz
``core_rst_n``                in     async      S     datapath reset, low active
``row_clk``                   in     .          N     row bus clock, 1.0 GHz
``row_rst_n``                 in     async      N     row bus reset, low active
``apb_clk``                   in     .          N     APB and power controller clock, 100 MHz
``apb_rst_n``                 in     async      N     APB reset, low active
``row_in_data[511:0]``        in     row_clk    W     row bus data
``row_in_side[31:0]``         in     row_clk    W     row bus sideband
``row_out_data[511:0]``       out    row_clk    E     row bus data, two cycles later
``row_out_side[31:0]``        out    row_clk    E     row bus sideband, two cycles later
``qin_valid``                 in     core_clk   S     quartet beat valid
``qin_last``                  in     core_clk   S     last beat of a quartet
``qin_data[255:0]``           in     core_clk   S     quartet beat
``qin_ready``                 out    core_clk   S     quartet beat accepted
``iout_valid``                out    core_clk   S     result beat valid
``iout_last``                 out    core_clk   S     last beat of a quartet's results
``iout_data[127:0]``          out    core_clk   S     four FP32 integrals
``iout_ready``                in     core_clk   S     result beat accepted
``apb_paddr[11:0]``           in     apb_clk    N     APB3 address
``apb_psel``                  in     apb_clk    N     APB3 select
``apb_penable``               in     apb_clk    N     APB3 enable
``apb_pwrite``                in     apb_clk    N     APB3 write
``apb_pwdata[31:0]``          in     apb_clk    N     APB3 write data
``apb_prdata[31:0]``          out    apb_clk    N     APB3 read data
``apb_pready``                out    apb_clk    N     APB3 ready
``apb_pslverr``               out    apb_clk    N     APB3 error
``pwr_req``                   in     apb_clk    N     power request from the chip's power manager
``pwr_ack``                   out    apb_clk    N     power acknowledge
``test_mode``                 in     static     N     test mode, releases the clamps
``scan_en``                   in     static     N     scan shift enable
``scan_in[10:0]``             in     .          N     scan chain inputs
``scan_out[10:0]``            out    .          N     scan chain outputs
============================  =====  =========  ====  =======================================

A transfer takes place on a stream in every cycle in which valid and ready
are both high. A source must hold its beat and valid until the beat is taken.

2. Quartet descriptor
=====================

A primitive quartet (ab|cd) enters as exactly three beats, the third with
``qin_last`` high. Every value is an IEEE binary32 word. Word k of a beat
occupies bits 32k+31 to 32k.

======  ======================  ======================  =================
Word    Beat 0                  Beat 1                  Beat 2
======  ======================  ======================  =================
0       exponent a              exponent c              shell word
1       exponent b              exponent d              coefficient
2       A.x                     C.x                     reserved, zero
3       A.y                     C.y                     reserved, zero
4       A.z                     C.z                     reserved, zero
5       B.x                     D.x                     reserved, zero
6       B.y                     D.y                     reserved, zero
7       B.z                     D.z                     reserved, zero
======  ======================  ======================  =================

The shell word holds the angular momenta: bits 1:0 for a, 3:2 for b, 5:4 for
c and 7:6 for d, each 0 (s), 1 (p) or 2 (d). The value 3 is read as 2. Its
other bits are ignored. The coefficient multiplies every integral of the
quartet, and normally holds the product of the four contraction and
normalization factors.

Framing. The unpacker counts accepted beats and restarts its count after
every beat with ``qin_last`` high. A quartet whose ``qin_last`` arrives on the
first or second beat is discarded, as are all beats after a third beat
without ``qin_last``, up to and including the next ``qin_last``. After a core
reset in the middle of a quartet the source may therefore go on with the
beats it holds: the remainder of that quartet is discarded and the engine is
aligned again at the next quartet.

3. Results
==========

The results of each quartet leave in the order in which the quartets were
taken. A quartet with n_ab bra and n_cd ket Cartesian component pairs gives
n_ab x n_cd integrals, packed four to a beat with the first one in bits
31:0. The last beat of a quartet carries ``iout_last``, and its unused words
are zero.

Cartesian components are numbered in the order below.

=====  ====================================================
Shell  Components
=====  ====================================================
s      0 (000)
p      0 x (100), 1 y (010), 2 z (001)
d      0 xx (200), 1 xy (110), 2 xz (101), 3 yy (020), 4 yz (011), 5 zz (002)
=====  ====================================================

The bra pair index is ab = i_a x n_b + i_b and the ket pair index is
cd = i_c x n_d + i_d. The ket pairs are taken in groups of two, g = cd / 2.
Integral k of the quartet's stream is (ab|cd) with

   k = 2 x n_ab x g + 2 x ab + (cd mod 2)

for every group but the last of an odd n_cd, whose single member gives
k = 2 x n_ab x g + ab. A (pp|pp) quartet gives 81 integrals in 21 beats and a
(dd|dd) quartet 1,296 integrals in 324 beats.

4. Arithmetic
=============

Every arithmetic step is one fused multiply-add, round(a x b + t x c), with
t an integer from 0 to 7 (t = 0 selects a zero addend). The exact value is
rounded once to 24 bits, to nearest even, with an unbounded exponent. A
result whose magnitude then lies below 2^-126 is replaced by a zero of its
sign, and one above the largest finite value by an infinity. Subnormal
inputs are read as zeros. A NaN input, zero times infinity or a sum of
opposite infinities gives the quiet NaN 0x7FC00000. An exact zero sum is +0
unless both terms are -0. Results are bit-exact to the reference model
(``model/``) for every input.

5. Row bus
==========

Each bit of ``row_in_data`` and ``row_in_side`` appears on the same bit of
``row_out_data`` and ``row_out_side`` exactly two ``row_clk`` cycles later.
No other logic lies on the path. While the synchronized ``row_rst_n`` is
asserted both stages hold zero, so the outputs are zero from the third
``row_clk`` edge after ``row_rst_n`` falls, and data returns at the fourth
edge after ``row_rst_n`` rises. The row bus is always on and is not
affected by the power state, the APB reset or the core reset.

6. APB registers
================

The APB3 port takes 32-bit accesses at word addresses. Registers in the
always-on range (0x000 to 0x0FF) answer in the access cycle. Registers in the
datapath range (0x100 to 0x1FF) live in the switched domain, and an access to
them takes between 6 and 12 ``apb_clk`` cycles at the nominal clock ratio,
because request and answer cross between the clock domains. An access to an
address that is not listed, or a write to a read-only register, completes with
``apb_pslverr``.

An access to the datapath range completes at once with ``apb_pslverr`` and
no effect unless the power state is ON (section 7). An access that has been
forwarded always completes, and the power controller does not engage the
clamps until it has. The registers are listed below.

=======  ==============  ======  ========================================================
Offset   Name            Access  Fields
=======  ==============  ======  ========================================================
0x000    ID              RO      31:0 0x45524931
0x004    PWR_STATUS      RO      1:0 power state, 2 clamps engaged, 3 datapath reset held,
                                 4 pwr_req, 5 pwr_ack
0x100    CONFIG          RO      1:0 contraction lanes built (1 to 3, the value
                                 of ``CONTRACTION_LANES``), 9:8 largest shell (2)
0x104    CTRL            RW      0 ENABLE, 1 TABLE_VALID (cleared by an uncorrectable
                                 error)
0x108    STATUS          RO      0 idle, 1 BIST busy, 2 table valid, 3 enabled,
                                 4 intake open, 5 stop requested
0x10C    TABLE_ADDR      RW      10:0 table word index
0x110    TABLE_DATA      WO      31:0 FP32 table value
0x114    TABLE_CHECK     RW      6:0 check bits for raw writes, 8 RAW
0x118    ECC_STATUS      RW1C    0 corrected error seen, 1 uncorrectable error seen
                                 (holds TABLE_VALID clear), 15:8 corrected error
                                 count (saturating)
0x11C    QUARTETS        RO      31:0 quartets completed since reset (wrapping)
0x120    BIST_CTRL       RW      0 START (reads 0), 26:16 macro mask, 31 inject a
                                 fault
0x124    BIST_STATUS     RO      0 busy, 1 done, 2 fail, 26:16 failing macros
=======  ==============  ======  ========================================================

Reset values are zero except ID, CONFIG and the BIST macro mask, which resets
to all ones. STATUS and PWR_STATUS show the live state, so STATUS reads 0x01
(idle) after a datapath reset, and PWR_STATUS reads 0x0C after an APB reset
that leaves the state OFF with ``pwr_req`` low. The datapath registers are
reset by the datapath reset (a core reset or a power cycle), not by the APB
reset.

The fields behave as follows.

- ENABLE lets the engine take quartets. ``qin_ready`` is high only while
  the unpacker has room and either ENABLE and TABLE_VALID are set and the
  intake is open (section 7), or a quartet whose first beat was taken
  awaits its other beats. Clearing ENABLE closes the intake after the quartet in
  progress, and the quartets already taken still finish.
- TABLE_VALID is set by software after it has loaded the Boys table. It is
  cleared by the datapath reset, by a BIST start and by an uncorrectable
  Boys table error, in the cycle in which that error sets ECC_STATUS bit 1.
  It can't be set while ECC_STATUS bit 1 is set.
- The engine is stopped when ENABLE is clear, and idle when no partial
  descriptor is held, no quartet is in flight and the output ring is empty.
- ECC_STATUS bit 0 is set when a Boys table read by a quartet corrects a
  single error, and bit 1 when such a read finds an uncorrectable one. BIST
  reads of the table are not reported in ECC_STATUS. Writing a one clears a
  bit. A corrected error changes nothing else.
- TABLE_DATA writes the value at TABLE_ADDR with its seven Hsiao check bits
  and then increments TABLE_ADDR. With RAW set the check bits come from
  TABLE_CHECK instead, so that single and double errors can be stored on
  purpose. The word index is m x 128 + i for order m (0 to 15) and grid
  point i (0 to 127).
- BIST_CTRL START runs March C- on the macros whose mask bit is set. Mask
  bits 0 to 3 are the E buffers, 4 the Boys table, 5 to 8 the R banks and
  9 and 10 the output buffer macros. With bit 31 set, bit 0 of every word
  written to the lowest selected macro is inverted, which that macro's read
  compare must report.

Requests that can meet on one register or resource are answered as follows.

===============================================  ==============================================
Request                                          Outcome
===============================================  ==============================================
BIST START while not stopped and idle            ``apb_pslverr``, no effect
BIST START while BIST busy                       ``apb_pslverr``, no effect
TABLE_DATA write while not stopped and idle      ``apb_pslverr``, no effect
TABLE_DATA write while BIST busy                 ``apb_pslverr``, no effect
CTRL write setting ENABLE or TABLE_VALID while   ``apb_pslverr``, no effect
BIST busy
CTRL write clearing ENABLE during a quartet      accepted, the quartet finishes
Datapath access while power state is not ON      ``apb_pslverr``, no effect
ECC_STATUS clear and an error in the same cycle  the error is recorded
QUARTETS read during traffic                     value at the read, order free
CTRL write setting TABLE_VALID while             completes without ``apb_pslverr``, ENABLE is
ECC_STATUS bit 1 is set                          written, TABLE_VALID stays clear
CTRL write setting TABLE_VALID in the cycle of   completes without ``apb_pslverr``, ENABLE is
an uncorrectable error                           written, TABLE_VALID stays clear
Uncorrectable error during traffic               TABLE_VALID clears, the intake closes one
                                                 cycle later, a quartet whose first beat was
                                                 taken completes, the quartets taken finish
                                                 and their results leave
===============================================  ==============================================

A CTRL write setting either bit while BIST is busy still gets
``apb_pslverr``, whatever ECC_STATUS holds. The last three rows hold from
release 1.1 (section 6.1).

6.1 Uncorrectable table errors
------------------------------

From release 1.1 an uncorrectable error in a Boys table read closes the
intake, and no quartet is taken until software has reloaded the table and
set TABLE_VALID again. Release 1.0 only sets ECC_STATUS bit 1 and goes on
taking quartets. The register map, the reset values and the port list are
the same in both releases.

The intake can therefore close in the middle of a batch, with the quartet
source holding a beat that is never taken. While a batch is outstanding,
software must poll STATUS bit 4 (intake open) or ECC_STATUS bit 1 at a
bounded interval, because a batch whose intake has closed never ends. On a
closure, software handles the batch as follows.

- The source offers the rest of a quartet whose first beat was taken, and
  the engine takes it. The source then stops and is emptied of the beats
  that it holds. It may withdraw ``qin_valid`` without a transfer here,
  the one exception to the rule of section 1, because ``qin_ready`` stays
  low until TABLE_VALID is set again.
- The integral sink goes on taking results until STATUS shows idle.
- Every result of the batch is discarded, because the stream carries no
  mark that separates the results computed on the damaged word from the
  others.

The engine is then restarted as after power-up:

1. Clear ENABLE.
2. Reload the Boys table.
3. Clear ECC_STATUS bit 1.
4. Set TABLE_VALID and ENABLE.
5. Send the batch again from its start.

An uncorrectable error read during the drain before power-off is lost in
both releases, because ECC_STATUS answers ``apb_pslverr`` in STOPPING
(section 7) and the datapath reset that follows the drain clears it.
Software therefore reads ECC_STATUS after the last result of a batch and
before it lowers ``pwr_req``.

7. Power sequence
=================

The power controller runs on ``apb_clk`` and has the states below.

=====  ==============  ==============================================
Code   State           Clamps, datapath reset, ``pwr_ack``
=====  ==============  ==============================================
0      OFF             engaged, held, low
1      POWERING_UP     engaged, held and then released, low
2      ON              released, released, high
3      STOPPING        released, released, high
=====  ==============  ==============================================

Power-up. With the power state OFF, the power manager raises ``pwr_req``
once the VDD_ERI rail is stable. The controller holds the datapath reset for
4 ``apb_clk`` cycles, releases it, waits 2 more cycles for the released
reset to pass the datapath's reset synchronizer, releases the clamps and
raises ``pwr_ack``. The datapath reset must last at least 16 ``core_clk``
cycles, so ``core_clk`` must run during power-up at no less than four times
the ``apb_clk`` frequency. At the nominal 800 and 100 MHz the ratio is 8.
After power-up the Boys table holds no data, and software must load it and
set TABLE_VALID before quartets are taken.

Power-down. When ``pwr_req`` falls in ON, the controller enters STOPPING and
asks the datapath to stop. The unpacker takes the rest of a quartet it has
started and then closes its intake. The engine finishes every quartet it
holds and waits until the sink has taken every result beat, with no time
limit, then acknowledges the stop. The controller then waits for any
forwarded APB access to complete, engages the clamps, holds the datapath
reset and drops ``pwr_ack``, which returns the state to OFF. The regulator
may switch the rail off after ``pwr_ack`` falls. The datapath can't
acknowledge the stop while ``core_rst_n`` holds it in reset, so a power-down
started while ``core_rst_n`` is held ends only after it is released. If
``pwr_req`` rises again
in STOPPING, the controller withdraws the stop request, waits until the
datapath has withdrawn its acknowledge and returns to ON, so a stale
acknowledge can never end a later power-down.

Every output of the switched domain is zero while the clamps are engaged,
unless ``test_mode`` is high.

8. Resets
=========

Each reset port is asynchronous at the pin and is synchronized by two
flip-flops of its own clock. No flip-flop has an asynchronous reset, so each
reset acts at an edge of its own clock. Each reset pin must be held low
across at least two rising edges of its own clock, with that clock running,
because a shorter pulse may be missed. The effect of each reset alone is
given below.

===============  =============================================================
Reset            Effect
===============  =============================================================
``core_rst_n``   Resets the switched domain: the quartets in flight, the
                 output ring, the datapath registers (TABLE_VALID and ENABLE
                 among them) and a running BIST are lost. The Boys table keeps
                 its contents but must be marked valid again. ``qin_ready``
                 and ``iout_valid`` are low from the fifth ``core_clk`` edge
                 of the reset on, once it has passed its synchronizer and
                 acted; from a power-on state they are undefined before
                 that. A forwarded APB access that meets the reset is
                 performed once: if the datapath performed it before the
                 reset acted, it completes with that answer, also while
                 the reset is held, and otherwise it is performed after
                 the reset ends and answers with the values after it
                 (release 1.1.1; in releases 1.0 to 1.3 the first case
                 can end with zero data and no ``apb_pslverr``). A
                 power-down started while the reset is held ends only
                 after it is released.
``row_rst_n``    Clears both row bus stages. Nothing else is affected.
``apb_rst_n``    Resets the APB register file and the power controller. If
                 ``pwr_req`` is high and the state was ON, the state stays ON
                 and the datapath keeps running. Otherwise the state becomes
                 OFF: the clamps engage, the datapath reset is held, and a
                 drain or power-up in progress is abandoned, so the quartets
                 and results held in the datapath are lost. A power-up then
                 starts again once the reset ends if ``pwr_req`` is high.
                 ``apb_pready`` is low during the reset.
===============  =============================================================

An access may start in the first ``apb_clk`` cycle after ``apb_rst_n`` is
released, and a quartet beat may be offered in the first ``core_clk`` cycle
after ``core_rst_n`` is released. Both are accepted as soon as the logic
behind the port is ready.
