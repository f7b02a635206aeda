diff -ruN a/tb/mirandela_pre_tb.sv b/tb/mirandela_pre_tb.sv
--- a/tb/mirandela_pre_tb.sv	2026-12-27 22:22:57.854171472 +0000
+++ b/tb/mirandela_pre_tb.sv	2026-12-27 22:22:57.856966624 +0000
@@ -239,6 +239,10 @@
   int           closing_beats = 0;
   bit           closing_due = 0;
 
+  // Frames kept for a run's own checks, status frames included
+  bit           keep_frames = 0;
+  byte_queue_t  kept_frames[$];
+
   logic         previous_valid = 0;
   logic         previous_ready = 0;
   logic [127:0] previous_data;
@@ -398,6 +402,7 @@
             if (egress_frame_beats < 2) model.error("closing beat without an open frame");
           end else begin
             egress_frames++;
+            if (keep_frames) kept_frames.push_back(egress_frame);
             model.check_frame(egress_frame, old);
           end
         end
@@ -1389,10 +1394,11 @@
     flush_and_check();
   endtask
 
-  // Watchdog
+  // Watchdog. The resets run ends with a long sweep of switch resets
+  // across multi-destination copies, so it gets more time.
   initial begin
     #1;
-    #(200_000.0 * core_period);
+    #((test_name == "resets" ? 400_000.0 : 200_000.0) * core_period);
     model.error("watchdog: the run did not finish");
     finish_run();
   end
diff -ruN a/tb/pre_model_pkg.sv b/tb/pre_model_pkg.sv
--- a/tb/pre_model_pkg.sv	2026-12-27 22:22:57.854349286 +0000
+++ b/tb/pre_model_pkg.sv	2026-12-27 22:22:57.857087270 +0000
@@ -249,6 +249,7 @@
     bit configuration;
     bit rule_writes;
     bit writes;
+    int multi_routes;
     expected_pdu pdus[$];
     expected_reply replies[$];
     longint counted[8];
@@ -297,6 +298,10 @@
     // left the FIFO
     bit last_frame_in_fifo;
 
+    // Set by the bench once the core has read every frame that ended at or
+    // before this ingress beat, so that a switch reset can no longer cut them
+    longint settled_beat;
+
     // Expected container streams and status replies
     expected_pdu stream[SLOT_RANGE][$];
     expected_pdu old_stream[SLOT_RANGE][$];
