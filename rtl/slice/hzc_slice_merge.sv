// Merged word of one bank for MERGE, CLEAR and SWEEP
module hzc_slice_merge (
  input  logic [127:0] stored,
  input  logic [3:0]   mask,
  input  logic [14:0]  zmin,
  input  logic [14:0]  zmax,
  input  logic [1:0]   update_rate,
  input  logic [1:0]   sweep_rate,
  input  logic         clear,
  input  logic         sweep,
  output logic [127:0] merged
);

  logic [14:0] stored_min [4];
  logic [14:0] stored_max [4];
  logic [1:0]  stored_tag [4];
  logic [3:0]  stale;
  logic [14:0] wide_min;
  logic [14:0] wide_max;

  // Lane fields
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      stored_min[lane] = stored[32*lane+17 +: 15];
      stored_max[lane] = stored[32*lane+2 +: 15];
      stored_tag[lane] = stored[32*lane +: 2];
      stale[lane]      = (stored_tag[lane] != sweep_rate);
    end
  end

  // Widest bounds of the four lanes
  // Every pair is compared at once and the winner picked in one step, rather
  // than in two rounds of compare and select, to shorten the path from the
  // bank read. On a tie the lower lane wins.
  logic [3:0] min_first;
  logic [3:0] max_first;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      min_first[lane] = 1'b1;
      max_first[lane] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other < lane) begin
          min_first[lane] = min_first[lane] && (stored_min[lane] < stored_min[other]);
          max_first[lane] = max_first[lane] && (stored_max[lane] > stored_max[other]);
        end else if (other > lane) begin
          min_first[lane] = min_first[lane] && (stored_min[lane] <= stored_min[other]);
          max_first[lane] = max_first[lane] && (stored_max[lane] >= stored_max[other]);
        end
      end
    end
    wide_min = '0;
    wide_max = '0;
    for (int lane = 0; lane < 4; lane++) begin
      wide_min = wide_min | ({15{min_first[lane]}} & stored_min[lane]);
      wide_max = wide_max | ({15{max_first[lane]}} & stored_max[lane]);
    end
  end

  // Lane update
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (sweep) begin
        if (|stale) begin
          merged[32*lane +: 32] = {wide_min, wide_max, sweep_rate};
        end else begin
          merged[32*lane +: 32] = stored[32*lane +: 32];
        end
      end else if (!mask[lane]) begin
        merged[32*lane +: 32] = stored[32*lane +: 32];
      end else if (clear || stored_tag[lane] == update_rate) begin
        merged[32*lane +: 32] = {zmin, zmax, update_rate};
      end else begin
        merged[32*lane +: 32] = {(zmin < stored_min[lane]) ? zmin : stored_min[lane],
                                 (zmax > stored_max[lane]) ? zmax : stored_max[lane],
                                 update_rate};
      end
    end
  end

endmodule
