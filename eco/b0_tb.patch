diff -ruN a/model/wgs_model.sv b/model/wgs_model.sv
--- a/model/wgs_model.sv
+++ b/model/wgs_model.sv
@@ -16,6 +16,12 @@
   localparam int RETURN_EARLY = 3;
   localparam int RETURN_LATE  = 8;
   localparam int QUIET        = 16;
+  localparam int NEVER        = 32'h7fff_ffff;
+
+  // B0 STEPPING
+  localparam int GUARD_MAX    = 15;
+  localparam int FLAG_DELAY   = 4;
+  localparam int RACE         = 4;    // a clear lands after the commits of records this many cycles before its request
 
   // REGISTER MAP
   localparam logic [11:0] REG_ID            = 12'h000;
@@ -88,6 +94,19 @@
     bit          exact;
   } read_t;
 
+  // Requests from cycle from_high on see the value, and none before from_low.
+  typedef struct {
+    int value;
+    int from_low;
+    int from_high;
+  } guard_step_t;
+
+  typedef enum int {
+    FLAG_CLEAR,
+    FLAG_SET,
+    FLAG_EITHER
+  } flag_e;
+
   function automatic logic [11:0] node_addr(int node, int offset);
     return 12'(REG_NODE + 8 * node + offset);
   endfunction
@@ -338,6 +357,22 @@
     int           next_batch_id;
     int           open_batches;
 
+    // B0 guard and commit check
+    bit           b0;
+    int           granted;
+    int           guard;
+    guard_step_t  guard_steps [$];
+    bit           guard_either;
+    int           guard_other;
+    guard_step_t  guard_last;
+    bit           guard_last_valid;
+    flag_e        commit_flag;
+    int           last_flag;
+    int           clear_from;
+    int           clear_to;
+    int           flags_total;
+    int           guard_writes;
+
     // statistics
     int           queued_total;
     int           delivered_total;
@@ -351,10 +386,14 @@
         batch[b] = new();
         batch[b].clear();
       end
-      errors        = 0;
-      checks        = 0;
-      scratch_known = 0;
-      scratch       = '0;
+      errors           = 0;
+      checks           = 0;
+      b0               = 0;
+      guard_last_valid = 0;
+      guard_writes     = 0;
+      flags_total      = 0;
+      scratch_known    = 0;
+      scratch          = '0;
       main_reset(0);
     endfunction
 
@@ -384,6 +423,24 @@
       last_starved        = cycle;
       next_batch_id       = 0;
       open_batches        = 0;
+      guard_reset(cycle);
+      commit_flag         = FLAG_CLEAR;
+      last_flag           = cycle;
+      clear_from          = NEVER;
+      clear_to            = NEVER;
+    endfunction
+
+    // A guard write still under way at a reset may land on either side of it.
+    function void guard_reset(int cycle);
+      guard_either = 0;
+      foreach (guard_steps[i]) begin
+        if (guard_steps[i].from_high == NEVER) begin
+          guard_either = 1;
+          guard_other  = guard_steps[i].value;
+        end
+      end
+      guard = 0;
+      guard_steps.delete();
     endfunction
 
     function void reg_reset();
@@ -442,12 +499,14 @@
           last_drop      = cycle;
         end else if (state.undefined) begin
           record.fate = FATE_LOOSE;
+          if (b0) add_commit(cycle, id);
         end else begin
           bank = (state.accepted + id) % LANES;
           if (state.reads_blocked &&
               state.bank_count[bank] - state.bank_read[bank] >= BANK_ROW * state.rows) begin
             record.fate = FATE_OVERFLOW;
             state.undefined = 1;
+            if (b0) add_commit(cycle, id);
             last_overflow = cycle;
             if (!overflow_flag) begin
               overflow_flag       = 1;
@@ -522,7 +581,8 @@
           change = configs.pop_front();
           apply_config(change);
         end else begin
-          events = traffic.pop_front();
+          events  = traffic.pop_front();
+          granted = 0;
           if (events.request) begin
             if (events.cycle == horizon && grant_valid) begin
               judge(events, grant_ok);
@@ -532,8 +592,16 @@
                               events.cycle, events.request_node, events.request_count, events.cycle + GRANT_DELAY));
             end
           end
-          for (int i = 0; i < events.commits; i++) commit(events.commit_node[i]);
-          if (events.completion) complete(events.completion_node, events.completion_count);
+          if (b0) begin
+            // B0 orders reserved as the ledger does: a commit follows its cycle's completion and comes before its
+            // cycle's grant.
+            if (events.completion) complete(events.completion_node, events.completion_count);
+            for (int i = 0; i < events.commits; i++) commit(events.commit_node[i], events.cycle);
+            if (granted > 0) node[events.request_node].reserved += granted;
+          end else begin
+            for (int i = 0; i < events.commits; i++) commit(events.commit_node[i], events.cycle);
+            if (events.completion) complete(events.completion_node, events.completion_count);
+          end
         end
       end
       if (grant_valid && !answered)
@@ -562,9 +630,13 @@
       int      maybe;
       int      low;
       int      high;
+      int      guard_low  = 0;
+      int      guard_high = 0;
+      int      step       = -1;
       wgs_node state;
 
       checks++;
+      if (b0) guard_range(events.cycle, guard_low, guard_high, step);
       if (ok) grants_total++;
       else    refusals_total++;
 
@@ -579,7 +651,7 @@
           state.load_ledger();
           state.switch_done = 1;
         end else if (!state.switch_enable && !ok && state.ledger_enable) begin
-          if (state.free_base + state.returns_sure(events.cycle) >= count) begin
+          if (state.free_base + state.returns_sure(events.cycle) >= count + guard_high) begin
             state.ledger_enable = 0;
             state.switch_done   = 1;
             return;
@@ -604,26 +676,122 @@
         end
         return;
       end
-      if (ok && high < count)
-        error($sformatf("request of cycle %0d for node %0d count %0d was granted, free is at most %0d",
-                        events.cycle, id, count, high));
-      if (!ok && low >= count)
-        error($sformatf("request of cycle %0d for node %0d count %0d was refused, free is at least %0d",
-                        events.cycle, id, count, low));
+      if (ok && high < count + guard_low)
+        error($sformatf("request of cycle %0d for node %0d count %0d was granted, free is at most %0d%s",
+                        events.cycle, id, count, high, guard_text(guard_low, guard_high)));
+      if (!ok && low >= count + guard_high)
+        error($sformatf("request of cycle %0d for node %0d count %0d was refused, free is at least %0d%s",
+                        events.cycle, id, count, low, guard_text(guard_low, guard_high)));
+      if (step >= 0) guard_narrow(events.cycle, ok, count, low, high);
       if (ok) begin
