// ===========================================================================
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Shift clock of the shift mode (100 MHz). clk and ring_clk share it, as
  // the tester drives them, so the ring_clk lockup latches add no cycle.
  localparam real PERIOD = 10.0;

  // Bits compared at scan_out: a marker, then 0011 repeated
  localparam int PATTERN = 64;
  localparam int MARKER  = 16;

  logic       clock       = 1'b0;
  logic       scan_enable = 1'b1;
  logic       test_mode   = 1'b1;
  logic       reset_n     = 1'b1;
  logic [7:0] scan_in     = '0;
  wire  [7:0] scan_out;

  `include "scan_shift_dut.svh"

  // +protocol_fault=scan_en_late raises scan_en 1 ns before the first shift
  // edge, and +protocol_fault=reset_pulse pulses the resets low for 1 ns in
  // mid-shift. Each must fail its protocol check below.
  string protocol_fault;

  initial begin
    if (!$value$plusargs("protocol_fault=%s", protocol_fault))
      protocol_fault = "";
    if (protocol_fault == "scan_en_late") begin
      scan_enable = 1'b0;
      #(PERIOD * 1.5 - 1.0);
      scan_enable = 1'b1;
    end else if (protocol_fault == "reset_pulse") begin
      #(PERIOD * 100.2);
      reset_n = 1'b0;
      #(1.0);
      reset_n = 1'b1;
    end
  end

  // Pins are applied at time 0 and the clock starts one shift period later
  initial begin
    #(PERIOD);
    forever #(PERIOD / 2) clock = ~clock;
  end

  // -------------------------------------------------------------------------
  // Tester protocol
  // -------------------------------------------------------------------------
  // scan_en_settled: no rising clock edge within one shift period after
  // scan_en changes, since the layout times paths from scan_en over ten
  // core periods. resets_held: no reset edge from the first shift edge of
  // the load to the last of the unload, since the shift mode bounds the
  // resets to one shift period.
  realtime scan_enable_changed = 0.0;
  bit      shifting            = 1'b0;
  int      scan_enable_late    = 0;
  int      reset_edges         = 0;

  always @(scan_enable)
    scan_enable_changed = $realtime;

  always @(posedge clock) begin
    if ($realtime - scan_enable_changed < PERIOD) begin
      if (scan_enable_late == 0)
        $display("scan shift: scan_en_settled: clock edge at %0.3f ns, %0.3f ns after scan_en changed",
                 $realtime, $realtime - scan_enable_changed);
      scan_enable_late++;
    end
  end

  always @(reset_n) begin
    if (shifting) begin
      if (reset_edges == 0)
        $display("scan shift: resets_held: reset edge to %b at %0.3f ns during the shift", reset_n, $realtime);
      reset_edges++;
    end
  end

  // -------------------------------------------------------------------------
  // Pattern
  // -------------------------------------------------------------------------
  // The marker differs from chain to chain and from any shift of itself,
  // so that a chain that is longer, shorter or crossed with another fails.
  function automatic logic pattern_bit(int chain, int index);
    logic [MARKER-1:0] marker;
    marker = {4'b1110, 4'(chain), 8'b1011_0010};
    if (index < MARKER)
      return marker[MARKER - 1 - index];
    return ((index - MARKER) % 4) >= 2;
  endfunction

  // -------------------------------------------------------------------------
  // Shift and compare
  // -------------------------------------------------------------------------
  int longest;
  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    end
    $display("scan shift: %s, %0d chains, longest %0d flops, %0d cycles",
             LEVEL, CHAINS, longest, longest + PATTERN);

    // Pattern bit c enters before rising edge c. Shift mode is held from
    // time 0, so every flop starts unknown.
    #(PERIOD);
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      #(PERIOD / 10);
      if (cycle == 0)
        fork
          @(posedge clock) shifting = 1'b1;
        join_none
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);

      // scan_out follows the last flop through the lockup latch while clk
      // is low, so it is read just before the rising edge.
      #(PERIOD * 0.3);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - LENGTH[chain];
        if (index < 0 || index >= PATTERN)
          continue;
        expected = pattern_bit(chain, index) ^ INVERT[chain];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4)
            $display("scan shift: chain %0d bit %0d at cycle %0d: scan_out %b, expected %b",
                     chain, index, cycle, scan_out[chain], expected);
          if (first_bad[chain] < 0)
            first_bad[chain] = index;
          mismatches[chain]++;
        end
      end
      #(PERIOD * 0.6);
    end
    shifting = 1'b0;

    // -----------------------------------------------------------------------
    // Summary
    // -----------------------------------------------------------------------
    begin
      int failed;
      failed = 0;
      $display("chain    flops  inverted  mismatches");
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("%5d %8d %9d %11d", chain, LENGTH[chain], INVERT[chain], mismatches[chain]);
        if (mismatches[chain] > 0)
          failed++;
      end
      if (scan_enable_late > 0)
        $display("SCAN SHIFT FAIL scan_en_settled: %0d clock edges within %0.1f ns of a scan_en change",
                 scan_enable_late, PERIOD);
      if (reset_edges > 0)
        $display("SCAN SHIFT FAIL resets_held: %0d reset edges during the shift", reset_edges);
      if (failed > 0) begin
        for (int chain = 0; chain < CHAINS; chain++)
          if (mismatches[chain] > 0)
            $display("SCAN SHIFT FAIL chain %0d: %0d of %0d bits wrong, first at bit %0d",
                     chain, mismatches[chain], PATTERN, first_bad[chain]);
        $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
      end else if (scan_enable_late > 0 || reset_edges > 0) begin
        $error("scan shift: the pins broke the shift protocol");
      end else begin
        $display("SCAN SHIFT PASS: %0d chains of %s flushed", CHAINS, LEVEL);
      end
    end
    $finish;
  end

endmodule
