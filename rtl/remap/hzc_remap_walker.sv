// Window walker and rate lookup stage. The walker register takes a warped box
// with its window range and untested decision, then steps through the windows
// in row order, one per cycle, holding the stages above it until the last one
// has gone. Each window moves into the window register with the cells,
// regions and 64-pixel squares that the box touches in it, while the rate map
// reads the window's word.
module hzc_remap_walker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  output logic             take_box,
  input  logic             box_valid,
  input  logic             box_eye,
  input  logic             box_malformed,
  input  logic [40:0]      box_fields,
  input  logic [3:0][10:0] box_edge,
  output logic             rate_read,
  output logic [7:0]       rate_addr,
  output logic             window_valid,
  output logic             window_eye,
  output logic [3:0]       window_wx,
  output logic [3:0]       window_wy,
  output logic             window_untested,
  output logic             window_malformed,
  output logic             window_last,
  output logic [40:0]      window_fields,
  output logic [7:0]       window_cell_x,
  output logic [7:0]       window_cell_y,
  output logic [3:0]       window_region_x,
  output logic [3:0]       window_region_y,
  output logic [3:0]       window_square_x,
  output logic [3:0]       window_square_y
);

  logic [3:0]  wx0;
  logic [3:0]  wx1;
  logic [3:0]  wy0;
  logic [3:0]  wy1;
  logic        box_untested;

  logic        walk_valid;
  logic        walk_enable;
  logic        walk_clk;
  logic        walk_eye;
  logic        walk_untested;
  logic        walk_malformed;
  logic [40:0] walk_fields;
  logic [6:0]  walk_left;
  logic [6:0]  walk_right;
  logic [6:0]  walk_top;
  logic [6:0]  walk_bottom;
  logic [3:0]  walk_wx0;
  logic        walk_two_columns;
  logic        walk_two_rows;
  logic        walk_second_column;
  logic        walk_second_row;
  logic        walk_final;
  logic        walk_last;
  logic [3:0]  walk_wx;
  logic [3:0]  walk_wy;

  logic [7:0]  cell_x;
  logic [7:0]  cell_y;
  logic [3:0]  region_x;
  logic [3:0]  region_y;
  logic [3:0]  square_x;
  logic [3:0]  square_y;

  logic        window_enable;
  logic        window_clk;

  // window range and untested decision
  assign wx0 = box_edge[0][10:7];
  assign wx1 = box_edge[1][10:7];
  assign wy0 = box_edge[2][10:7];
  assign wy1 = box_edge[3][10:7];

  assign box_untested = box_malformed ||
                        (box_edge[0] > box_edge[1]) ||
                        (box_edge[2] > box_edge[3]) ||
                        ({1'b0, wx1} > {1'b0, wx0} + 5'd1) ||
                        ({1'b0, wy1} > {1'b0, wy0} + 5'd1);

  // walker register
  assign walk_last   = walk_untested || walk_final;
  assign take_box    = advance && (!walk_valid || walk_last);
  assign walk_enable = take_box && box_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid         <= 1'b0;
      walk_second_column <= 1'b0;
      walk_second_row    <= 1'b0;
      walk_final         <= 1'b0;
    end else if (take_box) begin
      walk_valid         <= box_valid;
      walk_second_column <= 1'b0;
      walk_second_row    <= 1'b0;
      walk_final         <= (wx1 == wx0) && (wy1 == wy0);
    end else if (advance && walk_valid) begin
      if (walk_two_columns && !walk_second_column) begin
        walk_second_column <= 1'b1;
        walk_final         <= !walk_two_rows || walk_second_row;
      end else begin
        walk_second_column <= 1'b0;
        walk_second_row    <= 1'b1;
        walk_final         <= !walk_two_columns;
      end
    end
  end

  // current window
  always_ff @(posedge clk) begin
    if (walk_enable) begin
      walk_wx <= wx0;
      walk_wy <= wy0;
    end else if (advance && walk_valid) begin
      if (walk_two_columns && !walk_second_column) begin
        walk_wx <= walk_wx + 4'd1;
      end else begin
        walk_wx <= walk_wx0;
        walk_wy <= walk_wy + 4'd1;
      end
    end
  end

  hzc_clock_gate u_walk_gate (
    .clk        (clk),
    .enable     (walk_enable),
    .test_enable(scan_en),
    .gated_clk  (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_eye         <= box_eye;
    walk_untested    <= box_untested;
    walk_malformed   <= box_malformed;
    walk_fields      <= box_fields;
    walk_left        <= box_edge[0][10:4];
    walk_right       <= box_edge[1][10:4];
    walk_top         <= box_edge[2][10:4];
    walk_bottom      <= box_edge[3][10:4];
    walk_wx0         <= wx0;
    walk_two_columns <= (wx1 != wx0);
    walk_two_rows    <= (wy1 != wy0);
  end

  // cells, regions and squares touched in the current window
  for (genvar c = 0; c < 8; c++) begin : g_cell
    assign cell_x[c] = ({walk_wx, 3'(c)} >= walk_left) && ({walk_wx, 3'(c)} <= walk_right);
    assign cell_y[c] = ({walk_wy, 3'(c)} >= walk_top) && ({walk_wy, 3'(c)} <= walk_bottom);
  end

  // Region 45 exists in no eye target, but it shares a 64-pixel square with
  // region 44. The square spans are cut at the edge windows to leave it out.
  for (genvar i = 0; i < 4; i++) begin : g_region
    assign region_x[i] = cell_x[2*i] || cell_x[2*i+1];
    assign region_y[i] = cell_y[2*i] || cell_y[2*i+1];
    assign square_x[i] = (|cell_x[4*(i/2) +: 4]) && ((walk_wx != 4'd11) || (i == 0));
    assign square_y[i] = (|cell_y[4*(i/2) +: 4]) && ((walk_wy != 4'd11) || (i == 0));
  end

  // rate word of the window being loaded, or again of the held one
  always_comb begin
    if (advance) begin
      rate_read = walk_valid && !walk_untested;
      rate_addr = {walk_eye, walk_wy, walk_wx[3:1]};
    end else begin
      rate_read = window_valid && !window_untested;
      rate_addr = {window_eye, window_wy, window_wx[3:1]};
    end
  end

  // window register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (advance) begin
      window_valid <= walk_valid;
    end
  end

  assign window_enable = advance && walk_valid;

  hzc_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (window_enable),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_eye       <= walk_eye;
    window_wx        <= walk_wx;
    window_wy        <= walk_wy;
    window_untested  <= walk_untested;
    window_malformed <= walk_malformed;
    window_last      <= walk_last;
    window_fields    <= walk_fields;
    window_cell_x    <= cell_x;
    window_cell_y    <= cell_y;
    window_region_x  <= region_x;
    window_region_y  <= region_y;
    window_square_x  <= square_x;
    window_square_y  <= square_y;
  end

endmodule
