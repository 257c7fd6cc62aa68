diff -ruN a/tb/btb_model.sv b/tb/btb_model.sv
--- a/tb/btb_model.sv
+++ b/tb/btb_model.sv
@@ -15,10 +15,12 @@
   localparam int C_LOOKUP_EN = 0;
   localparam int C_UPDATE_EN = 1;
   localparam int C_DIR_EN    = 2;
+  localparam int C_RECENT_DIS = 3;
   localparam int C_INJECT    = 8;
   localparam int C_WAY_OFF   = 12;
-  localparam logic [31:0] CTRL_MASK  = 32'h0000_F137;
+  localparam logic [31:0] CTRL_MASK  = 32'h0000_F13F;
   localparam logic [31:0] CTRL_WAYS  = 32'h0000_F000;
+  localparam logic [31:0] CTRL_RECENT = 32'h0000_0008;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0007;
   localparam logic [31:0] ID_VALUE   = 32'h4254_4201;
   localparam logic [31:0] STATUS_RESET = (32'(PUB_ENTRIES) << 16) | (32'd512 << 4);
@@ -78,6 +80,7 @@
     logic [1:0]  stamp_hit;
     logic        inject;
     logic        open;         // sent to a way whose disable bit was changing, applied or dropped
+    logic        maybe;        // one of the ways that an allocation near a recent_dis write may have taken
     logic        to_dir;
     logic [9:0]  dir_row;
     logic [4:0]  dir_counter;
@@ -125,6 +128,7 @@
     logic [1:0]  recent_way[$];
     int          recent_cycle[$];
     logic        recent_live[$];   // a dropped allocation holds its place among the last allocations but never matches
+    logic        recent_open[$];   // made near a recent_dis write, or with a way still to be settled
 
     // statistics, with bounds where the outcome is free
     int unsigned lookups;
@@ -135,6 +139,7 @@
     int unsigned perr_lo;
     int unsigned perr_hi;
     int          drop_cycle[$];   // acceptance cycles of recent drops on a disabled way
+    string       trouble;         // a case that the model cannot follow, for the bench to report
 
     function new();
       reset();
@@ -151,11 +156,9 @@
       epoch = '0;
       alloc_count = 0;
       selector = 512;
-      recent_block.delete();
-      recent_way.delete();
-      recent_cycle.delete();
-      recent_live.delete();
+      clear_records();
       drop_cycle.delete();
+      trouble = "";
       clear_counters();
     endfunction
 
@@ -247,6 +250,48 @@
       return row;
     endfunction
 
