===================================
Redhead-RLM interface specification
===================================

Redhead-RLM is reached through its FFT bus, its result stream and an APB register port. This specification
gives their ports, registers and packet, and the outcome of every conflict. It is at revision 2.1, the source of
releases 2.1 to 2.4. The revisions are listed below, and the rows that a revision changed name it.

======== ======== ==========================================================================================
Revision Release  Change
======== ======== ==========================================================================================
1.0      1.0      First issue.
1.1      1.1      in_sync and out_of_sync are 0 while flag_al_missing is set, and ERR gains bit 5, flag_missing.
2.0      2.0      The ID register reads 0x524C4D02. Releases 1.0 and 1.1 read 0x524C4D01. The latest set time of
                  ERR.flag_missing is stated as a clk edge, with the same meaning as in revision 1.1.
2.1      2.1      ``clk`` runs at 833 ps. The ports, registers, packet, ID value and every stated latency are
                  those of revision 2.0. An evaluation takes one cycle more from its start to its packet (283
                  cycles for the configuration of the 650-cycle limit), a time that section 3 leaves open.
======== ======== ==========================================================================================

1. Ports
========

The block has the ports below. Every port is a scalar or a packed vector. The prefixes are fixed, because the
sign-off limits match them.

================== ===== ====== ======= ====================================================================
Port               Dir   Width  Clock   Function
================== ===== ====== ======= ====================================================================
clk                in    1              compute clock, 833 ps (941 ps up to release 2.0)
rst_n              in    1              compute reset, active low, asynchronous input
pclk               in    1              APB clock, 200 MHz, asynchronous to ``clk``
presetn            in    1              APB reset, active low, asynchronous input
fft_in_data        in    512    clk     FFT output beat (section 2)
fft_in_valid       in    1      clk     beat valid
fft_in_sos         in    1      clk     first beat of a symbol
fft_in_symbol      in    4      clk     symbol number, 0 to 13
fft_in_slot        in    7      clk     slot number
fft_in_carrier     in    3      clk     carrier number
fft_out_data       out   512    clk     ``fft_in_data`` after two register stages
fft_out_valid      out   1      clk     ``fft_in_valid`` after two register stages
fft_out_sos        out   1      clk     ``fft_in_sos`` after two register stages
fft_out_symbol     out   4      clk     ``fft_in_symbol`` after two register stages
fft_out_slot       out   7      clk     ``fft_in_slot`` after two register stages
fft_out_carrier    out   3      clk     ``fft_in_carrier`` after two register stages
res_valid          out   1      clk     result word valid
res_ready          in    1      clk     result word accepted when high with ``res_valid``
res_last           out   1      clk     last word of a packet
res_data           out   64     clk     result word (section 4)
apb_psel           in    1      pclk    APB3 select
apb_penable        in    1      pclk    APB3 enable
apb_pwrite         in    1      pclk    APB3 direction
apb_paddr          in    12     pclk    byte address, bits 1:0 ignored
apb_pwdata         in    32     pclk    write data
apb_prdata         out   32     pclk    read data
apb_pready         out   1      pclk    transfer done
apb_pslverr        out   1      pclk    transfer refused, with no effect
scan_en            in    1              scan shift enable, 0 in functional use
scan_in            in    16             scan chain inputs (chains 0 to 14 ``clk``, chain 15 ``pclk``)
scan_out           out   16             scan chain outputs
================== ===== ====== ======= ====================================================================

2. FFT bus
==========

Beat b of a symbol, counted in valid beats from the beat with ``fft_in_sos`` set, carries subcarriers 4b to 4b+3
of the named carrier. Subcarrier s (0 to 3) of antenna a (0 to 3) occupies ``fft_in_data[32*(4*s+a) +: 32]`` as
{Q[15:0], I[15:0]} in two's complement. The bus has no back-pressure, and ``fft_in_valid`` may be low between
beats. Every input bit appears on the matching ``fft_out_`` port exactly two ``clk`` cycles later, in reset too.

3. Result stream
================

A word moves when ``res_valid`` and ``res_ready`` are both high at a rising ``clk`` edge. ``res_valid``, ``res_last``
and ``res_data`` hold while ``res_valid`` is high and ``res_ready`` is low. ``res_valid`` is low while the compute
domain is in reset and in the first cycle after it. Packets leave in the order in which their evaluations were
queued. The number of cycles from the start of an evaluation to its packet is not specified, apart from the limit
in the Redhead-RLM specification, section 5.3.

4. Result packet
================

A packet has five words, and ``res_last`` marks word 4. Word 0 is the header below.

======= ================= ==================================================================================
Bits    Field             Meaning
======= ================= ==================================================================================
7:0     tag               the evaluation's tag
8       snapshot          the evaluated snapshot
9       in_sync           worst BLER of FLAGCFG.is_al at FLAGCFG.flag_gran below Q_in, and flag_al_missing 0
                          (revision 1.1)
