// ===========================================================================
// four_state_top_tb.sv  Top control outputs known after reset
// ===========================================================================

`timescale 1ns/1ps

module four_state_top_tb;

  localparam real CLK_PERIOD  = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD  = 40.0;

  // Minimum reset lengths of the interface, in cycles of each domain
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  FSW_RESET_CYCLES  = 4;
  localparam int  RING_RESET_CYCLES = 4;
  localparam real TAP_RESET_NS      = 10.0;

  // Idle cycles of the slowest clock after the last release
  localparam int IDLE_CYCLES = 40;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------
  // ring_clk and tck start at odd phases, so that the domains drift.
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic tck      = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(0.37);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial begin
    #(1.13);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  logic rst_n      = 1'bx;
  logic fsw_rst_n  = 1'bx;
  logic ring_rst_n = 1'bx;
  logic trst_n     = 1'bx;

  // -------------------------------------------------------------------------
  // Inputs
  // -------------------------------------------------------------------------
  // Every input is unknown until the resets are asserted. From then on the
  // valids and controls are idle, and all data stays unknown.
  logic [7:0]   req_valid     = 'x;
  logic [767:0] req_data      = 'x;
  logic [7:0]   res_ready     = 'x;
  logic         axi_arready   = 1'bx;
  logic         axi_rvalid    = 1'bx;
  logic [255:0] axi_rdata     = 'x;
  logic [2:0]   axi_rid       = 'x;
  logic [1:0]   axi_rresp     = 'x;
  logic         axi_rlast     = 1'bx;
  logic         fsw_in_valid  = 1'bx;
  logic [287:0] fsw_in_data   = 'x;
  logic         ring_in_valid = 1'bx;
  logic [55:0]  ring_in_data  = 'x;
  logic         tms           = 1'bx;
  logic         tdi           = 1'bx;
  logic         scan_en       = 1'bx;
  logic         test_mode     = 1'bx;
  logic [7:0]   scan_in       = 'x;

  task automatic idle_inputs;
    req_valid     = '0;
    res_ready     = '1;
    axi_arready   = 1'b0;
    axi_rvalid    = 1'b0;
    fsw_in_valid  = 1'b0;
    ring_in_valid = 1'b0;
    tms           = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
  endtask

  wire [7:0]   req_ready;
  wire [7:0]   res_valid;
  wire [319:0] res_data;
  wire         axi_arvalid;
  wire [39:0]  axi_araddr;
  wire [2:0]   axi_arid;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_rready;
  wire         fsw_out_valid;
  wire [287:0] fsw_out_data;
  wire         ring_out_valid;
  wire [55:0]  ring_out_data;
  wire         tdo;
  wire [7:0]   scan_out;

  smp_top dut (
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
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .fsw_in_valid   (fsw_in_valid),
    .fsw_in_data    (fsw_in_data),
    .fsw_out_valid  (fsw_out_valid),
    .fsw_out_data   (fsw_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // -------------------------------------------------------------------------
  // Control outputs
  // -------------------------------------------------------------------------
  // tdo is a register that trst_n clears at once, so it is watched from the
  // first tck edge of the assertion.
  localparam int    OUTPUTS = 7;
  localparam string NAMES  [OUTPUTS] = '{"req_ready", "res_valid", "axi_arvalid", "axi_rready",
                                          "fsw_out_valid", "ring_out_valid", "tdo"};
  localparam string RESETS [OUTPUTS] = '{"rst_n", "rst_n", "rst_n", "rst_n", "fsw_rst_n",
                                          "ring_rst_n", "trst_n"};

  int samples [OUTPUTS];
  int unknown [OUTPUTS];

  four_state_monitor #(.NAME(NAMES[0]), .RESET(RESETS[0]), .WIDTH(8), .PERIOD(CLK_PERIOD))
    u_req_ready (.clock(clk), .reset_n(rst_n), .value(req_ready), .samples(samples[0]), .unknown(unknown[0]));
  four_state_monitor #(.NAME(NAMES[1]), .RESET(RESETS[1]), .WIDTH(8), .PERIOD(CLK_PERIOD))
    u_res_valid (.clock(clk), .reset_n(rst_n), .value(res_valid), .samples(samples[1]), .unknown(unknown[1]));
  four_state_monitor #(.NAME(NAMES[2]), .RESET(RESETS[2]), .PERIOD(CLK_PERIOD))
    u_axi_arvalid (.clock(clk), .reset_n(rst_n), .value(axi_arvalid), .samples(samples[2]), .unknown(unknown[2]));
  four_state_monitor #(.NAME(NAMES[3]), .RESET(RESETS[3]), .PERIOD(CLK_PERIOD))
    u_axi_rready (.clock(clk), .reset_n(rst_n), .value(axi_rready), .samples(samples[3]), .unknown(unknown[3]));
  four_state_monitor #(.NAME(NAMES[4]), .RESET(RESETS[4]), .PERIOD(CLK_PERIOD))
    u_fsw_out_valid (.clock(clk), .reset_n(fsw_rst_n), .value(fsw_out_valid), .samples(samples[4]), .unknown(unknown[4]));
  four_state_monitor #(.NAME(NAMES[5]), .RESET(RESETS[5]), .PERIOD(RING_PERIOD))
    u_ring_out_valid (.clock(ring_clk), .reset_n(ring_rst_n), .value(ring_out_valid), .samples(samples[5]), .unknown(unknown[5]));
  four_state_monitor #(.NAME(NAMES[6]), .RESET(RESETS[6]), .PERIOD(TCK_PERIOD), .SETTLE(0))
    u_tdo (.clock(tck), .reset_n(trst_n), .value(tdo), .samples(samples[6]), .unknown(unknown[6]));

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
      begin
        trst_n = 1'b0;
        #(TAP_RESET_NS);
        trst_n = 1'b1;
      end
    join
    repeat (IDLE_CYCLES) @(posedge tck);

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
        $display("FOUR STATE PASS: smp_top control outputs known after reset");
    end
    $finish;
  end

endmodule
