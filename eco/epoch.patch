diff -ruN -x __pycache__ -x '*.pyc' base/model/gen_cases.py a/model/gen_cases.py
--- base/model/gen_cases.py
+++ a/model/gen_cases.py
@@ -2077,8 +2077,358 @@
     case.wait_notify()
 
 
+# EPOCH PHASES
+# Each guest's epoch wraps at its 16th invalidate, which clears the caches instead of only
+# advancing. Phase F remaps a producer page X and a consumer page Y at every invalidate, so an
+# entry of any recent epoch that hit again would send a message to a retired frame. Phase G is
+# the 16th, written while message Z walks both sides; after it the warm pages of phase A, whose
+# epoch-0 entries of the old mapping are still in their sets, must meet the new mapping. Phase H
+# resets the engine in a drain and counts 16 invalidates again.
+
+EPOCH_PRE_RESET_ROUNDS = 16     # the X and Y message before each invalidate of phases F and G, and one after
+EPOCH_POST_RESET_ROUNDS = 17    # one message, then one after each of 16 invalidates
+# An advance on an idle engine ends busy well inside this many cycles, and a flush's sweep of
+# 256 cycles cannot, so a flush at the wrong count fails its poll.
+ADVANCE_POLL_CYCLES = 200
+# Z is doorbelled with 300-cycle reads: its descriptors return at about 300 cycles, its producer
+# walk reads levels 0 to 3 from 300 to 1,500 and its consumer walk from about 600 to 1,800. At
+# 1,300 cycles the producer walk has the old level-2 entry and waits for the old leaf.
+EPOCH_WALK_CYCLES = 1300
+# The epoch after whose round the TLB and walk-cache hits of X and its neighbour are counted
+EPOCH_CACHED_READS = 5
+
+
+def remapped_pages(case, ring, rounds, offset):
+    """X and Y, each in a TLB set of its own, with new frames for every round and one message a round."""
+    rng = case.rng
+    x_page = case.producer.new_region() + offset
+    y_page = case.consumer.new_region() + offset + 1
+    y_ref = case.grants.take_ref()
+    case.grants.grant(y_ref, y_page)
+    frames = []
+    for _ in range(rounds):
+        x_frame = case.frames.take()
+        y_frame = case.frames.take()
+        src_offset = rng.randrange(0, m.PAGE_BYTES - 256)
+        dst_offset = rng.randrange(0, m.PAGE_BYTES - 256)
+        case.fill_lines(x_frame * m.PAGE_BYTES + src_offset, 256)
+        case.fill_background(y_frame * m.PAGE_BYTES + dst_offset, 256)
+        case.post(ring, x_page << 12 | src_offset, 256, y_ref, dst_offset, notify_tx=True, notify_rx=True)
+        frames.append((x_frame, y_frame))
+    case.producer.map(x_page, frames[0][0])
+    case.consumer.map(y_page, frames[0][1])
+    return {"ring": ring, "x_page": x_page, "y_page": y_page, "frames": frames, "done": 0}
+
+
+def moving_walk(case, ring, offset):
+    """Z: cold pages a side, each with an old and a new frame behind a leaf table of their own.
+    The first message reads the first half of the source frames, which hold the same bytes, and
+    may write either destination frame. The second reads the other half, which differs."""
+    rng = case.rng
+    grants = case.grants
+    plan = {"ring": ring, "switches": [], "either": []}
+    for tables, page_offset in ((case.producer, offset), (case.consumer, offset + 1)):
+        page = tables.new_region() + page_offset
+        old_frame = case.frames.take()
+        new_frame = case.frames.take()
+        tables.map(page, old_frame)
+        leaf = case.frames.take()
+        case.poke_u64(leaf * m.PAGE_BYTES + 8 * (page & 0x1FF), m.table_entry(new_frame, table=False))
+        plan["switches"].append((tables, page, leaf))
+        if tables is case.producer:
+            case.fill_lines(old_frame * m.PAGE_BYTES, 2048)
+            case.poke(new_frame * m.PAGE_BYTES, case.memory.read(old_frame * m.PAGE_BYTES, 2048))
+            case.fill_lines(old_frame * m.PAGE_BYTES + 2048, 2048)
+            case.fill_lines(new_frame * m.PAGE_BYTES + 2048, 2048)
+            src_page = page
+        else:
+            ref = grants.take_ref()
+            grants.grant(ref, page)
+            dst_frames = (old_frame, new_frame)
+    first_offset = rng.randrange(0, 1024)
+    for frame in dst_frames:
+        case.fill_background(frame * m.PAGE_BYTES + first_offset, 256)
+    plan["either"] = [(frame * m.PAGE_BYTES + first_offset, 256) for frame in dst_frames]
+    case.post(ring, src_page << 12 | rng.randrange(0, 1024), 256, ref, first_offset, notify_tx=True, notify_rx=True)
+    second_offset = 2048 + rng.randrange(0, 1024)
+    case.fill_background(dst_frames[1] * m.PAGE_BYTES + second_offset, 256)
+    case.post(ring, src_page << 12 | (2048 + rng.randrange(0, 1024)), 256, ref, second_offset,
+              notify_tx=True, notify_rx=True)
+    return plan
+
+
+def cached_reads(case, rounds):
+    """Two messages in one epoch after X's walk: X again, which must hit the TLB, and X + 1,
+    which shares X's leaf table and must start from the walk-cache entry that X's walk filled."""
+    ring = Ring(case, 14, 1)
+    destinations = DestinationPool(case)
+    for x_frame, _ in rounds["frames"]:
+        case.fill_lines(x_frame * m.PAGE_BYTES, 64)
+    neighbour = rounds["x_page"] + 1
+    neighbour_frame = case.frames.take()
+    case.producer.map(neighbour, neighbour_frame)
+    case.fill_lines(neighbour_frame * m.PAGE_BYTES, 256)
+    for page in (rounds["x_page"], neighbour):
+        ref, offset, _ = destinations.window(64)
+        case.post(ring, page << 12, 64, ref, offset, notify_tx=True, notify_rx=True)
+    return {"ring": ring, "leaf_line": case.producer.entry_address(3, rounds["x_page"]),
+            "level2_line": case.producer.entry_address(2, rounds["x_page"])}
+
+
+def epoch_setup(case):
+    rounds = remapped_pages(case, Ring(case, 9, 5), EPOCH_PRE_RESET_ROUNDS, 0x39)
+    plan = {"rounds": rounds, "cached": cached_reads(case, rounds),
+            "moving": moving_walk(case, Ring(case, 10, 1), 0x3B),
+            "reset_walk": moving_walk(case, Ring(case, 11, 1), 0x3D),
+            "after_reset": remapped_pages(case, Ring(case, 12, 5), EPOCH_POST_RESET_ROUNDS, 0x3F)}
+    # The ring of the rounds after the reset is programmed only then.
+    plan["rings"] = [plan["rounds"]["ring"], plan["cached"]["ring"], plan["moving"]["ring"], plan["reset_walk"]["ring"]]
+    return plan
+
+
+def invalidate_both(case, poll=True):
+    """SRC_INV, then DST_INV. A poll that cannot be a flush must end within ADVANCE_POLL_CYCLES."""
+    for register, kind in ((m.CSR_SRC_INV, "src"), (m.CSR_DST_INV, "dst")):
+        case.csr_write(register, 0)
+    if poll:
+        for register, kind in ((m.CSR_SRC_INV, "src"), (m.CSR_DST_INV, "dst")):
+            flushed = case.engine.epoch[kind] == 0
+            case.csr_poll(register, 1, 0, 0 if flushed else ADVANCE_POLL_CYCLES)
+
+
+def remap_round(case, plan):
+    """The next frames for X and Y; the caller then invalidates."""
+    plan["done"] += 1
+    x_frame, y_frame = plan["frames"][plan["done"]]
+    case.producer.map(plan["x_page"], x_frame)
+    case.consumer.map(plan["y_page"], y_frame)
+
+
+def send_round(case, plan):
+    case.doorbell(plan["ring"], plan["done"] + 1)
+    case.wait_notify()
+
+
+def switch_leaves(case, plan):
+    for tables, page, leaf in plan["switches"]:
+        tables.set_entry(2, page, m.table_entry(leaf))
+
+
+def epoch_script(case, plan, warm_ring):
+    rounds = plan["rounds"]
+    moving = plan["moving"]
+    assert case.engine.epoch == {"src": 2, "dst": 2}, "phases B to E leave epoch 2 on both sides"
+    case.set_latency(20, 60)
+
+    # Phase F: invalidates 3 to 15 of each guest, X and Y on new frames every time.
+    send_round(case, rounds)
+    while case.engine.epoch["src"] != m.EPOCHS - 1:
+        remap_round(case, rounds)
+        case.flush_writes()
+        invalidate_both(case)
+        send_round(case, rounds)
+        if case.engine.epoch["src"] == EPOCH_CACHED_READS:
+            # Every round so far walked X in full, once: its walk-cache entries were of older epochs.
+            walks = EPOCH_CACHED_READS - 1
+            case.doorbell(plan["cached"]["ring"])
+            case.wait_notify()
+            case.expect_reads(plan["cached"]["leaf_line"], walks + 1)
+            case.expect_reads(plan["cached"]["level2_line"], walks)
+
+    # Phase G: the 16th invalidate of each guest, written while Z's walks are in flight.
+    case.set_latency(300, 300, 20)
+    case.doorbell(moving["ring"], 1)
+    case.wait(EPOCH_WALK_CYCLES)
+    remap_round(case, rounds)
+    switch_leaves(case, moving)
+    case.flush_writes()
+    invalidate_both(case, poll=False)
+    for hpa, length in moving["either"]:
+        case.memory.forget(hpa, length)
+    assert case.engine.epoch == {"src": 0, "dst": 0}
+    for register in (m.CSR_SRC_INV, m.CSR_DST_INV):
+        case.csr_poll(register, 1, 0)
+    case.set_latency(20, 60)
+    case.wait_notify()
+    send_round(case, rounds)
+    case.doorbell(moving["ring"])
+    case.wait_notify()
+    case.doorbell(warm_ring)
+    case.wait_notify()
+
+    # Phase H: one more advance, then a reset while Z2's walks hold an invalidate's drain open.
+    # Nothing is remapped before that invalidate, so it retires no frame.
+    remap_round(case, rounds)
+    case.flush_writes()
+    invalidate_both(case)
+    send_round(case, rounds)
+    reset_walk = plan["reset_walk"]
+    case.set_latency(300, 300, 20)
+    case.doorbell(reset_walk["ring"], 1)
+    case.wait(EPOCH_WALK_CYCLES)
+    invalidate_both(case, poll=False)
+    case.wait(100)
+    case.reset(0, 8)
+
+    # After the reset the count starts again: fifteen advances and a flush, X and Y remapped at each.
+    after = plan["after_reset"]
+    case.set_latency(20, 60)
+    case.program([after["ring"]], retired=[rounds["ring"], moving["ring"], reset_walk["ring"]])
+    send_round(case, after)
+    for _ in range(m.EPOCHS):
+        remap_round(case, after)
+        case.flush_writes()
+        invalidate_both(case)
+        send_round(case, after)
+    assert case.engine.epoch == {"src": 0, "dst": 0}
+
+
+
+# WRAP AND RESET PHASES
+# A lookup read in the last cycle of the 16th invalidate's drain compares in the first cycle of its
+# sweep, before its set is cleared. Phase I fills page P in epoch 0, moves it at the first
+# invalidate, which retires its old frame, and rings a message on P just before the 16th. The
+# tries step the doorbell one clk cycle at a time across the drain's last cycle, so an epoch that
+# wraps before the sweep lets P's old entry hit. Phase J resets the engine while a message that
+# hit an old-epoch entry holds a drain open, and again inside the 16th invalidate's sweep.
+
+# Cycles from the doorbell on P to the 16th write, at two descriptor read latencies. At 20 cycles,
+# leads 32 and 33 put P's lookup read in the drain's last cycle, one cycle after the start pulse;
+# the other tries read it one cycle before the pulse, in the pulse's cycle, or after the sweep.
+WRAP_TRIES = [(20, lead) for lead in range(30, 36)] + [(21, lead) for lead in range(32, 36)]
+# Inside the sweep of 256 cycles that follows the 16th write's drain
+WRAP_RESET_CYCLES = 150
+# Q's message is rung after the SRC_INV write, while a cold walk holds the drain open, and hits
+# Q's entry of the old epoch. The reset comes after that hit and before the drain ends.
+OLD_HIT_WRITE_CYCLES = 600
+OLD_HIT_RESET_CYCLES = 900
+
+
+def moved_page(case, page):
+    """A producer page on an old frame and a new one. The first halves hold the same bytes and
+    the second halves differ."""
+    old_frame = case.frames.take()
+    new_frame = case.frames.take()
+    case.producer.map(page, old_frame)
+    case.fill_lines(old_frame * m.PAGE_BYTES, 2048)
+    case.poke(new_frame * m.PAGE_BYTES, case.memory.read(old_frame * m.PAGE_BYTES, 2048))
+    case.fill_lines(old_frame * m.PAGE_BYTES + 2048, 2048)
+    case.fill_lines(new_frame * m.PAGE_BYTES + 2048, 2048)
+    return {"page": page, "new_frame": new_frame}
+
+
+def post_halves(case, ring, plan, destinations, halves):
+    """One message per half of the page: 0 reads the shared first half, 1 the second."""
+    for half in halves:
+        ref, offset, _ = destinations.window(64)
+        src_offset = 2048 * half + 64 * case.rng.randrange(0, 31)
+        case.post(ring, plan["page"] << 12 | src_offset, 64, ref, offset, notify_tx=True, notify_rx=True)
+
+
+def wrap_setup(case):
+    destinations = DestinationPool(case)
+    tries_ring = Ring(case, 15, 5)
+    tries = []
+    tries_region = case.producer.new_region()
+    for index, (read_cycles, lead) in enumerate(WRAP_TRIES):
+        plan = moved_page(case, tries_region + index)
+        plan.update(read_cycles=read_cycles, lead=lead)
+        post_halves(case, tries_ring, plan, destinations, (1, 1))
+        tries.append(plan)
+
+    # Q: a fill, then the old-epoch hit on the shared half; after the reset, the other half.
+    old_hit = moved_page(case, case.producer.new_region() + 0x43)
+    old_hit_ring = Ring(case, 16, 1)
+    post_halves(case, old_hit_ring, old_hit, destinations, (1, 0))
+    cold_ring = Ring(case, 17, 1)
+    case.send(cold_ring, page_pool(case, 0x44), destinations, 64, notify=True)
+    old_hit_after_ring = Ring(case, 18, 1)
+    post_halves(case, old_hit_after_ring, old_hit, destinations, (1,))
+
+    # R: a fill, the reset in the 16th invalidate's sweep, and the other frame after it.
+    in_sweep = moved_page(case, case.producer.new_region() + 0x45)
+    in_sweep_ring = Ring(case, 19, 1)
+    post_halves(case, in_sweep_ring, in_sweep, destinations, (1,))
+    in_sweep_after_ring = Ring(case, 20, 1)
+    post_halves(case, in_sweep_after_ring, in_sweep, destinations, (1,))
+    return {"tries": tries, "tries_ring": tries_ring,
+            "old_hit": old_hit, "old_hit_ring": old_hit_ring, "cold_ring": cold_ring,
+            "old_hit_after_ring": old_hit_after_ring,
+            "in_sweep": in_sweep, "in_sweep_ring": in_sweep_ring, "in_sweep_after_ring": in_sweep_after_ring}
+
+
+def advance_src(case, count):
+    """SRC_INV writes that only advance the epoch, each polled to busy 0."""
+    for _ in range(count):
+        assert case.engine.epoch["src"] != m.EPOCHS - 1
+        case.csr_write(m.CSR_SRC_INV, 0)
+        case.csr_poll(m.CSR_SRC_INV, 1, 0, ADVANCE_POLL_CYCLES)
+
+
+def fill_and_move(case, ring, plan, tail):
+    """P's entry from a message, then P on its new frame in the tables."""
+    case.doorbell(ring, tail)
+    case.wait_notify()
+    case.producer.map(plan["page"], plan["new_frame"])
+    case.flush_writes()
+
+
+def sixteenth_src(case):
+    assert case.engine.epoch["src"] == m.EPOCHS - 1
+    case.csr_write(m.CSR_SRC_INV, 0)
+    assert case.engine.epoch["src"] == 0
+
+
+def wrap_script(case, plan):
+    for name in ("tries_ring", "old_hit_ring", "cold_ring", "in_sweep_ring"):
+        case.write_context(plan[name].number, plan[name].context_lanes())
+
+    # Phase I: the message on P meets the 16th invalidate's drain.
+    tries_ring = plan["tries_ring"]
+    for index, wrap_try in enumerate(plan["tries"]):
+        assert case.engine.epoch["src"] == 0
+        case.set_latency(wrap_try["read_cycles"], wrap_try["read_cycles"])
+        fill_and_move(case, tries_ring, wrap_try, 2 * index + 1)
+        advance_src(case, m.EPOCHS - 1)
+        case.doorbell(tries_ring, 2 * index + 2)
+        case.wait(wrap_try["lead"])
+        sixteenth_src(case)
+        case.csr_poll(m.CSR_SRC_INV, 1, 0)
+        case.wait_notify()
+
+    # Phase J: a reset while Q's message, after its old-epoch hit, waits in a drain that a cold
+    # walk holds open. Q's entry is of epoch 0, the epoch after the reset.
+    case.set_latency(20, 60)
+    fill_and_move(case, plan["old_hit_ring"], plan["old_hit"], 1)
+    case.set_latency(YOUNG_READ_CYCLES, YOUNG_READ_CYCLES, 20)
+    case.doorbell(plan["cold_ring"])
+    case.wait(OLD_HIT_WRITE_CYCLES)
+    case.csr_write(m.CSR_SRC_INV, 0)
+    case.doorbell(plan["old_hit_ring"], 2)
+    case.wait(OLD_HIT_RESET_CYCLES)
+    case.reset(1, 8)
+    case.set_latency(20, 60)
+    case.program([plan["old_hit_after_ring"]], retired=[plan["old_hit_ring"], plan["cold_ring"]])
+    case.doorbell(plan["old_hit_after_ring"])
+    case.wait_notify()
+
+    # Then a reset in the 16th invalidate's sweep, after which the count starts again.
+    case.write_context(plan["in_sweep_ring"].number, plan["in_sweep_ring"].context_lanes())
+    fill_and_move(case, plan["in_sweep_ring"], plan["in_sweep"], 1)
+    advance_src(case, m.EPOCHS - 1)
+    sixteenth_src(case)
+    case.wait(WRAP_RESET_CYCLES)
+    case.reset(0, 8)
+    case.program([plan["in_sweep_after_ring"]])
+    case.doorbell(plan["in_sweep_after_ring"])
+    case.wait_notify()
+    advance_src(case, m.EPOCHS - 1)
+    sixteenth_src(case)
+    case.csr_poll(m.CSR_SRC_INV, 1, 0)
+
+
 def case_invalidate():
