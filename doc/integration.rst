=================================
Redhead-RLM integration notes
=================================

1. Hand-off views
=================

The block is delivered as one hard macro. ``make views`` builds every view from the routed layout into
build/flow/views, and ``make signoff`` builds them before its run. The abstract and both timing models are also
committed in views/, and the sign-off run checks that a rebuild gives the same files (Liberty figures within 1% or
0.5 ps). After a change of the layout, ``make views-update`` copies the new ones there. The committed views are
those of release 2.4 (run r34), whose M9 straps reach the north and south edges (section 2). Figures of this
section that name no run are those of releases 1.0 and 1.1, each built from its own commit (section 8.2).

1.1 Views
---------

The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 24 50 14

   * - View
     - File
     - Content
     - Corner and mode
   * - GDS
     - ``redhead_rlm.gds``
     - the routed layout with the kit's cells merged, top cell ``redhead_rlm``, copied from the file that sign-off
       reads
     -
   * - LEF
     - ``redhead_rlm.lef``
     - abstract of 202.5 x 162.0 um with 1,241 signal pins on M4 and M6 (west and east edges) and on M5 and M7
       (north and south edges), VDD and VSS on M8 and M9 (section 2), and obstructions over the whole die on M1 to
       M9 and the threshold-voltage layers
     -
   * - Liberty
     - ``redhead_rlm_slow.lib``
     - timing model of the ports
     - SS, 0.63 V, 100 C, func
   * - Liberty
     - ``redhead_rlm_fast.lib``
     - timing model of the ports
     - FF, 0.77 V, 0 C, func
   * - Netlist
     - ``redhead_rlm.v``
     - the routed gate-level netlist with the scan chains, the nine SRAM instances and the tap cells, without filler
       cells or supply connections
     -
   * - SPEF
     - ``redhead_rlm_slow.spef``, ``redhead_rlm_fast.spef``
     - parasitics of every routed net from the flow's extraction. The kit has one set of extraction rules, so both
       files give each net the same capacitance.
     - slow, fast
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - the constraints of each mode in one file that sources nothing, with the clock arrivals of the layout
       resolved (section 1.3)
     - func, shift

1.2 Timing models
-----------------

Each model is written in a session with only its own corner loaded, because with both corners loaded the fast
model takes the slow corner's minimum period. The models are timed from copies of the functional constraints
without ``set_driving_cell`` (build/flow/view_constraints), because the port's driver would otherwise be counted
into every arc. The delivered SDC files keep it.

Each model holds a clock-to-output arc on all 644 outputs and setup and hold arcs on 590 inputs. ``rst_n`` and
``presetn`` have a setup arc only, since their hold check is false. ``scan_en`` has no arc, because the functional
mode holds it at 0, and neither have ``apb_paddr[1:0]``, which the block does not read. ``clk`` and ``pclk`` carry
their insertion delay, minimum pulse width and minimum period. Scan shift is not modelled, so the top times it
from the netlist, the SPEF and ``shift.sdc``.

The setup and hold arcs include the block's own derates of the functional constraints (5% on cells and nets, 10%
on the SRAMs), and the clock-to-output arcs carry none. The top's derates therefore apply to the output arcs,
which are delays, and leave the setup and hold arcs alone, so each path takes the block's variation once (run
r14). No port path reaches or leaves an SRAM, so no arc passes through one. The SRAMs have a typical view only,
read at both corners with a 10% derate, so every figure of a path through an SRAM inside the block is an
estimate, and so is a model's minimum period where such a path sets it.

The router's timer, which writes the models, by default times two inputs of one gate that carry the same signal as
switching together, and OpenSTA times them one by one. The models are written with the inputs timed one by one,
so that a top timed in OpenSTA sees the figures of the flat block. Before that, the ``res_ready`` arcs were the
only ones off by more than 0.6 ps. On the layout of run r20 the worst hold path from that port passes an
``OA331x1_ASAP7_75t_R`` whose A1 and B1 pins share one net, and taken as switching together its B1 arc is 4.5 ps
faster at SS (31.5 ps against 36.0 ps). The table below gives the ``res_ready`` arcs against ``report_checks`` on
the routed block with the derates of the functional constraints, in ps.

================== ======== ======================= ======================= =======================
Layout             Corner   Arc                     Inputs together         Inputs one by one
================== ======== ======================= ======================= =======================
release 1.0 (r14)  SS       setup, hold             +6.29, +5.27            +0.15, -0.17
release 1.0 (r14)  FF       setup, hold             +2.90, +3.27            -0.05, +0.06
2.0 source (r20)   SS       setup, hold             +0.46, +4.44            0.00, -0.07
2.0 source (r20)   FF       setup, hold             +0.21, +2.38            +0.01, -0.03
================== ======== ======================= ======================= =======================

Each figure is the model's arc less the block's, so a positive figure is pessimistic. The committed models are
those of the last column for the 2.0 source, and every compared arc of both models agrees with the block within
0.6 ps (run r20).

1.3 Stand-alone SDC
-------------------

The project's constraints in constraints/ source ``common.sdc`` and the sign-off command's helper, whose
``at_mean_arrival`` ties every port budget to the mean clock arrival at the registers of the routed layout. The
delivered ``func.sdc`` and ``shift.sdc`` hold the same clocks, case analysis, derates, drivers, loads, budgets and
exceptions as plain SDC commands, written by flow/view_sdc.tcl from the layout that the views are made from. Each
budget is given with ``-reference_pin`` at the clock pin of one register, the one whose arrival is nearest the mean
at SS and FF at once, so that one file serves both corners. The mean is the midpoint of the early and late arrival,
averaged over every flip-flop that the rising clock edge reaches, SRAMs and clock gates left out. The helper gives
the same two registers when it is read in a session that holds both corners on the delivered SPEF. Sign-off reads
each corner in a session of its own and there takes the register nearest that corner's mean. A single number in
place of the register would be right at one corner only, since the mean arrival of ``clk`` is 157 ps earlier at FF
than at SS.

The means on the release 1.0 layout are listed below, in ps, from the delivered SPEF. The offset is the largest
distance of the reference register's arrival from the mean at either corner.

====== ========== ========== =========================================== =======
Clock  Mean (SS)  Mean (FF)  Reference register                          Offset
====== ========== ========== =========================================== =======
clk    371.0      213.8      ``g_lane[6].u_lane.square_q[45]$_DFF_P_``   0.02
pclk   124.3      65.2       ``u_apb.prdata_p[26]$_DFFE_PP_``            0.01
====== ========== ========== =========================================== =======

Sign-off's own extraction gives means of 371.4 and 214.6 ps for ``clk`` and 125.4 and 65.7 ps for ``pclk`` (run
r11).

``make views`` reads every delivered SDC in OpenSTA alone, at each corner, with the view netlist, the view SPEF of
that corner and the kit's cell and SRAM Liberty. The read fails if the file sources anything, if a command or object
is unknown or draws a warning, if a port or register is left unconstrained, or if a slack differs by more than 5 ps
from the project's own timing of the same layout (the flow's report after routing). ``check_setup`` lists only
``rst_n``, ``presetn`` and the first stages of their synchronizers, which ``set_max_delay`` bounds. The figures of
the read on the release 1.0 layout (commit 26288d6, the layout of run r11) are given below against the project's
own, as setup WNS, TNS and hold WNS in ps.

