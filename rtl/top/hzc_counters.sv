// Event counters, in register order from COUNT_PRIM to BAD_UPDATE
module hzc_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             prim_taken,
  input  logic             verdict_taken,
  input  logic [1:0]       verdict_result,
  input  logic             upd_taken,
  input  logic             bad_prim,
  input  logic             bad_update,
  output logic [7:0][31:0] count
);

  logic [7:0] event_q;
  logic [7:0] count_clk;

  // port events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 8'd0;
    end else begin
      event_q[0] <= prim_taken;
      event_q[1] <= verdict_taken && (verdict_result == 2'd0);
      event_q[2] <= verdict_taken && (verdict_result == 2'd1);
      event_q[3] <= verdict_taken && (verdict_result == 2'd2);
      event_q[4] <= verdict_taken && (verdict_result == 2'd3);
      event_q[5] <= upd_taken;
      event_q[6] <= bad_prim;
      event_q[7] <= bad_update;
    end
  end

  // counters
  for (genvar i = 0; i < 8; i++) begin : g_count
    hzc_clock_gate u_count_gate (
      .clk        (clk),
      .enable     (event_q[i] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (count_clk[i])
    );

    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    // The upper half steps on a registered all-ones flag of the lower half,
    // which keeps the carry out of a 32-bit chain.
    always_ff @(posedge count_clk[i]) begin
      if (!rst_n) begin
        low      <= 16'd0;
        high     <= 16'd0;
        low_full <= 1'b0;
      end else begin
        low      <= low + 16'd1;
        low_full <= (low == 16'hFFFE);
        if (low_full) begin
          high <= high + 16'd1;
        end
      end
    end

    assign count[i] = {high, low};
  end

endmodule
