=========================================================
Run r11: worst paths, cell growth and unproved points
=========================================================

The figures below come from the layout of commit 21edf74, sign-off run ``r11``, which gave SIGNOFF PASS with 29
checks (setup +20.0 ps, hold +6.4 ps, 69,078 placed cells, 64.3 mW). This layout holds 606 spare cells, and the
FFT pass-through stages start in strips at the west and east edges. The worst path of each path group was timed on
the parasitics of that sign-off run, and the cells that the layout flow added to the synthesized netlist were
counted from the stage DEFs. ``make path-groups PATHS_SIGNOFF=build/signoff/r11`` and ``make cell-growth``
regenerate the tables of sections 1 and 2.

.. code-block:: text

   func   setup  estimator    20.0      27      u_est.u_noise.magnitude[0][1]$_DFF_P_/QN    u_est.u_noise.square[0][28]$_DFF_P_/D
   shift  hold   scan         6.4       0       u_grid.bank[2].write_q$_DFF_P_/QN           u_gather.lane[2].data_q[12]$_DFF_P_/SI
   Standard cells in the layout                    57,588    9,794.4    69,078   10,817.0
   Hold buffers                                         0        0.0    10,256      822.7
   PASS  +17,759 cells from synthesis to the routed layout, each in one row

1. Worst path of each group
===========================

Each mode and corner was timed in a session of its own, with the libraries, derates and constraints of sign-off.
Setup is given at SS and hold at FF, in the functional mode and, for the two scan groups, in the shift mode. Stages
are the cells between the launching and the capturing register, hold buffers included. Register names are given
without the suffix that synthesis adds (``$_DFF_P_``, ``$_DFFE_PP_``). "Bank N SRAM" stands for
``u_grid.bank[N].u_sram.u_ram`` and "BLER table SRAM" for ``u_table.u_sram.u_ram``. Port budgets count from the
mean clock arrival at the registers.

The worst setup path of each group at SS is listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 8 6 22 22 27

   * - Group
     - Slack (ps)
     - Stages
     - Start
     - End
     - Limited by
   * - FFT input to stage 1
     - +256.8
     - 6
     - ``fft_in_data[369]``
     - ``u_fft.s1_data[369]``
     - the 380 ps port budget, and five hold buffers (162 ps) around the port buffer that hold at FF asks for
   * - Stage 2 to FFT output
     - +353.8
     - 1
     - ``u_fft.stage2_data[34]``
     - ``fft_out_data[34]``
     - the 380 ps port budget alone, since the register sits at the east edge and only the port buffer (65 ps)
       follows it
   * - Result stream
     - +111.7
     - 6
     - ``res_ready``
     - ``u_result.res_data[42]``
     - the 470 ps port budget, and the fan-out of ``res_ready``, a BUFx3 into 44 loads ahead of an OA331 (75 ps)
   * - APB
     - +2,049.0
     - 6
     - ``apb_psel``
     - ``u_apb.wdata_p[4]``
     - the 2.5 ns port budget, and the select decode, two INVx4 stages with 44 and 43 loads
   * - Crossings
     - +725.2
     - 3
     - ``u_apb.err_c``
     - ``u_apb.pslverr_p``
     - the 941 ps bound alone, since the logic is three cells (112 ps)
   * - Bank registers to SRAM
     - +567.2
     - 3
     - ``u_grid.bank[7].write_data_q[50]``
     - bank 7 SRAM, ``wd_in[50]``
     - the SRAM clock pin, 51 ps earlier than the register clock, and three INVx1 to the macro pin (142 ps)
   * - SRAM to read register
     - +610.0
     - 0
     - bank 1 SRAM, ``rd_out[9]``
     - ``u_grid.bank[1].read_data_q[9]``
     - SRAM clock-to-output, 240 ps with the derate
   * - Gather to lane input
     - +575.9
     - 3
     - ``u_gather.lw_valid``
     - ``g_lane[5].u_lane.valid_q[0]``
     - the valid bit, 123 ps of clock-to-output into ten loads
   * - Lane to CCE accumulator
     - +40.1
     - 17
     - ``g_lane[1].u_lane.out_mi0[2]``
     - ``u_accum.half_sum_q[10]``
     - a chain of 11 full adders (730 ps of cells), with the capturing clock 23 ps early
   * - Candidate engine and BLER table
     - +43.5
     - 22
     - ``u_cand.table_frac_q[1]``
     - ``u_cand.correction_q[14]``
     - the slope-times-fraction product, 12 full adders behind a register with 17 loads (124 ps clock-to-output)
   * - Estimator
     - +20.0
     - 27
     - ``u_est.u_noise.magnitude[0][1]``
     - ``u_est.u_noise.square[0][28]``
     - the noise squarer, a partial-product select (AO332) behind a net of 13 loads, 7 full adders and a carry
       network of 7 cells (the worst setup path of the block)
   * - Clock gate enables
     - +155.5
     - 8
     - ``u_jobs.ev_head[0]``
     - ``u_jobs.u_launch_gate.u_icg/ENA``
     - the gate clock, 124 ps earlier than the launching register clock because the gate sits high in the tree,
       and a buffer with 53 loads
   * - Scan shift (shift mode)
     - +5,619.0
     - 4
     - ``u_apb.wdata_p[24]``
     - ``scan_out[15]``
     - the 4 ns output budget of the ``pclk`` chain
   * - Scan enable (shift mode)
     - +3,898.0
     - 22
     - ``scan_en``
     - ``u_accum.cce[37].u_gate.u_icg/SE``
     - eight hold buffers ahead of the port buffer (289 ps) and 13 buffers and inverters of the ``scan_en``
       tree, 1.89 ns in all

