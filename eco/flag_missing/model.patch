Release 1.1, model: the header flags are cleared while flag_al_missing is set, and every evaluation that
ends with flag_al_missing set sets ERR bit 5 (flag_missing). The case generator expects bit 5 in its ERR
reads and clears it where it is set, and the model's tests find the cases of revision 1.1 in the folders
that RLM_CASES names. Interface specification, revision 1.1.
--- a/model/README.rst
+++ b/model/README.rst
@@ -5,7 +5,10 @@
 integers: channel estimate, grid words, noise, per-RE mutual information, CCE
 sums, candidates, BLER, flags and result packets. It also resolves the job and
 snapshot rules down to which packet is valid. numpy is used only to draw
-stimulus and to build the lookup tables.
+stimulus and to build the lookup tables. This copy follows revision 1.1 of the
+interface specification, in which the header flags are cleared while a
+flagged level is missing and ERR bit 5 (flag_missing) is set by every such
+evaluation.
 
 1. Files
 --------
@@ -17,13 +20,14 @@
 =====================  ==========================================================
 ``rlm_tables.py``      LOG2, PHI, MI and J\ :sup:`-1` tables; writes ``rtl/rlm_tables_pkg.sv``
 ``rlm_model.py``       bit-exact datapath, descriptor legality, job model
-``gen_cases.py``       testbench cases in ``tests/cases`` (see its README)
-``tests/``             pytest checks of the arithmetic, the mapping and the case files
+``gen_cases.py``       testbench cases (Redhead-RLM test cases of revision 1.1)
+``tests/``             pytest checks of the arithmetic, the mapping, the flags and the case files
 =====================  ==========================================================
 
-The package is rewritten by ``python3 model/rlm_tables.py`` and the cases by
-``python3 model/gen_cases.py --out tests/cases``. Both give the same bytes on
-every run. The tests run with ``python3 -m pytest model/tests``.
+The package is rewritten by ``python3 model/rlm_tables.py``. For revision
+1.1, ``make eco1-cases`` writes the cases into the build folder and compares
+them with the committed ones, and ``make eco1-model-test`` runs the tests on
+the patched copy.
 
 2. Lookup tables
 ----------------
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -18,8 +18,8 @@
 
 import numpy as np
 
-from rlm_model import (CaptureDesc, EngineConfig, EvalDesc, JobModel, capture_legal, eval_errors, eval_legal,
-                       gold, table_word)
+from rlm_model import (ERR_FLAG_MISSING, CaptureDesc, EngineConfig, EvalDesc, JobModel, capture_legal,
+                       eval_errors, eval_legal, flag_level_missing, gold, table_word)
 from rlm_tables import rha_real
 
 # -----------------------------------------------------------------------------
@@ -72,6 +72,8 @@
 ERR_EV_PARAM = 0x8
 ERR_MISSED = 0x10
 
+REVISION = "1.1"
+
 OP_END = 0
 OP_WRITE = 1
 OP_READ = 2
@@ -295,6 +297,8 @@
         self.config = EngineConfig()
         self.specs = []
         self.model = None
+        self.flagged = []
+        self.expectations = {}
 
     # pushes
     def capture(self, desc, spec, missed=False):
@@ -322,6 +326,8 @@
             self.script.wait_packets(index - 7)
         self.evaluations.append(EvaluationJob(desc, self.last_capture[desc.snapshot]))
         self.evaluations_on[desc.snapshot].append(index)
+        if flag_level_missing(desc, self.config):
+            self.flagged.append(index)
         self.script.set_registers(zip((EV0, EV1, EV2, EV3), desc.registers()))
         self.script.write(EV_PUSH, 0, ("evaluation", index))
         self.actions.append(("evaluation", index))
@@ -349,6 +355,21 @@
     def wait_all(self):
         self.script.wait_packets(len(self.evaluations))
 
