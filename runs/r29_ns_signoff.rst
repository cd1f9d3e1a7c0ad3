=================================================
Run r29: first whole sign-off of redhead_rlm_ns
=================================================

Run r29 ran the whole sign-off of level ``redhead_rlm_ns`` (signoff/redhead_rlm_ns.toml) on layout ns4 of run r28,
commit 28d78c7, from a copy of its synthesized netlist, routed DEF, GDS and views, with four jobs. The views had
been copied into views/ by ``make LEVEL=redhead_rlm_ns views-update`` and were not yet committed. The bench was
that of release 2.1.

1. Verdict
==========

Every check passed but ``record``, which found no figures of this level in runs/signoff.csv, since none had been
recorded yet:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 400 s
   PASS  grid         7 of 7 items passed, 768 s
   PASS  bench        16 of 16 items passed, 1032 s
   PASS  electrical   13 of 13 items passed, 1036 s
   PASS  slack        36 of 36 items passed, 1038 s
   PASS  power        4 of 4 items passed, 1315 s
   PASS  ir           2 of 2 items passed, 1558 s
   PASS  clocks       16 of 16 items passed, 2095 s
   PASS  drc          3 of 3 items passed, 2148 s
   PASS  mutants      2 of 2 items passed, 2315 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL redhead_rlm_ns (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The cause was only the missing record, so the layout was kept, and the record was written by the sign-off run of
the release (run r30).

2. Figures
==========

The main figures of the run are given below, beside those of release 2.1 (run r24).

=============================================== ===================== =====================
Figure                                          redhead_rlm (r24)     redhead_rlm_ns (r29)
=============================================== ===================== =====================
Setup slack, func, SS                           +18.9 ps              +19.5 ps
Hold slack, FF                                  +5.9 ps               +5.8 ps
Clock skew, port skew                           30.0 ps, 15.0 ps      28.0 ps, 15.2 ps
Workload power                                  46.96 mW              47.07 mW
Cell area                                       10,605.8 um2          10,637.6 um2
Static drop (supply over the M9 pins)           0.52%                 0.27% (1.9 mV)
Placed cells                                    63,294                63,325
Die, aspect                                     202.5 x 162.0, 1.25   162.0 x 202.5, 0.80
=============================================== ===================== =====================

The drop that sign-off reads is lower than release 2.1's because the M8 straps are twice as many. With the supply
fed only at the M8 strap ends, ``make ir-edges`` gives 1.42% (run r28). The mutation check caught 28 of 30 mutants
with one proved equivalent, with the bench of release 2.1.

3. Not checked
==============

The own checks of the level had passed on the same layout before this run (run r28), but not after it. The record
check could not pass in this run by its nature.
