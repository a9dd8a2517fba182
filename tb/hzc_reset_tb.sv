// Four-state check that no control output of hzc_top is unknown from reset on
module hzc_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD  = 0.892;
  localparam real PCLK_PERIOD = 10.0;
  localparam int  CORE_RESET_CYCLES = 45;
  localparam int  APB_RESET_CYCLES  = 4;
  localparam real RESET_NS    = 40.0;
  localparam int  FILL_LIMIT  = 400;
  localparam int  IDLE_CYCLES = 40;
  localparam int  APB_WAIT_LIMIT = 64;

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

  // Control outputs
  typedef enum int {
    PRIM_READY, UPD_READY, APB_PREADY, VERDICT_VALID, APB_PSLVERR,
    SCAN_OUT0, SCAN_OUT1, SCAN_OUT2, SCAN_OUT3, OUTPUTS
  } output_index;

  localparam string NAMES [OUTPUTS] = '{
    "prim_ready", "upd_ready", "apb_pready", "verdict_valid", "apb_pslverr",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"
  };

  logic [OUTPUTS-1:0] control;
  assign control = {scan_out, apb_pslverr, verdict_valid, apb_pready, upd_ready, prim_ready};

  bit    armed [OUTPUTS];
  bit    required [OUTPUTS];
  int    unknown [OUTPUTS];
  real   last_unknown [OUTPUTS];
  int    failures;
  int    checks;
  string first_failure;
  real   ready_rise;
  real   core_release;
  real   apb_release;
  logic [31:0] status;
  bit          status_ended;

  // Clocks, pclk at an odd phase to clk
  initial begin
    clk = 0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #3.217;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Check at every edge of either clock
  // The check waits 1 ps past the edge so that the values it reads are the
  // settled results of that edge in a netlist without delays.
  always @(clk or pclk) begin
    #0.001;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (armed[index]) begin
        checks++;
        if ($isunknown(control[index])) begin
          unknown[index]++;
          last_unknown[index] = $realtime;
          if (required[index]) begin
            failures++;
            if (failures == 1)
              first_failure = $sformatf("%s is %b at %.3f ns", NAMES[index], control[index], $realtime);
            if (failures <= 10)
              $display("unknown control output: %s is %b at %.3f ns", NAMES[index], control[index], $realtime);
          end
        end
      end
    end
  end

  task automatic arm(int first, int last);
    for (int index = first; index <= last; index++) armed[index] = 1;
  endtask

  // APB read of one register, the data taken in the cycle that ends it
  // The wait is bounded, since a broken ready would otherwise hold the run.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit ended);
    int waited;
    @(posedge pclk);
    #0.1;
    apb_psel    = 1;
    apb_paddr   = address;
    apb_pwrite  = 0;
    @(posedge pclk);
    #0.1;
    apb_penable = 1;
    waited      = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    ended = (apb_pready === 1'b1);
    data  = apb_prdata;
    #0.1;
    apb_psel    = 0;
    apb_penable = 0;
  endtask

  initial begin
    real asserted;
    int  edges;

    // Inputs idle, every register unknown
    rst_n         = 1;
    presetn       = 1;
    prim_valid    = 0;
    prim_data     = '0;
    verdict_ready = 1;
    upd_valid     = 0;
    upd_data      = '0;
    apb_psel      = 0;
    apb_penable   = 0;
    apb_pwrite    = 0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    scan_en       = 0;
    test_mode     = 0;
    scan_in       = '0;
    ready_rise    = -1.0;

    // The chain outputs follow the last flop of each chain in a netlist, which
    // is a data register, so they count only on request.
    for (int index = 0; index < OUTPUTS; index++) required[index] = index < SCAN_OUT0;
    if ($test$plusargs("check_scan_out")) begin
      for (int index = SCAN_OUT0; index <= SCAN_OUT3; index++) required[index] = 1;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s %s", required[index] ? "checked:" : "watched:", NAMES[index]);
    end
    #0.1;

    // Both resets together, each for its minimum length
    // They assert before the first edge of either clock, so that no edge sees
    // an unknown reset. The ready outputs are checked from the assertion, the
    // registered ones from the second edge of their own clock.
    rst_n    = 0;
    presetn  = 0;
    asserted = $realtime;
    arm(PRIM_READY, APB_PREADY);
    fork
      begin
        repeat (2) @(posedge clk);
        armed[VERDICT_VALID] = 1;
        repeat (CORE_RESET_CYCLES - 2) @(posedge clk);
        do @(negedge clk); while ($realtime - asserted < RESET_NS);
        rst_n = 1;
        core_release = $realtime;
        arm(SCAN_OUT0, SCAN_OUT3);
      end
      begin
        repeat (2) @(posedge pclk);
        armed[APB_PSLVERR] = 1;
        repeat (APB_RESET_CYCLES - 2) @(posedge pclk);
        do @(negedge pclk); while ($realtime - asserted < RESET_NS);
        presetn = 1;
        apb_release = $realtime;
      end
    join
    $display("reset at %.3f ns, presetn released at %.3f ns, rst_n at %.3f ns", asserted, apb_release,
             core_release);

    // Idle through the fill and some cycles beyond
    edges = 0;
    while (!(prim_ready === 1'b1 && upd_ready === 1'b1) && edges < FILL_LIMIT) begin
      @(posedge clk);
      edges++;
    end
    if (prim_ready === 1'b1 && upd_ready === 1'b1) begin
      ready_rise = $realtime;
      $display("prim_ready and upd_ready high at %.3f ns, %0d clk cycles after rst_n rose", ready_rise,
               $rtoi((ready_rise - core_release) / CLK_PERIOD + 0.5));
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    // The cull bypass sits inside the core and reads back as STATUS bit 4
    apb_read(12'h008, status, status_ended);
    $display("STATUS reads %h after reset", status);
    if (failures == 0 && !status_ended) begin
      failures++;
      first_failure = $sformatf("the STATUS read after reset did not end in %0d pclk cycles", APB_WAIT_LIMIT);
    end else if (failures == 0 && status[4] !== 1'b0) begin
      failures++;
      first_failure = $sformatf("the cull bypass reads %b in STATUS bit 4 after reset", status[4]);
    end
    @(negedge clk);

    $display("%0d output checks at clk and pclk edges", checks);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0)
        $display("%s unknown at %0d of its checks, the last at %.3f ns", NAMES[index], unknown[index],
                 last_unknown[index]);
    end
    if (failures == 0 && ready_rise < 0.0) begin
      failures++;
      first_failure = $sformatf("prim_ready is %b and upd_ready is %b %0d clk edges after both resets",
                                prim_ready, upd_ready, FILL_LIMIT);
    end
    if (failures == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %s (%0d failed checks)", first_failure, failures);
      $error("%s", first_failure);
    end
    $finish;
  end

endmodule
