diff -ruN a/rtl/link_core_control.v b/rtl/link_core_control.v
--- a/rtl/link_core_control.v
+++ b/rtl/link_core_control.v
@@ -16,62 +16,79 @@
   wire core_ack_sync;
   wire link_request_sync;
   wire overflow_toggle_sync;
+  reg  request_pending;
+  reg  cleared;
   reg  overflow_toggle_seen;
 
+  // The request and acknowledge copies and the toggle copy hold through the
+  // core reset and go on following their sources.
   bit_synchronizer u_core_ack_sync (
     .clock    (clock),
-    .reset_n  (reset_n),
+    .reset_n  (1'b1),
     .data_in  (core_ack_in),
     .data_out (core_ack_sync)
   );
 
   bit_synchronizer u_link_request_sync (
     .clock    (clock),
-    .reset_n  (reset_n),
+    .reset_n  (1'b1),
     .data_in  (link_request_in),
     .data_out (link_request_sync)
   );
 
   bit_synchronizer u_overflow_sync (
     .clock    (clock),
-    .reset_n  (reset_n),
+    .reset_n  (1'b1),
     .data_in  (overflow_toggle_in),
     .data_out (overflow_toggle_sync)
   );
 
   // UNIT RESET HANDSHAKE
-  // A core reset raises the request until the link side acknowledges it, and
-  // the core side runs only once that acknowledge has fallen again.
+  // Each request and acknowledge pair moves as a four-phase handshake that no
+  // reset disturbs. A core reset only stops the core side and marks a request
+  // as pending. The request rises once the acknowledge of the previous one is
+  // seen low, and the pending mark clears once the request is up with that
+  // acknowledge low, so only a later acknowledge ends it. A request dropped
+  // while still pending is raised again.
   // The core pointers are cleared only while the link side is seen stopped,
-  // never by the core reset, because the link side reads their copies until
-  // it sees the request. Neither the request nor the acknowledge of a link
-  // request is released before the link pointers are seen at zero, since a
-  // release can overtake a pointer on its own synchronizer.
+  // and neither the request nor the acknowledge of a link request is released
+  // before the link pointers are seen at zero, since a release can overtake a
+  // pointer on its own synchronizer. After a stop the core side runs again
+  // only once it has cleared, since a request can come and go unanswered.
   wire link_stopped = core_ack_sync | link_request_sync;
+  wire request_drop = core_ack_sync & fifo_clear & link_pointers_zero;
 
+  // An unknown reset at the first edge of a simulation takes the reset branch, since
+  // the request has no reset value of its own to recover from.
   always @(posedge clock) begin
-    if (!reset_n) begin
-      core_request <= 1'b1;
-      link_ack     <= 1'b0;
-      fifo_run     <= 1'b0;
-      fifo_clear   <= 1'b0;
+    if (reset_n) begin
+      request_pending <= request_pending & ~(core_request & ~core_ack_sync);
+      core_request    <= core_request ? ~request_drop : (request_pending & ~core_ack_sync);
+      fifo_run        <= ~request_pending & ~core_request & ~core_ack_sync & ~link_request_sync & ~link_ack
+                         & (fifo_run | cleared);
+      cleared         <= fifo_clear | (cleared & ~fifo_run);
     end else begin
-      core_request <= core_request & ~(core_ack_sync & fifo_clear & link_pointers_zero);
-      link_ack     <= link_ack ? (link_request_sync | ~link_pointers_zero) : (link_request_sync & fifo_clear);
-      fifo_run     <= ~core_request & ~core_ack_sync & ~link_request_sync & ~link_ack;
-      fifo_clear   <= link_stopped;
+      request_pending <= 1'b1;
+      core_request    <= core_request | ~core_ack_sync;
+      fifo_run        <= 1'b0;
+      cleared         <= 1'b0;
     end
   end
 
+  always @(posedge clock) begin
+    link_ack   <= link_ack ? (link_request_sync | ~link_pointers_zero) : (link_request_sync & fifo_clear);
+    fifo_clear <= link_stopped;
+  end
+
   // LINK FAULT
   // A link reset counts as a fault only when it finds the core side running.
+  // The toggle copy taken during a core reset is the reference afterwards.
   always @(posedge clock) begin
+    overflow_toggle_seen <= overflow_toggle_sync;
     if (!reset_n) begin
-      overflow_toggle_seen <= 1'b0;
-      fault_event          <= 1'b0;
+      fault_event <= 1'b0;
     end else begin
-      overflow_toggle_seen <= overflow_toggle_sync;
-      fault_event          <= (fifo_run & link_request_sync) | (overflow_toggle_sync ^ overflow_toggle_seen);
+      fault_event <= (fifo_run & link_request_sync) | (overflow_toggle_sync ^ overflow_toggle_seen);
     end
   end
 
diff -ruN a/rtl/link_side_control.v b/rtl/link_side_control.v
--- a/rtl/link_side_control.v
+++ b/rtl/link_side_control.v
@@ -14,41 +14,51 @@
 
   wire link_ack_sync;
   wire core_request_sync;
+  reg  request_pending;
+  reg  cleared;
 
   bit_synchronizer u_link_ack_sync (
     .clock    (clock),
-    .reset_n  (reset_n),
+    .reset_n  (1'b1),
     .data_in  (link_ack_in),
     .data_out (link_ack_sync)
   );
 
   bit_synchronizer u_core_request_sync (
     .clock    (clock),
-    .reset_n  (reset_n),
+    .reset_n  (1'b1),
     .data_in  (core_request_in),
     .data_out (core_request_sync)
   );
 
   // UNIT RESET HANDSHAKE
-  // The mirror of the core half. The link pointers are cleared only while the
-  // core side is seen stopped, and no release goes out before the core
-  // pointers are seen at zero.
+  // The mirror of the core half. The link side is up once its own request
+  // has ended, and stays up through every core reset.
   wire core_stopped = link_ack_sync | core_request_sync;
+  wire request_drop = link_ack_sync & fifo_clear & core_pointers_zero;
 
+  // An unknown reset at the first edge of a simulation takes the reset branch, since
+  // the request has no reset value of its own to recover from.
   always @(posedge clock) begin
-    if (!reset_n) begin
-      link_request <= 1'b1;
-      core_ack     <= 1'b0;
-      link_up      <= 1'b0;
-      fifo_run     <= 1'b0;
-      fifo_clear   <= 1'b0;
+    if (reset_n) begin
+      request_pending <= request_pending & ~(link_request & ~link_ack_sync);
+      link_request    <= link_request ? ~request_drop : (request_pending & ~link_ack_sync);
+      link_up         <= ~request_pending & ~link_request & ~link_ack_sync;
+      fifo_run        <= ~request_pending & ~link_request & ~link_ack_sync & ~core_request_sync & ~core_ack
+                         & (fifo_run | cleared);
+      cleared         <= fifo_clear | (cleared & ~fifo_run);
     end else begin
-      link_request <= link_request & ~(link_ack_sync & fifo_clear & core_pointers_zero);
-      core_ack     <= core_ack ? (core_request_sync | ~core_pointers_zero) : (core_request_sync & fifo_clear);
-      link_up      <= ~link_request & ~link_ack_sync;
-      fifo_run     <= ~link_request & ~link_ack_sync & ~core_request_sync & ~core_ack;
-      fifo_clear   <= core_stopped;
+      request_pending <= 1'b1;
+      link_request    <= link_request | ~link_ack_sync;
+      link_up         <= 1'b0;
+      fifo_run        <= 1'b0;
+      cleared         <= 1'b0;
     end
   end
 
+  always @(posedge clock) begin
+    core_ack   <= core_ack ? (core_request_sync | ~core_pointers_zero) : (core_request_sync & fifo_clear);
+    fifo_clear <= core_stopped;
+  end
+
 endmodule
