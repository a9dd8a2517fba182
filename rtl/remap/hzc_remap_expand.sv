// Cell expansion and request register. Every region of the window takes the
// span of cells, of regions or of 64-pixel squares that its rate code names,
// which gives a lane mask in window order, with region (i, j) at bits
// 16 * j + 4 * i + lane. We shift that mask by the (slice, bank) of the
// window's first region. The shift is zero for a full window, and an edge
// window holds only the regions that it moves to their right place.
module hzc_remap_expand (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        advance,
  input  logic        window_valid,
  input  logic        window_eye,
  input  logic [3:0]  window_wx,
  input  logic [3:0]  window_wy,
  input  logic        window_untested,
  input  logic        window_malformed,
  input  logic        window_last,
  input  logic [40:0] window_fields,
  input  logic [7:0]  window_cell_x,
  input  logic [7:0]  window_cell_y,
  input  logic [3:0]  window_region_x,
  input  logic [3:0]  window_region_y,
  input  logic [3:0]  window_square_x,
  input  logic [3:0]  window_square_y,
  input  logic [63:0] rate_word,
  output logic        req_valid,
  output logic [7:0]  req_addr,
  output logic [63:0] req_mask,
  output logic [14:0] req_zmin,
  output logic [14:0] req_zmax,
  output logic [7:0]  req_tag,
  output logic [2:0]  req_zfunc,
  output logic        req_last,
  output logic        req_untested,
  output logic        req_malformed
);

  logic [63:0] local_mask;
  logic [63:0] placed_mask;
  logic [7:0]  map_addr;
  logic [1:0]  map_slice;
  logic [1:0]  map_bank;
  logic        request_enable;
  logic        request_clk;
  logic [115:0] request_data;

  // expansion by rate
  for (genvar j = 0; j < 4; j++) begin : g_row
    for (genvar i = 0; i < 4; i++) begin : g_column
      logic [1:0] code;

      assign code = window_wx[0] ? rate_word[16*j+8+2*i +: 2] : rate_word[16*j+2*i +: 2];

      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        always_comb begin
          case (code)
            2'd1:    local_mask[16*j+4*i+lane] = window_region_x[i] && window_region_y[j];
            2'd2:    local_mask[16*j+4*i+lane] = window_square_x[i] && window_square_y[j];
            default: local_mask[16*j+4*i+lane] = window_cell_x[2*i+lane%2] && window_cell_y[2*j+lane/2];
          endcase
        end
      end
    end
  end

  // address map
  hzc_addr_map u_addr_map (
    .eye  (window_eye),
    .rx   ({window_wx, 2'b00}),
    .ry   ({window_wy, 2'b00}),
    .addr (map_addr),
    .slice(map_slice),
    .bank (map_bank)
  );

  assign placed_mask = local_mask << {map_slice, map_bank, 2'b00};

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (!hold) begin
      req_valid <= advance && window_valid;
    end
  end

  assign request_enable = advance && window_valid;

  hzc_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_enable),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr      <= window_untested ? 8'd0 : map_addr;
    req_mask      <= window_untested ? 64'd0 : placed_mask;
    req_zmin      <= window_fields[40:26];
    req_zmax      <= window_fields[25:11];
    req_tag       <= window_fields[10:3];
    req_zfunc     <= window_fields[2:0];
    req_last      <= window_last;
    req_untested  <= window_untested;
    req_malformed <= window_malformed;
  end

  // request register kept under hold
  assign request_data = {req_addr, req_mask, req_zmin, req_zmax, req_tag, req_zfunc, req_last, req_untested, req_malformed};

  a_request_held: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(hold) || (($past(req_valid) == req_valid) && (!req_valid || ($past(request_data) == request_data))));

endmodule
