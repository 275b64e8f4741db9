// ===========================================================================
// smp_ring_stop.sv  Slice stop on the register ring
// ===========================================================================

module smp_ring_stop (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        cg_test_enable,

  // Ring, west in and east out
  input  logic        ring_in_valid,
  input  logic [55:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [55:0] ring_out_data,

  // Slice registers, on clk
  output logic        regs_req,
  output logic [11:0] regs_addr,
  output logic        regs_write,
  output logic [31:0] regs_wdata,
  input  logic        regs_ack,
  input  logic        regs_err,
  input  logic [31:0] regs_rdata,
  input  logic        core_alive
);

  // ---------------------------------------------------------------------------
  // Packet fields
  // ---------------------------------------------------------------------------
  localparam int RESP = 55;

  typedef enum logic [2:0] {
    STOP_IDLE,
    STOP_START,
    STOP_WAIT,
    STOP_CLOSE,
    STOP_DONE
  } stop_state_t;

  stop_state_t state;

  logic        ack_sync;
  logic        alive_sync;

  logic        take;
  logic        accept;
  logic        refuse;
  logic        send;
  logic        pass_valid_next;
  logic [55:0] pass_data_next;
  logic        pass_valid_q;
  logic [55:0] pass_data_q;
  logic        pass_clk;

  logic [53:0] request;
  logic        request_clk;
  logic        capture;
  logic        abort;
  logic        result_err;
  logic [31:0] result_data;
  logic        result_clk;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  smp_sync u_ack_sync (
    .clk (ring_clk),
    .d   (regs_ack),
    .q   (ack_sync)
  );

  smp_sync u_alive_sync (
    .clk (ring_clk),
    .d   (core_alive),
    .q   (alive_sync)
  );

  // ---------------------------------------------------------------------------
  // Pass-through
  // ---------------------------------------------------------------------------
  // A request with stop 0 is taken off the ring. While one is pending, a
  // second one is answered at once with err. The response waits for a cycle
  // in which nothing arrives, because the ring has no back-pressure.
  assign take   = ring_in_valid & ~ring_in_data[RESP] & (ring_in_data[47:44] == 4'd0);
  assign accept = take & (state == STOP_IDLE);
  assign refuse = take & (state != STOP_IDLE);
  assign send   = (state == STOP_DONE) & ~ring_in_valid;

  assign pass_valid_next = (ring_in_valid & ~accept) | send;

  always_comb begin
    if (refuse)
      pass_data_next = {1'b1, 1'b1, ring_in_data[53:32], 32'd0};
    else if (ring_in_valid && !ring_in_data[RESP])
      pass_data_next = {ring_in_data[55:48], ring_in_data[47:44] - 4'd1, ring_in_data[43:0]};
    else if (ring_in_valid)
      pass_data_next = ring_in_data;
    else
      pass_data_next = {1'b1, result_err, request[53:32], result_data};
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n)
      pass_valid_q <= 1'b0;
    else
      pass_valid_q <= pass_valid_next;
  end

  smp_clock_gate u_pass_gate (
    .clk         (ring_clk),
    .enable      (pass_valid_next),
    .test_enable (cg_test_enable),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_data_q <= pass_data_next;
  end

  assign ring_out_valid = pass_valid_q & rst_n;
  assign ring_out_data  = pass_data_q;

  // ---------------------------------------------------------------------------
  // Held request
  // ---------------------------------------------------------------------------
  // The packet stays here until its response has left, so it also serves as
  // the held request of the register handshake.
  smp_clock_gate u_request_gate (
    .clk         (ring_clk),
    .enable      (accept),
    .test_enable (cg_test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= ring_in_data[53:0];
  end

  assign regs_addr  = request[43:32];
  assign regs_write = request[53];
  assign regs_wdata = request[31:0];

  // ---------------------------------------------------------------------------
  // Register handshake
  // ---------------------------------------------------------------------------
  // Whenever the core is seen in reset before the handshake has closed, the
  // access ends with err and data 0, because its read data may have changed
  // while it was sampled.
  assign capture = (state == STOP_WAIT) & alive_sync & ack_sync;
  assign abort   = ((state == STOP_START) | (state == STOP_WAIT) | (state == STOP_CLOSE)) & ~alive_sync;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state    <= STOP_IDLE;
      regs_req <= 1'b0;
    end else begin
      case (state)
        STOP_IDLE : begin
          if (accept)
            state <= STOP_START;
        end
        STOP_START : begin
          if (!alive_sync) begin
            state <= STOP_DONE;
          end else if (!ack_sync) begin
            regs_req <= 1'b1;
            state    <= STOP_WAIT;
          end
        end
        STOP_WAIT : begin
          if (!alive_sync || ack_sync) begin
            regs_req <= 1'b0;
            state    <= STOP_CLOSE;
          end
        end
        STOP_CLOSE : begin
          if (!ack_sync)
            state <= STOP_DONE;
        end
        default : begin
          if (send)
            state <= STOP_IDLE;
        end
      endcase
    end
  end

  smp_clock_gate u_result_gate (
    .clk         (ring_clk),
    .enable      (capture | abort),
    .test_enable (cg_test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (abort) begin
      result_err  <= 1'b1;
      result_data <= 32'd0;
    end else begin
      result_err  <= regs_err;
      result_data <= regs_rdata;
    end
  end

  // Request fields stay still from the edge before regs_req rises to the
  // edge that drops it, as the crossing to clk assumes. From a random start
  // the synchronized reset is itself random for two edges, so the check
  // waits for the first edge that resets the stop.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge ring_clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  ap_ring_request_stable: assert property (
    @(posedge ring_clk) disable iff (!rst_n || !reset_seen) (regs_req || $past(regs_req)) |-> $stable(request))
    else $error("ring stop request fields changed while regs_req was raised");
`endif

endmodule
