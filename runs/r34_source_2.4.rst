================================================================
Run r34: source 2.4, a capture ready at the head of its queue
================================================================

Run r34 built release 2.4 from the RTL of commit 35f7476 at commits 35f7476 to the release commit, with four
threads for each job: both syntheses, the layouts of the three levels, their views, and each level's whole sign-off
run with ``--record`` and its own checks.

1. Cause and fix
================

A capture at the head of its queue ended as missed when its occasion came within 64 cycles of its reaching the
head. The Gold generator advanced x2 by Nc = 1600 steps from c_init in 64 cycles of 25 steps each, starting when
the capture reached the head, and the occasion match ended the capture as missed until that advance was done.
Behind another capture, every start-of-symbol beat from 18 to 81 edges after the last span beat of the capture
before it was lost in this way, and for a capture pushed into an empty queue every beat from 3 to about 66 edges
after its push acted. Block specification section 6 has no such condition.

The advance of x2 is linear over GF(2). Commit 35f7476 forms it in one XOR network of c_init, column i being the
advance of unit vector i, and loads the start state at the edge that arms the capture, with the span registers.
The counter, the 25-step logic and the ready flag are gone, and only leave to write decides a miss. A capture now
watches from the 18th edge after the last span beat of the capture before it, from the 3rd edge after the
start-of-symbol beat of a missed one, and from the 3rd edge after its push in an empty queue, which block
specification section 6 (revision 2.4) and integration notes section 6.3 now state.

=============================== ================= =================
Synthesis of design.json        release 2.3       2.4
=============================== ================= =================
Cells                           52,350            52,791
Registers                       15,887            15,880
Standard-cell area              8,511.2 um2       8,537.5 um2
SLVT cells                      2,693             3,114
=============================== ================= =================

The XOR network takes about 440 cells, and the seven registers of the counter and flag are gone. design_wide.json
gave 52,579 cells against 52,518.

2. Layouts
==========

Each level was laid out again from its new netlist with the settings of release 2.3 (``make LEVEL=... finish``).
Every layout took three to six minutes. The flow's own timing at the routed layout is given below.

=============================== ============== ============== ==============
Figure (flow's extraction)      redhead_rlm    _ns            _wide
=============================== ============== ============== ==============
Placed setup WNS, SS            -15.8 ps       +5.6 ps        -28.5 ps
Placed setup TNS, SS            -22.4 ps       0              -293.1 ps
Routed setup WNS, SS            +15.0 ps       +25.0 ps       +15.4 ps
Routed hold WNS, FF             +7.2 ps        +9.5 ps        +9.2 ps
Densest 10 um bin at placement  57.1%          57.8%          56.9%
Bins over 60%                   0 of 276       0 of 260       0 of 276
=============================== ============== ============== ==============

Every placed WNS lies within the 42 ps that the plan allows. The wide level's ECO stage (``FLOW_ECO = hold``, 2 ps
margin) found no hold violation on the new routed layout, whose worst hold at FF was +9.2 ps, and only padded 44
endpoints that the router's repair judges narrow, with 41 buffers. The layout therefore no longer needs it, and
``redhead_rlm_wide`` now finishes from 6_3_vt, as the other levels do. The ECO stage stays in the flow for a level
that sets ``FLOW_ECO``, and at commit c4dba5e (release 2.3) it runs on the wide level as before.

3. Sign-off
===========

Each level's whole sign-off run with ``--record`` passed and wrote its rows of runs/signoff.csv. The views had been
renewed by ``make LEVEL=... views-update`` first, so the rebuilt check read them.

.. code-block:: text

   SIGNOFF PASS redhead_rlm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS redhead_rlm_ns: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS redhead_rlm_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

The main figures are given below, beside those of release 2.3 (run r33).

=============================== ========================= ========================= =========================
Figure                          redhead_rlm (2.3, 2.4)    _ns (2.3, 2.4)            _wide (2.3, 2.4)
=============================== ========================= ========================= =========================
Setup slack, func, SS           +18.9, +20.4 ps           +19.5, +27.8 ps           +14.2, +18.1 ps
Hold slack, FF                  +5.9, +6.4 ps             +5.8, +9.3 ps             +8.8, +9.1 ps
Setup slack, shift, SS          +608.1, +617.3 ps         +612.0, +619.3 ps         +620.7, +607.3 ps
Clock skew, port skew           30.0, 15.0; 38.9, 26.3 ps 28.0, 15.2; 27.4, 16.2 ps 40.6, 29.4; 34.4, 20.5 ps
Workload power                  46.96, 47.58 mW           47.07, 47.70 mW           44.92, 44.86 mW
Leakage (sign-off report)       1.2405, 1.2384 mW         1.2461, 1.2373 mW         0.7244, 0.7224 mW
Cell area                       10,605.8, 10,709.5 um2    10,637.6, 10,686.2 um2    10,690.0, 10,685.8 um2
Static drop                     0.52%, 0.52%              0.27%, 0.27%              0.43%, 0.43%
Synthesized cells               52,350, 52,791            52,350, 52,791            52,518, 52,579
Placed cells after routing      63,294, 64,290            63,325, 64,030            64,537, 64,094
CORESET evaluation              283, 283 cycles           283, 283 cycles           283, 283 cycles
=============================== ========================= ========================= =========================

