diff --git a/model/gen_cases.py b/model/gen_cases.py
index 2809c39..513a60d 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -26,6 +26,15 @@ OP_WAIT_REPORTS = 0x05
 OP_RPT_MODE = 0x06
 OP_START_AT = 0x07
 OP_SEND_MALFORMED = 0x08
+OP_RACE = 0x09
+OP_CORE_RESET = 0x0A
+OP_WAIT_OCCASIONS = 0x0B
+OP_WAIT_PENDING = 0x0C
+
+# where the bench places the write of a race against the occasion's last word
+RACE_SEARCH = 0
+RACE_BEFORE = 1
+RACE_ON_EDGE = 2
 
 RPT_ALWAYS = 0
 RPT_RANDOM = 1
@@ -34,7 +43,7 @@ RPT_HELD = 2
 REGISTER_NAMES = {pm.REG_ID: "ID", pm.REG_CTRL: "CTRL", pm.REG_STATUS: "STATUS", pm.REG_ROOTS: "ROOTS",
                   pm.REG_NCS: "NCS", pm.REG_THRESHOLD: "THRESHOLD", pm.REG_SCALE: "SCALE",
                   pm.REG_DOPPLER: "DOPPLER", pm.REG_OCCASIONS: "OCCASIONS", pm.REG_DROPPED: "DROPPED",
-                  pm.REG_RX_ERRORS: "RX_ERRORS"}
+                  pm.REG_RX_ERRORS: "RX_ERRORS", pm.REG_BANK_ENABLE: "BANK_ENABLE"}
 REGISTER_NAMES.update({pm.REG_ROOT_U + r: "ROOT_U[%d]" % r for r in range(8)})
 REGISTER_NAMES.update({pm.REG_ROOT_WIN + r: "ROOT_WIN[%d]" % r for r in range(8)})
 
@@ -69,6 +78,9 @@ class Case:
         self.weakest_detection = float("inf")
         self.strongest_rejection = 0.0
         self.send_roots = []
+        self.dropped_after = []
+        self.counters_known = True
+        self.raced = False
 
     # script operations
 
@@ -79,14 +91,20 @@ class Case:
         self.top.write(addr, data)
         self.op(OP_WRITE, addr, data, "write %s" % REGISTER_NAMES[addr])
 
-    def read(self, addr):
-        self.op(OP_READ, addr, self.top.read(addr), "read %s" % REGISTER_NAMES.get(addr, "0x%02x" % addr))
+    def read(self, addr, value=None):
+        if value is None:
+            assert self.counters_known or addr != pm.REG_DROPPED, "DROPPED depends on the outcome of a race"
+            value = self.top.read(addr)
+        self.op(OP_READ, addr, value, "read %s" % REGISTER_NAMES.get(addr, "0x%02x" % addr))
 
     def wait(self, cycles):
         self.op(OP_WAIT, 0, cycles, "wait")
 
     def wait_reports(self):
-        self.op(OP_WAIT_REPORTS, 0, len(self.expect), "wait for reports")
+        if self.raced:
+            self.wait_occasions(self.top.occasions)
+        else:
+            self.op(OP_WAIT_REPORTS, 0, len(self.expect), "wait for reports")
 
     def rpt_mode(self, mode):
         self.op(OP_RPT_MODE, 0, mode, "rpt_ready %s" % ["always", "random", "held"][mode])
@@ -94,6 +112,18 @@ class Case:
     def start_at(self, cycle):
         self.op(OP_START_AT, 0, cycle, "start at cycle")
 
+    def wait_occasions(self, count):
+        self.op(OP_WAIT_OCCASIONS, 0, count, "wait for %d end words" % count)
+
+    def wait_pending(self):
+        self.op(OP_WAIT_PENDING, 0, 0, "wait for a report word at the port")
+
+    def core_reset(self):
+        self.top.reset()
+        self.dropped_after = []
+        self.counters_known = True
+        self.op(OP_CORE_RESET, 0, 0, "core reset")
+
     def end(self):
         self.op(OP_END, 0, 0, "end")
 
@@ -127,6 +157,7 @@ class Case:
     def send(self, index):
         self.send_roots.append(pm.Config(self.top.registers).roots)
         words = self.top.receive(self.occasion_data(index))
+        self.dropped_after.append(self.top.dropped)
         self.last = [pm.decode_word(w) for w in words if not w >> 63]
         self.check_margins(index)
         for word in words:
@@ -134,15 +165,44 @@ class Case:
             self.expect_notes.append(describe(word))
         self.op(OP_SEND, index, 0, "occasion %d: %s" % (index, self.rx_notes[index]))
 
