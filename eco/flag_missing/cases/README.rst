Redhead-RLM test cases of revision 1.1
======================================

Each folder holds one testbench case of release 1.1, in the format that
Redhead-RLM test cases, section 1, gives. They are generated files, written by
``model/gen_cases.py`` with ``eco/flag_missing/model.patch`` applied, and must
not be edited. Only the cases whose data revision 1.1 changes are here. The
testbench of release 1.1 reads these folders and takes every other case from
``tests/cases``.

1. Cases
--------

The cases below differ from those of release 1.0. Their FFT lines are the same.

===================  ==================================================================
Case                 Change
===================  ==================================================================
``errors``           The evaluation with tag 0x16 has no candidates at the out-of-sync
                     level, so its header loses in_sync. The ERR read after the missed
                     capture expects 0x30. After MISSED is cleared, ERR reads 0x20,
                     and a write of 0x20 clears it.
``coreset_configs``  Ten headers with flag_al_missing set lose their flag. The last
                     ERR read expects 0x20, and a write of 0x20 clears it.
===================  ==================================================================

2. Making the cases
-------------------

``make eco1-cases`` copies the sources into the build folder with every patch
of the ECO applied (``make eco1-src``) and runs the patched generator into
``build/eco1/cases``. The check then fails unless each case here equals the
one just written, and every other case keeps the ``beats.hex``, ``apb.hex``
and ``packets.hex`` of ``tests/cases``. A case that revision 1.1 leaves alone
must not be here. ``make eco1-cases-bad`` shows the check refusing a copy with
one expected word changed. After a change of the generator, the folders that
the check names are copied here from ``build/eco1/cases``.

The generator expects ERR.flag_missing in an ERR read when an evaluation with
flag_al_missing set, pushed since the bit was last cleared, has delivered its
packet before the read. Its schedule check fails a case in which such an
evaluation could end during the read, and the generator refuses to clear the
bit before every such evaluation has ended.
