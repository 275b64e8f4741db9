// ===========================================================================
// four_state_slice_tb.sv  Slice control outputs known after reset
// ===========================================================================

`timescale 1ns/1ps

module four_state_slice_tb;

  localparam real CLK_PERIOD  = 1.0;
  localparam real RING_PERIOD = 10.0;

  // Minimum reset lengths of the interface, in cycles of each domain
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FSW_RESET_CYCLES  = 4;
  localparam int RING_RESET_CYCLES = 4;

  // Idle cycles of the slowest clock after the last release
  localparam int IDLE_CYCLES = 40;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------
  // ring_clk starts at an odd phase, so that the domains drift.
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(0.37);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  logic rst_n      = 1'bx;
  logic fsw_rst_n  = 1'bx;
  logic ring_rst_n = 1'bx;

  // -------------------------------------------------------------------------
  // Inputs
  // -------------------------------------------------------------------------
  // Every input is unknown until the resets are asserted. From then on the
  // valids and controls are idle, and all data stays unknown.
  logic         req_valid     = 1'bx;
  logic [95:0]  req_data      = 'x;
  logic         res_ready     = 1'bx;
  logic         tile_ar_ready = 1'bx;
  logic         tile_r_valid  = 1'bx;
  logic [255:0] tile_r_data   = 'x;
  logic [1:0]   tile_r_resp   = 'x;
  logic         tile_r_last   = 1'bx;
  logic         fsw_in_valid  = 1'bx;
  logic [287:0] fsw_in_data   = 'x;
  logic         ring_in_valid = 1'bx;
  logic [55:0]  ring_in_data  = 'x;
  logic         bist_hold     = 1'bx;
  logic         bist_sel      = 1'bx;
  logic         bist_start    = 1'bx;
  logic [2:0]   bist_elem     = 'x;
  logic         scan_en       = 1'bx;
  logic         test_mode     = 1'bx;
  logic [7:0]   scan_in       = 'x;

  task automatic idle_inputs;
    req_valid     = 1'b0;
    res_ready     = 1'b1;
    tile_ar_ready = 1'b0;
    tile_r_valid  = 1'b0;
    fsw_in_valid  = 1'b0;
    ring_in_valid = 1'b0;
    bist_hold     = 1'b0;
    bist_sel      = 1'b0;
    bist_start    = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
  endtask

  wire          req_ready;
  wire          res_valid;
  wire [39:0]   res_data;
  wire          tile_ar_valid;
  wire [39:0]   tile_ar_addr;
  wire          tile_r_ready;
  wire          fsw_out_valid;
  wire [287:0]  fsw_out_data;
  wire          ring_out_valid;
  wire [55:0]   ring_out_data;
  wire          bist_drained;
  wire          bist_busy;
  wire [15:0]   bist_fail;
  wire [7:0]    scan_out;

  smp_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fsw_rst_n      (fsw_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .tile_ar_valid  (tile_ar_valid),
    .tile_ar_ready  (tile_ar_ready),
    .tile_ar_addr   (tile_ar_addr),
    .tile_r_valid   (tile_r_valid),
    .tile_r_ready   (tile_r_ready),
    .tile_r_data    (tile_r_data),
    .tile_r_resp    (tile_r_resp),
    .tile_r_last    (tile_r_last),
    .fsw_in_valid   (fsw_in_valid),
    .fsw_in_data    (fsw_in_data),
    .fsw_out_valid  (fsw_out_valid),
    .fsw_out_data   (fsw_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .bist_hold      (bist_hold),
    .bist_drained   (bist_drained),
    .bist_sel       (bist_sel),
    .bist_start     (bist_start),
    .bist_elem      (bist_elem),
    .bist_busy      (bist_busy),
    .bist_fail      (bist_fail),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // -------------------------------------------------------------------------
  // Control outputs
  // -------------------------------------------------------------------------
  localparam int    OUTPUTS = 9;
  localparam string NAMES  [OUTPUTS] = '{"req_ready", "res_valid", "tile_ar_valid", "tile_r_ready",
                                          "bist_drained", "bist_busy", "bist_fail", "fsw_out_valid",
                                          "ring_out_valid"};
  localparam string RESETS [OUTPUTS] = '{"rst_n", "rst_n", "rst_n", "rst_n", "rst_n", "rst_n", "rst_n",
                                          "fsw_rst_n", "ring_rst_n"};

  int samples [OUTPUTS];
  int unknown [OUTPUTS];

  four_state_monitor #(.NAME(NAMES[0]), .RESET(RESETS[0]), .PERIOD(CLK_PERIOD))
    u_req_ready (.clock(clk), .reset_n(rst_n), .value(req_ready), .samples(samples[0]), .unknown(unknown[0]));
  four_state_monitor #(.NAME(NAMES[1]), .RESET(RESETS[1]), .PERIOD(CLK_PERIOD))
    u_res_valid (.clock(clk), .reset_n(rst_n), .value(res_valid), .samples(samples[1]), .unknown(unknown[1]));
  four_state_monitor #(.NAME(NAMES[2]), .RESET(RESETS[2]), .PERIOD(CLK_PERIOD))
    u_tile_ar_valid (.clock(clk), .reset_n(rst_n), .value(tile_ar_valid), .samples(samples[2]), .unknown(unknown[2]));
  four_state_monitor #(.NAME(NAMES[3]), .RESET(RESETS[3]), .PERIOD(CLK_PERIOD))
    u_tile_r_ready (.clock(clk), .reset_n(rst_n), .value(tile_r_ready), .samples(samples[3]), .unknown(unknown[3]));
  four_state_monitor #(.NAME(NAMES[4]), .RESET(RESETS[4]), .PERIOD(CLK_PERIOD))
    u_bist_drained (.clock(clk), .reset_n(rst_n), .value(bist_drained), .samples(samples[4]), .unknown(unknown[4]));
  four_state_monitor #(.NAME(NAMES[5]), .RESET(RESETS[5]), .PERIOD(CLK_PERIOD))
    u_bist_busy (.clock(clk), .reset_n(rst_n), .value(bist_busy), .samples(samples[5]), .unknown(unknown[5]));
  four_state_monitor #(.NAME(NAMES[6]), .RESET(RESETS[6]), .WIDTH(16), .PERIOD(CLK_PERIOD))
    u_bist_fail (.clock(clk), .reset_n(rst_n), .value(bist_fail), .samples(samples[6]), .unknown(unknown[6]));
  four_state_monitor #(.NAME(NAMES[7]), .RESET(RESETS[7]), .PERIOD(CLK_PERIOD))
    u_fsw_out_valid (.clock(clk), .reset_n(fsw_rst_n), .value(fsw_out_valid), .samples(samples[7]), .unknown(unknown[7]));
  four_state_monitor #(.NAME(NAMES[8]), .RESET(RESETS[8]), .PERIOD(RING_PERIOD))
    u_ring_out_valid (.clock(ring_clk), .reset_n(ring_rst_n), .value(ring_out_valid), .samples(samples[8]), .unknown(unknown[8]));

  // -------------------------------------------------------------------------
  // Reset sequence
  // -------------------------------------------------------------------------
  // +short_reset=NAME holds that reset low for less than one period of its
  // clock, between two rising edges, so that no edge sees it.
  string short_reset;

  task automatic pulse(ref logic reset, input string name, ref logic clock,
                       input real period, input int cycles);
    if (short_reset == name) begin
      @(negedge clock);
      reset = 1'b0;
      #(period * 0.4);
      reset = 1'b1;
    end else begin
      reset = 1'b0;
      repeat (cycles) @(posedge clock);
      @(negedge clock);
      reset = 1'b1;
    end
  endtask

  initial begin
    if (!$value$plusargs("short_reset=%s", short_reset))
      short_reset = "";

    // Clocks run with every reset and input unknown
    repeat (4) @(posedge clk);
    @(negedge clk);
    idle_inputs();
    fork
      pulse(rst_n, "rst_n", clk, CLK_PERIOD, CORE_RESET_CYCLES);
      pulse(fsw_rst_n, "fsw_rst_n", clk, CLK_PERIOD, FSW_RESET_CYCLES);
      pulse(ring_rst_n, "ring_rst_n", ring_clk, RING_PERIOD, RING_RESET_CYCLES);
    join
    repeat (IDLE_CYCLES) @(posedge ring_clk);

    // -----------------------------------------------------------------------
    // Summary
    // -----------------------------------------------------------------------
    begin
      int failed;
      failed = 0;
      $display("          output       reset   samples   unknown");
      for (int index = 0; index < OUTPUTS; index++) begin
        $display("%16s %11s %9d %9d", NAMES[index], RESETS[index], samples[index], unknown[index]);
        if (unknown[index] > 0)
          failed++;
      end
      if (failed > 0)
        $error("four-state reset: %0d control outputs unknown after reset", failed);
      else
        $display("FOUR STATE PASS: smp_slice control outputs known after reset");
    end
    $finish;
  end

endmodule
