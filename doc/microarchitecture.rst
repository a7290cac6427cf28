.. ==========================================================================
.. microarchitecture.rst : modules, internal interfaces and memory layouts
.. ==========================================================================

===============================
eri_engine microarchitecture
===============================

1. Hierarchy
============

The top ``eri_engine`` holds two instances, ``u_aon`` (module ``eri_aon``,
VDD_AON) and ``u_eri`` (module ``eri_core``, VDD_ERI). Each module below has
a file of its own, ``rtl/MODULE.v``. The top parameter
``CONTRACTION_LANES`` (1 to 3) reaches ``eri_core`` and the contraction.

=================  ============  ===========================================
Module             Parent        Function
=================  ============  ===========================================
``eri_aon``        eri_engine    always-on part
``row_stage``      eri_aon       two row bus flip-flop stages
``apb_regs``       eri_aon       APB3 slave, always-on registers, forwarding
``pwr_ctl``        eri_aon       power state machine, clamp enable
``iso_clamp``      eri_aon       AND2 clamps on every switched output
``eri_core``       eri_engine    switched datapath
``core_regs``      eri_core      datapath registers, forwarded accesses
``qin_unpack``     eri_core      beat framing, descriptor store
``sequencer``      eri_core      stage tokens, records, stop and idle
``pair_setup``     eri_core      Gaussian products, E coefficients
``boys``           eri_core      Boys function, table port
``hermite_r``      eri_core      R recursion on two FMA lanes
``contract_ctl``   eri_core      contraction loops and addresses
``contract_lane``  contract_ctl  one multiply-accumulate lane
``xbar``           eri_core      E buffer and R bank port network, ket sign
``out_buf``        eri_core      result packing, ring, integral stream
``mbist``          eri_core      March C- engine
``fp32_fma``       units         FP32 fused multiply-add, four stages
``fp32_seed``      units         reciprocal and square-root seeds
``secded_enc``     core_regs     Hsiao (39,32) encoder
``secded_dec``     boys          Hsiao (39,32) decoder
``mem_ebuf``       eri_core      fakeram_256x64 wrapper
``mem_boys``       eri_core      fakeram7_2048x39 wrapper
``mem_rbank``      eri_core      fakeregfile_128x64 wrapper
``mem_obuf``       eri_core      fakeram_256x128 wrapper
``clock_gate``     wrappers      integrated clock gate
``sync_2ff``       both          two-flop synchronizer
``reset_sync``     both          reset synchronizer
``clamp_and``      iso_clamp     one clamp gate
=================  ============  ===========================================

2. Signals between the domains
==============================

Every signal from ``u_eri`` to ``u_aon`` passes ``iso_clamp``. Signals from
``u_aon`` into ``u_eri`` need no clamp. The stream and test inputs reach
``u_eri`` straight from the ports.

================  ========  ====================================================
Signal            Dir       Meaning
================  ========  ====================================================
eri_rst_raw_n     to ERI    ``core_rst_n`` AND NOT reset hold, asynchronous
xreq              to ERI    forwarded access request, level, apb_clk flop
xwrite            to ERI    held with xreq
xaddr[11:2]       to ERI    held with xreq
xwdata[31:0]      to ERI    held with xreq
stop_req          to ERI    stop request, level, apb_clk flop
xack              to AON    forwarded access done, level, core_clk flop
xrdata[31:0]      to AON    held while xack is high
xerr              to AON    held while xack is high
stop_ack          to AON    stopped and idle, level, core_clk flop
qin_ready         to port   clamped
iout_valid        to port   clamped
iout_last         to port   clamped
iout_data[127:0]  to port   clamped
scan_out[7:0]     to port   clamped
================  ========  ====================================================

Forwarded accesses use a four-phase handshake. ``apb_regs`` sets the held
fields, raises xreq and waits for the synchronized xack. It then completes
the APB transfer with xrdata and xerr and drops xreq, and starts no new
request until the synchronized xack is low again. ``core_regs`` acts once on
each request, raises xack with its answer and drops xack once the
synchronized xreq is low. Because both sides return to zero, an APB reset
leaves the pair consistent. From release 1.1.1 the datapath reset clears
neither the xreq synchronizer nor xack and its answer, so a request that
meets it is answered exactly once (datapath control, section 3.1). In
releases 1.0 to 1.3 it clears them, and the answer can be lost.

The stop request is a four-phase handshake as well. ``stop_ack`` rises only
while the synchronized ``stop_req`` is high and the engine is stopped and
idle, and falls when the synchronized ``stop_req`` falls.

3. Datapath stages
==================

A quartet passes three stages. The E buffer set and the R half that it uses
are both chosen by the quartet's sequence number modulo two (k).

======  ==========================  ============================  ===============
Stage   Units                       Writes                        Holds until
======  ==========================  ============================  ===============
S1      qin_unpack, pair_setup      E set k, record k             end of S3
S2      boys, then hermite_r        R half k                      end of S3
S3      contract_ctl, out_buf       R half k (W rows), ring       its own end
======  ==========================  ============================  ===============

The sequencer starts S1 for quartet i when a descriptor is held and set k is
free, S2 when S1 of quartet i is done and S2 is free, and S3 when S2 of
quartet i is done and S3 is free. Set k and half k are freed at the end of
S3 of quartet i. Each unit has a one-cycle ``start`` input with the index k
and a one-cycle ``done`` output.

