=======================================
Run r12: release candidate sign-off
=======================================

These runs were made for release 1.0 at commit 573d435. CI at that commit later failed in the CI environment, so
release 1.0 was made at commit 26288d6, which mends only the CI script (run r15). Two runs were made from a clean
clone of 573d435, with ``build/`` linked to an empty folder and four threads. ``make signoff`` synthesized the RTL, built the layout and the views, ran the full
sign-off (out folder ``redhead_rlm``) and the project's own checks with their bad inputs. ``signoff run --release``
then judged the same layout and views with the release bars (out folder ``release``). Both gave SIGNOFF PASS with
nothing pending.

====================== ============== =============== ===========================================
Run                    Duration       Verdict         Note
====================== ============== =============== ===========================================
``make signoff``       43 min 28 s    SIGNOFF PASS    30 checks, ``record`` 18 of 18; own checks
                                                      and their 8 bad inputs pass; floorplan check
                                                      22 of 22
``signoff --release``  37 min 24 s    SIGNOFF PASS    30 checks, ``record`` 18 of 18
====================== ============== =============== ===========================================

The last lines of the release run were these.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 576 s
   PASS  drc          3 of 3 items passed, 2019 s
   PASS  mutants      2 of 2 items passed, 2234 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS redhead_rlm: 30 passed; not applicable: frozen, antenna, levels, faults

The layout rebuilt from the clean clone equals that of run r11. Every figure of the two release runs equals run
r11's but the RTL simulation time, among them setup +20.0 ps, hold +6.4 ps, 69,078 placed cells and 64.3 mW. The
committed LEF and Liberty models equal the rebuilt ones (``rebuilt`` 3 of 3). CI (``.ci/run`` in a fresh clone with
an empty HOME) passed 7 of 7 steps in 9 min 51 s on the same commit.

Not checked or left open. The release run counts only the design's own bench for mutants, which is the only bench
here, and found the same five survivors (29 of 30 and 16 of 20 caught). The DRC read 72 of the die's 357 windows.
The mutant proofs (``make mutant-proofs``) were added after the release commit and are not part of either run.