-    case = Case("invalidate", 8, "pages remapped, then producer, consumer and grant invalidates with 16 walks in flight")
+    case = Case("invalidate", 8, "pages remapped, then producer, consumer and grant invalidates with 16 walks in flight; 16 epochs a guest twice, around a reset in a drain; the 16th drain's last cycle met by a lookup; resets in an old-epoch hit and in the 16th sweep")
     rng = case.rng
     producer = case.producer
     consumer = case.consumer
@@ -2160,9 +2510,11 @@
 
     young_consumer = young_consumer_setup(case)
     young_producer = young_producer_setup(case)
+    epoch_plan = epoch_setup(case)
+    wrap_plan = wrap_setup(case)
 
     case.begin()
-    case.program([ring0] + walk_rings + young_consumer["rings"] + young_producer["rings"])
+    case.program([ring0] + walk_rings + young_consumer["rings"] + young_producer["rings"] + epoch_plan["rings"])
     case.doorbell(ring0, warm_tail)
     case.wait_notify()
 
@@ -2221,6 +2573,22 @@
     # takes the old entry from a TLB hit. Its payload access must come before busy reads 0.
     young_script(case, young_consumer)
     young_script(case, young_producer)
+
+    # Phases F to H: the rest of each guest's 16 invalidates, a reset in a drain, and 16 more.
+    warm_check = []
+    for index, (ipa_page, new_frame) in enumerate(warm_moves):
+        frame = warm_destinations.frames[index % len(warm_destinations.frames)]
+        length = 64
+        src_offset = rng.randrange(0, m.PAGE_BYTES - length)
+        dst_offset = 3712 + 64 * index
+        case.fill_background(frame["new_hpa_frame"] * m.PAGE_BYTES + dst_offset, length)
+        case.post(ring0, ipa_page << 12 | src_offset, length, frame["ref"], dst_offset,
+                  notify_tx=index == 3, notify_rx=index == 3)
+    case.flush_writes()
+    epoch_script(case, epoch_plan, ring0)
+
+    # Phases I and J: the 16th invalidate's drain and sweep, and resets in an old-epoch hit and a sweep.
+    wrap_script(case, wrap_plan)
     case.end()
     return case
 