10      out_of_sync       worst BLER of FLAGCFG.oos_al at FLAGCFG.flag_gran above Q_out, and flag_al_missing 0
                          (revision 1.1)
11      invalid           the snapshot held no valid capture; words 1 to 4 are zero and both flags are 0
12      flag_al_missing   FLAGCFG names an aggregation level without candidates
15:13   0
21:16   n_cce             number of CCEs of the CORESET
23:22   nsym              number of CORESET symbols
31:24   0
47:32   candidates        {M[3], M[2], M[1], M[0]}
63:48   0
======= ================= ==================================================================================

An invalid packet still carries tag, snapshot, n_cce, nsym, candidates and flag_al_missing in word 0. Revision 1.0
sets each flag whenever its own level has candidates, whatever flag_al_missing is.

Word 1+a carries aggregation level code a (0 to 3 for 2, 4, 8 and 16 CCEs) as below, and is zero when that level
has no candidates. Granularity 0 is sameAsREG-bundle and granularity 1 is allContiguousRBs. Every BLER is an
unsigned probability in units of 2^-16.

======= ===================================
Bits    Field
======= ===================================
15:0    worst BLER, granularity 0
31:16   mean BLER, granularity 0
47:32   worst BLER, granularity 1
63:48   mean BLER, granularity 1
======= ===================================

5. Registers
============

The registers lie in the ``clk`` domain and are reached over APB. Addresses are byte addresses. Reserved bits read
0 and ignore writes. Every address not listed answers PSLVERR, with no effect, and reads 0.

======= ========== ======= =========================================================================== ==========
Address Name       Access  Fields                                                                      Reset
======= ========== ======= =========================================================================== ==========
0x000   ID         RO      identification (revision 2.0; 0x524C4D01 in releases 1.0 and 1.1)           0x524C4D02
0x004   STATUS     RO      [3:0] capture queue level, [7:4] evaluation queue level, [8] capture         0
                           writing, [9] evaluation running, [10] snapshot 0 valid, [11] snapshot 1
                           valid
0x008   ERR        W1C     [0] cap_full, [1] ev_full, [2] cap_param, [3] ev_param, [4] missed,          0
                           [5] flag_missing (revision 1.1)
0x00C   MISSED     RO, WC  [15:0] missed captures, saturating; a write clears it, and a miss in the    0
                           cycle of a clearing write is counted, so the register then reads 1
0x010   NOISE0     RO      [11:0] noise_log of snapshot 0, signed, 1/32 log2 units                     0
0x014   NOISE1     RO      [11:0] noise_log of snapshot 1                                              0
0x018   LNP        RW      [9:0] LNP0 (sameAsREG-bundle), [25:16] LNP1 (allContiguousRBs), both        0x01000085
                           unsigned, 0 to 1023
0x01C   FLAGCFG    RW      [1:0] oos_al, [3:2] is_al, [4] flag_gran                                    0x00000006
0x020   THRESH     RW      [15:0] Q_out, [31:16] Q_in                                                  0x051F199A
0x040   CAP0       RW      [2:0] carrier, [10:4] slot, [19:16] symbol, [25:24] comb, [28] snapshot     0
0x044   CAP1       RW      [30:0] c_init                                                               0
0x048   CAP2       RW      [7:0] rb_start, [22:16] n_rb                                                0
0x04C   CAP_PUSH   WO      a write queues the capture held in CAP0 to CAP2; reads 0                    
0x060   EV0        RW      [7:0] tag, [8] snapshot, [10:9] nsym, [11] interleaved, [14:12] L,          0
                           [18:16] R, [30:24] n_rb
0x064   EV1        RW      [8:0] shift index                                                           0
0x068   EV2        RW      [3:0] M[0], [7:4] M[1], [11:8] M[2], [15:12] M[3]                           0
0x06C   EV3        RW      [4:0] Y[0], [12:8] Y[1], [20:16] Y[2], [28:24] Y[3]                         0
0x070   EV_PUSH    WO      a write queues the evaluation held in EV0 to EV3; reads 0
0x400   TABLE      RW      BLER table word paddr[9:2]: [15:0] BLER, [31:16] signed slope per bin       not reset
to
0x7FC
======= ========== ======= =========================================================================== ==========

ID names the revision of the register interface, not the release or the layout. Every 2.x release and every level
(``redhead_rlm``, ``redhead_rlm_ns`` and ``redhead_rlm_wide``) has register interface revision 2.0 and reads
0x524C4D02. A parent tells the levels apart by the views that it integrates, as the integration notes describe.

