// ===========================================================================
// smp_tap.sv  IEEE 1149.1 TAP controller with ring and BIST access
// ===========================================================================

module smp_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // Ring access, to the ring master on ring_clk
  output logic        ring_req,
  output logic [53:0] ring_packet,
  input  logic        ring_ack,
  input  logic        ring_busy,
  input  logic [55:0] ring_response,

  // BIST access, to the BIST controller on clk
  output logic        bist_req,
  input  logic        bist_ack,
  input  logic [2:0]  bist_status
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------
  localparam logic [31:0] IDCODE_VALUE = 32'h0534_D001;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_RING_ACCESS = 4'b0010;
  localparam logic [3:0] IR_BIST_ACCESS = 4'b0011;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [56:0] dr;
  logic        ring_ack_sync;
  logic        ring_busy_sync;
  logic        bist_ack_sync;
  logic [2:0]  bist_status_sync;
  logic [55:0] response_q;
  logic        ring_active;
  logic        ring_idle_captured;
  logic        select_idcode;
  logic        select_ring;
  logic        select_bist;
  logic        send_packet;
  logic        load_packet;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  smp_sync u_ring_ack_sync (
    .clk (tck),
    .d   (ring_ack),
    .q   (ring_ack_sync)
  );

  smp_sync u_ring_busy_sync (
    .clk (tck),
    .d   (ring_busy),
    .q   (ring_busy_sync)
  );

  smp_sync u_bist_ack_sync (
    .clk (tck),
    .d   (bist_ack),
    .q   (bist_ack_sync)
  );

  smp_sync #(
    .WIDTH (3)
  ) u_bist_status_sync (
    .clk (tck),
    .d   (bist_status),
    .q   (bist_status_sync)
  );

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------
  always_comb begin
    case (state)
      TEST_LOGIC_RESET : state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR        : state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR       : state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR         : state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR         : state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR         : state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR         : state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR        : state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR        : state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR         : state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR         : state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR         : state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR         : state_next = tms ? UPDATE_IR : SHIFT_IR;
      default          : state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // Every register here is reset straight from trst_n, so that the
  // controller is in Test-Logic-Reset while tck is stopped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
      ir       <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET : ir       <= IR_IDCODE;
        CAPTURE_IR       : ir_shift <= 4'b0001;
        SHIFT_IR         : ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR        : ir       <= ir_shift;
        default          : ;
      endcase
    end
  end

  assign select_idcode = ir == IR_IDCODE;
  assign select_ring   = ir == IR_RING_ACCESS;
  assign select_bist   = ir == IR_BIST_ACCESS;

  // ---------------------------------------------------------------------------
  // Data register
  // ---------------------------------------------------------------------------
  // One shift register serves every instruction, each with its own length
  assign ring_active = ring_req | ring_busy_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= 57'd0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode)
        dr[31:0] <= IDCODE_VALUE;
      else if (select_ring)
        dr <= {ring_active, response_q};
      else if (select_bist)
        dr[7:0] <= {5'd0, bist_status_sync};
      else
        dr[0] <= 1'b0;
    end else if (state == SHIFT_DR) begin
      if (select_idcode)
        dr[31:0] <= {tdi, dr[31:1]};
      else if (select_ring)
        dr <= {tdi, dr[56:1]};
      else if (select_bist)
        dr[7:0] <= {tdi, dr[7:1]};
      else
        dr[0] <= tdi;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring access handshake
  // ---------------------------------------------------------------------------
  // A scan sends its packet only if bit 56 was shifted in as 1 and its own
  // Capture-DR read busy as 0, so that a polling scan never sends, and a
  // scan that reports busy never sends even if the access ends during the
  // shift. The response is held by the ring side while ack is 1.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ring_idle_captured <= 1'b0;
    else if (state == CAPTURE_DR)
      ring_idle_captured <= ~ring_active;
  end

  assign send_packet = state == UPDATE_DR && select_ring && ring_idle_captured && dr[56];
  assign load_packet = (state == EXIT1_DR || state == EXIT2_DR) && tms && select_ring && ring_idle_captured && dr[56];

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ring_req <= 1'b0;
    else if (ring_req) begin
      if (ring_ack_sync)
        ring_req <= 1'b0;
    end else if (send_packet) begin
      ring_req <= 1'b1;
    end
  end

  // The packet has no reset, and it is loaded at the edge that enters
  // Update-DR, one edge before ring_req rises. A trst_n pulse then never
  // changes a packet that the ring master may take, not even one that races
  // the edge raising the request.
  always_ff @(posedge tck) begin
    if (!ring_req && load_packet)
      ring_packet <= dr[53:0];
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      response_q <= 56'd0;
    else if (ring_req && ring_ack_sync)
      response_q <= ring_response;
  end

  // ---------------------------------------------------------------------------
  // BIST start handshake
  // ---------------------------------------------------------------------------
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_req <= 1'b0;
    else if (bist_req) begin
      if (bist_ack_sync)
        bist_req <= 1'b0;
    end else if (state == UPDATE_DR && select_bist && dr[0] && !bist_ack_sync) begin
      bist_req <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_DR)
      tdo <= dr[0];
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else
      tdo <= 1'b0;
  end

  // The packet changes only on entering Update-DR of a scan that will send,
  // with no request up, so it stays still while ring_req is raised, at the
  // edge that raises it, and after trst_n cuts it, as the crossing to
  // ring_clk assumes. The condition is taken at the edge that made the
  // change, since a trst_n before the next edge moves the state to
  // Test-Logic-Reset.
  ap_ring_request_stable: assert property (
    @(posedge tck) !$stable(ring_packet) |->
      $past((state == EXIT1_DR || state == EXIT2_DR) && tms && select_ring && ring_idle_captured && dr[56] && !ring_req))
    else $error("TAP ring packet changed other than on entering Update-DR with no request up");

endmodule