diff -ruN -x __pycache__ -x '*.pyc' base/model/mre_model.py a/model/mre_model.py
--- base/model/mre_model.py
+++ a/model/mre_model.py
@@ -51,6 +51,9 @@
 # Invalidate registers and the translations that each one clears
 INVALIDATE_KINDS = {CSR_SRC_INV: "src", CSR_DST_INV: "dst", CSR_GNT_INV: "grant"}
 
+# Each guest's translation epoch wraps after 16 invalidates, and that one clears the caches.
+EPOCHS = 16
+
 # Fields the engine writes and the register map defines, per readable register
 CSR_DEFINED_BITS = {
     CSR_ID: 0xFFFFFFFF,
@@ -262,6 +265,8 @@
         # kind, which the engine may still hold in a cache, and every key used since reset.
         self.cached = {"src": {}, "dst": {}, "grant": {}}
         self.used_keys = {"src": set(), "dst": set(), "grant": set()}
+        self.epoch = {"src": 0, "dst": 0}
+        self.flushes = {"src": 0, "dst": 0}
 
     # REGISTERS
 
@@ -361,6 +366,10 @@
 
     def _invalidate(self, register, value):
         kind = INVALIDATE_KINDS[register]
+        if kind in self.epoch:
+            self.epoch[kind] = (self.epoch[kind] + 1) % EPOCHS
+            if self.epoch[kind] == 0:
+                self.flushes[kind] += 1
         cached = self.cached[kind]
         if kind == "grant" and not value & GNT_INV_ALL:
             cleared = [ref for ref in cached if ref == value & 0xFFFF]
diff -ruN -x __pycache__ -x '*.pyc' base/model/test_model.py a/model/test_model.py
--- base/model/test_model.py
+++ a/model/test_model.py
@@ -204,6 +204,17 @@
         engine.csr_write(m.CSR_GNT_INV, 5)
         self.assertEqual(engine.retired, [(m.CSR_GNT_INV, False, 0x30)])
 
+    def test_sixteenth_invalidate_flushes(self):
+        _, engine = one_message()
+        for count in range(1, 17):
+            engine.csr_write(m.CSR_SRC_INV, 0)
+            self.assertEqual(engine.epoch["src"], count % 16)
+        self.assertEqual(engine.flushes, {"src": 1, "dst": 0})
+        # A reset starts the count again.
+        engine.csr_write(m.CSR_SRC_INV, 0)
+        engine.reset()
+        self.assertEqual(engine.epoch, {"src": 0, "dst": 0})
+
 
 if __name__ == "__main__":
     unittest.main()
diff -ruN -x __pycache__ -x '*.pyc' base/rtl/mre_tu.sv a/rtl/mre_tu.sv
--- base/rtl/mre_tu.sv
+++ a/rtl/mre_tu.sv
@@ -53,6 +53,7 @@
   logic                 accept_enable;
   logic                 sweep_active;
   logic [7:0]           sweep_index;
+  logic [3:0]           epoch;
 
   // PARTS
   mre_tu_lookup #(.ParkDepth(ParkDepth)) u_lookup (
@@ -62,7 +63,7 @@
     .miss_valid, .miss_tag, .miss_page,
     .deliver_start, .deliver_tag, .deliver_hpa, .deliver_fault,
     .fill_valid, .fill_page, .fill_permission, .fill_hpa, .fill_take,
-    .accept_enable, .sweep_active, .sweep_index
+    .accept_enable, .sweep_active, .sweep_index, .epoch
   );
 
   mre_tu_walker #(.ArClass(ArClass), .NeedWrite(NeedWrite), .ParkDepth(ParkDepth)) u_walker (