A bit of ERR is set by its event and cleared by a write with a 1 in its place. An event in the cycle of a clearing
write is kept, and compute reset clears every bit. flag_missing is set by every evaluation that ends with
flag_al_missing set, invalid ones included, at the latest at the ``clk`` edge at which word 0 of its packet moves on
the result stream, so an ERR read that acts on the register at a later edge returns it set (revision 2.0 states the
edge; the block specification, section 7, gives the edge at which an access acts). ERR reads bits 5:0 from revision
1.1 and bits 4:0 in revision 1.0.

Writes to the read-only registers ID, STATUS, NOISE0 and NOISE1 are answered OKAY and change nothing. In STATUS the
capture level counts captures queued and not yet ended, the head included, and the evaluation level counts
evaluations not yet started. Bit 8 is set from the start-of-symbol beat at which a capture takes its occasion and
falls one edge before the capture ends, 7 edges after its last grid write (the block specification, section 6, gives
the edges). Bit 9 is set from the start of an evaluation until its packet is in the result FIFO. A snapshot-valid
bit is set when a capture of that snapshot ends ok, and cleared by reset, by a capture of that snapshot taking its
occasion, or by a missed capture of that snapshot.

The reset values give LNP0 = 133 (32 log2 18), LNP1 = 256, out-of-sync at aggregation level 8, in-sync at level 4,
granularity 0, Q_out = 6554 (10%) and Q_in = 1311 (2%).

6. Job descriptors
==================

A capture is queued by writing CAP0 to CAP2 and then CAP_PUSH. It is refused with PSLVERR, ERR.cap_param set and
nothing queued when ``n_rb`` is not a multiple of 6 from 6 to 84, when ``rb_start + n_rb`` exceeds 275, or when
``symbol`` exceeds 13. It is refused with PSLVERR and ERR.cap_full when four captures are queued at the edge after
the one at which the push acts. A push to a full queue with illegal fields sets both ERR bits.

An evaluation is queued by writing EV0 to EV3 and then EV_PUSH. With N_CCE = n_rb nsym / 6, NB = n_rb nsym / L
and C_a = floor(N_CCE / L_a) for L_a = 2, 4, 8, 16, it is refused with PSLVERR, ERR.ev_param set and nothing queued
when any of the following holds:

* nsym is not 1, 2 or 3, or n_rb is not a multiple of 6 from 6 to 84;
* non-interleaved with L other than 6;
* interleaved with L not 2 or 6 (one or two symbols) or not 3 or 6 (three symbols), R not 2, 3 or 6, or NB not a
  multiple of R;
* the shift index exceeds 274, interleaved or not (a non-interleaved evaluation ignores R);
* for some level, M > 0 and M > 8, C_a = 0, M > C_a or Y >= C_a.

It is refused with PSLVERR and ERR.ev_full when eight evaluations are queued at the edge after the one at which the
push acts. A capture that ends, or an evaluation that starts, at that edge therefore makes room for a push (the
block specification, section 7, gives the edge at which an access acts).

7. Shared resources
===================

The outcomes below hold wherever two requests meet on one address or resource.

========================================= ===============================================================
Requests                                  Outcome
========================================= ===============================================================
Capture and evaluation on one snapshot    in the order queued, as the Redhead-RLM specification,
                                          section 6, says; an evaluation reads exactly the data of the
                                          capture queued last before it on that snapshot; it must not
                                          cover more RBs than that capture, and words beyond the
                                          capture's span are undefined
Estimator write and evaluation read on    the write takes every bank in its cycle; the read window waits
one bank                                  before its bank address register, so its data are not changed
Candidate engine and APB on the table     the engine's read goes first; the APB access waits for the next
                                          free cycle, and an engine read in the same cycle as an APB write
                                          returns the old word
APB table write during an evaluation      allowed; which of that evaluation's lookups see the new word is
                                          not defined, so L1 rewrites the table only with no evaluation
                                          queued
Two queued evaluations                    run one at a time in queue order; packets leave in that order
========================================= ===============================================================

8. APB transfers across resets
==============================

Each reset alone has the outcomes below. The Redhead-RLM specification, section 7, gives the handshake.

========================================= ===============================================================
Case                                      Outcome
========================================= ===============================================================
Access while the compute domain is in     PSLVERR, no effect
reset, or before the bridge has seen that
reset end
Request pending when a compute reset      PSLVERR with no effect, however short the reset; or OKAY when the
starts                                    access was made before the reset began, and the reset then undoes
                                          its register effect (a TABLE write stays)
Access while the APB domain is in reset   PREADY and PSLVERR at once, no effect
Access after the APB reset ends           PSLVERR until the acknowledge has been seen low, then normal
Request raised before an APB reset        may or may not take effect; nothing else changes
========================================= ===============================================================