====== ====== ============================= =============================
Mode   Corner Stand-alone read              Project's own timing
====== ====== ============================= =============================
func   SS     +14.57, 0, +24.22             +14.5, 0, +24.2
func   FF     +257.22, 0, +7.44             +255.2, 0, +7.4
shift  SS     +722.93, 0, +24.22            +722.6, 0, +24.2
shift  FF     +833.18, 0, +7.44             +833.1, 0, +7.4
====== ====== ============================= =============================

On the release 1.1 layout (run r16) the read gave the same figures, but +257.28 ps for the FF setup slack of the
functional mode. On the release 2.0 layout (run r21) it gave +25.16, 0, +25.99 and +232.47, 0, +9.35 in the
functional mode at SS and FF, and +723.92, 0, +25.99 and +833.40, 0, +9.35 in shift, against the project's own
+23.0, 0, +26.0, +232.4, 0, +9.3, +723.6, 0, +26.0 and +833.3, 0, +9.3. The largest difference, 2.0 ps in the
FF setup slack of the functional mode, is on the path from ``res_ready``. On that layout the project's own timing
still took its reference registers before the parasitics were read, and its ``clk`` register arrived 0.9 ps earlier
at FF than the one of the delivered file. OpenSTA also gives the RVT cell ``OA331x1_ASAP7_75t_R`` on that path
49.9 ps, where the router's timer gives 52.7 ps, because the router's timer takes two of its inputs on one net as
switching together (section 1.2).

Timers differ in the arrival that they take at a reference pin. OpenSTA, and with it sign-off, counts a budget from
the reference register's late arrival for setup and its early arrival for hold, and gives no credit for the clock
path that this register shares with the register at the other end of the path. The router's timer reads an input
budget the same way, but takes the reference register of an output budget as a capturing clock: the early arrival
for setup and the late one for hold, each with credit for the shared path. In release 2.1 this put ``res_data`` 16.7 ps
lower at FF in the project's timing than in the read, over the 5 ps of the check. Since then the project's timing
sets every budget at each corner as a plain delay from the arrival that OpenSTA takes, so that it reads the ports as
sign-off does (run r27). On the 2.1 layout the read gave +15.44, 0, +25.41 and +181.58, 0, +8.32 in the functional
mode at SS and FF, and +606.69, 0, +25.41 and +720.64, 0, +8.32 in shift, against the project's own +14.6, 0,
+25.3, +181.2, 0, +8.4, +606.4, 0, +25.3 and +720.5, 0, +8.4.

A parent's timer reads the ``res_*`` ports of the delivered ``func.sdc`` as listed below, in ps, on the 2.1 layout
with the delivered netlist and SPEF. The first column is the stand-alone read in OpenSTA. The second is the router's
timer on the same files, and stands for any timer that takes the reference register as the capturing clock of an
output. Both meet. A timer of the second kind reads the outputs about 30 ps lower at SS and 17 ps lower at FF, and
``res_ready`` within 0.6 ps of OpenSTA. Sign-off, which picks its reference register at each corner on its own extraction, reads
+189.5 ps on ``res_data`` and +183.5 ps from ``res_ready`` at FF.

=========================== ===== ====== ========================= ==========================
Port                        Check Corner Late reference, no credit Reference as capture clock
=========================== ===== ====== ========================= ==========================
``res_data``                setup SS     +51.9                     +21.6
``res_data``                setup FF     +187.8                    +171.0
``res_data``                hold  SS     +134.0                    +103.4
``res_data``                hold  FF     +61.6                     +44.9
``res_valid``, ``res_last`` setup SS     +63.8                     +33.5
``res_valid``, ``res_last`` setup FF     +192.2                    +175.3
``res_valid``, ``res_last`` hold  SS     +166.5                    +136.4
``res_valid``, ``res_last`` hold  FF     +81.4                     +64.7
``res_ready``               setup SS     +29.3                     +28.7
``res_ready``               setup FF     +181.6                    +181.2
``res_ready``               hold  SS     +72.0                     +72.0
``res_ready``               hold  FF     +27.2                     +27.3
=========================== ===== ====== ========================= ==========================

``make views-sdc-bad`` sees the read refuse a copy that sources ``/opt/signoff/sdc.tcl``, a copy that leaves the
``clk`` arrival as a call of ``at_mean_arrival``, and a copy without budgets on the result outputs.

1.4 Checks on the views
-----------------------

The table below compares two output arcs of each model with ``report_checks`` on the routed block at the same
corner, late and early, in ps, on the layout of run r10 (before the spare cells were added). It was not repeated on
the release layout. The model is read at a clock slew of 0 and at the SDC's load plus the pin's own
capacitance (4 + 1.39 fF on ``fft_out_data[0]``, 10 + 1.51 fF on ``apb_pready``). The model agrees within 0.4 ps
with the report without derates.

=================== ====== =============== ===================== ====================
Port                Corner Model           Report without derate Report as constrained
=================== ====== =============== ===================== ====================
``fft_out_data[0]`` slow   522.3 / 501.5   522.0 / 501.6         548.1 / 476.5
``fft_out_data[0]`` fast   289.1 / 279.1   288.8 / 279.2         303.3 / 265.2
``apb_pready``      slow   391.4 / 244.0   391.0 / 244.0         410.5 / 231.8
``apb_pready``      fast   195.2 / 128.9   195.1 / 128.9         204.9 / 122.5
=================== ====== =============== ===================== ====================

Three full layouts of run r10 at four threads, in two build folders, gave byte-identical LEF, Liberty, netlist and
SPEF files, and the release runs of r12 rebuilt the committed LEF and Liberty models exactly. Their GDS files hold the same geometry and differ only in time stamps. What was
and was not run on each view is listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - View
     - Run
     - Not run
   * - GDS
     - sign-off DRC and LVS, on the file it copies
     -
   * - LEF
     - the rebuilt check, a read into OpenROAD (202.5 x 162.0 um, 1,243 pins), and use at a test top in OpenROAD
       (runs r14 and r20). Every one of the 189 sampled signal pins, on M4 to M7, was routed with no router
       violation. In run r20 the top's M9 straps met all 74 strap ends of the block at the north and south edges,
       with no shape over the block, and the platform's KLayout DRC deck read the top's merged GDS (section 2)
     - a comparison with the GDS, pins other than the sample, and LVS of a top's merged GDS (the kit has no LVS
       deck)
   * - Liberty
     - the rebuilt check, a read into OpenSTA, the arc counts, the comparison above, and timing of the test top at
       SS and FF (runs r14 and r20). The setup and hold arcs of five inputs and the output arcs of four outputs
       were compared with ``report_checks`` on the routed layout at both corners. Setup and hold arcs carry the
       block's own derates of the functional constraints and agree with the report within 0.2 ps in run r20,
       ``res_ready`` included (section 1.2). Output arcs carry no derate and agree within 0.6 ps.
     - the other ports' arcs, and a top whose clock tree is balanced to the block's insertion delay
   * - Netlist
     - none beyond the rebuild
     - an equivalence proof of the routed netlist (the placed one was proved), and simulation
   * - SPEF
     - none beyond the rebuild
     - a comparison with the parasitics that sign-off extracts for itself
   * - SDC
     - the stand-alone read of section 1.3 in OpenSTA, at both corners, and the ``res_*`` ports of ``func.sdc`` in
       the router's timer (run r27). Sign-off times the constraints of constraints/, from which the files are made.
     - a full read in another timer than OpenSTA

