// Interlock top-level testbench
module rop_tb;
  import rop_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start hclk at an odd offset, since it is asynchronous to clk
  initial begin
    #0.4;
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  end

  // Ports
  logic [7:0] frag_valid = '0;
  logic [319:0] frag_data = '0;
  wire [7:0] frag_ready;
  logic [7:0] rel_valid = '0;
  logic [79:0] rel_id = '0;
  wire [7:0] wake_valid;
  wire [79:0] wake_id;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic [34:0] scan_in = '0;
  wire [34:0] scan_out;

  rop_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .frag_valid(frag_valid),
    .frag_data(frag_data),
    .frag_ready(frag_ready),
    .rel_valid(rel_valid),
    .rel_id(rel_id),
    .wake_valid(wake_valid),
    .wake_id(wake_id),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reference model on the same ports
  logic check_bounds = 1'b0;
  logic report_waiting = 1'b0;
  int model_errors;
  int model_transfers;
  int model_accepted;
  int model_woken;
  int model_waiting;
  int model_in_flight;
  int model_id_rule_events;
  int model_release_errors;
  int model_surely_waited;
  int model_maybe_waited;
  int model_backlog_max;
  int model_erased;
  int model_late_wakes;
  int model_late_max;
  bit model_stuck;

  rop_ref_model u_model (
    .clk(clk),
    .rst_n(rst_n),
    .frag_valid(frag_valid),
    .frag_data(frag_data),
    .frag_ready(frag_ready),
    .rel_valid(rel_valid),
    .rel_id(rel_id),
    .wake_valid(wake_valid),
    .wake_id(wake_id),
    .check_bounds(check_bounds),
    .report_waiting(report_waiting),
    .errors(model_errors),
    .transfers(model_transfers),
    .accepted(model_accepted),
    .woken(model_woken),
    .waiting(model_waiting),
    .in_flight(model_in_flight),
    .id_rule_events(model_id_rule_events),
    .release_errors(model_release_errors),
    .surely_waited(model_surely_waited),
    .maybe_waited(model_maybe_waited),
    .backlog_max(model_backlog_max),
    .erased(model_erased),
    .late_wakes(model_late_wakes),
    .late_max(model_late_max),
    .stuck(model_stuck)
  );

  // Bench state
  string test_name;
  int unsigned seed;
  longint cycle = 0;
  longint hcycle = 0;
  event cycle_done;
  int bench_errors = 0;
  int printed = 0;
  bit trace = 1'b0;
  bit powered_up = 1'b0;

  // Rasterizer
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_OVERLAP = 2;
  localparam int TRAFFIC_GROUP3 = 3;
  localparam int TRAFFIC_LIGHT = 4;

  int traffic_mode = TRAFFIC_OFF;
  group_t group_queue[$];
  bit id_used[1024];
  int next_index[8];
  longint accept_at[1024];
  longint wake_at[1024];
  longint groups_generated = 0;
  longint groups_accepted = 0;
  longint fragments_transferred = 0;
  longint starved_cycles = 0;
  longint offered_cycles = 0;
  longint stall_cycles = 0;
  longint last_transfer_cycle = -1;
  int lane_x[8];
  int lane_y[8];
  int lane_tile[8];
  int lane_cov[8];
  bit lane_on[8];
  int shape_step[6];

  // Shader cluster
  typedef struct {
    int id;
    longint due;
  } release_t;

  typedef struct {
    int id;
    int lane;
    longint at;
    bit legal;
  } forced_release_t;

  bit shader_on = 1'b0;
  bit core_reset_active = 1'b0;
  int release_delay_min = 1;
  int release_delay_max = 32;
  release_t release_pending[$];
  forced_release_t forced_releases[$];
  bit hold_release[1024];
  int free_next[$];
  longint releases_sent = 0;
  longint last_wake_cycle = 0;

  // Staging B rule
  longint wide_group_cycle = -10;

  // Directed cases
  typedef struct {
    longint at;
    int id;
    bit matched;
  } seen_wake_t;

  bit case_watch = 1'b0;
  seen_wake_t case_wakes[$];
  longint case_transfers[$];

  function automatic void fail(string message);
    bench_errors++;
    if (printed < 40) begin
      $display("ERROR bench cycle %0d: %s", cycle, message);
      printed++;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ID pools, one per slice, allocated in order
  function automatic int allocate_id(int slice, bit skip_used = 1'b0);
    int index;
    int id;
    index = next_index[slice];
    id = make_id(index, slice);
    for (int i = 0; i < 127 && skip_used && (id_used[id]); i++) begin
      index = (index + 1) % 128;
      id = make_id(index, slice);
    end
    if (id_used[id]) begin
      return -1;
    end
    id_used[id] = 1'b1;
    next_index[slice] = (index + 1) % 128;
    accept_at[id] = -1;
    wake_at[id] = -1;
    return id;
  endfunction

  function automatic int take_id(int slice, int index);
    int id;
    id = make_id(index, slice);
    if (id_used[id]) begin
      fail($sformatf("directed ID %0d is still in use", id));
    end
    id_used[id] = 1'b1;
    accept_at[id] = -1;
    wake_at[id] = -1;
    return id;
  endfunction

  function automatic bit pools_have(int counts[8]);
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < counts[s]; k++) begin
        int id;
        id = make_id((next_index[s] + k) % 128, s);
        if (id_used[id]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void free_all_ids();
    for (int i = 0; i < 1024; i++) begin
      id_used[i] = 1'b0;
      hold_release[i] = 1'b0;
    end
    for (int s = 0; s < 8; s++) begin
      next_index[s] = 0;
    end
  endfunction

  // Idle lanes carry junk, which the block must not read
  function automatic group_t build_group();
    group_t g;
    int counts[8];
    int slice;
    fragment_t f;
    g.valid = '0;
    for (int n = 0; n < 8; n++) begin
      g.data[40 * n +: 32] = random_next();
      g.data[40 * n + 32 +: 8] = 8'(random_next());
    end
    for (int s = 0; s < 8; s++) begin
      counts[s] = 0;
    end
    for (int n = 0; n < 8; n++) begin
      if (lane_on[n]) begin
        counts[slice_of(lane_x[n], lane_y[n])]++;
      end
    end
    if (!pools_have(counts)) begin
      return g;
    end
    for (int n = 0; n < 8; n++) begin
      if (lane_on[n]) begin
        slice = slice_of(lane_x[n], lane_y[n]);
        f = make_fragment(allocate_id(slice), lane_tile[n], lane_x[n], lane_y[n], lane_cov[n]);
        f.reserved = 7'(random_next());
        g.valid[n] = 1'b1;
        g.data[40 * n +: 40] = f;
      end
    end
    return g;
  endfunction

  // Workload shapes, each in its own tile slots so that no sample is revisited while in flight
  function automatic void shape_block(int tile, int bx, int by);
    int rotate;
    rotate = random_range(0, 7);
    for (int i = 0; i < 8; i++) begin
      int n;
      n = (i + rotate) % 8;
      lane_on[n] = 1'b1;
      lane_tile[n] = tile;
      lane_x[n] = 4 * bx + i % 4;
      lane_y[n] = 2 * by + i / 4;
      lane_cov[n] = random_coverage();
    end
  endfunction

  function automatic void workload_lanes();
    int shape;
    int k;
    int coverage_a;
    shape = int'((groups_generated / 64) % 6);
    k = shape_step[shape]++;
    case (shape)
      // Rows of 4x2 blocks
      0: shape_block((k / 128) % 6, (k % 128) % 8, (k % 128) / 8);
      // Columns of 4x2 blocks
      1: shape_block(6 + (k / 128) % 6, (k % 128) / 16, (k % 128) % 16);
      // One block through successive tile slots
      2: shape_block(12 + k % 8, ((k / 8) % 128) % 8, ((k / 8) % 128) / 8);
      // Diagonal of 4x2 blocks
      3: shape_block(28 + (k / 128) % 4, k % 8, (k % 8 + (k % 128) / 8) % 16);
      // Two stacked quads, alternating between the column pairs
      4: begin
        for (int i = 0; i < 8; i++) begin
          lane_on[i] = 1'b1;
          lane_tile[i] = 20 + (k / 128) % 4;
          lane_x[i] = 2 * (k % 16) + i % 2;
          lane_y[i] = 4 * ((k / 16) % 8) + i / 2;
          lane_cov[i] = random_coverage();
        end
      end
      // One quad shared by two primitives with disjoint coverage
      default: begin
        coverage_a = random_range(1, 254);
        for (int i = 0; i < 8; i++) begin
          lane_on[i] = 1'b1;
          lane_tile[i] = 24 + (k / 256) % 4;
          lane_x[i] = 2 * (k % 16) + i % 2;
          lane_y[i] = 2 * ((k / 16) % 16) + (i % 4) / 2;
          lane_cov[i] = i < 4 ? coverage_a : (~coverage_a & 8'hFF);
        end
      end
    endcase
  endfunction

  // Overlapping coverage on a small patch, with repeated pixels inside a group
  function automatic void overlap_lanes();
    int r;
    for (int n = 0; n < 8; n++) begin
      lane_on[n] = random_range(0, 7) != 0;
      if (n > 0 && random_range(0, 3) == 0) begin
        lane_tile[n] = lane_tile[n - 1];
        lane_x[n] = lane_x[n - 1];
        lane_y[n] = lane_y[n - 1];
      end else begin
        lane_tile[n] = random_range(0, 1);
        lane_x[n] = random_range(0, 7);
        lane_y[n] = random_range(0, 3);
      end
      r = random_range(0, 3);
      if (r == 0) begin
        lane_cov[n] = 8'hFF;
      end else if (r == 1) begin
        lane_cov[n] = 1 << random_range(0, 7);
      end else begin
        lane_cov[n] = random_range(1, 255);
      end
    end
  endfunction

  // Groups with three or more fragments for one slice, mixed with plain blocks
  function automatic void group3_lanes();
    int kind;
    int slice;
    int count;
    kind = random_range(0, 9);
    slice = random_range(0, 7);
    count = kind < 3 ? 8 : (kind < 7 ? random_range(3, 5) : 0);
    for (int n = 0; n < 8; n++) begin
      lane_on[n] = 1'b1;
      lane_tile[n] = random_range(0, 3);
      if (n < count) begin
        lane_x[n] = slice_x(slice, random_range(0, 7));
        lane_y[n] = slice_y(slice, random_range(0, 15));
      end else begin
        lane_x[n] = random_range(0, 31);
        lane_y[n] = random_range(0, 31);
      end
      lane_cov[n] = random_range(0, 3) == 0 ? 8'hFF : random_range(1, 255);
    end
  endfunction

  // Sparse traffic, a few fragments a cycle on random pixels
  function automatic void light_lanes();
    for (int n = 0; n < 8; n++) begin
      lane_on[n] = random_range(0, 2) == 0;
      lane_tile[n] = random_range(0, 31);
      lane_x[n] = random_range(0, 31);
      lane_y[n] = random_range(0, 31);
      lane_cov[n] = random_coverage();
    end
  endfunction

  function automatic void generate_group();
    group_t g;
    for (int n = 0; n < 8; n++) begin
      lane_on[n] = 1'b0;
    end
    case (traffic_mode)
      TRAFFIC_WORKLOAD: workload_lanes();
      TRAFFIC_OVERLAP: overlap_lanes();
      TRAFFIC_GROUP3: group3_lanes();
      default: light_lanes();
    endcase
    g = build_group();
    if (g.valid != 0) begin
      group_queue.push_back(g);
      groups_generated++;
    end else begin
      // Undo the shape step so the walk stays in order
      if (traffic_mode == TRAFFIC_WORKLOAD) begin
        shape_step[int'((groups_generated / 64) % 6)]--;
      end
      starved_cycles++;
    end
  endfunction

  function automatic int slice_count_max(logic [7:0] valid, logic [319:0] data);
    int counts[8];
    fragment_t f;
    int top;
    for (int s = 0; s < 8; s++) begin
      counts[s] = 0;
    end
    top = 0;
    for (int n = 0; n < 8; n++) begin
      if (valid[n]) begin
        f = fragment_t'(data[40 * n +: 40]);
        counts[slice_of(int'(f.x), int'(f.y))]++;
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (counts[s] > top) begin
        top = counts[s];
      end
    end
    return top;
  endfunction

  // Port events of one edge
  function automatic void take_port_events();
    fragment_t f;
    int id;
    bit transfer;

    foreach (free_next[i]) begin
      id_used[free_next[i]] = 1'b0;
    end
    free_next.delete();

    if (powered_up && frag_ready != 8'h00 && frag_ready != 8'hFF) begin
      fail($sformatf("frag_ready bits differ: %02h", frag_ready));
    end

    // A group behind one that cannot leave staging A at once waits in B
    if (wide_group_cycle == cycle - 2 && last_transfer_cycle == cycle - 1 && frag_ready[0] && rst_n) begin
      fail("frag_ready high two cycles after a group with three fragments for one slice and a group behind it");
    end

    if (trace) begin
      for (int n = 0; n < 8; n++) begin
        if (frag_valid[n] && frag_ready[0]) begin
          f = fragment_t'(frag_data[40 * n +: 40]);
          $display("[%0d] trace transfer lane %0d ID %0d tile %0d x %0d y %0d cov %02h", cycle, n, f.id, f.tile, f.x,
                   f.y, f.cov);
        end
        if (wake_valid[n]) begin
          $display("[%0d] trace wake lane %0d ID %0d", cycle, n, wake_id[10 * n +: 10]);
        end
        if (rel_valid[n]) begin
          $display("[%0d] trace release lane %0d ID %0d", cycle, n, rel_id[10 * n +: 10]);
        end
      end
    end

    transfer = frag_valid != 0 && frag_ready[0];
    if (frag_valid != 0) begin
      offered_cycles++;
      if (!frag_ready[0]) begin
        stall_cycles++;
      end
    end
    if (transfer) begin
      if (group_queue.size() == 0) begin
        fail("transfer of a group the bench did not offer");
      end else begin
        void'(group_queue.pop_front());
      end
      groups_accepted++;
      if (case_watch) begin
        case_transfers.push_back(cycle);
      end
      if (slice_count_max(frag_valid, frag_data) >= 3) begin
        wide_group_cycle = cycle;
      end
      last_transfer_cycle = cycle;
      for (int n = 0; n < 8; n++) begin
        if (frag_valid[n]) begin
          f = fragment_t'(frag_data[40 * n +: 40]);
          accept_at[f.id] = cycle;
          fragments_transferred++;
        end
      end
    end

    // Shader cluster takes the wakes
    for (int n = 0; n < 8; n++) begin
      if (wake_valid[n]) begin
        id = int'(wake_id[10 * n +: 10]);
        wake_at[id] = cycle;
        last_wake_cycle = cycle;
        if (case_watch) begin
          seen_wake_t w;
          w.at = cycle;
          w.id = id;
          w.matched = 1'b0;
          case_wakes.push_back(w);
        end
        if (shader_on && !core_reset_active && !hold_release[id]) begin
          release_t r;
          r.id = id;
          r.due = cycle + random_range(release_delay_min, release_delay_max);
          release_pending.push_back(r);
        end
      end
    end
  endfunction

  // Release lanes for the next edge
  function automatic void drive_releases();
    logic [7:0] valid;
    logic [79:0] ids;
    int lanes[$];
    int due[$];
    int pick;
    int lane;
    valid = '0;
    ids = '0;
    for (int i = 0; i < 8; i++) begin
      ids[10 * i +: 10] = 10'(random_next());
    end

    // Directed releases first
    for (int i = forced_releases.size() - 1; i >= 0; i--) begin
      if (forced_releases[i].at < cycle + 1) begin
        fail($sformatf("directed release of ID %0d was due in cycle %0d", forced_releases[i].id, forced_releases[i].at));
        forced_releases.delete(i);
      end
    end
    for (int i = forced_releases.size() - 1; i >= 0; i--) begin
      if (forced_releases[i].at == cycle + 1) begin
        lane = forced_releases[i].lane;
        if (lane < 0 || valid[lane]) begin
          lane = -1;
          for (int n = 0; n < 8; n++) begin
            if (!valid[n] && lane < 0) begin
              lane = n;
            end
          end
        end
        if (lane < 0) begin
          fail("more than eight directed releases in one cycle");
        end else begin
          valid[lane] = 1'b1;
          ids[10 * lane +: 10] = 10'(forced_releases[i].id);
          if (forced_releases[i].legal) begin
            free_next.push_back(forced_releases[i].id);
          end
          releases_sent++;
        end
        forced_releases.delete(i);
      end
    end

    // Due releases of the shader cluster in random order on random free lanes
    if (shader_on && !core_reset_active) begin
      for (int n = 0; n < 8; n++) begin
        if (!valid[n]) begin
          lanes.push_back(n);
        end
      end
      foreach (release_pending[i]) begin
        if (release_pending[i].due <= cycle + 1) begin
          due.push_back(i);
        end
      end
      // Serve the most overdue first, so that no ID waits long enough to stall in-order allocation
      while (lanes.size() > 0 && due.size() > 0) begin
        pick = 0;
        foreach (due[j]) begin
          if (release_pending[due[j]].due < release_pending[due[pick]].due) begin
            pick = j;
          end
        end
        lane = random_range(0, lanes.size() - 1);
        valid[lanes[lane]] = 1'b1;
        ids[10 * lanes[lane] +: 10] = 10'(release_pending[due[pick]].id);
        free_next.push_back(release_pending[due[pick]].id);
        release_pending[due[pick]].due = -1;
        releases_sent++;
        due.delete(pick);
        lanes.delete(lane);
      end
      for (int i = release_pending.size() - 1; i >= 0; i--) begin
        if (release_pending[i].due < 0) begin
          release_pending.delete(i);
        end
      end
    end
    rel_valid <= valid;
    rel_id <= ids;
  endfunction

  // Fragment lanes for the next edge
  function automatic void drive_fragments();
    logic [319:0] junk;
    if (group_queue.size() == 0 && traffic_mode != TRAFFIC_OFF && !core_reset_active) begin
      generate_group();
    end
    if (group_queue.size() > 0) begin
      frag_valid <= group_queue[0].valid;
      frag_data <= group_queue[0].data;
    end else begin
      for (int i = 0; i < 10; i++) begin
        junk[32 * i +: 32] = random_next();
      end
      frag_valid <= '0;
      frag_data <= junk;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    take_port_events();
    drive_releases();
    drive_fragments();
    -> cycle_done;
  end

  // AHB slave rules that hold in every cycle
  always @(posedge hclk) begin
    hcycle++;
    if (hresetn && ahb_hreadyout !== 1'b1) begin
      fail("ahb_hreadyout low");
    end
    if (hresetn && ahb_hresp !== 1'b0) begin
      fail("ahb_hresp not OKAY");
    end
  end

  // Time limit, and no wake for long while fragments wait
  real watchdog_ns = 60000.0;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    finish_run();
  end

  always @(posedge clk) begin
    if (model_stuck) begin
      report_waiting <= 1'b1;
      #(period_ns * 2.0);
      finish_run();
    end
    if (model_waiting > 0 && cycle - last_wake_cycle > 3000) begin
      fail($sformatf("hang: no wake for 3000 cycles while %0d fragments wait", model_waiting));
      report_waiting <= 1'b1;
      #(period_ns * 2.0);
      finish_run();
    end
  end

  // Cycle helpers
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  // Queue a group and wait for its transfer
  task automatic send_group(group_t g, output longint at);
    longint ticket;
    ticket = groups_accepted + group_queue.size() + 1;
    group_queue.push_back(g);
    at = -1;
    for (int i = 0; i < 2000 && groups_accepted < ticket; i++) begin
      @(cycle_done);
    end
    if (groups_accepted < ticket) begin
      fail("a directed group was not accepted in 2000 cycles");
      return;
    end
    at = last_transfer_cycle;
  endtask

  function automatic group_t group_of(fragment_t lanes[$]);
    group_t g;
    g.valid = '0;
    for (int n = 0; n < 8; n++) begin
      g.data[40 * n +: 32] = random_next();
      g.data[40 * n + 32 +: 8] = 8'(random_next());
    end
    foreach (lanes[n]) begin
      g.valid[n] = 1'b1;
      g.data[40 * n +: 40] = lanes[n];
    end
    return g;
  endfunction

  // A fragment with the next free ID of its pixel's slice
  function automatic fragment_t new_fragment(int tile, int x, int y, int cov, bit hold = 1'b0);
    int id;
    id = allocate_id(slice_of(x, y), 1'b1);
    if (id < 0) begin
      fail($sformatf("no free ID in slice %0d", slice_of(x, y)));
      id = 0;
    end
    hold_release[id] = hold;
    return make_fragment(id, tile, x, y, cov);
  endfunction

  task automatic send_one(fragment_t f, output longint at);
    fragment_t lanes[$];
    lanes.push_back(f);
    send_group(group_of(lanes), at);
  endtask

  task automatic wait_wake(int id, int limit, output longint at);
    for (int i = 0; i < limit && wake_at[id] < 0; i++) begin
      @(cycle_done);
    end
    at = wake_at[id];
    if (at < 0) begin
      fail($sformatf("ID %0d not woken within %0d cycles", id, limit));
    end
  endtask

  // Release a fragment in a given cycle and lane, or the earliest cycle and any lane for -1
  function automatic void release_at(int id, longint at = -1, int lane = -1, bit legal = 1'b1);
    forced_release_t r;
    r.id = id;
    r.lane = lane;
    r.at = at < 0 ? cycle + 2 : at;
    r.legal = legal;

    // A legal release ahead of the wake is the fragment's only release
    if (legal) begin
      hold_release[id] = wake_at[id] < 0;
    end
    forced_releases.push_back(r);
  endfunction

  function automatic void expect_latency(string what, longint got, longint want);
    if (got != want) begin
      fail($sformatf("%s: %0d cycles, expected %0d", what, got, want));
    end
  endfunction

  // AHB master
  typedef struct {
    logic hsel;
    logic [1:0] htrans;
    logic hwrite;
    logic [11:0] haddr;
    logic [2:0] hsize;
    logic hready;
    logic [31:0] wdata;
  } ahb_op_t;

  logic [31:0] ahb_read_data[$];

  function automatic ahb_op_t ahb_op(bit write, logic [11:0] address, logic [31:0] data = 32'h0);
    ahb_op_t op;
    op.hsel = 1'b1;
    op.htrans = 2'b10;
    op.hwrite = write;
    op.haddr = address;
    op.hsize = 3'b010;
    op.hready = 1'b1;
    op.wdata = data;
    return op;
  endfunction

  // Run transfers back to back and keep the data-phase read value of each. Inputs change and
  // outputs are sampled at the falling edge, away from the edge that the block uses.
  task automatic ahb_run(ahb_op_t ops[$], bit release_reset = 1'b0);
    ahb_read_data.delete();
    if (release_reset) begin
      @(posedge hclk);
      hresetn <= 1'b1;
    end
    @(negedge hclk);
    foreach (ops[i]) begin
      if (i > 0) begin
        ahb_read_data.push_back(ahb_hrdata);
        ahb_hwdata <= ops[i - 1].wdata;
      end
      ahb_hsel <= ops[i].hsel;
      ahb_htrans <= ops[i].htrans;
      ahb_hwrite <= ops[i].hwrite;
      ahb_haddr <= ops[i].haddr;
      ahb_hsize <= ops[i].hsize;
      ahb_hready <= ops[i].hready;
      @(negedge hclk);
    end
    ahb_read_data.push_back(ahb_hrdata);
    ahb_hwdata <= ops[ops.size() - 1].wdata;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hready <= 1'b1;
    @(negedge hclk);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    ahb_op_t ops[$];
    ops.push_back(ahb_op(1'b1, address, data));
    ahb_run(ops);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_op_t ops[$];
    ops.push_back(ahb_op(1'b0, address));
    ahb_run(ops);
    data = ahb_read_data[0];
  endtask

  task automatic expect_register(string name, logic [11:0] address, logic [31:0] want);
    logic [31:0] got;
    ahb_read(address, got);
    if (got !== want) begin
      fail($sformatf("%s reads %08h, expected %08h", name, got, want));
    end
  endtask

  // Status after its events have crossed
  task automatic expect_status(logic [31:0] want);
    wait_hclk(20);
    expect_register("STATUS", REG_STATUS, want);
  endtask

  task automatic clear_status();
    ahb_write(REG_STATUS, 32'h7);
    wait_hclk(2);
  endtask

  // Counters once their events have stopped
  task automatic expect_counters(string what, longint fragments, longint stalls, int waited_low, int waited_high,
                                 int stall_slack = 0);
    logic [31:0] got;
    wait_cycles(8);
    wait_hclk(40);
    ahb_read(REG_FRAGMENTS, got);
    if (got != 32'(fragments)) begin
      fail($sformatf("%s: FRAGMENTS reads %0d, expected %0d", what, got, fragments));
    end
    ahb_read(REG_STALLS, got);
    if (longint'(got) > stalls || longint'(got) < stalls - stall_slack) begin
      fail($sformatf("%s: STALLS reads %0d, expected %0d to %0d", what, got, stalls - stall_slack, stalls));
    end
    ahb_read(REG_WAITED, got);
    if (int'(got) < waited_low || int'(got) > waited_high) begin
      fail($sformatf("%s: WAITED reads %0d, expected %0d to %0d", what, got, waited_low, waited_high));
    end
    note($sformatf("%s: counters FRAGMENTS %0d STALLS %0d WAITED %0d checked", what, fragments, stalls, got));
  endtask

  // Keep the design's assertions off until the core reset has reached every slice, because the state before the
  // first reset is arbitrary
  initial begin
    $assertoff;
  end

  // Release both resets and wait for frag_ready
  task automatic start_up();
    free_all_ids();
    wait_hclk(4);
    @(posedge hclk);
    hresetn <= 1'b1;
    wait_cycles(12);
    #(period_ns * 0.31);
    $asserton;
    rst_n = 1'b1;
    for (int i = 0; i < 400 && !frag_ready[0]; i++) begin
      @(cycle_done);
    end
    if (!frag_ready[0]) begin
      fail("frag_ready did not rise after reset");
      finish_run();
    end
    powered_up = 1'b1;
    note("out of reset");
  endtask

  // Stop traffic and wait until every fragment is woken and released
  task automatic drain(string what, int limit = 4000);
    traffic_mode = TRAFFIC_OFF;
    for (int i = 0; i < limit; i++) begin
      @(cycle_done);
      if (group_queue.size() == 0 && frag_valid == 0 && model_waiting == 0 && model_in_flight == 0 &&
          release_pending.size() == 0 && forced_releases.size() == 0) begin
        note($sformatf("%s: drained, %0d fragments accepted, %0d woken", what, model_accepted, model_woken));
        return;
      end
    end
    fail($sformatf("%s: not drained after %0d cycles: %0d waiting, %0d woken and unreleased", what, limit,
                   model_waiting, model_in_flight));
    report_waiting <= 1'b1;
    wait_cycles(2);
    report_waiting <= 1'b0;
  endtask

  task automatic run_traffic(int mode, int groups);
    longint target;
    target = groups_accepted + groups;
    traffic_mode = mode;
    while (groups_accepted < target) begin
      @(cycle_done);
    end
    traffic_mode = TRAFFIC_OFF;
  endtask

  // Status bits that the run's own traffic must have left, and no others
  task automatic expect_predicted_status();
    logic [31:0] want;
    want = 32'h100;
    if (model_id_rule_events > 0) begin
      want[STATUS_ID_RULE] = 1'b1;
    end
    if (model_release_errors > 0) begin
      want[STATUS_RELEASE_ERROR] = 1'b1;
    end
    expect_status(want);
  endtask

  // One fragment of a slice on a pixel of a tile, by the slice's grid position
  function automatic fragment_t slice_fragment(int slice, int tile, int column, int row, int cov, bit hold = 1'b0);
    return new_fragment(tile, slice_x(slice, column), slice_y(slice, row), cov, hold);
  endfunction

  //--------------------------------------------------------------------------------------------
  // workload
  //--------------------------------------------------------------------------------------------
  task automatic run_workload();
    int groups;
    longint window_start;
    longint window_end;
    longint window_fragments;
    longint wakes_start;
    longint start_fragments;
    longint start_stalls;
    real rate;
    groups = 2400;
    void'($value$plusargs("groups=%d", groups));
    start_up();
    ahb_write(REG_CTRL, CTRL_COUNT_ENABLE);
    wait_cycles(8);
    start_fragments = fragments_transferred;
    start_stalls = stall_cycles;

    shader_on = 1'b1;
    release_delay_min = 1;
    release_delay_max = 32;
    traffic_mode = TRAFFIC_WORKLOAD;
    note($sformatf("workload: %0d groups in six shapes", groups));

    // Steady window between the first and last tenth of the groups
    while (groups_accepted < groups / 10) begin
      @(cycle_done);
    end
    window_start = cycle;
    window_fragments = fragments_transferred;
    wakes_start = model_woken;
    while (groups_accepted < groups - groups / 10) begin
      @(cycle_done);
      if (cycle % 500 == 0) begin
        note($sformatf("workload: %0d groups, %0d fragments woken", groups_accepted, model_woken));
      end
    end
    window_end = cycle;
    window_fragments = fragments_transferred - window_fragments;
    rate = real'(window_fragments) / real'(window_end - window_start);
    note($sformatf("workload: %0d fragments in %0d cycles, %0d wakes, rasterizer short of IDs in %0d cycles",
                   window_fragments, window_end - window_start, model_woken - wakes_start, starved_cycles));
    while (groups_accepted < groups) begin
      @(cycle_done);
    end
    drain("workload");

    $display("FIGURE fragments_per_cycle %0.3f", rate);
    if (rate < 8.0) begin
      fail($sformatf("sustained rate %0.3f fragments a cycle, below 8.0", rate));
    end

    // Largest number of releases of one slice still waiting for their table read. The bench
    // derives it from the release lanes by the oldest-first word rule, one word served a cycle,
    // because no port shows the slice's queue.
    $display("FIGURE release_backlog_max %0d", model_backlog_max);

    // A full scoreboard write queue may hold a grant, which no port shows, so late wakes are reported
    note($sformatf("workload: %0d wakes later than the fixed latency with their lane idle, at most %0d cycles late",
                   model_late_wakes, model_late_max));

    expect_counters("workload", fragments_transferred - start_fragments, stall_cycles - start_stalls, 0,
                    model_maybe_waited);
    expect_predicted_status();
  endtask

  //--------------------------------------------------------------------------------------------
  // overlap
  //--------------------------------------------------------------------------------------------
  task automatic run_overlap();
    longint start_fragments;
    longint start_stalls;
    longint start_offered;
    real rate;
    start_up();
    ahb_write(REG_CTRL, CTRL_COUNT_ENABLE);
    wait_cycles(8);
    start_fragments = fragments_transferred;
    start_stalls = stall_cycles;
    start_offered = offered_cycles;
    shader_on = 1'b1;
    release_delay_min = 1;
    release_delay_max = 24;
    note("overlap: random coverage on 64 pixels");
    run_traffic(TRAFFIC_OVERLAP, 1500);
    rate = real'(stall_cycles - start_stalls) / real'(offered_cycles - start_offered);

    // Fast releases reuse indices under a backlog, slow ones fill the wait queues
    note("overlap: releases after 1 to 4 cycles");
    release_delay_max = 4;
    run_traffic(TRAFFIC_OVERLAP, 800);
    note("overlap: releases after 40 to 120 cycles");
    release_delay_min = 40;
    release_delay_max = 120;
    run_traffic(TRAFFIC_OVERLAP, 500);
    drain("overlap");
    $display("FIGURE stall_rate %0.3f", rate);
    expect_counters("overlap", fragments_transferred - start_fragments, stall_cycles - start_stalls,
                    model_surely_waited, model_maybe_waited);
    expect_predicted_status();
  endtask

  //--------------------------------------------------------------------------------------------
  // latency
  //--------------------------------------------------------------------------------------------

  // Blocker held on a pixel, and its wake
  task automatic hold_pixel(int slice, int tile, int column, int row, output int id);
    fragment_t f;
    longint at;
    longint woke;
    f = slice_fragment(slice, tile, column, row, 8'hFF, 1'b1);
    id = int'(f.id);
    send_one(f, at);
    wait_wake(id, 100, woke);
  endtask

  task automatic latency_unblocked();
    fragment_t lanes[$];
    longint at;
    longint woke;
    int ids[$];
    note("latency: one unblocked fragment in each slice");
    for (int s = 0; s < 8; s++) begin
      fragment_t f;
      f = slice_fragment(s, 1, s, 3, random_coverage());
      send_one(f, at);
      wait_wake(int'(f.id), 50, woke);
      expect_latency($sformatf("slice %0d transfer to wake", s), woke - at, INTAKE_LATENCY);
      wait_cycles(4);
    end

    note("latency: 16 back-to-back 4x2 blocks");
    for (int g = 0; g < 16; g++) begin
      lanes.delete();
      for (int i = 0; i < 8; i++) begin
        fragment_t f;
        f = new_fragment(2, 4 * (g % 8) + i % 4, 2 * (g / 8) + i / 4, random_coverage());
        lanes.push_back(f);
        ids.push_back(int'(f.id));
      end
      group_queue.push_back(group_of(lanes));
    end
    wait_cycles(40);
    foreach (ids[i]) begin
      if (wake_at[ids[i]] < 0) begin
        fail($sformatf("block fragment %0d not woken", ids[i]));
      end else begin
        expect_latency($sformatf("block fragment %0d transfer to wake", ids[i]), wake_at[ids[i]] - accept_at[ids[i]],
                       INTAKE_LATENCY);
      end
    end

    // Two stacked quads: the second fragment of each slice waits one cycle in its queue
    note("latency: stacked quads and a quad shared by two primitives");
    lanes.delete();
    ids.delete();
    for (int i = 0; i < 8; i++) begin
      fragment_t f;
      f = new_fragment(3, i % 2, i / 2, random_coverage());
      lanes.push_back(f);
      ids.push_back(int'(f.id));
    end
    send_group(group_of(lanes), at);
    wait_cycles(12);
    foreach (ids[i]) begin
      expect_latency($sformatf("stacked quad lane %0d", i), wake_at[ids[i]] - at, i < 4 ? 7 : 8);
    end
    lanes.delete();
    ids.delete();
    for (int i = 0; i < 8; i++) begin
      fragment_t f;
      f = new_fragment(3, 8 + i % 2, (i % 4) / 2, i < 4 ? 8'h5A : 8'hA5);
      lanes.push_back(f);
      ids.push_back(int'(f.id));
    end
    send_group(group_of(lanes), at);
    wait_cycles(12);
    foreach (ids[i]) begin
      expect_latency($sformatf("shared quad lane %0d", i), wake_at[ids[i]] - at, i < 4 ? 7 : 8);
    end
  endtask

  task automatic latency_release();
    int blocker;
    fragment_t w;
    longint at;
    longint woke;
    longint r;
    note("latency: release to wake in each slice");
    for (int s = 0; s < 8; s++) begin
      hold_pixel(s, 4, s, 5, blocker);
      w = slice_fragment(s, 4, s, 5, 1 << s);
      send_one(w, at);
      wait_cycles(12);
      r = cycle + 2;
      release_at(blocker, r, random_range(0, 7));
      wait_wake(int'(w.id), 50, woke);
      expect_latency($sformatf("slice %0d release to wake", s), woke - r, RELEASE_LATENCY);
      wait_cycles(4);
    end
  endtask

  // Two fragments of one pixel back to back
  task automatic latency_back_to_back();
    fragment_t first;
    fragment_t second;
    fragment_t lanes[$];
    longint a1;
    longint a2;
    longint woke;
    longint r;
    note("latency: back-to-back fragments of one pixel");
    for (int s = 0; s < 8; s++) begin
      // Overlapping, in successive cycles
      first = slice_fragment(s, 5, 1, 1, 8'h0F, 1'b1);
      second = slice_fragment(s, 5, 1, 1, 8'h3C);
      lanes.delete();
      lanes.push_back(first);
      group_queue.push_back(group_of(lanes));
      lanes.delete();
      lanes.push_back(second);
      send_group(group_of(lanes), a2);
      a1 = accept_at[first.id];
      expect_latency("back-to-back transfers", a2 - a1, 1);
      wait_wake(int'(first.id), 30, woke);
      expect_latency("first of two on one pixel", woke - a1, INTAKE_LATENCY);
      wait_cycles(10);
      if (wake_at[second.id] >= 0) begin
        fail("second fragment of one pixel woken while the first holds its samples");
      end
      r = cycle + 2;
      release_at(int'(first.id), r);
      wait_wake(int'(second.id), 40, woke);
      expect_latency("second of two on one pixel, release to wake", woke - r, RELEASE_LATENCY);

      // Disjoint, in successive cycles
      first = slice_fragment(s, 5, 2, 1, 8'h0F);
      second = slice_fragment(s, 5, 2, 1, 8'hF0);
      lanes.delete();
      lanes.push_back(first);
      group_queue.push_back(group_of(lanes));
      lanes.delete();
      lanes.push_back(second);
      send_group(group_of(lanes), a2);
      wait_cycles(10);
      expect_latency("disjoint second of one pixel", wake_at[second.id] - a2, INTAKE_LATENCY);

      // Overlapping, in one group
      first = slice_fragment(s, 5, 3, 1, 8'hFF, 1'b1);
      second = slice_fragment(s, 5, 3, 1, 8'h81);
      lanes.delete();
      lanes.push_back(first);
      lanes.push_back(second);
      send_group(group_of(lanes), a1);
      wait_cycles(20);
      expect_latency("lower lane on one pixel", wake_at[first.id] - a1, INTAKE_LATENCY);
      r = cycle + 2;
      release_at(int'(first.id), r);
      wait_wake(int'(second.id), 40, woke);
      expect_latency("higher lane on one pixel, release to wake", woke - r, RELEASE_LATENCY);
    end
  endtask

  // A release at each offset against a fragment's decision cycle
  task automatic latency_release_offsets();
    int blocker;
    fragment_t f;
    fragment_t lanes[$];
    fragment_t waiter;
    longint plan;
    longint woke;
    longint r;
    int s;
    note("latency: release at each offset against a decision");
    for (int k = -3; k <= 7; k++) begin
      s = (k + 8) % 8;
      hold_pixel(s, 6, 2, k + 4, blocker);
      f = slice_fragment(s, 6, 2, k + 4, 8'h11 << (k & 3));
      plan = cycle + 5;
      r = plan + k;
      release_at(blocker, r);
      lanes.delete();
      lanes.push_back(f);
      wait_cycles(int'(plan - 2 - cycle));
      group_queue.push_back(group_of(lanes));
      wait_wake(int'(f.id), 60, woke);
      if (accept_at[f.id] != plan) begin
        fail($sformatf("offset %0d: fragment transferred in cycle %0d, planned %0d", k, accept_at[f.id], plan));
      end
      if (k <= 1) begin
        expect_latency($sformatf("release at offset %0d, transfer to wake", k), woke - plan, INTAKE_LATENCY);
      end else if (k == 2) begin
        if (woke - plan != 7 && woke - plan != 8) begin
          fail($sformatf("release at offset 2: wake %0d cycles after the transfer, expected 7 or 8", woke - plan));
        end
      end else begin
        expect_latency($sformatf("release at offset %0d, release to wake", k), woke - r, RELEASE_LATENCY);
      end
      wait_cycles(4);
    end

    // The same with a waiting fragment between the blocker and the new one
    note("latency: grant from the queue at each offset against a decision");
    for (int k = -3; k <= 7; k++) begin
      s = (k + 8) % 8;
      hold_pixel(s, 7, 3, k + 4, blocker);
      waiter = slice_fragment(s, 7, 3, k + 4, 8'h0F, 1'b1);
      send_one(waiter, plan);
      f = slice_fragment(s, 7, 3, k + 4, 8'h18);
      wait_cycles(10);
      plan = cycle + 12;
      r = plan + k - 4;
      release_at(blocker, r);
      lanes.delete();
      lanes.push_back(f);
      wait_cycles(int'(plan - 2 - cycle));
      group_queue.push_back(group_of(lanes));
      wait_wake(int'(waiter.id), 60, woke);
      expect_latency($sformatf("offset %0d, waiter release to wake", k), woke - r, RELEASE_LATENCY);
      wait_cycles(12);
      if (wake_at[f.id] >= 0) begin
        fail($sformatf("offset %0d: fragment woken while the granted waiter holds its samples", k));
      end
      r = cycle + 2;
      release_at(int'(waiter.id), r);
      wait_wake(int'(f.id), 60, woke);
      expect_latency($sformatf("offset %0d, release to wake of the last", k), woke - r, RELEASE_LATENCY);
      wait_cycles(4);
    end
  endtask

  // Waiters unblocked together wake back to back, oldest first, once each
  task automatic latency_back_to_back_grants();
    int blocker;
    int partner;
    fragment_t waiters[$];
    fragment_t w;
    fragment_t f;
    longint at;
    longint r;
    longint woke;
    note("latency: back-to-back grants from the queue");
    hold_pixel(2, 8, 4, 4, blocker);
    waiters.delete();
    for (int i = 0; i < 4; i++) begin
      w = slice_fragment(2, 8, 4, 4, 8'h03 << (2 * i));
      send_one(w, at);
      waiters.push_back(w);
    end
    wait_cycles(10);
    r = cycle + 2;
    release_at(blocker, r);
    wait_cycles(16);
    foreach (waiters[i]) begin
      expect_latency($sformatf("waiter %0d of four, release to wake", i), wake_at[waiters[i].id] - r, RELEASE_LATENCY + i);
    end

    // Older waiters ahead of an unblocked intake fragment
    note("latency: unblocked fragment behind one and three eligible waiters");
    for (int count = 1; count <= 3; count += 2) begin
      hold_pixel(5, 9, count, 2, blocker);
      waiters.delete();
      for (int i = 0; i < count; i++) begin
        w = slice_fragment(5, 9, count, 2, 8'h01 << i);
        send_one(w, at);
        waiters.push_back(w);
      end
      f = slice_fragment(5, 9, count + 4, 6, 8'hFF);
      wait_cycles(10);
      r = cycle + 3;
      release_at(blocker, r);
      send_one(f, at);
      wait_cycles(16);
      expect_latency("intake one cycle before the release", r - at, 1);
      foreach (waiters[i]) begin
        expect_latency($sformatf("waiter %0d of %0d, release to wake", i, count), wake_at[waiters[i].id] - r,
                       RELEASE_LATENCY + i);
      end
      expect_latency($sformatf("unblocked fragment behind %0d waiters, transfer to wake", count), wake_at[f.id] - at,
                     INTAKE_LATENCY + count);
    end

    // Both entries of one release-table word, released together and one cycle apart
    note("latency: both entries of one release-table word");
    for (int apart = 0; apart <= 1; apart++) begin
      fragment_t g1;
      fragment_t g2;
      fragment_t w1;
      fragment_t w2;
      int base;
      base = 60 + 2 * apart;
      g1 = make_fragment(take_id(6, base), 10, slice_x(6, 1), slice_y(6, apart), 8'hFF);
      g2 = make_fragment(take_id(6, base + 1), 10, slice_x(6, 2), slice_y(6, apart), 8'hFF);
      hold_release[g1.id] = 1'b1;
      hold_release[g2.id] = 1'b1;
      send_one(g1, at);
      send_one(g2, at);
      w1 = slice_fragment(6, 10, 1, apart, 8'h80);
      w2 = slice_fragment(6, 10, 2, apart, 8'h40);
      send_one(w1, at);
      send_one(w2, at);
      wait_cycles(12);
      r = cycle + 2;
      release_at(int'(g1.id), r);
      release_at(int'(g2.id), r + apart);
      wait_cycles(16);
      expect_latency($sformatf("word partners %0d apart, first waiter", apart), wake_at[w1.id] - r, RELEASE_LATENCY);
      expect_latency($sformatf("word partners %0d apart, second waiter", apart), wake_at[w2.id] - r,
                     RELEASE_LATENCY + 1);
    end
  endtask

  // Releases of indices 1 and 100 together, then 2, 3 and 4 one a cycle
  task automatic latency_release_burst();
    int indices[5];
    fragment_t blockers[5];
    fragment_t waiters[5];
    longint at;
    longint r;
    int want[5];
    indices = '{1, 100, 2, 3, 4};
    want = '{6, 7, 8, 9, 10};
    note("latency: release burst, oldest first by word");
    for (int i = 0; i < 5; i++) begin
      blockers[i] = make_fragment(take_id(3, indices[i]), 11, slice_x(3, i), slice_y(3, 0), 8'hFF);
      hold_release[blockers[i].id] = 1'b1;
      send_one(blockers[i], at);
    end
    for (int i = 0; i < 5; i++) begin
      waiters[i] = slice_fragment(3, 11, i, 0, 8'h24);
      send_one(waiters[i], at);
    end
    wait_cycles(12);
    r = cycle + 2;
    release_at(int'(blockers[0].id), r, 0);
    release_at(int'(blockers[1].id), r, 1);
    release_at(int'(blockers[2].id), r + 1, 2);
    release_at(int'(blockers[3].id), r + 2, 3);
    release_at(int'(blockers[4].id), r + 3, 4);
    wait_cycles(20);
    for (int i = 0; i < 5; i++) begin
      expect_latency($sformatf("burst waiter of index %0d, first release to wake", indices[i]), wake_at[waiters[i].id] - r,
                     want[i]);
    end
  endtask

  task automatic run_latency();
    start_up();
    check_bounds = 1'b1;
    shader_on = 1'b1;
    release_delay_min = 1;
    release_delay_max = 12;
    latency_unblocked();
    latency_release();
    latency_back_to_back();
    latency_release_offsets();
    latency_back_to_back_grants();
    latency_release_burst();
    drain("latency");
    expect_predicted_status();
  endtask

  //--------------------------------------------------------------------------------------------
  // reset_core
  //--------------------------------------------------------------------------------------------
  task automatic run_reset_core();
    fragment_t bad;
    fragment_t lanes[$];
    int stale[$];
    longint fall;
    longint rise;
    longint first_ready;
    longint at;
    longint transfers_after;
    longint stalls_after;
    int waited_after;
    int stale_id;
    start_up();
    ahb_write(REG_CTRL, CTRL_COUNT_ENABLE);

    // A status bit that the core reset must leave set
    bad = make_fragment(make_id(126, 1), 31, 0, 0, 8'hFF);
    send_one(bad, at);
    expect_status(32'h101);

    shader_on = 1'b1;
    release_delay_min = 4;
    release_delay_max = 30;
    traffic_mode = TRAFFIC_OVERLAP;
    wait_cycles(400);

    // Woken fragments that the shader cluster now abandons
    for (int i = 0; i < 1024; i++) begin
      if (wake_at[i] >= 0 && id_used[i] && stale.size() < 6) begin
        stale.push_back(i);
      end
    end
    note($sformatf("reset_core: rst_n falls with %0d waiting and %0d in flight", model_waiting, model_in_flight));
    #(period_ns * 0.43);
    rst_n = 1'b0;
    @(cycle_done);
    fall = cycle;
    shader_on = 1'b0;
    wait_cycles(5);
    core_reset_active = 1'b1;
    traffic_mode = TRAFFIC_OFF;
    group_queue.delete();
    release_pending.delete();
    wait_cycles(1);
    if (frag_ready[0]) begin
      fail("frag_ready still high 6 cycles after rst_n fell");
    end
    free_all_ids();

    // Releases while the core logic is in reset are ignored
    wait_cycles(4);
    foreach (stale[i]) begin
      release_at(stale[i], cycle + 2 + i / 4, i % 4 + 4, 1'b0);
    end
    release_at(make_id(77, 2), cycle + 2, 0, 1'b0);
    release_at(make_id(78, 5), cycle + 3, 1, 1'b0);

    // Offer a group that waits for frag_ready
    lanes.delete();
    for (int i = 0; i < 8; i++) begin
      lanes.push_back(new_fragment(0, 8 + i % 4, 8 + i / 4, 8'hFF));
    end
    group_queue.push_back(group_of(lanes));
    fork
      begin
        wait_hclk(30);
        expect_register("STATUS during core reset", REG_STATUS, 32'h001);
        expect_register("CTRL during core reset", REG_CTRL, 32'h1);
      end
      wait_cycles(60);
    join
    #(period_ns * 0.77);
    rst_n = 1'b1;
    @(cycle_done);
    rise = cycle;
    transfers_after = fragments_transferred;
    stalls_after = stall_cycles;
    waited_after = model_maybe_waited;
    for (int i = 0; i < 300 && !frag_ready[0]; i++) begin
      @(cycle_done);
    end
    first_ready = cycle;
    note($sformatf("reset_core: rst_n low from cycle %0d to %0d, frag_ready high again in cycle %0d", fall, rise,
                   first_ready));
    core_reset_active = 1'b0;
    shader_on = 1'b1;
    wait_cycles(12);
    if (accept_at[lanes[0].id] != first_ready) begin
      fail($sformatf("group offered through the reset transferred in cycle %0d, not in the first ready cycle %0d",
                     accept_at[lanes[0].id], first_ready));
    end
    foreach (lanes[i]) begin
      expect_latency($sformatf("first group after reset, lane %0d", i), wake_at[lanes[i].id] - accept_at[lanes[i].id],
                     INTAKE_LATENCY);
    end

    // AHB registers kept, counters restarted
    expect_register("CTRL after core reset", REG_CTRL, 32'h1);
    expect_status(32'h101);
    run_traffic(TRAFFIC_LIGHT, 150);
    drain("reset_core");

    // The counters restart when the core logic leaves reset, a few cycles after rst_n rises, and
    // count the stalls of the group that waits for init_done
    expect_counters("after core reset", fragments_transferred - transfers_after, stall_cycles - stalls_after, 0,
                    model_maybe_waited - waited_after, 4);

    // A release of an ID from before the reset is flagged
    stale_id = make_id(120, 4);
    release_at(stale_id, -1, 3, 1'b0);
    expect_status(32'h103);
    clear_status();
    expect_status(32'h100);

    // The shortest core reset in mid-traffic, with the rasterizer still offering groups
    note("reset_core: rst_n low for two cycles in mid-traffic");
    traffic_mode = TRAFFIC_OVERLAP;
    wait_cycles(200);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    @(cycle_done);
    shader_on = 1'b0;
    #(period_ns * 1.6);
    rst_n = 1'b1;
    wait_cycles(4);
    core_reset_active = 1'b1;
    traffic_mode = TRAFFIC_OFF;
    group_queue.delete();
    release_pending.delete();
    wait_cycles(1);
    free_all_ids();
    for (int i = 0; i < 300 && !frag_ready[0]; i++) begin
      @(cycle_done);
    end
    if (!frag_ready[0]) begin
      fail("frag_ready did not rise after a short core reset");
    end
    core_reset_active = 1'b0;
    shader_on = 1'b1;
    run_traffic(TRAFFIC_OVERLAP, 200);
    drain("reset_core after a short reset");
    expect_status(32'h100);
    note($sformatf("reset_core: %0d fragments erased", model_erased));
  endtask

  //--------------------------------------------------------------------------------------------
  // reset_ahb
  //--------------------------------------------------------------------------------------------
  task automatic run_reset_ahb();
    ahb_op_t ops[$];
    longint start_fragments;
    longint start_stalls;
    int start_surely;
    int start_maybe;
    start_up();
    ahb_write(REG_CTRL, CTRL_COUNT_ENABLE);
    shader_on = 1'b1;
    release_delay_min = 2;
    release_delay_max = 30;
    traffic_mode = TRAFFIC_OVERLAP;
    wait_cycles(200);
    release_at(make_id(90, 6), -1, 2, 1'b0);
    expect_status(32'h102);
    wait_hclk(10);

    // hresetn alone, asserted between edges and released on an edge with a write behind it
    note("reset_ahb: hresetn falls in mid-traffic");
    #0.9;
    hresetn = 1'b0;
    wait_hclk(5);
    ops.push_back(ahb_op(1'b1, REG_CTRL, 32'h1));
    ops.push_back(ahb_op(1'b0, REG_CTRL));
    ops.push_back(ahb_op(1'b0, REG_STATUS));
    ops.push_back(ahb_op(1'b0, REG_ID));
    ahb_run(ops, 1'b1);
    if (ahb_read_data[1] !== 32'h1) begin
      fail($sformatf("write in the first cycle after hresetn rose was lost: CTRL reads %08h", ahb_read_data[1]));
    end
    if (ahb_read_data[3] !== ID_VALUE) begin
      fail($sformatf("ID after the AHB reset reads %08h", ahb_read_data[3]));
    end

    // init_done may take its crossing time to come back, the sticky bits must be clear
    if (ahb_read_data[2][31:0] !== 32'h100 && ahb_read_data[2][31:0] !== 32'h0) begin
      fail($sformatf("STATUS after the AHB reset reads %08h, expected 00000000 or 00000100", ahb_read_data[2]));
    end
    note($sformatf("reset_ahb: STATUS reads %08h in the third transfer after hresetn rose", ahb_read_data[2]));
    expect_status(32'h100);
    wait_cycles(300);
    drain("reset_ahb");

    // The crossings work again
    ahb_write(REG_CTRL, CTRL_COUNT_CLEAR);
    wait_cycles(10);
    ahb_write(REG_CTRL, CTRL_COUNT_ENABLE);
    wait_cycles(10);
    start_fragments = fragments_transferred;
    start_stalls = stall_cycles;
    start_surely = model_surely_waited;
    start_maybe = model_maybe_waited;
    run_traffic(TRAFFIC_OVERLAP, 200);
    drain("reset_ahb counters");
    expect_counters("after AHB reset", fragments_transferred - start_fragments, stall_cycles - start_stalls,
                    model_surely_waited - start_surely, model_maybe_waited - start_maybe);
    release_at(make_id(91, 6), -1, 5, 1'b0);
    expect_status(32'h102);
  endtask

  //--------------------------------------------------------------------------------------------
  // ahb
  //--------------------------------------------------------------------------------------------

  // Write-one-to-clear in the cycle a release error reaches STATUS. Both clocks repeat their
  // phase after a whole number of periods, so an event placed that many clk cycles later reaches
  // STATUS in the same hclk cycle, counted from the same phase.
  task automatic ahb_same_cycle_clear();
    longint clk_ps;
    longint common_ps;
    longint divisor;
    longint remainder;
    longint clk_repeat;
    longint hclk_repeat;
    longint event_cycle;
    longint h_event;
    longint first_set;
    longint arrival;
    longint target;
    ahb_op_t ops[$];
    bit seen;
    logic [31:0] value;

    clk_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    divisor = clk_ps;
    remainder = 2500;
    while (remainder != 0) begin
      longint t;
      t = divisor % remainder;
      divisor = remainder;
      remainder = t;
    end
    common_ps = clk_ps * 2500 / divisor;
    clk_repeat = common_ps / clk_ps;
    hclk_repeat = common_ps / 2500;
    if (clk_repeat > 4000) begin
      fail($sformatf("clk period %0d ps gives no phase repeat with hclk within 4000 cycles", clk_ps));
      return;
    end
    note($sformatf("ahb: phase repeats every %0d clk and %0d hclk cycles", clk_repeat, hclk_repeat));

    // Find the hclk cycle in which the event reaches STATUS
    clear_status();
    wait_cycles(4);
    event_cycle = cycle + 3;
    release_at(make_id(101, 7), event_cycle, 0, 1'b0);
    wait_cycles(3);
    ops.delete();
    for (int i = 0; i < 24; i++) begin
      ops.push_back(ahb_op(1'b0, REG_STATUS));
    end
    @(negedge hclk);
    h_event = hcycle;
    ahb_run(ops);
    // ahb_run starts at the next falling edge, so the read of ops[i] has its data phase ending at
    // edge h_event + 3 + i
    first_set = -1;
    seen = 1'b0;
    foreach (ahb_read_data[i]) begin
      if (!seen && ahb_read_data[i][STATUS_RELEASE_ERROR]) begin
        seen = 1'b1;
        first_set = h_event + 3 + i;
      end
    end
    if (!seen) begin
      fail("release error did not reach STATUS within 24 hclk cycles");
      return;
    end
    // Set at the edge before the first data phase that reads it
    arrival = first_set - 1;
    note($sformatf("ahb: release error reaches STATUS %0d hclk edges after the event", arrival - h_event));
    if (arrival - h_event > 18) begin
      fail($sformatf("status event visible %0d hclk cycles after it occurred, more than 16", arrival - h_event));
    end

    for (int delta = -2; delta <= 2; delta++) begin
      longint event_next;
      int trial;
      trial = delta + 3;
      clear_status();
      event_next = event_cycle + clk_repeat * trial;
      while (cycle + 3 > event_next) begin
        fail("phase trial scheduled in the past");
        return;
      end
      release_at(make_id(101, 7), event_next, 0, 1'b0);
      // The clearing write has its data phase in the cycle that ends at this edge
      target = arrival + hclk_repeat * trial + delta;
      @(negedge hclk);
      while (hcycle < target - 2) begin
        @(negedge hclk);
      end
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= 1'b1;
      ahb_haddr <= REG_STATUS;
      @(negedge hclk);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
      ahb_hwdata <= 32'h2;
      @(negedge hclk);
      if (hcycle != target) begin
        fail($sformatf("clearing write ended at hclk edge %0d, planned %0d", hcycle, target));
      end
      wait_hclk(30);
      ahb_read(REG_STATUS, value);
      if (value[STATUS_RELEASE_ERROR] !== (delta <= 0)) begin
        fail($sformatf("clear %0d hclk cycles after the release error reached STATUS leaves the bit at %0b", delta,
                       value[STATUS_RELEASE_ERROR]));
      end else begin
        note($sformatf("ahb: clear at %0d cycles from the event's arrival leaves release_error at %0b", delta,
                       value[STATUS_RELEASE_ERROR]));
      end
    end
    clear_status();
  endtask

  task automatic run_ahb();
    ahb_op_t ops[$];
    ahb_op_t op;
    fragment_t lanes[$];
    fragment_t bad;
    int blocker;
    fragment_t waiters[$];
    longint at;
    longint start_fragments;
    longint start_stalls;
    longint kept_fragments;
    longint kept_stalls;
    int start_maybe;
    logic [31:0] value;

    // Reset values while the core is still in reset
    free_all_ids();
    wait_hclk(4);
    @(posedge hclk);
    hresetn <= 1'b1;
    expect_register("ID", REG_ID, ID_VALUE);
    expect_register("CTRL at reset", REG_CTRL, 32'h0);
    expect_register("STATUS during core reset", REG_STATUS, 32'h0);
    expect_register("FRAGMENTS at reset", REG_FRAGMENTS, 32'h0);
    expect_register("WAITED at reset", REG_WAITED, 32'h0);
    expect_register("STALLS at reset", REG_STALLS, 32'h0);
    #(period_ns * 0.31);
    rst_n = 1'b1;
    for (int i = 0; i < 400 && !frag_ready[0]; i++) begin
      @(cycle_done);
    end
    if (!frag_ready[0]) begin
      fail("frag_ready did not rise after reset");
      return;
    end
    powered_up = 1'b1;
    expect_status(32'h100);

    // Read/write and read-only bits
    note("ahb: register access");
    ahb_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_register("CTRL after writing ones", REG_CTRL, 32'h3);
    ahb_write(REG_CTRL, 32'h0);
    expect_register("CTRL after writing zeros", REG_CTRL, 32'h0);
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_FRAGMENTS, 32'hFFFF_FFFF);
    ahb_write(REG_WAITED, 32'hFFFF_FFFF);
    ahb_write(REG_STALLS, 32'hFFFF_FFFF);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register("ID after a write", REG_ID, ID_VALUE);
    expect_register("FRAGMENTS after a write", REG_FRAGMENTS, 32'h0);
    expect_register("WAITED after a write", REG_WAITED, 32'h0);
    expect_register("STALLS after a write", REG_STALLS, 32'h0);
    expect_register("STATUS after writing ones", REG_STATUS, 32'h100);

    // Unmapped addresses
    ahb_write(12'h018, 32'hFFFF_FFFF);
    ahb_write(12'h7FC, 32'hFFFF_FFFF);
    ahb_write(12'hFFC, 32'hFFFF_FFFF);
    ahb_write(12'h404, 32'hFFFF_FFFF);
    expect_register("unmapped 0x018", 12'h018, 32'h0);
    expect_register("unmapped 0x01C", 12'h01C, 32'h0);
    expect_register("unmapped 0x100", 12'h100, 32'h0);
    expect_register("unmapped 0x7FC", 12'h7FC, 32'h0);
    expect_register("unmapped 0xFFC", 12'hFFC, 32'h0);
    expect_register("CTRL after unmapped writes", REG_CTRL, 32'h0);

    // Size and low address bits are not decoded
    ops.delete();
    op = ahb_op(1'b1, REG_CTRL | 12'h1, 32'h1);
    op.hsize = 3'b000;
    ops.push_back(op);
    ahb_run(ops);
    expect_register("CTRL after a byte write", REG_CTRL, 32'h1);
    ops.delete();
    op = ahb_op(1'b0, REG_CTRL | 12'h2);
    op.hsize = 3'b001;
    ops.push_back(op);
    ahb_run(ops);
    if (ahb_read_data[0] !== 32'h1) begin
      fail($sformatf("halfword read of CTRL at offset 2 returns %08h", ahb_read_data[0]));
    end

    // Transfers that must not be taken, then SEQ that must
    note("ahb: transfer qualifiers");
    ops.delete();
    op = ahb_op(1'b1, REG_CTRL, 32'h2);
    op.hsel = 1'b0;
    ops.push_back(op);
    op = ahb_op(1'b1, REG_CTRL, 32'h2);
    op.htrans = 2'b00;
    ops.push_back(op);
    op = ahb_op(1'b1, REG_CTRL, 32'h2);
    op.htrans = 2'b01;
    ops.push_back(op);
    op = ahb_op(1'b1, REG_CTRL, 32'h2);
    op.hready = 1'b0;
    ops.push_back(op);
    ahb_run(ops);
    expect_register("CTRL after transfers that are not taken", REG_CTRL, 32'h1);
    ops.delete();
    op = ahb_op(1'b1, REG_CTRL, 32'h0);
    op.htrans = 2'b11;
    ops.push_back(op);
    ahb_run(ops);
    expect_register("CTRL after a SEQ write", REG_CTRL, 32'h0);

    // A read in the data phase of a write returns the written value
    ops.delete();
    ops.push_back(ahb_op(1'b1, REG_CTRL, 32'h2));
    ops.push_back(ahb_op(1'b0, REG_CTRL));
    ops.push_back(ahb_op(1'b1, REG_CTRL, 32'h0));
    ops.push_back(ahb_op(1'b0, REG_CTRL));
    ops.push_back(ahb_op(1'b0, REG_ID));
    ahb_run(ops);
    if (ahb_read_data[1] !== 32'h2 || ahb_read_data[3] !== 32'h0 || ahb_read_data[4] !== ID_VALUE) begin
      fail($sformatf("back-to-back reads return %08h %08h %08h", ahb_read_data[1], ahb_read_data[3], ahb_read_data[4]));
    end

    // Counters stay at zero while disabled
    note("ahb: counters");
    shader_on = 1'b1;
    release_delay_min = 1;
    release_delay_max = 10;
    run_traffic(TRAFFIC_LIGHT, 40);
    drain("ahb disabled counters");
    expect_counters("disabled", 0, 0, 0, 0);

    // Exact counts with five waiters and groups that stall
    ahb_write(REG_CTRL, CTRL_COUNT_ENABLE);
    wait_cycles(8);
    start_fragments = fragments_transferred;
    start_stalls = stall_cycles;
    hold_pixel(0, 12, 1, 1, blocker);
    waiters.delete();
    for (int i = 0; i < 5; i++) begin
      fragment_t w;
      w = slice_fragment(0, 12, 1, 1, 8'h01 << i);
      send_one(w, at);
      waiters.push_back(w);
    end
    for (int g = 0; g < 4; g++) begin
      lanes.delete();
      for (int i = 0; i < 8; i++) begin
        lanes.push_back(slice_fragment(g + 1, 13, i, g, 8'hFF));
      end
      group_queue.push_back(group_of(lanes));
    end
    wait_cycles(40);
    expect_counters("five waiters and wide groups", fragments_transferred - start_fragments, stall_cycles - start_stalls,
                    5, 5);
    if (stall_cycles == start_stalls) begin
      fail("wide groups caused no stall cycle");
    end
    release_at(blocker);
    drain("ahb counted traffic");
    expect_counters("after the waiters", fragments_transferred - start_fragments, stall_cycles - start_stalls, 5, 5);

    // Clear holds the counters at zero, also under traffic
    ahb_write(REG_CTRL, CTRL_COUNT_ENABLE | CTRL_COUNT_CLEAR);
    wait_cycles(8);
    run_traffic(TRAFFIC_GROUP3, 20);
    drain("ahb cleared counters");
    expect_counters("count_clear", 0, 0, 0, 0);
    ahb_write(REG_CTRL, CTRL_COUNT_ENABLE);
    wait_cycles(8);
    start_fragments = fragments_transferred;
    start_stalls = stall_cycles;
    start_maybe = model_maybe_waited;
    run_traffic(TRAFFIC_GROUP3, 20);
    drain("ahb counted again");
    expect_counters("after count_clear", fragments_transferred - start_fragments, stall_cycles - start_stalls, 0,
                    model_maybe_waited - start_maybe);
    kept_fragments = fragments_transferred - start_fragments;
    kept_stalls = stall_cycles - start_stalls;
    ahb_read(REG_WAITED, value);
    ahb_write(REG_CTRL, 32'h0);
    wait_cycles(8);
    run_traffic(TRAFFIC_GROUP3, 20);
    drain("ahb disabled again");
    expect_counters("disabled after counting", kept_fragments, kept_stalls, int'(value), int'(value));

    // Status bits: set, clear one, clear the others
    note("ahb: status write-one-to-clear");
    bad = make_fragment(make_id(127, 2), 30, 0, 0, 8'hFF);
    send_one(bad, at);
    release_at(make_id(99, 4), -1, 6, 1'b0);
    expect_status(32'h103);
    ahb_write(REG_STATUS, 32'h1);
    expect_register("STATUS after clearing id_rule", REG_STATUS, 32'h102);
    ahb_write(REG_STATUS, 32'h6);
    expect_register("STATUS after clearing release_error", REG_STATUS, 32'h100);
    ahb_same_cycle_clear();
  endtask

  //--------------------------------------------------------------------------------------------
  // protocol
  //--------------------------------------------------------------------------------------------
  task automatic run_protocol();
    int blocker;
    fragment_t first;
    fragment_t second;
    fragment_t f;
    fragment_t lanes[$];
    fragment_t bad;
    longint at;
    longint woke;
    longint r;
    longint start_fragments;
    int start_surely;
    int start_maybe;
    start_up();
    ahb_write(REG_CTRL, CTRL_COUNT_ENABLE);
    wait_cycles(8);
    start_fragments = fragments_transferred;
    start_surely = model_surely_waited;
    start_maybe = model_maybe_waited;
    shader_on = 1'b1;
    release_delay_min = 1;
    release_delay_max = 10;

    // A release of an ID that was never sent
    note("protocol: release of an unknown ID");
    release_at(make_id(77, 2), -1, 4, 1'b0);
    expect_status(32'h102);
    clear_status();
    expect_status(32'h100);

    // The same release on two lanes of one cycle, and again later
    note("protocol: repeated releases");
    hold_pixel(1, 14, 2, 2, blocker);
    first = slice_fragment(1, 14, 2, 2, 8'h0F, 1'b1);
    second = slice_fragment(1, 14, 2, 2, 8'hFF);
    send_one(first, at);
    send_one(second, at);
    wait_cycles(10);
    r = cycle + 2;
    release_at(blocker, r, 2);
    release_at(blocker, r, 5, 1'b0);
    wait_wake(int'(first.id), 40, woke);
    expect_latency("waiter after a doubled release", woke - r, RELEASE_LATENCY);
    expect_status(32'h102);
    clear_status();
    wait_cycles(10);
    release_at(blocker, -1, 0, 1'b0);
    wait_cycles(30);
    if (wake_at[second.id] >= 0) begin
      fail("a repeated release freed the samples of the fragment behind it");
    end
    expect_status(32'h102);
    clear_status();
    r = cycle + 2;
    release_at(int'(first.id), r, 6);
    release_at(int'(first.id), r + 1, 1, 1'b0);
    wait_wake(int'(second.id), 40, woke);
    expect_latency("waiter after a release repeated one cycle later", woke - r, RELEASE_LATENCY);
    expect_status(32'h102);
    clear_status();

    // A release of a fragment that waits
    note("protocol: release of a waiting fragment");
    hold_pixel(4, 15, 3, 3, blocker);
    first = slice_fragment(4, 15, 3, 3, 8'h10);
    send_one(first, at);
    wait_cycles(10);
    release_at(int'(first.id), -1, 7, 1'b0);
    expect_status(32'h102);
    clear_status();
    r = cycle + 2;
    release_at(blocker, r);
    wait_wake(int'(first.id), 40, woke);
    expect_latency("waiter whose early release was dropped", woke - r, RELEASE_LATENCY);
    wait_cycles(40);
    expect_status(32'h100);

    // A release in the 3 cycles before the wake is taken as the fragment's release
    note("protocol: release just ahead of the wake");
    for (int k = 3; k <= 7; k++) begin
      f = slice_fragment(6, 16, k, 0, 8'hFF, 1'b1);
      second = slice_fragment(6, 16, k, 0, 8'h01);
      lanes.delete();
      lanes.push_back(f);
      at = cycle + 2;
      group_queue.push_back(group_of(lanes));
      release_at(int'(f.id), at + k, random_range(0, 7), k > 3);
      wait_wake(int'(f.id), 40, woke);
      expect_latency("fragment released ahead of its wake", woke - at, INTAKE_LATENCY);
      send_one(second, at);
      wait_cycles(12);
      if (k == 3) begin
        expect_status(32'h102);
        if (wake_at[second.id] >= 0) begin
          fail("a release 4 cycles before the wake freed the fragment's samples");
        end
        release_at(int'(f.id));
      end else begin
        expect_status(32'h100);
        if (wake_at[second.id] < 0) begin
          fail($sformatf("release %0d cycles before the wake (transfer %0d, release %0d, wake %0d) was not taken",
                         INTAKE_LATENCY - k, accept_at[f.id], accept_at[f.id] + k, wake_at[f.id]));
          release_at(int'(f.id));
        end
      end
      wait_wake(int'(second.id), 40, woke);
      clear_status();
    end

    // Fragments that break the ID rule, with an index in flight in their pixel's slice
    note("protocol: ID rule");
    hold_pixel(3, 17, 4, 4, blocker);
    second = slice_fragment(3, 17, 4, 4, 8'h02);
    send_one(second, at);
    lanes.delete();
    lanes.push_back(slice_fragment(0, 18, 1, 1, 8'hFF));
    bad = make_fragment(make_id(blocker >> 3, 5), 17, slice_x(3, 4), slice_y(3, 4), 8'hFF);
    lanes.push_back(bad);
    lanes.push_back(slice_fragment(7, 18, 1, 1, 8'hFF));
    bad = make_fragment(blocker, 17, slice_x(2, 4), slice_y(2, 4), 8'hFF);
    lanes.push_back(bad);
    send_group(group_of(lanes), at);
    expect_status(32'h101);
    clear_status();
    r = cycle + 2;
    release_at(blocker, r);
    wait_wake(int'(second.id), 40, woke);
    expect_latency("waiter behind a fragment whose index a broken ID reused", woke - r, RELEASE_LATENCY);
    wait_cycles(40);
    expect_status(32'h100);
    drain("protocol");
    expect_counters("protocol", fragments_transferred - start_fragments, 0, model_surely_waited - start_surely,
                    model_maybe_waited - start_maybe);
  endtask

  //--------------------------------------------------------------------------------------------
  // reuse
  //--------------------------------------------------------------------------------------------
  task automatic run_reuse();
    int indices[8];
    fragment_t blockers[8];
    fragment_t waiters[8];
    fragment_t reused;
    fragment_t behind;
    fragment_t again;
    fragment_t lanes[$];
    longint at;
    longint r;
    longint woke;
    indices = '{0, 2, 4, 6, 10, 12, 14, 9};
    start_up();
    check_bounds = 1'b1;
    shader_on = 1'b1;
    release_delay_min = 1;
    release_delay_max = 10;

    // Eight held fragments of slice 3 in eight release-table words, each with a waiter
    note("reuse: eight releases to one slice in one cycle");
    for (int i = 0; i < 8; i++) begin
      blockers[i] = make_fragment(take_id(3, indices[i]), 19, slice_x(3, i), slice_y(3, 1), 8'hFF);
      hold_release[blockers[i].id] = 1'b1;
      send_one(blockers[i], at);
    end
    for (int i = 0; i < 8; i++) begin
      waiters[i] = slice_fragment(3, 19, i, 1, 8'h42);
      send_one(waiters[i], at);
    end
    wait_cycles(12);
    r = cycle + 2;
    for (int i = 0; i < 8; i++) begin
      release_at(int'(blockers[i].id), r, i);
    end

    // The index served last comes back in the same cycle as its release
    reused = make_fragment(make_id(9, 3), 20, slice_x(3, 0), slice_y(3, 0), 8'hFF);
    hold_release[reused.id] = 1'b1;
    wait_cycles(int'(r - 2 - cycle));
    id_used[reused.id] = 1'b1;
    lanes.delete();
    lanes.push_back(reused);
    group_queue.push_back(group_of(lanes));
    behind = slice_fragment(3, 20, 0, 0, 8'h18);
    lanes.delete();
    lanes.push_back(behind);
    group_queue.push_back(group_of(lanes));
    wait_cycles(30);
    if (accept_at[reused.id] != r) begin
      fail($sformatf("reused ID transferred in cycle %0d, planned %0d", accept_at[reused.id], r));
    end
    for (int i = 0; i < 8; i++) begin
      expect_latency($sformatf("waiter of lane %0d of eight, release to wake", i), wake_at[waiters[i].id] - r,
                     RELEASE_LATENCY + i);
    end
    if (wake_at[reused.id] < 0) begin
      fail("reused ID not woken");
    end else if (wake_at[reused.id] < r + 13) begin
      fail($sformatf("reused ID woken %0d cycles after the release of its old fragment, before its table read",
                     wake_at[reused.id] - r));
    end
    note($sformatf("reuse: reused ID woken %0d cycles after the burst", wake_at[reused.id] - r));
    if (wake_at[behind.id] >= 0) begin
      fail("old release freed the samples of the fragment that reused its index");
    end
    wait_cycles(10);
    r = cycle + 2;
    release_at(int'(reused.id), r);
    wait_wake(int'(behind.id), 40, woke);
    expect_latency("fragment behind the reused ID, release to wake", woke - r, RELEASE_LATENCY);
    expect_status(32'h100);

    // Reuse of an index whose release found an empty queue, woken as if the ID were free
    note("reuse: reuse behind an unqueued release");
    for (int k = 0; k <= 1; k++) begin
      int base;
      fragment_t old;
      base = 40 + k;
      old = make_fragment(take_id(5, base), 21, slice_x(5, k), slice_y(5, 0), 8'hFF);
      hold_release[old.id] = 1'b1;
      send_one(old, at);
      wait_wake(int'(old.id), 40, woke);
      wait_cycles(4);
      r = cycle + 2;
      release_at(int'(old.id), r);
      again = make_fragment(old.id, 21, slice_x(5, k + 2), slice_y(5, 0), 8'hFF);
      wait_cycles(int'(r + k - 2 - cycle));
      id_used[again.id] = 1'b1;
      wake_at[again.id] = -1;
      send_one(again, at);
      wait_wake(int'(again.id), 40, woke);
      expect_latency($sformatf("ID reused %0d cycles after an unqueued release", k), woke - at, INTAKE_LATENCY);
    end

    // Random traffic with fast releases reuses indices under a backlog
    note("reuse: fast releases under sustained traffic");
    check_bounds = 1'b0;
    release_delay_min = 1;
    release_delay_max = 3;
    run_traffic(TRAFFIC_WORKLOAD, 600);
    drain("reuse");
    expect_status(32'h100);
  endtask

  //--------------------------------------------------------------------------------------------
  // parity
  //--------------------------------------------------------------------------------------------
  task automatic run_parity();
    int slices[3];
    int bits[3];
    fragment_t f;
    fragment_t w;
    longint at;
    longint woke;
    longint r;
    slices = '{3, 5, 0};
    bits = '{31, 20, 27};
    start_up();
    shader_on = 1'b1;
    release_delay_min = 1;
    release_delay_max = 10;
    traffic_mode = TRAFFIC_LIGHT;
    for (int i = 0; i < 3; i++) begin
      f = slice_fragment(slices[i], 22, i, 2, 8'hFF, 1'b1);
      send_one(f, at);
      wait_wake(int'(f.id), 100, woke);
      w = slice_fragment(slices[i], 22, i, 2, 8'h81);
      send_one(w, at);

      // Flip a spare bit of the granted entry before its release reads it
      sram_flip_scope = $sformatf("rop_tb.dut.g_slice[%0d].u_slice.u_release_table.u_sram", slices[i]);
      sram_flip_word = int'(f.id >> 3) >> 1;
      sram_flip_bit = 32 * ((f.id >> 3) & 1) + bits[i];
      sram_flip_armed = 1'b1;
      note($sformatf("parity: flip bit %0d of word %0d in %s", sram_flip_bit, sram_flip_word, sram_flip_scope));
      wait_cycles(4);
      if (sram_flip_armed) begin
        fail($sformatf("the release-table model at %s did not take the flip", sram_flip_scope));
        sram_flip_armed = 1'b0;
      end
      r = cycle + 2;
      release_at(int'(f.id), r);
      wait_wake(int'(w.id), 200, woke);
    end
    traffic_mode = TRAFFIC_OFF;
    drain("parity");

    // The parity check comes with the ECO, so the bit reads 0 until then
    expect_status(32'h100);
  endtask

  //--------------------------------------------------------------------------------------------
  // group3
  //--------------------------------------------------------------------------------------------
  task automatic run_group3();
    longint start_stalls;
    fragment_t lanes[$];
    int ids[$];
    int want[$];
    longint at;
    start_up();
    shader_on = 1'b1;
    release_delay_min = 1;
    release_delay_max = 20;
    start_stalls = stall_cycles;

    // Three fragments for slice 0 leave staging A over two cycles, the other slices' at once
    note("group3: three fragments for one slice beside five others");
    check_bounds = 1'b1;
    for (int i = 0; i < 8; i++) begin
      int slice;
      fragment_t f;
      slice = i < 3 ? 0 : i - 2;
      f = slice_fragment(slice, 5, i, 1, 8'hFF);
      lanes.push_back(f);
      ids.push_back(int'(f.id));
      want.push_back(i < 3 ? INTAKE_LATENCY + i : INTAKE_LATENCY);
    end
    send_group(group_of(lanes), at);
    wait_cycles(16);
    foreach (ids[i]) begin
      expect_latency($sformatf("lane %0d of a group with three for slice 0", i), wake_at[ids[i]] - at, want[i]);
    end

    // Eight for one slice, then a group behind it that waits in staging B
    note("group3: eight fragments for one slice, and a group behind it");
    lanes.delete();
    ids.delete();
    for (int i = 0; i < 8; i++) begin
      fragment_t f;
      f = slice_fragment(7, 6, i, 2, 8'hFF);
      lanes.push_back(f);
      ids.push_back(int'(f.id));
    end
    group_queue.push_back(group_of(lanes));
    lanes.delete();
    for (int i = 0; i < 8; i++) begin
      lanes.push_back(new_fragment(7, 4 + i % 4, 2 + i / 4, 8'hFF));
    end
    send_group(group_of(lanes), at);
    wait_cycles(24);
    foreach (ids[i]) begin
      expect_latency($sformatf("fragment %0d of eight for one slice", i), wake_at[ids[i]] - accept_at[ids[0]],
                     INTAKE_LATENCY + i);
    end
    foreach (lanes[i]) begin
      expect_latency($sformatf("fragment %0d of the group behind eight for one slice, from the first transfer", i),
                     wake_at[lanes[i].id] - accept_at[ids[0]], i == 7 ? INTAKE_LATENCY + 8 : INTAKE_LATENCY + 4);
    end
    check_bounds = 1'b0;
    start_stalls = stall_cycles;
    note("group3: groups with three to eight fragments for one slice, back to back");
    run_traffic(TRAFFIC_GROUP3, 800);
    drain("group3");
    note($sformatf("group3: %0d stall cycles over %0d groups", stall_cycles - start_stalls, groups_accepted));
    if (stall_cycles == start_stalls) begin
      fail("wide groups never lowered frag_ready");
    end
    expect_predicted_status();
  endtask

  //--------------------------------------------------------------------------------------------
  // cases
  //--------------------------------------------------------------------------------------------
  localparam int CASE_INTAKE = 0;
  localparam int CASE_RELEASE = 1;
  localparam int CASE_WAKE = 2;
  localparam int CASE_END = 3;

  typedef struct {
    int kind;
    int line;
    longint at;
    fragment_t fragment;
  } case_event_t;

  case_event_t case_events[$];

  // Decimal, or hexadecimal after 0x
  function automatic bit parse_number(string text, output longint value);
    int first;
    int radix;
    int digit;
    byte c;
    value = 0;
    first = 0;
    radix = 10;
    if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X")) begin
      first = 2;
      radix = 16;
    end
    if (text.len() == first || text.len() > first + 9) begin
      return 1'b0;
    end
    for (int i = first; i < text.len(); i++) begin
      c = text.getc(i);
      if (c >= "0" && c <= "9") begin
        digit = c - "0";
      end else if (radix == 16 && c >= "a" && c <= "f") begin
        digit = c - "a" + 10;
      end else if (radix == 16 && c >= "A" && c <= "F") begin
        digit = c - "A" + 10;
      end else begin
        return 1'b0;
      end
      value = value * radix + digit;
    end
    return 1'b1;
  endfunction

  // Words of a line up to its comment
  function automatic void split_words(string line, output string words[$]);
    int start;
    byte c;
    words.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      c = i < line.len() ? line.getc(i) : 8'h0A;
      if (c == "#") begin
        c = 8'h0A;
      end
      if (c == " " || c == 8'h09 || c == 8'h0A || c == 8'h0D) begin
        if (start >= 0) begin
          words.push_back(line.substr(start, i - 1));
          start = -1;
        end
        if (i < line.len() && line.getc(i) == "#") begin
          return;
        end
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic string chomp(string line);
    int last;
    last = line.len() - 1;
    while (last >= 0 && (line.getc(last) == 8'h0A || line.getc(last) == 8'h0D)) begin
      last--;
    end
    return last < 0 ? "" : line.substr(0, last);
  endfunction

  function automatic bit parse_field(string word, string key, longint limit, output longint value);
    value = 0;
    if (word.len() <= key.len() + 1 || word.substr(0, key.len()) != {key, "="}) begin
      return 1'b0;
    end
    return parse_number(word.substr(key.len() + 1, word.len() - 1), value) && value <= limit;
  endfunction

  // One line of a case file
  function automatic bit parse_case_line(string line, int line_number);
    string words[$];
    case_event_t e;
    longint id;
    longint tile;
    longint x;
    longint y;
    longint cov;
    split_words(line, words);
    if (words.size() == 0) begin
      return 1'b1;
    end
    e.line = line_number;
    e.fragment = '0;
    if (words.size() < 2 || !parse_number(words[0], e.at)) begin
      return 1'b0;
    end
    if (words[1] == "intake" && words.size() == 7 && parse_field(words[2], "id", 1023, id) &&
        parse_field(words[3], "tile", 31, tile) && parse_field(words[4], "x", 31, x) &&
        parse_field(words[5], "y", 31, y) && parse_field(words[6], "cov", 255, cov)) begin
      e.kind = CASE_INTAKE;
      e.fragment = make_fragment(int'(id), int'(tile), int'(x), int'(y), int'(cov));
    end else if (words[1] == "release" && words.size() == 3 && parse_field(words[2], "id", 1023, id)) begin
      e.kind = CASE_RELEASE;
      e.fragment.id = 10'(id);
    end else if (words[1] == "expect" && words.size() == 4 && words[2] == "wake" &&
                 parse_field(words[3], "id", 1023, id)) begin
      e.kind = CASE_WAKE;
      e.fragment.id = 10'(id);
    end else if (words[1] == "expect" && words.size() == 3 && words[2] == "end") begin
      e.kind = CASE_END;
    end else begin
      return 1'b0;
    end
    case_events.push_back(e);
    return 1'b1;
  endfunction

  // Read a case file, and fail on every line that is not understood
  function automatic bit read_case(string path, output longint end_at);
    int fd;
    int line_number;
    int bad;
    int ends;
    int intakes;
    int per_cycle[longint];
    string line;
    case_events.delete();
    end_at = -1;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      return 1'b0;
    end
    line_number = 0;
    bad = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (!parse_case_line(line, line_number)) begin
        fail($sformatf("%s line %0d not parsed: %s", path, line_number, chomp(line)));
        bad++;
      end
    end
    $fclose(fd);

    // Check the case as a whole
    ends = 0;
    intakes = 0;
    foreach (case_events[i]) begin
      if (case_events[i].kind == CASE_END) begin
        ends++;
        end_at = case_events[i].at;
      end
      if (case_events[i].kind == CASE_INTAKE) begin
        intakes++;
      end
    end
    if (ends != 1) begin
      fail($sformatf("%s has %0d expect end lines, not one", path, ends));
      bad++;
    end
    if (intakes == 0) begin
      fail($sformatf("%s has no intake", path));
      bad++;
    end
    foreach (case_events[i]) begin
      if (ends == 1 && case_events[i].at > end_at) begin
        fail($sformatf("%s line %0d: cycle %0d is after the end in cycle %0d", path, case_events[i].line,
                       case_events[i].at, end_at));
        bad++;
      end
      if (case_events[i].kind == CASE_INTAKE || case_events[i].kind == CASE_RELEASE) begin
        longint key;
        key = 2 * case_events[i].at + (case_events[i].kind == CASE_RELEASE);
        per_cycle[key] = per_cycle.exists(key) ? per_cycle[key] + 1 : 1;
        if (per_cycle[key] == 9) begin
          fail($sformatf("%s line %0d: more than eight lanes in cycle %0d", path, case_events[i].line,
                         case_events[i].at));
          bad++;
        end
      end
    end
    return bad == 0;
  endfunction

  // Core reset alone, with every fragment of the last case erased
  task automatic restart_core();
    @(cycle_done);
    #(period_ns * 0.43);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    wait_cycles(6);
    group_queue.delete();
    release_pending.delete();
    forced_releases.delete();
    free_all_ids();
    #(period_ns * 0.43);
    rst_n = 1'b1;
    for (int i = 0; i < 300 && !frag_ready[0]; i++) begin
      @(cycle_done);
    end
    if (!frag_ready[0]) begin
      fail("frag_ready did not rise after the core reset between cases");
      finish_run();
    end
    core_reset_active = 1'b0;
  endtask

  // Replay one case. A group queued in cycle n transfers in cycle n + 2, so case cycle 0 is placed two cycles
  // ahead and every transfer, release and wake of the case is compared in an exact cycle.
  task automatic replay_case(string path, output bit passed);
    string name;
    int errors_before;
    longint end_at;
    longint base;
    longint planned[$];
    int planned_line[$];
    fragment_t lanes[$];
    int first_line;
    int release_lanes[longint];
    int found;
    int intakes;
    int releases;
    int wakes;
    bit settled[int];
    errors_before = bench_errors + model_errors;
    name = path;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path.getc(i) == "/") begin
        name = path.substr(i + 1, path.len() - 1);
        break;
      end
    end
    if (!read_case(path, end_at)) begin
      passed = 1'b0;
      note($sformatf("case %s: FAIL, not read", name));
      return;
    end

    // Start from a reset block with clear status bits
    if (!powered_up) begin
      start_up();
    end else begin
      restart_core();
    end
    clear_status();
    @(cycle_done);
    base = cycle + 2;
    case_transfers.delete();
    case_wakes.delete();
    case_watch = 1'b1;

    // Schedule the releases, on lanes in file order within a cycle
    intakes = 0;
    releases = 0;
    wakes = 0;
    foreach (case_events[i]) begin
      if (case_events[i].kind == CASE_RELEASE) begin
        longint at;
        at = case_events[i].at;
        release_lanes[at] = release_lanes.exists(at) ? release_lanes[at] + 1 : 0;
        release_at(int'(case_events[i].fragment.id), base + at, release_lanes[at]);
        releases++;
      end
      if (case_events[i].kind == CASE_INTAKE) begin
        intakes++;
      end
      if (case_events[i].kind == CASE_WAKE) begin
        wakes++;
      end
    end

    // Offer each cycle's intakes as one group, two edges ahead of its transfer
    while (1'b1) begin
      lanes.delete();
      first_line = 0;
      foreach (case_events[i]) begin
        if (case_events[i].kind == CASE_INTAKE && base + case_events[i].at == cycle + 2) begin
          if (lanes.size() == 0) begin
            first_line = case_events[i].line;
          end
          lanes.push_back(case_events[i].fragment);
        end
      end
      if (lanes.size() > 0) begin
        group_queue.push_back(group_of(lanes));
        planned.push_back(cycle + 2);
        planned_line.push_back(first_line);
      end
      if (cycle >= base + end_at) begin
        break;
      end
      @(cycle_done);
    end

    // Transfers at their cycles
    foreach (planned[g]) begin
      if (g >= case_transfers.size()) begin
        fail($sformatf("case %s line %0d: intake of cycle %0d not transferred by the end", name, planned_line[g],
                       planned[g] - base));
      end else if (case_transfers[g] != planned[g]) begin
        fail($sformatf("case %s line %0d: intake of cycle %0d transferred in cycle %0d", name, planned_line[g],
                       planned[g] - base, case_transfers[g] - base));
      end
    end

    // Nothing waits at the end, counted one edge later so that a wake at the end is seen
    wait_cycles(1);
    if (model_waiting != 0) begin
      fail($sformatf("case %s: fragments still waiting at the end in cycle %0d: %0d", name, end_at, model_waiting));
      report_waiting <= 1'b1;
      wait_cycles(1);
      report_waiting <= 1'b0;
    end

    // No release dropped, no ID rule broken, and no wake while STATUS crosses
    expect_status(32'h100);
    case_watch = 1'b0;

    // Expected wakes at their exact cycles, then any other wake of the same ID
    foreach (case_events[i]) begin
      if (case_events[i].kind == CASE_WAKE) begin
        foreach (case_wakes[k]) begin
          if (!case_wakes[k].matched && case_wakes[k].id == int'(case_events[i].fragment.id) &&
              case_wakes[k].at == base + case_events[i].at) begin
            case_wakes[k].matched = 1'b1;
            settled[i] = 1'b1;
            break;
          end
        end
      end
    end
    foreach (case_events[i]) begin
      if (case_events[i].kind == CASE_WAKE && !settled.exists(i)) begin
        found = -1;
        foreach (case_wakes[k]) begin
          if (found < 0 && !case_wakes[k].matched && case_wakes[k].id == int'(case_events[i].fragment.id)) begin
            found = k;
          end
        end
        if (found < 0) begin
          fail($sformatf("case %s line %0d: wake of ID 0x%03h expected in cycle %0d, none came", name,
                         case_events[i].line, case_events[i].fragment.id, case_events[i].at));
        end else begin
          case_wakes[found].matched = 1'b1;
          fail($sformatf("case %s line %0d: wake of ID 0x%03h expected in cycle %0d, came in cycle %0d", name,
                         case_events[i].line, case_events[i].fragment.id, case_events[i].at,
                         case_wakes[found].at - base));
        end
      end
    end
    foreach (case_wakes[k]) begin
      if (!case_wakes[k].matched) begin
        fail($sformatf("case %s: wake of ID 0x%03h in cycle %0d, which the case does not expect%s", name,
                       case_wakes[k].id, case_wakes[k].at - base, case_wakes[k].at > base + end_at ?
                       $sformatf(" (after its end in cycle %0d)", end_at) : ""));
      end
    end

    passed = bench_errors + model_errors == errors_before;
    note($sformatf("case %s: %s, intakes %0d, releases %0d, wakes %0d, end in cycle %0d", name,
                   passed ? "PASS" : "FAIL", intakes, releases, wakes, end_at));
  endtask

  // Case files named in the index, one a line, in the index's folder
  function automatic void read_index(string path, output string files[$]);
    int fd;
    int line_number;
    string line;
    string words[$];
    string folder;
    bit listed[string];
    files.delete();
    folder = "";
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path.getc(i) == "/") begin
        folder = path.substr(0, i);
        break;
      end
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case index %s cannot be read", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      split_words(line, words);
      if (words.size() == 0) begin
        continue;
      end
      if (words.size() != 1 || words[0].len() < 5 || words[0].substr(words[0].len() - 4, words[0].len() - 1) != ".txt")
          begin
        fail($sformatf("%s line %0d not parsed: %s", path, line_number, chomp(line)));
      end else if (listed.exists(words[0])) begin
        fail($sformatf("%s line %0d: %s is listed twice", path, line_number, words[0]));
      end else begin
        listed[words[0]] = 1'b1;
        files.push_back({folder, words[0]});
      end
    end
    $fclose(fd);
    if (files.size() == 0) begin
      fail($sformatf("case index %s names no case", path));
    end
  endfunction

  task automatic run_cases();
    string files[$];
    string single;
    bit passed;
    int count;
    shader_on = 1'b0;
    traffic_mode = TRAFFIC_OFF;
    check_bounds = 1'b0;
    if ($value$plusargs("case=%s", single)) begin
      files.push_back(single);
    end else begin
      read_index("tests/cases/index.txt", files);
    end
    note($sformatf("cases: %0d directed cases", files.size()));
    count = 0;
    foreach (files[i]) begin
      replay_case(files[i], passed);
      if (passed) begin
        count++;
      end
    end
    note($sformatf("cases: %0d of %0d passed", count, files.size()));
  endtask

  //--------------------------------------------------------------------------------------------
  // End of run
  //--------------------------------------------------------------------------------------------
  bit finished = 1'b0;

  function automatic void finish_run();
    int total;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d fragments transferred, %0d accepted, %0d woken, %0d erased, %0d releases sent", model_transfers,
                   model_accepted, model_woken, model_erased, releases_sent));
    total = bench_errors + model_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d bench errors, %0d model errors", bench_errors, model_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin : main
    string tests[$];
    int start;
    for (int i = 0; i < 1024; i++) begin
      id_used[i] = 1'b0;
      hold_release[i] = 1'b0;
      accept_at[i] = -1;
      wake_at[i] = -1;
    end
    for (int s = 0; s < 8; s++) begin
      next_index[s] = 0;
    end
    for (int k = 0; k < 6; k++) begin
      shape_step[k] = 0;
    end
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    seed_random(seed);
    sram_flip_armed = 1'b0;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    // Run the tests of a comma-separated list in order, in one simulation
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        tests.push_back(i > start ? test_name.substr(start, i - 1) : "");
        start = i + 1;
      end
    end
    foreach (tests[i]) begin
      case (tests[i])
        "workload": run_workload();
        "overlap": run_overlap();
        "latency": run_latency();
        "reset_core": run_reset_core();
        "reset_ahb": run_reset_ahb();
        "ahb": run_ahb();
        "protocol": run_protocol();
        "reuse": run_reuse();
        "parity": run_parity();
        "group3": run_group3();
        "cases": run_cases();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    wait_cycles(4);
    finish_run();
  end

endmodule
