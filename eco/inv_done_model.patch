diff -ruN -x __pycache__ -x '*.pyc' a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -40,6 +40,9 @@
 OP_EXPECT_PAYLOAD_READ = 0x14
 OP_CLASH_COUNT_START = 0x15
 OP_CLASH_COUNT_STOP = 0x16
+OP_IRQ_LOG_START = 0x17
+OP_IRQ_EDGE = 0x18
+OP_IRQ_LOG_STOP = 0x19
 
 
 # MEMORY LAYOUT
@@ -320,6 +323,9 @@
 
     def csr_write(self, address, value):
         # b carries the expected B response (an extension of the case format)
+        if address in m.INVALIDATE_KINDS:
+            assert not self.engine.csr_unknown_bits(address) and not self.engine.csr_unknown_bits(m.CSR_STATUS), \
+                "%s: write to %#x while its busy bit or STATUS.init_busy may read 0 or 1" % (self.name, address)
         retired = len(self.engine.retired)
         response = self.engine.csr_write(address, value)
         self.op(OP_CSR_WRITE, a=address, b=response, d=value)
@@ -338,12 +344,26 @@
         self.op(OP_CSR_EXPECT, a=address, b=response, c=mask, d=value)
 
     def csr_poll(self, address, mask, value, timeout=0):
+        if address in m.INVALIDATE_KINDS and mask & 1 and not value & 1:
+            self.engine.invalidate_ended(address)
+        if address == m.CSR_STATUS and mask & 1 and not value & 1:
+            self.engine.init_sweep(False)
         assert self.engine.csr_read(address)[0] & mask == value & mask
         self.op(OP_CSR_POLL, a=address, b=timeout, c=mask, d=value)
 
     def wait_ready(self):
         self.csr_poll(m.CSR_STATUS, 1, 0)
 
+    def expect_init_busy(self):
+        """The sweep after a reset runs for 256 cycles, so STATUS.init_busy still reads 1 here."""
+        self.engine.init_sweep(True)
+        self.op(OP_CSR_EXPECT, a=m.CSR_STATUS, b=m.RESP_OKAY, c=1, d=1)
+
+    def expect_busy(self, register):
+        """The case's timing keeps this invalidate busy here; the read shows it."""
+        self.engine.invalidate_busy(register)
+        self.op(OP_CSR_EXPECT, a=register, b=m.RESP_OKAY, c=1, d=1)
+
     def write_context(self, ring, lanes, mask=0xFFFFFFFF):
         for lane, value in enumerate(lanes):
             if mask >> (4 * lane) & 0xF and self.engine.ctx_data[lane] != value:
