=========================================
Run r26: sign-off mutant 29 and the bench
=========================================

Sign-off mutant 29 inverts bit 0 of the constant in ``index_sum[g] < 0`` of rlm_sinr_lane.sv for granularity 1
(allContiguousRBs) of lane 1. Elaboration leaves that constant one bit wide and signed, so the mutant compares with
-1, and an index sum of exactly -1 gives index 127 (MI 1023) where the block gives index 0 (MI 3). It survived the
bench of release 2.1. Run r26 found a capture and settings that reach that sum in lane 1, added them to the bench
as the case ``deep_fade`` and its run, and repeated the mutation check. The RTL is unchanged. The mutation check ran
at commit 8aca812 with four jobs, and the mutant proofs and bad copies at edc37db.

1. The trace
============

The formal proof of release 2.1 compared lane 1 with its mutant from reset and found a counterexample 15 cycles
deep, in which ``out_mi1`` reads 1023 against 3. The lane samples ``noise_log`` at stage 5 and LNP at stage 8 of its
RE, so one value of each reaches the sum, and the values changed in other cycles do not matter. The RE of the trace
is given in the table below.

=============================== ===============================================
Quantity                        Trace value
=============================== ===============================================
Grid word                       0x0F88D472673A9B26
Mantissas (I, Q) of antennas    (38, 54), (-22, 57), (38, 14), (53, -60)
Exponent                        15
P, LOG2(P)                      16,142, 447
``noise_log`` at stage 5        1,663
LNP1 at stage 8, loss           106, 4
L, Lg, index sum                -256, -260, -1
=============================== ===============================================

2. Diagnosis
============

Neither the exponent nor the noise estimate of the trace can come from a capture. The block exponent is 0 to 9
(block specification, section 3.2, step 4), and the 16-bit estimates bound every squared difference of the noise sum, so
``noise_log`` stays below about 1,024. What the trace needs is only L - loss between -260 and -257. With LNP1 at 133
or more (the reset value is 256) the loss at such an L is 0 to 3, so the per-RE SINR must lie about eight octaves
(24 dB) below the capture's noise estimate. The estimate of an RE is the noisy channel estimate, so this needs a
fade at the same subcarrier on all four antennas, and lane 1 reads only subcarriers 1 and 9 of each RB. The three
cases of the bench that evaluate draw ten independent taps on each antenna, and their lowest index sum of
granularity 1 is 46 in any lane, so none came near -1.

3. The case
===========

The case ``deep_fade`` captures one symbol through two rays of equal power 3.6 us apart, the same on every antenna
but for one random gain each, at 40 dB (slot 4, symbol 6, comb 1, RBs 6 to 89 of carrier 0). Every antenna fades at
the same subcarriers, and the RS differences that the estimator takes for noise follow the rays' phase turn over
four subcarriers. Its values are listed below.

=============================== ==============================================================================
Quantity                        Value
=============================== ==============================================================================
``noise_log``                   801
Exponent                        8 in every RB
Lane-1 REs at the notch         subcarrier 1 of RBs 19 and 73 (P = 2, L = 32 + 512 - 801 = -257); subcarrier 9
                                of RB 60 (P = 3, L = -238)
Reset LNP (LNP1 = 256)          loss 0 at RBs 19 and 73, index sum -1
LNP1 = 30                       loss 20 at RB 60, index sum -1 in window 1
Evaluations on snapshot 0       reference CORESET (two symbols, interleaved), one symbol with levels 2, 4 and
                                8, three symbols with all four levels, under each of the two settings
=============================== ==============================================================================

The settings are held for each evaluation, because LNP changes only once every packet before it has been received.
The generator writes the case with ``make model``, checks that every one of the six evaluations reads an index sum
of -1 in lane 1 and that its packet differs under the mutant, and the model tests check the same on the committed
files. Under the mutant, the mean BLER of aggregation level 4 at granularity 1 of the reference CORESET falls from
60,002 to 59,801, and its worst BLER at level 8 from 31,364 to 29,960.

The bench run ``test=deep_fade`` replays the case. Sign-off allows twelve runs, so ``snapshot_order`` and
``snapshot_status`` now share one run, as ``errors`` and ``flag_missing`` do. ``snapshot_status`` reads STATUS
alone and does not count packets, so it runs unchanged after ``snapshot_order``.

4. The run on the mutant
========================

