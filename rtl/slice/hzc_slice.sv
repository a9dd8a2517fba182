// The cull slice holds four banks of region words and their compare and merge columns.
// A command from the tap is registered, accesses the enabled banks at the next
// edge, and is compared or merged in the cycle after, so its result and merged
// word are registered two edges after the command. A read of a word right after
// its read-modify-write takes the merge register, because the bank only gets the
// merged word from the WRITE two slots later.
module hzc_slice #(
  parameter int COMPARE_LANES = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,
  input  logic [2:0]               cmd_op,
  input  logic [7:0]               cmd_addr,
  input  logic [COMPARE_LANES-1:0] cmd_mask,
  input  logic [14:0]              cmd_zmin,
  input  logic [14:0]              cmd_zmax,
  input  logic [7:0]               cmd_rate,
  output logic                     res_valid,
  output logic                     res_farther,
  output logic                     res_nearer
);

  localparam logic [2:0] OP_IDLE  = 3'd0;
  localparam logic [2:0] OP_TEST  = 3'd1;
  localparam logic [2:0] OP_MERGE = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_SWEEP = 3'd4;
  localparam logic [2:0] OP_WRITE = 3'd5;
  localparam logic [2:0] OP_FILL  = 3'd6;

  // Scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_unused;
  assign scan_unused = {test_mode, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 4'b0000;

  // Command register
  logic [2:0]               command_op;
  logic [7:0]               command_addr;
  logic [COMPARE_LANES-1:0] command_mask;
  logic [14:0]              command_zmin;
  logic [14:0]              command_zmax;
  logic [7:0]               command_rate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_op <= OP_IDLE;
    end else begin
      command_op <= cmd_op;
    end
  end

  always_ff @(posedge clk) begin
    command_addr <= cmd_addr;
    command_mask <= cmd_mask;
    command_zmin <= cmd_zmin;
    command_zmax <= cmd_zmax;
    command_rate <= cmd_rate;
  end

  // Command decode
  logic       command_read;
  logic       command_rmw;
  logic       command_write;
  logic       command_fill;
  logic [3:0] command_bank_enable;

  assign command_rmw   = (command_op == OP_MERGE) || (command_op == OP_CLEAR) || (command_op == OP_SWEEP);
  assign command_read  = (command_op == OP_TEST) || command_rmw;
  assign command_fill  = (command_op == OP_FILL);
  assign command_write = (command_op == OP_WRITE) || command_fill;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_enable
    assign command_bank_enable[bank] = |command_mask[4*bank +: 4];
  end

  // Bank access
  logic [3:0]   bank_ce;
  logic [127:0] bank_read_data [4];
  logic [127:0] bank_write_data [4];

  assign bank_ce = (command_read || command_write) ? command_bank_enable : 4'b0000;

  // Bank clocks, each gated by its bank's access
  logic [3:0] bank_clk;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_clock
    hzc_clock_gate u_bank_gate (
      .clk        (clk),
      .enable     (bank_ce[bank]),
      .test_enable(scan_en),
      .gated_clk  (bank_clk[bank])
    );
  end

  hzc_sram_256x128 u_bank0 (
    .clk  (bank_clk[0]),
    .ce   (bank_ce[0]),
    .we   (command_write),
    .addr (command_addr),
    .wdata(bank_write_data[0]),
    .rdata(bank_read_data[0])
  );

  hzc_sram_256x128 u_bank1 (
    .clk  (bank_clk[1]),
    .ce   (bank_ce[1]),
    .we   (command_write),
    .addr (command_addr),
    .wdata(bank_write_data[1]),
    .rdata(bank_read_data[1])
  );

  hzc_sram_256x128 u_bank2 (
    .clk  (bank_clk[2]),
    .ce   (bank_ce[2]),
    .we   (command_write),
    .addr (command_addr),
    .wdata(bank_write_data[2]),
    .rdata(bank_read_data[2])
  );

  hzc_sram_256x128 u_bank3 (
    .clk  (bank_clk[3]),
    .ce   (bank_ce[3]),
    .we   (command_write),
    .addr (command_addr),
    .wdata(bank_write_data[3]),
    .rdata(bank_read_data[3])
  );

  // Lane stage
  logic                     lane_test;
  logic                     lane_clear;
  logic                     lane_sweep;
  logic [3:0]               lane_merge_enable;
  logic [3:0]               lane_bypass;
  logic [7:0]               lane_addr;
  logic [COMPARE_LANES-1:0] lane_mask;
  logic [14:0]              lane_zmin;
  logic [14:0]              lane_zmax;
  logic [7:0]               lane_rate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_test         <= 1'b0;
      lane_clear        <= 1'b0;
      lane_sweep        <= 1'b0;
      lane_merge_enable <= 4'b0000;
      lane_bypass       <= 4'b0000;
    end else begin
      lane_test         <= (command_op == OP_TEST);
      lane_clear        <= (command_op == OP_CLEAR);
      lane_sweep        <= (command_op == OP_SWEEP);
      lane_merge_enable <= command_rmw ? command_bank_enable : 4'b0000;
      lane_bypass       <= (command_addr == lane_addr) ? lane_merge_enable : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    lane_addr <= command_addr;
    lane_mask <= command_mask;
    lane_zmin <= command_zmin;
    lane_zmax <= command_zmax;
    lane_rate <= command_rate;
  end

  // Banks 0 and 1 face column A, banks 2 and 3 column B
  logic column_a_farther;
  logic column_a_nearer;
  logic column_b_farther;
  logic column_b_nearer;

  hzc_slice_column u_column_a (
    .clk         (clk),
    .scan_en     (scan_en),
    .fill        (command_fill),
    .clear       (lane_clear),
    .sweep       (lane_sweep),
    .merge_enable(lane_merge_enable[1:0]),
    .bypass      (lane_bypass[1:0]),
    .mask        (lane_mask[7:0]),
    .zmin        (lane_zmin),
    .zmax        (lane_zmax),
    .update_rate (lane_rate[1:0]),
    .sweep_rate  (lane_rate[3:0]),
    .read_data   ({bank_read_data[1], bank_read_data[0]}),
    .write_data  ({bank_write_data[1], bank_write_data[0]}),
    .farther     (column_a_farther),
    .nearer      (column_a_nearer)
  );

  hzc_slice_column u_column_b (
    .clk         (clk),
    .scan_en     (scan_en),
    .fill        (command_fill),
    .clear       (lane_clear),
    .sweep       (lane_sweep),
    .merge_enable(lane_merge_enable[3:2]),
    .bypass      (lane_bypass[3:2]),
    .mask        (lane_mask[15:8]),
    .zmin        (lane_zmin),
    .zmax        (lane_zmax),
    .update_rate (lane_rate[1:0]),
    .sweep_rate  (lane_rate[7:4]),
    .read_data   ({bank_read_data[3], bank_read_data[2]}),
    .write_data  ({bank_write_data[3], bank_write_data[2]}),
    .farther     (column_b_farther),
    .nearer      (column_b_nearer)
  );

  // Reduce and result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid   <= 1'b0;
      res_farther <= 1'b1;
      res_nearer  <= 1'b1;
    end else begin
      res_valid   <= lane_test;
      res_farther <= !lane_test || (column_a_farther && column_b_farther);
      res_nearer  <= !lane_test || (column_a_nearer && column_b_nearer);
    end
  end

  // Read-modify-write closed by its WRITE two slots later
  assert_rmw_write: assert property (@(posedge clk) disable iff (!rst_n)
    $past(command_rmw, 2) |-> command_op == OP_WRITE && command_addr == $past(command_addr, 2) && command_mask == $past(command_mask, 2));

  // WRITE only as such a close
  assert_write_after_rmw: assert property (@(posedge clk) disable iff (!rst_n)
    command_op == OP_WRITE |-> $past(command_rmw, 2));

  // Read right after a read-modify-write of the same bank word
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bypass_check
    assert_bypass: assert property (@(posedge clk) disable iff (!rst_n)
      command_read && command_bank_enable[bank] && $past(command_rmw && command_bank_enable[bank]) && command_addr == $past(command_addr)
      |=> lane_bypass[bank]);
  end

endmodule
