// Edges 1 to 3 of the box warp. The table words are registered with the
// primitive, each slope is scaled by its fraction, and base plus product gives
// the warped edge, rounded outward and clamped. Edges are indexed x_min, x_max,
// y_min, y_max throughout.
module hzc_remap_warp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             head_valid,
  input  logic [111:0]     head_data,
  input  logic [3:0][21:0] table_word,
  output logic             box_valid,
  output logic             box_eye,
  output logic             box_malformed,
  output logic [40:0]      box_fields,
  output logic [3:0][10:0] box_edge
);

  logic [3:0][5:0]  fraction;
  logic [3:0][4:0]  unused_segment;
  logic             malformed;

  logic             lookup_valid;
  logic             lookup_enable;
  logic             lookup_clk;
  logic             lookup_eye;
  logic             lookup_malformed;
  logic [40:0]      lookup_fields;
  logic [3:0][13:0] lookup_base;
  logic [3:0][7:0]  lookup_slope;
  logic [3:0][5:0]  lookup_fraction;

  logic             scaled_enable;
  logic             scaled_clk;
  logic [3:0][13:0] product;
  logic [3:0][13:0] scaled_base;
  logic [3:0][13:0] scaled_product;

  // fractions and malformed check
  for (genvar e = 0; e < 4; e++) begin : g_fraction
    hzc_remap_saturate u_saturate (
      .coord   (head_data[110-13*e -: 13]),
      .segment (unused_segment[e]),
      .fraction(fraction[e])
    );
  end

  assign malformed = ($signed(head_data[110:98]) > $signed(head_data[97:85])) ||
                     ($signed(head_data[84:72]) > $signed(head_data[71:59])) ||
                     (head_data[58:35] > head_data[34:11]);

  // table words with the primitive at edge 1
  assign lookup_enable = advance && head_valid;

  hzc_clock_gate u_lookup_gate (
    .clk        (clk),
    .enable     (lookup_enable),
    .test_enable(scan_en),
    .gated_clk  (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_eye       <= head_data[111];
    lookup_malformed <= malformed;
    lookup_fields    <= {head_data[58:44], head_data[34:20], head_data[7:0], head_data[10:8]};
    for (int e = 0; e < 4; e++) begin
      lookup_base[e]     <= table_word[e][21:8];
      lookup_slope[e]    <= table_word[e][7:0];
      lookup_fraction[e] <= fraction[e];
    end
  end

  // slope times fraction at edge 2
  for (genvar e = 0; e < 4; e++) begin : g_product
    assign product[e] = lookup_slope[e] * lookup_fraction[e];
  end

  assign scaled_enable = advance && lookup_valid;

  hzc_clock_gate u_scaled_gate (
    .clk        (clk),
    .enable     (scaled_enable),
    .test_enable(scan_en),
    .gated_clk  (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    box_eye       <= lookup_eye;
    box_malformed <= lookup_malformed;
    box_fields    <= lookup_fields;
    for (int e = 0; e < 4; e++) begin
      scaled_base[e]    <= lookup_base[e];
      scaled_product[e] <= product[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      box_valid    <= 1'b0;
    end else if (advance) begin
      lookup_valid <= head_valid;
      box_valid    <= lookup_valid;
    end
  end

  // outward rounding and clamp at edge 3
  for (genvar e = 0; e < 4; e++) begin : g_round
    hzc_remap_round #(
      .ROUND_UP(e % 2 == 1)
    ) u_round (
      .base   (scaled_base[e]),
      .product(scaled_product[e]),
      .warped (box_edge[e])
    );
  end

endmodule
