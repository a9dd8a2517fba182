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
index 0c9af24..89390b9 100644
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
 
@@ -77,6 +81,15 @@ module hzc_core_regs (
     end
   end
 
+  // cull bypass
+  always_ff @(posedge clk) begin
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
@@ -96,7 +109,7 @@ module hzc_core_regs (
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
 