2. Placement at the top
=======================

The block is a rectangle of 202.5 x 162.0 um, placed in R0. Its pins are listed below by edge. Heights are measured
from the lower edge of the block and x positions from its west edge.

============ =============================================== ======== =========================================
Edge         Pins                                            Layers   Position
============ =============================================== ======== =========================================
West         ``fft_in_*`` (528)                              M4, M6   y 22.1 to 101.9 um
East         ``fft_out_*`` (528)                             M4, M6   y 22.1 to 101.9 um, at the heights of the
                                                                      matching ``fft_in_*`` pins
North        ``pclk``, ``presetn``, ``apb_*``                M5, M7   x 10.6 to 90.6 um
North        ``clk``, ``rst_n``                              M7, M5   x 100.7 and 101.8 um
North        ``res_*``                                       M5, M7   x 111.9 to 181.7 um
South        ``scan_in[*]``, ``scan_out[*]``, ``scan_en``    M5, M7   x 8.9 to 193.6 um
Over the die ``VDD``, ``VSS``                                M8, M9   the supply mesh (section 5)
============ =============================================== ======== =========================================

The FFT abuts the west edge and the PDSCH demodulator the east edge. Each ``fft_in_*`` pin faces the FFT output of
the same name at the same height and layer, and each ``fft_out_*`` pin the demodulator input, so the top routes no
FFT wire of its own and needs no channel on these two edges. The north and south edges need a routing channel for
the APB, result, clock, reset and scan wires. The abstract blocks M1 to M9 over the whole block, so the top routes
no signal over it and places no cell inside it. The obstruction also covers the pins, which are reached from
outside the edge. The pins lie on the kit's M4 to M7 tracks when the block's lower-left corner is placed on a
multiple of 0.192 um in both directions.

M8 and M9 over the block carry the block's own mesh, whose straps are the supply pins. The straps at each edge are
listed below, as the LEF and DEF of run r20 give them. Every strap is 1.6 um wide, each layer has a pitch of
10.8 um, and VSS and VDD alternate, VSS first. The offset is the position of a strap's near side along the edge,
measured from the block's lower-left corner.

====== ====== ======= ====== =========== =========== ============== ===========================
Edge   Layer  Pitch   Width  Offset, VSS Offset, VDD Straps         End of the straps
====== ====== ======= ====== =========== =========== ============== ===========================
North  M9     10.8 um 1.6 um x 3.36 um   x 5.96 um   19 VSS, 18 VDD on the edge, y 162.0 um
South  M9     10.8 um 1.6 um x 3.36 um   x 5.96 um   19 VSS, 18 VDD on the edge, y 0
West   M8     10.8 um 1.6 um y 3.373 um  y 8.773 um  15 VSS, 14 VDD 2.16 um inside, x 2.16 um
East   M8     10.8 um 1.6 um y 3.373 um  y 8.773 um  15 VSS, 14 VDD 2.16 um inside, x 200.34 um
====== ====== ======= ====== =========== =========== ============== ===========================

The last M9 straps are VSS at x 197.76 um and VDD at x 189.56 um, and the last M8 straps VSS at y 154.573 um and
VDD at y 149.173 um. The LEF gives each M9 strap as its full length and two 0.04 um shapes where it meets the edges,
which the grid generator adds where a strap meets the die boundary.

The top joins VDD and VSS by abutment on M9 at the north and south edges: its M9 straps, at the same pitch, width
and x positions, end on the block's edge and meet the block's straps there, and no shape of the top is drawn over
the block. M8 keeps its inset from the west and east edges, so that it stays clear of the M8 shapes of the FFT
source and the demodulator that abut there, and the top does not join M8. In run r20 the test top met all 74 strap
ends of the block in this way, with no strap piece, and both nets passed ``check_power_grid``. The platform's
KLayout DRC deck found no marker of an M8, V8 or M9 rule on the merged GDS of that top, read on M6 to M9 and their
vias in two strips 10 um tall across the south and north edges. Its runs on the whole die and on every layer did
not finish within an hour, so the lower layers of a merged top were not checked.

OpenROAD's grid generator keeps every strap one spacing from a same-layer pin of a fixed macro, on either net,
and then one spacing more (1.0 um each for a 1.6 um M9 strap), so a top grid at the block's pitch and positions
ends 2 um short of the edge. The test top therefore draws each M9 strap that faces a block strap of its net again,
from its far end to the block's edge. The block's only shapes on M8 and M9 are its straps, because its signals end
on M7, and the abstract still blocks M8 and M9 over the whole die so that the top routes no signal there.

3. Clocks and resets
====================

3.1 Clocks
----------

``clk`` runs at 1.2 GHz (833 ps) in release 2.1, at 1.0625 GHz (941 ps) up to release 2.0, and ``pclk`` at 200 MHz (5
ns). The two are asynchronous. The insertion delay from each clock pin to the registers and the spread of arrivals of
release 2.0 are given below. In the 2.1 layout sign-off reads a clock skew of 30.0 ps and a port skew of 15.0 ps (run
r24).

====== ====== ============== ================== =========== ====================
Clock  Corner Insertion (ps) Mean at registers  Spread (ps) Port registers,
                             (ps)                           largest offset (ps)
====== ====== ============== ================== =========== ====================
clk    SS     303 to 391     352                88          9.6
clk    FF     168 to 229     202                61          8.2
pclk   SS     175 to 205     189                30          3.0
pclk   FF     93 to 111      102                18          2.8
====== ====== ============== ================== =========== ====================

The insertion range covers every clock pin, the SRAMs' included, with the 5% derate of the constraints
(``make path-groups``, release 2.0, run r21). The SRAMs' clock pins are the earliest, because their clock gates
hang on the register tree three levels above the leaves to give their inputs hold margin. The mean and the
port-register offsets are those of the sign-off run r21, whose largest skew between a launching and a capturing
register of a timed path is 29.8 ps. Release 1.0 had 319 to 417 ps (mean 371 ps) for ``clk`` and 117 to 134 ps
(mean 125 ps) for ``pclk`` at SS (run r11). The ``pclk`` insertion of release 2.0 is about 64 ps later at SS,
where the APB bridge's held fields now sit behind clock gates. Its cause was not examined further, since ``pclk``
needs no balancing with ``clk`` and its port registers stay within 3 ps of their mean.

