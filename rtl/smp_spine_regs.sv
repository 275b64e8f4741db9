// ===========================================================================
// smp_spine_regs.sv  Spine registers behind the ring handshake
// ===========================================================================

module smp_spine_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cg_test_enable,

  // Handshake with the ring master, on ring_clk
  input  logic         ring_req,
  input  logic [11:0]  ring_addr,
  input  logic         ring_write,
  input  logic         ring_wdata,
  output logic         ring_ack,
  output logic         ring_err,
  output logic [31:0]  ring_rdata,

  // Status sources
  input  logic         dropped,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic         bist_failed,
  input  logic [127:0] bist_fail
);

  localparam logic [31:0] SPINE_ID = 32'h534D_5401;

  logic        req_sync;
  logic        armed;
  logic        execute;
  logic [11:0] addr_q;
  logic        write_q;
  logic        wdata_q;
  logic        request_clk;
  logic        response_clk;
  logic        refuse;
  logic        accept;
  logic        access_err;
  logic [31:0] access_data;
  logic        dropped_q;
  logic        drop_seen;
  logic [31:0] drop_count;
  logic        low_ones;
  logic        count_clk;
  logic        clear_drop;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // After reset a request is taken only once req has been seen low, so that
  // a request raised before the reset is answered with err and not run.
  smp_sync u_req_sync (
    .clk (clk),
    .d   (ring_req),
    .q   (req_sync)
  );

  assign accept = ~ring_ack & ~execute & req_sync & armed;
  assign refuse = ~ring_ack & ~execute & req_sync & ~armed;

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
    addr_q  <= ring_addr;
    write_q <= ring_write;
    wdata_q <= ring_wdata;
  end

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  always_comb begin
    access_err  = 1'b0;
    access_data = 32'd0;
    case (addr_q)
      12'h000 : begin
        access_err  = write_q;
        access_data = SPINE_ID;
      end
      12'h001 : access_data = {28'd0, bist_failed, bist_done, bist_running, drop_seen};
      12'h002 : begin
        access_err  = write_q;
        access_data = drop_count;
      end
      12'h010 : begin
        access_err  = write_q;
        access_data = bist_fail[31:0];
      end
      12'h011 : begin
        access_err  = write_q;
        access_data = bist_fail[63:32];
      end
      12'h012 : begin
        access_err  = write_q;
        access_data = bist_fail[95:64];
      end
      12'h013 : begin
        access_err  = write_q;
        access_data = bist_fail[127:96];
      end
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
  // Dropped beats
  // ---------------------------------------------------------------------------
  assign clear_drop = execute & write_q & wdata_q & (addr_q == 12'h001);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= 1'b0;
      drop_seen <= 1'b0;
    end else begin
      dropped_q <= dropped;
      if (dropped_q)
        drop_seen <= 1'b1;
      else if (clear_drop)
        drop_seen <= 1'b0;
    end
  end

  smp_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (dropped_q | ~rst_n),
    .test_enable (cg_test_enable),
    .gated_clk   (count_clk)
  );

  // The count is built of two halves. low_ones marks the low half at all
  // ones, so the high half's carry comes from a register.
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      drop_count <= 32'd0;
      low_ones   <= 1'b0;
    end else begin
      drop_count[15:0] <= drop_count[15:0] + 16'd1;
      low_ones         <= drop_count[15:0] == 16'hFFFE;
      if (low_ones)
        drop_count[31:16] <= drop_count[31:16] + 16'd1;
    end
  end

  // The response stays still while ring_ack is raised, as the crossing to
  // ring_clk assumes.
  ap_ring_response_stable: assert property (
    @(posedge clk) disable iff (!rst_n) ring_ack |=> $stable(ring_err) && $stable(ring_rdata))
    else $error("spine register response changed while ring_ack was raised");

endmodule
