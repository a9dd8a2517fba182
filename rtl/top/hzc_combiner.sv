// Verdict combiner at the east end of the spine. Each window's farther and
// nearer bits are ANDed over the four slices and over the windows of the
// primitive, and the last window maps them through z_func and the hazard flags.
// The flags are updated in slot order by verdicts and markers. A verdict goes
// straight into the verdict register when the FIFO behind it is empty.
module hzc_combiner (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       east_window,
  input  logic       east_untested,
  input  logic       east_last,
  input  logic [2:0] east_zfunc,
  input  logic       east_malformed,
  input  logic       east_marker,
  input  logic [7:0] east_tag,

  input  logic [3:0] res_valid,
  input  logic [3:0] res_farther,
  input  logic [3:0] res_nearer,

  output logic       verdict_valid,
  output logic [9:0] verdict_data,
  input  logic       verdict_ready,

  output logic       credit_return,
  input  logic       cull_bypass,
  output logic       bad_prim,
  output logic       dec_flag,
  output logic       inc_flag
);

  localparam logic [2:0] Z_NEVER  = 3'd0;
  localparam logic [2:0] Z_ALWAYS = 3'd7;

  logic       acc_farther;
  logic       acc_nearer;
  logic       farther;
  logic       nearer;
  logic       verdict;
  logic       is_less;
  logic       is_greater;
  logic       bypass;
  logic       cull_test;
  logic       accept_test;
  logic       cull;
  logic       accept;
  logic [1:0] result;
  logic [9:0] new_verdict;

  logic [7:0] dec_tag;
  logic [7:0] inc_tag;
  logic       dec_covered;
  logic       inc_covered;

  logic       handshake;
  logic       out_free;
  logic       fifo_push;
  logic       fifo_pop;
  logic       fifo_empty;
  logic [9:0] fifo_head;

  // gather over slices and windows
  assign farther = acc_farther && (&res_farther);
  assign nearer  = acc_nearer && (&res_nearer);
  assign verdict = east_window && east_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_farther <= 1'b1;
      acc_nearer  <= 1'b1;
    end else if (east_window) begin
      acc_farther <= east_last || farther;
      acc_nearer  <= east_last || nearer;
    end
  end

  // z_func map
  assign is_less    = (east_zfunc == 3'd1) || (east_zfunc == 3'd3);
  assign is_greater = (east_zfunc == 3'd4) || (east_zfunc == 3'd6);

  assign cull_test   = !east_untested &&
                  ((east_zfunc == Z_NEVER) ||
                   (is_less && farther && !inc_flag) ||
                   (is_greater && nearer && !dec_flag));
  assign accept_test = !east_untested && !cull_test &&
                  ((east_zfunc == Z_ALWAYS) ||
                   (is_less && nearer && !dec_flag) ||
                   (is_greater && farther && !inc_flag));
  // The cull bypass turns cull and accept into draw for every verdict formed
  // while it is set, and the hazard flags below follow the verdict that leaves.
  // It comes from the core registers at the other end of the die, so it is
  // registered here first and acts one cycle after CTRL is written.
  always_ff @(posedge clk) begin
    bypass <= cull_bypass;
  end

  assign cull   = cull_test && !bypass;
  assign accept = accept_test && !bypass;
  assign result = east_untested ? 2'd3 : {accept, cull};

  assign new_verdict = {result, east_tag};

  // hazard flags
  // LESS, LEQUAL, NOTEQUAL and ALWAYS have bit 0 set and can lower a stored
  // depth, while GREATER and above have bit 2 set and can raise one.
  assign dec_covered = (8'(east_tag - dec_tag) < 8'd128);
  assign inc_covered = (8'(east_tag - inc_tag) < 8'd128);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_flag <= 1'b0;
      inc_flag <= 1'b0;
      dec_tag  <= 8'd0;
      inc_tag  <= 8'd0;
    end else if (verdict && !cull) begin
      if (east_zfunc[0]) begin
        dec_flag <= 1'b1;
        dec_tag  <= east_tag;
      end
      if (east_zfunc[2]) begin
        inc_flag <= 1'b1;
        inc_tag  <= east_tag;
      end
    end else if (east_marker) begin
      if (dec_covered) begin
        dec_flag <= 1'b0;
      end
      if (inc_covered) begin
        inc_flag <= 1'b0;
      end
    end
  end

  // verdict register and FIFO
  assign handshake = verdict_valid && verdict_ready;
  assign out_free  = !verdict_valid || verdict_ready;
  assign fifo_pop  = out_free && !fifo_empty;
  assign fifo_push = verdict && !(out_free && fifo_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_data  <= 10'd0;
    end else if (out_free) begin
      verdict_valid <= !fifo_empty || verdict;
      verdict_data  <= fifo_empty ? new_verdict : fifo_head;
    end
  end

  hzc_verdict_fifo u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (fifo_push),
    .push_data(new_verdict),
    .pop      (fifo_pop),
    .empty    (fifo_empty),
    .head_data(fifo_head)
  );

  // credit return and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      bad_prim      <= 1'b0;
    end else begin
      credit_return <= handshake;
      bad_prim      <= verdict && east_malformed;
    end
  end

  // combiner checks
  // slice results beside their details
  a_results_line_up: assert property (@(posedge clk) disable iff (!rst_n)
    !east_window || east_untested || (&res_valid));

  // marker slots carry no window
  a_marker_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !(east_marker && east_window));

endmodule
