===============================
Redhead-RLM block specification
===============================

This specification is at revision 2.4, the source of release 2.4. The revisions are listed below, and the text that
a revision changed names it.

======== ======== ==========================================================================================
Revision Release  Change
======== ======== ==========================================================================================
1.0      1.0      First issue.
1.1      1.1      Both flags are 0 while flag_al_missing is set, and such an evaluation sets ERR bit 5
                  (section 3.5, step 6).
2.0      2.0      The ID register gives the revision (interface specification, section 5). Section 7 states the
                  clk edge at which an APB access acts on a register, as the design already did it. Each SRAM
                  is clocked only in the cycles that access it (section 4.3).
2.1      2.1      ``clk`` runs at 833 ps (1.2 GHz), with the budgets of section 9 at that period. The result
                  stream leaves through two output registers and a 2:1 multiplexer (section 9). The arithmetic,
                  the ports and every stated latency are those of revision 2.0.
2.2      2.2      Section 8.5 adds the level ``redhead_rlm_ns``, the same netlist in an outline turned for a
                  parent whose FFT lies south of the block. The RTL, the ports, the registers and every stated
                  latency are those of revision 2.1.
2.3      2.3      Sections 4.4 and 8.6 add the level ``redhead_rlm_wide``, whose grid is built on four 256 x 128
                  banks. The ports, the registers, the ID value and every stated latency are those of revision
                  2.1, and so are the outline, the pins and the supply straps.
2.4      2.4      Section 6 states the clk edges from which a capture at the head of its queue watches for its
                  occasion. It needs no time to prepare there. The ports, the registers, the ID value, every
                  stated latency and the three levels are those of revision 2.3.
======== ======== ==========================================================================================

1. Design
=========

Redhead-RLM estimates the hypothetical PDCCH block error rate (BLER) that the radio link monitor of a 5G handset
modem compares with its in-sync and out-of-sync thresholds. It is one flat ASAP7 hard macro named ``redhead_rlm``,
clocked at 1.2 GHz (833 ps), with eight grid SRAMs (``fakeram_256x64``) and one BLER table SRAM
(``fakeram7_256x32``). The modem carries one instance, which all serving cells and beam candidates share through
the L1 controller's queue.

The block taps the downlink FFT output bus as it passes through to the PDSCH demodulator. A channel estimator turns
the reference signal of one OFDM symbol into a block-scaled channel grid. The L1 controller then queues CORESET
evaluations on that grid. Each evaluation walks the REG bundles of the CORESET, reads the grid through a gather
crossbar into eight SINR lanes, sums the mutual information of every CCE, forms the PDCCH candidates of each
aggregation level, converts each candidate to a BLER through the table SRAM and sends a five-word result packet.

The units and their modules are listed below.

====================== ============================================ ===========================================
Unit                   Modules                                      Function
====================== ============================================ ===========================================
FFT pass-through       ``rlm_fft_pipe``                             two register stages of the 528-bit bus
Channel estimator      ``rlm_estimator``, ``rlm_est_*``,            Gold-sequence descrambling, LS estimate,
                       ``rlm_log2``                                 interpolation, noise, block scaling, writes
Grid                   ``rlm_grid``, ``rlm_sram_256x64``            eight banks, write priority, read pipeline
Address generator      ``rlm_addr_gen``                             CCE-order walk of the REG bundles
Gather crossbar        ``rlm_gather``                               half swap and transport register
SINR lanes             ``rlm_sinr_lane`` x 8                        per-RE SINR, estimation loss, mutual
                                                                    information
CCE accumulators       ``rlm_cce_accum``                            sums per CCE and granularity
Candidate engine       ``rlm_candidate``                            candidates, effective SINR, BLER, flags
BLER table             ``rlm_bler_table``, ``rlm_sram_256x32``      table SRAM with engine and APB ports
Result output          ``rlm_result_out``                           16-word FIFO and result stream
Control                ``rlm_apb_bridge``, ``rlm_regs``,            APB crossing, registers, job queues,
                       ``rlm_job_ctrl``                             snapshot state
Wrappers               ``rlm_sync``, ``rlm_clock_gate``             synchronizers and clock gates
====================== ============================================ ===========================================

The sizing parameter ``LANES`` is 8. The half-swap crossbar of section 5.3 holds only at eight lanes, so the RTL
stops at elaboration for any other value. Six or seven lanes need a four-way select fed from both channels and a
new lane placement.

The ports, registers, packet format and the outcome of every conflict are given in the Redhead-RLM interface
specification. This document gives the function, the arithmetic, the floorplan and the budgets.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

``clk`` (833 ps) drives every register but the ``pclk`` half of the APB bridge. ``pclk`` (200 MHz) is asynchronous
to ``clk``. Each SRAM clock pin takes ``clk`` through the SRAM's own clock gate (section 4.3, revision 2.0).

2.2 Resets
----------

Each reset input is synchronized in its own domain by two flip-flops and then acts as a synchronous, active-high
reset (``rst`` and ``prst``). Each domain's reset state is also passed to the other domain through a synchronizer,
so that the APB bridge can refuse transfers while the far side is or was in reset.

