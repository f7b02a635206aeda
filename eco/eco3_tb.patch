diff -ruN a/tb/mirandela_pre_tb.sv b/tb/mirandela_pre_tb.sv
--- a/tb/mirandela_pre_tb.sv	2026-12-28 01:47:22.121494872 +0000
+++ b/tb/mirandela_pre_tb.sv	2026-12-28 02:04:04.300989373 +0000
@@ -1398,7 +1398,7 @@
   // across multi-destination copies, so it gets more time.
   initial begin
     #1;
-    #((test_name == "resets" ? 400_000.0 : 200_000.0) * core_period);
+    #((test_name == "resets" ? 1_000_000.0 : 200_000.0) * core_period);
     model.error("watchdog: the run did not finish");
     finish_run();
   end
diff -ruN a/tb/runs_resets.svh b/tb/runs_resets.svh
--- a/tb/runs_resets.svh	2026-12-28 01:47:22.121232640 +0000
+++ b/tb/runs_resets.svh	2026-12-28 02:53:40.077080492 +0000
@@ -906,6 +906,447 @@
   flush_and_check();
 endtask
 
+// PDUs of a frame that switch resets cut: the byte of each header in the
+// frame, the slots in the entry's order and, once the frames are sorted,
+// the payload bytes that each copy kept before its zero padding (-1 for no
+// copy, -2 for one that is neither whole nor padded with zeros)
+class cut_pdu;
+  string name;
+  logic [23:0] id;
+  byte unsigned payload[$];
+  int start;
+  int slots[$];
+  int kept[$];
+
+  function bit present();
+    foreach (kept[k]) if (kept[k] != -1) return 1;
+    return 0;
+  endfunction
+
+  function bit whole();
+    foreach (kept[k]) if (kept[k] != payload.size()) return 0;
+    return 1;
+  endfunction
+
+  function bit padded();
+    foreach (kept[k]) if (kept[k] >= 0 && kept[k] < payload.size()) return 1;
+    return 0;
+  endfunction
+
+  function int last_beat();
+    return (start + 3 + payload.size()) / 16;
+  endfunction
+
+  function string text();
+    string line = name;
+    foreach (kept[k]) line = {line, " ", kept[k] == -1 ? "-" : kept[k] == -2 ? "?" : $sformatf("%0d", kept[k])};
+    return line;
+  endfunction
+endclass
+
+function automatic cut_pdu cut_item(frame_builder frame, string name, logic [23:0] id, int length, int first_slot,
+                                    int destinations = 1);
+  cut_pdu pdu = new();
+  pdu.name = name;
+  pdu.id = id;
+  pdu.payload = payload(length);
+  pdu.start = frame.data.size();
+  for (int k = 0; k < destinations; k++) pdu.slots.push_back(first_slot + k);
+  frame.add_pdu(id, pdu.payload);
+  return pdu;
+endfunction
+
+// Payload bytes at a frame position that match those sent, when only zeros
+// follow them. Sent bytes are never zero.
+function automatic int kept_at(byte unsigned bytes[$], int position, byte unsigned sent[$]);
+  int kept = 0;
+  if (position + sent.size() > bytes.size()) return -2;
+  while (kept < sent.size() && bytes[position + kept] == sent[kept]) kept++;
+  for (int i = kept; i < sent.size(); i++) if (bytes[position + i] != 0) return -2;
+  return kept;
+endfunction
+
+// Each slot of a trial sends at most one frame, which holds the slot's copies
+// in stream order. Status frames give the counts of the clears.
+function automatic void sort_cut_frames(string what, cut_pdu pdus[$], output logic [31:0] counts[8], output bit seen[8]);
+  int frames[SLOT_RANGE];
+  bit used[SLOT_RANGE];
+  for (int c = 0; c < SLOT_RANGE; c++) begin
+    frames[c] = 0;
+    used[c] = 0;
+  end
+  for (int k = 0; k < 8; k++) begin
+    counts[k] = 0;
+    seen[k] = 0;
+  end
+  foreach (pdus[p]) begin
+    pdus[p].kept.delete();
+    for (int k = 0; k < pdus[p].slots.size(); k++) begin
+      pdus[p].kept.push_back(-1);
+      used[pdus[p].slots[k]] = 1;
+    end
+  end
+
+  foreach (kept_frames[f]) begin
+    byte unsigned bytes[$] = kept_frames[f];
+    logic [31:0] header = get32(bytes, 0);
+    int slot = int'(header[4:0]);
+    int position = 4;
+    if (header[23:0] == STATUS_ID) begin
+      for (int k = 0; k < 8; k++)
+        if (bytes.size() == 16 && get32(bytes, 4) == {8'd8, command_id(OPCODE_REPLY, TABLE_COUNTERS, k)}) begin
+          counts[k] = get32(bytes, 8);
+          seen[k] = 1;
+        end
+      continue;
+    end
+    if (header[23:0] >= CONTAINERS || !used[slot]) begin
+      model.error($sformatf("%s: a frame for container %06h, which the trial does not use", what, header[23:0]));
+      continue;
+    end
+    frames[slot]++;
+    if (frames[slot] > 1) begin
+      model.error($sformatf("%s: slot %0d sent %0d frames, the last of %0d bytes opening with PDU header %08h", what,
+                            slot, frames[slot], bytes.size(), bytes.size() >= 8 ? get32(bytes, 4) : 0));
+      continue;
+    end
+    foreach (pdus[p])
+      for (int k = 0; k < pdus[p].slots.size(); k++)
+        if (pdus[p].slots[k] == slot && position + 4 <= bytes.size() &&
+            get32(bytes, position) == {8'(pdus[p].payload.size()), pdus[p].id}) begin
+          pdus[p].kept[k] = kept_at(bytes, position + 4, pdus[p].payload);
+          position += 4 + pdus[p].payload.size();
+        end
+    if (position < bytes.size())
+      model.error($sformatf("%s: slot %0d holds %0d bytes from offset %0d that none of its PDUs explains (header %08h)",
+                            what, slot, bytes.size() - position, position - 4,
+                            position + 4 <= bytes.size() ? get32(bytes, position) : 0));
+  end
+endfunction
+
+// One copy for every destination in the entry's order: whole copies, at most
+// one cut, then the header and zeros. What the engine read behind a PDU
+// follows its last copy, so the PDUs come out in frame order, and behind a
+// PDU that came out whole the next one comes out when its header lies in the
+// same beat. Counter 3 counts each PDU with a padded copy once. Counter 7
+// counts a header cut by the reset, which needs a header split between two
+// beats behind a whole PDU. In these frames only M's header behind Q is split.
+function automatic void check_cut_pdus(string what, cut_pdu pdus[$], output int padded, output int malformed);
+  padded = 0;
+  malformed = 0;
+  for (int p = 0; p < pdus.size(); p++) begin
+    cut_pdu pdu = pdus[p];
+    int length = pdu.payload.size();
+    int present[$];
+    int missing[$];
+    for (int k = 0; k < pdu.kept.size(); k++) begin
+      if (pdu.kept[k] == -1) missing.push_back(pdu.slots[k]);
+      else present.push_back(pdu.slots[k]);
+      if (pdu.kept[k] == -2)
+        model.error($sformatf("%s: the copy of %s in slot %0d is neither whole nor padded with zeros", what, pdu.name,
+                              pdu.slots[k]));
+      if (k > 0 && pdu.kept[k] > 0 && pdu.kept[k - 1] >= 0 && pdu.kept[k - 1] < length)
+        model.error($sformatf("%s: the copy of %s in slot %0d kept %0d payload bytes, though the copy before it in slot %0d kept %0d",
+                              what, pdu.name, pdu.slots[k], pdu.kept[k], pdu.slots[k - 1], pdu.kept[k - 1]));
+    end
+    if (present.size() > 0 && missing.size() > 0)
+      model.error($sformatf("%s: no copy of %s in slot %s, though slot %s got one", what, pdu.name, list_slots(missing),
+                            list_slots(present)));
+    if (present.size() > 0 && p > 0) begin
+      cut_pdu ahead = pdus[p - 1];
+      if (!ahead.present()) model.error($sformatf("%s: %s came out without %s ahead of it", what, pdu.name, ahead.name));
+    end
+    padded += pdu.padded();
+
+    // A method call on the right of && still runs in Verilator, on a null
+    // handle past the end of the queue, so the next PDU is taken inside
+    if (p + 1 < pdus.size() && pdu.whole()) begin
+      cut_pdu next = pdus[p + 1];
+      if (!next.present()) begin
+        if ((next.start + 3) / 16 == pdu.last_beat())
+          model.error($sformatf("%s: %s came out whole but %s did not, though its header lies in the same beat", what,
+                                pdu.name, next.name));
+        else if (next.start / 16 == pdu.last_beat())
+          malformed++;
+      end
+    end
+  end
+endfunction
+
+task automatic switch_pulse_at(real fall_ns);
+  #(fall_ns - $realtime);
+  sw_change_ns = $realtime;
+  rst_sw_n = 0;
+  #(16.0 * core_period);
+  sw_change_ns = $realtime;
+  rst_sw_n = 1;
+endtask
+
+// End of a trial: a timeout of 1 closes every slot that it uses, then 0
+// again, and counters 3 and 7 are read and cleared. The frames sent after
+// the resets must come out whole.
+task automatic close_cut_trial(string what, cut_pdu pdus[$], cut_pdu sent[$], output string outcome);
+  frame_builder timeouts = new(CONFIG_ID);
+  frame_builder restore = new(CONFIG_ID);
+  cut_pdu all[$] = pdus;
+  bit used[SLOT_RANGE];
+  logic [31:0] counts[8];
+  bit seen[8];
+  int padded;
+  int malformed;
+  int replies;
+
+  foreach (sent[p]) all.push_back(sent[p]);
+  for (int c = 0; c < SLOT_RANGE; c++) used[c] = 0;
+  foreach (all[p])
+    for (int k = 0; k < all[p].slots.size(); k++) used[all[p].slots[k]] = 1;
+  for (int c = 0; c < CONTAINERS; c++) begin
+    if (!used[c]) continue;
+    timeouts.add_write(TABLE_REGISTERS, c, register_word(24'(c), 2'd0, 1));
+    restore.add_write(TABLE_REGISTERS, c, register_word(24'(c), 2'd0, 0));
+  end
+  restore.add_read_clear(COUNT_PADDED);
+  restore.add_read_clear(COUNT_MALFORMED);
+  ingress_idle(2000);
+  send(timeouts);
+  ingress_idle(2000);
+  sw_cycles(60);
+  replies = model.status_checked;
+  send(restore);
+  ingress_idle(2000);
+  wait_status(replies + 2);
+  egress_quiet(2000);
+  keep_frames = 0;
+
+  sort_cut_frames(what, all, counts, seen);
+  check_cut_pdus(what, pdus, padded, malformed);
+  foreach (sent[p])
+    if (!sent[p].whole())
+      model.error($sformatf("%s: %s, sent after the reset, came out as %s", what, sent[p].name, sent[p].text()));
+  if (!seen[COUNT_PADDED] || !seen[COUNT_MALFORMED])
+    model.error($sformatf("%s: no status frame for the clear of counter %0d", what,
+                          seen[COUNT_PADDED] ? COUNT_MALFORMED : COUNT_PADDED));
+  if (counts[COUNT_PADDED] != padded)
+    model.error($sformatf("%s: counter 3 rose by %0d, expected %0d", what, counts[COUNT_PADDED], padded));
+  if (counts[COUNT_MALFORMED] != malformed)
+    model.error($sformatf("%s: counter 7 rose by %0d, expected %0d", what, counts[COUNT_MALFORMED], malformed));
+
+  outcome = "";
+  foreach (pdus[p]) outcome = {outcome, pdus[p].text(), ", "};
+  outcome = {outcome, $sformatf("counter 3 +%0d, counter 7 +%0d", counts[COUNT_PADDED], counts[COUNT_MALFORMED])};
+endtask
+
+// Two switch resets in a row. One 19-beat frame holds M0 (241 payload
+// bytes) on a way-1 route to slots 0 to 3, M1 (14 bytes) on a way-1 route to
+// slots 4 to 6, and P (20 bytes) for slot 7. rst_sw_n falls F + 0.1 ns after
+// the switch edge that accepts the first beat, is low for 16 ns, high for G
+// ns and low for 16 ns again, and nothing is sent in between. A gap of 0
+// leaves out the second reset. A frame with a 100-byte PDU for slot 8
+// follows the resets.
+localparam logic [23:0] TWICE_FIRST_ID = 24'h0E0050;
+localparam logic [23:0] TWICE_SECOND_ID = 24'h0E0051;
+
+task automatic twice_trial(int first, int gap, output string outcome, output bit failed);
+  frame_builder frame = new(24'h000E20, 2'd0);
+  frame_builder after = new(24'h000E21, 2'd0);
+  cut_pdu pdus[$];
+  cut_pdu sent[$];
+  string what = $sformatf("rst_sw_n %0d ns after the first beat", first);
+  int errors = model.errors;
+  longint beats;
+  real accept;
+
+  pdus.push_back(cut_item(frame, "M0", TWICE_FIRST_ID, 241, 0, 4));
+  pdus.push_back(cut_item(frame, "M1", TWICE_SECOND_ID, 14, 4, 3));
+  pdus.push_back(cut_item(frame, "P", single_id(7), 20, 7));
+  sent.push_back(cut_item(after, "Q", single_id(8), 100, 8));
+  kept_frames.delete();
+  keep_frames = 1;
+  model.settled_beat = ingress_beats;
+  while (sw_edges % 5 != 0) @(posedge clk_sw);
+  send(frame);
+  crossing_edge(0, accept);
+  switch_pulse_at(accept + (first + 0.1) * core_period);
+  if (gap > 0) begin
+    what = {what, $sformatf(" and again %0d ns after its release", gap)};
+    beats = driver_beats;
+    switch_pulse_at($realtime + gap * core_period);
+    if (driver_beats != beats) model.construction({what, ": a beat was accepted between the resets"});
+  end
+  send(after);
+  close_cut_trial(what, pdus, sent, outcome);
+
+  // The header of M0 is read long before the first reset
+  if (!pdus[0].present()) model.error({what, ": no copy of M0 came out"});
+  failed = model.errors != errors;
+endtask
+
+task automatic twice_setup();
+  frame_builder frame = new(CONFIG_ID);
+  logic [31:0] value;
+  registers_to_reset();
+  frame.add_write(TABLE_WAY1, route_index(0, TWICE_FIRST_ID), pdu_route(0, TWICE_FIRST_ID, 4, 0, 1, 2, 3));
+  frame.add_write(TABLE_WAY1, route_index(0, TWICE_SECOND_ID), pdu_route(0, TWICE_SECOND_ID, 3, 4, 5, 6));
+  frame.add_read(TABLE_WAY1, route_index(0, TWICE_FIRST_ID));
+  frame.add_read(TABLE_WAY1, route_index(0, TWICE_SECOND_ID));
+  send(frame);
+  ingress_idle();
+  drain(20000, "routes for two resets");
+  counter_command(OPCODE_READ_CLEAR, COUNT_PADDED, value);
+  counter_command(OPCODE_READ_CLEAR, COUNT_MALFORMED, value);
+  egress_quiet(2000);
+endtask
+
+// F over every core cycle from 18 to 44 ns and G from 1 to 10 ns, from a
+// fresh start of both domains. The second reset must change nothing, so
+// each F is first run with one reset, and every G must give the same
+// outcome. The log gives each run of G with one outcome, as payload bytes
+// kept by each copy ("-" for none) and the counts.
+task automatic run_reset_twice();
+  string once;
+  string outcome;
+  string previous;
+  int failures = 0;
+  int trials = 0;
+  int single_failures = 0;
+  bit failed;
+  reset_pulse(1, 1, 0.3 * sw_period, route_frame());
+  twice_setup();
+  for (int first = 18; first <= 44; first++) begin
+    int from = 1;
+    twice_trial(first, 0, once, failed);
+    outcome = once;
+    single_failures += failed;
+    if (failed) outcome = {outcome, ", failed"};
+    $display("resets: rst_sw_n at %0d ns once: %s", first, outcome);
+    for (int gap = 1; gap <= 10; gap++) begin
+      twice_trial(first, gap, outcome, failed);
+      if (outcome != once) begin
+        model.error($sformatf("rst_sw_n %0d ns after the first beat: a second reset %0d ns after its release changed the outcome from %s to %s",
+                              first, gap, once, outcome));
+        failed = 1;
+      end
+      if (failed) outcome = {outcome, ", failed"};
+      trials++;
+      failures += failed;
+      if (gap > 1 && outcome != previous) begin
+        $display("resets: rst_sw_n at %0d ns and again after %0d to %0d ns: %s", first, from, gap - 1, previous);
+        from = gap;
+      end
+      previous = outcome;
+    end
+    $display("resets: rst_sw_n at %0d ns and again after %0d to 10 ns: %s", first, from, previous);
+  end
+  $display("resets: two resets in a row, %0d of %0d trials failed, and %0d of 27 with one reset", failures, trials,
+           single_failures);
+  random_traffic(10);
+  flush_and_check();
+endtask
+
+// A copy's header cut where the engine reads it again. One 17-beat frame
+// holds Q for slot 14, whose 5 to 7 payload bytes put the header of M at
+// byte 13, 14 or 15 of beat 0, so that it ends in beat 1, then M (185
+// payload bytes) on a way-1 route to two to four slots from 10, P (20
+// bytes) for slot 11 and R (30 bytes) for slot 15. rst_sw_n falls d + 0.1
+// ns after the first beat and is held 16 ns, and a frame for slot 9
+// follows. No malformed frame or command is sent, so only a header that the
+// reset cuts in the first pass may count in counter 7.
+localparam logic [23:0] HEADER_ID = 24'h0E0060;
+
+task automatic header_trial(int destinations, int header, int d, output string outcome, output bit failed,
+                            output bit arrived, output bit whole);
+  frame_builder frame = new(24'h000E30, 2'd0);
+  frame_builder after = new(24'h000E31, 2'd0);
+  cut_pdu pdus[$];
+  cut_pdu sent[$];
+  string what = $sformatf("M to %0d slots with its header at byte %0d, rst_sw_n %0d ns after the first beat",
+                          destinations, header, d);
+  int errors = model.errors;
+  real accept;
+
+  pdus.push_back(cut_item(frame, "Q", single_id(14), header - 8, 14));
+  pdus.push_back(cut_item(frame, "M", HEADER_ID, 185, 10, destinations));
+  pdus.push_back(cut_item(frame, "P", single_id(11), 20, 11));
+  pdus.push_back(cut_item(frame, "R", single_id(15), 30, 15));
+  sent.push_back(cut_item(after, "S", single_id(9), 8, 9));
+  kept_frames.delete();
+  keep_frames = 1;
+  model.settled_beat = ingress_beats;
+  while (sw_edges % 5 != 0) @(posedge clk_sw);
+  send(frame);
+  crossing_edge(0, accept);
+  switch_pulse_at(accept + (d + 0.1) * core_period);
+  send(after);
+  close_cut_trial(what, pdus, sent, outcome);
+
+  // Beat 0 is read from 8 ns on, as for the copies above
+  if (d >= 8 && !pdus[0].present()) model.error({what, ": Q did not come out"});
+  arrived = pdus[1].present();
+  whole = pdus[1].whole() && pdus[2].whole();
+  failed = model.errors != errors;
+  if (failed) outcome = {outcome, ", failed"};
+endtask
+
+// From before the first pass to past the last copy, as for the copies above.
+// M must come out from a reset at 10 ns on, when beat 1 has surely been
+// read, and for every reset later than one that let it through.
+task automatic header_sweep(int destinations, int header, inout int failures, inout int trials);
+  int last = 44 + 16 * (destinations - 1);
+  string outcome;
+  string previous;
+  int from = 0;
+  int first_arrival = -1;
+  bit failed;
+  bit arrived;
+  bit whole;
+  frame_builder route = new(CONFIG_ID);
+  int replies = model.status_checked;
+  route.add_write(TABLE_WAY1, route_index(0, HEADER_ID), pdu_route(0, HEADER_ID, destinations, 10, 11, 12, 13));
+  route.add_read(TABLE_WAY1, route_index(0, HEADER_ID));
+  send(route);
+  wait_status(replies + 1);
+
+  for (int d = 0; d <= last; d++) begin
+    header_trial(destinations, header, d, outcome, failed, arrived, whole);
+    trials++;
+    failures += failed;
+    if (arrived && first_arrival < 0) first_arrival = d;
+    if (!arrived && (first_arrival >= 0 || d >= 10)) begin
+      model.error($sformatf("M to %0d slots with its header at byte %0d, rst_sw_n %0d ns after the first beat: no copy of M came out",
+                            destinations, header, d));
+      failures += !failed;
+    end
+    if (d > 0 && outcome != previous) begin
+      $display("resets: M to %0d slots, header at byte %0d, rst_sw_n %0d to %0d ns: %s", destinations, header, from,
+               d - 1, previous);
+      from = d;
+    end
+    previous = outcome;
+  end
+  $display("resets: M to %0d slots, header at byte %0d, rst_sw_n %0d to %0d ns: %s", destinations, header, from, last,
+           previous);
+  if (!whole)
+    model.error($sformatf("M to %0d slots with its header at byte %0d: the last reset of the sweep, at %0d ns, did not leave M and P whole",
+                          destinations, header, last));
+endtask
+
+task automatic run_reset_copy_headers();
+  int failures = 0;
+  int trials = 0;
+  logic [31:0] value;
+  registers_to_reset();
+  model.final_reads = 0;
+  ingress_idle();
+  sw_cycles(100);
+  counter_command(OPCODE_READ_CLEAR, COUNT_PADDED, value);
+  counter_command(OPCODE_READ_CLEAR, COUNT_MALFORMED, value);
+  for (int destinations = 2; destinations <= 4; destinations++)
+    for (int header = 13; header <= 15; header++) header_sweep(destinations, header, failures, trials);
+  $display("resets: copy headers cut, %0d of %0d trials failed", failures, trials);
+  random_traffic(10);
+  flush_and_check();
+endtask
+
 task automatic run_resets();
   run_reset_core();
   run_reset_sw();
@@ -913,4 +1354,6 @@
   run_reset_crossings();
   run_reset_clears();
   run_reset_copies();
+  run_reset_twice();
+  run_reset_copy_headers();
 endtask
