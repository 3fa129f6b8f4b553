--- a/voq_writer_tb.sv
+++ b/voq_writer_tb.sv
@@ -690,6 +690,12 @@
                        requests_seen[slice], credits_sent[slice]));
         return;
       end
+      // classes 0 to 5 leave the last credit to 6 and 7
+      if (voq[2:1] != 2'b11 && requests_seen[slice] > REQ_CREDITS - 1 + credits_sent[slice]) begin
+        fail($sformatf("request lane %0d voq %03x: class %0d took the last credit of slice %0d (request %0d, %0d credits returned)",
+                       k, voq, voq[2:0], slice, requests_seen[slice], credits_sent[slice]));
+        return;
+      end
       if (count == 0) begin
         fail($sformatf("request lane %0d voq %03x: count 0", k, voq));
         return;
@@ -893,6 +899,90 @@
 
   always @(negedge clk) core_step();
 
+  // invalid map entry flag, followed at the ports: starts at the packet-buffer write, clears and reads by their frames
+  typedef struct {
+    longint cycle;
+    bit sure;
+  } flag_hit_t;
+
+  flag_hit_t flag_hits [$];
+  longint clear_sent [$];
+  longint clear_answered [$];
+  longint flag_hit_cycle = -1;
+  bit commit_seen = 1'b0;
+  logic [63:0] commit_old_word = '0;
+  longint commit_closed = -1;
+
+  // bit 0: the entry may be valid, bit 1: it may be invalid
+  function automatic logic [1:0] entry_validity(logic [8:0] dest);
+    logic [63:0] words [$];
+    logic [1:0] seen;
+    words.push_back(map_word[dest[8:1]]);
+    if (dest[8:1] == commit_index && (commit_open || cycle - PB_LATENCY <= commit_closed)) begin
+      words.push_back(commit_old_word);
+      words.push_back(commit_word);
+    end
+    seen = '0;
+    foreach (words[i]) begin
+      if (words[i][dest[0] ? 63 : 31]) seen[0] = 1'b1;
+      else seen[1] = 1'b1;
+    end
+    return seen;
+  endfunction
+
+  // bit 0: a read of CLS_STATUS whose request frame ended in cycle sent and whose response ended in cycle answered may
+  // return 0, bit 1: it may return 1
+  function automatic logic [1:0] flag_values(longint sent, longint answered);
+    logic [1:0] values;
+    bit certain;
+    values = 2'b00;
+    certain = 1'b0;
+    foreach (flag_hits[i]) begin
+      bit cleared;
+      bit overlapped;
+      if (flag_hits[i].cycle >= answered) continue;
+      cleared = 1'b0;
+      overlapped = 1'b0;
+      foreach (clear_sent[j]) begin
+        if (clear_sent[j] > flag_hits[i].cycle && clear_answered[j] < sent) cleared = 1'b1;
+        if (clear_answered[j] > flag_hits[i].cycle && clear_sent[j] < answered) overlapped = 1'b1;
+      end
+      if (cleared) continue;
+      values[1] = 1'b1;
+      if (flag_hits[i].sure && flag_hits[i].cycle < sent && !overlapped) certain = 1'b1;
+    end
+    if (!certain) values[0] = 1'b1;
+    return values;
+  endfunction
+
+  always @(negedge clk) begin
+    bit hit;
+    bit maybe;
+    if (commit_open && !commit_seen) commit_old_word = map_word[commit_index];
+    if (!commit_open && commit_seen) commit_closed = cycle;
+    commit_seen = commit_open;
+
+    hit = 1'b0;
+    maybe = 1'b0;
+    for (int l = 0; l < LANES; l++) begin
+      logic [31:0] sideband;
+      logic [1:0] validity;
+      sideband = pb_wr_sideband[32*l +: 32];
+      if (pb_wr_valid[l] && sideband[12]) begin
+        validity = entry_validity(sideband[8:0]);
+        if (validity == 2'b10) hit = 1'b1;
+        else if (validity == 2'b11) maybe = 1'b1;
+      end
+    end
+    if (hit || maybe) flag_hits.push_back('{cycle: cycle, sure: hit});
+    if (hit) flag_hit_cycle = cycle;
+    if (!rst_n) begin
+      flag_hits.delete();
+      clear_sent.delete();
+      clear_answered.delete();
+    end
+  end
+
   // ring node
   int ring_reset_request = 0;
   int ring_reset_length = 12;
@@ -903,6 +993,8 @@
   int ring_bytes = 0;
   bit ring_gap_needed = 1'b0;
   int ring_answer_limit = 400;
+  longint ring_sent = -1;
+  longint ring_answered = -1;
 
   function automatic bit ring_held();
     return ring_release < ring_fall;
@@ -936,6 +1028,7 @@
       ring_bytes++;
       if (ring_bytes == 7) begin
         ring_frames.push_back(ring_collect);
+        ring_answered = cycle;
         if (trace) $display("TRACE %0d RING out %014x", cycle, ring_collect);
         ring_bytes = 0;
         ring_gap_needed = 1'b1;
@@ -956,6 +1049,7 @@
       ring_in_data = frame[55 - 8*i -: 8];
     end
     if (trace) $display("TRACE %0d RING in %014x", cycle, frame);
+    ring_sent = cycle;
     @(negedge ring_clk);
     ring_in_valid = 1'b0;
     ring_in_data = 8'($urandom);
@@ -999,6 +1093,10 @@
     ring_access(1'b1, address, data, answered, error, read_data);
     if (!answered) fail($sformatf("ring: no response to a write of %04x", address));
     if (error) fail($sformatf("ring: error status on a write of %04x", address));
+    if (address == CLS_STATUS && answered && !error) begin
+      clear_sent.push_back(ring_sent);
+      clear_answered.push_back(ring_answered);
+    end
   endtask
 
   task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
@@ -1150,7 +1248,7 @@
       reg_expect(slice_credits(s), 32'(REQ_CREDITS), 32'hF);
     end
     reg_expect(TOP_STATUS, 32'h0, 32'h1F);
-    reg_expect(CLS_STATUS, 32'h0, 32'h3);
+    flag_expect(-1);
     reg_expect(RING_STATUS, 32'h0, 32'h1);
   endtask
 
@@ -1178,13 +1276,16 @@
 
   task automatic use_up_credits(int s, logic [8:0] dest, logic [2:0] class_id);
     logic [11:0] voq;
-    voq = voq_now(dest, class_id);
     cred_hold[s] = 1'b1;
     while (credit_due[s].size() > 0 && !failed) @(posedge clk);
     while (requests_seen[s] < REQ_CREDITS + credits_sent[s] && !failed) begin
       int earlier;
+      logic [2:0] spent_class;
+      // only class 6 or 7 takes the last credit
+      spent_class = (requests_seen[s] + 1 < REQ_CREDITS + credits_sent[s]) ? class_id : 3'h7;
+      voq = voq_now(dest, spent_class);
       earlier = requested[voq].size();
-      send_packet(0, dest, class_id, 1, 0);
+      send_packet(0, dest, spent_class, 1, 0);
       wait_until_requested(voq, earlier + 1, 400);
     end
   endtask
@@ -1527,7 +1628,11 @@
     wait_cycles(600);
     traffic_on = 1'b0;
     wait_cycles(100);
-    for (int s = 0; s < SLICES; s++) reg_expect(slice_credits(s), 32'h0, 32'hF);
+    // classes 0 to 5 leave each slice its last credit
+    for (int s = 0; s < SLICES; s++) begin
+      reg_read(slice_credits(s), data);
+      if (data[3:0] > 1) fail($sformatf("slice %0d holds %0d request credits with none returned", s, data[3:0]));
+    end
     reg_expect(TOP_STATUS, 32'h0, 32'hF);
     for (int s = 0; s < SLICES; s++) release_credits(s);
     traffic_on = 1'b1;
@@ -2154,6 +2259,385 @@
     fail($sformatf("watchdog: no verdict after %0d ns", limit_ns));
   end
 
+  // B1 runs, ingress destinations 0 to 15 to the same fabric destinations (one scan group of each slice), 16 to 31 to
+  // four scan groups of slice j mod 4, where each destination's queues take different bit positions
+  function automatic logic [8:0] b1_dest(int j);
+    int group;
+    if (j < 16) return 9'(j);
+    group = (j - 16) / 4;
+    return 9'(64 + 16 * group + 4 * ((group + 1) % 4) + j % 4);
+  endfunction
+
+  task automatic b1_map(int first, int words);
+    for (int index = first; index < first + words; index++) begin
+      map_write(8'(index), {map_entry(b1_dest(2 * index + 1)), map_entry(b1_dest(2 * index))});
+    end
+  endtask
+
+  // a read of CLS_STATUS just answered, against the starts and clears seen at the ports
+  bit flag_read = 1'b0;
+
+  task automatic flag_check(logic [31:0] data, int expected);
+    logic [1:0] values;
+    values = flag_values(ring_sent, ring_answered);
+    flag_read = data[0];
+    if (data[1]) fail($sformatf("ring: CLS_STATUS reads %08x, a map write pending with none sent", data));
+    else if (!values[data[0]])
+      fail($sformatf("ring: CLS_STATUS[0] reads %0d, the starts and clears at the ports give %0d (request frame ended in cycle %0d)",
+                     data[0], !data[0], ring_sent));
+    else if (expected >= 0 && data[0] != expected[0])
+      fail($sformatf("ring: CLS_STATUS[0] reads %0d, expected %0d", data[0], expected));
+  endtask
+
+  task automatic flag_expect(int expected);
+    logic [31:0] data;
+    reg_read(CLS_STATUS, data);
+    if (!failed) flag_check(data, expected);
+  endtask
+
+  task automatic lanes_settle();
+    while (!lanes_idle() && !failed) @(posedge clk);
+    wait_cycles(4);
+  endtask
+
+  // bring slice s to exactly `level` credits, spending them on class 7 packets to destination `filler`
+  task automatic hold_credits_at(int s, int filler, int level);
+    logic [11:0] voq;
+    logic [31:0] data;
+    voq = voq_now(9'(filler), 3'h7);
+    cred_hold[s] = 1'b1;
+    while (REQ_CREDITS + credits_sent[s] + credit_due[s].size() - requests_seen[s] < level && credits_owed[s] > 0) begin
+      credit_due[s].push_back(cycle);
+      credits_owed[s]--;
+    end
+    while (credit_due[s].size() > 0 && !failed) @(posedge clk);
+    while (REQ_CREDITS + credits_sent[s] - requests_seen[s] > level && !failed) begin
+      int earlier;
+      earlier = requested[voq].size();
+      send_packet(0, 9'(filler), 3'h7, 1, 0);
+      wait_until_requested(voq, earlier + 1, 400);
+    end
+    wait_cycles(4);
+    reg_read(slice_credits(s), data);
+    if (data[3:0] != 4'(level)) fail($sformatf("slice %0d holds %0d request credits, expected %0d", s, data[3:0], level));
+  endtask
+
+  task automatic run_b1_class();
+    b1_map(0, 8);
+    grants_on = 1'b0;
+    cred_delay = 3;
+    for (int level = 2; level >= 0; level--) begin
+      for (int c = 0; c < 8; c++) begin
+        int s;
+        int dest;
+        logic [11:0] voq;
+        int earlier;
+        int taken;
+        bit allowed;
+        s = (level + c) % SLICES;
+        dest = s + 4 * (1 + c % 3);
+        voq = voq_now(9'(dest), 3'(c));
+        hold_credits_at(s, s, level);
+        earlier = requested[voq].size();
+        send_packet(c % LANES, 9'(dest), 3'(c), 1, 0);
+        wait_cycles(80);
+        taken = requested[voq].size() - earlier;
+        allowed = level >= 2 || (level == 1 && c >= 6);
+        if (allowed && taken != 1)
+          fail($sformatf("voq %03x: class %0d not requested in 80 cycles while slice %0d holds %0d credits", voq, c, s, level));
+        if (!allowed && taken != 0)
+          fail($sformatf("voq %03x: class %0d requested while slice %0d holds %0d credits", voq, c, s, level));
+        if (!allowed) begin
+          logic [31:0] data;
+          reg_read(slice_credits(s), data);
+          if (data[3:0] != 4'(level)) fail($sformatf("slice %0d holds %0d request credits, expected %0d", s, data[3:0], level));
+        end
+        release_credits(s);
+        wait_until_requested(voq, earlier + 1, 200);
+      end
+    end
+    drain(4000);
+  endtask
+
+  // the bench returns a credit of slice s only when the slice has none left, so it holds one whenever it can
+  bit keeper_on [SLICES];
+
+  task automatic keep_one_credit(int s);
+    while (keeper_on[s] && !failed) begin
+      @(posedge clk);
+      if (REQ_CREDITS + credits_sent[s] + credit_due[s].size() - requests_seen[s] == 0 && credits_owed[s] > 0) begin
+        credit_due[s].push_back(cycle + cred_delay);
+        credits_owed[s]--;
+      end
+    end
+  endtask
+
+  // one packet a round to every class of each destination while the slice holds one credit
+  task automatic hold_at_one(int s, int dests [$], int rounds);
+    int base [$];
+    grants_on = 1'b0;
+    cred_delay = 3;
+    hold_credits_at(s, s, 1);
+    foreach (dests[i]) begin
+      for (int c = 0; c < 8; c++) base.push_back(requested[voq_now(9'(dests[i]), 3'(c))].size());
+    end
+    keeper_on[s] = 1'b1;
+    fork
+      keep_one_credit(s);
+    join_none
+    for (int round = 0; round < rounds; round++) begin
+      int lane;
+      lane = 0;
+      foreach (dests[i]) begin
+        for (int c = 0; c < 8; c++) begin
+          send_packet(lane, 9'(dests[i]), 3'(c), 1, 0);
+          lane = (lane + 1) % LANES;
+        end
+      end
+      foreach (dests[i]) begin
+        for (int c = 6; c < 8; c++) wait_until_requested(voq_now(9'(dests[i]), 3'(c)), base[8 * i + c] + round + 1, 600);
+      end
+      wait_cycles(100);
+      if (!failed && packets_waiting != 6 * dests.size() * (round + 1))
+        fail($sformatf("slice %0d: %0d packets wait with one credit held, expected the %0d of classes 0 to 5", s, packets_waiting,
+                       6 * dests.size() * (round + 1)));
+      if (failed) return;
+    end
+
+    // every waiting packet goes once the credits return
+    keeper_on[s] = 1'b0;
+    release_credits(s);
+    foreach (dests[i]) begin
+      for (int c = 0; c < 6; c++) wait_until_requested(voq_now(9'(dests[i]), 3'(c)), base[8 * i + c] + rounds, 800);
+    end
+    drain(4000);
+  endtask
+
+  task automatic run_b1_hold();
+    int dests [$];
+    b1_map(0, 8);
+    for (int s = 0; s < SLICES; s++) begin
+      dests.delete();
+      for (int m = 0; m < 4; m++) dests.push_back(s + 4 * m);
+      hold_at_one(s, dests, 8);
+    end
+  endtask
+
+  task automatic run_b1_hold_groups();
+    int dests [$];
+    b1_map(0, 2);
+    b1_map(8, 8);
+    for (int s = 0; s < SLICES; s++) begin
+      dests.delete();
+      for (int group = 0; group < 4; group++) dests.push_back(16 + 4 * group + s);
+      hold_at_one(s, dests, 8);
+    end
+  endtask
+
+  // cycles from an access started on ring_clk to the end of its request frame, and from there to its response
+  longint frame_lead = -1;
+  longint frame_answer = -1;
+
+  // an access of CLS_STATUS started on ring_clk, with a start to `dest` on lane l written `offset` cycles after its
+  // request frame ends; a read is checked at once, a write by the read that follows
+  task automatic access_with_start(bit write, int l, int dest, int offset);
+    longint first;
+    logic [31:0] data;
+    @(negedge ring_clk);
+    #(period_ns / 10.0);
+    first = cycle;
+    fork
+      if (write) reg_write(CLS_STATUS, $urandom);
+      else reg_read(CLS_STATUS, data);
+      begin
+        longint accept_at;
+        accept_at = first + frame_lead + offset - PB_LATENCY;
+        do begin
+          @(negedge clk);
+          #(period_ns / 10.0);
+        end while (cycle < accept_at - 1 && !failed);
+        send_packet(l, 9'(dest), 3'($urandom), 1, 0);
+      end
+    join
+    if (!write && !failed) flag_check(data, -1);
+    lanes_settle();
+    if (!failed && flag_hit_cycle - ring_sent != offset)
+      fail($sformatf("bench: start on lane %0d written %0d cycles after the request frame, planned %0d", l,
+                     flag_hit_cycle - ring_sent, offset));
+    if (write) flag_expect(-1);
+  endtask
+
+  // the first offset from the end of a request frame at which a start is missed by a read, or outlives a write
+  task automatic flag_edge(bit write, output int found);
+    int low;
+    int high;
+    low = 0;
+    high = int'(frame_answer) + 4;
+    while (low < high && !failed) begin
+      int middle;
+      middle = (low + high) / 2;
+      access_with_start(write, middle % LANES, invalid_dest(middle % LANES, middle / LANES % 2), middle);
+      if (flag_read != write) low = middle + 1;
+      else high = middle;
+      reg_write(CLS_STATUS, $urandom);
+      flag_expect(0);
+    end
+    found = low;
+  endtask
+
+  // the invalid entry of lane l in the low or high half of a map word, whose other half is valid
+  function automatic int invalid_dest(int l, int half);
+    return half ? 25 + 2 * l : 16 + 2 * l;
+  endfunction
+
+  function automatic int valid_neighbour(int l, int half);
+    return half ? 24 + 2 * l : 17 + 2 * l;
+  endfunction
+
+  task automatic run_b1_flag();
+    logic [63:0] word;
+    plan_t item;
+    b1_map(0, 4);
+    for (int half = 0; half < 2; half++) begin
+      for (int l = 0; l < LANES; l++) begin
+        word = {map_entry(9'(17 + 8 * half + 2 * l)), map_entry(9'(16 + 8 * half + 2 * l))};
+        word[half ? 63 : 31] = 1'b0;
+        map_write(8'(8 + 4 * half + l), word);
+      end
+    end
+    reg_write(CLS_STATUS, $urandom);
+    flag_expect(0);
+
+    // starts to valid entries, also beside invalid ones, and cells inside a packet that name invalid ones
+    for (int l = 0; l < LANES; l++) begin
+      send_packet(l, 9'(2 * l), 3'(l), 1, 0);
+      send_packet(l, 9'(valid_neighbour(l, 0)), 3'(l), 1, 0);
+      send_packet(l, 9'(valid_neighbour(l, 1)), 3'(l), 1, 0);
+      item = '{dest: 9'(2 * l + 1), class_id: 3'(l), first: 1'b1, last: 1'b0, gap: 16'h0};
+      plan[l].push_back(item);
+      for (int half = 0; half < 2; half++) begin
+        item = '{dest: 9'(invalid_dest(l, half)), class_id: 3'(l), first: 1'b0, last: half == 1, gap: 16'h0};
+        plan[l].push_back(item);
+      end
+    end
+    lanes_settle();
+    flag_expect(0);
+
+    // a start with an invalid entry on each lane, from each half of the map word
+    for (int l = 0; l < LANES; l++) begin
+      for (int half = 0; half < 2; half++) begin
+        send_packet(l, 9'(invalid_dest(l, half)), 3'($urandom), 1 + half, 0);
+        lanes_settle();
+        flag_expect(1);
+        flag_expect(1);
+        reg_write(CLS_STATUS, $urandom);
+        flag_expect(0);
+      end
+    end
+
+    // starts on all four lanes in one cycle
+    for (int l = 0; l < LANES; l++) send_packet(l, 9'(invalid_dest(l, l % 2)), 3'(l), 1, 0);
+    lanes_settle();
+    flag_expect(1);
+    reg_write(CLS_STATUS, 32'h0);
+    flag_expect(0);
+
+    // frame timing of an access started on ring_clk
+    @(negedge ring_clk);
+    #(period_ns / 10.0);
+    begin
+      longint first;
+      first = cycle;
+      reg_write(CLS_STATUS, $urandom);
+      frame_lead = ring_sent - first;
+      frame_answer = ring_answered - ring_sent;
+    end
+
+    // a start written before the clearing frame ends is cleared, one written after its response is kept
+    access_with_start(1'b1, 0, invalid_dest(0, 0), -2);
+    flag_expect(0);
+    access_with_start(1'b1, 1, invalid_dest(1, 1), int'(frame_answer) + 2);
+    flag_expect(1);
+    reg_write(CLS_STATUS, $urandom);
+    flag_expect(0);
+
+    // a read and a write reach the classifier's register port equally late, so a start that the read misses is the
+    // first that the write must leave, or a start in the cycle of the clear was lost
+    begin
+      int read_edge;
+      int write_edge;
+      flag_edge(1'b0, read_edge);
+      flag_edge(1'b1, write_edge);
+      $display("CLS_STATUS: a start %0d cycles after the request frame is missed by a read and outlives a write (%0d)", read_edge,
+               write_edge);
+      if (!failed && write_edge != read_edge)
+        fail($sformatf("ring: a start %0d cycles after a read's frame is missed by it, while one needs %0d after a write's frame to outlive it",
+                       read_edge, write_edge));
+
+      // the path has a fixed latency here, so the outcome around the edge is exact
+      for (int offset = -3; offset <= 3; offset++) begin
+        int l;
+        l = (offset + 3) % LANES;
+        access_with_start(1'b1, l, invalid_dest(l, offset & 1), write_edge + offset);
+        if (!failed && flag_read != (offset >= 0))
+          fail($sformatf("ring: a start %0d cycles after the edge of a clear reads %0d", offset, flag_read));
+        if (offset >= 0) begin
+          reg_write(CLS_STATUS, $urandom);
+          flag_expect(0);
+        end
+      end
+      for (int l = 0; l < LANES; l++) begin
+        for (int half = 0; half < 2; half++) begin
+          access_with_start(1'b1, l, invalid_dest(l, half), write_edge);
+          flag_expect(1);
+          reg_write(CLS_STATUS, $urandom);
+          flag_expect(0);
+        end
+      end
+    end
+
+    // a core reset clears the flag and keeps the map
+    send_packet(1, 9'(invalid_dest(1, 0)), 3'h2, 1, 0);
+    lanes_settle();
+    flag_expect(1);
+    core_reset_request = CORE_RESET_CYCLES;
+    wait_cycles(QUIET_AFTER + 2);
+    wait_core_release();
+    wait_cycles(SWEEP_CYCLES + 20);
+    flag_expect(0);
+    send_packet(2, 9'(invalid_dest(2, 1)), 3'h5, 1, 0);
+    lanes_settle();
+    flag_expect(1);
+    reg_write(CLS_STATUS, $urandom);
+    flag_expect(0);
+    drain(3000);
+  endtask
+
+  // an A0 test, and B1's runs after one of them (+then)
+  string then_test = "";
+
+  task automatic run_test(string name);
+    case (name)
+      "b1_class": run_b1_class();
+      "b1_hold": run_b1_hold();
+      "b1_hold_groups": run_b1_hold_groups();
+      "b1_flag": run_b1_flag();
+      "workload": run_workload();
+      "queue": run_queue();
+      "map": run_map();
+      "multicell": run_multicell();
+      "credits": run_credits();
+      "reset_core": run_reset_core();
+      "reset_ring": run_reset_ring();
+      "reset_both": run_reset_both();
+      "ring": run_ring();
+      "bitmap": run_bitmap();
+      "bank": run_bank();
+      "burst_grants": run_burst_grants();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin : main
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
@@ -2178,21 +2662,9 @@
     while (ring_held()) @(negedge ring_clk);
     wait_cycles(SWEEP_CYCLES + 20);
 
-    case (test)
-      "workload": run_workload();
-      "queue": run_queue();
-      "map": run_map();
-      "multicell": run_multicell();
-      "credits": run_credits();
-      "reset_core": run_reset_core();
-      "reset_ring": run_reset_ring();
-      "reset_both": run_reset_both();
-      "ring": run_ring();
-      "bitmap": run_bitmap();
-      "bank": run_bank();
-      "burst_grants": run_burst_grants();
-      default: fail($sformatf("unknown test %s", test));
-    endcase
+    void'($value$plusargs("then=%s", then_test));
+    run_test(test);
+    if (!failed && then_test != "") run_test(then_test);
     if (!failed) final_registers();
     if (!failed) begin
       if (trace) $display("TRACE %0d END", cycle);
