=================================================================
Run r16: release 1.1, metal-only ECO on the layout of release 1.0
=================================================================

Release 1.1 changes two fields of the interface (interface specification, revision 1.1). While
``flag_al_missing`` (header bit 12) is set, ``in_sync`` (bit 9) and ``out_of_sync`` (bit 10) are 0, and ERR gains bit
5, ``flag_missing``, which every evaluation that ends with ``flag_al_missing`` set raises. The RTL of release 1.0
stays as it is. The change is eco/flag_missing/rtl.patch, applied with the model and bench patches to a copy in
build/eco1/src, and made in metal on the routed database of release 1.0 by flow/eco_edit.tcl with
eco/flag_missing/change.tcl (``make eco1-layout``), with spare cells only. The ECO plan, the edit and the checks
below ran from the working tree of commits 553378a to 82537d3, whose layout of release 1.0 is byte-identical to that of run
r15.

1. Plan
=======

The change was first run as a plan (``make eco1-plan``), which lists what it reads and claims and changes
nothing. Every net was found from register names: the D logic of ``u_cand.missing_q``, ``u_cand.in_sync_q`` and
``u_cand.out_of_sync_q`` for the flag load and the new value of ``missing_q``, the net shared by the D logic of
``u_regs.err_flags[0]`` to ``[4]`` for the clearing write to ERR, the input of that net's AND gate whose cone holds
no write register for the ERR select, the input of the D logic of ``u_apb.rdata_c[5]`` that THRESH bit 5 reaches
for bit 5 of the read word, an inverter on the QN of ``u_apb.wdata_c[5]`` near the spare flip-flop, and the net of
the buffer tree of ``u_rst_sync.sync`` with the polarity of the compute reset nearest to it. The nets read were
these.

=================================== ============ ============================================================
Signal                              Net          Driver
=================================== ============ ============================================================
flag load of the three flags        _051319_     OA21x2
new value of ``missing_q``, terms   _054049_,    AO331x1, AO21x1 (the two terms of its D multiplexer)
                                    _054146_
clearing write to ERR               _017024_     AND2x2 (write and ERR select, five loads)
ERR select                          _016494_     AND2x2 (``addr_c`` = 2), and its inverter's output _016495_
read word bit 5 and complement      _016620_,    INVx1, AND4x1
                                    _016619_
``wdata_c[5]``                      net6732      INVx4 on the register's QN
compute reset                       net3686      BUFx6f of the reset tree
``in_sync_q``, ``out_of_sync_q``,   QN nets and  the registers, INVx1 on ``missing_q``'s QN
``missing_q``                       _050681_
=================================== ============ ============================================================

The spares claimed are listed below with their distance to the mean place of the pins they join. The flip-flop
is the first of its unit group's pair, at position 1,001 of chain 1, because the second takes its scan input from
the first.

==== ===================== =========== ================== ========= ==========================================
No.  Spare                 Kind        Place (um)         Distance  Function
==== ===================== =========== ================== ========= ==========================================
1    spare_t07_04_nor2     NOR2x1      (156.8, 92.1)      11.9 um   header ``in_sync & ~missing``
2    spare_cand_0_nor2     NOR2x1      (167.1, 85.3)      20.2 um   header ``out_of_sync & ~missing``
3    spare_t07_04_oai21    OAI21x1     (156.7, 91.8)      4.0 um    set event, inverted: load and new value
4    spare_regs_0_flop_0   SDFHx1      (42.4, 131.8)      6.5 um    ``u_regs.err_flags[5]``
5    spare_t04_05_inv      INVx2       (92.9, 112.1)      7.3 um    set event, midway repeater
6    spare_t02_06_aoi21    AOI21x1     (53.0, 132.3)      10.6 um   hold: flag and not (write and wdata[5])
7    spare_regs_0_nor2     NOR2x1      (40.9, 131.5)      2.3 um    set or hold, inverted
8    spare_t01_06_nor2     NOR2x1      (33.5, 131.8)      9.4 um    synchronous clear from the compute reset
9    spare_t02_07_oai21    OAI21x1     (53.4, 150.7)      16.1 um   read word bit 5 or (select and flag)
==== ===================== =========== ================== ========= ==========================================

The flip-flop's next state is ``~rst & (set | (flag & ~(write & wdata[5])))``, so a clearing write in the cycle
of a new event keeps the bit and the compute reset clears it at the next edge, as for bits 0 to 4. The plan
counted 30 nets to change: 8 new, 15 whose pins change, and the 7 tie nets that the spares' inputs leave. Its
bound on rerouted nets is 35, those 30 and up to 5 neighbours that the detailed router may move with their pins
kept. The configuration's targets are taken from it: no cell added, removed, moved or resized, and at most 35
nets rerouted.

