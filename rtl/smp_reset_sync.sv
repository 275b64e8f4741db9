// ===========================================================================
// smp_reset_sync.sv  Two-flop reset synchronizer with test bypass
// ===========================================================================

module smp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_n;
  logic sync_n;
  logic test_mode_n;

  // Assertion is also taken on a clock edge, so neighbours in this domain
  // see the reset change only after an edge.
  always_ff @(posedge clk) begin
    meta_n <= rst_in_n;
    sync_n <= meta_n;
  end

  // Test bypass: rst_out_n = test_mode ? rst_in_n : sync_n, built from kit
  // cells so that synthesis keeps it as one mux at this output. Folded into
  // the registers' reset gating instead, it leaves the raw reset in a
  // redundant term of every register's cone, which a crossing check cannot
  // close with test_mode held at 0.
  INVx1_ASAP7_75t_R u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_mux (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (sync_n),
    .Y  (rst_out_n)
  );

endmodule
