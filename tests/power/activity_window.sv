// ===========================================================================
// activity_window.sv  Switching activity of a bench in one window
// ===========================================================================

`timescale 1ns/1ps

// A second root beside a testbench. It traces the design under test
// (ACTIVITY_SCOPE) from +activity_from_ns on, and ends the run at
// +activity_to_ns. With no +activity plusarg it does nothing.
`ifndef ACTIVITY_SCOPE
`define ACTIVITY_SCOPE smp_top_tb.dut
`endif

module activity_window;

  string  file_name;
  longint from_ns = 0;
  longint to_ns   = 0;
  logic   active  = 1'b0;

  initial begin
    if ($value$plusargs("activity=%s", file_name)) begin
      void'($value$plusargs("activity_from_ns=%d", from_ns));
      void'($value$plusargs("activity_to_ns=%d", to_ns));
      active = 1'b1;
      #(from_ns * 1ns);
      $dumpfile(file_name);
      $dumpvars(0, `ACTIVITY_SCOPE);
      if (to_ns > from_ns) begin
        #((to_ns - from_ns) * 1ns);
        $finish;
      end
    end
  end

  // The tracer counts from the first dump on, but reports the whole run as
  // its duration, so the window is printed for the conversion
  final
    if (active)
      $display("ACTIVITY window_ns %0d %0d", from_ns, longint'($time));

endmodule
