// Spine head at the south-east corner of the remap. It merges the remap's window
// requests with updates, markers, sweep steps and the reset fill into one
// command a slot. Updates, markers and sweep steps are booked in a calendar at
// least three slots ahead, in slot order, and the remap is held in every booked
// slot and while fewer than three verdict credits are free. We issue every
// read-modify-write's WRITE two slots after its read, with the same address and
// mask, and throttle upd_ready so that an update is always read within nine
// edges of its handshake and so that an offered sweep step gets its turn.
module hzc_head (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic         port_valid,
  input  logic         dec_valid,
  input  logic         dec_marker,
  input  logic         dec_clear,
  input  logic [7:0]   dec_addr,
  input  logic [63:0]  dec_mask,
  input  logic [14:0]  dec_zmin,
  input  logic [14:0]  dec_zmax,
  input  logic [1:0]   dec_rate,
  input  logic [7:0]   dec_tag,

  input  logic         req_valid,
  input  logic [7:0]   req_addr,
  input  logic [63:0]  req_mask,
  input  logic [14:0]  req_zmin,
  input  logic [14:0]  req_zmax,
  input  logic [7:0]   req_tag,
  input  logic [2:0]   req_zfunc,
  input  logic         req_last,
  input  logic         req_untested,
  input  logic         req_malformed,
  output logic         req_hold,
  output logic         req_enable,

  input  logic         req_sweep_valid,
  input  logic [7:0]   req_sweep_addr,
  input  logic [63:0]  req_sweep_mask,
  input  logic [31:0]  req_sweep_rate,
  output logic         req_sweep_ack,

  input  logic         credit_return,
  output logic         fill_done,

  output logic [2:0]   cmd_op,
  output logic [7:0]   cmd_addr,
  output logic [63:0]  cmd_mask,
  output logic [14:0]  cmd_zmin,
  output logic [14:0]  cmd_zmax,
  output logic [31:0]  cmd_rate,

  output logic         det_window,
  output logic         det_untested,
  output logic         det_last,
  output logic [2:0]   det_zfunc,
  output logic         det_malformed,
  output logic         det_marker,
  output logic [7:0]   det_tag
);

  localparam logic [2:0] OP_IDLE  = 3'd0;
  localparam logic [2:0] OP_TEST  = 3'd1;
  localparam logic [2:0] OP_MERGE = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_SWEEP = 3'd4;
  localparam logic [2:0] OP_WRITE = 3'd5;
  localparam logic [2:0] OP_FILL  = 3'd6;

  localparam int          HORIZON    = 10;
  localparam int          WIDTH      = 116;
  localparam logic [4:0]  CREDITS    = 5'd16;
  localparam logic [8:0]  FILL_LAST  = 9'd255;
  localparam logic [8:0]  FILL_END   = 9'd259;

  // Calendar position p stands for the slot p edges ahead. Position 1 is
  // already in the booked command register and position 2 is loaded into it
  // this cycle, so bookings start at position 3. The last booked read is kept
  // as a one-hot position, floored at 2.
  logic [HORIZON:2]   cal_read;
  logic [HORIZON:2]   cal_write;
  logic [HORIZON:2]   cal_sweep;
  logic [HORIZON:3]   busy;
  logic [HORIZON:2]   last;
  logic [HORIZON:2]   last_read;
  logic [5:1]         ahead;
  logic [HORIZON:3]   book_read;
  logic [HORIZON:3]   book_write;
  logic               room;

  logic               sweep_book;
  logic               book;
  logic               book_rmw;
  logic [3:1]         fit;
  logic [3:1]         pick;
  logic [WIDTH-1:0]   book_data;
  logic [2:0]         update_op;

  logic               step_clk;
  logic [7:0]         step_addr;
  logic [63:0]        step_mask;
  logic [31:0]        step_rate;

  logic               prep_read;
  logic               prep_step;
  logic               prep_write;
  logic               prep;
  logic [WIDTH-1:0]   queue_head;

  logic               booked_valid;
  logic               booked_clk;
  logic [2:0]         booked_op;
  logic               booked_marker;
  logic [7:0]         booked_tag;
  logic [7:0]         booked_addr;
  logic [63:0]        booked_mask;
  logic [14:0]        booked_zmin;
  logic [14:0]        booked_zmax;
  logic [31:0]        booked_rate;
  logic               booked_rmw;

  logic               write_clk;
  logic [7:0]         write_addr;
  logic [63:0]        write_mask;

  logic [8:0]         fill_count;
  logic               fill_active;

  logic               hold_slot;
  logic               take;
  logic               credit_west;
  logic [4:0]         credits_free;
  logic               credit_low;
  logic               port_take;
  logic               step_waits;

  // booking request
  // Updates and markers book the cycle after decode. A sweep step waits until no
  // update is in the port or decode register and nothing is booked past the
  // next slot.
  assign sweep_book = !dec_valid && !port_valid && req_sweep_valid && !req_sweep_ack &&
                      last[2] && fill_done;
  assign book       = dec_valid || sweep_book;
  assign book_rmw   = !(dec_valid && dec_marker);
  assign update_op  = dec_marker ? OP_IDLE : (dec_clear ? OP_CLEAR : OP_MERGE);
  assign book_data  = {update_op, dec_marker, dec_tag, dec_addr, dec_mask, dec_zmin, dec_zmax, dec_rate};

  // sweep step
  // One register holds the step until its read slot, because a step never books
  // while another one is still ahead.
  hzc_clock_gate u_step_gate (
    .clk        (clk),
    .enable     (sweep_book),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_addr <= req_sweep_addr;
    step_mask <= req_sweep_mask;
    step_rate <= req_sweep_rate;
  end

  // earliest slot after the last booked read
  // Only the two positions after the last read can hold a WRITE, so one of the
  // first three positions after it always fits.
  assign busy = cal_read[HORIZON:3] | cal_write[HORIZON:3];

  for (genvar j = 1; j <= 5; j++) begin : g_ahead
    logic [HORIZON:2] seen;

    for (genvar k = 2; k <= HORIZON; k++) begin : g_position
      if (k + j <= HORIZON) begin : g_inside
        assign seen[k] = last[k] && busy[k+j];
      end else begin : g_outside
        assign seen[k] = 1'b0;
      end
    end

    assign ahead[j] = |seen;
  end

  for (genvar j = 1; j <= 3; j++) begin : g_fit
    assign fit[j] = !ahead[j] && (!book_rmw || !ahead[j+2]);
  end

  assign pick[1] = fit[1];
  assign pick[2] = !fit[1] && fit[2];
  assign pick[3] = !fit[1] && !fit[2];

  for (genvar p = 3; p <= HORIZON; p++) begin : g_book
    logic [3:1] from;

    for (genvar j = 1; j <= 3; j++) begin : g_step
      if (p - j >= 2) begin : g_inside
        assign from[j] = pick[j] && last[p-j];
      end else begin : g_outside
        assign from[j] = 1'b0;
      end
    end

    assign book_read[p] = book && (|from);

    if (p >= 5) begin : g_write
      assign book_write[p] = book_rmw && book_read[p-2];
    end else begin : g_no_write
      assign book_write[p] = 1'b0;
    end
  end

  assign last_read = book ? {book_read, 1'b0} : last;

  // calendar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_read  <= '0;
      cal_write <= '0;
      cal_sweep <= '0;
      last      <= (HORIZON-1)'(1);
    end else begin
      cal_read  <= {1'b0, cal_read[HORIZON:3] | book_read};
      cal_write <= {1'b0, cal_write[HORIZON:3] | book_write};
      cal_sweep <= {1'b0, cal_sweep[HORIZON:3] | (sweep_book ? book_read : '0)};
      last      <= {1'b0, last_read[HORIZON:4], last_read[3] || last_read[2]};
    end
  end

  hzc_book_queue #(
    .WIDTH(WIDTH)
  ) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (dec_valid),
    .push_data(book_data),
    .pop      (prep_read),
    .head_data(queue_head)
  );

  // update throttle
  // upd_ready rises for the next cycle only while the last booked read is at
  // most five slots ahead and no update waits in the port register behind one
  // taken now. An update then finds its read slot within nine edges. A sweep
  // step books only between updates, so upd_ready also stays low while a step
  // is offered and not yet booked; otherwise an update every three cycles
  // would starve the sweep.
  assign port_take  = upd_valid && upd_ready;
  assign room       = |last_read[5:2];
  assign step_waits = req_sweep_valid && !req_sweep_ack && !sweep_book;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= fill_done && room && !(port_take && port_valid) && !step_waits;
    end
  end

  // reset fill
  // The count runs on past the last FILL until that write has reached the banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count  <= 9'd0;
      fill_active <= 1'b1;
      fill_done   <= 1'b0;
      req_enable  <= 1'b0;
    end else begin
      if (!fill_done) begin
        fill_count <= fill_count + 9'd1;
      end
      if (fill_count == FILL_LAST) begin
        fill_active <= 1'b0;
      end
      if (fill_count == FILL_END) begin
        fill_done <= 1'b1;
      end
      req_enable <= fill_done;
    end
  end

  // booked command for the slot after next
  assign prep_step  = cal_sweep[2];
  assign prep_read  = cal_read[2] && !cal_sweep[2];
  assign prep_write = cal_write[2];
  assign prep       = fill_active || cal_read[2] || prep_write;

  hzc_clock_gate u_booked_gate (
    .clk        (clk),
    .enable     (prep),
    .test_enable(scan_en),
    .gated_clk  (booked_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      booked_valid <= 1'b0;
    end else begin
      booked_valid <= prep;
    end
  end

  always_ff @(posedge booked_clk) begin
    if (fill_active) begin
      {booked_op, booked_marker, booked_tag} <= {OP_FILL, 1'b0, 8'd0};
      {booked_addr, booked_mask}             <= {fill_count[7:0], {64{1'b1}}};
      {booked_zmin, booked_zmax, booked_rate} <= '0;
    end else if (prep_step) begin
      {booked_op, booked_marker, booked_tag} <= {OP_SWEEP, 1'b0, 8'd0};
      {booked_addr, booked_mask}             <= {step_addr, step_mask};
      {booked_zmin, booked_zmax, booked_rate} <= {15'd0, 15'd0, step_rate};
    end else if (prep_read) begin
      {booked_op, booked_marker, booked_tag, booked_addr, booked_mask,
       booked_zmin, booked_zmax} <= queue_head[WIDTH-1:2];
      booked_rate <= {4{6'd0, queue_head[1:0]}};
    end else begin
      {booked_op, booked_marker, booked_tag} <= {OP_WRITE, 1'b0, 8'd0};
      {booked_addr, booked_mask}             <= {write_addr, write_mask};
      {booked_zmin, booked_zmax, booked_rate} <= '0;
    end
  end

  // address and mask of the read two slots back
  assign booked_rmw = (booked_op == OP_MERGE) || (booked_op == OP_CLEAR) || (booked_op == OP_SWEEP);

  hzc_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (booked_valid && booked_rmw),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= booked_addr;
    write_mask <= booked_mask;
  end

  // hold and credits
  assign take       = req_valid && !hold_slot;
  assign credit_low = (credits_free < 5'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_hold      <= 1'b0;
      hold_slot     <= 1'b0;
      credit_west   <= 1'b0;
      credits_free  <= CREDITS;
      req_sweep_ack <= 1'b0;
    end else begin
      req_hold      <= busy[3] || book_read[3] || credit_low;
      hold_slot     <= req_hold;
      credit_west   <= credit_return;
      credits_free  <= credits_free - {4'd0, take && req_last} + {4'd0, credit_west};
      req_sweep_ack <= (req_sweep_ack && req_sweep_valid) || sweep_book;
    end
  end

  // spine command
  always_comb begin
    if (booked_valid) begin
      cmd_op = booked_op;
    end else if (take && !req_untested) begin
      cmd_op = OP_TEST;
    end else begin
      cmd_op = OP_IDLE;
    end
  end

  assign cmd_addr = booked_valid ? booked_addr : req_addr;
  assign cmd_mask = booked_valid ? booked_mask : req_mask;
  assign cmd_zmin = booked_valid ? booked_zmin : req_zmin;
  assign cmd_zmax = booked_valid ? booked_zmax : req_zmax;
  assign cmd_rate = booked_rate;

  assign det_window    = take;
  assign det_untested  = req_untested;
  assign det_last      = req_last;
  assign det_zfunc     = req_zfunc;
  assign det_malformed = req_malformed;
  assign det_marker    = booked_valid && booked_marker;
  assign det_tag       = booked_valid ? booked_tag : req_tag;

  // head checks
  logic [115:0] request;

  assign request = {req_addr, req_mask, req_zmin, req_zmax, req_tag, req_zfunc, req_last, req_untested,
                    req_malformed};

  // no request taken in a booked slot
  a_no_take_in_booked_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !(take && booked_valid));

  // request held across a booked slot
  a_request_held_in_booked_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(hold_slot) || ((req_valid == $past(req_valid)) && (!req_valid || (request == $past(request)))));

  // WRITE two slots after each read-modify-write
  a_rmw_then_write: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(cmd_op == OP_MERGE || cmd_op == OP_CLEAR || cmd_op == OP_SWEEP, 2) ||
    (cmd_op == OP_WRITE && cmd_addr == $past(cmd_addr, 2) && cmd_mask == $past(cmd_mask, 2)));

  // booking fits the calendar
  a_booking_fits: assert property (@(posedge clk) disable iff (!rst_n)
    !book || ((fit != 3'b000) && !(book_rmw && (|book_read[HORIZON:HORIZON-1]))));

  // update read within nine edges of its handshake
  a_update_read_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    !dec_valid || !(|book_read[HORIZON:9]));

  // one last read position
  a_last_read_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
    (last != '0) && ((last & (last - 1'b1)) == '0));

  // nothing booked during the fill
  a_no_booking_in_fill: assert property (@(posedge clk) disable iff (!rst_n)
    !fill_active || (!book && !cal_read[2] && !prep_write));

  // one sweep step ahead at most
  a_one_step_booked: assert property (@(posedge clk) disable iff (!rst_n)
    !sweep_book || !(|cal_sweep[HORIZON:3]));

  // credits within 0 to 16
  a_credits_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    credits_free <= CREDITS && !(take && req_last && credits_free == 5'd0 && !credit_west));

endmodule