A reset of the compute domain alone (``rst_n``) empties both job queues, aborts a running capture or evaluation
without a packet, empties the result FIFO, returns every register to its reset value and marks both snapshots
invalid. The grid and table SRAMs keep their contents. The FFT pass-through carries on, since its registers have no
reset. APB transfers are answered with PSLVERR and have no effect until the bridge handshake of section 7 is idle
again.

A reset of the APB domain alone (``presetn``) resets only the ``pclk`` half of the bridge. A transfer whose request
had been raised before the reset may or may not take effect. Nothing else in the compute domain changes, and a
running evaluation completes with its packet.

A register behind a clock gate must see clock edges during reset, so the clock-gate wrapper enables its clock while
the domain's synchronized reset is asserted.

2.3 Modes
---------

The block has two timing modes.

======= ==================================================================================================
Mode    Definition
======= ==================================================================================================
func    Functional. ``scan_en`` is held at 0 by case analysis. ``clk`` 833 ps, ``pclk`` 5 ns.
shift   Scan shift at 100 MHz on both clocks. ``scan_en`` has an input delay against the 10 ns clocks, so the
        scan-enable tree, which reaches every flip-flop, clock gate and SRAM write block, is timed for hold.
======= ==================================================================================================

Every flip-flop is a scan flip-flop. Sixteen chains are stitched by location, fifteen in the ``clk`` domain and
one in the ``pclk`` domain, so that no chain mixes clocks. SRAM writes are blocked while ``scan_en`` is 1, so that
shift never corrupts the grid or the table.

The write block is simulated on the routed netlist with the kit's cell models and the project's own SRAM models.
All nine arrays are preloaded with pseudo-random words, and with ``scan_en`` held at 1 seven patterns (all ones,
all zeros, alternating and four random ones) are shifted through every chain, each for the length of the longest
chain. The write enable ahead of each array's ``scan_en`` gate is traced in the netlist and watched. It must be seen
asserted together with the chip enable in at least one shift cycle, the enable at the macro pin must stay at 0, and
every word must equal its preload at the end. Capture is simulated on the same netlist with ``scan_en`` low for one
clock edge between loads, over four patterns, two random ones and their complements. Only flip-flops on an ungated
clock whose data input is another chain flip-flop or an FFT input through buffers and inverters alone are compared,
each against the value that the netlist's cells give it, and every flip-flop of the FFT pass-through must be among
them. Capture through other logic, clock gates and SRAMs in capture, and the timing of either mode are not
simulated, since the runs have no delays.

3. Arithmetic
=============

Every step below is bit-exact against the reference model (model/rlm_model.py). RHA(v / 2^e) is division by a
power of two rounded to nearest with ties away from zero:

* for e = 0 it is v;
* for v >= 0 it is (v + 2^(e-1)) >> e;
* for v < 0 it is (v + 2^(e-1) - 1) >>> e, where >>> is the arithmetic (floor) shift.

sat\ *N* clamps to the *N*-bit two's-complement range. The four tables named below are generated by
model/rlm_tables.py into rtl/rlm_tables_pkg.sv, and the model reads them from the same generator.

3.1 Logarithm
-------------

LOG2(x) of an unsigned integer is given in units of 1/32 of a binary logarithm (L units). LOG2(0) is 0. Otherwise
n is the index of the most significant bit, f = ((x << 6) >> n) & 63 holds the six bits below it, and
LOG2(x) = 32n + LOG2_LUT[f] with LOG2_LUT[f] = RHA-rounded 32 log2(1 + f/64).

3.2 Channel estimator
---------------------

A capture names a snapshot, an occasion (carrier, slot, symbol), the comb offset of the reference signal (0 to 3),
its scrambling initialization c_init and the captured RB range (``rb_start``, ``n_rb``). Beat b of the matching
symbol, counted in valid beats from the start-of-symbol beat, carries subcarriers 4b to 4b+3 and one reference
element per antenna, at subcarrier ``comb`` of the beat. The captured span is beats b0 = 3 rb_start to
b1 = 3 (rb_start + n_rb) - 1.

1. The Gold sequence c(n) of TS 38.211 section 5.2.1 is generated from c_init with Nc = 1600. The reference
   element of beat b uses c(2b) and c(2b+1), for every beat from beat 0.
2. With sa = 1 - 2c(2b), sq = 1 - 2c(2b+1) and the received element y, the LS estimate is
   hI = sat16(RHA((yI sa + yQ sq) / 2)) and hQ = sat16(RHA((yQ sa - yI sq) / 2)).
3. Subcarrier j (0 to 3) of beat b in the span is interpolated from the estimates on either side. For j >= comb,
   left = h(b) and right = h(b+1), with d = j - comb. For j < comb, left = h(b-1) and right = h(b), with
   d = j - comb + 4. An estimate outside the span is replaced by h(b). Each component is
   v = sat16(RHA(((4-d) left + d right) / 4)).
