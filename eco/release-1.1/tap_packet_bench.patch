Release 1.1: the top bench's resets_min run sweeps trst_n across a TAP ring
access at three tck to ring_clk phases and checks every slice's CONTROL.
Applied with patch -p1 to a copy of the release 1.0 sources.

diff --git a/tb/smp_top_tests.svh b/tb/smp_top_tests.svh
index 7c62f2b..157c050 100644
--- a/tb/smp_top_tests.svh
+++ b/tb/smp_top_tests.svh
@@ -14,7 +14,7 @@
       "ring":         return 70_000;
       "bist":         return 70_000;
       "backpressure": return 20_000;
-      "resets_min":   return 360_000;
+      "resets_min":   return 1_800_000;
       "idle":         return 20_000;
       "two_of_eight": return 20_000;
       default:        return 10_000;
@@ -845,12 +845,12 @@
   // resets_min: every reset at its minimum length, alone and together, from
   // a random point of traffic, and in each cycle of a TAP-to-ring handshake
   // ---------------------------------------------------------------------------
-  // Each sending scan captures the answer to the access before it. With
-  // far set the accesses go to stop 9, which the ring master answers with an
-  // error without reaching clk; otherwise they read slice IDs and end with
-  // an error if the reset cut them. After trst_n the answer is gone.
-  task automatic handshake_sweep(input logic tap_side, input int first, input int last, input int step,
-                                 input logic far);
+  // ring_rst_n in chosen ring_clk cycles of TAP ring accesses. Each sending
+  // scan captures the answer to the access before it. With far set the
+  // accesses go to stop 9, which the ring master answers with an error
+  // without reaching clk; otherwise they read slice IDs and end with an error
+  // if the reset cut them.
+  task automatic handshake_sweep(input int first, input int last, input int step, input logic far);
     logic        busy;
     logic [55:0] answer;
     logic [55:0] request;
@@ -864,15 +864,8 @@
       fork
         begin
           @(tap_update);
