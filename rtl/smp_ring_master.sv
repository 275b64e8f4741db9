// ===========================================================================
// smp_ring_master.sv  Register ring master and outside ring stop
// ===========================================================================

module smp_ring_master #(
  parameter logic [4:0] RING_BLOCK = 5'd6
) (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        cg_test_enable,

  // Outside ring
  input  logic        ring_in_valid,
  input  logic [55:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [55:0] ring_out_data,

  // Internal loop through slices 0 to 7
  output logic        loop_out_valid,
  output logic [55:0] loop_out_data,
  input  logic        loop_in_valid,
  input  logic [55:0] loop_in_data,

  // TAP, on tck
  input  logic        tap_req,
  input  logic [53:0] tap_packet,
  output logic        tap_ack,
  output logic        tap_busy,
  output logic [55:0] tap_response,

  // Spine registers, on clk
  output logic        spine_req,
  output logic [11:0] spine_addr,
  output logic        spine_write,
  output logic        spine_wdata,
  input  logic        spine_ack,
  input  logic        spine_err,
  input  logic [31:0] spine_rdata,
  input  logic        core_alive
);

  // ---------------------------------------------------------------------------
  // Packet fields
  // ---------------------------------------------------------------------------
  localparam int RESP = 55;
  localparam int ERR  = 54;

  typedef enum logic [1:0] {
    OUTSIDE_IDLE,
    OUTSIDE_WAIT,
    OUTSIDE_BUSY,
    OUTSIDE_DONE
  } outside_state_t;

  typedef enum logic [2:0] {
    LOOP_IDLE,
    LOOP_RING,
    LOOP_SPINE_REQ,
    LOOP_SPINE_WAIT,
    LOOP_SPINE_DROP
  } loop_state_t;

  outside_state_t outside_state;
  loop_state_t    loop_state;
  loop_state_t    loop_next;

  logic        tap_req_sync;
  logic        spine_ack_sync;
  logic        core_alive_sync;

  logic        take;
  logic        accept_outside;
  logic        refuse_outside;
  logic        send_outside;
  logic        pass_valid_next;
  logic [55:0] pass_data_next;
  logic        pass_valid_q;
  logic [55:0] pass_data_q;
  logic        pass_clk;

  logic [53:0] outside_request;
  logic        outside_err;
  logic [31:0] outside_data;
  logic        outside_request_clk;
  logic        outside_result_clk;

  logic        tap_armed;
  logic        tap_queued;
  logic        tap_capture;
  logic        tap_refuse;
  logic [53:0] tap_request;
  logic        tap_err;
  logic [31:0] tap_data;
  logic        tap_request_clk;
  logic        tap_result_clk;
  logic        tap_first;

  logic        start;
  logic        pick_tap;
  logic        current_tap;
  logic        complete;
  logic        result;
  logic        result_err;
  logic [31:0] result_data;
  logic        spine_req_next;
  logic        loop_valid_q;
  logic        loop_clk;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  smp_sync u_tap_req_sync (
    .clk (ring_clk),
    .d   (tap_req),
    .q   (tap_req_sync)
  );

  smp_sync u_spine_ack_sync (
    .clk (ring_clk),
    .d   (spine_ack),
    .q   (spine_ack_sync)
  );

  smp_sync u_core_alive_sync (
    .clk (ring_clk),
    .d   (core_alive),
    .q   (core_alive_sync)
  );

  // ---------------------------------------------------------------------------
  // Outside ring stop
  // ---------------------------------------------------------------------------
  // A request for this block is taken off the ring. While one is pending, a
  // second one is answered at once with err. The pending response waits for
  // a cycle in which nothing arrives, because the ring has no back-pressure.
  assign take           = ring_in_valid & ~ring_in_data[RESP] & (ring_in_data[52:48] == RING_BLOCK);
  assign accept_outside = take & (outside_state == OUTSIDE_IDLE);
  assign refuse_outside = take & (outside_state != OUTSIDE_IDLE);
  assign send_outside   = (outside_state == OUTSIDE_DONE) & ~ring_in_valid;

  assign pass_valid_next = (ring_in_valid & ~accept_outside) | send_outside;

  always_comb begin
    if (refuse_outside)
      pass_data_next = {1'b1, 1'b1, ring_in_data[53:32], 32'd0};
    else if (ring_in_valid)
      pass_data_next = ring_in_data;
    else
      pass_data_next = {1'b1, outside_err, outside_request[53:32], outside_data};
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

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      outside_state <= OUTSIDE_IDLE;
    end else begin
      case (outside_state)
        OUTSIDE_IDLE : if (accept_outside) outside_state <= OUTSIDE_WAIT;
        OUTSIDE_WAIT : if (start && !pick_tap) outside_state <= OUTSIDE_BUSY;
        OUTSIDE_BUSY : if (complete && !current_tap) outside_state <= OUTSIDE_DONE;
        default      : if (send_outside) outside_state <= OUTSIDE_IDLE;
      endcase
    end
  end

  smp_clock_gate u_outside_request_gate (
    .clk         (ring_clk),
    .enable      (accept_outside),
    .test_enable (cg_test_enable),
    .gated_clk   (outside_request_clk)
  );

  always_ff @(posedge outside_request_clk) begin
    outside_request <= ring_in_data[53:0];
  end

  // ---------------------------------------------------------------------------
  // TAP requests
  // ---------------------------------------------------------------------------
  // A request is accepted only after req has been seen low since this side
  // left reset. A request that was already up is answered with err without
  // being run, so that an access is never run twice and the TAP never waits.
  assign tap_capture = ~tap_busy & tap_req_sync;
  assign tap_refuse  = tap_capture & ~tap_armed;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      tap_armed  <= 1'b0;
      tap_busy   <= 1'b0;
      tap_queued <= 1'b0;
      tap_ack    <= 1'b0;
    end else begin
      if (!tap_busy && !tap_req_sync)
        tap_armed <= 1'b1;
      if (tap_capture) begin
        tap_armed  <= 1'b0;
        tap_busy   <= 1'b1;
        tap_queued <= tap_armed;
        tap_ack    <= ~tap_armed;
      end
      if (start && pick_tap)
        tap_queued <= 1'b0;
      if (complete && current_tap)
        tap_ack <= 1'b1;
      if (tap_ack && !tap_req_sync) begin
        tap_ack  <= 1'b0;
        tap_busy <= 1'b0;
      end
    end
  end

  smp_clock_gate u_tap_request_gate (
    .clk         (ring_clk),
    .enable      (tap_capture),
    .test_enable (cg_test_enable),
    .gated_clk   (tap_request_clk)
  );

  always_ff @(posedge tap_request_clk) begin
    tap_request <= tap_packet;
  end

  assign tap_response = {1'b1, tap_err, tap_request[53:32], tap_data};

  // ---------------------------------------------------------------------------
  // Arrival order
  // ---------------------------------------------------------------------------
  // Requests are served in arrival order. When both arrive in one cycle the
  // outside ring goes first.
  always_ff @(posedge ring_clk) begin
    if (!rst_n)
      tap_first <= 1'b0;
    else if (accept_outside)
      tap_first <= tap_queued;
    else if (tap_capture && tap_armed)
      tap_first <= outside_state != OUTSIDE_WAIT;
  end

  assign pick_tap = tap_queued & ((outside_state != OUTSIDE_WAIT) | tap_first);

  // ---------------------------------------------------------------------------
  // Access engine
  // ---------------------------------------------------------------------------
  // Every access goes round the loop. A request that comes back untaken
  // with stop 0 was for stop 8, the spine registers, and any other comes
  // back for a stop that does not exist.
  always_comb begin
    loop_next      = loop_state;
    start          = 1'b0;
    complete       = 1'b0;
    result         = 1'b0;
    result_err     = 1'b1;
    result_data    = 32'd0;
    spine_req_next = spine_req;
    case (loop_state)
      LOOP_IDLE : begin
        if (tap_queued || outside_state == OUTSIDE_WAIT) begin
          start     = 1'b1;
          loop_next = LOOP_RING;
        end
      end
      LOOP_RING : begin
        if (loop_in_valid) begin
          if (loop_in_data[RESP]) begin
            result      = 1'b1;
            result_err  = loop_in_data[ERR];
            result_data = loop_in_data[31:0];
            complete    = 1'b1;
            loop_next   = LOOP_IDLE;
          end else if (loop_in_data[47:44] == 4'd0) begin
            loop_next = LOOP_SPINE_REQ;
          end else begin
            result    = 1'b1;
            complete  = 1'b1;
            loop_next = LOOP_IDLE;
          end
        end
      end
      LOOP_SPINE_REQ : begin
        if (!core_alive_sync) begin
          result    = 1'b1;
          complete  = 1'b1;
          loop_next = LOOP_IDLE;
        end else if (!spine_ack_sync) begin
          spine_req_next = 1'b1;
          loop_next      = LOOP_SPINE_WAIT;
        end
      end
      LOOP_SPINE_WAIT : begin
        if (spine_ack_sync) begin
          result         = 1'b1;
          result_err     = spine_err;
          result_data    = spine_rdata;
          spine_req_next = 1'b0;
          loop_next      = LOOP_SPINE_DROP;
        end else if (!core_alive_sync) begin
          result         = 1'b1;
          spine_req_next = 1'b0;
          loop_next      = LOOP_SPINE_DROP;
        end
      end
      default : begin
        if (!spine_ack_sync) begin
          complete  = 1'b1;
          loop_next = LOOP_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      loop_state   <= LOOP_IDLE;
      loop_valid_q <= 1'b0;
      current_tap  <= 1'b0;
      spine_req    <= 1'b0;
    end else begin
      loop_state   <= loop_next;
      loop_valid_q <= start;
      spine_req    <= spine_req_next;
      if (start)
        current_tap <= pick_tap;
    end
  end

  smp_clock_gate u_loop_gate (
    .clk         (ring_clk),
    .enable      (start),
    .test_enable (cg_test_enable),
    .gated_clk   (loop_clk)
  );

  // The packet stays in this register for the whole access, so it also
  // serves as the held request of the spine handshake.
  always_ff @(posedge loop_clk) begin
    if (pick_tap)
      loop_out_data <= {2'b00, tap_request};
    else
      loop_out_data <= {2'b00, outside_request};
  end

  assign loop_out_valid = loop_valid_q;
  assign spine_addr     = loop_out_data[43:32];
  assign spine_write    = loop_out_data[53];
  assign spine_wdata    = loop_out_data[0];

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  smp_clock_gate u_outside_result_gate (
    .clk         (ring_clk),
    .enable      (result & ~current_tap),
    .test_enable (cg_test_enable),
    .gated_clk   (outside_result_clk)
  );

  always_ff @(posedge outside_result_clk) begin
    outside_err  <= result_err;
    outside_data <= result_data;
  end

  smp_clock_gate u_tap_result_gate (
    .clk         (ring_clk),
    .enable      ((result & current_tap) | tap_refuse),
    .test_enable (cg_test_enable),
    .gated_clk   (tap_result_clk)
  );

  always_ff @(posedge tap_result_clk) begin
    if (tap_refuse) begin
      tap_err  <= 1'b1;
      tap_data <= 32'd0;
    end else begin
      tap_err  <= result_err;
      tap_data <= result_data;
    end
  end

  // The TAP's response stays still while tap_ack is raised, and the spine
  // request while spine_req is raised, as the crossings to tck and clk assume.
  ap_ring_response_stable: assert property (
    @(posedge ring_clk) disable iff (!rst_n) tap_ack |=> $stable(tap_request) && $stable(tap_err) && $stable(tap_data))
    else $error("TAP response changed while tap_ack was raised");

  ap_ring_request_stable: assert property (
    @(posedge ring_clk) disable iff (!rst_n) spine_req |=> $stable(loop_out_data))
    else $error("spine request changed while spine_req was raised");

endmodule
