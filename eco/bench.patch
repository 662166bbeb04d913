--- a/model/ect_model.py
+++ b/model/ect_model.py
@@ -1,5 +1,6 @@
 """Ironwork-ECT reference model."""
 
+from collections import deque
 from dataclasses import dataclass
 
 # Field GF(2^8)
@@ -318,3 +319,64 @@
 
 def is_logged(status):
     return status in ("corrected", "uncorrectable")
+
+
+# Event log and its register protocol
+LOG_LINES = 256
+
+
+class EventLog:
+    """Log entries and read mark. Version 1 is release 1.3, whose read removes."""
+
+    def __init__(self, version=2, lines=LOG_LINES):
+        self.version = version
+        self.lines = lines
+        self.entries = deque()
+        self.marked = False
+        self.dropped = 0
+
+    @property
+    def count(self):
+        return len(self.entries)
+
+    def event(self, entry):
+        if len(self.entries) < self.lines:
+            self.entries.append(entry)
+            return True
+        self.dropped = min(self.dropped + 1, 0xFFFFFFFF)
+        return False
+
+    def cycle(self, entry=None, remove=False):
+        """An event and a removal in one core cycle. The event finds the count
+        of the cycle's start, so it is taken first. Returns (logged, reg_err)."""
+        logged = entry is not None and self.event(entry)
+        return logged, self.remove() if remove else None
+
+    def read(self):
+        if not self.entries:
+            self.marked = False
+            return 0
+        if self.version == 1:
+            return self.entries.popleft()
+        self.marked = True
+        return self.entries[0]
+
+    def remove(self):
+        """Write of LOG_DATA. Returns reg_err."""
+        if self.version == 1 or not self.marked:
+            return 1
+        self.entries.popleft()
+        self.marked = False
+        return 0
+
+    def clear_dropped(self):
+        self.dropped = 0
+
+    def core_reset(self):
+        self.entries.clear()
+        self.marked = False
+        self.dropped = 0
+
+    def mgmt_reset(self):
+        # The log and its mark are in the core domain
+        pass
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -483,11 +483,149 @@
                   [False, True, True, False])
 
 
+ABANDON_POINTS = (None, ("read", False), ("read", True), ("remove", False), ("remove", True))
+
+
+def take_entry(log, abandon=None):
+    """Read and remove as the host does, repeating an access that a mgmt reset
+    abandons (before or after the core side performed it). Returns the entry
+    recorded, or 0 for an empty log."""
+    def access(name, action):
+        if abandon == (name, True):
+            action()
+        if abandon is not None and abandon[0] == name:
+            log.mgmt_reset()
+        return action()
+
+    entry = access("read", log.read)
+    if entry and log.version != 1:
+        access("remove", log.remove)
+    return entry
+
+
+def test_log_protocol(checker, version):
+    checker.section("event log register protocol")
+    log = model.EventLog(version)
+    checker.equal("read of an empty log", (log.read(), log.marked), (0, False))
+    checker.equal("removal from an empty log refused", log.remove(), 1)
+    for entry in (0x101, 0x202, 0x303):
+        log.event(entry)
+    checker.equal("removal before any read refused", (log.remove(), log.count), (1, 3))
+    checker.equal("read returns the oldest entry", log.read(), 0x101)
+    checker.equal("second read returns it again", (log.read(), log.count), (0x101, 3))
+    log.mgmt_reset()
+    checker.equal("mark kept through a mgmt reset", log.marked, True)
+    checker.equal("removal of the marked entry", (log.remove(), log.count), (0, 2))
+    checker.equal("removal after a removal refused", (log.remove(), log.count), (1, 2))
+    checker.equal("next read", log.read(), 0x202)
+    log.core_reset()
+    checker.equal("core reset empties the log and clears the mark", (log.count, log.marked), (0, False))
+    log.event(0x404)
+    checker.equal("removal after a core reset refused", (log.remove(), log.count), (1, 1))
+
+    log = model.EventLog(version)
+    for entry in range(1, model.LOG_LINES + 1):
+        log.event(entry)
+    checker.equal("event with 256 entries held dropped", (log.event(0x999), log.dropped), (False, 1))
+    log.read()
+    checker.equal("removal in the cycle of a dropped event",
+                  (log.cycle(0x998, remove=True), log.count, log.dropped), ((False, 0), 255, 2))
+    checker.equal("next event logged", (log.event(0x997), log.count), (True, 256))
+    log.clear_dropped()
+    log.read()
+    log.remove()
+    log.read()
+    checker.equal("removal and log write in one cycle", (log.cycle(0x996, remove=True), log.count),
+                  ((True, 0), 255))
+    checker.equal("LOG_DROPPED cleared", log.dropped, 0)
+
+    old = model.EventLog(1)
+    old.event(0x101)
+    old.event(0x202)
+    checker.equal("release 1.3: read removes", (old.read(), old.count), (0x101, 1))
+    checker.equal("release 1.3: LOG_DATA write refused", (old.remove(), old.count), (1, 1))
+
+
+def test_log_host(checker, rng, version):
+    checker.section("log entries reach the host once through mgmt resets")
+    for marked in (False, True):
+        for abandon in ABANDON_POINTS:
+            log = model.EventLog(version)
+            for entry in (0x101, 0x202, 0x303):
+                log.event(entry)
+            if marked:
+                log.read()
+            taken = [take_entry(log, abandon)]
+            while taken[-1]:
+                taken.append(take_entry(log))
+            checker.equal(f"abandoned {abandon}, mark {marked}", taken, [0x101, 0x202, 0x303, 0])
+
+    # Release 1.3 loses the entry of a read abandoned after it was performed
+    lost = []
+    for abandon in ABANDON_POINTS:
+        log = model.EventLog(1)
+        for entry in (0x101, 0x202):
+            log.event(entry)
+        if take_entry(log, abandon) != 0x101:
+            lost.append(abandon)
+    checker.equal("release 1.3 loses an entry only after a performed read", lost, [("read", True)])
+
+    # Random traffic, resets and abandoned accesses
+    log = model.EventLog(version)
+    logged = []
+    taken = []
+    serial = 0
+    dropped = 0
+    for step in range(20000):
+        # alternate busy spells, which fill the log, with quiet ones
+        choice = rng.randrange(100)
+        if choice < (90 if step // 2000 % 2 else 40):
+            serial += 1
+            if log.event(serial):
+                logged.append(serial)
+            else:
+                dropped += 1
+        elif choice < 99:
+            entry = take_entry(log, rng.choice(ABANDON_POINTS))
+            if entry:
+                taken.append(entry)
+        else:
+            checker.equal("entries held before a core reset", log.count, len(logged) - len(taken))
+            log.core_reset()
+            logged = logged[:len(taken)]
+    entry = take_entry(log)
+    while entry:
+        taken.append(entry)
+        entry = take_entry(log)
+    checker.equal("every logged event taken once, in order", taken, logged)
+    checker.check("some events dropped", dropped > 0)
+    checker.note(f"{serial} events, {len(logged)} taken, {dropped} dropped, the rest cleared by core resets")
+
+
+def case_folder():
+    """The model's own tests/cases, else one above the working directory.
+    The ECO copy under build/ holds no tests/, and build/ can be a link into
+    a cache, so the shell's path is searched as well."""
+    if os.path.isdir(gen_cases.CASE_DIR):
+        return gen_cases.CASE_DIR
+    folder = os.environ.get("PWD", os.getcwd())
+    while True:
+        candidate = os.path.join(folder, "tests", "cases")
+        if os.path.isdir(candidate):
+            return candidate
+        if os.path.dirname(folder) == folder:
+            return gen_cases.CASE_DIR
+        folder = os.path.dirname(folder)
+
+
 def test_vector_files(checker):
     checker.section("tests/cases against model/gen_cases.py")
+    folder = case_folder()
+    if folder != gen_cases.CASE_DIR:
+        checker.note(f"vector files from {folder}")
     files, _ = gen_cases.build_files()
     for name, text in sorted(files.items()):
-        path = os.path.join(gen_cases.CASE_DIR, name)
+        path = os.path.join(folder, name)
         if not os.path.exists(path):
             checker.check(f"{name} present", False, "missing, run model/gen_cases.py")
             continue
@@ -500,8 +638,16 @@
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--break-signature", action="store_true",
                         help="use a signature that is a weight-2 syndrome; the test must fail")