4. The RB's 96 values (12 subcarriers, 4 antennas, I and Q) share one exponent. With
   w = OR of (v[14:0] XOR 15 copies of v[15]) over the RB, e = max(0, bitlen(w) - 6), which is 0 to 9.
5. Each value is stored as m = sat7(RHA(v / 2^e)).
6. Noise. For each pair of consecutive reference estimates in the span and each antenna, the squared difference
   (dI^2 + dQ^2) is added into a 48-bit sum. With count = 4 (3 n_rb - 1),
   noise_log = sat12(LOG2(sum) - LOG2(count) - 32), the logarithm of sum / (2 count) in L units.

The captured span must lie inside the symbol. If a symbol ends before the span, the capture goes on with the
beats of the following symbols, so the L1 controller must not queue such a capture.

The grid word of relative subcarrier k = 4 (b - b0) + j holds mI of antenna a in bits [14a+6:14a], mQ in bits
[14a+13:14a+7], the RB's exponent in bits [59:56] and zeros in bits [63:60]. Row r holds subcarriers 8r to 8r+7,
and bank i takes subcarrier 8r + i. The estimator writes all eight banks of one row in one cycle, never in two
consecutive cycles.

3.3 SINR lane
-------------

Each lane takes one grid word, the evaluated snapshot's noise_log and the two estimation-loss settings LNP0 and
LNP1 (register LNP, the logarithm of the number of pilots that each granularity's estimate averages, in L units).

1. P = sum over the four antennas of mI^2 + mQ^2 (0 to 32768).
2. L = sat12(LOG2(P) + 64 e - noise_log), the per-RE SINR of maximum-ratio combining in L units.
3. PHI(x) = max(x, 0) + PHI_LUT[min(abs(x), 255)], with PHI_LUT[u] = RHA-rounded 32 log2(1 + 2^(-u/32)), is
   log2(1 + 2^x) in L units.
4. For granularity g = 0 (sameAsREG-bundle, LNP0) and g = 1 (allContiguousRBs, LNP1): t = PHI(L) - LNPg,
   loss = PHI(t) and Lg = sat12(L - loss). This is the SINR after the estimation loss
   SINR / (1 + (1 + SINR) / Np) of an estimate over Np pilots.
5. The mutual information is MIg = MI_LUT[clamp((Lg >>> 2) + 64, 0, 127)], where MI_LUT holds 1023 times the
   mutual information of a QPSK bit, J(s) = 1 - E[log2(1 + exp(-2s - 2 sqrt(s) n))] with n standard normal, at the
   centre of each bin.
6. A lane past the end of its window (lanes 4 to 7 of window 1) gives MI 0.

P is formed from the noisy estimate without removing its noise, so at low SINR each RE reads about 4 dB above the
true value with four antennas. The BLER table is programmable, and its curves must be given on this scale, with
each aggregation level's 50% point near 7.0, 5.0, 3.0 and 1.5 dB for 2, 4, 8 and 16 CCEs.

3.4 Walk and accumulation
-------------------------

An evaluation names a snapshot, a tag, the number of CORESET symbols (1 to 3), the interleaving, bundle size L,
interleaver size R, shift index, the CORESET size in RBs, and for each aggregation level (code 0 to 3 for 2, 4, 8
and 16 CCEs) a number of candidates M and a start offset Y. With N_REG = n_rb nsym, N_CCE = N_REG / 6 and
NB = N_REG / L bundles:

* interleaved, the bundle of CCE-order index x = cR + r is f(x) = (rC + c + shift) mod NB, with C = NB / R, as in
  TS 38.211 section 7.3.2.2; non-interleaved, L = 6 and f(x) = x;
* CCE j holds bundles f(6j/L + i) for i = 0 to 6/L - 1; bundle n covers RBs nL/nsym to (n+1)L/nsym - 1, since REGs
  are numbered time first.

The walk visits the CCEs in order, each CCE's bundles in order and their RBs in ascending order, and reads every RB
in two windows. Window 0 covers subcarriers 12r to 12r+7 on all eight lanes and window 1 covers 12r+8 to 12r+11 on
lanes 0 to 3. Both windows start in bank s = 4 (r mod 2). Lane i takes bank (s + i) mod 8, banks at or above s read
row floor(k0/8) and banks below s read the next row. All 12 subcarriers of an RB count, the DMRS positions 1, 5
and 9 included, because the estimate there samples the same channel as the data subcarriers beside them. Since all
symbols of an RB share one grid word, each window's lane sum is multiplied by nsym and added into the 17-bit
accumulator of its CCE and granularity. A CCE covers 6 REGs of 12 REs, which is 72 RE-equivalents, and its sum
cannot exceed 72 x 1023 = 73,656.

3.5 Candidate engine
--------------------

For aggregation level L_a = 2, 4, 8 or 16 with M > 0 candidates, C_a = floor(N_CCE / L_a) and candidate m (0 to
M-1) spans the L_a CCEs from L_a ((Y + floor(m N_CCE / (L_a M))) mod C_a), which is TS 38.213 section 10.1 for
one search space with n_CI = 0. The L1 controller gives Y already reduced modulo C_a.

1. S_g is the sum of the candidate's CCE sums (21 bits, at most 1,178,496 for 16 CCEs).
2. mean_mi = min(1023, (S_g x 910 + 2^(15+l)) >> (16+l)) with l = log2(L_a) and 910 = round(2^16 / 72), the
   mean mutual information per RE. A full sum S_g = 72 L_a x 1023 gives 1023.
3. eff = JINV_LUT[mean_mi >> 2], the effective SINR in steps of 1/16 dB from -12 dB. JINV_LUT inverts J at the
   centre of each bin.
   The mean mutual information saturates near 1, so the largest effective SINR that the block can report is
   -12 + 366/16 = 10.9 dB, and table bins above 45 are never read.
4. With effc = min(eff, 511), bin = effc >> 3 and frac = effc & 7, the table word at {code, bin} holds the BLER in
   bits [15:0] and a signed slope per bin in bits [31:16], and BLER = clamp(bler + RHA(slope frac / 8), 0, 65535),
   a probability in units of 2^-16.
5. For each aggregation level and granularity, worst is the largest candidate BLER and mean is
   floor((sum + floor(M/2)) / M).
6. Register FLAGCFG names the aggregation level that decides each flag and the granularity. out_of_sync is set when
   that level has candidates and its worst BLER exceeds Q_out. in_sync is set when its level has candidates and its
   worst BLER is below Q_in. flag_al_missing is set when either named level has no candidates. in_sync and
   out_of_sync are both 0 while flag_al_missing is set, and such an evaluation sets ERR bit 5 (interface
   specification, revision 1.1).

4. Memories
===========

4.1 Grid
--------

The grid holds two snapshots of one 84-RB CORESET (1,008 subcarriers), one 64-bit word per subcarrier. Subcarrier k
of snapshot n lies in bank k mod 8 at address 128n + floor(k/8), so a snapshot takes 126 of each bank's 256 words.
The banks are single-port. An estimator write takes all eight banks and has priority, because the FFT bus cannot
stall. A read window waits before its bank address register loads, never inside the read pipeline.

4.2 BLER table
--------------

The table is one 256 x 32 SRAM, addressed by {aggregation-level code, 0.5 dB bin}. It is written and read over APB
and read by the candidate engine, which has priority. The interface specification gives the outcome of a collision.

4.3 Memory models
-----------------

The kit's fakeram models OR each write into the old word and return X while ``ce_in`` is low. The project's own
models in tb/models/ write plainly and hold the read data, and every read-data register of the design loads only in
the cycle after a read, so the two behaviours never differ at a register.

Each SRAM wrapper clocks its macro through a clock gate enabled by the signal that drives the macro's chip enable,
and opened by reset and ``scan_en`` like every other gate. The macro therefore sees a clock edge only in a cycle that
accesses it, and its read data stay at the output until the next access.

4.4 Grid of level redhead_rlm_wide
----------------------------------

The level ``redhead_rlm_wide`` (revision 2.3) builds the grid on four 256 x 128 banks (``fakeram_256x128``) in
place of eight 256 x 64 banks. Subcarrier k of snapshot n lies in bank floor((k mod 8) / 2) at address
128n + floor(k/8), in bits [64h+63:64h] of the 128-bit word with h = k mod 2. The 64-bit word of each subcarrier
is that of section 4.1. The estimator's write of eight consecutive subcarriers fills all four words in one cycle,
so every write is a whole word and the banks need no write mask.

A read window starts at a subcarrier whose bank slot s = k mod 8 is 0 or 4. The table below gives the row that
each bank reads for a window that starts in row r.

====== ================ ================
Bank   Slots            Row read
====== ================ ================
0      0 and 1          r at s = 0, r + 1 at s = 4
1      2 and 3          r at s = 0, r + 1 at s = 4
2      4 and 5          r
3      6 and 7          r
====== ================ ================

Each bank thus reads one row in every window, as each bank of the eight-bank grid does, and the grid gives the
gather the same eight 64-bit slots in subcarrier order. The gather, the lanes and every other unit are unchanged,
and so are the edges of the read pipeline (section 5.1). Bank b feeds slots 2b and 2b+1, so at s = 4, after the
gather's swap of halves, bank 0 feeds lanes 4 and 5. Each bank has the address, write, read and SRAM clock gates of
a bank of section 4.3, so the design has five SRAM clock gates with the table's in place of nine.

5. Read pipeline and throughput
===============================

5.1 Read pipeline
-----------------

The read pipeline has a fixed depth. The bank address register loads at clock edge 0 and the SRAM takes the
address at edge 1. The read-data register loads at edge 2, the gather crossbar's transport register at edge 3 and
the lane input register at edge 4. The architecture limit is four cycles from bank address register to lane input
register. Each window carries one valid bit with its CCE tag, weight and data-RE mask through the same registers.
An assertion in rtl/redhead_rlm.sv checks that every lane input load follows its bank address load by exactly four
cycles.

5.2 Gather crossbar
-------------------

At eight lanes every window starts in bank 0 or bank 4, so the crossbar is a swap of the two halves. Bank i and
bank i+4 feed the same lane, and both lie in the same floorplan channel (banks 0, 1, 4 and 5 in channel A, banks 2,
3, 6 and 7 in channel B).

5.3 Cycle budget
----------------

The budget below is for one two-symbol, 84-RB CORESET with aggregation levels 4, 8 and 16 (7, 3 and 1 candidates)
and both granularities.

=============================================== ============
Step                                             Cycles
=============================================== ============
Walk, 84 RBs in two windows each                 168
Read pipeline and lanes                          set by the RTL, see the interface specification
Accumulator drain                                2
Candidate engine                                 see the interface specification
Result packet and FIFO                           5 to 10
=============================================== ============

The limit is 650 cycles, measured at the ports from the first ``clk`` edge after the setup phase of the APB
transfer that queues an evaluation (or from the acceptance of the previous packet's last word when evaluations are
queued back to back) to the acceptance of the last word of its packet. An evaluation that overlaps the interval
from the first beat of a captured span to its last beat plus the write latency D is not counted, since grid writes
delay its reads. D is 9 cycles: the edge that samples the last beat of a span at ``fft_in_`` is followed 9 edges
later by the bank address register load of the row that holds it.

6. Jobs and snapshots
=====================

Captures and evaluations have separate queues (4 and 8 entries), each served in order. A snapshot is written by a
capture and read by the evaluations that follow it.

* A capture waits only for the evaluations that were queued before it on its snapshot. An evaluation has ended
  once the last word of its packet is in the result FIFO.
* An evaluation waits for the capture queued last before it on its snapshot, which must have ended.
* The capture at the head of its queue watches every start-of-symbol beat. At the first one that matches its
  occasion it captures that symbol if the evaluations it waits for have ended. Otherwise it ends as missed.
  A missed capture is never matched again, because the sideband has no frame number and the same slot and symbol
  may carry no reference signal in the next frame.
* A capture watches the start-of-symbol beats sampled at ``fft_in_`` from the 18th ``clk`` edge after the edge that
  samples the last beat of the span of the capture before it, or from the 3rd edge after the edge that samples the
  start-of-symbol beat of a missed capture before it. A capture pushed into an empty queue watches from the 3rd edge
  after the edge at which its push acts (section 7). An earlier beat is not seen by it (revision 2.4).
* A capture ends 17 edges after the edge that samples the last beat of its span at ``fft_in_``, and STATUS bit 8
  falls one edge earlier. A missed capture ends at the second edge after the edge that samples its start-of-symbol
  beat, and MISSED and ERR.missed are set at that edge.
* A capture waits at the head for its occasion with no time-out, and the captures behind it and the evaluations
  that wait for it wait too. Only a compute reset removes it, so the L1 controller must queue a capture only for
  an occasion that will come.
* A missed capture increments register MISSED, sets ERR.missed and leaves the snapshot's data unchanged. Every
  evaluation that waits for it returns a packet marked invalid, with zero BLER words and no flags.
* An evaluation on a snapshot that has held no capture since reset also returns an invalid packet.

Each job waits only for jobs queued before it, so the queues cannot deadlock. The bus never stalls, and result
back-pressure can only delay evaluations and cause missed captures, never corrupt a snapshot.

7. APB crossing
===============

The APB bridge is the only data crossing. Its ``pclk`` half registers a transfer in the setup phase and raises a
request level. The ``clk`` half sees the request through a two-flop synchronizer, copies address, data and
direction in that first cycle, makes the register access and raises an acknowledge level, which it holds until the
synchronized request falls. The ``pclk`` half gives PREADY with the response once it sees the acknowledge, drops the
request and starts no new one until it sees the acknowledge low again.

The request rises at the ``pclk`` edge after the one that samples the setup phase. Counting the first ``clk`` edge
after that as edge 0, the request passes the synchronizer at edge 1, the fields are copied at edge 2 and the access
acts on the register at edge 3. A write takes effect at that edge, and a read takes the value held before it, so a
read returns the events of earlier cycles but not one of its own cycle. In silicon the synchronizer can pass the
request one edge later (revision 2.0 states these edges; the design is unchanged).

A reset of the compute domain sets a flag in that domain that stays set after the reset ends. The ``pclk`` half sees
the flag through a synchronizer, answers any pending or new transfer with PSLVERR and no effect, drops its request
and returns an acknowledge of the flag. The ``clk`` half clears the flag only when it has seen that acknowledge and
the request low, and it executes nothing while the flag is set. A compute reset of any length is therefore seen by
the ``pclk`` half, and a request held across it is never executed.

While ``prst`` is asserted, every access phase is answered at once with PREADY and PSLVERR. The acknowledge
synchronizer of the ``pclk`` half resets to 1, so after the reset the ``pclk`` half answers PSLVERR until it has seen
the acknowledge low.

8. Floorplan
============

8.1 Outline
-----------

The outline is a rectangle of aspect 1.25 with the long side from west to east. Its core area follows from 46%
starting utilization of the synthesized cells and the macros. The grid banks measure 16.72 x 42.0 um and the table
8.36 x 42.0 um, so the nine macros take 5,969 um2. The die and core figures of the current layout are
given in the README with the run that made them.

The outline is frozen with the RTL at a die of 202.5 x 162.0 um (32,805 um2), with a core of 198.18 x 157.68 um
inside a 2.16 um margin. The starting utilization of this core is 45.5%, not 46%, because the core height snaps to
the 2.16 um period that the rows (0.27 um) and the M4 and M5 tracks (0.048 um) share. The table below gives the
numbers for the synthesized netlist of the RTL freeze.

=============================================== ==================
Quantity                                        Value
=============================================== ==================
Standard cells and macros                       8,241 + 5,969 um2
Core area at 46%                                30,891 um2
Core height at 46%, before snapping             156.77 um (72.58 periods)
Core height snapped to 73 periods               157.68 um
Core width (die aspect 1.25)                    198.18 um
Core area and starting utilization              31,249 um2, 45.5%
Core height snapped down to 72 periods          155.52 um, giving 46.7%
=============================================== ==================

The nearer period is taken, so the core is 1.2% larger than the target and the utilization is 0.5 points below
it. Snapping down instead would have put it 0.7 points above.

8.2 Regions
-----------

The floorplan follows the data flow. Write data enter the bank block from the south, read data leave it to the
north, and the pass-through crosses over it on M6.

=========================== ==============================================================================
Region                      Contents
=========================== ==============================================================================
Bank block (centre)         banks 0 to 3 in the lower row and 4 to 7 above, each row two facing pairs (MY, R0)
                            around a channel 20 um wide
Channels A and B            bank address, write-data and read-data registers of banks 0, 1, 4, 5 (A) and
                            2, 3, 6, 7 (B), with their hold buffers
Write corridor (south)      the estimator's write data, addresses and enables, entering the channels from below
Lanes (north band)          lanes 0, 1, 4, 5 above channel A and 2, 3, 6, 7 above channel B, with the transport
                            registers at the channel mouths
Estimator (west)            beside the first pass-through stage
Accumulators and candidate  east and north-east, between the lanes and the result pins
engine
BLER table                  north-east corner, flush with the east and north core edges, R0, pins facing west
Control (north-west)        APB bridge and registers beside the APB pins
FFT pass-through            stage 1 at the west edge, stage 2 at the east edge, pins in the band y 22 to 102 um
=========================== ==============================================================================

Macros keep R0 or MY, since their pins lie on M4 along one vertical edge. A macro is flush with the core edge or at
least 14 um from it, so that every row gets taps. Over the bank block the macros block M1 to M4, so M6 is the only
horizontal signal layer there, and only the 528 pass-through wires are planned across it. No M6 power strap is
placed over the bank block.

8.3 Power grid
--------------

Signals route on M1 to M7. VDD and VSS run as an M8 and M9 mesh, which forms the block's supply pins, joined to the
M1 rails by M5 straps and by M6 straps outside the bank block. The M9 straps run to the north and south edges of
the die, where a top's M9 straps meet them, and the M8 straps stop at the core, 2.16 um inside the west and east
edges, where the FFT source and the demodulator abut. The straps are given below.

====== =========== ========= ==============================================
Layer  Width (um)  Pitch     Use
====== =========== ========= ==============================================
M1, M2 0.018       0.54 um   row rails, followpins
M5     0.120       2.16 um   vertical straps, joined to M6 and to M8
M6     0.288       5.40 um   horizontal straps, none over the bank block
M7     0.544       10.80 um  vertical straps
M8     1.600       10.80 um  horizontal mesh and supply pins
M9     1.600       10.80 um  vertical mesh and supply pins
====== =========== ========= ==============================================

The grid was first sized for 51 mW: 21 mW of SRAM (2.5 mW for each grid bank and 1 mW for the table, as the
requirements assume) and about 30 mW of logic. The workload of the signed-off layout draws 64.3 mW, split as
follows (sign-off run r11).

=================================== ========== ==========================================================
Part                                Power      Note
=================================== ========== ==========================================================
Grid banks                          43.9 mW    5.49 mW each: 2.99 mW from the SRAM view at the workload's
                                               activity, plus the assumed 2.5 mW
BLER table                          4.0 mW     2.99 mW from its view, plus the assumed 1.0 mW
Clock network                       3.5 mW
Flip-flops                          7.5 mW
Combinational logic                 5.4 mW
Total                               64.3 mW    92 mA on each rail at 0.7 V
=================================== ========== ==========================================================

Logic draws 16.4 mW, about half of the first estimate. The macros draw more than assumed, because sign-off adds the
assumed macro power to what the SRAM view itself gives. Each grid bank takes 7.8 mA through its M4 supply pins,
which reach the mesh by M4-M5 and M5-M8 vias of the macro grid, so the largest drop of the block is found at the
banks. The static drop at 64.3 mW, with the mesh fed over its M9 pins, is given below.

================================== =========== ===========
Location                           VDD         VSS
================================== =========== ===========
Grid bank supply pins (worst)      5.9 mV      5.3 mV
BLER table supply pins             3.1 mV      1.8 mV
Standard cells, worst              3.2 mV      3.3 mV
Standard cells, 99th percentile    1.5 mV      1.5 mV
Standard cells, mean               0.3 mV      0.2 mV
================================== =========== ===========

The limit of 2% is 14 mV on each rail. The block uses 0.84% (5.9 mV), so 8.1 mV, or 1.16% of the supply, is left
for the chip grid and bumps above the block. The drop grows in proportion to the current, so the block alone
would reach 2% only at about 150 mW, 2.4 times the workload.

8.4 Spare cells
---------------

Spare flip-flops are scan flip-flops of the ``clk`` domain. They are clocked from the ungated ``clk`` tree and
close the ``clk`` scan chains, a pair after the last flip-flop of a chain, so every flip-flop stays on a chain. A
fix that needs a register then finds its clock already delivered by the balanced tree, which a metal-only change
cannot extend, and the fixed logic is still covered by scan. No functional flip-flop takes its scan input from a
spare, so the placed netlist still pairs register for register with the synthesized one in functional mode. Spare
gates and their tie cells are dont_touch. Spare flip-flops are not, because the clock tree builder must connect
their clock pins and refuses a dont_touch instance. The spare cells and their rules are given in the Redhead-RLM
integration notes, section 7.

8.5 Level redhead_rlm_ns
------------------------

The level ``redhead_rlm_ns`` lays the synthesized netlist of ``redhead_rlm`` out again for a parent whose FFT lies
south of the block, whose PDSCH demodulator lies north of it and whose L1 controller lies to the east. Only the
physical design differs: outline, pins, macro places, power grid, clock tree, scan order and repair. The
constraints, the budgets of section 9 and every latency are those of ``redhead_rlm``, and sections 8.1 to 8.4 stay
the plan of that level. Each level's outline and pin sides are its own targets, and the project's floorplan check
holds each level to its own plan. The outline of both levels is compared below.

====================== ================================== ==================================================
Item                   ``redhead_rlm``                    ``redhead_rlm_ns``
====================== ================================== ==================================================
Die                    202.5 x 162.0 um, aspect 1.25      162.0 x 202.5 um, aspect 0.80
Core                   198.18 x 157.68 um                 157.68 x 198.18 um, 734 rows
``fft_in_*``           west edge, M4 and M6               south edge, M5 and M7
``fft_out_*``          east edge, M4 and M6               north edge, M5 and M7
FFT pin order          bit i of both buses at the same y  bit i of both buses at the same x, bit 0 to the west
``apb_*``, ``pclk``,   north edge, west half              east edge, south half
``presetn``
``clk``, ``rst_n``     north edge, middle                 east edge, middle
``res_*``              north edge, east half              east edge, north half
``scan_*``             south edge                         west edge, beside the south and north bands
====================== ================================== ==================================================

Both cores hold the same 31,249 um2, so the synthesized cells and the macros give the same 46.3%. The height of
the turned core is no multiple of the 2.16 um period, so the BLER table stands 0.036 um below the core's top edge,
where its lower edge falls on the M4 track period and its pins on tracks.

The bank block of ``redhead_rlm`` already takes write data from the south and sends read data north, which is the
direction of the FFT bus in this level, so it is kept as it is and placed flush with the west core edge. The
regions follow the data flow from south to north.

=========================== ==============================================================================
Region                      Contents
=========================== ==============================================================================
South band, 38.9 um tall    first pass-through stage along the south pins, the estimator, and the write
                            corridor feeding channels A and B from below
Bank block (west)           banks and channels as in section 8.2, x 2.16 to 109.04 um, y 41.04 to 125.52 um
Lanes (north band)          lanes 0, 1, 4, 5 above channel A and 2, 3, 6, 7 above channel B
FFT stage 2                 along the north pins
Accumulators, candidate     north-east, east of the lanes and beside the ``res_*`` pins
engine, result output
BLER table                  flush with the east core edge in the north-east corner, R0, pins facing west
Control                     east column beside the bank block, south half, beside the APB pins
=========================== ==============================================================================

The 528 pass-through wires run from south to north. The FFT pins lie within the x span of the bank block, 2 um
inside each end, and the wires cross the banks on M7, where no power strap is placed. The channels keep their M7
straps, which feed the channel registers. The scan ports lie on the west edge beside the south and north bands,
since the bank block leaves only M6 at the west edge between them.

The FFT neighbours abut the north and south edges, so the M8 straps run out to the west and east die edges, where
the parent joins the supplies, and the M9 straps keep the core's inset. The parent can feed the block only at those
strap ends, which adds the series path along M8 to the drop of section 8.3. The M8 straps are therefore doubled and
widened, as given below, and the other straps are those of section 8.3.

====== =========== ========= ==============================================
Layer  Width (um)  Pitch     Use
====== =========== ========= ==============================================
M7     0.544       10.80 um  vertical straps, in the channels but not over the banks
M8     1.700       5.40 um   horizontal mesh and supply pins, out to the west and east edges, 1 um apart
M9     1.600       10.80 um  vertical mesh and supply pins, 2.16 um inside the north and south edges
====== =========== ========= ==============================================

M8 allows no strap wider than 2 um, and straps of the block's length need 1 um of space, so two straps of each net
in every 10.8 um leave 1.7 um for each. With the supply entering only at the M8 strap ends, at the
planned 51 mW, the block drops 8.9 mV (1.42%) on VDD and 9.0 mV (1.42%) on VSS (run r28). The project's own check
holds this drop to 1.5% of the supply, which leaves 0.5% (3.2 mV) of the 2% to the parent's grid up to the strap
ends. The sign-off figure, with the supply spread over the M9 pins, is given in the README.

``clk`` enters at the middle of the east edge, so the root of the tree moves there. The port budgets still count
from the mean clock arrival at the registers, so a parent sees the same budgets at both levels. The SRAM clock
gates are fed from the ungated tree and drive their pins through a buffer, as in ``redhead_rlm``. The scan chains
are stitched after placement in strips from south to north, each strip running east and back west, so that both
ends lie near the scan ports on the west edge, and are reordered by clock leaf after the tree.

8.6 Level redhead_rlm_wide
--------------------------

The level ``redhead_rlm_wide`` lays out the design of section 4.4 in the outline of ``redhead_rlm``, with the same
pins, supply straps, constraints and budgets, so that a parent takes it in the place of ``redhead_rlm`` without
change. Only the grid, its bank block and the layout that follows from them differ.

The bank block keeps its place and size, x 47.79 to 154.67 um and y 22.68 to 106.68 um, and each 16.72 x 84.0 um
bank stands where a column of two banks of ``redhead_rlm`` stood. Channel A serves banks 0 and 2 and channel B
banks 1 and 3, so from west to east the columns hold banks 0, 2, 1 and 3, each pair with its pins facing its
channel. Lanes 0, 1, 4 and 5 still read only channel A, and lanes 2, 3, 6 and 7 only channel B.

====== ============== ============ ==================================================
Bank   x (um)         Orientation  Pins
====== ============== ============ ==================================================
0      47.79          R180         east, facing channel A
2      84.51          MX           west, facing channel A
1      101.23         R180         east, facing channel B
3      137.95         MX           west, facing channel B
====== ============== ============ ==================================================

The banks are turned upside down, so that the read-data pins, which lie lowest in R0, stand at the north end
beside the lane mouths, and the write-data and address pins face the estimator in the south. The kit's pins lie
at 0.012 um modulo the 0.048 um M4 pitch in R0 and the macro is 1,750 pitches tall, so a flipped bank has its pins
on M4 tracks only with its lower edge at 0.024 um modulo 0.048 um. The lower edge is therefore 22.68 um, 84 rows
above the core's, 1.08 um above that of ``redhead_rlm``. The first placements of both choices are compared in the
run record of release 2.3. The floorplan check holds each level to its own orientations and every macro pin to
an M4 track.

The power grid is that of section 8.3, with the macro grid on the wide banks. The project's drop report counts
5.66 mW for each wide bank, the power of two 256 x 64 banks at 1.2 GHz, so the grid's total assumption stays
22.6 mW. Each wide bank's SRAM clock gate is fed from the ungated tree and drives the bank's clock pin through a
buffer, as in ``redhead_rlm``.

9. Timing budgets
=================

The port budgets below follow from the 833 ps period, the outside delays and 28 ps of setup uncertainty.

================= ============== ===================== ==========================================
Interface         Outside delay  Inside the block      Note
================= ============== ===================== ==========================================
fft_in_*          380 ps         425 ps                pin to the first stage
fft_out_*         380 ps         425 ps                second stage to the pin
res_*             470 ps         335 ps                ``res_ready`` loads four flip-flops
apb_*             2.5 ns         2.472 ns              against ``pclk``
================= ============== ===================== ==========================================

``res_valid`` comes straight from a register. ``res_data`` and ``res_last`` leave through one 2:1 multiplexer from two
output registers, whose select is a register, so ``res_ready`` loads only that select, ``res_valid`` and the two
registers' full flags. Hold delay for the stream sits on the FIFO side of the output registers. Both pass-through
stages are port registers, so their clock arrival must stay near the mean. Each SRAM input needs 50 ps of hold at
every corner, which a register beside the pin does not give at the fast corner, so hold buffers are placed in the
channels. The SRAM's 218 ps clock-to-output, with the 10% derate of its typical-only view, leaves the read-data
register most of a cycle. Flip-flops and clock buffers are LVT, and SLVT is limited to 35% of the cells.

The crossings between ``clk`` and ``pclk`` and the asynchronous reset inputs are bounded by a maximum delay of one
``clk`` period, without clock latency, and have no hold check.