+    def race(self, index, addr, value, placement):
+        """Occasion index with a write of addr timed against its shadow edge.
+
+        The expected words hold two groups, the occasion under the register's
+        old value and under the new one, and the bench tells which was taken."""
+        old = pm.PrachTop()
+        old.registers = dict(self.top.registers)
+        old.occasions = self.top.occasions
+        old.dropped = self.top.dropped
+        self.top.write(addr, value)
+        data = self.occasion_data(index)
+        self.send_roots.append(pm.Config(self.top.registers).roots)
+        groups = []
+        for name, top in (("old", old), ("new", self.top)):
+            words = top.receive(data)
+            self.check_margins(index, top.trace[-1])
+            groups.append(words)
+            for word in words:
+                self.expect.append(word)
+                self.expect_notes.append("%s value: %s" % (name, describe(word)))
+        assert groups[0] != groups[1], "old and new value of %s give the same reports" % REGISTER_NAMES[addr]
+        self.dropped_after.append(None)
+        self.counters_known = False
+        self.raced = True
+        placement_name = ["search", "cycle before the transition", "transition"][placement]
+        self.op(OP_RACE, (addr << 16) | (placement << 8) | index, value,
+                "occasion %d with a write of %s at the %s" % (index, REGISTER_NAMES[addr], placement_name))
+
     def send_malformed(self, index, length):
         assert length != pm.OCCASION_WORDS
         assert (index * pm.OCCASION_WORDS + length) <= len(self.rx)
         self.top.malformed()
         self.op(OP_SEND_MALFORMED, index, length, "malformed occasion of %d words" % length)
 
-    def check_margins(self, index):
+    def check_margins(self, index, record=None):
         """Every window's threshold decision must be clear of the limit."""
-        record = self.top.trace[-1]
+        if record is None:
+            record = self.top.trace[-1]
         threshold = record["config"].threshold
         for r, root in enumerate(record["roots"]):
             for bank, detail in enumerate(root["banks"]):
@@ -207,6 +267,20 @@ class Case:
             elif code == OP_WAIT_REPORTS:
                 done = [f[0] for f in finish]
                 now = max([now] + done)
+            elif code == OP_WAIT_OCCASIONS:
+                now = max([now] + [f[0] for f in finish[:data]])
+            elif code == OP_WAIT_PENDING:
+                now = max([now] + [f[0] for f in finish if f[1]][:1])
+            elif code == OP_RACE:
+                roots = send_roots.pop(0)
+                now = max([now] + [f[0] for f in finish]) + pm.OCCASION_WORDS + 100
+                core_free = now + 2 * roots * CORRELATION_CYCLES + PASS_CYCLES
+                finish.append([core_free, False])
+                now = core_free
+            elif code == OP_CORE_RESET:
+                now = max([now] + [f[0] for f in finish]) + 100
+                finish = []
+                core_free = now
         return max([now] + [f[0] for f in finish]) + 200
 
 
@@ -584,8 +658,121 @@ def case_counters():
     return case
 
 
