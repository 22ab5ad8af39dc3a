diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,11 +67,11 @@
       "+test=workload",
       "+test=overlap",
       "+test=latency",
-      "+test=reset_core",
+      "+test=reset_core,parity_reset",
       "+test=reset_ahb",
       "+test=ahb",
       "+test=protocol,cases",
-      "+test=reuse",
+      "+test=parity_cases,reuse",
       "+test=parity",
       "+test=group3",
       "+test=overlap +seed=2",
diff -ru a/designs/rop_slice.json b/designs/rop_slice.json
--- a/designs/rop_slice.json
+++ b/designs/rop_slice.json
@@ -55,11 +55,11 @@
       "+test=workload",
       "+test=overlap",
       "+test=latency",
-      "+test=reset_core",
+      "+test=reset_core,parity_reset",
       "+test=reset_ahb",
       "+test=ahb",
       "+test=protocol,cases",
-      "+test=reuse",
+      "+test=parity_cases,reuse",
       "+test=parity",
       "+test=group3",
       "+test=overlap +seed=2",
diff -ru a/tb/rop_tb.sv b/tb/rop_tb.sv
--- a/tb/rop_tb.sv
+++ b/tb/rop_tb.sv
@@ -144,6 +144,7 @@
   localparam int TRAFFIC_OVERLAP = 2;
   localparam int TRAFFIC_GROUP3 = 3;
   localparam int TRAFFIC_LIGHT = 4;
+  localparam int TRAFFIC_PARITY = 5;
 
   int traffic_mode = TRAFFIC_OFF;
   group_t group_queue[$];
@@ -203,6 +204,17 @@
   seen_wake_t case_wakes[$];
   longint case_transfers[$];
 
+  // Release-table parity
+  bit id_ever_sent[1024];
+  longint lane_wakes[8][$];
+  int quiet_slice = -1;
+  int stream_slice = -1;
+  int stream_bank = -1;
+  int stream_step = 0;
+  int gated_slice = -1;
+  longint gated_from = 0;
+  longint ready_low_from = -1;
+
   function automatic void fail(string message);
     bench_errors++;
     if (printed < 40) begin
@@ -416,11 +428,63 @@
     end
   endfunction
 