+    # ERR, with flag_missing from the flagged evaluations pushed since it was cleared
+    def read_err(self, bits):
+        done = [index for index in self.flagged if index < self.script.waited]
+        queued = [index for index in self.flagged if index >= self.script.waited]
+        if queued:
+            self.expectations[len(self.script.ops)] = expect_not_started(queued)
+        self.script.read(ERR, bits | (ERR_FLAG_MISSING if done else 0))
+
+    def clear_err(self, bits):
+        if bits & ERR_FLAG_MISSING:
+            if any(index >= self.script.waited for index in self.flagged):
+                raise ValueError("flag_missing cleared before every flagged evaluation has ended")
+            self.flagged = []
+        self.script.write(ERR, bits)
+
     # model
     def run_model(self):
         beats = {}
@@ -503,6 +524,27 @@
     return check
 
 
+def expect_not_started(indices):
+    def check(timeline, begin, end):
+        if any(timeline["starts"][index] <= end + EVENT_GUARD for index in indices):
+            return "a flagged evaluation may start before the ERR read ends"
+        return None
+    return check
+
+
+def joined(expectations, more):
+    """Both sets of checks; an op that has one in each gets both."""
+    result = dict(expectations)
+    for position, check in more.items():
+        if position in result:
+            first = result[position]
+            result[position] = lambda timeline, begin, end, first=first, check=check: (
+                first(timeline, begin, end) or check(timeline, begin, end))
+        else:
+            result[position] = check
+    return result
+
+
 def expect_captures_ended(indices):
     def check(timeline, begin, end):
         if any(timeline["capture_ends"][index] + EVENT_GUARD >= begin for index in indices):
@@ -681,7 +723,7 @@
     program.wait_all()
 
     expectations = {}
-    script.read(ERR, 0)
+    program.read_err(0)
     script.read(MISSED, 0)
     script.read(NOISE0, program.noise_after(2))
     expectations[len(script.ops) - 1] = expect_captures_ended([2])
@@ -689,7 +731,7 @@
     script.read(STATUS, 0xC00)
     expectations[len(script.ops) - 1] = expect_levels(0, 0)
     program.specs = specs
-    return program, expectations
+    return program, joined(expectations, program.expectations)
 
 
 def workload_case():
@@ -783,11 +825,13 @@
         for ev in evaluations[number * group:(number + 1) * group]:
             program.evaluation(ev)
     program.wait_all()
-    script.read(ERR, 0)
+    program.read_err(0)
+    program.clear_err(ERR_FLAG_MISSING)
+    program.read_err(0)
     script.read(NOISE0, program.noise_after(1))
     script.read(NOISE1, program.noise_after(2))
     script.read(STATUS, 0xC00)
-    return program, {len(script.ops) - 1: expect_levels(0, 0)}
+    return program, joined({len(script.ops) - 1: expect_levels(0, 0)}, program.expectations)
 
 
 def configs_case():
@@ -937,7 +981,7 @@
     script = program.script
     placer = Placer(lines)
     expectations = {}
-    script.read(ERR, 0)
+    program.read_err(0)
     script.read(STATUS, 0)
 
     # evaluations on snapshots that never held a capture
@@ -968,18 +1012,18 @@
     extra = CaptureDesc(snapshot=1, carrier=0, slot=11, symbol=1, comb=0, cinit=9, rb_start=0, n_rb=12)
     program.capture_refused(extra, ("capture_full",))
     expectations[len(script.ops) - 1] = expect_levels(4, 0)
-    script.read(ERR, ERR_CAP_FULL)
-    script.write(ERR, ERR_CAP_FULL)
-    script.read(ERR, 0)
+    program.read_err(ERR_CAP_FULL)
+    program.clear_err(ERR_CAP_FULL)
+    program.read_err(0)
     for ev in boundary_evaluations():
         program.evaluation(ev)
     script.read(STATUS, 0x084)
     expectations[len(script.ops) - 1] = expect_levels(4, 8)
     program.evaluation_refused(reference_eval(rng, 0x18, 1), ("evaluation_full",))
     expectations[len(script.ops) - 1] = expect_levels(4, 8)