The S1 record holds the values below, as FP32 words unless stated. The
sequencer keeps two records, one for each k.

==========  =====================================================
Field       Meaning
==========  =====================================================
shells      la, lb, lc, ld, two bits each
coef        descriptor coefficient
p, q        a + b and c + d
inv_p       1/p as computed by pair setup
inv_q       1/q as computed by pair setup
P[3]        bra Gaussian product centre
Q[3]        ket Gaussian product centre
==========  =====================================================

``boys`` writes G_n = (prefactor) x (-2 alpha)^n F_n(T) for n = 0 to L into
a nine-word register file in ``hermite_r``, with PQ = P - Q, and then starts
it. L = la + lb + lc + ld.

4. Memories
===========

4.1 Wrappers
------------

Each macro sits behind a wrapper that holds the BIST multiplexer and a
clock gate. The gate stops the macro clock in every cycle without an access,
so the read data holds its value until the next read. A read returns the
contents from before a write in the same cycle.

===============  ============  ======  ====================================
Wrapper          Macro         Count   Functional port
===============  ============  ======  ====================================
``mem_ebuf``     256x64        4       ce, we, row[7:0], wdata[63:0], rdata
``mem_boys``     2048x39       1       ce, we, addr[10:0], wdata[38:0], rdata
``mem_rbank``    128x64 1R1W   4       re, rrow[6:0], rdata[63:0]; we,
                                       wrow[6:0], wdata[63:0], wmask[63:0]
``mem_obuf``     256x128       2       ce, we, row[7:0], wdata[127:0], rdata
===============  ============  ======  ====================================

Instance names are ``u_ebuf0`` to ``u_ebuf3``, ``u_boys_table``,
``u_rbank0`` to ``u_rbank3`` and ``u_obuf0``, ``u_obuf1``, each with the macro
inside as ``u_macro``. E buffer n is set n/2, bra for even n and ket for odd
n. R banks 0 and 1 form half 0 and banks 2 and 3 half 1. Output buffer 0
holds ring rows 0 to 255.

4.2 E buffers
-------------

Word w of an E buffer lies in row w/2, in bits 31:0 for even w and 63:32 for
odd w. A pair (a,b) writes its products E_tuv for each component pair
(i_a outer, i_b inner), and within one pair for t from 0 to ax+bx, u from 0
to ay+by and v from 0 to az+bz, v fastest, from word 0 without gaps. Ket
products are stored without the ket sign.

4.3 R banks
-----------

Hermite indices (T,U,V) are ranked in the order of rising N = T+U+V, then
falling T, then falling U. rank(T,U,V) counts the earlier triples whose N
has the same parity:

   rank = S(N) + (N-T)(N-T+1)/2 + (N-T-U)

where S(N) is the number of triples with a smaller sum of the same parity.
In half k, an element of parity N mod 2 = p lies in bank 2k+p, word rank,
that is row rank/2 and half-row rank mod 2 as in the E buffers.

===========  =======  ========================================================
Region       Rows     Contents
===========  =======  ========================================================
R0           0-47     R^(0) after the build, and the even levels n >= 2 during it
LIVE         48-82    the odd levels n >= 1 during the build
W            48-95    W during the contraction, two buffers of 24 rows
W, 3 lanes   48-118   W during the contraction with three lanes, two buffers
                      of 35 rows
===========  =======  ========================================================

W_tuv for member j (0 or 1) of ket group g lies in bank 2k + parity(tuv),
row 48 + 24 x (g mod 2) + rank(t,u,v), half-row j. With three contraction
lanes it lies in row 48 + 36 x (g mod 2) + 22 x parity(tuv) + rank(t,u,v),
half-row j, of bank 2k + parity(tuv), and of bank 2k+1 - parity(tuv) as well
when the quartet uses the third lane (contraction section 3.4). The R build
uses rows below 96 only.

5. Numerical definitions
========================

5.1 Hermite R
-------------

Level n holds R^(n)_TUV for T+U+V <= L-n, and the levels are built from
n = L down to 0. R^(n)_000 = G_n. Every other element is one fused
multiply-add with the exact addend pre-scale t:

- T > 0: R^(n)_TUV = fma(X_PQ, R^(n+1)_{T-1,U,V}, R^(n+1)_{T-2,U,V}, t = T-1)
- T = 0, U > 0: the same along y with Y_PQ and t = U-1
- T = U = 0, V > 0: the same along z with Z_PQ and t = V-1

With t = 0 the addend is zero, and the element T-2 (or U-2, V-2) is not read.

5.2 Contraction
---------------

Every sum starts from +0 and adds its terms in the stated order, one fused
multiply-add each.

- W_tuv(cd) = sum over the ket terms of cd in E buffer order of
  fma(s x E^cd_tau,nu,phi, R^(0)_{t+tau,u+nu,v+phi}, acc), for every
  t+u+v <= la+lb, where s = -1 when tau+nu+phi is odd.
- (ab|cd) = sum over the bra terms of ab in E buffer order of
  fma(E^ab_tuv, W_tuv(cd), acc).

Pair setup and the Boys unit are defined in their own sections of the
specification, step by step.
