// Interlock reference model
module rop_ref_model
  import rop_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   frag_valid,
  input  logic [319:0] frag_data,
  input  logic [7:0]   frag_ready,
  input  logic [7:0]   rel_valid,
  input  logic [79:0]  rel_id,
  input  logic [7:0]   wake_valid,
  input  logic [79:0]  wake_id,
  input  logic         check_bounds,
  input  logic         report_waiting,
  output int           errors,
  output int           transfers,
  output int           accepted,
  output int           woken,
  output int           waiting,
  output int           in_flight,
  output int           id_rule_events,
  output int           release_errors,
  output int           surely_waited,
  output int           maybe_waited,
  output int           backlog_max,
  output int           erased,
  output int           late_wakes,
  output int           late_max,
  output bit           stuck
);

  localparam int STATE_WAITING = 0;
  localparam int STATE_WOKEN = 1;

  // Edges after the fall of rst_n allowed for each effect of a core reset
  localparam int READY_FALL_EDGES = 4;
  localparam int WAKE_GRACE_EDGES = 6;
  localparam int READY_RISE_CYCLES = 160;
  localparam int STUCK_CYCLES = 1000;

  typedef struct {
    int id;
    int tile;
    int x;
    int y;
    int cov;
    int slice;
    longint accept_cycle;
    longint slot;
    longint intake_bound;
    longint t0;
    bit eligible;
    bit blocked;
    longint unblock_release;
    longint early_release;
    longint early_served;
    int state;
  } record_t;

  record_t fragments[longint];
  longint samples[int][$];
  longint live[1024];
  bit erased_id[1024];
  longint last_served_bound[1024];
  longint next_sequence;
  longint cycle;

  // Release-table word queue of each slice, one word served a cycle
  int word_queue[8][$];
  bit word_queued[8][64];
  int word_pending[8][64];
  longint next_slot[8];
  longint staging_free;
  longint lane_idle_last[8];
  bit eligible_set[8][longint];

  // Core reset window
  bit in_reset_window;
  longint reset_fall_cycle;
  longint reset_rise_cycle;

  int printed;
  bit powered_up;

  initial begin
    errors = 0;
    transfers = 0;
    accepted = 0;
    woken = 0;
    waiting = 0;
    in_flight = 0;
    id_rule_events = 0;
    release_errors = 0;
    surely_waited = 0;
    maybe_waited = 0;
    backlog_max = 0;
    erased = 0;
    late_wakes = 0;
    late_max = 0;
    stuck = 1'b0;
    staging_free = 0;
    next_sequence = 0;
    cycle = 0;
    printed = 0;
    in_reset_window = 1'b1;
    reset_fall_cycle = 0;
    reset_rise_cycle = -1;
    for (int i = 0; i < 1024; i++) begin
      live[i] = -1;
      erased_id[i] = 1'b0;
      last_served_bound[i] = -1000;
    end
    for (int s = 0; s < 8; s++) begin
      next_slot[s] = 0;
      lane_idle_last[s] = 0;
      for (int w = 0; w < 64; w++) begin
        word_queued[s][w] = 1'b0;
        word_pending[s][w] = 0;
      end
    end
    powered_up = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    if (printed < 40) begin
      $display("ERROR model cycle %0d: %s", cycle, message);
      printed++;
      if (printed == 40) begin
        $display("ERROR model: further errors are counted, not printed");
      end
    end
  endfunction

  function automatic int sample_key(int tile, int x, int y, int k);
    return tile * 8192 + (y * 32 + x) * 8 + k;
  endfunction

  function automatic string describe(longint entry);
    record_t f;
    f = fragments[entry];
    return $sformatf("ID %0d (slice %0d index %0d, tile %0d x %0d y %0d cov %02h, transfer %0d)",
                     f.id, f.slice, f.id >> 3, f.tile, f.x, f.y, f.cov, f.accept_cycle);
  endfunction

  // True when the fragment heads the queue of each of its samples
  function automatic bit heads_all(longint entry);
    record_t f;
    int key;
    f = fragments[entry];
    for (int k = 0; k < 8; k++) begin
      if (f.cov[k]) begin
        key = sample_key(f.tile, f.x, f.y, k);
        if (samples[key].size() == 0 || samples[key][0] != entry) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic longint older_holder(longint entry);
    record_t f;
    int key;
    f = fragments[entry];
    for (int k = 0; k < 8; k++) begin
      if (f.cov[k]) begin
        key = sample_key(f.tile, f.x, f.y, k);
        if (samples[key].size() != 0 && samples[key][0] != entry) begin
          return samples[key][0];
        end
      end
    end
    return -1;
  endfunction

  function automatic void make_eligible(longint entry, longint release_cycle, longint served);
    longint bound;
    bound = fragments[entry].intake_bound;
    if (served + RELEASE_LATENCY > bound) begin
      bound = served + RELEASE_LATENCY;
    end
    fragments[entry].eligible = 1'b1;
    fragments[entry].t0 = bound;
    fragments[entry].unblock_release = release_cycle;
    eligible_set[fragments[entry].slice][entry] = 1'b1;
  endfunction

  // Remove a released fragment and wake the heads it leaves behind
  function automatic void retire(longint entry, longint release_cycle, longint served);
    record_t f;
    int key;
    int position;
    longint head;
    f = fragments[entry];
    for (int k = 0; k < 8; k++) begin
      if (f.cov[k]) begin
        key = sample_key(f.tile, f.x, f.y, k);
        position = -1;
        foreach (samples[key][i]) begin
          if (samples[key][i] == entry && position < 0) begin
            position = i;
          end
        end
        if (position >= 0) begin
          samples[key].delete(position);
        end
        if (samples[key].size() == 0) begin
          samples.delete(key);
        end
      end
    end
    live[f.id] = -1;
    in_flight--;
    fragments.delete(entry);
    for (int k = 0; k < 8; k++) begin
      if (f.cov[k]) begin
        key = sample_key(f.tile, f.x, f.y, k);
        if (samples.exists(key)) begin
          head = samples[key][0];
          if (fragments[head].state == STATE_WAITING && !fragments[head].eligible && heads_all(head)) begin
            make_eligible(head, release_cycle, served);
          end
        end
      end
    end
  endfunction

  function automatic void erase_all();
    foreach (fragments[entry]) begin
      erased_id[fragments[entry].id] = 1'b1;
      live[fragments[entry].id] = -1;
      erased++;
    end
    fragments.delete();
    samples.delete();
    for (int s = 0; s < 8; s++) begin
      word_queue[s].delete();
      for (int w = 0; w < 64; w++) begin
        word_queued[s][w] = 1'b0;
        word_pending[s][w] = 0;
      end
      eligible_set[s].delete();
    end
    for (int i = 0; i < 1024; i++) begin
      last_served_bound[i] = -1000;
    end
    waiting = 0;
    in_flight = 0;
  endfunction

  // Wakes of this edge
  function automatic void take_wakes();
    int id;
    longint entry;
    record_t f;
    longint holder;
    for (int n = 0; n < 8; n++) begin
      if (wake_valid[n] && powered_up) begin
        id = int'(wake_id[10 * n +: 10]);
        if ((id & 7) != n) begin
          fail($sformatf("wake lane %0d carries ID %0d of slice %0d", n, id, id & 7));
        end
        entry = live[id];
        if (entry < 0) begin
          if (erased_id[id] && in_reset_window && cycle - reset_fall_cycle + 1 <= WAKE_GRACE_EDGES) begin
            continue;
          end
          if (erased_id[id]) begin
            fail($sformatf("wake of ID %0d, a fragment erased by the core reset at cycle %0d", id, reset_fall_cycle));
          end else begin
            fail($sformatf("wake of ID %0d, which has no fragment waiting", id));
          end
          continue;
        end
        f = fragments[entry];
        if (f.state != STATE_WAITING) begin
          fail($sformatf("second wake of %s", describe(entry)));
          continue;
        end
        holder = older_holder(entry);
        if (holder >= 0) begin
          fail($sformatf("order broken: wake of %s while the older %s covers one of its samples%s", describe(entry),
                         describe(holder), fragments[holder].state == STATE_WOKEN ? " in its critical section" : " and waits"));
        end
        if (cycle < f.accept_cycle + INTAKE_LATENCY) begin
          fail($sformatf("wake of %s %0d cycles after its transfer, below the fixed %0d", describe(entry),
                         cycle - f.accept_cycle, INTAKE_LATENCY));
        end
        if (f.blocked && f.unblock_release >= 0 && cycle < f.unblock_release + RELEASE_LATENCY) begin
          fail($sformatf("wake of %s %0d cycles after the release that unblocked it, below %0d", describe(entry),
                         cycle - f.unblock_release, RELEASE_LATENCY));
        end
        if (holder < 0 && f.eligible && cycle > f.t0 && lane_idle_last[n] >= f.t0) begin
          late_wakes++;
          if (cycle - f.t0 > late_max) begin
            late_max = int'(cycle - f.t0);
          end
        end
        if (check_bounds && holder < 0) begin
          if (cycle > f.t0 && lane_idle_last[n] >= f.t0) begin
            fail($sformatf("wake of %s at cycle %0d, bound %0d, while lane %0d was idle in cycle %0d", describe(entry),
                           cycle, f.t0, n, lane_idle_last[n]));
          end
          foreach (eligible_set[n][other]) begin
            if (other < entry && fragments[other].t0 <= cycle) begin
              fail($sformatf("wake of %s ahead of the older eligible %s (bound %0d)", describe(entry),
                             describe(other), fragments[other].t0));
              break;
            end
          end
        end
        fragments[entry].state = STATE_WOKEN;
        eligible_set[n].delete(entry);
        woken++;
        waiting--;
        in_flight++;
        if (f.blocked || cycle > f.slot + INTAKE_LATENCY) begin
          maybe_waited++;
        end
        if (f.blocked && (f.unblock_release < 0 || f.unblock_release >= f.slot + 3)) begin
          surely_waited++;
        end
        if (f.early_release >= 0) begin
          if (cycle - f.early_release <= 3) begin
            retire(entry, f.early_release, f.early_served);
          end
        end
      end
    end
  endfunction

  // Releases of this edge, then one word served in each slice
  function automatic void take_releases();
    int id;
    int slice;
    int word;
    longint entry;
    longint served;
    int new_words[8][$];
    bit taken[int];
    int position;
    int backlog;
    for (int n = 0; n < 8; n++) begin
      if (!rel_valid[n]) begin
        continue;
      end
      id = int'(rel_id[10 * n +: 10]);
      slice = id & 7;
      word = (id >> 3) >> 1;
      entry = live[id];
      if (entry < 0 || taken.exists(id)) begin
        release_errors++;
        continue;
      end
      if (fragments[entry].state == STATE_WAITING && fragments[entry].early_release >= 0) begin
        release_errors++;
        continue;
      end
      taken[id] = 1'b1;

      // Serve cycle of its word by the oldest-first rule
      position = -1;
      foreach (word_queue[slice][i]) begin
        if (word_queue[slice][i] == word) begin
          position = i;
        end
      end
      if (position < 0) begin
        foreach (new_words[slice][j]) begin
          if (new_words[slice][j] == word) begin
            position = word_queue[slice].size() + j;
          end
        end
      end
      if (position < 0) begin
        position = word_queue[slice].size() + new_words[slice].size();
        new_words[slice].push_back(word);
      end
      served = cycle + position;
      last_served_bound[id] = served;
      word_pending[slice][word]++;

      if (fragments[entry].state == STATE_WOKEN) begin
        retire(entry, cycle, served);
      end else begin
        fragments[entry].early_release = cycle;
        fragments[entry].early_served = served;
      end
    end

    // Serve one word a cycle in each slice
    for (int s = 0; s < 8; s++) begin
      if (word_queue[s].size() > 0) begin
        word = word_queue[s].pop_front();
        word_queued[s][word] = 1'b0;
        word_pending[s][word] = 0;
      end else if (new_words[s].size() > 0) begin
        word = new_words[s].pop_front();
        word_pending[s][word] = 0;
      end
      foreach (new_words[s][j]) begin
        word_queue[s].push_back(new_words[s][j]);
        word_queued[s][new_words[s][j]] = 1'b1;
      end
      backlog = 0;
      foreach (word_queue[s][i]) begin
        backlog += word_pending[s][word_queue[s][i]];
      end
      if (backlog > backlog_max) begin
        backlog_max = backlog;
      end
    end
  endfunction

  // Early releases that no wake followed within 3 cycles were dropped
  function automatic void expire_early_releases();
    foreach (fragments[entry]) begin
      if (fragments[entry].state == STATE_WAITING && fragments[entry].early_release >= 0 &&
          cycle - fragments[entry].early_release > 3) begin
        fragments[entry].early_release = -1;
        release_errors++;
      end
    end
  endfunction

  // Transfers of this edge
  function automatic void take_transfers();
    fragment_t f;
    record_t r;
    longint entry;
    int key;
    bit blocked;
    int slice;
    int count[8];
    int most;
    longint start;

    // Staging A passes two fragments of a slice a cycle, and a group in B starts once A has drained
    for (int s = 0; s < 8; s++) begin
      count[s] = 0;
    end
    most = 1;
    for (int n = 0; n < 8; n++) begin
      if (frag_valid[n]) begin
        f = fragment_t'(frag_data[40 * n +: 40]);
        slice = slice_of(int'(f.x), int'(f.y));
        if (int'(f.id[2:0]) == slice) begin
          count[slice]++;
          if (count[slice] > most) begin
            most = count[slice];
          end
        end
      end
    end
    start = staging_free > cycle ? staging_free : cycle;
    staging_free = start + (most + 1) / 2;
    for (int s = 0; s < 8; s++) begin
      count[s] = 0;
    end

    for (int n = 0; n < 8; n++) begin
      if (!frag_valid[n]) begin
        continue;
      end
      transfers++;
      f = fragment_t'(frag_data[40 * n +: 40]);
      slice = slice_of(int'(f.x), int'(f.y));
      if (int'(f.id[2:0]) != slice) begin
        id_rule_events++;
        continue;
      end
      if (live[f.id] >= 0) begin
        fail($sformatf("rasterizer sent ID %0d again before its release", f.id));
        continue;
      end
      entry = next_sequence++;
      r.id = int'(f.id);
      r.tile = int'(f.tile);
      r.x = int'(f.x);
      r.y = int'(f.y);
      r.cov = int'(f.cov);
      r.slice = slice;
      r.accept_cycle = cycle;
      r.slot = start + count[slice] / 2;
      if (next_slot[slice] > r.slot) begin
        r.slot = next_slot[slice];
      end
      count[slice]++;
      next_slot[slice] = r.slot + 1;
      r.intake_bound = r.slot + INTAKE_LATENCY;
      if (last_served_bound[r.id] + RELEASE_LATENCY > r.intake_bound) begin
        r.intake_bound = last_served_bound[r.id] + RELEASE_LATENCY;
      end
      r.t0 = -1;
      r.eligible = 1'b0;
      r.unblock_release = -1;
      r.early_release = -1;
      r.early_served = -1;
      r.state = STATE_WAITING;
      blocked = 1'b0;
      for (int k = 0; k < 8; k++) begin
        if (f.cov[k]) begin
          key = sample_key(r.tile, r.x, r.y, k);
          if (samples.exists(key) && samples[key].size() > 0) begin
            blocked = 1'b1;
          end
          samples[key].push_back(entry);
        end
      end
      r.blocked = blocked;
      fragments[entry] = r;
      if (!blocked) begin
        fragments[entry].eligible = 1'b1;
        fragments[entry].t0 = r.intake_bound;
        eligible_set[slice][entry] = 1'b1;
      end
      live[r.id] = entry;
      erased_id[r.id] = 1'b0;
      accepted++;
      waiting++;
    end
  endfunction

  // An eligible fragment left unwoken far beyond any contention means a lost wake
  function automatic void find_stuck();
    foreach (fragments[entry]) begin
      if (!stuck && fragments[entry].state == STATE_WAITING && fragments[entry].eligible &&
          cycle - fragments[entry].t0 > STUCK_CYCLES) begin
        fail($sformatf("%s eligible since cycle %0d and not woken", describe(entry), fragments[entry].t0));
        stuck = 1'b1;
      end
    end
  endfunction

  function automatic void report();
    int shown;
    longint holder;
    shown = 0;
    foreach (fragments[entry]) begin
      if (shown < 16) begin
        holder = older_holder(entry);
        $display("  model: %s %s%s", describe(entry),
                 fragments[entry].state == STATE_WOKEN ? "woken, not released" : "waiting",
                 holder >= 0 ? $sformatf(", behind ID %0d", fragments[holder].id) : "");
      end
      shown++;
    end
    if (shown > 16) begin
      $display("  model: %0d more", shown - 16);
    end
  endfunction

  // One edge: wakes first, since none of them can depend on this edge's releases or transfers
  always @(posedge clk) begin
    cycle++;

    // Track the core reset window
    if (!rst_n && !in_reset_window) begin
      in_reset_window = 1'b1;
      reset_fall_cycle = cycle;
      reset_rise_cycle = -1;
      erase_all();
    end
    if (in_reset_window) begin
      if (!rst_n) begin
        reset_rise_cycle = -1;
      end else if (reset_rise_cycle < 0) begin
        reset_rise_cycle = cycle;
      end
    end

    take_wakes();

    if (in_reset_window) begin
      if (!rst_n && cycle - reset_fall_cycle + 1 > READY_FALL_EDGES && frag_ready[0]) begin
        fail("frag_ready high while rst_n is low");
      end
      if (rst_n && reset_rise_cycle >= 0 && frag_ready[0] && cycle - reset_fall_cycle + 1 > READY_FALL_EDGES) begin
        in_reset_window = 1'b0;
        powered_up = 1'b1;
        staging_free = cycle;
        for (int s = 0; s < 8; s++) begin
          next_slot[s] = cycle;
        end
      end else if (rst_n && reset_rise_cycle >= 0 && cycle - reset_rise_cycle == READY_RISE_CYCLES + 1) begin
        fail($sformatf("frag_ready still low %0d cycles after rst_n rose", READY_RISE_CYCLES));
      end
    end

    // Transfers between the fall of rst_n and the fall of frag_ready are cancelled
    if (in_reset_window) begin
      if (frag_valid != 0 && frag_ready[0]) begin
        transfers += $countones(frag_valid);
        erased += $countones(frag_valid);
      end
    end else begin
      take_releases();
      expire_early_releases();
      if (frag_valid != 0 && frag_ready[0]) begin
        take_transfers();
      end
    end

    for (int s = 0; s < 8; s++) begin
      if (!wake_valid[s]) begin
        lane_idle_last[s] = cycle;
      end
    end
    if (cycle % 64 == 0) begin
      find_stuck();
    end
  end

  // Print what still waits when the bench asks
  always @(posedge report_waiting) begin
    report();
  end

endmodule
