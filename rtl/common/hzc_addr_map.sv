// Region to (address, slice, bank) map shared by the remap and the update decode
module hzc_addr_map (
  input  logic       eye,
  input  logic [5:0] rx,
  input  logic [5:0] ry,
  output logic [7:0] addr,
  output logic [1:0] slice,
  output logic [1:0] bank
);

  logic [3:0] wx;
  logic [3:0] wy;
  logic       right_edge;
  logic       bottom_edge;
  logic [7:0] full_addr;
  logic [7:0] right_addr;
  logic [7:0] bottom_addr;
  logic [7:0] corner_addr;

  assign wx          = rx[5:2];
  assign wy          = ry[5:2];
  assign right_edge  = (wx == 4'd11);
  assign bottom_edge = (wy == 4'd11);

  // 121 * eye + 11 * wy + wx
  assign full_addr   = (eye ? 8'd121 : 8'd0) + {wy, 3'b000} + {3'b000, wy, 1'b0} + {4'b0000, wy} + {4'b0000, wx};
  assign right_addr  = 8'd242 + (eye ? 8'd3 : 8'd0) + {6'b000000, wy[3:2]};
  assign bottom_addr = 8'd248 + (eye ? 8'd3 : 8'd0) + {6'b000000, wx[3:2]};
  assign corner_addr = 8'd254 + {7'b0000000, eye};

  always_comb begin
    if (right_edge && bottom_edge) begin
      addr  = corner_addr;
      slice = 2'd0;
      bank  = 2'd0;
    end else if (right_edge) begin
      addr  = right_addr;
      slice = ry[1:0];
      bank  = wy[1:0];
    end else if (bottom_edge) begin
      addr  = bottom_addr;
      slice = wx[1:0];
      bank  = rx[1:0];
    end else begin
      addr  = full_addr;
      slice = ry[1:0];
      bank  = rx[1:0];
    end
  end

endmodule