+def case_bank_enable():
+    """BANK_ENABLE: every mask on one occasion, writes during occasions and on the shadow edge, then reset.
+
+    With u^-1 = 130 and 64 windows of 13 samples, an arrival with Doppler e shows
+    in the bank with hypothesis d ten windows down per subcarrier of e - d, at the
+    same delay. So every bank reports its own preambles, some windows hold
+    results of two banks, and all four banks together overflow the table."""
+    case = Case("bank_enable")
+    ncs = 13
+    u = inverse(130)
+    root = (u, 64, 0, 0)
+    case.rpt_mode(RPT_ALWAYS)
+    case.configure([root], ncs=ncs)
+    case.read(pm.REG_BANK_ENABLE)
+
+    # (window, delay, doppler, amplitude)
+    plan = [(57, 10.5, 0, 400), (49, 4.0, -1, 430), (34, 7.25, 0, 380), (47, 6.0, 0, 500), (51, 9.5, 0, 470),
+            (12, 2.5, -1, 440), (26, 10.75, -2, 380), (58, 2.0, -1, 470), (20, 8.25, -1, 470)]
+    arrivals = [Arrival(u, v * ncs, delay, doppler, amplitude, (0.3 * a, 1.2 + 0.5 * a))
+                for a, (v, delay, doppler, amplitude) in enumerate(plan)]
+    index = case.add_occasion(arrivals, 1000.0, seed=900, note="%d arrivals seen by every bank" % len(plan))
+    check_mask_effects(case, index)
+
+    # every mask in Gray code order from the reset value, each written while the
+    # occasion before runs: early in it, in its last pass, or while the reports
+    # of the occasion before that wait at the port
+    masks = [0xF ^ (n ^ (n >> 1)) for n in range(16)]
+    case.send(index)
+    for n, mask in enumerate(masks[1:], 1):
+        if n % 4 == 0:
+            case.wait_pending()
+            case.wait(2000)
+            case.write(pm.REG_BANK_ENABLE, mask)
+            case.rpt_mode(RPT_ALWAYS)
+        else:
+            case.wait_occasions(n - 1)
+            case.read(pm.REG_DROPPED, case.dropped_after[n - 2] if n >= 2 else 0)
+            case.wait(12900 if n % 4 == 2 else 3000)
+            case.write(pm.REG_BANK_ENABLE, mask)
+        case.send(index)
+        if n % 4 == 3 and n < len(masks) - 1:
+            case.rpt_mode(RPT_HELD)
+    case.wait_reports()
+    case.read(pm.REG_DROPPED)
+    case.read(pm.REG_OCCASIONS)
+
+    # a second root lies above preamble 63, so every result of an enabled bank there is dropped
+    case.write(pm.REG_ROOTS, 2)
+    case.write(pm.REG_ROOT_U + 1, pm.root_u_value(u, inverse(u)))
+    case.write(pm.REG_ROOT_WIN + 1, pm.root_win_value(64))
+    for mask in (0x5, 0xA):
+        case.write(pm.REG_BANK_ENABLE, mask)
+        case.send(index)
+        case.wait_reports()
+    case.read(pm.REG_DROPPED)
+    case.write(pm.REG_ROOTS, 1)
+
+    # writes around the shadow edge: the bench searches the edge with BANK_ENABLE,
+    # then DOPPLER must change on that same edge
+    for mask in (0x5, 0xE, 0x1, 0x6, 0x3):
+        case.race(index, pm.REG_BANK_ENABLE, mask, RACE_SEARCH)
+    swapped = pm.doppler_value((-2, 0, -1, 1))
+    case.race(index, pm.REG_DOPPLER, swapped, RACE_BEFORE)
+    case.race(index, pm.REG_DOPPLER, pm.RESET_VALUES[pm.REG_DOPPLER], RACE_ON_EDGE)
+    case.send(index)
+    case.wait_reports()
+    case.read(pm.REG_OCCASIONS)
+
+    # reset brings every bank back
+    case.core_reset()
+    case.read(pm.REG_BANK_ENABLE)
+    case.configure([root], ncs=ncs)
+    case.send(index)
+    case.wait_reports()
+    case.read(pm.REG_DROPPED)
+    case.read(pm.REG_OCCASIONS)
+    case.end()
+    return case
+
+
+def check_mask_effects(case, index):
+    """The occasion must give different reports under each of the 16 masks, and
+    for every bank some mask must leave out a result of it that would have been
+    dropped, and (bank 0 aside, which is taken first) one that would have
+    replaced an entry."""
+    config = pm.Config(case.top.registers)
+    x0, x1 = pm.split_occasion(case.occasion_data(index))
+    z_real, z_imag = pm.reference(config.u[0], config.q[0])
+    results = [pm.bank_root(x0, x1, z_real, z_imag, config.doppler[bank], config.scale, config.ncs,
+                            config.zones[0], config.group[0], config.dstart[0], config.threshold)[0]
+               for bank in range(4)]
+    tables = set()
+    effects = set()
+    for mask in range(16):
+        table, dropped = pm.merge_root(results, config.doppler, 0, mask)
+        tables.add((tuple(tuple(sorted(e.items())) for e in table), dropped))
+        for bank in range(4):
+            if (mask >> bank) & 1:
+                continue
+            for result in results[bank]:
+                alone = [[result] if b == bank else r for b, r in enumerate(results)]
+                with_it, dropped_with_it = pm.merge_root(alone, config.doppler, 0, mask | (1 << bank))
+                if with_it == table and dropped_with_it == dropped + 1:
+                    effects.add((bank, "dropped"))
+                elif len(with_it) == len(table) and with_it != table:
+                    effects.add((bank, "replaced"))
+    assert len(tables) == 16, "only %d different outcomes over the 16 masks" % len(tables)
+    wanted = {(bank, "dropped") for bank in range(4)} | {(bank, "replaced") for bank in range(1, 4)}
+    assert wanted <= effects, "masks leave out no %s" % sorted(wanted - effects)
+    counts = [pm.merge_root(results, config.doppler, 0, mask)[1] for mask in range(16)]
+    case.notes.append("results dropped under masks 0 to 15: %s" % " ".join(str(c) for c in counts))
+
+
 CASES = [case_workload, case_doppler, case_zones, case_stall, case_saturation, case_ingress, case_traffic,
-         case_counters]
+         case_counters, case_bank_enable]
 
 
 def generate(target, verbose=True):
diff --git a/model/prach_model.py b/model/prach_model.py
index 25a20f8..2d22427 100644
--- a/model/prach_model.py
+++ b/model/prach_model.py
@@ -332,16 +332,17 @@ REG_DOPPLER = 0x07
 REG_OCCASIONS = 0x08
 REG_DROPPED = 0x09
 REG_RX_ERRORS = 0x0A