A first version took the set event from the D pin of ``missing_q``, after its multiplexer, and missed setup at SS
by 41.5 ps on that path, so the event now reads the multiplexer's two new-value terms (slack as release 1.0's). A
second version claimed the second flip-flop of the pair, and the register-by-register proof of the ECO netlist
then ended undecided, because that flip-flop's scan input comes from the first spare, which has no partner in the
reference.

2. Edit and routing
===================

The edit ran on the routed database with the fill in place. The log lines were these.

.. code-block:: text

   ECO plan: 30 nets to be changed and rerouted, bound 35 with up to 5 neighbours that the detailed router may reroute
   ECO: 30 nets changed, wires of 22 removed
   ECO: router violations 0

The detailed router ended with no violation. It rerouted the 30 nets and moved one neighbour, ``net8109`` (a
scan-enable buffer net), on M3 to M4 beside the new header net. The wiring comparison with release 1.0
(``make eco1-wiring``) is below. Layers M1, V7, M8, V8 and M9 and every supply shape are unchanged.

====== ============ ============== ============== ========== =========== ==========
Layer  Nets changed Wire before    Wire after     Change     Vias before Vias after
====== ============ ============== ============== ========== =========== ==========
V1     30                                                    217,785     217,790
M2     30           73,172.4 um    73,178.9 um    +6.5 um
V2     30                                                    273,384     273,429
M3     31           118,684.7 um   118,733.0 um   +48.3 um
V3     22                                                    87,412      87,451
M4     22           114,130.6 um   114,182.8 um   +52.3 um
V4     16                                                    35,179      35,217
M5     16           73,621.4 um    73,671.0 um    +49.6 um
V5     10                                                    17,074      17,091
M6     10           116,206.4 um   116,336.5 um   +130.0 um
V6     9                                                     7,544       7,580
M7     9            25,804.4 um    25,889.4 um    +84.9 um
====== ============ ============== ============== ========== =========== ==========

The wiring check fails when a net outside the record changes beyond the allowance or with its pins, when a
recorded net does not change, or when a supply shape differs. It refused a copy with one M2 segment of an
unlisted net moved and one with an M8 supply stripe removed (``make eco1-wiring-bad``).

3. Results
==========

The table compares the ECO layout with the routed layout of release 1.0. Timing, power and drop are sign-off's,
from the run of release 1.0 (r15) and the ECO run below.

=============================== ======================= ======================= ===============================
Figure                          Release 1.0             Release 1.1 (ECO)       Note
=============================== ======================= ======================= ===============================
Cells (fill included)           550,643                 550,643                 none added, removed, moved or
                                                                                resized (sign-off frozen)
Placed cells                    69,078                  69,078
Nets rerouted                                           31                      30 of the plan and 1 neighbour
Signal wire                     521,619.9 um            521,991.5 um            +371.6 um
Vias                            638,378                 638,558                 +180
Changed layers                                          V1 to V6, M2 to M7      M1, V7 to M9 unchanged
func, SS: setup / hold          +20.0 / +22.4 ps        +20.0 / +22.4 ps
func, FF: setup / hold          +258.6 / +6.4 ps        +258.9 / +6.4 ps
shift, SS: setup / hold         +725.2 / +22.4 ps       +725.2 / +22.4 ps
shift, FF: setup / hold         +834.2 / +6.4 ps        +834.2 / +6.4 ps
Power (workload)                64.286 mW               64.286 mW               +0.4 uW
IR drop                         0.84%                   0.84%
Clock skew, port skew           31.6 ps, 18.4 ps        31.6 ps, 18.4 ps
=============================== ======================= ======================= ===============================

The flow's own timing of the paths through the spares left at least 65.1 ps of setup slack at SS. The set event's
path, which reads the flag load through the OAI21 and crosses 150 um to the flip-flop, is the longest of them.

The proofs of ``make eco1-equiv`` ran as follows. The reference netlist is the patched RTL synthesized as the RTL
is (51,541 cells against 51,319 for release 1.0).

========================================= ==================== ==================================================
Job                                       Result               Bad input
========================================= ==================== ==================================================
Reference netlist against the patched     equivalent
RTL (registers free)
ECO netlist against the reference,        equivalent           routed netlist of release 1.0: not equivalent
register by register                                           (exit 1)
========================================= ==================== ==================================================