+    // RECENT-ALLOCATION TABLE
+    function void clear_records();
+      recent_block.delete();
+      recent_way.delete();
+      recent_cycle.delete();
+      recent_live.delete();
+      recent_open.delete();
+    endfunction
+
+    function void drop_oldest_record();
+      void'(recent_block.pop_front());
+      void'(recent_way.pop_front());
+      void'(recent_cycle.pop_front());
+      void'(recent_live.pop_front());
+      void'(recent_open.pop_front());
+    endfunction
+
+    // CTRL.recent_dis fell in this cycle. The table starts empty, but a record made by an update sent open inside
+    // the write's window may or may not be there.
+    function void recent_cleared(int now);
+      while (recent_cycle.size() > 0 && recent_cycle[0] < now - 4)
+        drop_oldest_record();
+    endfunction
+
+    // The test found the way that an allocation of several possible ways took.
+    function logic resolve_recent(int at, logic [1:0] way);
+      logic found;
+      found = 1'b0;
+      foreach (pending[i]) begin
+        if (pending[i].maybe && int'(pending[i].cycle) == at) begin
+          found = 1'b1;
+          pending[i].maybe = 1'b0;
+          if (pending[i].way != way)
+            pending[i].to_way = 1'b0;
+        end
+      end
+      foreach (recent_cycle[r])
+        if (recent_cycle[r] == at)
+          recent_way[r] = way;
+      return found;
+    endfunction
+
     // UPDATE PORT
     function int recent_age(logic [42:0] block, int now);
       for (int i = recent_block.size() - 1; i >= 0; i--)
@@ -256,12 +301,17 @@
     endfunction
 
     // An update to a way in open_ways met a change of that way's disable bit, so it may be applied or dropped.
-    function void accept_update(int now, update_t upd, logic [31:0] ctrl, logic [3:0] open_ways = '0);
+    // With recent_window set it met a change of recent_dis and may have taken either value.
+    function void accept_update(int now, update_t upd, logic [31:0] ctrl, logic [3:0] open_ways = '0,
+                                logic recent_window = 1'b0);
       op_t op;
       logic [42:0] block;
       logic [9:0] set;
       logic [1:0] way;
       logic [3:0] off;
+      logic [3:0] choice;
+      logic settled;
+      logic keep_record;
       logic use_b;
 
       updates++;
@@ -284,24 +334,41 @@
       off = ways_off(ctrl) & ~open_ways;
       way = upd.way;
 
+      choice = '0;
       if (upd.alloc) begin
-        way = upd.victim;
-        for (int i = recent_block.size() - 1; i >= 0; i--) begin
+        // no record is kept while recent_dis is set
+        keep_record = recent_window || !ctrl[C_RECENT_DIS];
+        if (!keep_record)
+          clear_records();
+
+        // Every way that a matching record may give, down to the newest record that is certain, and the victim
+        // unless such a record was found outside a recent_dis window.
+        settled = 1'b0;
+        for (int i = recent_block.size() - 1; i >= 0 && !settled; i--) begin
           if (recent_live[i] && recent_block[i] == block && now - recent_cycle[i] <= RECENT_LIFE && !off[recent_way[i]]) begin
-            way = recent_way[i];
-            break;
+            choice[recent_way[i]] = 1'b1;
+            settled = !recent_open[i];
           end
         end
+        if (!settled || recent_window)
+          choice[upd.victim] = 1'b1;
+        way = upd.victim;
+        if ($countones(choice) == 1)
+          for (int w = 0; w < 4; w++)
+            if (choice[w])
+              way = 2'(w);
+        if ($countones(choice) > 1 && ((choice & (off | open_ways)) != 0))
+          trouble = $sformatf("an allocation at %0d may go to ways %b, of which a disabled or changing way", now, choice);
+
         // An open allocation's record comes alive when it is found applied.
-        recent_block.push_back(block);
-        recent_way.push_back(way);
-        recent_cycle.push_back(now);
-        recent_live.push_back(!off[way] && !open_ways[way]);
-        if (recent_block.size() > RECENT_ALLOCS) begin
-          void'(recent_block.pop_front());
-          void'(recent_way.pop_front());
-          void'(recent_cycle.pop_front());
-          void'(recent_live.pop_front());
+        if (keep_record) begin
+          recent_block.push_back(block);
+          recent_way.push_back(way);
+          recent_cycle.push_back(now);
+          recent_live.push_back(!off[way] && !open_ways[way]);
+          recent_open.push_back(recent_window || $countones(choice) > 1);
+          if (recent_block.size() > RECENT_ALLOCS)
+            drop_oldest_record();
         end
 
         set = block[9:0];
@@ -329,6 +396,20 @@
         end
       end
 
+      // an allocation of several possible ways is sent to each of them until the test settles it
+      if ($countones(choice) > 1) begin
+        for (int w = 0; w < 4; w++) begin
+          if (choice[w]) begin
+            op.way = 2'(w);
+            op.index = way_index(block, 2'(w));
+            op.to_way = 1'b1;
+            op.maybe = 1'b1;
+            pending.push_back(op);
+          end
+        end
+        return;
+      end
+
       // an update for a disabled way is counted at once and still trains the direction table
       op.to_way = !off[way];
       op.open = open_ways[way];
@@ -358,7 +439,7 @@
       int count;
       count = 0;
       foreach (pending[i])
-        if (pending[i].open)
+        if (pending[i].open || pending[i].maybe)
           count++;
       return count;
     endfunction
@@ -394,7 +475,7 @@
 
     // Apply every update that every later lookup must see.
     function void commit(int now);
-      while (pending.size() > 0 && !pending[0].open && int'(pending[0].cycle) + VISIBLE_WINDOW <= now)
+      while (pending.size() > 0 && !pending[0].open && !pending[0].maybe && int'(pending[0].cycle) + VISIBLE_WINDOW <= now)
         apply_base(pending.pop_front());
     endfunction
 
@@ -417,10 +498,7 @@
       pending = kept;
       foreach (ways[w, i])
         ways[w][i] = '0;
-      recent_block.delete();
-      recent_way.delete();
-      recent_cycle.delete();
-      recent_live.delete();
+      clear_records();
     endfunction
 
     function logic pending_in_row(logic [1:0] way, logic [9:0] index);
@@ -466,7 +544,7 @@
             entry = write_way(states[k], pending[i], was_dropped);
             if (!entry_in(next, entry))
               next.push_back(entry);
-            if (pending[i].open && !entry_in(next, states[k]))
+            if ((pending[i].open || pending[i].maybe) && !entry_in(next, states[k]))
               next.push_back(states[k]);
           end
           states = next;
diff -ruN a/tb/btb_tb.sv b/tb/btb_tb.sv
--- a/tb/btb_tb.sv
+++ b/tb/btb_tb.sv
@@ -236,6 +236,7 @@
   logic        forbid_holdoff;
   int          last_lookup_edge;
   logic [3:0]  window_ways;      // updates to these ways may meet a change of their disable bit
+  logic        window_recent;    // updates may meet a change of recent_dis
   int          ctrl_write_edge;
   int          core_high_edges;
   int          prior_redirects;
@@ -728,7 +729,14 @@
     for (int k = cycle - 4; k <= cycle; k++)
       if ((ring_ctrl[ring_at(k - 1)] ^ (k == cycle ? axi_ctrl : ring_ctrl[ring_at(k)])) & CTRL_WAYS & ~(32'(window_ways) << C_WAY_OFF))
         fail("bench: an update was sent inside the window of a way_disable write");
-    model.accept_update(cycle, drive_upd, ctrl_now, window_ways);
+    for (int k = cycle - 4; k <= cycle; k++)
+      if (!window_recent && ((ring_ctrl[ring_at(k - 1)] ^ (k == cycle ? axi_ctrl : ring_ctrl[ring_at(k)])) & CTRL_RECENT))
+        fail("bench: an update was sent inside the window of a recent_dis change");
+    model.accept_update(cycle, drive_upd, ctrl_now, window_ways, window_recent);
+    if (model.trouble != "") begin
+      fail({"bench: ", model.trouble});
+      model.trouble = "";
+    end
     last_update_edge = cycle;
     if (update_mode == MODE_ENGINE) begin
       copies_sent++;
@@ -784,6 +792,13 @@
         ring_hi[i][at] = high[i];
       end
     end
+    // a write or an AXI reset that changes recent_dis
+    if ((axi_ctrl ^ ring_ctrl[ring_at(cycle - 1)]) & CTRL_RECENT) begin
+      if (!window_recent && cycle - last_update_edge <= 4)
+        fail("bench: recent_dis changed inside the window of an update");
+      if (!axi_ctrl[C_RECENT_DIS])
+        model.recent_cleared(cycle);
+    end
     ring_ctrl[at] = axi_ctrl;
     ring_epoch[at] = model.epoch;
     ring_selector[at] = model.selector[9:0];
@@ -1081,6 +1096,7 @@
     forbid_holdoff = 1'b0;
     last_lookup_edge = -1000;
     window_ways = '0;
+    window_recent = 1'b0;
     ctrl_write_edge = -1000;
     core_high_edges = 0;
     sweep_state = S_NORMAL;
diff -ruN a/tb/btb_tests.svh b/tb/btb_tests.svh
--- a/tb/btb_tests.svh
+++ b/tb/btb_tests.svh
@@ -145,13 +145,34 @@
       reset_during_write(b);
     quiesce(10);
     check_counters();
+
+    // recent_dis written during a core reset is taken, and a core reset alone keeps it
+    want_rst_n = 1'b0;
+    wait_cycles(4);
+    axi_write(12'h004, CTRL_RESET | CTRL_RECENT);
+    want_rst_n = 1'b1;
+    wait_sweep();
+    expect_register(12'h004, CTRL_RESET | CTRL_RECENT);
+    recent_probe(1'b1, "recent_dis written during a core reset");
+    want_rst_n = 1'b0;
+    wait_cycles(6);
+    want_rst_n = 1'b1;
+    wait_sweep();
+    expect_register(12'h004, CTRL_RESET | CTRL_RECENT);
+    recent_probe(1'b1, "recent_dis through a core reset");
+    set_recent(1'b0);
+    recent_probe(1'b0, "recent_dis cleared after a core reset");
+    quiesce(10);
+    check_counters();
   endtask
 
   // AXI RESET
   task automatic test_axi_reset();
     axi_req_t req;
     int id;
+    int first;
     logic [31:0] data;
+    logic [42:0] block;
 
     start_up();
     start_engine(seed + 20);
@@ -209,6 +230,25 @@
     quiesce(VISIBLE_WINDOW + 20);
     axi_background = 1'b0;
     check_counters();
+
+    // an AXI reset alone clears recent_dis, and the table starts empty
+    fetch_mode = MODE_MANUAL;
+    update_mode = MODE_MANUAL;
+    set_recent(1'b1);
+    expect_register(12'h004, CTRL_RESET | CTRL_RECENT);
+    block = free_block(4'b0111);
+    send_update(allocation(pc_of(block, 1), 2'd2, TYPE_JUMP, 1'b1, pc_of(block + 43'd3, 0)));
+    wait_updates();
+    first = last_update_edge;
+    wait_cycles(10);
+    want_axi_rst_n = 1'b0;
+    wait_cycles(9);
+    want_axi_rst_n = 1'b1;
+    wait_cycles(8);
+    fresh_record_check(block, first, "allocations after an AXI reset with recent_dis set");
+    expect_register(12'h004, CTRL_RESET);
+    quiesce(10);
+    check_counters();
   endtask
 
   // REDIRECTS
@@ -635,6 +675,13 @@
     invalidate_with_record();
     quiesce(10);
     check_counters();
+
+    // allocations with recent_dis set, after it is cleared, and around its writes
+    recent_repeat_case();
+    recent_clear_case();
+    recent_window_case();
+    quiesce(10);
+    check_counters();
   endtask
 
   // After the invalidation the block misses, and its next allocation goes to its own victim, not to the recorded way.
@@ -663,6 +710,244 @@
                      pc_of(block, 0), pred.slot_valid, pred.offset));
   endtask
 
+  // RECENT-ALLOCATION DISABLE
+  // These cases draw from a generator of their own, so that the cases and random phases that use stim keep their draws.
+  btb_random recent_stim;
+
+  function automatic btb_random recent_random();
+    if (recent_stim == null)
+      recent_stim = new(32'(seed) + 32'd2000);
+    return recent_stim;
+  endfunction
+
+  // A block whose rows in the given ways hold nothing and are not waiting for an update.
+  function automatic logic [42:0] free_block(logic [3:0] ways);
+    logic [42:0] block;
+    logic taken;
+    do begin
+      block = {3'b000, 8'h01, 32'(recent_random().next())};
+      taken = 1'b0;
+      for (int w = 0; w < 4; w++)
+        if (ways[w] && (model.ways[w][way_index(block, 2'(w))].valid || model.pending_in_row(2'(w), way_index(block, 2'(w)))))
+          taken = 1'b1;
+    end while (taken);
+    return block;
+  endfunction
+
+  task automatic set_recent(logic value);
+    set_ctrl(value ? (axi_ctrl | CTRL_RECENT) : (axi_ctrl & ~CTRL_RECENT));
+  endtask
+
+  // Two allocations of a fresh block four cycles apart, to victims 1 and 2. With recent_dis set the second goes to
+  // way 2, so way 1 keeps one slot. With it clear the second joins way 1.
+  task automatic recent_probe(logic off, string what);
+    logic [42:0] block;
+    pred_t pred;
+    string wanted;
+    wanted = "both slots in way 1";
+    if (off)
+      wanted = "one slot in way 1";
+    block = free_block(4'b0111);
+    send_update(allocation(pc_of(block, 2), 2'd1, TYPE_JUMP, 1'b1, pc_of(block + 43'd3, 0)));
+    send_update(allocation(pc_of(block, 6), 2'd2, TYPE_JUMP, 1'b1, pc_of(block + 43'd4, 0)), 4);
+    wait_updates();
+    wait_cycles(VISIBLE_WINDOW + 4);
+    look(pc_of(block, 0), pred);
+    if (!(pred.hit && pred.way == 2'd1 && pred.slot_valid == (off ? 2'b01 : 2'b11)))
+      fail($sformatf("%s: allocations of one block to victims 1 and 2 give %s, the test expects %s", what, pred_text(pred),
+                     wanted));
+  endtask
+
+  // A block last allocated to way 2 before recent_dis became clear is allocated to victim 1 and then to victim 0
+  // inside the life of that first record. The first must go to way 1 and the second must join it.
+  task automatic fresh_record_check(logic [42:0] block, int first, string what);
+    pred_t pred;
+    send_update(allocation(pc_of(block, 3), 2'd1, TYPE_JUMP, 1'b1, pc_of(block + 43'd4, 0)));
+    send_update(allocation(pc_of(block, 6), 2'd0, TYPE_JUMP, 1'b1, pc_of(block + 43'd5, 0)), 4);
+    wait_updates();
+    if (last_update_edge - first >= RECENT_LIFE)
+      fail("bench: the allocations came after the first record would have expired");
+    wait_cycles(VISIBLE_WINDOW + 4);
+    look(pc_of(block, 0), pred);
+    if (pred.hit && pred.way == 2'd2)
+      fail($sformatf("%s: an allocation joined a record made before recent_dis was clear (%s)", what, pred_text(pred)));
+    else if (!(pred.hit && pred.way == 2'd1 && pred.slot_valid == 2'b11))
+      fail($sformatf("%s: the repeat did not join the first allocation after recent_dis was clear (%s)", what,
+                     pred_text(pred)));
+  endtask
+
+  // Setting recent_dis drops a live record, and four allocations of one block inside a record's life then each go to
+  // their own victim, so that a slot update to every way finds the block.
+  task automatic recent_repeat_case();
+    logic [42:0] older;
+    logic [42:0] block;
+    pred_t pred;
+    int unsigned dropped;
+    int first;
+
+    older = free_block(4'b0111);
+    send_update(allocation(pc_of(older, 2), 2'd2, TYPE_JUMP, 1'b1, pc_of(older + 43'd5, 0)));
+    wait_updates();
+    first = last_update_edge;
+    set_recent(1'b1);
+    block = free_block(4'b1111);
+    send_update(allocation(pc_of(older, 5), 2'd1, TYPE_JUMP, 1'b1, pc_of(older + 43'd6, 0)));
+    for (int w = 0; w < 4; w++)
+      send_update(allocation(pc_of(block, 1 + w), 2'(w), TYPE_JUMP, 1'b1, pc_of(block + 43'(w + 1), 0)), 2);
+    wait_updates();
+    if (last_update_edge - first >= RECENT_LIFE)
+      fail("bench: the repeats came after the first record had expired");
+    wait_cycles(VISIBLE_WINDOW + 4);
+    look(pc_of(older, 0), pred);
+    if (!(pred.hit && pred.way == 2'd1 && pred.slot_valid == 2'b01))
+      fail($sformatf("a block recorded in way 2 and allocated to victim 1 after recent_dis was set: %s, the test expects one slot in way 1",
+                     pred_text(pred)));
+    look(pc_of(block, 0), pred);
+    if (!(pred.hit && pred.way == 2'd0 && pred.slot_valid == 2'b01))
+      fail($sformatf("allocations of one block to victims 0 to 3 with recent_dis set: %s, the test expects one slot in way 0",
+                     pred_text(pred)));
+    settled_count(12'h024, dropped);
+    for (int w = 0; w < 4; w++)
+      send_update(slot_update(pc_of(block, 7), 2'(w), TYPE_JUMP, 1'b1, pc_of(block + 43'd9, 0)));
+    wait_updates();
+    wait_cycles(VISIBLE_WINDOW + 4);
+    expect_count(12'h024, dropped, "slot updates to every way after allocations of one block to each with recent_dis set");
+    set_recent(1'b0);
+  endtask
+
+  // Neither a record made while recent_dis was set nor one made just before a short set survives the clear.
+  task automatic recent_clear_case();
+    logic [42:0] block;
+    int first;
+
+    set_recent(1'b1);
+    block = free_block(4'b0111);
+    send_update(allocation(pc_of(block, 1), 2'd2, TYPE_JUMP, 1'b1, pc_of(block + 43'd3, 0)));
+    wait_updates();
+    first = last_update_edge;
+    set_recent(1'b0);
+    fresh_record_check(block, first, "allocations after recent_dis was cleared");
+
+    block = free_block(4'b0111);
+    send_update(allocation(pc_of(block, 1), 2'd2, TYPE_JUMP, 1'b1, pc_of(block + 43'd3, 0)));
+    wait_updates();
+    first = last_update_edge;
+    wait_cycles(6);
+    axi_write(12'h004, axi_ctrl | CTRL_RECENT);
+    wait_cycles(6);
+    axi_write(12'h004, axi_ctrl & ~CTRL_RECENT);
+    wait_cycles(6);
+    fresh_record_check(block, first, "allocations after recent_dis was set and cleared again");
+  endtask
+
+  function automatic string recent_change(logic setting);
+    if (setting)
+      return "sets";
+    return "clears";
+  endfunction
+
+  // One allocation against a CTRL write that flips recent_dis, sent `offset` cycles after the write is posted and
+  // `phase` cycles late. When the write sets the bit, the allocation repeats a block recorded in way 3 and has
+  // victim 0. When it clears the bit, the allocation goes to way 3, and a repeat to victim 0 after the window tests
+  // its record. Way 3 hits only if a record was used. Outside u from w-4 to w+4 the old value must hold before the
+  // window and the new one after it.
+  task automatic recent_window_trial(int offset, int phase, ref int deltas[int]);
+    logic [42:0] block;
+    logic setting;
+    logic joined;
+    string outcome;
+    pred_t pred;
+    int id;
+    int first;
+    int accepted;
+    int settle;
+    int delta;
+
+    setting = !axi_ctrl[C_RECENT_DIS];
+    block = free_block(4'b1001);
+    if (setting) begin
+      send_update(allocation(pc_of(block, 2), 2'd3, TYPE_JUMP, 1'b1, pc_of(block + 43'd1, 0)));
+      wait_updates();
+      first = last_update_edge;
+      wait_cycles(5);
+    end
+    window_recent = 1'b1;
+    wait_cycles(phase);
+    if (offset < 0) begin
+      send_update(allocation(pc_of(block, 5), setting ? 2'd0 : 2'd3, TYPE_JUMP, 1'b1, pc_of(block + 43'd2, 0)));
+      wait_cycles(-offset);
+      id = axi_post(write_request(12'h004, axi_ctrl ^ CTRL_RECENT, 4'hF, 0, 0));
+    end else begin
+      id = axi_post(write_request(12'h004, axi_ctrl ^ CTRL_RECENT, 4'hF, 0, 0));
+      wait_cycles(offset);
+      send_update(allocation(pc_of(block, 5), setting ? 2'd0 : 2'd3, TYPE_JUMP, 1'b1, pc_of(block + 43'd2, 0)));
+    end
+    wait_for(W_AXI, id);
+    wait_updates();
+    accepted = last_update_edge;
+    delta = accepted - ctrl_write_edge;
+    wait_cycles(6);
+    window_recent = 1'b0;
+    settle = accepted;
+    if (setting && accepted - first >= RECENT_LIFE)
+      fail("bench: the allocation came after the record had expired");
+    if (!setting) begin
+      send_update(allocation(pc_of(block, 1), 2'd0, TYPE_JUMP, 1'b1, pc_of(block + 43'd3, 0)));
+      wait_updates();
+      settle = last_update_edge;
+      if (settle - accepted >= RECENT_LIFE)
+        fail("bench: the repeat came after the record of the allocation had expired");
+    end
+
+    wait_cycles(VISIBLE_WINDOW + 4);
+    look(pc_of(block, 0), pred);
+    if (!pred.hit || !(pred.way inside {2'd0, 2'd3})) begin
+      fail($sformatf("lookup %h after an allocation around a recent_dis write: %s", pc_of(block, 0), pred_text(pred)));
+      return;
+    end
+    void'(model.resolve_recent(settle, pred.way));
+    joined = (pred.way == 2'd3);
+    deltas[2 * delta + int'(setting)] = 1;
+    outcome = "no record used";
+    if (joined)
+      outcome = "a record used";
+    $display("BENCH NOTE allocation accepted %0d cycles from the write that %s recent_dis: %s", delta,
+             recent_change(setting), outcome);
+    if ((delta < -4 && joined != setting) || (delta > 4 && joined == setting))
+      fail($sformatf("an allocation accepted %0d cycles from the write that %s recent_dis took the %s value",
+                     delta, recent_change(setting), (joined == setting) ? "old" : "new"));
+  endtask
+
+  // The grid of offsets and phases reaches every distance from -5 to 5 in the RTL, but the cycle at which the
+  // write's handshake lands moves with the start state of a netlist. A distance that the grid left out is sought
+  // again: offsets around it and four phases, each with the bit in the state whose change it needs (a trial of the
+  // other change goes first where the bit is not). Every trial flips the bit, so each one is judged as in the grid.
+  task automatic recent_window_case();
+    int deltas[int];
+    for (int offset = -7; offset <= 7; offset++)
+      for (int phase = 0; phase < 2; phase++) begin
+        recent_window_trial(offset, phase, deltas);
+        recent_window_trial(offset, phase, deltas);
+      end
+    for (int delta = -5; delta <= 5; delta++)
+      for (int setting = 0; setting < 2; setting++)
+        for (int attempt = 0; attempt < 20 && !deltas.exists(2 * delta + setting); attempt++) begin
+          int offset;
+          int phase;
+          offset = delta + (attempt / 4 + 1) / 2 * ((attempt / 4) % 2 ? 1 : -1);
+          phase = attempt % 4;
+          if (int'(!axi_ctrl[C_RECENT_DIS]) != setting)
+            recent_window_trial(offset, phase, deltas);
+          if (!deltas.exists(2 * delta + setting))
+            recent_window_trial(offset, phase, deltas);
+        end
+    for (int delta = -5; delta <= 5; delta++)
+      for (int setting = 0; setting < 2; setting++)
+        if (!deltas.exists(2 * delta + setting))
+          fail($sformatf("bench: no allocation was accepted %0d cycles from a write that %s recent_dis", delta,
+                         recent_change(1'(setting))));
+  endtask
+
   // BUFFER DEPTH
   logic [42:0] deep_hot;
   logic [42:0] deep_rows[PUB_ENTRIES];
@@ -1023,16 +1308,16 @@
 
     // byte strobes and field masks
     axi_write(12'h004, 32'hFFFF_FFFF, 4'b0001);
-    expect_register(12'h004, 32'h0000_0037);
+    expect_register(12'h004, 32'h0000_003F);
     axi_write(12'h004, 32'h0000_0000, 4'b1100);
-    expect_register(12'h004, 32'h0000_0037);
+    expect_register(12'h004, 32'h0000_003F);
     // The ways are still empty and idle, so setting way_disable here needs no invalidation before it is cleared.
     axi_write(12'h004, 32'hFFFF_FFFF, 4'b0010);
-    expect_register(12'h004, 32'h0000_F137);
+    expect_register(12'h004, 32'h0000_F13F);
     axi_write(12'h004, 32'h0000_0000, 4'b0000);
-    expect_register(12'h004, 32'h0000_F137);
+    expect_register(12'h004, 32'h0000_F13F);
     axi_write(12'h004, 32'h0000_0000, 4'b0010);
-    expect_register(12'h004, 32'h0000_0037);
+    expect_register(12'h004, 32'h0000_003F);
     axi_write(12'h004, 32'h0000_0000);
     expect_register(12'h004, 32'h0000_0000);
 
@@ -1042,6 +1327,20 @@
     axi_write(12'h004, 32'h0000_0007, 4'hF, 0, 5);
     expect_register(12'h004, 32'h0000_0007);
 
+    // recent_dis in byte lane 0
+    axi_write(12'h004, CTRL_RECENT, 4'b0001);
+    expect_register(12'h004, CTRL_RECENT);
+    axi_write(12'h004, 32'h0000_0000, 4'b1110);
+    expect_register(12'h004, CTRL_RECENT);
+    axi_write(12'h004, CTRL_RESET, 4'b0001);
+    expect_register(12'h004, CTRL_RESET);
+    axi_same_cycle(12'h004, CTRL_RESET | CTRL_RECENT, 12'h004, data);
+    if (data != (CTRL_RESET | CTRL_RECENT))
+      fail($sformatf("a read offered with a write that sets recent_dis returned %h", data));
+    axi_same_cycle(12'h004, CTRL_RESET, 12'h004, data);
+    if (data != CTRL_RESET)
+      fail($sformatf("a read offered with a write that clears recent_dis returned %h", data));
+
     // a read offered with a write returns the written value
     axi_same_cycle(12'h004, 32'h0000_0023, 12'h004, data);
     if (data != 32'h0000_0023)
@@ -1068,6 +1367,16 @@
     axi_write(12'h008, 32'h0, 4'h0);
     expect_register(12'h008, 32'h0);
 
+    // recent_dis written with its data beat well ahead of the address, in effect for allocations
+    fetch_mode = MODE_MANUAL;
+    update_mode = MODE_MANUAL;
+    axi_write(12'h004, CTRL_RESET | CTRL_RECENT, 4'b0001, 6, 0);
+    expect_register(12'h004, CTRL_RESET | CTRL_RECENT);
+    recent_probe(1'b1, "recent_dis set with the data beat ahead of the address");
+    axi_write(12'h004, CTRL_RESET, 4'hF, 5, 0);
+    expect_register(12'h004, CTRL_RESET);
+    recent_probe(1'b0, "recent_dis cleared with the data beat ahead of the address");
+
     // counters after traffic, and cleared
     start_engine(seed + 40);
     run_engine(800);
@@ -1384,6 +1693,8 @@
     logic [31:0] value;
     int disables;
     int enables;
+    int recents;
+    logic recent;
     choices[0] = 32'h7;
     choices[1] = 32'h6;
     choices[2] = 32'h3;
@@ -1403,16 +1714,30 @@
     run_engine(400);
     disables = 0;
     enables = 0;
+    recents = 0;
     for (int phase = 0; phase < 12; phase++) begin
       case (stim.below(with_ways ? 7 : 5))
         0: resume_engine(300 + stim.below(300));
-        1: random_raw(150 + stim.below(150));
+        1: begin
+          recent = recent_random().chance(40);
+          if (recent) begin
+            set_recent(1'b1);
+            recents++;
+          end
+          random_raw(150 + stim.below(150));
+          if (recent)
+            set_recent(1'b0);
+        end
         2: begin
           quiesce(0);
           // update_en stays set while a way is disabled, because the interface leaves the drop count of that pair open
           value = choices[stim.below(8)] | (axi_ctrl & CTRL_WAYS);
           if ((value & CTRL_WAYS) != 0)
             value |= 32'h2;
+          if (recent_random().chance(50)) begin
+            value |= CTRL_RECENT;
+            recents++;
+          end
           set_ctrl(value);
           if (stim.chance(50))
             random_raw(120);
@@ -1457,6 +1782,7 @@
     if (with_ways)
       $display("BENCH NOTE random phases: %0d way_disable writes under traffic, %0d enables after an invalidation, way_disable %b at the end",
                disables, enables, ways_off(axi_ctrl));
+    $display("BENCH NOTE random phases: %0d with recent_dis set", recents);
   endtask
 
   // WAY DISABLE
@@ -1900,6 +2226,29 @@
     enable_ways(4'b0000);
   endtask
 
+  // With recent_dis set, a repeat of a block recorded in an enabled way goes to its disabled victim and is dropped.
+  task automatic recent_drop_case();
+    logic [42:0] block;
+    pred_t pred;
+    int unsigned dropped;
+
+    set_ways(4'b0100);
+    set_recent(1'b1);
+    block = free_block(4'b0011);
+    settled_count(12'h024, dropped);
+    send_update(allocation(pc_of(block, 2), 2'd1, TYPE_JUMP, 1'b1, pc_of(block + 43'd3, 0)));
+    send_update(allocation(pc_of(block, 5), 2'd2, TYPE_JUMP, 1'b1, pc_of(block + 43'd4, 0)), 2);
+    wait_updates();
+    expect_count(12'h024, dropped + 1, "a repeat allocation to a disabled victim with recent_dis set");
+    wait_cycles(VISIBLE_WINDOW + 4);
+    look(pc_of(block, 0), pred);
+    if (!(pred.hit && pred.way == 2'd1 && pred.slot_valid == 2'b01))
+      fail($sformatf("lookup %h after a repeat to a disabled victim with recent_dis set: %s, the test expects one slot in way 1",
+                     pc_of(block, 0), pred_text(pred)));
+    set_recent(1'b0);
+    enable_ways(4'b0000);
+  endtask
+
   // An AXI reset alone keeps way_disable. A core reset clears it, and a CTRL write up to the second clk edge with
   // rst_n high leaves it clear while its other fields are taken.
   task automatic resets_case();
@@ -2223,6 +2572,7 @@
     traffic_disable_case(3, 0);
     record_case();
     record_places_case();
+    recent_drop_case();
     resets_case();
     fetch_mode = MODE_MANUAL;
     update_mode = MODE_MANUAL;
