================================
Run r30: release 2.2 at a8fafa9
================================

Run r30 built release 2.2 from a clean clone of commit a8fafa9 with ``build/`` empty, next to the locked files, so
that sign-off's lock check compared them. ``make signoff`` synthesized the netlist once, laid out both levels with
four threads, built their views and ran both sign-off configurations side by side with four jobs each, then the
own checks of each level with their bad inputs, and the checks of the sources once. ``signoff run --release`` ran
on the same clone for both levels, beside it, with three jobs each. CI ran from another clone of the same commit
with an empty home folder.

1. Layouts
==========

Both layouts repeated the earlier runs exactly. The routed DEF of ``redhead_rlm`` has the digest of release 2.1
(``check-def-digest``), and that of ``redhead_rlm_ns`` equals layout ns4 of run r28. The views of both levels were
rebuilt equal to the committed ones.

.. code-block:: text

   67fbd2fe56c61ecb4153c7e927b4c5439394c621f876961db9b87f55294258a1  build/flow/6_final.def
   5e2af24caa4c7304...                                               build/flow_ns/6_final.def

2. Sign-off
===========

``make signoff`` gave SIGNOFF PASS on both configurations, each with 30 checks passed, lock, rebuilt, goals and
record among them:

.. code-block:: text

   redhead_rlm
   PASS  slack        36 of 36 items passed, 804 s
   PASS  bench        16 of 16 items passed, 846 s
   PASS  drc          3 of 3 items passed, 2244 s
   PASS  mutants      2 of 2 items passed, 2389 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS redhead_rlm: 30 passed; not applicable: frozen, antenna, levels, faults
   redhead_rlm_ns
   PASS  slack        36 of 36 items passed, 611 s
   PASS  bench        16 of 16 items passed, 891 s
   PASS  drc          3 of 3 items passed, 2371 s
   PASS  mutants      2 of 2 items passed, 2478 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS redhead_rlm_ns: 30 passed; not applicable: frozen, antenna, levels, faults

The figures repeat runs r24 and r29 to the last digit: setup +18.9 and +19.5 ps at SS, hold +5.9 and +5.8 ps at
FF, 46.96 and 47.07 mW, 10,605.8 and 10,637.6 um2, and a static drop of 0.52% and 0.27%, for ``redhead_rlm`` and
``redhead_rlm_ns``. The mutation check caught 29 of 30 mutants on both levels, with the bench run ``deep_fade``
of run r26, and 17 of 20 control mutants.

3. Release runs
===============

``signoff run --release`` gave SIGNOFF PASS on both configurations with nothing pending (the project keeps no
pending list), in 3,310 s for ``redhead_rlm`` and 3,410 s for ``redhead_rlm_ns``, beside the run above:

.. code-block:: text

   SIGNOFF PASS redhead_rlm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS redhead_rlm_ns: 30 passed; not applicable: frozen, antenna, levels, faults

4. Own checks
=============

After each sign-off run, ``make signoff`` ran the level's floorplan check and its bad inputs, the chain rules on
the clock-tree and routed layouts, the checks of the level's layout (``checks-level``), the stand-alone SDC reads
and the test top, each with its bad inputs, and with ``redhead_rlm`` the checks of the sources, the wiring check of
release 1.1 and the bench's bad copies. Every check passed and every bad input was refused:

.. code-block:: text

   redhead_rlm  SIGNOFF PASS redhead_rlm: 30 passed; not applicable: frozen, antenna, levels, faults
   pass  redhead_rlm: sign-off and every own check
   redhead_rlm_ns  SIGNOFF PASS redhead_rlm_ns: 30 passed; not applicable: frozen, antenna, levels, faults
   pass  redhead_rlm_ns: sign-off and every own check
   exit 0 after 6388 s

Some lines of the two logs:

.. code-block:: text

   pass  def_digest: build/flow/6_final.def is the routed DEF of release 2.1 (67fbd2fe...)
   pass  lef_pins: build/flow/views/redhead_rlm.lef has the 1243 pins and 1399 shapes and statements of tests/lef/redhead_rlm_2.0.pins
   FIGURE bank_to_lane_cycles 4
   FIGURE write_latency_d_cycles 9
   FIGURE netlist_bank_to_lane_stages 4
   PASS  no control output unknown after reset
   pass  stage_stamps: touching reruns nothing, a comment in flow/cts.tcl reruns its 21 stages from 5_1_cts on
   pass  lef_pins: build/flow_ns/views/redhead_rlm.lef has the 1241 signal pins of build/flow_ns/1_2_pins.tcl at their places, layers and sizes; VDD and VSS on M8 and M9 only, M8 out to the west and east edges, M9 at least 2.151 um inside the south and north edges
   PASS  ir_edges: VDD 8.9 mV, 1.41% with the supply fed at the M8 strap ends on the die edges (at most 1.50%)
   PASS  ir_edges: VSS 8.9 mV, 1.42% with the supply fed at the M8 strap ends on the die edges (at most 1.50%)
   PASS  hold_buffers  hold buffers in the routed layout: 3,088, at most 5,000
   PASS  hold_buffers_scan  hold buffers on scan inputs: 378, at most 500
   pass  top_trial: layout, pins, router and supply
   pass  top_drc: no marker of an M8, V8 or M9 rule

The latency, depth and four-state reset checks simulate the RTL and read the synthesized netlist, which both
levels share, so they ran once. The whole of ``make signoff`` took 6,388 s (106 minutes), with the two release runs
beside it for most of that time.

5. CI
=====

``.ci/run`` in a fresh clone of a8fafa9, with an empty home folder, passed 16 of 16 steps in 943 s: the model
tests and cases, the quick sign-off (lock, design, bench, mutants, coverage) once, and for each level the
placement, the equivalence of the placed netlist, the early sign-off run and the floorplan check with its bad
inputs, with the chain rules on the clock-tree layout of ``redhead_rlm``.

.. code-block:: text

   pass  redhead_rlm_ns/early
   pass  redhead_rlm_ns/check-floorplan
   pass  redhead_rlm_ns/check-floorplan-bad
   16 passed, 0 failed in 937 s

6. Not checked
==============

The sign-off DRC reads its sample of windows on each level, as in release 2.1. The test tops read M6 to M9 in
strips across the edges where the supplies join, not the whole die. No layout stage needed the ECO stage, since
both layouts closed after routing with no violation.