+  // Scoreboard bank of a pixel
+  function automatic int bank_of(int tile, int x, int y);
+    int high;
+    int low;
+    high = ((x >> 2) ^ (y >> 4) ^ (tile >> 1)) & 1;
+    low = ((x >> 3) ^ (y >> 1) ^ tile ^ (tile >> 2)) & 1;
+    return 2 * high + low;
+  endfunction
+
+  // Background on every slice but the quiet one in tile slots 0 to 15, and one held fragment a
+  // cycle on the stream slice in tile slots 28 to 31, so that the stream slice grants every cycle
+  function automatic group_t parity_group();
+    fragment_t lanes[$];
+    int id;
+    int column;
+    int row;
+    int tile;
+    for (int s = 0; s < 8; s++) begin
+      if (s != quiet_slice && s != stream_slice && random_range(0, 2) == 0) begin
+        id = allocate_id(s, 1'b1);
+        if (id >= 0) begin
+          lanes.push_back(make_fragment(id, random_range(0, 15), slice_x(s, random_range(0, 7)),
+                                        slice_y(s, random_range(0, 15)), random_coverage()));
+        end
+      end
+    end
+    if (stream_slice >= 0) begin
+      do begin
+        column = stream_step % 8;
+        row = (stream_step / 8) % 16;
+        tile = 28 + (stream_step / 128) % 4;
+        stream_step++;
+      end while (stream_bank >= 0 &&
+                 bank_of(tile, slice_x(stream_slice, column), slice_y(stream_slice, row)) == stream_bank);
+      id = allocate_id(stream_slice, 1'b1);
+      if (id >= 0) begin
+        hold_release[id] = 1'b1;
+        lanes.insert(random_range(0, lanes.size()), make_fragment(id, tile, slice_x(stream_slice, column),
+                                                                  slice_y(stream_slice, row), 8'hFF));
+      end
+    end
+    return group_of(lanes);
+  endfunction
+
   function automatic void generate_group();
     group_t g;
     for (int n = 0; n < 8; n++) begin
       lane_on[n] = 1'b0;
     end
+    if (traffic_mode == TRAFFIC_PARITY) begin
+      g = parity_group();
+      if (g.valid != 0) begin
+        group_queue.push_back(g);
+        groups_generated++;
+      end
+      return;
+    end
     case (traffic_mode)
       TRAFFIC_WORKLOAD: workload_lanes();
       TRAFFIC_OVERLAP: overlap_lanes();
@@ -498,6 +562,12 @@
       end
     end
 
+    // A slice with a parity error keeps no credit, so the block takes no group until the core reset
+    if (ready_low_from >= 0 && cycle >= ready_low_from && frag_ready[0]) begin
+      fail($sformatf("frag_ready high again while slice %0d holds a parity error", gated_slice));
+      ready_low_from = -1;
+    end
+
     transfer = frag_valid != 0 && frag_ready[0];
     if (frag_valid != 0) begin
       offered_cycles++;
@@ -523,6 +593,7 @@
         if (frag_valid[n]) begin
           f = fragment_t'(frag_data[40 * n +: 40]);
           accept_at[f.id] = cycle;
+          id_ever_sent[f.id] = 1'b1;
           fragments_transferred++;
         end
       end
@@ -534,6 +605,13 @@
         id = int'(wake_id[10 * n +: 10]);
         wake_at[id] = cycle;
         last_wake_cycle = cycle;
+        lane_wakes[n].push_back(cycle);
+        if (lane_wakes[n].size() > 256) begin
+          void'(lane_wakes[n].pop_front());
+        end
+        if (n == gated_slice && cycle >= gated_from) begin
+          fail($sformatf("wake of ID %0d on lane %0d while slice %0d holds a parity error", id, n, n));
+        end
         if (case_watch) begin
           seen_wake_t w;
           w.at = cycle;
@@ -2204,48 +2282,767 @@
   //--------------------------------------------------------------------------------------------
   // parity
   //--------------------------------------------------------------------------------------------
-  task automatic run_parity();
-    int slices[3];
-    int bits[3];
+
+  // Release-table entry of a fragment, with bit 31 set so that the entry and the index hold an
+  // odd number of ones
+  function automatic logic [31:0] table_entry(fragment_t f);
+    logic [31:0] entry;
+    logic [6:0] index;
+    entry = '0;
+    index = f.id[9:3];
+    entry[4:0] = f.tile;
+    entry[11:5] = {f.y[4:1], f.x[4:2]};
+    entry[19:12] = f.cov;
+    entry[31] = ~(^entry[19:0] ^ ^index);
+    return entry;
+  endfunction
+
+  // Flip one stored bit of a slice's release table through the model's hook
+  task automatic flip_table_bit(int slice, int word, int position);
+    sram_flip_scope = $sformatf("rop_tb.dut.g_slice[%0d].u_slice.u_release_table.u_sram", slice);
+    sram_flip_word = word;
+    sram_flip_bit = position;
+    sram_flip_armed = 1'b1;
+    @(cycle_done);
+    #(period_ns * 0.1);
+    if (sram_flip_armed) begin
+      fail($sformatf("the release-table model of slice %0d did not take the flip of word %0d bit %0d", slice, word,
+                     position));
+      sram_flip_armed = 1'b0;
+    end
+  endtask
+
+  // A word of a slice whose entries no fragment has used since power-up
+  function automatic int fresh_word(int slice);
+    for (int word = 63; word >= 0; word--) begin
+      if (!id_ever_sent[make_id(2 * word, slice)] && !id_ever_sent[make_id(2 * word + 1, slice)] &&
+          !id_used[make_id(2 * word, slice)] && !id_used[make_id(2 * word + 1, slice)]) begin
+        return word;
+      end
+    end
+    fail($sformatf("slice %0d has no release-table word left that was never used", slice));
+    return 63;
+  endfunction
+
+  // The highest run of free words of a slice
+  function automatic int free_words(int slice, int count);
+    bit free;
+    for (int word = 64 - count; word >= 0; word--) begin
+      free = 1'b1;
+      for (int i = 0; i < 2 * count; i++) begin
+        if (id_used[make_id(2 * word + i, slice)]) begin
+          free = 1'b0;
+        end
+      end
+      if (free) begin
+        return word;
+      end
+    end
+    fail($sformatf("slice %0d has no %0d free release-table words in a row", slice, count));
+    return 0;
+  endfunction
+
+  function automatic bit lane_woke(int slice, longint at);
+    foreach (lane_wakes[slice][i]) begin
+      if (lane_wakes[slice][i] == at) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Start the held stream on a slice and wait until its wakes come every cycle
+  task automatic start_stream(int slice, int bank = -1);
+    stream_bank = bank;
+    stream_step = 0;
+    stream_slice = slice;
+    wait_cycles(14);
+  endtask
+
+  // A release on the east port in cycle p that reads a failing entry, with nothing queued ahead
+  // of it, raises err_parity in cycle p + 4, or up to 2 cycles later while the scoreboard holds the
+  // clears, and each word queued ahead adds up to 3 cycles (extra). No port shows err_parity, so
+  // its rise is found from the stream's wakes, which stop one cycle after the flag gates gnt_valid.
+  task automatic expect_parity_flag(string what, int slice, longint release_cycle, int extra);
+    ahb_op_t ops[$];
+    longint h_start;
+    longint h_at[longint];
+    longint bound;
+    longint last_wake;
+    longint ready_fall;
+    longint arrival;
+    longint state_edge;
+    bit seen;
+    bound = release_cycle + 6 + extra;
+    ready_fall = -1;
+    for (int i = 0; i < 32 + extra; i++) begin
+      ops.push_back(ahb_op(1'b0, REG_STATUS));
+    end
+
+    // Poll STATUS while the release goes through
+    fork
+      begin
+        @(negedge hclk);
+        h_start = hcycle;
+        ahb_run(ops);
+      end
+      begin
+        while (cycle < bound || (ready_fall < 0 && cycle < bound + 80)) begin
+          @(cycle_done);
+          h_at[cycle] = hcycle;
+          if (ready_fall < 0 && !frag_ready[0]) begin
+            ready_fall = cycle;
+          end else if (ready_fall >= 0 && frag_ready[0]) begin
+            fail($sformatf("%s: frag_ready rose again in cycle %0d", what, cycle));
+          end
+        end
+      end
+    join
+
+    // Wakes up to the earliest flag, none after the latest
+    for (longint c = release_cycle - 2; c <= release_cycle + 4; c++) begin
+      if (!lane_woke(slice, c)) begin
+        fail($sformatf("%s: no wake on lane %0d in cycle %0d, release %0d, before the earliest parity flag", what,
+                       slice, c, release_cycle));
+      end
+    end
+    last_wake = -1;
+    foreach (lane_wakes[slice][i]) begin
+      if (lane_wakes[slice][i] > last_wake) begin
+        last_wake = lane_wakes[slice][i];
+      end
+    end
+    if (last_wake > bound) begin
+      fail($sformatf("%s: lane %0d woke in cycle %0d, after the parity flag was due by cycle %0d", what, slice,
+                     last_wake, bound));
+    end
+    gated_slice = slice;
+    gated_from = bound + 1;
+    note($sformatf("%s: release in cycle %0d, last wake of slice %0d in cycle %0d, so err_parity rose %0d cycles after the release (allowed %0d to %0d)",
+                   what, release_cycle, slice, last_wake, last_wake - release_cycle, 4, 6 + extra));
+
+    // STATUS.parity_error clear before the flag and set within 16 hclk cycles of it
+    seen = 1'b0;
+    arrival = -1;
+    foreach (ahb_read_data[i]) begin
+      state_edge = h_start + 2 + i;
+      if ((ahb_read_data[i] & ~32'h4) !== 32'h100) begin
+        fail($sformatf("%s: STATUS reads %08h", what, ahb_read_data[i]));
+      end
+      if (ahb_read_data[i][STATUS_PARITY_ERROR] === 1'b1) begin
+        if (state_edge <= h_at[release_cycle + 4]) begin
+          fail($sformatf("%s: STATUS.parity_error set before the release could be checked", what));
+        end
+        if (!seen) begin
+          seen = 1'b1;
+          arrival = state_edge;
+        end
+      end else if (seen) begin
+        fail($sformatf("%s: STATUS.parity_error cleared without a write", what));
+      end
+    end
+    if (!seen) begin
+      fail($sformatf("%s: STATUS.parity_error not set within %0d hclk cycles", what, ops.size()));
+    end else begin
+      if (h_at.exists(last_wake)) begin
+        note($sformatf("%s: STATUS.parity_error set %0d hclk cycles after err_parity rose", what,
+                       arrival - h_at[last_wake]));
+      end
+      if (arrival - h_at[bound] > 18) begin
+        fail($sformatf("%s: STATUS.parity_error set %0d hclk cycles after the latest flag cycle, more than 16", what,
+                       arrival - h_at[bound]));
+      end
+    end
+
+    // The slice's credits run out and the block stops taking groups
+    if (ready_fall < 0) begin
+      fail($sformatf("%s: frag_ready still high 80 cycles after the latest flag cycle", what));
+    end else begin
+      ready_low_from = cycle + 1;
+      note($sformatf("%s: frag_ready low from cycle %0d, %0d cycles after err_parity rose", what, ready_fall,
+                     ready_fall - last_wake));
+    end
+  endtask
+
+  // Core reset in mid-traffic. With scramble, random bits go into the release tables from the
+  // time every slice is in reset until frag_ready rises, while no slice reads or writes them.
+  task automatic parity_core_reset(int low_cycles, bit scramble);
+    int flips;
+    flips = 0;
+    #(period_ns * 0.43);
+    rst_n = 1'b0;
+    shader_on = 1'b0;
+    gated_slice = -1;
+    ready_low_from = -1;
+    fork
+      begin
+        wait_cycles(low_cycles);
+        #(period_ns * 0.37);
+        rst_n = 1'b1;
+      end
+      begin
+        wait_cycles(6);
+        core_reset_active = 1'b1;
+        shader_on = 1'b0;
+        traffic_mode = TRAFFIC_OFF;
+        stream_slice = -1;
+        stream_bank = -1;
+        quiet_slice = -1;
+        group_queue.delete();
+        release_pending.delete();
+        forced_releases.delete();
+        free_all_ids();
+        wait_cycles(2);
+        while (scramble && (!rst_n || !frag_ready[0]) && flips < 2000) begin
+          flip_table_bit(random_range(0, 7), random_range(0, 63), random_range(0, 63));
+          flips++;
+        end
+      end
+    join
+    for (int i = 0; i < 400 && !frag_ready[0]; i++) begin
+      @(cycle_done);
+    end
+    if (!frag_ready[0]) begin
+      fail("frag_ready did not rise after the core reset");
+      finish_run();
+    end
+    core_reset_active = 1'b0;
+    shader_on = 1'b1;
+    if (scramble) begin
+      note($sformatf("core reset %0d cycles long, %0d release-table bits flipped during it", low_cycles, flips));
+    end
+  endtask
+
+  // Optional checks against the held error, then the core reset that ends it
+  localparam int RECOVER_CLEAR = 1;
+  localparam int RECOVER_AHB_RESET = 2;
+  localparam int RECOVER_TRAFFIC = 4;
+
+  task automatic parity_recover(string what, int slice, int unblocked[$], int checks);
+    ahb_op_t ops[$];
+    longint h_start;
+    longint cleared;
+    longint state_edge;
+    longint stuck;
+    int zeros;
+    logic [31:0] value;
     fragment_t f;
-    fragment_t w;
     longint at;
     longint woke;
-    longint r;
-    slices = '{3, 5, 0};
-    bits = '{31, 20, 27};
-    start_up();
+
+    // Clear while the error is held
+    if (checks & RECOVER_CLEAR) begin
+      ops.push_back(ahb_op(1'b1, REG_STATUS, 32'h4));
+      for (int i = 0; i < 24; i++) begin
+        ops.push_back(ahb_op(1'b0, REG_STATUS));
+      end
+      @(negedge hclk);
+      h_start = hcycle;
+      ahb_run(ops);
+      cleared = h_start + 3;
+      zeros = 0;
+      foreach (ops[i]) begin
+        state_edge = h_start + 2 + i;
+        if (!ops[i].hwrite && ahb_read_data[i][STATUS_PARITY_ERROR] !== 1'b1) begin
+          zeros++;
+          if (state_edge >= cleared + 18) begin
+            fail($sformatf("%s: STATUS.parity_error still clear %0d hclk cycles after a write-one-to-clear", what,
+                           state_edge - cleared));
+          end
+        end
+      end
+      note($sformatf("%s: write-one-to-clear with the error held, the bit read 0 in %0d reads and is set again",
+                     what, zeros));
+    end
+
+    // An AHB reset does not lose the held error
+    if (checks & RECOVER_AHB_RESET) begin
+      #0.9;
+      hresetn = 1'b0;
+      wait_hclk(4);
+      @(posedge hclk);
+      hresetn <= 1'b1;
+      wait_hclk(24);
+      expect_register($sformatf("%s: STATUS after an AHB reset with the error held", what), REG_STATUS, 32'h104);
+    end
+
+    // Every other slice wakes its fragments, and the unblocked ones of this slice stay asleep. The
+    // last group taken waits in staging B behind the group that the slice without credit holds in A.
+    stuck = last_transfer_cycle;
+    wait_cycles(60);
+    for (int id = 0; id < 1024; id++) begin
+      if ((id & 7) != slice && id_used[id] && accept_at[id] >= 0 && accept_at[id] < stuck && wake_at[id] < 0) begin
+        fail($sformatf("%s: ID %0d of slice %0d not woken while slice %0d holds the error", what, id, id & 7,
+                       slice));
+      end
+    end
+    foreach (unblocked[i]) begin
+      if (wake_at[unblocked[i]] >= 0) begin
+        fail($sformatf("%s: ID %0d woken in cycle %0d after the failing release", what, unblocked[i],
+                       wake_at[unblocked[i]]));
+      end
+    end
+
+    // Core reset, which ends the error but leaves the status bit
+    note($sformatf("%s: core reset in mid-traffic", what));
+    parity_core_reset(random_range(2, 12), 1'b0);
+    ahb_read(REG_STATUS, value);
+    if ((value & ~32'h100) !== 32'h4) begin
+      fail($sformatf("%s: STATUS after the core reset reads %08h, expected parity_error kept", what, value));
+    end
+    ahb_write(REG_STATUS, 32'h4);
+    expect_status(32'h100);
+
+    // The slice wakes again, and traffic is checked
+    f = slice_fragment(slice, 26, random_range(0, 7), random_range(0, 15), 8'hFF);
+    send_one(f, at);
+    wait_wake(int'(f.id), 40, woke);
+    expect_latency($sformatf("%s: first fragment of slice %0d after the reset", what, slice), woke - at,
+                   INTAKE_LATENCY);
+    run_traffic(TRAFFIC_LIGHT, (checks & RECOVER_TRAFFIC) ? 100 : 20);
+    drain(what);
+    if (checks & RECOVER_TRAFFIC) begin
+      expect_status(32'h100);
+    end
+  endtask
+
+  // One error held in a slice: the entry of F is corrupted between its grant and its release.
+  // A flip of a coverage, pixel or tile bit makes the release free another fragment's samples,
+  // and its waiter must not be woken. The waiter behind F is unblocked and must not be woken either.
+  task automatic parity_injection(int slice, int index, int position, int timing, int checks);
+    fragment_t f;
+    fragment_t holder;
+    fragment_t victim;
+    fragment_t waiter;
+    int unblocked[$];
+    int column;
+    int row;
+    int tile;
+    int other_column;
+    int other_row;
+    int other_tile;
+    int sample;
+    int cov;
+    int word;
+    int bit_in_word;
+    bit corrupts;
+    longint at;
+    longint woke;
+    longint p;
+    string what;
+    what = $sformatf("parity slice %0d index %0d bit %0d", slice, index, position);
+    note($sformatf("%s: inject in mid-traffic", what));
+    quiet_slice = slice;
+    traffic_mode = TRAFFIC_PARITY;
+    tile = 17;
+    column = random_range(0, 7);
+    row = random_range(0, 15);
+    other_tile = tile;
+    other_column = column;
+    other_row = row;
+    word = index >> 1;
+    bit_in_word = 32 * (index & 1) + position;
+    corrupts = position < 20;
+    cov = random_range(1, 255);
+    if (position >= 12 && position < 20) begin
+      sample = position - 12;
+      cov = cov & ~(1 << sample);
+      if (cov == 0) begin
+        cov = 1 << ((sample + 1) % 8);
+      end
+    end else if (position >= 5 && position < 12) begin
+      if (position < 8) begin
+        other_column = column ^ (1 << (position - 5));
+      end else begin
+        other_row = row ^ (1 << (position - 8));
+      end
+    end else if (position < 5) begin
+      other_tile = tile ^ (1 << position);
+    end
+
+    // Holder of the samples that the corrupted entry names
+    if (corrupts) begin
+      if (position >= 12) begin
+        holder = slice_fragment(slice, tile, column, row, 1 << sample, 1'b1);
+      end else begin
+        holder = slice_fragment(slice, other_tile, other_column, other_row, 8'hFF, 1'b1);
+      end
+      send_one(holder, at);
+      wait_wake(int'(holder.id), 60, woke);
+    end
+
+    f = make_fragment(take_id(slice, index), tile, slice_x(slice, column), slice_y(slice, row), cov);
+    hold_release[f.id] = 1'b1;
+    send_one(f, at);
+    wait_wake(int'(f.id), 60, woke);
+    if (timing == 0) begin
+      flip_table_bit(slice, word, bit_in_word);
+    end
+
+    // Waiters that the release would unblock
+    waiter = slice_fragment(slice, tile, column, row, cov & -cov);
+    send_one(waiter, at);
+    unblocked.push_back(int'(waiter.id));
+    if (corrupts) begin
+      victim = slice_fragment(slice, other_tile, other_column, other_row,
+                              (position >= 12 && position < 20) ? 1 << sample : cov);
+      send_one(victim, at);
+      unblocked.push_back(int'(victim.id));
+    end
+
+    // Corrupt the entry and release it
+    start_stream(slice);
+    if (timing == 1) begin
+      wait_cycles(random_range(0, 6));
+      flip_table_bit(slice, word, bit_in_word);
+      p = cycle + random_range(3, 8);
+    end else if (timing == 2) begin
+      flip_table_bit(slice, word, bit_in_word);
+      p = cycle + 2;
+    end else begin
+      p = cycle + random_range(2, 8);
+    end
+    release_at(int'(f.id), p, random_range(0, 7));
+    expect_parity_flag(what, slice, p, 0);
+    parity_recover(what, slice, unblocked, checks);
+  endtask
+
+  task automatic run_parity();
+    int slices[5];
+    int positions[5];
+    if (!powered_up) begin
+      start_up();
+    end
     shader_on = 1'b1;
     release_delay_min = 1;
     release_delay_max = 10;
-    traffic_mode = TRAFFIC_LIGHT;
-    for (int i = 0; i < 3; i++) begin
-      f = slice_fragment(slices[i], 22, i, 2, 8'hFF, 1'b1);
-      send_one(f, at);
-      wait_wake(int'(f.id), 100, woke);
-      w = slice_fragment(slices[i], 22, i, 2, 8'h81);
-      send_one(w, at);
+    slices = '{3, 5, 0, 6, 1};
+    positions[0] = 12 + random_range(0, 7);
+    positions[1] = 31;
+    positions[2] = random_range(20, 30);
+    positions[3] = random_range(5, 11);
+    positions[4] = random_range(0, 4);
+    for (int i = 0; i < 5; i++) begin
+      parity_injection(slices[i], 101 + 2 * i + (i & 1), positions[i], i % 3,
+                       RECOVER_CLEAR | (i % 3 == 0 ? RECOVER_AHB_RESET | RECOVER_TRAFFIC : 0));
+    end
+    expect_status(32'h100);
+    note("parity: 5 injected errors flagged and recovered");
+  endtask
 
-      // Flip a spare bit of the granted entry before its release reads it
-      sram_flip_scope = $sformatf("rop_tb.dut.g_slice[%0d].u_slice.u_release_table.u_sram", slices[i]);
-      sram_flip_word = int'(f.id >> 3) >> 1;
-      sram_flip_bit = 32 * ((f.id >> 3) & 1) + bits[i];
-      sram_flip_armed = 1'b1;
-      note($sformatf("parity: flip bit %0d of word %0d in %s", sram_flip_bit, sram_flip_word, sram_flip_scope));
-      wait_cycles(4);
-      if (sram_flip_armed) begin
-        fail($sformatf("the release-table model at %s did not take the flip", sram_flip_scope));
-        sram_flip_armed = 1'b0;
-      end
+  // Status with no parity error
+  task automatic expect_no_parity_flag(string what);
+    logic [31:0] value;
+    wait_hclk(20);
+    ahb_read(REG_STATUS, value);
+    if (value[STATUS_PARITY_ERROR] !== 1'b0) begin
+      fail($sformatf("%s: STATUS.parity_error set", what));
+    end
+  endtask
+
+  // An entry that the release does not retire is not checked, even with random bits
+  task automatic parity_case_partner();
+    fragment_t f;
+    fragment_t waiter;
+    int slice;
+    int word;
+    int half;
+    int index;
+    int column;
+    int row;
+    longint at;
+    longint woke;
+    longint r;
+    slice = 2;
+    word = fresh_word(slice);
+    half = random_range(0, 1);
+    index = 2 * word + half;
+    note($sformatf("parity_cases: partner of index %0d never written, slice %0d", index, slice));
+    quiet_slice = slice;
+    traffic_mode = TRAFFIC_PARITY;
+    for (int k = 0; k < 4; k++) begin
+      flip_table_bit(slice, word, 32 * (1 - half) + random_range(0, 31));
+      flip_table_bit(slice, word, 32 * half + random_range(0, 31));
+    end
+
+    // The partner's parity differs between the two passes, so one of them reads a failing partner
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 1) begin
+        flip_table_bit(slice, word, 32 * (1 - half) + random_range(0, 31));
+        flip_table_bit(slice, word, 32 * half + random_range(0, 31));
+      end
+      column = random_range(0, 7);
+      row = random_range(0, 15);
+      f = make_fragment(take_id(slice, index), 18, slice_x(slice, column), slice_y(slice, row), random_coverage());
+      hold_release[f.id] = 1'b1;
+      send_one(f, at);
+      wait_wake(int'(f.id), 40, woke);
+      waiter = slice_fragment(slice, 18, column, row, f.cov & -f.cov);
+      send_one(waiter, at);
+      wait_cycles(random_range(2, 10));
       r = cycle + 2;
       release_at(int'(f.id), r);
-      wait_wake(int'(w.id), 200, woke);
+      wait_wake(int'(waiter.id), 40, woke);
+      expect_latency("parity_cases: waiter behind a release over a never-written partner", woke - r, RELEASE_LATENCY);
+
+      // A flip after the read is never seen
+      flip_table_bit(slice, word, 32 * half + random_range(0, 31));
+      expect_no_parity_flag($sformatf("parity_cases: partner pass %0d", pass));
     end
+  endtask
+
+  // An entry taken from the grant register in the cycle of its grant is not checked, since the
+  // table still holds the old entry; later releases read the new one
+  task automatic parity_case_forward();
+    fragment_t f;
+    fragment_t next;
+    fragment_t lanes[$];
+    int slice;
+    int word;
+    int half;
+    int index;
+    int column;
+    int row;
+    int ahead[5];
+    longint at;
+    longint woke;
+    slice = 4;
+    word = fresh_word(slice);
+    half = random_range(0, 1);
+    index = 2 * word + half;
+    note($sformatf("parity_cases: releases ahead of the wake over old entries, index %0d of slice %0d", index, slice));
+    quiet_slice = slice;
+    traffic_mode = TRAFFIC_PARITY;
+    for (int k = 0; k < 4; k++) begin
+      flip_table_bit(slice, word, 32 * (1 - half) + random_range(0, 31));
+      flip_table_bit(slice, word, 32 * half + random_range(0, 31));
+    end
+    ahead = '{3, 3, 2, 1, 0};
+    foreach (ahead[pass]) begin
+      // From the second pass the old entry is a written one with a bit flipped, so it fails
+      if (pass > 0) begin
+        flip_table_bit(slice, word, 32 * (1 - half) + random_range(0, 31));
+        flip_table_bit(slice, word, 32 * half + random_range(0, 31));
+      end
+      column = random_range(0, 7);
+      row = random_range(0, 15);
+      f = make_fragment(take_id(slice, index), 19, slice_x(slice, column), slice_y(slice, row), random_coverage());
+      lanes.delete();
+      lanes.push_back(f);
+      send_group(group_of(lanes), at);
+      release_at(int'(f.id), at + INTAKE_LATENCY - ahead[pass], random_range(0, 7));
+      wait_wake(int'(f.id), 40, woke);
+      expect_latency($sformatf("parity_cases: fragment released %0d cycles ahead of its wake", ahead[pass]),
+                     woke - at, INTAKE_LATENCY);
+      next = slice_fragment(slice, 19, column, row, f.cov);
+      send_one(next, at);
+      wait_wake(int'(next.id), 40, woke);
+      expect_no_parity_flag($sformatf("parity_cases: release %0d cycles ahead of the wake", ahead[pass]));
+      wait_cycles(16);
+    end
+  endtask
+
+  // Of two entries of one word, only the released one is checked, and both when both are released
+  task automatic parity_case_pair(int slice, bit together);
+    fragment_t first;
+    fragment_t second;
+    fragment_t waiters[2];
+    int unblocked[$];
+    int word;
+    int bad;
+    int column;
+    int row;
+    longint at;
+    longint woke;
+    longint r;
+    string what;
+    word = free_words(slice, 1);
+    column = random_range(0, 7);
+    row = random_range(0, 15);
+    first = make_fragment(take_id(slice, 2 * word), 20, slice_x(slice, column), slice_y(slice, row), 8'hFF);
+    second = make_fragment(take_id(slice, 2 * word + 1), 20, slice_x(slice, column ^ 1), slice_y(slice, row), 8'hFF);
+    hold_release[first.id] = 1'b1;
+    hold_release[second.id] = 1'b1;
+    bad = together ? random_range(0, 1) : 1;
+    what = $sformatf("parity_cases slice %0d word %0d, %s", slice, word,
+                     together ? "both entries released together" : "partner of the released entry failing");
+    note($sformatf("%s: inject", what));
+    quiet_slice = slice;
+    traffic_mode = TRAFFIC_PARITY;
+    send_one(first, at);
+    send_one(second, at);
+    wait_wake(int'(first.id), 40, woke);
+    wait_wake(int'(second.id), 40, woke);
+    waiters[0] = slice_fragment(slice, 20, column, row, 8'h01 << random_range(0, 7));
+    waiters[1] = slice_fragment(slice, 20, column ^ 1, row, 8'h01 << random_range(0, 7));
+    send_one(waiters[0], at);
+    send_one(waiters[1], at);
+    flip_table_bit(slice, word, 32 * bad + random_range(0, 31));
+
+    // The failing entry is not retired by its partner's release
+    if (!together) begin
+      r = cycle + 2;
+      release_at(int'(first.id), r);
+      wait_wake(int'(waiters[0].id), 40, woke);
+      expect_latency($sformatf("%s: waiter behind the good entry", what), woke - r, RELEASE_LATENCY);
+      expect_no_parity_flag($sformatf("%s: good entry released", what));
+    end
+
+    start_stream(slice);
+    r = cycle + 3;
+    if (together) begin
+      release_at(int'(first.id), r, 0);
+      release_at(int'(second.id), r, 1);
+      unblocked.push_back(int'(waiters[0].id));
+    end else begin
+      release_at(int'(second.id), r);
+    end
+    unblocked.push_back(int'(waiters[1].id));
+    expect_parity_flag(what, slice, r, 0);
+    parity_recover(what, slice, unblocked, 0);
+  endtask
+
+  // An error in the last of eight words released at once, all clearing in one scoreboard bank, so
+  // that R3 holds for a full write queue before the failing word applies its clears
+  task automatic parity_case_hold();
+    fragment_t fragments[$];
+    fragment_t f;
+    int unblocked[$];
+    int slice;
+    int bank;
+    int word;
+    int tile;
+    int column;
+    int row;
+    longint at;
+    longint woke;
+    longint r;
+    string what;
+    slice = 4;
+    tile = 21;
+    bank = random_range(0, 3);
+    word = free_words(slice, 8);
+    what = $sformatf("parity_cases slice %0d words %0d to %0d, bank %0d", slice, word, word + 7, bank);
+    note($sformatf("%s: error while the scoreboard holds the clears", what));
+    quiet_slice = slice;
+    traffic_mode = TRAFFIC_PARITY;
+    for (int k = 0; k < 128 && fragments.size() < 16; k++) begin
+      column = k % 8;
+      row = k / 8;
+      if (bank_of(tile, slice_x(slice, column), slice_y(slice, row)) == bank) begin
+        f = make_fragment(take_id(slice, 2 * word + fragments.size()), tile, slice_x(slice, column),
+                          slice_y(slice, row), 8'hFF);
+        hold_release[f.id] = 1'b1;
+        fragments.push_back(f);
+      end
+    end
+    foreach (fragments[i]) begin
+      send_one(fragments[i], at);
+    end
+    foreach (fragments[i]) begin
+      wait_wake(int'(fragments[i].id), 60, woke);
+    end
+    flip_table_bit(slice, word + 7, 32 + random_range(0, 31));
+    start_stream(slice, bank);
+
+    // Eight releases in one cycle and eight in the next, in index order by lane
+    r = cycle + 3;
+    foreach (fragments[i]) begin
+      release_at(int'(fragments[i].id), r + i / 8, i % 8);
+    end
+    expect_parity_flag(what, slice, r + 1, 3 * 7);
+    parity_recover(what, slice, unblocked, 0);
+  endtask
+
+  // A word read as all zeros or all ones fails for an index with an even number of ones
+  task automatic parity_case_word(int slice, bit ones);
+    fragment_t f;
+    logic [31:0] entry;
+    int unblocked[$];
+    int index;
+    int flips;
+    longint at;
+    longint woke;
+    longint r;
+    string what;
+    index = -1;
+    for (int i = 127; i >= 0 && index < 0; i--) begin
+      if (!id_used[make_id(i, slice)] && $countones(i) % 2 == 0) begin
+        index = i;
+      end
+    end
+    what = $sformatf("parity_cases slice %0d index %0d read as all %0d", slice, index, ones);
+    note($sformatf("%s: inject", what));
+    quiet_slice = slice;
+    traffic_mode = TRAFFIC_PARITY;
+    f = make_fragment(take_id(slice, index), 22, slice_x(slice, random_range(0, 7)), slice_y(slice, random_range(0, 15)),
+                      random_coverage());
+    hold_release[f.id] = 1'b1;
+    send_one(f, at);
+    wait_wake(int'(f.id), 40, woke);
+    entry = table_entry(f);
+    flips = 0;
+    for (int b = 0; b < 32; b++) begin
+      if (entry[b] != ones) begin
+        flip_table_bit(slice, index >> 1, 32 * (index & 1) + b);
+        flips++;
+      end
+    end
+    note($sformatf("%s: entry %08h turned by %0d flips", what, entry, flips));
+    start_stream(slice);
+    r = cycle + 3;
+    release_at(int'(f.id), r);
+    expect_parity_flag(what, slice, r, 0);
+    parity_recover(what, slice, unblocked, 0);
+  endtask
+
+  task automatic run_parity_cases();
+    if (!powered_up) begin
+      start_up();
+    end
+    shader_on = 1'b1;
+    release_delay_min = 1;
+    release_delay_max = 10;
+    parity_case_partner();
+    parity_case_forward();
     traffic_mode = TRAFFIC_OFF;
-    drain("parity");
+    quiet_slice = -1;
+    drain("parity_cases without errors");
+    expect_status(32'h100);
+    parity_case_pair(7, 1'b0);
+    parity_case_pair(2, 1'b1);
+    parity_case_hold();
+    parity_case_word(1, 1'b0);
+    parity_case_word(6, 1'b1);
+    expect_status(32'h100);
+    note("parity_cases: done");
+  endtask
 
-    // The parity check comes with the ECO, so the bit reads 0 until then
+  // Random release-table contents after each core reset give no flag in normal traffic
+  task automatic run_parity_reset();
+    int lows[4];
+    if (!powered_up) begin
+      start_up();
+    end
+    shader_on = 1'b1;
+    release_delay_min = 1;
+    release_delay_max = 8;
+    clear_status();
     expect_status(32'h100);
+    lows[0] = 2;
+    lows[1] = 40;
+    lows[2] = 300;
+    lows[3] = random_range(3, 30);
+    foreach (lows[k]) begin
+      traffic_mode = k % 2 == 0 ? TRAFFIC_OVERLAP : TRAFFIC_LIGHT;
+      wait_cycles(random_range(100, 200));
+      note($sformatf("parity_reset: core reset %0d in mid-traffic", k));
+      parity_core_reset(lows[k], 1'b1);
+      expect_no_parity_flag($sformatf("parity_reset: after core reset %0d", k));
+      run_traffic(k % 2 == 0 ? TRAFFIC_LIGHT : TRAFFIC_OVERLAP, 120);
+      drain($sformatf("parity_reset %0d", k));
+      expect_status(32'h100);
+    end
   endtask
 
   //--------------------------------------------------------------------------------------------
@@ -2791,6 +3588,7 @@
     int start;
     for (int i = 0; i < 1024; i++) begin
       id_used[i] = 1'b0;
+      id_ever_sent[i] = 1'b0;
       hold_release[i] = 1'b0;
       accept_at[i] = -1;
       wake_at[i] = -1;
@@ -2829,6 +3627,8 @@
         "protocol": run_protocol();
         "reuse": run_reuse();
         "parity": run_parity();
+        "parity_cases": run_parity_cases();
+        "parity_reset": run_parity_reset();
         "group3": run_group3();
         "cases": run_cases();
         default: fail($sformatf("unknown test %s", tests[i]));