@@ -467,9 +487,19 @@
     def expect_reads(self, hpa, count):
         self.op(OP_EXPECT_READS, a=hpa // m.LINE_BYTES, d=count)
 
+    def irq_log_start(self):
+        self.op(OP_IRQ_LOG_START)
+
+    def irq_edge(self, level, offset, back=0):
+        """nt_irq changes to `level` `offset` clk edges after edge B of the write `back` writes ago."""
+        self.op(OP_IRQ_EDGE, a=back, b=offset, d=level)
+
+    def irq_log_stop(self):
+        self.op(OP_IRQ_LOG_STOP)
+
     def expect_irq(self):
         level = self.engine.nt_irq()
-        assert level is not None, "%s: nt_irq depends on the timing of a full reorder buffer" % self.name
+        assert level is not None, "%s: nt_irq depends on the timing of a full reorder buffer or an invalidate" % self.name
         self.op(OP_EXPECT_IRQ, d=level)
 
     def end(self):
@@ -1870,6 +1900,7 @@
     invalidate_both(case)
     send_round(case, rounds)
     reset_walk = plan["reset_walk"]
+    inv_done_flag_set(case)
     case.set_latency(300, 300, 20)
     case.doorbell(reset_walk["ring"], 1)
     case.wait(EPOCH_WALK_CYCLES)
@@ -1881,6 +1912,7 @@
     after = plan["after_reset"]
     case.set_latency(20, 60)
     case.program([after["ring"]], retired=[rounds["ring"], moving["ring"], reset_walk["ring"]])
+    inv_done_after_reset(case)
     send_round(case, after)
     for _ in range(m.EPOCHS):
         remap_round(case, after)
@@ -2005,6 +2037,7 @@
 
     # Phase J: a reset while Q's message, after its old-epoch hit, waits in a drain that a cold
     # walk holds open. Q's entry is of epoch 0, the epoch after the reset.
+    inv_done_flag_set(case)
     case.set_latency(20, 60)
     fill_and_move(case, plan["old_hit_ring"], plan["old_hit"], 1)
     case.set_latency(YOUNG_READ_CYCLES, YOUNG_READ_CYCLES, 20)
@@ -2016,16 +2049,21 @@
     case.reset(1, 8)
     case.set_latency(20, 60)
     case.program([plan["old_hit_after_ring"]], retired=[plan["old_hit_ring"], plan["cold_ring"]])
+    inv_done_after_reset(case)
     case.doorbell(plan["old_hit_after_ring"])
     case.wait_notify()
 
     # Then a reset in the 16th invalidate's sweep, after which the count starts again.
+    case.csr_write(m.CSR_IRQ_ENABLE, m.IRQ_INV_DONE)
     case.write_context(plan["in_sweep_ring"].number, plan["in_sweep_ring"].context_lanes())
     fill_and_move(case, plan["in_sweep_ring"], plan["in_sweep"], 1)
     advance_src(case, m.EPOCHS - 1)
+    case.expect_irq()
     sixteenth_src(case)
     case.wait(WRAP_RESET_CYCLES)
     case.reset(0, 8)
+    inv_done_after_reset(case)
+    init_busy_write(case)
     case.program([plan["in_sweep_after_ring"]])
     case.doorbell(plan["in_sweep_after_ring"])
     case.wait_notify()
@@ -2034,8 +2072,238 @@
     case.csr_poll(m.CSR_SRC_INV, 1, 0)
 
 
+# INVALIDATE DONE PHASES
+# IRQ_STATUS.inv_done is set at the clk edge at which an invalidate's busy falls, and a clearing
+# write clears it at its edge B unless busy falls at B-1 or B. On an idle engine
+# the fall comes a fixed number of edges after the invalidate write's edge B, and back-to-back
+# writes have edges B WRITE_SPACING apart, so phase K places each fall before the clearing
+# write, at its B-1 and B, and after it, with nt_irq logged to the edge. Phase L ends two kinds
+# with one payload B, phase M ends GNT_INV as SRC_INV starts and writes SRC_INV again while it
+# is busy, and phase N makes the 16th SRC_INV, whose flag comes at the end of its sweep.
+
+# Edges B of two CSR writes with no operation between them; a WAIT of an even count adds it.
+WRITE_SPACING = 6
+# Phase K: (register, data or None for one unused grant reference, idle fall, WAIT before the
+# clearing write). The clearing write's edge is B0 + WRITE_SPACING + wait, and the fall comes at
+# B0 + fall:
+RACE_TRIES = [
+    (m.CSR_GNT_INV, None, "one_grant", 0),      # at B-1, with the clear: set
+    (m.CSR_GNT_INV, None, "one_grant", 2),      # at B-3: cleared
+    (m.CSR_SRC_INV, 0, "advance", 0),           # at B-2: cleared
+    (m.CSR_DST_INV, 0, "advance", 0),           # at B-2: cleared
+    (m.CSR_GNT_INV, m.GNT_INV_ALL, "all_grants", 252),  # at B+2, after the clear: set
+    (m.CSR_GNT_INV, m.GNT_INV_ALL, "all_grants", 254),  # at B, one edge after the clear: set
+    (m.CSR_GNT_INV, m.GNT_INV_ALL, "all_grants", 256),  # at B-2: cleared, nt_irq 1 for two cycles
+]
+# Phase M: M1's B ends GNT_INV, and SRC_INV is written START_WRITE_WAIT cycles after M2's
+# doorbell, while M2's producer walk of 100-cycle reads holds the SRC_INV drain open. The B
+# latencies step the GNT_INV fall one clk cycle at a time across the edge at which SRC_INV's
+# busy rises; a scratch probe finds the fall one edge before the rise, at it, and one and two
+# edges after it.
+INV_DONE_READ_CYCLES = 20
+INV_DONE_PAYLOAD_CYCLES = 100
+START_B_CYCLES = range(150, 154)
+START_WRITE_WAIT = 280
+START_SLOW_READ_CYCLES = 100
+# Phase N: the 16th invalidate's sweep of 256 cycles still runs this long after its write.
+SWEEP_CHECK_CYCLES = 100
+
+
+def inv_done_setup(case):
+    """Rings and pages of phases L and M, written into memory by the script."""
+    sources = page_pool(case, 0x46)
+    slow_sources = page_pool(case, 0x47)
+    destinations = DestinationPool(case)
+    plan = {"pair": Ring(case, 22, 1), "lead": Ring(case, 23, 3), "slow": Ring(case, 24, 3),
+            "dummy_ref": case.grants.take_ref()}
+    for ring, count in ((plan["pair"], 2), (plan["lead"], 1 + len(START_B_CYCLES))):
+        for _ in range(count):
+            case.send(ring, sources, destinations, 64, 0, 0, notify=True)
+    for _ in START_B_CYCLES:
+        case.send(plan["slow"], slow_sources, destinations, 64, 0, 0, notify=True)
+    case.flush_writes()
+    for name in ("pair", "lead", "slow"):
+        case.write_context(plan[name].number, plan[name].context_lanes())
+    return plan
+
+
+def inv_done_flag_set(case):
+    """The last invalidate ended, so the flag is set; the enable written now raises nt_irq."""
+    case.csr_expect(m.CSR_IRQ_STATUS)
+    case.expect_irq()
+    case.csr_write(m.CSR_IRQ_ENABLE, m.IRQ_INV_DONE)
+    case.expect_irq()
+
+
+def inv_done_clear(case, logged=False):
+    case.csr_write(m.CSR_IRQ_STATUS, m.IRQ_INV_DONE)
+    if logged:
+        case.irq_edge(0, m.WRITE_EDGE + m.NT_IRQ_LAG)
+    case.expect_irq()
+    case.csr_expect(m.CSR_IRQ_STATUS)
+
+
+def inv_done_after_reset(case):
+    """A reset in an invalidate clears the flag and its enable, and sets nothing as busy falls."""
+    case.csr_expect(m.CSR_IRQ_STATUS)
+    case.csr_expect(m.CSR_IRQ_ENABLE)
+    case.expect_irq()
+
+
+def init_busy_write(case):
+    """SRC_INV inside the sweep after reset starts nothing and does not count, yet its busy
+    falls and sets the flag."""
+    case.expect_init_busy()
+    case.csr_write(m.CSR_SRC_INV, 0)
+    case.csr_poll(m.CSR_SRC_INV, 1, 0)
+    case.csr_expect(m.CSR_IRQ_STATUS)
+    inv_done_clear(case)
+
+
+def idle_race(case, register, data, fall_name, wait):
+    """An invalidate on the idle engine, then a clearing write `wait` cycles after it. The
+    enable is set and the flag clear, so nt_irq rises one edge after the fall and, where the
+    clear wins, falls one edge after the clearing write's edge B."""
+    fall = m.IDLE_FALL_EDGES[fall_name]
+    clear_edge = WRITE_SPACING + wait
+    level = m.inv_done_after_clear(fall, clear_edge)
+    case.csr_write(register, data)
+    if wait:
+        case.wait(wait)
+    case.csr_write(m.CSR_IRQ_STATUS, m.IRQ_INV_DONE)
+    case.irq_edge(1, fall + m.NT_IRQ_LAG, 1)
+    if not level:
+        case.irq_edge(0, m.WRITE_EDGE + m.NT_IRQ_LAG)
+    case.csr_poll(register, 1, 0)
+    case.engine.inv_done_known(level)
+    case.csr_expect(m.CSR_IRQ_STATUS)
+    if level:
+        inv_done_clear(case, logged=True)
+
+
+def one_message(case, ring, write_cycles, wait):
+    """One aligned beat, rung after a register read, so that the doorbell keeps its place
+    against the lite_clk edges."""
+    case.set_latency(INV_DONE_READ_CYCLES, INV_DONE_READ_CYCLES, INV_DONE_PAYLOAD_CYCLES, write=write_cycles)
+    case.csr_expect(m.CSR_IRQ_STATUS)
+    case.doorbell(ring, ring.rung + 1)
+    case.wait(wait)
+
+
+def inv_done_script(case, plan):
+    dummy_ref = plan["dummy_ref"]
+
+    # Phase K: idle invalidates against the clearing write, with nt_irq checked to the edge.
+    case.irq_log_start()
+    case.csr_expect(m.CSR_IRQ_STATUS)
+    case.csr_write(m.CSR_IRQ_ENABLE, m.IRQ_INV_DONE)
+    case.irq_edge(1, m.WRITE_EDGE + m.NT_IRQ_LAG)
+    inv_done_clear(case, logged=True)
+    for register, data, fall_name, wait in RACE_TRIES:
+        idle_race(case, register, dummy_ref if data is None else data, fall_name, wait)
+
+    # A second GNT_INV whose edge B is the first one's fall is ignored, and busy falls once.
+    fall = m.IDLE_FALL_EDGES["all_grants"]
+    case.csr_write(m.CSR_GNT_INV, m.GNT_INV_ALL)
+    case.wait(fall - WRITE_SPACING)
+    case.engine.invalidate_busy(m.CSR_GNT_INV)
+    case.csr_write(m.CSR_GNT_INV, m.GNT_INV_ALL)
+    case.irq_edge(1, fall + m.NT_IRQ_LAG, 1)
+    case.engine.invalidate_ended(m.CSR_GNT_INV)
+    case.csr_expect(m.CSR_GNT_INV)
+    case.csr_expect(m.CSR_IRQ_STATUS)
+    inv_done_clear(case, logged=True)
+
+    # One edge later it starts a new invalidate, whose fall meets the next write's edge B-1.
+    fall = m.IDLE_FALL_EDGES["one_grant"]
+    case.csr_write(m.CSR_GNT_INV, dummy_ref)
+    case.engine.invalidate_ended(m.CSR_GNT_INV)
+    case.csr_write(m.CSR_GNT_INV, dummy_ref)
+    case.irq_edge(1, fall + m.NT_IRQ_LAG, 1)
+    case.csr_write(m.CSR_IRQ_STATUS, m.IRQ_INV_DONE)
+    case.csr_poll(m.CSR_GNT_INV, 1, 0)
+    case.engine.inv_done_known(m.inv_done_after_clear(WRITE_SPACING + fall, 2 * WRITE_SPACING))
+    case.csr_expect(m.CSR_IRQ_STATUS)
+    inv_done_clear(case, logged=True)
+    case.irq_log_stop()
+
+    # Phase L: SRC_INV and DST_INV both wait for one message's B and fall together. A second
+    # SRC_INV comes after the unit's own advance, while busy waits for the B alone, so only the
+    # register block can ignore it; phase N's advances show that it did not count.
+    one_message(case, plan["pair"], START_B_CYCLES[0], 0)
+    case.wait_notify()
+    one_message(case, plan["pair"], START_B_CYCLES[0], 60)
+    for register in (m.CSR_SRC_INV, m.CSR_DST_INV):
+        case.csr_write(register, 0)
+    case.expect_busy(m.CSR_SRC_INV)
+    case.csr_write(m.CSR_SRC_INV, 0)
+    for register in (m.CSR_SRC_INV, m.CSR_DST_INV):
+        case.csr_poll(register, 1, 0)
+    case.csr_expect(m.CSR_IRQ_STATUS)
+    case.expect_irq()
+    inv_done_clear(case)
+    case.wait_notify()
+    case.wait(300)
+    case.csr_expect(m.CSR_IRQ_STATUS)
+
+    # Phase M: GNT_INV ends in the cycle in which SRC_INV starts, and SRC_INV ignores a write while busy.
+    one_message(case, plan["lead"], START_B_CYCLES[0], 0)
+    case.wait_notify()
+    case.invalidate(m.CSR_SRC_INV)
+    inv_done_clear(case)
+    for write_cycles in START_B_CYCLES:
+        one_message(case, plan["lead"], write_cycles, 120)
+        case.csr_write(m.CSR_GNT_INV, dummy_ref)
+        case.set_latency(START_SLOW_READ_CYCLES, START_SLOW_READ_CYCLES)
+        case.doorbell(plan["slow"], plan["slow"].rung + 1)
+        case.wait(START_WRITE_WAIT)
+        case.csr_write(m.CSR_SRC_INV, 0)
+        case.wait(20)
+        case.expect_busy(m.CSR_SRC_INV)
+        case.csr_poll(m.CSR_GNT_INV, 1, 0)
+        case.csr_expect(m.CSR_IRQ_STATUS)
+        inv_done_clear(case)
+        case.csr_write(m.CSR_SRC_INV, 0)
+        case.csr_expect(m.CSR_IRQ_STATUS)
+        case.expect_busy(m.CSR_SRC_INV)
+        case.csr_poll(m.CSR_SRC_INV, 1, 0)
+        case.csr_expect(m.CSR_IRQ_STATUS)
+        case.expect_irq()
+        inv_done_clear(case)
+        case.wait_notify()
+
+    # Phase N: the 16th SRC_INV sets the flag only when its sweep has ended. The advances before
+    # it poll within ADVANCE_POLL_CYCLES, so an ignored write of phase M that counted shows there.
+    advance_src(case, m.EPOCHS - 1 - case.engine.epoch["src"])
+    inv_done_clear(case)
+    sixteenth_src(case)
+    case.wait(SWEEP_CHECK_CYCLES)
+    case.expect_busy(m.CSR_SRC_INV)
+    case.csr_expect(m.CSR_IRQ_STATUS)
+    case.expect_irq()
+    case.csr_poll(m.CSR_SRC_INV, 1, 0)
+    case.csr_expect(m.CSR_IRQ_STATUS)
+    case.expect_irq()
+
+    # The next 16th, cleared two edges after its fall: nt_irq is 1 for two clk cycles.
+    advance_src(case, m.EPOCHS - 1)
+    inv_done_clear(case)
+    case.irq_log_start()
+    fall = m.IDLE_FALL_EDGES["flush"]
+    sixteenth_src(case)
+    case.wait(fall + 2 - WRITE_SPACING)
+    case.csr_write(m.CSR_IRQ_STATUS, m.IRQ_INV_DONE)
+    case.irq_edge(1, fall + m.NT_IRQ_LAG, 1)
+    case.irq_edge(0, m.WRITE_EDGE + m.NT_IRQ_LAG)
+    case.csr_poll(m.CSR_SRC_INV, 1, 0)
+    case.engine.inv_done_known(m.inv_done_after_clear(fall, fall + 2))
+    case.csr_expect(m.CSR_IRQ_STATUS)
+    case.expect_irq()
+    case.irq_log_stop()
+
+
 def case_invalidate():
-    case = Case("invalidate", 8, "pages remapped, then producer, consumer and grant invalidates with 16 walks in flight; 16 epochs a guest twice, around a reset in a drain; the 16th drain's last cycle met by a lookup; resets in an old-epoch hit and in the 16th sweep")
+    case = Case("invalidate", 8, "pages remapped, then producer, consumer and grant invalidates with 16 walks in flight; 16 epochs a guest twice, around a reset in a drain; the 16th drain's last cycle met by a lookup; resets in an old-epoch hit and in the 16th sweep; IRQ_STATUS.inv_done against clearing writes, two kinds ending together, an end at a start, writes while busy and in the reset sweep, the 16th's sweep")
     rng = case.rng
     producer = case.producer
     consumer = case.consumer
@@ -2196,12 +2464,17 @@
 
     # Phases I and J: the 16th invalidate's drain and sweep, and resets in an old-epoch hit and a sweep.
     wrap_script(case, wrap_plan)
+
+    # Phases K to N: IRQ_STATUS.inv_done. Their pages are written after the earlier phases, so
+    # that these draw nothing from the case's random numbers before them.
+    inv_done_plan = inv_done_setup(case)
+    inv_done_script(case, inv_done_plan)
     case.end()
     return case
 
 
 def case_csr():
-    case = Case("csr", 9, "register reset values and access types, SLVERR, indirect context access, masked write in traffic")
+    case = Case("csr", 9, "register reset values and access types, SLVERR, indirect context access, masked write in traffic; interrupt enables of bits 0 and 2 at their edges")
     rng = case.rng
     sources = SourcePool(case, 4)
     destinations = DestinationPool(case)
@@ -2289,14 +2562,37 @@
     case.csr_expect(m.CSR_IRQ_STATUS)
     case.csr_write(m.CSR_IRQ_STATUS, 0)
     case.csr_expect(m.CSR_IRQ_STATUS)
+    csr_enable_edges(case)
     case.csr_write(m.CSR_IRQ_STATUS, 1)
     case.csr_expect(m.CSR_IRQ_STATUS)
+
+    # IRQ_STATUS.inv_done is cleared only by a write whose strobes select byte 0.
+    for strobes in (0xE, 0x1):
+        case.csr_write_strobes(m.CSR_IRQ_STATUS, m.IRQ_INV_DONE, strobes)
+        case.csr_expect(m.CSR_IRQ_STATUS)
     case.csr_write(m.CSR_CTRL, 0)
     case.csr_expect(m.CSR_CTRL)
     case.end()
     return case
 
 
+def csr_enable_edges(case):
+    """With the error flag and IRQ_STATUS.inv_done both set, every enable bit takes a write at its
+    edge B, so a write that moves the enable from bit 2 to bit 0 leaves nt_irq at 1."""
+    write_edge = m.WRITE_EDGE + m.NT_IRQ_LAG
+    case.invalidate(m.CSR_GNT_INV, m.GNT_INV_ALL)
+    case.csr_expect(m.CSR_IRQ_STATUS)
+    case.irq_log_start()
+    case.csr_write(m.CSR_IRQ_ENABLE, m.IRQ_INV_DONE)
+    case.irq_edge(1, write_edge)
+    case.csr_write(m.CSR_IRQ_ENABLE, m.IRQ_ERROR)
+    case.csr_write(m.CSR_IRQ_ENABLE, m.IRQ_INV_DONE)
+    case.csr_write(m.CSR_IRQ_ENABLE, 0)
+    case.irq_edge(0, write_edge)
+    case.expect_irq()
+    case.irq_log_stop()
+
+
 def case_reset():
     case = Case("reset", 10, "reset in traffic at both lite_clk phases; the same IPAs remapped after each reset")
     rng = case.rng
diff -ruN -x __pycache__ -x '*.pyc' a/model/mre_model.py b/model/mre_model.py
--- a/model/mre_model.py
+++ b/model/mre_model.py
@@ -43,7 +43,7 @@
 CSR_CTX_MASK = 0x044
 CSR_CTX_DATA = 0x060
 
-ID_VALUE = 0x4D524501
+ID_VALUE = 0x4D524503
 CTX_CMD_WRITE = 1 << 8
 CTX_CMD_BUSY = 1 << 31
 GNT_INV_ALL = 1 << 16
@@ -57,8 +57,33 @@
 # Interrupt bits, and the reorder buffer's depth, at which IRQ_STATUS.rob_full may rise
 IRQ_ERROR = 1
 IRQ_ROB_FULL = 2
+IRQ_INV_DONE = 4
+IRQ_BITS = IRQ_ERROR | IRQ_ROB_FULL | IRQ_INV_DONE
 ROB_DEPTH = 32
 
+# What the model knows of an invalidate's busy bit: ended (or never started), still busy, or
+# started with its end unknown. RACED is unknown too, with a clearing write of IRQ_STATUS.inv_done
+# since the start, so its end may come before or after that write.
+INV_IDLE = "idle"
+INV_BUSY = "busy"
+INV_OPEN = "open"
+INV_RACED = "raced"
+
+# Edges of IRQ_STATUS.inv_done and nt_irq in clk edges from a write's edge B, the lite_clk edge at
+# which its csr_bvalid rises. Every bit of IRQ_STATUS and IRQ_ENABLE takes a write at B, and
+# nt_irq follows the flags and the enables one edge later. A fall at B-1 or B survives a clearing
+# write. On an idle engine busy falls a fixed number of edges after the invalidate write's B,
+# and the flag is 1 from that edge.
+IDLE_FALL_EDGES = {"advance": 4, "flush": 260, "one_grant": 5, "all_grants": 260}
+WRITE_EDGE = 0
+NT_IRQ_LAG = 1
+CLEAR_SURVIVING_FALL = -1
+
+
+def inv_done_after_clear(fall_edge, clear_edge):
+    """The flag after a clearing write with edge B clear_edge when busy last fell at fall_edge."""
+    return int(fall_edge >= clear_edge + CLEAR_SURVIVING_FALL)
+
 # Fields the engine writes and the register map defines, per readable register
 CSR_DEFINED_BITS = {
     CSR_ID: 0xFFFFFFFF,
@@ -264,6 +289,14 @@
         # reorder buffer says so.
         self.rob_full = 0
         self.rob_window = 0
+        # IRQ_STATUS.inv_done as the known ends of invalidates leave it, and each kind's busy
+        # bit as far as the case knows it. Invalidates end at once in the model, so a case says
+        # when it knows a busy bit (a poll that reads 0, or a read of 1 inside a long drain).
+        self.inv_done = 0
+        self.invalidating = {kind: INV_IDLE for kind in INVALIDATE_KINDS.values()}
+        # STATUS.init_busy after reset: None until the case knows it (True inside the sweep,
+        # False after a read of 0). A write to SRC_INV or DST_INV inside it starts nothing.
+        self.init_busy = None
         self.src_root = 0
         self.dst_root = 0
         self.grant_base = 0
@@ -288,9 +321,10 @@
         if address == CSR_CTRL:
             return self.ctrl, RESP_OKAY
         if address == CSR_STATUS:
-            return 0, RESP_OKAY
+            return int(self.init_busy is True), RESP_OKAY
         if address == CSR_IRQ_STATUS:
-            return self.irq_status | (IRQ_ROB_FULL if self.rob_full == 1 else 0), RESP_OKAY
+            flags = self.irq_status | (IRQ_ROB_FULL if self.rob_full == 1 else 0)
+            return flags | (IRQ_INV_DONE if self.inv_done_flag() == 1 else 0), RESP_OKAY
         if address == CSR_IRQ_ENABLE:
             return self.irq_enable, RESP_OKAY
         if address == CSR_SRC_ROOT:
@@ -299,7 +333,9 @@
             return self.dst_root, RESP_OKAY
         if address == CSR_GRANT_BASE:
             return self.grant_base, RESP_OKAY
-        if address in (CSR_SRC_INV, CSR_DST_INV, CSR_GNT_INV, CSR_CTX_CMD):
+        if address in INVALIDATE_KINDS:
+            return int(self.invalidating[INVALIDATE_KINDS[address]] == INV_BUSY), RESP_OKAY
+        if address == CSR_CTX_CMD:
             return 0, RESP_OKAY
         if address == CSR_CTX_MASK:
             return self.ctx_mask, RESP_OKAY
@@ -309,9 +345,15 @@
 
     def csr_write(self, address, value, strobes=0xF):
         """Returns the write response. Invalidates end at once, since no table changes under them.
-        Strobes keep the unselected bytes of a read-write register; on other registers they are not defined."""
+        Strobes keep the unselected bytes of a read-write register, and in IRQ_STATUS an unselected
+        byte clears nothing; on other registers they are not defined."""
         value &= 0xFFFFFFFF
-        if strobes != 0xF:
+        if strobes != 0xF and address == CSR_IRQ_STATUS:
+            # Write-one-to-clear: a byte that the strobes leave out clears nothing. Strobes are
+            # defined for bit 2 alone, so such a write must not try to clear bits 0 and 1.
+            assert not value & (IRQ_ERROR | IRQ_ROB_FULL), "strobes on IRQ_STATUS[1:0] are not defined"
+            value &= sum(0xFF << 8 * byte for byte in range(4) if strobes >> byte & 1)
+        elif strobes != 0xF:
             read_write = address in (CSR_CTRL, CSR_IRQ_ENABLE, CSR_SRC_ROOT, CSR_DST_ROOT, CSR_GRANT_BASE,
                                      CSR_CTX_MASK) or (CSR_CTX_DATA <= address < CSR_CTX_DATA + 32 and address % 4 == 0)
             old_value, response = self.csr_read(address)
@@ -319,7 +361,7 @@
             lanes = sum(0xFF << 8 * byte for byte in range(4) if strobes >> byte & 1)
             value = old_value & ~lanes | value & lanes
         if address in INVALIDATE_KINDS:
-            self._invalidate(address, value)
+            self._invalidate_write(address, value)
             response = RESP_OKAY
         elif address in (CSR_ID, CSR_STATUS):
             response = RESP_OKAY
@@ -330,9 +372,11 @@
             self.irq_status &= ~value & IRQ_ERROR
             if value & IRQ_ROB_FULL:
                 self.rob_full = 0 if self.rob_window < ROB_DEPTH else None
+            if value & IRQ_INV_DONE:
+                self._inv_done_clear()
             response = RESP_OKAY
         elif address == CSR_IRQ_ENABLE:
-            self.irq_enable = value & (IRQ_ERROR | IRQ_ROB_FULL)
+            self.irq_enable = value & IRQ_BITS
             response = RESP_OKAY
         elif address == CSR_SRC_ROOT:
             self.src_root = value
@@ -358,18 +402,28 @@
         return response
 
     def nt_irq(self):
-        """1 or 0, or None while it depends on the timing of a full reorder buffer."""
-        if self.irq_status & self.irq_enable & IRQ_ERROR:
+        """1 or 0, or None while it depends on the timing of a full reorder buffer or of an invalidate's end."""
+        levels = [self.irq_status & IRQ_ERROR, self.rob_full, self.inv_done_flag()]
+        enabled = [level for bit, level in zip((IRQ_ERROR, IRQ_ROB_FULL, IRQ_INV_DONE), levels)
+                   if self.irq_enable & bit]
+        if any(level for level in enabled if level is not None):
             return 1
-        if self.irq_enable & IRQ_ROB_FULL and self.rob_full is None:
+        if None in enabled:
             return None
-        return int(bool(self.irq_enable & IRQ_ROB_FULL and self.rob_full))
+        return 0
 
     def csr_unknown_bits(self, address):
         """Bits of a register whose value depends on timing."""
+        unknown = 0
         if address == CSR_IRQ_STATUS and self.rob_full is None:
-            return IRQ_ROB_FULL
-        return 0
+            unknown |= IRQ_ROB_FULL
+        if address == CSR_IRQ_STATUS and self.inv_done_flag() is None:
+            unknown |= IRQ_INV_DONE
+        if address in INVALIDATE_KINDS and self.invalidating[INVALIDATE_KINDS[address]] in (INV_OPEN, INV_RACED):
+            unknown |= 1
+        if address == CSR_STATUS and self.init_busy is None:
+            unknown |= 1
+        return unknown
 
     def rob_filled(self):
         """The case has filled the reorder buffer at this point of the script."""
@@ -383,6 +437,66 @@
         """Every message so far has completed."""
         self.rob_window = 0
 
+    # INVALIDATE DONE FLAG
+    # IRQ_STATUS.inv_done is set when the busy bit of an invalidate that a write started falls,
+    # and a write of 1 to the bit clears it, except that an end in that write's lite_clk cycle wins.
+    # A write to an invalidate register whose busy bit reads 1 is ignored and ends nothing.
+
+    def inv_done_flag(self):
+        """1 or 0, or None while it depends on the timing of an invalidate's end."""
+        if self.inv_done == 1:
+            return 1
+        if any(state in (INV_OPEN, INV_RACED) for state in self.invalidating.values()):
+            return None
+        return self.inv_done
+
+    def _inv_done_clear(self):
+        self.inv_done = 0
+        for kind, state in self.invalidating.items():
+            if state == INV_OPEN:
+                self.invalidating[kind] = INV_RACED
+
+    def _invalidate_write(self, register, value):
+        kind = INVALIDATE_KINDS[register]
+        if self.invalidating[kind] == INV_BUSY:
+            return
+        if self.init_busy is True:
+            # Busy still rises and falls, so the flag is set, but no invalidate starts or counts.
+            assert kind in self.epoch, "GNT_INV while STATUS.init_busy reads 1 is not specified"
+            self.invalidating[kind] = INV_OPEN
+            return
+        # Without word of the busy bit the model takes the last invalidate as ended, since its
+        # invalidates end at once. A case script must know it instead (gen_cases.py).
+        if self.invalidating[kind] != INV_IDLE:
+            self.invalidate_ended(register)
+        self._invalidate(register, value)
+        self.invalidating[kind] = INV_OPEN
+
+    def invalidate_busy(self, register):
+        """The case knows that the register reads busy 1 at this point, so its end comes later."""
+        kind = INVALIDATE_KINDS[register]
+        assert self.invalidating[kind] != INV_IDLE, "no invalidate of %#x has started" % register
+        self.invalidating[kind] = INV_BUSY
+
+    def invalidate_ended(self, register):
+        """A read of the register has returned busy 0."""
+        kind = INVALIDATE_KINDS[register]
+        state = self.invalidating[kind]
+        if state in (INV_OPEN, INV_BUSY):
+            self.inv_done = 1
+        elif state == INV_RACED and self.inv_done != 1:
+            self.inv_done = None
+        self.invalidating[kind] = INV_IDLE
+
+    def init_sweep(self, busy):
+        """The case knows STATUS.init_busy: True inside the sweep after reset, False once read 0."""
+        self.init_busy = busy
+
+    def inv_done_known(self, level):
+        """The case knows the flag's value at this point of the script, after every end it may race."""
+        assert all(state in (INV_IDLE, INV_BUSY) for state in self.invalidating.values())
+        self.inv_done = level
+
     def _context_access(self, ring, write):
         context = self.contexts[ring]
         if not write:
diff -ruN -x __pycache__ -x '*.pyc' a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -157,7 +157,7 @@
 
     def test_registers(self):
         memory, engine = build()
-        self.assertEqual(engine.csr_read(m.CSR_ID), (0x4D524501, m.RESP_OKAY))
+        self.assertEqual(engine.csr_read(m.CSR_ID), (0x4D524503, m.RESP_OKAY))
         self.assertEqual(engine.csr_read(0x00C), (0, m.RESP_SLVERR))
         self.assertEqual(engine.csr_write(0x00C, 1), m.RESP_SLVERR)
         engine.irq_status = 1
@@ -166,7 +166,7 @@
         engine.csr_write(m.CSR_IRQ_STATUS, 1)
         self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], 0)
         engine.csr_write(m.CSR_IRQ_ENABLE, 0xFFFFFFFF)