The worst hold path of each group at FF is listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 8 6 22 22 27

   * - Group
     - Slack (ps)
     - Stages
     - Start
     - End
     - Limited by
   * - FFT input to stage 1
     - +24.3
     - 4
     - ``fft_in_data[73]``
     - ``u_fft.s1_data[73]``
     - no hold budget at the port against a capturing clock 32 ps after the mean, covered by the port buffer and
       three hold buffers
   * - Stage 2 to FFT output
     - +37.1
     - 1
     - ``u_fft.stage2_data[160]``
     - ``fft_out_data[160]``
     - no hold budget at the port
   * - Result stream
     - +49.4
     - 5
     - ``res_ready``
     - ``u_result.skid_q[14]``
     - no hold budget at the port
   * - APB
     - +19.5
     - 2
     - ``apb_pwdata[10]``
     - ``u_apb.wdata_p[10]``
     - no hold budget at the port against a capturing clock 9 ps after the ``pclk`` mean
   * - Crossings
     - not timed
     -
     -
     -
     - no hold check, by the constraints
   * - Bank registers to SRAM
     - +8.8
     - 1
     - ``u_grid.bank[5].write_data_q[16]``
     - bank 5 SRAM, ``wd_in[16]``
     - the 50 ps SRAM hold time, met by clock-to-output and one inverter with no hold buffer
   * - SRAM to read register
     - +149.7
     - 0
     - bank 4 SRAM, ``rd_out[56]``
     - ``u_grid.bank[4].read_data_q[56]``
     - nothing, since SRAM clock-to-output (196 ps) covers hold
   * - Gather to lane input
     - +10.2
     - 1
     - ``u_gather.lane[5].data_q[9]``
     - ``g_lane[5].u_lane.word_q[9]``
     - 16.2 ps of clock skew over one inverter
   * - Lane to CCE accumulator
     - +35.2
     - 3
     - ``g_lane[2].u_lane.out_mi0[9]``
     - ``u_accum.half_sum_q[10]``
     - 22.7 ps of clock skew over two full adders and an inverter
   * - Candidate engine and BLER table
     - +12.0
     - 1
     - ``u_apb.wdata_c[21]``
     - BLER table SRAM, ``wd_in[21]``
     - the 50 ps hold time of the table SRAM on its write data
   * - Estimator
     - +9.0
     - 0
     - ``u_est.u_scale.later[2][120]``
     - ``u_est.u_scale.later[3][120]``
     - 8.4 ps of clock skew across a shift-register stage without logic
   * - Clock gate enables
     - +48.5
     - 1
     - ``g_lane[3].u_lane.valid_q[5]``
     - ``g_lane[3].u_lane.stage[6].u_gate.u_icg/ENA``
     - one NAND2 behind the launching register
   * - Scan shift (shift mode)
     - +6.4
     - 0
     - ``u_grid.bank[2].write_q``
     - ``u_gather.lane[2].data_q[12]/SI``
     - 10.5 ps of clock skew with QN wired straight to SI (the worst hold path of the block, in both modes)
   * - Scan enable (shift mode)
     - +49.2
     - 13
     - ``scan_en``
     - ``u_est.u_scale.later[1][352]/SE``
     - no hold budget at the port, timed from the ``pclk`` mean (62 ps) into a ``clk`` register clocked at
       231 ps, which 12 hold buffers cover