+REG_BANK_ENABLE = 0x0B
 REG_ROOT_U = 0x10
 REG_ROOT_WIN = 0x18
 
 RW_MASKS = {REG_CTRL: 0x1, REG_ROOTS: 0xF, REG_NCS: 0x3FF, REG_THRESHOLD: 0xFFFF,
-            REG_SCALE: 0x3FF, REG_DOPPLER: 0x1F1F1F1F}
+            REG_SCALE: 0x3FF, REG_DOPPLER: 0x1F1F1F1F, REG_BANK_ENABLE: 0xF}
 RW_MASKS.update({REG_ROOT_U + r: 0x03FF03FF for r in range(8)})
 RW_MASKS.update({REG_ROOT_WIN + r: 0x03FF7F7F for r in range(8)})
 
 RESET_VALUES = {REG_CTRL: 0, REG_ROOTS: 8, REG_NCS: 13, REG_THRESHOLD: 0x0A00,
-                REG_SCALE: 0x3FF, REG_DOPPLER: 0x01001F1E}
+                REG_SCALE: 0x3FF, REG_DOPPLER: 0x01001F1E, REG_BANK_ENABLE: 0xF}
 RESET_VALUES.update({REG_ROOT_U + r: 0x00010001 for r in range(8)})
 RESET_VALUES.update({REG_ROOT_WIN + r: 0x00000008 for r in range(8)})
 
@@ -371,6 +372,7 @@ class Config:
         self.threshold = registers[REG_THRESHOLD] & 0xFFFF
         self.scale = registers[REG_SCALE] & 0x3FF
         self.doppler = [signed(registers[REG_DOPPLER] >> (8 * b), 5) for b in range(4)]
+        self.bank_enable = registers[REG_BANK_ENABLE] & 0xF
         self.u = [registers[REG_ROOT_U + r] & 0x3FF for r in range(8)]
         self.q = [(registers[REG_ROOT_U + r] >> 16) & 0x3FF for r in range(8)]
         self.zones = [registers[REG_ROOT_WIN + r] & 0x7F for r in range(8)]
@@ -386,12 +388,14 @@ def split_occasion(words):
     return antenna0, antenna1
 
 
-def merge_root(bank_results, doppler, base):
+def merge_root(bank_results, doppler, base, bank_enable=0xF):
     """Arrival table of one root.
 
     bank_results[b] is bank b's [(v, T, Pk)] in close order. All banks close a
     window on the same bin, so results of one window arrive in one cycle and
-    are taken in bank order. Returns (table entries, dropped count)."""
+    are taken in bank order. A bank whose bank_enable bit is clear is left out
+    before any test, so its results neither replace nor count as dropped.
+    Returns (table entries, dropped count)."""
     events = {}
     for bank, results in enumerate(bank_results):
         for v, position, metric in results:
@@ -406,6 +410,8 @@ def merge_root(bank_results, doppler, base):
     dropped = 0
     for v in zones_order:
         for bank, position, metric in sorted(events[v]):
+            if not (bank_enable >> bank) & 1:
+                continue
             preamble = base + v
             d = doppler[bank]
             if preamble > MAX_PREAMBLE:
@@ -482,7 +488,7 @@ class PrachTop:
                     config.zones[r], config.group[r], config.dstart[r], config.threshold, self.twiddle)
                 bank_results.append(results)
                 bank_detail.append({"bins": bins, "noise_sum": noise_sum, "peaks": peaks})
-            table, dropped = merge_root(bank_results, config.doppler, base)
+            table, dropped = merge_root(bank_results, config.doppler, base, config.bank_enable)
             for entry in table:
                 reports.append(detection_word(entry["preamble"], entry["doppler"],
                                               entry["position"], entry["metric"]))
diff --git a/model/selftest.py b/model/selftest.py
index 8401ca8..366441c 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -86,7 +86,28 @@ def check_doppler_image(inject):
     return worst <= 0.5, "Doppler image at delay - C_v + (D - d) u^-1, worst distance %.2f samples" % worst
 
 
-CHECKS = [check_cordic, check_recursion, check_reference, check_fft, check_detection, check_doppler_image]
+def check_bank_enable(inject):
+    """With unrestricted windows one arrival shows in every bank; each mask leaves only its banks' reports."""
+    u, q = 129, 826
+    arrival = stimulus.Arrival(u, 13 * 5, 6.0, 0.0, 600.0, (0.3, 2.0))
+    words = stimulus.occasion_words([arrival], 1000.0, seed=9)
+    wrong = []
+    for mask in range(16):
+        top = pm.PrachTop()
+        top.write(pm.REG_ROOTS, 1)
+        top.write(pm.REG_ROOT_U, pm.root_u_value(u, q))
+        top.write(pm.REG_ROOT_WIN, pm.root_win_value(64))
+        top.write(pm.REG_BANK_ENABLE, 0xF if inject else mask)
+        reports = [pm.decode_word(w) for w in top.receive(words)]
+        dopplers = sorted(r["doppler"] for r in reports if not r["end"])
+        enabled = sorted(d for bank, d in enumerate((-2, -1, 0, 1)) if (mask >> bank) & 1)
+        if dopplers != enabled or reports[-1]["dropped"] != 0:
+            wrong.append(mask)
+    return not wrong, "reports of enabled banks only, masks wrong: %s" % (wrong or "none")
+
+
+CHECKS = [check_cordic, check_recursion, check_reference, check_fft, check_detection, check_doppler_image,
+          check_bank_enable]
 
 
 def main():