-    script.read(ERR, ERR_EV_FULL)
-    script.write(ERR, ERR_EV_FULL)
-    script.read(ERR, 0)
+    program.read_err(ERR_EV_FULL)
+    program.clear_err(ERR_EV_FULL)
+    program.read_err(0)
     program.captures[0].after_op = len(script.ops) - 1
 
     # missed capture: snapshot 0 is still being read when its next occasion comes
@@ -1009,13 +1053,15 @@
     program.evaluation(reference_eval(rng, 0x24, 0))
     program.wait_all()
 
-    script.read(ERR, ERR_MISSED)
+    program.read_err(ERR_MISSED)
     expectations[len(script.ops) - 1] = expect_captures_ended(range(len(program.captures)))
     script.read(MISSED, 1)
     script.write(MISSED, 0)
     script.read(MISSED, 0)
-    script.write(ERR, ERR_MISSED)
-    script.read(ERR, 0)
+    program.clear_err(ERR_MISSED)
+    program.read_err(0)
+    program.clear_err(ERR_FLAG_MISSING)
+    program.read_err(0)
     script.read(NOISE0, program.noise_after(7))
     script.read(NOISE1, program.noise_after(5))
     script.read(STATUS, 0xC00)
@@ -1024,29 +1070,29 @@
     # every illegal field is refused and flagged
     for desc in illegal_captures():
         program.capture_refused(desc, None)
-        script.read(ERR, ERR_CAP_PARAM)
-        script.write(ERR, ERR_CAP_PARAM)
+        program.read_err(ERR_CAP_PARAM)
+        program.clear_err(ERR_CAP_PARAM)
     for desc in illegal_evaluations():
         program.evaluation_refused(desc, None)
-        script.read(ERR, ERR_EV_PARAM)
-        script.write(ERR, ERR_EV_PARAM)
-    script.read(ERR, 0)
+        program.read_err(ERR_EV_PARAM)
+        program.clear_err(ERR_EV_PARAM)
+    program.read_err(0)
 
     # ERR bits clear one at a time
     program.capture_refused(illegal_captures()[0], None)
     program.evaluation_refused(illegal_evaluations()[0], None)
-    script.read(ERR, ERR_CAP_PARAM | ERR_EV_PARAM)
-    script.write(ERR, 0)
-    script.read(ERR, ERR_CAP_PARAM | ERR_EV_PARAM)
-    script.write(ERR, ERR_CAP_PARAM)
-    script.read(ERR, ERR_EV_PARAM)
-    script.write(ERR, ERR_EV_PARAM)
-    script.read(ERR, 0)
+    program.read_err(ERR_CAP_PARAM | ERR_EV_PARAM)
+    program.clear_err(0)
+    program.read_err(ERR_CAP_PARAM | ERR_EV_PARAM)
+    program.clear_err(ERR_CAP_PARAM)
+    program.read_err(ERR_EV_PARAM)
+    program.clear_err(ERR_EV_PARAM)
+    program.read_err(0)
     script.read(STATUS, 0xC00)
     expectations[len(script.ops) - 1] = expect_levels(0, 0)
     program.wait_all()
     program.specs = specs
-    return program, expectations
+    return program, joined(expectations, program.expectations)
 
 
 def errors_case():
@@ -1070,7 +1116,7 @@
                        "levels and candidate offsets, under four engine settings.",
     "regs": "Register reset values, read and write, table writes and readback, unmapped addresses.",
     "errors": "Illegal capture and evaluation fields, ERR clearing, both queues full, evaluations without a valid "
-              "capture and a missed capture.",
+              "capture, a missed capture and ERR.flag_missing.",
 }
 
 
