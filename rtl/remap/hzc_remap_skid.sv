// Two-entry skid buffer at the primitive port. Because prim_ready is a register,
// one more primitive can arrive after the head has stalled, and the spare entry
// catches it. The input mux also drives the edge table addresses, and a stalled
// head reads its own words again every cycle.
module hzc_remap_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         open,
  input  logic         advance,
  input  logic         prim_valid,
  input  logic [111:0] prim_data,
  output logic         prim_ready,
  output logic         next_valid,
  output logic [52:0]  next_coords,
  output logic         head_valid,
  output logic [111:0] head_data
);

  logic         take;
  logic         head_load;
  logic         head_enable;
  logic         head_clk;
  logic [111:0] next_data;
  logic         spare_valid;
  logic         spare_next;
  logic         spare_enable;
  logic         spare_clk;
  logic [111:0] spare_data;

  assign take      = prim_valid && prim_ready;
  assign head_load = advance || !head_valid;

  // input mux
  always_comb begin
    if (!head_load) begin
      next_data  = head_data;
      next_valid = 1'b1;
    end else if (spare_valid) begin
      next_data  = spare_data;
      next_valid = 1'b1;
    end else begin
      next_data  = prim_data;
      next_valid = take;
    end
  end

  assign next_coords  = next_data[111:59];
  assign spare_next   = !head_load && (spare_valid || take);
  assign head_enable  = head_load && (spare_valid || take);
  assign spare_enable = !head_load && take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      prim_ready  <= 1'b0;
    end else begin
      head_valid  <= next_valid;
      spare_valid <= spare_next;
      prim_ready  <= open && !spare_next;
    end
  end

  // head entry
  hzc_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_enable),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= next_data;
  end

  // spare entry
  hzc_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_enable),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= prim_data;
  end

  // skid buffer never overflows
  a_skid_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(take && spare_valid));

endmodule