@@ -589,6 +594,7 @@
           byte unsigned data[$];
           put32(data, {8'(item_length), item_id});
           foreach (payload[i]) data.push_back(payload[i]);
+          if (item_entry[30:29] != 0 && record != null) record.multi_routes++;
           for (int d = 0; d <= int'(item_entry[30:29]); d++) begin
             expected_pdu pdu = new();
             int slot = int'(item_entry[31 + 5*d +: 5]);
@@ -845,13 +851,17 @@
       end
       if (!quiet) begin
         foreach (history[h]) begin
-          if (history[h].last_beat >= beat - 96) begin
+          if (history[h].last_beat >= beat - 96 && history[h].last_beat > settled_beat) begin
             if (history[h].configuration) construction("a configuration frame just before a switch reset");
             for (int i = 0; i < history[h].pdus.size(); i++) history[h].pdus[i].uncertain = 1;
             for (int i = 0; i < 8; i++) begin
               count_low[i] -= history[h].counted[i];
               history[h].counted[i] = 0;
             end
+            // A multi-destination PDU whose copies were still to be read is
+            // padded too, besides the PDU cut where the engine ends the frame
+            count_high[COUNT_PADDED] += history[h].multi_routes;
+            history[h].multi_routes = 0;
           end
         end
         count_high[COUNT_PADDED]++;
diff -ruN a/tb/runs_resets.svh b/tb/runs_resets.svh
--- a/tb/runs_resets.svh	2026-12-27 22:22:57.854594145 +0000
+++ b/tb/runs_resets.svh	2026-12-27 22:22:57.857268450 +0000
@@ -573,10 +573,344 @@
   flush_and_check();
 endtask
 
+// Copies of a multi-destination PDU cut by rst_sw_n. One 15-beat frame
+// holds PDU M (200 payload bytes), whose way-1 route names two to four
+// slots from COPY_SLOT, and PDU P (20 bytes) for slot COPY_SLOT + 4. The
+// pin falls d + 0.1 core cycles after the switch edge that accepts the first
+// beat, which keeps it clear of the switch edges, and every step of d moves
+// it by one core cycle. Each copy must come out, cut at most once and padded
+// with zeros, and P only once all copies have.
+localparam int COPY_SLOT = 16;
+localparam logic [23:0] COPIES_ID = 24'h0E0042;
+localparam int COPIES_LENGTH = 200;
+localparam int BEHIND_LENGTH = 20;
+
+// Release of the long hold, in core cycles after the first beat
+localparam int COPIES_RELEASE = 56;
+
+// Payload bytes that a received PDU kept before its zero padding, -1 when a
+// byte after the cut is not zero, -2 when the frame is not this one PDU.
+// Sent payload bytes are never zero, so the cut is where they stop matching.
+function automatic int kept_bytes(byte unsigned bytes[$], logic [23:0] id, byte unsigned sent[$]);
+  int kept = 0;
+  if (bytes.size() != 8 + sent.size() || get32(bytes, 4) != {8'(sent.size()), id}) return -2;
+  while (kept < sent.size() && bytes[8 + kept] == sent[kept]) kept++;
+  for (int i = kept; i < sent.size(); i++) if (bytes[8 + i] != 0) return -1;
+  return kept;
+endfunction
+
+function automatic string list_slots(int slots[$]);
+  string text = "";
+  foreach (slots[i]) text = {text, i == 0 ? "" : ", ", $sformatf("%0d", slots[i])};
+  return text;
+endfunction
+
+function automatic string kept_text(int kept);
+  return kept < 0 ? "-" : $sformatf("%0d", kept);
+endfunction
+
+function automatic bit copies_slot(int slot);
+  return slot >= COPY_SLOT && slot <= COPY_SLOT + 5;
+endfunction
+
+task automatic egress_quiet(int limit);
+  int quiet = 0;
+  for (int waited = 0; quiet < 40 && waited < limit; waited++) begin
+    quiet = m_axis_tvalid ? 0 : quiet + 1;
+    @(posedge clk_sw);
+  end
+endtask
+
+// One trial. The pin rises release_cycles + 0.1 core cycles after the first
+// beat, and never less than 16 ns after it fell, so 0 gives the shortest
+// reset. With stalled at 0 or more, m_axis_tready is low from before the
+// frame until well after the reset, and the copy for slot COPY_SLOT +
+// stalled stalls the engine for all of that time.
+task automatic copies_trial(int destinations, int d, int release_cycles, int stalled, output string outcome,
+                            output bit whole, output bit arrived);
+  frame_builder frame = new(24'h000E10, 2'd0);
+  frame_builder probe = new(24'h000E11, 2'd0);
+  frame_builder timeouts = new(CONFIG_ID);
+  frame_builder restore = new(CONFIG_ID);
+  byte unsigned copied[$] = payload(COPIES_LENGTH);
+  byte unsigned behind[$] = payload(BEHIND_LENGTH);
+  byte unsigned probed[$] = payload(8);
+  string what = $sformatf("copies to %0d slots, rst_sw_n %0d ns after the first beat", destinations, d);
+  int kept[5] = '{-3, -3, -3, -3, -3};
+  int frames[6] = '{0, 0, 0, 0, 0, 0};
+  int present[$];
+  int missing[$];
+  int padded_copies = 0;
+  int expected_count;
+  logic [31:0] count = 0;
+  bit count_seen = 0;
+  real accept;
+  real pin;
+  real release_ns;
+  int replies;
+
+  if (release_cycles == 0) what = {what, ", held 16 ns"};
+  if (stalled >= 0) what = {what, $sformatf(", copy %0d stalled", stalled)};
+  frame.add_pdu(COPIES_ID, copied);
+  frame.add_pdu(single_id(COPY_SLOT + 4), behind);
+  probe.add_pdu(single_id(COPY_SLOT + 5), probed);
+  for (int k = 0; k < 6; k++) begin
+    timeouts.add_write(TABLE_REGISTERS, COPY_SLOT + k, register_word(24'(COPY_SLOT + k), 2'd0, 1));
+    restore.add_write(TABLE_REGISTERS, COPY_SLOT + k, register_word(24'(COPY_SLOT + k), 2'd0, 0));
+  end
+  restore.add_read_clear(COUNT_PADDED);
+
+  // Stall. Full frames for the 18 other slots fill the egress path and
+  // queue up in the drain, and a full frame of the stalled slot waits behind
+  // them. The 64 bytes left in that slot make its copy misfit, and a misfit
+  // on a slot whose frame still waits stalls the engine. Those 18 frames are
+  // more than the reset can drop or abandon and the egress path can take
+  // again, so the stall outlasts the reset.
+  kept_frames.delete();
+  keep_frames = 1;
+  if (stalled >= 0) begin
+    frame_builder waiting = new(24'h000E12, 2'd0);
+    int others[$];
+    egress_hold = 1;
+    for (int c = 0; c < CONTAINERS; c++) if (!copies_slot(c)) others.push_back(c);
+    for (int i = 0; i < others.size(); i += 3) begin
+      frame_builder full = new(24'h000E12, 2'd0);
+      for (int j = i; j < i + 3 && j < others.size(); j++) full.add_pdu(single_id(others[j]), payload(252));
+      send(full);
+    end
+    waiting.add_pdu(single_id(COPY_SLOT + stalled), payload(252));
+    waiting.add_pdu(single_id(COPY_SLOT + stalled), payload(60));
+    send(waiting);
+    ingress_idle();
+    sw_cycles(100);
+  end
+
+  // Frame and reset. Every frame ahead has been read by the core, so the
+  // model takes only this one as cut.
+  model.settled_beat = ingress_beats;
+  while (sw_edges % 5 != 0) @(posedge clk_sw);
+  send(frame);
+  crossing_edge(0, accept);
+  #((d + 0.1) * core_period);
+  pin = $realtime;
+
+  // A stuck drain of full frames may have up to four of them in transit
+  if (stalled >= 0) begin
+    model.egress_mode = EGRESS_BLOCKED;
+    model.abandoned_high += 3;
+  end
+  sw_change_ns = pin;
+  rst_sw_n = 0;
+  release_ns = accept + (release_cycles + 0.1) * core_period;
+  if (release_ns < pin + 16.0 * core_period) release_ns = pin + 16.0 * core_period;
+  #(release_ns - $realtime);
+  sw_change_ns = $realtime;
+  rst_sw_n = 1;
+  model.egress_mode = EGRESS_MOVING;
+
+  // A frame for the next slot. Under a stall m_axis_tready rises 250 switch
+  // cycles later, and the egress must drain before the timeouts go in,
+  // because a timeout of 1 that the restore cuts short would leave a slot
+  // open that the scheduler held back.
+  send(probe);
+  if (stalled >= 0) begin
+    sw_cycles(250);
+    egress_hold = 0;
+    egress_quiet(4000);
+  end
+
+  // Timeouts of 1 to retire the open containers, and 0 again. The read and
+  // clear returns the padded count.
+  send(timeouts);
+  ingress_idle();
+  sw_cycles(60);
+  replies = model.status_checked;
+  send(restore);
+  ingress_idle();
+  wait_status(replies + 1);
+  egress_quiet(2000);
+  keep_frames = 0;
+
+  // Sort the frames by slot. Under a stall the frames of the setup are the
+  // model's to check.
+  foreach (kept_frames[f]) begin
+    byte unsigned bytes[$] = kept_frames[f];
+    logic [31:0] header = get32(bytes, 0);
+    int slot = int'(header[23:0]) - COPY_SLOT;
+    if (header[23:0] == STATUS_ID) begin
+      if (bytes.size() == 16 && get32(bytes, 4) == {8'd8, command_id(OPCODE_REPLY, TABLE_COUNTERS, COUNT_PADDED)}) begin
+        count = get32(bytes, 8);
+        count_seen = 1;
+      end
+      continue;
+    end
+    if (stalled >= 0 && header[23:0] < CONTAINERS && (!copies_slot(header[23:0]) || slot == stalled) &&
+        bytes.size() > 8) begin
+      logic [31:0] first = get32(bytes, 4);
+      if (first[23:0] == single_id(header[23:0]) && (first[31:24] == 252 || first[31:24] == 60)) continue;
+    end
+    if (header[23:0] >= CONTAINERS || slot < 0 || slot > 5) begin
+      model.error($sformatf("%s: a frame for container %06h, which the case does not use", what, header[23:0]));
+      continue;
+    end
+    frames[slot]++;
+    if (slot == 5) begin
+      if (kept_bytes(bytes, single_id(COPY_SLOT + 5), probed) != probed.size())
+        model.error($sformatf("%s: slot %0d does not hold the PDU sent after the reset", what, COPY_SLOT + 5));
+    end else if (slot == 4) begin
+      kept[4] = kept_bytes(bytes, single_id(COPY_SLOT + 4), behind);
+      if (kept[4] < 0)
+        model.error($sformatf("%s: slot %0d holds no copy of P, whole or padded with zeros", what, COPY_SLOT + 4));
+    end else if (slot < destinations) begin
+      kept[slot] = kept_bytes(bytes, COPIES_ID, copied);
+      if (kept[slot] < 0)
+        model.error($sformatf("%s: slot %0d holds no copy of M, whole or padded with zeros", what, COPY_SLOT + slot));
+    end else begin
+      model.error($sformatf("%s: slot %0d, not a destination of M, sent a frame", what, COPY_SLOT + slot));
+    end
+  end
+  for (int slot = 0; slot < 6; slot++)
+    if (frames[slot] > 1) model.error($sformatf("%s: slot %0d sent %0d frames", what, COPY_SLOT + slot, frames[slot]));
+  if (frames[5] == 0)
+    model.error($sformatf("%s: the PDU sent after the reset did not come out of slot %0d", what, COPY_SLOT + 5));
+
+  // Every copy or none, in the entry's order: whole copies, at most one
+  // cut, then copies with all of their bytes gone
+  for (int k = 0; k < destinations; k++) begin
+    if (kept[k] == -3) missing.push_back(COPY_SLOT + k);
+    else present.push_back(COPY_SLOT + k);
+    if (kept[k] >= 0 && kept[k] < COPIES_LENGTH) padded_copies++;
+    if (k > 0 && kept[k] > 0 && kept[k - 1] >= 0 && kept[k - 1] < COPIES_LENGTH)
+      model.error($sformatf("%s: the copy in slot %0d kept %0d payload bytes, though the copy before it in the entry was cut after %0d",
+                            what, COPY_SLOT + k, kept[k], kept[k - 1]));
+  end
+  if (present.size() > 0 && missing.size() > 0)
+    model.error($sformatf("%s: no copy of M in slot %s, though slot %s got one", what, list_slots(missing),
+                          list_slots(present)));
+  if (frames[4] > 0 && missing.size() > 0)
+    model.error($sformatf("%s: P came out in slot %0d without the copies of M for slot %s", what, COPY_SLOT + 4,
+                          list_slots(missing)));
+
+  // Counter 3: M once if any copy was padded, and P if it was
+  expected_count = (padded_copies > 0) + (kept[4] >= 0 && kept[4] < BEHIND_LENGTH);
+  if (!count_seen)
+    model.error($sformatf("%s: no status frame for the read and clear of counter 3", what));
+  else if (count != expected_count)
+    model.error($sformatf("%s: counter 3 rose by %0d, expected %0d (%0d of %0d copies of M padded, P %s)", what,
+                          count, expected_count, padded_copies, destinations, kept[4] == -3 ? "absent" :
+                          kept[4] == BEHIND_LENGTH ? "whole" : "padded"));
+
+  outcome = "copies";
+  for (int k = 0; k < destinations; k++) outcome = {outcome, " ", kept_text(kept[k])};
+  outcome = {outcome, ", P ", kept_text(kept[4]), $sformatf(", counter 3 +%0d", count)};
+  whole = padded_copies == 0 && missing.size() == 0 && kept[4] == BEHIND_LENGTH;
+  arrived = present.size() > 0;
+endtask
+
+task automatic copies_route(int destinations);
+  frame_builder frame = new(CONFIG_ID);
+  int replies = model.status_checked;
+  frame.add_write(TABLE_WAY1, route_index(0, COPIES_ID),
+                  pdu_route(0, COPIES_ID, destinations, COPY_SLOT, COPY_SLOT + 1, COPY_SLOT + 2, COPY_SLOT + 3));
+  frame.add_read(TABLE_WAY1, route_index(0, COPIES_ID));
+  send(frame);
+  wait_status(replies + 1);
+endtask
+
+// One sweep of d for a route of 2 to 4 destinations. The log gives each
+// range of d with one outcome, as payload bytes kept per copy and by P ("-"
+// for none).
+//
+// With the long hold the sweep runs from before the first read of M to past
+// the read of its last copy. A copy is 13 beats and the rewind ahead of it
+// takes a few cycles more, so each copy after the first adds 16 to the
+// sweep, and the end leaves a margin. A 16-ns reset leaves the engine the
+// least time to finish the cut copy and send the fill item before the
+// reset ends. From d = COPIES_RELEASE - 16 on, the long hold is already that
+// short, so the sweep with a 16-ns reset stops there.
+//
+// Nothing of M may come out only while the reset is early enough to stop the
+// first beat before the engine reads it. From 8 core cycles on, the beat's
+// crossing (three core edges) and the reset's synchronizer (two) have surely
+// passed, and a reset that came later than one that let M through must do
+// the same.
+task automatic copies_sweep(int destinations, int release_cycles);
+  int last = release_cycles > 0 ? 44 + 16 * (destinations - 1) : COPIES_RELEASE - 17;
+  string held = release_cycles > 0 ? "" : ", held 16 ns";
+  string outcome;
+  string previous = "";
+  int from = 0;
+  int first_arrival = -1;
+  bit whole;
+  bit arrived;
+  copies_route(destinations);
+  for (int d = 0; d <= last; d++) begin
+    copies_trial(destinations, d, release_cycles, -1, outcome, whole, arrived);
+    if (arrived && first_arrival < 0) first_arrival = d;
+    if (!arrived && (first_arrival >= 0 || d >= 8))
+      model.error($sformatf("copies to %0d slots, rst_sw_n %0d ns after the first beat%s: nothing of M came out%s",
+                            destinations, d, held, first_arrival >= 0 ?
+                            $sformatf(", though it did for a reset at %0d ns", first_arrival) : ""));
+    if (d > 0 && outcome != previous) begin
+      $display("resets: %0d copies, rst_sw_n %0d to %0d ns after the first beat%s: %s", destinations, from, d - 1,
+               held, previous);
+      from = d;
+    end
+    previous = outcome;
+  end
+  $display("resets: %0d copies, rst_sw_n %0d to %0d ns after the first beat%s: %s", destinations, from, last, held,
+           previous);
+  if (release_cycles > 0 && !whole)
+    model.error($sformatf("copies to %0d slots, rst_sw_n %0d ns after the first beat: the last reset of the sweep did not leave every copy of M and P whole",
+                          destinations, last));
+endtask
+
+// Four copies with m_axis_tready low, each copy stalled in turn, and the
+// shortest reset at two points: a few cycles into the read of the stalled
+// copy (as the long-hold sweep shows it), and 24 cycles later, when the
+// engine has stopped. The rest of the cut copy and the copies after it can
+// then only come once the switch has taken the frames ahead, long after the
+// reset has ended.
+task automatic copies_stalled();
+  string outcome;
+  bit whole;
+  bit arrived;
+  copies_route(4);
+  for (int stalled = 0; stalled < 4; stalled++) begin
+    int start = stalled == 0 ? 4 : 16 * stalled + 16;
+    for (int d = start; d <= start + 24; d += 24) begin
+      copies_trial(4, d, 0, stalled, outcome, whole, arrived);
+      $display("resets: 4 copies, copy %0d stalled, rst_sw_n %0d ns after the first beat, held 16 ns: %s", stalled, d,
+               outcome);
+      if (!arrived)
+        model.error($sformatf("copies to 4 slots, rst_sw_n %0d ns after the first beat, held 16 ns, copy %0d stalled: nothing of M came out",
+                              d, stalled));
+    end
+  end
+endtask
+
+task automatic run_reset_copies();
+  logic [31:0] value;
+  configure(0);
+  registers_to_reset();
+  model.final_reads = 0;
+  ingress_idle();
+  sw_cycles(100);
+  counter_command(OPCODE_READ_CLEAR, COUNT_PADDED, value);
+  for (int destinations = 4; destinations >= 2; destinations--) begin
+    copies_sweep(destinations, COPIES_RELEASE);
+    copies_sweep(destinations, 0);
+  end
+  copies_stalled();
+  random_traffic(10);
+  flush_and_check();
+endtask
+
 task automatic run_resets();
   run_reset_core();
   run_reset_sw();
   run_reset_both();
   run_reset_crossings();
   run_reset_clears();
+  run_reset_copies();
 endtask
