=====================================
Run r15: release 1.0 sign-off
=====================================

Release 1.0 is commit 26288d6. It differs from commit 573d435, on which run r12 was made, in the CI script alone.
CI at 573d435 failed in the CI environment, where ``python3`` is a Python 3.11 without pytest and the packages
that the script installed from apt went to the system's Python 3.13 (``model-test``: No module named pytest). The
script now installs NumPy and pytest for the ``python3`` that comes first on the path, with pip where that Python
takes installs and from apt where it is externally managed, and stops with a message when either is still
missing. That stop was seen once with a ``python3`` that cannot import them.

Two runs were made from a clean clone of 26288d6, with ``build/`` linked to an empty folder and four threads.
``make signoff`` synthesized the RTL, built the layout and the views, ran the full sign-off (out folder
``redhead_rlm``) and the project's own checks with their bad inputs. ``signoff run --release`` then judged the same
layout and views with the release bars (out folder ``release``). Both gave SIGNOFF PASS with nothing pending.

The table below gives the runs on that clone.

========================== ============== =============== ===========================================
Run                        Duration       Verdict         Note
========================== ============== =============== ===========================================
``make signoff``           45 min 22 s    SIGNOFF PASS    30 checks, ``record`` 18 of 18, ``rebuilt``
                                                          3 of 3; own checks and their 8 bad inputs
                                                          pass; floorplan check 22 of 22
``signoff --release``      35 min 5 s     SIGNOFF PASS    30 checks, ``record`` 18 of 18
``.ci/run``                11 min 21 s    7 passed        fresh clone, empty HOME, the machine's own
                                                          path with Python 3.11 first
``make mutant-proofs``     24 min 30 s    4 of 4 pass,    with ``mutant-proofs-bad``, beside the
                                          5 of 6 refused  release run; ``grid_snapshot_inverted``
                                                          timed out at its 900 s limit, see below
``make mutant-proofs-bad`` 8 min 27 s     6 of 6 refused  rerun alone, ``grid_snapshot_inverted``
                                                          refused in 436 s
========================== ============== =============== ===========================================

The last lines of the release run were these.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1714 s
   PASS  drc          3 of 3 items passed, 1909 s
   PASS  mutants      2 of 2 items passed, 2096 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS redhead_rlm: 30 passed; not applicable: frozen, antenna, levels, faults

The routed DEF and netlist rebuilt from the clean clone are byte-identical to those of runs r11 and r12, and
every figure of both runs equals run r11's but the RTL simulation time: setup +20.0 ps (func, SS), hold +6.4 ps
(FF), shift setup +725.2 ps, clock skew 31.6 ps, port skew 18.4 ps, 69,078 placed cells, 64.3 mW, IR drop 0.84%,
DRC 0 and coverage 100%. The committed LEF and Liberty models equal the rebuilt ones.

The first ``mutant-proofs-bad`` run went beside the release sign-off and two other layout jobs, at a load of 6
on 15 cores. Its proof of the deliberately wrong grid snapshot (whose counterexample is 120 cycles deep) had not
found the counterexample when its 900 s limit ran out, so the target failed, as a time-out must. Rerun alone, the
same harness refused the same input in 436 s. The property-directed search took a different course in each run
(frame 51 without a result after 290 s of search, against frame 27 with the counterexample after 115 s), so
its time varies from run to run. The limit of that harness was raised to 1,800 s after this run.

Not checked or left open. The release run counts only the design's own bench for mutants and found the same five
survivors (29 of 30 and 16 of 20 caught). The DRC read 72 of the die's 357 windows.