Both FFT stages are port registers, balanced to the mean arrival of ``clk``. The port budgets of the FFT bus
(380 ps outside, 425 ps inside) count from the FFT's clock edge at its own registers, so the top must give the
block's ``clk`` pin the edge one insertion delay earlier than it gives the FFT's and the demodulator's registers.
The Liberty models carry the insertion delay inside their arcs, so a top timed from the models sees any mismatch.
``pclk`` needs no balancing with ``clk``. It may stop while no APB transfer is under way, and the compute domain
and the result stream go on without it.

3.2 Resets
----------

``rst_n`` resets the compute domain and ``presetn`` the APB domain. Both are asynchronous inputs, each synchronized
in its own domain by two flip-flops and then applied as a synchronous reset, so the clock must run during reset,
and assertion and release both take effect two clock edges later. A reset pulse must last at least two cycles of
its own clock. The resets may come in any order, and either may be
asserted alone. With ``rst_n`` alone asserted, the result stream is idle, every queue and snapshot is cleared and
APB accesses are answered with PSLVERR and no effect until the APB half has seen the reset end. With ``presetn``
alone asserted, every APB access phase is answered at once with PREADY and PSLVERR, and the compute domain goes on.
The FFT pass-through keeps running in both cases, with its two-cycle latency. The Redhead-RLM interface
specification, section 8, gives the outcome of every APB transfer across a reset.

4. Scan
=======

The block has sixteen scan chains, listed below. Every flip-flop is an ASAP7 SDFH cell, which has only an
inverted output, so the data inverts at every stage of a chain.
Each chain passes its data from ``scan_in`` to ``scan_out`` without inversion, since the stitching puts an
inverter at the end of every chain that would otherwise invert. Chains 0 to 14 each end in a pair of spare
flip-flops (section 7).

The chains are stitched by location after global placement and reordered after the clock tree. A chain keeps its
flip-flops, its length and both its ends, and between the ends it takes the flip-flops of one clock leaf after
another, in the depth-first order of the tree. Most crossings from one leaf to the next then join two leaves that
hang on the same clock buffer, which leaves the shift path little skew and derate to repair for hold.

====== ====== ====== ===============
Chain  Clock  Length Polarity
====== ====== ====== ===============
0      clk    1003   non-inverting
1      clk    1004   non-inverting
2      clk    1003   non-inverting
3      clk    1003   non-inverting
4      clk    1003   non-inverting
5      clk    1004   non-inverting
6      clk    1003   non-inverting
7      clk    1003   non-inverting
8      clk    1003   non-inverting
9      clk    1004   non-inverting
10     clk    1003   non-inverting
11     clk    1003   non-inverting
12     clk    1003   non-inverting
13     clk    1004   non-inverting
14     clk    1003   non-inverting
15     pclk   89     non-inverting
====== ====== ====== ===============

Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``pclk``, so no chain mixes clocks and no lockup latch is
needed inside the block. Hold at a crossing between leaves is met by hold buffers, which the layout places only
where a crossing lacks the margin, and a latch at each crossing would take more area than those buffers. Shift runs at 100 MHz on both clocks, in phase, with ``scan_en`` at 1. ``scan_en`` reaches
every flip-flop and clock gate through a buffer tree, and the shift-mode constraints give it, like every scan pin,
4 ns of the 10 ns period outside the block. It must settle one shift period before the first shift edge and before
the capture edge. In the functional mode ``scan_en`` is held at 0. SRAM writes are blocked while ``scan_en`` is 1.
The chip's test controller drives ``scan_in[i]`` and reads ``scan_out[i]`` of each chain. It must give chain 15 a
lockup latch where its own chain clock differs from ``pclk``, and it must clock ``clk`` and ``pclk`` from its shift
clock during shift.

5. Power
========

VDD and VSS enter on the M8 and M9 mesh over the whole block, with straps of 1.6 um at a pitch of 10.8 um on both
layers. The top must place its M9 straps at the same pitch and positions and meet the block's at the north and
south edges (section 2). The block's grid is described in the Redhead-RLM specification, section 8.3. The figures
below are from sign-off run r11 (release 1.0), from the power and IR drop checks of sign-off on the layout of run
r20, which had the M9 straps of release 2.0 but still clocked every SRAM on every edge, and from the sign-off run of
release 2.0 (r21). The SRAM power is an estimate (specification, section 8.3). Release 2.0 clocks each SRAM only
in the cycles that access it, which takes the nine SRAM views from 26.9 mW to 4.6 mW on the workload.

======================================= ======================== ======================== ========================
Quantity                                Release 1.0 (r11)        2.0 source, 1.0 RTL      Release 2.0 (r21)
                                                                 clocking (r20)
======================================= ======================== ======================== ========================
Supply pins                             VDD and VSS, M8 and M9   as r11, M9 to the north  as r20
                                        straps                   and south edges
Workload power at 0.7 V, typical corner 64.3 mW (SRAMs 47.9 mW,  64.5 mW (SRAMs 47.9 mW,  40.3 mW (SRAMs 25.6 mW,
                                        logic 16.4 mW)           logic 16.5 mW)           logic 14.8 mW)
Static drop of the block, VDD           5.9 mV (0.84%), grid     5.87 mV (0.84%), bank[1] 3.26 mV (0.47%), bank[1]
                                        bank 2
Static drop of the block, VSS           5.3 mV (0.76%), grid     5.34 mV (0.76%), bank[5] 2.96 mV (0.42%), bank[5]
                                        bank 5
Limit per rail, all levels together     14 mV (2%)               14 mV (2%)               14 mV (2%)
Left for the levels above, VDD          8.1 mV (1.16%)           8.1 mV (1.16%)           10.7 mV (1.53%)
======================================= ======================== ======================== ========================

The static drop limit of 2% per rail is shared between the levels, because their drops add. The share that is left
for the chip grid and the bumps above the block is given in the last row. In run r20 the same checks on the
layout of the same source with the M9 straps still inset gave the same drop to 0.01 mV on both rails, since the
worst drop lies at the banks' supply pins and sign-off feeds the mesh over all of its M9 pins. The r20 locations
are sign-off's instance names (``u_grid.bank[1]`` and ``u_grid.bank[5]``).

6. Programming
==============

6.1 Registers
-------------

The registers lie in the ``clk`` domain and are reached over APB at word-aligned addresses. The map is summarized
below. The Redhead-RLM interface specification, section 5, gives every field.

============= ============================= ====================================================================
Address       Registers                     Use
============= ============================= ====================================================================
0x000 - 0x014 ID, STATUS, ERR, MISSED,       identification, queue levels, errors, missed captures, noise of
              NOISE0, NOISE1                 each snapshot
0x018 - 0x020 LNP, FLAGCFG, THRESH          evaluation settings: pilot loss terms, flag rule, Q_out and Q_in
0x040 - 0x04C CAP0 to CAP2, CAP_PUSH        capture descriptor and its push
0x060 - 0x070 EV0 to EV3, EV_PUSH           evaluation descriptor and its push
0x400 - 0x7FC TABLE                         the 256 words of the BLER table
============= ============================= ====================================================================

6.2 BLER table
--------------

