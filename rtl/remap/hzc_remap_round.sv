// Warped edge from base and scaled slope, rounded outward and clamped
module hzc_remap_round #(
  parameter bit ROUND_UP = 1'b0
) (
  input  logic [13:0] base,
  input  logic [13:0] product,
  output logic [10:0] warped
);

  logic [16:0] position;
  logic [11:0] pixel;
  logic        round_up;

  assign position = {1'b0, base, 2'b00} + {3'b000, product};
  assign round_up = ROUND_UP && (position[4:0] != 5'd0);
  assign pixel    = position[16:5] + {11'd0, round_up};
  assign warped   = (pixel > 12'd1439) ? 11'd1439 : pixel[10:0];

endmodule
