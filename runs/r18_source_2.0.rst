==========================================================
Run r18: source of release 2.0 and the findings of 1.1
==========================================================

Run r18 made the source of release 2.0 and closed the findings of the review of release 1.1 that need the bench
or a run on release 1.1. Nothing was laid out from the new source. The runs used four threads each, two or three
side by side.

1. Source
=========

Release 1.0's RTL took the change of release 1.1 in place (commit 7d139c2), written as ordinary RTL with the
flags load and the missing level as named signals. The model, the bench and design.json took their 1.1 changes
the same way, and the bench reads every case from tests/cases. The generator, run on the folded model, wrote the
``errors`` and ``coreset_configs`` cases byte-equal to the committed cases of revision 1.1, and the ``regs`` and
``workload`` cases changed only in the revision line of their README. The ID register then took 0x524C4D02
(commit f0e2044), which changed the ID words of the ``regs`` and ``workload`` cases and nothing else. The model's
953 tests pass, ``make model-cases`` finds every case equal to the generator's, and ``make model-cases-bad``
refuses a copy with one expected word changed:

.. code-block:: text

   pass  tests/cases/coreset_configs equals the generator's
   pass  tests/cases/errors equals the generator's
   pass  tests/cases/regs equals the generator's
   pass  tests/cases/workload equals the generator's
   refused as it must be: build/model/cases_bad/errors differs from the generator's

The configuration of release 1.1, eco/flag_missing/, its make rules and views/1.1/ left the tree. The general
metal-only procedure stays in flow/eco_change.mk under ``CHANGE=NAME``. Without a change, the wiring comparison
compares the routed layout with itself (``PASS  the 0 changed nets match the list``) and still refuses its two bad
copies.

2. F1.1-a, set time of ERR bit 5
================================

The flag_missing test read ERR right after word 0 of the flagged packet moved, so a late set passed. A word 0
sweep now releases a held result stream at measured offsets so that the ERR read acts from three edges before to
two edges after the edge at which word 0 moves, and fails a read one edge or more after it that lacks the bit. The
edge at which a read acts is the one that the block specification, section 7, now gives (the third ``clk`` edge
after the request is first seen). On the RTL:

.. code-block:: text

   NOTE  flag_missing: collision sweep, offset:read write -19:10 -18:10 -17:10 -16:10 -15:01 -14:01 -13:01 -12:01
         -11:01; read first misses the event at -15
   NOTE  flag_missing: word 0 sweep, read edge minus word 0 edge:flag -3:0 -2:1 -1:1 0:1 1:1 2:1; reads return
         the flag from -2 on; word 0 moves 21 edges after the release

A copy that sets the bit one cycle after the present design still meets the specification:
the header is pushed at the earliest in the cycle after the set and word 0 moves one cycle after that, so word 0
never moves sooner than three edges after the set. In a probe the set came at edge 32854, the one-cycle-late
copy's at 32855 and word 0 moved at 32857. The copy of ``make bench-bad`` (tests/bench_bad/flag_missing_late.patch)
therefore sets the bit in the cycle after word 0 of a flagged packet moved, one cycle past the specification, and
the word 0 sweep refuses it:

.. code-block:: text

   NOTE  flag_missing: word 0 sweep, read edge minus word 0 edge:flag -3:0 -2:0 -1:0 0:0 1:0 2:1; reads return
         the flag from 2 on; word 0 moves 21 edges after the release
   refused as it must be: word 0 sweep: an ERR read acting at edge +1 from the move of word 0 of the flagged
   packet returns 00000000, without flag_missing

The collision sweep had expected the step at offset -15, the present design's set edge, and so failed the
one-cycle-late copy although it meets the specification. It now measures the step and holds reads and clearing
writes to the same one. The one-cycle-late copy then passes the whole ``errors,flag_missing`` run (step at -16,
word 0 sweep from -1), and the bench passes all 24 runs in both simulators. The run takes about 1 s in either
simulator, against 40 s allowed.

3. F1.1-b, mutant survivors
===========================

``flags_load`` stuck at 1 in the logic of ``missing_q`` reaches no output: the job control launches an evaluation
only when the result FIFO has room for a whole packet, nothing else pushes, so the header is pushed in the cycle
after the flags load and the later reloads are never read. The proof ``candidate_flags_load`` has an engine task
(``rlm_candidate`` against the mutant, assuming room from each evaluation start to the next push) and a space task
that proves that assumption on the job control, engine and result FIFO for any input. With the assumption removed
the engine task finds a counterexample six steps deep. The four patches of release 1.0's proofs were moved to the
new line numbers, their mutations unchanged. On the folded RTL (tree of commit 72ef290):