The table word at address 0x400 + 4 {code, bin} holds, for aggregation-level code 0 to 3 (2, 4, 8 and 16 CCEs) and
effective-SINR bin 0 to 63 of 0.5 dB from -12 dB, the BLER in bits [15:0] as a probability in units of 2^-16, and
in bits [31:16] the signed change of BLER to the next bin. The block interpolates linearly within a bin. The table
is not reset and must be written before the first evaluation.

The table must be calibrated on the block's own SINR scale, not on an AWGN curve. The per-RE SINR is taken from the
noisy channel estimate without removing its noise, so at low SINR it reads about 4 dB above the true value with
four antennas. The effective SINR saturates at 10.9 dB, because the mean mutual information saturates near 1, so
bins above 45 are never read. The reference model builds such a table in ``logistic_table()`` of
model/gen_cases.py, with each aggregation level's 50% point at 7.0, 5.0, 3.0 and 1.5 dB, and packs each word with
``table_word()`` of model/rlm_model.py. A table for a real receiver is made the same way from BLER curves measured
against the block's effective SINR, for example by running the model on link-level captures.

6.3 Software sequence
---------------------

The L1 controller uses the block as follows.

1. After reset, wait until an access to ID is answered OKAY.
2. Load the BLER table (TABLE, 256 words) and set LNP, FLAGCFG and THRESH with no evaluation queued.
3. Queue a capture with CAP0 to CAP2 and CAP_PUSH so that it reaches the head of its queue before its occasion.
   Its push must act at least 3 ``clk`` edges before the edge that samples the occasion's start-of-symbol beat, and
   that beat must come at least 18 edges after the last span beat of the capture queued before it, or 3 edges after
   the start-of-symbol beat of one that missed (block specification, section 6).
4. Queue the evaluations of that snapshot with EV0 to EV3 and EV_PUSH, after the capture or at any time later.
5. Read each packet from the result stream. A packet marked invalid belongs to a capture that missed its
   occasion, so queue the capture again for a valid frame.

Registers ERR and MISSED tell of refused pushes and missed captures.

7. Spare cells and ECO
======================

The block carries 515 spare cells, 1.0% of the 51,244 logic cells of the synthesized netlist, so that a later
functional fix can be made in metal only. They stand in 91 groups, each with a tie cell of its own, and every spare
is an LVT cell. The two kinds of group are listed below.

====== ====== ============================================ ======================================================
Group  Count  Cells                                        Place
====== ====== ============================================ ======================================================
Tile   76     INVx2, BUFx2, NAND2x1, NOR2x1, and AOI21x1   every 20 um tile of the core with at least a tenth of
              or OAI21x1 in a checkerboard                 its area in rows, in the row nearest the tile's centre
Unit   15     two INVx2, BUFx2, NAND2x1, NOR2x1, AOI22x1,  at the registers of ``u_jobs`` (2), ``u_regs``,
              OAI22x1, two SDFHx1                          ``u_apb``, ``u_addr`` (1 each), ``u_cand``, ``u_accum``
                                                           (3 each) and ``u_est`` (4)
====== ====== ============================================ ======================================================

The registers of each unit are cut across the longer side of their bounding box into slices of equal count, and a
unit group is placed at the median register of each slice. Groups are created after the first global placement,
ahead of repair and legalization, by a rule without random choices, so the layout repeats exactly. The spares by
kind are given below.

================ =====
Kind             Cells
================ =====
Inverter         106
Buffer           91
NAND2            91
NOR2             91
AOI21 and AOI22  53
OAI21 and OAI22  53
Flip-flop        30
================ =====

Every name begins with ``spare_``. A tile group is named after the column and row of its tile, counted from the
south-west corner of the core (``spare_t03_05``), and a unit group after its unit (``spare_est_2``). Each cell adds
its kind to the group's name (``spare_t03_05_nand2``, ``spare_est_2_flop_1``), the tie cell is ``NAME_tie`` and the
tie net ``NAME_low``.

Every gate input and the D pin of every spare flip-flop are tied low by the group's TIELOx1, which is placed in line
with the group. Gate outputs are left unconnected. Gates, tie cells and tie nets are dont_touch, so that repair
leaves them alone, and the flip-flops are not (Redhead-RLM specification, section 8.4). The flip-flops take
``clk`` from the ungated tree and SE from ``scan_en``, and each pair closes one of chains 0 to 14. A pair takes the
nearest chain end among the chains with the fewest spares. Where the end of a chain inverted, the pair drives the
port's buffer through an inverter (``scan_out_inverter_N``), so each chain still passes its data unchanged. The
placement stage writes the chain list with the spares in it, the spare list ``4_place.spares.txt`` (name, cell and
dont_touch) and the group report ``reports/4_place.spares.rpt``. The spare pairs stay at the ends of their chains
when the chains are reordered after the clock tree, and that stage writes the list of the reordered chains,
``5_2_scan_chains.txt``, which every check of the routed netlist reads.

The floorplan check holds the placed layout to the rules below. The named units are those of the unit groups.

============ ========================================================================== ====================
Rule         Limit                                                                      Placed layout
============ ========================================================================== ====================
Count        0.8% to 1.2% of the synthesized logic cells (buffers, tie cells and macros 515 (1.00%)
             not counted), every kind of the table above present
Spread       at least one spare in every 20 um tile with at least 20% of its area in    72 of 72 tiles, 5 to
             rows                                                                       23 spares each
Units        mean spares a tile where the named units hold most registers, at least     8.1 against 5.3
             1.25 times the mean of the other tiles                                     (1.52)
Ties         every spare input tied low by a tie cell within 10 um, every gate output   515 of 515
             unconnected
dont_touch   gates and tie cells dont_touch, flip-flops free                            576 and 30
============ ========================================================================== ====================

A metal-only change is a script on the routed database of the release it changes, with the fill in place, and not
the ECO stage, whose timing repair removes the fill and legalizes. Release 1.1 was made so (section 8). A change
lives in a folder eco/NAME/ with its edit, change.tcl, and the patches of the RTL, model, bench and design.json that
it stands for, and the make targets of flow/eco_change.mk build and check it with ``CHANGE=NAME``.
flow/eco_edit.tcl loads the routed database and sources the change (``make eco-layout``). The change finds every net
from register names and the structure around them, never from a generated net name, and states what it reads. A
first run (``make eco-plan``) only lists the nets read,
the spares claimed with their distance to the pins they join, the edits and the number of nets to be rerouted.
For each gate the nearest unused spare of its kind is taken, a gate being unused while its output is open and its
dont_touch set, and a flip-flop while its D pin is on a spare tie net. A spare flip-flop that follows another
spare on its chain is passed over, since the register-by-register proof would then rest on a register that the
reference lacks. Its dont_touch and that of its tie net are cleared first, because the database refuses to
reconnect a dont_touch instance or net. Its inputs are then taken off the tie net and joined to the nets of the
change, and only those loads that read the changed signal are moved to its output. Registers are scan flip-flops
with QN alone, so the change must use the complement or an inverter that already reads the register, and the
register's own hold loop and the SI pin of the next flip-flop stay on the QN net. A spare flip-flop keeps its
clock, SE and chain connections, and with no reset pin it takes a synchronous clear from the compute reset.
Global routing is opened with ``global_route -start_incremental``, the wires of every net whose pins changed, the
tie nets among them, are destroyed (``odb::dbWire_destroy``), and ``global_route -end_incremental`` and
``detailed_route`` route them again. The script stops on any router violation. The tie nets get their dont_touch
back after the route. No cell is added, moved or resized and the fill stays, so the base layers are unchanged.

