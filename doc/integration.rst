=================================
Redhead-RLM integration notes
=================================

1. Hand-off views
=================

The block is delivered as one hard macro. ``make views`` builds every view from the routed layout into
build/flow/views, and ``make signoff`` builds them before its run. The abstract and both timing models are also
committed in views/, and the sign-off run checks that a rebuild gives the same files (Liberty figures within 1% or
0.5 ps). After a change of the layout, ``make views-update`` copies the new ones there.

1.1 Views
---------

The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 24 50 14

   * - View
     - File
     - Content
     - Corner and mode
   * - GDS
     - ``redhead_rlm.gds``
     - the routed layout with the kit's cells merged, top cell ``redhead_rlm``, copied from the file that sign-off
       reads
     -
   * - LEF
     - ``redhead_rlm.lef``
     - abstract of 202.5 x 162.0 um with 1,241 signal pins on M4 and M6 (west and east edges) and on M5 and M7
       (north and south edges), VDD and VSS on M8 and M9, and obstructions over the whole die on M1 to M9 and the
       threshold-voltage layers
     -
   * - Liberty
     - ``redhead_rlm_slow.lib``
     - timing model of the ports
     - SS, 0.63 V, 100 C, func
   * - Liberty
     - ``redhead_rlm_fast.lib``
     - timing model of the ports
     - FF, 0.77 V, 0 C, func
   * - Netlist
     - ``redhead_rlm.v``
     - the routed gate-level netlist with the scan chains, the nine SRAM instances and the tap cells, without filler
       cells or supply connections
     -
   * - SPEF
     - ``redhead_rlm_slow.spef``, ``redhead_rlm_fast.spef``
     - parasitics of every routed net from the flow's extraction. The kit has one set of extraction rules, so both
       files give each net the same capacitance.
     - slow, fast
   * - SDC
     - ``func.sdc``, ``shift.sdc``, ``common.sdc``
     - the constraints of constraints/, unchanged. Each mode file sources ``common.sdc`` from its own folder, which
       sources the sign-off command's ``/opt/signoff/sdc.tcl`` for the port budgets.
     - func, shift

1.2 Timing models
-----------------

Each model is written in a session with only its own corner loaded, because with both corners loaded the fast
model takes the slow corner's minimum period. The models are timed from copies of the functional constraints
without ``set_driving_cell`` (build/flow/view_constraints), because the port's driver would otherwise be counted
into every arc. The delivered SDC files keep it.

Each model holds a clock-to-output arc on all 644 outputs and setup and hold arcs on 590 inputs. ``rst_n`` and
``presetn`` have a setup arc only, since their hold check is false. ``scan_en`` has no arc, because the functional
mode holds it at 0, and neither have ``apb_paddr[1:0]``, which the block does not read. ``clk`` and ``pclk`` carry
their insertion delay, minimum pulse width and minimum period. Scan shift is not modelled, so the top times it
from the netlist, the SPEF and ``shift.sdc``.

The arcs carry no on-chip-variation derate, so the top's own derates apply to them. No port path reaches or
leaves an SRAM, so no arc passes through one. The SRAMs have a typical view only, read at both corners with a 10%
derate, so every figure of a path through an SRAM inside the block is an estimate, and so is a model's minimum
period where such a path sets it.

1.3 Checks on the views
-----------------------

The table below compares two output arcs of each model with ``report_checks`` on the routed block at the same
corner, late and early, in ps. The model is read at a clock slew of 0 and at the SDC's load plus the pin's own
capacitance (4 + 1.39 fF on ``fft_out_data[0]``, 10 + 1.51 fF on ``apb_pready``). The model agrees within 0.4 ps
with the report without derates.