Setup is limited by arithmetic. The estimator squarer, the slope product of the candidate engine and the adders of
the CCE accumulator are the only paths within 100 ps, and all port, SRAM and crossing paths have more than 100 ps.
Hold is limited by clock skew across direct register connections and by the SRAM hold time.

With the FFT stages at the die edges, the output path lost the two repeaters it had in run r10, while the input
path now carries five hold buffers and gives up 37 ps of setup. Both FFT groups keep more than 250 ps.

The scan flip-flops keep their hold check on SI while ``scan_en`` is held at 0, so the functional hold figure of
sign-off (+6.4 ps) is the scan shift path in the last table. The functional groups are therefore searched to the D
pins alone. Every ``scan_en`` path starts with the same eight hold buffers ahead of the port buffer. The slowest
takes 1.89 ns at SS, which leaves 3.9 ns at the 100 MHz shift clock but is about twice the compute period.

2. Cell growth
==============

Synthesis gave 51,319 standard cells and nine macros. The placed layout holds 57,588 standard cells and the routed
layout 69,078, which is the count that sign-off reports as placed cells (taps, boundary cells, fill and macros left
out). A cell is assigned to a kind by its name and master and by the stage in which it first appears. Areas are
from the LEF sizes.

The table below gives each kind of cell that the flow added or changed. Counts in parentheses are synthesized
cells that changed master and add no cell.

.. list-table::
   :header-rows: 1
   :widths: 29 9 9 9 9 35

   * - Kind
     - Placed
     - Area, placed (um2)
     - Routed
     - Area, routed (um2)
     - Recoverable
   * - Synthesized standard cells
     - 51,319
     - 8,240.7
     - 51,319
     - 8,240.7
     -
   * - Synthesized cells removed by repair
     - -271
     - -24.8
     - -722
     - -64.4
     -
   * - Flip-flops swapped for scan flip-flops
     - (15,107)
     - +1,101.3
     - (15,107)
     - +1,101.3
     - no, every flip-flop is on a chain
   * - Synthesized cells resized by repair
     - \(997)
     - +14.1
     - \(665)
     - +9.0
     - no
   * - Synthesized cells moved to another Vt only
     - (29,462)
     - 0.0
     - (29,595)
     - 0.0
     -
   * - Port buffers
     - 1,236
     - 90.2
     - 1,236
     - 96.3
     - no, sign-off asks for a buffer at every port that switches
   * - ``scan_en`` buffer tree
     - 951
     - 73.0
     - 961
     - 76.4
     - no, it holds the slew limit at the scan flip-flops and clock gates
   * - Scan chain end drivers
     - 14
     - 0.8
     - 14
     - 0.8
     - no
   * - Hold buffers
     - 0
     - 0.0
     - 10,256
     - 822.7
     - in part, see the next table
   * - Timing repair, buffers
     - 0
     - 0.0
     - 347
     - 18.9
     - no, they carry setup slack
   * - Timing repair, rebuilt logic
     - 0
     - 0.0
     - 578
     - 58.5
     - no, as above
   * - Timing repair, split loads and cloned gates
     - 0
     - 0.0
     - 0
     - 0.0
     -
   * - Electrical repair in timing-driven placement
     - 3,676
     - 239.3
     - 3,379
     - 215.0
     - unknown, since they buffer the long and high-fanout nets that placement finds
   * - Electrical repair, slew, capacitance and fanout
     - 15
     - 1.1
     - 9
     - 0.7
     - no
   * - Tie cells, one for each load
     - 42
     - 1.8
     - 42
     - 1.8
     - no
   * - Clock tree buffers
     - 0
     - 0.0
     - 1,053
     - 182.5
     - no
   * - Clock gate copies
     - 0
     - 0.0
     - 0
     - 0.0
     -
   * - Spare cells
     - 606
     - 56.9
     - 606
     - 56.9
     - no, they are kept for metal-only repairs
   * - Other
     - 0
     - 0.0
     - 0
     - 0.0
     -
   * - Standard cells in the layout
     - 57,588
     - 9,794.4
     - 69,078
     - 10,817.0
     -
   * - Tap and boundary cells (not counted)
     - 4,341
     - 126.6
     - 4,341
     - 126.6
     - no
   * - Fill and decap cells (not counted)
     - 0
     - 0.0
     - 477,215
     - 13,612.0
     -

