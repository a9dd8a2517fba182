// Self-checking testbench of hzc_top, one run per +test=NAME
module hzc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hzc_model_pkg::*;

  localparam bit [11:0] ADDR_ID             = 12'h000;
  localparam bit [11:0] ADDR_CTRL           = 12'h004;
  localparam bit [11:0] ADDR_STATUS         = 12'h008;
  localparam bit [11:0] ADDR_CFG_ADDR       = 12'h010;
  localparam bit [11:0] ADDR_CFG_DATA_LO    = 12'h014;
  localparam bit [11:0] ADDR_CFG_DATA_HI    = 12'h018;
  localparam bit [11:0] ADDR_CFG_WRITE      = 12'h01C;
  localparam bit [11:0] ADDR_COUNT_PRIM     = 12'h020;
  localparam bit [11:0] ADDR_COUNT_DRAW     = 12'h024;
  localparam bit [11:0] ADDR_COUNT_CULL     = 12'h028;
  localparam bit [11:0] ADDR_COUNT_ACCEPT   = 12'h02C;
  localparam bit [11:0] ADDR_COUNT_UNTESTED = 12'h030;
  localparam bit [11:0] ADDR_COUNT_UPDATE   = 12'h034;
  localparam bit [11:0] ADDR_BAD_PRIM       = 12'h038;
  localparam bit [11:0] ADDR_BAD_UPDATE     = 12'h03C;
  localparam bit [31:0] ID_VALUE            = 32'h485A_0101;

  // clk cycles of STATUS bit 1 in an idle sweep
  localparam int IDLE_SWEEP_CYCLES = 1731;

  localparam bit [23:0] FAR_Z  = 24'hF00000;
  localparam bit [23:0] NEAR_Z = 24'h080000;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         prim_valid;
  logic [111:0] prim_data;
  wire          prim_ready;
  wire          verdict_valid;
  wire  [9:0]   verdict_data;
  logic         verdict_ready;
  logic         upd_valid;
  logic [71:0]  upd_data;
  wire          upd_ready;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  wire  [3:0]   scan_out;

  hzc_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .prim_valid   (prim_valid),
    .prim_data    (prim_data),
    .prim_ready   (prim_ready),
    .verdict_valid(verdict_valid),
    .verdict_data (verdict_data),
    .verdict_ready(verdict_ready),
    .upd_valid    (upd_valid),
    .upd_data     (upd_data),
    .upd_ready    (upd_ready),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  hzc_model model;

  string  test_name;
  longint cycle;
  int     seed;
  real    period_ns;
  int     errors;
  int     min_verdicts;
  longint run_limit;

  // Clocks, pclk at an odd phase to clk
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.892;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("BENCH FAIL: %s (edge %0d, %0t)", text, cycle, $realtime);
    $error("%s", text);
  endfunction

  // Traffic settings
  bit        area_both_eyes;
  bit        area_eye;
  int        area_wx0;
  int        area_wx1;
  int        area_wy0;
  int        area_wy1;
  bit [23:0] band_lo;
  bit [23:0] band_hi;
  int        mix_single;
  int        mix_double;
  int        mix_quad;
  int        mix_big;
  int        mix_guard;
  int        mix_bad;
  int        zfunc_weight [8];
  int        small_boxes;
  int        marker_percent;
  int        clear_percent;
  int        map_rate_percent;

  bit        prim_auto;
  int        prim_offer;
  int        upd_mode;
  int        upd_period;
  int        upd_burst_percent;
  int        upd_burst_left;
  int        ready_percent;
  int        stall_percent;
  int        stall_left;
  bit [7:0]  next_tag;
  bit [7:0]  last_verdict_tag;

  bit [111:0] prim_queue [$];
  bit [7:0]   expect_tag [$];
  int         expect_result [$];
  bit [71:0]  upd_queue [$];

  function automatic void default_mix();
    area_both_eyes   = 1;
    area_eye         = 0;
    area_wx0         = 0;
    area_wx1         = 11;
    area_wy0         = 0;
    area_wy1         = 11;
    band_lo          = 24'h300000;
    band_hi          = 24'hB00000;
    mix_single       = 70;
    mix_double       = 12;
    mix_quad         = 8;
    mix_big          = 3;
    mix_guard        = 5;
    mix_bad          = 2;
    for (int z = 0; z < 8; z++) zfunc_weight[z] = 10;
    small_boxes      = 70;
    marker_percent   = 20;
    clear_percent    = 10;
    map_rate_percent = 85;
  endfunction

  function automatic int pick_zfunc();
    int total;
    int pick;
    total = 0;
    for (int z = 0; z < 8; z++) total += zfunc_weight[z];
    pick = $urandom_range(total - 1, 0);
    for (int z = 0; z < 8; z++) begin
      if (pick < zfunc_weight[z]) return z;
      pick -= zfunc_weight[z];
    end
    return Z_LESS;
  endfunction

  function automatic bit [111:0] make_prim(bit eye, int x0, int x1, int y0, int y1, bit [23:0] z_lo,
                                           bit [23:0] z_hi, int z_func);
    bit [111:0] data;
    data[111]    = eye;
    data[110:98] = 13'(x0);
    data[97:85]  = 13'(x1);
    data[84:72]  = 13'(y0);
    data[71:59]  = 13'(y1);
    data[58:35]  = z_lo;
    data[34:11]  = z_hi;
    data[10:8]   = 3'(z_func);
    data[7:0]    = next_tag;
    next_tag++;
    return data;
  endfunction

  function automatic bit [71:0] make_update(int op, bit eye, int rate, int cx, int cy, bit [23:0] z_lo,
                                            bit [23:0] z_hi);
    bit [71:0] data;
    data[71:70] = 2'(op);
    data[69]    = eye;
    data[68:67] = 2'(rate);
    data[66:60] = 7'(cy);
    data[59:53] = 7'(cx);
    data[52:29] = z_lo;
    data[28:5]  = z_hi;
    data[4:0]   = 5'd0;
    return data;
  endfunction

  // Markers carry junk in every field they do not read
  function automatic bit [71:0] make_marker(bit [7:0] tag);
    bit [71:0] data;
    data        = {$urandom, $urandom, $urandom};
    data[71:70] = 2'(OP_MARKER);
    data[12:5]  = tag;
    data[4:0]   = 5'd0;
    return data;
  endfunction

  // Pixel span in window w, or starting in w and ending windows later
  function automatic void pick_span(int w, int windows, output int lo, output int hi);
    int first;
    int last;
    int end_window;
    first      = 128 * w;
    last       = (128 * w + 127 > 1439) ? 1439 : 128 * w + 127;
    lo         = $urandom_range(last, first);
    end_window = w + windows - 1;
    if (windows == 1) begin
      if ($urandom_range(99, 0) < small_boxes) hi = lo + $urandom_range(40, 0);
      else hi = lo + $urandom_range(last - lo, 0);
      if (hi > last) hi = last;
    end else begin
      first = 128 * end_window;
      last  = (128 * end_window + 127 > 1439) ? 1439 : 128 * end_window + 127;
      hi    = $urandom_range(last, first);
    end
  endfunction

  function automatic void pick_depth(output bit [23:0] z_lo, output bit [23:0] z_hi);
    case ($urandom_range(3, 0))
      0: begin
        z_lo = band_hi + 24'(1024) + 24'($urandom_range(24'hFFFFFF - band_hi - 1024, 0));
        z_hi = z_lo + 24'($urandom_range(24'hFFFFFF - z_lo, 0));
      end
      1: begin
        z_hi = band_lo - 24'(1024) - 24'($urandom_range(band_lo - 1024, 0));
        z_lo = z_hi - 24'($urandom_range(z_hi, 0));
      end
      2: begin
        z_lo = 24'($urandom_range(24'hFFFFFF, 0));
        z_hi = z_lo + 24'($urandom_range(24'hFFFFFF - z_lo, 0));
      end
      default: begin
        z_lo = band_lo + 24'($urandom_range(band_hi - band_lo, 0));
        z_hi = z_lo + 24'($urandom_range(24'h40000, 0));
      end
    endcase
  endfunction

  localparam int SHAPE_SINGLE = 0;
  localparam int SHAPE_DOUBLE = 1;
  localparam int SHAPE_QUAD   = 2;
  localparam int SHAPE_BIG    = 3;
  localparam int SHAPE_GUARD  = 4;
  localparam int SHAPE_BAD    = 5;

  function automatic int pick_shape();
    int weights [6];
    int total;
    int pick;
    weights = '{mix_single, mix_double, mix_quad, mix_big, mix_guard, mix_bad};
    total   = 0;
    for (int k = 0; k < 6; k++) total += weights[k];
    pick = $urandom_range(total - 1, 0);
    for (int k = 0; k < 6; k++) begin
      if (pick < weights[k]) return k;
      pick -= weights[k];
    end
    return SHAPE_SINGLE;
  endfunction

  function automatic bit [111:0] random_prim();
    bit        eye;
    int        wx, wy, x0, x1, y0, y1, t;
    bit [23:0] z_lo, z_hi;
    eye = area_both_eyes ? 1'($urandom_range(1, 0)) : area_eye;
    wx  = $urandom_range(area_wx1, area_wx0);
    wy  = $urandom_range(area_wy1, area_wy0);
    pick_depth(z_lo, z_hi);
    pick_span(wx, 1, x0, x1);
    pick_span(wy, 1, y0, y1);
    case (pick_shape())
      SHAPE_DOUBLE: begin
        if ($urandom_range(1, 0)) pick_span((wx > 10) ? 10 : wx, 2, x0, x1);
        else pick_span((wy > 10) ? 10 : wy, 2, y0, y1);
      end
      SHAPE_QUAD: begin
        pick_span((wx > 10) ? 10 : wx, 2, x0, x1);
        pick_span((wy > 10) ? 10 : wy, 2, y0, y1);
      end
      SHAPE_BIG: begin
        case ($urandom_range(3, 0))
          0: pick_span((wx > 9) ? 9 : wx, 3, x0, x1);
          1: pick_span((wy > 9) ? 9 : wy, 3, y0, y1);
          2: begin
            pick_span((wx > 9) ? 9 : wx, 3, x0, x1);
            pick_span((wy > 10) ? 10 : wy, 2, y0, y1);
          end
          default: begin
            x0 = -4096;
            x1 = 4095;
            y0 = -$urandom_range(4096, 0);
            y1 = 1439 + $urandom_range(2656, 0);
          end
        endcase
      end
      SHAPE_GUARD: begin
        case ($urandom_range(3, 0))
          0: x0 = -$urandom_range(4096, 1);
          1: y0 = -$urandom_range(4096, 1);
          2: begin
            pick_span(11, 1, x0, x1);
            x1 = 1440 + $urandom_range(2655, 0);
          end
          default: begin
            pick_span(11, 1, y0, y1);
            y1 = 1440 + $urandom_range(2655, 0);
          end
        endcase
      end
      SHAPE_BAD: begin
        case ($urandom_range(2, 0))
          0: begin
            t  = x0;
            x0 = x1 + 1 + $urandom_range(50, 0);
            x1 = t;
          end
          1: begin
            t  = y0;
            y0 = y1 + 1 + $urandom_range(50, 0);
            y1 = t;
          end
          default: begin
            z_hi = 24'($urandom_range(24'hFFFFFE, 0));
            z_lo = z_hi + 24'(1) + 24'($urandom_range(24'hFFFFFF - z_hi - 1, 0));
          end
        endcase
      end
      default: ;
    endcase
    return make_prim(eye, x0, x1, y0, y1, z_lo, z_hi, pick_zfunc());
  endfunction

  function automatic bit [71:0] random_update();
    bit        eye;
    int        op, rate, size, cx, cy;
    bit [23:0] z_lo, z_hi;
    if ($urandom_range(99, 0) < marker_percent)
      return make_marker(last_verdict_tag - 8'($urandom_range(2, 0)));
    op   = ($urandom_range(99, 0) < clear_percent) ? OP_CLEAR : OP_MERGE;
    eye  = area_both_eyes ? 1'($urandom_range(1, 0)) : area_eye;
    cx   = 8 * $urandom_range(area_wx1, area_wx0) + $urandom_range(7, 0);
    cy   = 8 * $urandom_range(area_wy1, area_wy0) + $urandom_range(7, 0);
    if (cx > 89) cx = 88 + $urandom_range(1, 0);
    if (cy > 89) cy = 88 + $urandom_range(1, 0);
    rate = ($urandom_range(99, 0) < map_rate_percent) ? model.rate_of(eye, cx / 2, cy / 2) : $urandom_range(2, 0);
    size = 1 << rate;
    cx   = cx - cx % size;
    cy   = cy - cy % size;
    z_lo = band_lo + 24'($urandom_range(band_hi - band_lo, 0));
    z_hi = z_lo + 24'($urandom_range(band_hi - z_lo, 0));
    return make_update(op, eye, rate, cx, cy, z_lo, z_hi);
  endfunction

  // Port drivers, on the falling edge
  bit     prim_took;
  bit     upd_took;

  // Nothing runs before the start-up block has set every variable and built the model
  always @(negedge clk) if (model != null) begin
    if (prim_took) prim_valid = 0;
    prim_took = 0;
    if (!prim_valid) begin
      if (prim_queue.size() == 0 && prim_auto) prim_queue.push_back(random_prim());
      if (prim_queue.size() > 0 && $urandom_range(99, 0) < prim_offer) begin
        prim_data  = prim_queue.pop_front();
        prim_valid = 1;
      end else begin
        prim_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end

    if (upd_took) upd_valid = 0;
    upd_took = 0;
    if (!upd_valid) begin
      if (upd_queue.size() == 0) begin
        case (upd_mode)
          1: if (cycle % upd_period == 0) upd_queue.push_back(random_update());
          2: begin
            if (upd_burst_left == 0 && $urandom_range(99, 0) < upd_burst_percent)
              upd_burst_left = $urandom_range(8, 1);
            if (upd_burst_left > 0) begin
              upd_burst_left--;
              upd_queue.push_back(random_update());
            end
          end
          default: ;
        endcase
      end
      if (upd_queue.size() > 0) begin
        upd_data  = upd_queue.pop_front();
        upd_valid = 1;
      end else begin
        upd_data = {$urandom, $urandom, $urandom};
      end
    end

    if (stall_left > 0) stall_left--;
    else if ($urandom_range(999, 0) < stall_percent) stall_left = $urandom_range(60, 8);
    verdict_ready = (stall_left == 0) && ($urandom_range(99, 0) < ready_percent);
  end

  // Monitors and scoreboard, on the rising edge
  longint    ready_edge;
  longint    reset_edge;
  bit        rst_fell;
  bit        core_ready;
  longint    prims_taken;
  longint    updates_taken;
  longint    last_verdict_edge;
  int        latency_limit;
  int        latency_exact;
  int        latency_tested_max;
  int        latency_untested_max;
  bit        verdict_waiting;
  bit [9:0]  verdict_held;
  int        directed_checked;
  longint    both_taken_edge;
  longint    first_ready_edge;
  int        ready_after_min;
  int        ready_after_max;
  bit [31:0] counter_history [32][8];
  int        switch_off_only;
  int        switch_on_only;

  // CTRL write not yet reported to the model, and the verdicts held meanwhile
  typedef struct {
    longint   edge_seen;
    realtime  time_seen;
    bit [9:0] data;
  } verdict_record;

  // The core acts on a write at most four pclk cycles before the edge that
  // completes its access: two synchronizer flops, PREADY registered, then that
  // edge. One cycle more is allowed for a slower synchronizer.
  localparam realtime CTRL_ACT_LEAD = 50.0;

  bit            ctrl_open;
  bit            ctrl_bypass;
  realtime       ctrl_setup_time;
  verdict_record verdict_hold [$];
  int            early_verdicts;
  int            early_decided;

  always @(negedge rst_n) if (model != null) begin
    rst_fell   = 1;
    if (ctrl_open) ctrl_write_close(ctrl_setup_time, 0);
    reset_edge = cycle;
    ready_edge = 64'h7fff_ffff_ffff;
    model.core_reset();
  end

  always @(posedge rst_n) if (model != null) begin
    ready_edge       = cycle + 260;
    first_ready_edge = -1;
  end

  always @(posedge clk) if (model != null) begin
    core_ready = rst_n && !rst_fell && cycle >= ready_edge;
    if (!core_ready) begin
      if (prim_valid && prim_ready === 1'b1) fail("primitive taken in reset or before the fill ended");
      if (upd_valid && upd_ready === 1'b1) fail("update taken in reset or before the fill ended");
      if (verdict_valid === 1'b1 && verdict_ready && cycle > reset_edge + 1)
        fail("verdict given in reset or during the fill");
      verdict_waiting = 0;
    end else begin
      if ($isunknown({prim_ready, upd_ready, verdict_valid}))
        fail("prim_ready, upd_ready or verdict_valid unknown");
      if (verdict_waiting && (verdict_valid !== 1'b1 || verdict_data !== verdict_held))
        fail($sformatf("verdict %03h withdrawn or changed before it was taken", verdict_held));
      verdict_waiting = verdict_valid === 1'b1 && !verdict_ready;
      verdict_held    = verdict_data;
      if (upd_valid && upd_ready) begin
        model.take_update(cycle, upd_data);
        upd_took = 1;
        updates_taken++;
      end
      if (prim_valid && prim_ready) begin
        model.take_prim(cycle, prim_data);
        prim_took = 1;
        prims_taken++;
        if (upd_valid && upd_ready) both_taken_edge = cycle;
        if (first_ready_edge < 0) begin
          first_ready_edge = cycle - (ready_edge - 260);
          if (first_ready_edge < ready_after_min) ready_after_min = int'(first_ready_edge);
          if (first_ready_edge > ready_after_max) ready_after_max = int'(first_ready_edge);
        end
      end

      // A held verdict older than CTRL_ACT_LEAD and a clk cycle came before the
      // core can have acted on the open CTRL write, so the model judges it on
      // the old setting alone
      while (verdict_hold.size() > 0 && $realtime - verdict_hold[0].time_seen >= CTRL_ACT_LEAD + period_ns)
        judge_held();

      if (verdict_valid && verdict_ready) begin
        if ($isunknown(verdict_data)) fail("verdict_data unknown");
        else begin
          last_verdict_tag = verdict_data[7:0];
          if (ctrl_open) verdict_hold.push_back('{cycle, $realtime, verdict_data});
          else judge_verdict(cycle, verdict_data);
        end
        last_verdict_edge = cycle;
      end
      // Nested, because Verilator may evaluate both sides of && on an empty queue
      if (model.outstanding.size() > 0 && cycle - last_verdict_edge > 3000) begin
        hzc_prim oldest;
        oldest = model.outstanding[0];
        if (cycle - oldest.taken > 3000)
          fail($sformatf("no verdict for 3000 cycles, %0d primitives outstanding from tag %0d taken at edge %0d",
                         model.outstanding.size(), oldest.tag, oldest.taken));
      end
    end
    model.tick(cycle);
    for (int k = 0; k < 8; k++) counter_history[cycle % 32][k] = counter_of(12'h20 + 12'(4 * k));
    rst_fell = 0;
    cycle++;
    if (cycle > run_limit) begin
      fail("watchdog: run too long");
      $finish;
    end
  end

  // Verdict checks once the model holds every CTRL write that may apply
  function automatic void judge_verdict(longint edge_seen, bit [9:0] data);
    if (!model.check_verdict(edge_seen, data)) begin
      fail((edge_seen == cycle) ? model.message : $sformatf("%s, verdict at edge %0d", model.message, edge_seen));
      return;
    end
    if (model.judged_choice && model.judged_bypass == 2'b01) switch_off_only++;
    if (model.judged_choice && model.judged_bypass == 2'b10) switch_on_only++;

    // old setting alone
    if (ctrl_open) begin
      early_verdicts++;
      if (data[9:8] == RESULT_CULL || data[9:8] == RESULT_ACCEPT) early_decided++;
    end
    if (expect_tag.size() > 0 && expect_tag[0] == data[7:0]) begin
      if (data[9:8] != 2'(expect_result[0]))
        fail($sformatf("directed case: %s for tag %0d, intended %s", result_name(data[9:8]), data[7:0],
                       result_name(expect_result[0])));
      void'(expect_tag.pop_front());
      void'(expect_result.pop_front());
      directed_checked++;
    end
    if (model.last_windows == 0) begin
      if (model.last_latency > latency_untested_max) latency_untested_max = model.last_latency;
    end else if (model.last_latency > latency_tested_max) latency_tested_max = model.last_latency;
    if (latency_limit > 0 && model.last_latency > latency_limit)
      fail($sformatf("latency %0d over %0d for tag %0d", model.last_latency, latency_limit, data[7:0]));
    if (latency_exact && model.last_windows > 0 && model.last_latency != 10 + model.last_windows)
      fail($sformatf("latency %0d for %0d windows, expected %0d (tag %0d)", model.last_latency,
                     model.last_windows, 10 + model.last_windows, data[7:0]));
  endfunction

  function automatic void judge_held();
    verdict_record record;
    record = verdict_hold.pop_front();
    judge_verdict(record.edge_seen, record.data);
  endfunction

  // The open CTRL write reaches the model as begun at begin_time: held
  // verdicts from before then are judged on the old setting alone, the rest
  // may take either. Ended marks the access as ended OKAY.
  function automatic void ctrl_write_close(realtime begin_time, bit ended);
    int index;
    while (verdict_hold.size() > 0 && verdict_hold[0].time_seen < begin_time) judge_held();
    index     = model.ctrl_write_begin(ctrl_bypass);
    ctrl_open = 0;
    while (verdict_hold.size() > 0) judge_held();
    if (ended) model.ctrl_write_end(index);
  endfunction

  // APB master
  longint    pclk_edge;
  bit        apb_done;
  bit        apb_abort;
  bit [31:0] apb_rdata_seen;
  bit        apb_err_seen;
  longint    apb_end_edge;
  bit        presetn_fell;
  bit        apb_hold_in_reset;
  bit [31:0] cfg_addr_shadow;
  bit [31:0] cfg_lo_shadow;
  bit [31:0] cfg_hi_shadow;
  int        core_waits_min;
  int        core_waits_max;
  int        apb_accesses;
  bit        sweep_on;
  int        sweep_polls;
  int        sweep_offer;
  int        sweeps_seen_running;
  realtime   sweep_started;
  realtime   sweep_last_seen;
  int        trial_errors;
  int        trial_taken;

  always @(negedge presetn) if (model != null) begin
    presetn_fell    = 1;

    // An aborted CTRL write may still reach the core at any later time
    if (ctrl_open) ctrl_write_close(ctrl_setup_time, 0);

    cfg_addr_shadow = 0;
    cfg_lo_shadow   = 0;
    cfg_hi_shadow   = 0;
    apb_abort       = 1;
  end

  always @(posedge pclk) if (model != null) begin
    if (apb_psel && apb_penable && apb_pready === 1'b1) begin
      if (!presetn || presetn_fell) fail("APB transfer completed in APB reset");
      else begin
        apb_done       = 1;
        apb_rdata_seen = apb_prdata;
        apb_err_seen   = apb_pslverr;
        apb_end_edge   = pclk_edge;

        // Here rather than in apb_access, which resumes half a pclk cycle
        // later: primitives taken from the next clk edge on need the new bypass
        if (ctrl_open)
          ctrl_write_close((ctrl_setup_time > $realtime - CTRL_ACT_LEAD) ? ctrl_setup_time :
                           $realtime - CTRL_ACT_LEAD, !apb_pslverr);
      end
    end
    presetn_fell = 0;
    pclk_edge++;
  end

  // Read data held from the end of a read until the next access
  bit        read_held;
  bit [31:0] read_data_held;

  always @(posedge pclk) if (model != null) begin
    if (!presetn) begin
      read_held = 0;
    end else if (apb_psel && apb_penable && apb_pready === 1'b1) begin
      read_held      = !apb_pwrite;
      read_data_held = apb_prdata;
    end else if (apb_psel) begin
      read_held = 0;
    end else if (read_held && apb_prdata !== read_data_held) begin
      fail($sformatf("apb_prdata changed from %08h to %08h after a read, with no access", read_data_held,
                     apb_prdata));
      read_held = 0;
    end
  end

  function automatic bit core_register(bit [11:0] address);
    return address[11:2] == 10'h001 || address[11:2] == 10'h002 || address[11:2] == 10'h007 ||
           (address[11:2] >= 10'h008 && address[11:2] <= 10'h00F);
  endfunction

  // One transfer; waits counts access-phase edges with pready low
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output int waits, output bit aborted);
    longint setup_edge;
    @(negedge pclk);
    apb_done    = 0;
    apb_abort   = 0;
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    setup_edge  = pclk_edge;
    if (ctrl_open) ctrl_write_close(ctrl_setup_time, 0);
    if (write && address[11:2] == 10'h001) begin
      ctrl_open       = 1;
      ctrl_bypass     = wdata[1];
      ctrl_setup_time = $realtime;
    end
    @(negedge pclk);
    if (!apb_abort) apb_penable = 1;
    while (!apb_done && !apb_abort) begin
      @(negedge pclk);
      if (pclk_edge - setup_edge > 2000) begin
        fail($sformatf("APB access to %03h never ended", address));
        break;
      end
    end
    aborted = apb_abort && !apb_done;
    rdata   = apb_rdata_seen;
    error   = apb_err_seen;
    waits   = int'(apb_end_edge - setup_edge - 1);
    if (!apb_hold_in_reset || !aborted) begin
      apb_psel    = 0;
      apb_penable = 0;
    end
    apb_paddr  = 12'($urandom);
    apb_pwdata = $urandom;
    apb_accesses++;
  endtask

  // Ordinary access: ends OKAY, a core one within 6 to 10 pclk cycles in all
  // (setup included) when no fill or sweep delays it
  task automatic apb_plain(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                           output bit [31:0] rdata);
    bit     error;
    bit     aborted;
    int     waits;
    bit     timed;
    timed = core_register(address) && !sweep_on && core_ready;
    apb_access(write, address, wdata, rdata, error, waits, aborted);
    if (aborted) fail($sformatf("APB access to %03h aborted", address));
    else if (error) fail($sformatf("APB access to %03h ended with PSLVERR", address));
    if (timed && !aborted) begin
      if (waits < core_waits_min) core_waits_min = waits;
      if (waits > core_waits_max) core_waits_max = waits;
      if (waits + 2 < 6 || waits + 2 > 10)
        fail($sformatf("core access to %03h took %0d pclk cycles", address, waits + 2));
    end
    if (write && !aborted && !error) begin
      case (address[11:2])
        10'h004: cfg_addr_shadow = wdata & 32'h0000_07FF;
        10'h005: cfg_lo_shadow = wdata;
        10'h006: cfg_hi_shadow = wdata;
        10'h007: model.cfg_write(cfg_addr_shadow[10:8], cfg_addr_shadow[7:0], cfg_lo_shadow, cfg_hi_shadow);
        default: ;
      endcase
    end
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    apb_plain(1, address, data, unused);
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    apb_plain(0, address, 32'($urandom), data);
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("APB read of %03h gave %08h, expected %08h", address, data, expected));
  endtask

  task automatic cfg_load(input int target, input int word, input bit [63:0] data);
    apb_write(ADDR_CFG_ADDR, {21'd0, 3'(target), 8'(word)});
    apb_write(ADDR_CFG_DATA_LO, data[31:0]);
    if (target == 4) apb_write(ADDR_CFG_DATA_HI, data[63:32]);
    apb_write(ADDR_CFG_WRITE, $urandom);
  endtask

  // A counter read must lie between the model's count 16 cycles before the
  // access and its count at the end; BAD_PRIM may count at take or at verdict.
  task automatic counter_expect(input bit [11:0] address);
    bit [31:0] least;
    bit [31:0] after;
    bit [31:0] data;
    least = counter_history[(cycle + 16) % 32][(address - 12'h20) / 4];
    if (counter_of(address) < least) least = counter_of(address);
    if (address == ADDR_BAD_PRIM && model.bad_prim_answered < least) least = model.bad_prim_answered;
    apb_read(address, data);
    after = counter_of(address);
    if (data < least || data > after)
      fail($sformatf("counter %03h read %0d, model %0d..%0d", address, data, least, after));
  endtask

  function automatic bit [31:0] counter_of(bit [11:0] address);
    case (address)
      ADDR_COUNT_PRIM:     return model.count_prim;
      ADDR_COUNT_DRAW:     return model.count_draw;
      ADDR_COUNT_CULL:     return model.count_cull;
      ADDR_COUNT_ACCEPT:   return model.count_accept;
      ADDR_COUNT_UNTESTED: return model.count_untested;
      ADDR_COUNT_UPDATE:   return model.count_update;
      ADDR_BAD_PRIM:       return model.bad_prim;
      default:             return model.bad_update;
    endcase
  endfunction

  task automatic check_counters();
    for (int a = 'h20; a <= 'h3C; a += 4) counter_expect(12'(a));
  endtask

  // STATUS in a quiet moment: fill done, sweep state and flags
  task automatic check_status();
    bit [31:0] data;
    apb_read(ADDR_STATUS, data);
    if (data[31:5] != 0 || data[0] != 1'b1 || data[1] != sweep_on || data[4] != model.bypass_now())
      fail($sformatf("STATUS %08h, fill done 1, sweep %0d and bypass %0d expected", data, sweep_on,
                     model.bypass_now()));
    else if (!model.flags_agree(data[2], data[3]))
      fail($sformatf("STATUS flags dec %0d inc %0d not allowed by the verdicts", data[2], data[3]));
  endtask

  // Sequencing helpers
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int reset_cycles();
    int count;
    count = 45;
    while (count * period_ns < 40.0) count++;
    return count;
  endfunction

  // Core reset at minimum length, asserted and released off the clock edges.
  // A primitive and an update wait at the ports from the first cycle after it.
  task automatic core_reset_pulse(input int extra);
    @(negedge clk);
    #(period_ns * $urandom_range(40, 5) / 100.0);
    rst_n = 0;
    sweep_on = 0;
    offer_through_reset();
    repeat (reset_cycles() + extra) @(posedge clk);
    #(period_ns * $urandom_range(90, 10) / 100.0);
    rst_n = 1;
  endtask

  function automatic void offer_through_reset();
    prim_queue.push_front(make_prim(1'($urandom_range(1, 0)), 300, 310, 300, 310, FAR_Z, FAR_Z, Z_LESS));
    upd_queue.push_front(make_update(OP_CLEAR, 1'($urandom_range(1, 0)), 0, 18, 18, 24'h100, 24'h200));
  endfunction

  // Wait for an edge at which both input ports hand over, so that a reset
  // asserted next meets ready outputs that are high
  task automatic wait_both_taken();
    int guard;
    guard = 0;
    repeat (3) upd_queue.push_back(random_update());
    while (!(both_taken_edge == cycle - 1) && guard < 500) begin
      @(negedge clk);
      guard++;
    end
  endtask

  task automatic apb_reset_pulse(input int extra);
    @(negedge pclk);
    #($urandom_range(400, 50) / 100.0);
    presetn = 0;
    repeat (4 + extra) @(posedge pclk);
    #($urandom_range(400, 50) / 100.0);
    presetn = 1;
  endtask

  task automatic wait_fill();
    while (!core_ready) @(negedge clk);
    cycles(2);
  endtask

  task automatic wait_ports_ready();
    int guard;
    guard = 0;
    while (prim_ready !== 1'b1 && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 2000) fail("prim_ready never rose after the fill");
  endtask

  // Stop offering primitives and wait for every verdict
  task automatic drain();
    int guard;
    prim_auto = 0;
    guard = 0;
    while ((prim_valid || prim_queue.size() > 0 || model.outstanding.size() > 0) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 5000) fail("primitives never drained");
  endtask

  task automatic quiesce();
    int guard;
    int saved_mode;
    saved_mode = upd_mode;
    upd_mode   = 0;
    guard      = 0;
    while ((upd_valid || upd_queue.size() > 0) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    drain();
    cycles(20);
    upd_mode = saved_mode;
  endtask

  task automatic wait_updates();
    int guard;
    guard = 0;
    while ((upd_valid || upd_queue.size() > 0) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
  endtask

  // Directed primitive with the result it is written for
  task automatic send_expect(input bit [111:0] data, input int result);
    expect_tag.push_back(data[7:0]);
    expect_result.push_back(result);
    prim_queue.push_back(data);
  endtask

  task automatic probe_expect(input bit [111:0] data, input int result);
    wait_updates();
    cycles(12);
    send_expect(data, result);
    drain();
  endtask

  // One primitive, alone in the pipeline
  task automatic probe(input bit [111:0] data);
    wait_updates();
    cycles(12);
    prim_queue.push_back(data);
    drain();
  endtask

  // Cells of the given windows cleared to random bounds in the band
  task automatic prime_windows(input bit eye, input int wx0, input int wx1, input int wy0, input int wy1);
    for (int wy = wy0; wy <= wy1; wy++)
      for (int wx = wx0; wx <= wx1; wx++)
        for (int sy = 0; sy < 2; sy++)
          for (int sx = 0; sx < 2; sx++) begin
            bit [23:0] z_lo;
            bit [23:0] z_hi;
            int        cx, cy;
            cx = 8 * wx + 4 * sx;
            cy = 8 * wy + 4 * sy;
            if (cx > 89 || cy > 89) continue;
            z_lo = band_lo + 24'($urandom_range(band_hi - band_lo, 0));
            z_hi = z_lo + 24'($urandom_range(band_hi - z_lo, 0));
            upd_queue.push_back(make_update(OP_CLEAR, eye, 2, cx, cy, z_lo, z_hi));
          end
    wait_updates();
  endtask

  // One cell cleared at rate 16
  task automatic set_cell(input bit eye, input int cx, input int cy, input bit [23:0] z_lo, input bit [23:0] z_hi);
    upd_queue.push_back(make_update(OP_CLEAR, eye, 0, cx, cy, z_lo, z_hi));
  endtask

  task automatic set_square(input bit eye, input int cx, input int cy, input bit [23:0] z_lo,
                            input bit [23:0] z_hi);
    upd_queue.push_back(make_update(OP_CLEAR, eye, 2, cx, cy, z_lo, z_hi));
  endtask

  task automatic marker_now();
    upd_queue.push_back(make_marker(next_tag - 8'd1));
  endtask

  // Depth codes as the bottom and the top of their bins
  function automatic bit [23:0] code_lo(int code);
    return 24'(code) << 9;
  endfunction

  function automatic bit [23:0] code_hi(int code);
    return (24'(code) << 9) | 24'h1FF;
  endfunction

  // Cell of a lane of a full window, lanes numbered as in the request mask
  function automatic int lane_x(int wx, int lane_index);
    return 8 * wx + 2 * ((lane_index / 4) % 4) + lane_index % 2;
  endfunction

  function automatic int lane_y(int wy, int lane_index);
    return 8 * wy + 2 * (lane_index / 16) + (lane_index % 4) / 2;
  endfunction

  // Small box inside one cell, over the whole bin of one code
  function automatic bit [111:0] cell_prim(bit eye, int cx, int cy, int code, int z_func);
    return make_prim(eye, 16 * cx + 5, 16 * cx + 9, 16 * cy + 6, 16 * cy + 8, code_lo(code), code_hi(code),
                     z_func);
  endfunction

  // Stored codes that check_bounds tests
  typedef struct {
    bit eye;
    int cx;
    int cy;
    int lo;
    int hi;
  } cell_bounds;

  cell_bounds bound_list [$];

  function automatic void expect_bounds(bit eye, int cx, int cy, int lo, int hi);
    cell_bounds entry;
    entry.eye = eye;
    entry.cx  = cx;
    entry.cy  = cy;
    entry.lo  = lo;
    entry.hi  = hi;
    bound_list.push_back(entry);
  endfunction

  // Each listed cell is tested one code past and right at both stored bounds:
  // LESS primitives against the max, then GREATER ones against the min. A
  // marker before each half clears the flag that the other half sets.
  task automatic check_bounds();
    drain();
    marker_now();
    wait_updates();
    cycles(12);
    foreach (bound_list[k]) begin
      if (bound_list[k].hi < 'h7FFF)
        send_expect(cell_prim(bound_list[k].eye, bound_list[k].cx, bound_list[k].cy, bound_list[k].hi + 1, Z_LESS),
                    RESULT_CULL);
      send_expect(cell_prim(bound_list[k].eye, bound_list[k].cx, bound_list[k].cy, bound_list[k].hi, Z_LESS),
                  RESULT_DRAW);
    end
    drain();

    marker_now();
    wait_updates();
    cycles(12);
    foreach (bound_list[k]) begin
      if (bound_list[k].lo > 0)
        send_expect(cell_prim(bound_list[k].eye, bound_list[k].cx, bound_list[k].cy, bound_list[k].lo - 1,
                              Z_GREATER), RESULT_CULL);
      send_expect(cell_prim(bound_list[k].eye, bound_list[k].cx, bound_list[k].cy, bound_list[k].lo, Z_GREATER),
                  RESULT_DRAW);
    end
    drain();
    bound_list = {};
  endtask

  // Rate map words covering a window range, random rates (16, 32, 64, some code 3)
  task automatic load_rates(input bit eye, input int wx0, input int wx1, input int wy0, input int wy1,
                            input int code3_percent);
    for (int wy = wy0; wy <= wy1; wy++)
      for (int wx = wx0 / 2; wx <= wx1 / 2; wx++) begin
        bit [63:0] word;
        for (int k = 0; k < 32; k++) begin
          int pick;
          pick = $urandom_range(99, 0);
          word[2 * k +: 2] = (pick < code3_percent) ? 2'd3 : 2'($urandom_range(2, 0));
        end
        cfg_load(4, 128 * eye + 8 * wy + wx, word);
      end
  endtask

  // Lens curve of one eye: compressed toward its centre, mirrored for the other eye
  function automatic real lens(bit eye, bit vertical, real x);
    real centre;
    real d;
    centre = vertical ? 720.0 : (eye ? 640.0 : 800.0);
    d      = (x - centre) / 720.0;
    return centre + (x - centre) * (0.86 + 0.14 * d * d);
  endfunction

  // Words cost about 160 clk cycles each over APB, so only a band of segments is loaded
  task automatic load_lens(input bit eye, input int first, input int last, input bit [3:0] tables);
    for (int edge_table = 0; edge_table < 4; edge_table++)
      for (int s = first; s <= last && s < 23; s++) begin
        real       start;
        real       stop;
        int        base;
        int        slope;
        bit [63:0] word;
        start = lens(eye, edge_table >= 2, 64.0 * s);
        stop  = lens(eye, edge_table >= 2, 64.0 * s + 64.0);
        base  = int'(8.0 * start);
        if (edge_table % 2 == 1) base += 4;
        if (base < 0) base = 0;
        slope = int'(32.0 * (stop - start) / 64.0);
        word  = {36'd0, 6'd0, 14'(base), 8'(slope)};
        if (tables[edge_table]) cfg_load(edge_table, 32 * eye + s, word);
      end
  endtask

  // CFG_WRITE must not meet primitives in flight; 16 cycles before the next one
  task automatic config_begin();
    drain();
  endtask

  task automatic config_end();
    cycles(18);
  endtask

  task automatic start_sweep(input bit bypass = 0);
    bit [31:0] unused;
    model.sweep_start();
    sweep_on = 1;
    apb_plain(1, ADDR_CTRL, {30'd0, bypass, 1'b1}, unused);
    sweep_started   = $realtime;
    sweep_last_seen = $realtime;
  endtask

  // Sweep steps wait behind primitives, so traffic is kept light to end the sweep
  // in a few hundred cycles
  task automatic wait_sweep(input int limit);
    bit [31:0] data;
    int        polls;
    bit        seen_running;
    int        saved_offer;
    int        saved_burst;
    realtime   poll_time;
    polls        = 0;
    seen_running = 0;
    saved_offer  = prim_offer;
    saved_burst  = upd_burst_percent;
    prim_offer   = (prim_offer > sweep_offer) ? sweep_offer : prim_offer;
    upd_burst_percent = (upd_burst_percent > 5) ? 5 : upd_burst_percent;
    do begin
      poll_time = $realtime;
      apb_read(ADDR_STATUS, data);
      if (data[1]) seen_running = 1;
      if (data[1]) sweep_last_seen = poll_time;
      polls++;
    end while (data[1] && polls < limit);
    if (data[1]) fail("sweep still running");
    model.sweep_finished();
    sweep_on          = 0;
    sweep_polls      += polls;
    prim_offer        = saved_offer;
    upd_burst_percent = saved_burst;
    if (seen_running) sweeps_seen_running++;
  endtask

  // Idle sweep time. STATUS bit 1 was set by the end of the CTRL write and was
  // still set when the last poll that saw it began, so the sweep ran for at
  // least that span. APB latency can only shorten the span, never lengthen it.
  task automatic check_idle_sweep_time();
    real span;
    span = (sweep_last_seen - sweep_started) / period_ns;
    $display("COVER idle sweep: running for at least %0.1f cycles of %0d", span, IDLE_SWEEP_CYCLES);
    if (span > IDLE_SWEEP_CYCLES)
      fail($sformatf("idle sweep ran for at least %0.1f cycles, %0d allowed", span, IDLE_SWEEP_CYCLES));
  endtask

  // Runs
  task automatic run_workload();
    longint first_taken;
    longint first_edge;
    int     rate;

    area_both_eyes = 1;
    area_wx0       = 2;
    area_wx1       = 6;
    area_wy0       = 3;
    area_wy1       = 6;
    prime_windows(0, area_wx0, area_wx1, area_wy0, area_wy1);
    prime_windows(1, area_wx0, area_wx1, area_wy0, area_wy1);
    cycles(20);

    mix_single       = 100;
    mix_double       = 0;
    mix_quad         = 0;
    mix_big          = 0;
    mix_guard        = 0;
    mix_bad          = 0;
    for (int z = 0; z < 8; z++) zfunc_weight[z] = 0;
    // Every update is a merge that takes a read and a write slot, as the
    // throughput target states, so the mix keeps to the depth functions that
    // need no marker to keep culling.
    zfunc_weight[Z_LESS]    = 90;
    zfunc_weight[Z_LEQUAL]  = 10;
    marker_percent   = 0;
    clear_percent    = 0;
    map_rate_percent = 100;
    latency_limit    = 16;

    upd_mode   = 1;
    upd_period = 8;
    prim_offer = 100;
    prim_auto  = 1;
    cycles(400);
    first_taken = prims_taken;
    first_edge  = cycle;
    cycles(2400);
    rate = int'((prims_taken - first_taken) * 1000 / (cycle - first_edge));
    upd_mode = 0;
    quiesce();
    check_counters();
    check_status();
    $display("FIGURE prims_per_kcycle %0d", rate);
    $display("FIGURE latency_max_cycles %0d", model.latency_max);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Mixed traffic in four phases: primed cells, then a rate map load and sweep,
  // then primed cells on lens tables, then another rate map load and sweep
  task automatic run_random();
    for (int phase = 0; phase < 4; phase++) begin
      int wx0, wy0;
      default_mix();
      area_both_eyes = $urandom_range(3, 0) == 0;
      area_eye       = 1'($urandom_range(1, 0));
      wx0            = (phase == 1) ? 10 : $urandom_range(10, 0);
      wy0            = (phase == 3) ? 10 : $urandom_range(10, 0);
      area_wx0       = wx0;
      area_wx1       = wx0 + 1;
      area_wy0       = wy0;
      area_wy1       = wy0 + 1;
      band_lo        = 24'($urandom_range(24'h600000, 24'h100000));
      band_hi        = band_lo + 24'($urandom_range(24'h600000, 24'h080000));

      // Configuration with no primitive in flight
      if (phase == 1 || phase == 3) begin
        config_begin();
        load_rates(area_eye, wx0, wx0 + 1, wy0, wy0 + 1, 8);
        if (area_both_eyes) load_rates(!area_eye, wx0, wx0 + 1, wy0, wy0 + 1, 8);
        config_end();
      end
      if (phase == 2) begin
        config_begin();
        load_lens(area_eye, 2 * wx0, 2 * wx0 + 3, 4'b0011);
        config_end();
      end
      if (phase == 0 || phase == 2) begin
        prime_windows(area_eye, wx0, wx0 + 1, wy0, wy0 + 1);
        if (area_both_eyes) prime_windows(!area_eye, wx0, wx0 + 1, wy0, wy0 + 1);
      end

      prim_offer        = $urandom_range(100, 40);
      ready_percent     = $urandom_range(100, 50);
      stall_percent     = $urandom_range(20, 0);
      upd_mode          = 2;
      upd_burst_percent = $urandom_range(25, 5);
      prim_auto         = 1;
      if (phase == 1 || phase == 3) begin
        start_sweep();
        wait_sweep(400);
      end
      cycles(500);
      if (phase % 2 == 1) begin
        upd_mode = 0;
        quiesce();
        check_status();
        check_counters();
      end else begin
        counter_expect(ADDR_COUNT_PRIM);
        counter_expect(ADDR_COUNT_CULL);
      end
    end
    upd_mode = 0;
    ready_percent = 100;
    stall_percent = 0;
    quiesce();
    check_counters();
  endtask

  // Cells of row 13 or column 13, far but for one open cell
  task automatic line_cells(input bit eye, input bit vertical, input int first, input int last, input int open);
    for (int c = first; c <= last; c++) begin
      bit [23:0] z_lo;
      bit [23:0] z_hi;
      z_lo = (c == open) ? 24'h0 : 24'h100000;
      z_hi = (c == open) ? 24'hFFFFFF : 24'h200000;
      if (vertical) set_cell(eye, 13, c, z_lo, z_hi);
      else set_cell(eye, c, 13, z_lo, z_hi);
    end
  endtask

  // One warped edge just past a cell boundary (above is 1) or just short of
  // it (above is 0). The cell on the other side of the boundary decides the
  // result, so an error that moves the edge across it turns the verdict.
  task automatic edge_case(input int edge_table, input bit eye, input int coordinate, input bit above);
    bit vertical;
    bit max_edge;
    int edge_cell;
    int other_cell;
    int other;
    int offset;
    int first;
    int last;
    int open;
    int result;
    vertical = edge_table >= 2;
    max_edge = edge_table % 2 == 1;
    if (max_edge) edge_cell = (model.warp_edge(edge_table, eye, coordinate) + 31) / 512;
    else edge_cell = model.warp_edge(edge_table, eye, coordinate) / 512;

    // The other edge of the box one to three cells away
    offset = 20;
    do begin
      other = max_edge ? coordinate - offset : coordinate + offset;
      if (max_edge) other_cell = model.warp_edge(edge_table - 1, eye, other) / 512;
      else other_cell = (model.warp_edge(edge_table + 1, eye, other) + 31) / 512;
      offset += 4;
    end while ((max_edge ? edge_cell - other_cell : other_cell - edge_cell) < 1 && offset < 80);
    if ((max_edge ? edge_cell - other_cell : other_cell - edge_cell) < 1) begin
      fail($sformatf("no box for the warp case of table %0d at %0d", edge_table, coordinate));
      return;
    end

    if (max_edge) begin
      first  = other_cell - 1;
      last   = edge_cell + 1;
      open   = above ? edge_cell : edge_cell + 1;
      result = above ? RESULT_DRAW : RESULT_CULL;
    end else begin
      first  = edge_cell - 1;
      last   = other_cell + 1;
      open   = above ? edge_cell - 1 : edge_cell;
      result = above ? RESULT_CULL : RESULT_DRAW;
    end
    line_cells(eye, vertical, first, last, open);
    marker_now();
    if (vertical)
      probe_expect(make_prim(eye, 214, 216, max_edge ? other : coordinate, max_edge ? coordinate : other, FAR_Z,
                             FAR_Z, Z_LESS), result);
    else
      probe_expect(make_prim(eye, max_edge ? other : coordinate, max_edge ? coordinate : other, 214, 216, FAR_Z,
                             FAR_Z, Z_LESS), result);
  endtask

  // Edge tables off the identity, at segments 6 and 7 for x and 9 and 10 for
  // y, so that the other axis keeps the identity. One word of each table has
  // slope 32 and a base on a rounding step (half a pixel in for a max edge,
  // base bit 4 set for a min edge), the other odd bits in base and slope. We
  // test the coordinates whose edge lies closest past and short of a boundary.
  task automatic warp_edges();
    config_begin();
    for (int eye = 0; eye < 2; eye++)
      for (int edge_table = 0; edge_table < 4; edge_table++)
        for (int n = 0; n < 2; n++) begin
          int segment;
          int base;
          int slope;
          segment = ((edge_table < 2) ? 6 : 9) + n;
          if (n == 0) begin
            base  = 512 * segment + ((edge_table % 2 == 1) ? 4 : 16);
            slope = 32;
          end else begin
            base  = 512 * segment + (('h55 ^ (37 * edge_table + 21 * eye)) & 'h7F);
            slope = 'h18 + (7 * edge_table + 11 * eye) % 24;
          end
          cfg_load(edge_table, 32 * eye + segment, {36'd0, 6'd0, 14'(base), 8'(slope)});
        end
    config_end();

    for (int eye = 0; eye < 2; eye++)
      for (int edge_table = 0; edge_table < 4; edge_table++)
        for (int n = 0; n < 2; n++) begin
          int segment;
          int closest_above;
          int closest_below;
          int above_rest;
          int below_rest;
          segment       = ((edge_table < 2) ? 6 : 9) + n;
          closest_above = 0;
          closest_below = 0;
          above_rest    = 512;
          below_rest    = -1;
          for (int f = 0; f < 64; f++) begin
            int rest;
            rest = (model.warp_edge(edge_table, 1'(eye), 64 * segment + f) + ((edge_table % 2 == 1) ? 31 : 0)) % 512;
            if (rest < above_rest) begin
              above_rest    = rest;
              closest_above = f;
            end
            if (rest > below_rest) begin
              below_rest    = rest;
              closest_below = f;
            end
          end
          edge_case(edge_table, 1'(eye), 64 * segment + closest_above, 1);
          edge_case(edge_table, 1'(eye), 64 * segment + closest_below, 0);
        end
  endtask

  // Expansion of every lane of window (1, 2) of the right eye at rates 32 and
  // 64, and at code 3, which reads as 16. Each group opens one cell in every
  // region or square and tests a cell across from it in the same one.
  task automatic expansion_lanes();
    for (int code = 1; code <= 3; code++) begin
      bit [63:0] word;
      for (int k = 0; k < 32; k++) word[2 * k +: 2] = 2'(code);
      config_begin();
      cfg_load(4, 144, word);
      config_end();
      for (int k = 0; k < 64; k++) set_cell(1, lane_x(1, k), lane_y(2, k), 24'h100000, 24'h200000);

      for (int group = 0; group < ((code == 2) ? 16 : 4); group++) begin
        int units;
        int open_x [16];
        int open_y [16];
        units = (code == 2) ? 4 : 16;
        for (int unit = 0; unit < units; unit++) begin
          if (code == 2) begin
            open_x[unit] = 8 + 4 * (unit % 2) + 2 * ((group / 4) % 2) + group % 2;
            open_y[unit] = 16 + 4 * (unit / 2) + 2 * ((group / 4) / 2) + (group % 4) / 2;
          end else begin
            open_x[unit] = 8 + 2 * (unit % 4) + group % 2;
            open_y[unit] = 16 + 2 * (unit / 4) + group / 2;
          end
          set_cell(1, open_x[unit], open_y[unit], 24'h0, 24'hFFFFFF);
        end
        marker_now();
        wait_updates();
        cycles(12);
        for (int unit = 0; unit < units; unit++) begin
          int across;
          across = (code == 2) ? 2 : 1;
          send_expect(cell_prim(1, open_x[unit] ^ across, open_y[unit] ^ across, 'h7800, Z_LESS),
                      (code == 3) ? RESULT_CULL : RESULT_DRAW);
        end
        drain();
        for (int unit = 0; unit < units; unit++) set_cell(1, open_x[unit], open_y[unit], 24'h100000, 24'h200000);
      end
    end
    config_begin();
    cfg_load(4, 144, 64'd0);
    config_end();
  endtask

  // Reach of a rate-64 square: window (5, 6) of the left eye at rate 64, every
  // cell far but the four of one open region. A box in the open region's own
  // square draws, and a box in each other square, next to the open one, culls.
  // Every region of the window takes its turn as the open one.
  task automatic square_reach();
    int        wx;
    int        wy;
    int        address;
    bit [63:0] saved;
    bit [63:0] word;
    wx      = 5;
    wy      = 6;
    address = 8 * wy + wx / 2;
    saved   = model.rate_map[address];
    word    = saved;
    for (int region = 0; region < 16; region++) word[region_bits(wx, region % 4, region / 4) +: 2] = 2'd2;
    config_begin();
    cfg_load(4, address, word);
    config_end();

    for (int region = 0; region < 16; region++) begin
      int i;
      int j;
      i = region % 4;
      j = region / 4;
      for (int square = 0; square < 4; square++)
        set_square(0, 8 * wx + 4 * (square % 2), 8 * wy + 4 * (square / 2), 24'h100000, 24'h200000);
      upd_queue.push_back(make_update(OP_CLEAR, 0, 1, 8 * wx + 2 * i, 8 * wy + 2 * j, 24'h0, 24'hFFFFFF));
      marker_now();
      wait_updates();
      cycles(12);

      // In the open square the box takes the region across from the open one
      for (int square = 0; square < 4; square++) begin
        int sx;
        int sy;
        int lx;
        int ly;
        sx = square % 2;
        sy = square / 2;
        lx = (sx == i / 2) ? 2 * (i ^ 1) : (sx == 0) ? 3 : 4;
        ly = (sy == j / 2) ? 2 * (j ^ 1) : (sy == 0) ? 3 : 4;
        send_expect(cell_prim(0, 8 * wx + lx, 8 * wy + ly, 'h7800, Z_LESS),
                    (sx == i / 2 && sy == j / 2) ? RESULT_DRAW : RESULT_CULL);
      end
      drain();
    end

    config_begin();
    cfg_load(4, address, saved);
    config_end();
  endtask

  // Boxes starting or ending left of or above the screen
  task automatic guard_edges();
    int values [3];
    values = '{-1, -100, -2000};
    for (int eye = 0; eye < 2; eye++) begin
      set_cell(1'(eye), 0, 5, 24'h100000, 24'h200000);
      set_cell(1'(eye), 1, 5, 24'h0, 24'hFFFFFF);
      set_cell(1'(eye), 5, 0, 24'h100000, 24'h200000);
      set_cell(1'(eye), 5, 1, 24'h0, 24'hFFFFFF);
      set_cell(1'(eye), 0, 9, 24'h0, 24'hFFFFFF);
      set_cell(1'(eye), 1, 9, 24'h100000, 24'h200000);
      set_cell(1'(eye), 9, 0, 24'h0, 24'hFFFFFF);
      set_cell(1'(eye), 9, 1, 24'h100000, 24'h200000);
      marker_now();
      foreach (values[k]) begin
        probe_expect(make_prim(1'(eye), -4096, values[k], 84, 88, FAR_Z, FAR_Z, Z_LESS), RESULT_CULL);
        probe_expect(make_prim(1'(eye), 84, 88, -4096, values[k], FAR_Z, FAR_Z, Z_LESS), RESULT_CULL);
        probe_expect(make_prim(1'(eye), values[k], 20, 148, 152, FAR_Z, FAR_Z, Z_LESS), RESULT_DRAW);
        probe_expect(make_prim(1'(eye), 148, 152, values[k], 20, FAR_Z, FAR_Z, Z_LESS), RESULT_DRAW);
      end
    end
  endtask

  task automatic run_footprints();
    bit [23:0] z_lo, z_hi;
    latency_exact = 1;
    latency_limit = 16;
    prime_windows(0, 0, 11, 0, 1);
    prime_windows(1, 9, 11, 9, 11);
    prime_windows(0, 10, 11, 10, 11);
    cycles(20);

    // Single windows, inner and edge, both eyes
    for (int k = 0; k < 40; k++) begin
      int wx, wy, x0, x1, y0, y1;
      bit eye;
      eye = 1'($urandom_range(1, 0));
      wx  = (k % 4 == 1) ? 11 : $urandom_range(11, 0);
      wy  = (k % 4 == 2) ? 11 : (k % 4 == 3) ? 11 : $urandom_range(11, 0);
      if (k % 4 == 3) wx = 11;
      pick_span(wx, 1, x0, x1);
      pick_span(wy, 1, y0, y1);
      pick_depth(z_lo, z_hi);
      probe(make_prim(eye, x0, x1, y0, y1, z_lo, z_hi, $urandom_range(7, 0)));
    end

    // Two windows, across and down, including the edge windows
    for (int k = 0; k < 24; k++) begin
      int wx, wy, x0, x1, y0, y1;
      wx = (k % 3 == 0) ? 10 : $urandom_range(10, 0);
      wy = (k % 3 == 1) ? 10 : $urandom_range(10, 0);
      pick_span(wx, (k % 2 == 0) ? 2 : 1, x0, x1);
      pick_span(wy, (k % 2 == 0) ? 1 : 2, y0, y1);
      pick_depth(z_lo, z_hi);
      probe(make_prim(1'(k % 2), x0, x1, y0, y1, z_lo, z_hi, $urandom_range(7, 0)));
    end

    // Four windows
    for (int k = 0; k < 20; k++) begin
      int wx, wy, x0, x1, y0, y1;
      wx = (k % 4 == 0) ? 10 : $urandom_range(10, 0);
      wy = (k % 4 == 1) ? 10 : $urandom_range(10, 0);
      pick_span(wx, 2, x0, x1);
      pick_span(wy, 2, y0, y1);
      pick_depth(z_lo, z_hi);
      probe(make_prim(1'(k % 2), x0, x1, y0, y1, z_lo, z_hi, $urandom_range(7, 0)));
    end

    // Five windows and more: untested
    for (int k = 0; k < 12; k++) begin
      int x0, x1, y0, y1;
      case (k % 4)
        0: begin pick_span(2, 3, x0, x1); pick_span(4, 2, y0, y1); end
        1: begin pick_span(1, 5, x0, x1); pick_span(7, 1, y0, y1); end
        2: begin pick_span(3, 1, x0, x1); pick_span(6, 3, y0, y1); end
        default: begin x0 = -4096; x1 = 4095; y0 = -4096; y1 = 4095; end
      endcase
      probe(make_prim(1'(k % 2), x0, x1, y0, y1, 24'h100, 24'h200, $urandom_range(7, 0)));
    end
    probe(make_prim(0, 0, 1439, 0, 1439, 24'h0, 24'hFFFFFF, Z_NEVER));
    probe(make_prim(1, 0, 1439, 0, 1439, 24'h0, 24'hFFFFFF, Z_ALWAYS));

    // Expansion by rate: a 64-pixel square of regions (16..17, 8..9), a 32-pixel
    // region (18, 8) and a region with code 3, each with one open cell
    config_begin();
    begin
      bit [63:0] word;
      word = 0;
      word[2 * (8 * 0 + 0) +: 2] = 2'd2;
      word[2 * (8 * 0 + 1) +: 2] = 2'd2;
      word[2 * (8 * 1 + 0) +: 2] = 2'd2;
      word[2 * (8 * 1 + 1) +: 2] = 2'd2;
      word[2 * (8 * 0 + 2) +: 2] = 2'd1;
      word[2 * (8 * 0 + 3) +: 2] = 2'd3;
      cfg_load(4, 8 * 2 + 2, word);
    end
    config_end();
    for (int cy = 16; cy < 20; cy++)
      for (int cx = 32; cx < 40; cx++)
        set_cell(0, cx, cy, 24'h100000, 24'h200000);
    set_cell(0, 35, 19, 24'h0, 24'hFFFFFF);
    set_cell(0, 37, 17, 24'h0, 24'hFFFFFF);
    set_cell(0, 39, 17, 24'h0, 24'hFFFFFF);
    marker_now();
    probe_expect(make_prim(0, 512, 514, 256, 258, FAR_Z, FAR_Z, Z_LESS), RESULT_DRAW);
    probe_expect(make_prim(0, 546, 550, 290, 300, FAR_Z, FAR_Z, Z_LESS), RESULT_DRAW);
    probe_expect(make_prim(0, 576, 580, 256, 260, FAR_Z, FAR_Z, Z_LESS), RESULT_DRAW);
    probe_expect(make_prim(0, 576, 580, 288, 290, FAR_Z, FAR_Z, Z_LESS), RESULT_CULL);
    probe_expect(make_prim(0, 608, 610, 256, 260, FAR_Z, FAR_Z, Z_LESS), RESULT_CULL);
    probe_expect(make_prim(0, 624, 630, 272, 280, FAR_Z, FAR_Z, Z_LESS), RESULT_DRAW);

    // Guard band saturates before the lookup
    probe(make_prim(0, -4096, 20, -1, 30, FAR_Z, FAR_Z, Z_LESS));
    probe(make_prim(0, 1430, 4095, 1420, 1440, FAR_Z, FAR_Z, Z_LESS));
    probe(make_prim(1, -1, -1, -1, -1, FAR_Z, FAR_Z, Z_LESS));
    probe(make_prim(1, 4095, 4095, 1439, 2000, FAR_Z, FAR_Z, Z_LESS));

    // Back to back: one window each, no update
    latency_exact = 1;
    for (int k = 0; k < 60; k++) begin
      int x0, x1, y0, y1;
      pick_span(k % 12, 1, x0, x1);
      pick_span((k / 12) % 2, 1, y0, y1);
      pick_depth(z_lo, z_hi);
      prim_queue.push_back(make_prim(0, x0, x1, y0, y1, z_lo, z_hi, $urandom_range(7, 0)));
    end
    prim_offer = 100;
    drain();
    // Malformed ones
    probe(make_prim(0, 10, 5, 0, 5, 24'h0, 24'h1, Z_LESS));
    probe(make_prim(1, 0, 5, 10, 5, 24'h0, 24'h1, Z_NEVER));
    probe(make_prim(0, 0, 5, 0, 5, 24'h2, 24'h1, Z_ALWAYS));

    // Guard band, expansion of every lane, warped edges at cell boundaries
    guard_edges();
    expansion_lanes();
    square_reach();
    warp_edges();
    check_counters();
  endtask

  task automatic run_backpressure();
    default_mix();
    area_both_eyes = 0;
    area_eye       = 1;
    area_wx0       = 4;
    area_wx1       = 5;
    area_wy0       = 7;
    area_wy1       = 8;
    prime_windows(1, 4, 5, 7, 8);
    prim_offer        = 90;
    prim_auto         = 1;
    ready_percent     = 60;
    stall_percent     = 15;
    upd_mode          = 2;
    upd_burst_percent = 30;
    cycles(1400);
    upd_mode = 0;

    // Same word on consecutive slots and two apart, tests close behind
    for (int k = 0; k < 24; k++) begin
      int        cx, cy, gap;
      bit [23:0] z_lo, z_hi;
      cx  = 8 * $urandom_range(5, 4) + 2 * $urandom_range(3, 0);
      cy  = 8 * $urandom_range(8, 7) + 2 * $urandom_range(3, 0);
      gap = k % 3;
      prim_auto = 0;
      wait_updates();
      @(negedge clk);
      z_lo = band_lo + 24'($urandom_range(24'h100000, 0));
      z_hi = z_lo + 24'($urandom_range(24'h100000, 0));
      upd_queue.push_back(make_update(OP_MERGE, 1, 0, cx + (k % 2), cy, z_lo, z_hi));
      repeat (gap) upd_queue.push_back(make_marker(last_verdict_tag));
      upd_queue.push_back(make_update(OP_MERGE, 1, 0, cx, cy + (k % 2), z_lo + 24'h800, z_hi + 24'h800));
      upd_queue.push_back(make_update(OP_MERGE, 1, 1, cx, cy, z_lo, z_hi + 24'h1000));
      cycles($urandom_range(3, 0));
      prim_queue.push_back(make_prim(1, 16 * cx, 16 * cx + 20, 16 * cy, 16 * cy + 20, z_hi + 24'h2000,
                                     z_hi + 24'h3000, Z_LESS));
      prim_queue.push_back(make_prim(1, 16 * cx, 16 * cx + 5, 16 * cy, 16 * cy + 5, NEAR_Z, NEAR_Z, Z_LESS));
      prim_queue.push_back(make_prim(1, 16 * cx + 8, 16 * cx + 40, 16 * cy, 16 * cy + 3, z_lo, z_hi,
                                     Z_GREATER));
      cycles($urandom_range(30, 0));
    end

    // Long bursts of clears mixed with markers in four patterns, which push the
    // calendar to its far slots, then every cleared cell tested at its bounds
    drain();
    for (int burst = 0; burst < 4; burst++) begin
      int wx;
      int wy;
      wx = 4 + burst % 2;
      wy = 7 + burst % 2;
      for (int n = 0; n < 24; n++) begin
        int lo;
        int hi;
        lo = 'h0400 + 'h100 * n + 7 * burst;
        hi = 'h5000 + 'h80 * n + 3 * burst;
        set_cell(1, lane_x(wx, 2 * n + burst / 2), lane_y(wy, 2 * n + burst / 2), code_lo(lo), code_hi(hi));
        expect_bounds(1, lane_x(wx, 2 * n + burst / 2), lane_y(wy, 2 * n + burst / 2), lo, hi);
        if ((burst == 1 && n % 2 == 1) || burst == 2 || (burst == 3 && n % 3 != 0))
          upd_queue.push_back(make_marker(last_verdict_tag));
        if (burst == 3 && n % 3 == 2) upd_queue.push_back(make_marker(last_verdict_tag));
      end
      check_bounds();
    end

    prim_auto         = 1;
    upd_mode          = 2;
    upd_burst_percent = 60;
    ready_percent     = 30;
    cycles(1000);
    upd_mode      = 0;
    ready_percent = 100;
    stall_percent = 0;
    quiesce();
    check_counters();
    check_status();
  endtask

  // Region of a window that sweep_every_window marks, edge windows included
  function automatic void marked_region(bit eye, int wx, int wy, output int cx, output int cy);
    int place;
    place = (wx + 5 * wy + 3 * eye) % 16;
    cx    = 8 * wx + 2 * ((wx == 11) ? 0 : place % 4);
    cy    = 8 * wy + 2 * ((wy == 11) ? 0 : place / 4);
  endfunction

  // One stale word in every window of both eyes, from a rate-32 clear of a
  // region and a rate-16 clear of its first lane. The sweep at rate 16 widens
  // the region, which a test of its second lane shows.
  task automatic sweep_every_window();
    for (int eye = 0; eye < 2; eye++)
      for (int wy = 0; wy < 12; wy++)
        for (int wx = 0; wx < 12; wx++) begin
          int cx;
          int cy;
          marked_region(1'(eye), wx, wy, cx, cy);
          upd_queue.push_back(make_update(OP_CLEAR, 1'(eye), 1, cx, cy, 24'h100000, 24'h200000));
          set_cell(1'(eye), cx, cy, 24'h400000, 24'h500000);
        end
    marker_now();
    wait_updates();
    cycles(12);
    start_sweep();
    wait_sweep(800);

    marker_now();
    wait_updates();
    cycles(12);
    for (int eye = 0; eye < 2; eye++)
      for (int wy = 0; wy < 12; wy++)
        for (int wx = 0; wx < 12; wx++) begin
          int cx;
          int cy;
          marked_region(1'(eye), wx, wy, cx, cy);
          send_expect(make_prim(1'(eye), 16 * cx + 21, 16 * cx + 25, 16 * cy + 6, 16 * cy + 8, 24'h300000,
                                24'h300000, Z_LESS), RESULT_DRAW);
        end
    drain();
  endtask

  // Rate map word bits of region (i, j) of a full window in column wx
  function automatic int region_bits(int wx, int i, int j);
    return 2 * (8 * j + 4 * (wx % 2) + i);
  endfunction

  // Two sweeps over windows whose regions have rates of their own. In window
  // (3, 5) of the left eye every lane already carries its region's rate, with
  // bounds of its own, and must stay as it is. In window (6, 2) of the right
  // eye and (1, 8) of the left every lane is stale. The lanes with the lowest
  // min and the highest max, each with its pair partner one code off, change
  // from region to region and from sweep to sweep.
  task automatic sweep_region_rates();
    int        window_x [3];
    int        window_y [3];
    bit        window_eye [3];
    int        address [3];
    bit [63:0] saved [3];
    window_x   = '{3, 6, 1};
    window_y   = '{5, 2, 8};
    window_eye = '{0, 1, 0};
    for (int n = 0; n < 3; n++) address[n] = 128 * window_eye[n] + 8 * window_y[n] + window_x[n] / 2;

    for (int pass = 0; pass < 2; pass++) begin
      int codes [3][16];
      int middle;
      middle = 'h4000;

      // Rate map
      config_begin();
      for (int n = 0; n < 3; n++) begin
        bit [63:0] word;
        saved[n] = model.rate_map[address[n]];
        word     = saved[n];
        for (int region = 0; region < 16; region++) begin
          int i;
          int j;
          i = region % 4;
          j = region / 4;
          codes[n][region] = (n == 0) ? (i + j + 2 * pass) % 4 : 1 + (i + j + pass) % 2;
          word[region_bits(window_x[n], i, j) +: 2] = 2'(codes[n][region]);
        end
        cfg_load(4, address[n], word);
      end
      config_end();

      // Kept window: lanes apart, then tagged with their region's rate
      begin
        bit eye;
        int wx;
        int wy;
        bit square_merged [4];
        eye = window_eye[0];
        wx  = window_x[0];
        wy  = window_y[0];
        for (int k = 0; k < 64; k++) begin
          int lo;
          int hi;
          lo = 'h1000 + ((k * 'h2B7 + pass * 'h111) & 'h1FFF);
          hi = 'h5000 + ((k * 'h1D3 + pass * 'h0F7) & 'h1FFF);
          set_cell(eye, lane_x(wx, k), lane_y(wy, k), code_lo(lo), code_hi(hi));
          expect_bounds(eye, lane_x(wx, k), lane_y(wy, k), lo, hi);
        end
        for (int square = 0; square < 4; square++) begin
          square_merged[square] = 0;
          for (int q = 0; q < 4; q++)
            if (codes[0][4 * (2 * (square / 2) + q / 2) + 2 * (square % 2) + q % 2] == 2) square_merged[square] = 1;
          if (square_merged[square])
            upd_queue.push_back(make_update(OP_MERGE, eye, 2, 8 * wx + 4 * (square % 2), 8 * wy + 4 * (square / 2),
                                            code_lo(middle), code_hi(middle)));
        end
        for (int region = 0; region < 16; region++) begin
          int i;
          int j;
          i = region % 4;
          j = region / 4;
          if (codes[0][region] == 1)
            upd_queue.push_back(make_update(OP_MERGE, eye, 1, 8 * wx + 2 * i, 8 * wy + 2 * j, code_lo(middle),
                                            code_hi(middle)));
          if ((codes[0][region] == 0 || codes[0][region] == 3) && square_merged[2 * (j / 2) + i / 2])
            for (int lane = 0; lane < 4; lane++)
              upd_queue.push_back(make_update(OP_MERGE, eye, 0, 8 * wx + 2 * i + lane % 2, 8 * wy + 2 * j + lane / 2,
                                              code_lo(middle), code_hi(middle)));
        end
      end

      // Stale windows
      for (int n = 1; n < 3; n++)
        for (int region = 0; region < 16; region++) begin
          int order;
          int lowest;
          int highest;
          int bottom;
          int top;
          order   = 2 * pass + n - 1;
          lowest  = (region + order) % 4;
          highest = (region + 3 * order + 1) % 4;
          bottom  = 'h10 + ((region * 'hAB5 + order * 'h1357) & 'h3FE0);
          top     = 'h4000 | ((region * 'h6D3 + order * 'h2A95) & 'h3FF0) | 'hC;
          for (int lane = 0; lane < 4; lane++) begin
            int cx;
            int cy;
            int below;
            int above;
            cx    = 8 * window_x[n] + 2 * (region % 4) + lane % 2;
            cy    = 8 * window_y[n] + 2 * (region / 4) + lane / 2;
            below = (lane == lowest) ? 0 : (lane == (lowest ^ 1)) ? 1 : (lane == (lowest ^ 2)) ? 2 : 3;
            above = (lane == highest) ? 0 : (lane == (highest ^ 1)) ? 1 : (lane == (highest ^ 2)) ? 2 : 3;
            set_cell(window_eye[n], cx, cy, code_lo(bottom + below), code_hi(top - above));
            expect_bounds(window_eye[n], cx, cy, bottom, top);
          end
        end

      marker_now();
      wait_updates();
      cycles(12);
      start_sweep();
      wait_sweep(800);

      // Rate 16 again, so that each lane is tested alone
      config_begin();
      for (int n = 0; n < 3; n++) cfg_load(4, address[n], saved[n]);
      config_end();
      check_bounds();
    end
  endtask

  // Ranks of the four lanes of a region for one of the twelve ordered pairs:
  // the pair's first lane ranks 0, its second 1, the other two 2 and 3
  function automatic void lane_ranks(int pair, bit swap, output int rank [4]);
    int first;
    int second;
    int rest [$];
    first  = pair / 3;
    second = (first + 1 + pair % 3) % 4;
    for (int lane = 0; lane < 4; lane++)
      if (lane != first && lane != second) rest.push_back(lane);
    rank[first]             = 0;
    rank[second]            = 1;
    rank[rest[swap ? 1 : 0]] = 2;
    rank[rest[swap ? 0 : 1]] = 3;
  endfunction

  // Sweep widening under every order of the two lowest mins and of the two
  // highest maxes. In three stale windows each bank meets all twelve ordered
  // lane pairs, one window and slice each. In the first pass the lowest min is
  // 0 and the highest max 0x4000, so any lane taken into the widest bounds by
  // mistake adds bits to them. In the second the winners differ from the
  // runners-up in the lowest bits only.
  task automatic sweep_lane_orders();
    int        window_x [3];
    int        window_y [3];
    bit        window_eye [3];
    int        address [3];
    bit [63:0] saved [3];
    int        min_codes [2][4];
    int        max_codes [2][4];
    window_x   = '{9, 4, 2};
    window_y   = '{1, 7, 10};
    window_eye = '{1, 0, 1};
    min_codes  = '{'{'h0000, 'h0AAA, 'h1555, 'h1FFF}, '{'h1248, 'h1249, 'h1A00, 'h1F0F}};
    max_codes  = '{'{'h4000, 'h3FFF, 'h2AAA, 'h2000}, '{'h6ED4, 'h6ED3, 'h5000, 'h2001}};
    for (int n = 0; n < 3; n++) address[n] = 128 * window_eye[n] + 8 * window_y[n] + window_x[n] / 2;

    for (int pass = 0; pass < 2; pass++) begin
      // Rate map: every region of the three windows stale
      config_begin();
      for (int n = 0; n < 3; n++) begin
        bit [63:0] word;
        saved[n] = model.rate_map[address[n]];
        word     = saved[n];
        for (int region = 0; region < 16; region++)
          word[region_bits(window_x[n], region % 4, region / 4) +: 2] = 2'(pass + 1);
        cfg_load(4, address[n], word);
      end
      config_end();

      // Lanes apart at rate 16
      for (int n = 0; n < 3; n++)
        for (int region = 0; region < 16; region++) begin
          int i;
          int j;
          int low_rank [4];
          int high_rank [4];
          i = region % 4;
          j = region / 4;
          lane_ranks((3 * j + n + 5 * i) % 12, pass == 1, low_rank);
          lane_ranks((3 * j + n + 5 * i + 7) % 12, pass == 0, high_rank);
          for (int lane = 0; lane < 4; lane++) begin
            int cx;
            int cy;
            cx = 8 * window_x[n] + 2 * i + lane % 2;
            cy = 8 * window_y[n] + 2 * j + lane / 2;
            set_cell(window_eye[n], cx, cy, code_lo(min_codes[pass][low_rank[lane]]),
                     code_hi(max_codes[pass][high_rank[lane]]));
            expect_bounds(window_eye[n], cx, cy, min_codes[pass][0], max_codes[pass][0]);
          end
        end

      marker_now();
      wait_updates();
      cycles(12);
      start_sweep();
      wait_sweep(800);

      // Rate 16 again, so that each lane is tested alone
      config_begin();
      for (int n = 0; n < 3; n++) cfg_load(4, address[n], saved[n]);
      config_end();
      check_bounds();
    end
  endtask

  task automatic run_sweep();
    sweep_every_window();
    sweep_region_rates();

    // Region (10, 10) of the right eye: tag 32 on three lanes, 16 on one. The
    // sweep (rate 16 there) widens every lane to the open one.
    upd_queue.push_back(make_update(OP_CLEAR, 1, 1, 20, 20, 24'h100000, 24'h200000));
    upd_queue.push_back(make_update(OP_MERGE, 1, 0, 21, 21, 24'h0, 24'hFFFFFF));
    marker_now();
    probe_expect(make_prim(1, 322, 324, 322, 324, FAR_Z, FAR_Z, Z_LESS), RESULT_CULL);
    start_sweep();
    wait_sweep(200);
    check_idle_sweep_time();
    marker_now();
    probe_expect(make_prim(1, 322, 324, 322, 324, FAR_Z, FAR_Z, Z_LESS), RESULT_DRAW);
    marker_now();
    probe_expect(make_prim(1, 338, 340, 322, 324, FAR_Z, FAR_Z, Z_LESS), RESULT_DRAW);

    default_mix();
    area_both_eyes = 1;
    area_wx0       = 7;
    area_wx1       = 8;
    area_wy0       = 9;
    area_wy1       = 10;
    prime_windows(0, 7, 8, 9, 10);
    prime_windows(1, 7, 8, 9, 10);
    prim_auto         = 1;
    prim_offer        = 80;
    upd_mode          = 2;
    upd_burst_percent = 15;
    ready_percent     = 90;
    cycles(300);

    for (int round = 0; round < 2; round++) begin
      config_begin();
      load_rates(0, 6, 9, 8, 11, (round == 1) ? 15 : 0);
      load_rates(1, 6, 9, 8, 11, 0);
      config_end();
      map_rate_percent = (round == 0) ? 50 : 90;
      prim_auto = 1;
      start_sweep();
      wait_sweep(600);
      cycles(400);
    end
    upd_mode = 0;
    quiesce();
    check_status();
    check_counters();
    sweep_lane_orders();
  endtask

  task automatic run_malformed();
    bit [71:0] bad;
    default_mix();
    area_both_eyes = 0;
    area_eye       = 0;
    area_wx0       = 1;
    area_wx1       = 2;
    area_wy0       = 1;
    area_wy1       = 2;
    prime_windows(0, 1, 2, 1, 2);
    set_square(0, 8, 8, 24'h100000, 24'h200000);
    set_square(0, 88, 88, 24'h100000, 24'h200000);
    wait_updates();
    cycles(12);

    // Malformed updates that would open the cells if taken
    upd_queue.push_back(make_update(3, 0, 2, 8, 8, 24'h0, 24'hFFFFFF));
    upd_queue.push_back(make_update(OP_CLEAR, 0, 3, 8, 8, 24'h0, 24'hFFFFFF));
    bad = make_update(OP_CLEAR, 0, 2, 8, 8, 24'h0, 24'hFFFFFF);
    bad[4:0] = 5'h10;
    upd_queue.push_back(bad);
    bad[4:0] = 5'h01;
    upd_queue.push_back(bad);
    upd_queue.push_back(make_update(OP_CLEAR, 0, 1, 9, 8, 24'h0, 24'hFFFFFF));
    upd_queue.push_back(make_update(OP_CLEAR, 0, 2, 10, 8, 24'h0, 24'hFFFFFF));
    upd_queue.push_back(make_update(OP_CLEAR, 0, 2, 8, 10, 24'h0, 24'hFFFFFF));
    upd_queue.push_back(make_update(OP_MERGE, 0, 0, 90, 8, 24'h0, 24'hFFFFFF));
    upd_queue.push_back(make_update(OP_MERGE, 0, 0, 8, 90, 24'h0, 24'hFFFFFF));
    upd_queue.push_back(make_update(OP_MERGE, 0, 0, 127, 127, 24'h0, 24'hFFFFFF));
    upd_queue.push_back(make_update(OP_MERGE, 0, 2, 92, 88, 24'h0, 24'hFFFFFF));
    upd_queue.push_back(make_update(OP_MERGE, 0, 0, 8, 8, 24'h000201, 24'h000200));
    upd_queue.push_back(make_update(OP_CLEAR, 0, 0, 9, 9, 24'hFFFFFF, 24'h0));
    bad = make_marker(8'd0);
    bad[0] = 1'b1;
    upd_queue.push_back(bad);
    upd_queue.push_back(make_update(3, 0, 0, 88, 88, 24'h0, 24'hFFFFFF));
    upd_queue.push_back(make_update(OP_CLEAR, 0, 0, 89, 90, 24'h0, 24'hFFFFFF));
    wait_updates();
    for (int k = 0; k < 4; k++) begin
      probe(make_prim(0, 128 + 16 * k, 130 + 16 * k, 128, 140, FAR_Z, FAR_Z, Z_LESS));
      probe(make_prim(0, 1408 + 8 * k, 1420 + 4 * k, 1409, 1439, FAR_Z, FAR_Z, Z_LESS));
    end

    // Good markers with junk in the fields they ignore
    for (int k = 0; k < 8; k++) upd_queue.push_back(make_marker(8'($urandom)));

    // Malformed primitives mixed with good ones
    for (int k = 0; k < 60; k++) begin
      int        x0, x1, y0, y1;
      bit [23:0] z_lo, z_hi;
      pick_span(1 + k % 2, 1, x0, x1);
      pick_span(1 + (k / 2) % 2, 1, y0, y1);
      pick_depth(z_lo, z_hi);
      case (k % 5)
        0: prim_queue.push_back(make_prim(0, x1 + 1, x0, y0, y1, z_lo, z_hi, k % 8));
        1: prim_queue.push_back(make_prim(0, x0, x1, y1 + 1, y0, z_lo, z_hi, k % 8));
        2: prim_queue.push_back(make_prim(0, x0, x1, y0, y1, z_hi + 24'd1, z_hi, k % 8));
        3: prim_queue.push_back(make_prim(0, 2000, -2000, y0, y1, z_lo, z_hi, k % 8));
        default: prim_queue.push_back(make_prim(0, x0, x1, y0, y1, z_lo, z_hi, k % 8));
      endcase
    end
    prim_queue.push_back(make_prim(0, -5, -6, 0, 10, 24'h0, 24'h1, Z_NEVER));
    prim_queue.push_back(make_prim(1, 100, 100, 100, 100, 24'h000200, 24'h0001FF, Z_NEVER));
    prim_offer = 70;
    drain();

    // Random traffic with a trickle of malformed updates
    prim_auto         = 1;
    mix_bad           = 10;
    upd_mode          = 2;
    upd_burst_percent = 10;
    cycles(400);
    for (int k = 0; k < 20; k++) begin
      bad = random_update();
      if (bad[71:70] != 2'(OP_MARKER)) bad[66:60] = 7'(90 + k);
      else bad[4:0] = 5'(1 + k % 31);
      upd_queue.push_back(bad);
      cycles(10);
    end
    upd_mode = 0;
    quiesce();
    check_counters();
    check_status();
  endtask

  // Probe of x_min table word 5 of eye 0 (x 320..383). With the trial word
  // (base 0, slope 0) the box reaches window 0 and spans three columns.
  localparam bit [63:0] TRIAL_WORD = 64'h0;

  function automatic bit [111:0] trial_probe();
    return make_prim(0, 330, 340, 200, 210, 24'h0, 24'hFFFFFF, Z_NEVER);
  endfunction

  task automatic run_resets();
    bit [31:0] data;
    bit        error;
    bit        aborted;
    int        waits;
    int        length;
    int        trial_waits;

    default_mix();
    area_both_eyes = 1;
    area_wx0       = 3;
    area_wx1       = 4;
    area_wy0       = 3;
    area_wy1       = 4;
    map_rate_percent = 100;

    // Verdicts are taken at about half rate, so that the verdict FIFO is in
    // use at every core reset and again after it
    ready_percent = 50;
    stall_percent = 10;

    // Core reset alone, in mid-traffic, at minimum length
    prime_windows(0, 3, 4, 3, 4);
    prim_auto         = 1;
    prim_offer        = 90;
    upd_mode          = 2;
    upd_burst_percent = 20;
    cycles(150);
    prim_offer = 100;
    wait_both_taken();
    core_reset_pulse(0);
    wait_fill();
    wait_ports_ready();
    cycles(300);
    upd_mode = 0;
    quiesce();
    check_status();
    check_counters();

    // APB reset alone, in mid-traffic
    prim_auto = 1;
    upd_mode  = 2;
    apb_write(ADDR_CFG_ADDR, 32'h0000_0123);
    apb_write(ADDR_CFG_DATA_LO, 32'hDEAD_BEEF);
    apb_write(ADDR_CFG_DATA_HI, 32'hCAFE_F00D);
    apb_reset_pulse(0);
    apb_expect(ADDR_CFG_ADDR, 0);
    apb_expect(ADDR_CFG_DATA_LO, 0);
    apb_expect(ADDR_CFG_DATA_HI, 0);
    counter_expect(ADDR_COUNT_PRIM);
    cycles(100);

    // Both together
    apb_write(ADDR_CFG_DATA_LO, 32'h1234_5678);
    fork
      core_reset_pulse(3);
      apb_reset_pulse(1);
    join
    wait_fill();
    apb_expect(ADDR_CFG_DATA_LO, 0);
    cycles(300);
    upd_mode = 0;
    quiesce();
    check_status();
    check_counters();

    // Core reset in each cycle of a CFG_WRITE and of a counter read. The
    // write carries the trial word, which must never be written after the reset.
    apb_write(ADDR_CFG_ADDR, {21'd0, 3'd0, 8'd5});
    apb_write(ADDR_CFG_DATA_LO, TRIAL_WORD[31:0]);
    cfg_lo_shadow = 0;
    apb_access(1, ADDR_CFG_WRITE, 0, data, error, trial_waits, aborted);
    model.cfg_write(0, 5, TRIAL_WORD[31:0], 0);
    probe(trial_probe());
    apb_write(ADDR_CFG_DATA_LO, {6'd0, 14'(512 * 5), 8'd32});
    apb_write(ADDR_CFG_WRITE, 0);
    apb_write(ADDR_CFG_DATA_LO, TRIAL_WORD[31:0]);
    length = trial_waits + 2;
    for (int trial = 0; trial < 2 * length; trial++) begin
      bit        write;
      int        offset;
      longint    start_edge;
      longint    fall_edge;
      write  = trial < length;
      offset = trial % length;
      prim_queue.push_back(make_prim(1, 700, 720, 700, 720, 24'h0, 24'h10, Z_LESS));
      upd_queue.push_back(make_update(OP_CLEAR, 1, 0, 43, 43, 24'h100, 24'h200));
      fork
        apb_access(write, write ? ADDR_CFG_WRITE : ADDR_COUNT_PRIM, 0, data, error, waits, aborted);
        begin
          @(negedge pclk);
          start_edge = pclk_edge;
          repeat (offset) @(posedge pclk);
          #($urandom_range(800, 100) / 100.0);
          fall_edge = pclk_edge;
          rst_n     = 0;
          sweep_on  = 0;
          repeat (reset_cycles()) @(posedge clk);
          #(period_ns / 3.0);
          rst_n = 1;
        end
      join
      if (aborted) fail("access aborted in a core reset trial");
      else if (apb_end_edge >= fall_edge + 4)
        fail($sformatf("access ended %0d pclk edges after the core reset", apb_end_edge - fall_edge));
      else if (!error && apb_end_edge >= fall_edge + 3)
        fail("access ended OKAY after the APB side saw the core reset");
      if (error) trial_errors++;

      // Core still in reset: core accesses end at once
      if (trial % 4 == 0) begin
        rst_n = 0;
        repeat (8) @(posedge pclk);
        apb_access(trial % 8 == 0, trial % 8 == 0 ? ADDR_CFG_WRITE : ADDR_STATUS, 0, data, error, waits, aborted);
        if (!error || waits != 0)
          fail($sformatf("core access in core reset ended after %0d waits with PSLVERR %0d", waits, error));
        repeat (2) @(posedge clk);
        rst_n = 1;
      end
      wait_fill();
      wait_ports_ready();
      drain();
      wait_updates();
    end
    probe(trial_probe());

    // A sweep request waits for the fill, once the APB side has seen the release
    core_reset_pulse(0);
    repeat (4) @(posedge pclk);
    start_sweep();
    if (!core_ready) fail("sweep request ended before the fill");
    wait_sweep(200);
    cycles(20);

    // APB reset in each cycle of a CFG_WRITE: the write lands once or not at all
    apb_hold_in_reset = 1;
    for (int trial = 0; trial < length; trial++) begin
      apb_write(ADDR_CFG_ADDR, {21'd0, 3'd0, 8'd5});
      apb_write(ADDR_CFG_DATA_LO, TRIAL_WORD[31:0]);
      fork
        apb_access(1, ADDR_CFG_WRITE, 0, data, error, waits, aborted);
        begin
          @(negedge pclk);
          repeat (trial) @(posedge pclk);
          #($urandom_range(800, 100) / 100.0);
          presetn = 0;
          repeat (2) @(posedge pclk);
          apb_psel    = 0;
          apb_penable = 0;
          repeat (2) @(posedge pclk);
          #1.3;
          presetn = 1;
        end
      join
      if (!aborted && trial > 0) fail("CFG_WRITE completed across an APB reset");
      apb_expect(ADDR_CFG_ADDR, 0);
      counter_expect(ADDR_COUNT_PRIM);
      cycles(30);
      model.force_next = 4'b1010;
      probe(trial_probe());
      if (model.last_result == RESULT_UNTESTED) begin
        model.cfg_write(0, 5, TRIAL_WORD[31:0], 0);
        trial_taken++;
        config_begin();
        cfg_load(0, 5, {42'd0, 14'(512 * 5), 8'd32});
        config_end();
      end
    end
    apb_hold_in_reset = 0;

    // The lost completions must not end later accesses, nor may cleared
    // registers have been written to the table
    set_cell(0, 0, 0, 24'h0, 24'hFFFFFF);
    set_cell(0, 2, 0, 24'h0, 24'h100);
    set_cell(0, 3, 0, 24'h0, 24'h100);
    wait_updates();
    probe(make_prim(0, 40, 60, 5, 6, FAR_Z, FAR_Z, Z_LESS));
    check_counters();

    // APB reset in each cycle of a counter read
    apb_hold_in_reset = 1;
    for (int trial = 0; trial < length; trial++) begin
      fork
        apb_access(0, ADDR_COUNT_UPDATE, 0, data, error, waits, aborted);
        begin
          @(negedge pclk);
          repeat (trial) @(posedge pclk);
          #($urandom_range(800, 100) / 100.0);
          presetn = 0;
          repeat (2) @(posedge pclk);
          apb_psel    = 0;
          apb_penable = 0;
          repeat (2) @(posedge pclk);
          #2.1;
          presetn = 1;
        end
      join
      counter_expect(ADDR_COUNT_PRIM);
      counter_expect(ADDR_COUNT_UPDATE);
    end
    apb_hold_in_reset = 0;
    quiesce();
    check_status();
    check_counters();
  endtask

  // Regions of a full window merged at rate 32 with a single code inside every lane
  task automatic retag_window(input bit eye, input int wx, input int wy, input int middle);
    for (int region = 0; region < 16; region++)
      upd_queue.push_back(make_update(OP_MERGE, eye, 1, 8 * wx + 2 * (region % 4), 8 * wy + 2 * (region / 4),
                                      code_lo(middle), code_hi(middle)));
  endtask

  // Codes of every lane of a window, tested at both bounds after each step:
  // cleared, replaced by a merge of the same rate, widened by one code each way
  // after a retag, then merged inside the bounds after another retag, which
  // keeps them. Over the four rounds every bit of both codes takes both values.
  task automatic code_rounds();
    int window_x [4];
    int window_y [4];
    window_x = '{5, 3, 9, 6};
    window_y = '{3, 1, 7, 8};
    for (int round = 0; round < 4; round++) begin
      bit eye;
      int wx;
      int wy;
      int middle;
      int lo [64];
      int hi [64];
      eye    = 1'(round % 2);
      wx     = window_x[round];
      wy     = window_y[round];
      middle = (round == 2) ? 'h6000 : (round == 3) ? 'h2000 : 'h4000;
      for (int k = 0; k < 64; k++) begin
        int v;
        int w;
        v = (k * 'h9E5 + 'h1357) & 'h3FFF;
        w = (k * 'h5B3 + 'h2C6A) & 'h3FFF;
        case (round)
          0: begin
            lo[k] = v;
            hi[k] = 'h4000 | w;
          end
          1: begin
            lo[k] = v ^ 'h3FFF;
            hi[k] = 'h4000 | (w ^ 'h3FFF);
          end
          2: begin
            lo[k] = 'h4000 | (v & 'h1FFF);
            hi[k] = 'h6000 | (w & 'h1FFF);
          end
          default: begin
            lo[k] = v & 'h1FFF;
            hi[k] = 'h2000 | (w & 'h1FFF);
          end
        endcase
        if (lo[k] < 1) lo[k] = 1;
        if (lo[k] > middle - 4) lo[k] = middle - 4;
        if (hi[k] < middle + 4) hi[k] = middle + 4;
        if (hi[k] > 'h7FFE) hi[k] = 'h7FFE;
      end

      // Clear
      for (int k = 0; k < 64; k++) begin
        set_cell(eye, lane_x(wx, k), lane_y(wy, k), code_lo(lo[k]), code_hi(hi[k]));
        expect_bounds(eye, lane_x(wx, k), lane_y(wy, k), lo[k], hi[k]);
      end
      check_bounds();

      // Replace
      for (int k = 0; k < 64; k++) begin
        upd_queue.push_back(make_update(OP_MERGE, eye, 0, lane_x(wx, k), lane_y(wy, k), code_lo(lo[k] + 1),
                                        code_hi(hi[k] - 1)));
        expect_bounds(eye, lane_x(wx, k), lane_y(wy, k), lo[k] + 1, hi[k] - 1);
      end
      check_bounds();

      // Widen
      retag_window(eye, wx, wy, middle);
      for (int k = 0; k < 64; k++) begin
        upd_queue.push_back(make_update(OP_MERGE, eye, 0, lane_x(wx, k), lane_y(wy, k), code_lo(lo[k]),
                                        code_hi(hi[k])));
        expect_bounds(eye, lane_x(wx, k), lane_y(wy, k), lo[k], hi[k]);
      end
      check_bounds();

      // Keep
      retag_window(eye, wx, wy, middle);
      for (int k = 0; k < 64; k++) begin
        upd_queue.push_back(make_update(OP_MERGE, eye, 0, lane_x(wx, k), lane_y(wy, k), code_lo(lo[k] + 1),
                                        code_hi(hi[k] - 1)));
        expect_bounds(eye, lane_x(wx, k), lane_y(wy, k), lo[k], hi[k]);
      end
      check_bounds();
    end
  endtask

  // Pairs of updates booked on consecutive slots, in every slice and bank of
  // window (5, 3) of the left eye (address 38). The second of a pair goes to
  // another lane of the same word, which must see the first through the
  // bypass, or to window (10, 4) at address 54, which must not.
  task automatic bypass_pairs();
    for (int region = 0; region < 16; region++) begin
      int ax;
      int ay;
      int bx;
      int by;
      ax = 40 + 2 * (region % 4);
      ay = 24 + 2 * (region / 4);
      bx = 80 + 2 * (region % 4);
      by = 32 + 2 * (region / 4);
      for (int lane = 0; lane < 4; lane++) begin
        set_cell(0, ax + lane % 2, ay + lane / 2, code_lo('h1000 + 16 * lane), code_hi('h2000 + 16 * lane));
        set_cell(0, bx + lane % 2, by + lane / 2, code_lo('h3000 + 16 * lane), code_hi('h5000 + 16 * lane));
      end
    end

    for (int region = 0; region < 16; region++) begin
      int ax;
      int ay;
      int bx;
      int by;
      ax = 40 + 2 * (region % 4);
      ay = 24 + 2 * (region / 4);
      bx = 80 + 2 * (region % 4);
      by = 32 + 2 * (region / 4);
      wait_updates();
      cycles(12);
      set_cell(0, ax, ay, code_lo('h0800 + region), code_hi('h6000 + region));
      set_cell(0, ax + 1, ay + 1, code_lo('h0900 + region), code_hi('h6100 + region));
      wait_updates();
      cycles(12);
      set_cell(0, ax + 1, ay, code_lo('h0A00 + region), code_hi('h6200 + region));
      set_cell(0, bx, by + 1, code_lo('h0B00 + region), code_hi('h5800 + region));
      expect_bounds(0, ax, ay, 'h0800 + region, 'h6000 + region);
      expect_bounds(0, ax + 1, ay, 'h0A00 + region, 'h6200 + region);
      expect_bounds(0, ax, ay + 1, 'h1020, 'h2020);
      expect_bounds(0, ax + 1, ay + 1, 'h0900 + region, 'h6100 + region);
      expect_bounds(0, bx, by, 'h3000, 'h5000);
      expect_bounds(0, bx + 1, by, 'h3010, 'h5010);
      expect_bounds(0, bx, by + 1, 'h0B00 + region, 'h5800 + region);
      expect_bounds(0, bx + 1, by + 1, 'h3030, 'h5030);
    end
    check_bounds();
  endtask

  // Tests streamed at one region while an update opens a lane of the same
  // region, or of the region 16 addresses below in the same slice and bank.
  // The test in the slot after that read-modify-write must take the merged
  // word only in the first case.
  task automatic next_slot_tests();
    for (int region = 0; region < 16; region++)
      for (int same = 0; same < 2; same++) begin
        int ax;
        int ay;
        int tx;
        int ty;
        ax = 40 + 2 * (region % 4);
        ay = 24 + 2 * (region / 4);
        tx = (same == 1) ? ax : 80 + 2 * (region % 4);
        ty = (same == 1) ? ay : 32 + 2 * (region / 4);
        for (int lane = 0; lane < 4; lane++) begin
          set_cell(0, ax + lane % 2, ay + lane / 2, 24'h100000, 24'h200000);
          set_cell(0, tx + lane % 2, ty + lane / 2, 24'h100000, 24'h200000);
        end
        marker_now();
        wait_updates();
        cycles(12);
        fork
          for (int k = 0; k < 24; k++) begin
            bit [111:0] data;
            data = make_prim(0, 16 * tx, 16 * tx + 31, 16 * ty, 16 * ty + 31, FAR_Z, FAR_Z, Z_LESS);
            if (same == 1) prim_queue.push_back(data);
            else send_expect(data, RESULT_CULL);
          end
          begin
            cycles(6 + region % 3);
            set_cell(0, ax + (region % 2), ay + (region / 2) % 2, 24'h0, 24'hFFFFFF);
          end
        join
        drain();
        wait_updates();
        cycles(12);
        if (same == 1) send_expect(make_prim(0, 16 * tx, 16 * tx + 31, 16 * ty, 16 * ty + 31, FAR_Z, FAR_Z, Z_LESS),
                                   RESULT_DRAW);
        drain();
      end
  endtask

  // Result table for clear flags: relation 0 farther, 1 nearer, 2 overlapping
  function automatic int intended(int z_func, int relation);
    case (z_func)
      Z_NEVER:             return RESULT_CULL;
      Z_ALWAYS:            return RESULT_ACCEPT;
      Z_LESS, Z_LEQUAL:    return (relation == 0) ? RESULT_CULL : (relation == 1) ? RESULT_ACCEPT : RESULT_DRAW;
      Z_GREATER, Z_GEQUAL: return (relation == 1) ? RESULT_CULL : (relation == 0) ? RESULT_ACCEPT : RESULT_DRAW;
      default:             return RESULT_DRAW;
    endcase
  endfunction

  // LESS primitive on one cell of the corner window of the right eye
  function automatic bit [111:0] corner_probe(int lane, bit [23:0] z_lo);
    return make_prim(1, 1408 + 16 * (lane % 2), 1410 + 16 * (lane % 2), 1408 + 16 * (lane / 2),
                     1409 + 16 * (lane / 2), z_lo, FAR_Z, Z_LESS);
  endfunction

  task automatic run_review();
    bit [23:0] z_values [5];
    z_values = '{24'h000000, 24'h0001FF, 24'h000200, 24'hFFFE00, 24'hFFFFFF};

    // Update then a test of the same cell at every offset, and of the cell
    // at the same address in another bank
    for (int offset = -3; offset <= 12; offset++) begin
      int cx, cy;
      cx = 8 * 5 + 2 * (offset & 3);
      cy = 8 * 6 + 2;
      set_square(1, 40, 48, 24'h100000, 24'h200000);
      set_square(1, 44, 48, 24'h100000, 24'h200000);
      wait_updates();
      cycles(15);
      fork
        begin
          if (offset < 0) cycles(-offset);
          upd_queue.push_back(make_update(OP_MERGE, 1, 2, 40, 48, 24'h100000, 24'hF80000));
        end
        begin
          if (offset > 0) cycles(offset);
          prim_queue.push_back(make_prim(1, 16 * cx, 16 * cx + 3, 16 * cy, 16 * cy + 3, FAR_Z, FAR_Z, Z_LESS));
          prim_queue.push_back(make_prim(1, 16 * (cx + 2), 16 * (cx + 2) + 3, 16 * cy, 16 * cy + 3, FAR_Z, FAR_Z,
                                         Z_LESS));
          prim_queue.push_back(make_prim(1, 16 * (cx + 4), 16 * (cx + 4) + 3, 16 * cy, 16 * cy + 3, FAR_Z, FAR_Z,
                                         Z_LESS));
        end
      join
      drain();
    end

    // Bin edges for both bounds and both compares
    for (int a = 0; a < 5; a++)
      for (int b = a; b < 5; b++) begin
        set_cell(0, 20, 20, z_values[a], z_values[b]);
        wait_updates();
        marker_now();
        for (int c = 0; c < 5; c++)
          for (int d = c; d < 5; d++) begin
            prim_queue.push_back(make_prim(0, 320, 321, 320, 335, z_values[c], z_values[d], Z_LESS));
            prim_queue.push_back(make_prim(0, 330, 335, 330, 331, z_values[c], z_values[d], Z_GREATER));
            upd_queue.push_back(make_marker(next_tag - 8'd1));
          end
        drain();
      end

    // Every compare against farther, nearer and overlapping cells, flags clear
    set_cell(0, 50, 50, 24'h400000, 24'h500000);
    for (int z_func = 0; z_func < 8; z_func++)
      for (int relation = 0; relation < 3; relation++) begin
        bit [23:0] z_lo, z_hi;
        z_lo = (relation == 0) ? 24'h600000 : (relation == 1) ? 24'h100000 : 24'h480000;
        z_hi = (relation == 0) ? 24'h700000 : (relation == 1) ? 24'h200000 : 24'h580000;
        marker_now();
        probe_expect(make_prim(0, 800, 810, 800, 805, z_lo, z_hi, z_func), intended(z_func, relation));
      end

    // Widening when the rate differs, replacing when it matches, in the clipped corner cell
    set_square(1, 88, 88, 24'h100000, 24'h200000);
    marker_now();
    probe_expect(corner_probe(0, 24'h210000), RESULT_CULL);
    probe_expect(corner_probe(3, 24'h210000), RESULT_CULL);
    upd_queue.push_back(make_update(OP_MERGE, 1, 0, 89, 89, 24'h300000, 24'h380000));
    marker_now();
    probe_expect(corner_probe(3, 24'h390000), RESULT_CULL);
    marker_now();
    probe_expect(corner_probe(3, 24'h250000), RESULT_DRAW);
    upd_queue.push_back(make_update(OP_MERGE, 1, 1, 88, 88, 24'h600000, 24'h680000));
    marker_now();
    probe_expect(corner_probe(0, 24'h690000), RESULT_CULL);
    marker_now();
    probe_expect(corner_probe(0, 24'h250000), RESULT_DRAW);
    upd_queue.push_back(make_update(OP_MERGE, 1, 1, 88, 88, 24'h200000, 24'h280000));
    for (int k = 0; k < 4; k++) begin
      marker_now();
      probe_expect(corner_probe(k, 24'h290000), RESULT_CULL);
    end

    // Codes at the bounds, and the bypass
    code_rounds();
    bypass_pairs();
    next_slot_tests();

    // Update and primitive offered during the fill
    core_reset_pulse(0);
    cycles(10);
    upd_queue.push_back(make_update(OP_CLEAR, 0, 0, 1, 1, 24'h100, 24'h200));
    prim_queue.push_back(make_prim(0, 16, 31, 16, 31, FAR_Z, FAR_Z, Z_LESS));
    wait_fill();
    wait_updates();
    drain();
    cycles(12);
    probe(make_prim(0, 16, 31, 16, 31, FAR_Z, FAR_Z, Z_LESS));
    probe(make_prim(0, 16, 31, 16, 31, 24'h0, 24'h0, Z_LESS));

    // Random tail
    default_mix();
    area_both_eyes = 1;
    area_wx0 = 4;
    area_wx1 = 6;
    area_wy0 = 4;
    area_wy1 = 6;
    prime_windows(0, 4, 6, 4, 6);
    prim_auto = 1;
    prim_offer = 100;
    upd_mode = 2;
    upd_burst_percent = 20;
    cycles(500);
    upd_mode = 0;
    quiesce();
    check_status();
    check_counters();
  endtask

  // Warped edges close below a cell boundary: the maximum edge rounds up into
  // the next cell, the minimum edge rounds down and stays in its own
  task automatic rounding_cases(input bit eye);
    int found_max;
    int found_min;
    found_max = 0;
    found_min = 0;
    for (int x = 520; x < 940 && (found_max < 2 || found_min < 2); x++) begin
      int w;
      int c;
      w = model.warp_edge(1, eye, x);
      c = w / 512;
      if (found_max < 2 && w % 512 > 480 && model.warp_edge(0, eye, x) / 512 == c) begin
        set_cell(eye, c, 18, 24'h100000, 24'h200000);
        set_cell(eye, c + 1, 18, 24'h0, 24'hFFFFFF);
        marker_now();
        probe_expect(make_prim(eye, x, x, 290, 292, FAR_Z, FAR_Z, Z_LESS), RESULT_DRAW);
        found_max++;
      end
      w = model.warp_edge(0, eye, x);
      c = w / 512;
      if (found_min < 2 && w % 512 > 480 && w % 32 != 0) begin
        set_cell(eye, c, 19, 24'h0, 24'hFFFFFF);
        set_cell(eye, c + 1, 19, 24'h100000, 24'h200000);
        set_cell(eye, c + 2, 19, 24'h100000, 24'h200000);
        marker_now();
        probe_expect(make_prim(eye, x, x + 8, 306, 308, FAR_Z, FAR_Z, Z_LESS), RESULT_DRAW);
        found_min++;
      end
    end
    if (found_max < 2 || found_min < 2) fail("lens tables gave too few rounding cases");
  endtask

  task automatic run_hazards();
    // Wrong accept: stored 800-900, LESS at 300 then 500
    set_cell(0, 30, 30, 24'(800 << 9), 24'(900 << 9));
    marker_now();
    wait_updates();
    cycles(12);
    send_expect(make_prim(0, 480, 490, 480, 490, 24'(300 << 9), 24'(300 << 9), Z_LESS), RESULT_ACCEPT);
    send_expect(make_prim(0, 480, 490, 480, 490, 24'(500 << 9), 24'(500 << 9), Z_LESS), RESULT_DRAW);
    drain();
    check_status();
    upd_queue.push_back(make_update(OP_MERGE, 0, 0, 30, 30, 24'(300 << 9), 24'(900 << 9)));
    marker_now();
    probe_expect(make_prim(0, 480, 490, 480, 490, 24'(500 << 9), 24'(500 << 9), Z_LESS), RESULT_DRAW);
    marker_now();
    probe_expect(make_prim(0, 480, 490, 480, 490, 24'(200 << 9), 24'(200 << 9), Z_LESS), RESULT_ACCEPT);
    check_status();

    // Wrong cull: stored 100-200, ALWAYS at 900 then LESS at 500
    set_cell(1, 60, 20, 24'(100 << 9), 24'(200 << 9));
    marker_now();
    wait_updates();
    cycles(12);
    send_expect(make_prim(1, 960, 970, 320, 330, 24'(900 << 9), 24'(900 << 9), Z_ALWAYS), RESULT_ACCEPT);
    send_expect(make_prim(1, 960, 970, 320, 330, 24'(500 << 9), 24'(500 << 9), Z_LESS), RESULT_DRAW);
    send_expect(make_prim(1, 960, 970, 320, 330, 24'(50 << 9), 24'(60 << 9), Z_GREATER), RESULT_DRAW);
    drain();
    check_status();
    upd_queue.push_back(make_update(OP_MERGE, 1, 0, 60, 20, 24'(100 << 9), 24'(900 << 9)));
    probe_expect(make_prim(1, 960, 970, 320, 330, 24'(950 << 9), 24'(960 << 9), Z_LESS), RESULT_DRAW);
    marker_now();
    probe_expect(make_prim(1, 960, 970, 320, 330, 24'(950 << 9), 24'(960 << 9), Z_LESS), RESULT_CULL);
    check_status();

    // Marker tags half a turn away do not clear; cull and NEVER set nothing
    probe_expect(make_prim(0, 480, 490, 480, 490, 24'h0, 24'h0, Z_LEQUAL), RESULT_ACCEPT);
    upd_queue.push_back(make_marker(next_tag - 8'd1 + 8'd128));
    upd_queue.push_back(make_marker(next_tag - 8'd2));
    probe_expect(make_prim(0, 480, 490, 480, 490, 24'h0, 24'h0, Z_LEQUAL), RESULT_DRAW);
    check_status();
    upd_queue.push_back(make_marker(next_tag - 8'd1 + 8'd127));
    probe_expect(make_prim(0, 480, 490, 480, 490, 24'h0, 24'h0, Z_LEQUAL), RESULT_ACCEPT);
    marker_now();
    probe_expect(make_prim(0, 480, 490, 480, 490, FAR_Z, FAR_Z, Z_NEVER), RESULT_CULL);
    probe_expect(make_prim(0, 480, 490, 480, 490, FAR_Z, FAR_Z, Z_LESS), RESULT_CULL);
    check_status();
    probe_expect(make_prim(0, -100, 4000, 0, 10, FAR_Z, FAR_Z, Z_GEQUAL), RESULT_UNTESTED);
    check_status();
    probe_expect(make_prim(0, 480, 490, 480, 490, 24'h0, 24'h0, Z_LESS), RESULT_ACCEPT);
    marker_now();
    probe_expect(make_prim(0, 10, 5, 0, 10, FAR_Z, FAR_Z, Z_NOTEQUAL), RESULT_UNTESTED);
    check_status();
    marker_now();
    wait_updates();
    cycles(12);
    check_status();

    // Mirrored lens tables for the two eyes, on x over pixels 512 to 959
    config_begin();
    load_lens(0, 8, 14, 4'b0011);
    load_lens(1, 8, 14, 4'b0011);
    config_end();
    rounding_cases(0);
    rounding_cases(1);
    prime_windows(0, 3, 8, 2, 4);
    prime_windows(1, 3, 8, 2, 4);
    marker_now();
    wait_updates();
    cycles(12);
    for (int k = 0; k < 60; k++) begin
      int x0, x1, y0, y1;
      pick_span($urandom_range(7, 4), 1, x0, x1);
      pick_span($urandom_range(4, 2), 1, y0, y1);
      prim_queue.push_back(make_prim(1'(k % 2), x0, x1, y0, y1, FAR_Z, FAR_Z, Z_LESS));
      prim_queue.push_back(make_prim(1'(k % 2), 1439 - x1, 1439 - x0, y0, y1, FAR_Z, FAR_Z, Z_LESS));
    end
    drain();

    // Guard-band coordinates that would alias if taken unsaturated
    for (int k = 0; k < 2; k++) begin
      probe(make_prim(1'(k), -1, 10, 5, 20, FAR_Z, FAR_Z, Z_LESS));
      probe(make_prim(1'(k), -64, -1, 5, 20, FAR_Z, FAR_Z, Z_LESS));
      probe(make_prim(1'(k), -4096, -4033, 5, 20, FAR_Z, FAR_Z, Z_LESS));
      probe(make_prim(1'(k), 1420, 1440, 1430, 4095, FAR_Z, FAR_Z, Z_LESS));
      probe(make_prim(1'(k), 2048, 2100, 5, 20, FAR_Z, FAR_Z, Z_LESS));
      probe(make_prim(1'(k), 10, 20, 2047, 4095, FAR_Z, FAR_Z, Z_LESS));
      probe(make_prim(1'(k), 10, 20, -1440, -1400, FAR_Z, FAR_Z, Z_GREATER));
    end

    // Random traffic on the warped eyes with markers
    default_mix();
    prim_auto = 1;
    prim_offer = 80;
    upd_mode = 2;
    upd_burst_percent = 15;
    marker_percent = 30;
    cycles(600);
    upd_mode = 0;
    quiesce();
    check_status();
    check_counters();
  endtask

  task automatic run_apb();
    bit [31:0] data;
    bit [31:0] value;

    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(12'h001, ID_VALUE);
    apb_expect(12'h003, ID_VALUE);
    apb_expect(ADDR_CTRL, 0);
    for (int k = 0; k < 12; k++) begin
      bit [11:0] address;
      address = (k < 4) ? 12'h00C + 12'(k * 'h40) : 12'h040 + 12'(4 * $urandom_range(1007, 0));
      if (k == 4) address = 12'hFFC;
      if (k == 5) address = 12'h00E;
      apb_write(address, $urandom);
      apb_expect(address, 0);
    end

    // Configuration registers hold what was written
    for (int k = 0; k < 6; k++) begin
      value = $urandom;
      apb_write(ADDR_CFG_ADDR, value);
      apb_expect(ADDR_CFG_ADDR, value & 32'h7FF);
      value = $urandom;
      apb_write(ADDR_CFG_DATA_LO, value);
      apb_expect(ADDR_CFG_DATA_LO, value);
      value = $urandom;
      apb_write(ADDR_CFG_DATA_HI, value);
      apb_expect(ADDR_CFG_DATA_HI, value);
    end

    // Writes to read-only registers change nothing
    apb_write(ADDR_ID, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE);
    prime_windows(0, 2, 3, 2, 3);
    default_mix();
    area_both_eyes = 0;
    area_eye = 0;
    area_wx0 = 2;
    area_wx1 = 3;
    area_wy0 = 2;
    area_wy1 = 3;
    prim_auto = 1;
    prim_offer = 60;
    upd_mode = 2;
    upd_burst_percent = 10;
    cycles(200);
    for (int a = 'h20; a <= 'h3C; a += 4) apb_write(12'(a), 32'hFFFF_FFFF);
    apb_write(ADDR_STATUS, 32'hF);
    apb_write(ADDR_CTRL, 32'h0);
    check_counters();
    upd_mode = 0;
    quiesce();
    check_counters();
    check_status();

    // Every table and the rate map, both eyes, then probes
    config_begin();
    load_lens(0, 4, 6, 4'b1111);
    load_lens(1, 4, 6, 4'b1111);
    load_rates(0, 2, 5, 2, 3, 10);
    load_rates(1, 2, 5, 2, 3, 10);
    config_end();
    start_sweep();
    wait_sweep(600);
    for (int eye = 0; eye < 2; eye++) prime_windows(1'(eye), 2, 5, 2, 3);
    marker_now();
    wait_updates();
    area_both_eyes = 1;
    area_wx0 = 2;
    area_wx1 = 5;
    area_wy0 = 2;
    area_wy1 = 3;
    prim_auto = 1;
    prim_offer = 100;
    cycles(400);
    drain();

    // Targets 5 to 7 are ignored
    config_begin();
    for (int target = 5; target < 8; target++) begin
      apb_write(ADDR_CFG_ADDR, {21'd0, 3'(target), 8'(target * 3)});
      apb_write(ADDR_CFG_DATA_LO, 32'h0);
      apb_write(ADDR_CFG_DATA_HI, 32'hFFFF_FFFF);
      apb_write(ADDR_CFG_WRITE, 32'h0);
    end
    config_end();
    prim_auto = 1;
    cycles(300);
    drain();

    // A core reset brings back the identity and rate 16
    drain();
    core_reset_pulse(0);
    wait_fill();
    wait_ports_ready();
    prime_windows(0, 2, 5, 2, 3);
    prim_auto = 1;
    upd_mode = 2;
    cycles(300);
    upd_mode = 0;
    quiesce();
    check_counters();
    check_status();
    apb_read(ADDR_STATUS, data);
  endtask

  // Cull bypass
  task automatic write_bypass(input bit setting);
    bit [31:0] unused;
    apb_plain(1, ADDR_CTRL, {30'($urandom), setting, 1'b0}, unused);
  endtask

  // CTRL and STATUS read back. Each read carries write data with bit 0 set and
  // bit 1 the opposite of the bypass, so a read taken as a write would show.
  task automatic bypass_expect(input bit bypass, output bit [31:0] data);
    apb_plain(0, ADDR_CTRL, {30'($urandom), !bypass, 1'b1}, data);
    if (data != 0) fail($sformatf("CTRL read gave %08h", data));
    apb_plain(0, ADDR_STATUS, {30'($urandom), !bypass, 1'b1}, data);
    if (data[31:5] != 0 || data[4] != bypass || data[1] != sweep_on || data[0] != 1'b1)
      fail($sformatf("STATUS %08h, fill done 1, sweep %0d and bypass %0d expected", data, sweep_on, bypass));
    else if (!model.flags_agree(data[2], data[3]))
      fail($sformatf("STATUS flags dec %0d inc %0d not allowed by the verdicts", data[2], data[3]));
  endtask

  task automatic status_expect(input bit bypass, input bit dec, input bit inc);
    bit [31:0] data;
    bypass_expect(bypass, data);
    if (data[3:2] != {inc, dec})
      fail($sformatf("STATUS flags dec %0d inc %0d, expected %0d and %0d", data[2], data[3], dec, inc));
  endtask

  task automatic read_counts(output bit [31:0] counts [8]);
    for (int k = 0; k < 8; k++) apb_read(12'h20 + 12'(4 * k), counts[k]);
  endtask

  // Box inside cell (30, 30) of the left eye, which bypass_cell stores at 0x400000 to 0x500000
  function automatic bit [111:0] cell_box(bit [23:0] z, int z_func);
    return make_prim(0, 482, 490, 482, 490, z, z, z_func);
  endfunction

  task automatic bypass_cell();
    set_cell(0, 30, 30, 24'h400000, 24'h500000);
    marker_now();
    wait_updates();
  endtask

  // Nine primitives after a marker, the flags building up from clear. With the
  // bypass on, the LESS and GREATER would-be culls leave as draws and set dec
  // and inc, so the accepts after them would be draws even without it.
  task automatic bypass_batch(input bit bypass);
    bit [31:0] start_counts [8];
    bit [31:0] end_counts [8];
    int        expected [8];
    marker_now();
    wait_updates();
    cycles(12);
    read_counts(start_counts);
    send_expect(cell_box(FAR_Z, Z_NEVER), bypass ? RESULT_DRAW : RESULT_CULL);
    send_expect(cell_box(FAR_Z, Z_LESS), bypass ? RESULT_DRAW : RESULT_CULL);
    send_expect(cell_box(NEAR_Z, Z_GREATER), bypass ? RESULT_DRAW : RESULT_CULL);
    send_expect(cell_box(NEAR_Z, Z_LESS), bypass ? RESULT_DRAW : RESULT_ACCEPT);
    send_expect(cell_box(FAR_Z, Z_GREATER), bypass ? RESULT_DRAW : RESULT_ACCEPT);
    send_expect(cell_box(NEAR_Z, Z_ALWAYS), bypass ? RESULT_DRAW : RESULT_ACCEPT);
    send_expect(cell_box(NEAR_Z, Z_EQUAL), RESULT_DRAW);
    send_expect(make_prim(0, 490, 482, 482, 490, FAR_Z, FAR_Z, Z_LESS), RESULT_UNTESTED);
    send_expect(make_prim(0, -4096, 4095, 0, 10, FAR_Z, FAR_Z, Z_NEVER), RESULT_UNTESTED);
    drain();
    cycles(20);
    read_counts(end_counts);

    // Counter steps: prim, draw, cull, accept, untested, update, bad prim, bad update
    expected = '{9, bypass ? 7 : 1, bypass ? 0 : 3, bypass ? 0 : 3, 2, 0, 1, 0};
    for (int k = 0; k < 8; k++)
      if (end_counts[k] - start_counts[k] != 32'(expected[k]))
        fail($sformatf("counter %03h stepped by %0d over the batch, expected %0d", 12'h20 + 12'(4 * k),
                       end_counts[k] - start_counts[k], expected[k]));
    status_expect(bypass, 1, 1);
  endtask

  // A would-be cull under the bypass leaves as draw and sets the flags of its
  // z_func, which the next primitive sees with the bypass off again
  task automatic bypass_hazards();
    marker_now();
    write_bypass(1);
    probe_expect(cell_box(FAR_Z, Z_LESS), RESULT_DRAW);
    status_expect(1, 1, 0);
    write_bypass(0);
    probe_expect(cell_box(NEAR_Z, Z_LESS), RESULT_DRAW);
    marker_now();
    probe_expect(cell_box(NEAR_Z, Z_LESS), RESULT_ACCEPT);
    status_expect(0, 1, 0);

    marker_now();
    write_bypass(1);
    probe_expect(cell_box(NEAR_Z, Z_GREATER), RESULT_DRAW);
    status_expect(1, 0, 1);
    write_bypass(0);
    probe_expect(cell_box(FAR_Z, Z_LESS), RESULT_DRAW);
    marker_now();
    probe_expect(cell_box(FAR_Z, Z_LESS), RESULT_CULL);
    status_expect(0, 0, 0);

    // NEVER sets no flag, drawn or culled
    write_bypass(1);
    probe_expect(cell_box(FAR_Z, Z_NEVER), RESULT_DRAW);
    status_expect(1, 0, 0);
    write_bypass(0);
    probe_expect(cell_box(NEAR_Z, Z_LESS), RESULT_ACCEPT);
    status_expect(0, 1, 0);
  endtask

  // Back to back, one window each and no update: the same primitives must take
  // the same cycles with the bypass off and on
  task automatic bypass_spacing(input bit bypass, output longint span);
    longint start;
    write_bypass(bypass);
    marker_now();
    wait_updates();
    cycles(12);
    latency_exact = 1;
    latency_limit = 16;
    start = cycle;
    for (int k = 0; k < 40; k++) begin
      int x0;
      int y0;
      x0 = 128 * (k % 11) + 3 * k % 100;
      y0 = 128 * ((k / 11) % 11) + 5;
      case (k % 4)
        0: prim_queue.push_back(make_prim(0, x0, x0 + 20, y0, y0 + 30, FAR_Z, FAR_Z, Z_NEVER));
        1: prim_queue.push_back(make_prim(1, x0, x0 + 20, y0, y0 + 30, NEAR_Z, NEAR_Z, Z_ALWAYS));
        2: prim_queue.push_back(cell_box(FAR_Z, Z_LESS));
        default: prim_queue.push_back(cell_box(NEAR_Z, Z_GREATER));
      endcase
    end
    drain();
    span = cycle - start;
    latency_exact = 0;
    latency_limit = 0;
  endtask

  // Dense stream: culls and accepts by z_func anywhere, LESS and GREATER on the
  // stored cell, and malformed ones
  function automatic bit [111:0] switch_prim();
    int x0, x1, y0, y1;
    pick_span($urandom_range(10, 0), $urandom_range(2, 1), x0, x1);
    pick_span($urandom_range(10, 0), $urandom_range(2, 1), y0, y1);
    case ($urandom_range(7, 0))
      0, 1:    return make_prim(1'($urandom_range(1, 0)), x0, x1, y0, y1, FAR_Z, FAR_Z, Z_NEVER);
      2, 3:    return make_prim(1'($urandom_range(1, 0)), x0, x1, y0, y1, NEAR_Z, NEAR_Z, Z_ALWAYS);
      4:       return cell_box(FAR_Z, Z_LESS);
      5:       return cell_box(NEAR_Z, Z_GREATER);
      6:       return cell_box(NEAR_Z, Z_LESS);
      default: return make_prim(0, x1 + 1, x0, y0, y1, FAR_Z, FAR_Z, Z_LEQUAL);
    endcase
  endfunction

  // A CTRL write begun while the stream runs. Verdicts handed over before its
  // setup phase must keep the old setting and primitives taken after its end
  // must get the new one, which the model holds; the stream must also show
  // verdicts between the two that only one setting explains, on each side.
  task automatic switch_in_flight(input bit bypass, input int ready, input int length);
    switch_off_only = 0;
    switch_on_only  = 0;
    ready_percent   = ready;
    stall_percent   = (ready < 100) ? 20 : 0;
    for (int k = 0; k < length; k++) prim_queue.push_back(switch_prim());
    cycles($urandom_range(60, 20));
    write_bypass(bypass);
    drain();
    $display("COVER switch to %0d with ready %0d%%: %0d verdicts only off, %0d only on", bypass, ready,
             switch_off_only, switch_on_only);
    if (switch_off_only == 0 || switch_on_only == 0)
      fail($sformatf("switch to %0d: %0d verdicts only off and %0d only on while the write was open", bypass,
                     switch_off_only, switch_on_only));
    ready_percent = 100;
    stall_percent = 0;
  endtask

  task automatic run_bypass();
    longint    span_off;
    longint    span_on;
    longint    wait_start;
    bit [31:0] data;
    bit        written;

    apb_expect(ADDR_ID, ID_VALUE);
    status_expect(0, 0, 0);
    bypass_cell();

    // Directed verdicts, counters and flags, off, on and off again
    bypass_batch(0);
    write_bypass(1);
    status_expect(1, 1, 1);
    bypass_batch(1);
    write_bypass(0);
    bypass_batch(0);
    bypass_hazards();

    // Rate and latency
    bypass_spacing(0, span_off);
    bypass_spacing(1, span_on);
    $display("COVER spacing %0d cycles off, %0d on", span_off, span_on);
    if (span_on != span_off || span_off > 60)
      fail($sformatf("40 primitives took %0d cycles with the bypass off and %0d with it on", span_off, span_on));

    // Switches with primitives in flight, markers alongside
    marker_percent = 100;
    upd_mode       = 1;
    upd_period     = 8;
    prim_offer     = 100;
    switch_in_flight(0, 100, 160);
    switch_in_flight(1, 100, 160);
    switch_in_flight(0, 50, 120);
    switch_in_flight(1, 50, 120);
    switch_in_flight(0, 100, 160);

    // A sweep start waits for the running sweep and sets the bypass as it
    // starts. No update may meet the two sweeps, so that the second finds
    // nothing to do and the model can count the two as one.
    upd_mode = 0;
    wait_updates();
    switch_off_only = 0;
    switch_on_only  = 0;
    start_sweep(0);
    prim_offer     = 30;
    written        = 0;
    early_verdicts = 0;
    early_decided  = 0;
    wait_start     = pclk_edge;
    fork
      begin
        apb_plain(1, ADDR_CTRL, 32'h3, data);
        written = 1;
      end
      begin
        while (!written) begin
          if (prim_queue.size() < 2) prim_queue.push_back(switch_prim());
          @(negedge clk);
        end
      end
    join
    for (int k = 0; k < 40; k++) prim_queue.push_back(switch_prim());
    wait_sweep(600);
    drain();
    $display("COVER sweep start: %0d verdicts only off, %0d only on", switch_off_only, switch_on_only);
    if (switch_off_only == 0 || switch_on_only == 0)
      fail($sformatf("sweep start: %0d verdicts only off and %0d only on while the write was open",
                     switch_off_only, switch_on_only));

    // The write waited behind the sweep; what left well before its end must
    // have been judged on the old setting alone, culls and accepts among it
    $display("COVER sweep start: access of %0d pclk cycles, %0d verdicts on the old bypass alone, %0d decided",
             apb_end_edge - wait_start, early_verdicts, early_decided);
    if (early_decided == 0)
      fail("sweep start: no cull or accept judged on the old bypass alone while the write waited");
    check_status();
    start_sweep(0);
    wait_sweep(600);
    check_status();

    // Random traffic with updates and markers, the bypass switched on and off in it
    default_mix();
    area_both_eyes   = 1;
    area_wx0         = 2;
    area_wx1         = 3;
    area_wy0         = 6;
    area_wy1         = 7;
    map_rate_percent = 100;
    marker_percent   = 30;
    prime_windows(0, 2, 3, 6, 7);
    prime_windows(1, 2, 3, 6, 7);
    prim_auto         = 1;
    prim_offer        = 80;
    ready_percent     = 80;
    stall_percent     = 5;
    upd_mode          = 2;
    upd_burst_percent = 15;
    cycles(300);
    write_bypass(1);
    cycles(500);
    upd_mode = 0;
    quiesce();
    check_counters();
    check_status();
    prim_auto = 1;
    upd_mode  = 2;
    cycles(200);
    write_bypass(0);
    cycles(300);
    upd_mode      = 0;
    ready_percent = 100;
    stall_percent = 0;
    quiesce();
    check_counters();
    check_status();

    // An APB reset keeps the bypass; a core reset clears it. No APB access may
    // come between the write and the core reset, so that a bypass taken from
    // the request lines after the reset would show.
    write_bypass(1);
    apb_reset_pulse(0);
    bypass_expect(1, data);
    probe_expect(cell_box(FAR_Z, Z_NEVER), RESULT_DRAW);
    probe_expect(cell_box(NEAR_Z, Z_ALWAYS), RESULT_DRAW);
    write_bypass(1);
    core_reset_pulse(0);
    wait_fill();
    wait_ports_ready();
    drain();
    wait_updates();
    cycles(12);
    bypass_expect(0, data);
    probe_expect(cell_box(FAR_Z, Z_NEVER), RESULT_CULL);
    probe_expect(cell_box(NEAR_Z, Z_ALWAYS), RESULT_ACCEPT);
    check_counters();
  endtask

  // Start-up and run selection
  initial begin
    errors            = 0;
    cycle             = 0;
    pclk_edge         = 0;
    prims_taken       = 0;
    updates_taken     = 0;
    last_verdict_edge = 0;
    latency_limit     = 0;
    latency_exact     = 0;
    latency_tested_max   = 0;
    latency_untested_max = 0;
    verdict_waiting   = 0;
    verdict_held      = 0;
    directed_checked  = 0;
    both_taken_edge   = -10;
    first_ready_edge  = 0;
    ready_after_min   = 100000;
    ready_after_max   = 0;
    for (int h = 0; h < 32; h++)
      for (int k = 0; k < 8; k++) counter_history[h][k] = 0;
    ready_edge        = 64'h7fff_ffff_ffff;
    reset_edge        = 0;
    rst_fell          = 0;
    core_ready        = 0;
    prim_took         = 0;
    upd_took          = 0;
    prim_valid        = 0;
    prim_data         = 0;
    upd_valid         = 0;
    upd_data          = 0;
    verdict_ready     = 1;
    apb_psel          = 0;
    apb_penable       = 0;
    apb_pwrite        = 0;
    apb_paddr         = 0;
    apb_pwdata        = 0;
    apb_done          = 0;
    apb_abort         = 0;
    apb_rdata_seen    = 0;
    apb_err_seen      = 0;
    apb_end_edge      = 0;
    apb_hold_in_reset = 0;
    presetn_fell      = 0;
    cfg_addr_shadow   = 0;
    cfg_lo_shadow     = 0;
    cfg_hi_shadow     = 0;
    core_waits_min    = 1000;
    core_waits_max    = -1;
    apb_accesses      = 0;
    sweep_on          = 0;
    sweep_polls       = 0;
    sweep_offer       = 25;
    sweeps_seen_running = 0;
    trial_errors      = 0;
    trial_taken       = 0;
    ctrl_open         = 0;
    early_verdicts    = 0;
    early_decided     = 0;
    switch_off_only   = 0;
    switch_on_only    = 0;
    scan_en           = 0;
    test_mode         = 0;
    scan_in           = 0;
    prim_auto         = 0;
    prim_offer        = 100;
    upd_mode          = 0;
    upd_period        = 8;
    upd_burst_percent = 0;
    upd_burst_left    = 0;
    ready_percent     = 100;
    stall_percent     = 0;
    stall_left        = 0;
    next_tag          = 0;
    last_verdict_tag  = 0;
    prim_queue.delete();
    upd_queue.delete();
    model = new;
    default_mix();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    min_verdicts = 200;
    run_limit    = 60000;

    // Both resets from the start
    rst_n   = 0;
    presetn = 0;
    #100.0;
    presetn = 1;
    #7.3;
    rst_n = 1;
    wait_fill();
    wait_ports_ready();
    cycles(4);
    check_status();

    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "footprints": begin
        min_verdicts = 150;
        run_footprints();
      end
      "backpressure": begin
        min_verdicts = 100;
        run_backpressure();
      end
      "resets": begin
        min_verdicts = 100;
        run_resets();
      end
      "sweep":        run_sweep();
      "malformed":    run_malformed();
      "review":       run_review();
      "hazards":      run_hazards();
      "apb":          run_apb();
      "bypass":       run_bypass();
      "widening":     sweep_lane_orders();
      "squares": begin
        min_verdicts = 60;
        square_reach();
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    quiesce();
    finish_run();
  end

  task automatic finish_run();
    int total;
    @(negedge clk);
    if (ctrl_open) ctrl_write_close(ctrl_setup_time, 0);
    total = model.checked[0] + model.checked[1] + model.checked[2] + model.checked[3];
    $display("COVER draw %0d cull %0d accept %0d untested %0d windows %0d/%0d/%0d/%0d free %0d splits %0d/%0d",
             model.checked[RESULT_DRAW], model.checked[RESULT_CULL], model.checked[RESULT_ACCEPT],
             model.checked[RESULT_UNTESTED], model.checked_windows[1], model.checked_windows[2],
             model.checked_windows[3], model.checked_windows[4], model.free_choices, model.sweep_splits,
             model.most_choices);
    $display("COVER zfunc %0d %0d %0d %0d %0d %0d %0d %0d updates %0d latency %0d/%0d apb %0d waits %0d..%0d",
             model.checked_zfunc[0], model.checked_zfunc[1], model.checked_zfunc[2], model.checked_zfunc[3],
             model.checked_zfunc[4], model.checked_zfunc[5], model.checked_zfunc[6], model.checked_zfunc[7],
             updates_taken, latency_tested_max, latency_untested_max, apb_accesses, core_waits_min,
             core_waits_max);
    $display("COVER cycles %0d directed %0d sweeps %0d/%0d reset trials %0d/%0d first take %0d..%0d", cycle,
             directed_checked, sweeps_seen_running, sweep_polls, trial_errors, trial_taken, ready_after_min,
             ready_after_max);
    if (expect_tag.size() > 0) fail($sformatf("%0d directed cases never answered", expect_tag.size()));
    if (total < min_verdicts) fail($sformatf("only %0d verdicts checked, %0d needed", total, min_verdicts));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
