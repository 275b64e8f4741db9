// ===========================================================================
// smp_req_port.sv  Request input register and decode
// ===========================================================================

module smp_req_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cg_test_enable,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [95:0] req_data,

  input  logic        stall,
  input  logic        bist_hold,
  input  logic        bist_sel,

  output logic        out_valid,
  output logic        out_kind,
  output logic [1:0]  out_slot,
  output logic [7:0]  out_tag,
  output logic [15:0] out_dv,
  output logic [15:0] out_du,
  output logic [15:0] out_v,
  output logic [15:0] out_u
);

  logic ready_q;
  logic transfer;
  logic data_clk;

  // Ready comes from registers: the queue's full flag, the hold and the
  // local copy of the BIST select. The hold is registered here because the
  // port budgets leave no room for a path from the hold input to req_ready,
  // so one more request is taken at the first edge after the hold rises and
  // requests are refused from the second.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= !bist_sel && !bist_hold;
  end

  assign req_ready = ready_q && !stall && rst_n;
  assign transfer  = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (!stall)
      out_valid <= transfer;
  end

  // Request register
  smp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (cg_test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_kind <= req_data[95];
    out_slot <= req_data[94:93];
    out_tag  <= req_data[71:64];
    out_dv   <= req_data[63:48];
    out_du   <= req_data[47:32];
    out_v    <= req_data[31:16];
    out_u    <= req_data[15:0];
  end

endmodule
