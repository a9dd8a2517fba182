// Commands booked in the calendar, held in slot order until their read slot
module hzc_book_queue #(
  parameter int WIDTH = 146
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 4;

  logic [1:0]             write_ptr;
  logic [1:0]             read_ptr;
  logic [2:0]             count;
  logic [DEPTH-1:0]       entry_clk;
  logic [WIDTH-1:0]       entry [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    hzc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && (write_ptr == 2'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  assign head_data = entry[read_ptr];

  // queue checks
  // no push into a full queue
  a_queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && count == 3'(DEPTH)));

  // no pop from an empty queue
  a_queue_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && count == 3'd0));

endmodule
