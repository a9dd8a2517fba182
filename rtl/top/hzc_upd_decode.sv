// Update port register and decoded command register. The port register takes an
// update at its handshake, and the next edge registers the decoded command: the
// word address, the 64-bit lane mask of every region the cell covers, the depth
// codes and the op. A malformed update is counted and never leaves this stage.
module hzc_upd_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        upd_valid,
  input  logic [71:0] upd_data,
  input  logic        upd_ready,
  output logic        port_valid,
  output logic        dec_valid,
  output logic        dec_marker,
  output logic        dec_clear,
  output logic [7:0]  dec_addr,
  output logic [63:0] dec_mask,
  output logic [14:0] dec_zmin,
  output logic [14:0] dec_zmax,
  output logic [1:0]  dec_rate,
  output logic [7:0]  dec_tag,
  output logic        bad_update
);

  localparam logic [1:0] UPD_CLEAR  = 2'd1;
  localparam logic [1:0] UPD_MARKER = 2'd2;

  logic        take;
  logic        port_clk;
  logic        dec_clk;
  logic [71:0] port_data;

  logic [1:0]  op;
  logic        eye;
  logic [1:0]  rate;
  logic [6:0]  cell_y;
  logic [6:0]  cell_x;
  logic [23:0] z_min;
  logic [23:0] z_max;
  logic [4:0]  reserved;

  logic        marker;
  logic        misaligned;
  logic        out_of_range;
  logic        malformed;
  logic [5:0]  rx;
  logic [5:0]  ry;
  logic [1:0]  lane;
  logic [3:0]  lanes;
  logic [3:0]  region_used;
  logic [3:0][7:0] region_addr;
  logic [3:0][1:0] region_slice;
  logic [3:0][1:0] region_bank;
  logic [63:0] mask;

  // port register
  assign take = upd_valid && upd_ready;

  hzc_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= upd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= take;
    end
  end

  // fields
  assign op       = port_data[71:70];
  assign eye      = port_data[69];
  assign rate     = port_data[68:67];
  assign cell_y   = port_data[66:60];
  assign cell_x   = port_data[59:53];
  assign z_min    = port_data[52:29];
  assign z_max    = port_data[28:5];
  assign reserved = port_data[4:0];

  // malformed check
  assign marker       = (op == UPD_MARKER);
  assign out_of_range = (cell_x > 7'd89) || (cell_y > 7'd89);

  always_comb begin
    case (rate)
      2'd1:    misaligned = cell_x[0] || cell_y[0];
      2'd2:    misaligned = (|cell_x[1:0]) || (|cell_y[1:0]);
      default: misaligned = 1'b0;
    endcase
  end

  always_comb begin
    if (reserved != 5'd0) begin
      malformed = 1'b1;
    end else if (marker) begin
      malformed = 1'b0;
    end else begin
      malformed = (op == 2'd3) || (rate == 2'd3) || out_of_range || misaligned || (z_min > z_max);
    end
  end

  // covered regions
  // A 64-pixel cell covers the 2 x 2 regions from (rx, ry), which always lie in
  // one window. Its right column or bottom row is dropped at the target edge.
  assign rx   = cell_x[6:1];
  assign ry   = cell_y[6:1];
  assign lane = {cell_y[0], cell_x[0]};

  assign region_used[0] = 1'b1;
  assign region_used[1] = (rate == 2'd2) && (rx != 6'd44);
  assign region_used[2] = (rate == 2'd2) && (ry != 6'd44);
  assign region_used[3] = region_used[1] && region_used[2];

  assign lanes = (rate == 2'd0) ? (4'b0001 << lane) : 4'b1111;

  for (genvar r = 0; r < 4; r++) begin : g_region
    hzc_addr_map u_addr_map (
      .eye  (eye),
      .rx   (rx | 6'(r % 2)),
      .ry   (ry | 6'(r / 2)),
      .addr (region_addr[r]),
      .slice(region_slice[r]),
      .bank (region_bank[r])
    );
  end

  // Each (slice, bank) group of four mask bits takes the lanes if a covered
  // region maps to it. The groups are formed by compare rather than by a
  // variable part-select, which one of our readers got wrong.
  for (genvar group = 0; group < 16; group++) begin : g_mask
    logic hit;

    always_comb begin
      hit = 1'b0;
      for (int r = 0; r < 4; r++) begin
        if (region_used[r] && ({region_slice[r], region_bank[r]} == 4'(group))) begin
          hit = 1'b1;
        end
      end
    end

    assign mask[4*group +: 4] = hit ? lanes : 4'b0000;
  end

  // decoded command register
  hzc_clock_gate u_dec_gate (
    .clk        (clk),
    .enable     (port_valid),
    .test_enable(scan_en),
    .gated_clk  (dec_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid  <= 1'b0;
      bad_update <= 1'b0;
    end else begin
      dec_valid  <= port_valid && !malformed;
      bad_update <= port_valid && malformed;
    end
  end

  always_ff @(posedge dec_clk) begin
    dec_marker <= marker;
    dec_clear  <= (op == UPD_CLEAR);
    dec_addr   <= region_addr[0];
    dec_mask   <= mask;
    dec_zmin   <= z_min[23:9];
    dec_zmax   <= z_max[23:9];
    dec_rate   <= rate;
    dec_tag    <= z_max[7:0];
  end

  // decode checks
  // covered regions share one address
  a_regions_share_address: assert property (@(posedge clk) disable iff (!rst_n)
    !port_valid || malformed ||
    ((!region_used[1] || region_addr[1] == region_addr[0]) &&
    (!region_used[2] || region_addr[2] == region_addr[0]) &&
    (!region_used[3] || region_addr[3] == region_addr[0])));

endmodule
