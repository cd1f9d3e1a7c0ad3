================================
Run r35: release 2.4 at a9613d6
================================

Run r35 built release 2.4 from a clean clone of commit a9613d6 with ``build/`` empty, next to the locked files, with
``make signoff SIGNOFF_RELEASE=1`` and four threads for each job. It synthesized both design files, checked the
netlist of ``redhead_rlm`` against the digest of release 2.4, laid out the three levels side by side, built their
views, and ran each level's sign-off with the release bars, then the own checks of each level with their bad
inputs, the checks of the sources for each design file, and the wide grid's comparison and proof. CI ran at the
same commit from another fresh clone while the build ran.

1. A first attempt
==================

A first build from commit 5864533 was stopped after its layouts, which had repeated run r34, because CI at that
commit failed the design check of the quick sign-off on both design files: the new bench test was a thirteenth
bench run, and the specification allows 12. Commit a9613d6 runs the test in the run of snapshot_order and
snapshot_status and changes no source of the layout.

2. Layouts
==========

Every layout repeated run r34 byte for byte, and the netlist of ``redhead_rlm`` its digest:

================================ ============== ===============
Result                           sha256         Repeats
================================ ============== ===============
``redhead_rlm`` netlist          60b5fb5b...    run r34
``redhead_rlm`` routed DEF       9f8858a8...    run r34
``redhead_rlm_ns`` routed DEF    9f2727b4...    run r34
``redhead_rlm_wide`` routed DEF  69dce479...    run r34
================================ ============== ===============

3. Sign-off
===========

Each level gave SIGNOFF PASS with the release bars and 30 checks passed, lock, rebuilt, goals and record among
them. The sign-off run of ``redhead_rlm_wide`` in ``make signoff`` was stopped by the kernel when the machine ran
out of memory with three sign-off runs side by side, after its bench check. Its chain of own checks was then
stopped, and ``make signoff-level LEVEL=redhead_rlm_wide SIGNOFF_RELEASE=1`` on the same clone ran that level again,
with the two other sign-off runs near their end.

.. code-block:: text

   SIGNOFF PASS redhead_rlm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS redhead_rlm_ns: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS redhead_rlm_wide: 30 passed; not applicable: frozen, antenna, levels, faults

============================== ============= ============= ===============
Figure                         redhead_rlm   _ns           _wide
============================== ============= ============= ===============
Setup, func, SS                +20.4 ps      +27.8 ps      +18.1 ps
Hold, FF                       +6.4 ps       +9.3 ps       +9.1 ps
Workload power                 47.58 mW      47.70 mW      44.86 mW
Cell area                      10,709.5 um2  10,686.2 um2  10,685.8 um2
Static drop                    0.52%         0.27%         0.43%
============================== ============= ============= ===============

The figures equal those of run r34.

4. Own checks
=============

Every own check of ``redhead_rlm`` and ``redhead_rlm_ns`` passed and refused its bad input in ``make signoff``,
which took 8,022 s (134 minutes) and ended with exit 2 because the chain of ``redhead_rlm_wide`` had been stopped.
The separate ``make signoff-level LEVEL=redhead_rlm_wide SIGNOFF_RELEASE=1`` passed every own check of that level
and of design_wide.json, with the grid comparison and proof, in 4,724 s (exit 0). The lines below are excerpts.

.. code-block:: text

   pass  redhead_rlm: sign-off and every own check
   pass  redhead_rlm_ns: sign-off and every own check
   FAIL  redhead_rlm_wide (build/signoff/make.redhead_rlm_wide.log)        (the stopped chain)
   pass  def_digest: build/flow_wide/6_final.def is the routed DEF of release 2.4 (69dce479...)
   pass  mutant_proofs: 51 mutants of design_wide.json, 45 caught, 1 equivalent, 5 survived, every survivor proved
   pass  grid (proved in 5 s)
   pass  sram (proved in 34 s)

One ``make signoff`` therefore did not pass all three levels by itself on this machine. Three sign-off runs side by
side fitted in run r33 and in the first attempt of this run, and not here once the gate-level simulations of the
three met.

5. CI
=====

``.ci/run`` in a fresh clone of a9613d6, with an empty home folder, passed 26 of 26 steps in 525 s while the build
of this run shared the machine. At commit 5864533 it had failed the quick sign-off of both design files on the
count of bench runs (section 1).

.. code-block:: text

   pass  signoff-quick (503 s)
   pass  redhead_rlm_wide/signoff-quick (506 s)
   26 passed, 0 failed in 525 s

6. Not checked
==============

The sign-off DRC reads its sample of windows on each level, and the test tops read M6 to M9 in strips across the
edges where the supplies join. Earlier releases were not rebuilt next to the lock of 2.4.