The patched copy of the RTL is synthesized as the RTL is, only as the reference, and proved against the patched
RTL. The ECO netlist is proved against that reference register by register, with the spare flip-flop named after
the register that it holds in a copy for the proof (scripts/eco_rename.py, from the change's own record), and the
routed netlist of the earlier release must be found to differ (``make eco-equiv``). The wiring comparison
(``make eco-wiring``, flow/eco_wiring.py) holds the ECO layout to the change's record net by net and the supplies
shape by shape, and refuses a moved segment of a net outside the record and a dropped M8 stripe
(``make eco-wiring-bad``). With no change named, it compares the layout with itself, and ``make signoff`` runs it
and its bad copies so. The floorplan check takes the spares that the change wired (``make eco-checks``) and refuses
a record that leaves one out. The sign-off configuration of a change holds a ``[frozen]`` table against the
earlier release's routed DEF, and its own targets limit the cells added, removed, moved and resized to none and the
rerouted nets to the plan's count.

Every spare flip-flop is in the ``clk`` domain, so a fix in the ``pclk`` half of the APB bridge finds spare gates
but no spare register.

8. Releases
===========

8.1 Release 1.1
---------------

Release 1.1 changes the function of two fields and is made in metal only on the routed layout of release 1.0,
with nine of the spare cells (section 7). The table below lists what changes for the chip. The Redhead-RLM
interface specification gives the revision and its rows.

==================== ================================================ ================================================
Item                 Release 1.0                                      Release 1.1
==================== ================================================ ================================================
Header, word 0       ``in_sync`` (bit 9) and ``out_of_sync`` (bit 10)  both 0 while ``flag_al_missing`` (bit 12) is
                     follow the levels that have candidates            set; the rest of the packet as in 1.0
ERR register         bits [4:0], W1C                                  bit 5 ``flag_missing`` added, W1C: set by every
                                                                      evaluation that ends with ``flag_al_missing``
                                                                      set, invalid ones included, in the cycle its
                                                                      flags are loaded; cleared by the compute reset;
                                                                      ERR reads [5:0]
ID register          0x524C4D01                                       0x524C4D01, as 1.0
Pins and outline     as 1.0                                           unchanged, same LEF pins and obstructions
Timing and power     as 1.0                                           unchanged within the sign-off figures
                                                                      (run r16)
Masks                                                                 V1 to V6 and M2 to M7 redrawn; base layers,
                                                                      M1, V7, M8, V8 and M9 unchanged
==================== ================================================ ================================================

The set of ``flag_missing`` comes at least one cycle before word 0 of the packet is pushed into the result FIFO,
so at least three cycles before that word can move on the result stream. An ERR read that starts after word 0 has
moved therefore returns bit 5 set. A clearing write in the cycle of a new event keeps the bit, as for bits 0 to 4.

8.2 Building each release
-------------------------

Each release is built from its own commit, in a clean clone with ``build/`` empty. The commands are these.

=========== ========== ============================== ===========================================================
Release     Commit     Command                        Result
=========== ========== ============================== ===========================================================
1.0         26288d6    ``make signoff``               routed layout in build/flow, its views, the sign-off run and
                                                      the own checks
1.1         862c644    ``make finish eco1-layout``    the 1.0 layout, then the ECO layout in build/eco1/flow;
                                                      ``make views-1.1`` then adds its views in
                                                      build/eco1/flow/views
1.1         862c644    ``make signoff``               both layouts and views, both sign-off runs
                                                      (signoff/redhead_rlm.toml and signoff/redhead_rlm_eco1.toml)
                                                      and the own checks of both releases
2.0         eca17ed    ``make signoff``               routed layout in build/flow, its views, the sign-off run,
                                                      the own checks and the test top
2.1         f9464d4    ``make signoff``               the same at 833 ps
2.2         a8fafa9    ``make signoff``               one synthesis, then the layouts of both levels in build/flow
                                                      and build/flow_ns, their views, both sign-off runs and the
                                                      own checks of each, side by side
2.3         c4dba5e    ``make signoff                 both syntheses and the netlist digest, then the layouts of
                       SIGNOFF_RELEASE=1``            the three levels in build/flow, build/flow_ns and
                                                      build/flow_wide, their views, the three sign-off runs with
                                                      the release bars and the own checks of each, side by side;
                                                      the wide level runs the ECO stage before finishing
2.4         a9613d6    ``make signoff                 the same on the source of 2.4, with no ECO stage
                       SIGNOFF_RELEASE=1``
=========== ========== ============================== ===========================================================

A release before 2.3 is rebuilt next to the lock as it stood at its release, since the lock of 2.3 holds the limits
of ``redhead_rlm_wide``, which no earlier commit carries.

At commit 862c644 the RTL of rtl/ is that of release 1.0, and the change of release 1.1 is eco/flag_missing/: its
edit and the patches that make applies to a copy of the sources for the reference netlist and the patched bench. On an empty build folder ``make eco1-layout`` alone makes the ECO layout and then fails on its last line,
which prints a timing report of 1.0 that ``make finish`` writes, so ``finish`` is named first.

8.3 Release 2.0
---------------

Release 2.0 has the function of release 1.1, laid out again for less power and area (run r21). The table below
lists what changes for the chip against release 1.1. The Redhead-RLM interface specification gives the revision and
its rows.

==================== ================================================ ================================================
Item                 Release 1.1                                      Release 2.0
==================== ================================================ ================================================
Function             as 1.1                                           as 1.1
ID register          0x524C4D01                                       0x524C4D02
Pins and outline     202.5 x 162.0 um, pins as 1.0                    unchanged
SRAM clocking        every SRAM clocked on every edge                 each SRAM clocked only in the cycles that
                                                                      access it, by a gate inside the block; the
                                                                      parent sees no change at ``clk``
Supply joints        M8 and M9 straps end 2.15 um inside the edge;    M9 straps run to the north and south edges and
                     strap pieces over the block at the top           join the top's by abutment (section 2); M8
                                                                      keeps its inset
Timing models        ``res_ready`` arc 6.3 ps pessimistic at SS        every compared arc within 0.6 ps of the block
Scan chains          16 chains, stitched by location                  16 chains, same ends; lengths in section 4;
                                                                      order by clock leaf
Workload power       64.3 mW                                          40.3 mW
Masks                                                                 every layer redrawn
==================== ================================================ ================================================

The views of release 2.0 are those committed in views/ and rebuilt by ``make views``. A parent that used the views
of 1.0 or 1.1 must take the new LEF, whose M9 supply pins reach the north and south edges, and the new models.

8.4 Release 2.1
---------------

Release 2.1 has the function of release 2.0 at ``clk`` 833 ps (1.2 GHz), for a faster part (run r24). A parent
takes it in 2.0's place with no change at the pins, the outline, the straps or the register map. The table below
lists what changes for the chip against release 2.0.

==================== ================================================ ================================================
Item                 Release 2.0                                      Release 2.1
==================== ================================================ ================================================
Function, ID         as 1.1, ID 0x524C4D02                            unchanged; one more cycle from an evaluation's
                                                                      start to its packet (283 for the configuration
                                                                      of the 650-cycle limit), inside the limit
``clk``              941 ps (1.0625 GHz)                              833 ps (1.2 GHz)
Pins and outline     202.5 x 162.0 um, pins as 1.0                    unchanged: the LEF's pins, supply shapes and
                                                                      obstructions equal 2.0's (``make
                                                                      check-lef-pins``)
