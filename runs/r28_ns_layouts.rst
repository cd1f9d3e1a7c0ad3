====================================================================
Run r28: the flow for two levels, and the layouts of redhead_rlm_ns
====================================================================

Run r28 made the flow take a level and laid out the synthesized netlist of release 2.1 a second time, as level
``redhead_rlm_ns``, in four layouts (ns1 to ns4). Every layout used four threads. Level ``redhead_rlm`` was rebuilt
with the same scripts to show that its layout did not move.

1. Release 2.1 rebuilt
======================

A clean clone of commit f9464d4 with ``build/`` empty ran ``make views`` with ``TOOL_THREADS=4``. Its routed DEF,
build/flow/6_final.def, has this digest, which tests/layout/redhead_rlm_2.1.sha256 keeps:

.. code-block:: text

   67fbd2fe56c61ecb4153c7e927b4c5439394c621f876961db9b87f55294258a1  6_final.def

The abstract and both Liberty models that it built equal the committed ones byte for byte. The flow of commit
31db684, which reads the level's settings, rebuilt redhead_rlm from the same netlist with the same digest, and so did
the grid script of commit 28d78c7 for the power grid (build/flow/2_pdn.def unchanged, sha256 d5010be8...). ``make
check-def-digest`` now compares the routed DEF with the kept digest in every ``make signoff``.

2. Floorplan of redhead_rlm_ns
==============================

The first layout (ns1) took the regions of the specification, section 8.5: the bank block flush with the west core
edge, the estimator and the first FFT stage in the south band, the lanes above the bank block, the east units beside
the result pins and the control unit beside the APB pins. The soft guides of the placement start each unit's
registers in its box.

.. code-block:: text

   fft_in       1328 cells  box     2.16     2.16   109.04    10.16
   fft_out       528 cells  box     2.16   192.34   109.04   200.34
   lanes_a      8721 cells  box     2.16   126.06    55.60   192.34
   lanes_b      8772 cells  box    55.60   126.06   129.04   192.34
   writer       4304 cells  box     2.16    10.16   109.04    41.04
   estimator   13082 cells  box     2.16     2.16   159.84    41.04
   control      3881 cells  box   109.04    41.04   159.84   101.25
   east         6737 cells  box   129.04   105.52   151.48   200.34
   result       1890 cells  box   129.04   101.25   159.84   158.30

At placement nine endpoints failed, in two units, against 27 in three units for release 2.1 (run r24):

.. code-block:: text

   unit                     endpoints  worst ps     TNS ps  start units of those paths
   u_cand                           8     -23.9     -156.9  u_cand 8
   u_accum                          1      -2.5       -2.5  u_accum 1

The densest 10 um bin was 57.1%, beside bank 4 at the channel A mouth, and global routing left 11 gcell edges over
the adjusted capacity, all with free tracks. The unit-coloured picture showed each unit in its region, so the
floorplan was kept for every later layout. The candidate paths (``product_high_q`` to ``index_q``) are the same ones
that repair closes in release 2.1, and the repair closed them here too.

3. Power grid for a supply fed at the edges
===========================================

The parent feeds this level only at the M8 strap ends on its west and east edges. ``make ir-edges`` computes the
static drop of the routed layout at the planned 51 mW with one source at each such strap end. With the grid of
release 2.1 turned (M8 1.6 um wide at 10.8 um), ns1 dropped 17 mV, 2.7% of the supply, above the whole 2% limit.
The worst cells were the channel registers and the banks, farthest from both edges. Three more layouts sized the
grid.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 12 12 16

   * - Layout
     - Grid
     - Edge-fed drop, VDD
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Router DRC
   * - ns1
     - M8 1.6 um at 10.8 um; M7 in the channels
     - 17.0 mV, 2.7%
     - +9.6
     - +8.5
     - 0
   * - ns2
     - M8 2.0 um at 10.8 um; M7 taken out of the channels
     - 27 mV, 4.3%
     - not recorded
     - not recorded
     - not recorded
   * - ns3
     - M8 2.0 um at 5.4 um, 0.7 um apart; M7 in the channels
     - 7.9 mV, 1.25%
     - +12.8
     - +6.6
     - 72
   * - ns4
     - M8 1.7 um at 5.4 um, 1.0 um apart; M7 in the channels
     - 8.9 mV, 1.41%
     - +15.5
     - +6.2
     - 0

In ns2 a second set of M8 straps was meant to double the metal, but the grid generator drew only the first set, so
only the width grew. Taking the channel M7 straps away, as the plan had it for the pass-through, left the channel
registers on their M5 straps and stacked vias alone, and their drop rose to 27 mV. The channels therefore keep their
M7 straps, and the pass-through crosses the banks on M7, where the grid generator places no strap. In ns3 the M8
straps at twice the density brought the drop to 7.9 mV, but the grid generator warned that straps of this length
need 1.0 um of space (PDN-9521), and the router found 72 M8 spacing faults between VDD and VSS straps across the
whole width. ns4 keeps the density at 1.7 um wide and 1.0 um apart:

.. code-block:: text

   power budget 51.0 mW
   supply fed at: the M8 strap ends on the die edges
   VDD sources: 72
   Worstcase IR drop: 8.88e-03 V
   Percentage drop  : 1.41 %
   VSS sources: 74
   Worstcase IR drop: 8.95e-03 V
   Percentage drop  : 1.42 %

``make check-ir-edges`` holds this figure to 1.5%, which leaves the parent 0.5% of the 2% limit, and refuses a report
whose VDD drop reads 2%.

4. The layout taken
===================

ns4 is the layout of the derivative. Its figures from the flow are given below, beside those of release 2.1 (run
r24, whose layout the clean build of section 1 repeats).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - redhead_rlm (2.1)
     - redhead_rlm_ns (ns4)
   * - Setup WNS at placement, SS, ideal clocks
     - -25.2 ps, 27 endpoints
     - -25.1 ps, TNS -169.5 ps
   * - Densest 10 um bin at placement
     - 56.9%
     - 56.2%
   * - Setup and hold after routing (flow's extraction)
     - +14.6 ps SS, +8.4 ps FF
     - +15.5 ps SS, +6.2 ps FF
   * - Router DRC and antenna faults
     - 0, 0
     - 0, 0
   * - Hold buffers, on scan inputs
     - 3,137, 365
     - 3,088, 378
   * - SLVT share of the cells
     - 3.8%
     - 4.7%
   * - ``clk`` insertion at SS, at the registers
     - 174 to 415 ps, the SRAM pins first
     - 177 to 435 ps, the SRAM pins first

The own checks of the level passed on ns4, and each refused its bad input (``make LEVEL=redhead_rlm_ns
check-floorplan check-floorplan-bad check-chains check-chains-bad checks-level checks-level-bad views-sdc-bad``):
the floorplan rules with 1,241 signal pins on their planned edges, the scan shift through all 16 chains of the
placed and routed netlists, the scan write block and capture, the SLVT share, the clock reports, the hold-buffer
goals, the abstract against its own pin plan and supply edges, the edge-fed drop, and the stand-alone SDC at both
corners and in both modes. The layout's sign-off is run r29.

5. Not checked
==============

The layouts ns1 to ns3 were not signed off in full. The ns1 sign-off run was stopped after its timing, electrical,
grid, power and LVS checks had passed, once the grid had to change. The figure of ns2 rests on the drop alone.
