// Wold-DTC top-level testbench
module dtc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dtc_pkg::*;

  // Run selection
  string test_name = "random";
  int unsigned seed = 1;
  int unsigned workload_seed = 1;
  real period_ns = 0.909;
  real clk_high_ns = 0.454;
  real clk_low_ns = 0.455;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Depth-test port
  logic         dt_req_valid = 1'b0;
  logic         dt_req_ready;
  logic [63:0]  dt_req_header = '0;
  logic [511:0] dt_req_data = '0;
  logic         dt_req_last = 1'b0;
  logic         dt_rsp_valid;
  logic         dt_rsp_ready = 1'b0;
  logic [511:0] dt_rsp_data;
  logic [27:0]  dt_rsp_tag;

  // L2 port
  logic         l2_rreq_valid;
  logic         l2_rreq_ready = 1'b0;
  logic [31:0]  l2_rreq_addr;
  logic [2:0]   l2_rreq_id;
  logic         l2_rdata_valid = 1'b0;
  logic         l2_rdata_ready;
  logic [255:0] l2_rdata_data = '0;
  logic [2:0]   l2_rdata_id = '0;
  logic         l2_rdata_last = 1'b0;
  logic         l2_wr_valid;
  logic         l2_wr_ready = 1'b0;
  logic [31:0]  l2_wr_addr;
  logic [255:0] l2_wr_data;
  logic         l2_wr_last;

  // APB
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Scan, functional mode
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  dtc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .dt_req_valid   (dt_req_valid),
    .dt_req_ready   (dt_req_ready),
    .dt_req_header  (dt_req_header),
    .dt_req_data    (dt_req_data),
    .dt_req_last    (dt_req_last),
    .dt_rsp_valid   (dt_rsp_valid),
    .dt_rsp_ready   (dt_rsp_ready),
    .dt_rsp_data    (dt_rsp_data),
    .dt_rsp_tag     (dt_rsp_tag),
    .l2_rreq_valid  (l2_rreq_valid),
    .l2_rreq_ready  (l2_rreq_ready),
    .l2_rreq_addr   (l2_rreq_addr),
    .l2_rreq_id     (l2_rreq_id),
    .l2_rdata_valid (l2_rdata_valid),
    .l2_rdata_ready (l2_rdata_ready),
    .l2_rdata_data  (l2_rdata_data),
    .l2_rdata_id    (l2_rdata_id),
    .l2_rdata_last  (l2_rdata_last),
    .l2_wr_valid    (l2_wr_valid),
    .l2_wr_ready    (l2_wr_ready),
    .l2_wr_addr     (l2_wr_addr),
    .l2_wr_data     (l2_wr_data),
    .l2_wr_last     (l2_wr_last),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_FLUSH = 12'h104;
  localparam logic [11:0] REG_STATUS = 12'h108;
  localparam logic [11:0] REG_ID = 12'h10C;
  localparam logic [31:0] ID_VALUE = 32'h0D7C_0100;

  // Ready and gap channels of the partners
  localparam int CH_RSP = 0;
  localparam int CH_RREQ = 1;
  localparam int CH_WR = 2;
  localparam int CH_RDATA = 3;
  localparam int CH_DRIVE = 4;
  localparam int CHANNELS = 5;

  // Bounds around reset edges
  localparam int RESET_SETTLE_EDGES = 5;
  localparam int RDATA_READY_EDGES = 5;
  localparam int APB_RESET_SETTLE_PCLK = 8;
  localparam int WATCHDOG_NS = 100000;
  localparam int APB_RESET_PCLK = 5;

  // Run bookkeeping
  int errors = 0;
  longint cycle = 0;
  longint ready_since = 0;
  bit checks_on = 1'b0;
  bit run_ending = 1'b0;

  // Register shadow
  logic [31:0] shadow_base [SURFACES];
  logic [11:0] shadow_pitch [SURFACES];
  logic [1:0]  shadow_format [SURFACES];
  bit          shadow_enable [SURFACES];
  bit          shadow_ctrl = 1'b0;
  bit          enable_may_be_on = 1'b0;
  bit          error_surface_expected = 1'b0;

  // Scoreboard and L2 contents, one 2,048-bit line each
  // The scoreboard holds the latest data of a line by its address. It stands only while one
  // region owns the line, so lines that two regions share are left to the write-back checks.
  logic [2047:0] scoreboard [logic [31:0]];
  logic [2047:0] l2_memory [logic [31:0]];
  logic [7:0]    line_slices [logic [31:0]];
  logic [25:0]   line_owner [logic [31:0]];
  bit            line_shared [logic [31:0]];

  // Contents of a cached line: the values written since its fill, over the fill's data
  // The fill's data is known only once L2 takes the read, because a write-back of another
  // region on the same L2 line may come before or after it.
  typedef struct {
    logic [2047:0] line;
    logic [63:0]   known;
    int            fill;
  } content_t;

  int            fill_count = 0;
  logic [2047:0] fill_lines [int];

  // Request beats waiting for the port
  typedef struct {
    logic [63:0]  header;
    logic [511:0] data;
    logic         last;
    int           beat;
    int           window;
  } beat_t;

  beat_t send_queue [$];
  bit    presenting = 1'b0;

  // Read responses expected from each slice, in request order
  typedef struct {
    logic [27:0]  tag;
    logic [511:0] data;
    logic [15:0]  known;
    int           fill;
    int           first;
    longint       cycle;
    int           window;
    logic [31:0]  address;
    logic [63:0]  header;
  } expect_t;

  expect_t expected [SLICES][$];

  // Cache state by the specification's victim rule, to predict every fill and write-back
  typedef struct packed {
    logic        valid;
    logic        dirty;
    logic [2:0]  surface;
    logic [19:0] tag;
    logic [1:0]  format;
    logic [1:0]  samples;
    logic [1:0]  rate;
    logic [31:0] address;
  } way_t;

  typedef struct {
    logic [31:0] address;
    int          slice;
    int          next_fill;
    content_t    content;
  } write_back_t;

  way_t          ways [SLICES][SETS][4];
  content_t      contents [SLICES][SETS][4];
  logic [2:0]    trees [SLICES][SETS];
  logic [31:0]   fills_due [SLICES][$];
  int            fill_numbers [SLICES][$];
  longint        fills_taken [SLICES];
  longint        fill_due_since [SLICES];
  write_back_t   writes_due [SLICES][$];
  write_back_t   flush_dues [$];
  bit          drive_hold = 1'b0;

  // Traffic counters
  longint beats_accepted = 0;
  longint writes_accepted = 0;
  longint reads_accepted = 0;
  longint responses_checked = 0;
  longint window_first_cycle [3];
  longint window_last_cycle [3];
  longint window_beats [3];
  realtime window_first_time [3];
  realtime window_last_time [3];
  longint window_responses [3];
  longint window_first_response [3];
  longint window_last_response [3];
  logic [511:0] window_response [3];
  int     window_latency_max [3];
  string  window_latency_worst [3];
  longint window_stalls [3];
  realtime window_first_stall [3];
  int     latency_max = 0;

  // L2 model state
  int           ready_low_pct [CHANNELS];
  int           stretch_max [CHANNELS];
  int           stretch_left [CHANNELS];
  bit           stretch_value [CHANNELS];
  int           l2_latency_min = 2;
  int           l2_latency_max = 12;
  bit           pending_valid [SLICES];
  logic [31:0]  pending_addr [SLICES];
  logic [2047:0] pending_line [SLICES];
  longint       pending_due [SLICES];
  bit           burst_active = 1'b0;
  int           burst_id = 0;
  int           burst_beat = 0;
  bit           burst_presenting = 1'b0;
  int           write_count = 0;
  logic [31:0]  write_addr = '0;
  logic [2047:0] write_line = '0;
  longint       l2_reads = 0;
  longint       l2_writes = 0;
  longint       l2_beats = 0;
  int           l2_reads_of [logic [31:0]];
  int           l2_writes_of [logic [31:0]];
  int           eighth_hold = 0;
  int           eighth_hold_left = 0;
  longint       read_cycle_of [logic [31:0]];
  longint       write_cycle_of [logic [31:0]];
  bit           rdata_hold [SLICES];
  longint       last_write_beat_cycle = 0;

  // Read-under-write monitor state
  bit           burst_open = 1'b0;
  logic [31:0]  burst_line = '0;
  longint       burst_opened = 0;
  int           burst_taken = 0;
  bit           read_waiting = 1'b0;
  bit           read_flagged = 1'b0;
  longint       read_offered = 0;
  longint       burst_opened_of [logic [31:0]];
  longint       read_offered_of [logic [31:0]];
  logic [2:0]   read_id_of [logic [31:0]];
  longint       read_under_write_count = 0;
  longint       reads_behind_burst = 0;

  // Reset tracking
  int     core_resets = 0;
  int     edges_since_fall = 0;
  int     edges_since_rise = 1000;
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;

  // Output hold checks
  bit           hold_rsp = 1'b0;
  logic [27:0]  held_rsp_tag;
  logic [511:0] held_rsp_data;
  bit           hold_rreq = 1'b0;
  logic [31:0]  held_rreq_addr;
  logic [2:0]   held_rreq_id;
  bit           hold_wr = 1'b0;
  logic [31:0]  held_wr_addr;
  logic [255:0] held_wr_data;
  logic         held_wr_last;

  // Flush watch
  bit      flush_in_stream = 1'b0;
  bit      flush_watch = 1'b0;
  realtime ready_high_after_flush = 0.0;
  bit      ready_seen_after_flush = 1'b0;

  // ------------------------------------------------------------------
  // Reporting

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic string tag_text(logic [27:0] tag);
    return $sformatf("{last %0d, surface %0d, y %0d, x %0d}", tag[27], tag[26:24], tag[23:12],
                     tag[11:0]);
  endfunction

  function automatic void fail(string check, string detail);
    errors++;
    $display("ERROR %s [%s] %s", now_text(), check, detail);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in test %s, stopping", errors, test_name);
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  // A stuck run ends at once, so that a hang costs no more than its time-out
  function automatic void stuck(string check, string detail);
    fail(check, detail);
    $display("BENCH FAIL: %0d errors in test %s, stopping", errors, test_name);
    $fatal(1, "BENCH FAIL");
  endfunction

  function automatic void note(string text);
    $display("%s %s: %s", now_text(), test_name, text);
  endfunction

  // ------------------------------------------------------------------
  // Footprint and mapping

  function automatic int sample_count(int samples);
    return 1 << samples;
  endfunction

  function automatic int quad_values(int samples);
    return 4 << samples;
  endfunction

  function automatic int tile_width(int samples);
    return (samples <= 1) ? 4 : 2;
  endfunction

  function automatic int tile_height(int samples);
    case (samples)
      0: return 4;
      1: return 2;
      2: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic int beats_of(int samples);
    return (samples == 3) ? 2 : 1;
  endfunction

  function automatic logic [22:0] tile_number(int tx, int ty);
    logic [11:0] ty_bits;
    logic [10:0] tx_bits;
    ty_bits = ty[11:0];
    tx_bits = tx[10:0];
    return {ty_bits, tx_bits};
  endfunction

  function automatic logic [31:0] line_address(int surface, int tx, int ty);
    logic [31:0] address;
    address = shadow_base[surface] + 32'(ty) * 32'(shadow_pitch[surface]) + 32'(tx);
    return address;
  endfunction

  function automatic logic [31:0] initial_value(logic [31:0] address, int index);
    logic [31:0] h;
    h = address * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA77 + 32'h1656_67B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic logic [2047:0] initial_line(logic [31:0] address);
    logic [2047:0] line;
    for (int i = 0; i < 64; i++) begin
      line[32 * i +: 32] = initial_value(address, i);
    end
    return line;
  endfunction

  // A line gets its power-on contents when a request first maps to it
  function automatic logic [2047:0] l2_line(logic [31:0] address);
    if (l2_memory.exists(address)) begin
      return l2_memory[address];
    end
    return '0;
  endfunction

  function automatic logic [2047:0] scoreboard_line(logic [31:0] address);
    if (scoreboard.exists(address)) begin
      return scoreboard[address];
    end
    return l2_line(address);
  endfunction

  function automatic logic [63:0] make_header(bit op, int surface, int samples, int rate, int x,
                                              int y, logic [31:0] coverage);
    logic [63:0] header;
    header = '0;
    header[11:0] = x[11:0];
    header[23:12] = y[11:0];
    header[26:24] = surface[2:0];
    header[28:27] = samples[1:0];
    header[30:29] = rate[1:0];
    header[31] = op;
    header[63:32] = coverage;
    return header;
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32 * i +: 32] = $urandom();
    end
    return data;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32 * i +: 32] = $urandom();
    end
    return data;
  endfunction

  // Traffic generator of the workload and throughput runs
  // These runs draw their traffic from a SplitMix64 generator seeded by +workload_seed, so that
  // every simulator build and start state runs the same stream. Other runs draw from the
  // simulator's seed. The draws are class methods because the simulator copies a module's
  // functions into every caller, and copies at every send made the coverage build too large
  // for the compiler.
  class traffic_stream;
    bit              own = 1'b0;
    longint unsigned state = 0;
    logic [31:0]     digest = 32'h811C_9DC5;

    function void start(int unsigned stream_seed);
      state = {32'h0D7C_5EED, stream_seed};
      digest = 32'h811C_9DC5;
      own = 1'b1;
    endfunction

    function int unsigned next();
      longint unsigned z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      z = z ^ (z >> 31);
      return z[63:32];
    endfunction

    function int unsigned draw();
      return own ? next() : $urandom();
    endfunction

    function int unsigned range(int unsigned high, int unsigned low = 0);
      if (!own) return $urandom_range(high, low);
      return low + next() % (high - low + 1);
    endfunction

    function logic [511:0] data();
      logic [511:0] words;
      for (int i = 0; i < 16; i++) begin
        words[32 * i +: 32] = draw();
      end
      return words;
    endfunction

    // Fold a queued beat into the digest that names the stream
    function void fold(logic [63:0] header, logic [511:0] words);
      if (!own) return;
      for (int i = 0; i < 18; i++) begin
        logic [31:0] word;
        word = (i < 2) ? header[32 * i +: 32] : words[32 * (i - 2) +: 32];
        digest = (digest ^ word) * 32'h0100_0193;
      end
    endfunction
  endclass

  traffic_stream stream = new();

  function automatic logic [31:0] full_coverage(int samples);
    return (samples == 3) ? 32'hFFFF_FFFF : ((32'd1 << quad_values(samples)) - 32'd1);
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard

  function automatic void model_clear();
    for (int k = 0; k < SLICES; k++) begin
      for (int set = 0; set < SETS; set++) begin
        trees[k][set] = 3'b000;
        for (int w = 0; w < 4; w++) begin
          ways[k][set][w] = '0;
        end
      end
      fills_due[k].delete();
      fill_numbers[k].delete();
      writes_due[k].delete();
      fills_taken[k] = 0;
      fill_due_since[k] = 0;
    end
    flush_dues.delete();
    fill_lines.delete();
  endfunction

  // Data of a cached line once its fill is known; values of a fill not yet read are unknown
  function automatic logic [2047:0] resolved(content_t content);
    logic [2047:0] line;
    line = content.line;
    for (int i = 0; i < 64; i++) begin
      if (!content.known[i]) begin
        line[32 * i +: 32] = fill_lines.exists(content.fill) ? fill_lines[content.fill][32 * i +: 32]
                                                             : 32'hx;
      end
    end
    return line;
  endfunction

  function automatic logic [511:0] expected_data(expect_t entry);
    logic [511:0] data;
    data = entry.data;
    for (int i = 0; i < 16; i++) begin
      if (!entry.known[i]) begin
        data[32 * i +: 32] = fill_lines.exists(entry.fill)
                             ? fill_lines[entry.fill][32 * (entry.first + i) +: 32] : 32'hx;
      end
    end
    return data;
  endfunction

  // Write back every dirty line and invalidate every line; the trees stay
  function automatic void model_flush();
    for (int k = 0; k < SLICES; k++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int w = 0; w < 4; w++) begin
          if (ways[k][set][w].valid && ways[k][set][w].dirty) begin
            write_back_t due;
            due.address = ways[k][set][w].address;
            due.slice = k;
            due.next_fill = -1;
            due.content = contents[k][set][w];
            flush_dues.push_back(due);
          end
          ways[k][set][w] = '0;
        end
      end
    end
  endfunction

  // Look up one beat: hit, or victim by format, lowest invalid way, then the tree
  function automatic int model_beat(int slice, int set, logic [19:0] tag, int surface, int samples,
                                    int rate, logic [31:0] address, bit op);
    int hit, victim;
    logic [2:0] tree;
    hit = -1;
    victim = -1;
    for (int w = 0; w < 4; w++) begin
      if (ways[slice][set][w].valid && ways[slice][set][w].surface == 3'(surface)
          && ways[slice][set][w].tag == tag) begin
        if (ways[slice][set][w].format == shadow_format[surface]
            && ways[slice][set][w].samples == 2'(samples) && ways[slice][set][w].rate == 2'(rate)) begin
          hit = w;
        end else begin
          victim = w;
        end
      end
    end
    tree = trees[slice][set];
    if (hit < 0) begin
      if (victim < 0) begin
        for (int w = 3; w >= 0; w--) begin
          if (!ways[slice][set][w].valid) victim = w;
        end
      end
      if (victim < 0) begin
        victim = tree[0] ? (tree[2] ? 3 : 2) : (tree[1] ? 1 : 0);
      end
      // The victim holds every write accepted so far, since its slice serves in order
      if (ways[slice][set][victim].valid && ways[slice][set][victim].dirty) begin
        write_back_t due;
        due.address = ways[slice][set][victim].address;
        due.slice = slice;
        due.next_fill = fill_count;
        due.content = contents[slice][set][victim];
        writes_due[slice].push_back(due);
      end
      if (fills_due[slice].size() == 0) begin
        fill_due_since[slice] = cycle;
      end
      fills_due[slice].push_back(address);
      fill_numbers[slice].push_back(fill_count);
      contents[slice][set][victim].line = '0;
      contents[slice][set][victim].known = '0;
      contents[slice][set][victim].fill = fill_count;
      fill_count++;
      ways[slice][set][victim].valid = 1'b1;
      ways[slice][set][victim].dirty = 1'b0;
      ways[slice][set][victim].surface = 3'(surface);
      ways[slice][set][victim].tag = tag;
      ways[slice][set][victim].format = shadow_format[surface];
      ways[slice][set][victim].samples = 2'(samples);
      ways[slice][set][victim].rate = 2'(rate);
      ways[slice][set][victim].address = address;
      hit = victim;
    end
    if (op) begin
      ways[slice][set][hit].dirty = 1'b1;
    end
    tree[0] = (hit < 2);
    if (hit < 2) tree[1] = (hit == 0);
    else tree[2] = (hit == 2);
    trees[slice][set] = tree;
    return hit;
  endfunction

  function automatic bit write_due(logic [31:0] address);
    foreach (flush_dues[i]) begin
      if (flush_dues[i].address === address) return 1'b1;
    end
    for (int k = 0; k < SLICES; k++) begin
      if (writes_due[k].size() > 0 && writes_due[k][0].address === address) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string due_text(int slice);
    return $sformatf("%0d fills and %0d write-backs due in slice %0d", fills_due[slice].size(),
                     writes_due[slice].size(), slice);
  endfunction

  // Apply one accepted request beat, and queue the response of a read
  function automatic void accept_beat(beat_t beat);
    logic [63:0] header;
    int x, y, surface, samples, rate, values, count, qx, qy, tx, ty, q1, slice, set, way;
    bit op;
    logic [22:0] tile;
    logic [31:0] address;
    logic [2047:0] line;
    content_t content;
    expect_t entry;

    header = beat.header;
    x = int'(header[11:0]);
    y = int'(header[23:12]);
    surface = int'(header[26:24]);
    samples = int'(header[28:27]);
    rate = int'(header[30:29]);
    op = header[31];
    values = quad_values(samples);
    count = (values < 16) ? values : 16;
    tx = x / tile_width(samples);
    ty = y / tile_height(samples);
    qx = x % tile_width(samples);
    qy = y % tile_height(samples);
    q1 = qy * tile_width(samples) + qx;
    tile = tile_number(tx, ty);
    slice = int'(tile[2:0]);
    address = line_address(surface, tx, ty);

    beats_accepted++;
    if (!shadow_enable[surface]) begin
      error_surface_expected = 1'b1;
    end

    // Note the slices and regions that reach each L2 line
    if (!line_slices.exists(address)) line_slices[address] = 8'h00;
    line_slices[address][slice] = 1'b1;
    if (line_owner.exists(address) && line_owner[address] !== {3'(surface), tile}) begin
      line_shared[address] = 1'b1;
    end
    line_owner[address] = {3'(surface), tile};
    if (!l2_memory.exists(address)) begin
      l2_memory[address] = initial_line(address);
    end
    set = int'(tile[22:3]) % SETS;
    way = model_beat(slice, set, tile[22:3], surface, samples, rate, address, op);
    line = scoreboard_line(address);
    content = contents[slice][set][way];

    if (op) begin
      writes_accepted++;
      for (int group = 0; group < count / 4; group++) begin
        if (header[32 + 16 * beat.beat + 4 * group +: 4] != 4'b0000) begin
          for (int i = 0; i < 4; i++) begin
            int v, m;
            v = 16 * beat.beat + 4 * group + i;
            m = q1 * values + v;
            line[32 * m +: 32] = beat.data[32 * (4 * group + i) +: 32];
            content.line[32 * m +: 32] = beat.data[32 * (4 * group + i) +: 32];
            content.known[m] = 1'b1;
          end
        end
      end
      scoreboard[address] = line;
      contents[slice][set][way] = content;
    end else begin
      reads_accepted++;
      entry.data = '0;
      entry.known = '1;
      entry.fill = content.fill;
      entry.first = q1 * values + 16 * beat.beat;
      for (int i = 0; i < count; i++) begin
        entry.data[32 * i +: 32] = content.line[32 * (entry.first + i) +: 32];
        entry.known[i] = content.known[entry.first + i];
      end
      entry.tag = {beat.last, header[26:24], header[23:12], header[11:0]};
      entry.cycle = cycle;
      entry.window = beat.window;
      entry.address = address;
      entry.header = header;
      expected[slice].push_back(entry);
    end
  endfunction

  function automatic int outstanding_reads();
    int total;
    total = 0;
    for (int k = 0; k < SLICES; k++) begin
      total += expected[k].size();
    end
    return total;
  endfunction

  function automatic string first_difference(logic [511:0] got, logic [511:0] want);
    for (int i = 0; i < 16; i++) begin
      if (got[32 * i +: 32] !== want[32 * i +: 32]) begin
        return $sformatf("value %0d is %08h, expected %08h", i, got[32 * i +: 32],
                         want[32 * i +: 32]);
      end
    end
    return "no difference";
  endfunction

  // Slices of the responses taken while a merge's shares are watched
  bit share_watch = 1'b0;
  int share_order [$];

  // Check one accepted response against the heads of the slice queues
  function automatic void check_response(logic [27:0] tag, logic [511:0] data);
    int match, candidate, latency;
    expect_t entry;
    match = -1;
    candidate = -1;
    for (int k = 0; k < SLICES; k++) begin
      if (expected[k].size() > 0 && expected[k][0].tag === tag) begin
        if (candidate < 0) begin
          candidate = k;
        end
        if (expected_data(expected[k][0]) === data) begin
          match = k;
          break;
        end
      end
    end
    if (match < 0 && candidate < 0) begin
      fail("dt_rsp order", $sformatf("response tag %s matches no slice's oldest read",
                                     tag_text(tag)));
      return;
    end
    if (match < 0) begin
      string unread;
      entry = expected[candidate][0];
      unread = "";
      if (!fill_lines.exists(entry.fill)) unread = ", before L2 took its fill";
      fail("dt_rsp data", $sformatf("tag %s line %08h header %016h: %s%s", tag_text(tag),
                                    entry.address, entry.header,
                                    first_difference(data, expected_data(entry)), unread));
      match = candidate;
    end
    entry = expected[match].pop_front();
    if (share_watch) share_order.push_back(match);
    if (entry.window > 0) window_response[entry.window] = data;
    latency = int'(cycle - entry.cycle);
    responses_checked++;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (entry.window > 0) begin
      if (window_responses[entry.window] == 0) window_first_response[entry.window] = cycle;
      window_responses[entry.window]++;
      window_last_response[entry.window] = cycle;
    end
    if (entry.window > 0 && latency > window_latency_max[entry.window]) begin
      window_latency_max[entry.window] = latency;
      window_latency_worst[entry.window] = $sformatf("tag %s, slice %0d, accepted at cycle %0d",
                                                     tag_text(tag), match, entry.cycle);
    end
  endfunction

  // ------------------------------------------------------------------
  // Partner ready patterns

  function automatic void set_pattern(int channel, int low_pct, int longest);
    ready_low_pct[channel] = low_pct;
    stretch_max[channel] = longest;
    stretch_left[channel] = 0;
  endfunction

  function automatic void all_ready();
    for (int c = 0; c < CHANNELS; c++) begin
      set_pattern(c, 0, 1);
    end
    l2_latency_min = 2;
    l2_latency_max = 12;
  endfunction

  function automatic bit next_ready(int channel);
    if (stretch_left[channel] <= 0) begin
      stretch_value[channel] = ($urandom_range(99) >= ready_low_pct[channel]);
      stretch_left[channel] = $urandom_range(stretch_max[channel], 1);
    end
    stretch_left[channel]--;
    return stretch_value[channel];
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high_ns = $floor(period_ns * 500.0 + 0.25) / 1000.0;
      clk_low_ns = period_ns - clk_high_ns;
    end
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    scan_in <= 17'($urandom());
  end

  // Keep scan_en low in every functional run
  // The functional constraints leave the scan paths' setup to the shift mode,
  // which holds only while scan_en stays 0. +bad_scan_en raises it for one
  // cycle to show the check.
  initial begin
    if ($test$plusargs("bad_scan_en")) begin
      repeat (200) @(posedge clk);
      #0.1 scan_en = 1'b1;
      @(posedge clk);
      #0.1 scan_en = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (scan_en !== 1'b0) begin
      fail("scan_en", "scan_en is not 0 at a clock edge of a functional run");
    end
  end

  // Count how long the spine has taken every beat offered
  always @(posedge clk) begin
    if (dt_req_ready !== 1'b1) begin
      ready_since <= cycle + 1;
    end
  end

  // ------------------------------------------------------------------
  // Depth-test driver

  always @(posedge clk) begin
    if (!rst_n) begin
      dt_req_valid <= 1'b0;
      presenting = 1'b0;
      send_queue.delete();
    end else begin
      if (presenting && dt_req_valid && !dt_req_ready && send_queue[0].window > 0) begin
        if (window_stalls[send_queue[0].window] == 0) begin
          window_first_stall[send_queue[0].window] = $realtime;
        end
        window_stalls[send_queue[0].window]++;
      end
      if (flush_in_stream && presenting && dt_req_valid && dt_req_ready !== 1'b1) begin
        model_flush();
        flush_in_stream = 1'b0;
      end
      if (presenting && dt_req_valid && dt_req_ready) begin
        beat_t beat;
        beat = send_queue.pop_front();
        accept_beat(beat);
        if (beat.window > 0) begin
          if (window_beats[beat.window] == 0) begin
            window_first_cycle[beat.window] = cycle;
            window_first_time[beat.window] = $realtime;
          end
          window_beats[beat.window]++;
          window_last_cycle[beat.window] = cycle;
          window_last_time[beat.window] = $realtime;
        end
        presenting = 1'b0;
      end
      if (!presenting && send_queue.size() > 0 && !drive_hold && next_ready(CH_DRIVE)) begin
        presenting = 1'b1;
      end
      if (presenting) begin
        dt_req_valid <= 1'b1;
        dt_req_header <= send_queue[0].header;
        dt_req_data <= send_queue[0].data;
        dt_req_last <= send_queue[0].last;
      end else begin
        dt_req_valid <= 1'b0;
        dt_req_header <= {$urandom(), $urandom()};
        dt_req_data <= random_data();
        dt_req_last <= 1'(($urandom()));
      end
    end
  end

  // ------------------------------------------------------------------
  // Response sink

  always @(posedge clk) begin
    if (!rst_n) begin
      dt_rsp_ready <= 1'b0;
    end else begin
      if (checks_on && dt_rsp_valid === 1'b1 && outstanding_reads() == 0) begin
        fail("dt_rsp_valid", $sformatf("response offered with no read outstanding, tag %s",
                                       tag_text(dt_rsp_tag)));
      end
      if (dt_rsp_valid === 1'b1 && dt_rsp_ready) begin
        check_response(dt_rsp_tag, dt_rsp_data);
      end
      dt_rsp_ready <= next_ready(CH_RSP);
    end
  end

  // ------------------------------------------------------------------
  // L2 model

  function automatic void l2_accept_read(logic [31:0] address, logic [2:0] id);
    l2_reads++;
    if (l2_reads_of.exists(address)) begin
      l2_reads_of[address]++;
    end else begin
      l2_reads_of[address] = 1;
    end
    if (!line_slices.exists(address)) begin
      fail("l2_rreq address", $sformatf("read of line %08h, which no request maps to", address));
    end else if (!line_slices[address][id]) begin
      fail("l2_rreq id", $sformatf("read of line %08h with id %0d, the line is in slices %08b",
                                   address, id, line_slices[address]));
    end
    fills_taken[id]++;
    if (fills_due[id].size() > 0) begin
      fill_due_since[id] = cycle;
    end
    if (fills_due[id].size() == 0) begin
      fail("fill order", $sformatf("slice %0d fills line %08h, and no miss of it is due", id,
                                   address));
    end else begin
      if (fills_due[id][0] !== address) begin
        fail("fill order", $sformatf("slice %0d fills line %08h, the next miss due is of %08h", id,
                                     address, fills_due[id][0]));
      end
      void'(fills_due[id].pop_front());
      fill_lines[fill_numbers[id].pop_front()] = l2_line(address);
    end
    if (pending_valid[id]) begin
      fail("l2_rreq id", $sformatf("second read from slice %0d (line %08h) while %08h is open",
                                   id, address, pending_addr[id]));
    end
    if (write_cycle_of.exists(address) && cycle - write_cycle_of[address] <= 16) begin
      reads_behind_burst++;
    end
    read_cycle_of[address] = cycle;
    pending_valid[id] = 1'b1;
    pending_addr[id] = address;
    pending_line[id] = l2_line(address);
    pending_due[id] = cycle + longint'($urandom_range(l2_latency_max, l2_latency_min));
  endfunction

  function automatic void check_write_back(write_back_t due);
    logic [2047:0] want;
    if (write_count != 8) return;
    want = resolved(due.content);
    for (int i = 0; i < 64; i++) begin
      if (write_line[32 * i +: 32] !== want[32 * i +: 32]) begin
        fail("write-back data", $sformatf("line %08h of slice %0d value %0d is %08h, expected %08h",
                                          due.address, due.slice, i, write_line[32 * i +: 32],
                                          want[32 * i +: 32]));
        return;
      end
    end
  endfunction

  // Among write-backs due to one line, the one whose data the burst carries
  function automatic int matching_due(write_back_t dues [$]);
    foreach (dues[i]) begin
      if (write_count == 8 && resolved(dues[i].content) === write_line) return i;
    end
    return 0;
  endfunction

  // Match a finished burst with the eviction at the head of a slice, else with a flush's
  // write-back; a line that two slices share can be due in both
  function automatic void write_back_done(logic [31:0] address);
    write_back_t heads [$];
    write_back_t flushed [$];
    int flush_index [$];
    int pick;
    for (int k = 0; k < SLICES; k++) begin
      if (writes_due[k].size() > 0 && writes_due[k][0].address === address) begin
        heads.push_back(writes_due[k][0]);
      end
    end
    if (heads.size() > 0) begin
      pick = matching_due(heads);
      check_write_back(heads[pick]);
      void'(writes_due[heads[pick].slice].pop_front());
      return;
    end
    foreach (flush_dues[i]) begin
      if (flush_dues[i].address === address) begin
        flushed.push_back(flush_dues[i]);
        flush_index.push_back(i);
      end
    end
    if (flushed.size() > 0) begin
      pick = matching_due(flushed);
      if (writes_due[flushed[pick].slice].size() > 0) begin
        fail("write-back order", $sformatf("slice %0d writes back line %08h for the flush, the next eviction due is of %08h",
                                           flushed[pick].slice, address,
                                           writes_due[flushed[pick].slice][0].address));
      end
      check_write_back(flushed[pick]);
      flush_dues.delete(flush_index[pick]);
      return;
    end
    for (int k = 0; k < SLICES; k++) begin
      foreach (writes_due[k][i]) begin
        if (writes_due[k][i].address === address) begin
          fail("write-back order", $sformatf("slice %0d writes back line %08h, the next eviction due is of %08h",
                                             k, address, writes_due[k][0].address));
          void'(writes_due[k].pop_front());
          return;
        end
      end
    end
    fail("write-back order", $sformatf("write-back of line %08h, which no eviction or flush calls for",
                                       address));
  endfunction

  function automatic void l2_accept_write(logic [31:0] address, logic [255:0] data, logic last);
    if (write_count == 0) begin
      write_addr = address;
    end else if (address !== write_addr) begin
      fail("l2_wr address", $sformatf("beat %0d of a burst to %08h carries address %08h",
                                      write_count, write_addr, address));
    end
    l2_beats++;
    last_write_beat_cycle = cycle;
    write_line[256 * write_count +: 256] = data;
    write_count++;
    if (last !== (write_count == 8)) begin
      fail("l2_wr last", $sformatf("last is %0b on beat %0d of the burst to %08h", last,
                                   write_count, write_addr));
    end
    if (write_count == 8 || last === 1'b1) begin
      if (write_count == 8) begin
        l2_memory[write_addr] = write_line;
      end
      l2_writes++;
      write_cycle_of[write_addr] = cycle;
      if (l2_writes_of.exists(write_addr)) begin
        l2_writes_of[write_addr]++;
      end else begin
        l2_writes_of[write_addr] = 1;
      end
      if (!line_slices.exists(write_addr)) begin
        fail("l2_wr address", $sformatf("write of line %08h, which no request maps to",
                                        write_addr));
      end else begin
        write_back_done(write_addr);
      end
      write_count = 0;
    end
  endfunction

  function automatic void l2_reset();
    for (int k = 0; k < SLICES; k++) begin
      pending_valid[k] = 1'b0;
    end
    burst_active = 1'b0;
    burst_presenting = 1'b0;
    write_count = 0;
    burst_open = 1'b0;
    read_waiting = 1'b0;
    read_flagged = 1'b0;
  endfunction

  // Reads against open write bursts
  // A burst is open from the edge that first sees its first beat offered to the edge that takes
  // its eighth beat, both included. A read of its line offered at any of those edges is an
  // error, whether it came first or the burst did. A slice also evicts before it fills, so its
  // read of a line must follow every write-back of that line that it owed before the fill, even
  // one whose first beat has not reached l2_wr yet.
  function automatic void report_read_under_write(string detail);
    read_under_write_count++;
    read_flagged = 1'b1;
    $display("BENCH FAIL: [read under write] %s", detail);
    fail("read under write", detail);
  endfunction

  function automatic void read_under_write();
    bit offered;
    offered = l2_rreq_valid === 1'b1;
    if (offered && !read_waiting) begin
      read_offered = cycle;
      read_offered_of[l2_rreq_addr] = cycle;
      read_id_of[l2_rreq_addr] = l2_rreq_id;
      read_flagged = 1'b0;
      if (checks_on && !$isunknown(l2_rreq_id) && fill_numbers[l2_rreq_id].size() > 0) begin
        foreach (writes_due[l2_rreq_id][i]) begin
          if (!read_flagged && writes_due[l2_rreq_id][i].address === l2_rreq_addr
              && writes_due[l2_rreq_id][i].next_fill <= fill_numbers[l2_rreq_id][0]) begin
            report_read_under_write($sformatf("slice %0d offers a read of %08h at cycle %0d before its own eviction of that line, due ahead of the fill, was written back",
                                              l2_rreq_id, l2_rreq_addr, cycle));
          end
        end
      end
    end
    read_waiting = offered && l2_rreq_ready !== 1'b1;

    if (!burst_open && l2_wr_valid === 1'b1) begin
      burst_open = 1'b1;
      burst_line = l2_wr_addr;
      burst_opened = cycle;
      burst_taken = 0;
      burst_opened_of[l2_wr_addr] = cycle;
      if (checks_on && offered && l2_rreq_addr === l2_wr_addr && !read_flagged) begin
        report_read_under_write($sformatf("write burst to %08h starts at cycle %0d while l2_rreq offers that line (id %0d) since cycle %0d",
                                          l2_wr_addr, cycle, l2_rreq_id, read_offered));
      end
    end

    if (burst_open && checks_on && offered && l2_rreq_addr === burst_line && !read_flagged) begin
      string taken;
      taken = "";
      if (l2_rreq_ready === 1'b1) taken = " and L2 takes it";
      report_read_under_write($sformatf("l2_rreq offers %08h (id %0d) at cycle %0d%s while its write burst, open since cycle %0d, has %0d of 8 beats accepted",
                                        l2_rreq_addr, l2_rreq_id, cycle, taken, burst_opened,
                                        burst_taken));
    end

    if (burst_open && l2_wr_valid === 1'b1 && l2_wr_ready === 1'b1) begin
      burst_taken++;
      if (l2_wr_last === 1'b1 || burst_taken == 8) burst_open = 1'b0;
    end
  endfunction

  function automatic bit l2_idle();
    for (int k = 0; k < SLICES; k++) begin
      if (pending_valid[k]) begin
        return 1'b0;
      end
    end
    return !burst_active && write_count == 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      l2_rreq_ready <= 1'b0;
      l2_wr_ready <= 1'b0;
      l2_rdata_valid <= 1'b0;
      l2_reset();
    end else begin

      // Offer nothing that is not due
      if (checks_on && l2_rreq_valid === 1'b1 && fills_due[l2_rreq_id].size() == 0) begin
        fail("l2_rreq_valid", $sformatf("read of %08h offered by slice %0d with no miss due",
                                        l2_rreq_addr, l2_rreq_id));
      end
      if (checks_on && l2_wr_valid === 1'b1 && write_count == 0 && !write_due(l2_wr_addr)) begin
        fail("l2_wr_valid", $sformatf("write burst to %08h offered with no eviction or flush due",
                                      l2_wr_addr));
      end

      read_under_write();

      if (l2_wr_valid === 1'b1 && l2_wr_ready) begin
        l2_accept_write(l2_wr_addr, l2_wr_data, l2_wr_last);
      end

      if (l2_rreq_valid === 1'b1 && l2_rreq_ready) begin
        l2_accept_read(l2_rreq_addr, l2_rreq_id);
      end

      // Read data bursts, one at a time, in any order of id
      if (burst_presenting && l2_rdata_ready === 1'b1) begin
        l2_beats++;
        burst_presenting = 1'b0;
        burst_beat++;
        if (burst_beat == 8) begin
          burst_active = 1'b0;
          pending_valid[burst_id] = 1'b0;
        end
      end
      if (!burst_active) begin
        int choices [$];
        choices.delete();
        for (int k = 0; k < SLICES; k++) begin
          if (pending_valid[k] && pending_due[k] <= cycle && !rdata_hold[k]) begin
            choices.push_back(k);
          end
        end
        if (choices.size() > 0) begin
          burst_id = choices[$urandom_range(choices.size() - 1)];
          burst_active = 1'b1;
          burst_beat = 0;
        end
      end
      if (burst_active && !burst_presenting && next_ready(CH_RDATA)) begin
        burst_presenting = 1'b1;
      end
      if (burst_presenting) begin
        l2_rdata_valid <= 1'b1;
        l2_rdata_id <= 3'(burst_id);
        l2_rdata_data <= pending_line[burst_id][256 * burst_beat +: 256];
        l2_rdata_last <= (burst_beat == 7);
      end else begin
        l2_rdata_valid <= 1'b0;
        l2_rdata_id <= 3'($urandom());
        l2_rdata_data <= random_beat();
        l2_rdata_last <= 1'($urandom());
      end

      // The eighth beat of a burst can be held on its own
      if (write_count == 0) begin
        eighth_hold_left = eighth_hold;
      end
      l2_rreq_ready <= next_ready(CH_RREQ);
      if (write_count == 7 && eighth_hold_left > 0) begin
        eighth_hold_left--;
        l2_wr_ready <= 1'b0;
      end else begin
        l2_wr_ready <= next_ready(CH_WR);
      end
    end
  end

  // ------------------------------------------------------------------
  // Output checks in every cycle

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_fall++;
      edges_since_rise = 0;
      hold_rsp = 1'b0;
      hold_rreq = 1'b0;
      hold_wr = 1'b0;
    end else begin
      edges_since_rise++;
      edges_since_fall = 0;
    end

    if (checks_on) begin

      // Ports in and around reset
      if (!rst_n && edges_since_fall >= RESET_SETTLE_EDGES) begin
        if (dt_req_ready !== 1'b0) fail("reset", "dt_req_ready is not 0 during the core reset");
        if (l2_rdata_ready !== 1'b0) fail("reset", "l2_rdata_ready is not 0 during the core reset");
        if (dt_rsp_valid !== 1'b0) fail("reset", "dt_rsp_valid is not 0 during the core reset");
        if (l2_rreq_valid !== 1'b0) fail("reset", "l2_rreq_valid is not 0 during the core reset");
        if (l2_wr_valid !== 1'b0) fail("reset", "l2_wr_valid is not 0 during the core reset");
      end
      if (rst_n && edges_since_rise == RDATA_READY_EDGES && l2_rdata_ready !== 1'b1) begin
        fail("reset", $sformatf("l2_rdata_ready is not 1 %0d edges after the core reset ends",
                                RDATA_READY_EDGES));
      end
      if (dt_req_ready === 1'b1 && !enable_may_be_on
          && (rst_n || edges_since_fall >= RESET_SETTLE_EDGES)) begin
        fail("dt_req_ready", "ready is 1 while CTRL.ENABLE was never set since the core reset");
      end

      // Known control outputs
      if (rst_n && edges_since_rise >= RESET_SETTLE_EDGES) begin
        if ($isunknown({dt_req_ready, dt_rsp_valid, l2_rreq_valid, l2_rdata_ready, l2_wr_valid})) begin
          fail("unknown", $sformatf("control output unknown: dt_req_ready %b dt_rsp_valid %b l2_rreq_valid %b l2_rdata_ready %b l2_wr_valid %b",
                                    dt_req_ready, dt_rsp_valid, l2_rreq_valid, l2_rdata_ready,
                                    l2_wr_valid));
        end
        if (dt_rsp_valid === 1'b1 && $isunknown({dt_rsp_tag, dt_rsp_data})) begin
          fail("unknown", "dt_rsp payload unknown while valid");
        end
        if (l2_rreq_valid === 1'b1 && $isunknown({l2_rreq_addr, l2_rreq_id})) begin
          fail("unknown", "l2_rreq payload unknown while valid");
        end
        if (l2_wr_valid === 1'b1 && $isunknown({l2_wr_addr, l2_wr_data, l2_wr_last})) begin
          fail("unknown", "l2_wr payload unknown while valid");
        end
      end

      // A sender holds valid and payload until the transfer
      if (rst_n) begin
        if (hold_rsp && (dt_rsp_valid !== 1'b1 || dt_rsp_tag !== held_rsp_tag
                         || dt_rsp_data !== held_rsp_data)) begin
          fail("dt_rsp hold", $sformatf("valid or payload changed before the transfer, tag %s",
                                        tag_text(held_rsp_tag)));
        end
        if (hold_rreq && (l2_rreq_valid !== 1'b1 || l2_rreq_addr !== held_rreq_addr
                          || l2_rreq_id !== held_rreq_id)) begin
          fail("l2_rreq hold", $sformatf("valid or payload changed before the transfer, line %08h",
                                         held_rreq_addr));
        end
        if (hold_wr && (l2_wr_valid !== 1'b1 || l2_wr_addr !== held_wr_addr
                        || l2_wr_data !== held_wr_data || l2_wr_last !== held_wr_last)) begin
          fail("l2_wr hold", $sformatf("valid or payload changed before the transfer, line %08h",
                                       held_wr_addr));
        end
        hold_rsp = (dt_rsp_valid === 1'b1) && !dt_rsp_ready;
        held_rsp_tag = dt_rsp_tag;
        held_rsp_data = dt_rsp_data;
        hold_rreq = (l2_rreq_valid === 1'b1) && !l2_rreq_ready;
        held_rreq_addr = l2_rreq_addr;
        held_rreq_id = l2_rreq_id;
        hold_wr = (l2_wr_valid === 1'b1) && !l2_wr_ready;
        held_wr_addr = l2_wr_addr;
        held_wr_data = l2_wr_data;
        held_wr_last = l2_wr_last;
      end

      // Flush holds the request port
      if (flush_watch && dt_req_ready === 1'b1 && !ready_seen_after_flush) begin
        ready_seen_after_flush = 1'b1;
        ready_high_after_flush = $realtime;
      end
    end
  end

  // ------------------------------------------------------------------
  // APB master

  function automatic bit address_mapped(logic [11:0] address);
    if (address[1:0] != 2'b00) return 1'b0;
    if (address < 12'h080) return address[3:2] != 2'b11;
    return address >= REG_CTRL && address <= REG_ID;
  endfunction

  // One access; a reset of the master ends it early
  task automatic apb_run(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit cut);
    int waits;
    int resets_at_start;
    realtime start_time;
    bit core_down_at_start;
    bit core_settled_at_start;
    rdata = '0;
    error = 1'b0;
    cut = 1'b0;
    waits = 0;

    @(posedge pclk);
    if (!presetn) begin
      cut = 1'b1;
      return;
    end
    start_time = $realtime;
    resets_at_start = core_resets;
    core_down_at_start = !rst_n && ($realtime - rst_fall_time >= 50.0);
    core_settled_at_start = rst_n && ($realtime - rst_rise_time >= 10.0 * APB_RESET_SETTLE_PCLK);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;

    @(posedge pclk);
    if (!presetn) begin
      cut = 1'b1;
      apb_psel <= 1'b0;
      return;
    end
    apb_penable <= 1'b1;

    forever begin
      @(posedge pclk);
      if (!presetn) begin
        cut = 1'b1;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
      if ($isunknown(apb_pready)) begin
        fail("apb_pready", $sformatf("unknown during an access to %03h", address));
      end
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 600) begin
        stuck("apb timeout", $sformatf("no pready after 600 wait states, %s of %03h",
                                       write ? "write" : "read", address));
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        cut = 1'b1;
        return;
      end
    end

    error = apb_pslverr;
    rdata = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;

    if (waits < 2) begin
      fail("apb wait states", $sformatf("%0d wait states on an access to %03h", waits, address));
    end
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
      fail("apb unknown", $sformatf("pslverr %b prdata %h on an access to %03h", apb_pslverr,
                                    apb_prdata, address));
    end
    if (!address_mapped(address)) begin
      if (error !== 1'b1) fail("pslverr", $sformatf("no error on unmapped address %03h", address));
    end else if (core_down_at_start && !rst_n) begin
      if (error !== 1'b1) begin
        fail("pslverr", $sformatf("no error on %03h while the core is in reset", address));
      end
    end else if (core_settled_at_start && rst_n && core_resets == resets_at_start) begin
      if (error !== 1'b0) begin
        fail("pslverr", $sformatf("error on %s of %03h with the core running",
                                  write ? "write" : "read", address));
      end
    end
    if (!write && error === 1'b1 && rdata !== 32'h0) begin
      fail("prdata", $sformatf("read of %03h ended in error with data %08h", address, rdata));
    end
  endtask

  // Keep the shadow after a write that took effect
  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    int surface;
    surface = int'(address[6:4]);
    if (address < 12'h080) begin
      case (address[3:2])
        2'd0: shadow_base[surface] = data;
        2'd1: shadow_pitch[surface] = data[11:0];
        2'd2: begin
          shadow_enable[surface] = data[0];
          shadow_format[surface] = data[5:4];
        end
        default: ;
      endcase
    end else if (address == REG_CTRL) begin
      shadow_ctrl = data[0];
    end else if (address == REG_STATUS && data[8]) begin
      error_surface_expected = 1'b0;
    end
  endfunction

  function automatic logic [31:0] shadow_read(logic [11:0] address);
    int surface;
    surface = int'(address[6:4]);
    if (address < 12'h080) begin
      case (address[3:2])
        2'd0: return shadow_base[surface];
        2'd1: return {20'h0, shadow_pitch[surface]};
        2'd2: return {26'h0, shadow_format[surface], 3'b000, shadow_enable[surface]};
        default: return 32'h0;
      endcase
    end
    if (address == REG_ID) return ID_VALUE;
    return 32'h0;
  endfunction

  // Write that must succeed; a reset-edge error is repeated
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error, cut;
    for (int attempt = 0; attempt < 20; attempt++) begin
      if (address == REG_CTRL && data[0]) begin
        enable_may_be_on = 1'b1;
      end
      apb_access(1'b1, address, data, unused, error, cut);
      if (!error && !cut) begin
        shadow_write(address, data);
        if (address == REG_CTRL && !data[0]) begin
          enable_may_be_on = 1'b0;
        end
        return;
      end
    end
    fail("apb write", $sformatf("write of %08h to %03h never succeeded", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error, cut;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_access(1'b0, address, 32'h0, data, error, cut);
      if (!error && !cut) return;
    end
    fail("apb read", $sformatf("read of %03h never succeeded", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] want, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (want & mask)) begin
      fail(what, $sformatf("register %03h reads %08h, expected %08h under mask %08h", address,
                           data, want, mask));
    end
  endtask

  // ------------------------------------------------------------------
  // Traffic helpers

  task automatic send_quad(bit op, int surface, int samples, int rate, int x, int y,
                           logic [31:0] coverage, int window = 0);
    beat_t beat;
    for (int b = 0; b < beats_of(samples); b++) begin
      beat.header = make_header(op, surface, samples, rate, x, y,
                                op ? coverage : 32'(stream.draw()));
      beat.data = stream.data();
      stream.fold(beat.header, beat.data);
      beat.last = (b == beats_of(samples) - 1);
      beat.beat = b;
      beat.window = window;
      send_queue.push_back(beat);
    end
  endtask

  // A random coverage that touches at least one lane group
  function automatic logic [31:0] random_coverage(int samples);
    logic [31:0] coverage;
    case (stream.range(3))
      0: coverage = full_coverage(samples);
      1: coverage = 32'(1) << stream.range(quad_values(samples) - 1);
      default: coverage = stream.draw() & full_coverage(samples);
    endcase
    if (coverage == 0) begin
      coverage = 32'h1;
    end
    return coverage;
  endfunction

  // Quad of a line by its place in the tile
  typedef struct {
    int surface;
    int samples;
    int rate;
    int tx;
    int ty;
  } line_t;

  function automatic line_t make_line(int surface, int samples, int rate, logic [22:0] tile);
    line_t line;
    line.surface = surface;
    line.samples = samples;
    line.rate = rate;
    line.tx = int'(tile[10:0]);
    line.ty = int'(tile[22:11]);
    return line;
  endfunction

  task automatic send_line_quad(bit op, line_t line, int qx, int qy, int window = 0,
                                logic [31:0] coverage = 32'h0);
    if (op && coverage == 0) begin
      coverage = random_coverage(line.samples);
    end
    send_quad(op, line.surface, line.samples, line.rate,
              line.tx * tile_width(line.samples) + qx, line.ty * tile_height(line.samples) + qy,
              coverage, window);
  endtask

  // Draw in separate steps, since simulators evaluate a call's arguments in different orders
  task automatic send_random_quad(bit op, line_t line, int window = 0);
    int qx, qy;
    qx = stream.range(tile_width(line.samples) - 1);
    qy = stream.range(tile_height(line.samples) - 1);
    send_line_quad(op, line, qx, qy, window);
  endtask

  // Every quad of a line, once
  task automatic send_whole_line(bit op, line_t line);
    for (int qy = 0; qy < tile_height(line.samples); qy++) begin
      for (int qx = 0; qx < tile_width(line.samples); qx++) begin
        send_line_quad(op, line, qx, qy, 0, op ? full_coverage(line.samples) : 32'h0);
      end
    end
  endtask

  // Tile of a slice and set; n picks among the tags that fit, with x and y in range
  function automatic logic [22:0] pick_tile(int slice, int set, int n);
    int found;
    found = 0;
    for (int tag = 0; tag < (1 << 18); tag++) begin
      if ((tag % SETS) == set && tag[7] == 1'b0) begin
        if (found == n) begin
          return {tag[19:0], slice[2:0]};
        end
        found++;
      end
    end
    return '0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // A slice whose fill has been due for 20 cycles, and stays due through the read, is busy.
  // A beat may wait in the spine behind a beat for a full slice and then counts in no STATUS
  // bit, so the rule applies only once dt_req_ready has been 1 for 20 cycles.
  task automatic read_status(output logic [31:0] status);
    bit busy [SLICES];
    longint taken [SLICES];
    for (int k = 0; k < SLICES; k++) begin
      busy[k] = fills_due[k].size() > 0 && cycle - fill_due_since[k] >= 20 && cycle - ready_since >= 20;
      taken[k] = fills_taken[k];
    end
    apb_read(REG_STATUS, status);
    for (int k = 0; k < SLICES; k++) begin
      if (busy[k] && fills_taken[k] == taken[k] && status[k] !== 1'b0) begin
        fail("STATUS", $sformatf("slice %0d reads idle while its miss of %08h waits (STATUS %08h)",
                                 k, fills_due[k][0], status));
      end
    end
  endtask

  // Wait until every beat went out, every read came back and L2 is quiet
  task automatic do_wait_quiet(string where, int limit = 4000);
    int waited;
    longint progress, last_progress;
    waited = 0;
    last_progress = -1;
    while (send_queue.size() > 0 || presenting || outstanding_reads() > 0 || !l2_idle()
           || l2_wr_valid === 1'b1) begin
      @(posedge clk);
      progress = beats_accepted + responses_checked + l2_reads + l2_writes + l2_beats;
      waited = (progress == last_progress) ? waited + 1 : 0;
      last_progress = progress;
      if (waited > limit) begin
        for (int k = 0; k < SLICES; k++) begin
          if (expected[k].size() > 0) begin
            note($sformatf("slice %0d: oldest unanswered read tag %s, line %08h, accepted at cycle %0d; %s",
                           k, tag_text(expected[k][0].tag), expected[k][0].address,
                           expected[k][0].cycle, due_text(k)));
          end
        end
        stuck("timeout", $sformatf("%s: %0d beats unsent, %0d reads unanswered, L2 %s, nothing moved for %0d cycles",
                                  where, send_queue.size(), outstanding_reads(),
                                  l2_idle() ? "idle" : "busy", limit));
        return;
      end
    end
  endtask

  // Quiet, and every slice reports idle
  task automatic do_wait_idle(string where);
    logic [31:0] status;
    do_wait_quiet(where);
    wait_cycles(16);
    for (int poll = 0; poll < 200; poll++) begin
      read_status(status);
      if (status[7:0] == 8'hFF) begin
        if (status[8] !== error_surface_expected) begin
          fail("STATUS", $sformatf("%s: ERR_SURFACE is %0b, expected %0b", where, status[8],
                                   error_surface_expected));
        end
        for (int k = 0; k < SLICES; k++) begin
          if (fills_due[k].size() > 0 || writes_due[k].size() > 0) begin
            fail("misses", $sformatf("%s: slices idle with %s", where, due_text(k)));
          end
        end
        return;
      end
      do_wait_quiet(where);
    end
    stuck("STATUS", $sformatf("%s: slices never all idle, STATUS %08h", where, status));
  endtask

  // Compare L2 with the scoreboard, line by line
  task automatic do_check_l2(string where);
    int lines, bad, shared;
    lines = 0;
    bad = 0;
    shared = 0;
    foreach (scoreboard[address]) begin
      logic [2047:0] have;
      if (line_shared.exists(address)) begin
        shared++;
        continue;
      end
      have = l2_line(address);
      lines++;
      if (have !== scoreboard[address]) begin
        for (int i = 0; i < 64; i++) begin
          if (have[32 * i +: 32] !== scoreboard[address][32 * i +: 32]) begin
            if (bad < 4) begin
              fail("L2 contents", $sformatf("%s: line %08h value %0d is %08h, expected %08h",
                                            where, address, i, have[32 * i +: 32],
                                            scoreboard[address][32 * i +: 32]));
            end
            bad++;
            break;
          end
        end
      end
    end
    note($sformatf("%s: %0d lines compared with L2, %0d differ%s", where, lines, bad,
                   shared > 0 ? $sformatf(", %0d shared lines judged by their write-backs alone", shared) : ""));
  endtask

  function automatic void check_flush_dues(string where);
    if (flush_dues.size() > 0) begin
      fail("flush", $sformatf("%s: DONE with %0d dirty lines not written back", where,
                              flush_dues.size()));
    end
    for (int k = 0; k < SLICES; k++) begin
      if (writes_due[k].size() > 0) begin
        fail("flush", $sformatf("%s: DONE with %s", where, due_text(k)));
      end
    end
  endfunction

  // Start a flush with the port held, so that the model flushes at the same place in the beats
  task automatic do_start_flush(bit running = 1'b0);
    drive_hold = 1'b1;
    while (presenting) @(posedge clk);
    if (!running) model_flush();
    apb_write(REG_FLUSH, 32'h1);
    drive_hold = 1'b0;
  endtask

  // Poll FLUSH until DONE; every write-back due must have reached L2 by then
  task automatic do_wait_flush_done(string where);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_FLUSH, value);
      if (value[1:0] == 2'b00 || value[1:0] == 2'b11) begin
        fail("FLUSH", $sformatf("%s: FLUSH reads %08h after a flush was started", where, value));
      end
      polls++;
      if (polls > 400) begin
        stuck("FLUSH", $sformatf("%s: flush never ended, FLUSH %08h", where, value));
        return;
      end
    end while (value[1:0] != 2'b10);
    check_flush_dues(where);
  endtask

  // Flush, wait for DONE, then check L2
  task automatic do_flush_and_check(string where);
    do_wait_quiet(where);
    do_start_flush();
    do_wait_flush_done(where);
    do_wait_quiet(where);
    do_check_l2(where);
  endtask

  // APB and step engines
  //
  // Each long task runs in one process of its own, called through a short handoff, since a task
  // is copied into every caller by Verilator and the copies made its C++ too large to compile.

  bit          apb_go = 1'b0;
  bit          apb_done = 1'b0;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_result_data = '0;
  bit          apb_result_error = 1'b0;
  bit          apb_result_cut = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit cut);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_done = 1'b0;
    apb_go = 1'b1;
    wait (apb_done);
    rdata = apb_result_data;
    error = apb_result_error;
    cut = apb_result_cut;
  endtask

  initial begin
    forever begin
      wait (apb_go);
      apb_go = 1'b0;
      apb_run(apb_request_write, apb_request_address, apb_request_data, apb_result_data,
              apb_result_error, apb_result_cut);
      apb_done = 1'b1;
    end
  end

  localparam int STEP_QUIET = 0;
  localparam int STEP_IDLE = 1;
  localparam int STEP_CHECK_L2 = 2;
  localparam int STEP_START_FLUSH = 3;
  localparam int STEP_FLUSH_DONE = 4;
  localparam int STEP_FLUSH_CHECK = 5;

  bit    step_go = 1'b0;
  bit    step_done = 1'b0;
  int    step_command = 0;
  string step_where = "";
  int    step_limit = 0;
  bit    step_running = 1'b0;

  task automatic run_step(int command, string where, int limit, bit running);
    step_command = command;
    step_where = where;
    step_limit = limit;
    step_running = running;
    step_done = 1'b0;
    step_go = 1'b1;
    wait (step_done);
  endtask

  task automatic wait_quiet(string where, int limit = 4000);
    run_step(STEP_QUIET, where, limit, 1'b0);
  endtask

  task automatic wait_idle(string where);
    run_step(STEP_IDLE, where, 0, 1'b0);
  endtask

  task automatic check_l2(string where);
    run_step(STEP_CHECK_L2, where, 0, 1'b0);
  endtask

  task automatic start_flush(bit running = 1'b0);
    run_step(STEP_START_FLUSH, "", 0, running);
  endtask

  task automatic wait_flush_done(string where);
    run_step(STEP_FLUSH_DONE, where, 0, 1'b0);
  endtask

  task automatic flush_and_check(string where);
    run_step(STEP_FLUSH_CHECK, where, 0, 1'b0);
  endtask

  initial begin
    forever begin
      wait (step_go);
      step_go = 1'b0;
      case (step_command)
        STEP_QUIET: do_wait_quiet(step_where, step_limit);
        STEP_IDLE: do_wait_idle(step_where);
        STEP_CHECK_L2: do_check_l2(step_where);
        STEP_START_FLUSH: do_start_flush(step_running);
        STEP_FLUSH_DONE: do_wait_flush_done(step_where);
        default: do_flush_and_check(step_where);
      endcase
      step_done = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Set-up

  function automatic void shadow_clear();
    for (int s = 0; s < SURFACES; s++) begin
      shadow_base[s] = '0;
      shadow_pitch[s] = '0;
      shadow_format[s] = '0;
      shadow_enable[s] = 1'b0;
    end
    shadow_ctrl = 1'b0;
    enable_may_be_on = 1'b0;
    error_surface_expected = 1'b0;
  endfunction

  // Surface s lies at 16M lines times s + 1; surface 7 wraps through 2^32
  function automatic logic [31:0] surface_base(int surface);
    if (surface == 7) return 32'hFFF0_0000 + 32'h123;
    return 32'h0100_0000 * 32'(surface + 1) + 32'(surface) * 32'h1357;
  endfunction

  task automatic set_surface(int surface, logic [31:0] base, logic [11:0] pitch, int format,
                             bit enable);
    apb_write(12'(16 * surface), base);
    apb_write(12'(16 * surface + 4), {20'h0, pitch});
    apb_write(12'(16 * surface + 8), {26'h0, 2'(format), 3'b000, enable});
  endtask

  task automatic setup(int surfaces = 4);
    logic [31:0] id;
    apb_read(REG_ID, id);
    if (id !== ID_VALUE) begin
      fail("ID", $sformatf("ID reads %08h, expected %08h", id, ID_VALUE));
    end
    for (int s = 0; s < surfaces; s++) begin
      set_surface(s, surface_base(s), 12'(1024 + 97 * s), (s + 1) % 4, 1'b1);
    end
    apb_write(REG_CTRL, 32'h1);
    wait_cycles(2);
    if (dt_req_ready !== 1'b1) begin
      fail("dt_req_ready", "ready is not 1 after CTRL.ENABLE was written");
    end
  endtask

  // Power-on reset of both domains
  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    shadow_clear();
    model_clear();
    repeat (APB_RESET_PCLK + 1) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    wait_cycles(RESET_SETTLE_EDGES + 1);
    checks_on = 1'b1;
    wait_cycles(100);
  endtask

  // Core reset alone: the partners reset with it and the cache contents are lost
  task automatic core_reset_pulse(int cycles);
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    core_resets++;
    dt_req_valid = 1'b0;
    dt_rsp_ready = 1'b0;
    l2_rreq_ready = 1'b0;
    l2_wr_ready = 1'b0;
    l2_rdata_valid = 1'b0;
    presenting = 1'b0;
    send_queue.delete();
    for (int k = 0; k < SLICES; k++) begin
      expected[k].delete();
    end
    l2_reset();
    scoreboard.delete();
    shadow_clear();
    model_clear();
    wait_cycles(cycles);
    @(negedge clk);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
  endtask

  // ------------------------------------------------------------------
  // Figures

  // Start the measurement windows afresh
  function automatic void clear_windows();
    for (int w = 0; w < 3; w++) begin
      window_beats[w] = 0;
      window_first_cycle[w] = 0;
      window_last_cycle[w] = 0;
      window_latency_max[w] = 0;
      window_latency_worst[w] = "none";
      window_stalls[w] = 0;
      window_first_stall[w] = 0.0;
      window_first_time[w] = 0.0;
      window_last_time[w] = 0.0;
      window_responses[w] = 0;
      window_first_response[w] = 0;
      window_last_response[w] = 0;
    end
  endfunction

  function automatic real window_rate(int window);
    longint span;
    span = window_last_cycle[window] - window_first_cycle[window] + 1;
    if (window_beats[window] == 0 || span <= 0) return 0.0;
    return real'(window_beats[window]) / real'(span);
  endfunction

  // ------------------------------------------------------------------
  // L2 traffic marks

  longint mark_reads = 0;
  longint mark_writes = 0;

  function automatic void mark_l2();
    mark_reads = l2_reads;
    mark_writes = l2_writes;
    l2_reads_of.delete();
    l2_writes_of.delete();
    read_cycle_of.delete();
    write_cycle_of.delete();
    burst_opened_of.delete();
    read_offered_of.delete();
    read_id_of.delete();
  endfunction

  function automatic void expect_l2(string what, longint reads, longint writes);
    if (l2_reads - mark_reads != reads || l2_writes - mark_writes != writes) begin
      fail("L2 traffic", $sformatf("%s: %0d line reads and %0d line writes, expected %0d and %0d",
                                   what, l2_reads - mark_reads, l2_writes - mark_writes, reads,
                                   writes));
    end
  endfunction

  function automatic int reads_of(logic [31:0] address);
    return l2_reads_of.exists(address) ? l2_reads_of[address] : 0;
  endfunction

  function automatic int writes_of(logic [31:0] address);
    return l2_writes_of.exists(address) ? l2_writes_of[address] : 0;
  endfunction

  function automatic logic [31:0] address_of(line_t line);
    return line_address(line.surface, line.tx, line.ty);
  endfunction

  // Keep a few beats queued until told to stop
  bit traffic_on = 1'b0;
  bit traffic_writes = 1'b1;
  line_t traffic_lines [$];

  task automatic background_traffic();
    while (traffic_on) begin
      if (send_queue.size() < 6 && rst_n && traffic_lines.size() > 0) begin
        send_random_quad(traffic_writes && ($urandom_range(1) == 1),
                         traffic_lines[$urandom_range(traffic_lines.size() - 1)]);
      end
      @(posedge clk);
    end
  endtask

  // A pool of lines spread over slices and sets, with up to tags lines a set
  function automatic void fill_pool(ref line_t pool [$], input int count, input int surfaces,
                                    input int tags, input int tag_offset, input int sets = 0);
    for (int i = 0; i < count; i++) begin
      int slice, set;
      slice = $urandom_range(SLICES - 1);
      set = $urandom_range(((sets > 0) ? sets : SETS) - 1);
      pool.push_back(make_line($urandom_range(surfaces - 1), $urandom_range(3),
                               $urandom_range(3),
                               pick_tile(slice, set, tag_offset + $urandom_range(tags - 1))));
    end
  endfunction

  // Six lines for each of two sets in two slices, so that the replacement tree picks victims
  function automatic void conflict_pool(ref line_t pool [$], input int surfaces, input int tag_offset);
    int first;
    first = $urandom_range(SLICES - 1);
    for (int k = 0; k < 2; k++) begin
      for (int set = 0; set < 2; set++) begin
        for (int n = 0; n < 6; n++) begin
          pool.push_back(make_line($urandom_range(surfaces - 1), $urandom_range(3), $urandom_range(3),
                                   pick_tile((first + 3 * k) % SLICES, (set * 5) % SETS,
                                             tag_offset + n)));
        end
      end
    end
  endfunction

  // Another rate or sample count for the same region
  function automatic line_t reshaped(line_t line);
    line_t other;
    other = line;
    if ($urandom_range(1) == 1) begin
      other.rate = (line.rate + $urandom_range(3, 1)) % 4;
    end else begin
      other.samples = (line.samples + $urandom_range(3, 1)) % 4;
    end
    return other;
  endfunction

  // ------------------------------------------------------------------
  // Tests

  // Sustained hits over every slice, then over one slice
  task automatic test_workload();
    line_t mixed [$];
    line_t single [$];
    real mixed_rate, single_rate, rate;
    int latency, loaded, pick;
    bit write;
    longint reads_before;
    setup(4);
    stream.start(workload_seed);
    for (int k = 0; k < SLICES; k++) begin
      for (int j = 0; j < 4; j++) begin
        mixed.push_back(make_line(j, (k + j) % 4, (k + 2 * j) % 4, pick_tile(k, j % SETS, 0)));
      end
    end
    for (int i = 0; i < 8; i++) begin
      single.push_back(make_line(i % 4, 2, i % 4, pick_tile(5, (4 + i) % SETS, 1)));
    end
    note("warming 32 lines over every slice and 8 lines of slice 5");
    foreach (mixed[i]) send_whole_line(1'b0, mixed[i]);
    foreach (single[i]) send_whole_line(1'b0, single[i]);
    wait_idle("warm-up");

    // Hit latency as specified: a hit that meets no other response on its way back
    note("single read hits, one slice at a time");
    latency = 0;
    for (int k = 0; k < SLICES; k++) begin
      for (int j = 0; j < 4; j++) begin
        int earlier;
        earlier = latency_max;
        latency_max = 0;
        send_line_quad(1'b0, mixed[4 * k + j], 0, 0);
        wait_quiet("single read hit");
        if (j == 0) note($sformatf("slice %0d: read hit answered in %0d cycles", k, latency_max));
        if (latency_max > latency) latency = latency_max;
        if (earlier > latency_max) latency_max = earlier;
      end
    end

    note("hit stream: 1,200 beats over every slice, then 600 beats to slice 5");
    reads_before = l2_reads;
    while (send_queue.size() < 1200) begin
      write = stream.range(3) == 0;
      pick = stream.range(mixed.size() - 1);
      send_random_quad(write, mixed[pick], 1);
    end
    while (send_queue.size() < 1800) begin
      write = stream.range(3) == 0;
      pick = stream.range(single.size() - 1);
      send_random_quad(write, single[pick], 2);
    end
    note($sformatf("stream of workload seed %0d, digest %08h", workload_seed, stream.digest));
    wait_idle("hit stream");
    if (l2_reads != reads_before) begin
      fail("hit stream", $sformatf("%0d line fills during a stream of hits", l2_reads - reads_before));
    end

    mixed_rate = window_rate(1);
    single_rate = window_rate(2);
    rate = (mixed_rate < single_rate) ? mixed_rate : single_rate;
    loaded = (window_latency_max[1] > window_latency_max[2]) ? window_latency_max[1]
                                                              : window_latency_max[2];
    note($sformatf("every slice: %0d beats in %0d cycles; slice 5: %0d beats in %0d cycles",
                   window_beats[1], window_last_cycle[1] - window_first_cycle[1] + 1,
                   window_beats[2], window_last_cycle[2] - window_first_cycle[2] + 1));
    $display("FIGURE hit_beats_per_cycle %0.3f", rate);
    $display("FIGURE hit_latency_cycles %0d", latency);
    $display("FIGURE hit_latency_workload_cycles %0d", loaded);
    $display("FIGURE workload_start_ns %0.3f", window_first_time[1]);
    $display("FIGURE workload_end_ns %0.3f", window_last_time[1]);
    for (int w = 1; w <= 2; w++) begin
      note($sformatf("%s: dt_req_ready low in %0d cycles of the stream%s; slowest read %0d cycles, %s",
                     w == 1 ? "every slice" : "slice 5", window_stalls[w],
                     window_stalls[w] > 0 ? $sformatf(", first at %0.3f ns", window_first_stall[w]) : "",
                     window_latency_max[w], window_latency_worst[w]));
    end
    if (rate < 1.0) begin
      fail("throughput", $sformatf("hits sustain %0.3f beats a cycle (every slice %0.3f, one slice %0.3f)",
                                   rate, mixed_rate, single_rate));
    end
    if (latency > 13) begin
      fail("latency", $sformatf("read hit latency %0d cycles, more than 13", latency));
    end
    flush_and_check("after the workload");
  endtask

  // Read hits over every slice at one beat a cycle, first reads alone, then a quarter writes
  // The slowest read of both streams is the loaded hit latency. The run judges the data and the
  // acceptance of every beat, and leaves the latency to the goal.
  task automatic test_sustained();
    line_t lines [$];
    int writes_left, worst;
    string names [3];
    setup(4);
    clear_windows();
    stream.start(workload_seed);
    names[1] = "reads only";
    names[2] = "a quarter writes";

    // Warm four one-beat lines in every slice
    for (int k = 0; k < SLICES; k++) begin
      for (int j = 0; j < 4; j++) begin
        lines.push_back(make_line(j, (k + j) % 3, (k + 2 * j) % 4, pick_tile(k, j % SETS, 0)));
      end
    end
    note("warming 4 lines in every slice");
    foreach (lines[i]) send_whole_line(1'b0, lines[i]);
    wait_idle("warm-up");

    for (int w = 1; w <= 2; w++) begin
      note($sformatf("stream %0d: 2,000 hits over every slice, %s, dt_rsp_ready held at 1", w,
                     names[w]));
      writes_left = (w == 2) ? 500 : 0;
      for (int i = 0; i < 2000; i++) begin
        bit write;
        int pick;
        write = stream.range(1999 - i) < writes_left;
        if (write) writes_left--;
        pick = stream.range(lines.size() - 1);
        send_random_quad(write, lines[pick], w);
      end
      wait_idle($sformatf("stream %0d", w));
      note($sformatf("stream %0d: %0d beats in %0d cycles, dt_req_ready low in %0d cycles, %0d reads answered; slowest read %0d cycles, %s",
                     w, window_beats[w], window_last_cycle[w] - window_first_cycle[w] + 1,
                     window_stalls[w], window_responses[w], window_latency_max[w],
                     window_latency_worst[w]));
      if (window_beats[w] != 2000 || window_stalls[w] != 0
          || window_last_cycle[w] - window_first_cycle[w] + 1 != 2000) begin
        fail("sustained", $sformatf("stream %0d (%s): %0d beats accepted over %0d cycles with %0d stalls, expected 2,000 in 2,000 consecutive cycles",
                                    w, names[w], window_beats[w],
                                    window_last_cycle[w] - window_first_cycle[w] + 1,
                                    window_stalls[w]));
      end
    end
    if (window_responses[1] != 2000 || window_responses[2] != 1500) begin
      fail("sustained", $sformatf("%0d and %0d reads answered, expected 2,000 and 1,500",
                                  window_responses[1], window_responses[2]));
    end

    worst = (window_latency_max[1] > window_latency_max[2]) ? window_latency_max[1]
                                                            : window_latency_max[2];
    $display("FIGURE hit_latency_loaded_cycles %0d", worst);
    $display("FIGURE hit_latency_loaded_reads_cycles %0d", window_latency_max[1]);
    $display("FIGURE hit_latency_loaded_mixed_cycles %0d", window_latency_max[2]);
    flush_and_check("after the sustained streams");
  endtask

  // Worst move found for each row: the target slice and the slices of the last beats before it
  // A search over those beats (tb/phase_search.py) found them on the RTL of commit bcd7adf, where
  // each loses cycles after the move with no stall before it. Another phase can be tried with
  // +throughput_slice=K and +phase=DIGITS.
  function automatic int worst_slice(int row);
    case (row)
      0: return 0;
      1: return 2;
      2: return 4;
      default: return 7;
    endcase
  endfunction

  function automatic string worst_phase(int row);
    case (row)
      0: return "65540064721611716104716167360";
      1: return "7723765327721363241577167632223222125203772222173";
      2: return "766676666535";
      default: return "621020550000352416066";
    endcase
  endfunction

  // Read hits over every slice, round robin, then the phase, then a stream to one slice of the row
  task automatic test_throughput_row(int row);
    line_t lines [SLICES][$];
    string phase;
    int target, span;
    real lead_rate, rate;
    setup(4);
    clear_windows();
    stream.start(workload_seed);
    target = worst_slice(row);
    phase = worst_phase(row);
    void'($value$plusargs("throughput_slice=%d", target));
    void'($value$plusargs("phase=%s", phase));
    if (target / 2 != row) fail("bench", $sformatf("slice %0d is not in row %0d", target, row));
    foreach (phase[i]) begin
      if (phase[i] < "0" || phase[i] > "7") fail("bench", $sformatf("phase %s names no slice", phase));
    end

    // One-beat quads only, so that every beat takes one cycle
    for (int k = 0; k < SLICES; k++) begin
      for (int j = 0; j < 4; j++) begin
        lines[k].push_back(make_line(j, (k + j) % 3, (k + 2 * j) % 4, pick_tile(k, j % SETS, 0)));
      end
    end
    note($sformatf("warming 4 lines in every slice; the stream moves to slice %0d after %s", target,
                   phase.len() > 0 ? $sformatf("slices %s", phase) : "the round robin"));
    for (int k = 0; k < SLICES; k++) begin
      for (int j = 0; j < 4; j++) send_whole_line(1'b0, lines[k][j]);
    end
    wait_idle("warm-up");

    for (int i = 0; i < 64; i++) send_random_quad(1'b0, lines[i % SLICES][stream.range(3)], 1);
    foreach (phase[i]) send_random_quad(1'b0, lines[phase[i] - "0"][stream.range(3)], 1);
    for (int i = 0; i < 200; i++) send_random_quad(1'b0, lines[target][stream.range(3)], 2);
    wait_idle("hit stream");

    // Count the stream after the move from the last beat before it, so that a stall at the
    // move counts too
    lead_rate = window_rate(1);
    span = int'(window_last_cycle[2] - window_last_cycle[1]);
    rate = real'(window_beats[2]) / real'(span);
    note($sformatf("every slice: %0d beats in %0d cycles, dt_req_ready low in %0d cycles",
                   window_beats[1], window_last_cycle[1] - window_first_cycle[1] + 1,
                   window_stalls[1]));
    note($sformatf("slice %0d: %0d beats in %0d cycles after the move, dt_req_ready low in %0d cycles%s",
                   target, window_beats[2], span, window_stalls[2],
                   window_stalls[2] > 0 ? $sformatf(", first at %0.3f ns", window_first_stall[2]) : ""));
    $display("FIGURE row_hit_beats_per_cycle %0.3f", (lead_rate < rate) ? lead_rate : rate);
    if (lead_rate < 1.0) begin
      fail("throughput", $sformatf("hits over every slice sustain %0.3f beats a cycle before the move",
                                   lead_rate));
    end
    if (rate < 1.0) begin
      fail("throughput", $sformatf("hits to slice %0d of row %0d sustain %0.3f beats a cycle after the move",
                                   target, row, rate));
    end
    flush_and_check("after the move");
  endtask

  // Wait until a slice's line read has reached L2, which then holds the fill while told to
  task automatic wait_fill_taken(int slice);
    for (int i = 0; i < 200 && !pending_valid[slice]; i++) @(posedge clk);
    if (!pending_valid[slice]) begin
      fail("bench", $sformatf("slice %0d sent no line read within 200 cycles", slice));
    end
  endtask

  // Grants of the return merges to a slice that owes reads and to a slice whose hits are due
  // Slice 6 sends the hits queued behind its held fill while no read of row 3 is due, so every
  // grant of the row 3 merge goes to slice 6, the one slice that owes, and the hits leave at one
  // beat a cycle. Slice 5 owes a read whose fill is held while hits stream to slice 4, whose
  // hits are due and go first, so the stream keeps one beat a cycle.
  task automatic return_grants();
    line_t warm, cold, near;
    line_t lines [$];
    longint span, stream_span;
    real burst_rate, stream_rate, response_rate;
    clear_windows();

    // Hits of row 3 behind a held fill
    warm = make_line(0, 2, 0, pick_tile(6, 1, 0));
    cold = make_line(1, 2, 0, pick_tile(6, 3, 0));
    note("warming a line of slice 6");
    send_whole_line(1'b0, warm);
    wait_idle("slice 6 warm-up");

    note("slice 6: a miss with its fill held, then 7 read hits behind it");
    rdata_hold[6] = 1'b1;
    send_line_quad(1'b0, cold, 0, 0);
    for (int i = 0; i < 7; i++) send_random_quad(1'b0, warm, 1);
    wait_fill_taken(6);
    wait_cycles(40);
    if (send_queue.size() > 0 || presenting || window_beats[1] != 7 || window_responses[1] != 0) begin
      fail("bench", $sformatf("slice 6 took %0d of 7 hits and answered %0d before its fill",
                              window_beats[1], window_responses[1]));
    end
    rdata_hold[6] = 1'b0;
    wait_idle("slice 6 hits after the fill");
    span = window_last_response[1] - window_first_response[1] + 1;
    burst_rate = real'(window_responses[1]) / real'(span);
    note($sformatf("slice 6: %0d hits answered in %0d cycles after the fill", window_responses[1], span));

    // Stream to slice 4 beside a held fill of slice 5
    near = make_line(1, 2, 0, pick_tile(5, 3, 0));
    for (int j = 0; j < 4; j++) begin
      lines.push_back(make_line(j, (4 + j) % 3, (4 + 2 * j) % 4, pick_tile(4, j % SETS, 0)));
    end
    note("warming 4 lines of slice 4");
    foreach (lines[j]) send_whole_line(1'b0, lines[j]);
    wait_idle("slice 4 warm-up");

    note("slice 5: a miss with its fill held; 200 read hits to slice 4 meanwhile");
    rdata_hold[5] = 1'b1;
    send_line_quad(1'b0, near, 0, 0);
    wait_fill_taken(5);
    for (int i = 0; i < 200; i++) send_random_quad(1'b0, lines[stream.range(3)], 2);
    for (int i = 0; i < 4000 && (send_queue.size() > 0 || presenting || expected[4].size() > 0); i++) begin
      @(posedge clk);
    end
    if (send_queue.size() > 0 || expected[4].size() > 0 || !pending_valid[5] || expected[5].size() != 1) begin
      fail("bench", $sformatf("slice 4 stream unfinished (%0d beats unsent, %0d reads open) or slice 5 no longer waiting",
                              send_queue.size(), expected[4].size()));
    end
    rdata_hold[5] = 1'b0;
    wait_idle("slice 4 stream");
    stream_rate = window_rate(2);
    stream_span = window_last_response[2] - window_first_response[2] + 1;
    response_rate = real'(window_responses[2]) / real'(stream_span);
    note($sformatf("slice 4: %0d beats in %0d cycles, dt_req_ready low in %0d cycles; %0d responses in %0d cycles",
                   window_beats[2], window_last_cycle[2] - window_first_cycle[2] + 1, window_stalls[2],
                   window_responses[2], stream_span));

    $display("FIGURE owed_hits_beats_per_cycle %0.3f", burst_rate);
    $display("FIGURE due_hits_beats_per_cycle %0.3f", (stream_rate < response_rate) ? stream_rate : response_rate);
    if (burst_rate < 1.0) begin
      fail("return grants", $sformatf("slice 6 answered the 7 hits behind its fill in %0d cycles, not 7",
                                      span));
    end
    if (stream_rate < 1.0 || response_rate < 1.0) begin
      fail("return grants", $sformatf("hits to slice 4 beside slice 5's held fill sustain %0.3f beats a cycle at dt_req and %0.3f at dt_rsp",
                                      stream_rate, response_rate));
    end
    flush_and_check("after the return grants");
  endtask

  task automatic test_return_grants();
    setup(4);
    return_grants();
  endtask

  // Shares of the row 2 merge under a backlog of both its slices
  // Reads to slices 4 and 5 queue while dt_rsp_ready is held low. Once it rises, both slices
  // hold a response at the merge in every cycle, no read of theirs is due and row 3 is quiet,
  // so the round robin gives them alternate grants until one has answered every read.
  task automatic return_shares();
    line_t lines [2][$];
    int count [2];
    int lead, longest_lead, reads;
    string order;
    clear_windows();
    reads = 10;
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 4; j++) begin
        lines[s].push_back(make_line(j, (s + j) % 3, (s + 2 * j) % 4, pick_tile(4 + s, j % SETS, 5)));
      end
    end
    note("warming 4 lines in each of slices 4 and 5");
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 4; j++) send_whole_line(1'b0, lines[s][j]);
    end
    wait_idle("row 2 warm-up");

    note($sformatf("%0d read hits to each of slices 4 and 5 with dt_rsp_ready held low", reads));
    set_pattern(CH_RSP, 100, 1);
    for (int i = 0; i < 2 * reads; i++) send_random_quad(1'b0, lines[i % 2][stream.range(3)], 1);
    for (int i = 0; i < 400 && (send_queue.size() > 0 || presenting); i++) @(posedge clk);
    wait_cycles(40);
    if (send_queue.size() > 0 || presenting || window_responses[1] != 0) begin
      fail("bench", $sformatf("slices 4 and 5 took %0d of %0d reads and answered %0d with dt_rsp_ready low",
                              window_beats[1], 2 * reads, window_responses[1]));
    end

    share_order.delete();
    share_watch = 1'b1;
    set_pattern(CH_RSP, 0, 1);
    wait_quiet("row 2 backlog");
    share_watch = 1'b0;

    // Follow the lead of one slice over the other while both still had reads to answer
    count[0] = 0;
    count[1] = 0;
    longest_lead = 0;
    order = "";
    foreach (share_order[i]) begin
      order = {order, $sformatf("%0d", share_order[i])};
      if (share_order[i] != 4 && share_order[i] != 5) begin
        fail("bench", $sformatf("slice %0d answered during the row 2 backlog", share_order[i]));
        continue;
      end
      count[share_order[i] - 4]++;
      if (count[0] < reads && count[1] < reads) begin
        lead = (count[0] > count[1]) ? count[0] - count[1] : count[1] - count[0];
        if (lead > longest_lead) longest_lead = lead;
      end
    end
    note($sformatf("responses in the order of slices %s", order));
    $display("FIGURE row2_share_lead %0d", longest_lead);
    if (count[0] != reads || count[1] != reads) begin
      fail("return shares", $sformatf("slices 4 and 5 answered %0d and %0d of %0d reads each",
                                      count[0], count[1], reads));
    end
    if (longest_lead > 1) begin
      fail("return shares", $sformatf("one row 2 slice led the other by %0d responses while both had reads to answer",
                                      longest_lead));
    end
    flush_and_check("after the return shares");
  endtask

  task automatic test_return_shares();
    setup(4);
    return_shares();
  endtask

  // Cycles of dt_rsp while a backlog drains and a stream follows it
  bit     drain_watch = 1'b0;
  longint drain_idle [$];
  longint drain_taken [$];

  always @(posedge clk) begin
    if (drain_watch && rst_n) begin
      if (dt_rsp_valid !== 1'b1) begin
        drain_idle.push_back(cycle);
      end else if (dt_rsp_ready) begin
        drain_taken.push_back(cycle);
      end
    end
  end

  line_t split_lines [SLICES][$];

  // Hits to a pair of slices behind a backlog of reads to the same pair
  // Reads queue with dt_rsp_ready low until dt_req stalls. Once dt_rsp_ready rises, 300 hits
  // follow in the order first, first, second, and dt_rsp must carry a beat in every cycle from
  // the backlog's last response to the stream's last.
  task automatic backlog_split(int first, int second);
    int slices [2];
    int issued, still, idle, beats, early;
    longint start, finish, span, reads_before;
    real rate;
    string pair;
    slices[0] = first;
    slices[1] = second;
    pair = $sformatf("slices %0d and %0d", first, second);
    clear_windows();
    reads_before = l2_reads;

    // Queue reads one at a time until the port holds one back
    note($sformatf("%s: read hits in turn with dt_rsp_ready held low until dt_req stalls", pair));
    set_pattern(CH_RSP, 100, 1);
    wait_cycles(2);
    issued = 0;
    still = 0;
    while (still < 20 && issued < 64) begin
      if (send_queue.size() == 0) begin
        send_random_quad(1'b0, split_lines[slices[issued % 2]][stream.range(3)], 1);
        issued++;
      end
      @(posedge clk);
      still = (presenting && dt_req_ready !== 1'b1) ? still + 1 : 0;
    end
    if (still < 20 || window_responses[1] != 0) begin
      fail("bench", $sformatf("%s: dt_req took %0d of %0d reads without stalling, %0d answered with dt_rsp_ready low",
                              pair, window_beats[1], issued, window_responses[1]));
    end
    note($sformatf("%s: dt_req stalled after %0d reads, one more waiting at the port",
                   pair, window_beats[1]));

    // Release dt_rsp and stream the hits behind the backlog
    note($sformatf("%s: dt_rsp_ready raised, 300 read hits to slices %0d, %0d, %0d and so on",
                   pair, first, first, second));
    drain_idle.delete();
    drain_taken.delete();
    drain_watch = 1'b1;
    set_pattern(CH_RSP, 0, 1);
    for (int i = 0; i < 300; i++) begin
      send_random_quad(1'b0, split_lines[slices[(i % 3 == 2) ? 1 : 0]][stream.range(3)], 2);
    end
    wait_quiet(pair);
    drain_watch = 1'b0;

    // Count the beats from the backlog's last response to the stream's last
    start = window_last_response[1];
    finish = window_last_response[2];
    span = finish - start;
    idle = 0;
    beats = 0;
    foreach (drain_idle[i]) begin
      if (drain_idle[i] > start && drain_idle[i] < finish) idle++;
    end
    foreach (drain_taken[i]) begin
      if (drain_taken[i] > start && drain_taken[i] <= finish) beats++;
    end
    early = int'(window_responses[2]) - beats;
    rate = (span > 0) ? real'(beats) / real'(span) : 0.0;
    note($sformatf("%s: %0d backlog reads answered, the last at cycle %0d; %0d stream responses in the %0d cycles after it, dt_rsp idle in %0d; %0d answered earlier; dt_req_ready low in %0d cycles of the stream",
                   pair, window_responses[1], start, beats, span, idle, early, window_stalls[2]));
    $display("FIGURE split_rsp_beats_per_cycle_%0d_%0d %0.3f", first, second, rate);

    if (window_beats[2] != 300 || window_responses[2] != 300 || window_responses[1] != window_beats[1]) begin
      fail("bench", $sformatf("%s: %0d of %0d backlog reads and %0d of 300 stream reads answered, %0d stream beats taken",
                              pair, window_responses[1], window_beats[1], window_responses[2],
                              window_beats[2]));
    end
    if (span <= 0 || beats + idle != span) begin
      fail("bench", $sformatf("%s: window from cycle %0d to %0d holds %0d beats and %0d idle cycles",
                              pair, start, finish, beats, idle));
    end
    if (l2_reads != reads_before) begin
      fail("bench", $sformatf("%s: %0d line fills during a stream of hits", pair,
                              l2_reads - reads_before));
    end
    if (idle > 0) begin
      fail("backlog split", $sformatf("%s: %0.3f beats a cycle at dt_rsp behind the backlog, idle in %0d of the %0d cycles from its last response to the stream's last",
                                      pair, rate, idle, span));
    end
    wait_idle(pair);
  endtask

  // Each return merge, and the output buffer with both rows 0 and 1
  task automatic test_backlog_split();
    setup(4);
    stream.start(workload_seed);
    for (int k = 0; k < SLICES; k++) begin
      split_lines[k].delete();
      for (int j = 0; j < 4; j++) begin
        split_lines[k].push_back(make_line(j, (k + j) % 3, (k + 2 * j) % 4, pick_tile(k, j % SETS, 0)));
      end
    end
    note("warming 4 lines in every slice");
    for (int k = 0; k < SLICES; k++) begin
      for (int j = 0; j < 4; j++) send_whole_line(1'b0, split_lines[k][j]);
    end
    wait_idle("warm-up");

    backlog_split(6, 7);
    backlog_split(4, 5);
    backlog_split(0, 1);
    backlog_split(0, 2);
    flush_and_check("after the backlog splits");
  endtask

  // Clocks running, no requests
  task automatic test_idle();
    line_t lines [$];
    realtime start_time;
    setup(4);
    wait_cycles(200);
    start_time = $realtime;
    $display("FIGURE idle_start_ns %0.3f", start_time);
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      if (dt_rsp_valid !== 1'b0 || l2_rreq_valid !== 1'b0 || l2_wr_valid !== 1'b0) begin
        fail("idle", "an output is valid with no request given");
      end
      if (dt_req_ready !== 1'b1 || l2_rdata_ready !== 1'b1) begin
        fail("idle", "dt_req_ready or l2_rdata_ready is low with nothing to do");
      end
    end
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    apb_expect(REG_STATUS, 32'h1FF, 32'h0FF, "STATUS after idle");
    note("traffic after the idle stretch");
    fill_pool(lines, 16, 4, 2, 0);
    for (int i = 0; i < 200; i++) begin
      send_random_quad($urandom_range(1) == 1, lines[$urandom_range(lines.size() - 1)]);
    end
    wait_idle("after idle");
    flush_and_check("after idle");
  endtask

  // Clean and dirty victims, format misses, 8x quads and overwrites
  task automatic test_misses();
    line_t clean [5];
    line_t dirty [5];
    line_t line, other;
    logic [31:0] victim_addresses [$];
    bit found;
    setup(4);

    note("clean victims in slice 2");
    for (int n = 0; n < 5; n++) clean[n] = make_line(0, 2, 0, pick_tile(2, 5 % SETS, n));
    mark_l2();
    for (int n = 0; n < 4; n++) send_random_quad(1'b0, clean[n]);
    wait_idle("four reads into one set");
    expect_l2("four reads into one set", 4, 0);
    mark_l2();
    send_random_quad(1'b0, clean[4]);
    wait_idle("fifth read into the set");
    expect_l2("fifth read into the set", 1, 0);
    mark_l2();
    for (int n = 0; n < 5; n++) send_whole_line(1'b0, clean[n]);
    wait_idle("clean lines read again");
    if (l2_writes != mark_writes) fail("L2 traffic", "a clean victim was written back");

    note("dirty victims in slice 6");
    for (int n = 0; n < 5; n++) dirty[n] = make_line(1, 0, 2, pick_tile(6, 7 % SETS, n));
    mark_l2();
    for (int n = 0; n < 4; n++) send_random_quad(1'b1, dirty[n]);
    wait_idle("four writes into one set");
    expect_l2("four write misses into one set", 4, 0);
    mark_l2();
    send_random_quad(1'b1, dirty[4]);
    wait_idle("fifth write into the set");
    expect_l2("fifth write miss into the set", 1, 1);
    found = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (writes_of(address_of(dirty[n])) == 1) found = 1'b1;
    end
    if (!found) fail("L2 traffic", "the dirty victim written back is none of the set's lines");
    for (int n = 0; n < 5; n++) send_whole_line(1'b0, dirty[n]);
    wait_idle("dirty lines read again");

    note("overwrites of the same samples");
    line = make_line(2, 2, 1, pick_tile(3, 2 % SETS, 0));
    for (int i = 0; i < 4; i++) begin
      send_line_quad(1'b1, line, 1, 0, 0, full_coverage(2));
      send_line_quad(1'b1, line, 1, 0, 0, 32'h0000_0F0F);
      send_line_quad(1'b0, line, 1, 0);
      send_line_quad(1'b1, line, 1, 0, 0, 32'h0000_8421);
      send_line_quad(1'b0, line, 1, 0);
    end
    wait_idle("overwrites");

    note("format misses by rate at every sample count");
    for (int samples = 0; samples < 4; samples++) begin
      line = make_line(3, samples, 0, pick_tile(samples + 1, (samples + 3) % SETS, 2));
      send_whole_line(1'b1, line);
      wait_idle("line written at rate 0");
      for (int step = 1; step <= 4; step++) begin
        other = line;
        other.rate = step % 4;
        mark_l2();
        send_whole_line(step % 2 == 1 ? 1'b0 : 1'b1, other);
        wait_idle("rate change");
        expect_l2($sformatf("samples %0d, rate %0d after %0d", samples, other.rate, line.rate), 1,
                  (step % 2 == 1) ? 1 : 0);
        line = other;
      end
    end

    note("format misses by sample count");
    line = make_line(1, 2, 3, pick_tile(4, 1 % SETS, 3));
    send_whole_line(1'b1, line);
    for (int step = 0; step < 6; step++) begin
      other = line;
      other.samples = (line.samples + 1 + step % 3) % 4;
      send_random_quad(step % 2 == 1, other);
      send_random_quad(1'b0, other);
      line = other;
    end
    wait_idle("sample-count changes");

    note("8x quads");
    for (int n = 0; n < 6; n++) begin
      line = make_line(n % 4, 3, n % 4, pick_tile(n, (n + 5) % SETS, 4));
      for (int i = 0; i < 4; i++) begin
        send_line_quad(1'b1, line, i % 2, 0, 0, random_coverage(3));
        send_line_quad(1'b0, line, (i + 1) % 2, 0);
        send_line_quad(1'b0, line, i % 2, 0);
      end
    end
    wait_idle("8x quads");
    flush_and_check("end of misses");

    // Run the return merges' grant and share checks in sign-off's bench too
    return_grants();
    return_shares();
  endtask

  // Four quads of a line that between them reach every row
  task automatic send_line_rows(line_t line);
    if (line.samples >= 2) begin
      send_whole_line(1'b0, line);
    end else begin
      for (int i = 0; i < 4; i++) begin
        send_line_quad(1'b0, line, (line.samples == 0) ? i : (2 * i) % 4,
                       (line.samples == 0) ? i : i / 2, 1);
      end
    end
  endtask

  // Every way of every set in every slice, in two passes of opposite write parity: fills by
  // write and by read miss, hits in a shuffled order, four conflict misses a set, then a flush
  task automatic test_lines();
    line_t lines [$];
    line_t conflicts [$];
    bit written [$];
    int order [$];
    int dirty_lines;
    setup(SURFACES);
    for (int pass = 0; pass < 2; pass++) begin
      lines.delete();
      conflicts.delete();
      written.delete();
      order.delete();
      dirty_lines = 0;
      for (int n = 0; n < 4; n++) begin
        for (int set = 0; set < SETS; set++) begin
          for (int k = 0; k < SLICES; k++) begin
            lines.push_back(make_line(4 * pass + n, (n + set + pass) % 4, (n + set + k + pass) % 4,
                                      pick_tile(k, set, n)));
            written.push_back((n + set + k + pass) % 2 == 0);
            conflicts.push_back(make_line(4 * pass + (n + 1) % 4, (n + set + k) % 4,
                                          (n + 2 * set + pass) % 4, pick_tile(k, set, 4 + n)));
            if ((n + set + k + pass) % 2 == 0) dirty_lines++;
          end
        end
      end

      // Fill every way
      note($sformatf("pass %0d: write and read misses into all %0d lines of every slice", pass,
                     LINES));
      mark_l2();
      foreach (lines[i]) begin
        if (written[i]) send_random_quad(1'b1, lines[i]);
        else send_random_quad(1'b0, lines[i]);
      end
      wait_idle("filling every line");
      expect_l2("filling every line", LINES * SLICES, 0);

      // Hit every line again, written lines by writes only and the others by reads only
      note($sformatf("pass %0d: hits on every line in a shuffled order", pass));
      foreach (lines[i]) order.push_back(i);
      order.shuffle();
      mark_l2();
      foreach (order[i]) begin
        if (written[order[i]]) begin
          send_random_quad(1'b1, lines[order[i]]);
          send_random_quad(1'b1, lines[order[i]]);
        end else begin
          send_line_rows(lines[order[i]]);
        end
      end
      wait_idle("hits on every line");
      expect_l2("hits on every line", 0, 0);
      note($sformatf("slowest read hit so far %0d cycles, %s", window_latency_max[1],
                     window_latency_worst[1]));

      // Four read misses into every full set evict each way once, by the trees
      note($sformatf("pass %0d: four conflict misses into every set of every slice", pass));
      mark_l2();
      foreach (conflicts[i]) send_random_quad(1'b0, conflicts[i]);
      wait_idle("conflict misses");
      expect_l2("conflict misses", LINES * SLICES, dirty_lines);

      // The refills are clean, so the flush must write nothing back
      foreach (conflicts[i]) send_random_quad(1'b0, conflicts[i]);
      mark_l2();
      flush_and_check($sformatf("pass %0d flushed", pass));
      expect_l2("flush of clean refills", 0, 0);
    end

    // Fill every way of the last set with writes, so that each walk ends on a write-back
    note("dirty lines in every way of the last set of every slice, then a flush");
    mark_l2();
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < SLICES; k++) begin
        send_random_quad(1'b1, lines[(n * SETS + SETS - 1) * SLICES + k]);
      end
    end
    flush_and_check("last sets flushed");
    expect_l2("last sets flushed", 4 * SLICES, 4 * SLICES);

    // Run row 1's throughput measurement in sign-off's bench too
    test_throughput_row(1);
  endtask

  // Random readies, held low for long stretches
  task automatic test_stalls();
    line_t lines [$];
    int held;
    logic [31:0] status;
    setup(4);
    conflict_pool(lines, 4, 0);
    fill_pool(lines, 24, 4, 4, 6);
    set_pattern(CH_RSP, 45, 300);
    set_pattern(CH_RREQ, 40, 200);
    set_pattern(CH_WR, 40, 200);
    set_pattern(CH_RDATA, 30, 100);
    set_pattern(CH_DRIVE, 20, 30);
    l2_latency_min = 2;
    l2_latency_max = 60;
    note("800 quads with stalls on every port");
    for (int i = 0; i < 800; i++) begin
      send_random_quad($urandom_range(99) < 40, lines[$urandom_range(lines.size() - 1)]);
    end

    // Hold a fill back and look for its slice in STATUS
    held = -1;
    for (int wait_count = 0; wait_count < 20000 && held < 0; wait_count++) begin
      @(posedge clk);
      for (int k = 0; k < SLICES; k++) begin
        if (pending_valid[k] && !(burst_active && burst_id == k)) held = k;
      end
    end
    if (held >= 0) begin
      set_pattern(CH_RDATA, 100, 1);
      wait_cycles(20);
      read_status(status);
      if (status[held] !== 1'b0) begin
        fail("STATUS", $sformatf("slice %0d reads idle while its fill is held at L2 (STATUS %08h)",
                                 held, status));
      end
      wait_cycles(400);
      set_pattern(CH_RDATA, 30, 100);
    end else begin
      fail("bench", "no fill was pending to hold");
    end
    wait_idle("stalls");
    all_ready();
    flush_and_check("end of stalls");
  endtask

  // Wait until the port has taken no beat for a number of cycles
  task automatic wait_port_stalled(int cycles);
    longint last;
    int still;
    still = 0;
    last = beats_accepted;
    for (int i = 0; i < 4000 && still < cycles; i++) begin
      @(posedge clk);
      still = (beats_accepted == last) ? still + 1 : 0;
      last = beats_accepted;
    end
  endtask

  // Flush taken in a stream of write hits to row 3, so that writes fill the request trunk and
  // the row registers in the cycle of the flush command. The flush checks that every write
  // accepted before the command reached l2_wr, with its data, before DONE.
  task automatic flush_behind_dist_write();
    line_t lines [$];
    note("flush_behind_dist_write: write hits to slices 6 and 7 at one beat a cycle, FLUSH taken in the stream, six times");
    flush_and_check("before flush_behind_dist_write");
    for (int n = 0; n < 4; n++) begin
      lines.push_back(make_line(n, n % 3, n, pick_tile(6 + n % 2, (n + 1) % SETS, 12)));
    end
    for (int round = 0; round < 6; round++) begin
      foreach (lines[i]) send_random_quad(1'b1, lines[i]);
      wait_idle("lines of slices 6 and 7 dirty");
      for (int i = 0; i < 300; i++) begin
        send_line_quad(1'b1, lines[i % 4], 0, 0, 0, full_coverage(lines[i % 4].samples));
      end
      wait_cycles(20 + 3 * round);
      flush_in_stream = 1'b1;
      apb_write(REG_FLUSH, 32'h1);
      wait_flush_done("flush_behind_dist_write");
      if (flush_in_stream) begin
        fail("flush_behind_dist_write", "dt_req_ready never fell after the FLUSH write");
        flush_in_stream = 1'b0;
      end
      wait_idle("stream after the flush");
    end
  endtask

  // Flush while accepted beats wait in the spine behind a slice whose fill is held
  task automatic flush_behind_full_queue();
    line_t measured, blocked, clean;
    logic [31:0] clean_address, new_address, old_base;
    longint beats_before;
    int capacity;

    note("flush_behind_full_queue: slice 0 waits for a held fill with its queue full, a slice 5 write behind, then FLUSH");
    flush_and_check("before flush_behind_full_queue");
    measured = make_line(1, 0, 0, pick_tile(0, 4 % SETS, 10));
    blocked = make_line(1, 0, 0, pick_tile(0, 6 % SETS, 11));
    clean = make_line(1, 2, 0, pick_tile(5, 3 % SETS, 10));

    // Count the slice 0 beats that the port takes behind a held fill
    rdata_hold[0] = 1'b1;
    beats_before = beats_accepted;
    send_line_quad(1'b0, measured, 0, 0);
    for (int i = 0; i < 24; i++) begin
      send_line_quad(1'b1, measured, i % 4, (i / 4) % 4, 0, full_coverage(0));
    end
    wait_port_stalled(60);
    capacity = int'(beats_accepted - beats_before);
    note($sformatf("flush_behind_full_queue: the port takes %0d slice 0 beats behind a held fill",
                   capacity));
    rdata_hold[0] = 1'b0;
    wait_idle("capacity measured");
    flush_and_check("capacity measured");
    send_line_quad(1'b0, clean, 1, 1);
    wait_idle("slice 5 line cached clean");

    // Send one slice 0 beat fewer, so that the last of them waits at the head of the port with
    // the slice 5 write behind it
    mark_l2();
    rdata_hold[0] = 1'b1;
    beats_before = beats_accepted;
    send_line_quad(1'b0, blocked, 0, 0);
    for (int i = 0; i < capacity - 2; i++) begin
      send_line_quad(1'b1, blocked, i % 4, (i / 4) % 4, 0, full_coverage(0));
    end
    send_line_quad(1'b1, clean, 0, 1, 0, full_coverage(2));
    wait_port_stalled(60);
    if (beats_accepted - beats_before != capacity || send_queue.size() != 0 || dt_req_ready !== 1'b0) begin
      fail("bench", $sformatf("flush_behind_full_queue: %0d of %0d beats taken, dt_req_ready %b",
                              beats_accepted - beats_before, capacity, dt_req_ready));
    end
    start_flush();
    wait_cycles(200);
    apb_expect(REG_FLUSH, 32'h3, 32'h1, "FLUSH while slice 0 waits for its fill");
    clean_address = address_of(clean);
    if (writes_of(clean_address) != 0) begin
      note("flush_behind_full_queue: the slice 5 line was written back while the fill was held");
    end
    rdata_hold[0] = 1'b0;
    wait_flush_done("flush_behind_full_queue");
    if (writes_of(clean_address) != 1 || writes_of(address_of(blocked)) != 1) begin
      fail("flush_behind_full_queue", $sformatf("at DONE slice 5 line %08h written back %0d times, slice 0 line %08h %0d times, expected once each",
                                                clean_address, writes_of(clean_address),
                                                address_of(blocked), writes_of(address_of(blocked))));
    end
    wait_quiet("flush_behind_full_queue");
    check_l2("flush_behind_full_queue");

    // Move the surface; nothing may reach L2 at either base until the quad is read again
    old_base = shadow_base[1];
    apb_write(12'h010, old_base + 32'h0010_0000);
    new_address = address_of(clean);
    mark_l2();
    wait_cycles(300);
    expect_l2("flush_behind_full_queue, base changed", 0, 0);
    send_line_quad(1'b0, clean, 0, 1);
    wait_idle("flush_behind_full_queue, read at the new base");
    flush_and_check("flush_behind_full_queue, new base");
    if (reads_of(new_address) != 1 || writes_of(new_address) != 0 || reads_of(clean_address) != 0
        || writes_of(clean_address) != 0) begin
      fail("flush_behind_full_queue", $sformatf("after the base change: old line %08h %0d reads %0d writes, new line %08h %0d reads %0d writes, expected 0 0 1 0",
                                                clean_address, reads_of(clean_address),
                                                writes_of(clean_address), new_address,
                                                reads_of(new_address), writes_of(new_address)));
    end
    apb_write(12'h010, old_base);
  endtask

  // Flush a clean line and move its surface, then hold the last write beat of a flush
  task automatic flush_invalidates();
    line_t line;
    logic [31:0] base_a, base_b, address_a, address_b, value;
    int busy_polls;
    longint asked;

    note("flush_invalidates: tile 0 of surface 0 filled clean at base A, flushed, read at base B");
    line = make_line(0, 0, 0, pick_tile(0, 0, 0));
    flush_and_check("before flush_invalidates");
    base_a = shadow_base[0];
    base_b = base_a + 32'h0040_0000;
    address_a = address_of(line);
    mark_l2();
    send_line_quad(1'b0, line, 1, 2);
    wait_idle("clean fill at base A");
    expect_l2("clean fill at base A", 1, 0);
    start_flush();
    wait_flush_done("flush of a clean line");
    apb_write(12'h000, base_b);
    address_b = address_of(line);
    mark_l2();
    send_line_quad(1'b0, line, 1, 2);
    wait_idle("read at base B");
    expect_l2("read at base B", 1, 0);
    if (reads_of(address_b) != 1 || reads_of(address_a) != 0) begin
      fail("flush_invalidates", $sformatf("after the flush and base change the quad read line %08h %0d times and %08h %0d times, expected %08h once",
                                          address_a, reads_of(address_a), address_b,
                                          reads_of(address_b), address_b));
    end

    note("flush_done_after_last_beat: one dirty line, its eighth write beat held for 300 cycles");
    send_line_quad(1'b1, line, 2, 3, 0, full_coverage(0));
    wait_idle("one dirty line");
    eighth_hold = 300;
    busy_polls = 0;
    start_flush();
    do begin
      asked = cycle;
      apb_read(REG_FLUSH, value);
      if (value[1] && (write_count != 0 || flush_dues.size() > 0)) begin
        fail("flush_done_after_last_beat", $sformatf("FLUSH reads %08h (read started at cycle %0d) while the write-back has %0d of 8 beats accepted",
                                                     value, asked, write_count));
      end
      if (value[0]) busy_polls++;
    end while (value[1:0] != 2'b10 && busy_polls < 400);
    eighth_hold = 0;
    note($sformatf("flush_done_after_last_beat: %0d BUSY reads, last write beat at cycle %0d, DONE read from cycle %0d",
                   busy_polls, last_write_beat_cycle, asked));
    if (busy_polls < 3) begin
      fail("flush_done_after_last_beat", $sformatf("only %0d BUSY reads while the eighth beat was held",
                                                   busy_polls));
    end
    check_flush_dues("flush_done_after_last_beat");
    wait_quiet("flush_done_after_last_beat");
    check_l2("flush_done_after_last_beat");
    apb_write(12'h000, base_a);
  endtask

  // Flush after a long idle time, flush with L2 writes held, flush during traffic
  task automatic test_flush();
    line_t lines [$];
    logic [31:0] value;
    realtime asked;
    longint target;
    setup(4);
    for (int k = 0; k < SLICES; k++) begin
      for (int n = 0; n < 3; n++) begin
        lines.push_back(make_line(n, (k + n) % 4, k % 4, pick_tile(k, (k + 3 * n) % SETS, n)));
      end
    end
    note("dirty lines in every slice, then 1,200 idle cycles");
    foreach (lines[i]) begin
      send_random_quad(1'b1, lines[i]);
      send_random_quad(1'b0, lines[i]);
    end
    wait_idle("dirty lines");
    mark_l2();
    for (int i = 0; i < 1200; i++) begin
      @(posedge clk);
      if (l2_rreq_valid !== 1'b0 || l2_wr_valid !== 1'b0 || dt_rsp_valid !== 1'b0) begin
        fail("idle", "an output is valid during the idle stretch");
      end
    end

    note("flush after idle");
    start_flush();
    ready_seen_after_flush = 1'b0;
    flush_watch = 1'b1;
    send_random_quad(1'b0, lines[0]);
    do begin
      asked = $realtime;
      apb_read(REG_FLUSH, value);
      if (value[1:0] == 2'b00 || value[1:0] == 2'b11) begin
        fail("FLUSH", $sformatf("FLUSH reads %08h after a flush was started", value));
      end
      if (value[0] && ready_seen_after_flush && ready_high_after_flush < asked) begin
        fail("flush", $sformatf("dt_req_ready was 1 at %0.3f ns while the flush ran",
                                ready_high_after_flush));
      end
    end while (value[1:0] != 2'b10);
    check_flush_dues("flush after idle");
    flush_watch = 1'b0;
    apb_expect(REG_STATUS, 32'h1FF, 32'h0FF, "STATUS after flush");
    check_l2("flush after idle");
    wait_idle("first read after flush");
    expect_l2("flush after idle", 1, longint'(lines.size()));

    note("every line misses after the flush");
    mark_l2();
    for (int i = 1; i < lines.size(); i++) send_random_quad(1'b0, lines[i]);
    wait_idle("reads after flush");
    expect_l2("reads after flush", longint'(lines.size() - 1), 0);

    note("a write of 0 to FLUSH does nothing");
    mark_l2();
    apb_write(REG_FLUSH, 32'h0);
    apb_expect(REG_FLUSH, 32'h3, 32'h2, "FLUSH after writing 0");
    wait_cycles(200);
    expect_l2("write of 0 to FLUSH", 0, 0);
    if (dt_req_ready !== 1'b1) fail("flush", "dt_req_ready fell after a write of 0 to FLUSH");

    note("flush with L2 writes held");
    foreach (lines[i]) send_random_quad(1'b1, lines[i]);
    wait_idle("dirty again");
    set_pattern(CH_WR, 100, 1);
    start_flush();
    wait_cycles(50);
    apb_expect(REG_FLUSH, 32'h3, 32'h1, "FLUSH while its writes are held");
    if (dt_req_ready !== 1'b0) fail("flush", "dt_req_ready is 1 while a flush runs");
    start_flush(1'b1);
    apb_expect(REG_FLUSH, 32'h3, 32'h1, "FLUSH after a second start");
    set_pattern(CH_WR, 30, 20);
    wait_flush_done("flush with held writes");
    set_pattern(CH_WR, 0, 1);
    wait_quiet("flush with held writes");
    check_l2("flush with held writes");

    note("flush during traffic");
    for (int i = 0; i < 120; i++) send_random_quad(1'b1, lines[$urandom_range(lines.size() - 1)]);
    target = writes_accepted;
    foreach (send_queue[i]) if (send_queue[i].header[31]) target++;
    for (int i = 0; i < 200; i++) send_random_quad(1'b0, lines[$urandom_range(lines.size() - 1)]);
    while (writes_accepted < target) @(posedge clk);
    start_flush();
    wait_flush_done("flush during traffic");
    check_l2("flush during traffic");
    wait_idle("reads after the flush");

    // A hit stream never stalls, so the first low ready marks where the core took the write
    note("flush taken in a stream of hits, four times");
    for (int round = 0; round < 4; round++) begin
      foreach (lines[i]) send_random_quad(1'b0, lines[i]);
      wait_idle("lines cached for the stream");
      for (int i = 0; i < 400; i++) begin
        send_random_quad($urandom_range(1) == 1, lines[$urandom_range(lines.size() - 1)]);
      end
      wait_cycles(20 + 7 * round);
      flush_in_stream = 1'b1;
      apb_write(REG_FLUSH, 32'h1);
      wait_flush_done("flush in a stream of hits");
      if (flush_in_stream) begin
        fail("flush", "dt_req_ready never fell after the FLUSH write");
        flush_in_stream = 1'b0;
      end
      wait_idle("stream after the flush");
    end

    flush_behind_dist_write();
    flush_behind_full_queue();
    flush_invalidates();
    flush_and_check("end of flush");
  endtask

  // Check descriptors and control against the shadow
  task automatic check_registers(string where, int surfaces);
    for (int s = 0; s < surfaces; s++) begin
      apb_expect(12'(16 * s), 32'hFFFF_FFFF, shadow_read(12'(16 * s)), where);
      apb_expect(12'(16 * s + 4), 32'hFFFF_FFFF, shadow_read(12'(16 * s + 4)), where);
      apb_expect(12'(16 * s + 8), 32'hFFFF_FFFF, shadow_read(12'(16 * s + 8)), where);
    end
    apb_expect(REG_CTRL, 32'h1, {31'h0, shadow_ctrl}, where);
  endtask

  // Core reset alone, in mid-traffic and in a descriptor write
  task automatic test_core_reset();
    line_t lines [$];
    logic [31:0] value, unused;
    bit error, cut;
    check_reset_state("power-on reset");
    setup(4);
    fill_pool(lines, 24, 4, 5, 0);
    set_pattern(CH_RREQ, 20, 6);
    set_pattern(CH_WR, 20, 6);
    set_pattern(CH_RSP, 20, 6);
    traffic_lines = lines;
    for (int round = 0; round < 3; round++) begin
      note($sformatf("core reset %0d in mid-traffic and in a descriptor write", round));
      traffic_on = 1'b1;
      fork
        background_traffic();
      join_none
      wait_cycles(300 + 150 * round);

      // Cut a descriptor write after round pclk cycles, then try registers in the reset
      fork
        begin
          apb_access(1'b1, 12'h050, 32'hA5A5_0000 + 32'(round), unused, error, cut);
          wait (!rst_n);
          while ($realtime - rst_fall_time < 60.0) @(posedge pclk);
          apb_access(1'b0, REG_ID, 32'h0, value, error, cut);
          apb_access(1'b1, 12'h020, 32'h0000_1234, unused, error, cut);
          if (rst_n) fail("bench", "the core reset ended before the accesses made in it");
        end
        begin
          repeat (round + 1) @(posedge pclk);
          @(negedge clk);
          traffic_on = 1'b0;
          core_reset_pulse(300);
        end
      join

      // The core came back with nothing set
      send_quad(1'b0, 0, 2, 0, 2, 2, 32'h0);
      apb_access(1'b1, 12'h000, surface_base(0), unused, error, cut);
      note($sformatf("write in the first pclk cycle after the reset: %s",
                     error ? "error, repeated" : "taken"));
      if (!error && !cut) shadow_write(12'h000, surface_base(0));
      wait_cycles(300);
      if (send_queue.size() != 1) begin
        fail("reset", "a beat was accepted before CTRL.ENABLE was set again");
      end
      apb_read(12'h050, value);
      if (value !== 32'h0) begin
        fail("reset", $sformatf("SURF_BASE[5] reads %08h after the core reset, expected 0", value));
      end
      check_registers("after the core reset", 4);
      apb_expect(REG_FLUSH, 32'h3, 32'h0, "FLUSH after the core reset");
      apb_expect(REG_STATUS, 32'h1FF, 32'h0FF, "STATUS after the core reset");
      setup(4);
      wait_idle("first beat after the core reset");
    end

    note("core reset during an L2 write burst of a flush");
    foreach (lines[i]) send_random_quad(1'b1, lines[i]);
    wait_idle("dirty lines before the reset");
    set_pattern(CH_WR, 50, 3);
    start_flush();
    while (write_count < 3) @(posedge clk);
    @(negedge clk);
    core_reset_pulse(60);
    wait_cycles(100);
    setup(4);
    set_pattern(CH_WR, 0, 1);
    note("lines dirty before the reset read back as L2 holds them");
    foreach (lines[i]) send_whole_line(1'b0, lines[i]);
    wait_idle("read-back after the reset");
    foreach (lines[i]) send_random_quad(1'b1, lines[i]);
    flush_and_check("end of core reset");

    reset_after_traffic();
    request_at_reset_end();
    short_reset_in_apb_access();
  endtask

  // Check every register against its reset value
  task automatic check_reset_state(string where);
    check_registers(where, SURFACES);
    apb_expect(REG_FLUSH, 32'h3, 32'h0, where);
    apb_expect(REG_STATUS, 32'h1FF, 32'h0FF, where);
  endtask

  // Reset the core alone after traffic on descriptor 3, with no APB access in flight
  task automatic reset_after_traffic();
    line_t lines [$];
    logic [31:0] address;
    note("reset_after_traffic: lines of surface 3 cached in every slice, then a core reset alone");
    apb_write(12'h038, {26'h0, 2'((3 + 1) % 4), 4'b0001});
    for (int k = 0; k < SLICES; k++) begin
      lines.push_back(make_line(3, k % 4, (k / 2) % 4, pick_tile(k, (k + 2) % SETS, 30)));
    end
    foreach (lines[i]) begin
      send_random_quad(i % 2 == 1, lines[i]);
      send_random_quad(1'b0, lines[i]);
    end
    wait_idle("surface 3 lines cached");
    @(negedge clk);
    core_reset_pulse(8);
    wait_cycles(RESET_SETTLE_EDGES + 1);
    check_reset_state("reset_after_traffic");

    // Read the same lines again; a stale tag would hit and issue no fill
    setup(4);
    mark_l2();
    foreach (lines[i]) send_random_quad(1'b0, lines[i]);
    wait_idle("reset_after_traffic reads");
    expect_l2("reset_after_traffic reads", longint'(lines.size()), 0);
    foreach (lines[i]) begin
      address = address_of(lines[i]);
      if (reads_of(address) != 1) begin
        fail("reset_after_traffic", $sformatf("line %08h cached before the core reset filled %0d times after it",
                                              address, reads_of(address)));
      end
    end
  endtask

  // Present a beat as the core reset ends; it waits for CTRL.ENABLE and is served unconfigured
  task automatic request_at_reset_end();
    logic [31:0] address;
    longint beats_before;
    note("request_at_reset_end: a read of surface 2 presented in the first cycle after the core reset");
    @(negedge clk);
    core_reset_pulse(8);
    beats_before = beats_accepted;
    send_quad(1'b0, 2, 0, 0, 8, 4, 32'h0);
    wait_cycles(300);
    if (send_queue.size() != 1 || beats_accepted != beats_before) begin
      fail("request_at_reset_end", "the beat was accepted before CTRL.ENABLE was written");
    end
    mark_l2();
    address = line_address(2, 2, 1);
    apb_write(REG_CTRL, 32'h1);
    wait_idle("request_at_reset_end");
    expect_l2("request_at_reset_end", 1, 0);
    if (reads_of(address) != 1) begin
      fail("request_at_reset_end", $sformatf("no fill of line %08h, the reset descriptor's address",
                                             address));
    end
    apb_expect(REG_STATUS, 32'h100, 32'h100, "ERR_SURFACE after request_at_reset_end");
    apb_write(REG_STATUS, 32'h100);
    apb_expect(REG_STATUS, 32'h1FF, 32'h0FF, "STATUS after clearing ERR_SURFACE");
  endtask

  // Cut SURF_CTRL writes and reads with core resets of 1 to 10 cycles at every clk phase of pclk
  task automatic short_reset_in_apb_access();
    logic [31:0] value, readback;
    bit error, cut;
    realtime started;
    int pclk_cycles, longest, late_writes, errors_seen;
    longest = 0;
    late_writes = 0;
    errors_seen = 0;

    // Close the port first, since a reset shorter than the synchronizer leaves ready up for a
    // few cycles after rst_n rises
    apb_write(REG_CTRL, 32'h0);
    for (int op = 0; op < 2; op++) begin
      note($sformatf("short_reset_in_apb_access: core resets in %0s of SURF_CTRL[2]",
                     op == 0 ? "a write" : "a read"));
      for (int length = 1; length <= 10; length++) begin
        for (int phase = 0; phase < 11; phase++) begin
          int offset;
          offset = 12 + phase + 11 * ((length + op) % 3);
          if (op == 1) apb_write(12'h028, 32'h0000_0031);
          fork
            begin
              started = $realtime;
              apb_access(op == 0, 12'h028, 32'h0000_0001, value, error, cut);
              pclk_cycles = int'(($realtime - started) / 10.0);
            end
            begin
              @(posedge pclk);
              repeat (offset) @(negedge clk);
              core_reset_pulse(length);
            end
          join
          if (pclk_cycles > longest) longest = pclk_cycles;
          if (error) errors_seen++;
          if (cut) fail("short_reset_in_apb_access", "access cut with presetn high");

          // Read back, repeating refused accesses
          apb_read(12'h028, readback);
          if (op == 0) begin
            if (readback !== 32'h0 && readback !== 32'h1) begin
              fail("short_reset_in_apb_access", $sformatf("%0d-cycle reset at offset %0d: SURF_CTRL[2] reads %08h",
                                                          length, offset, readback));
            end else if (readback === 32'h1 && error) begin
              fail("short_reset_in_apb_access", $sformatf("%0d-cycle reset at offset %0d: the write ended with pslverr and took effect",
                                                          length, offset));
            end else if (readback === 32'h1) begin
              late_writes++;
              note($sformatf("%0d-cycle reset at offset %0d: the write took effect after the reset",
                             length, offset));
              shadow_write(12'h028, 32'h1);
              apb_write(12'h028, 32'h0);
            end
          end else begin
            if (!error && value !== 32'h31 && value !== 32'h0) begin
              fail("short_reset_in_apb_access", $sformatf("%0d-cycle reset at offset %0d: the read returned %08h",
                                                          length, offset, value));
            end
            if (readback !== 32'h0) begin
              fail("short_reset_in_apb_access", $sformatf("%0d-cycle reset at offset %0d: SURF_CTRL[2] reads %08h after the reset",
                                                          length, offset, readback));
            end
          end
        end
      end
    end
    note($sformatf("short_reset_in_apb_access: 220 resets, longest access %0d pclk cycles, %0d ended with pslverr, %0d writes took effect after the reset",
                   longest, errors_seen, late_writes));
    $display("FIGURE short_reset_longest_access_pclk %0d", longest);
    $display("FIGURE short_reset_late_writes %0d", late_writes);
    check_reset_state("after the short resets");
  endtask

  // APB reset alone, at several points of a descriptor access, with traffic running
  task automatic test_apb_reset();
    line_t lines [$];
    logic [31:0] value, again, unused, old_value, new_value;
    logic [11:0] address;
    bit error, cut;
    setup(6);
    fill_pool(lines, 24, 4, 5, 0);
    traffic_lines = lines;
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    for (int point = 0; point < 7; point++) begin
      address = 12'(16 * (4 + point % 2) + 4 * (point % 3));
      old_value = shadow_read(address);
      new_value = (point % 3 == 0) ? $urandom() : (point % 3 == 1) ? 32'($urandom_range(4095))
                                                   : 32'h31;
      note($sformatf("APB reset %0d pclk cycles into a write of %08h to %03h", point, new_value,
                     address));
      fork
        apb_access(1'b1, address, new_value, unused, error, cut);
        begin
          repeat (point) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b0;
        end
      join
      repeat (APB_RESET_PCLK) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;
      apb_access(1'b0, address, 32'h0, value, error, cut);
      if (error || cut) begin
        fail("APB reset", $sformatf("read in the first pclk cycle after the reset ended with %s",
                                    cut ? "a cut" : "pslverr"));
      end
      if (value !== old_value && value !== new_value) begin
        fail("APB reset", $sformatf("%03h reads %08h, neither the old %08h nor the new %08h",
                                    address, value, old_value, new_value));
      end
      apb_read(address, again);
      if (again !== value) begin
        fail("APB reset", $sformatf("%03h read %08h, then %08h", address, value, again));
      end
      if (value === new_value) shadow_write(address, new_value);
    end

    note("APB reset with a read in flight, then a write in the first cycle after");
    fork
      apb_access(1'b0, REG_ID, 32'h0, value, error, cut);
      begin
        repeat (2) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b0;
      end
    join
    repeat (APB_RESET_PCLK) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b1, 12'h040, 32'h0BAD_F00D, unused, error, cut);
    if (error || cut) fail("APB reset", "write in the first pclk cycle after the reset failed");
    else shadow_write(12'h040, 32'h0BAD_F00D);

    check_registers("after the APB resets", 6);
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the APB resets");
    traffic_on = 1'b0;
    wait_idle("traffic through the APB resets");
    flush_and_check("end of APB reset");
  endtask


  // Write at 1x1 and read at 2x2; slice, set and L2 line follow the tile alone
  task automatic rate_shared_region();
    line_t fine, coarse;
    line_t others [3];
    logic [31:0] address;

    note("rate_shared_region: 1x1 write at quad (4, 0) of a 1x surface, then a 2x2 read of it");
    flush_and_check("before rate_shared_region");
    fine = make_line(0, 0, 0, pick_tile(1, 0, 0));
    coarse = fine;
    coarse.rate = 3;
    if (fine.tx != 1 || fine.ty != 0) fail("bench", "rate_shared_region: the line is not tile (1, 0)");
    for (int n = 0; n < 3; n++) begin
      others[n] = make_line(n + 1, n % 4, (n + 1) % 4, pick_tile(1, 0, n + 1));
      send_random_quad(1'b0, others[n]);
    end
    wait_idle("three other ways of slice 1, set 0");
    address = address_of(fine);

    // Fill the last way by the write, then convert the line by the read
    mark_l2();
    send_quad(1'b1, 0, 0, 0, 4, 0, full_coverage(0));
    wait_idle("1x1 write at quad (4, 0)");
    expect_l2("1x1 write miss", 1, 0);
    mark_l2();
    send_quad(1'b0, 0, 0, 3, 4, 0, 32'h0);
    wait_idle("2x2 read at quad (4, 0)");
    expect_l2("2x2 read of the 1x1 line", 1, 1);
    if (reads_of(address) != 1 || writes_of(address) != 1) begin
      fail("rate_shared_region", $sformatf("line %08h: %0d fills and %0d write-backs at the rate change, expected 1 and 1",
                                           address, reads_of(address), writes_of(address)));
    end
    expect_fill_after_write("rate_shared_region", address);

    // Read the other ways and every quad of the tile at 2x2, all hits
    mark_l2();
    for (int n = 0; n < 3; n++) send_random_quad(1'b0, others[n]);
    send_whole_line(1'b0, coarse);
    wait_idle("rest of the set and tile at 2x2");
    expect_l2("rest of the set and tile at 2x2", 0, 0);

    // Convert the line through every rate
    note("rate_shared_region: the line converted through every rate");
    send_line_quad(1'b1, coarse, 1, 2, 0, full_coverage(0));
    for (int step = 0; step < 4; step++) begin
      line_t other;
      other = fine;
      other.rate = step;
      mark_l2();
      send_whole_line(1'b0, other);
      wait_idle("whole line at another rate");
      expect_l2($sformatf("whole line at rate %0d", step), 1, (step == 0) ? 1 : 0);
      if (reads_of(address) != 1) begin
        fail("rate_shared_region", $sformatf("rate %0d: line %08h filled %0d times", step, address,
                                             reads_of(address)));
      end
    end
    flush_and_check("rate_shared_region");
  endtask

  // FORMAT rewritten between draws
  task automatic test_format();
    line_t lines [$];
    line_t others [$];
    bit dirty [$];
    logic [31:0] address;
    setup(4);
    for (int k = 0; k < SLICES; k++) begin
      for (int n = 0; n < 2; n++) begin
        lines.push_back(make_line(1, (k + n) % 4, n * 2 + k % 2, pick_tile(k, (2 * k + n) % SETS, 0)));
        others.push_back(make_line(2, k % 4, n, pick_tile(k, (2 * k + n + 1) % SETS, 1)));
        dirty.push_back((k + n) % 2 == 0);
      end
    end
    note("draw 1 at FORMAT 2");
    foreach (lines[i]) begin
      if (dirty[i]) send_random_quad(1'b1, lines[i]);
      send_random_quad(1'b0, lines[i]);
    end
    foreach (others[i]) send_random_quad(1'b1, others[i]);
    wait_idle("draw 1");

    for (int draw = 2; draw <= 4; draw++) begin
      note($sformatf("FORMAT of surface 1 rewritten, draw %0d with L2 writes held at first", draw));
      apb_write(12'h018, {26'h0, 2'((draw + 1) % 4), 4'b0001});
      mark_l2();
      set_pattern(CH_WR, 100, 1);
      foreach (lines[i]) send_random_quad(1'b0, lines[i]);
      foreach (others[i]) send_random_quad(1'b0, others[i]);
      wait_cycles(400);
      set_pattern(CH_WR, 0, 1);
      wait_idle($sformatf("draw %0d", draw));
      foreach (lines[i]) begin
        address = address_of(lines[i]);
        if (reads_of(address) != 1 || writes_of(address) != (dirty[i] ? 1 : 0)) begin
          fail("format miss", $sformatf("line %08h: %0d fills and %0d write-backs after FORMAT changed, expected 1 and %0d",
                                        address, reads_of(address), writes_of(address),
                                        dirty[i] ? 1 : 0));
        end
      end
      foreach (others[i]) begin
        address = address_of(others[i]);
        if (reads_of(address) != 0 || writes_of(address) != 0) begin
          fail("format miss", $sformatf("line %08h of surface 2 missed after surface 1 changed FORMAT",
                                        address));
        end
      end
      foreach (lines[i]) begin
        dirty[i] = ($urandom_range(1) == 1);
        if (dirty[i]) send_random_quad(1'b1, lines[i]);
      end
      wait_idle("writes between draws");
    end
    rate_shared_region();
    flush_and_check("end of format");

    // Run the sustained streams in sign-off's bench too
    test_sustained();
  endtask

  // Write and read an 8x line of disabled surface 6, then flush it
  task automatic disabled_surface_served();
    line_t line;
    logic [31:0] address;
    longint first;
    note("disabled_surface_served: 8x writes and reads of disabled surface 6, then a flush");
    line = make_line(6, 3, 2, pick_tile(2, 7 % SETS, 1));
    address = address_of(line);
    mark_l2();
    first = responses_checked;
    send_whole_line(1'b1, line);
    send_whole_line(1'b0, line);
    wait_idle("disabled_surface_served");
    if (responses_checked - first != 4) begin
      fail("disabled_surface_served", $sformatf("%0d response beats for four read beats",
                                                responses_checked - first));
    end
    expect_l2("disabled_surface_served", 1, 0);
    if (reads_of(address) != 1) begin
      fail("disabled_surface_served", $sformatf("line %08h at the descriptor's base filled %0d times",
                                                address, reads_of(address)));
    end
    apb_expect(REG_STATUS, 32'h100, 32'h100, "ERR_SURFACE after disabled_surface_served");
    mark_l2();
    flush_and_check("disabled_surface_served");
    if (writes_of(address) != 1) begin
      fail("disabled_surface_served", $sformatf("line %08h written back %0d times by the flush, expected once",
                                                address, writes_of(address)));
    end
    apb_write(REG_STATUS, 32'h100);
    apb_expect(REG_STATUS, 32'h1FF, 32'h0FF, "STATUS after disabled_surface_served");
  endtask

  // Register access rules
  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [9] = '{12'h00C, 12'h03C, 12'h07C, 12'h080, 12'h0FC, 12'h110, 12'h200,
                                 12'h800, 12'hFFC};
    logic [31:0] unused;
    bit error, cut;
    line_t line;

    note("reset values");
    check_registers("reset value", SURFACES);
    apb_expect(REG_FLUSH, 32'h3, 32'h0, "FLUSH reset value");
    apb_expect(REG_STATUS, 32'h1FF, 32'h0FF, "STATUS reset value");
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");

    note("a beat waits while CTRL.ENABLE is 0");
    send_quad(1'b0, 0, 0, 0, 5, 5, 32'h0);
    wait_cycles(200);
    if (send_queue.size() != 1) fail("CTRL", "a beat was accepted with CTRL.ENABLE at 0");

    note("field widths of every descriptor");
    for (int s = 0; s < SURFACES; s++) begin
      apb_write(12'(16 * s), $urandom());
      apb_write(12'(16 * s + 4), 32'hFFFF_F000 | 32'($urandom_range(4095)));
      apb_write(12'(16 * s + 8), 32'hFFFF_FFC0 | 32'($urandom_range(63)));
    end
    check_registers("descriptor fields", SURFACES);

    note("unmapped addresses");
    foreach (unmapped[i]) begin
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, unused, error, cut);
      apb_access(1'b0, unmapped[i], 32'h0, value, error, cut);
    end
    apb_access(1'b1, REG_ID, 32'h0, unused, error, cut);
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    apb_write(REG_STATUS, 32'hFFFF_FEFF);
    check_registers("after unmapped writes", SURFACES);

    note("descriptors for traffic, surface 6 disabled");
    for (int s = 0; s < SURFACES; s++) begin
      set_surface(s, surface_base(s), 12'(1024 + 97 * s), s % 4, s != 6);
    end
    apb_write(REG_CTRL, 32'h1);
    wait_cycles(4);
    if (send_queue.size() != 0) fail("CTRL", "the waiting beat was not taken after CTRL.ENABLE");
    wait_idle("enabled");

    note("a disabled surface is served and sets ERR_SURFACE");
    line = make_line(6, 1, 2, pick_tile(3, 4 % SETS, 0));
    send_random_quad(1'b1, line);
    send_whole_line(1'b0, line);
    wait_idle("disabled surface");
    apb_write(REG_STATUS, 32'h0);
    apb_expect(REG_STATUS, 32'h100, 32'h100, "ERR_SURFACE after writing 0");
    apb_write(REG_STATUS, 32'h100);
    apb_expect(REG_STATUS, 32'h1FF, 32'h0FF, "STATUS after clearing ERR_SURFACE");
    disabled_surface_served();

    note("a surface whose lines wrap through address 0");
    line = make_line(7, 0, 3, pick_tile(7, 9 % SETS, 200));
    send_whole_line(1'b1, line);
    send_whole_line(1'b0, line);
    wait_idle("wrapping surface");

    note("CTRL.ENABLE cleared holds the port");
    apb_write(REG_CTRL, 32'h0);
    if (dt_req_ready !== 1'b0) fail("CTRL", "dt_req_ready is 1 after CTRL.ENABLE was cleared");
    send_random_quad(1'b0, line);
    wait_cycles(200);
    if (send_queue.size() == 0) fail("CTRL", "a beat was accepted with CTRL.ENABLE at 0");
    apb_write(REG_CTRL, 32'h1);
    wait_idle("enabled again");
    flush_and_check("end of registers");
  endtask

  // Random mix with format changes and flushes between draws
  task automatic test_random();
    line_t lines [$];
    line_t line;
    longint target;
    logic [31:0] value;
    setup(SURFACES);
    conflict_pool(lines, SURFACES, 0);
    fill_pool(lines, 40, SURFACES, 6, 6);
    set_pattern(CH_RSP, 20, 8);
    set_pattern(CH_RREQ, 20, 8);
    set_pattern(CH_WR, 20, 8);
    set_pattern(CH_RDATA, 15, 4);
    set_pattern(CH_DRIVE, 10, 4);
    l2_latency_max = 30;
    for (int draw = 0; draw < 6; draw++) begin
      note($sformatf("draw %0d", draw));
      for (int i = 0; i < 250; i++) begin
        line = lines[$urandom_range(lines.size() - 1)];
        if ($urandom_range(9) == 0) begin
          line = reshaped(line);
        end
        send_random_quad($urandom_range(1) == 1, line);
      end
      wait_cycles(100);
      read_status(value);
      case ($urandom_range(2))
        0: begin
          int surface;
          wait_idle("end of draw");
          surface = $urandom_range(SURFACES - 1);
          apb_write(12'(16 * surface + 8), {26'h0, 2'($urandom()), 4'b0001});
        end
        1: begin
          target = writes_accepted;
          foreach (send_queue[i]) if (send_queue[i].header[31]) target++;
          while (writes_accepted < target) @(posedge clk);
          for (int i = 0; i < 60; i++) send_random_quad(1'b0, lines[$urandom_range(lines.size() - 1)]);
          start_flush();
          wait_flush_done("flush after a draw");
          check_l2("flush after a draw");
        end
        default: ;
      endcase
    end
    wait_idle("random");
    all_ready();
    flush_and_check("end of random");
    shared_line_traffic(3);
  endtask

  // Fill accepted after the write-back of the same line
  function automatic void expect_fill_after_write(string what, logic [31:0] address);
    if (!write_cycle_of.exists(address) || !read_cycle_of.exists(address)) begin
      fail("L2 order", $sformatf("%s: line %08h was not written back and filled again", what,
                                 address));
    end else if (read_cycle_of[address] <= write_cycle_of[address]) begin
      fail("L2 order", $sformatf("%s: fill of %08h taken at cycle %0d, its write-back ended at %0d",
                                 what, address, read_cycle_of[address],
                                 write_cycle_of[address]));
    end
  endfunction

  task automatic wait_for_write_burst(string what);
    for (int i = 0; i < 4000; i++) begin
      if (l2_wr_valid === 1'b1) return;
      @(posedge clk);
    end
    stuck("timeout", $sformatf("%s: no write-back appeared", what));
  endtask

  // Reads of an L2 line while a write burst of that line is pending

  function automatic string after_t0(longint at, longint t0);
    if (at < t0) return $sformatf("t0 - %0d", t0 - at);
    return $sformatf("t0 + %0d", at - t0);
  endfunction

  // Check that the read of a line, queued as window 1 with l2_wr_ready held at 0, waits for the
  // held write burst of that line, then release the burst and check the read's data
  task automatic expect_read_after_burst(string name, logic [31:0] address, int id,
                                         logic [511:0] want, bit burst_at_pins);
    longint t0;
    string burst;
    for (int i = 0; i < 400 && window_beats[1] == 0; i++) @(posedge clk);
    if (window_beats[1] == 0) begin
      stuck("bench", $sformatf("%s: the read was never accepted", name));
    end
    t0 = window_first_cycle[1];
    wait_cycles(150);

    // Read the burst's start only once it is known to exist
    // The Verilator build moves a function call out of a conditional expression, and reading
    // a missing key there adds it to the array.
    burst = "not at l2_wr";
    if (burst_opened_of.exists(address)) begin
      burst = $sformatf("offered from %s, 0 beats taken", after_t0(burst_opened_of[address], t0));
    end
    note($sformatf("%s: read accepted at cycle %0d (t0); write burst to %08h %s; read of the line %s",
                   name, t0, address, burst,
                   read_offered_of.exists(address)
                     ? $sformatf("offered at t0 + %0d with id %0d%s", read_offered_of[address] - t0,
                                 read_id_of[address],
                                 read_cycle_of.exists(address)
                                   ? $sformatf(", taken at t0 + %0d", read_cycle_of[address] - t0) : "")
                     : "not offered in 150 cycles"));
    if (burst_at_pins && !burst_opened_of.exists(address)) begin
      fail("bench", $sformatf("%s: the write burst to %08h never reached l2_wr", name, address));
    end
    if (read_offered_of.exists(address)) begin
      fail("line order", $sformatf("%s: l2_rreq offered %08h with id %0d at t0 + %0d while the write burst of that line waited with none of its beats taken",
                                   name, address, read_id_of[address], read_offered_of[address] - t0));
    end

    note($sformatf("%s: l2_wr_ready released at t0 + %0d", name, cycle - t0));
    set_pattern(CH_WR, 0, 1);
    wait_idle(name);
    if (!write_cycle_of.exists(address) || !read_offered_of.exists(address)) begin
      fail("line order", $sformatf("%s: line %08h %s written back and %s read", name, address,
                                   write_cycle_of.exists(address) ? "was" : "was not",
                                   read_offered_of.exists(address) ? "was" : "was not"));
    end else begin
      note($sformatf("%s: eighth write beat taken at t0 + %0d, read offered at t0 + %0d with id %0d",
                     name, write_cycle_of[address] - t0, read_offered_of[address] - t0,
                     read_id_of[address]));
      if (read_offered_of[address] <= write_cycle_of[address]) begin
        fail("line order", $sformatf("%s: read of %08h offered at t0 + %0d, before the eighth beat of its write burst was taken at t0 + %0d",
                                     name, address, read_offered_of[address] - t0,
                                     write_cycle_of[address] - t0));
      end
      if (read_id_of[address] != 3'(id)) begin
        fail("line order", $sformatf("%s: read of %08h with id %0d, expected %0d", name, address,
                                     read_id_of[address], id));
      end
    end
    if (window_responses[1] != 1) begin
      fail("line order", $sformatf("%s: %0d responses to the read", name, window_responses[1]));
    end else if (window_response[1] !== want) begin
      fail("line order", $sformatf("%s: the read does not return the evicted region's data: %s",
                                   name, first_difference(window_response[1], want)));
    end
  endtask

  // Four dirty regions of slice 1 on one L2 line, and a read miss that evicts one of them
  task automatic line_order_one_slice();
    int rows [4] = '{120, 160, 200, 240};
    logic [31:0] address;
    logic [511:0] written;
    note("case A: four 1x writes to slice 1, set 0, all on one L2 line; a read miss then evicts one with l2_wr_ready at 0");
    set_surface(0, 32'h09FB_8065, 12'h000, 0, 1'b1);
    apb_write(REG_CTRL, 32'h1);
    wait_cycles(2);
    address = line_address(0, 561, 70);
    if (address !== 32'h09FB_8296 || tile_number(561, 70) % 8 != 1 || (tile_number(561, 70) >> 3) % SETS != 0) begin
      fail("bench", $sformatf("case A: tile (561, 70) is on line %08h", address));
    end

    mark_l2();
    written = '0;
    foreach (rows[i]) begin
      send_quad(1'b1, 0, 0, 0, 2244, rows[i], full_coverage(0));
      if (i == 0) written[127:0] = send_queue[$].data[127:0];
    end
    wait_idle("case A: four write misses");
    expect_l2("case A: four write misses", 4, 0);

    // The tree then names way 0, the region of row 120
    set_pattern(CH_WR, 100, 1);
    wait_cycles(2);
    mark_l2();
    clear_windows();
    send_quad(1'b0, 0, 0, 0, 2244, 280, 32'h0, 1);
    expect_read_after_burst("case A", address, 1, written, 1'b1);
  endtask

  // A dirty region of slice 1 evicted with its burst held, then a read miss of slice 0 on the
  // same L2 line
  task automatic line_order_two_slices();
    line_t others [5];
    logic [31:0] address;
    logic [511:0] written;
    note("case B: a 4x write to slice 1, five read misses that evict it with l2_wr_ready at 0, then a read miss of slice 0 on the same L2 line");
    set_surface(3, 32'h0B8A_15AC, 12'h001, 2, 1'b1);
    address = line_address(3, 537, 530);
    if (address !== 32'h0B8A_19D7 || line_address(3, 536, 531) !== address
        || tile_number(537, 530) % 8 != 1 || tile_number(536, 531) % 8 != 0) begin
      fail("bench", $sformatf("case B: tile (537, 530) is on line %08h", address));
    end

    send_quad(1'b1, 3, 2, 1, 1074, 1060, full_coverage(2));
    written = send_queue[$].data;
    wait_idle("case B: write miss");

    // Five other regions of the written tile's set; the fourth evicts it once the first three
    // are filled, and its burst then waits at l2_wr
    set_pattern(CH_WR, 100, 1);
    wait_cycles(2);
    mark_l2();
    for (int n = 0; n < 5; n++) begin
      others[n] = make_line(3, 2, 1, pick_tile(1, int'(tile_number(537, 530) >> 3) % SETS, n));
      send_random_quad(1'b0, others[n]);
    end
    for (int i = 0; i < 1000 && !burst_opened_of.exists(address); i++) @(posedge clk);
    wait_cycles(10);
    if (writes_due[1].size() == 0 || writes_due[1][0].address !== address
        || !burst_opened_of.exists(address)) begin
      fail("bench", "case B: the written region's write burst is not waiting at l2_wr");
    end

    clear_windows();
    send_quad(1'b0, 3, 2, 1, 1072, 1062, 32'h0, 1);
    expect_read_after_burst("case B", address, 0, written, 1'b1);
  endtask

  // A dirty region of slice 6 evicted while a read of slice 3 on the same L2 line waits at
  // l2_rreq
  // Surfaces 5 and 6 have pitch 0 and bases 3 lines apart, so tile (38, 0) of surface 5 and
  // tile (35, 9) of surface 6 share a line. Slice 6 fills set 4 before the hold, so one more
  // miss evicts the dirty region at once and needs no fill of its own to get there.
  task automatic line_order_write_behind_read();
    line_t dirty, reader, evicting;
    line_t others [3];
    logic [31:0] address;
    logic [511:0] written, original, stored;
    logic [2047:0] line;
    int set, hold;
    longint t0, offered, released;
    note("case C: slice 6 holds a dirty 4x region; a read miss of slice 3 on its L2 line waits at l2_rreq, then a read miss of slice 6 evicts the region with l2_wr_ready at 1");
    set_surface(5, 32'h0C41_2E08, 12'h000, 1, 1'b1);
    set_surface(6, 32'h0C41_2E0B, 12'h000, 2, 1'b1);
    set = 4;
    hold = 200;
    dirty = make_line(5, 2, 0, pick_tile(6, set, 0));
    reader = make_line(6, 2, 0, tile_number(dirty.tx - 3, 9));
    evicting = make_line(5, 2, 0, pick_tile(6, set, 4));
    for (int n = 0; n < 3; n++) others[n] = make_line(5, 2, 0, pick_tile(6, set, n + 1));
    address = address_of(dirty);
    if (address !== 32'h0C41_2E2E || address_of(reader) !== address
        || tile_number(dirty.tx, dirty.ty) % 8 != 6 || tile_number(reader.tx, reader.ty) % 8 != 3) begin
      fail("bench", $sformatf("case C: tiles (%0d, %0d) and (%0d, %0d) are on lines %08h and %08h",
                              dirty.tx, dirty.ty, reader.tx, reader.ty, address,
                              address_of(reader)));
    end

    // Fill the set, the write in way 0 and three reads in ways 1 to 3, so that the tree names way 0
    mark_l2();
    send_line_quad(1'b1, dirty, 0, 0, 0, full_coverage(2));
    written = send_queue[$].data;
    foreach (others[n]) send_random_quad(1'b0, others[n]);
    wait_idle("case C: set 4 of slice 6");
    expect_l2("case C: set 4 of slice 6", 4, 0);
    line = l2_line(address);
    original = line[511:0];
    if (original === written) fail("bench", "case C: the written data equals the line's old data");

    // Park slice 3's fill of the line at the pins
    mark_l2();
    clear_windows();
    set_pattern(CH_RREQ, 100, 1);
    wait_cycles(2);
    send_line_quad(1'b0, reader, 0, 0, 1);
    for (int i = 0; i < 400 && !(l2_rreq_valid === 1'b1 && l2_rreq_addr === address); i++) begin
      @(posedge clk);
    end
    if (l2_rreq_valid !== 1'b1 || l2_rreq_addr !== address || l2_rreq_id !== 3'd3) begin
      stuck("bench", $sformatf("case C: slice 3 offers no read of %08h at l2_rreq", address));
    end
    offered = cycle;
    if (l2_wr_valid === 1'b1) fail("bench", "case C: a write burst is at l2_wr before the eviction");

    // Evict the dirty region while the read waits
    send_random_quad(1'b0, evicting, 2);
    for (int i = 0; i < 400 && window_beats[2] == 0; i++) @(posedge clk);
    if (window_beats[2] == 0) stuck("bench", "case C: slice 6 never took the evicting read");
    t0 = window_first_cycle[2];
    if (writes_due[6].size() != 1 || writes_due[6][0].address !== address) begin
      fail("bench", $sformatf("case C: the model has no eviction of %08h due in slice 6", address));
    end
    while (cycle < t0 + hold) @(posedge clk);
    note($sformatf("case C: evicting read accepted at cycle %0d (t0); read of %08h offered since t0 - %0d with id %0d",
                   t0, address, t0 - offered, l2_rreq_id));
    if (burst_opened_of.exists(address)) begin
      fail("line order", $sformatf("case C: write burst to %08h offered at %s while slice 3's read of that line waited at l2_rreq",
                                   address, after_t0(burst_opened_of[address], t0)));
    end else begin
      note($sformatf("case C: no write burst at l2_wr in %0d cycles", hold));
    end
    if (read_cycle_of.exists(address)) fail("bench", "case C: L2 took the read while l2_rreq_ready was 0");

    // Release the read, then the burst may go
    released = cycle;
    set_pattern(CH_RREQ, 0, 1);
    wait_idle("case C");
    expect_l2("case C", 2, 1);
    if (!read_cycle_of.exists(address) || !burst_opened_of.exists(address)
        || !write_cycle_of.exists(address)) begin
      fail("line order", $sformatf("case C: line %08h %s read, its burst %s and %s",
                                   address, read_cycle_of.exists(address) ? "was" : "was not",
                                   burst_opened_of.exists(address) ? "started" : "never started",
                                   write_cycle_of.exists(address) ? "ended" : "never ended"));
    end else begin
      note($sformatf("case C: l2_rreq_ready released at t0 + %0d; read taken at t0 + %0d; burst offered from t0 + %0d, eighth beat taken at t0 + %0d",
                     released - t0, read_cycle_of[address] - t0, burst_opened_of[address] - t0,
                     write_cycle_of[address] - t0));
      if (burst_opened_of[address] <= read_cycle_of[address]) begin
        fail("line order", $sformatf("case C: write burst to %08h offered at t0 + %0d, and L2 took the read of that line at t0 + %0d",
                                     address, burst_opened_of[address] - t0,
                                     read_cycle_of[address] - t0));
      end
    end

    // The read was taken first, so it returns the line from before the write-back
    if (window_responses[1] != 1 || window_responses[2] != 1) begin
      fail("line order", $sformatf("case C: %0d and %0d responses to the reads of slices 3 and 6",
                                   window_responses[1], window_responses[2]));
    end else if (window_response[1] !== original) begin
      fail("line order", $sformatf("case C: slice 3's read does not return the line as L2 held it before the write-back: %s",
                                   first_difference(window_response[1], original)));
    end
    line = l2_line(address);
    stored = line[511:0];
    if (stored !== written) begin
      fail("line order", $sformatf("case C: L2 does not hold slice 6's write after the write-back: %s",
                                   first_difference(stored, written)));
    end
  endtask

  // Random traffic on a few L2 lines that many regions share
  // Surfaces 4 to 7 have pitch 0, so the rows of a tile column share one line, and bases 0, 0, 1
  // and 3 lines apart, so columns of different slices meet on a line too. Every region falls in
  // one of two sets of three slices, so victims come often, and the L2 ports stall at random.
  task automatic shared_line_traffic(int draws);
    line_t lines [$];
    line_t line;
    logic [31:0] base;
    int offsets [4] = '{0, 0, 1, 3};
    longint before_reads, before_writes, before_close, before_flagged;
    flush_and_check("before the shared lines");
    base = 32'h0200_0000 + 32'($urandom_range(4095));
    for (int s = 0; s < 4; s++) begin
      set_surface(4 + s, base + 32'(offsets[s]), 12'h000, $urandom_range(3), 1'b1);
    end
    for (int i = 0; i < 48; i++) begin
      int tx, ty;
      tx = 8 + $urandom_range(2);
      ty = 5 * $urandom_range(7) + $urandom_range(1);
      lines.push_back(make_line(4 + $urandom_range(3), $urandom_range(3), $urandom_range(3),
                                tile_number(tx, ty)));
    end
    set_pattern(CH_RSP, 20, 8);
    set_pattern(CH_RREQ, 25, 8);
    set_pattern(CH_WR, 30, 12);
    set_pattern(CH_RDATA, 15, 4);
    set_pattern(CH_DRIVE, 10, 4);
    l2_latency_max = 30;
    before_reads = l2_reads;
    before_writes = l2_writes;
    before_close = reads_behind_burst;
    before_flagged = read_under_write_count;

    for (int draw = 0; draw < draws; draw++) begin
      note($sformatf("shared lines, draw %0d: 250 quads on 48 regions of 6 L2 lines at base %08h",
                     draw, base));
      for (int i = 0; i < 250; i++) begin
        line = lines[$urandom_range(lines.size() - 1)];
        if ($urandom_range(9) == 0) line = reshaped(line);
        send_random_quad($urandom_range(1) == 1, line);
      end
      case ($urandom_range(2))
        0: begin
          int surface;
          wait_idle("end of a shared-line draw");
          surface = 4 + $urandom_range(3);
          apb_write(12'(16 * surface + 8), {26'h0, 2'($urandom()), 4'b0001});
        end
        1: begin
          wait_idle("end of a shared-line draw");
          start_flush();
          wait_flush_done("flush of the shared lines");
          check_l2("flush of the shared lines");
        end
        default: ;
      endcase
    end
    wait_idle("shared lines");
    note($sformatf("shared lines: %0d line reads and %0d line writes, %0d reads taken within 16 cycles after a write burst of their line, %0d reads under a write burst",
                   l2_reads - before_reads, l2_writes - before_writes,
                   reads_behind_burst - before_close, read_under_write_count - before_flagged));
    all_ready();
    flush_and_check("end of the shared lines");
  endtask

  // The directed cases, then random traffic on shared lines
  task automatic test_line_order();
    line_order_one_slice();
    flush_and_check("after case A");
    line_order_two_slices();
    flush_and_check("after case B");
    line_order_write_behind_read();
    flush_and_check("after case C");
    shared_line_traffic(6);
  endtask

  // Cases from the protocol models
  task automatic test_protocol();
    line_t line, other, hit;
    line_t lines [$];
    logic [31:0] address, value;
    longint first, second;
    setup(4);

    note("format_miss_refill: write-back held for 50 cycles, then the refill");
    line = make_line(0, 2, 0, pick_tile(1, 3 % SETS, 0));
    send_line_quad(1'b1, line, 1, 1, 0, full_coverage(2));
    wait_idle("line written at 1x1");
    address = address_of(line);
    mark_l2();
    set_pattern(CH_WR, 100, 1);
    other = line;
    other.rate = 3;
    send_line_quad(1'b0, other, 1, 1);
    wait_for_write_burst("format_miss_refill");
    wait_cycles(50);
    if (reads_of(address) != 0) fail("format_miss_refill", "fill issued while the write-back was held");
    set_pattern(CH_WR, 0, 1);
    wait_idle("format_miss_refill");
    expect_l2("format_miss_refill", 1, 1);
    expect_fill_after_write("format_miss_refill", address);

    note("wr_done_at_l2_pin: eighth write beat held for 50 cycles");
    line = make_line(1, 1, 0, pick_tile(2, 6 % SETS, 0));
    send_line_quad(1'b1, line, 2, 1, 0, full_coverage(1));
    wait_idle("line written at 1x1");
    address = address_of(line);
    mark_l2();
    eighth_hold = 50;
    other = line;
    other.rate = 3;
    send_line_quad(1'b0, other, 2, 1);
    wait_idle("wr_done_at_l2_pin");
    eighth_hold = 0;
    expect_l2("wr_done_at_l2_pin", 1, 1);
    expect_fill_after_write("wr_done_at_l2_pin", address);

    note("wr_done_at_l2_pin within a flush: eighth beats held for 600 cycles");
    flush_and_check("before the held flush");
    lines.delete();
    lines.push_back(make_line(2, 0, 1, pick_tile(3, 2 % SETS, 1)));
    lines.push_back(make_line(3, 3, 2, pick_tile(6, 8 % SETS, 1)));
    foreach (lines[i]) send_random_quad(1'b1, lines[i]);
    wait_idle("two dirty lines");
    eighth_hold = 600;
    start_flush();
    while (write_count != 7) @(posedge clk);
    wait_cycles(20);
    apb_expect(REG_FLUSH, 32'h3, 32'h1, "FLUSH while an eighth beat is held");
    wait_flush_done("flush with eighth beats held");
    eighth_hold = 0;
    check_l2("flush with eighth beats held");

    note("write_bursts_two_slices: format misses in two slices at once");
    lines.delete();
    for (int n = 0; n < 4; n++) begin
      lines.push_back(make_line(n % 4, n % 4, 0, pick_tile(4, (n + 1) % SETS, 2)));
      lines.push_back(make_line((n + 1) % 4, (n + 2) % 4, 0, pick_tile(5, (n + 2) % SETS, 2)));
    end
    foreach (lines[i]) send_whole_line(1'b1, lines[i]);
    wait_idle("dirty lines in slices 4 and 5");
    set_pattern(CH_WR, 50, 3);
    mark_l2();
    foreach (lines[i]) begin
      other = lines[i];
      other.rate = 1 + i % 3;
      send_random_quad(1'b0, other);
    end
    wait_idle("write_bursts_two_slices");
    set_pattern(CH_WR, 0, 1);
    expect_l2("write_bursts_two_slices", longint'(lines.size()), longint'(lines.size()));

    note("flush_slow_l2: dirty lines in every slice, L2 writes stalled for long stretches");
    lines.delete();
    for (int k = 0; k < SLICES; k++) begin
      for (int n = 0; n < 2; n++) begin
        lines.push_back(make_line(n + 2, (k + n) % 4, k % 4, pick_tile(k, (9 + n) % SETS, 3)));
      end
    end
    foreach (lines[i]) send_random_quad(1'b1, lines[i]);
    wait_idle("dirty lines in every slice");
    set_pattern(CH_WR, 60, 150);
    flush_and_check("flush_slow_l2");
    set_pattern(CH_WR, 0, 1);
    mark_l2();
    foreach (lines[i]) send_random_quad(1'b0, lines[i]);
    wait_idle("reads after flush_slow_l2");
    expect_l2("every line misses after flush_slow_l2", longint'(lines.size()), 0);

    note("write_then_format_miss: a write hit, then a read at another rate in the next cycle");
    for (int n = 0; n < 4; n++) begin
      line = make_line(n, n, 1, pick_tile(6, (n + 3) % SETS, 4));
      send_random_quad(1'b0, line);
      wait_idle("line cached");
      address = address_of(line);
      mark_l2();
      other = line;
      other.rate = 2 + n % 2;
      send_line_quad(1'b1, line, 0, 0, 0, full_coverage(line.samples));
      send_line_quad(1'b0, other, 0, 0);
      wait_idle("write_then_format_miss");
      expect_l2("write_then_format_miss", 1, 1);
      expect_fill_after_write("write_then_format_miss", address);
      if (l2_line(address) !== scoreboard_line(address)) begin
        fail("write_then_format_miss", $sformatf("line %08h was written back without the write",
                                                 address));
      end
    end

    note("hit_behind_miss: a write and a read that hit behind a read miss of the same slice");
    l2_latency_min = 40;
    l2_latency_max = 60;
    for (int n = 0; n < 4; n++) begin
      hit = make_line(1, 2, 0, pick_tile(7, (2 * n) % SETS, 5));
      line = make_line(2, 2, 0, pick_tile(7, (2 * n + 1) % SETS, 6));
      send_random_quad(1'b0, hit);
      wait_idle("line to hit");
      first = responses_checked;
      send_random_quad(1'b0, line);
      send_random_quad(1'b1, hit);
      send_random_quad(1'b0, hit);
      wait_idle("hit_behind_miss");
      if (responses_checked - first != 2) fail("hit_behind_miss", "responses lost or repeated");
    end
    l2_latency_min = 2;
    l2_latency_max = 12;

    note("read_stream_rsp_stall: read hits to slice 3, dt_rsp_ready low 1 to 20 cycles at random");
    lines.delete();
    for (int n = 0; n < 8; n++) lines.push_back(make_line(n % 4, 2, n % 4, pick_tile(3, n % SETS, 7)));
    foreach (lines[i]) send_whole_line(1'b0, lines[i]);
    wait_idle("slice 3 lines cached");
    mark_l2();
    set_pattern(CH_RSP, 50, 20);
    for (int i = 0; i < 700; i++) send_random_quad(1'b0, lines[$urandom_range(lines.size() - 1)]);
    wait_cycles(400);
    set_pattern(CH_RSP, 0, 1);
    wait_cycles(20);
    first = responses_checked;
    wait_cycles(80);
    second = responses_checked;
    if (send_queue.size() == 0) fail("bench", "read stream ran dry before the measurement ended");
    if (second - first != 80) begin
      fail("read_stream_rsp_stall", $sformatf("%0d responses in 80 cycles with dt_rsp_ready high",
                                              second - first));
    end
    wait_idle("read_stream_rsp_stall");
    expect_l2("read hits to slice 3", 0, 0);

    note("evict_behind_held_hits: dirty victims in slice 3 while its responses are held");
    for (int round = 0; round < 3; round++) begin
      lines.delete();
      for (int n = 0; n < 5; n++) begin
        lines.push_back(make_line(n % 4, round, n % 4,
                                  pick_tile(3, (5 + round) % SETS, 8 + 5 * round + n)));
      end
      for (int n = 0; n < 4; n++) send_random_quad(1'b1, lines[n]);
      wait_idle("four dirty ways");
      set_pattern(CH_RSP, 100, 1);
      for (int i = 0; i < 6 + 4 * round; i++) send_random_quad(1'b0, lines[i % 4]);
      send_random_quad(1'b0, lines[4]);
      send_random_quad(1'b1, lines[(round + 1) % 4]);
      wait_cycles(150);
      set_pattern(CH_RSP, 0, 1);
      wait_idle("evict_behind_held_hits");
    end
    flush_and_check("end of protocol");

    // Run the line order cases in sign-off's bench too
    test_line_order();
  endtask

  task automatic run_test(string name);
    reset_all();
    case (name)
      "workload": test_workload();
      "sustained": test_sustained();
      "line_order": test_line_order();
      "throughput_row0": test_throughput_row(0);
      "throughput_row1": test_throughput_row(1);
      "throughput_row2": test_throughput_row(2);
      "throughput_row3": test_throughput_row(3);
      "return_grants": test_return_grants();
      "return_shares": test_return_shares();
      "backlog_split": test_backlog_split();
      "idle": test_idle();
      "misses": test_misses();
      "lines": test_lines();
      "stalls": test_stalls();
      "flush": test_flush();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "format": test_format();
      "registers": test_registers();
      "protocol": test_protocol();
      "random": test_random();
      default: fail("bench", $sformatf("no test named %s", name));
    endcase
  endtask

  // ------------------------------------------------------------------
  // Main

  // Give monitors beside the bench one step to print their figures before the verdict
  task automatic finish_run();
    run_ending = 1'b1;
    #0.001;
    $display("dtc_tb: %0d beats (%0d reads, %0d writes), %0d responses checked, %0d L2 reads, %0d L2 writes, largest read latency %0d",
             beats_accepted, reads_accepted, writes_accepted, responses_checked, l2_reads,
             l2_writes, latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    clear_windows();
    for (int k = 0; k < SLICES; k++) begin
      pending_valid[k] = 1'b0;
      pending_addr[k] = '0;
      pending_due[k] = 0;
      rdata_hold[k] = 1'b0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      stretch_value[c] = 1'b1;
    end
    all_ready();
    shadow_clear();

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("workload_seed=%d", workload_seed));
    $display("dtc_tb: test %s, seed %0d, workload seed %0d, clk period %0.3f ns, LINES %0d",
             test_name, seed, workload_seed, period_ns, LINES);
    run_test(test_name);
    finish_run();
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog", $sformatf("test %s still running after %0d ns", test_name, WATCHDOG_NS));
    finish_run();
  end

endmodule
