diff -ruN a/rtl/link_core_control.v b/rtl/link_core_control.v
--- a/rtl/link_core_control.v
+++ b/rtl/link_core_control.v
@@ -45,16 +45,19 @@
 
   // UNIT RESET HANDSHAKE
   // Each request and acknowledge pair moves as a four-phase handshake that no
-  // reset disturbs. A core reset only stops the core side and marks a request
-  // as pending. The request rises once the acknowledge of the previous one is
-  // seen low, and the pending mark clears once the request is up with that
-  // acknowledge low, so only a later acknowledge ends it. A request dropped
-  // while still pending is raised again.
+  // reset disturbs. A core reset only stops the core side, and while the
+  // request is down it marks a request as pending. The request rises once the
+  // acknowledge of the previous one is seen low, and the pending mark clears
+  // once the request is up with that acknowledge low, in the reset or after
+  // it, so only a later acknowledge ends it. A request dropped while still
+  // pending is raised again.
   // The core pointers are cleared only while the link side is seen stopped,
   // and neither the request nor the acknowledge of a link request is released
   // before the link pointers are seen at zero, since a release can overtake a
-  // pointer on its own synchronizer. After a stop the core side runs again
-  // only once it has cleared, since a request can come and go unanswered.
+  // pointer on its own synchronizer. For the same reason the acknowledge of a
+  // link request also waits for the overflow toggle's copy to show the link
+  // reset's clear. After a stop the core side runs again only once it has
+  // cleared, since a request can come and go unanswered.
   wire link_stopped = core_ack_sync | link_request_sync;
   wire request_drop = core_ack_sync & fifo_clear & link_pointers_zero;
 
@@ -68,7 +71,7 @@
                          & (fifo_run | cleared);
       cleared         <= fifo_clear | (cleared & ~fifo_run);
     end else begin
-      request_pending <= 1'b1;
+      request_pending <= ~core_request | (request_pending & core_ack_sync);
       core_request    <= core_request | ~core_ack_sync;
       fifo_run        <= 1'b0;
       cleared         <= 1'b0;
@@ -76,19 +79,22 @@
   end
 
   always @(posedge clock) begin
-    link_ack   <= link_ack ? (link_request_sync | ~link_pointers_zero) : (link_request_sync & fifo_clear);
+    link_ack   <= link_ack ? (link_request_sync | ~link_pointers_zero | overflow_toggle_sync)
+                           : (link_request_sync & fifo_clear);
     fifo_clear <= link_stopped;
   end
 
   // LINK FAULT
   // A link reset counts as a fault only when it finds the core side running.
-  // The toggle copy taken during a core reset is the reference afterwards.
+  // A change of the toggle's copy counts only while the core side runs, since
+  // a link reset clears the toggle too, and the core side stays stopped until
+  // the copy shows that clear.
   always @(posedge clock) begin
     overflow_toggle_seen <= overflow_toggle_sync;
     if (!reset_n) begin
       fault_event <= 1'b0;
     end else begin
-      fault_event <= (fifo_run & link_request_sync) | (overflow_toggle_sync ^ overflow_toggle_seen);
+      fault_event <= fifo_run & (link_request_sync | (overflow_toggle_sync ^ overflow_toggle_seen));
     end
   end
 
diff -ruN a/rtl/link_receiver.v b/rtl/link_receiver.v
--- a/rtl/link_receiver.v
+++ b/rtl/link_receiver.v
@@ -83,7 +83,8 @@
 
   // POINTERS
   // No reset. The unit reset clears the pointer once the core side has
-  // stopped, and at power-on too, since both requests leave reset high.
+  // stopped. The power-on resets start that handshake, which completes from
+  // whatever values its registers take.
   always @(posedge clock) begin
     read_pointer_binary <= gray_to_binary(read_pointer_sync);
     write_pointer       <= write_pointer_next;
diff -ruN a/rtl/link_side_control.v b/rtl/link_side_control.v
--- a/rtl/link_side_control.v
+++ b/rtl/link_side_control.v
@@ -48,7 +48,7 @@
                          & (fifo_run | cleared);
       cleared         <= fifo_clear | (cleared & ~fifo_run);
     end else begin
-      request_pending <= 1'b1;
+      request_pending <= ~link_request | (request_pending & link_ack_sync);
       link_request    <= link_request | ~link_ack_sync;
       link_up         <= 1'b0;
       fifo_run        <= 1'b0;
diff -ruN a/rtl/link_transmitter.v b/rtl/link_transmitter.v
--- a/rtl/link_transmitter.v
+++ b/rtl/link_transmitter.v
@@ -58,7 +58,8 @@
 
   // POINTERS
   // No reset. The unit reset clears the pointer once the core side has
-  // stopped, and at power-on too, since both requests leave reset high.
+  // stopped. The power-on resets start that handshake, which completes from
+  // whatever values its registers take.
   always @(posedge clock) begin
     write_pointer_binary <= gray_to_binary(write_pointer_sync);
     read_pointer         <= read_pointer_next;
diff -ruN a/rtl/rx_lookup.v b/rtl/rx_lookup.v
--- a/rtl/rx_lookup.v
+++ b/rtl/rx_lookup.v
@@ -73,7 +73,8 @@
 
   // POINTERS
   // No reset. The unit reset clears the pointer once the link side has
-  // stopped, and at power-on too, since both requests leave reset high.
+  // stopped. The power-on resets start that handshake, which completes from
+  // whatever values its registers take.
   always @(posedge clock) begin
     write_pointer_binary <= gray_to_binary(write_pointer_sync);
     read_pointer         <= read_pointer_next;
diff -ruN a/rtl/tx_packer.v b/rtl/tx_packer.v
--- a/rtl/tx_packer.v
+++ b/rtl/tx_packer.v
@@ -63,7 +63,8 @@
 
   // POINTERS
   // No reset. The unit reset clears the pointer once the link side has
-  // stopped, and at power-on too, since both requests leave reset high.
+  // stopped. The power-on resets start that handshake, which completes from
+  // whatever values its registers take.
   always @(posedge clock) begin
     read_pointer_binary <= gray_to_binary(read_pointer_sync);
     write_pointer       <= write_pointer_next;
