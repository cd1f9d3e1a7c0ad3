================================
Run r33: release 2.3 at c4dba5e
================================

Run r33 built release 2.3 from a clean clone of commit c4dba5e with ``build/`` empty, next to the locked files, with
``make signoff SIGNOFF_RELEASE=1`` and four threads for each job. It synthesized both design files, checked the
netlist of ``redhead_rlm`` against release 2.1's digest, laid out the three levels side by side, built their views,
and ran each level's sign-off with the release bars, then the own checks of each level with their bad inputs, the
checks of the sources for each design file, and the wide grid's comparison and proof. CI ran at the same commit
from another fresh clone while the build ran.

1. A first attempt
==================

The first attempt, from a clean clone of commit 60f309f, started ``signoff run --release`` of each level in the
same build as soon as its views were built, beside the three sign-off runs of ``make signoff``. With six runs side
by side the machine ran out of memory, and the kernel stopped the sign-off runs of ``redhead_rlm`` and
``redhead_rlm_ns`` before their verdicts. The attempt was stopped and is not counted. Commit c4dba5e adds
``SIGNOFF_RELEASE=1``, which gives each sign-off run of ``make signoff`` the release bars, so that three runs serve
as both, and changes nothing else.

2. Layouts
==========

Every layout repeated the run that signed it off:

================================ ============== ===============
Result                           sha256         Repeats
================================ ============== ===============
``redhead_rlm`` netlist          b4000adb...    release 2.1
``redhead_rlm`` routed DEF       67fbd2fe...    release 2.1
``redhead_rlm_ns`` routed DEF    5e2af24c...    release 2.2
``redhead_rlm_wide`` routed DEF  c44ea33f...    run r32
================================ ============== ===============

3. Sign-off
===========

Each level gave SIGNOFF PASS with the release bars and 30 checks passed, lock, rebuilt, goals and record among
them:

.. code-block:: text

   SIGNOFF PASS redhead_rlm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS redhead_rlm_ns: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS redhead_rlm_wide: 30 passed; not applicable: frozen, antenna, levels, faults

============================== ============= ============= ===============
Figure                         redhead_rlm   _ns           _wide
============================== ============= ============= ===============
Setup, func, SS                +18.9 ps      +19.5 ps      +14.2 ps
Hold, FF                       +5.9 ps       +5.8 ps       +8.8 ps
Workload power                 46.96 mW      47.07 mW      44.92 mW
Cell area                      10,605.8 um2  10,637.6 um2  10,690.0 um2
Static drop                    0.52%         0.27%         0.43%
============================== ============= ============= ===============

4. Own checks
=============

Every own check of each level passed and refused its bad input, with the checks of the sources run for each design
file and the grid comparison and proof for the wide level. ``make signoff`` took 7,262 s (121 minutes) in all. The
lines below are excerpts.

.. code-block:: text

   pass  netlist_digest: build/synth/redhead_rlm.v is the netlist of release 2.1 (b4000adb...)
   pass  def_digest: build/flow/6_final.def is the routed DEF of release 2.1 (67fbd2fe...)
   pass  def_digest: build/flow_ns/6_final.def is the routed DEF of release 2.2 (5e2af24c...)
   pass  lef_pins: build/flow_wide/views/redhead_rlm.lef has the 1243 pins and 1399 shapes and statements of tests/lef/redhead_rlm_2.0.pins
   refused as it must be: macro_pin_tracks       267 of 1143 signal pin shapes of 5 macros off the M4 tracks: ...
   pass  mutant_proofs: 51 mutants of design_wide.json, 46 caught, 1 equivalent, 4 survived, every survivor proved
   pass  grid (proved in 4 s)
   pass  sram (proved in 32 s)
   pass  redhead_rlm: sign-off and every own check
   pass  redhead_rlm_ns: sign-off and every own check
   pass  redhead_rlm_wide: sign-off and every own check

5. CI
=====

``.ci/run`` in a fresh clone of c4dba5e, with an empty home folder, passed 26 of 26 steps in 686 s while the build
of this run shared the machine: the model's tests and cases, the quick sign-off of each design file, and for each
level the placement, the equivalence of the placed netlist, the early sign-off run and the floorplan check with its
bad inputs, with the chain rules on the clock-tree layout of ``redhead_rlm``.

.. code-block:: text

   pass  redhead_rlm_wide/signoff-quick (549 s)
   pass  signoff-quick (552 s)
   pass  redhead_rlm_wide/early (200 s)
   pass  redhead_rlm_wide/check-floorplan (9 s)
   pass  redhead_rlm_wide/check-floorplan-bad (37 s)
   26 passed, 0 failed in 686 s

6. Not checked
==============

The sign-off DRC reads its sample of windows on each level, and the test tops read M6 to M9 in strips across the
edges where the supplies join. Earlier releases were not rebuilt next to the lock of 2.3.