@@ -1086,7 +1132,7 @@
     nominal = timelines["nominal"]["end"]
     slow = max(timeline["end"] for timeline in timelines.values())
     readme = [
-        f"Case {name}: generated by model/gen_cases.py (python3 model/gen_cases.py --out tests/cases).",
+        f"Case {name}, revision {REVISION}: generated by model/gen_cases.py of release {REVISION}.",
         "Do not edit these files; change the generator and run it again.",
         "",
         CASE_NOTES[name],
--- a/model/rlm_model.py
+++ b/model/rlm_model.py
@@ -27,6 +27,8 @@
 WINDOW1_DATA = 0x0F
 MEAN_SCALE = 910
 
+ERR_FLAG_MISSING = 0x20
+
 
 # -----------------------------------------------------------------------------
 # Integer arithmetic
@@ -580,6 +582,11 @@
     return word
 
 
+def flag_level_missing(ev, config):
+    """flag_al_missing: FLAGCFG names a level without candidates."""
+    return int(ev.cand[config.oos_al] == 0 or ev.cand[config.is_al] == 0)
+
+
 def candidate_engine(acc, ev, table, config, reads=None):
     """Five result words of a valid evaluation."""
     starts = candidates(ev)
@@ -599,17 +606,17 @@
                            | mean[code][0] << 16
                            | worst[code][1] << 32
                            | mean[code][1] << 48)
-    missing = int(ev.cand[config.oos_al] == 0 or ev.cand[config.is_al] == 0)
-    out_of_sync = int(ev.cand[config.oos_al] > 0 and worst[config.oos_al][config.flag_gran] > config.q_out)
-    in_sync = int(ev.cand[config.is_al] > 0 and worst[config.is_al][config.flag_gran] < config.q_in)
+    # Revision 1.1: neither flag is reported while a flagged level is missing
+    missing = flag_level_missing(ev, config)
+    out_of_sync = int(not missing and worst[config.oos_al][config.flag_gran] > config.q_out)
+    in_sync = int(not missing and worst[config.is_al][config.flag_gran] < config.q_in)
     words[0] = packet_header(ev, 0, in_sync, out_of_sync, missing)
     return words
 
 
 def invalid_packet(ev, config):
     """Packet of an evaluation whose snapshot holds no valid capture."""
-    missing = int(ev.cand[config.oos_al] == 0 or ev.cand[config.is_al] == 0)
-    return [packet_header(ev, 1, 0, 0, missing), 0, 0, 0, 0]
+    return [packet_header(ev, 1, 0, 0, flag_level_missing(ev, config)), 0, 0, 0, 0]
 
 
 def evaluate(rows, noise_log, ev, table, config, reads=None):
@@ -676,5 +683,7 @@
             packet = invalid_packet(ev, self.config)
         else:
             packet = evaluate(snapshot.rows, snapshot.noise_log, ev, self.table, self.config, self.table_reads)
+        if flag_level_missing(ev, self.config):
+            self.err |= ERR_FLAG_MISSING
         self.packets.append(packet)
         return packet
--- a/model/tests/test_cases.py
+++ b/model/tests/test_cases.py
@@ -5,9 +5,11 @@
 
 import pytest
 
-from rlm_model import CaptureDesc, EngineConfig, EvalDesc, JobModel
+from rlm_model import ERR_FLAG_MISSING, CaptureDesc, EngineConfig, EvalDesc, JobModel
 
-CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")
+# Folders searched in order for each case. Release 1.1 names its own cases
+# ahead of tests/cases, from which it takes the cases that it leaves alone.
+CASE_ROOTS = os.environ.get("RLM_CASES", os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases"))
 
 # captures that miss their occasion by the case's schedule, by push number
 MISSED_CAPTURES = {"errors": {6}}
@@ -35,8 +37,9 @@
 
 @pytest.mark.parametrize("name", ["workload", "coreset_configs", "regs", "errors"])
 def test_case_replay(name):
-    folder = os.path.join(CASES, name)
-    if not os.path.isdir(folder):
+    folders = [os.path.join(root, name) for root in CASE_ROOTS.split(os.pathsep)]
+    folder = next((path for path in folders if os.path.isdir(path)), None)
+    if folder is None:
         pytest.fail(f"case {name} has not been generated")
     symbols = symbols_of(read_hex(os.path.join(folder, "beats.hex")))
     registers = {address: 0 for address in (0x040, 0x044, 0x048, 0x060, 0x064, 0x068, 0x06C)}
@@ -63,6 +66,10 @@
             desc = EvalDesc.from_registers(*(registers[a] for a in (0x060, 0x064, 0x068, 0x06C)))
             if op == 1:
                 assert model.push_eval(desc) is not None
+        elif address == 0x008 and op == 1:
+            model.err &= ~data
+        elif address == 0x008 and op == 2 and data & ERR_FLAG_MISSING:
+            assert model.err & ERR_FLAG_MISSING, "flag_missing read with no flagged evaluation since its clear"
     expected = read_hex(os.path.join(folder, "packets.hex"))
     produced = [word for packet in model.packets for word in packet]
     assert produced == expected
--- a/model/tests/test_flags.py
+++ b/model/tests/test_flags.py
@@ -0,0 +1,58 @@
+# =============================================================================
+# test_flags.py    Header flags and ERR.flag_missing of revision 1.1
+# =============================================================================
+import pytest
+
+from rlm_model import (ERR_FLAG_MISSING, EngineConfig, EvalDesc, JobModel, candidate_engine, flag_level_missing,
+                       invalid_packet, table_word)
+
+IN_SYNC = 1 << 9
+OUT_OF_SYNC = 1 << 10
+INVALID = 1 << 11
+MISSING = 1 << 12
+
+# Worst BLER 30000 everywhere, with thresholds that raise both flags
+TABLE = [table_word(30000, 0)] * 256
+BOTH_FLAGS = EngineConfig(oos_al=2, is_al=1, q_out=0, q_in=65535)
+
+
+def reference(cand):
+    return EvalDesc(tag=0x5A, nsym=2, interleaved=1, bundle=6, interleave=2, n_rb=84, cand=cand)
+
+
+def header(ev, config=BOTH_FLAGS):
+    acc = [[0] * ev.n_cce, [0] * ev.n_cce]
+    return candidate_engine(acc, ev, TABLE, config)[0]
+
+
+def test_both_levels_keep_their_flags():
+    word = header(reference((0, 7, 3, 1)))
+    assert word & (IN_SYNC | OUT_OF_SYNC | MISSING) == IN_SYNC | OUT_OF_SYNC
+
+
+@pytest.mark.parametrize("cand", [(0, 7, 0, 1), (0, 0, 3, 1), (0, 0, 0, 1)])
+def test_missing_level_clears_both_flags(cand):
+    word = header(reference(cand))
+    assert word & (IN_SYNC | OUT_OF_SYNC | MISSING) == MISSING
+
+
+def test_missing_follows_flagcfg():
+    ev = reference((0, 7, 3, 0))
+    assert not flag_level_missing(ev, BOTH_FLAGS)
+    assert flag_level_missing(ev, EngineConfig(oos_al=3, is_al=1))
+    assert header(ev, EngineConfig(oos_al=3, is_al=1, q_out=0, q_in=65535)) & (IN_SYNC | OUT_OF_SYNC) == 0
+
+
+def test_invalid_packet():
+    packet = invalid_packet(reference((1, 0, 0, 0)), EngineConfig())
+    assert packet[0] & (IN_SYNC | OUT_OF_SYNC | INVALID | MISSING) == INVALID | MISSING
+    assert packet[1:] == [0, 0, 0, 0]
+
+
+def test_err_flag_missing():
+    model = JobModel(config=EngineConfig())
+    model.push_eval(reference((0, 7, 3, 1)))
+    assert model.err == 0
+    model.push_eval(reference((1, 0, 0, 0)))
+    assert model.err == ERR_FLAG_MISSING
+    assert model.packets[-1][0] & (INVALID | MISSING) == INVALID | MISSING
