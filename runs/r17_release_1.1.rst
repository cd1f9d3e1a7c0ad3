=============================
Run r17: release 1.1 sign-off
=============================

Release 1.1 is commit 862c644. The runs below were made from clean clones with ``build/`` linked to an empty
folder and four threads. ``make signoff`` builds the layout of release 1.0, the ECO layout of release 1.1 on it,
the views of both, runs the sign-off of both configurations side by side (out folders ``redhead_rlm`` and
``redhead_rlm_eco1``) and then the project's own checks of both releases with their bad inputs.
``signoff run signoff/redhead_rlm_eco1.toml --release`` then judged the ECO layout with the release bars.

The first clean run, of commit 3b7a77c, gave SIGNOFF PASS for both configurations, but ``make signoff`` failed in
its own checks: the wiring check passed its bad input, an M2 segment of an unrelated net moved by one row, because
the allowance for nets that the router moves beside the change took it for such a neighbour. The check now passes
a moved net only if every moved shape lies within 2 um of the change's new wiring, and refuses that input again
(commit 862c644). The release run of that first clone gave SIGNOFF PASS too. Nothing that sign-off reads differs
between the two commits.

The table below gives the runs.

================================ ============= =============== ==================================================
Run                              Duration      Verdict         Note
================================ ============= =============== ==================================================
``make signoff``, 3b7a77c        52 min 2 s    failed          both configurations SIGNOFF PASS; own check
                                                               ``eco1-wiring-bad`` passed its bad input
``signoff --release``, 3b7a77c   35 min 45 s   SIGNOFF PASS    release 1.1, 31 checks, record 18 of 18
``.ci/run``, 3b7a77c             about 12 min  10 passed       fresh clone, empty HOME, the machine's path
``.ci/run``, 862c644             10 min 28 s   10 passed       the same
``make signoff``, 862c644        58 min 17 s   SIGNOFF PASS    1.0 30 checks and 1.1 31 checks, each with record
                                               twice, exit 0   18 of 18 and rebuilt 3 of 3; own checks of both
                                                               releases pass and 19 bad inputs are refused
================================ ============= =============== ==================================================

The last lines of the two sign-off runs of ``make signoff`` at 862c644 were these.

.. code-block:: text

   SIGNOFF PASS redhead_rlm: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       11 of 11 items passed, 215 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS redhead_rlm_eco1: 31 passed; not applicable: antenna, levels, faults

The routed DEF of release 1.0 rebuilt from the clean clone is byte-identical to that of runs r11, r12 and r15, and
the ECO DEF to that of run r16, so every layout figure of run r16 stands: setup +20.0 ps (func, SS), hold +6.4 ps
(FF), shift setup +725.2 ps, 64.3 mW, IR drop 0.84%, DRC 0, 0 cells added, removed, moved or resized and 31 nets
rerouted. Release 1.0's configuration passed on its own layout with its record unchanged (18 of 18). The committed
views of both releases equal the rebuilt ones.

``signoff run signoff/redhead_rlm_eco1.toml --release`` on the clone of 862c644, after its ``make signoff``, gave
SIGNOFF PASS with 31 checks in 37 min 19 s (frozen 11 of 11, goals 12 of 12, record 18 of 18), as the release run of
the clone of 3b7a77c had.
