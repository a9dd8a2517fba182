diff --git a/rtl/top/hzc_apb_regs.sv b/rtl/top/hzc_apb_regs.sv
index dc15ee3..f77d38f 100644
--- a/rtl/top/hzc_apb_regs.sv
+++ b/rtl/top/hzc_apb_regs.sv
@@ -1,7 +1,8 @@
 // APB register block on the pclk side. ID and the configuration staging
 // registers answer with no wait state. Every access to a core address raises a
 // four-phase request to the clk side and ends when the acknowledge comes back,
-// or with PSLVERR as soon as we see the core in reset.
+// or with PSLVERR as soon as we see the core in reset. Bit 1 of a write crosses
+// beside bit 0 for the cull bypass in CTRL, held under the same handshake.
 module hzc_apb_regs (
   input  logic        pclk,
   input  logic        rst_n,
@@ -21,6 +22,7 @@ module hzc_apb_regs (
   output logic [3:0]  core_index,
   output logic        core_write,
   output logic        core_wdata,
+  output logic        core_wdata1,
   input  logic        core_ack,
   input  logic [31:0] core_rdata,
 
@@ -28,7 +30,7 @@ module hzc_apb_regs (
   output logic [63:0] cfg_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h485A_0100;
+  localparam logic [31:0] ID_VALUE = 32'h485A_0101;
 
   localparam logic [3:0] REG_ID          = 4'h0;
   localparam logic [3:0] REG_CTRL        = 4'h1;
@@ -163,6 +165,7 @@ module hzc_apb_regs (
       core_index  <= 4'd0;
       core_write  <= 1'b0;
       core_wdata  <= 1'b0;
+      core_wdata1 <= 1'b0;
     end else if (finish) begin
       apb_pready  <= 1'b0;
       apb_pslverr <= 1'b0;
@@ -179,6 +182,7 @@ module hzc_apb_regs (
         core_index <= index;
         core_write <= apb_pwrite;
         core_wdata <= apb_pwdata[0];
+        core_wdata1 <= apb_pwdata[1];
       end
     end
   end
diff --git a/rtl/top/hzc_combiner.sv b/rtl/top/hzc_combiner.sv
index 3b41f37..e352ac0 100644
--- a/rtl/top/hzc_combiner.sv
+++ b/rtl/top/hzc_combiner.sv
@@ -25,6 +25,7 @@ module hzc_combiner (
   input  logic       verdict_ready,
 
   output logic       credit_return,
+  input  logic       cull_bypass,
   output logic       bad_prim,
   output logic       dec_flag,
   output logic       inc_flag
@@ -40,6 +41,9 @@ module hzc_combiner (
   logic       verdict;
   logic       is_less;
   logic       is_greater;
+  logic       bypass;
+  logic       cull_test;
+  logic       accept_test;
   logic       cull;
   logic       accept;
   logic [1:0] result;
@@ -76,14 +80,24 @@ module hzc_combiner (
   assign is_less    = (east_zfunc == 3'd1) || (east_zfunc == 3'd3);
   assign is_greater = (east_zfunc == 3'd4) || (east_zfunc == 3'd6);
 
-  assign cull   = !east_untested &&
+  assign cull_test   = !east_untested &&
                   ((east_zfunc == Z_NEVER) ||
                    (is_less && farther && !inc_flag) ||
                    (is_greater && nearer && !dec_flag));
-  assign accept = !east_untested && !cull &&
+  assign accept_test = !east_untested && !cull_test &&
                   ((east_zfunc == Z_ALWAYS) ||
                    (is_less && nearer && !dec_flag) ||
                    (is_greater && farther && !inc_flag));
+  // The cull bypass turns cull and accept into draw for every verdict formed
+  // while it is set, and the hazard flags below follow the verdict that leaves.
+  // It comes from the core registers at the other end of the die, so it is
+  // registered here first and acts one cycle after CTRL is written.
+  always_ff @(posedge clk) begin
+    bypass <= cull_bypass;
+  end
+
+  assign cull   = cull_test && !bypass;
+  assign accept = accept_test && !bypass;
   assign result = east_untested ? 2'd3 : {accept, cull};
 
   assign new_verdict = {result, east_tag};
diff --git a/rtl/top/hzc_core_regs.sv b/rtl/top/hzc_core_regs.sv
index 0c9af24..e840446 100644
--- a/rtl/top/hzc_core_regs.sv
+++ b/rtl/top/hzc_core_regs.sv
@@ -2,6 +2,8 @@
 // a read captures STATUS or a counter, CTRL starts a sweep and CFG_WRITE writes
 // a table or rate map word, the last two only once the fill has ended and the
 // remap is idle. The acknowledge stays high until the request has fallen.
+// Every CTRL write also sets the cull bypass from bit 1 of its data, in the
+// cycle in which the core acts on it; STATUS bit 4 reads the bypass back.
 module hzc_core_regs (
   input  logic             clk,
   input  logic             rst_n,
@@ -11,6 +13,7 @@ module hzc_core_regs (
   input  logic [3:0]       core_index,
   input  logic             core_write,
   input  logic             core_wdata,
+  input  logic             core_wdata1,
   output logic             core_ack,
   output logic [31:0]      core_rdata,
   input  logic [10:0]      stage_addr,
@@ -26,6 +29,7 @@ module hzc_core_regs (
   output logic [7:0]       cfg_addr,
   output logic [63:0]      cfg_data,
   output logic             cfg_sweep,
+  output logic             cull_bypass,
   input  logic             cfg_busy
 );
 
@@ -77,6 +81,17 @@ module hzc_core_regs (
     end
   end
 
+  // cull bypass
+  // The reset acts asynchronously, so that the register may be clocked behind
+  // a clock gate that stays closed while the core is in reset.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cull_bypass <= 1'b0;
+    end else if (act && core_write && (core_index == REG_CTRL)) begin
+      cull_bypass <= core_wdata1;
+    end
+  end
+
   // sweep state
   // cfg_busy follows the start pulse after a few cycles, so the sweep counts as
   // running from the pulse until cfg_busy has been seen high and then low.
@@ -96,7 +111,7 @@ module hzc_core_regs (
   end
 
   // read data
-  assign status = {28'd0, inc_flag, dec_flag, sweep_running, fill_done};
+  assign status = {27'd0, cull_bypass, inc_flag, dec_flag, sweep_running, fill_done};
 
   always_comb begin
     if (core_write) begin
diff --git a/rtl/top/hzc_top.sv b/rtl/top/hzc_top.sv
index cc9717d..c5ae476 100644
--- a/rtl/top/hzc_top.sv
+++ b/rtl/top/hzc_top.sv
@@ -131,6 +131,8 @@ module hzc_top (
   logic [3:0]        core_index;
   logic              core_write;
   logic              core_wdata;
+  logic              core_wdata1;
+  logic              cull_bypass;
   logic              core_ack;
   logic [31:0]       core_rdata;
   logic [10:0]       stage_addr;
@@ -407,6 +409,7 @@ module hzc_top (
     .verdict_data  (verdict_data),
     .verdict_ready (verdict_ready),
     .credit_return (credit_return),
+    .cull_bypass   (cull_bypass),
     .bad_prim      (bad_prim),
     .dec_flag      (dec_flag),
     .inc_flag      (inc_flag)
@@ -444,6 +447,7 @@ module hzc_top (
     .core_index (core_index),
     .core_write (core_write),
     .core_wdata (core_wdata),
+    .core_wdata1(core_wdata1),
     .core_ack   (core_ack),
     .core_rdata (core_rdata),
     .cfg_addr   (stage_addr),
@@ -458,6 +462,7 @@ module hzc_top (
     .core_index(core_index),
     .core_write(core_write),
     .core_wdata(core_wdata),
+    .core_wdata1(core_wdata1),
     .core_ack  (core_ack),
     .core_rdata(core_rdata),
     .stage_addr(stage_addr),
@@ -471,6 +476,7 @@ module hzc_top (
     .cfg_addr  (cfg_addr),
     .cfg_data  (cfg_data),
     .cfg_sweep (cfg_sweep),
+    .cull_bypass(cull_bypass),
     .cfg_busy  (cfg_busy)
   );
 
diff --git a/tb/hzc_model.sv b/tb/hzc_model.sv
index eb606c3..81ebb50 100644
--- a/tb/hzc_model.sv
+++ b/tb/hzc_model.sv
@@ -181,15 +181,18 @@ package hzc_model_pkg;
     int         cell_list  [4][64];
     longint     seen_floor;
     bit [3:0]   forced;
+    int         first_setting;
   endclass
 
-  // Flags after a point of the command stream, items [0, seen) applied
+  // Flags after a point of the command stream, items [0, seen) applied, and
+  // the latest CTRL write whose bypass setting the verdicts so far have used
   typedef struct packed {
     longint   seen;
     bit       dec;
     bit       inc;
     bit [7:0] dec_tag;
     bit [7:0] inc_tag;
+    int       setting;
   } hzc_flags;
 
   function automatic hzc_flags marker_seen(hzc_flags state, bit [7:0] t);
@@ -225,6 +228,15 @@ package hzc_model_pkg;
     hzc_flags         states [$];
     hzc_prim          outstanding [$];
 
+    // Cull bypass of each CTRL write since the core reset, entry 0 the reset
+    // value. A verdict may use any setting from the latest write whose access
+    // had ended when its primitive was taken up to the latest write begun, and
+    // the settings that the verdicts use never go back. The bench reports a
+    // write as begun once its access is over, when it is known from what time
+    // the core can have acted on it, and holds the verdicts left meanwhile.
+    bit               bypass_setting [$];
+    int               bypass_ended;
+
     bit [31:0]        count_prim;
     bit [31:0]        count_draw;
     bit [31:0]        count_cull;
@@ -251,6 +263,8 @@ package hzc_model_pkg;
     bit [3:0]         judged_possible;
     bit               judged_match;
     bit               judged_unsafe;
+    bit               judged_choice;
+    bit [1:0]         judged_bypass;
     int               last_result;
     int               last_windows;
     int               last_latency;
@@ -299,7 +313,11 @@ package hzc_model_pkg;
       start.inc     = 0;
       start.dec_tag = 0;
       start.inc_tag = 0;
+      start.setting = 0;
       states.push_back(start);
+      bypass_setting.delete();
+      bypass_setting.push_back(0);
+      bypass_ended   = 0;
       count_prim     = 0;
       count_draw     = 0;
       count_cull     = 0;
@@ -326,6 +344,20 @@ package hzc_model_pkg;
       return (code == 2'd3) ? 0 : int'(code);
     endfunction
 
+    // CTRL write: its begin as the bench reports it, then the end of its access
+    function int ctrl_write_begin(bit bypass);
+      bypass_setting.push_back(bypass);
+      return bypass_setting.size() - 1;
+    endfunction
+
+    function void ctrl_write_end(int index);
+      if (index > bypass_ended && index < bypass_setting.size()) bypass_ended = index;
+    endfunction
+
+    function bit bypass_now();
+      return bypass_setting[bypass_setting.size() - 1];
+    endfunction
+
     function longint item_total();
       return item_base + items.size();
     endfunction
@@ -407,6 +439,7 @@ package hzc_model_pkg;
       prim.tag        = data[7:0];
       prim.forced     = force_next;
       force_next      = 0;
+      prim.first_setting = bypass_ended;
       prim.windows    = 1;
       prim.window[0]  = 0;
       prim.cell_mask[0] = 0;
@@ -673,16 +706,23 @@ package hzc_model_pkg;
     function void tick(longint now);
       longint    target;
       longint    lowest;
+      int        setting_floor;
       hzc_flags  kept [$];
       if (outstanding.size() > 0) begin
         hzc_prim oldest;
         oldest = outstanding[0];
         target = oldest.seen_floor;
+        setting_floor = oldest.first_setting;
       end else begin
         target = items_until(now - 10);
+        setting_floor = bypass_ended;
+      end
+      for (int i = 0; i < states.size(); i++) begin
+        hzc_flags state;
+        state = (states[i].seen < target) ? advance(states[i], target) : states[i];
+        if (state.setting < setting_floor) state.setting = setting_floor;
+        kept.push_back(state);
       end
-      for (int i = 0; i < states.size(); i++)
-        kept.push_back((states[i].seen < target) ? advance(states[i], target) : states[i]);
       prune(kept);
       states = kept;
       lowest = item_total();
@@ -883,10 +923,13 @@ package hzc_model_pkg;
       judged_possible = 0;
       judged_match    = 0;
       judged_unsafe   = 0;
+      judged_choice   = 0;
+      judged_bypass   = 0;
       reach    = new[last + 1];
       previous = new[last + 1];
       for (int s = 0; s < states.size(); s++) begin
         int       lowest;
+        int       first;
         hzc_flags flags;
         lowest = int'(((prim.seen_floor > states[s].seen) ? prim.seen_floor : states[s].seen) - item_base);
         if (lowest > last) lowest = last;
@@ -918,26 +961,40 @@ package hzc_model_pkg;
           end
         end
 
-        // Flags at the last window, then the verdict
+        // Settings open to this primitive; of a run of equal ones only the last
+        // is kept, which allows every later verdict that the others allow
+        first = (states[s].setting > prim.first_setting) ? states[s].setting : prim.first_setting;
+        for (int p = first; p < bypass_setting.size(); p++)
+          if (bypass_setting[p] != bypass_setting[first]) judged_choice = 1;
+
+        // Flags at the last window, then the verdict under each setting
         flags = states[s];
         for (int r = lowest; r <= last; r++) begin
           flags = advance(flags, item_base + r);
           for (int t = 0; t < 16; t++) begin
-            int expected;
+            int plain;
             if (!reach[r][t]) continue;
-            if (prim.untested) expected = RESULT_UNTESTED;
-            else expected = result_of(prim.z_func, t[1], t[0], flags.dec, flags.inc);
-            if (prim.forced[result]) expected = result;
-            judged_possible[expected] = 1;
-            if (expected != result) continue;
-            if (prim.forced == 0 && !holds_on_truth(prim.z_func, result, t[2], t[3])) begin
-              judged_unsafe = 1;
-              continue;
-            end
-            judged_match = 1;
-            begin
+            if (prim.untested) plain = RESULT_UNTESTED;
+            else plain = result_of(prim.z_func, t[1], t[0], flags.dec, flags.inc);
+            for (int p = first; p < bypass_setting.size(); p++) begin
+              int       expected;
               hzc_flags after;
-              after = flags;
+              if (p + 1 < bypass_setting.size() && bypass_setting[p + 1] == bypass_setting[p]) continue;
+              expected = plain;
+              if (bypass_setting[p] && (plain == RESULT_CULL || plain == RESULT_ACCEPT)) expected = RESULT_DRAW;
+              if (prim.forced[result]) expected = result;
+              judged_possible[expected] = 1;
+              if (expected != result) continue;
+              if (prim.forced == 0 && !holds_on_truth(prim.z_func, result, t[2], t[3])) begin
+                judged_unsafe = 1;
+                continue;
+              end
+              judged_match = 1;
+              judged_bypass[bypass_setting[p]] = 1;
+
+              // The flags follow the verdict that leaves
+              after         = flags;
+              after.setting = p;
               if (result != RESULT_CULL) begin
                 if (lowers_depth(prim.z_func)) begin
                   after.dec     = 1;
diff --git a/tb/hzc_reset_tb.sv b/tb/hzc_reset_tb.sv
index 13dcedf..ab44675 100644
--- a/tb/hzc_reset_tb.sv
+++ b/tb/hzc_reset_tb.sv
@@ -10,6 +10,7 @@ module hzc_reset_tb;
   localparam real RESET_NS    = 40.0;
   localparam int  FILL_LIMIT  = 400;
   localparam int  IDLE_CYCLES = 40;
+  localparam int  APB_WAIT_LIMIT = 64;
 
   // Ports
   logic         clk;
@@ -90,6 +91,8 @@ module hzc_reset_tb;
   real   ready_rise;
   real   core_release;
   real   apb_release;
+  logic [31:0] status;
+  bit          status_ended;
 
   // Clocks, pclk at an odd phase to clk
   initial begin
@@ -130,6 +133,30 @@ module hzc_reset_tb;
     for (int index = first; index <= last; index++) armed[index] = 1;
   endtask
 
+  // APB read of one register, the data taken in the cycle that ends it
+  // The wait is bounded, since a broken ready would otherwise hold the run.
+  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit ended);
+    int waited;
+    @(posedge pclk);
+    #0.1;
+    apb_psel    = 1;
+    apb_paddr   = address;
+    apb_pwrite  = 0;
+    @(posedge pclk);
+    #0.1;
+    apb_penable = 1;
+    waited      = 0;
+    do begin
+      @(posedge pclk);
+      waited++;
+    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
+    ended = (apb_pready === 1'b1);
+    data  = apb_prdata;
+    #0.1;
+    apb_psel    = 0;
+    apb_penable = 0;
+  endtask
+
   initial begin
     real asserted;
     int  edges;
@@ -205,6 +232,17 @@ module hzc_reset_tb;
                $rtoi((ready_rise - core_release) / CLK_PERIOD + 0.5));
     end
     repeat (IDLE_CYCLES) @(posedge clk);
+
+    // The cull bypass sits inside the core and reads back as STATUS bit 4
+    apb_read(12'h008, status, status_ended);
+    $display("STATUS reads %h after reset", status);
+    if (failures == 0 && !status_ended) begin
+      failures++;
+      first_failure = $sformatf("the STATUS read after reset did not end in %0d pclk cycles", APB_WAIT_LIMIT);
+    end else if (failures == 0 && status[4] !== 1'b0) begin
+      failures++;
+      first_failure = $sformatf("the cull bypass reads %b in STATUS bit 4 after reset", status[4]);
+    end
     @(negedge clk);
 
     $display("%0d output checks at clk and pclk edges", checks);
diff --git a/tb/hzc_tb.sv b/tb/hzc_tb.sv
index 630df6e..92f6935 100644
--- a/tb/hzc_tb.sv
+++ b/tb/hzc_tb.sv
@@ -20,7 +20,7 @@ module hzc_tb;
   localparam bit [11:0] ADDR_COUNT_UPDATE   = 12'h034;
   localparam bit [11:0] ADDR_BAD_PRIM       = 12'h038;
   localparam bit [11:0] ADDR_BAD_UPDATE     = 12'h03C;
-  localparam bit [31:0] ID_VALUE            = 32'h485A_0100;
+  localparam bit [31:0] ID_VALUE            = 32'h485A_0101;
 
   localparam bit [23:0] FAR_Z  = 24'hF00000;
   localparam bit [23:0] NEAR_Z = 24'h080000;
@@ -446,9 +446,31 @@ module hzc_tb;
   int        ready_after_min;
   int        ready_after_max;
   bit [31:0] counter_history [32][8];
+  int        switch_off_only;
+  int        switch_on_only;
+
+  // CTRL write not yet reported to the model, and the verdicts held meanwhile
+  typedef struct {
+    longint   edge_seen;
+    realtime  time_seen;
+    bit [9:0] data;
+  } verdict_record;
+
+  // The core acts on a write at most four pclk cycles before the edge that
+  // completes its access: two synchronizer flops, PREADY registered, then that
+  // edge. One cycle more is allowed for a slower synchronizer.
+  localparam realtime CTRL_ACT_LEAD = 50.0;
+
+  bit            ctrl_open;
+  bit            ctrl_bypass;
+  realtime       ctrl_setup_time;
+  verdict_record verdict_hold [$];
+  int            early_verdicts;
+  int            early_decided;
 
   always @(negedge rst_n) if (model != null) begin
     rst_fell   = 1;
+    if (ctrl_open) ctrl_write_close(ctrl_setup_time, 0);
     reset_edge = cycle;
     ready_edge = 64'h7fff_ffff_ffff;
     model.core_reset();
@@ -490,28 +512,19 @@ module hzc_tb;
           if (first_ready_edge > ready_after_max) ready_after_max = int'(first_ready_edge);
         end
       end
+
+      // A held verdict older than CTRL_ACT_LEAD and a clk cycle came before the
+      // core can have acted on the open CTRL write, so the model judges it on
+      // the old setting alone
+      while (verdict_hold.size() > 0 && $realtime - verdict_hold[0].time_seen >= CTRL_ACT_LEAD + period_ns)
+        judge_held();
+
       if (verdict_valid && verdict_ready) begin
         if ($isunknown(verdict_data)) fail("verdict_data unknown");
-        else if (!model.check_verdict(cycle, verdict_data)) fail(model.message);
         else begin
           last_verdict_tag = verdict_data[7:0];
-          if (expect_tag.size() > 0 && expect_tag[0] == verdict_data[7:0]) begin
-            if (verdict_data[9:8] != 2'(expect_result[0]))
-              fail($sformatf("directed case: %s for tag %0d, intended %s", result_name(verdict_data[9:8]),
-                             verdict_data[7:0], result_name(expect_result[0])));
-            void'(expect_tag.pop_front());
-            void'(expect_result.pop_front());
-            directed_checked++;
-          end
-          if (model.last_windows == 0) begin
-            if (model.last_latency > latency_untested_max) latency_untested_max = model.last_latency;
-          end else if (model.last_latency > latency_tested_max) latency_tested_max = model.last_latency;
-          if (latency_limit > 0 && model.last_latency > latency_limit)
-            fail($sformatf("latency %0d over %0d for tag %0d", model.last_latency, latency_limit,
-                           verdict_data[7:0]));
-          if (latency_exact && model.last_windows > 0 && model.last_latency != 10 + model.last_windows)
-            fail($sformatf("latency %0d for %0d windows, expected %0d (tag %0d)", model.last_latency,
-                           model.last_windows, 10 + model.last_windows, verdict_data[7:0]));
+          if (ctrl_open) verdict_hold.push_back('{cycle, $realtime, verdict_data});
+          else judge_verdict(cycle, verdict_data);
         end
         last_verdict_edge = cycle;
       end
@@ -534,6 +547,56 @@ module hzc_tb;
     end
   end
 
+  // Verdict checks once the model holds every CTRL write that may apply
+  function automatic void judge_verdict(longint edge_seen, bit [9:0] data);
+    if (!model.check_verdict(edge_seen, data)) begin
+      fail((edge_seen == cycle) ? model.message : $sformatf("%s, verdict at edge %0d", model.message, edge_seen));
+      return;
+    end
+    if (model.judged_choice && model.judged_bypass == 2'b01) switch_off_only++;
+    if (model.judged_choice && model.judged_bypass == 2'b10) switch_on_only++;
+
+    // old setting alone
+    if (ctrl_open) begin
+      early_verdicts++;
+      if (data[9:8] == RESULT_CULL || data[9:8] == RESULT_ACCEPT) early_decided++;
+    end
+    if (expect_tag.size() > 0 && expect_tag[0] == data[7:0]) begin
+      if (data[9:8] != 2'(expect_result[0]))
+        fail($sformatf("directed case: %s for tag %0d, intended %s", result_name(data[9:8]), data[7:0],
+                       result_name(expect_result[0])));
+      void'(expect_tag.pop_front());
+      void'(expect_result.pop_front());
+      directed_checked++;
+    end
+    if (model.last_windows == 0) begin
+      if (model.last_latency > latency_untested_max) latency_untested_max = model.last_latency;
+    end else if (model.last_latency > latency_tested_max) latency_tested_max = model.last_latency;
+    if (latency_limit > 0 && model.last_latency > latency_limit)
+      fail($sformatf("latency %0d over %0d for tag %0d", model.last_latency, latency_limit, data[7:0]));
+    if (latency_exact && model.last_windows > 0 && model.last_latency != 10 + model.last_windows)
+      fail($sformatf("latency %0d for %0d windows, expected %0d (tag %0d)", model.last_latency,
+                     model.last_windows, 10 + model.last_windows, data[7:0]));
+  endfunction
+
+  function automatic void judge_held();
+    verdict_record record;
+    record = verdict_hold.pop_front();
+    judge_verdict(record.edge_seen, record.data);
+  endfunction
+
+  // The open CTRL write reaches the model as begun at begin_time: held
+  // verdicts from before then are judged on the old setting alone, the rest
+  // may take either. Ended marks the access as ended OKAY.
+  function automatic void ctrl_write_close(realtime begin_time, bit ended);
+    int index;
+    while (verdict_hold.size() > 0 && verdict_hold[0].time_seen < begin_time) judge_held();
+    index     = model.ctrl_write_begin(ctrl_bypass);
+    ctrl_open = 0;
+    while (verdict_hold.size() > 0) judge_held();
+    if (ended) model.ctrl_write_end(index);
+  endfunction
+
   // APB master
   longint    pclk_edge;
   bit        apb_done;
@@ -558,6 +621,10 @@ module hzc_tb;
 
   always @(negedge presetn) if (model != null) begin
     presetn_fell    = 1;
+
+    // An aborted CTRL write may still reach the core at any later time
+    if (ctrl_open) ctrl_write_close(ctrl_setup_time, 0);
+
     cfg_addr_shadow = 0;
     cfg_lo_shadow   = 0;
     cfg_hi_shadow   = 0;
@@ -572,6 +639,12 @@ module hzc_tb;
         apb_rdata_seen = apb_prdata;
         apb_err_seen   = apb_pslverr;
         apb_end_edge   = pclk_edge;
+
+        // Here rather than in apb_access, which resumes half a pclk cycle
+        // later: primitives taken from the next clk edge on need the new bypass
+        if (ctrl_open)
+          ctrl_write_close((ctrl_setup_time > $realtime - CTRL_ACT_LEAD) ? ctrl_setup_time :
+                           $realtime - CTRL_ACT_LEAD, !apb_pslverr);
       end
     end
     presetn_fell = 0;
@@ -596,6 +669,12 @@ module hzc_tb;
     apb_paddr   = address;
     apb_pwdata  = wdata;
     setup_edge  = pclk_edge;
+    if (ctrl_open) ctrl_write_close(ctrl_setup_time, 0);
+    if (write && address[11:2] == 10'h001) begin
+      ctrl_open       = 1;
+      ctrl_bypass     = wdata[1];
+      ctrl_setup_time = $realtime;
+    end
     @(negedge pclk);
     if (!apb_abort) apb_penable = 1;
     while (!apb_done && !apb_abort) begin
@@ -705,8 +784,9 @@ module hzc_tb;
   task automatic check_status();
     bit [31:0] data;
     apb_read(ADDR_STATUS, data);
-    if (data[31:4] != 0 || data[0] != 1'b1 || data[1] != sweep_on)
-      fail($sformatf("STATUS %08h, fill done 1 and sweep %0d expected", data, sweep_on));
+    if (data[31:5] != 0 || data[0] != 1'b1 || data[1] != sweep_on || data[4] != model.bypass_now())
+      fail($sformatf("STATUS %08h, fill done 1, sweep %0d and bypass %0d expected", data, sweep_on,
+                     model.bypass_now()));
     else if (!model.flags_agree(data[2], data[3]))
       fail($sformatf("STATUS flags dec %0d inc %0d not allowed by the verdicts", data[2], data[3]));
   endtask
@@ -997,11 +1077,11 @@ module hzc_tb;
     cycles(18);
   endtask
 
-  task automatic start_sweep();
+  task automatic start_sweep(input bit bypass = 0);
     bit [31:0] unused;
     model.sweep_start();
     sweep_on = 1;
-    apb_plain(1, ADDR_CTRL, 32'h1, unused);
+    apb_plain(1, ADDR_CTRL, {30'd0, bypass, 1'b1}, unused);
   endtask
 
   // Sweep steps wait behind primitives, so traffic is kept light to end the sweep
@@ -2598,6 +2678,317 @@ module hzc_tb;
     apb_read(ADDR_STATUS, data);
   endtask
 
+  // Cull bypass
+  task automatic write_bypass(input bit setting);
+    bit [31:0] unused;
+    apb_plain(1, ADDR_CTRL, {30'($urandom), setting, 1'b0}, unused);
+  endtask
+
+  // CTRL and STATUS read back. Each read carries write data with bit 0 set and
+  // bit 1 the opposite of the bypass, so a read taken as a write would show.
+  task automatic bypass_expect(input bit bypass, output bit [31:0] data);
+    apb_plain(0, ADDR_CTRL, {30'($urandom), !bypass, 1'b1}, data);
+    if (data != 0) fail($sformatf("CTRL read gave %08h", data));
+    apb_plain(0, ADDR_STATUS, {30'($urandom), !bypass, 1'b1}, data);
+    if (data[31:5] != 0 || data[4] != bypass || data[1] != sweep_on || data[0] != 1'b1)
+      fail($sformatf("STATUS %08h, fill done 1, sweep %0d and bypass %0d expected", data, sweep_on, bypass));
+    else if (!model.flags_agree(data[2], data[3]))
+      fail($sformatf("STATUS flags dec %0d inc %0d not allowed by the verdicts", data[2], data[3]));
+  endtask
+
+  task automatic status_expect(input bit bypass, input bit dec, input bit inc);
+    bit [31:0] data;
+    bypass_expect(bypass, data);
+    if (data[3:2] != {inc, dec})
+      fail($sformatf("STATUS flags dec %0d inc %0d, expected %0d and %0d", data[2], data[3], dec, inc));
+  endtask
+
+  task automatic read_counts(output bit [31:0] counts [8]);
+    for (int k = 0; k < 8; k++) apb_read(12'h20 + 12'(4 * k), counts[k]);
+  endtask
+
+  // Box inside cell (30, 30) of the left eye, which bypass_cell stores at 0x400000 to 0x500000
+  function automatic bit [111:0] cell_box(bit [23:0] z, int z_func);
+    return make_prim(0, 482, 490, 482, 490, z, z, z_func);
+  endfunction
+
+  task automatic bypass_cell();
+    set_cell(0, 30, 30, 24'h400000, 24'h500000);
+    marker_now();
+    wait_updates();
+  endtask
+
+  // Nine primitives after a marker, the flags building up from clear. With the
+  // bypass on, the LESS and GREATER would-be culls leave as draws and set dec
+  // and inc, so the accepts after them would be draws even without it.
+  task automatic bypass_batch(input bit bypass);
+    bit [31:0] start_counts [8];
+    bit [31:0] end_counts [8];
+    int        expected [8];
+    marker_now();
+    wait_updates();
+    cycles(12);
+    read_counts(start_counts);
+    send_expect(cell_box(FAR_Z, Z_NEVER), bypass ? RESULT_DRAW : RESULT_CULL);
+    send_expect(cell_box(FAR_Z, Z_LESS), bypass ? RESULT_DRAW : RESULT_CULL);
+    send_expect(cell_box(NEAR_Z, Z_GREATER), bypass ? RESULT_DRAW : RESULT_CULL);
+    send_expect(cell_box(NEAR_Z, Z_LESS), bypass ? RESULT_DRAW : RESULT_ACCEPT);
+    send_expect(cell_box(FAR_Z, Z_GREATER), bypass ? RESULT_DRAW : RESULT_ACCEPT);
+    send_expect(cell_box(NEAR_Z, Z_ALWAYS), bypass ? RESULT_DRAW : RESULT_ACCEPT);
+    send_expect(cell_box(NEAR_Z, Z_EQUAL), RESULT_DRAW);
+    send_expect(make_prim(0, 490, 482, 482, 490, FAR_Z, FAR_Z, Z_LESS), RESULT_UNTESTED);
+    send_expect(make_prim(0, -4096, 4095, 0, 10, FAR_Z, FAR_Z, Z_NEVER), RESULT_UNTESTED);
+    drain();
+    cycles(20);
+    read_counts(end_counts);
+
+    // Counter steps: prim, draw, cull, accept, untested, update, bad prim, bad update
+    expected = '{9, bypass ? 7 : 1, bypass ? 0 : 3, bypass ? 0 : 3, 2, 0, 1, 0};
+    for (int k = 0; k < 8; k++)
+      if (end_counts[k] - start_counts[k] != 32'(expected[k]))
+        fail($sformatf("counter %03h stepped by %0d over the batch, expected %0d", 12'h20 + 12'(4 * k),
+                       end_counts[k] - start_counts[k], expected[k]));
+    status_expect(bypass, 1, 1);
+  endtask
+
+  // A would-be cull under the bypass leaves as draw and sets the flags of its
+  // z_func, which the next primitive sees with the bypass off again
+  task automatic bypass_hazards();
+    marker_now();
+    write_bypass(1);
+    probe_expect(cell_box(FAR_Z, Z_LESS), RESULT_DRAW);
+    status_expect(1, 1, 0);
+    write_bypass(0);
+    probe_expect(cell_box(NEAR_Z, Z_LESS), RESULT_DRAW);
+    marker_now();
+    probe_expect(cell_box(NEAR_Z, Z_LESS), RESULT_ACCEPT);
+    status_expect(0, 1, 0);
+
+    marker_now();
+    write_bypass(1);
+    probe_expect(cell_box(NEAR_Z, Z_GREATER), RESULT_DRAW);
+    status_expect(1, 0, 1);
+    write_bypass(0);
+    probe_expect(cell_box(FAR_Z, Z_LESS), RESULT_DRAW);
+    marker_now();
+    probe_expect(cell_box(FAR_Z, Z_LESS), RESULT_CULL);
+    status_expect(0, 0, 0);
+
+    // NEVER sets no flag, drawn or culled
+    write_bypass(1);
+    probe_expect(cell_box(FAR_Z, Z_NEVER), RESULT_DRAW);
+    status_expect(1, 0, 0);
+    write_bypass(0);
+    probe_expect(cell_box(NEAR_Z, Z_LESS), RESULT_ACCEPT);
+    status_expect(0, 1, 0);
+  endtask
+
+  // Back to back, one window each and no update: the same primitives must take
+  // the same cycles with the bypass off and on
+  task automatic bypass_spacing(input bit bypass, output longint span);
+    longint start;
+    write_bypass(bypass);
+    marker_now();
+    wait_updates();
+    cycles(12);
+    latency_exact = 1;
+    latency_limit = 16;
+    start = cycle;
+    for (int k = 0; k < 40; k++) begin
+      int x0;
+      int y0;
+      x0 = 128 * (k % 11) + 3 * k % 100;
+      y0 = 128 * ((k / 11) % 11) + 5;
+      case (k % 4)
+        0: prim_queue.push_back(make_prim(0, x0, x0 + 20, y0, y0 + 30, FAR_Z, FAR_Z, Z_NEVER));
+        1: prim_queue.push_back(make_prim(1, x0, x0 + 20, y0, y0 + 30, NEAR_Z, NEAR_Z, Z_ALWAYS));
+        2: prim_queue.push_back(cell_box(FAR_Z, Z_LESS));
+        default: prim_queue.push_back(cell_box(NEAR_Z, Z_GREATER));
+      endcase
+    end
+    drain();
+    span = cycle - start;
+    latency_exact = 0;
+    latency_limit = 0;
+  endtask
+
+  // Dense stream: culls and accepts by z_func anywhere, LESS and GREATER on the
+  // stored cell, and malformed ones
+  function automatic bit [111:0] switch_prim();
+    int x0, x1, y0, y1;
+    pick_span($urandom_range(10, 0), $urandom_range(2, 1), x0, x1);
+    pick_span($urandom_range(10, 0), $urandom_range(2, 1), y0, y1);
+    case ($urandom_range(7, 0))
+      0, 1:    return make_prim(1'($urandom_range(1, 0)), x0, x1, y0, y1, FAR_Z, FAR_Z, Z_NEVER);
+      2, 3:    return make_prim(1'($urandom_range(1, 0)), x0, x1, y0, y1, NEAR_Z, NEAR_Z, Z_ALWAYS);
+      4:       return cell_box(FAR_Z, Z_LESS);
+      5:       return cell_box(NEAR_Z, Z_GREATER);
+      6:       return cell_box(NEAR_Z, Z_LESS);
+      default: return make_prim(0, x1 + 1, x0, y0, y1, FAR_Z, FAR_Z, Z_LEQUAL);
+    endcase
+  endfunction
+
+  // A CTRL write begun while the stream runs. Verdicts handed over before its
+  // setup phase must keep the old setting and primitives taken after its end
+  // must get the new one, which the model holds; the stream must also show
+  // verdicts between the two that only one setting explains, on each side.
+  task automatic switch_in_flight(input bit bypass, input int ready, input int length);
+    switch_off_only = 0;
+    switch_on_only  = 0;
+    ready_percent   = ready;
+    stall_percent   = (ready < 100) ? 20 : 0;
+    for (int k = 0; k < length; k++) prim_queue.push_back(switch_prim());
+    cycles($urandom_range(60, 20));
+    write_bypass(bypass);
+    drain();
+    $display("COVER switch to %0d with ready %0d%%: %0d verdicts only off, %0d only on", bypass, ready,
+             switch_off_only, switch_on_only);
+    if (switch_off_only == 0 || switch_on_only == 0)
+      fail($sformatf("switch to %0d: %0d verdicts only off and %0d only on while the write was open", bypass,
+                     switch_off_only, switch_on_only));
+    ready_percent = 100;
+    stall_percent = 0;
+  endtask
+
+  task automatic run_bypass();
+    longint    span_off;
+    longint    span_on;
+    longint    wait_start;
+    bit [31:0] data;
+    bit        written;
+
+    apb_expect(ADDR_ID, ID_VALUE);
+    status_expect(0, 0, 0);
+    bypass_cell();
+
+    // Directed verdicts, counters and flags, off, on and off again
+    bypass_batch(0);
+    write_bypass(1);
+    status_expect(1, 1, 1);
+    bypass_batch(1);
+    write_bypass(0);
+    bypass_batch(0);
+    bypass_hazards();
+
+    // Rate and latency
+    bypass_spacing(0, span_off);
+    bypass_spacing(1, span_on);
+    $display("COVER spacing %0d cycles off, %0d on", span_off, span_on);
+    if (span_on != span_off || span_off > 60)
+      fail($sformatf("40 primitives took %0d cycles with the bypass off and %0d with it on", span_off, span_on));
+
+    // Switches with primitives in flight, markers alongside
+    marker_percent = 100;
+    upd_mode       = 1;
+    upd_period     = 8;
+    prim_offer     = 100;
+    switch_in_flight(0, 100, 160);
+    switch_in_flight(1, 100, 160);
+    switch_in_flight(0, 50, 120);
+    switch_in_flight(1, 50, 120);
+    switch_in_flight(0, 100, 160);
+
+    // A sweep start waits for the running sweep and sets the bypass as it
+    // starts. No update may meet the two sweeps, so that the second finds
+    // nothing to do and the model can count the two as one.
+    upd_mode = 0;
+    wait_updates();
+    switch_off_only = 0;
+    switch_on_only  = 0;
+    start_sweep(0);
+    prim_offer     = 30;
+    written        = 0;
+    early_verdicts = 0;
+    early_decided  = 0;
+    wait_start     = pclk_edge;
+    fork
+      begin
+        apb_plain(1, ADDR_CTRL, 32'h3, data);
+        written = 1;
+      end
+      begin
+        while (!written) begin
+          if (prim_queue.size() < 2) prim_queue.push_back(switch_prim());
+          @(negedge clk);
+        end
+      end
+    join
+    for (int k = 0; k < 40; k++) prim_queue.push_back(switch_prim());
+    wait_sweep(600);
+    drain();
+    $display("COVER sweep start: %0d verdicts only off, %0d only on", switch_off_only, switch_on_only);
+    if (switch_off_only == 0 || switch_on_only == 0)
+      fail($sformatf("sweep start: %0d verdicts only off and %0d only on while the write was open",
+                     switch_off_only, switch_on_only));
+
+    // The write waited behind the sweep; what left well before its end must
+    // have been judged on the old setting alone, culls and accepts among it
+    $display("COVER sweep start: access of %0d pclk cycles, %0d verdicts on the old bypass alone, %0d decided",
+             apb_end_edge - wait_start, early_verdicts, early_decided);
+    if (early_decided == 0)
+      fail("sweep start: no cull or accept judged on the old bypass alone while the write waited");
+    check_status();
+    start_sweep(0);
+    wait_sweep(600);
+    check_status();
+
+    // Random traffic with updates and markers, the bypass switched on and off in it
+    default_mix();
+    area_both_eyes   = 1;
+    area_wx0         = 2;
+    area_wx1         = 3;
+    area_wy0         = 6;
+    area_wy1         = 7;
+    map_rate_percent = 100;
+    marker_percent   = 30;
+    prime_windows(0, 2, 3, 6, 7);
+    prime_windows(1, 2, 3, 6, 7);
+    prim_auto         = 1;
+    prim_offer        = 80;
+    ready_percent     = 80;
+    stall_percent     = 5;
+    upd_mode          = 2;
+    upd_burst_percent = 15;
+    cycles(300);
+    write_bypass(1);
+    cycles(500);
+    upd_mode = 0;
+    quiesce();
+    check_counters();
+    check_status();
+    prim_auto = 1;
+    upd_mode  = 2;
+    cycles(200);
+    write_bypass(0);
+    cycles(300);
+    upd_mode      = 0;
+    ready_percent = 100;
+    stall_percent = 0;
+    quiesce();
+    check_counters();
+    check_status();
+
+    // An APB reset keeps the bypass; a core reset clears it. No APB access may
+    // come between the write and the core reset, so that a bypass taken from
+    // the request lines after the reset would show.
+    write_bypass(1);
+    apb_reset_pulse(0);
+    bypass_expect(1, data);
+    probe_expect(cell_box(FAR_Z, Z_NEVER), RESULT_DRAW);
+    probe_expect(cell_box(NEAR_Z, Z_ALWAYS), RESULT_DRAW);
+    write_bypass(1);
+    core_reset_pulse(0);
+    wait_fill();
+    wait_ports_ready();
+    drain();
+    wait_updates();
+    cycles(12);
+    bypass_expect(0, data);
+    probe_expect(cell_box(FAR_Z, Z_NEVER), RESULT_CULL);
+    probe_expect(cell_box(NEAR_Z, Z_ALWAYS), RESULT_ACCEPT);
+    check_counters();
+  endtask
+
   // Start-up and run selection
   initial begin
     errors            = 0;
@@ -2654,6 +3045,11 @@ module hzc_tb;
     sweeps_seen_running = 0;
     trial_errors      = 0;
     trial_taken       = 0;
+    ctrl_open         = 0;
+    early_verdicts    = 0;
+    early_decided     = 0;
+    switch_off_only   = 0;
+    switch_on_only    = 0;
     scan_en           = 0;
     test_mode         = 0;
     scan_in           = 0;
@@ -2711,6 +3107,7 @@ module hzc_tb;
       "review":       run_review();
       "hazards":      run_hazards();
       "apb":          run_apb();
+      "bypass":       run_bypass();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2720,8 +3117,9 @@ module hzc_tb;
 
   task automatic finish_run();
     int total;
-    total = model.checked[0] + model.checked[1] + model.checked[2] + model.checked[3];
     @(negedge clk);
+    if (ctrl_open) ctrl_write_close(ctrl_setup_time, 0);
+    total = model.checked[0] + model.checked[1] + model.checked[2] + model.checked[3];
     $display("COVER draw %0d cull %0d accept %0d untested %0d windows %0d/%0d/%0d/%0d free %0d splits %0d/%0d",
              model.checked[RESULT_DRAW], model.checked[RESULT_CULL], model.checked[RESULT_ACCEPT],
              model.checked[RESULT_UNTESTED], model.checked_windows[1], model.checked_windows[2],
