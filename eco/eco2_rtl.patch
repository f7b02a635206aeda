--- a/rtl/lookup.sv
+++ b/rtl/lookup.sv
@@ -4,7 +4,10 @@
 // table commands write or read the ways in the same slot as a lookup. After
 // a core reset both ways are cleared before the first item is taken. The
 // last beat of every first pass is reported back to the unpacker, which
-// decides whether the PDU is read again for further destinations.
+// decides whether the PDU is read again for further destinations. Copies
+// that a switch reset kept the unpacker from reading are filled in here,
+// from the PDU's header and length with zero bytes, while the items behind
+// them wait.
 module lookup #(
   parameter int CONTAINERS = 32
 ) (
@@ -63,6 +66,7 @@
   localparam logic [1:0] ITEM_PDU       = 2'd0;
   localparam logic [1:0] ITEM_COMMAND   = 2'd1;
   localparam logic [1:0] ITEM_MALFORMED = 2'd2;
+  localparam logic [1:0] ITEM_FILL      = 2'd3;
 
   localparam logic [3:0] OPCODE_WRITE = 4'd1;
   localparam logic [3:0] OPCODE_READ  = 4'd2;
@@ -155,6 +159,23 @@
   logic [63:0]  command_word;
   logic         first_pass_end;
 
+  logic         stall;
+  logic [31:0]  pdu_header;
+  logic [8:0]   pdu_length;
+  logic         pdu_counted;
+  logic         fill_start;
+  logic         fill_active;
+  logic [1:0]   fill_copy;
+  logic [8:0]   fill_left;
+  logic         fill_first;
+  logic         fill_last;
+  logic         fill_step;
+  logic [4:0]   fill_destination;
+  logic         fill_forward;
+  logic         fill_emit;
+  beat_t        fill_beat;
+  beat_t        stage6_beat;
+
   logic         out_valid;
   beat_t        out_beat;
   logic         skid_valid;
@@ -178,7 +199,8 @@
 
   // Flow control. The skid register takes the one item that moves while
   // route_ready is low, so the stall here comes from flops.
-  assign advance = ~skid_valid & ~hold;
+  assign stall = hold | fill_active;
+  assign advance = ~skid_valid & ~stall;
   assign item_ready = advance & ~clearing;
   assign accept = item_valid & item_ready;
 
@@ -226,7 +248,7 @@
     if (core_reset) begin
       stage5_valid <= 1'b0;
       stage6_valid <= 1'b0;
-    end else if (hold) begin
+    end else if (stall) begin
       if (replay) begin
         stage5_valid <= 1'b0;
         stage6_valid <= 1'b0;
@@ -299,27 +321,97 @@
   assign emit = advance & stage6_valid & (stage6_command ? command_keep : stage6_pdu & (forward_pdu | forward_signal));
 
   always_comb begin
-    result.first = stage6.first | stage6_command;
-    result.last = stage6.last | stage6_command;
-    result.bytes = stage6.bytes;
-    result.length = stage6.length;
-    result.container = destination;
-    result.rule = route.rule;
-    result.command = stage6.data[23:0];
+    stage6_beat.first = stage6.first | stage6_command;
+    stage6_beat.last = stage6.last | stage6_command;
+    stage6_beat.bytes = stage6.bytes;
+    stage6_beat.length = stage6.length;
+    stage6_beat.container = destination;
+    stage6_beat.rule = route.rule;
+    stage6_beat.command = stage6.data[23:0];
     if (stage6_command) begin
-      result.kind = KIND_COMMAND;
-      result.data = {64'd0, command_word};
+      stage6_beat.kind = KIND_COMMAND;
+      stage6_beat.data = {64'd0, command_word};
     end else begin
-      result.kind = forward_signal ? KIND_SIGNAL : KIND_PDU;
-      result.data = stage6.data;
+      stage6_beat.kind = forward_signal ? KIND_SIGNAL : KIND_PDU;
+      stage6_beat.data = stage6.data;
+    end
+  end
+
+  // Header and length of the last PDU looked up, for copies filled in
+  always_ff @(posedge clk) begin
+    if (advance && stage6_valid && lookup_beat) begin
+      pdu_header <= stage6.data[31:0];
+      pdu_length <= stage6.length;
+    end
+  end
+
+  // Copy fill. With several destinations and no replay in the cycle after
+  // the report, a switch reset has taken the PDU from the FIFO, and every
+  // copy is filled. A fill item from the unpacker names the first copy that
+  // its reading left out. The beats behind wait until the last copy is out.
+  assign fill_start = (hold & ~replay) | (advance & stage6_valid & stage6.kind == ITEM_FILL);
+  assign fill_step = fill_active & ~skid_valid;
+  assign fill_last = fill_left <= 9'd16;
+  assign fill_destination = route_q.destinations[5 * fill_copy +: 5];
+  assign fill_forward = 32'(fill_destination) < CONTAINERS;
+  assign fill_emit = fill_step & fill_forward;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      fill_active <= 1'b0;
+    end else if (fill_start) begin
+      fill_active <= 1'b1;
+    end else if (fill_step && fill_last && fill_copy == route_q.last_destination) begin
+      fill_active <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (fill_start) begin
+      fill_copy <= hold ? 2'd1 : stage6.copy;
+      fill_left <= pdu_length;
+      fill_first <= 1'b1;
+    end else if (fill_step) begin
+      fill_first <= fill_last;
+      if (fill_last) begin
+        fill_copy <= fill_copy + 2'd1;
+        fill_left <= pdu_length;
+      end else begin
+        fill_left <= fill_left - 9'd16;
+      end
     end
   end
 
+  always_comb begin
+    fill_beat.kind = KIND_PDU;
+    fill_beat.first = fill_first;
+    fill_beat.last = fill_last;
+    fill_beat.data = fill_first ? {96'd0, pdu_header} : 128'd0;
+    fill_beat.bytes = fill_last ? 5'(fill_left) : 5'd16;
+    fill_beat.length = pdu_length;
+    fill_beat.container = fill_destination;
+    fill_beat.rule = route_q.rule;
+    fill_beat.command = pdu_header[23:0];
+  end
+
+  assign result = fill_active ? fill_beat : stage6_beat;
+
   assign looked_up = advance & stage6_valid & lookup_beat;
 
   // Counter events, once for a PDU however many copies it has. Padded PDUs
   // and malformed frames are counted here rather than in the unpacker, so
-  // that items thrown away by a replay and parsed again count only once.
+  // that items thrown away by a replay and parsed again count only once. A
+  // PDU padded in its first pass or in a copy counts once in all.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      pdu_counted <= 1'b0;
+    end else if (advance && stage6_valid && stage6_pdu && lookup_beat) begin
+      pdu_counted <= stage6.padded;
+    end else if ((advance && stage6_valid && stage6_pdu && stage6.padded) || fill_step) begin
+      pdu_counted <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       count_miss <= 1'b0;
@@ -331,8 +423,10 @@
       count_miss <= looked_up & ~route_found.hit;
       count_drop <= looked_up & route_found.hit & route_found.route_type != ROUTE_PDU & route_found.route_type != ROUTE_SIGNAL;
       count_oversize <= looked_up & route_found.hit & route_found.route_type == ROUTE_PDU & oversize;
-      count_padded <= advance & stage6_valid & stage6_pdu & stage6.padded;
-      count_malformed <= advance & stage6_valid & (stage6.kind == ITEM_MALFORMED | (stage6_pdu & stage6.first & pdu_route & ~forward_pdu));
+      count_padded <= (advance & stage6_valid & stage6_pdu & stage6.padded & (stage6.copy == 2'd0 | ~pdu_counted))
+                      | (fill_step & fill_first & ~pdu_counted);
+      count_malformed <= (advance & stage6_valid & (stage6.kind == ITEM_MALFORMED | (stage6_pdu & stage6.first & pdu_route & ~forward_pdu)))
+                         | (fill_step & fill_first & ~fill_forward);
     end
   end
 
@@ -368,7 +462,7 @@
       if (out_accept) begin
         skid_valid <= 1'b0;
       end
-    end else if (emit) begin
+    end else if (emit || fill_emit) begin
       out_valid <= 1'b1;
       skid_valid <= out_valid & ~route_ready;
     end else if (out_accept) begin
--- a/rtl/unpacker.sv
+++ b/rtl/unpacker.sv
@@ -6,6 +6,8 @@
 // destinations is read again from its checkpoint (FIFO pointer, byte offset,
 // bus) once the lookup reports its first pass, and the checkpoint queue holds
 // the FIFO release pointer at the oldest PDU that may still be read again.
+// Copies that a switch reset leaves unread are handed to the lookup with a
+// fill item, and the lookup makes them from the PDU's header and length.
 module unpacker #(
   parameter int CONTAINERS = 32
 ) (
@@ -55,6 +57,7 @@
   localparam logic [1:0] KIND_PDU       = 2'd0;
   localparam logic [1:0] KIND_COMMAND   = 2'd1;
   localparam logic [1:0] KIND_MALFORMED = 2'd2;
+  localparam logic [1:0] KIND_FILL      = 2'd3;
 
   localparam logic [1:0] MODE_FRAME = 2'd0;
   localparam logic [1:0] MODE_PDU   = 2'd1;
@@ -122,6 +125,10 @@
   logic         queue_drained;
   logic         tail_cut;
   logic         head_cut;
+  logic         copies_lost;
+  logic         fill_pending;
+  logic [1:0]   fill_copy;
+  logic         fill_set;
 
   // Parser decisions
   beat_t        head;
@@ -376,6 +383,14 @@
       remaining_next = remaining;
       bus_next = bus;
       config_next = config_frame;
+    end else if (fill_pending) begin
+      // A fill item goes ahead of everything behind the copies it replaces
+      emit = 1'b1;
+      emitted.kind = KIND_FILL;
+      emitted.copy = fill_copy;
+      remaining_next = remaining;
+      bus_next = bus;
+      config_next = config_frame;
     end else if (mode == MODE_PAD) begin
       // Cut PDU: zero beats up to its declared length, while the rest of
       // its frame is dropped
@@ -478,12 +493,13 @@
     end
 
     // A frame that ends inside the PDU leaves the rest as padding. The
-    // first pass counts it, and a copy only if a reset cut it.
+    // first pass counts it, and a copy only if a reset cut it. The lookup
+    // counts a PDU once however many of its copies say so.
     if (consume && end_reached && continues && !skip) begin
-      cut_counts_next = copy_index == 2'd0;
+      cut_counts_next = copy_index == 2'd0 | cut_pending;
     end
     if (emit && emitted.kind == KIND_PDU && mode != MODE_PAD) begin
-      emitted.padded = emitted.last & cut_now & copy_index == 2'd0;
+      emitted.padded = emitted.last & cut_now & (copy_index == 2'd0 | cut_pending);
     end
 
     // Position after the bytes taken. At the end of the frame the head
@@ -506,12 +522,16 @@
       offset_next = position_sum[3:0];
     end
 
-    // End of a copy: read the PDU again for the next destination, or go on
+    // End of a copy: read the PDU again for the next destination, or go on.
+    // After a switch reset the FIFO no longer holds the PDU, so the copies
+    // still owed go to the lookup as a fill item.
+    fill_set = 1'b0;
     if (emit && emitted.kind == KIND_PDU && emitted.last && copy_index != 2'd0) begin
-      if (copy_index < copies_total && !sw_reset_core) begin
+      if (copy_index < copies_total && !copies_lost && !sw_reset_core) begin
         rewind_self = 1'b1;
         copy_index_next = copy_index + 2'd1;
       end else begin
+        fill_set = copy_index < copies_total;
         copy_index_next = 2'd0;
         copies_total_next = 2'd0;
       end
@@ -544,7 +564,8 @@
       copies_total <= replay ? done_copies : copies_total;
     end else if (cut_pending && queue_drained && mode != MODE_PAD) begin
       // The beats read before a switch reset are used up: a PDU in progress
-      // is padded and counted, and parsing resumes at a start of frame.
+      // is padded and counted, and parsing resumes at a start of frame. A
+      // copy that has not started is owed with those behind it.
       if (mode == MODE_PDU && remaining != 9'd0 && !skip) begin
         mode <= MODE_PAD;
         cut_counts <= 1'b1;
@@ -552,10 +573,10 @@
         mode <= MODE_FRAME;
         offset <= 4'd4;
         copy_index <= 2'd0;
+        copies_total <= 2'd0;
       end
       skip <= 1'b0;
       drop_pending <= 1'b0;
-      copies_total <= 2'd0;
     end else begin
       mode <= mode_next;
       offset <= offset_next;
@@ -566,7 +587,32 @@
       drop_pending <= drop_pending_next & ~(cut_pending & queue_drained);
       cut_counts <= cut_counts_next;
       copy_index <= copy_index_next;
-      copies_total <= sw_reset_core ? 2'd0 : copies_total_next;
+      copies_total <= copies_total_next;
+    end
+  end
+
+  // Copies still owed when a switch reset ends the reading
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      fill_pending <= 1'b0;
+    end else if (fill_set) begin
+      fill_pending <= 1'b1;
+      fill_copy <= copy_index + 2'd1;
+    end else if (cut_pending && queue_drained && mode != MODE_PAD && !replay && !rewind_self
+                 && !(mode == MODE_PDU && remaining != 9'd0 && !skip) && copy_index != 2'd0) begin
+      fill_pending <= 1'b1;
+      fill_copy <= copy_index;
+    end else if (act) begin
+      fill_pending <= 1'b0;
+    end
+  end
+
+  // A switch reset since the replay leaves the FIFO without the PDU
+  always_ff @(posedge clk) begin
+    if (core_reset || replay) begin
+      copies_lost <= 1'b0;
+    end else if (sw_reset_core) begin
+      copies_lost <= 1'b1;
     end
   end
 
