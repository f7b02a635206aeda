--- a/rtl/lookup.sv
+++ b/rtl/lookup.sv
@@ -13,6 +13,7 @@
 ) (
   input  logic         clk,
   input  logic         core_reset,
+  input  logic         sw_reset_core,
   output logic         table_ready,
 
   // items from the unpacker
@@ -28,12 +29,12 @@
   input  logic [7:0]   item_index,
   input  logic [1:0]   item_bus,
   input  logic [1:0]   item_copy,
-  input  logic         item_epoch,
+  input  logic         item_stale,
 
   // end of a first pass, and the unpacker's answer
   output logic         done_valid,
   output logic [1:0]   done_copies,
-  output logic         done_epoch,
+  output logic         done_stale,
   input  logic         replay,
 
   // route stream
@@ -87,7 +88,7 @@
     logic [8:0]   length;
     logic [1:0]   bus;
     logic [1:0]   copy;
-    logic         epoch;
+    logic         stale;
   } item_t;
 
   // Route kept from the first beat for the rest of the PDU and its copies
@@ -240,7 +241,7 @@
   assign item_in.length = item_length;
   assign item_in.bus = item_bus;
   assign item_in.copy = item_copy;
-  assign item_in.epoch = item_epoch;
+  assign item_in.stale = item_stale | sw_reset_core;
 
   // Cycles 5 and 6. A replay clears the younger items behind the first
   // pass that asked for it.
@@ -260,13 +261,18 @@
   end
 
   // The ways keep their output while not enabled, so a stall holds the
-  // read data for the item in cycle 5.
+  // read data for the item in cycle 5. Items held across a switch reset
+  // are marked stale, so their reports start no replay.
   always_ff @(posedge clk) begin
     if (advance) begin
       stage5 <= item_in;
       stage6 <= stage5;
+      stage6.stale <= stage5.stale | sw_reset_core;
       way0_q <= way0_data;
       way1_q <= way1_data;
+    end else if (sw_reset_core) begin
+      stage5.stale <= 1'b1;
+      stage6.stale <= 1'b1;
     end
   end
 
@@ -447,7 +453,7 @@
   always_ff @(posedge clk) begin
     if (first_pass_end) begin
       done_copies <= pdu_route ? route.last_destination : 2'd0;
-      done_epoch <= stage6.epoch;
+      done_stale <= stage6.stale | sw_reset_core;
     end
   end
 
--- a/rtl/mirandela_pre.sv
+++ b/rtl/mirandela_pre.sv
@@ -128,10 +128,10 @@
   logic [7:0]   item_index;
   logic [1:0]   item_bus;
   logic [1:0]   item_copy;
-  logic         item_epoch;
+  logic         item_stale;
   logic         done_valid;
   logic [1:0]   done_copies;
-  logic         done_epoch;
+  logic         done_stale;
   logic         replay;
 
   // Route stream
@@ -250,10 +250,10 @@
     .item_index          (item_index),
     .item_bus            (item_bus),
     .item_copy           (item_copy),
-    .item_epoch          (item_epoch),
+    .item_stale          (item_stale),
     .done_valid          (done_valid),
     .done_copies         (done_copies),
-    .done_epoch          (done_epoch),
+    .done_stale          (done_stale),
     .replay              (replay),
     .reply_room          (reply_room),
     .read_sent          (read_sent),
@@ -265,6 +265,7 @@
   ) u_lookup (
     .clk                 (core_clk),
     .core_reset          (core_reset),
+    .sw_reset_core       (sw_reset_core),
     .table_ready         (table_ready),
     .item_valid          (item_valid),
     .item_ready          (item_ready),
@@ -278,10 +279,10 @@
     .item_index          (item_index),
     .item_bus            (item_bus),
     .item_copy           (item_copy),
-    .item_epoch          (item_epoch),
+    .item_stale          (item_stale),
     .done_valid          (done_valid),
     .done_copies         (done_copies),
-    .done_epoch          (done_epoch),
+    .done_stale          (done_stale),
     .replay              (replay),
     .route_valid         (route_valid),
     .route_ready         (route_ready),
--- a/rtl/unpacker.sv
+++ b/rtl/unpacker.sv
@@ -40,12 +40,12 @@
   output logic [7:0]   item_index,
   output logic [1:0]   item_bus,
   output logic [1:0]   item_copy,
-  output logic         item_epoch,
+  output logic         item_stale,
 
   // first pass reports from the lookup
   input  logic         done_valid,
   input  logic [1:0]   done_copies,
-  input  logic         done_epoch,
+  input  logic         done_stale,
   output logic         replay,
 
   // status frame space in the configuration unit
@@ -90,7 +90,7 @@
     logic [8:0]   length;
     logic [1:0]   bus;
     logic [1:0]   copy;
-    logic         epoch;
+    logic         stale;
   } item_t;
 
   // Prefetch queue
@@ -113,13 +113,11 @@
   logic [1:0]   bus;
   logic         config_frame;
   logic [8:0]   pdu_length;
-  logic         pdu_epoch;
+  logic         pdu_stale;
   logic         drop_pending;
   logic         cut_counts;
   logic [1:0]   copy_index;
   logic [1:0]   copies_total;
-  logic         epoch;
-  logic         sw_reset_q;
   logic         counter_wait;
   logic         cut_pending;
   logic         queue_drained;
