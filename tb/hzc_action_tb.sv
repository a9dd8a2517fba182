// Sweep starts and CFG_WRITE accesses of hzc_top under update load and across the APB reset
module hzc_action_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [11:0] ADDR_CTRL         = 12'h004;
  localparam bit [11:0] ADDR_STATUS       = 12'h008;
  localparam bit [11:0] ADDR_CFG_ADDR     = 12'h010;
  localparam bit [11:0] ADDR_CFG_DATA_LO  = 12'h014;
  localparam bit [11:0] ADDR_CFG_DATA_HI  = 12'h018;
  localparam bit [11:0] ADDR_CFG_WRITE    = 12'h01C;
  localparam bit [11:0] ADDR_COUNT_UPDATE = 12'h034;

  localparam real PCLK_PERIOD       = 10.0;
  localparam int  IDLE_SWEEP_CYCLES = 1731;
  localparam int  SWEEP_STEPS       = 288;
  localparam int  RATE_MAP          = 4;
  localparam int  FILL_CYCLES       = 260;
  localparam int  CORE_RESET_CYCLES = 45;
  localparam int  APB_LIMIT         = 64;
  localparam longint RUN_LIMIT      = 400000;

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

  // Settings
  string test_name;
  int    seed;
  real   period_ns;
  int    sweep_bound;
  int    sweep_horizon;
  int    update_wait;
  int    apb_margin;
  int    presetn_at;
  int    presetn_length;

  // Clocks, pclk at an odd phase to clk
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #3.217;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Verdict
  int    failures;
  string first_failure;

  function automatic void fail(string text);
    failures++;
    if (failures == 1) first_failure = text;
    $error("%s", text);
  endfunction

  task automatic finish_run();
    if (failures == 0) $display("ACTION PASS");
    else $display("ACTION FAIL %s: %s (%0d failed checks)", test_name, first_failure, failures);
    $finish;
  endtask

  task automatic give_up(string text);
    fail(text);
    finish_run();
  endtask

  // Edge counters and remap watch
  longint cycle;
  int     steps_booked;
  longint last_pulse;
  longint last_busy_fall;
  logic   ack_before;
  logic   busy_before;

  // Update traffic
  // upd_every is the distance between handshakes while upd_ready stays high;
  // 0 stops the traffic, and a negative value draws 1 to 4 at random.
  int        upd_every;
  int        idle_left;
  bit        upd_took;
  longint    offered_edge;
  longint    last_take_edge;
  int        wait_longest;
  bit        wait_failed;
  bit        gap_watch;
  longint    gap_from;
  int        gap_longest;
  int        gap_updates;

  function automatic bit [71:0] merge_update();
    bit [71:0] data;
    bit [23:0] z_lo;
    bit [23:0] z_hi;
    z_lo = 24'($urandom);
    z_hi = 24'($urandom);
    if (z_lo > z_hi) {z_lo, z_hi} = {z_hi, z_lo};
    data        = '0;
    data[71:70] = 2'd0;
    data[69]    = 1'($urandom);
    data[68:67] = 2'd0;
    data[66:60] = 7'($urandom_range(89, 0));
    data[59:53] = 7'($urandom_range(89, 0));
    data[52:29] = z_lo;
    data[28:5]  = z_hi;
    return data;
  endfunction

  function automatic int next_idle();
    if (upd_every > 0) return upd_every - 1;
    if ($urandom_range(1, 0) == 0) return 0;
    return $urandom_range(3, 1);
  endfunction

  always @(negedge clk) begin
    if (upd_took) begin
      upd_valid = 0;
      upd_took  = 0;
      idle_left = next_idle();
    end
    if (!upd_valid && upd_every != 0) begin
      if (idle_left == 0) begin
        upd_data     = merge_update();
        upd_valid    = 1;
        offered_edge = cycle;
      end else begin
        idle_left--;
      end
    end
  end

  // Handshakes, and the remap's ports watched for sweep starts, steps and busy span
  always @(posedge clk) begin
    if (upd_valid && cycle - offered_edge > update_wait && !wait_failed) begin
      wait_failed = 1;
      fail($sformatf("%s: an update offered at edge %0d has waited %0d cycles, limit %0d", test_name, offered_edge,
                     cycle - offered_edge, update_wait));
    end
    if (upd_valid && upd_ready === 1'b1) begin
      upd_took = 1;
      if (cycle - offered_edge > wait_longest) wait_longest = int'(cycle - offered_edge);
      if (gap_watch) begin
        if (cycle - gap_from > gap_longest) gap_longest = int'(cycle - gap_from);
        gap_updates++;
      end
      gap_from       = cycle;
      last_take_edge = cycle;
    end

    if (dut.req_sweep_ack === 1'b1 && ack_before !== 1'b1) steps_booked++;
    ack_before = dut.req_sweep_ack;
    if (dut.cfg_sweep === 1'b1) last_pulse = cycle;
    if (busy_before === 1'b1 && dut.cfg_busy === 1'b0) last_busy_fall = cycle;
    busy_before = dut.cfg_busy;

    cycle++;
    if (cycle > RUN_LIMIT) give_up($sformatf("%s: watchdog, run longer than %0d cycles", test_name, RUN_LIMIT));
  end

  // Memories, read in place
  function automatic bit [63:0] rate_word(int word);
    return dut.u_remap.u_rate_map.u_ram.mem[word];
  endfunction

  function automatic bit [27:0] table_word(int target, int word);
    case (target)
      0:       return dut.u_remap.u_table_xmin.u_ram.mem[word];
      1:       return dut.u_remap.u_table_xmax.u_ram.mem[word];
      2:       return dut.u_remap.u_table_ymin.u_ram.mem[word];
      default: return dut.u_remap.u_table_ymax.u_ram.mem[word];
    endcase
  endfunction

  bit [63:0] rate_saved  [256];
  bit [27:0] table_saved [4][64];

  function automatic void save_words();
    for (int word = 0; word < 256; word++) rate_saved[word] = rate_word(word);
    for (int target = 0; target < 4; target++)
      for (int word = 0; word < 64; word++) table_saved[target][word] = table_word(target, word);
  endfunction

  // Changed words, the expected one aside
  function automatic int words_changed(string label, int changed);
    int count;
    count = 0;
    for (int word = 0; word < 256; word++) begin
      if (word != changed && rate_word(word) !== rate_saved[word]) begin
        count++;
        if (count <= 3)
          $display("%s: rate map word %0d changed from %016h to %016h", label, word, rate_saved[word],
                   rate_word(word));
      end
    end
    for (int target = 0; target < 4; target++)
      for (int word = 0; word < 64; word++)
        if (table_word(target, word) !== table_saved[target][word]) begin
          count++;
          if (count <= 3)
            $display("%s: table %0d word %0d changed from %07h to %07h", label, target, word,
                     table_saved[target][word], table_word(target, word));
        end
    return count;
  endfunction

  // APB master, driven on the falling pclk edge
  typedef enum int {ENDED, CUT, WAITING} apb_outcome;

  bit        apb_cut;
  longint    access_setup_cycle;
  longint    access_end_cycle;
  bit [31:0] access_rdata;
  bit        access_error;

  always @(negedge presetn) apb_cut = 1;

  realtime pclk_fell;

  always @(negedge pclk) pclk_fell = $realtime;

  function automatic realtime pclk_fall_after(realtime moment);
    realtime edge_time;
    edge_time = pclk_fell;
    while (edge_time <= moment) edge_time += PCLK_PERIOD;
    return edge_time;
  endfunction

  task automatic apb_begin(input bit write, input bit [11:0] address, input bit [31:0] wdata);
    @(negedge pclk);
    apb_cut            = 0;
    apb_psel           = 1;
    apb_penable        = 0;
    apb_pwrite         = write;
    apb_paddr          = address;
    apb_pwdata         = wdata;
    access_setup_cycle = cycle;
    @(negedge pclk);
    if (!apb_cut) apb_penable = 1;
  endtask

  // Access end or cut, up to limit edges
  task automatic apb_finish(input int limit, output apb_outcome outcome);
    int waited;
    waited  = 0;
    outcome = WAITING;
    while (outcome == WAITING && waited < limit) begin
      @(posedge pclk);
      waited++;
      if (apb_cut) begin
        outcome = CUT;
      end else if (apb_penable && apb_pready === 1'b1) begin
        outcome          = ENDED;
        access_end_cycle = cycle;
        access_rdata     = apb_prdata;
        access_error     = apb_pslverr;
        #0.1;
        apb_psel    = 0;
        apb_penable = 0;
      end
    end
  endtask

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata, input int limit,
                            output bit [31:0] rdata);
    apb_outcome outcome;
    apb_begin(write, address, wdata);
    apb_finish(limit, outcome);
    if (outcome != ENDED)
      give_up($sformatf("%s: APB %s of %03h did not end in %0d pclk cycles", test_name, write ? "write" : "read",
                        address, limit + 1));
    if (access_error) fail($sformatf("%s: APB access to %03h ended with PSLVERR", test_name, address));
    rdata = access_rdata;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, input int limit = APB_LIMIT);
    bit [31:0] unused;
    apb_access(1, address, data, limit, unused);
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    apb_access(0, address, 32'($urandom), APB_LIMIT, data);
  endtask

  function automatic bit [31:0] cfg_address(int target, int word);
    return {21'd0, 3'(target), 8'(word)};
  endfunction

  task automatic cfg_stage(input int target, input int word, input bit [63:0] data);
    apb_write(ADDR_CFG_ADDR, cfg_address(target, word));
    apb_write(ADDR_CFG_DATA_LO, data[31:0]);
    apb_write(ADDR_CFG_DATA_HI, data[63:32]);
  endtask

  // Rate map word, checked in memory
  task automatic rate_load(input int word, input bit [63:0] data);
    cfg_stage(RATE_MAP, word, data);
    apb_write(ADDR_CFG_WRITE, $urandom);
    cycles(4);
    if (rate_word(word) !== data)
      give_up($sformatf("%s: rate map word %0d holds %016h after an idle CFG_WRITE of %016h", test_name, word,
                        rate_word(word), data));
  endtask

  // APB registers after presetn
  task automatic expect_cleared(input string label);
    bit [31:0] data;
    bit [11:0] address [3];
    address = '{ADDR_CFG_ADDR, ADDR_CFG_DATA_LO, ADDR_CFG_DATA_HI};
    for (int k = 0; k < 3; k++) begin
      apb_read(address[k], data);
      if (data !== 0)
        fail($sformatf("%s: register %03h reads %08h after presetn, 0 expected", label, address[k], data));
    end
  endtask

  // Sequencing
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input longint edge_number);
    while (cycle < edge_number) @(negedge clk);
  endtask

  task automatic wait_ports_ready();
    int guard;
    guard = 0;
    while (!(prim_ready === 1'b1 && upd_ready === 1'b1) && guard < 2 * FILL_CYCLES) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 2 * FILL_CYCLES)
      give_up($sformatf("%s: prim_ready and upd_ready not high %0d cycles after rst_n rose", test_name, guard));
  endtask

  task automatic both_resets();
    rst_n   = 0;
    presetn = 0;
    fork
      repeat (CORE_RESET_CYCLES + 2) @(posedge clk);
      repeat (6) @(posedge pclk);
    join
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    wait_ports_ready();
    cycles(10);
  endtask

  // Core reset at minimum length
  longint core_release;

  task automatic core_reset();
    realtime fall;
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 0;
    fall  = $realtime;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    while ($realtime - fall < 40.0) @(posedge clk);
    #(period_ns * 0.3);
    rst_n        = 1;
    core_release = cycle;
  endtask

  task automatic stop_traffic();
    upd_every = 0;
    while (upd_valid) @(negedge clk);
  endtask

  // APB reset of at least length pclk cycles
  // psel and penable fall during it, and the next access waits until the
  // release has passed the synchronizer.
  task automatic presetn_pulse(input int length);
    realtime fall;
    presetn = 0;
    fall    = $realtime;
    repeat (2) @(negedge pclk);
    apb_psel    = 0;
    apb_penable = 0;
    #(fall + length * PCLK_PERIOD + 1.3 - $realtime);
    presetn = 1;
    repeat (3) @(posedge pclk);
  endtask

  // STATUS polls until bit 1 clears
  // It gives the setup of the last poll that read 1 and the end of the first
  // that read 0, or -1 where there was none.
  task automatic watch_sweep(input longint from, input int horizon, output longint last_running,
                             output longint cleared, output bit [31:0] status);
    last_running = -1;
    cleared      = -1;
    while (cleared < 0 && cycle - from < horizon) begin
      apb_read(ADDR_STATUS, status);
      if (status[1]) last_running = access_setup_cycle;
      else cleared = access_end_cycle;
    end
  endtask

  function automatic string pattern_name();
    if (upd_every == 1) return "updates at the full port rate";
    if (upd_every > 1) return $sformatf("an update every %0d cycles", upd_every);
    return $sformatf("random updates (seed %0d)", seed);
  endfunction

  function automatic int pattern_of(string suffix);
    if (suffix == "random") return -1;
    if (suffix.len() != 1 || suffix[0] < "1" || suffix[0] > "4") return 0;
    return suffix.atoi();
  endfunction

  // Sweep under update load

  // Reset, rate word, traffic and first sweep start
  task automatic loaded_start(input int pattern, output longint ctrl_setup, output longint ctrl_end);
    both_resets();
    rate_load(0, 64'h5555_5555_5555_5555);
    upd_every = pattern;
    idle_left = 0;
    cycles(40);
    wait_longest = 0;
    apb_write(ADDR_CTRL, 32'h1);
    ctrl_setup  = access_setup_cycle;
    ctrl_end    = access_end_cycle;
    gap_from    = last_take_edge;
    gap_longest = 0;
    gap_updates = 0;
    gap_watch   = 1;
  endtask

  task automatic report_updates(input string label);
    gap_watch = 0;
    $display("%s: %0d updates taken during the sweep, longest gap %0d cycles, longest wait %0d cycles (limit %0d)",
             label, gap_updates, gap_longest, wait_longest, update_wait);
    if (gap_updates == 0) fail($sformatf("%s: no update taken during the sweep", label));
  endtask

  // Starved sweep with the traffic stopped
  task automatic drain_sweep(input string label);
    longint    stopped;
    longint    last_running;
    longint    cleared;
    bit [31:0] status;
    stop_traffic();
    stopped = cycle;
    watch_sweep(stopped, 3 * IDLE_SWEEP_CYCLES, last_running, cleared, status);
    if (cleared < 0) give_up($sformatf("%s: sweep still running %0d cycles after the updates stopped", label,
                                       3 * IDLE_SWEEP_CYCLES));
    $display("%s: with the updates stopped the sweep ended within %0d cycles", label, cleared - stopped);
  endtask

  task automatic run_sweep_load(input int pattern);
    longint    ctrl_setup;
    longint    ctrl_end;
    longint    last_running;
    longint    cleared;
    bit [31:0] status;
    string     label;
    loaded_start(pattern, ctrl_setup, ctrl_end);
    label = $sformatf("sweep under %s", pattern_name());
    watch_sweep(ctrl_end, sweep_horizon, last_running, cleared, status);
    report_updates(label);
    if (cleared < 0) begin
      fail($sformatf("%s: STATUS bit 1 still set %0d cycles after the CTRL write, bound %0d", label,
                     cycle - ctrl_setup, sweep_bound));
      drain_sweep(label);
    end else begin
      $display("%s: STATUS bit 1 set between %0d and %0d cycles (bound %0d, %0d idle)", label,
               (last_running < 0) ? 0 : last_running - ctrl_end, cleared - ctrl_setup, sweep_bound,
               IDLE_SWEEP_CYCLES);
      if (last_pulse >= 0 && last_busy_fall > last_pulse)
        $display("%s: the remap was busy for %0d cycles", label, last_busy_fall - last_pulse);
      if (last_running - ctrl_end > sweep_bound)
        fail($sformatf("%s: STATUS bit 1 still set %0d cycles after the CTRL write ended, bound %0d", label,
                       last_running - ctrl_end, sweep_bound));
      stop_traffic();
    end
    cycles(100);
    if (steps_booked != SWEEP_STEPS)
      fail($sformatf("%s: %0d sweep steps booked, %0d expected", label, steps_booked, SWEEP_STEPS));
  endtask

  // Second action behind the loaded sweep
  // A CFG_WRITE or a second sweep start must end by the bound after the first
  // start, plus a few pclk cycles for the access itself.
  task automatic run_sweep_behind(input int pattern, input bit restart);
    longint     ctrl_setup;
    longint     ctrl_end;
    longint     last_running;
    longint     cleared;
    longint     deadline;
    bit [31:0]  status;
    bit [63:0]  data;
    apb_outcome outcome;
    string      label;
    string      action;
    int         limit;
    loaded_start(pattern, ctrl_setup, ctrl_end);
    action = restart ? "second sweep start" : "CFG_WRITE";
    label  = $sformatf("%s behind a sweep under %s", action, pattern_name());
    cycles(300);
    apb_read(ADDR_STATUS, status);
    if (!status[1]) give_up($sformatf("%s: STATUS %08h 300 cycles into the sweep, bit 1 expected", label, status));
    data = {$urandom, $urandom};
    if (!restart) cfg_stage(RATE_MAP, 9, data);

    deadline = ctrl_setup + sweep_bound;
    limit    = int'((deadline - cycle) * period_ns / PCLK_PERIOD) + apb_margin;
    if (limit < apb_margin) limit = apb_margin;
    apb_begin(1, restart ? ADDR_CTRL : ADDR_CFG_WRITE, restart ? 32'h1 : $urandom);
    apb_finish(limit, outcome);
    report_updates(label);
    if (outcome != ENDED) begin
      fail($sformatf("%s: access still waiting %0d cycles after the first CTRL write, bound %0d and %0d pclk cycles",
                     label, cycle - ctrl_setup, sweep_bound, apb_margin));
      stop_traffic();
      apb_finish(3 * IDLE_SWEEP_CYCLES / 10, outcome);
      if (outcome != ENDED) give_up($sformatf("%s: access still waiting with the updates stopped", label));
      $display("%s: with the updates stopped the access ended %0d cycles after the first CTRL write", label,
               access_end_cycle - ctrl_setup);
    end else begin
      $display("%s: access ended %0d cycles after the first CTRL write (bound %0d and %0d pclk cycles)", label,
               access_end_cycle - ctrl_setup, sweep_bound, apb_margin);
    end
    if (access_error) fail($sformatf("%s: access ended with PSLVERR", label));

    if (restart) begin
      ctrl_end    = access_end_cycle;
      gap_from    = last_take_edge;
      gap_longest = 0;
      gap_updates = 0;
      gap_watch   = upd_every != 0;
      watch_sweep(ctrl_end, sweep_horizon, last_running, cleared, status);
      if (gap_watch) report_updates({label, ", second sweep"});
      if (cleared < 0) begin
        fail($sformatf("%s: second sweep still running %0d cycles after it started, bound %0d", label,
                       cycle - ctrl_end, sweep_bound));
        drain_sweep(label);
      end else begin
        $display("%s: second sweep set STATUS bit 1 for up to %0d cycles", label, cleared - ctrl_end);
        if (last_running - ctrl_end > sweep_bound)
          fail($sformatf("%s: second sweep running %0d cycles after it started, bound %0d", label,
                         last_running - ctrl_end, sweep_bound));
      end
    end else begin
      if (rate_word(9) !== data)
        fail($sformatf("%s: rate map word 9 holds %016h when the access ended, %016h written", label, rate_word(9),
                       data));
      apb_read(ADDR_STATUS, status);
      if (status[1]) fail($sformatf("%s: STATUS %08h after the CFG_WRITE ended, no sweep expected", label, status));
    end
    stop_traffic();
    cycles(100);
    watch_sweep(cycle, 3 * IDLE_SWEEP_CYCLES, last_running, cleared, status);
    if (steps_booked != (restart ? 2 : 1) * SWEEP_STEPS)
      fail($sformatf("%s: %0d sweep steps booked, %0d expected", label, steps_booked,
                     (restart ? 2 : 1) * SWEEP_STEPS));
  endtask

  // Actions cut by presetn

  typedef struct {
    real offset;
    int  length;
  } cut_point;

  cut_point points [$];

  // Cut points, each a little past a falling pclk edge
  function automatic void plan_points(int ats [], int lengths []);
    points.delete();
    if ($value$plusargs("presetn_at=%d", presetn_at)) begin
      if (!$value$plusargs("presetn_length=%d", presetn_length)) presetn_length = 4;
      points.push_back('{presetn_at * PCLK_PERIOD + $urandom_range(400, 100) / 100.0, presetn_length});
      return;
    end
    foreach (ats[k])
      points.push_back('{ats[k] * PCLK_PERIOD + $urandom_range(400, 100) / 100.0, lengths[k]});
  endfunction

  // Access cut by presetn
  task automatic cut_access(input bit [11:0] address, input bit [31:0] wdata, input cut_point point,
                            input string label);
    apb_outcome outcome;
    fork
      begin
        apb_begin(1, address, wdata);
        apb_finish(int'(point.offset / PCLK_PERIOD) + 4, outcome);
      end
      begin
        @(negedge pclk);
        #(point.offset);
        presetn_pulse(point.length);
      end
    join
    if (outcome == ENDED) fail($sformatf("%s: access ended before presetn fell", label));
    else if (outcome != CUT) fail($sformatf("%s: access neither ended nor cut", label));
  endtask

  function automatic string point_name(cut_point point);
    return $sformatf("presetn %0.2f pclk cycles into the access, low for %0d", point.offset / PCLK_PERIOD,
                     point.length);
  endfunction

  // Sweep count and final STATUS
  task automatic settle_sweeps(input string label, input int steps_before, input int sweeps, input bit bypass);
    longint    last_running;
    longint    cleared;
    bit [31:0] status;
    watch_sweep(cycle, 3 * IDLE_SWEEP_CYCLES, last_running, cleared, status);
    if (cleared < 0) give_up($sformatf("%s: sweep never ended", label));
    cycles(600);
    apb_read(ADDR_STATUS, status);
    if (status[1] || status[4] !== bypass)
      fail($sformatf("%s: STATUS %08h at the end, sweep 0 and bypass %0d expected", label, status, bypass));
    if (steps_booked - steps_before != sweeps * SWEEP_STEPS)
      fail($sformatf("%s: %0d sweep steps booked, %0d expected (%0d sweeps)", label, steps_booked - steps_before,
                     sweeps * SWEEP_STEPS, sweeps));
  endtask

  // Action behind a sweep, cut by presetn
  // CTRL = 3 or a rate map CFG_WRITE waits behind the sweep; taken says
  // whether the core must still act on it.
  task automatic cut_behind_sweep(input bit cfg, input cut_point point, input bit taken, input string label);
    bit [31:0] status;
    bit [63:0] data;
    longint    first_end;
    int        word;
    int        steps_before;
    int        changed;

    apb_write(ADDR_CTRL, 32'h0);
    apb_read(ADDR_STATUS, status);
    if (status[1] || status[4]) give_up($sformatf("%s: STATUS %08h before the sweep", label, status));

    word = $urandom_range(255, 1);
    data = {$urandom, $urandom};
    if (data == rate_word(word)) data = ~data;
    if (cfg) cfg_stage(RATE_MAP, word, data);
    else cfg_stage(1 + $urandom_range(2, 0), $urandom_range(255, 1), {$urandom, $urandom} | 64'h1);
    save_words();
    steps_before = steps_booked;

    apb_write(ADDR_CTRL, 32'h1);
    first_end = access_end_cycle;
    cut_access(cfg ? ADDR_CFG_WRITE : ADDR_CTRL, cfg ? $urandom : 32'h3, point, label);
    expect_cleared(label);

    // Second sweep or written word
    wait_until(first_end + IDLE_SWEEP_CYCLES + 300);
    apb_read(ADDR_STATUS, status);
    if (cfg) begin
      changed = words_changed(label, word);
      if (taken && rate_word(word) !== data)
        fail($sformatf("%s: rate map word %0d holds %016h after the sweep, the cut CFG_WRITE held %016h", label,
                       word, rate_word(word), data));
      if (!taken && rate_word(word) !== rate_saved[word])
        fail($sformatf("%s: rate map word %0d changed to %016h by a cancelled CFG_WRITE", label, word,
                       rate_word(word)));
      if (changed > 0) fail($sformatf("%s: %0d other table or rate map words changed", label, changed));
      if (status[1]) fail($sformatf("%s: STATUS %08h after the sweep, no sweep expected", label, status));
      settle_sweeps(label, steps_before, 1, 0);
    end else begin
      if (taken && !(status[1] && status[4]))
        fail($sformatf("%s: STATUS %08h once the first sweep has ended, a second sweep with the bypass set expected",
                       label, status));
      if (!taken && (status[1] || status[4]))
        fail($sformatf("%s: STATUS %08h once the first sweep has ended, no sweep and no bypass expected", label,
                       status));
      settle_sweeps(label, steps_before, taken ? 2 : 1, taken);
      if (words_changed(label, -1) > 0) fail($sformatf("%s: table or rate map words changed", label));
    end
  endtask

  task automatic run_presetn_behind(input bit cfg);
    int ats [] = '{4, 13, 22, 35, 47, 60};
    int lengths [] = '{4, 5, 6, 4, 5, 6};
    int failures_before;
    both_resets();
    plan_points(ats, lengths);
    foreach (points[k]) begin
      string label;
      label  = $sformatf("%s behind a sweep, %s", cfg ? "CFG_WRITE" : "CTRL 0x3", point_name(points[k]));
      failures_before = failures;
      cut_behind_sweep(cfg, points[k], 1, label);
      $display("%s: %s", label, (failures == failures_before) ? "taken" : "failed");
    end
  endtask

  // Sweep start waiting for the fill
  task automatic run_presetn_fill();
    int ats [] = '{4, 7, 10, 13};
    int lengths [] = '{4, 6, 5, 4};
    both_resets();
    plan_points(ats, lengths);
    foreach (points[k]) begin
      string     label;
      bit [31:0] status;
      int        failures_before;
      int        steps_before;
      label  = $sformatf("CTRL 0x3 waiting for the fill, %s", point_name(points[k]));
      failures_before = failures;
      cfg_stage(1 + $urandom_range(2, 0), $urandom_range(255, 1), {$urandom, $urandom} | 64'h1);
      core_reset();
      steps_before = steps_booked;
      repeat (4) @(posedge pclk);
      cut_access(ADDR_CTRL, 32'h3, points[k], label);
      expect_cleared(label);
      wait_until(core_release + FILL_CYCLES + 300);
      apb_read(ADDR_STATUS, status);
      if (!(status[0] && status[1] && status[4]))
        fail($sformatf("%s: STATUS %08h 300 cycles after the fill, a sweep with the bypass set expected", label,
                       status));
      settle_sweeps(label, steps_before, 1, 1);
      $display("%s: %s", label, (failures == failures_before) ? "taken" : "failed");
    end
  endtask

  // presetn before the first access edge
  // The cut falls in the setup phase, after its edge, after penable rises and
  // just before the first rising edge of the access phase.
  task automatic run_presetn_before_access();
    real offsets [] = '{2.0, 7.0, 11.0, 14.7};
    both_resets();
    foreach (offsets[k])
      for (int cfg = 0; cfg < 2; cfg++) begin
        cut_point point;
        string    label;
        int       failures_before;
        point  = '{offsets[k], 4 + k % 3};
        label  = $sformatf("%s behind a sweep, %s", cfg ? "CFG_WRITE" : "CTRL 0x3", point_name(point));
        failures_before = failures;
        cut_behind_sweep(1'(cfg), point, 0, label);
        $display("%s: %s", label, (failures == failures_before) ? "cancelled" : "failed");
      end
  endtask

  // Core access at the presetn release
  // A CTRL 0x3 behind a sweep is cut by presetn while the core still owes it,
  // and a STATUS read has its setup phase lead falling pclk edges before the
  // first falling edge after the release (after it for a negative lead).
  // apb_pready stays low through presetn, so a read presented while presetn is
  // low waits like any other.
  task automatic cut_then_read(input cut_point point, input int lead, input string label,
                               output apb_outcome outcome);
    apb_outcome cut_outcome;
    realtime    fall;
    realtime    rise;
    realtime    setup_edge;
    int         limit;

    fork
      begin
        apb_begin(1, ADDR_CTRL, 32'h3);
        apb_finish(int'(point.offset / PCLK_PERIOD) + 4, cut_outcome);
      end
      begin
        @(negedge pclk);
        #(point.offset);
        presetn = 0;
        fall    = $realtime;
        repeat (2) @(negedge pclk);
        apb_psel    = 0;
        apb_penable = 0;
      end
    join
    if (cut_outcome == ENDED) fail($sformatf("%s: access ended before presetn fell", label));
    else if (cut_outcome != CUT) fail($sformatf("%s: access neither ended nor cut", label));

    rise       = fall + point.length * PCLK_PERIOD + 1.3;
    setup_edge = pclk_fall_after(rise) - lead * PCLK_PERIOD;
    if (setup_edge - PCLK_PERIOD / 2.0 < $realtime)
      give_up($sformatf("%s: presetn too short for a setup phase %0d falling pclk edges before its release", label,
                        lead));

    // The read waits for the rest of the first sweep
    limit = int'(IDLE_SWEEP_CYCLES * period_ns / PCLK_PERIOD) + APB_LIMIT;
    fork
      begin
        #(rise - $realtime);
        presetn = 1;
      end
      begin
        #(setup_edge - PCLK_PERIOD / 2.0 - $realtime);
        apb_begin(0, ADDR_STATUS, $urandom);
        apb_finish(limit, outcome);
      end
    join
  endtask

  task automatic read_behind_cut(input cut_point point, input int lead, input string label);
    bit [31:0]  status;
    bit [31:0]  count_word;
    longint     first_end;
    int         steps_before;
    apb_outcome outcome;

    apb_write(ADDR_CTRL, 32'h0);
    apb_read(ADDR_STATUS, status);
    if (status[1] || status[4]) give_up($sformatf("%s: STATUS %08h before the sweep", label, status));
    cfg_stage(1 + $urandom_range(2, 0), $urandom_range(255, 1), {$urandom, $urandom} | 64'h1);
    save_words();
    steps_before = steps_booked;

    // Sweep, and a counter as the core's last read data
    apb_write(ADDR_CTRL, 32'h1);
    first_end = access_end_cycle;
    apb_read(ADDR_COUNT_UPDATE, count_word);
    if (count_word[31:5] == 0)
      give_up($sformatf("%s: COUNT_UPDATE reads %08h, bits 31:5 set expected", label, count_word));

    // STATUS read after the cut
    cut_then_read(point, lead, label, outcome);
    if (outcome != ENDED)
      give_up($sformatf("%s: STATUS read after presetn did not end %0d cycles after the first CTRL write", label,
                        cycle - first_end));
    status = access_rdata;
    if (access_error) fail($sformatf("%s: STATUS read after presetn ended with PSLVERR", label));
    if (status === count_word)
      fail($sformatf("%s: STATUS read after presetn returned %08h, the COUNT_UPDATE word read before the cut",
                     label, status));
    else if (status[31:5] != 0 || !(status[0] && status[1] && status[4]))
      fail($sformatf("%s: STATUS read after presetn returned %08h, fill done, a sweep and the bypass expected",
                     label, status));
    $display("%s: STATUS %08h after presetn, the read ended %0d cycles after its setup", label, status,
             access_end_cycle - access_setup_cycle);
    expect_cleared(label);

    // Cut action taken once
    wait_until(first_end + IDLE_SWEEP_CYCLES + 300);
    apb_read(ADDR_STATUS, status);
    if (!(status[1] && status[4]))
      fail($sformatf("%s: STATUS %08h once the first sweep has ended, a second sweep with the bypass set expected",
                     label, status));
    settle_sweeps(label, steps_before, 2, 1);
    if (words_changed(label, -1) > 0) fail($sformatf("%s: table or rate map words changed", label));
  endtask

  task automatic run_presetn_next_access();
    int    ats [] = '{4, 17, 30, 52};
    int    lengths [] = '{4, 5, 6, 5};
    string starts [4] = '{"read set up in the second pclk cycle after the release",
                          "read set up in the first pclk cycle after the release",
                          "read set up while presetn is low", "read presented in full while presetn is low"};
    both_resets();

    // A few hundred updates for COUNT_UPDATE
    upd_every = 1;
    idle_left = 0;
    cycles(400);
    stop_traffic();

    plan_points(ats, lengths);
    foreach (points[k])
      for (int lead = -1; lead < 3; lead++) begin
        string label;
        int    failures_before;
        label = $sformatf("CTRL 0x3 behind a sweep, %s, %s", point_name(points[k]), starts[lead + 1]);
        failures_before = failures;
        read_behind_cut(points[k], lead, label);
        $display("%s: %s", label, (failures == failures_before) ? "read after the cut action" : "failed");
      end
  endtask

  // Runs
  initial begin
    string suffix;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("sweep_bound=%d", sweep_bound)) sweep_bound = 3459;
    if (!$value$plusargs("sweep_horizon=%d", sweep_horizon)) sweep_horizon = 12000;
    if (!$value$plusargs("update_wait=%d", update_wait)) update_wait = 64;
    if (!$value$plusargs("apb_margin=%d", apb_margin)) apb_margin = 12;
    void'($urandom(seed));
    $display("test %s, seed %0d, sweep bound %0d cycles, update wait %0d cycles, APB margin %0d pclk cycles",
             test_name, seed, sweep_bound, update_wait, apb_margin);

    rst_n         = 1;
    presetn       = 1;
    prim_valid    = 0;
    prim_data     = '0;
    verdict_ready = 1;
    upd_valid     = 0;
    upd_data      = '0;
    upd_every     = 0;
    apb_psel      = 0;
    apb_penable   = 0;
    apb_pwrite    = 0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    scan_en       = 0;
    test_mode     = 0;
    scan_in       = '0;
    last_pulse    = -1;
    last_busy_fall = -1;
    last_take_edge = 0;

    if (test_name.len() > 11 && test_name.substr(0, 10) == "sweep_load_") begin
      suffix = test_name.substr(11, test_name.len() - 1);
      if (pattern_of(suffix) == 0) give_up($sformatf("unknown test %s", test_name));
      run_sweep_load(pattern_of(suffix));
    end else if (test_name.len() > 10 && test_name.substr(0, 9) == "sweep_cfg_") begin
      suffix = test_name.substr(10, test_name.len() - 1);
      if (pattern_of(suffix) == 0) give_up($sformatf("unknown test %s", test_name));
      run_sweep_behind(pattern_of(suffix), 0);
    end else if (test_name.len() > 14 && test_name.substr(0, 13) == "sweep_restart_") begin
      suffix = test_name.substr(14, test_name.len() - 1);
      if (pattern_of(suffix) == 0) give_up($sformatf("unknown test %s", test_name));
      run_sweep_behind(pattern_of(suffix), 1);
    end else begin
      case (test_name)
        "presetn_ctrl":          run_presetn_behind(0);
        "presetn_cfg":           run_presetn_behind(1);
        "presetn_fill":          run_presetn_fill();
        "presetn_before_access": run_presetn_before_access();
        "presetn_next_access":   run_presetn_next_access();
        "":                      give_up("no test named, +test=NAME expected");
        default:                 give_up($sformatf("unknown test %s", test_name));
      endcase
    end
    finish_run();
  end

endmodule
