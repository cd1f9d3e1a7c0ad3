=================
Redhead-RLM runs
=================

1. Run table
============

Every run that decided something is listed below, in order. Timing is the slow-corner (SS) setup WNS and TNS of
the functional mode and the fast-corner (FF) hold WNS, from the flow's own extraction unless the row says sign-off.
Overflow is the global router's, DRC the router's own count, and area the standard-cell area without macros. Each
run that changed the design has a record of its own in this folder. Runs r03 to r05 were made from the working
tree just before the commit named, which holds the same files. Up to run r27 every run is of level ``redhead_rlm``; from
release 2.2 on, the stage column names the level of each run.

.. list-table::
   :header-rows: 1
   :widths: 6 9 14 10 9 9 9 7 10 17

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Decided
   * - r01
     - 9f44b22
     - synthesis
     - +3 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 10,909 (with macros)
     - six of eight banks kept: row R15, see r01_first_synthesis.rst
   * - r02
     - 3709c14
     - synthesis
     - -58.5 (ideal clocks, no repair)
     - -4,880
     - not run
     - not run
     - not run
     - 8,243
     - eight banks, 51,290 cells, ``LANES`` = 8
   * - r03
     - 3709c14, flow of b20f4a5
     - placement
     - +22.0
     - 0
     - -12.7 (before the tree)
     - not run
     - not run
     - 9,775
     - floorplan and regions hold (densest bin 59.7%)
   * - r04
     - b20f4a5
     - GDS
     - +18.2
     - 0
     - +8.8
     - not recorded
     - 0
     - not counted
     - shift mode fails on scan_en: see r04_shift_constraints.rst
   * - r05
     - 5745c5f
     - GDS, full sign-off (full1)
     - +42.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - not recorded
     - 0 (sign-off DRC 2,201)
     - 10,669
     - port buffers, slew, V6 spacing: see r05_first_signoff.rst
   * - r06
     - 7ad8375
     - GDS
     - +23.3
     - 0
     - +8.8
     - not recorded
     - 0
     - not counted
     - every port buffered, slew margin
   * - r07
     - 1c805e3
     - GDS, full sign-off (full2)
     - +23.1 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0 (18 gcell edges over adjusted capacity, all with free tracks)
     - 0 (sign-off DRC 0)
     - 10,821
     - scan-enable slew: see r08_signoff.rst
   * - r08
     - 6002e17
     - GDS, full sign-off (full3)
     - +23.2 (sign-off)
     - 0
     - +7.6 (sign-off)
     - not recorded
     - 0 (sign-off DRC 0)
     - 10,822
     - SIGNOFF PASS
   * - r09
     - b37a079
     - ``make signoff`` from a clean checkout
     - +23.2 (sign-off)
     - 0
     - +7.6 (sign-off)
     - not recorded
     - 0 (sign-off DRC 0)
     - 10,822
     - SIGNOFF PASS, 29 checks with record; own checks pass (37 minutes)
   * - r10
     - 0dbfefd
     - GDS, full sign-off (base)
     - +23.2 (sign-off)
     - 0
     - +7.6 (sign-off)
     - not recorded
     - 0 (sign-off DRC 0)
     - 10,822
     - SIGNOFF PASS with the outline goal (die 32,805 um2); the layout equals r08. Drop by location and power
       by part (specification, section 8.3); the 862 undecided points of the rtl check by register
   * - r11
     - 21edf74
     - GDS, full sign-off with ``--record`` (r11)
     - +20.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - not recorded
     - 0 (sign-off DRC 0)
     - 10,817
     - spare cells, FFT stages at their edges: SIGNOFF PASS, 29 checks; no bin over 60%; worst paths and cell
       growth in r11_paths_and_cells.rst
   * - r12
     - 573d435
     - ``make signoff`` from a clean clone, then ``signoff run --release``
     - +20.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - not recorded
     - 0 (sign-off DRC 0)
     - 10,817
     - release candidate at 573d435: SIGNOFF PASS in both runs, 30 checks, nothing pending; CI failed there,
       so release 1.0 moved to r15; see r12_release.rst
   * - r13
     - 26288d6
     - metal-only fix with one spare NOR2 on a copy of the routed layout
     - +14.5
     - 0
     - +7.4
     - not recorded
     - 0 (sign-off DRC 0)
     - 10,817
     - trial only, not the release: four nets rerouted, no cell moved, fixed netlist proved equal to the patched
       RTL; sign-off routing, LVS and DRC pass; see r13_eco_trial.rst
   * - r14
     - 26288d6
     - the views at a test top in OpenROAD
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0 (top)
     - none added
     - 189 sampled pins routed, supplies joined only by strap pieces across the block's edge; model arcs within
       0.6 ps of the block but ``res_ready`` (6.3 ps); see r14_top_trial.rst
   * - r15
     - 26288d6
     - ``make signoff`` from a clean clone, then ``signoff run --release``
     - +20.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - not recorded
     - 0 (sign-off DRC 0)
     - 10,817
     - release 1.0 at the commit that mends CI: SIGNOFF PASS in both runs, nothing pending, CI 7 of 7; see
       r15_release.rst
   * - r16
     - 82537d3
     - release 1.1: metal-only change on the routed layout of 1.0, ``signoff run --record`` of its configuration
     - +20.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - not recorded
     - 0 (sign-off DRC 0)
     - 10,817
     - nine spares wired, no cell added, moved or resized, 31 nets rerouted (bound 35); SIGNOFF PASS with
       ``[frozen]``; the new test fails on 1.0; see r16_release_1.1_eco.rst
   * - r17
     - 862c644
     - ``make signoff`` of both releases from a clean clone, ``signoff run --release`` of 1.1
     - +20.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - not recorded
     - 0 (sign-off DRC 0)
     - 10,817
     - release 1.1: SIGNOFF PASS for both configurations, own checks and 19 bad inputs pass, release run PASS,
       CI 10 of 10; see r17_release_1.1.rst
   * - r18
     - fb3d89c (sign-off), 72ef290 (proofs), 862c644 (DRC seeds)
     - source of release 2.0 without layout (sign-off lock, design, bench, coverage and mutants); sign-off DRC of
       release 1.1 with further seeds, own checks on its ECO netlist
     - not laid out
     - not laid out
     - not laid out
     - none
     - 0 (sign-off DRC of 1.1, seeds)
     - not laid out
     - release 1.1 folded into the source with ID 0x524C4D02; word 0 sweep and bench-bad; five mutant proofs pass;
       all 45 DRC windows of the 1.1 change read with no violation; latency bad input fixed; see r18_source_2.0.rst
   * - r19
     - e131b88, ffb33db
     - routed layouts of the 2.0 source with gated SRAM clocks, with and without HB delay cells; sign-off
       power, clocks, slack and electrical on the second
     - +26.4 (sign-off)
     - 0
     - +8.2 (sign-off)
     - not recorded
     - not run
     - 10,540
     - SRAM clocks gated (views 26.9 to 4.6 mW, total 41.6 mW); hold repair in its own stage with HB cells
       (10,256 to 7,706 hold buffers); leakage 1.2706 mW over 1.0's, threshold swaps added; see
       r19_sram_clocks_and_hold.rst
   * - r20_pdn_base
     - 69ec62d
     - GDS and views of the 2.0 source with the grid of release 1.0; sign-off power and IR
     - +40.5
     - 0
     - +8.8
     - not recorded
     - 0
     - 10,939
     - reference for r20_pdn: drop 5.87 mV (0.84%) on VDD; models' ``res_ready`` hold arc 4.4 ps over the block at
       SS; see r20_pdn.rst
   * - r20_pdn
     - 923c03b (layout), 60b5873 (views)
     - GDS and views of the 2.0 source with M9 to the north and south edges; sign-off routing, grid, macros, power,
       IR, DRC and LVS; test top
     - +40.5
     - 0
     - +8.8
     - not recorded
     - 0 (sign-off DRC 0, 72 windows)
     - 10,939
     - M9 straps on the north and south edges, drop unchanged at 0.84%; the test top abuts all 74 strap ends with
       no strap piece; models written with gate inputs one by one, ``res_ready`` within 0.1 ps; see r20_pdn.rst
   * - r21a
     - fefee15
     - routed layout of the release 2.0 source with every change; whole sign-off
     - +21.6 (sign-off)
     - 0
     - +9.1 (sign-off)
     - not recorded
     - 0 (sign-off DRC 0)
     - 10,141
     - SIGNOFF FAIL on the die-area goal alone: the floorplan had sized a smaller die from the smaller netlist; the
       outline of 1.0 is now frozen in the floorplan; see r21_release_2.0_layout.rst
   * - r21b
     - 2b1c763
     - routed layout of the release 2.0 source on the frozen outline; whole sign-off with ``--record``, own checks,
       test top
     - +29.3 (sign-off)
     - 0
     - +8.5 (sign-off)
     - not recorded
     - 0 (sign-off DRC 0)
     - 10,120
     - SIGNOFF PASS, 29 checks; 40.3 mW, 2,858 hold buffers (384 on scan inputs), leakage 1.2294 mW; own checks and
       21 bad inputs pass; runs/signoff.csv renewed; see r21_release_2.0_layout.rst
   * - r22
     - eca17ed
     - ``make signoff`` from a clean clone, ``signoff run --release``, CI; releases 1.0 and 1.1 rebuilt at 862c644
     - +29.3 (sign-off)
     - 0
     - +8.5 (sign-off)
     - not recorded
     - 0 (sign-off DRC 0)
     - 10,120
     - release 2.0: SIGNOFF PASS with 30 checks and the record, own checks and 27 bad inputs pass, release run PASS,
       CI 11 of 11; see r22_release_2.0.rst
   * - r23a
     - d0180e7
     - routed; sign-off timing, power and structure groups only
     - +25.5 (sign-off)
     - 0
     - +8.8 (sign-off)
     - not recorded
     - not run
     - 10,231
     - the release 2.0 source at 833 ps: 28 endpoints fail at placement (noise squarer, candidate product, D chain),
       none after repair; 45.6 mW; see r23_source_2.0_at_833.rst
   * - r23b
     - 7b8554b
     - routed, flow's own timing
     - +13.1
     - 0
     - +8.7
     - not recorded
     - not run
     - 10,277
     - padding beside bank 2 takes the densest bin from 59.5% to 55.9%; a partial blockage gave 64.9% and was not
       taken; see r23_source_2.0_at_833.rst
   * - r24
     - 5a26c11
     - routed; whole sign-off with ``--record``
     - +18.9 (sign-off)
     - 0
     - +5.9 (sign-off)
     - not recorded
     - 0 (sign-off DRC 3 of 3)
     - 10,606
     - release 2.1 source at 833 ps: SIGNOFF PASS with 28 checks, 46.96 mW, 3,137 hold buffers (365 on scan inputs),
       SLVT 3.8%, densest bin 56.9%; placed WNS -25.2 ps; runs/signoff.csv renewed; see r24_release_2.1_layout.rst
   * - r25
     - f9464d4
     - ``make signoff`` from a clean clone, ``signoff run --release``, CI
     - +18.9 (sign-off)
     - 0
     - +5.9 (sign-off)
     - not recorded
     - 0 (sign-off DRC 3 of 3)
     - 10,606
     - release 2.1: SIGNOFF PASS with 30 checks and the record, own checks and 33 bad inputs pass, release run PASS,
       CI 11 of 11; the layout repeated r24 exactly; see r25_release_2.1.rst
   * - r26
     - 8aca812, proofs at edc37db
     - sign-off lock, design, bench and mutants groups; mutant proofs, their bad inputs and the bench's bad copies
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - sign-off mutant 29 caught by the new bench run ``deep_fade`` (29 of 30 and 17 of 20 caught, survivors 2, 93,
       98 and 107), RTL unchanged; mutant proofs 5 of 5, bad inputs 8 of 8; lock check failed on the branch, which did
       not hold the derivative's limits file; see r26_mutant_29.rst
   * - r27
     - f9464d4, flow of 4b040c5
     - routed, views and stand-alone SDC reads; sign-off slack group only
     - +14.6
     - 0
     - +8.4
     - not recorded
     - not run
     - 10,606
     - the project's timing counts each port budget from the reference register's arrival as sign-off does; FF setup
       WNS +181.2 ps (was +171.0 on ``res_data``), stand-alone read within 0.8 ps, bound back to 5 ps; layout
       unchanged; see r27_sdc_read.rst
   * - r28
     - 31db684 to 28d78c7
     - ``redhead_rlm``: clean build of f9464d4 and the two-level flow, routed and views; ``redhead_rlm_ns``: four
       routed layouts (ns1 to ns4), own checks on ns4
     - +15.5 (ns4)
     - 0
     - +6.2 (ns4)
     - 0 (11 gcell edges over adjusted capacity, all with free tracks)
     - 0 (ns3: 72)
     - 10,638 (ns4)
     - ``redhead_rlm`` gives the routed DEF of 2.1 byte for byte; ``redhead_rlm_ns`` placed -25.1 ps, densest bin
       56.2%; edge-fed drop 2.7% with the turned grid of 2.1, 1.42% with twice the M8 straps (ns4), channels keep
       their M7; own checks and bad inputs pass; see r28_ns_layouts.rst
   * - r29
     - 28d78c7
     - ``redhead_rlm_ns``: whole sign-off of ns4
     - +19.5 (sign-off)
     - 0
     - +5.8 (sign-off)
     - not recorded
     - 0 (sign-off DRC 3 of 3)
     - 10,638
     - SIGNOFF FAIL on the record alone, which held no figures of the level; 29 checks passed; 47.07 mW, drop
       0.27%; see r29_ns_signoff.rst
   * - r30
     - a8fafa9
     - both levels: ``make signoff`` from a clean clone, ``signoff run --release``, CI
     - +18.9, +19.5 (sign-off)
     - 0
     - +5.9, +5.8 (sign-off)
     - not recorded
     - 0 (sign-off DRC 3 of 3 on each)
     - 10,606, 10,638
     - release 2.2: SIGNOFF PASS on both levels with 30 checks and the record, every own check and bad input of
       both, release runs PASS, CI 16 of 16 in 943 s; both layouts repeated runs r24 and r29; see
       r30_release_2.2.rst
   * - r31
     - af1fc0e, 780d8c4
     - ``redhead_rlm_wide``: placements w1 and w1u, routed layouts w1 and w2 (ECO)
     - +7.3 (w2, flow's extraction)
     - 0
     - +9.2 (w2, flow's extraction)
     - 0 (90 congested gcells at placement, estimate)
     - 0
     - 10,690 (w2)
     - R180/MX kept (+3.2 ps placed, densest bin 55.9%, against +2.6 ps and 57.2% for R0/MY); RTL frozen at af4e9aa;
       first sign-off of w1 missed hold by 0.5 ps at FF (APB write data into the BLER table), closed by the ECO stage
       with 393 buffers at a 2 ps margin; released DEF digests held; see r31_wide_layouts.rst
   * - r32
     - 780d8c4, 60f309f
     - ``redhead_rlm_wide``: whole sign-off of w2 with ``--record``, own checks
     - +14.2 (sign-off)
     - 0
     - +8.8 (sign-off)
     - not recorded
     - 0 (sign-off DRC 3 of 3)
     - 10,690
     - SIGNOFF PASS with 29 checks, record written; 44.92 mW (SRAM views 2.6 mW against 5.0), drop 0.43%, 3,963
       hold buffers (368 on scan inputs); every own check and bad input passed, grid comparison and proof
       included; see r32_wide_signoff.rst
   * - r33
     - c4dba5e
     - three levels: ``make signoff SIGNOFF_RELEASE=1`` from a clean clone, CI
     - +18.9, +19.5, +14.2 (sign-off)
     - 0
     - +5.9, +5.8, +8.8 (sign-off)
     - not recorded
     - 0 (sign-off DRC 3 of 3 on each)
     - 10,606, 10,638, 10,690
     - release 2.3: SIGNOFF PASS with the release bars on all three levels, 30 checks each with the record, every
       own check and bad input, in 121 minutes; CI 26 of 26 in 686 s; every layout repeated its release or run r32;
       a first attempt with six sign-off runs side by side ran out of memory and is not counted; see
       r33_release_2.3.rst
   * - r34
     - 35f7476, c505886
     - three levels: layouts of the 2.4 netlists, sign-off with ``--record`` and own checks
     - +20.4, +27.8, +18.1 (sign-off)
     - 0
     - +6.4, +9.3, +9.1 (sign-off)
     - not recorded
     - 0 (sign-off DRC 3 of 3 on each)
     - 10,709, 10,686, 10,686
     - source 2.4: a capture is ready at the head of its queue; SIGNOFF PASS with 29 checks on each level; the
       wide level no longer needs its ECO stage; a fifth mutant survivor paired with its existing proof; see
       r34_source_2.4.rst
   * - r35
     - a9613d6
     - three levels: ``make signoff SIGNOFF_RELEASE=1`` from a clean clone, the wide level again alone, CI
     - +20.4, +27.8, +18.1 (sign-off)
     - 0
     - +6.4, +9.3, +9.1 (sign-off)
     - not recorded
     - 0 (sign-off DRC 3 of 3 on each)
     - 10,709, 10,686, 10,686
     - release 2.4: SIGNOFF PASS with the release bars on all three levels, 30 checks each with the record, every
       own check and bad input; the wide level's first sign-off run was stopped when the machine ran out of memory
       and passed when run again alone; every layout repeated run r34; CI 26 of 26 in 525 s; see
       r35_release_2.4.rst
