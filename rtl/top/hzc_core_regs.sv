// Core side of the APB registers. A request from the pclk side is copied into
// clk registers, command and staging words together, as soon as it is seen,
// and acted on once from that copy: a read captures STATUS or a counter, CTRL
// starts a sweep and CFG_WRITE writes a table or rate map word, the last two
// only once the fill has ended and the remap is idle. The acknowledge stays
// high until the request has fallen. A request that falls before we have acted,
// as under presetn, is still acted on, and the acknowledge is then held high
// until that is done so that the next request waits behind it.
module hzc_core_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             core_req,
  input  logic [3:0]       core_index,
  input  logic             core_write,
  input  logic             core_wdata,
  input  logic             core_wdata1,
  output logic             core_ack,
  output logic [31:0]      core_rdata,
  input  logic [10:0]      stage_addr,
  input  logic [63:0]      stage_data,

  input  logic             fill_done,
  input  logic             dec_flag,
  input  logic             inc_flag,
  input  logic [7:0][31:0] count,

  output logic             cfg_write,
  output logic [2:0]       cfg_sel,
  output logic [7:0]       cfg_addr,
  output logic [63:0]      cfg_data,
  output logic             cfg_sweep,
  output logic             cull_bypass,
  input  logic             cfg_busy
);

  localparam logic [3:0] REG_CTRL      = 4'h1;
  localparam logic [3:0] REG_STATUS    = 4'h2;
  localparam logic [3:0] REG_CFG_WRITE = 4'h7;

  logic        req_seen;
  logic        armed;
  logic        capture;
  logic        held;
  logic        command_clk;
  logic [3:0]  held_index;
  logic        held_write;
  logic        held_wdata;
  logic        held_wdata1;
  logic        start_sweep;
  logic        write_word;
  logic        remap_idle;
  logic        act;
  logic        sweep_running;
  logic        busy_seen;
  logic [31:0] status;
  logic [31:0] read_value;
  logic        rdata_clk;

  // request
  // After a core reset the request is ignored until it has been seen low, so
  // that an access already acted on is never taken twice.
  hzc_sync2 u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_req),
    .q    (req_seen)
  );

  assign capture = armed && req_seen && !core_ack && !held;

  // command copy
  // The pclk side loads the command with the request and clears it, with the
  // staging words, at a pclk edge at the earliest one pclk period later. We
  // load the copy within three clk edges of the request, so it never sees a
  // change. The remap reads cfg_sel, cfg_addr and cfg_data only with cfg_write.
  hzc_clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    held_index  <= core_index;
    held_write  <= core_write;
    held_wdata  <= core_wdata;
    held_wdata1 <= core_wdata1;
    cfg_sel     <= stage_addr[10:8];
    cfg_addr    <= stage_addr[7:0];
    cfg_data    <= stage_data;
  end

  // action
  assign start_sweep = held_write && (held_index == REG_CTRL) && held_wdata;
  assign write_word  = held_write && (held_index == REG_CFG_WRITE) && (cfg_sel <= 3'd4);
  assign remap_idle  = fill_done && !cfg_busy && !sweep_running;
  assign act         = held && (remap_idle || !(start_sweep || write_word));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      held      <= 1'b0;
      core_ack  <= 1'b0;
      cfg_write <= 1'b0;
      cfg_sweep <= 1'b0;
    end else begin
      armed     <= armed || !req_seen;
      held      <= capture || (held && !act);
      core_ack  <= ((act || core_ack) && req_seen) || (held && !act && !req_seen);
      cfg_write <= act && write_word;
      cfg_sweep <= act && start_sweep;
    end
  end

  // cull bypass
  // A scan flop on the free-running clock, cleared by the core reset like the
  // other core registers; the APB reset leaves it alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cull_bypass <= 1'b0;
    end else if (act && held_write && (held_index == REG_CTRL)) begin
      cull_bypass <= held_wdata1;
    end
  end

  // sweep state
  // cfg_busy follows the start pulse after a few cycles, so the sweep counts as
  // running from the pulse until cfg_busy has been seen high and then low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_running <= 1'b0;
      busy_seen     <= 1'b0;
    end else if (cfg_sweep) begin
      sweep_running <= 1'b1;
      busy_seen     <= 1'b0;
    end else if (sweep_running) begin
      busy_seen <= busy_seen || cfg_busy;
      if (busy_seen && !cfg_busy) begin
        sweep_running <= 1'b0;
      end
    end
  end

  // read data
  assign status = {27'd0, cull_bypass, inc_flag, dec_flag, sweep_running, fill_done};

  always_comb begin
    if (held_write) begin
      read_value = 32'd0;
    end else if (held_index[3]) begin
      read_value = count[held_index[2:0]];
    end else if (held_index == REG_STATUS) begin
      read_value = status;
    end else begin
      read_value = 32'd0;
    end
  end

  hzc_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (act),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= read_value;
  end

endmodule