The clock skew of ``redhead_rlm`` rose from 30.0 to 38.9 ps and its port skew from 15.0 to 26.3 ps, both within the
limits, while the wide level's fell. The cell area of ``redhead_rlm`` is 10,709.5 um2 against the goal of
10,817 um2.

4. Own checks
=============

``make LEVEL=... signoff-level`` ran every own check of each level on the same layouts, with their bad inputs. All
passed and refused their bad inputs except the mutant-proof check of ``redhead_rlm`` and ``redhead_rlm_wide``. The
mutation check of sign-off draws its mutants from the RTL, and the new estimator gave a draw with a fifth survivor
on both design files, mutant 109: the grid write snapshot register loads in every cycle but a capture start. It
had survived an earlier draw and has a proof, grid_write_snapshot, since the snapshot of the head capture holds
until its last grid write. tests/mutants/survivors.csv now pairs it with that proof for both design files, the
wide level's proof list names it, and ``make check-mutant-proofs`` then passed on both levels and refused its bad
inputs. ``make mutant-proofs`` ran the five proofs of each design file on the new RTL and proved all of them, the
grid snapshot proof in 198 s, and ``make mutant-proofs-bad`` refused every deliberate difference.

.. code-block:: text

   pass  mutant 109 (control) survives the bench and is proved by grid_write_snapshot
   pass  mutant_proofs: 51 mutants of design.json, 45 caught, 1 equivalent, 5 survived, every survivor proved
   PASS  hold_buffers  hold buffers in the routed layout: 3,902, at most 5,000
   PASS  hold_buffers_scan  hold buffers on scan inputs: 407, at most 500
   PASS  SLVT 3.3% of cells (at most 35%), flip-flops and clock trees LVT
   REPORT  leakage_mw  leakage at the power corner, mW: 1.2283, release 2.0 1.2204 (+0.0079); not a goal

=============================== ============== ============== ==============
Own figure                      redhead_rlm    _ns            _wide
=============================== ============== ============== ==============
Hold buffers                    3,902          3,730          4,033
Hold buffers on scan inputs     407            351            331
SLVT share                      3.3%           3.3%           3.3%
Leakage, own report             1.2283 mW      1.2275 mW      0.7118 mW
Floorplan rules                 24 of 24       24 of 24       24 of 24
=============================== ============== ============== ==============

5. Bench
========

The bench gained test ``capture_spacing`` (commit ef77f44), written from block specification section 6. From a
compute reset for each trial, it queues two captures early and presents the second one's start-of-symbol beat at
every spacing from 1 to 100 edges after the edge that samples the first one's last span beat, 0 to 10 and 60 edges
after a push into an empty queue acts, and 1 to 6 edges after the start-of-symbol beat of a missed capture. A beat
before the stated edge must be neither taken nor missed, and the capture must take its occasion when it comes
again. A capture taken must leave MISSED and ERR at 0, set its snapshot valid and give an evaluation equal to a
reference capture of the same data. Both design files run it. On the RTL before commit 35f7476 it failed with 77
errors, every spacing from 18 edges on missed, and on the new RTL it passed in both simulators and on both design
files, with every other run of the bench.

.. code-block:: text

   ERROR capture_spacing t=34548.800 ns: after a taken capture, spacing 18: missed, expected taken
   BENCH FAIL capture_spacing: 77 errors                                       (RTL of release 2.3)

   NOTE  capture_spacing: after a taken capture, edges from its last span beat: not seen 1-17; taken 18-100 (seen from 18)
   NOTE  capture_spacing: pushed into an empty queue, edges from the push: not seen 0-2; taken 3-10,60 (seen from 3)
   NOTE  capture_spacing: after a missed capture, edges from its start-of-symbol beat: not seen 1-2; taken 3-6 (seen from 3)
   BENCH PASS                                                                  (RTL of 2.4, 1.8 s in Verilator)

The estimator's unit bench (tb/unit/estimator, outside ``make``) modelled the 64-cycle wait. Its vectors now
expect every allowed capture to be taken, with early occasions 0 to 70 edges after the capture reaches the head.
It passed on the new RTL (21,193 comparisons) and failed on the old one.

The sign-off runs of section 3 ran the bench of release 2.3's runs list, since the new test joined the design files
after them. ``signoff run --only bench --record`` on each level then ran the bench with it as a thirteenth run and
renewed the bench figures of runs/signoff.csv, which did not change. CI then failed the design check of the quick
sign-off on both design files (``bench/runs: 13 runs (at most 12)``), a limit of the specification that the bench
run alone does not read. The test now runs in the run of snapshot_order and snapshot_status (2.8 s in Verilator),
and the design check passed with 12 runs. A first release build, started before CI had ended, was stopped for it.

6. Not checked
==============

The record check was not applicable in these runs, since they wrote the record. The clean rebuild of the three
levels is run r35.
