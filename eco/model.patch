diff --git a/model/apg_model.py b/model/apg_model.py
index 1cf74a3..afd6734 100644
--- a/model/apg_model.py
+++ b/model/apg_model.py
@@ -344,13 +344,15 @@ class Slice:
         return False
 
     def run(self, injections=None, fail_ready=0, loopback=None, stop_edge=None, limit=200000, truncate=False,
-            logger=None):
+            logger=None, host_writes=None):
         """Run one program.
 
         injections: {k: mask} or [(k, mask, repeat)]; mask XORs phy_dq_in sampled at edge S + k (and the
         repeat following edges). fail_ready: case mode 0 to 3 or a function (n, busy) -> bool. loopback: PHY
         round trip in edges, CMP_DELAY when None. stop_edge: P, the edge that samples ctl_stop. truncate: stop
         quietly at the limit (for searches over programs that wait for fails). logger: FailLogger options.
+        host_writes: [(k, address, data)], writes of DUT_EN or of a FAIL_COUNT register during the run that take
+        effect at edge S + k.
         """
         regs = self.regs
         delay = regs["CMP_DELAY"]
@@ -364,6 +366,11 @@ class Slice:
                 for offset in range(repeat + 1):
                     inject[k + offset] = inject.get(k + offset, 0) ^ mask
         ready = ready_pattern(fail_ready) if isinstance(fail_ready, int) else fail_ready
+        host = {}
+        for k, addr, data in host_writes or ():
+            if addr != REG["DUT_EN"] and not REG["FAIL_COUNT0"] <= addr <= REG["FAIL_COUNT3"]:
+                raise ValueError(f"host write to {addr:#x} during a run: the model takes DUT_EN and FAIL_COUNT only")
+            host.setdefault(k, []).append((addr, data & MASK32))
         inv_mask = regs["INV_MASK_COL"] | (regs["INV_MASK_ROW"] << 16) | (regs["INV_MASK_BLK"] << 32)
 
         res = Result()
@@ -384,6 +391,7 @@ class Slice:
         sticky = 0
         transport = 0
         reduce_fail = 0
+        count_step = 0
         record_in = None
         seq = 0
         self.dut_failed = 0
@@ -507,6 +515,7 @@ class Slice:
             samples[n] = (dq_then * 0x0001000100010001) ^ inject.get(n, 0)
             new_transport = reduce_fail
             new_reduce_fail = 0
+            new_count_step = 0
             new_record = None
             entry = delay_line.pop(n - 1, None)
             if entry is not None and entry[0]:
@@ -518,9 +527,9 @@ class Slice:
                     bits = ((read >> (16 * d)) ^ expected) & ~mask & 0xFFFF
                     if bits:
                         dut_fail |= 1 << d
-                        self.fail_count[d] = min(self.fail_count[d] + 1, MASK32)
                         if (dut_en >> d) & 1:
                             fail_map |= bits << (16 * d)
+                new_count_step = dut_fail & dut_en
                 self.cmp_cycles = min(self.cmp_cycles + 1, MASK32)
                 res.compares.append(Compare(n - 1, inst_pc, paddr, expected, mask, read, dut_fail, dut_en))
                 if dut_fail & dut_en:
@@ -539,11 +548,26 @@ class Slice:
             else:
                 new_sticky = sticky
 
+            # host writes at edge n: DUT_EN is written and the drop clears on top; a count clear wins over the
+            # step of the compare one cycle before
             new_dut_en = dut_en
+            count_clear = 0
+            for addr, data in host.get(n, ()):
+                if addr == REG["DUT_EN"]:
+                    new_dut_en = data & 0xF
+                else:
+                    count_clear |= 1 << (addr - REG["FAIL_COUNT0"])
             if drop_pending == n:
-                new_dut_en = dut_en & ~self.dut_failed
+                new_dut_en &= ~self.dut_failed
                 drop_pending = None
 
