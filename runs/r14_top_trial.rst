=====================================
Run r14: the views at a test top
=====================================

The committed abstract and both timing models were used at a small top built in OpenROAD (``make top-trial``,
tests/top). The build folder held the layout of the current tree, whose rebuilt LEF and Liberty files are byte for
byte equal to the committed ones, so this is the layout of release 1.0 (runs r12 and r15). The top's die is 237.06 x 196.56 um,
with the block placed in R0 at (17.28, 17.28) um and 17.28 um of standard-cell rows on every side. The top holds
186 registers and one buffer on 189 of the block's pins: 16 ``fft_in_data`` and 16 ``fft_out_data`` bits (even
bits on M4, odd bits on M6), every APB and result port, ``clk``, ``pclk``, both resets, ``scan_en`` and
``scan_in`` and ``scan_out`` of chains 0 and 15. The run placed the cells, built a clock tree for the top
registers, routed on M2 to M7 and timed the top at SS and FF, one corner a session. It took 8 min 3 s on four
threads, 6 min 9 s of it in detailed routing.

1. Pins and routing
===================

The figures of the layout are listed below.

================================= =============================================
Figure                            Value
================================= =============================================
Sampled block pins with a wire    189 of 189 (M4 16, M5 79, M6 16, M7 78)
Router messages on pin access     none
Router violations                 162 after the first pass, 0 after the fourth
Top wire on M4, M5, M6, M7        1,808, 1,198, 66 and 170 um
VDD and VSS of the block          joined, with 132 strap pieces added by hand
================================= =============================================

Neighbouring FFT bits alternate between M4 and M6, so the sample takes even and odd bits in turn. The abstract's
obstruction covers every pin, and the router still reached each one from outside the block's edge. The trial
counts a pin as reached only where a wire or via of its net lies on the pin's shape on the pin's layer.

The top grid repeats the block's M8 and M9 straps at the same width, pitch and positions. OpenROAD's grid
generator cut every strap 1.04 um outside the block, 3.2 um short of the block's straps, and ``check_power_grid``
then found ``u_rlm/VDD`` unconnected (PSM-0039). A macro grid over the block laid no strap on M8 or M9. A copy of
the abstract without the M8 and M9 obstruction changed nothing, because the generator then stopped 2 um short of
the pins. The trial therefore carries each strap that ends beside a block strap of its net across the edge, until
it overlaps that strap by 1.6 um. Both nets then passed ``check_power_grid``. These pieces lie over the M8 and M9
obstruction, where the block has no shape, and the router did not report them.

2. Timing at the top
====================

The slack of one path into and one path out of the block at each clock is given below, in ps, with the top's
constraints (28 ps setup and 8 ps hold uncertainty, 5% derate) and the top's own extracted parasitics.

=================================== ============ ============ ============ ============
Path                                Setup SS     Hold SS      Setup FF     Hold FF
=================================== ============ ============ ============ ============
register to ``fft_in_data[0]``      840.6        -59.4        900.7        -67.1
register to ``apb_pwdata[0]``       4,875.6      -8.8         4,931.0      -21.4
``fft_out_data[0]`` to register     552.1        235.5        712.7        128.7
``apb_prdata[0]`` to register       4,694.8      170.6        4,829.6      88.0
=================================== ============ ============ ============ ============

The hold misses into the block are those of a top that is not balanced to the block's insertion delay. The top's
tree gave the block's ``clk`` pin its edge at 57 ps and the launching register at 162 ps (SS), while the block's
hold arc of 209 ps holds its own insertion. The integration notes, section 3.1, ask for the opposite offset.

3. Arcs of the models
=====================

Each compared arc was read from the model in a wrapper and from ``report_checks`` on the routed block, both at one
corner a session, from zero delay at the clock port with no driver and no uncertainty, and with the functional
loads. A selection is given below in ps, and ``make top-trial`` prints all 18 arcs of each corner.

====================== ====== ============ ============ ============ ============ ============ ============
Port                   Arc    Model SS     Block SS     Diff.        Model FF     Block FF     Diff.
====================== ====== ============ ============ ============ ============ ============ ============
``fft_in_data[0]``     setup  -127.29      -127.37      0.08         -100.68      -100.71      0.03
``fft_in_data[0]``     hold   213.37       213.52       -0.15        149.50       149.56       -0.06
``apb_pwdata[0]``      setup  38.68        38.70        -0.02        11.01        11.00        0.01
``apb_pwdata[0]``      hold   16.48        16.22        0.26         20.21        20.14        0.07
``res_ready``          setup  -50.65       -56.94       6.29         -38.03       -40.93       2.90
``res_ready``          hold   218.18       212.91       5.27         138.91       135.64       3.27
``fft_out_data[0]``    late   441.58       441.21       0.37         249.74       249.61       0.13
``apb_pready``         late   364.39       364.06       0.33         185.12       184.91       0.21
``apb_pready``         early  228.94       228.98       -0.04        121.66       121.66       0.00
====================== ====== ============ ============ ============ ============ ============ ============

The setup and hold arcs equal the block's report with the derates of the functional constraints (5% on cells and
nets, 10% on the SRAMs), and differ from it without them by 3 to 33 ps. The output arcs equal the report without
derates. The models are therefore written with the derates in the checks and not in the delays. At a top the
derates apply to the output arcs, which are delays, and leave the setup and hold arcs alone, so each path gets the
block's variation once. The fast model carries fast figures, with a minimum period of 522.8 ps against 926.5 ps in
the slow one.

``res_ready`` fans out to the 64 result registers and the skid buffer. Its model arcs are 6.3 ps (setup) and 5.3 ps
(hold) more pessimistic than the report at SS, and its cause was not found. The trial judges every compared arc
against a limit of 10 ps.

4. Bad inputs
=============

``make top-trial-bad`` took 1 min 27 s. It gave:

.. code-block:: text

   refused as it must be: pin_inside, top_trial: layout stopped at [ERROR GRT-0116] Global routing finished with
   congestion. Check the congestion regions in the DRC Viewer.
   refused as it must be: fast_from_slow, arcs_fast: the model differs from the block by more than 10.0 ps

The first input is the abstract with ``fft_in_data[0]`` moved 5 um inside the block. Global routing could not
reach it through the obstruction. The second is the slow model given as the fast one, which was off by 26 to
227 ps on 16 of the 18 arcs and by 3.7 and 9.7 ps on the other two.

A layout with the block's M8 and M9 straps run out to its edge (``-extend_to_boundary``) was built once to see
whether it would let a top join them without crossing the edge. It routed the same netlist with setup and hold
within 0.1 ps of the release layout. It was not taken, because straps at the west and east edges would meet the
M8 shapes of the abutting FFT neighbours, and it was not signed off.

5. Not run or left open
=======================

The top ran with the slow libraries alone for placement and the tree, and only the sampled pins were wired.
The other block inputs were left unconnected. The strap pieces over the obstruction were judged by the router and
the grid check only, and no DRC or LVS was run on a merged GDS of the top. The count of router violations reads the
router's report, which was empty in this run, so its pattern was not seen to match a violation. Timing at the top
is reported and not judged. The cause of the ``res_ready`` difference is open.