+    parser.add_argument("--break-log", action="store_true",
+                        help="use release 1.3's log read, which removes; the test must fail")
     args = parser.parse_args()
 
+    # swap in the old log protocol to prove the log checks can fail
+    log_version = 2
+    if args.break_log:
+        log_version = 1
+        print("--break-log: LOG_DATA read removes the entry as in release 1.3, expect FAIL")
+
     # swap in a colliding signature to prove the checks can fail
     if args.break_signature:
         model.POISON_PATTERN = (0x50, 0x4F, 0x00, 0x00)
@@ -524,6 +670,8 @@
     test_read_line(checker, rng)
     test_write_line(checker, rng)
     test_event_log(checker)
+    test_log_protocol(checker, log_version)
+    test_log_host(checker, rng, log_version)
     test_vector_files(checker)
     checker.finish_section()
 
--- a/tb/ect_tb.sv
+++ b/tb/ect_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [15:0] ADDRESS_LOG_COUNT = 16'h0028;
   localparam logic [15:0] ADDRESS_LOG_DATA = 16'h002C;
   localparam logic [15:0] ADDRESS_LOG_DROPPED = 16'h0030;
-  localparam logic [23:0] ID_UPPER = 24'h454301;
+  localparam logic [23:0] ID_UPPER = 24'h454302;
 
   typedef enum int {
     READ_CORRECTED,
@@ -191,15 +191,38 @@
   logic [7:0] next_write_tag = 8'h00;
   logic [575:0] written_line [logic [7:0]];
 
-  // Counter and log models
+  // Counter model
   longint unsigned expected_count [COUNTERS];
-  logic [31:0] log_model [$];
-  longint unsigned log_dropped_model = 0;
   bit log_enable_model = 1'b1;
-  bit log_model_frozen = 1'b0;
-  longint unsigned frozen_log_events = 0;
   longint unsigned write_corrected_seen = 0;
 
+  // Log model: entries held, oldest first, and the read mark
+  typedef enum {
+    MARK_CLEAR,
+    MARK_SET,
+    MARK_UNKNOWN
+  } log_mark_t;
+
+  typedef struct packed {
+    logic [31:0] entry;
+    bit          maybe;
+  } log_item_t;
+
+  int log_version = 2;
+  log_item_t log_model [$];
+  log_mark_t log_mark = MARK_CLEAR;
+  longint unsigned log_events = 0;
+  longint unsigned log_removed = 0;
+  longint unsigned log_dropped_base = 0;
+  logic [31:0] log_last_taken = '0;
+
+  // Bounds on the entries held, and on those held after an open removal
+  int log_low = 0;
+  int log_high = 0;
+  bit log_removal_open = 1'b0;
+  int log_after_low = 0;
+  int log_after_high = 0;
+
   // Controller read side
   read_send_t read_pending;
   bit read_pending_valid = 1'b0;
@@ -268,25 +291,148 @@
     previous_write_credit = 1'b0;
     foreach (expected_count[i])
       expected_count[i] = 0;
-    log_model.delete();
-    log_dropped_model = 0;
     log_enable_model = 1'b1;
     write_corrected_seen = 0;
+    log_core_reset();
   endfunction
 
-  // Expectations of one line
+  // Log model
+
+  function automatic void log_core_reset();
+    log_model.delete();
+    log_mark = MARK_CLEAR;
+    log_events = 0;
+    log_removed = 0;
+    log_dropped_base = 0;
+    log_last_taken = '0;
+    log_low = 0;
+    log_high = 0;
+    log_removal_open = 1'b0;
+  endfunction
+
+  function automatic string describe_entry(logic [31:0] entry);
+    return $sformatf("%08h (tag %02h, statuses %0d %0d, positions %0d %0d, value %02h)", entry, entry[7:0],
+                     entry[9:8], entry[11:10], entry[17:12], entry[23:18], entry[31:24]);
+  endfunction
+
+  // An open removal can fall before any event
+  function automatic void log_widen_after();
+    if (log_low - 1 < log_after_low)
+      log_after_low = log_low > 0 ? log_low - 1 : 0;
+    if (log_high - 1 > log_after_high)
+      log_after_high = log_high - 1;
+  endfunction
 
+  // An event that one bound logs and the other drops is kept as maybe held,
+  // and the LOG_DATA read that reaches it decides
   function automatic void log_event(logic [31:0] entry);
-    if (log_model_frozen) begin
-      frozen_log_events++;
+    bit can_log;
+    bit can_drop;
+    log_events++;
+    if (log_removal_open)
+      log_widen_after();
+    can_log = log_low < LOG_LINES || (log_removal_open && log_after_low < LOG_LINES);
+    can_drop = log_high >= LOG_LINES || (log_removal_open && log_after_high >= LOG_LINES);
+    if (can_log)
+      log_model.push_back('{entry: entry, maybe: can_drop});
+    log_low = log_low < LOG_LINES ? log_low + 1 : LOG_LINES;
+    log_high = log_high < LOG_LINES ? log_high + 1 : LOG_LINES;
+    log_after_low = log_after_low < LOG_LINES ? log_after_low + 1 : LOG_LINES;
+    log_after_high = log_after_high < LOG_LINES ? log_after_high + 1 : LOG_LINES;
+  endfunction
+
+  // Events are counted when the line is sent, a few cycles before the log
+  // write. A removal is performed more than a mgmt_clk period after reg_req
+  // rises and long before reg_ack, so request to answer holds it.
+  function automatic void log_open_removal();
+    if (log_removal_open)
+      return;
+    log_removal_open = 1'b1;
+    log_after_low = log_low > 0 ? log_low - 1 : 0;
+    log_after_high = log_high > 0 ? log_high - 1 : 0;
+  endfunction
+
+  function automatic void log_close_removal(bit performed);
+    if (!log_removal_open)
       return;
+    if (performed) begin
+      log_widen_after();
+      log_low = log_after_low;
+      log_high = log_after_high;
     end
-    if (log_model.size() < LOG_LINES)
-      log_model.push_back(entry);
+    log_removal_open = 1'b0;
+  endfunction
+
+  function automatic void log_take(logic [31:0] entry);
+    void'(log_model.pop_front());
+    log_removed++;
+    log_last_taken = entry;
+    log_close_removal(1'b1);
+  endfunction
+
+  // Compare a LOG_DATA read with the oldest entry held
+  function automatic void log_read_answered(logic [31:0] data, string where);
+    int found;
+    while (log_model.size() > 0 && log_model[0].maybe && log_model[0].entry != data)
+      void'(log_model.pop_front());
+    found = -1;
+    foreach (log_model[i])
+      if (found < 0 && log_model[i].entry == data)
+        found = i;
+    if (data != 32'h0 && data == log_last_taken && found != 0)
+      fail($sformatf("%s: log entry %s reached the host twice", where, describe_entry(data)));
+    else if (found > 0)
+      fail($sformatf("%s: log entry %s lost, LOG_DATA read the entry after it, %08h", where,
+                     describe_entry(log_model[0].entry), data));
+    else if (data == 32'h0 && log_model.size() > 0)
+      fail($sformatf("%s: log entry %s lost, LOG_DATA read 0", where, describe_entry(log_model[0].entry)));
+    else if (found < 0 && data != 32'h0)
+      fail($sformatf("%s: LOG_DATA read %08h, expected %s", where, data,
+                     log_model.size() > 0 ? describe_entry(log_model[0].entry) : "0 from an empty log"));
+    if (found == 0)
+      log_model[0].maybe = 1'b0;
+
+    if (log_version == 1) begin
+      if (data != 32'h0)
+        log_take(data);
+      else
+        log_close_removal(1'b0);
+    end else
+      log_mark = data != 32'h0 ? MARK_SET : MARK_CLEAR;
+  endfunction
+
+  // A read that a mgmt reset abandons may have been performed
+  function automatic void log_read_abandoned();
+    if (log_version != 1 && log_mark != MARK_SET)
+      log_mark = MARK_UNKNOWN;
+  endfunction
+
+  // The host records the entry whatever reg_err says. A refusal after a
+  // repeat means that the abandoned removal had been performed.
+  function automatic void log_removal_answered(bit error, bit repeated, string where);
+    bit taken;
+    taken = 1'b0;
+    if (!error) begin
+      if (log_mark == MARK_CLEAR)
+        fail($sformatf("%s: LOG_DATA write removed an entry that no read had marked", where));
+      taken = 1'b1;
+    end else if (log_mark == MARK_SET && !repeated)
+      fail($sformatf("%s: LOG_DATA write refused with the oldest entry marked", where));
     else
-      log_dropped_model++;
+      taken = log_mark == MARK_SET;
+    if (taken && log_model.size() > 0)
+      log_take(log_model[0].entry);
+    else
+      log_close_removal(1'b0);
+    log_mark = MARK_CLEAR;
+  endfunction
+
+  function automatic longint unsigned log_dropped_expected();
+    return log_events - log_removed - longint'(log_low) - log_dropped_base;
   endfunction
 
+  // Expectations of one line
+
   function automatic void account_read(read_send_t line, bit accepted, bit protocol_error);
     read_expect_t item;
     logic [31:0] records;
@@ -889,23 +1035,98 @@
     end
     if (error || aborted)
       fail("ID still answered with reg_err eight accesses after reset");
-    if (identity[31:8] !== ID_UPPER || !(identity[7:0] inside {8'd1, 8'd2}))
-      fail($sformatf("ID register reads %08h, expected %06h01 or %06h02", identity, ID_UPPER, ID_UPPER));
+    if (identity[31:16] !== ID_UPPER[23:8] || !(identity[15:8] inside {8'h01, 8'h02}) ||
+        !(identity[7:0] inside {8'd1, 8'd2}))
+      fail($sformatf("ID register reads %08h, expected %04h, version 01 or 02, and 1 or 2 decoders", identity,
+                     ID_UPPER[23:8]));
     decoders = identity[7:0];
     read_latency = decoders == 1 ? 6 : 5;
-    note($sformatf("ID %08h, %0d decoders", identity, decoders));
+    log_version = identity[15:8];
+    note($sformatf("ID %08h, %0d decoders, register map version %0d", identity, decoders, log_version));
+  endtask
+
+  // Log entries as the host takes them
+
+  task automatic wait_mgmt_release();
+    wait (mgmt_rst_n === 1'b1);
+    @(negedge mgmt_clk);
+  endtask
+
+  // Read LOG_DATA, repeating a read that a mgmt reset abandons
+  task automatic log_read_step(string where, output logic [31:0] entry, output int abandoned);
+    bit error;
+    bit aborted;
+    abandoned = 0;
+    forever begin
+      if (log_version == 1 && log_high > 0)
+        log_open_removal();
+      reg_access(1'b0, ADDRESS_LOG_DATA, '0, entry, error, aborted);
+      if (!aborted)
+        break;
+      abandoned++;
+      log_read_abandoned();
+      wait_mgmt_release();
+    end
+    if (error)
+      fail($sformatf("%s: LOG_DATA read answered with reg_err", where));
+    log_read_answered(entry, where);
   endtask
 
-  // Log data as the bench expects it; unknown entries come from the full-log run
-  task automatic pop_log(string where);
+  // Write LOG_DATA, repeating a removal that a mgmt reset abandons
+  task automatic log_removal_step(string where, output bit refused, output int abandoned);
     logic [31:0] data;
-    logic [31:0] expected;
-    reg_read(ADDRESS_LOG_DATA, data);
-    expected = log_model.size() > 0 ? log_model.pop_front() : 32'h0;
-    if (!$isunknown(expected) && data !== expected)
-      fail($sformatf("%s: LOG_DATA read %08h, expected %08h (tag %02h, statuses %0d %0d, positions %0d %0d, value %02h)",
-                     where, data, expected, expected[7:0], expected[9:8], expected[11:10], expected[17:12],
-                     expected[23:18], expected[31:24]));
+    bit aborted;
+    abandoned = 0;
+    forever begin
+      if (log_mark != MARK_CLEAR)
+        log_open_removal();
+      reg_access(1'b1, ADDRESS_LOG_DATA, random_next(random_state), data, refused, aborted);
+      if (!aborted)
+        break;
+      abandoned++;
+      wait_mgmt_release();
+    end
+    if (data !== 32'h0)
+      fail($sformatf("%s: LOG_DATA write answered with reg_rdata %08h", where, data));
+    log_removal_answered(refused, abandoned > 0, where);
+  endtask
+
+  // Take the oldest entry: read it, then remove it unless the read removed it
+  task automatic take_log_entry(string where, output logic [31:0] entry);
+    bit refused;
+    int abandoned;
+    log_read_step(where, entry, abandoned);
+    if (entry != 32'h0 && log_version != 1)
+      log_removal_step(where, refused, abandoned);
+  endtask
+
+  task automatic take_log(string where);
+    logic [31:0] entry;
+    take_log_entry(where, entry);
+  endtask
+
+  // LOG_COUNT is exact once traffic has drained, and fixes LOG_DROPPED
+  task automatic check_log_count(string where);
+    logic [31:0] data;
+    if (log_removal_open)
+      fail($sformatf("%s: log counts checked with a removal open", where));
+    reg_read(ADDRESS_LOG_COUNT, data);
+    if (int'(data) < log_low || int'(data) > log_high)
+      fail(log_low == log_high ? $sformatf("%s: LOG_COUNT reads %0d, expected %0d", where, data, log_low)
+                               : $sformatf("%s: LOG_COUNT reads %0d, expected %0d to %0d", where, data, log_low,
+                                           log_high));
+    log_low = int'(data);
+    log_high = int'(data);
+    reg_read(ADDRESS_LOG_DROPPED, data);
+    if (64'(data) != log_dropped_expected())
+      fail($sformatf("%s: LOG_DROPPED reads %0d, expected %0d (%0d events, %0d taken, %0d held)", where, data,
+                     log_dropped_expected(), log_events, log_removed, log_low));
+  endtask
+
+  // Write LOG_DROPPED once the counts are exact
+  task automatic clear_log_dropped();
+    reg_write_ok(ADDRESS_LOG_DROPPED, random_next(random_state));
+    log_dropped_base = log_events - log_removed - longint'(log_low);
   endtask
 
   task automatic check_counters(string where);
@@ -915,17 +1136,14 @@
       if (64'(data) != expected_count[i])
         fail($sformatf("%s: %s reads %0d, the bench counted %0d", where, counter_name(i), data, expected_count[i]));
     end
-    reg_read(ADDRESS_LOG_COUNT, data);
-    if (data != 32'(log_model.size()))
-      fail($sformatf("%s: LOG_COUNT reads %0d, expected %0d", where, data, log_model.size()));
-    reg_read(ADDRESS_LOG_DROPPED, data);
-    if (64'(data) != log_dropped_model)
-      fail($sformatf("%s: LOG_DROPPED reads %0d, expected %0d", where, data, log_dropped_model));
-    note($sformatf({"%s: counters agree (reads %0d corrected, %0d uncorrectable, %0d poisoned; ",
-                    "writes %0d corrected, %0d poisoned; %0d protocol errors; log %0d, dropped %0d)"}, where,
-                   expected_count[READ_CORRECTED], expected_count[READ_UNCORRECTABLE], expected_count[READ_POISONED],
-                   expected_count[WRITE_CORRECTED], expected_count[WRITE_POISONED], expected_count[PROTOCOL_ERRORS],
-                   log_model.size(), log_dropped_model));
+    check_log_count(where);
+
+    // Build the note in two parts, because a concatenated format is taken for a number
+    note({$sformatf("%s: counters agree (reads %0d corrected, %0d uncorrectable, %0d poisoned; ", where,
+                    expected_count[READ_CORRECTED], expected_count[READ_UNCORRECTABLE], expected_count[READ_POISONED]),
+          $sformatf("writes %0d corrected, %0d poisoned; %0d protocol errors; log %0d, dropped %0d)",
+                    expected_count[WRITE_CORRECTED], expected_count[WRITE_POISONED], expected_count[PROTOCOL_ERRORS],
+                    log_low, log_dropped_expected())});
   endtask
 
   task automatic check_reset_state(string where);
@@ -1150,8 +1368,8 @@
     note($sformatf("%0d lines answered", read_answered));
     check_counters("symbol errors");
     for (int i = 0; i < 4; i++)
-      pop_log("symbol errors");
-    check_counters("symbol errors after four log reads");
+      take_log("symbol errors");
+    check_counters("symbol errors after taking four log entries");
   endtask
 
   // Run: write path
@@ -1552,7 +1770,10 @@
     logic [575:0] first_line;
     longint unsigned corrected_at_request;
     longint unsigned corrected_at_acknowledge;
-    int pops;
+    longint unsigned dropped_before;
+    longint unsigned events_before;
+    bit refused;
+    int abandoned;
     bit error;
     bit aborted;
 
@@ -1560,7 +1781,7 @@
     read_identity();
     check_counters("reset values");
     reg_expect(ADDRESS_CONTROL, 32'h1, "CONTROL reset value");
-    reg_expect(ADDRESS_LOG_DATA, 32'h0, "LOG_DATA of an empty log");
+    log_read_step("LOG_DATA of an empty log", data, abandoned);
     reg_expect(ADDRESS_LOG_COUNT, 32'h0, "LOG_COUNT after reading an empty log");
     reg_expect(16'h0003, {ID_UPPER, 8'(decoders)}, "ID with reg_addr[1:0] set");
     reg_expect(16'h0005, 32'h1, "CONTROL with reg_addr[1:0] set");
@@ -1608,15 +1829,21 @@
       check_counters($sformatf("after clearing %s", counter_name(i)));
     end
 
-    note("log entries and back-to-back log reads");
+    note("log entries, removals and back-to-back log reads");
     for (int i = 0; i < 10; i++)
       void'(send_read(corrected_line(random_state)));
     wait_drain("log entries");
-    reg_expect(ADDRESS_LOG_COUNT, 32'(log_model.size()), "LOG_COUNT before log reads");
-    reg_expect_error(1'b1, ADDRESS_LOG_DATA, "write to LOG_DATA");
-    reg_expect(ADDRESS_LOG_COUNT, 32'(log_model.size()), "LOG_COUNT after a write to LOG_DATA");
+    check_log_count("before log reads");
+    log_removal_step("removal before any read", refused, abandoned);
+    check_log_count("after a removal before any read");
+    log_read_step("first read of the oldest entry", data, abandoned);
+    log_read_step("second read of the oldest entry", data, abandoned);
+    check_log_count("after two reads of the oldest entry");
+    log_removal_step("removal of the oldest entry", refused, abandoned);
+    log_removal_step("removal after a removal", refused, abandoned);
+    check_log_count("after a removal and a refused one");
     for (int i = 0; i < 12; i++)
-      pop_log("back-to-back log reads");
+      take_log("back-to-back log reads");
     check_counters("back-to-back log reads");
 
     note("log disabled");
@@ -1659,52 +1886,50 @@
     check_counters("reads and writes corrected together");
 
     note("full log against log reads");
-    log_model_frozen = 1'b1;
-    frozen_log_events = 0;
+    dropped_before = log_dropped_expected();
     for (int i = 0; i < 700; i++)
       void'(send_read(corrected_line(random_state)));
     wait_cycles(100);
-    pops = 0;
-    for (int i = 0; i < 6; i++) begin
-      pop_log("log reads against a full log");
-      pops++;
-    end
+    for (int i = 0; i < 6; i++)
+      take_log("log reads against a full log");
     wait_drain("full log against log reads");
-    log_model_frozen = 1'b0;
-    if (read_answered == 0 || frozen_log_events < pops)
-      fail("too few log events in the full-log run");
-    log_dropped_model += frozen_log_events - pops;
-    repeat (pops)
-      log_model.push_back('x);
     check_counters("full log against log reads");
+    if (log_dropped_expected() < dropped_before + 100)
+      fail($sformatf("only %0d events dropped in the full-log run", log_dropped_expected() - dropped_before));
 
-    note("log read while every cycle writes the log");
+    note("removal after a core reset that followed the read");
+    log_read_step("read before a core reset", data, abandoned);
     reg_write_ok(ADDRESS_COUNTER + 16'(4 * READ_CORRECTED), 32'h0);
     expected_count[READ_CORRECTED] = 0;
     pulse_core_reset(RESET_MINIMUM);
     wait_ready();
     read_identity();
+    log_removal_step("removal after a core reset that followed the read", refused, abandoned);
+    void'(send_read(corrected_line(random_state)));
+    wait_drain("entry after a core reset");
+    log_removal_step("removal of an entry logged after a core reset", refused, abandoned);
+    take_log("entry logged after a core reset");
+    log_read_step("read of an empty log", data, abandoned);
+    log_removal_step("removal from an empty log", refused, abandoned);
+    check_counters("removals after a core reset");
+
+    note("log read while every cycle writes the log");
     adapter_read_auto = 1'b1;
-    log_model_frozen = 1'b1;
-    frozen_log_events = 0;
     first_line = corrected_line(random_state);
     first_entry = log_entry(read_records(first_line), next_read_tag);
+    events_before = log_events;
     void'(send_read(first_line));
     for (int i = 1; i < 500; i++)
       void'(send_read(corrected_line(random_state)));
     wait_cycles(40);
-    reg_read(ADDRESS_LOG_DATA, data);
-    note($sformatf("log read during log writes returned after %0d log events", frozen_log_events));
+    log_read_step("log read during log writes", data, abandoned);
+    note($sformatf("log read during log writes returned after %0d log events", log_events - events_before));
     if (data !== first_entry)
       fail($sformatf("log read during log writes returned %08h, expected the oldest entry %08h", data, first_entry));
+    log_removal_step("removal during log writes", refused, abandoned);
     wait_drain("log read during log writes");
-    log_model_frozen = 1'b0;
-    log_dropped_model = frozen_log_events - LOG_LINES - 1;
-    repeat (LOG_LINES)
-      log_model.push_back('x);
     check_counters("log read during log writes");
-    reg_write_ok(ADDRESS_LOG_DROPPED, 32'h1234);
-    log_dropped_model = 0;
+    clear_log_dropped();
     check_counters("after clearing LOG_DROPPED");
   endtask
 
@@ -1869,15 +2094,18 @@
       logic [31:0] count_after;
       logic [31:0] control_after;
       write = (offset / 2) % 2;
-      count_before = log_model.size();
+      count_before = log_low;
       control_before = log_enable_model;
+      aborted = 1'b0;
       fork
         begin
           @(negedge mgmt_clk);
-          reg_access(write, write ? ADDRESS_CONTROL : ADDRESS_LOG_DATA, 32'(!control_before), data, error, aborted);
-          if (!aborted && (error || (!write && data !== log_model[0])))
-            fail($sformatf("mgmt reset %0d cycles into a transfer: the finished access gave %08h, reg_err %0d", offset,
-                           data, error));
+          if (write) begin
+            reg_access(1'b1, ADDRESS_CONTROL, 32'(!control_before), data, error, aborted);
+            if (!aborted && error)
+              fail($sformatf("mgmt reset %0d cycles into a transfer: the finished write gave reg_err", offset));
+          end else
+            take_log_entry($sformatf("mgmt reset %0d cycles into taking a log entry", offset), data);
         end
         begin
           @(negedge mgmt_clk);
@@ -1890,13 +2118,10 @@
       reg_read(ADDRESS_LOG_COUNT, count_after);
       reg_read(ADDRESS_CONTROL, control_after);
 
-      // An abandoned access may or may not have acted, a finished one must have acted once
-      if (count_after != count_before && count_after != count_before - 1)
-        fail($sformatf("mgmt reset %0d cycles into a log read: LOG_COUNT went from %0d to %0d", offset, count_before,
-                       count_after));
-      if (!aborted && !write && count_after != count_before - 1)
-        fail($sformatf("mgmt reset %0d cycles after a log read: LOG_COUNT went from %0d to %0d", offset, count_before,
-                       count_after));
+      // The entry leaves the log once, an abandoned write acts once or not at all
+      if (!write && count_after != count_before - 1)
+        fail($sformatf("mgmt reset %0d cycles into taking a log entry: LOG_COUNT went from %0d to %0d", offset,
+                       count_before, count_after));
       if (write && count_after != count_before)
         fail($sformatf("mgmt reset %0d cycles into a write: LOG_COUNT went from %0d to %0d", offset, count_before,
                        count_after));
@@ -1906,8 +2131,6 @@
       if (!aborted && write && control_after != 32'(!control_before))
         fail($sformatf("mgmt reset %0d cycles after a write of %0d: CONTROL reads %0d", offset, !control_before,
                        control_after));
-      if (count_after == count_before - 1)
-        void'(log_model.pop_front());
       log_enable_model = control_after[0];
     end
     reg_write_ok(ADDRESS_CONTROL, 32'h1);
@@ -2005,6 +2228,184 @@
     check_counters("after shift mode");
   endtask
 
+  // Run: log sweep
+
+  localparam int SWEEP_LEAD = 4;
+  localparam int SWEEP_TAIL = 4;
+
+  // Background lines of the log sweep, a set share of them logged
+  bit log_traffic = 1'b0;
+  int log_traffic_percent = 0;
+  int log_traffic_logged = 0;
+
+  always @(posedge core_clk)
+    if (log_traffic && neighbours_ready && read_plan.size() == 0 &&
+        random_below(random_state, 100) < log_traffic_percent) begin
+      if (random_below(random_state, 100) < log_traffic_logged)
+        void'(send_read(random_below(random_state, 8) == 0 ? uncorrectable_line(random_state)
+                                                            : corrected_line(random_state)));
+      else
+        void'(send_read(random_below(random_state, 8) == 0 ? poisoned_line(random_state) : random_line(random_state)));
+    end
+
+  // Lines that log back to back, from a cycle near the swept request
+  function automatic void send_log_burst(int lines, longint at_cycle);
+    for (int i = 0; i < lines; i++)
+      void'(send_read(corrected_line(random_state), 0, 1'b0, 1'b0, 1'b0, i == 0 ? at_cycle : 0));
+  endfunction
+
+  // Assert mgmt_rst_n in every core_clk cycle of a LOG_DATA read or removal,
+  // from before the request until the answer is seen ahead of the reset
+  task automatic sweep_log_access(string condition, bit removal);
+    int offset;
+    int answered_run;
+    int abandoned_total;
+    int removals_performed;
+    int removals_refused;
+    string access;
+    access = removal ? "removal" : "read";
+    offset = -SWEEP_LEAD;
+    answered_run = 0;
+    abandoned_total = 0;
+    removals_performed = 0;
+    removals_refused = 0;
+    note($sformatf("%s: mgmt reset in every cycle of a LOG_DATA %s", condition, access));
+    while (answered_run < SWEEP_TAIL) begin
+      string where;
+      logic [31:0] entry;
+      int read_abandoned;
+      int removal_abandoned;
+      int burst;
+      bit refused;
+      realtime phase;
+      where = $sformatf("%s, mgmt reset %0d core_clk cycles after the %s request", condition, offset, access);
+
+      // Start with the mark set by an earlier read, or clear
+      entry = 32'h0;
+      if (removal || random_below(random_state, 4) == 0)
+        log_read_step({where, ", read before the sweep"}, entry, read_abandoned);
+      if (removal && entry == 32'h0)
+        fail($sformatf("%s: the log is empty", where));
+
+      // Now and then a burst of log writes spans the request's arrival at the
+      // core side, so that the read waits for the log port and the removal
+      // meets a log write. A mid-traffic log is kept at 16 to 160 entries.
+      burst = random_below(random_state, 4) == 0 ? 5 : 0;
+      if (log_traffic_logged == 0 && log_low < 16)
+        burst = 5;
+      if (log_traffic_logged == 0 && log_low > 160)
+        burst = 0;
+      phase = random_below(random_state, 1000) * 0.001 * core_period;
+      read_abandoned = 0;
+      removal_abandoned = 0;
+      refused = 1'b0;
+      fork
+        begin
+          @(negedge mgmt_clk);
+          @(negedge mgmt_clk);
+          if (!removal)
+            log_read_step(where, entry, read_abandoned);
+          if (entry != 32'h0 && log_version != 1)
+            log_removal_step(where, refused, removal_abandoned);
+        end
+        begin
+          @(negedge mgmt_clk);
+          send_log_burst(burst, cycle + 23 + random_below(random_state, 8));
+          #(MGMT_PERIOD + offset * core_period + phase);
+          pulse_mgmt_reset(RESET_MINIMUM);
+        end
+      join
+      abandoned_total += read_abandoned + removal_abandoned;
+      if (removal_abandoned > 0) begin
+        if (refused)
+          removals_refused++;
+        else
+          removals_performed++;
+      end
+      if ((removal ? removal_abandoned : read_abandoned) == 0)
+        answered_run++;
+      else
+        answered_run = 0;
+
+      // Read in the first mgmt_clk cycle after a reset that abandoned nothing
+      if (read_abandoned + removal_abandoned == 0) begin
+        @(negedge mgmt_clk);
+        log_read_step({where, ", read after the reset"}, entry, read_abandoned);
+      end
+      offset++;
+      if (offset > 200)
+        fail($sformatf("%s: no LOG_DATA %s answered ahead of the reset", condition, access));
+    end
+    note($sformatf("%s: LOG_DATA %s swept from %0d to %0d core_clk cycles after the request, %0d accesses repeated",
+                   condition, access, -SWEEP_LEAD, offset - 1, abandoned_total));
+    if (removal) begin
+      note($sformatf("%s: %0d repeated removals performed, %0d refused because the abandoned one had been performed",
+                     condition, removals_performed, removals_refused));
+      if (removals_performed == 0 || removals_refused == 0)
+        fail($sformatf("%s: the sweep did not reach both sides of the removal", condition));
+    end
+  endtask
+
+  task automatic run_log_sweep();
+    logic [31:0] entry;
+    int abandoned;
+    int lines;
+    read_identity();
+    adapter_read_auto = 1'b1;
+    if (log_version == 1)
+      note("release 1.3 protocol: a LOG_DATA read removes the entry, so an abandoned read cannot be repeated safely");
+    else
+      note("release 1.4 protocol: a LOG_DATA read marks the entry and a LOG_DATA write removes it");
+
+    note("random start state");
+    lines = 24 + random_below(random_state, 40);
+    for (int i = 0; i < lines; i++)
+      void'(send_read(random_below(random_state, 4) == 0 ? uncorrectable_line(random_state)
+                                                         : corrected_line(random_state)));
+    wait_drain("log entries before the sweep");
+    repeat (random_below(random_state, 4))
+      take_log("entries taken before the sweep");
+    if (random_below(random_state, 2) == 0)
+      log_read_step("read before the sweep", entry, abandoned);
+    check_counters("before the sweep");
+
+    // Log writes arrive in bursts near each access
+    log_traffic = 1'b1;
+    log_traffic_percent = 10;
+    log_traffic_logged = 0;
+    sweep_log_access("mid-traffic", 1'b0);
+    if (log_version != 1)
+      sweep_log_access("mid-traffic", 1'b1);
+    log_traffic = 1'b0;
+    wait_drain("mid-traffic sweep");
+    check_counters("after the mid-traffic sweep");
+
+    note("fill the log");
+    lines = LOG_LINES - log_low + 32 + random_below(random_state, 32);
+    for (int i = 0; i < lines; i++)
+      void'(send_read(corrected_line(random_state)));
+    wait_drain("log fill");
+    check_counters("full log");
+
+    // Every removal lets one event in, the rest are dropped
+    log_traffic = 1'b1;
+    log_traffic_logged = 50;
+    sweep_log_access("full log", 1'b0);
+    if (log_version != 1)
+      sweep_log_access("full log", 1'b1);
+    log_traffic = 1'b0;
+    wait_drain("full-log sweep");
+    check_counters("after the full-log sweep");
+
+    note("take every entry left");
+    do
+      take_log_entry("entries left after the sweep", entry);
+    while (entry != 32'h0);
+    check_counters("after taking every entry");
+    note($sformatf("%0d log events: %0d reached the host once each, %0d dropped, none lost or taken twice", log_events,
+                   log_removed, log_dropped_expected()));
+  endtask
+
   // Run: vectors
 
   logic [575:0] vector_read_in [64];
@@ -2169,12 +2570,22 @@
     end
   end
 
+  initial begin
+    wait (run_started);
+    if (test_name == "log_sweep") begin
+      run_log_sweep();
+      run_finished = 1'b1;
+    end
+  end
+
   // Main sequence
 
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", cases_folder));
+    if (test_name == "log_sweep")
+      watchdog_cycles = 400000;
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
     random_state ^= 64'(seed) * 64'h2545F4914F6CDD1D;
     void'(random_next(random_state));
@@ -2187,7 +2598,7 @@
     core_rst_n = 1'b1;
 
     if (!(test_name inside {"workload", "symbol_errors", "write_path", "credits", "protocol", "registers", "resets",
-                            "vectors"}))
+                            "vectors", "log_sweep"}))
       fail($sformatf("no run named %s", test_name));
     run_started = 1'b1;
     wait (run_finished);