+            # fail counters step one edge after the reduce register, for the DUTs enabled in the compare cycle
+            for d in range(4):
+                if (count_clear >> d) & 1:
+                    self.fail_count[d] = 0
+                elif (count_step >> d) & 1:
+                    self.fail_count[d] = min(self.fail_count[d] + 1, MASK32)
+
             # fail logger: the record registered at edge n - 1 enters in cycle n
             dropped_before = log.drops
             log.cycle(n, record_in, ready(n, busy))
@@ -556,6 +580,7 @@ class Slice:
             sticky = new_sticky
             transport = new_transport
             reduce_fail = new_reduce_fail
+            count_step = new_count_step
             record_in = new_record
             self.dut_failed = new_dut_failed
             dut_en = new_dut_en
diff --git a/model/gen_cases.py b/model/gen_cases.py
index c7ff49e..2fde8b1 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,6 +10,8 @@ File formats are those of the bench case format, with these additions:
   u + 3, and its vector is at the PHY outputs after edge u + 8).
 - rec.hex: line s is the record with sequence number s. Where more than 256 records are made, the case is built
   so that records with one sequence number are identical, and each line stands for R / 256 records.
+- hw.hex: register writes during the run, {k[15:0], address[15:0], data[31:0]}, each taking effect at edge S + k
+  (the bench puts its request on the bus in cycle S + k - 2); a line of 0 ends the list.
 """
 
 import argparse
@@ -55,6 +57,8 @@ class Case:
         self.prog = Program(self.vectors)
         self.writes = []
         self.injections = []
+        self.host_writes = []
+        self.edges = {}
         self.extra = {}
         self.write("CMP_DELAY", delay)
 
@@ -75,7 +79,7 @@ class Case:
     def run(self, injections=None, truncate=False, logger=None):
         inj = self.injections if injections is None else injections
         return self.slice().run(injections=inj, fail_ready=self.ready, limit=CASE_LIMIT, truncate=truncate,
-                                logger=logger)
+                                logger=logger, host_writes=self.host_writes)
 
     def inject(self, label, mask, nth=0, where=None):
         """Add an error at the sampling edge of the nth compare of the instruction at label."""
@@ -414,6 +418,29 @@ def check_dut_disable(case, res):
     assert res.dut_en == 0xB and res.flags == 0x1
 
 
+def check_dut_count(case, res):
+    """Each rule is exercised, a failing compare of the DUT on both sides of its edge, and each count is that of the
+    compares in which the DUT failed while enabled (after the clear, for DUT 3)."""
+    by_cycle = {c.sample_edge + 1: c for c in res.compares}
+    edges = case.edges
+
+    def seen(dut, cycle):
+        c = by_cycle[cycle]
+        return bool((c.dut_fail >> dut) & 1), bool((c.enabled >> dut) & 1)
+
+    assert seen(2, edges["clear"]) == (True, True) and seen(2, edges["clear"] + 1) == (True, False)
+    assert seen(1, edges["dut1_off"]) == (True, True) and seen(1, edges["dut1_off"] + 1) == (True, False)
+    assert seen(0, edges["dut0_on"]) == (True, False) and seen(0, edges["dut0_on"] + 1) == (True, True)
+    assert seen(3, edges["count3_clear"] - 1) == (True, True) and seen(3, edges["count3_clear"]) == (True, True)
+    for dut in range(4):
+        start = edges["count3_clear"] if dut == 3 else 0
+        counted = sum(1 for cycle, c in by_cycle.items() if cycle >= start and (c.dut_fail & c.enabled) >> dut & 1)
+        assert res.fail_count[dut] == counted, (dut, res.fail_count[dut], counted)
+        if dut != 3:
+            assert counted == sum(1 for rec in res.records if (rec >> (16 * dut)) & 0xFFFF)
+    assert res.dut_en == 0x9 and res.dut_failed == 0xF
+
+
 def check_fail_branch(case, res):
     edge = case.extra[17]
     branches = [b for b in res.branch_edges if b[2] == case.pc("handler")]
@@ -465,6 +492,48 @@ def case_dut_disable():
     return case
 
 
+def case_dut_count():
+    """Fail counts of dropped, disabled and enabled DUTs, with reads compared in every cycle.
+
+    DUT 2 fails in every compare and is dropped by an instruction, so its count stops at the compare of the cycle
+    whose edge clears its enable. DUT 1 fails in every compare after the drop and is disabled by a host write that
+    lands between two of its failing compares. DUT 0 starts disabled and fails in every compare, and a host write
+    enables it between two of them. DUT 3's count is cleared by a host write between two of its failing compares.
+    Each DUT meets one such edge, so a count that moves the edge by a cycle is seen in the final counts.
+    """
+    case = Case("dut_count", delay=5)
+    p = case.prog
+    case.write("DG_BACKGROUND", 0x5A)
+    case.write("DUT_EN", 0xE)
+    p.org(0)
+    p.add(vec=nop(0x0600), loop_load=1, loop_idx=0, count=23)
+    p.add(label="phase1", vec=read_vec(), dg_mode="CHECKER", col_op="INC", flow="LOOP", loop_idx=0)
+    p.add(label="drop", vec=read_vec(), dg_mode="CHECKER", col_op="INC", dut_drop=1, loop_load=1, loop_idx=0,
+          count=47)
+    p.add(label="phase2", vec=read_vec(), dg_mode="CHECKER", col_op="INC", flow="LOOP", loop_idx=0)
+    p.add(vec=nop(0x0601), flow="HALT")
+
+    # edges, from the instruction's issue cycle: the drop clears the enables at the edge after it
+    res = case.run(truncate=True)
+    clear = next(i.cycle for i in res.issues if i.pc == case.pc("drop")) + 1
+    case.edges = dict(clear=clear, dut1_off=clear + 12, dut0_on=clear + 24, count3_clear=clear + 36)
+    case.host_writes = [(clear + 12, REG["DUT_EN"], 0x8), (clear + 24, REG["DUT_EN"], 0x9),
+                        (clear + 36, REG["FAIL_COUNT3"], 0)]
+
+    # a compare's cycle is the one after its sampling edge
+    def mask_of(c):
+        cycle = c.sample_edge + 1
+        mask = dut_bits(2, 0x0400) | dut_bits(0, 0x0002)
+        if cycle >= clear + 4:
+            mask |= dut_bits(1, 0x0081)
+        if cycle >= clear + 30:
+            mask |= dut_bits(3, 0x1000)
+        return mask
+
+    case.inject_every_compare(mask_of)
+    return case
+
+
 def periodic_stress(case):
     """Scramble that clears physical column bits 15:8 (block bit 11 is 0), so record addresses repeat every
     256 columns and records with one sequence number are identical."""
@@ -626,6 +695,7 @@ CASES = {
     "flog_backpressure": case_flog_backpressure,
     "workload": case_workload,
     "scramble_dgen": case_scramble_dgen,
+    "dut_count": case_dut_count,
 }
 
 
@@ -676,7 +746,7 @@ def build(name):
     case = CASES[name]()
     res = case.run()
     check = {"march": check_march, "flow": check_flow, "fail_branch": check_fail_branch,
-             "dut_disable": check_dut_disable}.get(name)
+             "dut_disable": check_dut_disable, "dut_count": check_dut_count}.get(name)
     if check:
         check(case, res)
     if res.drop_count and name != "flog_backpressure":
@@ -693,6 +763,7 @@ def build(name):
         "phy.hex": hex_lines(res.phy, 8, len(res.phy)),
         "exp.hex": hex_lines(expectations(case, res), 8, 64),
         "rec.hex": hex_lines(record_lines(res), 32, 256),
+        "hw.hex": hex_lines([(k << 48) | (addr << 32) | data for k, addr, data in case.host_writes], 16, 32),
     }
     return case, res, files
 
diff --git a/model/tests/test_cases.py b/model/tests/test_cases.py
index b5619a2..9e918c3 100644
--- a/model/tests/test_cases.py
+++ b/model/tests/test_cases.py
@@ -10,7 +10,7 @@ CASES_DIR = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases"
 
 # file: (lines, hex digits); phy.hex has N lines
 FORMAT = {"mc.hex": (512, 32), "vm.hex": (256, 16), "cfg.hex": (128, 16), "err.hex": (256, 24),
-          "phy.hex": (None, 8), "exp.hex": (64, 8), "rec.hex": (256, 32)}
+          "phy.hex": (None, 8), "exp.hex": (64, 8), "rec.hex": (256, 32), "hw.hex": (32, 16)}
 
 
 @pytest.fixture(scope="module")
@@ -72,4 +72,7 @@ def test_case_figures(built):
     pressure = built["flog_backpressure"][1]
     assert pressure.drop_count > 0 and pressure.status & 0x40
     disable = built["dut_disable"][1]
-    assert disable.fail_count[2] == disable.cmp_cycles and disable.dut_en == 0xB
+    assert disable.dut_en == 0xB and disable.dut_failed == 0x5
+    assert disable.fail_count[2] == 24 < disable.cmp_cycles
+    count = built["dut_count"][1]
+    assert count.fail_count == [33, 9, 16, 22] and count.dut_en == 0x9
diff --git a/model/tests/test_compare.py b/model/tests/test_compare.py
index ad140f6..129b3b7 100644
--- a/model/tests/test_compare.py
+++ b/model/tests/test_compare.py
@@ -1,9 +1,9 @@
-"""Delay line alignment, fail-to-branch timing, masks and DUT enable."""
+"""Delay line alignment, fail-to-branch timing, masks, DUT enable and the fail counts of enabled DUTs."""
 
 import pytest
 
 from apg_asm import Program, vector
-from apg_model import REG, Slice
+from apg_model import MASK32, REG, Slice
 
 
 def read(byte):
@@ -121,7 +121,7 @@ def test_dut_drop_gates_branch_sticky_and_record():
     res = run(p, [("CMP_DELAY", 2)], injections={8: dut1, 23: dut1, 34: dut1 | dut3})
     assert res.flags == 0
     assert res.dut_en == 0xD and res.dut_failed == 0xA
-    assert res.fail_count == [0, 3, 0, 1]
+    assert res.fail_count == [0, 1, 0, 1]
     assert len(res.records) == 2
     assert res.records[1] & ((1 << 64) - 1) == dut3
     assert res.records[1] >> 120 == 1
@@ -133,7 +133,7 @@ def test_disabled_dut_record_map_and_status_sticky():
     p.add(vec=read(0x41))
     p.add(flow="HALT")
     res = run(p, [("DUT_EN", 0x3)], injections={8: (0xFF << 32) | 0x1})
-    assert res.fail_count == [1, 0, 1, 0]
+    assert res.fail_count == [1, 0, 0, 0]
     assert res.records[0] & ((1 << 64) - 1) == 0x1
     assert res.status == 0x22
 
@@ -163,3 +163,78 @@ def test_counts_clear_on_write():
     assert model.write(REG["FAIL_COUNT0"], 0) and model.write(REG["CMP_CYCLES"], 0)
     res = model.run()
     assert res.fail_count[0] == 0 and res.cmp_cycles == 1
+
+
+# Reads issued in cycles 2 to 31 (PC 0 to 29), compared in cycles 9 to 38 at CMP_DELAY 2: the read issued in cycle
+# i is sampled at edge i + 6 and compared in cycle i + 7. DUT 1 fails in every compare.
+def read_train(drop_at=None):
+    p = Program()
+    for pc in range(30):
+        p.add(vec=read(0x60 + pc), dut_drop=int(pc == drop_at))
+    p.add(flow="HALT")
+    return p
+
+
+EVERY_COMPARE = [(8, 0x1 << 16, 29)]
+
+
+def test_fail_in_the_cycle_of_the_drop_edge_counts():
+    # the drop at PC 10 is issued in cycle 12 and clears DUT 1 at edge 13, so the compares of cycles 9 to 13 count
+    res = run(read_train(drop_at=10), injections=EVERY_COMPARE)
+    assert res.dut_en == 0xD and res.dut_failed == 0x2
+    assert [c.enabled >> 1 & 1 for c in res.compares[3:7]] == [1, 1, 0, 0]
+    assert res.fail_count == [0, 5, 0, 0]
+    assert len(res.records) == 5
+
+
+def test_host_dut_en_write_and_fail_in_one_cycle():
+    # a write that takes effect at edge 20: the compare of cycle 20 sees the old enable, that of cycle 21 the new
+    res = run(read_train(), injections=EVERY_COMPARE, host_writes=[(20, REG["DUT_EN"], 0xD)])
+    assert res.fail_count == [0, 12, 0, 0]
+    assert res.dut_en == 0xD
+
+
+def test_dut_enabled_again_mid_run():
+    writes = [(20, REG["DUT_EN"], 0xD), (30, REG["DUT_EN"], 0xF)]
+    res = run(read_train(), injections=EVERY_COMPARE, host_writes=writes)
+    assert res.fail_count == [0, 12 + 8, 0, 0]
+    assert res.dut_en == 0xF
+
+
+def test_dropped_dut_enabled_again_by_the_host():
+    res = run(read_train(drop_at=10), injections=EVERY_COMPARE, host_writes=[(30, REG["DUT_EN"], 0xF)])
+    assert res.fail_count == [0, 5 + 8, 0, 0]
+
+
+def test_host_write_and_drop_in_one_cycle():
+    # the write is applied and the drop clears the failed DUT on top of it
+    res = run(read_train(drop_at=10), injections=EVERY_COMPARE, host_writes=[(13, REG["DUT_EN"], 0xF)])
+    assert res.dut_en == 0xD and res.fail_count == [0, 5, 0, 0]
+
+
+def test_count_clear_and_fail_in_one_cycle():
+    # the clear at edge 20 wins over the step of the compare of cycle 19; the compare of cycle 20 counts
+    res = run(read_train(), injections=EVERY_COMPARE, host_writes=[(20, REG["FAIL_COUNT1"], 0)])
+    assert res.fail_count == [0, 19, 0, 0]
+
+
+def test_count_clear_of_a_disabled_dut():
+    writes = [(20, REG["DUT_EN"], 0xD), (25, REG["FAIL_COUNT1"], 0)]
+    res = run(read_train(), injections=EVERY_COMPARE, host_writes=writes)
+    assert res.fail_count == [0, 0, 0, 0]
+
+
+def test_saturation_while_disabled():
+    model = Slice(read_train().words(), [])
+    model.fail_count[1] = MASK32 - 2
+    res = model.run(injections=EVERY_COMPARE, host_writes=[(10, REG["DUT_EN"], 0xD)])
+    assert res.fail_count[1] == MASK32 - 2 + 2
+    res = model.run(injections=EVERY_COMPARE, host_writes=[(10, REG["DUT_EN"], 0xF)])
+    assert res.fail_count[1] == MASK32
+    res = model.run(injections=EVERY_COMPARE, host_writes=[(10, REG["DUT_EN"], 0xD), (30, REG["DUT_EN"], 0xF)])
+    assert res.fail_count[1] == MASK32 and res.dut_en == 0xF
+
+
+def test_only_dut_en_and_count_writes_during_a_run():
+    with pytest.raises(ValueError):
+        run(read_train(), host_writes=[(20, REG["CMP_MASK"], 0xFF)])
