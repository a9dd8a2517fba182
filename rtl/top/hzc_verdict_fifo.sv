// Verdict FIFO behind the verdict register, 16 entries
module hzc_verdict_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push,
  input  logic [9:0] push_data,
  input  logic       pop,
  output logic       empty,
  output logic [9:0] head_data
);

  localparam int DEPTH = 16;

  logic [3:0]        write_ptr;
  logic [3:0]        read_ptr;
  logic [4:0]        count;
  logic [DEPTH-1:0]  entry_clk;
  logic [9:0]        entry [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr  <= 4'd0;
      count     <= 5'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      if (push && !pop) begin
        count <= count + 5'd1;
      end else if (pop && !push) begin
        count <= count - 5'd1;
      end
    end
  end

  assign empty = (count == 5'd0);

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    hzc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && (write_ptr == 4'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [9:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  assign head_data = entry[read_ptr];

  // FIFO checks
  // no push into a full FIFO
  a_fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && count == 5'(DEPTH)));

  // no pop from an empty FIFO
  a_fifo_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && empty));

endmodule
