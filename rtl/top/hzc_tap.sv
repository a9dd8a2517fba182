// Spine tap under one slice: the slot's command with this slice's mask and rate
module hzc_tap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  spine_op,
  input  logic [7:0]  spine_addr,
  input  logic [15:0] spine_mask,
  input  logic [14:0] spine_zmin,
  input  logic [14:0] spine_zmax,
  input  logic [7:0]  spine_rate,
  output logic [2:0]  cmd_op,
  output logic [7:0]  cmd_addr,
  output logic [15:0] cmd_mask,
  output logic [14:0] cmd_zmin,
  output logic [14:0] cmd_zmax,
  output logic [7:0]  cmd_rate
);

  localparam logic [2:0] OP_IDLE = 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_op <= OP_IDLE;
    end else begin
      cmd_op <= spine_op;
    end
  end

  always_ff @(posedge clk) begin
    cmd_addr <= spine_addr;
    cmd_mask <= spine_mask;
    cmd_zmin <= spine_zmin;
    cmd_zmax <= spine_zmax;
    cmd_rate <= spine_rate;
  end

endmodule
