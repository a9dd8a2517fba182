// Top level of Grebe-HZC. The remap and four cull slices sit in a row, joined by
// the spine that the head drives from the remap's corner. The combiner at the
// east end turns the slices' results into verdicts, and the APB block loads the
// tables and reads the counters through a crossing into the core clock.
module hzc_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         prim_valid,
  input  logic [111:0] prim_data,
  output logic         prim_ready,

  output logic         verdict_valid,
  output logic [9:0]   verdict_data,
  input  logic         verdict_ready,

  input  logic         upd_valid,
  input  logic [71:0]  upd_data,
  output logic         upd_ready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int SLICES = 4;

  // resets
  logic core_rst_n;
  logic port_rst_n;
  logic apb_rst_n;

  // remap ports
  logic         remap_prim_ready;
  logic         req_valid;
  logic [7:0]   req_addr;
  logic [63:0]  req_mask;
  logic [14:0]  req_zmin;
  logic [14:0]  req_zmax;
  logic [7:0]   req_tag;
  logic [2:0]   req_zfunc;
  logic         req_last;
  logic         req_untested;
  logic         req_malformed;
  logic         req_hold;
  logic         req_enable;
  logic         req_sweep_valid;
  logic [7:0]   req_sweep_addr;
  logic [63:0]  req_sweep_mask;
  logic [31:0]  req_sweep_rate;
  logic         req_sweep_ack;
  logic         cfg_write;
  logic [2:0]   cfg_sel;
  logic [7:0]   cfg_addr;
  logic [63:0]  cfg_data;
  logic         cfg_sweep;
  logic         cfg_busy;

  // update path
  logic         upd_ready_reg;
  logic         port_valid;
  logic         dec_valid;
  logic         dec_marker;
  logic         dec_clear;
  logic [7:0]   dec_addr;
  logic [63:0]  dec_mask;
  logic [14:0]  dec_zmin;
  logic [14:0]  dec_zmax;
  logic [1:0]   dec_rate;
  logic [7:0]   dec_tag;
  logic         bad_update;

  // spine
  logic [2:0]   spine_op;
  logic [7:0]   spine_addr;
  logic [63:0]  spine_mask;
  logic [14:0]  spine_zmin;
  logic [14:0]  spine_zmax;
  logic [31:0]  spine_rate;
  logic         fill_done;
  logic         credit_return;

  logic         det_window;
  logic         det_untested;
  logic         det_last;
  logic [2:0]   det_zfunc;
  logic         det_malformed;
  logic         det_marker;
  logic [7:0]   det_tag;
  logic         east_window;
  logic         east_untested;
  logic         east_last;
  logic [2:0]   east_zfunc;
  logic         east_malformed;
  logic         east_marker;
  logic [7:0]   east_tag;

  // slices
  logic [SLICES-1:0][2:0]  cmd_op;
  logic [SLICES-1:0][7:0]  cmd_addr;
  logic [SLICES-1:0][15:0] cmd_mask;
  logic [SLICES-1:0][14:0] cmd_zmin;
  logic [SLICES-1:0][14:0] cmd_zmax;
  logic [SLICES-1:0][7:0]  cmd_rate;
  logic [SLICES-1:0]       res_valid;
  logic [SLICES-1:0]       res_farther;
  logic [SLICES-1:0]       res_nearer;
  logic [SLICES:0][3:0]    chain;

  // registers and counters
  logic              bad_prim;
  logic              dec_flag;
  logic              inc_flag;
  logic [7:0][31:0]  count;
  logic              apb_ready_reg;
  logic              core_req;
  logic [3:0]        core_index;
  logic              core_write;
  logic              core_wdata;
  logic              core_wdata1;
  logic              cull_bypass;
  logic              core_ack;
  logic [31:0]       core_rdata;
  logic [10:0]       stage_addr;
  logic [63:0]       stage_data;
  logic [5:0]        prims_open;

  // reset synchronizers
  hzc_reset_sync u_core_reset (
    .clk      (clk),
    .raw_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n    (core_rst_n)
  );

  // The ready outputs take a synchronizer of their own, so that their AND sits
  // off the core reset tree and stays within the output budget.
  hzc_reset_sync u_port_reset (
    .clk      (clk),
    .raw_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n    (port_rst_n)
  );

  hzc_reset_sync u_apb_reset (
    .clk      (pclk),
    .raw_rst_n(presetn),
    .test_mode(test_mode),
    .rst_n    (apb_rst_n)
  );

  // ready outputs
  assign prim_ready = remap_prim_ready && port_rst_n;
  assign upd_ready  = upd_ready_reg && port_rst_n;
  assign apb_pready = apb_ready_reg && apb_rst_n;

  // remap
  hzc_remap u_remap (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (chain[0]),
    .prim_valid     (prim_valid),
    .prim_data      (prim_data),
    .prim_ready     (remap_prim_ready),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_mask       (req_mask),
    .req_zmin       (req_zmin),
    .req_zmax       (req_zmax),
    .req_tag        (req_tag),
    .req_zfunc      (req_zfunc),
    .req_last       (req_last),
    .req_untested   (req_untested),
    .req_malformed  (req_malformed),
    .req_hold       (req_hold),
    .req_enable     (req_enable),
    .req_sweep_valid(req_sweep_valid),
    .req_sweep_addr (req_sweep_addr),
    .req_sweep_mask (req_sweep_mask),
    .req_sweep_rate (req_sweep_rate),
    .req_sweep_ack  (req_sweep_ack),
    .cfg_write      (cfg_write),
    .cfg_sel        (cfg_sel),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_sweep      (cfg_sweep),
    .cfg_busy       (cfg_busy)
  );

  // update decode
  hzc_upd_decode u_upd_decode (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .upd_valid (upd_valid),
    .upd_data  (upd_data),
    .upd_ready (upd_ready_reg),
    .port_valid(port_valid),
    .dec_valid (dec_valid),
    .dec_marker(dec_marker),
    .dec_clear (dec_clear),
    .dec_addr  (dec_addr),
    .dec_mask  (dec_mask),
    .dec_zmin  (dec_zmin),
    .dec_zmax  (dec_zmax),
    .dec_rate  (dec_rate),
    .dec_tag   (dec_tag),
    .bad_update(bad_update)
  );

  // spine head
  hzc_head u_head (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready_reg),
    .port_valid     (port_valid),
    .dec_valid      (dec_valid),
    .dec_marker     (dec_marker),
    .dec_clear      (dec_clear),
    .dec_addr       (dec_addr),
    .dec_mask       (dec_mask),
    .dec_zmin       (dec_zmin),
    .dec_zmax       (dec_zmax),
    .dec_rate       (dec_rate),
    .dec_tag        (dec_tag),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_mask       (req_mask),
    .req_zmin       (req_zmin),
    .req_zmax       (req_zmax),
    .req_tag        (req_tag),
    .req_zfunc      (req_zfunc),
    .req_last       (req_last),
    .req_untested   (req_untested),
    .req_malformed  (req_malformed),
    .req_hold       (req_hold),
    .req_enable     (req_enable),
    .req_sweep_valid(req_sweep_valid),
    .req_sweep_addr (req_sweep_addr),
    .req_sweep_mask (req_sweep_mask),
    .req_sweep_rate (req_sweep_rate),
    .req_sweep_ack  (req_sweep_ack),
    .credit_return  (credit_return),
    .fill_done      (fill_done),
    .cmd_op         (spine_op),
    .cmd_addr       (spine_addr),
    .cmd_mask       (spine_mask),
    .cmd_zmin       (spine_zmin),
    .cmd_zmax       (spine_zmax),
    .cmd_rate       (spine_rate),
    .det_window     (det_window),
    .det_untested   (det_untested),
    .det_last       (det_last),
    .det_zfunc      (det_zfunc),
    .det_malformed  (det_malformed),
    .det_marker     (det_marker),
    .det_tag        (det_tag)
  );

  // taps and slices, west to east
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    hzc_tap u_tap (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .spine_op  (spine_op),
      .spine_addr(spine_addr),
      .spine_mask(spine_mask[16*s +: 16]),
      .spine_zmin(spine_zmin),
      .spine_zmax(spine_zmax),
      .spine_rate(spine_rate[8*s +: 8]),
      .cmd_op    (cmd_op[s]),
      .cmd_addr  (cmd_addr[s]),
      .cmd_mask  (cmd_mask[s]),
      .cmd_zmin  (cmd_zmin[s]),
      .cmd_zmax  (cmd_zmax[s]),
      .cmd_rate  (cmd_rate[s])
    );
  end

  hzc_slice u_slice0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[0]),
    .scan_out   (chain[1]),
    .cmd_op     (cmd_op[0]),
    .cmd_addr   (cmd_addr[0]),
    .cmd_mask   (cmd_mask[0]),
    .cmd_zmin   (cmd_zmin[0]),
    .cmd_zmax   (cmd_zmax[0]),
    .cmd_rate   (cmd_rate[0]),
    .res_valid  (res_valid[0]),
    .res_farther(res_farther[0]),
    .res_nearer (res_nearer[0])
  );

  hzc_slice u_slice1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[1]),
    .scan_out   (chain[2]),
    .cmd_op     (cmd_op[1]),
    .cmd_addr   (cmd_addr[1]),
    .cmd_mask   (cmd_mask[1]),
    .cmd_zmin   (cmd_zmin[1]),
    .cmd_zmax   (cmd_zmax[1]),
    .cmd_rate   (cmd_rate[1]),
    .res_valid  (res_valid[1]),
    .res_farther(res_farther[1]),
    .res_nearer (res_nearer[1])
  );

  hzc_slice u_slice2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[2]),
    .scan_out   (chain[3]),
    .cmd_op     (cmd_op[2]),
    .cmd_addr   (cmd_addr[2]),
    .cmd_mask   (cmd_mask[2]),
    .cmd_zmin   (cmd_zmin[2]),
    .cmd_zmax   (cmd_zmax[2]),
    .cmd_rate   (cmd_rate[2]),
    .res_valid  (res_valid[2]),
    .res_farther(res_farther[2]),
    .res_nearer (res_nearer[2])
  );

  hzc_slice u_slice3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[3]),
    .scan_out   (chain[4]),
    .cmd_op     (cmd_op[3]),
    .cmd_addr   (cmd_addr[3]),
    .cmd_mask   (cmd_mask[3]),
    .cmd_zmin   (cmd_zmin[3]),
    .cmd_zmax   (cmd_zmax[3]),
    .cmd_rate   (cmd_rate[3]),
    .res_valid  (res_valid[3]),
    .res_farther(res_farther[3]),
    .res_nearer (res_nearer[3])
  );

  assign scan_out = chain[4];

  // details beside the spine
  hzc_detail_tap u_detail_tap (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .det_window    (det_window),
    .det_untested  (det_untested),
    .det_last      (det_last),
    .det_zfunc     (det_zfunc),
    .det_malformed (det_malformed),
    .det_marker    (det_marker),
    .det_tag       (det_tag),
    .east_window   (east_window),
    .east_untested (east_untested),
    .east_last     (east_last),
    .east_zfunc    (east_zfunc),
    .east_malformed(east_malformed),
    .east_marker   (east_marker),
    .east_tag      (east_tag)
  );

  // combiner
  hzc_combiner u_combiner (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .east_window   (east_window),
    .east_untested (east_untested),
    .east_last     (east_last),
    .east_zfunc    (east_zfunc),
    .east_malformed(east_malformed),
    .east_marker   (east_marker),
    .east_tag      (east_tag),
    .res_valid     (res_valid),
    .res_farther   (res_farther),
    .res_nearer    (res_nearer),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .verdict_ready (verdict_ready),
    .credit_return (credit_return),
    .cull_bypass   (cull_bypass),
    .bad_prim      (bad_prim),
    .dec_flag      (dec_flag),
    .inc_flag      (inc_flag)
  );

  // counters
  hzc_counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .prim_taken    (prim_valid && prim_ready),
    .verdict_taken (verdict_valid && verdict_ready),
    .verdict_result(verdict_data[9:8]),
    .upd_taken     (port_valid),
    .bad_prim      (bad_prim),
    .bad_update    (bad_update),
    .count         (count)
  );

  // APB registers
  hzc_apb_regs u_apb_regs (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .scan_en    (scan_en),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr[11:2]),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_ready_reg),
    .apb_pslverr(apb_pslverr),
    .core_rst_n (core_rst_n),
    .core_req   (core_req),
    .core_index (core_index),
    .core_write (core_write),
    .core_wdata (core_wdata),
    .core_wdata1(core_wdata1),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .cfg_addr   (stage_addr),
    .cfg_data   (stage_data)
  );

  hzc_core_regs u_core_regs (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .core_req  (core_req),
    .core_index(core_index),
    .core_write(core_write),
    .core_wdata(core_wdata),
    .core_wdata1(core_wdata1),
    .core_ack  (core_ack),
    .core_rdata(core_rdata),
    .stage_addr(stage_addr),
    .stage_data(stage_data),
    .fill_done (fill_done),
    .dec_flag  (dec_flag),
    .inc_flag  (inc_flag),
    .count     (count),
    .cfg_write (cfg_write),
    .cfg_sel   (cfg_sel),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .cfg_sweep (cfg_sweep),
    .cull_bypass(cull_bypass),
    .cfg_busy  (cfg_busy)
  );

  // primitive balance for the verdict check
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      prims_open <= 6'd0;
    end else begin
      prims_open <= prims_open + {5'd0, prim_valid && prim_ready} - {5'd0, verdict_valid && verdict_ready};
    end
  end

  // no verdict without a primitive
  a_verdict_has_primitive: assert property (@(posedge clk) disable iff (!core_rst_n)
    !verdict_valid || (prims_open != 6'd0));

  // partition port checks
  // Lanes of one edge window: a bank of every slice at the right edge, a slice
  // at the bottom edge, bank 0 of slice 0 at a corner.
  localparam logic [63:0] RIGHT_LANES  = 64'h000F_000F_000F_000F;
  localparam logic [63:0] BOTTOM_LANES = 64'h0000_0000_0000_FFFF;
  localparam logic [63:0] CORNER_LANES = 64'h0000_0000_0000_000F;

  for (genvar s = 0; s < SLICES; s++) begin : g_result_check
    // result valid exactly three edges after a TEST
    a_result_for_test: assert property (@(posedge clk) disable iff (!core_rst_n)
      res_valid[s] == $past(cmd_op[s] == 3'd1, 3));

    // result bits 1 and 1 without a TEST or without a lane in this slice
    a_result_high_without_lanes: assert property (@(posedge clk) disable iff (!core_rst_n)
      !$past((cmd_op[s] != 3'd1) || (cmd_mask[s] == 16'd0), 3) || (res_farther[s] && res_nearer[s]));
  end

  // untested request at address 0 with no lane
  a_untested_request_empty: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(req_valid && req_untested) || ((req_addr == 8'd0) && (req_mask == 64'd0)));

  // tested request with lanes of its window only
  a_request_lanes_of_window: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(req_valid && !req_untested) || ((req_mask != 64'd0) &&
      ((req_addr < 8'd242) ||
       ((req_addr < 8'd248) &&
        (((req_mask & ~RIGHT_LANES) == 64'd0) || ((req_mask & ~(RIGHT_LANES << 4)) == 64'd0) ||
         ((req_mask & ~(RIGHT_LANES << 8)) == 64'd0) || ((req_mask & ~(RIGHT_LANES << 12)) == 64'd0))) ||
       ((req_addr >= 8'd248) && (req_addr < 8'd254) &&
        (((req_mask & ~BOTTOM_LANES) == 64'd0) || ((req_mask & ~(BOTTOM_LANES << 16)) == 64'd0) ||
         ((req_mask & ~(BOTTOM_LANES << 32)) == 64'd0) || ((req_mask & ~(BOTTOM_LANES << 48)) == 64'd0))) ||
       ((req_addr >= 8'd254) && ((req_mask & ~CORNER_LANES) == 64'd0)))));

  // sweep step with every lane of its window
  a_sweep_step_lanes: assert property (@(posedge clk) disable iff (!core_rst_n)
    !req_sweep_valid ||
    ((req_sweep_addr < 8'd242) ? (req_sweep_mask == {64{1'b1}}) :
     (req_sweep_addr < 8'd248) ? ((req_sweep_mask == RIGHT_LANES) || (req_sweep_mask == (RIGHT_LANES << 4)) ||
                                  (req_sweep_mask == (RIGHT_LANES << 8)) || (req_sweep_mask == (RIGHT_LANES << 12))) :
     (req_sweep_addr < 8'd254) ? ((req_sweep_mask == BOTTOM_LANES) || (req_sweep_mask == (BOTTOM_LANES << 16)) ||
                                  (req_sweep_mask == (BOTTOM_LANES << 32)) || (req_sweep_mask == (BOTTOM_LANES << 48))) :
     (req_sweep_mask == CORNER_LANES)));

  // sweep rates with no code 3
  a_sweep_rate_codes: assert property (@(posedge clk) disable iff (!core_rst_n)
    !req_sweep_valid || ((req_sweep_rate & (req_sweep_rate >> 1) & 32'h5555_5555) == 32'd0));

  // sweep step held until acknowledged
  a_sweep_step_held: assert property (@(posedge clk) disable iff (!core_rst_n)
    !($past(req_sweep_valid) && !$past(req_sweep_ack)) ||
    (req_sweep_valid && $stable(req_sweep_addr) && $stable(req_sweep_mask) && $stable(req_sweep_rate)));

endmodule