Hold buffers make up 10,256 of the net growth of 17,759 cells. Of them 8,935 appear with the clock trees (56 in
the shift-mode session) and 1,321 at global routing, as counted by instance name in the stage DEFs (``5_1_cts``,
``5_cts`` and ``6_1_groute``). Each hold buffer was followed forward through logic to the first register, SRAM or
port that it feeds, and a buffer that feeds several kinds is counted under the first row that applies. The result
is given below.

========================== ======== ============ =====================================================
Feeds                      Count    Area (um2)   Recoverable
========================== ======== ============ =====================================================
SRAM inputs                800      65.2         no, the SRAMs need 50 ps of hold
Register data inputs       3,418    288.1        in part, by useful skew or a smaller repair margin
Scan enable inputs         4        0.4          no
Scan inputs (SI)           6,034    469.0        most, by stitching the chains after the clock tree
                                                 in the order of the clock leaves
========================== ======== ============ =====================================================

A hold buffer drives 5,214 of the 15,137 SI pins (the 15,107 scan flip-flops and 30 spare flip-flops). Chains
stitched by location after global placement can join flip-flops on different leaves and gated branches, and the
QN-to-SI connection has no logic to absorb that skew. The scan-input hold buffers are 4.3% of the routed cell area
and the largest part that could be recovered. Neither remedy in the last column has been tried.

3. Undecided points of the rtl check
====================================

The rtl check of sign-off compares the routed netlist with the RTL. In run r11 it proved all outputs, clocks,
resets and macro inputs, and 14,294 of 15,111 register next states. The remaining 817 of 46,604 compare points rest
on 64 random runs of 20,000 cycles, which found no difference.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 928 s
           note: not a full proof: 817 of 46604 compare points rest on 20000 random cycles (g_lane[0].u_lane.excess_q[0][4], ... and 814 more)

Every undecided point is a bit of a register fed by a product, a square or a sum of several operands. The bits of
each register are given below, as counted from the point list of the check.

.. code-block:: text

   sed -E 's/^undecided registers //; s/(\[[0-9]+\])+$//; s/^g_lane\[[0-9]\]/g_lane[*]/' \
       build/signoff/r11/rtl/points.txt | sort | uniq -c

================================= ====== ===========================================================
Register                          Bits   Fed by
================================= ====== ===========================================================
``g_lane[*].u_lane.square_q``     286    squares of the 7-bit input words, in all eight lanes
``g_lane[*].u_lane.power_q``      104    sum of the eight squares, 13 bits in each lane
``g_lane[*].u_lane.excess_q``     33     three-operand sum of the SINR terms, in all eight lanes
``u_est.u_noise.square``          195    squares of the noise magnitudes
``u_est.u_noise.pair_sum``        34     sum of eight squares
``u_est.u_interp.beat``           56     three-operand interpolation sums
``u_est.u_interp.previous``       44     three-operand interpolation sums
``u_accum.half_sum_q``            38     sum of the lane outputs of one half
``u_cand.correction_q``           13     slope times fraction
``u_cand.product_q``              13     four shifted copies of the total, added and subtracted
``u_regs.ev_legal``               1      multiple-of-three test on a sum of the CCE count
Total                             817
================================= ====== ===========================================================

