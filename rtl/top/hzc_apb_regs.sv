// APB register block on the pclk side. ID and the configuration staging
// registers answer with no wait state. Every access to a core address raises a
// four-phase request to the clk side and ends when the acknowledge comes back,
// or with PSLVERR as soon as we see the core in reset. Bit 1 of a write crosses
// beside bit 0 for the cull bypass in CTRL, held under the same handshake.
module hzc_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_rst_n,
  output logic        core_req,
  output logic [3:0]  core_index,
  output logic        core_write,
  output logic        core_wdata,
  output logic        core_wdata1,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,

  output logic [10:0] cfg_addr,
  output logic [63:0] cfg_data
);

  localparam logic [31:0] ID_VALUE = 32'h485A_0101;

  localparam logic [3:0] REG_ID          = 4'h0;
  localparam logic [3:0] REG_CTRL        = 4'h1;
  localparam logic [3:0] REG_STATUS      = 4'h2;
  localparam logic [3:0] REG_CFG_ADDR    = 4'h4;
  localparam logic [3:0] REG_CFG_DATA_LO = 4'h5;
  localparam logic [3:0] REG_CFG_DATA_HI = 4'h6;
  localparam logic [3:0] REG_CFG_WRITE   = 4'h7;

  logic [3:0]  index;
  logic        in_page;
  logic        core_access;
  logic        setup;
  logic        access;
  logic        finish;
  logic        quick;
  logic        local_write;
  logic [31:0] local_rdata;

  logic        core_alive;
  logic        ack_seen;

  logic [31:0] data_lo;
  logic [31:0] data_hi;
  logic        addr_clk;
  logic        data_lo_clk;
  logic        data_hi_clk;
  logic        rdata_clk;
  logic        rdata_load;
  logic [31:0] rdata_next;

  // synchronizers
  // Both are followed through our own reset too. The core reset, so that a
  // core access right after an APB reset is not failed for nothing, and the
  // acknowledge, which the core holds high while it still owes an action to a
  // request that our reset dropped, so that the next request waits for it.
  hzc_sync2 u_core_reset_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (core_rst_n),
    .q    (core_alive)
  );

  hzc_sync2 u_ack_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (core_ack),
    .q    (ack_seen)
  );

  // address decode
  assign index       = apb_paddr[5:2];
  assign in_page     = (apb_paddr[11:6] == 6'd0);
  assign core_access = in_page && (index == REG_CTRL || index == REG_STATUS ||
                                    index == REG_CFG_WRITE || index[3]);
  assign setup       = apb_psel && !apb_penable;
  assign access      = apb_psel && apb_penable && !apb_pready;
  assign finish      = apb_psel && apb_penable && apb_pready;
  assign local_write = finish && apb_pwrite && !core_access && in_page;

  always_comb begin
    local_rdata = 32'd0;
    if (in_page) begin
      case (index)
        REG_ID:          local_rdata = ID_VALUE;
        REG_CFG_ADDR:    local_rdata = {21'd0, cfg_addr};
        REG_CFG_DATA_LO: local_rdata = data_lo;
        REG_CFG_DATA_HI: local_rdata = data_hi;
        default:         local_rdata = 32'd0;
      endcase
    end
  end

  // staging registers
  hzc_clock_gate u_addr_gate (
    .clk        (pclk),
    .enable     ((local_write && index == REG_CFG_ADDR) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (addr_clk)
  );

  hzc_clock_gate u_data_lo_gate (
    .clk        (pclk),
    .enable     ((local_write && index == REG_CFG_DATA_LO) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (data_lo_clk)
  );

  hzc_clock_gate u_data_hi_gate (
    .clk        (pclk),
    .enable     ((local_write && index == REG_CFG_DATA_HI) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (data_hi_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (!rst_n) begin
      cfg_addr <= 11'd0;
    end else begin
      cfg_addr <= apb_pwdata[10:0];
    end
  end

  always_ff @(posedge data_lo_clk) begin
    if (!rst_n) begin
      data_lo <= 32'd0;
    end else begin
      data_lo <= apb_pwdata;
    end
  end

  always_ff @(posedge data_hi_clk) begin
    if (!rst_n) begin
      data_hi <= 32'd0;
    end else begin
      data_hi <= apb_pwdata;
    end
  end

  assign cfg_data = {data_hi, data_lo};

  // access control
  // Local accesses and core accesses that find the core in reset end in the
  // first access cycle. A core access raises the request in that cycle
  // instead. The request drops when the acknowledge is seen, and a new one
  // waits until the acknowledge has fallen again.
  assign quick = (setup || access) && (!core_access || !core_alive);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      core_req    <= 1'b0;
      core_index  <= 4'd0;
      core_write  <= 1'b0;
      core_wdata  <= 1'b0;
      core_wdata1 <= 1'b0;
    end else if (finish) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (quick) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= core_access;
      core_req    <= 1'b0;
    end else if (access) begin
      if (core_req && ack_seen) begin
        apb_pready <= 1'b1;
        core_req   <= 1'b0;
      end else if (!core_req && !ack_seen) begin
        core_req   <= 1'b1;
        core_index <= index;
        core_write <= apb_pwrite;
        core_wdata <= apb_pwdata[0];
        core_wdata1 <= apb_pwdata[1];
      end
    end
  end

  // read data
  always_comb begin
    rdata_load = 1'b0;
    rdata_next = 32'd0;
    if (quick) begin
      rdata_load = 1'b1;
      rdata_next = core_access ? 32'd0 : local_rdata;
    end else if (access && core_req && ack_seen) begin
      rdata_load = 1'b1;
      rdata_next = core_rdata;
    end
  end

  hzc_clock_gate u_rdata_gate (
    .clk        (pclk),
    .enable     (rdata_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= rdata_next;
    end
  end

endmodule
