// Coordinate saturated to the eye target, as warp segment and fraction
module hzc_remap_saturate (
  input  logic [12:0] coord,
  output logic [4:0]  segment,
  output logic [5:0]  fraction
);

  logic [10:0] clamped;

  always_comb begin
    if (coord[12]) begin
      clamped = 11'd0;
    end else if (coord[11:0] > 12'd1439) begin
      clamped = 11'd1439;
    end else begin
      clamped = coord[10:0];
    end
  end

  assign segment  = clamped[10:6];
  assign fraction = clamped[5:0];

endmodule