@@ -72,12 +73,12 @@
     .fill_valid, .fill_page, .fill_permission, .fill_hpa, .fill_take,
     .ar_valid, .ar_ready, .ar_slot, .ar_addr,
     .r_valid, .r_id, .r_data, .r_err,
-    .walks_allowed, .walks_idle, .sweep_active, .sweep_index
+    .walks_allowed, .walks_idle, .sweep_active, .sweep_index, .epoch
   );
 
   mre_tu_sweep u_sweep (
     .clk, .rst_n, .inv_start, .walks_idle,
-    .walks_allowed, .accept_enable, .sweep_active, .sweep_index,
+    .walks_allowed, .accept_enable, .sweep_active, .sweep_index, .epoch,
     .inv_busy, .init_busy
   );
 
diff -ruN -x __pycache__ -x '*.pyc' base/rtl/mre_tu_lookup.sv a/rtl/mre_tu_lookup.sv
--- base/rtl/mre_tu_lookup.sv
+++ a/rtl/mre_tu_lookup.sv
@@ -40,12 +40,10 @@
   // SWEEP
   input  logic                 accept_enable,     // 0 until the reset sweep ends
   input  logic                 sweep_active,
-  input  logic [7:0]           sweep_index
+  input  logic [7:0]           sweep_index,
+  input  logic [3:0]           epoch
 );
 