Synthesis keeps all registers. The register policy is keep, with no retiming and no merging of equal or constant
registers, and these points are therefore not lost to merged, retimed, duplicated or constant bits. They come from
the way synthesis builds arithmetic. A product or a sum of several operands is built as one adder tree, with
radix-4 digits or rows of AND gates, and one carry network at its end, and the clock decides the form. Synthesis
offers no setting that picks it. The SAT sweep of the check (``&fraig`` and ``&sat`` at 3,000 conflicts) finds
no internal match between that tree and the arithmetic of the reference, so it cannot decide the output bits and
leaves them to the random runs.

The equivalence checks of the project close the gap. ``make equiv-synth``, which uses the stage hints of
synthesis, proves the synthesized netlist equal to the RTL at all 644 outputs and 643 macro pins. It leaves the
registers free rather than pairing them one to one, and covers the undecided registers through what they feed.
``make equiv-place`` proves the placed netlist equal to the synthesized one register by register (15,325 pairs,
with the 30 spare flip-flops left unpaired), and the equiv check of sign-off does the same for the routed netlist.
Run on the r11 netlists, both jobs of ``make equiv`` gave EQUIVALENT in 24 s together at 4 threads. The note of the
rtl check therefore stays, with this cause.

The same synthesized netlist left 862 points undecided in run r10. Because the check reads the routed netlist,
the count can move with the timing repair of each layout, which rebuilt 578 cells in r11 against 498 in r10.

4. Changes from run r10
=======================

The figures that moved from run r10 (sign-off run ``base``) are compared below. The r10 column comes from
``make path-groups`` and ``make cell-growth`` on that layout and from the report of its sign-off run.

================================== ============== ==============
Figure                             r10 (base)     r11
================================== ============== ==============
Setup slack, func, SS (estimator)  +23.2 ps       +20.0 ps
Lane to CCE accumulator, setup     +87.4 ps       +40.1 ps
Stage 2 to FFT output, setup       +226.7 ps      +353.8 ps
Hold slack, FF (scan shift)        +7.6 ps        +6.4 ps
Bank registers to SRAM, hold       +12.8 ps       +8.8 ps
Placed cells                       69,475         69,078
Hold buffers                       10,957         10,256
Hold buffers on SRAM inputs        1,391          800
Spare cells                        0              606
Standard-cell area                 10,821.5 um2   10,817.0 um2
Undecided points of the rtl check  862            817
================================== ============== ==============

The lane path kept its 11 full adders but lost 47 ps, mostly because its capturing clock now arrives 23 ps before
the launching one. Hold buffers fell by 701, most of them on SRAM inputs, and the cause in the new placement was
not traced.

5. Not checked
==============

* The limits in the two path tables are read from the path reports that ``make path-groups`` writes beside its
  tables in build/paths/. The command itself gives slack, stages, clock-to-output, cell and wire delay, skew and
  the slowest cell.
* Only the worst path of each group is given, and only setup at SS and hold at FF. Paths that end outside all
  groups (``u_regs``, ``u_addr``, ``u_jobs`` apart from its clock gate enables, the inside of ``u_result`` and the
  estimator writes into the grid) are judged only by the slack check of sign-off.
* Every path into or out of an SRAM rests on the typical-only views with a 10% derate.
* The recoverable column is an estimate. No layout was made with chains stitched after the clock tree, with
  another hold margin or without spare cells.
* ``make cell-growth`` does not report the split of hold buffers by stage or the SI pins behind a hold buffer.
  The split was counted with ``grep -cE '^ *- hold[0-9]+ '`` on each stage DEF, and the 5,214 SI pins with a
  one-off script over the nets of the routed DEF.
* The reason the count of undecided points moved is inferred from the repair counts. The two miters were not
  compared, and the equivalence proofs do not pair the undecided registers with their RTL counterparts.
* ``make path-groups`` refused a missing DEF, a layout whose parasitics did not match, a layout whose stage-1
  registers matched no pattern and constraints without the FFT input delays. ``make cell-growth`` refused a missing
  DEF, a DEF line that could not be read and a LEF set without the SLVT cells, and put a cell of unknown name into
  its other row. The missing DEF was tried again on both commands for this run, and the LEF set without SLVT cells
  on the cell count, and each was refused.
