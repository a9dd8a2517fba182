// Primitive details and markers carried east beside the spine, four slots deep
// so that they reach the combiner together with the slices' results
module hzc_detail_tap (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       det_window,
  input  logic       det_untested,
  input  logic       det_last,
  input  logic [2:0] det_zfunc,
  input  logic       det_malformed,
  input  logic       det_marker,
  input  logic [7:0] det_tag,
  output logic       east_window,
  output logic       east_untested,
  output logic       east_last,
  output logic [2:0] east_zfunc,
  output logic       east_malformed,
  output logic       east_marker,
  output logic [7:0] east_tag
);

  localparam int STAGES = 4;

  logic [STAGES-1:0]      window;
  logic [STAGES-1:0]      marker;
  logic [STAGES-1:0][13:0] fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
      marker <= '0;
    end else begin
      window <= {window[STAGES-2:0], det_window};
      marker <= {marker[STAGES-2:0], det_marker};
    end
  end

  always_ff @(posedge clk) begin
    fields <= {fields[STAGES-2:0], {det_untested, det_last, det_zfunc, det_malformed, det_tag}};
  end

  assign east_window = window[STAGES-1];
  assign east_marker = marker[STAGES-1];
  assign {east_untested, east_last, east_zfunc, east_malformed, east_tag} = fields[STAGES-1];

endmodule