A copy of the tree with rtl/ patched by tests/mutants/lane_index_sign.patch (``patch -s -d rtl -p2``, as the
mutant proof's macro makes its copy) was built and run as ``make bench-verilator``. Every run passed except
``test=deep_fade``, which failed on all six packets:

.. code-block:: text

   ERROR deep_fade t=1143.293 ns: case deep_fade packet 0 word 2: e999eda9f462f5d5, expected ea62eda9f462f5d5
   ERROR deep_fade t=1350.710 ns: case deep_fade packet 1 word 1: fc9afd06fe2cfe5f, expected fcb7fd06fe2cfe5f
   ERROR deep_fade t=1633.930 ns: case deep_fade packet 2 word 1: fc80fda7fe26fea5, expected fca3fda7fe26fea5
   ERROR deep_fade t=2027.939 ns: case deep_fade packet 3 word 2: ffd4ffd7f462f5d5, expected ffd5ffd7f462f5d5
   ERROR deep_fade t=2235.356 ns: case deep_fade packet 4 word 2: ffd3ffd3f480f539, expected ffd4ffd7f480f539
   ERROR deep_fade t=2518.576 ns: case deep_fade packet 5 word 2: ffd3ffd7f43cf672, expected ffd4ffd7f43cf672
   BENCH FAIL deep_fade: 6 errors

The four-state simulator gave the same six errors on the copy. On the RTL, ``make bench`` with four threads passed
all 24 runs, the twelve of each simulator, in 15 s with the bench already built:

.. code-block:: text

   pass  build/bench/verilator.test=snapshot_order,snapshot_status.log
   pass  build/bench/verilator.test=deep_fade.log
   pass  build/bench/fourstate.test=snapshot_order,snapshot_status.log
   pass  build/bench/fourstate.test=deep_fade.log
   NOTE  deep_fade: 6 packets, 45 APB transfers (longest wait 4 pclk cycles), 5029 FFT words compared
   BENCH PASS

The patch now lies in tests/bench_bad/, and ``make bench-bad`` checks that the deep_fade run refuses it, beside the
late flag_missing copy.

5. Mutation check before and after
==================================

The same sign-off groups ran on commit 044d704 (before) and on 8aca812 (after), with four jobs. The draw is the
same, and only mutant 29 changed its verdict, as the table below shows.

================================= ================================== ==================================
Item                              Before (044d704)                   After, r26 (8aca812)
================================= ================================== ==================================
bench                             12 runs pass, 89 s                 12 runs pass, 118 s
Simulation time of all runs       4.56 s                             4.21 s
Mutants, all modules              28 of 30 caught, 1 equivalent      29 of 30 caught, 1 equivalent
Mutants, control logic            17 of 20 caught                    17 of 20 caught
Mutant 29                         survived                           caught by test=deep_fade
Survivors                         2, 29, 93, 98, 107                 2, 93, 98, 107
Check time                        308 s                              320 s
================================= ================================== ==================================

Some lines of the report of r26:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 118 s
   PASS  mutants      2 of 2 items passed, 320 s
   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   29,all,caught,test=deep_fade,"rtl/rlm_sinr_lane.sv:249: bit 0 of a constant inverted in 'index_sum[g] < 0', ..."

Survivors 2, 93, 98 and 107 are those of release 2.1 before this run. The lock check of the same run failed,
because the tree does not yet hold the locked limits file of the north-south derivative
(signoff/redhead_rlm_ns.limits.toml). No file of this change is locked, and the run's verdict was therefore
SIGNOFF FAIL, with design, bench and mutants passed.

6. Mutant proofs
================

Mutant 29 has left ``MUTANT_PROOFS``, with its harness, miter and bad input, since the bench now catches it. The
first ``make mutant-proofs-bad`` of this run failed on the bad input ``capture_queue_single`` with a trace that
violates the step task's assumption. The same happened on commit 044d704, in five of seven runs of that case on
either tree, so it was not new. The solver's counterexample is sound, but the three bits of ``cap_count`` kept one
hierarchical name after the nets were split, so the witness gave them one path and the simulated trace set only
one of them. With that name dropped, the case was refused in each of its runs. The results are listed below, each
run beside the other with two jobs apiece.

=============================== ================================================ ==========
Command                         Result                                           Time
=============================== ================================================ ==========
``make mutant-proofs``          five proofs pass                                 1,154 s
``make mutant-proofs-bad``      eight bad inputs refused                         735 s
``make bench-bad``              both bad copies refused                          1,151 s
=============================== ================================================ ==========

7. Commands
===========

The commands of the run were these, from the root of the tree.

.. code-block:: text

   make model-cases
   make bench TOOL_THREADS=4
   make bench-verilator BUILD=<folder> TOOL_THREADS=4      (in the patched copy)
   signoff run signoff/redhead_rlm.toml --only lock,design,bench,mutants -j 4 -D build=build --out build/signoff/mut
   make mutant-proofs
   make mutant-proofs-bad
   make bench-bad

8. Not covered
==============

The case reaches an index sum of -1 at granularity 1 in 12 lane reads, nine of them in lane 1. The sign test of
the other lanes and of granularity 0 is the same logic, but no mutant of it was drawn. Sign-off's coverage check,
run alone afterwards, passed with 1,251 of 1,251 lines and 469 of 469 branches. The gate-level runs and the
layout checks of sign-off were not run.
