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
@@ -1173,7 +1183,9 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
     void'(random32());
+    if (!$value$plusargs("stepping=%s", stepping)) stepping = "a0";
     model           = new();
+    model.b0        = stepping == "b0";
     se_valid        = '0;
     dsp_resv_valid  = 1'b0;
     dsp_cpl_valid   = 1'b0;
@@ -1182,6 +1194,11 @@
     reg_req         = 1'b0;
     pt_in           = '0;
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
+    if (stepping != "a0") $display("stepping %s", stepping);
+    if (!(stepping inside {"a0", "b0"})) begin
+      fail($sformatf("unknown stepping %s", stepping));
+      finish_run(0);
+    end
     if (!(test_name inside {"workload", "random", "latency", "errors", "reset", "regreset", "registers",
                             "passthrough", "review", "stress", "models"})) begin
       fail($sformatf("unknown test %s", test_name));
