==========================
Redhead-RLM design review
==========================

1. Result
=========

The architecture plan was reviewed against the requirements alone, by working concrete cases through it. Each row
below holds one failing case, its severity, the fix that the plan now carries and the test or run that covers it.
Rows R1 to R14 come from the first review of the plan, and row R15 from the first synthesis of the whole block.
Rows V1 to V4 come from a second reading of the plan, in which nothing was run. Rows F1.1-a to F1.1-d come from the
review of release 1.1 (commit 862c644), which also found that the ID register read the same in releases 1.0 and
1.1. The source of release 2.0 gives ID 0x524C4D02, which the bench checks in runs ``regs`` and ``workload``. Rows
2.0-R15 to 2.0-R19 come from the review of the plan for release 2.0 (power and area recovery), whose numbering
continues from the first review, so 2.0-R15 is not R15. Rows 2.1-R20 to 2.1-R23 come from the review of the plan for
release 2.1 (the 1.2 GHz speed grade) in the same way, and rows 2.2-R24 to 2.2-R27 from the review of the plan for
release 2.2 (the north-south level ``redhead_rlm_ns``), and rows 2.3-R28 to 2.3-R33 from the review of the plan for
release 2.3 (the wide-bank level ``redhead_rlm_wide``). The status column gives the final state of each finding
with the run that covers it.

2. Findings
===========

