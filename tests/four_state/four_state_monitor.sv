// ===========================================================================
// four_state_monitor.sv  Unknown-value watch on one output after reset
// ===========================================================================

`timescale 1ns/1ps

module four_state_monitor #(
  parameter string NAME   = "output",
  parameter string RESET  = "rst_n",
  parameter int    WIDTH  = 1,
  parameter real   PERIOD = 1.0,
  // Rising edges after the assertion before the first sample. The reset
  // takes effect by the third edge, so the sample before the fourth is
  // the first that must be known.
  parameter int    SETTLE = 3
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] value,
  output int               samples,
  output int               unknown
);

  int  edges   = 0;
  bit  counting = 1'b0;

  initial begin
    samples = 0;
    unknown = 0;
  end

  // Counting starts at the first assertion, also from an unknown level
  always @(negedge reset_n)
    if (!counting) begin
      counting = 1'b1;
      edges    = 0;
    end

  always @(posedge clock)
    if (counting)
      edges++;

  // Sampled just before each rising edge, once the reset has taken effect
  always @(negedge clock) begin
    #(PERIOD * 0.4);
    if (counting && edges >= SETTLE) begin
      samples++;
      if ($isunknown(value)) begin
        if (unknown < 3)
          $display("FOUR STATE X %s (%s) at %0.3f ns, %0d edges after the assertion: %b",
                   NAME, RESET, $realtime, edges, value);
        unknown++;
      end
    end
  end

endmodule
