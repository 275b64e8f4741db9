// ===========================================================================
// smp_slice_regs.sv  Slice registers behind the ring handshake
// ===========================================================================

module smp_slice_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cg_test_enable,

  // Handshake with the ring stop, on ring_clk
  input  logic             ring_req,
  input  logic [11:0]      ring_addr,
  input  logic             ring_write,
  input  logic [31:0]      ring_wdata,
  output logic             ring_ack,
  output logic             ring_err,
  output logic [31:0]      ring_rdata,

  // Status sources
  input  logic [7:0]       slot_state,
  input  logic             build_busy,
  input  logic             bist_sel,
  input  logic             drained,
  input  logic             parity_error,
  input  logic             sample_done,
  input  logic             build_done,
  input  logic             steal,
  input  logic [3:0][29:0] slot_addr,

  output logic             parity_check_en
);

  localparam logic [31:0] SLICE_ID = 32'h534D_5001;

  logic             req_sync;
  logic             armed;
  logic             execute;
  logic             accept;
  logic             refuse;
  logic             request_clk;
  logic             response_clk;
  logic [11:0]      addr_q;
  logic             write_q;
  logic             enable_bit;
  logic             clear_bit;
  logic             access_err;
  logic [31:0]      access_data;
  logic             write_control;
  logic             clear_parity;

  logic             parity_q;
  logic             parity_seen;
  logic [2:0]       event_q;
  logic [2:0][31:0] count;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // After reset a request is taken only once req has been seen low, so that
  // a request raised before the reset is answered with err and not run.
  // Nothing is refused during reset itself, so the response registers hold
  // still while the ring side may still be sampling them.
  smp_sync u_req_sync (
    .clk (clk),
    .d   (ring_req),
    .q   (req_sync)
  );

  assign accept = ~ring_ack & ~execute & req_sync & armed;
  assign refuse = ~ring_ack & ~execute & req_sync & ~armed & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed    <= 1'b0;
      execute  <= 1'b0;
      ring_ack <= 1'b0;
    end else begin
      execute <= accept;
      if (!ring_ack && !execute && !req_sync)
        armed <= 1'b1;
      if (accept)
        armed <= 1'b0;
      if (execute || refuse)
        ring_ack <= 1'b1;
      else if (!req_sync)
        ring_ack <= 1'b0;
    end
  end

  smp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (cg_test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    addr_q     <= ring_addr;
    write_q    <= ring_write;
    enable_bit <= ring_wdata[0];
    clear_bit  <= ring_wdata[11];
  end

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  always_comb begin
    access_err  = write_q;
    access_data = 32'd0;
    case (addr_q)
      12'h000 : access_data = SLICE_ID;
      12'h001 : begin
        access_err  = 1'b0;
        access_data = {31'd0, parity_check_en};
      end
      12'h002 : begin
        access_err  = 1'b0;
        access_data = {20'd0, parity_seen, drained, bist_sel, build_busy, slot_state};
      end
      12'h003 : access_data = count[0];
      12'h004 : access_data = count[1];
      12'h005 : access_data = count[2];
      12'h008 : access_data = {2'd0, slot_addr[0]};
      12'h009 : access_data = {2'd0, slot_addr[1]};
      12'h00A : access_data = {2'd0, slot_addr[2]};
      12'h00B : access_data = {2'd0, slot_addr[3]};
      default : access_err = 1'b1;
    endcase
  end

  smp_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (execute | refuse),
    .test_enable (cg_test_enable),
    .gated_clk   (response_clk)
  );

  // Writes and errors answer with data 0
  always_ff @(posedge response_clk) begin
    ring_err <= refuse | access_err;
    if (refuse || access_err || write_q)
      ring_rdata <= 32'd0;
    else
      ring_rdata <= access_data;
  end

  // ---------------------------------------------------------------------------
  // Control and status
  // ---------------------------------------------------------------------------
  assign write_control = execute & write_q & (addr_q == 12'h001);
  assign clear_parity  = execute & write_q & (addr_q == 12'h002) & clear_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_check_en <= 1'b1;
      parity_q        <= 1'b0;
      parity_seen     <= 1'b0;
    end else begin
      parity_q <= parity_error;
      if (write_control)
        parity_check_en <= enable_bit;
      if (parity_q)
        parity_seen <= 1'b1;
      else if (clear_parity)
        parity_seen <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  // SAMPLES, BUILDS and STEALS. Each count is built of two halves, and
  // low_ones marks the low half at all ones, so the high half's carry comes
  // from a register.
  always_ff @(posedge clk) begin
    if (!rst_n)
      event_q <= 3'd0;
    else
      event_q <= {steal, build_done, sample_done};
  end

  for (genvar i = 0; i < 3; i++) begin : g_counter
    logic        count_clk;
    logic [31:0] value;
    logic        low_ones;

    smp_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (event_q[i] | ~rst_n),
      .test_enable (cg_test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        value    <= 32'd0;
        low_ones <= 1'b0;
      end else begin
        value[15:0] <= value[15:0] + 16'd1;
        low_ones    <= value[15:0] == 16'hFFFE;
        if (low_ones)
          value[31:16] <= value[31:16] + 16'd1;
      end
    end

    assign count[i] = value;
  end

  // The response stays still while ring_ack is raised, as the crossing to
  // ring_clk assumes. From a random start the synchronized reset is itself
  // random for two edges, so the check waits for the first edge that resets
  // the registers.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  ap_ring_response_stable: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen) ring_ack |=> $stable(ring_err) && $stable(ring_rdata))
    else $error("register response changed while ring_ack was raised");
`endif

endmodule
