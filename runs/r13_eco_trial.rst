===================================================
Run r13: metal-only functional ECO with spare cells
===================================================

The spare cells were used once in a functional fix made in metal only, on a copy of the routed layout of the
current tree (commit 26288d6, whose design files are those of release 1.0). The release layout, the RTL and the
flow's stages were left as they are, so this is a trial of the procedure of the integration notes, section 7, and
not part of the release.

1. Change
=========

The trial fix holds the in-sync bit of the packet header (word 0, bit 9) at 0 while ``flag_al_missing`` (bit 12)
is set, so that in-sync is reported only when both levels that FLAGCFG names have candidates. In the RTL it is
``in_sync_q & ~missing_q`` in place of ``in_sync_q`` in the header of ``rlm_candidate``. The change is kept as
tests/eco/in_sync_missing.patch and applied to a copy of the RTL in the build folder.

In the routed netlist the header takes ``in_sync_q`` from an inverter on the register's QN net (``_014519_``),
whose output ``_050660_`` feeds one pin of the header multiplexer (``_086806_``, AO221x2, pin B1). The same QN net
also feeds the register's own hold loop and the SI pin of the next flip-flop of the chain, and these keep it. The
output of an inverter on ``missing_q`` already exists (``_050681_``), so the fix is one NOR2 of the two nets,
whose output replaces ``_050660_`` at B1.

2. Edit and routing
===================

The edit is a script of OpenROAD commands on a copy of 6_final (``make eco-spare-layout``). It picked the nearest
unused NOR2x1 spare to the pins that it joins, ``spare_t07_04_nor2`` of tile group column 7, row 4, at (156.82,
92.07) um and 11.9 um from the mean place of those pins. Its dont_touch and that of its tie net were cleared, A
was joined to ``_014519_``, B to ``_050681_`` and Y to a new net ``eco_in_sync_header``, and B1 was moved onto the
new net. The script then destroyed the wires of the four changed nets that had any, closed the incremental global
route and ran detailed routing. The tie net got its dont_touch back after the route, and the used gate stays
without it. The log lines were these.

.. code-block:: text

   ECO: spare_t07_04_nor2 (NOR2x1) claimed, 11.9 um from its pins
   ECO: 5 nets changed, wires of 4 removed
   ECO: router violations 0

The script fails unless the router's violation report is empty. That rule was tried once by hand on a copy of
the ECO database with the new NOR2 moved by one site, and the router's check alone then wrote 27 entries (spacing
and minimum area on M1 at the spare's pins), which the rule refused.

Detailed routing ended clean after its first iteration, in 1.6 s. Only the four changed nets were rerouted, and
the new net was routed. No neighbouring net moved. Two runs wrote the same DEF. The whole target, with the GDS
and the timing of both modes, took 1 min 42 s on four threads.

3. Results
==========

The table below compares the ECO layout with the routed layout. Timing is the flow's own, on its extraction,
and wire figures are the detailed router's.

============================= ================= ================= ==============================
Figure                        6_final           ECO layout        Note
============================= ================= ================= ==============================
Cells (fill included)         550,643           550,643           none added, moved or resized
Signal wire                   521,619 um        521,646 um        +27 um
Vias                          638,378           638,395           +17
Router violations             0                 0                 empty report
func, SS: setup WNS / hold    +14.5 / +24.2 ps  +14.5 / +24.2 ps
func, FF: setup WNS / hold    +255.2 / +7.4 ps  +255.2 / +7.4 ps
shift, SS: setup WNS / hold   +722.6 / +24.2 ps +722.6 / +24.2 ps
shift, FF: setup WNS / hold   +833.1 / +7.4 ps  +833.1 / +7.4 ps
Spare path, SS: setup / hold  (none)            +576.4 / +158.6   worst path through the NOR2
Spare path, FF: setup / hold  (none)            +738.7 / +75.5
============================= ================= ================= ==============================

The checks are listed below with their bad inputs.

========================================= ==================== ==================================================
Check                                     Result               Bad input
========================================= ==================== ==================================================
Patched RTL against its synthesized       proved equal
netlist (registers free)
ECO netlist against the patched netlist   proved equal         routed netlist without the fix: proved different
(register by register)                                         (exit 1), 14 differences, at bit 9 of every
                                                               result FIFO entry (``u_result.slot[*].data_q[9]``)
Base layers (cells, block pins, supply)   pass                 one cell (``_054316_``) moved by one site: refused
Sign-off routing                          6 of 6, 440 s
Sign-off LVS                              7 of 7, 144 s
Sign-off DRC                              3 of 3, 842 s
========================================= ==================== ==================================================

The equivalence target resynthesizes the patched copy as the project synthesizes the RTL. Both netlist proofs
take the scan outputs off both netlists, hold ``scan_en`` at 0 and ignore tap and fill cells. The three jobs and
the synthesis took 35 to 39 s. A direct proof of a routed netlist against the RTL was not tried, because that of the
placed netlist had ended undecided.

The sign-off configuration reads the layout and the netlist under its ``build`` variable. The ECO DEF and GDS and
the patched netlist were copied into a folder of that shape, which was given as ``build``
(``make eco-spare-signoff``). The run's export script names the ECO DEF, and its netlist holds the NOR2 on the
new nets. It took 14 min 4 s and gave SIGNOFF PARTIAL with the three checks passed, 0 router violations and 0
DRC violations. The routing check measured 521,646.8 um of signal wire and 638,395 vias, as the router did. Its
last lines were these.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 144 s
   PASS  routing      6 of 6 items passed, 440 s
   PASS  drc          3 of 3 items passed, 842 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others

4. Commands
===========

All ran with ``BUILD=build TOOL_THREADS=4``.

.. code-block:: text

   make eco-spare-layout      edit, routing, GDS, timing of both modes
   make eco-spare-placement   base layers against 6_final, and the moved cell
   make eco-spare-equiv       the three equivalence jobs
   make eco-spare-signoff     signoff run ... --only routing,lvs,drc --out build/signoff/eco_trial

5. Not checked
==============

Timing, slew and power were not run by the sign-off command on the ECO layout, and the flow's figures above rest
on its own extraction. The sign-off configuration has no ``[frozen]`` entry, so the frozen check did not judge
the base layers, and the DEF comparison above stands in for it. The DRC deck read 72 of the 357 windows, and whether
one of them holds the new wires was not established. The spare was chosen by distance alone, with no timing
weight. No spare flip-flop was used, and the script's use of a spare inverter, where no inverter already reads a
register, was not needed and is untried.
The fix was not simulated, and the bench was not run on the patched RTL. The ECO GDS was built and read by LVS
and DRC, but the views were not rebuilt from the ECO layout.
