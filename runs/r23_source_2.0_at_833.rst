===================================================
Run r23: the release 2.0 source at 833 ps (1.2 GHz)
===================================================

Run r23 synthesized and laid out the unchanged release 2.0 source with ``clk`` at 833 ps, to list every endpoint
that fails or comes close before any change to the RTL. The layout used the frozen outline, macro places and straps
of release 2.0 and four threads. r23a is the working tree of commit d0180e7 (the limits, SDC and budgets at 833 ps
and the threshold-swap fix of section 3), r23b is commit 7b8554b, which adds the padding of section 4.

1. Synthesis and placement
==========================

Synthesis gave 51,508 cells, 15,108 of them flip-flops, with 6.3% SLVT. Its own fan-out wire model put the worst
path at -180.1 ps (TNS -59,276 ps). Timed with ideal wires and clocks, the netlist has +47.6 ps and no endpoint
under 0, so the list below was made at placement (``make endpoints-4_place``, slow corner, scan flip-flops,
estimated wires, ideal clock). Placement gave a setup WNS of -15.9 ps and a TNS of -177.3 ps, with 28 failing
endpoints in three units.

.. code-block:: text

   unit                     endpoints  worst ps     TNS ps  start units of those paths
   u_est.u_noise                   19     -15.9     -122.9  u_est.u_noise 19
   u_cand                           7     -12.5      -45.1  u_cand 5, u_jobs 2
   u_est.u_ls                       2      -5.9       -9.1  u_fft 1, u_est 1

   register group (endpoint)                                     count  worst ps  worst startpoint group
   u_est.u_noise.pair_sum                                            4     -15.9  u_est.u_noise.square/QN
   u_cand.product_q                                                  5     -12.5  u_cand.total_q/QN
   u_est.u_noise.square                                             15     -12.0  u_est.u_noise.magnitude/QN
   u_est.u_ls.held_i                                                 1      -5.9  u_fft.s1_sos/QN
   u_cand.result[*].gran[*].remainder_q                              1      -3.3  u_jobs.ev_desc_q/QN
   u_est.u_ls.held_q                                                 1      -3.2  u_est.comb/QN
   u_cand.cand_left_q                                                1      -2.4  u_jobs.ev_desc_q/QN

Under 60 ps there were 393 endpoints: the noise squarer 121, the interpolator's ``beat`` from ``h_right`` 123 (worst
+6.9 ps), the lanes 57 (``power_q`` from ``square_q``, +2.8 ps), the least-squares stage 38, the candidates 37
(mostly from the job descriptor ``ev_desc_q``), the address walk 8, the accumulators 5.

2. Routed layout and sign-off timing (r23a)
===========================================

After the tree, hold repair and routing, the flow's own timing read +19.4 ps at SS and +9.1 ps of hold at FF.
Sign-off's timing, electrical, power and structure groups were then run on that layout (``signoff run --only
timing,power,structure``, 34 minutes at four jobs). The rest of sign-off was not run.

.. code-block:: text

   pass setup/func/SS: 0.025504 ns (at least 0), u_est.u_ls.h_right[97]$_DFF_P_/QN to u_est.u_interp.beat[494]$_DFF_P_/D
   pass output_setup/func/SS: 0.10995 ns (at least 0), u_result.res_data[28]$_DFFE_PP_/QN to res_data[28]
   pass hold/func/FF: 0.008757 ns (at least 0), u_est.u_scale.later[1][86]$_DFF_P_/QN to u_est.u_scale.later[2][86]$_DFF_P_/D
   pass total: 45.6 mW on the run test=workload, mode func, corner TT
   SIGNOFF PARTIAL redhead_rlm (not signed off): 10 passed; not run: lock, design, bench, ...

The source of release 2.0 therefore meets 833 ps after the flow's repair, with +25.5 ps of setup. The routed list
(``make endpoints-6_final`` on the flow's extraction, r23b) has no failing endpoint, but 2,799 under 108 ps and
1,472 under 60 ps, bunched at +13 to +23 ps where repair stopped: the interpolator 626, the lanes 543, the block
scaling 467, the noise squarer 338, the least-squares stage 263, the candidates 185, the accumulators 125 and the
result stream 88. The RTL changes of release 2.1 follow the placed list, so that the layout no longer depends on
repair for the noise squarer, the candidate product, the D chain and the job descriptors, and take review findings
R20 and R22 for the result and table ports.

The figures of the layout by group are these (r23a unless named).

============================================ =====================
Figure                                       Release 2.0 source at 833 ps
============================================ =====================
Setup, func SS (sign-off)                    +25.5 ps
Hold, FF (sign-off)                          +8.8 ps
Workload power (sign-off, TT)                45.60 mW
  assumed SRAM power at 1.2 GHz              23.77 mW
  SRAM views                                 5.01 mW
  clock tree                                 4.03 mW
  registers                                  7.52 mW
  logic                                      5.27 mW
Leakage (sign-off report)                    1.2447 mW
Cell area, routed                            10,231.3 um2
Hold buffers (``make cell-growth``)          2,192, 325 on scan inputs
SLVT share (r23b)                            3.9%
Densest 10 um bin at placement               59.5%
============================================ =====================

3. The threshold-swap stage stopped
===================================

The first route stopped in the threshold-swap stage, which turns spare SLVT and LVT logic back to RVT after
routing. Its rounds took setup from +20.2 to +17.0 ps, under its bound of 1 ps below the routed figure:

.. code-block:: text

   threshold  15 ps:   359 swaps kept, setup WNS 17.0 ps
   Error: vt_swap.tcl, 146 threshold swaps left setup WNS 16.950241088867188 or hold WNS 9.062057495117188

A swap is taken back when the swapped cell's own output slack falls under the floor, but a slower cell also loads the
net that drives it, and that moved paths through no swapped cell. A round that costs the worst path more than 1 ps
now goes back whole, and the rounds stop there (commit d0180e7). The rerun kept 1,848 swaps and ended at +19.4 ps.

4. The dense bin beside bank 2
==============================

The densest 10 um bin at placement was 59.5%, at x 112.2, y 52.2 um, the strip of channel B along the east edge of
bank 2, as in release 2.0 (60.4%). Forty of its cells are the grid's scan flip-flops on bank 2's pins, which face
that channel, in a bin whose free part is only 4.3 um wide. Two local fixes were tried, each in a placement of its
own.

====================================================================== ============= ==================
Fix                                                                    Densest bin   Placed setup WNS
====================================================================== ============= ==================
none (r23a)                                                            59.5%         -15.9 ps
partial blockage of 45% over the 4.5 um strip, global placement only   64.9%         -43.3 ps
two sites of padding for the cells in the 5 um strip, legalizing only  55.9%         -13.8 ps
====================================================================== ============= ==================

The partial blockage crowded the cells at its edge and was not taken. The padding is in commit 7b8554b. r23b routed
with +13.1 ps at SS in the flow's own timing, within the run-to-run spread of the repair.

5. Not run
==========

Sign-off's other groups, the project's own checks and ``make path-groups`` were not run on r23. The last stopped on
sign-off parasitics that belonged to the r23a layout after the build had moved on to r23b, so the worst path of each
group is given for the release 2.1 layout only.
