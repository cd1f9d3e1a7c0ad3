======================================================
Run r31: first layouts of redhead_rlm_wide and the ECO
======================================================

Run r31 laid out level ``redhead_rlm_wide`` (design_wide.json, four ``fakeram_256x128`` banks) at commits af1fc0e
and 780d8c4 with four threads per job. The RTL of the derivative is that of commit af4e9aa. Its synthesis gave
52,518 cells against 52,350 for ``redhead_rlm``, with 15,847 registers against 15,887 and 5 macros against 9.

1. Bank orientation
===================

Both orientations of section 8.6 of the block specification were placed with the same netlist and settings: w1,
banks R180 west of each channel and MX east of it with the lower edge at 22.68 um, and w1u, banks MY and R0 as in
``redhead_rlm`` with the lower edge at 21.60 um (``make LEVEL=redhead_rlm_wide FLOW_BANK_ORIENT=upright`` in a build
folder of its own). The placed timing below is the flow's at SS with ideal clocks, before the clock tree, from
``make endpoints-4_place`` with the bound raised to the period, grouped by the grid's paths.

.. code-block:: text

   path                                       w1 R180/MX      w1u R0/MY       (worst ps, median ps)
   bank address registers                     148.8  571.8    213.9  572.2
   write-data registers from the estimator    518.1  711.1    513.4  700.1
   grid SRAM pins from the bank registers     610.1  634.4    540.2  614.4
   read-data registers from the SRAMs         535.7  581.3    511.6  589.1
   transport registers from read data         677.3  699.5    654.4  679.8
   transport registers, any start             208.3           257.2
   lane input from transport                  597.8  689.0    593.6  682.5

The table below compares the two placements as a whole.

============================== ============== ==============
Figure                         w1 (R180, MX)  w1u (R0, MY)
============================== ============== ==============
Setup WNS at placement, SS     +3.2 ps        +2.6 ps
Endpoints under 0 ps           0              0
Densest 10 um bin              55.9%          57.2%
Congested gcells, estimate     90             115
Static drop at placement       0.52%          0.52%
============================== ============== ==============

Neither orientation limits the timing, whose worst paths lie in the estimator and the lanes in both. The flipped
banks put the read-data pins beside the lane mouths: the read-data, transport and SRAM input paths gain 23 to 70 ps
at their worst, the densest bin falls by 1.3 points and 25 fewer gcells are congested. The bank address paths and
the half select that steers the transport registers (``u_grid.rd_half``) lose 65 and 49 ps, and keep 149 and 208 ps.
The unit-coloured picture (doc/layout_wide.png) shows each unit in its region of section 8.2, as in
``redhead_rlm``. R180 and MX were therefore kept.

Both placements met the row of the targets (within 42 ps of 833 ps at SS with scan flip-flops, clock gates, 5% OCV
and 28 ps of uncertainty), so the derivative's RTL was frozen at commit af4e9aa, where it stands unchanged.

2. First routed layout and the hold miss
========================================

Layout w1 was routed with no router violation. The flow's extraction gave setup +7.3 ps at SS and hold +0.8 ps at
FF. The first whole sign-off of w1 failed ``slack`` on one endpoint:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 497 s
         fail hold/func/FF: -0.000475 ns (at least 0), u_apb.wdata_c[15]$_DFF_P_/QN to u_table.u_sram.u_ram/wd_in[15]
         fail hold/shift/FF: -0.000475 ns (at least 0), the same path

The path runs from the APB write-data register in the control unit to the BLER table in the north-east corner
through one inverter, against the table's 50 ps hold. Hold repair after the clock tree and after global routing
had left it at +10.2 ps with its 10 ps margin. Detailed routing took 9.4 ps of it, and sign-off's extraction read
the routed path 1.3 ps below the flow's. The run was stopped after that check, and its later checks are not
counted.

3. ECO on the routed database
=============================

The flow's ECO stage now runs on the routed database before finishing, for a level that sets ``FLOW_ECO``
(6_4_1_eco_edit, 6_4_2_eco_nets, 6_4_eco). It repairs setup and hold with the placed cells locked, lists the nets
that the edit touched and reroutes only those. The hold margin of the stage was first the flow's 10 ps.

======================== ================= =================
Figure                   margin 10 ps      margin 2 ps (w2)
======================== ================= =================
Hold buffers added       1,350             393
Nets rerouted            2,398             785
Router violations        0                 0
Hold at FF, flow         +12.6 ps          +9.2 ps
Setup at SS, flow        +7.2 ps           +7.3 ps
======================== ================= =================

A margin of 10 ps would have added 1,350 buffers for a path that missed by 0.5 ps. The margin was set to 2 ps,
above the 1.3 ps by which sign-off read the missed path below the flow, and the layout taken, w2, adds 393 buffers.
The released levels set no ECO, keep their stage chain, and gave their routed DEFs of releases 2.1 and 2.2 again
after the change (67fbd2fe... and 5e2af24c...).

4. Not checked
==============

Layout w1u was placed only. The ECO stage reads the flow's extraction, not sign-off's, so that ``make`` rebuilds it
from committed files. The figures of layout w2 are those of run r32.