diff --git a/tb/prach_top_tb.sv b/tb/prach_top_tb.sv
index e627bc8..ecbd74f 100644
--- a/tb/prach_top_tb.sv
+++ b/tb/prach_top_tb.sv
@@ -22,6 +22,10 @@ module prach_top_tb;
   localparam logic [7:0] OP_READY_MODE = 8'h06;
   localparam logic [7:0] OP_START_AT = 8'h07;
   localparam logic [7:0] OP_SEND_MALFORMED = 8'h08;
+  localparam logic [7:0] OP_RACE = 8'h09;
+  localparam logic [7:0] OP_CORE_RESET = 8'h0A;
+  localparam logic [7:0] OP_WAIT_OCCASIONS = 8'h0B;
+  localparam logic [7:0] OP_WAIT_PENDING = 8'h0C;
 
   // register map
   localparam logic [7:0] REG_ID = 8'h00;
@@ -31,6 +35,7 @@ module prach_top_tb;
   localparam logic [7:0] REG_OCCASIONS = 8'h08;
   localparam logic [7:0] REG_DROPPED = 8'h09;
   localparam logic [7:0] REG_RX_ERRORS = 8'h0A;
+  localparam logic [7:0] REG_BANK_ENABLE = 8'h0B;
   localparam logic [7:0] REG_ROOT_U = 8'h10;
   localparam logic [7:0] REG_ROOT_WIN = 8'h18;
   localparam logic [31:0] ID_VALUE = 32'h5052_4348;