-          if (tap_side) begin
-            repeat (offset) @(posedge tck);
-            #($urandom_range(20, 1) * 1ns);
-            tms = 1'b1;
-            tap_trst(10.0);
-          end else begin
-            repeat (offset) @(posedge ring_clk);
-            ring_reset(4);
-          end
+          repeat (offset) @(posedge ring_clk);
+          ring_reset(4);
         end
         tap_ring_scan(1'b1, request, busy, answer);
       join
@@ -881,12 +874,7 @@
       else if (check)
         tap_ring_check(answer, previous, answer[54] || far, answer[54] ? 32'd0 : SLICE_ID);
       previous = request;
-      check    = !tap_side;
-      if (tap_side) begin
-        @(negedge tck);
-        tap_moves(16'b0, 1);
-        tap_ir(IR_RING_ACCESS);
-      end
+      check    = 1'b1;
       tap_idle(10);
     end
     if (check) begin
@@ -895,6 +883,272 @@
     end
   endtask
 
+  // trst_n across a TAP ring access. ring_rises keeps the recent ring_clk
+  // rising edges, against which each cut is judged.
+  realtime ring_rises [$];
+
+  always @(posedge ring_clk) begin
+    ring_rises.push_back($realtime);
+    if (ring_rises.size() > 100)
+      void'(ring_rises.pop_front());
+  end
+
+  // RING_ACCESS scan that waits in Pause-DR, so that the edge leaving
+  // Update-DR can be placed at a chosen time after a ring_clk rising edge.
+  // Returns at that edge, with tck high.
+  task automatic tap_ring_scan_at(input logic [55:0] request, input real phase, output logic busy,
+                                  output logic [55:0] answer, output realtime update_time);
+    logic [56:0] data_in;
+    logic        bit_out;
+    logic        ignored;
+
+    data_in = {1'b1, request};
+    tap_moves(16'b001, 3);
+    for (int i = 0; i < 57; i++) begin
+      tap_clock(i == 56, data_in[i], bit_out);
+      if (i < 56)
+        answer[i] = bit_out;
+      else
+        busy = bit_out;
+    end
+    tap_clock(1'b0, 1'b0, ignored);
+
+    // Stop tck low in Pause-DR and restart it from a ring_clk edge
+    tck_run = 1'b0;
+    @(negedge tck);
+    @(posedge ring_clk);
+    #(phase * 1ns);
+    tck_run = 1'b1;
+    tap_clock(1'b1, 1'b0, ignored);
+    tap_clock(1'b1, 1'b0, ignored);
+    tms = 1'b0;
+    @(posedge tck);
+    update_time = $realtime;
+  endtask
+
+  // Outcome that the rule allows for a request up from rise to cut
+  typedef enum int {MUST_RUN, MAY_RUN, MUST_NOT_RUN} trst_rule_t;
+
+  function automatic trst_rule_t trst_rule(input realtime rise, input realtime cut);
+    realtime margin;
+    logic    held_at_edge;
+    logic    near_edge;
+
+    // ring_req rises at the tck edge that leaves Update-DR and falls with
+    // trst_n. The ring master samples it through two flops on ring_clk, so a
+    // request that was up at some ring_clk rising edge is taken and must run
+    // whole, and one that was up at none must not run. The 1 ns margin each
+    // side of an edge allows for the netlist's delays, and there either
+    // outcome is right, but only whole.
+    margin       = 1.0;
+    held_at_edge = 1'b0;
+    near_edge    = 1'b0;
+    foreach (ring_rises[i]) begin
+      if (ring_rises[i] >= rise + margin && ring_rises[i] <= cut - margin)
+        held_at_edge = 1'b1;
+      if (ring_rises[i] > rise - margin && ring_rises[i] < cut + margin)
+        near_edge = 1'b1;
+    end
+    if (held_at_edge)
+      return MUST_RUN;
+    if (near_edge)
+      return MAY_RUN;
+    return MUST_NOT_RUN;
+  endfunction
+
+  task automatic trst_sweep();
+    real         phases        [3];
+    real         delays        [$];
+    real         tck_period;
+    real         busy_bound;
+    real         length;
+    realtime     rise;
+    realtime     cut;
+    realtime     previous_rise;
+    trst_rule_t  rule;
+    logic [55:0] request;
+    logic [55:0] read_request;
+    logic [55:0] answer;
+    logic        busy;
+    logic        got           [SLICES];
+    logic        error         [SLICES];
+    logic [31:0] control       [SLICES];
+    logic        ran;
+    logic        pending;
+    logic [31:0] pending_value;
+    int          target;
+    int          first_target;
+    int          point;
+    int          errors_before;
+    int          runs          [3];
+    int          ran_runs      [3];
+    int          totals        [3];
+    int          ran_totals    [3];
+
+    // Update-DR at these times after a ring_clk rising edge, so that the
+    // next edge comes 0.5 ns (inside the margin), 3.8 and 7.2 ns after the
+    // request rises. With cuts on whole ns the three give a grid of 0.3 to
+    // 0.4 ns against the edges.
+    phases = '{9.5, 6.2, 2.8};
+
+    // Finely through the first four ring_clk cycles, then once a tck cycle
+    // until after the response is latched and busy has fallen
+    for (int d = 1; d <= 40; d++)
+      delays.push_back(real'(d));
+    for (int k = 1; k <= 13; k++)
+      delays.push_back(40.006 * k + ((k % 2) ? 10.0 : 30.0));
+
+    // A request still in the synchronizer is taken within three ring_clk
+    // cycles of trst_n (30 ns). Its trip round the loop then takes about 26
+    // ring_clk cycles: the stop's 8 with a 1 ns clk, 9 more for its two
+    // clk-side handshake legs of up to three 16 ns cycles, and 9 registers
+    // round the loop. Ack and busy fall two cycles later, and busy reaches
+    // the TAP through two tck flops and the capture edge (120 ns). That is
+    // about 430 ns, which 600 ns covers with margin.
+    busy_bound = 600.0;
+
+    // clk runs at 16 ns, and only while an access may need it, to save time
+    clk_period = 16.0;
+    @(posedge tck);
+    previous_rise = $realtime;
+    @(posedge tck);
+    tck_period = $realtime - previous_rise;
+    @(negedge tck);
+
+    clk_run = 1'b1;
+    for (int k = 0; k < SLICES; k++)
+      ring_expect(1'b0, 4'(k), REG_CONTROL, 32'd0, 1'b0, 32'd1, 32'hFFFF_FFFF);
+    tap_ir(IR_RING_ACCESS);
+    clk_run = 1'b0;
+
+    foreach (totals[i]) begin
+      totals[i]     = 0;
+      ran_totals[i] = 0;
+    end
+    pending      = 1'b0;
+    point        = 0;
+    first_target = $urandom_range(SLICES - 1, 0);
+    foreach (phases[p]) begin
+      foreach (runs[i]) begin
+        runs[i]     = 0;
+        ran_runs[i] = 0;
+      end
+      errors_before = errors;
+      foreach (delays[j]) begin
+
+        // Swept write of 0 into one CONTROL, every other one holding 1. A
+        // cleared packet (a read of slice 0 register 0) or one cut short
+        // leaves the target at 1, and a packet with stop bits of another
+        // slice clears that slice's CONTROL.
+        target  = (first_target + point) % SLICES;
+        request = ring_request(1'b1, RING_BLOCK, 4'(target), REG_CONTROL, 32'd0);
+        tap_ring_scan_at(request, phases[p], busy, answer, rise);
+        clk_run = 1'b1;
+        if (busy)
+          fail($sformatf("TAP busy at the swept write of point %0d", point));
+        else if (pending)
+          tap_ring_check(answer, read_request, 1'b0, pending_value);
+
+        // trst_n, held 10 ns unless its release would fall just before a
+        // tck rising edge
+        #(delays[j] * 1ns);
+        tms    = 1'b1;
+        cut    = $realtime;
+        length = 10.0;
+        for (realtime rising = rise; rising < cut + 20.0; rising += tck_period)
+          if (rising > cut + 7.0 && rising < cut + 13.0)
+            length = rising + 3.0 - cut;
+        tap_trst(length);
+        rule = trst_rule(rise, cut);
+
+        fork
+          // TAP back to RING_ACCESS. The cut access must have ended by the
+          // bound, and the response register must still read 0, since the
+          // response of a cut access is discarded. A read of the target is
+          // then sent.
+          begin
+            @(negedge tck);
+            tap_moves(16'b0, 1);
+            tap_ir(IR_RING_ACCESS);
+            while ($realtime < cut + busy_bound)
+              tap_idle(1);
+            read_request = ring_request(1'b0, RING_BLOCK, 4'(target), REG_CONTROL, 32'd0);
+            tap_ring_scan(1'b1, read_request, busy, answer);
+            if (answer !== 56'd0)
+              fail($sformatf("first RING_ACCESS capture after trst_n %0.3f ns after ring_req rose read %h, want 0",
+                             cut - rise, answer));
+            if (busy) begin
+              fail($sformatf("TAP busy %0.1f ns after trst_n, over the bound of %0.1f ns", $realtime - cut,
+                             busy_bound));
+              tap_ring_wait(busy, answer);
+              tap_ring_scan(1'b1, read_request, busy, answer);
+            end
+          end
+
+          // Every CONTROL over the outside ring. These reads start after the
+          // three cycles in which the master can still take the request, so
+          // they queue behind the cut access.
+          begin
+            repeat (4) @(posedge ring_clk);
+            for (int k = 0; k < SLICES; k++)
+              ring_access(1'b0, 4'(k), REG_CONTROL, 32'd0, got[k], error[k], control[k]);
+          end
+        join
+
+        // Outcome against the rule
+        ran = 1'b0;
+        for (int k = 0; k < SLICES; k++)
+          if (!got[k] || error[k])
+            fail($sformatf("outside read of slice %0d CONTROL: answer %b, err %b", k, got[k], error[k]));
+          else if (k == target && control[k] === 32'd0)
+            ran = 1'b1;
+          else if (control[k] !== 32'd1)
+            fail($sformatf("slice %0d CONTROL reads %h after trst_n %0.3f ns after ring_req rose, with the write for slice %0d",
+                           k, control[k], cut - rise, target));
+        if (rule == MUST_RUN && !ran)
+          fail($sformatf("trst_n %0.3f ns after ring_req rose: the write to slice %0d CONTROL did not run, though ring_req was up at a ring_clk edge",
+                         cut - rise, target));
+        if (rule == MUST_NOT_RUN && ran)
+          fail($sformatf("trst_n %0.3f ns after ring_req rose: the write to slice %0d CONTROL ran, though ring_req was up at no ring_clk edge",
+                         cut - rise, target));
+        runs[rule]++;
+        if (ran)
+          ran_runs[rule]++;
+        pending       = 1'b1;
+        pending_value = ran ? 32'd0 : 32'd1;
+
+        // Every CONTROL back to 1, queued behind the TAP read
+        fork
+          tap_idle(12);
+          begin
+            repeat (4) @(posedge ring_clk);
+            for (int k = 0; k < SLICES; k++)
+              if (got[k] && control[k] !== 32'd1)
+                ring_expect(1'b1, 4'(k), REG_CONTROL, 32'd1, 1'b0, 32'd0, 32'd0);
+          end
+        join
+        clk_run = 1'b0;
+        point++;
+      end
+
+      $display("trst_n sweep: update %0.1f ns after a ring_clk edge, %0d points: %0d must run (%0d ran), %0d either (%0d ran), %0d must not run (%0d ran), %0d errors",
+               phases[p], delays.size(), runs[MUST_RUN], ran_runs[MUST_RUN], runs[MAY_RUN], ran_runs[MAY_RUN],
+               runs[MUST_NOT_RUN], ran_runs[MUST_NOT_RUN], errors - errors_before);
+      foreach (runs[i]) begin
+        totals[i]     += runs[i];
+        ran_totals[i] += ran_runs[i];
+      end
+    end
+
+    clk_run = 1'b1;
+    tap_ring_wait(busy, answer);
+    tap_ring_check(answer, read_request, 1'b0, pending_value);
+    $display("trst_n sweep: %0d points, %0d ran and %0d did not; must run %0d, either %0d (%0d ran), must not run %0d",
+             point, ran_totals[0] + ran_totals[1] + ran_totals[2], point - ran_totals[0] - ran_totals[1] - ran_totals[2],
+             totals[MUST_RUN], totals[MAY_RUN], ran_totals[MAY_RUN], totals[MUST_NOT_RUN]);
+    clk_period = clk_nominal;
+  endtask
+
   task automatic test_resets_min();
 
     load_all_slots(8'hFF);
@@ -982,21 +1236,17 @@
 
     // Each cycle of a TAP-to-ring handshake, with the ring side and then the
     // TAP side reset. To keep the run short, clk stands still while the ring
-    // side is swept with accesses that do not reach it, and runs at 8 ns for
-    // the TAP side, whose reset can turn the packet in flight into a read of
-    // slice 0.
+    // side is swept with accesses that do not reach it, and runs at 16 ns
+    // during the TAP side's accesses only.
     note("Each cycle of a TAP-to-ring handshake, with the ring side and then the TAP side reset");
     drain(4000);
     fsw_on  = 1'b0;
     wait_edges(20);
     clk_run = 1'b0;
-    handshake_sweep(1'b0, 0, 39, 1, 1'b1);
-    clk_period = 8.0;
-    clk_run    = 1'b1;
-    handshake_sweep(1'b1, 0, 8, 1, 1'b1);
-    clk_period = clk_nominal;
-    fsw_on     = 1'b1;
-    handshake_sweep(1'b0, 8, 16, 8, 1'b0);
+    handshake_sweep(0, 39, 1, 1'b1);
+    trst_sweep();
+    fsw_on = 1'b1;
+    handshake_sweep(8, 16, 8, 1'b0);
     tap_ring_expect(ring_request(1'b0, RING_BLOCK, SPINE_STOP, REG_ID, 32'd0), 1'b0, SPINE_ID);
     random_traffic(5, 10);
     wait_edges(200);
