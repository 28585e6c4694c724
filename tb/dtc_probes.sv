// Testbench monitors inside the DUT

// Checks of one slice: its root clock gate and the writes into its SRAMs
module dtc_slice_probe
  import dtc_pkg::*;
(
  input logic                       clk,
  input logic                       gated_clk,
  input logic                       rst_n,
  input logic                       scan_en,
  input logic                       wake,
  input logic                       req_valid,
  input logic [REQ_FIELDS_BITS-1:0] req_fields,
  input logic [511:0]               req_data,
  input logic                       req_credit,
  input logic                       rsp_valid,
  input logic                       l2_rreq_valid,
  input logic                       l2_wr_valid,
  input logic                       l2_rdata_valid,
  input logic [255:0]               l2_rdata,
  input logic                       l2_rdata_last,
  input logic                       l2_wr_done,
  input logic                       flush_req,
  input logic                       flush_done,
  input logic                       idle,
  input logic [3:0]                 sram_enable,
  input logic [3:0]                 sram_write,
  input logic [7:0]                 sram_address [4],
  input logic [127:0]               sram_write_data [4]
);

  typedef struct {
    req_fields_t  fields;
    logic [511:0] data;
  } request_t;

  // Report a failed check and end the run
  function automatic void probe_fail(string check, string detail);
    $error("[%s] %s", check, detail);
    $display("BENCH FAIL: [%s] %s", check, detail);
    $fatal(1, "BENCH FAIL");
  endfunction

  // Judge nothing before the slice's reset has acted, since the registers start random
  // A reset synchronizer that starts random can hold rst_n low for a cycle or two before the
  // testbench's reset, so only a reset held for eight cycles counts.
  bit reset_seen = 1'b0;
  bit active;
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= (rst_n === 1'b0) ? reset_cycles + 1 : 0;
    if (reset_cycles >= 8) reset_seen <= 1'b1;
  end

  assign active = reset_seen && rst_n === 1'b1;

  // ------------------------------------------------------------------
  // Root clock gate

  // The slice has nothing to do in a cycle in which no port asks it for work and it reports
  // idle. After two such cycles the registered copies of wake, flush_req and the reset have
  // settled, so the gate must pass no edge.
  logic quiet;
  int   quiet_cycles = 0;

  assign quiet = active && scan_en === 1'b0 && wake === 1'b0 && req_valid === 1'b0
              && flush_req === 1'b0 && flush_done === 1'b0 && idle === 1'b1
              && rsp_valid === 1'b0 && l2_rreq_valid === 1'b0 && l2_wr_valid === 1'b0
              && l2_rdata_valid === 1'b0 && l2_wr_done === 1'b0;

  // Sample mid-cycle, where every port has settled
  always @(negedge clk) begin
    quiet_cycles <= quiet ? quiet_cycles + 1 : 0;
  end

  always @(posedge gated_clk) begin
    if (quiet_cycles >= 2) begin
      probe_fail("root clock gate", $sformatf("%m: the gated clock rose after %0d cycles with nothing to do",
                                              quiet_cycles));
    end
  end

  // ------------------------------------------------------------------
  // SRAM writes

  // Every write must be a row of the fill that is due or the lanes of the oldest write hit.
  // The word address is {set, way, row}; the way of a hit is the one that the probe saw filled
  // with the request's line.
  request_t      waiting [$];
  request_t      writes_due [$];
  logic          line_valid [SETS][4];
  req_fields_t   line_of [SETS][4];
  logic [2047:0] fill_line;
  int            fill_beats = 0;
  bit            fill_due = 1'b0;
  request_t      fill_for;
  logic [3:0]    fill_rows = 4'b0000;
  int            fill_way = -1;
  bit            flush_done_seen = 1'b0;

  function automatic void forget_lines();
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < 4; w++) begin
        line_valid[s][w] = 1'b0;
      end
    end
  endfunction

  function automatic bit same_line(req_fields_t a, req_fields_t b);
    return a.surface == b.surface && a.tag == b.tag && a.format == b.format
        && a.samples == b.samples && a.rate == b.rate;
  endfunction

  // Lane word of a filled row: the line arrives in memory order and is stored in the cache
  // order of its rate
  function automatic logic [127:0] fill_word(logic [2047:0] line, logic [1:0] samples,
                                             logic [1:0] rate, int row, int lane);
    int values, quad_width, quad_height, block_width, block_height, index, q, v, m;
    values = 4 << samples;
    quad_width = (samples <= 1) ? 4 : 2;
    quad_height = (samples == 0) ? 4 : (samples == 3) ? 1 : 2;
    block_width = rate[1] ? 2 : 1;
    block_height = rate[0] ? 2 : 1;
    if (block_width > quad_width) block_width = quad_width;
    if (block_height > quad_height) block_height = quad_height;
    index = 16 * row + 4 * lane;
    q = index / values;
    v = index % values;
    m = 0;
    for (int qy = 0; qy < quad_height; qy++) begin
      for (int qx = 0; qx < quad_width; qx++) begin
        if (((qy / block_height) * (quad_width / block_width) + qx / block_width)
            * (block_width * block_height) + (qy % block_height) * block_width
            + qx % block_width == q) begin
          m = (qy * quad_width + qx) * values + v;
        end
      end
    end
    return line[32 * m +: 128];
  endfunction

  function automatic string fill_mismatch(int set, int way, int row);
    logic [127:0] want;
    if (set != int'(fill_for.fields.set)) begin
      return $sformatf("the fill due is of set %0d", fill_for.fields.set);
    end
    if (fill_way >= 0 && way != fill_way) return $sformatf("the fill's rows went to way %0d", fill_way);
    if (fill_rows[row]) return $sformatf("row %0d of the fill was written already", row);
    for (int l = 0; l < 4; l++) begin
      want = fill_word(fill_line, fill_for.fields.samples, fill_for.fields.rate, row, l);
      if (sram_write_data[l] !== want) begin
        return $sformatf("lane %0d is %032h, the fill gives %032h", l, sram_write_data[l], want);
      end
    end
    return "";
  endfunction

  function automatic string hit_mismatch(request_t request, logic [3:0] lanes, int set, int way,
                                         int row);
    req_fields_t f;
    logic [127:0] want;
    f = request.fields;
    if (lanes != f.lane_we) return $sformatf("the oldest write hit writes lanes %b", f.lane_we);
    if (set != int'(f.set) || row != int'(f.row)) begin
      return $sformatf("the oldest write hit is of set %0d row %0d", f.set, f.row);
    end
    if (!line_valid[set][way] || !same_line(line_of[set][way], f)) begin
      return $sformatf("way %0d does not hold the line of the oldest write hit", way);
    end
    for (int l = 0; l < 4; l++) begin
      if (lanes[l]) begin
        want = request.data[128 * ((l - int'(f.lane)) & 3) +: 128];
        if (sram_write_data[l] !== want) begin
          return $sformatf("lane %0d is %032h, the write hit gives %032h", l, sram_write_data[l], want);
        end
      end
    end
    return "";
  endfunction

  function automatic void check_write(logic [3:0] lanes);
    logic [7:0] address;
    int set, way, row;
    bit first;
    string fill_reason, hit_reason;
    first = 1'b1;
    address = '0;
    for (int l = 0; l < 4; l++) begin
      if (lanes[l]) begin
        if (first) address = sram_address[l];
        else if (sram_address[l] !== address) begin
          probe_fail("SRAM writes", $sformatf("%m: lanes %b written at different addresses", lanes));
        end
        first = 1'b0;
      end
    end
    set = int'(address[7:4]);
    way = int'(address[3:2]);
    row = int'(address[1:0]);

    // A row of the fill that is due
    fill_reason = "no fill is due";
    if (fill_due) begin
      fill_reason = (lanes == 4'b1111) ? fill_mismatch(set, way, row) : "a fill writes all four lanes";
      if (fill_reason == "") begin
        line_valid[set][way] = 1'b0;
        fill_rows[row] = 1'b1;
        fill_way = way;
        if (fill_rows == 4'b1111) begin
          line_valid[set][way] = 1'b1;
          line_of[set][way] = fill_for.fields;
          fill_due = 1'b0;
        end
        return;
      end
    end

    // The lanes of the oldest write hit
    hit_reason = "no write hit is due";
    if (writes_due.size() > 0) begin
      hit_reason = hit_mismatch(writes_due[0], lanes, set, way, row);
      if (hit_reason == "") begin
        void'(writes_due.pop_front());
        return;
      end
    end
    probe_fail("SRAM writes", $sformatf("%m: lanes %b written at set %0d, way %0d, row %0d, which nothing calls for (fill: %s; hit: %s)",
                                        lanes, set, way, row, fill_reason, hit_reason));
  endfunction

  // Follow the requests, credits, fill beats and flushes at the slice's ports
  always @(posedge clk) begin
    if (!active) begin
      waiting.delete();
      writes_due.delete();
      forget_lines();
      fill_beats = 0;
      fill_due = 1'b0;
      flush_done_seen = 1'b0;
    end else begin
      if (req_valid === 1'b1) begin
        request_t request;
        request.fields = req_fields_t'(req_fields);
        request.data = req_data;
        waiting.push_back(request);
        if (request.fields.op && request.fields.lane_we != 4'b0000) writes_due.push_back(request);
      end
      if (req_credit === 1'b1 && waiting.size() > 0) begin
        void'(waiting.pop_front());
      end

      // The fill is for the request at the head of the input queue, which waits for it
      if (l2_rdata_valid === 1'b1) begin
        if (fill_beats < 8) fill_line[256 * fill_beats +: 256] = l2_rdata;
        fill_beats++;
        if (l2_rdata_last === 1'b1) begin
          if (fill_beats != 8 || waiting.size() == 0 || fill_due) begin
            probe_fail("SRAM writes", $sformatf("%m: fill of %0d beats, %0d requests waiting, %0s",
                                                fill_beats, waiting.size(),
                                                fill_due ? "a fill still due" : "no fill due"));
          end
          fill_due = 1'b1;
          fill_for = waiting[0];
          fill_rows = 4'b0000;
          fill_way = -1;
          fill_beats = 0;
        end
      end

      // A flush ends with every line invalid
      if (flush_done === 1'b1 && !flush_done_seen) forget_lines();
      flush_done_seen = flush_done === 1'b1;
    end
  end

  // Take the SRAMs' pins at their clock edge
  always @(posedge gated_clk) begin
    logic [3:0] lanes;
    for (int l = 0; l < 4; l++) begin
      lanes[l] = sram_enable[l] === 1'b1 && sram_write[l] === 1'b1;
    end
    if (active && lanes != 4'b0000) check_write(lanes);
  end

endmodule

// Checks and figures of the spine: slice response waits, clock gating and flushes
module dtc_spine_probe
  import dtc_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              dt_rsp_ready,
  input logic [SLICES-1:0] rsp_valid,
  input logic [SLICES-1:0] rsp_ready,
  input logic [SLICES-1:0] gated_clk,
  input logic              flush_start,
  input logic [3:0]        trunk_valid,
  input logic              trunk_write,
  input logic [SLICES-1:0] row_valid,
  input logic [3:0]        row_write
);

  // Longest wait of a slice response at the slice's ports while dt_rsp_ready stays 1
  // The plan bounds it at 10 cycles; +rsp_wait_max=N overrides it.
  localparam int RSP_WAIT_MAX = 10;

  int      rsp_wait_max = RSP_WAIT_MAX;
  int      waits [SLICES];
  bit      excused [SLICES];
  int      longest = 0;
  int      longest_slice = -1;
  realtime longest_time = 0.0;

  initial begin
    void'($value$plusargs("rsp_wait_max=%d", rsp_wait_max));
    for (int k = 0; k < SLICES; k++) begin
      waits[k] = 0;
      excused[k] = 1'b0;
    end
  end

  // Count each wait; one that meets dt_rsp_ready at 0 is not judged
  always @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (rst_n === 1'b1 && rsp_valid[k] === 1'b1 && rsp_ready[k] !== 1'b1) begin
        waits[k]++;
        if (dt_rsp_ready !== 1'b1) excused[k] = 1'b1;
        if (!excused[k] && waits[k] > longest) begin
          longest = waits[k];
          longest_slice = k;
          longest_time = $realtime;
        end
        if (!excused[k] && waits[k] > rsp_wait_max) begin
          $error("[slice response wait] slice %0d: a response waited %0d cycles with dt_rsp_ready at 1, bound %0d",
                 k, waits[k], rsp_wait_max);
          $display("BENCH FAIL: [slice response wait] slice %0d waited %0d cycles", k, waits[k]);
          $fatal(1, "BENCH FAIL");
        end
      end else begin
        waits[k] = 0;
        excused[k] = 1'b0;
      end
    end
  end

  // Edges that the slices' root gates passed
  longint edges = 0;
  longint gated_edges [SLICES];

  initial begin
    for (int k = 0; k < SLICES; k++) gated_edges[k] = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) edges++;
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_gate
    always @(posedge gated_clk[k]) begin
      if (rst_n === 1'b1) gated_edges[k]++;
    end
  end

  // Flush commands taken with a write beat in the trunk or a row register
  int flushes = 0;
  int flushes_behind_write = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && flush_start === 1'b1) begin
      bit write_in_flight;
      write_in_flight = (|trunk_valid) && trunk_write;
      for (int r = 0; r < 4; r++) begin
        if ((|row_valid[2 * r +: 2]) && row_write[r]) write_in_flight = 1'b1;
      end
      flushes++;
      if (write_in_flight) begin
        flushes_behind_write++;
        $display("%0.3f ns dtc_probes: flush command taken with a write beat in the distribution", $realtime);
      end
    end
  end

  // Print the figures before the bench's verdict
  always @(posedge dtc_tb.run_ending) begin
    longint passed;
    passed = 0;
    for (int k = 0; k < SLICES; k++) passed += gated_edges[k];
    $display("FIGURE slice_rsp_wait_longest_cycles %0d", longest);
    if (longest_slice >= 0) begin
      $display("dtc_probes: longest slice response wait %0d cycles, slice %0d at %0.3f ns, bound %0d",
               longest, longest_slice, longest_time, rsp_wait_max);
    end
    if (edges > 0) begin
      $display("FIGURE slice_clock_gated_pct %0.1f", 100.0 - 100.0 * real'(passed) / real'(SLICES * edges));
    end
    if (flushes > 0) begin
      $display("FIGURE flushes_behind_dist_write %0d", flushes_behind_write);
      $display("dtc_probes: %0d of %0d flush commands taken with a write beat in the request trunk or a row register",
               flushes_behind_write, flushes);
    end
  end

endmodule

bind dtc_slice dtc_slice_probe u_probe (
  .clk             (clk),
  .gated_clk       (gated_clk),
  .rst_n           (rst_n),
  .scan_en         (scan_en),
  .wake            (wake),
  .req_valid       (req_valid),
  .req_fields      (req_fields),
  .req_data        (req_data),
  .req_credit      (req_credit),
  .rsp_valid       (rsp_valid),
  .l2_rreq_valid   (l2_rreq_valid),
  .l2_wr_valid     (l2_wr_valid),
  .l2_rdata_valid  (l2_rdata_valid),
  .l2_rdata        (l2_rdata),
  .l2_rdata_last   (l2_rdata_last),
  .l2_wr_done      (l2_wr_done),
  .flush_req       (flush_req),
  .flush_done      (flush_done),
  .idle            (idle),
  .sram_enable     ({u_data.g_lane[3].u_sram.enable, u_data.g_lane[2].u_sram.enable,
                     u_data.g_lane[1].u_sram.enable, u_data.g_lane[0].u_sram.enable}),
  .sram_write      ({u_data.g_lane[3].u_sram.write, u_data.g_lane[2].u_sram.write,
                     u_data.g_lane[1].u_sram.write, u_data.g_lane[0].u_sram.write}),
  .sram_address    ('{u_data.g_lane[0].u_sram.address, u_data.g_lane[1].u_sram.address,
                      u_data.g_lane[2].u_sram.address, u_data.g_lane[3].u_sram.address}),
  .sram_write_data ('{u_data.g_lane[0].u_sram.write_data, u_data.g_lane[1].u_sram.write_data,
                      u_data.g_lane[2].u_sram.write_data, u_data.g_lane[3].u_sram.write_data})
);

bind dtc dtc_spine_probe u_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .dt_rsp_ready (dt_rsp_ready),
  .rsp_valid    (slice_rsp_valid),
  .rsp_ready    (slice_rsp_ready),
  .gated_clk    ({g_slice[7].u_slice.gated_clk, g_slice[6].u_slice.gated_clk,
                  g_slice[5].u_slice.gated_clk, g_slice[4].u_slice.gated_clk,
                  g_slice[3].u_slice.gated_clk, g_slice[2].u_slice.gated_clk,
                  g_slice[1].u_slice.gated_clk, g_slice[0].u_slice.gated_clk}),
  .flush_start  (u_regs.flush_start),
  .trunk_valid  (u_dist.trunk_valid),
  .trunk_write  (u_dist.trunk_fields.op),
  .row_valid    (slice_req_valid),
  .row_write    ({row_fields[3].op, row_fields[2].op, row_fields[1].op, row_fields[0].op})
);
