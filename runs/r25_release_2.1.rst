=================================
Run r25: release 2.1 at f9464d4
=================================

Run r25 built release 2.1 from a clean clone of commit f9464d4 with ``build/`` empty, next to the locked files, so
that sign-off's lock check compared them. ``make signoff`` rebuilt everything from the RTL to the GDS and the views
with four threads, ran the whole sign-off with four jobs and then every own check of the project with its bad
inputs. ``signoff run --release`` ran on the same clone and layout, beside it, with four jobs. CI ran from another
clone of the same commit with an empty home folder.

1. Sign-off
===========

``make signoff`` gave SIGNOFF PASS with 30 checks passed, the lock, rebuilt, goals and record checks among them:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 4 s
   PASS  rebuilt      3 of 3 items passed, 7 s
   PASS  bench        16 of 16 items passed, 1335 s
   PASS  slack        36 of 36 items passed, 1469 s
   PASS  power        4 of 4 items passed, 1717 s
   PASS  drc          3 of 3 items passed, 3596 s
   PASS  mutants      2 of 2 items passed, 3891 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS redhead_rlm: 30 passed; not applicable: frozen, antenna, levels, faults

The layout repeated run r24 exactly: the project's own timing of the routed layout and of the stand-alone SDC read
the same figures to the tenth of a picosecond (+14.6 ps at SS, +8.4 ps of hold at FF), and the committed timing
models were rebuilt equal.

2. Release run
==============

``signoff run --release`` gave SIGNOFF PASS with 30 checks passed and nothing pending (the project has no
pending list), in 66 minutes beside the run above:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   SIGNOFF PASS redhead_rlm: 30 passed; not applicable: frozen, antenna, levels, faults

3. Own checks
=============

After the sign-off run, ``make signoff`` ran the floorplan check, the chain rules on the clock-tree and routed
layouts, every own check (``make checks``), the stand-alone SDC reads, the wiring check, the late-flag bench and
the test top with the 2.1 views, each with its bad inputs. All passed, and 33 bad inputs were refused. Some lines
of the log:

.. code-block:: text

   FIGURE bank_to_lane_cycles 4
   FIGURE write_latency_d_cycles 9
   FIGURE netlist_bank_to_lane_stages 4
   PASS  no control output unknown after reset
   PASS  SLVT 3.8% of cells (at most 35%), flip-flops and clock trees LVT
   PASS  hold_buffers  hold buffers in the routed layout: 3,137, at most 5,000
   pass  lef_pins: build/flow/views/redhead_rlm.lef has the 1243 pins and 1399 shapes and statements of tests/lef/redhead_rlm_2.0.pins
   settled   stages rerun: none
   touched   stages rerun: none
   changed   stages rerun: 5_1_cts 5_2_scan_order 5_3_hold 5_cts 5_cts.report 6_1_groute 6_2_route 6_3_vt 6_final ...
   pass  stage_stamps: touching reruns nothing, a comment in flow/cts.tcl reruns its 21 stages from 5_1_cts on
   FAIL  stage_stamps: touching the flow scripts reruns build/flow/5_3_hold.odb
   PASS  the check refused the bad input
   pass  top_trial: layout, pins, router and supply
   refused as it must be: fast_from_slow, arcs_fast: the model differs from the block by more than 10.0 ps

The whole of ``make signoff`` took 175 minutes. The sign-off run beside the release run took 65 minutes of it.

4. Worst path of each group
===========================

``make path-groups`` timed the layout on sign-off's parasitics after the run. The table gives the setup slack of
the worst path of each group at SS in ps, beside release 2.0's at 941 ps (run r21) and that figure moved to 833
ps, as the plan gave it.

=========== =========================================================== ========== ================ ===========
Group       Worst path of release 2.1                                   2.0 (941)  2.0 moved to 833 2.1 (833)
=========== =========================================================== ========== ================ ===========
estimator   noise magnitude to ``square_cross``, 16 stages              +29.3      -78.7            +18.9
candidates  ``total_q`` to ``product_carry_q``, 17 stages               +32.1      -75.9            +22.3
lanes       lane MI to the CCE half sum, 15 stages                      +36.7      -71.3            +24.9
enables     ``value_q`` to a worst-value clock gate enable              +39.4      -68.6            +34.5
result      ``res_ready`` to ``res_valid``, 6 stages                    +47.6      -60.4            +33.9
fft_in      ``fft_in_data`` to the first stage                          +294.4     +186             +126.2
fft_out     second stage to ``fft_out_data``                            +341.8     +234             +248.2
=========== =========================================================== ========== ================ ===========

The worst hold paths are +5.9 ps (APB write data into the table SRAM) and +9.2 ps (block scaling) at FF in the
functional mode, and +9.6 ps on a scan input in shift.

5. CI
=====

``.ci/run`` passed 11 of 11 steps (model tests and cases, the quick sign-off items, placement, equivalence of the
placed netlist, the early sign-off run, the floorplan and chain rules and their bad inputs).

6. Not run
==========

``make mutant-proofs`` is not part of ``make signoff``. It ran on the 2.1 RTL before this commit (README, section
5.4), where it fails on survivor 29 as listed there.