.. code-block:: text

   pass  lane_magnitude_bit11 (proved in 161 s)
   pass  candidate_word_select (proved in 23 s)
   pass  capture_queue_valid (proved in 27 s)
   pass  grid_write_snapshot (proved in 1739 s)
   pass  candidate_flags_load (proved in 11 s)
   refused as it must be: candidate_missing_at_push by candidate_flags_load at candidate_flags_load_miter.sv:96.9-96.55
   refused as it must be: launch_without_space by candidate_flags_load at candidate_flags_load_space.sv:71.7-71.25

The six older bad inputs were refused too (512 s for all eight). The grid snapshot proof took 597 s in an earlier
run and 1,739 s in this one beside other jobs, so its limit is now 3,600 s.

The sign-off checks on the final tree (commit fb3d89c, from the project folder) gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  bench        16 of 16 items passed, 194 s
   PASS  coverage     13 of 13 items passed, 197 s
   PASS  mutants      2 of 2 items passed, 470 s
   SIGNOFF PARTIAL redhead_rlm (not signed off): 5 passed; not run: gatesim, size, equiv, ...

Lines and branches are 100% covered, and 29 of 30 and 15 of 20 mutants are caught (the bars are 26 and 14).

The survivors are those of release 1.1, matched by their text: the lane magnitude bit (proof
``lane_magnitude_bit11``), the constant in ``ev_desc.cand[a] == 4'd1`` (latency only, left by the
specification), ``word_q[1]`` in ``S_FLAGS`` (``candidate_word_select``), ``cap_valid`` (``capture_queue_valid``),
``flags_load`` (``candidate_flags_load``) and the noise start of ``gw_snapshot`` (``grid_write_snapshot``).

4. F1.1-c, DRC over the change of release 1.1
=============================================

Commit 862c644 was rebuilt in a clean clone into a folder of its own (``make eco1-layout eco1-synth``). Both
routed DEFs, the ECO netlist, database and SPEF, the change's records and the reference netlist are byte-identical
to those of r17, and the GDS differs only in its date stamps. ``make eco1-layout`` alone failed after every file
was made, on its last line, which prints 1.0's timing report that only ``make finish`` writes (integration notes,
section 8.2). The same line of the general rule now waits for that report.

Sign-off cuts the 202.5 x 162 um die into 21 x 17 windows of 9.64 x 9.53 um, which every window file of every
run matches. scripts/eco_windows.py lists the windows that the new or moved shapes of the 30 recorded nets and of
the one router neighbour touch (795 shapes, each at its drawn extent), and those of the nine spares, and finds the
window of each cut file of a DRC folder. The change touches 45 windows. Run r17 and its release run read the same
72 windows, 17 of the 45. Runs of ``signoff run signoff/redhead_rlm_eco1.toml --only drc --seed N`` followed, each
read for the windows it drew. A run that drew none of the windows still missing was stopped once its cut files
were written. The windows were listed, in the clone of 862c644, by this command:

.. code-block:: text

   python3 scripts/eco_windows.py --tech-lef $LEF/asap7_tech_1x_201209.lef --lef $LEF/asap7sc7p5t_28_L_1x_220121a.lef
     --lef $LEF/asap7sc7p5t_28_R_1x_220121a.lef --lef $LEF/asap7sc7p5t_28_SL_1x_220121a.lef
     --before build/flow/6_final.def --after build/eco1/flow/6_final.def --nets build/eco1/flow/nets_changed.txt
     --wiring build/eco1/flow/reports/eco1_wiring.rpt --spares build/eco1/flow/spares_used.txt
     --gds build/eco1/flow/6_final.gds --drc r17=FOLDER/drc --drc seed1=build/signoff/drc_seed1/drc ...

with ``LEF`` the platform's lef folder. The table below gives every run, with the windows of the 45 that it read.