@@ -180,6 +185,7 @@ module prach_top_tb;
     if (address == 8'h05) return 32'h0000_FFFF;
     if (address == 8'h06) return 32'h0000_03FF;
     if (address == 8'h07) return 32'h1F1F_1F1F;
+    if (address == REG_BANK_ENABLE) return 32'h0000_000F;
     if (address >= REG_ROOT_U && address < REG_ROOT_WIN) return 32'h03FF_03FF;
     if (address >= REG_ROOT_WIN && address < 8'h20) return 32'h03FF_7F7F;
     return 32'h0;
@@ -196,6 +202,7 @@ module prach_top_tb;
     if (address == 8'h05) return 32'h0000_0A00;
     if (address == 8'h06) return 32'h0000_03FF;
     if (address == 8'h07) return 32'h0100_1F1E;
+    if (address == REG_BANK_ENABLE) return 32'h0000_000F;
     if (address >= REG_ROOT_U && address < REG_ROOT_WIN) return 32'h0001_0001;
     if (address >= REG_ROOT_WIN && address < 8'h20) return 32'h0000_0008;
     return 32'h0;
@@ -241,10 +248,24 @@ module prach_top_tb;
                      word, word[62:57], $signed(word[56:52]), word[51:32], word[31:0]);
   endfunction
 
+  // The words of a race occasion are kept until its end word, then matched
+  // against the outcomes under the old and the new register value.
+  bit race_capture = 1'b0;
+  logic [63:0] race_words [$];
+
   function automatic void report_accepted(input logic [63:0] word);
     logic [63:0] expected;
     longint unsigned latency;
     words_received++;
+    if (race_capture) begin
+      race_words.push_back(word);
+      if (word[63]) begin
+        end_words_received++;
+        dropped_since_reset += word[31:24];
+        race_capture = 1'b0;
+      end
+      return;
+    end
     if (expect_queue.size() == 0) begin
       $display("unexpected report %s", describe(word));
       fail($sformatf("report word %0d arrived with none expected", words_received));
@@ -569,7 +590,8 @@ module prach_top_tb;
   // ingress driver
   longint unsigned last_rx_cycle = 0;
 
-  task automatic send_words(input int unsigned first, input int unsigned count, output bit done);
+  task automatic send_words(input int unsigned first, input int unsigned count, output bit done,
+                            input bit mark_last = 1'b1);
     int unsigned generation;
     int unsigned sent;
     generation = traffic_generation;
@@ -587,7 +609,7 @@ module prach_top_tb;
       end
       rx_valid = 1'b1;
       rx_data = rx_mem[first + sent];
-      rx_last = (sent == count - 1);
+      rx_last = mark_last && (sent == count - 1);
       forever begin
         @(posedge clk);
         if (generation != traffic_generation) begin
@@ -635,6 +657,21 @@ module prach_top_tb;
     end
   endfunction
 
+  // A case whose occasions can end in one of two ways takes its expected words
+  // group by group, in script order, with occasion numbers as written.
+  bit grouped_expect = 1'b0;
+  int unsigned next_group = 0;
+
+  function automatic void queue_next_group();
+    if (next_group >= group_count) begin
+      fail($sformatf("no expected reports for group %0d", next_group));
+    end
+    for (int unsigned n = 0; n < group_length[next_group]; n++) begin
+      expect_queue.push_back(expect_mem[1 + group_first[next_group] + n]);
+    end
+    next_group++;
+  endfunction
+
   // one whole occasion; returns when its last word is accepted
   task automatic send_occasion(input int unsigned index, input int group, output bit done);
     send_words(index * OCCASION_WORDS, OCCASION_WORDS, done);
@@ -659,7 +696,7 @@ module prach_top_tb;
       folder = "tests/cases/traffic";
     end else if (test_name == "workload" || test_name == "doppler" || test_name == "zones" ||
                  test_name == "stall" || test_name == "saturation" || test_name == "ingress" ||
-                 test_name == "counters") begin
+                 test_name == "counters" || test_name == "bank_enable") begin
       folder = {"tests/cases/", test_name};
     end else begin
       fail($sformatf("unknown test %s", test_name));
@@ -738,6 +775,7 @@ module prach_top_tb;
           end
           send_occasion(argument, -1, done);
           if (!done) fail($sformatf("occasion %0d was not sent", argument));
+          if (grouped_expect) queue_next_group();
           send_count++;
         end
         OP_WAIT: begin
@@ -759,6 +797,19 @@ module prach_top_tb;
           if (first_start_ns < 0.0) first_start_ns = $realtime;
           last_start_ns = $realtime;
         end
+        OP_RACE: begin
+          race_occasion(argument[23:16], int'(argument[15:8]), argument[7:0], data);
+        end
+        OP_CORE_RESET: begin
+          wait_for_reports("before a core reset");
+          apply_reset(CORE_SIDE, 1'b1);
+        end
+        OP_WAIT_OCCASIONS: begin
+          while (end_words_received < data) @(posedge clk);
+        end
+        OP_WAIT_PENDING: begin
+          while (rpt_valid !== 1'b1) @(posedge clk);
+        end
         OP_SEND_MALFORMED: begin
           send_words(argument * OCCASION_WORDS, data, done);
           if (!done) fail($sformatf("malformed occasion %0d was not sent", argument));
@@ -783,6 +834,227 @@ module prach_top_tb;
     end
   endtask
 
+  // A write raced against the shadow edge of an occasion that starts from idle.
+  // The bench raises reg_req just after a host_clk edge h0, so the host side
+  // takes it on the next edge h1 and the write is performed a fixed number of
+  // clk cycles after c1, the first clk edge after h1. From idle the shadow is
+  // taken a fixed number of cycles after the edge L on which the last word
+  // transfers. The offset c1 - L in clk cycles therefore sets the write against
+  // the shadow edge to the cycle. h1 is kept clear of every clk edge, so no
+  // synchronizer flop samples on a changing input.
+  localparam int RACE_SEARCH = 0;
+  localparam int RACE_BEFORE = 1;
+  localparam int RACE_ON_EDGE = 2;
+  localparam int RACE_LOW = -16;
+  localparam int RACE_HIGH = 16;
+  localparam longint EDGE_GUARD_PS = 500;
+  localparam longint HOST_PERIOD_PS = 20_000;
+  localparam longint DRIVE_DELAY_PS = 100;
+
+  // Offsets up to race_low have given the new value, from race_high on the old.
+  int race_low = RACE_LOW;
+  int race_high = RACE_HIGH;
+  bit race_low_seen = 1'b0;
+  bit race_high_seen = 1'b0;
+
+  // edge times
+  longint clk_edge_ps = 0;
+  longint clk_period_ps = 0;
+  longint host_edge_ps = 0;
+
+  // $realtime is read on its own, because inside a wider expression Verilator takes it in whole ns.
+  function automatic longint now_ps();
+    real now_ns;
+    now_ns = $realtime;
+    return longint'(now_ns * 1000.0);
+  endfunction
+
+  always @(posedge clk) begin
+    clk_period_ps = now_ps() - clk_edge_ps;
+    clk_edge_ps = now_ps();
+  end
+
+  always @(posedge host_clk) begin
+    host_edge_ps = now_ps();
+  end
+
+  function automatic bit race_matches(input int unsigned group);
+    if (race_words.size() != group_length[group]) return 1'b0;
+    foreach (race_words[n]) begin
+      if (race_words[n] !== expect_mem[1 + group_first[group] + n]) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+`ifdef RTL_PROBES
+  // The clk edge on which the raced write is performed and the one on which
+  // the sequencer loads its shadow, as the design sees them. These look inside
+  // dut, which a flat netlist cannot give and sign-off's bench rules forbid,
+  // so only a build of the RTL with RTL_PROBES defined has them (for example
+  // verilator -DRTL_PROBES with the files of designs/prach_top.json, run with
+  // +test=bank_enable).
+  logic [7:0] probe_address = 8'h00;
+  longint probe_write_cycle = -1;
+  longint probe_load_cycle = -1;
+  longint race_low_distance = 0;
+  longint race_high_distance = 0;
+
+  always @(negedge clk) begin
+    if (dut.u_regfile.access_valid && dut.u_regfile.access_write && dut.u_regfile.access_addr == probe_address) begin
+      probe_write_cycle = longint'(cycle) + 1;
+    end
+    if (dut.u_sequencer.shadow_load) begin
+      probe_load_cycle = longint'(cycle) + 1;
+    end
+  end
+`endif
+
+  task automatic race_occasion(input logic [7:0] address, input int placement, input int unsigned index,
+                               input logic [31:0] value);
+    int offset;
+    int unsigned old_group;
+    int unsigned new_group;
+    bit done;
+    bit took_old;
+    string name;
+    longint start_ps;
+    longint before_ps;
+    longint take_ps;
+    longint phase_ps;
+    longint core_edge_ps;
+    longint last_edge_ps;
+    longint present_ps;
+    name = $sformatf("write of register %02h", address);
+
+    // the offset of this trial
+    if (placement == RACE_SEARCH) begin
+      offset = (race_low + race_high) >>> 1;
+    end else begin
+      if (!race_low_seen || !race_high_seen || race_high - race_low != 1) begin
+        fail($sformatf("the search did not close on the shadow edge (offsets %0d to %0d)", race_low, race_high));
+      end
+      offset = (placement == RACE_BEFORE) ? race_low : race_high;
+    end
+    old_group = next_group;
+    new_group = next_group + 1;
+    next_group += 2;
+    if (new_group >= group_count) fail("no expected reports for a race");
+
+    // from idle, with all but the last word in
+    wait_for_reports("before a race");
+    repeat (200) @(posedge clk);
+`ifdef RTL_PROBES
+    probe_address = address;
+    probe_write_cycle = -1;
+    probe_load_cycle = -1;
+`endif
+    race_words.delete();
+    race_capture = 1'b1;
+    send_words(index * OCCASION_WORDS, OCCASION_WORDS - 1, done, 1'b0);
+    if (!done) fail($sformatf("race occasion %0d was not sent", index));
+
+    // the first host_clk edge h0 that leaves room for the last word and keeps h1 clear of clk edges
+    @(posedge clk);
+    #(DRIVE_DELAY_NS);
+    start_ps = now_ps();
+    before_ps = host_edge_ps;
+    forever begin
+      before_ps += HOST_PERIOD_PS;
+      take_ps = before_ps + 2 * HOST_PERIOD_PS;
+      phase_ps = (take_ps - clk_edge_ps) % clk_period_ps;
+      core_edge_ps = take_ps + clk_period_ps - phase_ps;
+      last_edge_ps = core_edge_ps - longint'(offset) * clk_period_ps;
+      present_ps = last_edge_ps - clk_period_ps + DRIVE_DELAY_PS;
+      if (before_ps > start_ps && present_ps > start_ps && phase_ps >= EDGE_GUARD_PS &&
+          phase_ps <= clk_period_ps - EDGE_GUARD_PS) begin
+        break;
+      end
+    end
+
+    if (verbose) begin
+      $display("race plan: now %0d clk edge %0d period %0d host edge %0d, h0 %0d h1 %0d c1 %0d L %0d", start_ps, clk_edge_ps,
+               clk_period_ps, host_edge_ps, before_ps + HOST_PERIOD_PS, take_ps, core_edge_ps, last_edge_ps);
+    end
+    fork
+      begin
+        #(real'(before_ps + 1000 - now_ps()) / 1000.0);
+        write_register(address, value);
+      end
+      begin
+        #(real'(present_ps - now_ps()) / 1000.0);
+        rx_valid = 1'b1;
+        rx_data = rx_mem[index * OCCASION_WORDS + OCCASION_WORDS - 1];
+        rx_last = 1'b1;
+        @(posedge clk);
+        if (now_ps() != last_edge_ps || rx_ready !== 1'b1) begin
+          fail($sformatf("the last word of a race did not transfer on its planned edge at %0d ps", last_edge_ps));
+        end
+        #(DRIVE_DELAY_NS);
+        rx_valid = 1'b0;
+        rx_last = 1'b0;
+      end
+      begin
+        #(real'(take_ps - now_ps()) / 1000.0);
+        @(posedge clk);
+        if (now_ps() != core_edge_ps) begin
+          fail($sformatf("the first clk edge after %0d ps came at %0d ps, not at %0d ps", take_ps, now_ps(), core_edge_ps));
+        end
+      end
+    join
+
+    // which value the occasion took
+    while (race_capture) @(posedge clk);
+    took_old = race_matches(old_group);
+    if (took_old == race_matches(new_group)) begin
+      foreach (race_words[n]) $display("  received %s", describe(race_words[n]));
+      fail($sformatf("race occasion with a %s gave the reports of neither value", name));
+    end
+    $display("%s, first clk edge after the request %0d cycles after the last word: occasion took the %s value",
+             name, offset, took_old ? "old" : "new");
+`ifdef RTL_PROBES
+    $display("probe: write performed %0d cycles after the shadow load", probe_write_cycle - probe_load_cycle);
+    if (probe_write_cycle < 0 || probe_load_cycle < 0) fail("probe: write or shadow load not seen");
+    if (took_old != (probe_write_cycle >= probe_load_cycle)) begin
+      fail("probe: the value taken disagrees with the order of the write and the shadow load");
+    end
+`endif
+
+    case (placement)
+      RACE_SEARCH: begin
+        if (took_old) begin
+          race_high = offset;
+          race_high_seen = 1'b1;
+`ifdef RTL_PROBES
+          race_high_distance = probe_write_cycle - probe_load_cycle;
+`endif
+        end else begin
+          race_low = offset;
+          race_low_seen = 1'b1;
+`ifdef RTL_PROBES
+          race_low_distance = probe_write_cycle - probe_load_cycle;
+`endif
+        end
+      end
+      RACE_BEFORE: begin
+        if (took_old) fail($sformatf("a %s one cycle before the shadow edge took the old value", name));
+`ifdef RTL_PROBES
+        if (race_low_distance != -1 || race_high_distance != 0) begin
+          fail($sformatf("probe: the search closed with writes %0d and %0d cycles after the shadow load, not -1 and 0",
+                         race_low_distance, race_high_distance));
+        end
+        if (probe_write_cycle - probe_load_cycle != -1) fail("probe: this write was not one cycle before the shadow load");
+`endif
+      end
+      default: begin
+        if (!took_old) fail($sformatf("a %s on the shadow edge took the new value", name));
+`ifdef RTL_PROBES
+        if (probe_write_cycle != probe_load_cycle) fail("probe: this write was not on the shadow load's edge");
+        $display("probe: write and shadow load on the same clk edge");
+`endif
+      end
+    endcase
+  endtask
+
   // traffic of the reset runs
   int unsigned reusable_count = 0;
   int unsigned reusable [MAX_SENDS];
@@ -1140,7 +1412,7 @@ module prach_top_tb;
     logic [31:0] patterns [4];
     logic [7:0] unmapped [10];
     patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
-    unmapped = '{8'h0B, 8'h0C, 8'h0F, 8'h20, 8'h21, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hFF};
+    unmapped = '{8'h0C, 8'h0E, 8'h0F, 8'h20, 8'h21, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hFF};
 
     // reset values
     check_registers("reset value");
@@ -1248,6 +1520,7 @@ module prach_top_tb;
     ready_random_state = 32'h5bd1_e995 ^ seed;
     if (test_name == "workload") watchdog_ns = 6_000_000;
     if (test_name == "counters") watchdog_ns = 40_000_000;
+    if (test_name == "bank_enable") watchdog_ns = 8_000_000;
     if (test_name == "host_reset" || test_name == "core_reset" || test_name == "reset_min") watchdog_ns = 5_000_000;
     void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
     rx_gaps = (test_name == "ingress" || test_name == "registers" || test_name == "host_reset" ||
@@ -1257,7 +1530,8 @@ module prach_top_tb;
     load_case();
 
     // plain runs check expect.mem in order; the reset runs also reuse it per occasion
-    for (int unsigned n = 1; n <= expect_count; n++) begin
+    grouped_expect = (test_name == "bank_enable");
+    for (int unsigned n = 1; n <= expect_count && !grouped_expect; n++) begin
       expect_queue.push_back(expect_mem[n]);
     end
 
@@ -1280,6 +1554,9 @@ module prach_top_tb;
 
     run_script();
     wait_for_reports("end of script");
+    if (grouped_expect && next_group != group_count) begin
+      fail($sformatf("the script used %0d of the %0d groups of expected words", next_group, group_count));
+    end
     end_words_queued = end_words_received;
     if (test_name == "workload") begin
       print_figures();
