Release 1.1: the TAP's ring packet register loses its trst_n reset and is
loaded on entering Update-DR, one tck edge before the ring request rises, so
that a TAP reset never changes a packet that the ring master may take.
Applied with patch -p1 to a copy of the release 1.0 sources.

--- a/rtl/smp_tap.sv
+++ b/rtl/smp_tap.sv
@@ -65,6 +65,8 @@
   logic        select_idcode;
   logic        select_ring;
   logic        select_bist;
+  logic        send_packet;
+  logic        load_packet;
 
   // ---------------------------------------------------------------------------
   // Synchronizers
@@ -194,19 +196,29 @@
       ring_idle_captured <= ~ring_active;
   end
 
+  assign send_packet = state == UPDATE_DR && select_ring && ring_idle_captured && dr[56];
+  assign load_packet = (state == EXIT1_DR || state == EXIT2_DR) && tms && select_ring && ring_idle_captured && dr[56];
+
   always_ff @(posedge tck or negedge trst_n) begin
-    if (!trst_n) begin
-      ring_req    <= 1'b0;
-      ring_packet <= 54'd0;
-    end else if (ring_req) begin
+    if (!trst_n)
+      ring_req <= 1'b0;
+    else if (ring_req) begin
       if (ring_ack_sync)
         ring_req <= 1'b0;
-    end else if (state == UPDATE_DR && select_ring && ring_idle_captured && dr[56]) begin
-      ring_req    <= 1'b1;
-      ring_packet <= dr[53:0];
+    end else if (send_packet) begin
+      ring_req <= 1'b1;
     end
   end
 
+  // The packet has no reset, and it is loaded at the edge that enters
+  // Update-DR, one edge before ring_req rises. A trst_n pulse then never
+  // changes a packet that the ring master may take, not even one that races
+  // the edge raising the request.
+  always_ff @(posedge tck) begin
+    if (!ring_req && load_packet)
+      ring_packet <= dr[53:0];
+  end
+
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n)
       response_q <= 56'd0;
@@ -242,11 +254,11 @@
       tdo <= 1'b0;
   end
 
-  // The packet stays still while ring_req is raised, as the crossing to
-  // ring_clk assumes. A trst_n pulse between two tck edges clears both, so
-  // an edge at which ring_req has fallen is not judged.
+  // The packet changes only on entering Update-DR with no request up, so it
+  // stays still while ring_req is raised, at the edge that raises it, and
+  // after trst_n cuts it, as the crossing to ring_clk assumes.
   ap_ring_request_stable: assert property (
-    @(posedge tck) disable iff (!trst_n) ring_req |=> !ring_req || $stable(ring_packet))
-    else $error("TAP ring packet changed while ring_req was raised");
+    @(posedge tck) !$stable(ring_packet) |-> state == UPDATE_DR && !ring_req)
+    else $error("TAP ring packet changed other than on entering Update-DR with no request up");
 
 endmodule
