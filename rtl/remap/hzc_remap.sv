// Remap partition of the culler. A primitive goes through the skid buffer, its
// four box edges are warped through the edge tables, and the walker sends one
// request for every window of the warped box, with the lane mask expanded by
// the rate map. After reset we fill the tables and the rate map ourselves, and
// later the configuration port writes them and the sweep sequencer reads the
// rate map. Such an access takes the place of a pipeline read, which the
// pipeline repeats after freezing for one cycle.
module hzc_remap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         prim_valid,
  input  logic [111:0] prim_data,
  output logic         prim_ready,
  output logic         req_valid,
  output logic [7:0]   req_addr,
  output logic [63:0]  req_mask,
  output logic [14:0]  req_zmin,
  output logic [14:0]  req_zmax,
  output logic [7:0]   req_tag,
  output logic [2:0]   req_zfunc,
  output logic         req_last,
  output logic         req_untested,
  output logic         req_malformed,
  input  logic         req_hold,
  input  logic         req_enable,
  output logic         req_sweep_valid,
  output logic [7:0]   req_sweep_addr,
  output logic [63:0]  req_sweep_mask,
  output logic [31:0]  req_sweep_rate,
  input  logic         req_sweep_ack,
  input  logic         cfg_write,
  input  logic [2:0]   cfg_sel,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_data,
  input  logic         cfg_sweep,
  output logic         cfg_busy
);

  logic             hold_q;
  logic             enable_q;
  logic             sweep_ack_q;
  logic             cfg_sweep_q;
  logic             cfg_clk;
  logic [7:0]       cfg_addr_q;
  logic [63:0]      cfg_data_q;

  logic             fill_active;
  logic             fill_step;
  logic [7:0]       fill_count;
  logic             open;

  logic             table_fill;
  logic             table_busy;
  logic             table_busy_q;
  logic [3:0]       table_write_q;
  logic [3:0]       table_ce;
  logic [3:0]       table_we;
  logic [3:0][5:0]  table_addr;
  logic [3:0][27:0] table_wdata;
  logic [3:0][27:0] table_rdata;
  logic [3:0][21:0] table_word;
  logic [3:0][4:0]  segment;
  logic [3:0][5:0]  unused_fraction;

  logic             rate_write_q;
  logic             rate_busy;
  logic             rate_busy_q;
  logic             rate_ce;
  logic             rate_we;
  logic [7:0]       rate_addr;
  logic [63:0]      rate_wdata;
  logic [63:0]      rate_rdata;

  logic             lost;
  logic             freeze;
  logic             advance;
  logic             take_box;

  logic             next_valid;
  logic [52:0]      next_coords;
  logic             head_valid;
  logic [111:0]     head_data;

  logic             box_valid;
  logic             box_eye;
  logic             box_malformed;
  logic [40:0]      box_fields;
  logic [3:0][10:0] box_edge;

  logic             walk_rate_read;
  logic [7:0]       walk_rate_addr;
  logic             window_valid;
  logic             window_eye;
  logic [3:0]       window_wx;
  logic [3:0]       window_wy;
  logic             window_untested;
  logic             window_malformed;
  logic             window_last;
  logic [40:0]      window_fields;
  logic [7:0]       window_cell_x;
  logic [7:0]       window_cell_y;
  logic [3:0]       window_region_x;
  logic [3:0]       window_region_y;
  logic [3:0]       window_square_x;
  logic [3:0]       window_square_y;

  logic             sweep_read;
  logic [7:0]       sweep_addr;
  logic             sweep_grant;
  logic             sweep_busy;

  logic             unused;

  assign scan_out = 4'b0000;
  assign unused   = ^{scan_in, test_mode, table_rdata[0][27:22], table_rdata[1][27:22],
                      table_rdata[2][27:22], table_rdata[3][27:22]};

  // port capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q        <= 1'b0;
      enable_q      <= 1'b0;
      sweep_ack_q   <= 1'b0;
      cfg_sweep_q   <= 1'b0;
      table_write_q <= 4'd0;
      rate_write_q  <= 1'b0;
    end else begin
      hold_q        <= req_hold;
      enable_q      <= req_enable;
      sweep_ack_q   <= req_sweep_ack;
      cfg_sweep_q   <= cfg_sweep;
      rate_write_q  <= cfg_write && (cfg_sel == 3'd4);
      for (int t = 0; t < 4; t++) begin
        table_write_q[t] <= cfg_write && (cfg_sel == 3'(t));
      end
    end
  end

  hzc_clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (cfg_write),
    .test_enable(scan_en),
    .gated_clk  (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // local fill, paused by a configuration write
  assign fill_step = fill_active && !(|table_write_q) && !rate_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b1;
      fill_count  <= 8'd0;
      open        <= 1'b0;
      cfg_busy    <= 1'b1;
    end else begin
      if (fill_step) begin
        fill_count <= fill_count + 8'd1;
        if (fill_count == 8'd255) begin
          fill_active <= 1'b0;
        end
      end
      if (!fill_active && enable_q) begin
        open <= 1'b1;
      end
      cfg_busy <= fill_active || sweep_busy || cfg_sweep_q;
    end
  end

  // freeze after a lost read
  assign lost    = (table_busy_q && head_valid) || (rate_busy_q && window_valid && !window_untested);
  assign freeze  = hold_q || lost;
  assign advance = !freeze;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy_q <= 1'b0;
      rate_busy_q  <= 1'b0;
    end else begin
      table_busy_q <= table_busy;
      rate_busy_q  <= rate_busy;
    end
  end

  // input skid buffer
  hzc_remap_skid u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .open       (open),
    .advance    (take_box),
    .prim_valid (prim_valid),
    .prim_data  (prim_data),
    .prim_ready (prim_ready),
    .next_valid (next_valid),
    .next_coords(next_coords),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // edge table ports
  assign table_fill = fill_step && (fill_count[7:6] == 2'b00);
  assign table_busy = table_fill || (|table_write_q);

  for (genvar t = 0; t < 4; t++) begin : g_table_port
    hzc_remap_saturate u_saturate (
      .coord   (next_coords[51-13*t -: 13]),
      .segment (segment[t]),
      .fraction(unused_fraction[t])
    );

    assign table_word[t]  = table_rdata[t][21:0];
    assign table_wdata[t] = table_write_q[t] ? cfg_data_q[27:0] : {6'd0, fill_count[4:0], 9'd0, 8'd32};
    assign table_we[t]    = table_write_q[t] || table_fill;
    assign table_ce[t]    = table_we[t] || next_valid;

    always_comb begin
      if (table_write_q[t]) begin
        table_addr[t] = cfg_addr_q[5:0];
      end else if (fill_active) begin
        table_addr[t] = fill_count[5:0];
      end else begin
        table_addr[t] = {next_coords[52], segment[t]};
      end
    end
  end

  hzc_sram_64x28 u_table_xmin (
    .clk  (clk),
    .ce   (table_ce[0]),
    .we   (table_we[0]),
    .addr (table_addr[0]),
    .wdata(table_wdata[0]),
    .rdata(table_rdata[0])
  );

  hzc_sram_64x28 u_table_xmax (
    .clk  (clk),
    .ce   (table_ce[1]),
    .we   (table_we[1]),
    .addr (table_addr[1]),
    .wdata(table_wdata[1]),
    .rdata(table_rdata[1])
  );

  hzc_sram_64x28 u_table_ymin (
    .clk  (clk),
    .ce   (table_ce[2]),
    .we   (table_we[2]),
    .addr (table_addr[2]),
    .wdata(table_wdata[2]),
    .rdata(table_rdata[2])
  );

  hzc_sram_64x28 u_table_ymax (
    .clk  (clk),
    .ce   (table_ce[3]),
    .we   (table_we[3]),
    .addr (table_addr[3]),
    .wdata(table_wdata[3]),
    .rdata(table_rdata[3])
  );

  // edge warp
  hzc_remap_warp u_warp (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (take_box),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .table_word   (table_word),
    .box_valid    (box_valid),
    .box_eye      (box_eye),
    .box_malformed(box_malformed),
    .box_fields   (box_fields),
    .box_edge     (box_edge)
  );

  // window walker
  hzc_remap_walker u_walker (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .take_box        (take_box),
    .box_valid       (box_valid),
    .box_eye         (box_eye),
    .box_malformed   (box_malformed),
    .box_fields      (box_fields),
    .box_edge        (box_edge),
    .rate_read       (walk_rate_read),
    .rate_addr       (walk_rate_addr),
    .window_valid    (window_valid),
    .window_eye      (window_eye),
    .window_wx       (window_wx),
    .window_wy       (window_wy),
    .window_untested (window_untested),
    .window_malformed(window_malformed),
    .window_last     (window_last),
    .window_fields   (window_fields),
    .window_cell_x   (window_cell_x),
    .window_cell_y   (window_cell_y),
    .window_region_x (window_region_x),
    .window_region_y (window_region_y),
    .window_square_x (window_square_x),
    .window_square_y (window_square_y)
  );

  // rate map port
  assign sweep_grant = sweep_read && !rate_write_q && !fill_active;
  assign rate_we     = rate_write_q || fill_step;
  assign rate_ce     = rate_we || sweep_grant || walk_rate_read;
  assign rate_busy   = rate_we || sweep_grant;
  assign rate_wdata  = rate_write_q ? cfg_data_q : 64'd0;

  always_comb begin
    if (rate_write_q) begin
      rate_addr = cfg_addr_q;
    end else if (fill_active) begin
      rate_addr = fill_count;
    end else if (sweep_read) begin
      rate_addr = sweep_addr;
    end else begin
      rate_addr = walk_rate_addr;
    end
  end

  hzc_sram_256x64 u_rate_map (
    .clk  (clk),
    .ce   (rate_ce),
    .we   (rate_we),
    .addr (rate_addr),
    .wdata(rate_wdata),
    .rdata(rate_rdata)
  );

  // cell expansion and request register
  hzc_remap_expand u_expand (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hold            (hold_q),
    .advance         (advance),
    .window_valid    (window_valid),
    .window_eye      (window_eye),
    .window_wx       (window_wx),
    .window_wy       (window_wy),
    .window_untested (window_untested),
    .window_malformed(window_malformed),
    .window_last     (window_last),
    .window_fields   (window_fields),
    .window_cell_x   (window_cell_x),
    .window_cell_y   (window_cell_y),
    .window_region_x (window_region_x),
    .window_region_y (window_region_y),
    .window_square_x (window_square_x),
    .window_square_y (window_square_y),
    .rate_word       (rate_rdata),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_mask        (req_mask),
    .req_zmin        (req_zmin),
    .req_zmax        (req_zmax),
    .req_tag         (req_tag),
    .req_zfunc       (req_zfunc),
    .req_last        (req_last),
    .req_untested    (req_untested),
    .req_malformed   (req_malformed)
  );

  // sweep sequencer
  hzc_remap_sweep u_sweep (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .open           (open),
    .start          (cfg_sweep_q),
    .ack            (sweep_ack_q),
    .read           (sweep_read),
    .read_addr      (sweep_addr),
    .grant          (sweep_grant),
    .rate_word      (rate_rdata),
    .busy           (sweep_busy),
    .req_sweep_valid(req_sweep_valid),
    .req_sweep_addr (req_sweep_addr),
    .req_sweep_mask (req_sweep_mask),
    .req_sweep_rate (req_sweep_rate)
  );

endmodule