Port budgets         533 ps inside for the FFT bus, 443 ps for the    425 ps and 335 ps inside, from the same
                     result stream                                    outside delays of 380 and 470 ps
Timing models        views of 2.0 at 941 ps                           new Liberty models at SS and FF and a new
                                                                      stand-alone SDC; the LEF is unchanged
Workload power       40.3 mW                                          47.0 mW, with the assumed SRAM power at 1.2 GHz
                                                                      (2.83 mW a bank, 1.13 mW for the table)
Masks                                                                 every layer redrawn
==================== ================================================ ================================================

The parent must take the new Liberty models and SDC and time the block at 833 ps. The insertion delay and the
spread of the arrivals given in section 3.1 are those of release 2.0, and the models of 2.1 carry the new ones.
The 2.1 layout was not timed at 941 ps.

8.5 Release 2.4
---------------

Release 2.4 makes a capture at the head of its queue ready for its occasion at once, with the edges of block
specification section 6 (revision 2.4), and lays out each of the three levels again from the new netlist (run r34).
A parent takes each level of 2.4 in the place of the same level of 2.3 with no change at the pins, the outline,
the straps or the register map. The table below lists what changes against release 2.3.

==================== ================================================ ================================================
Item                 Release 2.3                                      Release 2.4
==================== ================================================ ================================================
Captures             a capture whose occasion came within 64 cycles   a capture watches from the 18th edge after the
                     of its reaching the head ended as missed         last span beat of the capture before it, and
                                                                      from the 3rd edge after its push into an empty
                                                                      queue (section 6.3)
Function, ID         ID 0x524C4D02                                    unchanged otherwise, and every stated latency
Pins and outline     as 2.1 (``redhead_rlm``, ``redhead_rlm_wide``)   unchanged: the LEFs' pins, supply shapes and
                     and 2.2 (``redhead_rlm_ns``)                     obstructions equal 2.3's
Timing models        views of 2.1, 2.2 and 2.3                        new Liberty models at SS and FF and a new
                                                                      stand-alone SDC for each level
Workload power       46.96, 47.07 and 44.92 mW                        47.58, 47.70 and 44.86 mW
Masks                                                                 every layer redrawn
==================== ================================================ ================================================

The parent must take the new Liberty models and SDC of its level. Software that left 80 cycles or more between
two occasions works unchanged, and it may now leave less.


9. Level redhead_rlm_ns
=======================

``redhead_rlm_ns`` is the netlist of ``redhead_rlm`` laid out for a parent whose FFT lies south of the block, whose
PDSCH demodulator lies north of it and whose L1 controller lies to the east (Redhead-RLM block specification,
section 8.5). Its function, ID value (0x524C4D02), register map, constraints, budgets and every stated latency are
those of release 2.1. Sections 1 to 8 apply to it, with the outline, pins, supply joints, clock entry and views
below. The figures of this section are those of release 2.2 (run r29) unless a row names another, and section 8.5
gives what release 2.4 changes.

9.1 Views
---------

The views of this level are committed in views/ under the level's name and built by ``make LEVEL=redhead_rlm_ns
views`` into build/flow_ns/views, where they keep the names of section 1.1. The macro in every view is named
``redhead_rlm``, so a parent that uses one level at a time changes only the files it reads.

============ ================================== ===============================================
View         Committed file                     Built file
============ ================================== ===============================================
LEF          ``views/redhead_rlm_ns.lef``       ``build/flow_ns/views/redhead_rlm.lef``
Liberty, SS  ``views/redhead_rlm_ns_slow.lib``  ``build/flow_ns/views/redhead_rlm_slow.lib``
Liberty, FF  ``views/redhead_rlm_ns_fast.lib``  ``build/flow_ns/views/redhead_rlm_fast.lib``
============ ================================== ===============================================

The GDS, netlist, SPEF and SDC of section 1.1 are built beside them and are not committed.

9.2 Placement at the top
------------------------

The block is a rectangle of 162.0 x 202.5 um, placed in R0. Its pins are listed below by edge. Heights are measured
from the lower edge of the block and x positions from its west edge.

============ =============================================== ======== =========================================
Edge         Pins                                            Layers   Position
============ =============================================== ======== =========================================
South        ``fft_in_*`` (528)                              M5, M7   x 4.24 to 106.96 um
North        ``fft_out_*`` (528)                             M5, M7   x 4.24 to 106.96 um, bit i at the x and
                                                                      layer of ``fft_in_*`` bit i
East         ``pclk``, ``presetn``, ``apb_*``                M4, M6   y 10.6 to 90.6 um
East         ``clk``, ``rst_n``                              M6, M4   y 100.75 and 101.77 um
East         ``res_*``                                       M4, M6   y 111.7 to 153.6 um
West         ``scan_*`` (33)                                 M4, M6   y 5.1 to 38.0 um and 129.7 to 196.3 um
Over the die ``VDD``, ``VSS``                                M8, M9   the supply mesh (section 9.3)
============ =============================================== ======== =========================================

Each bus runs from bit 0 at the west end: ``data[511:0]``, then ``valid``, ``sos``, ``symbol[3:0]``, ``slot[6:0]``
and ``carrier[2:0]``, 528 pins at a pitch of 0.195 um, alternating between M5 and M7. The FFT abuts the south edge
and the PDSCH demodulator the north edge, each pin facing the neighbour's pin of the same name, so the top routes
no FFT wire of its own. The east edge needs a routing channel for the APB, clock, reset and result wires, and the
west edge one for the scan wires. Over the bank block (y 41.0 to 125.5 um) the west edge has no pin. The pins lie on
the kit's M4 to M7 tracks when the block's lower-left corner is placed on a multiple of 0.192 um in both directions.

9.3 Supply joints and the drop share
------------------------------------

The M8 straps, which carry the supply pins with the M9 straps, run out to the west and east edges. The top joins VDD
and VSS there by abutment: its M8 straps, at the same pitch, width and y positions, end on the block's edge. M9
keeps its inset of 2.151 um from the north and south edges, so that it stays clear of the FFT source and the
demodulator, which abut there, and the top does not join M9.