@@ -183,7 +181,7 @@
   logic [1:0]   bus_next;
   logic         config_next;
   logic [8:0]   pdu_length_next;
-  logic         pdu_epoch_next;
+  logic         pdu_stale_next;
   logic         drop_pending_next;
   logic         cut_counts_next;
   logic [1:0]   copy_index_next;
@@ -205,8 +203,11 @@
   logic         stage3_free;
   logic         stage2_free;
 
-  // Replay of a multi-destination PDU, decided on the lookup's report
-  assign replay = done_valid & done_copies != 2'd0 & done_epoch == epoch & ~sw_reset_core;
+  // Replay of a multi-destination PDU, decided on the lookup's report. An
+  // item read before a switch reset is marked stale wherever it is when the
+  // reset comes, here or in the lookup, so a stale first pass never replays
+  // from the cleared checkpoint queue however many resets pass.
+  assign replay = done_valid & done_copies != 2'd0 & ~done_stale & ~sw_reset_core;
   assign checkpoints_empty = checkpoint_head == checkpoint_tail;
   assign oldest = checkpoints[checkpoint_head];
 
@@ -355,7 +356,7 @@
     emitted.length = boundary ? header_length : pdu_length;
     emitted.bus = bus_now;
     emitted.copy = copy_index;
-    emitted.epoch = (boundary && copy_index == 2'd0) ? epoch ^ cut_pending : pdu_epoch;
+    emitted.stale = sw_reset_core | ((boundary && copy_index == 2'd0) ? cut_pending : pdu_stale);
     consume = 1'b0;
     end_reached = 1'b0;
     cut_now = 1'b0;
@@ -373,7 +374,7 @@
     bus_next = bus_now;
     config_next = config_now;
     pdu_length_next = pdu_length;
-    pdu_epoch_next = pdu_epoch;
+    pdu_stale_next = pdu_stale;
     drop_pending_next = drop_pending;
     cut_counts_next = cut_counts;
     copy_index_next = copy_index;
@@ -424,10 +425,11 @@
         mode_next = MODE_FRAME;
         offset_next = 4'd4;
       end else if (left < 6'd4) begin
-        // PDU header cut by tlast
+        // PDU header cut by tlast. In a copy the cut can only come from a
+        // switch reset, and the copies left go to the lookup as a fill item.
         remaining_next = 9'd0;
         if (end_known) begin
-          emit = 1'b1;
+          emit = copy_index == 2'd0;
           emitted.kind = KIND_MALFORMED;
           consume = 1'b1;
           end_reached = 1'b1;
@@ -471,7 +473,7 @@
         cut_counts_next = 1'b0;
         if (copy_index == 2'd0) begin
           push_checkpoint = ~cut_pending;
-          pdu_epoch_next = epoch ^ cut_pending;
+          pdu_stale_next = cut_pending;
         end else if (copy_index == copies_total) begin
           pop_checkpoint = 1'b1;
         end
@@ -618,7 +620,7 @@
 
   always_ff @(posedge clk) begin
     pdu_length <= pdu_length_next;
-    pdu_epoch <= pdu_epoch_next;
+    pdu_stale <= pdu_stale_next | sw_reset_core;
   end
 
   always_ff @(posedge clk) begin
@@ -629,20 +631,6 @@
     end
   end
 
-  // Items already read before a switch reset carry the old epoch, and their
-  // reports are ignored after it.
-  always_ff @(posedge clk) begin
-    if (core_reset) begin
-      epoch <= 1'b0;
-      sw_reset_q <= 1'b0;
-    end else begin
-      sw_reset_q <= sw_reset_core;
-      if (sw_reset_core && !sw_reset_q) begin
-        epoch <= ~epoch;
-      end
-    end
-  end
-
   // Checkpoint queue, one entry for each first pass between its first beat
   // and its report. A replay keeps only the oldest entry, which goes when
   // its last copy starts.
@@ -656,7 +644,7 @@
       if (push_checkpoint) begin
         checkpoint_tail <= checkpoint_tail + 3'd1;
       end
-      if (pop_checkpoint || (done_valid && done_epoch == epoch)) begin
+      if (pop_checkpoint || (done_valid && !done_stale)) begin
         checkpoint_head <= checkpoint_head + 3'd1;
       end
     end
@@ -684,6 +672,8 @@
   always_ff @(posedge clk) begin
     if (stage2_free) begin
       stage2 <= emitted;
+    end else if (sw_reset_core) begin
+      stage2.stale <= 1'b1;
     end
   end
 
@@ -699,7 +689,10 @@
   always_ff @(posedge clk) begin
     if (stage3_free) begin
       stage3 <= stage2;
+      stage3.stale <= stage2.stale | sw_reset_core;
       stage3_index <= stage2.data[7:0] ^ stage2.data[15:8] ^ stage2.data[23:16] ^ {4{stage2.bus}};
+    end else if (sw_reset_core) begin
+      stage3.stale <= 1'b1;
     end
   end
 
@@ -714,6 +707,6 @@
   assign item_index = stage3_index;
   assign item_bus = stage3.bus;
   assign item_copy = stage3.copy;
-  assign item_epoch = stage3.epoch;
+  assign item_stale = stage3.stale;
 
 endmodule