============== ========== =========== ================================== ============ ========
Run            Verdict    Violations  Windows of the change read         Still unread Time
============== ========== =========== ================================== ============ ========
r17            drc PASS   0           17                                 28           1854 s
r17 release    drc PASS   0           the same 17                        28           2030 s
seed 1         drc PASS   0           8, of which 4 new                  24           881 s
seed 2         drc PASS   0           10, of which 4 new                 20           891 s
seed 3         drc PASS   0           15, of which 9 new                 11           799 s
seed 4         drc PASS   0           15, of which 5 new                 6            829 s
seed 5         stopped    none drawn  0                                  6            442 s
seed 6         drc PASS   0           10, of which 2 new                 4            767 s
seed 7         drc PASS   0           11, of which 1 new                 3            702 s
seed 8         stopped    none drawn  0                                  3            422 s
seeds 9, 10    stopped    none drawn  0                                  3            153 s, 144 s
seed 11        drc PASS   0           (15,11)                            2            620 s
seed 12        drc PASS   0           (6,12) and (15,11)                 1            626 s
seed 13        drc PASS   0           (14,11)                            0            685 s
seed 14        drc PASS   0           (6,12)                             0            674 s
============== ========== =========== ================================== ============ ========

Every window of the change has been read by a DRC run that passed, so the change holds no rule that stock blocks
do not break. The last three windows, (6,12), (14,11) and (15,11), each hold only one straight M6 segment of the
set event's nets, which the draw, favouring windows with more wires, reached late. Seed 15 had drawn two of them
and was stopped after seed 13 had finished, seeds 16 to 18 were stopped before or at their cut files, and their
runs give no verdict. Each completed run ended as follows (seed 13 shown).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 685 s
   SIGNOFF PARTIAL redhead_rlm_eco1 (not signed off): 1 passed; not run: lock, design, bench, ...

The change also moved markers of stock rules, which sign-off counts and does not judge. In the 72 windows of r17,
release 1.1 has 22 markers that 1.0 lacks and lacks 9 that it has (68,870 against 68,857), all of rules M4.S.3,
M4.S.4, M4.S.5 and V5.M6.AUX.2 and all on the changed wiring. Two of them (M4.S.3 and M4.S.4 at 45.800, 132.018
um, beside the spare flip-flop) are the first of their rule in their window.

5. F1.1-d, own checks on the ECO netlist of 1.1
===============================================

On the same build, with make variables on the command line and no file changed:

====================================================== ====== ===================================================
Check                                                  Exit   Result
====================================================== ====== ===================================================
``check-depth`` on the ECO netlist                     2      cannot read 68 RVT cells that repair placed, with
                                                              the default Liberty files
the same, RVT Liberty files added to ``CHECK_LIBS``    0      ``FIGURE netlist_bank_to_lane_stages 4``
``check-depth-bad``, the same                          0      refused: bank 1 to lane 5 has 3 stages
``check-xcheck``, ECO netlist in the simulator         0      ``PASS  no control output unknown after reset``
``check-xcheck-bad``, the same                         2      its bad input edits the RTL, which a netlist run
                                                              does not read
``check-xcheck``, ECO netlist with the D pin of the    2      refused: ``res_valid is x during a compute reset``
``res_valid`` register left open
``check-latency``, ECO netlist                         2      the monitor names RTL scopes (``u_grid``), which the
                                                              flat netlist lacks
``check-latency`` on the patched RTL of 1.1            0      ``LATENCY PASS 20160 pairs, all 4 cycles``
====================================================== ====== ===================================================

The latency check's bad input turned out never to have simulated: its log path was relative to the copy it runs
in, so the log could not be written and the check printed its failure line for that reason (r17's log of 1.0
shows it too). With the path made absolute (commit 3e6b061) the bad input simulates and is refused for the right
reason, which the target now requires:

.. code-block:: text

   FIGURE bank_to_lane_cycles 4
   PASS  every lane input load follows its bank address load by 4 cycles
   FIGURE bank_to_lane_cycles 3
   PASS  the check refused the bad input

6. CI and what was not run
==========================

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 9 of 9 at commit 5d2d5c1 in about 14 min, with
``N/A lock`` there because a clone outside the project folder has no locked folder beside it. At commit
3613b4b, with the bench and the records of this run, CI passed 9 of 9 again in 13 min 20 s.

``make eco-wiring eco-wiring-bad`` with no change named failed at first, because the allowance for router
neighbours was defined only for a named change and the script got an empty ``--neighbours``. With the definition
moved (commit 7d573d9) the routed layout of release 1.0 compared with itself passed and both bad copies were
refused, as ``make signoff`` will run them.

Not run: no layout, sign-off run or own check of the layout was made from the new source. The threshold flavour,
clock, scan write and scan capture checks were not run on the ECO netlist of 1.1.