====== ====== ======= ====== =========== =========== ============== ===========================
Edge   Layer  Pitch   Width  Offset, VSS Offset, VDD Straps         End of the straps
====== ====== ======= ====== =========== =========== ============== ===========================
West   M8     5.4 um  1.7 um y 2.71 um   y 5.41 um   37 VSS, 36 VDD on the edge, x 0
East   M8     5.4 um  1.7 um y 2.71 um   y 5.41 um   37 VSS, 36 VDD on the edge, x 162.0 um
North  M9     10.8 um 1.6 um x 3.36 um   x 5.96 um   15 VSS, 15 VDD 2.151 um inside, y 200.349 um
South  M9     10.8 um 1.6 um x 3.36 um   x 5.96 um   15 VSS, 15 VDD 2.151 um inside, y 2.151 um
====== ====== ======= ====== =========== =========== ============== ===========================

The last M8 straps are VSS at y 197.11 um and VDD at y 194.41 um. With the supply entering only at these strap ends,
at the planned 51 mW, the block's static drop is 8.9 mV on VDD and 9.0 mV on VSS, 1.42% of the 0.63 V supply
(``make ir-edges``, run r28). The block's own check holds it to 1.5%, so the parent's grid may drop at most 0.5% of
the supply (3.2 mV) from its bumps to the strap ends on each rail. Sign-off's figure, with the supply spread over
the M9 pins, is lower and is given in the README.

9.4 Clocks and scan
-------------------

``clk`` enters at the middle of the east edge, and the tree's root lies beside it. The port budgets count from the
mean clock arrival at the registers, as in release 2.1, so the parent gives the block's ``clk`` pin the edge one
insertion delay earlier than it gives the FFT's and the demodulator's registers. The insertion delay of ``clk`` at SS
is 177 to 435 ps from the pin to every clock pin of the block, the SRAM pins first (run r28), against 174 to 415
ps in release 2.1. The Liberty models of this level carry its own insertion delay inside their arcs.

The scan chains have the clocks of section 4 and the lengths of release 2.1: chains 0 to 14 hold 1,055 or 1,056
``clk`` flip-flops and chain 15 the 89 ``pclk`` flip-flops, all non-inverting. Their ports lie on the west edge: chain 15,
chains 0 to 6 and ``scan_en`` beside the south band, chains 7 to 14 beside the north band.

9.5 What changes for the parent
-------------------------------

The table below lists what changes against release 2.1 for a parent that takes this level.

==================== ================================================ ================================================
Item                 Release 2.1 (``redhead_rlm``)                    ``redhead_rlm_ns``
==================== ================================================ ================================================
Function, ID, map    as 2.0, ID 0x524C4D02                            unchanged
Outline              202.5 x 162.0 um, long side west to east         162.0 x 202.5 um, long side south to north
FFT bus              west in, east out, M4 and M6                     south in, north out, M5 and M7
APB, clocks, results north edge                                       east edge
Scan                 south edge                                       west edge
Supply joints        M9 to the north and south edges                  M8 to the west and east edges, M9 inset
Parent's drop share  1.16% left above the block (release 1.0)         0.5% from the bumps to the M8 strap ends
Timing models        views/redhead_rlm_*.lib                          views/redhead_rlm_ns_*.lib
==================== ================================================ ================================================


10. Level redhead_rlm_wide
==========================

``redhead_rlm_wide`` is ``redhead_rlm`` with its grid built on four ``fakeram_256x128`` macros in place of eight
``fakeram_256x64`` (Redhead-RLM block specification, sections 4.4 and 8.6), for a part whose memory list offers the
wide macro. Its function, ID value, register map, constraints, budgets, every stated latency, outline, pin places
and supply straps are those of release 2.1, so a parent takes it in 2.1's place without change. Sections 1 to 8
apply to it, with the views and SRAMs below. The figures of this section are those of release 2.3 (run r32) unless
a row names another, and section 8.5 gives what release 2.4 changes.

10.1 Drop-in for release 2.1
----------------------------

The abstract's pins and supply shapes equal those of release 2.0, which 2.1 kept (``make check-lef-pins``), and its
straps meet a top's as in section 2. The ID register reads 0x524C4D02 in every 2.x release and every level, since it
names the revision of the register interface (Redhead-RLM interface specification, section 5). Software therefore
cannot tell this level from ``redhead_rlm``, and needs no change. A parent knows the grid variant from the views
that it integrates: the file names below, and in the Liberty models and the routed netlist the macro
``fakeram_256x128`` of each bank instance.

10.2 Views
----------

The views of this level are committed in views/ under the level's name and built by ``make
LEVEL=redhead_rlm_wide views`` into build/flow_wide/views, where they keep the names of section 1.1. The macro in
every view is named ``redhead_rlm``.

============ ==================================== ===============================================
View         Committed file                       Built file
============ ==================================== ===============================================
LEF          ``views/redhead_rlm_wide.lef``       ``build/flow_wide/views/redhead_rlm.lef``
Liberty, SS  ``views/redhead_rlm_wide_slow.lib``  ``build/flow_wide/views/redhead_rlm_slow.lib``
Liberty, FF  ``views/redhead_rlm_wide_fast.lib``  ``build/flow_wide/views/redhead_rlm_fast.lib``
============ ==================================== ===============================================

The GDS, netlist, SPEF and SDC of section 1.1 are built beside them and are not committed. What differs from the
views of release 2.1 is listed below.

==================== ================================================ ================================================
Item                 Release 2.1 (``redhead_rlm``)                    ``redhead_rlm_wide``
==================== ================================================ ================================================
LEF                  pins, supply shapes and obstructions of 2.0      pins and supply shapes equal; the obstructions
                                                                      follow the new bank block
Liberty models       arcs of the 2.1 layout                           arcs of its own layout, at the same budgets
Insertion delay      174 to 415 ps at SS                              204 to 444 ps at SS, carried in the models'
                                                                      arcs
Port and clock skew  15.0 ps and 30.0 ps                              29.4 ps and 40.6 ps
Workload power       46.96 mW, SRAM views 5.0 mW                      44.92 mW, SRAM views 2.6 mW
Static drop          0.52% at 47.0 mW                                 0.43% at 44.9 mW
Routed netlist       nine SRAM instances                              five SRAM instances
==================== ================================================ ================================================

10.3 SRAM list
--------------

The table below lists the SRAMs of this level for memory test and repair.

================================ ================= ========== =============================================
Instance                         Macro             Size       Contents
================================ ================= ========== =============================================
``u_grid.bank[0].u_sram.u_ram``  fakeram_256x128   256 x 128  subcarriers 0 and 1 of each group of eight
``u_grid.bank[1].u_sram.u_ram``  fakeram_256x128   256 x 128  subcarriers 2 and 3
``u_grid.bank[2].u_sram.u_ram``  fakeram_256x128   256 x 128  subcarriers 4 and 5
``u_grid.bank[3].u_sram.u_ram``  fakeram_256x128   256 x 128  subcarriers 6 and 7
``u_table.u_sram.u_ram``         fakeram7_256x32   256 x 32   BLER table
================================ ================= ========== =============================================

Each SRAM is clocked through its own clock gate, five in all against nine in release 2.1, and its writes are
blocked while ``scan_en`` is high, as in section 4.