-        self.assertEqual(engine.csr_read(m.CSR_IRQ_ENABLE)[0], 3)
+        self.assertEqual(engine.csr_read(m.CSR_IRQ_ENABLE)[0], 7)
 
     def test_masked_context_write_keeps_heads(self):
         memory, engine = build()
@@ -235,6 +235,97 @@
         engine.reset()
         self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], 0)
 
+    def test_inv_done_flag(self):
+        _, engine = one_message()
+        engine.csr_write(m.CSR_IRQ_ENABLE, m.IRQ_INV_DONE)
+        self.assertEqual(engine.nt_irq(), 0)
+        # Busy may fall at any time after the write, until a read shows it.
+        engine.csr_write(m.CSR_GNT_INV, m.GNT_INV_ALL)
+        self.assertIsNone(engine.nt_irq())
+        self.assertEqual(engine.csr_unknown_bits(m.CSR_IRQ_STATUS), m.IRQ_INV_DONE)
+        self.assertEqual(engine.csr_unknown_bits(m.CSR_GNT_INV), 1)
+        engine.invalidate_ended(m.CSR_GNT_INV)
+        self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], m.IRQ_INV_DONE)
+        self.assertEqual(engine.nt_irq(), 1)
+        # Each bit is cleared on its own; the enable gates nt_irq.
+        engine.csr_write(m.CSR_IRQ_STATUS, m.IRQ_ERROR | m.IRQ_ROB_FULL)
+        self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], m.IRQ_INV_DONE)
+        engine.csr_write(m.CSR_IRQ_ENABLE, m.IRQ_ERROR)
+        self.assertEqual(engine.nt_irq(), 0)
+        engine.csr_write(m.CSR_IRQ_ENABLE, m.IRQ_INV_DONE)
+        self.assertEqual(engine.nt_irq(), 1)
+        engine.csr_write(m.CSR_IRQ_STATUS, m.IRQ_INV_DONE)
+        self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], 0)
+        self.assertEqual(engine.nt_irq(), 0)
+        # Two kinds: the first end known sets the flag.
+        engine.csr_write(m.CSR_SRC_INV, 0)
+        engine.csr_write(m.CSR_DST_INV, 0)
+        engine.invalidate_ended(m.CSR_DST_INV)
+        self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], m.IRQ_INV_DONE)
+        engine.invalidate_ended(m.CSR_SRC_INV)
+        engine.reset()
+        self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], 0)
+        self.assertEqual(engine.csr_read(m.CSR_IRQ_ENABLE)[0], 0)
+        self.assertEqual(engine.csr_unknown_bits(m.CSR_SRC_INV), 0)
+
+    def test_inv_done_clear_races_the_end(self):
+        _, engine = one_message()
+        engine.csr_write(m.CSR_SRC_INV, 0)
+        # A clearing write before the end is known: the end may come before or after it.
+        engine.csr_write(m.CSR_IRQ_STATUS, m.IRQ_INV_DONE)
+        engine.invalidate_ended(m.CSR_SRC_INV)
+        self.assertEqual(engine.csr_unknown_bits(m.CSR_IRQ_STATUS), m.IRQ_INV_DONE)
+        engine.inv_done_known(1)
+        self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], m.IRQ_INV_DONE)
+        # Busy known to read 1 at the clear: the end comes later and sets the flag.
+        engine.csr_write(m.CSR_IRQ_STATUS, m.IRQ_INV_DONE)
+        engine.csr_write(m.CSR_SRC_INV, 0)
+        engine.invalidate_busy(m.CSR_SRC_INV)
+        engine.csr_write(m.CSR_IRQ_STATUS, m.IRQ_INV_DONE)
+        self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], 0)
+        self.assertEqual(engine.csr_read(m.CSR_SRC_INV)[0], 1)
+        engine.invalidate_ended(m.CSR_SRC_INV)
+        self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], m.IRQ_INV_DONE)
+
+    def test_write_while_busy_is_ignored(self):
+        memory, engine = one_message()
+        engine.csr_write(m.CSR_SRC_INV, 0)
+        engine.invalidate_busy(m.CSR_SRC_INV)
+        # The page moves, and the ignored write neither advances the epoch nor retires its frame.
+        memory.write_u64(0x4018, 0x2100D)
+        engine.csr_write(m.CSR_SRC_INV, 0)
+        self.assertEqual(engine.epoch["src"], 1)
+        self.assertEqual(engine.retired, [])
+        engine.invalidate_ended(m.CSR_SRC_INV)
+        engine.csr_write(m.CSR_IRQ_STATUS, m.IRQ_INV_DONE)
+        self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], 0)
+
+    def test_inv_done_strobes_and_reset_sweep(self):
+        _, engine = one_message()
+        engine.csr_write(m.CSR_GNT_INV, m.GNT_INV_ALL)
+        engine.invalidate_ended(m.CSR_GNT_INV)
+        # Without byte 0 the write clears nothing.
+        engine.csr_write(m.CSR_IRQ_STATUS, m.IRQ_INV_DONE, strobes=0xE)
+        self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], m.IRQ_INV_DONE)
+        engine.csr_write(m.CSR_IRQ_STATUS, m.IRQ_INV_DONE, strobes=0x1)
+        self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], 0)
+        # In the sweep after reset SRC_INV starts nothing and does not count, but its busy falls.
+        engine.reset()
+        engine.init_sweep(True)
+        self.assertEqual(engine.csr_read(m.CSR_STATUS)[0], 1)
+        engine.csr_write(m.CSR_SRC_INV, 0)
+        self.assertEqual(engine.epoch["src"], 0)
+        engine.invalidate_ended(m.CSR_SRC_INV)
+        self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], m.IRQ_INV_DONE)
+
+    def test_clear_against_fall_edges(self):
+        # The interface's examples: a GNT_INV of one reference and a clearing write six edges
+        # later leave the flag set; after a flush, a clear at B0+260 leaves it and one at B0+262 clears it.
+        self.assertEqual(m.inv_done_after_clear(m.IDLE_FALL_EDGES["one_grant"], 6), 1)
+        self.assertEqual(m.inv_done_after_clear(m.IDLE_FALL_EDGES["advance"], 6), 0)
+        self.assertEqual(m.inv_done_after_clear(m.IDLE_FALL_EDGES["flush"], 260), 1)
+        self.assertEqual(m.inv_done_after_clear(m.IDLE_FALL_EDGES["flush"], 262), 0)
+
 
 if __name__ == "__main__":
     unittest.main()
