diff --git a/rtl/axi_slave.v b/rtl/axi_slave.v
index 107c960..04258ca 100644
--- a/rtl/axi_slave.v
+++ b/rtl/axi_slave.v
@@ -3,7 +3,7 @@ module axi_slave #(
   parameter SPINS_PER_TILE = 64,
   parameter TILE_COUNT     = 4,
   parameter RELEASE_MAJOR  = 8'd1,
-  parameter RELEASE_MINOR  = 8'd2
+  parameter RELEASE_MINOR  = 8'd3
 ) (
   input  wire        clock,
   input  wire        reset_n,
@@ -28,6 +28,7 @@ module axi_slave #(
   output wire [1:0]  s_axi_rresp,
 
   // CORE HANDOVER
+  input  wire        core_reset_n,  // core reset on axi_clk
   input  wire        core_up,
   input  wire        core_idle,
   output reg         request_valid,
@@ -75,18 +76,21 @@ module axi_slave #(
   wire r_done  = rvalid & s_axi_rready;
 
   // LAUNCH
+  // The core reset's own synchronizer on axi_clk stops the slave at the first
+  // edge after the fall, one axi_clk edge before core_up shows it.
+  wire core_available = core_up & core_reset_n;
   wire write_waiting = aw_held & w_held;
   wire access_waiting = write_waiting | ar_held;
   wire channel_free = ~outstanding & ~bvalid & ~rvalid;
-  wire launch = channel_free & access_waiting & core_up & core_idle;
+  wire launch = channel_free & access_waiting & core_available & core_idle;
   wire launch_write = launch & write_waiting;
   wire launch_read = launch & ~write_waiting;
 
   // An access accepted just before a core reset is answered here with SLVERR.
-  wire cut = channel_free & access_waiting & ~core_up;
+  wire cut = channel_free & access_waiting & ~core_available;
   wire cut_write = cut & write_waiting;
   wire cut_read = cut & ~write_waiting;
-  wire cut_outstanding = outstanding & ~core_up;
+  wire cut_outstanding = outstanding & ~core_available;
   wire answer = outstanding & response_valid;
 
   // IDENTIFICATION
@@ -144,9 +148,9 @@ module axi_slave #(
       wready  <= 1'b0;
       arready <= 1'b0;
     end else begin
-      awready <= core_up & ~aw_held_next;
-      wready  <= core_up & ~w_held_next;
-      arready <= core_up & ~ar_held_next;
+      awready <= core_available & ~aw_held_next;
+      wready  <= core_available & ~w_held_next;
+      arready <= core_available & ~ar_held_next;
     end
   end
 
diff --git a/rtl/ising_core.v b/rtl/ising_core.v
index 9ac0b20..27c4921 100644
--- a/rtl/ising_core.v
+++ b/rtl/ising_core.v
@@ -51,20 +51,22 @@ module ising_core (
   wire core_reset_n;
   wire axi_reset_n;
   wire link_reset_n;
+  wire core_reset_axi_n;
   wire tile_reset_n;
 
   reset_control u_reset (
-    .core_clk     (core_clk),
-    .axi_clk      (axi_clk),
-    .link_clk     (link_clk),
-    .core_rst_n   (core_rst_n),
-    .axi_rst_n    (axi_rst_n),
-    .link_rst_n   (link_rst_n),
-    .test_mode    (test_mode),
-    .core_reset_n (core_reset_n),
-    .axi_reset_n  (axi_reset_n),
-    .link_reset_n (link_reset_n),
-    .tile_reset_n (tile_reset_n)
+    .core_clk         (core_clk),
+    .axi_clk          (axi_clk),
+    .link_clk         (link_clk),
+    .core_rst_n       (core_rst_n),
+    .axi_rst_n        (axi_rst_n),
+    .link_rst_n       (link_rst_n),
+    .test_mode        (test_mode),
+    .core_reset_n     (core_reset_n),
+    .axi_reset_n      (axi_reset_n),
+    .link_reset_n     (link_reset_n),
+    .core_reset_axi_n (core_reset_axi_n),
+    .tile_reset_n     (tile_reset_n)
   );
 
   // AXI4-LITE SLAVE
@@ -105,6 +107,7 @@ module ising_core (
     .s_axi_rready        (s_axi_rready),
     .s_axi_rdata         (s_axi_rdata),
     .s_axi_rresp         (s_axi_rresp),
+    .core_reset_n        (core_reset_axi_n),
     .core_up             (core_up),
     .core_idle           (core_idle),
     .request_valid       (request_valid),
@@ -223,7 +226,6 @@ module ising_core (
   wire        has_trial;
   wire        last_of_step;
   wire        trial_started;
-  wire        temperature_update;
   wire [15:0] temperature;
 
   schedule u_schedule (
@@ -237,7 +239,6 @@ module ising_core (
     .read_data          (schedule_read_data),
     .start              (start & ~running),
     .trial_started      (trial_started),
-    .temperature_update (temperature_update),
     .has_trial          (has_trial),
     .last_of_step       (last_of_step),
     .temperature        (temperature)
@@ -293,7 +294,6 @@ module ising_core (
     .has_trial          (has_trial),
     .last_of_step       (last_of_step),
     .trial_started      (trial_started),
-    .temperature_update (temperature_update),
     .cand_valid         (cand_valid),
     .cand_spin          (cand_spin),
     .cand_value         (cand_value),
diff --git a/rtl/link_adapter.v b/rtl/link_adapter.v
index 7da3e8e..9d88a3c 100644
--- a/rtl/link_adapter.v
+++ b/rtl/link_adapter.v
@@ -40,14 +40,18 @@ module link_adapter (
   wire        core_request;
   wire        link_ack;
   wire        core_fifo_run;
+  wire        core_fifo_clear;
   wire        link_request;
   wire        core_ack;
   wire        link_up;
   wire        link_fifo_run;
+  wire        link_fifo_clear;
   wire        overflow_toggle;
 
   wire [6:0]  rx_write_pointer_gray;
   wire [6:0]  rx_read_pointer_gray;
+  wire        rx_write_pointer_zero;
+  wire        rx_read_pointer_zero;
   wire        rx_write_enable;
   wire [5:0]  rx_write_address;
   wire [31:0] rx_write_data;
@@ -57,6 +61,8 @@ module link_adapter (
 
   wire [6:0]  tx_write_pointer_gray;
   wire [6:0]  tx_read_pointer_gray;
+  wire        tx_write_pointer_zero;
+  wire        tx_read_pointer_zero;
   wire        tx_write_enable;
   wire [5:0]  tx_write_address;
   wire [31:0] tx_write_data;
@@ -71,27 +77,32 @@ module link_adapter (
   wire        push_value;
 
   // UNIT RESET
+  // Each side checks its synchronized copies of the other side's pointers.
   link_core_control u_core_control (
     .clock              (core_clk),
     .reset_n            (core_reset_n),
     .core_ack_in        (core_ack),
     .link_request_in    (link_request),
     .overflow_toggle_in (overflow_toggle),
+    .link_pointers_zero (rx_write_pointer_zero & tx_read_pointer_zero),
     .core_request       (core_request),
     .link_ack           (link_ack),
     .fifo_run           (core_fifo_run),
+    .fifo_clear         (core_fifo_clear),
     .fault_event        (link_fault_event)
   );
 
   link_side_control u_link_control (
-    .clock           (link_clk),
-    .reset_n         (link_reset_n),
-    .link_ack_in     (link_ack),
-    .core_request_in (core_request),
-    .link_request    (link_request),
-    .core_ack        (core_ack),
-    .link_up         (link_up),
-    .fifo_run        (link_fifo_run)
+    .clock              (link_clk),
+    .reset_n            (link_reset_n),
+    .link_ack_in        (link_ack),
+    .core_request_in    (core_request),
+    .core_pointers_zero (tx_write_pointer_zero & rx_read_pointer_zero),
+    .link_request       (link_request),
+    .core_ack           (core_ack),
+    .link_up            (link_up),
+    .fifo_run           (link_fifo_run),
+    .fifo_clear         (link_fifo_clear)
   );
 
   // RECEIVE PATH
@@ -100,10 +111,12 @@ module link_adapter (
     .reset_n              (link_reset_n),
     .link_up              (link_up),
     .fifo_run             (link_fifo_run),
+    .fifo_clear           (link_fifo_clear),
     .rx_valid             (link_rx_valid),
     .rx_data              (link_rx_data),
     .rx_credit            (link_rx_credit),
     .read_pointer_gray_in (rx_read_pointer_gray),
+    .read_pointer_zero    (rx_read_pointer_zero),
     .write_pointer_gray   (rx_write_pointer_gray),
     .write_enable         (rx_write_enable),
     .write_address        (rx_write_address),
@@ -126,7 +139,9 @@ module link_adapter (
     .clock                 (core_clk),
     .reset_n               (core_reset_n),
     .fifo_run              (core_fifo_run),
+    .fifo_clear            (core_fifo_clear),
     .write_pointer_gray_in (rx_write_pointer_gray),
+    .write_pointer_zero    (rx_write_pointer_zero),
     .read_pointer_gray     (rx_read_pointer_gray),
     .read_enable           (rx_read_enable),
     .read_address          (rx_read_address),
@@ -172,11 +187,13 @@ module link_adapter (
     .clock                (core_clk),
     .reset_n              (core_reset_n),
     .fifo_run             (core_fifo_run),
+    .fifo_clear           (core_fifo_clear),
     .push                 (tx_push),
     .push_message         (tx_message),
     .room                 (tx_room),
     .room_two             (tx_room_two),
     .read_pointer_gray_in (tx_read_pointer_gray),
+    .read_pointer_zero    (tx_read_pointer_zero),
     .write_pointer_gray   (tx_write_pointer_gray),
     .write_enable         (tx_write_enable),
     .write_address        (tx_write_address),
@@ -198,10 +215,12 @@ module link_adapter (
     .clock                 (link_clk),
     .reset_n               (link_reset_n),
     .fifo_run              (link_fifo_run),
+    .fifo_clear            (link_fifo_clear),
     .tx_valid              (link_tx_valid),
     .tx_data               (link_tx_data),
     .tx_credit             (link_tx_credit),
     .write_pointer_gray_in (tx_write_pointer_gray),
+    .write_pointer_zero    (tx_write_pointer_zero),
     .read_pointer_gray     (tx_read_pointer_gray),
     .read_enable           (tx_read_enable),
     .read_address          (tx_read_address),
diff --git a/rtl/link_core_control.v b/rtl/link_core_control.v
index 086fc0b..2fa5b61 100644
--- a/rtl/link_core_control.v
+++ b/rtl/link_core_control.v
@@ -5,9 +5,11 @@ module link_core_control (
   input  wire core_ack_in,
   input  wire link_request_in,
   input  wire overflow_toggle_in,
+  input  wire link_pointers_zero,
   output reg  core_request,
   output reg  link_ack,
   output reg  fifo_run,
+  output reg  fifo_clear,
   output reg  fault_event
 );
 
@@ -40,15 +42,24 @@ module link_core_control (
   // UNIT RESET HANDSHAKE
   // A core reset raises the request until the link side acknowledges it, and
   // the core side runs only once that acknowledge has fallen again.
+  // The core pointers are cleared only while the link side is seen stopped,
+  // never by the core reset, because the link side reads their copies until
+  // it sees the request. Neither the request nor the acknowledge of a link
+  // request is released before the link pointers are seen at zero, since a
+  // release can overtake a pointer on its own synchronizer.
+  wire link_stopped = core_ack_sync | link_request_sync;
+
   always @(posedge clock) begin
     if (!reset_n) begin
       core_request <= 1'b1;
       link_ack     <= 1'b0;
       fifo_run     <= 1'b0;
+      fifo_clear   <= 1'b0;
     end else begin
-      core_request <= core_request & ~core_ack_sync;
-      link_ack     <= link_request_sync;
+      core_request <= core_request & ~(core_ack_sync & fifo_clear & link_pointers_zero);
+      link_ack     <= link_ack ? (link_request_sync | ~link_pointers_zero) : (link_request_sync & fifo_clear);
       fifo_run     <= ~core_request & ~core_ack_sync & ~link_request_sync & ~link_ack;
+      fifo_clear   <= link_stopped;
     end
   end
 
diff --git a/rtl/link_receiver.v b/rtl/link_receiver.v
index c0565f1..87937c7 100644
--- a/rtl/link_receiver.v
+++ b/rtl/link_receiver.v
@@ -4,6 +4,7 @@ module link_receiver (
   input  wire        reset_n,
   input  wire        link_up,
   input  wire        fifo_run,
+  input  wire        fifo_clear,
 
   // LINK RX
   input  wire        rx_valid,
@@ -12,6 +13,7 @@ module link_receiver (
 
   // RECEIVE FIFO
   input  wire [6:0]  read_pointer_gray_in,
+  output wire        read_pointer_zero,
   output reg  [6:0]  write_pointer_gray,
   output wire        write_enable,
   output wire [5:0]  write_address,
@@ -43,9 +45,10 @@ module link_receiver (
   reg  [6:0] credits_owed;
   reg        run_before;
 
+  // The copy follows the core side through a link reset.
   bit_synchronizer #(.WIDTH(7)) u_read_pointer_sync (
     .clock    (clock),
-    .reset_n  (reset_n),
+    .reset_n  (1'b1),
     .data_in  (read_pointer_gray_in),
     .data_out (read_pointer_sync)
   );
@@ -71,31 +74,32 @@ module link_receiver (
   wire beat_write = beat_arrives & fifo_run & ~fifo_full;
   wire beat_overflow = beat_arrives & fifo_run & fifo_full;
   wire beat_dropped = beat_arrives & ~fifo_run;
-  wire [6:0] write_pointer_next = fifo_run ? write_pointer + {6'd0, beat_write} : 7'd0;
+  wire [6:0] write_pointer_next = fifo_clear ? 7'd0 : write_pointer + {6'd0, beat_write};
 
   assign write_enable = beat_write;
   assign write_address = write_pointer[5:0];
   assign write_data = rx_data_held;
+  assign read_pointer_zero = read_pointer_sync == 7'd0;
+
+  // POINTERS
+  // No reset. The unit reset clears the pointer once the core side has
+  // stopped, and at power-on too, since both requests leave reset high.
+  always @(posedge clock) begin
+    read_pointer_binary <= gray_to_binary(read_pointer_sync);
+    write_pointer       <= write_pointer_next;
+    write_pointer_gray  <= write_pointer_next ^ (write_pointer_next >> 1);
+  end
 
   always @(posedge clock) begin
     if (!reset_n) begin
-      read_pointer_binary <= 7'd0;
-      write_pointer       <= 7'd0;
-      write_pointer_gray  <= 7'd0;
-      overflow_toggle     <= 1'b0;
+      overflow_toggle <= 1'b0;
     end else begin
-      read_pointer_binary <= gray_to_binary(read_pointer_sync);
-      write_pointer       <= write_pointer_next;
-      write_pointer_gray  <= write_pointer_next ^ (write_pointer_next >> 1);
-      overflow_toggle     <= overflow_toggle ^ beat_overflow;
+      overflow_toggle <= overflow_toggle ^ beat_overflow;
     end
   end
 
   // FREED BEATS
-  // An advance larger than the occupancy can only come from a pointer caught
-  // while the core side resets, so it is clipped and the total stays exact.
-  wire [6:0] advance = read_pointer_binary - read_pointer_seen;
-  wire [6:0] freed = (advance <= occupancy) ? advance : occupancy;
+  wire [6:0] freed = read_pointer_binary - read_pointer_seen;
   wire       flush = run_before & ~fifo_run;
   wire [6:0] returned = fifo_run ? freed : (flush ? occupancy : 7'd0);
 
@@ -104,7 +108,7 @@ module link_receiver (
       read_pointer_seen <= 7'd0;
       run_before        <= 1'b0;
     end else begin
-      read_pointer_seen <= fifo_run ? read_pointer_seen + freed : 7'd0;
+      read_pointer_seen <= fifo_run ? read_pointer_binary : 7'd0;
       run_before        <= fifo_run;
     end
   end
diff --git a/rtl/link_side_control.v b/rtl/link_side_control.v
index 01aad30..93dce29 100644
--- a/rtl/link_side_control.v
+++ b/rtl/link_side_control.v
@@ -4,10 +4,12 @@ module link_side_control (
   input  wire reset_n,
   input  wire link_ack_in,
   input  wire core_request_in,
+  input  wire core_pointers_zero,
   output reg  link_request,
   output reg  core_ack,
   output reg  link_up,
-  output reg  fifo_run
+  output reg  fifo_run,
+  output reg  fifo_clear
 );
 
   wire link_ack_sync;
@@ -28,17 +30,24 @@ module link_side_control (
   );
 
   // UNIT RESET HANDSHAKE
+  // The mirror of the core half. The link pointers are cleared only while the
+  // core side is seen stopped, and no release goes out before the core
+  // pointers are seen at zero.
+  wire core_stopped = link_ack_sync | core_request_sync;
+
   always @(posedge clock) begin
     if (!reset_n) begin
       link_request <= 1'b1;
       core_ack     <= 1'b0;
       link_up      <= 1'b0;
       fifo_run     <= 1'b0;
+      fifo_clear   <= 1'b0;
     end else begin
-      link_request <= link_request & ~link_ack_sync;
-      core_ack     <= core_request_sync;
+      link_request <= link_request & ~(link_ack_sync & fifo_clear & core_pointers_zero);
+      core_ack     <= core_ack ? (core_request_sync | ~core_pointers_zero) : (core_request_sync & fifo_clear);
       link_up      <= ~link_request & ~link_ack_sync;
       fifo_run     <= ~link_request & ~link_ack_sync & ~core_request_sync & ~core_ack;
+      fifo_clear   <= core_stopped;
     end
   end
 
diff --git a/rtl/link_transmitter.v b/rtl/link_transmitter.v
index 4faf62e..cccad18 100644
--- a/rtl/link_transmitter.v
+++ b/rtl/link_transmitter.v
@@ -3,6 +3,7 @@ module link_transmitter (
   input  wire        clock,
   input  wire        reset_n,
   input  wire        fifo_run,
+  input  wire        fifo_clear,
 
   // LINK TX
   output reg         tx_valid,
@@ -11,6 +12,7 @@ module link_transmitter (
 
   // TRANSMIT FIFO
   input  wire [6:0]  write_pointer_gray_in,
+  output wire        write_pointer_zero,
   output reg  [6:0]  read_pointer_gray,
   output wire        read_enable,
   output wire [5:0]  read_address,
@@ -37,9 +39,10 @@ module link_transmitter (
   reg        tx_credit_held;
   reg  [6:0] credit_count;
 
+  // The copy follows the core side through a link reset.
   bit_synchronizer #(.WIDTH(7)) u_write_pointer_sync (
     .clock    (clock),
-    .reset_n  (reset_n),
+    .reset_n  (1'b1),
     .data_in  (write_pointer_gray_in),
     .data_out (write_pointer_sync)
   );
@@ -47,22 +50,26 @@ module link_transmitter (
   // BEAT READ
   wire fifo_empty = read_pointer == write_pointer_binary;
   wire read_issue = fifo_run & ~fifo_empty & (credit_count != 7'd0);
-  wire [6:0] read_pointer_next = fifo_run ? read_pointer + {6'd0, read_issue} : 7'd0;
+  wire [6:0] read_pointer_next = fifo_clear ? 7'd0 : read_pointer + {6'd0, read_issue};
 
   assign read_enable = read_issue;
   assign read_address = read_pointer[5:0];
+  assign write_pointer_zero = write_pointer_sync == 7'd0;
+
+  // POINTERS
+  // No reset. The unit reset clears the pointer once the core side has
+  // stopped, and at power-on too, since both requests leave reset high.
+  always @(posedge clock) begin
+    write_pointer_binary <= gray_to_binary(write_pointer_sync);
+    read_pointer         <= read_pointer_next;
+    read_pointer_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
+  end
 
   always @(posedge clock) begin
     if (!reset_n) begin
-      write_pointer_binary <= 7'd0;
-      read_pointer         <= 7'd0;
-      read_pointer_gray    <= 7'd0;
-      read_pending         <= 1'b0;
+      read_pending <= 1'b0;
     end else begin
-      write_pointer_binary <= gray_to_binary(write_pointer_sync);
-      read_pointer         <= read_pointer_next;
-      read_pointer_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
-      read_pending         <= read_issue;
+      read_pending <= read_issue;
     end
   end
 
diff --git a/rtl/reset_control.v b/rtl/reset_control.v
index 82f5be1..0698785 100644
--- a/rtl/reset_control.v
+++ b/rtl/reset_control.v
@@ -1,4 +1,4 @@
-// Reset synchronizers of the three clock domains and the tile reset register.
+// Reset synchronizers of the three clock domains, the core reset on axi_clk and the tile reset register.
 module reset_control (
   input  wire core_clk,
   input  wire axi_clk,
@@ -10,6 +10,7 @@ module reset_control (
   output wire core_reset_n,
   output wire axi_reset_n,
   output wire link_reset_n,
+  output wire core_reset_axi_n,
   output reg  tile_reset_n
 );
 
@@ -34,6 +35,18 @@ module reset_control (
     .synchronized_reset_n (link_reset_n)
   );
 
+  // CORE RESET ON AXI_CLK
+  // The AXI slave takes the core reset from a synchronizer of its own, so its
+  // ready outputs fall at the first axi_clk edge after core_rst_n. The core's
+  // registers clear one core edge after the pin, which the slave would see
+  // one axi_clk edge late.
+  reset_synchronizer u_core_reset_axi (
+    .clock                (axi_clk),
+    .reset_n              (core_rst_n),
+    .test_mode            (test_mode),
+    .synchronized_reset_n (core_reset_axi_n)
+  );
+
   // TILE RESET
   // Two stages, so that the second can sit at the channel crossing beside the
   // tiles' reset pins, which need most of a cycle for the tiles' own trees.
diff --git a/rtl/rx_lookup.v b/rtl/rx_lookup.v
index 764323e..c90b535 100644
--- a/rtl/rx_lookup.v
+++ b/rtl/rx_lookup.v
@@ -3,9 +3,11 @@ module rx_lookup (
   input  wire        clock,
   input  wire        reset_n,
   input  wire        fifo_run,
+  input  wire        fifo_clear,
 
   // RECEIVE FIFO
   input  wire [6:0]  write_pointer_gray_in,
+  output wire        write_pointer_zero,
   output reg  [6:0]  read_pointer_gray,
   output wire        read_enable,
   output wire [5:0]  read_address,
@@ -49,9 +51,10 @@ module rx_lookup (
   reg  [1:0] lookup_entry;
   reg        lookup_value;
 
+  // The copy follows the link side through a core reset.
   bit_synchronizer #(.WIDTH(7)) u_write_pointer_sync (
     .clock    (clock),
-    .reset_n  (reset_n),
+    .reset_n  (1'b1),
     .data_in  (write_pointer_gray_in),
     .data_out (write_pointer_sync)
   );
@@ -62,22 +65,26 @@ module rx_lookup (
   wire fifo_empty = read_pointer == write_pointer_binary;
   wire buffer_room = ({1'b0, message_count} + {2'd0, read_pending, 1'b0}) <= 4'd2;
   wire read_issue = fifo_run & ~fifo_empty & (reserved <= 4'd6) & buffer_room;
-  wire [6:0] read_pointer_next = fifo_run ? read_pointer + {6'd0, read_issue} : 7'd0;
+  wire [6:0] read_pointer_next = fifo_clear ? 7'd0 : read_pointer + {6'd0, read_issue};
 
   assign read_enable = read_issue;
   assign read_address = read_pointer[5:0];
+  assign write_pointer_zero = write_pointer_sync == 7'd0;
+
+  // POINTERS
+  // No reset. The unit reset clears the pointer once the link side has
+  // stopped, and at power-on too, since both requests leave reset high.
+  always @(posedge clock) begin
+    write_pointer_binary <= gray_to_binary(write_pointer_sync);
+    read_pointer         <= read_pointer_next;
+    read_pointer_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
+  end
 
   always @(posedge clock) begin
     if (!reset_n) begin
-      write_pointer_binary <= 7'd0;
-      read_pointer         <= 7'd0;
-      read_pointer_gray    <= 7'd0;
-      read_pending         <= 1'b0;
+      read_pending <= 1'b0;
     end else begin
-      write_pointer_binary <= gray_to_binary(write_pointer_sync);
-      read_pointer         <= read_pointer_next;
-      read_pointer_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
-      read_pending         <= read_issue;
+      read_pending <= read_issue;
     end
   end
 
diff --git a/rtl/schedule.v b/rtl/schedule.v
index 9bdd564..f06fc0a 100644
--- a/rtl/schedule.v
+++ b/rtl/schedule.v
@@ -14,7 +14,6 @@ module schedule (
   // SEQUENCER
   input  wire        start,
   input  wire        trial_started,
-  input  wire        temperature_update,
   output wire        has_trial,
   output wire        last_of_step,
 
@@ -28,7 +27,6 @@ module schedule (
   reg [4:0]  step_count;
   reg [4:0]  current_step;
   reg [15:0] trials_left;
-  reg [15:0] step_temperature;
   reg        search_pending;
   reg [4:0]  search_base;
 
@@ -94,13 +92,17 @@ module schedule (
 
   wire [31:0] found_entry = step_table[32 * found_step[3:0] +: 32];
 
+  // The search ends two cycles after the slot that starts the last trial of a
+  // step, and the tiles sample the temperature for the next trial's fill one
+  // cycle later, at E2 of that slot. So the step's temperature goes straight
+  // to the output register.
   always @(posedge clock) begin
     if (!reset_n) begin
-      search_pending   <= 1'b0;
-      search_base      <= 5'd0;
-      current_step     <= STEP_ENDED;
-      trials_left      <= 16'd0;
-      step_temperature <= 16'd0;
+      search_pending <= 1'b0;
+      search_base    <= 5'd0;
+      current_step   <= STEP_ENDED;
+      trials_left    <= 16'd0;
+      temperature    <= 16'd0;
     end else begin
       search_pending <= start | (trial_started & (trials_left == 16'd1));
       if (start) begin
@@ -111,8 +113,8 @@ module schedule (
       if (search_pending) begin
         current_step <= found_step;
         if (~found_step[4]) begin
-          trials_left      <= found_entry[31:16];
-          step_temperature <= found_entry[15:0];
+          trials_left <= found_entry[31:16];
+          temperature <= found_entry[15:0];
         end
       end else if (trial_started) begin
         trials_left <= trials_left - 16'd1;
@@ -123,15 +125,6 @@ module schedule (
   assign has_trial = ~current_step[4] & ~search_pending;
   assign last_of_step = trials_left == 16'd1;
 
-  // TEMPERATURE OUTPUT
-  always @(posedge clock) begin
-    if (!reset_n) begin
-      temperature <= 16'd0;
-    end else if (temperature_update) begin
-      temperature <= step_temperature;
-    end
-  end
-
   // HOST READ
   always @(posedge clock) begin
     if (!reset_n) begin
diff --git a/rtl/tx_packer.v b/rtl/tx_packer.v
index 7ad310f..4a7ff8e 100644
--- a/rtl/tx_packer.v
+++ b/rtl/tx_packer.v
@@ -3,6 +3,7 @@ module tx_packer (
   input  wire        clock,
   input  wire        reset_n,
   input  wire        fifo_run,
+  input  wire        fifo_clear,
 
   // FLIPS
   input  wire        push,
@@ -12,6 +13,7 @@ module tx_packer (
 
   // TRANSMIT FIFO
   input  wire [6:0]  read_pointer_gray_in,
+  output wire        read_pointer_zero,
   output reg  [6:0]  write_pointer_gray,
   output wire        write_enable,
   output wire [5:0]  write_address,
@@ -36,9 +38,10 @@ module tx_packer (
   reg  [15:0] staged_first;
   reg  [15:0] staged_second;
 
+  // The copy follows the link side through a core reset.
   bit_synchronizer #(.WIDTH(7)) u_read_pointer_sync (
     .clock    (clock),
-    .reset_n  (reset_n),
+    .reset_n  (1'b1),
     .data_in  (read_pointer_gray_in),
     .data_out (read_pointer_sync)
   );
@@ -51,22 +54,20 @@ module tx_packer (
   wire fifo_empty = used == 7'd0;
   wire beat_ready = (staged_count == 2'd2) | ((staged_count == 2'd1) & fifo_empty);
   wire beat_write = fifo_run & ~fifo_full & beat_ready;
-  wire [6:0] write_pointer_next = fifo_run ? write_pointer + {6'd0, beat_write} : 7'd0;
+  wire [6:0] write_pointer_next = fifo_clear ? 7'd0 : write_pointer + {6'd0, beat_write};
 
   assign write_enable = beat_write;
   assign write_address = write_pointer[5:0];
   assign write_data = {(staged_count == 2'd2) ? staged_second : 16'd0, staged_first};
+  assign read_pointer_zero = read_pointer_sync == 7'd0;
 
+  // POINTERS
+  // No reset. The unit reset clears the pointer once the link side has
+  // stopped, and at power-on too, since both requests leave reset high.
   always @(posedge clock) begin
-    if (!reset_n) begin
-      read_pointer_binary <= 7'd0;
-      write_pointer       <= 7'd0;
-      write_pointer_gray  <= 7'd0;
-    end else begin
-      read_pointer_binary <= gray_to_binary(read_pointer_sync);
-      write_pointer       <= write_pointer_next;
-      write_pointer_gray  <= write_pointer_next ^ (write_pointer_next >> 1);
-    end
+    read_pointer_binary <= gray_to_binary(read_pointer_sync);
+    write_pointer       <= write_pointer_next;
+    write_pointer_gray  <= write_pointer_next ^ (write_pointer_next >> 1);
   end
 
   // STAGING
diff --git a/rtl/update_arbiter.v b/rtl/update_arbiter.v
index e74c2e2..ca6d4e8 100644
--- a/rtl/update_arbiter.v
+++ b/rtl/update_arbiter.v
@@ -28,7 +28,6 @@ module update_arbiter (
   input  wire        has_trial,
   input  wire        last_of_step,
   output reg         trial_started,
-  output wire        temperature_update,
 
   // CANDIDATES
   input  wire [3:0]  cand_valid,
@@ -64,11 +63,12 @@ module update_arbiter (
   output reg         tx_push
 );
 
-  localparam [2:0] STATE_IDLE    = 3'd0;
-  localparam [2:0] STATE_PREPARE = 3'd1;
-  localparam [2:0] STATE_SWEEP   = 3'd2;
-  localparam [2:0] STATE_TRIALS  = 3'd3;
-  localparam [2:0] STATE_ENDED   = 3'd4;
+  localparam [2:0] STATE_IDLE     = 3'd0;
+  localparam [2:0] STATE_PREPARE  = 3'd1;
+  localparam [2:0] STATE_SWEEP    = 3'd2;
+  localparam [2:0] STATE_TRIALS   = 3'd3;
+  localparam [2:0] STATE_ENDED    = 3'd4;
+  localparam [2:0] STATE_STOPPING = 3'd5;
 
   reg [2:0]  state;
   reg [1:0]  prepare_count;
@@ -76,6 +76,7 @@ module update_arbiter (
   reg        first_slot;
   reg [3:0]  loop_count;
   reg        capture_next;
+  reg        trial_link;
   reg [1:0]  write_shadow;
   reg        done_pending;
   reg [31:0] seed;
@@ -96,10 +97,17 @@ module update_arbiter (
     end
   endfunction
 
+  // A stop lets the trial in flight run on to its slot, which carries its
+  // flip. Running ends two cycles after that slot, so that no write refused
+  // while running reaches a tile before the flip's field, spin and best-spin
+  // updates.
   wire in_trials = state == STATE_TRIALS;
+  wire stopping = state == STATE_STOPPING;
+  wire flip_waiting = stopping & ~first_slot;
+  wire in_loop = in_trials | flip_waiting;
   assign running = state != STATE_IDLE;
   assign sweeping = (state == STATE_PREPARE) | (state == STATE_SWEEP);
-  assign corrections_active = in_trials | (state == STATE_ENDED);
+  assign corrections_active = in_loop | (state == STATE_ENDED);
 
   // SIDEBAND INPUT REGISTER
   always @(posedge clock) begin
@@ -112,7 +120,7 @@ module update_arbiter (
 
   // CANDIDATE INPUT REGISTERS
   // Loaded once per trial at E7 and held while a pick waits.
-  wire cand_load = in_trials & (loop_count == 4'd7);
+  wire cand_load = in_loop & (loop_count == 4'd7);
   wire cand_clock;
 
   clock_gate u_candidate_gate (
@@ -134,7 +142,7 @@ module update_arbiter (
     end
   end
 
-  assign delta_load = in_trials & (loop_count == 4'd8);
+  assign delta_load = in_loop & (loop_count == 4'd8);
 
   // PICK
   wire [31:0] seed_next = xorshift32(seed);
@@ -155,14 +163,19 @@ module update_arbiter (
   wire carry_flip = ~first_slot & candidate_any;
   wire final_slot = ~has_trial;
   wire loop_ready = first_slot | (loop_count >= 4'd8);
-  wire slot_due = in_trials & loop_ready;
+  wire slot_due = in_loop & loop_ready;
+  // A trial's flip goes to the link when the link was enabled at the trial's
+  // start, where the room rule counted it, whatever the enable says later.
   // The room flags count a push two cycles after its slot, so no trial
   // starts in the cycle after a flip-only slot.
-  wire link_room = ~link_enable | (carry_flip ? tx_room_two : tx_room);
-  wire trial_start = has_trial & core_run_held & link_room & ~tx_push;
+  wire push_flip = carry_flip & trial_link;
+  wire link_room = ~link_enable | (push_flip ? tx_room_two : tx_room);
+  wire trial_start = in_trials & has_trial & core_run_held & link_room & ~tx_push;
   wire slot_issue = slot_due & (carry_flip | trial_start) & ~write_shadow[1];
   wire end_without_slot = slot_due & final_slot & ~carry_flip;
   wire schedule_end = (slot_issue & final_slot) | end_without_slot;
+  // The trial in flight at a stop ends at its slot, with or without a flip.
+  wire stop_slot = flip_waiting & slot_due & ~write_shadow[1];
 
   // BUS SHARING
   assign coupling_grant = coupling_request & ~slot_issue;
@@ -218,6 +231,8 @@ module update_arbiter (
   end
 
   // SEQUENCER
+  // While stopping, first_slot clear marks a trial in flight. Once it is set,
+  // loop_count counts the two cycles before running ends.
   always @(posedge clock) begin
     if (!reset_n) begin
       state         <= STATE_IDLE;
@@ -226,8 +241,11 @@ module update_arbiter (
       first_slot    <= 1'b0;
       loop_count    <= 4'd9;
       capture_next  <= 1'b0;
-    end else if (stop) begin
-      state <= STATE_IDLE;
+      trial_link    <= 1'b0;
+    end else if (stop & (sweeping | (state == STATE_ENDED))) begin
+      state      <= STATE_STOPPING;
+      first_slot <= 1'b1;
+      loop_count <= 4'd0;
     end else begin
       case (state)
         STATE_IDLE: begin
@@ -257,23 +275,36 @@ module update_arbiter (
             first_slot   <= ~trial_start;
             loop_count   <= trial_start ? 4'd0 : 4'd9;
             capture_next <= trial_start & last_of_step;
+            trial_link   <= trial_start & link_enable;
           end else if (loop_count != 4'd9) begin
             loop_count <= loop_count + 4'd1;
           end
-          if (schedule_end) begin
+          if (stop) begin
+            state <= STATE_STOPPING;
+            if (slot_issue ? ~trial_start : (first_slot | end_without_slot)) begin
+              first_slot <= 1'b1;
+              loop_count <= 4'd0;
+            end
+          end else if (schedule_end) begin
             state <= STATE_ENDED;
           end
         end
+        STATE_STOPPING: begin
+          loop_count <= stop_slot ? 4'd0 : loop_count + 4'd1;
+          if (stop_slot) begin
+            first_slot   <= 1'b1;
+            capture_next <= 1'b0;
+          end
+          if (first_slot & (loop_count == 4'd1)) begin
+            state <= STATE_IDLE;
+          end
+        end
         default: begin
         end
       endcase
     end
   end
 
-  // Trial 0 takes its temperature during the preparation, later trials four
-  // cycles after the previous slot, once the tile fill of that slot is over.
-  assign temperature_update = ((state == STATE_PREPARE) & (prepare_count == 2'd2)) | (in_trials & (loop_count == 4'd3));
-
   // EVENTS
   always @(posedge clock) begin
     if (!reset_n) begin
@@ -286,9 +317,9 @@ module update_arbiter (
       write_shadow   <= 2'd0;
     end else begin
       flip_event     <= slot_issue & carry_flip;
-      tx_push        <= slot_issue & carry_flip & link_enable;
+      tx_push        <= slot_issue & push_flip;
       trial_started  <= slot_issue & trial_start;
-      step_end_event <= (slot_issue | end_without_slot) & capture_next;
+      step_end_event <= (slot_issue | end_without_slot | stop_slot) & capture_next;
       done_pending   <= schedule_end;
       done_event     <= done_pending;
       write_shadow   <= {write_shadow[0], coupling_grant & coupling_write};