-  // The epoch becomes a register with the first late change.
-  localparam logic [3:0] CurrentEpoch = 4'd0;
-
   // REQUEST QUEUE
   xreq_t       queue_entry [2];
   logic        queue_write_pointer;
@@ -128,7 +126,7 @@
   // A hit in the miss stage has not yet written its LRU bit, so a fill to its set takes the other way.
   assign fill_after_hit = stage_r_lookup & stage_r_hit & (stage_r_page[19:12] == fill_page[19:12]);
   assign fill_way = fill_after_hit ? ~stage_r_way : replace_way[fill_page[19:12]];
-  assign fill_tag_word = {CurrentEpoch, fill_page[47:20], fill_permission, 1'b1};
+  assign fill_tag_word = {epoch, fill_page[47:20], fill_permission, 1'b1};
 
   always_comb begin
     if (sweep_active) begin
@@ -202,8 +200,8 @@
   logic        hit_permission;
   logic [31:0] hit_hpa;
 
-  assign way0_hit = tag0_rdata[0] & (tag0_rdata[29:2] == stage_c_page[47:20]) & (tag0_rdata[33:30] == CurrentEpoch);
-  assign way1_hit = tag1_rdata[0] & (tag1_rdata[29:2] == stage_c_page[47:20]) & (tag1_rdata[33:30] == CurrentEpoch);
+  assign way0_hit = tag0_rdata[0] & (tag0_rdata[29:2] == stage_c_page[47:20]) & (tag0_rdata[33:30] == epoch);
+  assign way1_hit = tag1_rdata[0] & (tag1_rdata[29:2] == stage_c_page[47:20]) & (tag1_rdata[33:30] == epoch);
   assign hit = way0_hit | way1_hit;
   assign hit_permission = way0_hit ? tag0_rdata[1] : tag1_rdata[1];
   assign hit_hpa = way0_hit ? data0_rdata : data1_rdata;
diff -ruN -x __pycache__ -x '*.pyc' base/rtl/mre_tu_sweep.sv a/rtl/mre_tu_sweep.sv
--- base/rtl/mre_tu_sweep.sv
+++ a/rtl/mre_tu_sweep.sv
@@ -1,4 +1,4 @@
-// Invalidate and reset sequencing of a translation unit: drain the walks, then clear every set.
+// Invalidate and reset sequencing of a translation unit: drain the walks, then advance the epoch or clear every set.
 module mre_tu_sweep (
   input  logic       clk,
   input  logic       rst_n,
@@ -8,12 +8,18 @@
   output logic       accept_enable,
   output logic       sweep_active,
   output logic [7:0] sweep_index,
+  output logic [3:0] epoch,
   output logic       inv_busy,
   output logic       init_busy
 );
 
   // PHASE
   logic draining;
+  logic flush_due;
+
+  // The advance from epoch 15 would wrap to 0, where entries of the old epoch 0 may still be
+  // valid, so every 16th invalidate clears every set instead of ending at the advance.
+  assign flush_due = epoch == 4'd15;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -22,6 +28,7 @@
       sweep_index <= 8'd0;
       init_busy <= 1'b1;
       inv_busy <= 1'b0;
+      epoch <= 4'd0;
     end else begin
       if (inv_start && !inv_busy && !init_busy) begin
         draining <= 1'b1;
@@ -30,17 +37,26 @@
 
       if (draining && walks_idle) begin
         draining <= 1'b0;
-        sweep_active <= 1'b1;
+        if (flush_due) begin
+          sweep_active <= 1'b1;
+        end else begin
+          epoch <= epoch + 4'd1;
+          inv_busy <= 1'b0;
+        end
       end
 
       if (sweep_active) begin
         sweep_index <= sweep_index + 8'd1;
       end
 
+      // The 16th keeps epoch 15 until its sweep's last write. A lookup read in the drain's last
+      // cycle compares in the first sweep cycle, before its set is cleared, so an earlier wrap
+      // would let an entry of the old epoch 0 hit.
       if (sweep_active && sweep_index == 8'd255) begin
         sweep_active <= 1'b0;
         init_busy <= 1'b0;
         inv_busy <= 1'b0;
+        epoch <= 4'd0;
       end
     end
   end
diff -ruN -x __pycache__ -x '*.pyc' base/rtl/mre_tu_walker.sv a/rtl/mre_tu_walker.sv
--- base/rtl/mre_tu_walker.sv
+++ a/rtl/mre_tu_walker.sv
@@ -45,11 +45,11 @@
   input  logic                 walks_allowed,     // 0 during the drain and the sweep
   output logic                 walks_idle,        // no walk started, no fill or result waiting
   input  logic                 sweep_active,
-  input  logic [7:0]           sweep_index
+  input  logic [7:0]           sweep_index,
+  input  logic [3:0]           epoch
 );
 
   localparam int SlotCount = 16;
-  localparam logic [3:0] CurrentEpoch = 4'd0;
 
   // SLOT STATES
   localparam logic [2:0] SlotIdle      = 3'd0;
@@ -234,7 +234,10 @@
   assign cache_lookup = (|slot_new) & walks_allowed & ~sweep_active & ~cache_fill_valid;
   assign cache_write = sweep_active | cache_fill_valid;
   assign cache_enable = cache_write | cache_lookup;
-  assign cache_wdata = sweep_active ? 64'd0 : cache_fill_word;
+
+  // The epoch joins a fill word only at its write, which saves four flops. A fill holds
+  // off the end of a drain, so the epoch cannot advance between the capture and the write.
+  assign cache_wdata = sweep_active ? 64'd0 : {cache_fill_word[63:56], epoch, cache_fill_word[51:0]};
 
   always_comb begin
     if (sweep_active) begin
@@ -277,7 +280,7 @@
     end
   end
 
-  assign cache_hit = cache_rdata[0] & (cache_rdata[19:1] == cache_read_tag) & (cache_rdata[55:52] == CurrentEpoch);
+  assign cache_hit = cache_rdata[0] & (cache_rdata[19:1] == cache_read_tag) & (cache_rdata[55:52] == epoch);
 
   // AR REGISTER
   // The 8-byte entry sits at address bits [5:3], the low index bits of the level; the
@@ -414,7 +417,7 @@
   always_ff @(posedge clk) begin
     if (entry_valid) begin
       cache_fill_index <= slot_page[entry_slot][28:21];
-      cache_fill_word <= {6'd0, entry_rights, CurrentEpoch, entry_word[43:12], slot_page[entry_slot][47:29], 1'b1};
+      cache_fill_word <= {6'd0, entry_rights, 4'd0, entry_word[43:12], slot_page[entry_slot][47:29], 1'b1};
     end
   end
 