diff -ruN -x __pycache__ -x '*.pyc' a/tb/mre_tb.sv b/tb/mre_tb.sv
--- a/tb/mre_tb.sv
+++ b/tb/mre_tb.sv
@@ -438,6 +438,74 @@
     end
   endfunction
 
+  // NT_IRQ EDGES
+  // From IRQ_LOG_START to IRQ_LOG_STOP or RESET the bench logs each change of nt_irq and each
+  // rise of csr_bvalid with the number of its clk edge. Both are seen one edge late, alike.
+  // IRQ_EDGE takes the oldest logged change and compares it with the edge B of a recent write.
+  localparam int unsigned IrqEdgeWait = 1000;
+
+  typedef struct {
+    int unsigned clk_edge;
+    bit          level;
+  } irq_change_t;
+
+  bit          irq_logging = 0;
+  irq_change_t irq_changes [$];
+  int unsigned write_edges [$];
+  logic        irq_before = 0;
+  logic        bvalid_before = 0;
+
+  always @(posedge clk) begin
+    if (irq_logging && nt_irq !== irq_before) begin
+      irq_changes.push_back('{clk_edge: cycle, level: nt_irq});
+    end
+    if (irq_logging && csr_bvalid && !bvalid_before) begin
+      write_edges.push_back(cycle);
+    end
+    irq_before = nt_irq;
+    bvalid_before = csr_bvalid;
+  end
+
+  function automatic void irq_log_start();
+    irq_logging = 1;
+    irq_changes.delete();
+    write_edges.delete();
+  endfunction
+
+  function automatic void irq_log_stop();
+    if (irq_logging && irq_changes.size() != 0) begin
+      fail(cycle, $sformatf("IRQ_LOG_STOP: %0d nt_irq changes never expected, the first to %0d at edge %0d",
+                            irq_changes.size(), irq_changes[0].level, irq_changes[0].clk_edge));
+    end
+    irq_logging = 0;
+    irq_changes.delete();
+    write_edges.delete();
+  endfunction
+
+  task automatic irq_edge(input int unsigned back, input int offset, input bit level);
+    int unsigned start = cycle;
+    int unsigned write_edge;
+    irq_change_t change;
+    if (!irq_logging || write_edges.size() <= back) begin
+      fail(cycle, $sformatf("IRQ_EDGE: no logged write %0d writes back", back));
+      return;
+    end
+    write_edge = write_edges[write_edges.size() - 1 - back];
+    while (irq_changes.size() == 0 && cycle - start < IrqEdgeWait) begin
+      @(negedge clk);
+    end
+    if (irq_changes.size() == 0) begin
+      fail(cycle, $sformatf("IRQ_EDGE: nt_irq did not change to %0d, expected %0d edges after edge B %0d",
+                            level, offset, write_edge));
+      return;
+    end
+    change = irq_changes.pop_front();
+    if (change.level != level || int'(change.clk_edge) - int'(write_edge) != offset) begin
+      fail(cycle, $sformatf("IRQ_EDGE: nt_irq changed to %0d %0d edges after edge B %0d, expected to %0d after %0d",
+                            change.level, int'(change.clk_edge) - int'(write_edge), write_edge, level, offset));
+    end
+  endtask
+
   task automatic expect_irq(input bit level);
     @(posedge clk);
     if (nt_irq != level) begin
@@ -530,6 +598,7 @@
     if (notify_mismatches != 0) begin
       fail(cycle, $sformatf("%0d notification counts differ from notify.hex", notify_mismatches));
     end
+    irq_log_stop();
     if (payload_read_log.size() != 0) begin
       fail(cycle, $sformatf("%0d payload reads logged and never expected, the first at line 0x%06h at cycle %0d",
                             payload_read_log.size(), payload_read_log[0].line, payload_read_log[0].cycle));
@@ -561,6 +630,7 @@
                         retired.clear();
                         payload_reads_recorded = 0;
                         payload_read_log.delete();
+                        irq_log_stop();
                         apply_reset(d, a[0]);
                       end
       OpMemWrite:     memory[a[14:0]] = script_data[d[11:0]];
@@ -584,6 +654,9 @@
       OpExpectPayloadRead:  expect_payload_read(38'(a[14:0]), d);
       OpClashCountStart:    clash_count_start();
       OpClashCountStop:     clash_count_stop(d);
+      OpIrqLogStart:        irq_log_start();
+      OpIrqEdge:            irq_edge(a[7:0], int'(b), d[0]);
+      OpIrqLogStop:         irq_log_stop();
       default:        abort_run($sformatf("op %0d: unknown opcode 0x%02h", index, opcode));
     endcase
   endtask
diff -ruN -x __pycache__ -x '*.pyc' a/tb/mre_tb_pkg.sv b/tb/mre_tb_pkg.sv
--- a/tb/mre_tb_pkg.sv
+++ b/tb/mre_tb_pkg.sv
@@ -38,6 +38,9 @@
   localparam logic [7:0] OpExpectPayloadRead  = 8'h14;
   localparam logic [7:0] OpClashCountStart    = 8'h15;
   localparam logic [7:0] OpClashCountStop     = 8'h16;
+  localparam logic [7:0] OpIrqLogStart        = 8'h17;
+  localparam logic [7:0] OpIrqEdge            = 8'h18;
+  localparam logic [7:0] OpIrqLogStop         = 8'h19;
 
   // HOST MEMORY AND CASE FILES
   logic [511:0] memory        [MemoryLines];
