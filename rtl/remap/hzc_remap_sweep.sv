// Sweep sequencer. A sweep visits the 144 windows of each eye in row order,
// edge windows included. For each window it borrows the rate map for one read,
// forms the step from the window's address, regions and rates, and offers it
// with a four-phase handshake. Valid is held until ack is seen high, and the
// next step waits for ack to fall.
module hzc_remap_sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open,
  input  logic        start,
  input  logic        ack,
  output logic        read,
  output logic [7:0]  read_addr,
  input  logic        grant,
  input  logic [63:0] rate_word,
  output logic        busy,
  output logic        req_sweep_valid,
  output logic [7:0]  req_sweep_addr,
  output logic [63:0] req_sweep_mask,
  output logic [31:0] req_sweep_rate
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    OFFER,
    WAIT_ACK
  } state_t;

  state_t      state;
  logic        pending;
  logic        starting;
  logic        eye;
  logic [3:0]  wx;
  logic [3:0]  wy;
  logic        last_window;
  logic [63:0] local_mask;
  logic [31:0] local_rate;
  logic [7:0]  map_addr;
  logic [1:0]  map_slice;
  logic [1:0]  map_bank;
  logic [15:0] exists;
  logic [7:0]  place_addr;
  logic [3:0]  place_shift;
  logic [15:0] place_exists;
  logic        place_half;
  logic        step_clk;

  assign starting    = (state == IDLE) && pending && open;
  assign last_window = eye && (wx == 4'd11) && (wy == 4'd11);
  assign busy        = pending || (state != IDLE);
  assign read        = (state == READ);
  assign read_addr   = {eye, wy, wx[3:1]};

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      pending         <= 1'b0;
      eye             <= 1'b0;
      wx              <= 4'd0;
      wy              <= 4'd0;
      req_sweep_valid <= 1'b0;
    end else begin
      pending <= start || (pending && !starting);

      case (state)
        IDLE: begin
          if (starting) begin
            state <= READ;
          end
        end
        READ: begin
          if (grant) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          req_sweep_valid <= !ack;
          state           <= ack ? OFFER : WAIT_ACK;
        end
        OFFER: begin
          if (!ack) begin
            req_sweep_valid <= 1'b1;
            state           <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack) begin
            req_sweep_valid <= 1'b0;
            state           <= last_window ? IDLE : READ;
            if (wx != 4'd11) begin
              wx <= wx + 4'd1;
            end else begin
              wx <= 4'd0;
              if (wy != 4'd11) begin
                wy <= wy + 4'd1;
              end else begin
                wy  <= 4'd0;
                eye <= !eye;
              end
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Window placement is registered a cycle ahead of the step register. The
  // window counter has always settled by then, because READ lasts a cycle.
  hzc_addr_map u_addr_map (
    .eye  (eye),
    .rx   ({wx, 2'b00}),
    .ry   ({wy, 2'b00}),
    .addr (map_addr),
    .slice(map_slice),
    .bank (map_bank)
  );

  for (genvar j = 0; j < 4; j++) begin : g_row
    for (genvar i = 0; i < 4; i++) begin : g_column
      assign exists[4*j+i] = ((wx != 4'd11) || (i == 0)) && ((wy != 4'd11) || (j == 0));
    end
  end

  always_ff @(posedge clk) begin
    place_addr   <= map_addr;
    place_shift  <= {map_slice, map_bank};
    place_exists <= exists;
    place_half   <= wx[0];
  end

  // step contents in window order
  for (genvar j = 0; j < 4; j++) begin : g_step_row
    for (genvar i = 0; i < 4; i++) begin : g_step_column
      logic [1:0] code;

      assign code = place_half ? rate_word[16*j+8+2*i +: 2] : rate_word[16*j+2*i +: 2];

      assign local_mask[16*j+4*i +: 4] = {4{place_exists[4*j+i]}};
      assign local_rate[8*j+2*i +: 2]  = (place_exists[4*j+i] && (code != 2'd3)) ? code : 2'd0;
    end
  end

  // step register
  hzc_clock_gate u_step_gate (
    .clk        (clk),
    .enable     (state == CAPTURE),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk) begin
    req_sweep_addr <= place_addr;
    req_sweep_mask <= local_mask << {place_shift, 2'b00};
    req_sweep_rate <= local_rate << {place_shift, 1'b0};
  end

endmodule