=================== ====== =============== ===================== ====================
Port                Corner Model           Report without derate Report as constrained
=================== ====== =============== ===================== ====================
``fft_out_data[0]`` slow   522.3 / 501.5   522.0 / 501.6         548.1 / 476.5
``fft_out_data[0]`` fast   289.1 / 279.1   288.8 / 279.2         303.3 / 265.2
``apb_pready``      slow   391.4 / 244.0   391.0 / 244.0         410.5 / 231.8
``apb_pready``      fast   195.2 / 128.9   195.1 / 128.9         204.9 / 122.5
=================== ====== =============== ===================== ====================

Three full layouts at four threads, in two build folders, gave byte-identical LEF, Liberty, netlist and SPEF
files. Their GDS files hold the same geometry and differ only in time stamps. What was
and was not run on each view is listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - View
     - Run
     - Not run
   * - GDS
     - sign-off DRC and LVS, on the file it copies
     -
   * - LEF
     - the rebuilt check, and a read into OpenROAD (202.5 x 162.0 um, 1,243 pins)
     - use at a top, and a comparison with the GDS. The obstructions on M8 and M9 overlap the supply pins, which a
       top's router may refuse.
   * - Liberty
     - the rebuilt check, a read into OpenSTA, the arc counts and the comparison above
     - a comparison of the setup and hold arcs with ``report_checks``, and use at a top
   * - Netlist
     - none beyond the rebuild
     - an equivalence proof of the routed netlist (the placed one was proved), and simulation
   * - SPEF
     - none beyond the rebuild
     - a comparison with the parasitics that sign-off extracts for itself
   * - SDC
     - sign-off timing of both modes, on the files they copy
     -

2. Placement at the top
=======================

The FFT bus enters on the west edge and leaves on the east edge, in the band from y = 22 um to y = 102 um, on M4
and M6. Both neighbours abut, so the top routes no FFT wire of its own: the PDSCH demodulator's inputs must face
the east pins at the same heights, and the FFT's outputs the west pins. The APB port, ``pclk`` and ``presetn`` lie
on the west half of the north edge, the result stream on the east half, and ``clk`` and ``rst_n`` in the centre of
the north edge. The scan ports lie on the south edge.

3. Clocks and resets
====================

``clk`` must arrive at the pin with the FFT bus, since both pass-through stages are port registers balanced to the
block's mean clock arrival, and the port budgets count from that arrival. The insertion delay inside the block is
given in the README. ``pclk`` is asynchronous and needs no balancing with ``clk``. Both resets are asynchronous
inputs that the block synchronizes. A reset pulse must last at least two cycles of its own clock to be seen, and
either reset may be asserted alone.

4. Power
========

VDD and VSS enter on the M8 and M9 mesh, which forms the block's supply pins over its whole area. The top must
strap both layers at their full pitch. The static drop limit of 2% per rail is shared between the levels, because
their drops add, so the top's own grid must drop less than 2% minus the block's drop given in the README.

5. Scan
=======

The block has sixteen scan chains, stitched by location. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``pclk``, so no chain mixes clocks. Each chain starts at ``scan_in[i]`` and ends at ``scan_out[i]``. Shift runs at
100 MHz on both clocks with ``scan_en`` at 1. SRAM writes are blocked while ``scan_en`` is 1. Every flip-flop is
an ASAP7 SDFH cell, which has only an inverted output, so the data inverts at each stage that the stitching
leaves as it is. The chain lengths and the inversion of each chain are written by the flow into the chain list of
the build.

6. Software sequence
====================

The L1 controller uses the block as follows.

1. After reset, wait until an access to ID is answered OKAY.
2. Load the BLER table (TABLE, 256 words) and set LNP, FLAGCFG and THRESH with no evaluation queued.
3. Queue a capture at least 200 cycles before its occasion, with CAP0 to CAP2 and CAP_PUSH.
4. Queue the evaluations of that snapshot with EV0 to EV3 and EV_PUSH, after the capture or at any time later.
5. Read each packet from the result stream. A packet marked invalid belongs to a capture that missed its
   occasion, so queue the capture again for a valid frame.

Register ERR and MISSED tell of refused pushes and missed captures. The Redhead-RLM interface specification gives
every register and outcome.