For both netlist jobs the spare flip-flop is renamed to ``u_regs.err_flags[5]`` in a copy made for the job, from
the change's own record (scripts/eco_rename.py). Without that, the job ends undecided on a register with no
partner.

The project's own checks on the ECO layout passed. The floorplan rules of release 1.0 held (22 of 22), with the
nine wired spares exempt from the tie rule, and the check refused the record with one of them left out. All 16
scan chains of the ECO netlist shift a pattern through, and a netlist with one chain's input tied was refused.

4. Sign-off
===========

The configuration signoff/redhead_rlm_eco1.toml reads the patched sources, the reference netlist and the ECO
layout, includes the limits of release 1.1 (the same as 1.0's) and holds the ``[frozen]`` table against the routed
DEF of release 1.0 with ports, pins, pin order, outline, placement, base layers and the clock tree kept and M8,
V7, M9 and V8 held, with no ``except`` entry. ``signoff run signoff/redhead_rlm_eco1.toml --record`` on the ECO
layout gave SIGNOFF PASS with 30 checks passed in 37 min and wrote the 16 record figures of the configuration into
runs/signoff.csv. Its lines for the change were these.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 214 s
   PASS  slack        36 of 36 items passed, 371 s
   PASS  equiv        6 of 6 items passed, 386 s
   PASS  rtl          7 of 7 items passed, 816 s
   PASS  coverage     13 of 13 items passed, 970 s
   PASS  bench        16 of 16 items passed, 1007 s
   PASS  gatesim      24 of 24 items passed, 1905 s
   PASS  drc          3 of 3 items passed, 1993 s
   PASS  mutants      2 of 2 items passed, 2196 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS redhead_rlm_eco1: 30 passed; not applicable: antenna, levels, faults, record

The goals held 0 cells added, removed, moved and resized, and 31 nets rerouted against the bound of 35. Slack
passed in both modes at SS, TT and FF on the ECO layout's own extraction, with the figures of section 3. The bench
and the gate simulation ran the patched bench, whose ``errors`` run also runs the new ``flag_missing`` test, on the
patched RTL, on the reference netlist and on the ECO netlist, from three random starts and from all ones. Coverage
of the patched RTL was 100% of lines and branches after the exclusions of release 1.0. The mutation check caught 29
of 30 mutants over all modules and 15 of 20 in control logic (bars 26 and 14); the one new survivor is discussed in
section 5.

The new test fails on release 1.0 (``make eco1-bench-on-1.0``: the patched bench on the locked RTL). The
``flag_missing`` run gave 31 errors there, among them these.

.. code-block:: text

   out-of-sync level missing: word 0 is 0000103400901271, expected 0000103400901071
   out-of-sync level missing: ERR reads 00000000 after word 0 moved, expected 00000020
   collision sweep offset -15: a clearing write lost the event set in its own cycle
   before the compute reset: ERR reads 00000000, expected 00000020

The ``errors`` run gave 3 errors and the ``coreset_configs`` run 11 on 1.0, at the headers and ERR reads that
revision 1.1 changes, and the other nine runs passed. On the patched RTL every run passed in both simulators, in
4.8 s of Verilator time for the twelve runs. Eleven deliberately wrong copies of the patched RTL (among them a
clearing write that wins over a new event, no reset of bit 5, a set 32 cycles late, and the 1.0 header) each failed
the new test in the four-state simulator. The cases of revision 1.1 are regenerated by the patched model and equal
the committed copies in eco/flag_missing/cases (``make eco1-cases``), and the patched model passes its 953 tests.

The run of release 1.0's own configuration on its layout, and the release runs of both, are those of run r17.

5. Not checked
==============

* The one new mutant survivor, ``flags_load`` stuck at 1 in the logic of ``missing_q``, rests on simulation
  evidence and has no formal proof (README, section 5.2). The formal proofs of the four survivors of release 1.0
  were not rerun on the patched RTL.
* The set event's place in time was tested by an ERR read begun right after word 0 moved; a set a few cycles
  later would pass the same test.
* The project's own latency, depth, threshold-flavour, four-state reset, clock, scan-write and scan-capture checks
  ran on release 1.0 only. On the ECO layout only the floorplan rules and the scan shift ran.
* The DRC deck read 72 of the 357 windows, and whether one of them holds the new wires was not established.
* SRAM paths and power rest on the typical-only SRAM views, as in release 1.0.
