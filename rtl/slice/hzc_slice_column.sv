// Compare and merge column between two facing banks.
// Each bank's read word, or its merge register where the bypass is set, feeds
// four compare lanes and the merge. The merge register loads only on a
// read-modify-write of its bank and is the write data of the WRITE that follows,
// while a FILL writes the reset word instead.
module hzc_slice_column (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         fill,
  input  logic         clear,
  input  logic         sweep,
  input  logic [1:0]   merge_enable,
  input  logic [1:0]   bypass,
  input  logic [7:0]   mask,
  input  logic [14:0]  zmin,
  input  logic [14:0]  zmax,
  input  logic [1:0]   update_rate,
  input  logic [3:0]   sweep_rate,
  input  logic [255:0] read_data,
  output logic [255:0] write_data,
  output logic         farther,
  output logic         nearer
);

  // Word after reset, min 0 and max 0x7FFF with tag 0 in every lane
  localparam logic [127:0] FILL_WORD = {4{15'h0000, 15'h7FFF, 2'b00}};

  logic [7:0] lane_farther;
  logic [7:0] lane_nearer;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic [127:0] word;
    logic [127:0] merged;
    logic [127:0] merge_word;
    logic         merge_clk;

    assign word = bypass[bank] ? merge_word : read_data[128*bank +: 128];

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
      assign lane_farther[4*bank+lane] = (zmin > word[32*lane+2 +: 15]);
      assign lane_nearer[4*bank+lane]  = (zmax < word[32*lane+17 +: 15]);
    end

    hzc_slice_merge u_merge (
      .stored     (word),
      .mask       (mask[4*bank +: 4]),
      .zmin       (zmin),
      .zmax       (zmax),
      .update_rate(update_rate),
      .sweep_rate (sweep_rate[2*bank +: 2]),
      .clear      (clear),
      .sweep      (sweep),
      .merged     (merged)
    );

    hzc_clock_gate u_merge_gate (
      .clk        (clk),
      .enable     (merge_enable[bank]),
      .test_enable(scan_en),
      .gated_clk  (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
      merge_word <= merged;
    end

    assign write_data[128*bank +: 128] = fill ? FILL_WORD : merge_word;
  end

  // Column share of the reduce
  assign farther = &(lane_farther | ~mask);
  assign nearer  = &(lane_nearer | ~mask);

endmodule
