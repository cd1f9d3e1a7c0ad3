====================================================
Run r32: sign-off and own checks of redhead_rlm_wide
====================================================

Run r32 ran the whole sign-off of level ``redhead_rlm_wide`` (signoff/redhead_rlm_wide.toml) with ``--record`` on
layout w2 of run r31, at commit 780d8c4, with four jobs. The views had been renewed by ``make LEVEL=redhead_rlm_wide
views-update`` in that commit. The own checks of the level then ran on the same layout at commits 1dac5fd to
60f309f, which changed no layout or view.

1. Verdict
==========

Every check passed, and the run wrote the level's rows of runs/signoff.csv (commit 0472b06):

.. code-block:: text

   PASS  design       14 of 14 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 359 s
   PASS  power        4 of 4 items passed, 590 s
   PASS  bench        16 of 16 items passed, 606 s
   PASS  slack        36 of 36 items passed, 613 s
   PASS  ir           2 of 2 items passed, 1031 s
   PASS  macros       11 of 11 items passed, 1098 s
   PASS  routing      6 of 6 items passed, 1360 s
   PASS  sdc          23 of 23 items passed, 1500 s
   PASS  gatesim      24 of 24 items passed, 1762 s
   PASS  drc          3 of 3 items passed, 1934 s
   PASS  mutants      2 of 2 items passed, 2073 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS redhead_rlm_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

2. Figures
==========

The main figures of the run are given below, beside those of release 2.1 (run r24).

=============================================== ===================== =====================
Figure                                          redhead_rlm (r24)     redhead_rlm_wide (r32)
=============================================== ===================== =====================
Setup slack, func, SS                           +18.9 ps              +14.2 ps
Hold slack, FF                                  +5.9 ps               +8.8 ps
Setup and hold, shift                           +608.1 ps, +5.9 ps    +620.7 ps, +8.8 ps
Clock skew, port skew                           30.0 ps, 15.0 ps      40.6 ps, 29.4 ps
Workload power                                  46.96 mW              44.92 mW
  assumed SRAM power                            23.77 mW              23.77 mW
  SRAM views                                    5.00 mW               2.61 mW
  clock tree                                    4.43 mW               4.78 mW
  registers                                     8.39 mW               8.33 mW
  logic                                         5.37 mW               5.43 mW
Leakage (sign-off report)                       1.2405 mW             0.7244 mW
Cell area                                       10,605.8 um2          10,690.0 um2
Static drop (supply over the M9 pins)           0.52%                 0.43% (3.0 mV)
Synthesized cells                               52,350                52,518
Placed cells                                    63,294                64,537
Hold buffers, on scan inputs                    3,137, 365            3,963, 368 (789 on SRAM inputs)
SLVT share                                      3.8%                  3.7%
Densest 10 um bin at placement                  56.9%                 55.9%
=============================================== ===================== =====================

The SRAM views take 2.4 mW less, as the plan expected, because four macros are clocked where eight were, at the
same energy an edge. The assumed SRAM power is the same, since each wide bank counts as two 256x64 banks (5.66 mW).
Of the 826 hold buffers more than in release 2.1, 393 come from the ECO stage, and the rest from hold repair before routing. The
mutation check drew its own mutants from design_wide.json, three of them in the wide grid and its wrapper, all
caught, and caught 29 of 30 with one proved equivalent.

3. Own checks
=============

``make LEVEL=redhead_rlm_wide`` with the checks of ``signoff-level`` and of the sources passed, and every bad input
was refused. The lines below are excerpts.

.. code-block:: text

   PASS  macro_pin_tracks       1143 signal pin shapes of 5 macros on M4 tracks (pitch 0.048 um, offset 0.012 um)
   refused as it must be: macro_pin_tracks       267 of 1143 signal pin shapes of 5 macros off the M4 tracks: ...
   PASS  every lane input load follows its bank address load by 4 cycles
   PASS  every bank address register reaches its lanes through exactly 4 stages
   PASS  no write reached any of the 5 arrays while scan_en was 1
   PASS  hold_buffers  hold buffers in the routed layout: 3,963, at most 5,000
   PASS  hold_buffers_scan  hold buffers on scan inputs: 368, at most 500
   pass  lef_pins: build/flow_wide/views/redhead_rlm.lef has the 1243 pins and 1399 shapes and statements of tests/lef/redhead_rlm_2.0.pins
   pass  mutant_proofs: 51 mutants of design_wide.json, 46 caught, 1 equivalent, 4 survived, every survivor proved
   PASS  20000 cycles equal (grid trace seed 1 cycles 20000)
   pass  grid (proved in 5 s)
   pass  sram (proved in 35 s)
   pass  stage_stamps: touching reruns nothing, a comment in flow/cts.tcl reruns its 24 stages from 5_1_cts on
   pass  top_trial: layout, pins, router and supply
   pass  arcs_fast: every arc within 10.0 ps of the block
   pass  top_drc: no marker of an M8, V8 or M9 rule

The stage-stamp check first failed on this level, since it expected the 21 stages of the released levels after a
change of the clock-tree script and the ECO stages rerun as well. It was made to expect them where a level sets
``FLOW_ECO`` (commit 60f309f) and then passed. The bench ran on the derivative's RTL in both simulators, 12 runs
each, all passing (``make LEVEL=redhead_rlm_wide bench``), and the four proofs of the survivors passed (``make
LEVEL=redhead_rlm_wide mutant-proofs``, 432 s).

4. Not checked
==============

The record check was not applicable in this run, since it wrote the record. The clean rebuild of all three levels
is run r33.