-        state.floor_returns = max_int(state.floor_returns, count - state.free_base);
+        state.floor_returns = max_int(state.floor_returns, count + guard_low - state.free_base);
         state.free_base    -= count;
-        state.reserved     += count;
+        if (b0) granted = count;
+        else    state.reserved += count;
+      end
+    endfunction
+
+    function string guard_text(int guard_low, int guard_high);
+      if (!b0) return "";
+      if (guard_low == guard_high) return $sformatf(", guard %0d", guard_low);
+      return $sformatf(", guard %0d or %0d", guard_low, guard_high);
+    endfunction
+
+    // GUARD
+    // Guard values that a request of cycle t may have seen. A write lands in one cycle between its request and its
+    // acknowledge, so requests in that window may see either value.
+    function void guard_range(int t, output int guard_low, output int guard_high, output int step);
+      while (guard_steps.size() > 0 && t >= guard_steps[0].from_high) begin
+        guard        = guard_steps[0].value;
+        guard_either = 0;
+        guard_seen(guard_steps.pop_front());
+      end
+      guard_low  = guard;
+      guard_high = guard;
+      step       = -1;
+      if (guard_either) begin
+        guard_low  = min_int(guard, guard_other);
+        guard_high = max_int(guard, guard_other);
       end
+      if (guard_steps.size() > 0 && t >= guard_steps[0].from_low) begin
+        guard_low  = min_int(guard_low, guard_steps[0].value);
+        guard_high = max_int(guard_high, guard_steps[0].value);
+        step       = 0;
+      end
+    endfunction
+
+    // A response that only one of the two values explains fixes the side of the write's cycle that the request was on.
+    function void guard_narrow(int t, bit ok, int count, int low, int high);
+      int old_value = guard;
+      int new_value = guard_steps[0].value;
+      bit fits_old  = ok ? high >= count + old_value : low < count + old_value;
+      bit fits_new  = ok ? high >= count + new_value : low < count + new_value;
+      if (guard_either) return;
+      if (fits_old && !fits_new) guard_steps[0].from_low = t + 1;
+      if (fits_new && !fits_old) guard_steps[0].from_high = t;
+    endfunction
+
+    function void guard_seen(guard_step_t step);
+      guard_last       = step;
+      guard_last_valid = 1;
     endfunction
 
-    function void commit(int id);
+    function void guard_write_begin(int cycle, logic [31:0] data);
+      guard_step_t step = '{value: data[3:0], from_low: cycle, from_high: NEVER};
+      guard_steps.push_back(step);
+      guard_writes++;
+    endfunction
+
+    // Requests of the first cycle out of a main reset see a guard of 0.
+    function void reset_left(int cycle);
+      foreach (guard_steps[i]) guard_steps[i].from_low = max_int(guard_steps[i].from_low, cycle + 1);
+    endfunction
+
+    // An access cut short by reg_rst_n is finished before the next one is answered, so any acknowledge ends it.
+    function void reg_ack_seen(int cycle);
+      foreach (guard_steps[i])
+        if (guard_steps[i].from_high == NEVER) guard_steps[i].from_high = cycle;
+      if (clear_from != NEVER && clear_to == NEVER) flag_clear_end(cycle);
+    endfunction
+
+    // value of the last write, which every read after its acknowledge returns
+    function int guard_written();
+      if (guard_steps.size() > 0) return guard_steps[$].value;
+      return guard;
+    endfunction
+
+    function void commit(int id, int cycle);
       wgs_node state = node[id];
-      if (state.reserved == 0) state.soft_error = 1;
-      else                  state.reserved--;
+      if (state.reserved == 0) begin
+        state.soft_error = 1;
+        flag_event(cycle);
+      end else begin
+        state.reserved--;
+      end
       state.committed_base++;
     endfunction
 
+    // COMMIT CHECK
+    // A commit that found no reservation sets the flag, unless a clear may have come after it.
+    function void flag_event(int cycle);
+      bit racing = cycle >= clear_from - RACE && cycle <= clear_to;
+      if (!b0) return;
+      flags_total++;
+      if (!racing) commit_flag = FLAG_SET;
+      else if (commit_flag != FLAG_SET) commit_flag = FLAG_EITHER;
+      last_flag = max_int(last_flag, cycle);
+    endfunction
+
+    function void flag_clear_begin(int cycle);
+      clear_from = cycle;
+      clear_to   = NEVER;
+    endfunction
+
+    function void flag_clear_end(int cycle);
+      clear_to    = cycle;
+      commit_flag = (commit_flag != FLAG_CLEAR && last_flag >= clear_from - RACE) ? FLAG_EITHER : FLAG_CLEAR;
+    endfunction
+
     function void complete(int id, int count);
       wgs_node state;
       int      moved;
@@ -667,7 +835,7 @@
           records[key].index = state.accepted - 1;
           records[key].epoch = state.epoch;
           state.bank_count[(records[key].index + id) % LANES]++;
-          commit(id);
+          commit(id, records[key].cycle);
         end else begin
           records[key].fate = FATE_INVALID;
           status_invalid    = 1;
@@ -905,11 +1073,13 @@
     endfunction
 
     // A write can take effect in any cycle before its acknowledge, so batches may show it from the start of the access.
-    function void reg_write_begin(logic [11:0] addr, logic [31:0] data);
+    function void reg_write_begin(int cycle, logic [11:0] addr, logic [31:0] data);
       int      id;
       int      offset;
       int      size;
       wgs_node state;
+      if (b0 && addr == REG_GUARD) guard_write_begin(cycle, data);
+      if (b0 && addr == REG_COMMIT_CHECK && data[0]) flag_clear_begin(cycle);
       if (addr < REG_NODE || addr >= REG_NODE + 8 * NODES) return;
       id     = (addr - REG_NODE) / 8;
       offset = (addr - REG_NODE) % 8;
@@ -976,6 +1146,12 @@
         if (!scratch_known) mask = '0;
         return 1;
       end
+      if (b0 && addr == REG_GUARD) begin
+        value = guard_written();
+        if (guard_either && guard_steps.size() == 0) mask = 32'hffff_fff0;
+        return 1;
+      end
+      if (b0 && addr == REG_COMMIT_CHECK) return 0;
       if (addr == REG_GUARD || addr == REG_COMMIT_CHECK) return 1;
       if (addr >= REG_NODE && addr < REG_NODE + 8 * 64) begin
         id     = (addr - REG_NODE) / 8;
