=====================================================
Run r27: the stand-alone SDC read of release 2.1
=====================================================

Run r27 traced why the project's timing of the release 2.1 layout and the stand-alone read of its delivered SDC
differ on the worst FF setup path, and closed the gap. The layout is that of release 2.1 (commit f9464d4), built
in a clean build folder with four threads. The routed DEF is the same file before and after the change, and so are
the delivered SDC files. Sign-off's slack group (``--only slack``, four jobs) ran on the same layout. The DEF's
SHA-256 is this:

.. code-block:: text

   67fbd2fe56c61ecb4153c7e927b4c5439394c621f876961db9b87f55294258a1

1. Cause
========

The router's timer and OpenSTA take different clock arrivals at the reference register of an output budget. Both
sessions pick the same register for ``clk`` (``u_accum.cce[30].sum0_q[8]$_DFF_P_``), from the same parasitics and
with the same 5% derates on cells and nets, clock paths included. OpenSTA counts the ``-max`` output budget from the
register's late arrival and gives no credit for the clock path that it shares with the launching register. The
router's timer counts it from the early arrival and credits the shared path, as for a capturing clock. On
``read_sel_q`` to ``res_data[10]`` at FF the two paths share the tree up to ``clkbuf_1_0_0_clk``, and the required
time differs by 16.7 ps, while the data arrival differs by 0.1 ps:

.. code-block:: text

   router's timer, project's constraints     OpenSTA, delivered SDC
     178.358  reference register, early        203.774  reference register, late
       8.715  clock reconvergence pessimism      0.000  clock reconvergence pessimism
     522.074  data required time               538.774  data required time
     351.082  data arrival time                350.946  data arrival time
     170.992  slack                            187.827  slack

At SS the same path differs by 30.3 ps (+21.6 against +51.9). Both timers read an input budget alike, from the
late arrival with no credit, so ``res_ready`` differs by 0.3 ps. For hold the roles swap: the router's timer takes
the late arrival less the credit and OpenSTA the early one, 16.7 ps apart on ``res_data`` at FF.

The figure of +181.6 ps that run r24 gave for the stand-alone read is not that path. It is the read's worst FF
setup path, from ``res_ready`` to ``res_valid``, and the read gives +187.8 ps on ``res_data``. The check compared
the two timers' worst paths, which were different paths, 10.6 ps apart.

The other suspects were ruled out. The fast view SPEF is the project's own extraction, and the slow one gives every
net the same total capacitance and differs only in the inner networks of a few nets. Every clock is propagated in
all three sessions before a budget is set. The view writer names the register that the sign-off helper picks, and
the router's timer reads the delivered ``func.sdc`` to the same 0.001 ps as the project's constraints.

Sign-off reads +189.5 ps on ``res_data[21]`` and +183.5 ps from ``res_ready`` at FF. It picks its register at each
corner alone (``u_accum.cce[25].sum1_q[5]$_DFF_P_`` at FF, late arrival 203.4 ps, 0.4 ps before the delivered
one) and extracts its own parasitics with the kit's via resistance, which makes these data paths 1.7 to 2.6 ps faster.

2. Fix
======

The project's timing (flow/timing_report.tcl) now holds back every budget that has a reference pin while the
constraints are read. At each corner it sets the budget as a plain delay from the clock edge: an input delay plus
the reference register's late arrival for ``-max`` and its early arrival for ``-min``, and an output delay less
them. These are the arrivals that OpenSTA and sign-off take. The script writes only reports, so no layout stage
reruns, and the layout stages still repair against the router's own reading, which is the more pessimistic.
The stand-alone check's bound is 5 ps again.

``make views`` then gave these lines:

.. code-block:: text

   6_final.func slow: setup WNS 14.6 TNS 0.0, hold WNS 25.3
   6_final.func fast: setup WNS 181.2 TNS 0.0, hold WNS 8.4
   pass  build/flow/views/func.sdc slow: setup WNS 15.44 TNS 0.00, hold WNS 25.41, own timing 14.6, 0.0, 25.3
   pass  build/flow/views/func.sdc fast: setup WNS 181.58 TNS 0.00, hold WNS 8.32, own timing 181.2, 0.0, 8.4
   pass  build/flow/views/shift.sdc slow: setup WNS 606.69 TNS 0.00, hold WNS 25.41, own timing 606.4, 0.0, 25.3
   pass  build/flow/views/shift.sdc fast: setup WNS 720.64 TNS 0.00, hold WNS 8.32, own timing 720.5, 0.0, 8.4

Read against the report of the former script, the same file fails at the 5 ps bound:

.. code-block:: text

   FAIL  build/flow/views/func.sdc fast: setup 181.58 against 171.0 of the project's own timing

``make views-sdc-bad`` refused its three bad copies:

.. code-block:: text

   refused as it must be: sourced, ... the SDC sources /opt/signoff/sdc.tcl, which is not part of the views
   refused as it must be: arrival_call, ... invalid command name "at_mean_arrival"
   refused as it must be: result_open, ... 66 ports or pins not constrained, first res_data[0] (unconstrained endpoints):

3. Figures
==========

The table below gives the three readings before and after the change, setup slack in ps in the functional mode.
Sign-off reads the constraints of constraints/ and the layout, neither of which changed, so its figures stand.

=========================================== ============================= =============================
Figure                                      Before                        After
=========================================== ============================= =============================
``res_data`` at FF, project's timing        +171.0                        +187.7
``res_data`` at FF, stand-alone read        +187.8                        +187.8
``res_data`` at FF, sign-off                +189.5                        +189.5
``res_data`` at SS, project's timing        +21.6                         +51.6
``res_data`` at SS, stand-alone read        +51.9                         +51.9
FF setup WNS, project's timing              +171.0 (``res_data``)         +181.2 (``res_ready``)
FF setup WNS, stand-alone read              +181.6 (``res_ready``)        +181.6 (``res_ready``)
FF setup WNS of ``clk``, sign-off           +183.5 (``res_ready``)        +183.5 (``res_ready``)
Largest gap of the read, bound              10.6, 12 ps                   0.8, 5 ps
=========================================== ============================= =============================

The clock-tree report of the functional mode moved from +158.3 to +174.9 ps at FF for the same reason. The
placement reports have no reference pin and are unchanged.

4. Not run or open
==================

* Sign-off's figures of the ``res_*`` paths at SS are not known, since its report lists the five worst paths of
  each group and none of them.
* The delivered SDC was read only in OpenSTA and in the router's timer. A timer that takes the reference register
  as a capturing clock reads the outputs about 30 ps lower at SS and 17 ps lower at FF (integration notes, section
  1.3), and the block meets both readings.
* The tolerance has no bad copy of its own in ``make views-sdc-bad``. It was seen to fail only in the read against
  the former report above.
* ``make signoff``, the whole sign-off run and CI were not run. The ECO layout of release 1.1 was not timed again.