The table below lists every finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A capture wrote four banks every cycle for 252 cycles, so no eight-bank read window could issue, and a
       per-bank wait inside the read pipeline split a window from its CCE tag.
     - high
     - The estimator writes all eight banks of a row in one cycle, never in two consecutive cycles. A window waits
       only before its bank address register and carries one valid bit.
     - bench run ``workload`` (captures overlap evaluations, packets compared bit-exactly)
     - met: ``workload`` passes bit-exactly with captures overlapping evaluations (sign-off bench 16 of 16, runs r11
       and r12)
   * - R2
     - An APB write issued during a compute reset was held and executed after it, and an acknowledge cleared by the
       reset was caught by the other domain only part of the time.
     - high
     - Reset states are synchronized into both domains, the handshake has four phases with a level acknowledge, and
       the ``clk`` half copies the transfer in its first cycle.
     - bench runs ``reset_clk`` and ``reset_pclk``
     - met: ``reset_clk`` and ``reset_pclk`` pass in both simulators and in the sign-off bench (runs r11 and r12)
   * - R3
     - ``scan_en`` was held by case analysis in both modes, so its network was never timed.
     - high
     - In ``shift`` mode ``scan_en`` has an input delay against the 100 MHz clocks and is buffered as a tree.
     - ``signoff run --early``; sign-off timing in ``shift`` at both corners
     - met: shift setup +725.2 ps and hold +6.4 ps at sign-off (run r11); ``--early`` passes in CI
   * - R4
     - A grid sized for 21 mW of SRAM alone would drop 4 to 5% with the logic's 30 mW.
     - high
     - The grid is sized for about 51 mW on an M8 and M9 mesh.
     - placed power report; sign-off ``ir``
     - met: sign-off ``ir`` 0.84% (5.9 mV) at 64.3 mW of workload power (run r11); the grid is derived again at that
       power in the specification, section 8.3
   * - R5
     - Over the bank block M6 carried the pass-through, the write data and control, 98% of its usable tracks.
     - high
     - A write corridor below the bank block feeds the channels from the south. Only the pass-through crosses the
       bank block, with no M6 power straps there.
     - global-route congestion map of the first placed run
     - met: layout r11 routes with no router violation, sign-off ``routing`` 6 of 6
   * - R6
     - A register-depth count would give 4 cycles whatever the arbitration did, and a read delayed inside the
       pipeline would reach the lane at edge 5 unseen.
     - high
     - Arbitration acts before the bank address register. An RTL assertion checks exactly four cycles.
     - the assertion in every bench run; the workload monitor's figure; the netlist depth check
     - met: the assertion holds in every run of the project's own builds (both simulators, assertions on); the
       workload monitor and the netlist depth check both give 4 (run r11)
   * - R7
     - The BLER table in MY at the east edge faced its pins away from the candidate engine.
     - medium
     - The table is R0 in the north-east corner with its pins facing west.
     - floorplan check in CI (pin sides, macro orientation)
     - met: the table is R0 at the north-east corner; the floorplan check passes 22 of 22 rules (run r11)
   * - R8
     - At six or seven lanes the window start takes four values, which the half swap cannot serve.
     - medium
     - The design is for eight lanes, and the RTL stops at elaboration for any other value.
     - cell count of the first synthesis with ``LANES`` = 8
     - met: ``LANES`` = 8, 51,319 synthesized cells (runs r11 and r12)
   * - R9
     - The result budget left out the setup uncertainty (443 ps, not 471 ps), and a path from ``res_ready`` through
       the FIFO to the outputs would fail.
     - medium
     - ``res_ready`` drives a skid register only, and the stream's outputs come straight from registers.
     - sign-off timing on the ``res_`` ports; bench run ``backpressure``
     - met: sign-off slack on the ``res_`` ports passes (run r11); ``backpressure`` passes
   * - R10
     - With ``res_ready`` held low, both snapshots became reserved when the next capture's occasion came, and the bus
       cannot stall.
     - medium
     - A capture that cannot write at its occasion ends as missed and is counted, and its evaluations report an
       invalid packet (see V2).
     - bench run ``backpressure`` across three or more captures
     - met: ``backpressure`` sees three captures missed and their packets marked invalid (runs r11 and r12)
   * - R11
     - A register behind a clock gate saw no edge during a synchronous reset and kept its power-up value.
     - medium
     - The clock-gate wrapper enables its clock while the domain's synchronized reset is asserted.
     - four-state reset simulation; sign-off ``gatesim`` from random starts
     - met: the four-state reset check passes, and fails when a reset is taken out; sign-off ``gatesim`` 24 of 24
       (run r11)
   * - R12
     - The throughput figure excluded an internal event and started after the APB acknowledge.
     - medium
     - The count starts at the first ``clk`` edge after the APB setup phase, and the excluded interval is seen at the
       ports.
     - bench run ``workload``, ``FIGURE coreset_cycles``
     - met: ``FIGURE coreset_cycles 282`` (limit 650, runs r11 and r12)
   * - R13
     - Lanes, gather and accumulators all placed north of the bank block reached 66 to 76% density.
     - medium
     - The lanes spread over a band about 150 um wide, and the accumulators and candidate engine move east.
     - placement density report of every placed layout (``make place-report``)
     - met: the densest bin had come from the second FFT stage, which global placement left in channel B. Started at
       the east edge, it leaves no bin over 60% (densest 59.3%, run r11; r08 had 61.1%)
   * - R14
     - The unit budget left out about 1,200 port buffers and 1,900 hold buffers.
     - medium
     - These cells are planned and reported apart from the synthesized count.
     - cell counts by kind from the first placed run
     - measured: 51,244 logic cells at synthesis against 69,078 placed cells (run r11), of which 1,236 are port
       buffers, 10,256 hold buffers, 1,053 clock buffers and 606 spare cells (runs/r11_paths_and_cells.rst)
   * - R15
     - At the first synthesis of the whole block, banks 1 and 5 only ever held DMRS subcarriers (offsets 1, 5 and 9
       of each RB, held in bank k mod 8). With the DMRS mask, these banks, lanes 1 and 5 and their read path never
       reached an output and were removed, so six of the eight grid SRAMs survived.
     - high
     - The mutual information is averaged over all 12 subcarriers of every RB, so every bank and lane serves the
       result. Window 0 uses all eight lanes and window 1 lanes 0 to 3, a CCE sums 72 RE-equivalents in 17 bits and
       the mean scale is 910.
     - synthesized netlist keeps eight ``fakeram_256x64``, and bench run ``workload`` is bit-exact against the model
     - met: the netlist keeps eight ``fakeram_256x64`` (runs r02 to r12)
   * - V1
     - Capture A and evaluation E1 on snapshot 0, then capture B and evaluation E2 on snapshot 0 queued while E1
       runs: with a reservation held until every queued evaluation ended, B waited for E2 and E2 for B.
     - high
     - A capture waits only for the evaluations queued before it. Evaluations queued after it wait for it.
     - bench run ``snapshot_order``
     - met: ``snapshot_order`` passes (runs r11 and r12)
   * - V2
     - A capture that skipped its occasion matched the same slot and symbol in the next frame, where no reference
       signal was sent, and its evaluation reported a false out-of-sync.
     - high
     - A capture that misses its occasion ends as missed and is never matched again. Its evaluations return packets
       marked invalid.
     - bench run ``backpressure``
     - met: ``backpressure`` passes (runs r11 and r12)
   * - V3
     - A compute reset of one or two cycles during a pending APB write let the write take effect while the ``pclk``
       half answered PSLVERR, or was never seen by the ``pclk`` half.
     - high
     - The compute domain holds a reset flag until the ``pclk`` half acknowledges it, and executes nothing until the
       old request has been seen low.
     - bench run ``short_reset``
     - met: ``short_reset`` passes (runs r11 and r12)
   * - V4
     - The flag rule was missing, and "per hypothesis" could mean two or six worst and mean pairs, so the block and
       the L1 controller could disagree on link failure.
     - medium
     - Worst and mean are given per aggregation level and granularity. Register FLAGCFG names the level and
       granularity of each flag, which compares the worst BLER with Q_out or Q_in.
     - bench runs ``workload`` and ``coreset_configs`` (flags compared with the model)
     - met: flags are compared bit-exactly in ``workload`` and ``coreset_configs`` (runs r11 and r12)
   * - F1.1-a
     - The flag_missing test read ERR after word 0 of the flagged packet had moved, with the rest of the packet
       held, so a design that set ERR bit 5 a few cycles after word 0 moved still passed, although the interface
       specification sets the bit at the latest in that cycle.
     - medium
     - A word 0 sweep times the ERR read's access edge against the edge at which word 0 moves, from three edges
       before to two after, and fails a read one edge or more after it that lacks the bit. The block specification
       (section 7) now gives the edge at which an access acts, and the collision sweep measures its step instead of
       expecting the present design's edge.
     - bench run ``errors,flag_missing``; ``make bench-bad`` (a copy that sets the bit in the cycle after word 0
       moved)
     - met: the bad copy is refused by the word 0 sweep and the bench passes in both simulators (run r18). A copy
       that sets the bit one cycle after the present design still meets the specification (word 0 moves at least
       three edges after the set) and passes.
   * - F1.1-b
     - Mutant ``flags_load`` stuck at 1 in the logic of ``missing_q`` survived the bench with no proof, and the
       proofs of release 1.0's four survivors were not rerun after ``rlm_candidate`` and ``rlm_regs`` changed.
     - medium
     - The mutant reaches no output, because an evaluation is launched only when the result FIFO has room and the
       header is pushed in the cycle after the flags load. A formal proof of equivalence (``candidate_flags_load``)
       shows it, with a second task that proves the room condition on the job control, engine and FIFO.
     - ``make mutant-proofs`` (five proofs) and ``make mutant-proofs-bad`` (eight bad inputs)
     - met: all five proofs pass on the source of release 2.0 and all eight bad inputs are refused, the two new
       ones among them; the mutation check leaves the same six survivors (run r18)
   * - F1.1-c
     - The sign-off DRC of release 1.1 read 72 of 357 windows, and whether they held the change's wires was not
       known.
     - medium
     - The windows that the change's new or moved wires and its spares touch are listed from the two DEFs
       (scripts/eco_windows.py), and the sign-off DRC of the 1.1 configuration is run with further seeds.
     - sign-off DRC of commit 862c644 with seeds 1 and up
     - met: 45 windows hold the change; run r17 read 17 of them and the runs with seeds 1 to 14 the other 28, each
       with no violation (run r18)
   * - F1.1-d
     - The four-state reset check, the bank-to-lane latency and the netlist depth were not run on the ECO netlist
       of release 1.1.
     - low
     - Each is run on a build of commit 862c644.
     - ``check-depth`` and ``check-xcheck`` on the ECO netlist; ``check-latency`` on the patched RTL
     - met in part: netlist depth 4 stages and no control output unknown after reset on the ECO netlist, latency 4
       cycles on the patched RTL. The latency monitor names RTL hierarchy, so it cannot run on a netlist. The
       latency check's bad input had never simulated (its log path was relative), which is now fixed (run r18).
   * - 2.0-R15
     - A bare ICGx1 on the 25 fF SRAM clock pin gives about 290 ps of slew at SS, against the 60 ps that sign-off
       allows at a clock pin, and makes the macro edge late, so SRAM-input hold at FF would fail and need about 1,270
       more hold buffers.
     - high
     - The gate leaves the clock net before the tree is built, is fed from the ungated tree three levels above the
       flops nearest the macro pin, and drives the pin through a BUFx4 beside it. Neither is balanced by the tree
       builder. flow/sram_clock_report.tcl reports each SRAM's pin arrival, slew, lead and input hold.
     - SRAM clock report at 5_cts and of the routed layout; sign-off ``clocks`` and hold at FF; hold buffers on SRAM
       inputs in the cell-growth report
     - met in part: pin slew 63.7 ps at SS and 31.0 ps at FF (as release 1.0's 64.1 and 31.2), the macro edge ahead
       of its registers by 19 to 36 ps at SS and 12 to 27 ps at FF, SRAM-input hold +12.6 ps at FF, 424 hold buffers
       on SRAM inputs against 800, sign-off clocks 16 of 16 and hold +8.5 ps (run r21). The lead is not the about 50
       ps of the plan; a feed four levels up gave 39 to 106 ps and cost 12 ps of setup, and was not taken.
   * - 2.0-R16
     - At 0.080 um2 a hold buffer, 5,000 hold buffers leave the cell area at about 10,395 um2, over the 10,300 um2
       goal, before the new gates and lockup latches are added.
     - high
     - Clock gates on 1,084 register bits with a shared load enable (49 gates, 1,043 multiplexers removed), hold
       repair with the kit's delay cells, and crossings between leaves left to hold buffers instead of latches.
       Downsizing by ``repair_timing -recover_power`` changed no cell; threshold swaps on the routed layout recover
       leakage, not area.
     - cell-growth report by kind; sign-off goal ``cell_area_um2``
     - met: 10,120.2 um2 with 2,858 hold buffers of 206.5 um2 (run r21)
   * - 2.0-R17
     - Stitching only after the clock tree would leave no chains at placement, so the spare-cell stage's tracing and
       the placed chain rule would fail.
     - medium
     - Chains are stitched at placement as before and reordered by clock leaf in stage 5_2_scan_order, keeping
       members, ends, lengths and spare pairs. The chain rule runs on the clock-tree and routed DEFs too, and the scan
       shift runs through every chain of the routed netlist. The ``[[inserted]]`` reason says so.
     - ``make check-floorplan`` (CI, placed DEF), ``check-chains`` and ``check-chains-bad`` (clock-tree and routed
       DEFs), ``check-scan-routed`` and its bad input
     - met: every rule passes on the three layouts and each bad input is refused; 384 hold buffers on scan inputs
       against 6,034 (run r21)
   * - 2.0-R18
     - Running the M8 straps, which run west to east, to the die edge would meet the abutting FFT and PDSCH blocks,
       and the top's grid stops about 1 um outside the block, so strap pieces would still be needed.
     - medium
     - Only the M9 straps run to the north and south edges. M8 keeps its inset. The pitch, offset and width are given
       in the integration notes (section 2), and the test top draws its facing M9 straps to the block edge.
     - ``make top-trial`` and ``top-trial-bad``; DRC of the trial's merged GDS
     - met in part: the test top meets all 74 strap ends by abutment with no strap piece (runs r20, r21). The KLayout
       deck read M6 to M9 of the merged GDS in strips across both edges with no M8, V8 or M9 marker; on all layers it
       did not finish, so the lower layers of a merged top are unchecked.
   * - 2.0-R19
     - The plan held the bench of release 1.1, which reads ID 0x524C4D01, so every run on the 2.0 RTL would fail.
     - medium
     - The bench and cases are those of the release 2.0 source, held fixed (locked) for the release.
     - ``signoff run --only lock,design,bench`` on the release 2.0 source
     - met: lock, design (14 of 14) and bench (16 of 16) pass on the source (run r18, lock 2 of 2) and with the
       locked bench (run r21, lock 3 of 3)
   * - 2.1-R20
     - In 2.0 ``res_data`` and ``res_last`` load through flip-flop enables on ``~res_valid | res_ready``, so
       ``res_ready``, with 335 ps inside the block at 833 ps, drives 61 endpoints and misses by about 60 ps.
       Turning the skid register's clock gate into multiplexer selects would double that load.
     - high
     - ``res_ready`` drives only a registered select, ``res_valid`` and the full flags of two output registers,
       which take packet words on registered conditions. ``res_data`` and ``res_last`` leave through one 2:1
       multiplexer. Hold delay sits on the FIFO side, and the skid register keeps its clock gate.
     - sign-off slack on the ``res_`` ports at SS and 833 ps; the locked backpressure and flag_missing runs
     - met: ``res_ready`` loads 4 flip-flops in place of 68 endpoints, whose worst slack after the tree rose from
       +18.3 to +30.8 ps; sign-off setup at SS +18.9 ps overall; bench 16 of 16 (run r24)
   * - 2.1-R21
     - The plan took one worst path per path group, which hides most endpoints: 2,049 had under 108 ps at 941 ps,
       about 1,080 on the D chain, where any added stage makes D = 10.
     - high
     - Every endpoint under the bound is listed by unit and register (``make endpoints-STAGE``) at the first
       synthesis at 833 ps and after the RTL change. The noise squarer and the lane power sum gain stages, the
       candidate product is summed in two halves, and the candidate engine keeps its own copy of the job
       descriptor. The D chain keeps its nine cycles, and a monitor in the workload run prints D.
     - ``make endpoints-4_place``; sign-off timing at SS; ``check-latency`` and its bad input
     - met in part: 28 endpoints failed at placement on the release 2.0 source (run r23) and 27 on the 2.1 source,
       in other registers (run r24), and none after repair; sign-off setup at SS +18.9 ps; D = 9 and bank-to-lane 4 in
       the workload run. The retiming of the D chain and the estimator's descriptor copy were written but not
       taken, because their bench had not finished (section 5.4 of the README).
   * - 2.1-R22
     - The table macro's ``we_in``, its gate enable and ``ce_in`` were fed from the reset synchronizer through the
       APB table request formed in the register block, and missed by 49 to 57 ps at 833 ps.
     - medium
     - The APB table request is held beside the table, which drives chip enable, write enable and address from
       registers there, with the reset term ahead of them and the APB completion from the same registered
       decision. ``scan_en`` stays at the write enable pin. No register is added on the reset path.
     - SS timing on the table pins; the locked reset runs; ``check-scan-write``
     - met: after the tree the gate enable has +174.5 ps, ``we_in`` +270.4 ps and ``ce_in`` +337.1 ps; no write
       reached any of the nine arrays while ``scan_en`` was 1; bench 16 of 16 (run r24)
   * - 2.1-R23
     - The locked flag_missing sweep passes only when the flag is set 14 to 21 edges after ``res_ready`` is
       released (2.0 takes 18), and the result monitor needs ``res_valid`` low from the fourth edge after
       ``rst_n`` is sampled low (2.0 clears it at the third).
     - medium
     - At most three edges are added from FIFO space through the launch to the flags, and no register on any reset
       path.
     - the locked flag_missing and ``reset_clk`` runs
     - met: the lane's extra stage adds one edge for a valid evaluation and none on the sweep's path, which still
       first misses at step -15 (18 edges); ``res_valid`` still clears at the third edge; both runs pass (run r24)
   * - 2.2-R24
     - The first floorplan put the accumulators, candidate engine and result output in a column beside the bank
       block (y about 40 to 124 um), south of both the lanes (y about 124 to 198 um) and the ``res_*`` pins on the
       north half of the east edge. The lanes' sums grew from about 120 and 65 um to about 184 and 131 um, on paths
       that missed by 71 to 76 ps at 833 ps before their stages were added, and the result output lay up to 140 um
       from its pins with 335 ps inside the block.
     - medium
     - The accumulators, candidate engine and result output go to the north-east, east of the lanes and beside the
       ``res_*`` pins, the BLER table flush east in the north half, and the control unit in the column beside the
       bank block near the APB pins.
     - placed timing by unit of the derivative; sign-off slack on the ``res_`` ports at SS
     - met: at placement of the layout taken, ns4, the worst setup slack was -25.1 ps with TNS -169.5 ps (the
       first layout, ns1, failed 9 endpoints: ``u_cand.index_q`` at -23.9 ps, as in release 2.1, and one in
       ``u_accum`` at -2.5 ps), none after repair; routed setup +15.5 ps at SS (runs r28 and r29)
   * - 2.2-R25
     - The statement of work fixes the FFT bus on the west and east edges, APB and results on the north edge and
       the long side west to east. Holding the derivative to those sides fails the pin-side check on about 1,200
       pins, and editing them silently would change the targets of ``redhead_rlm``.
     - medium
     - The derivative's outline and pin sides are its own specification (block specification, section 8.5). The
       targets of section 8 stay those of ``redhead_rlm``, its limits file carries the derivative's aspect, and the
       floorplan check holds each level to its own plan.
     - ``make check-floorplan`` and ``check-floorplan-bad`` on both levels' placed DEFs
     - met: 23 of 23 rules on each level, 1,241 signal pins on their planned edges; each level's DEF judged against
       the other's settings is refused on outline, keep-out, pin sides and strap edges (run r28)
   * - 2.2-R26
     - The parent can feed the derivative only at the strap ends on its west and east edges. A drop computed with
       the supply spread over the whole mesh leaves out the series path from those edges, while the 2% is shared
       with the levels above (about 74 mA per rail at 52 mW and 0.7 V).
     - medium
     - The drop is also computed with the supply entering at the west and east strap ends alone, the grid is sized
       for it, and the integration notes give the parent the share of 2% that is left.
     - sign-off ``ir`` of the derivative; ``make ir-edges`` and ``check-ir-edges``
     - met: the turned grid of 2.1 dropped 2.7% fed at the edges; with twice the M8 straps, 1.7 um wide, the drop
       is 1.42%, held to 1.5% by the check, which leaves the parent 0.5% (run r28); sign-off ``ir`` passes (run r29)
   * - 2.2-R27
     - A single flow with per-level settings changes the scripts from which ``redhead_rlm`` is rebuilt, so the
       layout signed off at 2.2 may not be the one released as 2.1. An RTL change for the derivative would also
       ship a new netlist under 2.1's ID value.
     - medium
     - Every command of ``redhead_rlm`` stays as it was, and its rebuilt routed DEF digest and views equal release
       2.1's. The RTL does not change in 2.2.
     - ``make check-def-digest`` in ``make signoff``; sign-off ``rebuilt``
     - met: the clean build of f9464d4 and the two-level flow give the same routed DEF (sha256 67fbd2fe...) and the
       same views (run r28); no file of rtl/ changed
   * - 2.3-R28
     - The shared constraints gave the SRAM derate to ``*/fakeram_256x64`` only, and the grid script built the macro
       grid for ``fakeram_256x64`` only. In the derivative the derate matches nothing or leaves the wide banks'
       218 ps clock-to-output 10.9 ps optimistic each way, the wide banks' M4 supply pins get no strap, and the
       drop report stops on an unknown macro.
     - high
     - The constraints name the grid macro by the pattern ``*/fakeram_256x*``, and the layout scripts, the drop
       report (5.66 mW a wide bank) and the floorplan check by the level's ``GRID_MACRO``.
     - sign-off ``sdc``, ``constrained``, ``grid`` and ``ir`` on the derivative; the released DEF digests
     - met: the derivative's sign-off passes ``sdc`` 23 of 23, ``constrained`` 19 of 19, ``grid`` 7 of 7 and ``ir``
       2 of 2 (drop 0.43%, run r32); the released levels give their routed DEFs again (67fbd2fe... and
       5e2af24c..., runs r31 and r33) and the netlist of ``redhead_rlm`` its digest (b4000adb...)
   * - 2.3-R29
     - Every pin of the kit's macro sits at 0.012 um modulo the 0.048 um M4 pitch in R0 and the macro is 1,750
       pitches tall, so a bank flipped to R180 or MX on 2.1's 2.16 um grid has all its pins half a pitch off track.
       The floorplan check accepted only R0 and MY.
     - medium
     - A flipped bank's lower edge lies at 22.68 um (0.024 um modulo 0.048 um, on the row grid). The first
       placements of R180/MX and R0/MY decide between them. The floorplan check holds each level to its own
       orientations and every macro pin to an M4 track.
     - floorplan check on the derivative with a bad input (a bank 24 nm off); router pin access
     - met: R180/MX kept from the placements of run r31; ``macro_pin_tracks`` passes 1,143 pin shapes of 5 macros
       and refuses the bank moved 24 nm (267 shapes off); the router left 0 violations (runs r31 and r32)
   * - 2.3-R30
     - The latency monitor, the netlist depth check and the scan write check named eight banks with bank b feeding
       slot b, so the checks of the four-cycle bound and of the SRAM write block under ``scan_en`` could not run
       on the wide grid, whose bank 0 feeds lanes 4 and 5 at slot 4.
     - medium
     - The three checks take each level's bank count and bank-to-slot map (``GRID_BANKS``,
       ``GRID_SLOTS_PER_BANK``), bank w of the derivative feeding slots 2w and 2w+1.
     - ``check-latency``, ``check-depth`` and ``check-scan-write`` on the derivative, each with a bad input of
       that level
     - met: on the derivative every lane input load follows its bank address load by 4 cycles, each bank reaches
       its lanes through exactly 4 stages, and no write reaches any of the 5 SRAMs under ``scan_en``; the extra
       address stage of bank 1, the crossed and shortened lane 5 and the open write gate of bank 2 are refused
       (run r32)
   * - 2.3-R31
     - Choosing the derivative's grid in the RTL by a parameter needs a generate scope, which renames every grid
       cell of the default build, so the routed DEF of ``redhead_rlm`` cannot keep its digest and the path groups
       and checks that match ``u_grid.bank*`` match nothing.
     - medium
     - The derivative's grid keeps the name and ports of ``rlm_grid`` in rtl/wide/ and is chosen by
       design_wide.json; no other file of rtl/ changes. The default netlist's digest is compared before any
       layout.
     - ``check-netlist-digest`` and ``check-def-digest`` in ``make signoff``; the grid comparison and proof
     - met: the netlist of ``redhead_rlm`` is b4000adb... and the routed DEFs of both released levels keep their
       digests (run r33); the wide grid equals the grid of 2.1 on 60,000 cycles of seeded traffic and by an
       unbounded proof (run r32)
   * - 2.3-R32
     - The first plan gave the derivative ID 0x524C4D03, but the ID names the register interface's revision, and
       the register case reads 0x524C4D02 strictly, so run ``regs`` would fail and a parent's software that checks
       for 2.x would refuse a drop-in part.
     - medium
     - The derivative keeps 0x524C4D02. The bench and its cases run unchanged, and the integration notes say that
       the grid variant is known from the views.
     - every bench run of 2.2 on the derivative's RTL and netlist
     - met: the 12 runs pass on the derivative's RTL in both simulators and on its netlist (sign-off ``bench`` 16
       of 16 and ``gatesim`` 24 of 24, run r32); integration notes, section 10.1
   * - 2.3-R33
     - The lock holds the derivative's limits, which no earlier commit carries, so the lock check fails on every
       earlier release rebuilt next to the current lock, and on every landing until the file is copied.
     - low
     - The first landing of 2.3 copies the locked file with a configuration. An earlier release is rebuilt next to
       the lock as it stood at its release.
     - the lock check in CI; the release runs
     - met: the lock check passes on all three levels from commit af4e9aa on (runs r32 and r33); earlier releases
       were not rebuilt in 2.3 (README, section 5.6)