@@ -1081,6 +1257,11 @@
         expected = {18'd0, 6'(overflow_node), 7'd0, overflow_flag};
         if (!overflow_flag || !overflow_node_known) mask = 32'hffff_c0ff;
         if (!known && (value & 32'hffff_c0fe) != 0) error($sformatf("OVERFLOW read %08h", value));
+      end else if (addr == REG_COMMIT_CHECK) begin
+        known    = last_flag + FLAG_DELAY < access.start;
+        expected = {31'd0, commit_flag == FLAG_SET};
+        if (commit_flag == FLAG_EITHER) mask = 32'hffff_fffe;
+        if (!known && value[31:1] != 0) error($sformatf("COMMIT_CHECK read %08h", value));
       end else if (addr == REG_BATCHES) begin
         known    = last_output < access.start - QUIET && port_quiet(access) && all_settled();
         expected = open_batches;
diff -ruN a/tb/wgs_tb.sv b/tb/wgs_tb.sv
--- a/tb/wgs_tb.sv
+++ b/tb/wgs_tb.sv
@@ -128,6 +128,7 @@
   // RUN CONTROL
   wgs_model model;
   string    test_name;
+  string    stepping;
   int       seed;
   int       bench_errors = 0;
   int       max_cycles   = 60000;
@@ -153,6 +154,9 @@
              model.grants_total, model.refusals_total, model.checks);
     $display("SUMMARY se_ready low in %0d cycles, lane credits empty in %0d lane-cycles, descriptor credits empty in %0d cycles",
              ready_low_cycles, lane_empty_cycles, desc_empty_cycles);
+    if (model.b0)
+      $display("SUMMARY stepping b0: %0d guard writes, %0d commits with no open reservation", model.guard_writes,
+               model.flags_total);
     $display("FIGURE cycles %0d", cycle);
     if (total_errors() == 0) $display("BENCH PASS");
     else                     $display("BENCH FAIL: %0d errors", total_errors());
@@ -234,6 +238,8 @@
   typedef struct {
     int cycle;
     bit ok;
+    int node;
+    int count;
   } response_t;
 
   int          request_mode             = REQUESTS_OFF;
@@ -560,8 +566,8 @@
     request_t request;
     int       use_count;
     if (!dsp_grant_valid || awaiting.size() == 0) return;
-    responses.push_back('{cycle: now, ok: dsp_grant_ok});
     request = awaiting.pop_front();
+    responses.push_back('{cycle: now, ok: dsp_grant_ok, node: request.node, count: request.count});
     if (!dsp_grant_ok || request.node >= NODES || request.count == 0) return;
     use_count = request.count - request.unused;
     if (use_count == 0) begin
@@ -684,6 +690,7 @@
                        se_ready, dsp_cpl_ready));
       main_in_reset = 0;
       left_reset    = now;
+      model.reset_left(now);
       for (int channel = 0; channel < CHANNELS; channel++) credit_owed[channel] = credit_slots[channel];
     end else if (now - release_edge > 12 && !late_reported) begin
       fail("dsp_resv_ready did not rise within 12 cycles of the release of rst_n");
@@ -822,6 +829,7 @@
   reg_access reg_queue [$];
   bit        reg_in_reset   = 1;
   bit        reg_reset_seen = 0;
+  int        reg_released   = -1;
 
   function automatic void agent_garbage();
     reg_req   = 1'b0;
@@ -856,9 +864,10 @@
         agent_garbage();
         if (agent_count > 0) agent_count--;
         if (agent_count == 0) begin
-          reg_rst_n   = 1'b1;
-          agent_state = AGENT_IDLE;
-          agent_gap   = 0;
+          reg_rst_n    = 1'b1;
+          reg_released = cycle;
+          agent_state  = AGENT_IDLE;
+          agent_gap    = 0;
         end
       end
       AGENT_IDLE: begin
@@ -876,7 +885,7 @@
             reg_addr     = access.addr;
             reg_wdata    = (access.write || access.drive_wdata) ? access.wdata : random32();
             access.start = cycle;
-            if (access.write) model.reg_write_begin(access.addr, access.wdata);
+            if (access.write) model.reg_write_begin(cycle, access.addr, access.wdata);
             agent_access = access;
             agent_wait   = 0;
             agent_state  = AGENT_WAIT;
@@ -888,6 +897,7 @@
         if (ack) begin
           access.rdata = rdata;
           access.ack   = cycle;
+          model.reg_ack_seen(cycle);
           if (model.is_main_register(access.addr) && main_in_reset &&
               (access.start >= reset_edge || cycle - reset_edge > 45))
             fail($sformatf("reg_ack for main-domain register %03h while the main domain is in reset", access.addr));
@@ -1165,6 +1175,7 @@
   endfunction
 
   `include "wgs_tb_tests.svh"
+  `include "wgs_tb_b0.svh"
 
   // RUN
   initial begin
@@ -1173,7 +1184,9 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
     void'(random32());
+    if (!$value$plusargs("stepping=%s", stepping)) stepping = "a0";
     model           = new();
+    model.b0        = stepping == "b0";
     se_valid        = '0;
     dsp_resv_valid  = 1'b0;
     dsp_cpl_valid   = 1'b0;
@@ -1182,8 +1195,14 @@
     reg_req         = 1'b0;
     pt_in           = '0;
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
+    if (stepping != "a0") $display("stepping %s", stepping);
+    if (!(stepping inside {"a0", "b0"})) begin
+      fail($sformatf("unknown stepping %s", stepping));
+      finish_run(0);
+    end
     if (!(test_name inside {"workload", "random", "latency", "errors", "reset", "regreset", "registers",
-                            "passthrough", "review", "stress", "models"})) begin
+                            "passthrough", "review", "stress", "models", "guard", "recursion", "commitcheck",
+                            "b0reset"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run(0);
     end
@@ -1277,5 +1296,37 @@
       finish_run(1);
     end
   end
+
+  initial begin
+    wait (model != null);
+    if (test_name == "guard") begin
+      test_guard();
+      finish_run(1);
+    end
+  end
+
+  initial begin
+    wait (model != null);
+    if (test_name == "recursion") begin
+      test_recursion();
+      finish_run(1);
+    end
+  end
+
+  initial begin
+    wait (model != null);
+    if (test_name == "commitcheck") begin
+      test_commitcheck();
+      finish_run(1);
+    end
+  end
+
+  initial begin
+    wait (model != null);
+    if (test_name == "b0reset") begin
+      test_b0reset();
+      finish_run(1);
+    end
+  end
 
 endmodule
diff -ruN a/tb/wgs_tb_b0.svh b/tb/wgs_tb_b0.svh
--- a/tb/wgs_tb_b0.svh
+++ b/tb/wgs_tb_b0.svh
@@ -0,0 +1,757 @@
+  // B0 HELPERS
+  function automatic void verify(bit condition, string text);
+    model.checks++;
+    if (!condition) fail(text);
+  endfunction
+
+  task automatic set_guard(int value);
+    reg_write_word(REG_GUARD, {28'(random32()), 4'(value)});
+    reg_check(REG_GUARD);
+  endtask
+
+  task automatic clear_flag();
+    reg_write_word(REG_COMMIT_CHECK, {31'(random32()), 1'b1});
+  endtask
+
+  // The test states the value it expects, and the model judges the same read on its own.
+  task automatic expect_flag(bit value, string what);
+    logic [31:0] data;
+    wait_records_sent();
+    wait_cycles(GRANT_DELAY + FLAG_DELAY + 4);
+    reg_read_exact(REG_COMMIT_CHECK, data);
+    verify(data == 32'(value), $sformatf("%s: COMMIT_CHECK read %08h, expected %0d", what, data, value));
+  endtask
+
+  task automatic expect_responses(string what, int base, int offsets [$], bit oks [$]);
+    verify(responses.size() == offsets.size(),
+           $sformatf("%s: %0d responses, expected %0d", what, responses.size(), offsets.size()));
+    foreach (responses[i]) begin
+      if (i >= offsets.size()) break;
+      verify(responses[i].cycle == base + offsets[i] && responses[i].ok == oks[i],
+             $sformatf("%s: response %0d in cycle %0d with ok %0d, expected cycle %0d with ok %0d", what, i,
+                       responses[i].cycle - base, responses[i].ok, offsets[i], oks[i]));
+    end
+  endtask
+
+  // Requests and completions at fixed offsets, each request's response checked against the test's own answer.
+  task automatic timed_case(string what, timed_t events [$], bit oks [$]);
+    int base;
+    int offsets [$];
+    responses.delete();
+    foreach (events[i]) if (!events[i].completion) offsets.push_back(events[i].offset + GRANT_DELAY);
+    replay(events, base);
+    wait_responses();
+    expect_responses(what, base, offsets, oks);
+    producer_reset();
+    wait_cycles(QUIET + 8);
+  endtask
+
+  // all of a node's reservation handed back, 255 records at most a completion
+  task automatic release_node(int n);
+    producer_reset();
+    for (int i = 0; i <= model.node[n].capacity / 255; i++) direct_completions.push_back('{node: n, count: 255});
+    wait_cycles(QUIET + 8);
+  endtask
+
+  function automatic int delivered_of(int n);
+    int total = 0;
+    for (int b = 0; b < LANES; b++) total += model.node[n].bank_read[b];
+    return total;
+  endfunction
+
+  task automatic need_b0();
+    if (!model.b0) begin
+      fail($sformatf("test %s needs +stepping=b0", test_name));
+      finish_run(0);
+    end
+  endtask
+
+  // GUARD AT ITS LIMITS
+  // Free starts at the capacity. The largest count the guard allows is granted, leaving free at the guard, and a
+  // single record is refused until a completion of an earlier cycle returns one. Completions come two cycles or more
+  // after the grant they return, as the ledger needs.
+  task automatic guard_edges(int n, int capacity, int value);
+    string  what = $sformatf("guard %0d", value);
+    timed_t events [$];
+    set_guard(value);
+    events.push_back(at(0, 0, n, capacity - value + 1));
+    events.push_back(at(1, 0, n, capacity - value));
+    events.push_back(at(2, 0, n, 1));
+    events.push_back(at(3, 1, n, 1));
+    events.push_back(at(3, 0, n, 1));
+    events.push_back(at(4, 0, n, 1));
+    events.push_back(at(5, 0, n, 0));
+    timed_case(what, events, '{0, 1, 0, 0, 1, 0});
+    expect_counts(n, value, capacity - value, 0, what);
+    release_node(n);
+    expect_counts(n, capacity, 0, 0, what);
+  endtask
+
+  // Count plus guard needs nine bits: 255 + 15 is 270, which a truncated sum would grant on 256 records.
+  task automatic guard_wide_counts(int wide, int tall);
+    timed_t events [$];
+
+    set_guard(15);
+    events.push_back(at(0, 0, wide, 255));
+    events.push_back(at(1, 0, tall, 255));
+    events.push_back(at(2, 0, tall, 18));
+    events.push_back(at(3, 0, tall, 1));
+    events.push_back(at(4, 0, wide, 241));
+    events.push_back(at(5, 0, wide, 1));
+    timed_case("count 255 with guard 15", events, '{0, 1, 1, 0, 1, 0});
+    expect_counts(wide, 15, 241, 0, "count 255 with guard 15");
+    expect_counts(tall, 15, 273, 0, "count 255 with guard 15");
+    release_node(wide);
+    release_node(tall);
+
+    set_guard(1);
+    events.delete();
+    events.push_back(at(0, 0, wide, 255));
+    events.push_back(at(1, 0, wide, 1));
+    timed_case("count 255 with guard 1", events, '{1, 0});
+    release_node(wide);
+
+    set_guard(2);
+    events.delete();
+    events.push_back(at(0, 0, wide, 255));
+    events.push_back(at(1, 0, wide, 254));
+    timed_case("count 255 with guard 2", events, '{0, 1});
+    release_node(wide);
+    expect_counts(wide, 256, 0, 0, "count 255 with guard 2");
+    expect_counts(tall, 288, 0, 0, "count 255 with guard 2");
+  endtask
+
+  // Free below the guard must refuse every count, so free less guard must not wrap.
+  task automatic guard_above_free(int n, int capacity);
+    timed_t events [$];
+
+    set_guard(0);
+    reserve(n, capacity - 3);
+    producer_reset();
+    set_guard(15);
+    events.push_back(at(0, 0, n, 1));
+    events.push_back(at(1, 0, n, 3));
+    events.push_back(at(2, 0, n, 255));
+    timed_case("free 3 with guard 15", events, '{0, 0, 0});
+    set_guard(3);
+    events.delete();
+    events.push_back(at(0, 0, n, 1));
+    timed_case("free 3 with guard 3", events, '{0});
+    set_guard(2);
+    events.delete();
+    events.push_back(at(0, 0, n, 2));
+    events.push_back(at(1, 0, n, 1));
+    events.push_back(at(2, 0, n, 1));
+    timed_case("free 3 with guard 2", events, '{0, 1, 0});
+    expect_counts(n, 2, capacity - 2, 0, "free 3 with guard 2");
+    release_node(n);
+    expect_counts(n, capacity, 0, 0, "free 3 with guard 2");
+  endtask
+
+  // GUARD WRITE BESIDE REQUESTS
+  // A request in every cycle while the guard changes. Each response is explained by one value only, so the model
+  // finds the first request that saw the new guard, and every request before it must have seen the old one.
+  task automatic guard_switch(int n, int capacity, bit rising);
+    reg_access access;
+    int        first = -1;
+    int        last_old = -1;
+    int        changes = 0;
+    int        grants = 0;
+    int        refusals = 0;
+    string     what = rising ? "guard 0 to 15" : "guard 15 to 0";
+
+    set_guard(0);
+    reserve(n, capacity - 10);
+    producer_reset();
+    set_guard(rising ? 0 : 15);
+    responses.delete();
+
+    // Rising: each completion returns the grant of the cycle before, so free stays at 10 until the guard rises.
+    for (int i = 0; i < 240; i++) begin
+      direct_requests.push_back('{node: n, count: 1, unused: 0, early: 0});
+      if (rising) direct_completions.push_back('{node: n, count: 1});
+    end
+    wait_cycles(pick(10, 30));
+    access = new(1, REG_GUARD, {28'(random32()), rising ? 4'd15 : 4'd0});
+    reg_queue.push_back(access);
+    wait_access(access);
+    wait_responses();
+
+    foreach (responses[i]) begin
+      bit seen_new = rising ? !responses[i].ok : responses[i].ok;
+      if (responses[i].ok) grants++;
+      else                 refusals++;
+      if (i > 0 && responses[i].ok != responses[i - 1].ok) changes++;
+      if (seen_new && first < 0) first = responses[i].cycle - GRANT_DELAY;
+      if (first < 0) last_old = responses[i].cycle - GRANT_DELAY;
+    end
+    $display("%s: write from cycle %0d to %0d, first request on the new guard in cycle %0d, %0d grants, %0d refusals",
+             what, access.start, access.ack, first, grants, refusals);
+    verify(first >= access.start && first <= access.ack,
+           $sformatf("%s: first request on the new guard in cycle %0d, write from cycle %0d to %0d", what, first,
+                     access.start, access.ack));
+    verify(last_old == first - 1, $sformatf("%s: last request on the old guard in cycle %0d, first on the new in %0d",
+                                            what, last_old, first));
+    if (rising) verify(changes == 2 && refusals == 6,
+                       $sformatf("%s: %0d changes of response and %0d refusals, expected 2 and 6", what, changes,
+                                 refusals));
+    else        verify(changes == 2 && grants == 10,
+                       $sformatf("%s: %0d changes of response and %0d grants, expected 2 and 10", what, changes,
+                                 grants));
+    verify(model.guard_last_valid && model.guard_last.from_low == first && model.guard_last.from_high == first,
+           $sformatf("%s: the model placed the change between cycles %0d and %0d", what, model.guard_last.from_low,
+                     model.guard_last.from_high));
+
+    reg_check(REG_GUARD);
+    set_guard(0);
+    release_node(n);
+    expect_counts(n, capacity, 0, 0, what);
+  endtask
+
+  // GUARD UNDER TRAFFIC
+  task automatic guard_traffic(int first_node, int count, int first_row);
+    int          row = first_row;
+    logic [31:0] data;
+
+    active.delete();
+    for (int n = first_node; n < first_node + count; n++) begin
+      config_node(n, row, 2, pick(1, 16), pick(0, 1) ? 0 : pick(20, 200), chance(500));
+      active.push_back(n);
+      row += 2;
+    end
+    request_permille         = 600;
+    request_count_min        = 1;
+    request_count_max        = 24;
+    request_unused_permille  = 250;
+    request_early_permille   = 300;
+    request_invalid_permille = 30;
+    record_permille          = 700;
+    record_pair_permille     = 200;
+    request_mode             = REQUESTS_RANDOM;
+    record_mode              = RECORDS_RANDOM;
+
+    for (int i = 0; i < 12; i++) begin
+      int value;
+      case (i % 4)
+        0:       value = 0;
+        1:       value = GUARD_MAX;
+        default: value = pick(1, GUARD_MAX - 1);
+      endcase
+      reg_write_word(REG_GUARD, {28'(random32()), 4'(value)});
+      fork
+        begin
+          reg_check(REG_GUARD);
+          reg_check(REG_COMMIT_CHECK);
+          reg_read_word(node_addr(active[pick(0, count - 1)], NODE_FREE), data);
+        end
+        wait_cycles(pick(100, 250));
+      join
+    end
+
+    request_mode = REQUESTS_OFF;
+    while (!producer_idle()) @(stepped);
+    foreach (active[i]) if (model.node[active[i]].timeout == 0) set_ctrl(active[i], 1, model.node[active[i]].size, 1);
+    wait_drained(4000, "guard traffic");
+    record_mode = RECORDS_OFF;
+    wait_cycles(40);
+    check_globals();
+    reg_check(REG_COMMIT_CHECK);
+    check_ledgers(active);
+  endtask
+
+  task automatic test_guard();
+    int single = 0;
+    int wide = 1;
+    int tall = 2;
+    int values [6] = '{0, 1, 5, 8, 14, 15};
+
+    need_b0();
+    credits(32, 16, 1, 1);
+    start_up();
+    reg_check(REG_GUARD);
+    config_node(single, 0, 1, 1, 0, 0);
+    config_node(wide, 1, 8, 64, 0, 0);
+    config_node(tall, 9, 9, 64, 0, 0);
+
+    foreach (values[i]) guard_edges(single, ROW_RECORDS, values[i]);
+    guard_wide_counts(wide, tall);
+    guard_above_free(single, ROW_RECORDS);
+    guard_switch(single, ROW_RECORDS, 0);
+    guard_switch(single, ROW_RECORDS, 1);
+    guard_traffic(3, 12, 18);
+    set_guard(0);
+    guard_edges(single, ROW_RECORDS, 0);
+  endtask
+
+  // RECURSIVE NODES
+  // The bench plays the dispatcher of recursive nodes: every record of such a node that reaches the record port
+  // launches a consumer, which asks for one to three records of the same node and sends them once granted. A
+  // refused consumer asks again. Producers of other work ask for four to eight records of the same nodes.
+  int       recursion_budget [NODES];
+  int       recursion_seen [NODES];
+  int       recursion_refused;
+  int       recursion_granted;
+  bit       recursion_stop;
+  bit       recursion_hold;
+  request_t recursion_waiting [$];
+
+  function automatic bit recursive(int n);
+    return n < NODES && recursion_budget[n] >= 0;
+  endfunction
+
+  task automatic recursion_dispatcher();
+    int next_response = 0;
+    while (!recursion_stop) begin
+      @(stepped);
+      for (int n = 0; n < NODES; n++) begin
+        int fresh;
+        if (!recursive(n)) continue;
+        fresh = delivered_of(n) - recursion_seen[n];
+        recursion_seen[n] += fresh;
+        for (int i = 0; i < fresh && recursion_budget[n] > 0; i++) begin
+          int count = min_int(pick(1, 3), recursion_budget[n]);
+          recursion_budget[n] -= count;
+          recursion_waiting.push_back('{node: n, count: count, unused: 0, early: 0});
+        end
+      end
+      while (next_response < responses.size()) begin
+        response_t response = responses[next_response];
+        next_response++;
+        if (!recursive(response.node) || response.count > 3) continue;
+        if (response.ok) begin
+          recursion_granted++;
+        end else begin
+          recursion_refused++;
+          recursion_waiting.push_back('{node: response.node, count: response.count, unused: 0, early: 0});
+        end
+      end
+      if (!recursion_hold && recursion_waiting.size() > 0 && direct_requests.size() == 0 && chance(500))
+        direct_requests.push_back(recursion_waiting.pop_front());
+    end
+  endtask
+
+  function automatic bit recursion_done();
+    for (int n = 0; n < NODES; n++) if (recursive(n) && recursion_budget[n] > 0) return 0;
+    return recursion_waiting.size() == 0;
+  endfunction
+
+  task automatic recursion_pass(int value, int nodes [$], int others [$]);
+    int          start;
+    logic [31:0] data;
+
+    for (int n = 0; n < NODES; n++) begin
+      recursion_budget[n] = -1;
+      recursion_seen[n]   = 0;
+    end
+    foreach (nodes[i]) begin
+      recursion_budget[nodes[i]] = 400;
+      recursion_seen[nodes[i]]   = delivered_of(nodes[i]);
+    end
+    recursion_refused = 0;
+    recursion_granted = 0;
+    recursion_waiting.delete();
+    recursion_stop    = 0;
+    recursion_hold    = 0;
+    set_guard(value);
+    responses.delete();
+    active            = {nodes, others};
+    request_permille  = 700;
+    request_count_min = 4;
+    request_count_max = 8;
+    record_permille   = 800;
+    request_mode      = REQUESTS_RANDOM;
+    record_mode       = RECORDS_RANDOM;
+
+    fork
+      recursion_dispatcher();
+      begin
+        wait_cycles(800);
+
+        // Lanes starved: the producers take every slot the guard allows.
+        for (int channel = 0; channel < LANES; channel++) credit_keep[channel] = 1;
+        wait_cycles(600);
+        request_mode   = REQUESTS_OFF;
+        recursion_hold = 1;
+        while (!producer_idle()) @(stepped);
+        wait_cycles(QUIET + 8);
+        foreach (nodes[i]) begin
+          reg_read_exact(node_addr(nodes[i], NODE_FREE), data);
+          $display("guard %0d: node %0d holds %0d free records with the lanes starved", value, nodes[i], data);
+          verify(data >= value && data < value + request_count_max,
+                 $sformatf("guard %0d: node %0d free %0d with the producers refused", value, nodes[i], data));
+        end
+
+        // Consumers drain the nodes once the lanes run again.
+        recursion_hold = 0;
+        for (int channel = 0; channel < LANES; channel++) release_kept(channel, 50);
+        start = cycle;
+        while (!recursion_done() && cycle - start < 8000) @(stepped);
+        verify(recursion_done(), $sformatf("guard %0d: recursion stalled, %0d consumers waiting", value,
+                                           recursion_waiting.size()));
+        while (!producer_idle()) @(stepped);
+        foreach (active[i]) set_ctrl(active[i], 1, model.node[active[i]].size, 1);
+        wait_drained(4000, "recursion");
+        recursion_stop = 1;
+      end
+    join
+    record_mode = RECORDS_OFF;
+    $display("guard %0d: %0d consumer requests granted, %0d refused and asked again", value, recursion_granted,
+             recursion_refused);
+    verify(recursion_granted > 0, $sformatf("guard %0d: no consumer was granted", value));
+    check_globals();
+    reg_check(REG_COMMIT_CHECK);
+    check_ledgers(active);
+  endtask
+
+  task automatic test_recursion();
+    need_b0();
+    credits(32, 16, 1, 2);
+    start_up();
+    for (int n = 0; n < 4; n++) config_node(n, 2 * n, 2, 4, 20, 0);
+    for (int n = 4; n < 8; n++) config_node(n, 2 * n, 2, 8, 40, 0);
+    recursion_pass(pick(4, 12), '{0, 1}, '{4, 5});
+    recursion_pass(GUARD_MAX, '{2, 3}, '{6, 7});
+  endtask
+
+  // COMMIT CHECK
+  // A record one cycle before, beside or after a request for its node, with no other reservation open.
+  task automatic flag_beside_request(int n, int offset, bit flagged);
+    string what = $sformatf("record %0d cycles after a request", offset);
+    clear_flag();
+    expect_flag(0, what);
+    responses.delete();
+    if (offset < 0) send_one(n, 0, KIND_GOOD);
+    else            direct_requests.push_back('{node: n, count: 2, unused: 0, early: 0});
+    for (int i = 0; i < (offset < 0 ? -offset : offset); i++) @(stepped);
+    if (offset < 0) direct_requests.push_back('{node: n, count: 2, unused: 0, early: 0});
+    else            send_one(n, 0, KIND_GOOD);
+    wait_responses();
+    verify(responses.size() == 1 && responses[0].ok, $sformatf("%s: request refused", what));
+    expect_flag(flagged, what);
+    release_node(n);
+  endtask
+
+  // A completion beside the record, with one record reserved.
+  task automatic flag_beside_completion(int n, int offset, bit flagged);
+    string what = $sformatf("record %0d cycles before a completion", offset);
+    clear_flag();
+    reserve(n, 1);
+    producer_reset();
+    expect_flag(0, what);
+    send_one(n, 1, KIND_GOOD);
+    for (int i = 0; i < offset; i++) @(stepped);
+    direct_completions.push_back('{node: n, count: 1});
+    expect_flag(flagged, what);
+    release_node(n);
+  endtask
+
+  task automatic flag_clear_race(int n, int stop_after);
+    reg_access   access;
+    logic [31:0] data;
+    int          last;
+
+    clear_flag();
+    record_fixed_node  = n;
+    record_fixed_every = 1;
+    record_mode        = RECORDS_FIXED;
+    wait_cycles(20);
+    access = new(1, REG_COMMIT_CHECK, 32'h0000_0001);
+    reg_queue.push_back(access);
+    while (agent_access != access) @(stepped);
+    wait_cycles(stop_after);
+    record_mode = RECORDS_OFF;
+    last = cycle;
+    wait_access(access);
+    wait_records_sent();
+    wait_cycles(GRANT_DELAY + FLAG_DELAY + 4);
+    reg_read_exact(REG_COMMIT_CHECK, data);
+    $display("clear from cycle %0d to %0d, last unreserved record in cycle %0d: COMMIT_CHECK %0d", access.start,
+             access.ack, last, data);
+    if (last > access.ack)
+      verify(data == 1, $sformatf("records after the clear's acknowledge, COMMIT_CHECK read %0d", data));
+  endtask
+
+  task automatic test_commitcheck();
+    int          plain = 0;
+    int          pair = 1;
+    int          full = 2;
+    int          loose = 3;
+    int          disabled = 4;
+    logic [31:0] data;
+
+    need_b0();
+    credits(32, 16, 1, 1);
+    start_up();
+    reg_check(REG_COMMIT_CHECK);
+    config_node(plain, 0, 1, 1, 0, 0);
+    config_node(pair, 1, 1, 1, 0, 0);
+    config_node(full, 2, 1, MAX_SIZE, 0, 0);
+    config_node(loose, 8, 4, 16, 8, 0);
+    reg_write_word(node_addr(disabled, NODE_REGION), region_word(4, 1));
+
+    // reserved records
+    reserve(plain, 6);
+    send_burst(plain, 4);
+    send_group(plain, -1, plain, -1);
+    expect_flag(0, "records within their reservation");
+
+    // one record beyond the reservation, then clears
+    send_one(plain, 3, KIND_GOOD);
+    expect_flag(1, "record beyond its reservation");
+    reg_write_word(REG_COMMIT_CHECK, 32'h0000_0000);
+    expect_flag(1, "write of 0");
+    reg_write_word(REG_COMMIT_CHECK, 32'hffff_fffe);
+    expect_flag(1, "write of 0xfffffffe");
+    reg_check_driven(REG_COMMIT_CHECK, 32'hffff_ffff);
+    clear_flag();
+    expect_flag(0, "write of 1");
+    send_one(plain, 2, KIND_GOOD);
+    expect_flag(1, "second record beyond its reservation");
+    clear_flag();
+    expect_flag(0, "second write of 1");
+    release_node(plain);
+
+    // order of grant, completion and commit
+    flag_beside_request(plain, -1, 1);
+    flag_beside_request(plain, 0, 1);
+    flag_beside_request(plain, 1, 0);
+    flag_beside_request(plain, 4, 0);
+    flag_beside_completion(plain, 0, 1);
+    flag_beside_completion(plain, 1, 0);
+
+    // two records of one cycle against one reserved
+    clear_flag();
+    reserve(pair, 1);
+    producer_reset();
+    send_group(pair, pair, -1, -1);
+    expect_flag(1, "two records in one cycle, one reserved");
+    clear_flag();
+    reserve(pair, 2);
+    producer_reset();
+    send_group(-1, -1, pair, pair);
+    expect_flag(0, "two records in one cycle, two reserved");
+    release_node(pair);
+
+    // dropped records commit nothing
+    clear_flag();
+    send_one(plain, 0, KIND_PARITY);
+    send_one(plain, 1, KIND_PARITY_NODE);
+    send_one(disabled, 2, KIND_GOOD);
+    send_one(NODES + 3, 3, KIND_GOOD);
+    expect_flag(0, "dropped records");
+    reg_check(REG_STATUS);
+    reg_write_word(REG_STATUS, 32'h0000_0003);
+
+    // A record dropped for a full region still takes one from reserved.
+    model.node[full].reads_blocked = 1;
+    send_burst(full, 4);
+    expect_flag(1, "records with no reservation");
+    clear_flag();
+    reserve(full, ROW_RECORDS);
+    producer_reset();
+    send_burst(full, ROW_RECORDS - 4);
+    wait_records_sent();
+    send_one(full, 0, KIND_GOOD);
+    expect_flag(0, "record dropped in a full region with three reserved");
+    reg_check(REG_OVERFLOW);
+    send_burst(full, 3);
+    expect_flag(0, "records dropped in a full region with the last reserved");
+    send_one(full, 1, KIND_GOOD);
+    expect_flag(1, "record dropped in a full region with none reserved");
+    reg_write_word(REG_OVERFLOW, 32'h0000_0001);
+    set_ctrl(full, 0, MAX_SIZE, 1);
+    wait_cycles(400);
+    model.node[full].reads_blocked = 0;
+    set_ctrl(full, 1, MAX_SIZE, 1);
+
+    // clear beside unreserved records
+    for (int i = 0; i < 10; i++) flag_clear_race(loose, 10 * i + pick(0, 9));
+    record_fixed_node  = loose;
+    record_fixed_every = 1;
+    record_mode        = RECORDS_FIXED;
+    wait_cycles(20);
+    record_mode = RECORDS_OFF;
+    wait_cycles(RACE + 2);
+    clear_flag();
+    expect_flag(0, "clear just after the last unreserved record");
+
+    // main reset
+    send_one(plain, 0, KIND_GOOD);
+    expect_flag(1, "record before a reset");
+    main_reset_pulse(4);
+    wait_out_of_reset(40);
+    expect_flag(0, "after a reset");
+    reg_check(REG_GUARD);
+    wait_drained(2000, "commit check");
+    check_globals();
+  endtask
+
+  // RESETS
+  task automatic b0_traffic(int nodes);
+    active.delete();
+    for (int n = 0; n < nodes; n++) begin
+      config_node(n, 3 * n, 3, pick(1, 12), 50, 0);
+      active.push_back(n);
+    end
+    request_permille  = 700;
+    request_count_min = 1;
+    request_count_max = 16;
+    record_permille   = 800;
+    request_mode      = REQUESTS_RANDOM;
+    record_mode       = RECORDS_RANDOM;
+  endtask
+
+  task automatic b0_quiet();
+    request_mode = REQUESTS_OFF;
+    while (!producer_idle()) @(stepped);
+    foreach (active[i]) set_ctrl(active[i], 1, model.node[active[i]].size, 1);
+    wait_drained(3000, "resets");
+    record_mode = RECORDS_OFF;
+    wait_cycles(20);
+  endtask
+
+  // one access queued so that it starts in the first register cycle after reg_rst_n
+  task automatic reg_reset_then(reg_access access, int hold);
+    reg_access pulse = new(0, 0, 0);
+    pulse.reset_only = 1;
+    pulse.reset_hold = hold;
+    reg_queue.push_back(pulse);
+    reg_queue.push_back(access);
+    wait_access(access);
+  endtask
+
+  // An access that starts while the main domain is still in reset is answered after it, with the values after reset.
+  task automatic first_after_main_reset(bit write, logic [11:0] addr, logic [31:0] data, int hold,
+                                        output reg_access access);
+    wait_reg_cycles(4);
+    main_reset_pulse_start(hold);
+    while (rst_n == 1'b0) @(stepped);
+    access        = new(write, addr, data);
+    access.judged = 0;
+    reg_queue.push_back(access);
+    wait_out_of_reset(40);
+    wait_access(access);
+    $display("%s of %03h from cycle %0d to %0d; rst_n high from cycle %0d, block out of reset in cycle %0d",
+             write ? "write" : "read", addr, access.start, access.ack, release_edge, left_reset);
+    verify(access.start <= release_edge + 10, $sformatf("access to %03h started in cycle %0d, rst_n high from %0d",
+                                                       addr, access.start, release_edge));
+  endtask
+
+  task automatic main_reset_pulse_start(int hold);
+    reset_request = hold;
+    @(stepped);
+    while (!main_in_reset) @(stepped);
+  endtask
+
+  task automatic test_b0reset();
+    reg_access   access;
+    logic [31:0] data;
+    int          spare = NODES - 1;
+
+    need_b0();
+    credits(32, 16, 1, 3);
+    agent_gap_max = 0;
+    start_up();
+
+    // register access in the first cycle after power-on
+    access = new(0, REG_GUARD, '0);
+    access.exact = 1;
+    reg_queue.push_back(access);
+    wait_access(access);
+    reg_check(REG_COMMIT_CHECK);
+
+    // reg_rst_n in mid-traffic keeps the guard and the flag
+    b0_traffic(8);
+    reg_write_word(node_addr(spare, NODE_REGION), region_word(40, 1));
+    set_ctrl(spare, 1, 1, 0);
+    set_guard(9);
+    send_one(spare, 0, KIND_GOOD);
+    wait_cycles(300);
+    for (int i = 0; i < 4; i++) begin
+      access       = new(0, (i % 2 == 0) ? REG_GUARD : REG_COMMIT_CHECK, '0);
+      access.exact = 1;
+      reg_reset_then(access, pick(4, 8));
+      verify(access.start - reg_released <= 10,
+             $sformatf("access to %03h started in cycle %0d, reg_rst_n high from cycle %0d", access.addr, access.start,
+                       reg_released));
+      verify(access.rdata == ((i % 2 == 0) ? 32'd9 : 32'd1),
+             $sformatf("%03h read %08h after reg_rst_n", access.addr, access.rdata));
+      wait_cycles(pick(20, 100));
+    end
+
+    // writes cut short by reg_rst_n, performed once
+    for (int i = 0; i < 6; i++) begin
+      int value = pick(0, GUARD_MAX);
+      interrupted_access(1, REG_GUARD, {28'(random32()), 4'(value)}, pick(0, 7), pick(4, 8), REG_GUARD);
+      reg_check(REG_GUARD);
+      reg_read_word(REG_GUARD, data);
+      verify(data == value, $sformatf("GUARD read %0d after a write of %0d cut short", data, value));
+      wait_cycles(pick(50, 150));
+    end
+    set_guard(9);
+    interrupted_access(1, REG_COMMIT_CHECK, 32'h0000_0001, pick(0, 7), pick(4, 8), REG_COMMIT_CHECK);
+    expect_flag(0, "clear cut short by reg_rst_n");
+    send_one(spare, 1, KIND_GOOD);
+    expect_flag(1, "record after the clear cut short");
+    access = new(1, REG_COMMIT_CHECK, 32'h0000_0001);
+    reg_reset_then(access, 4);
+    expect_flag(0, "clear in the first cycle after reg_rst_n");
+    access = new(1, REG_GUARD, 32'h0000_000c);
+    reg_reset_then(access, 4);
+    reg_check(REG_GUARD);
+    wait_cycles(200);
+    b0_quiet();
+    check_ledgers(active);
+
+    // rst_n in mid-traffic clears both, and accesses in the first cycle after it see the values after reset
+    send_one(spare, 2, KIND_GOOD);
+    expect_flag(1, "record before rst_n");
+    request_mode = REQUESTS_RANDOM;
+    record_mode  = RECORDS_RANDOM;
+    wait_cycles(pick(100, 300));
+    first_after_main_reset(0, REG_GUARD, '0, pick(4, 20), access);
+    verify(access.rdata == 0, $sformatf("GUARD read %08h in the first cycle after rst_n", access.rdata));
+    first_after_main_reset(0, REG_COMMIT_CHECK, '0, pick(4, 20), access);
+    verify(access.rdata == 0, $sformatf("COMMIT_CHECK read %08h in the first cycle after rst_n", access.rdata));
+    traffic_off();
+    reg_check(REG_GUARD);
+    reg_check(REG_COMMIT_CHECK);
+
+    // a guard written in the first cycle after rst_n holds, and traffic is judged with it
+    first_after_main_reset(1, REG_GUARD, 32'h0000_000b, pick(4, 20), access);
+    reg_check(REG_GUARD);
+    b0_traffic(8);
+    wait_cycles(400);
+    b0_quiet();
+    check_ledgers(active);
+
+    // A write under way when rst_n falls may land on either side of the reset.
+    access = new(1, REG_GUARD, 32'h0000_0006);
+    reg_queue.push_back(access);
+    while (agent_access != access) @(stepped);
+    wait_cycles(pick(0, 30));
+    main_reset_pulse(pick(4, 12));
+    wait_out_of_reset(40);
+    wait_access(access);
+    reg_read_word(REG_GUARD, data);
+    $display("guard write from cycle %0d to %0d across a reset from cycle %0d: GUARD %0d", access.start, access.ack,
+             reset_edge, data);
+    verify(data == 0 || data == 6, $sformatf("GUARD read %0d after a write of 6 across a reset", data));
+    set_guard(5);
+
+    // first access after the block leaves reset
+    main_reset_pulse_start(pick(4, 12));
+    wait_out_of_reset(40);
+    access       = new(0, REG_GUARD, '0);
+    access.exact = 1;
+    reg_queue.push_back(access);
+    wait_access(access);
+    verify(access.rdata == 0, $sformatf("GUARD read %08h after the block left reset", access.rdata));
+    b0_traffic(6);
+    set_guard(13);
+    wait_cycles(400);
+    b0_quiet();
+    check_globals();
+    reg_check(REG_COMMIT_CHECK);
+    check_ledgers(active);
+  endtask
