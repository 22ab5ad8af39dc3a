// Interlock testbench package
package rop_tb_pkg;

  // SRAM error injection, read by the memory models
  bit sram_flip_armed;
  string sram_flip_scope;
  int sram_flip_word;
  int sram_flip_bit;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FRAGMENTS = 12'h00C;
  localparam logic [11:0] REG_WAITED = 12'h010;
  localparam logic [11:0] REG_STALLS = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h524F_5001;

  localparam int STATUS_ID_RULE = 0;
  localparam int STATUS_RELEASE_ERROR = 1;
  localparam int STATUS_PARITY_ERROR = 2;
  localparam int STATUS_INIT_DONE = 8;

  localparam logic [31:0] CTRL_COUNT_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_COUNT_CLEAR = 32'h2;

  // Fixed latencies at the ports
  localparam int INTAKE_LATENCY = 7;
  localparam int RELEASE_LATENCY = 6;

  // One lane of frag_data
  typedef struct packed {
    logic [6:0] reserved;
    logic [7:0] cov;
    logic [4:0] y;
    logic [4:0] x;
    logic [4:0] tile;
    logic [9:0] id;
  } fragment_t;

  // One group as driven on the west port
  typedef struct packed {
    logic [7:0] valid;
    logic [319:0] data;
  } group_t;

  function automatic int slice_of(int x, int y);
    return ((y & 1) << 2) | (x & 3);
  endfunction

  function automatic int make_id(int index, int slice);
    return ((index & 127) << 3) | (slice & 7);
  endfunction

  function automatic fragment_t make_fragment(int id, int tile, int x, int y, int cov);
    fragment_t f;
    f = '0;
    f.id = 10'(id);
    f.tile = 5'(tile);
    f.x = 5'(x);
    f.y = 5'(y);
    f.cov = 8'(cov);
    return f;
  endfunction

  // Pixel of a slice inside a tile, by its position in the slice's 8x16 grid
  function automatic int slice_x(int slice, int column);
    return 4 * (column & 7) + (slice & 3);
  endfunction

  function automatic int slice_y(int slice, int row);
    return 2 * (row & 15) + ((slice >> 2) & 1);
  endfunction

  function automatic string format_id(int id);
    return $sformatf("%0d (slice %0d index %0d)", id, id & 7, id >> 3);
  endfunction

  // Deterministic random numbers, so a seed repeats a run on any simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    random_state = seed ^ 32'h9E37_79B9;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endfunction

  function automatic int unsigned random_next();
    int unsigned s;
    s = random_state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    random_state = s;
    return s;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic int random_coverage();
    int c;
    if (random_next() % 2 == 0) begin
      return 8'hFF;
    end
    c = random_range(1, 255);
    return c;
  endfunction

endpackage
