// Fill wait behind evictions

module dtc_fill_wait
  import dtc_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic [SLICES-1:0]       slice_reset_n,
  input logic [31:0]             surface_base [SURFACES],
  input logic [11:0]             surface_pitch [SURFACES],
  input logic [SLICES-1:0]       rreq_valid,
  input logic [SLICES-1:0]       rdata_valid,
  input logic [SLICES-1:0]       wr_pending,
  input logic [SLICES-1:0]       evict_start,
  input logic [L2_TILE_BITS-1:0] evict_tile [SLICES],
  input logic [SLICES-1:0]       evict_done,
  input logic [2:0]              evict_count [SLICES],
  input logic [1:0]              read_state,
  input logic                    rreq_empty_seen,
  input logic                    writes_clear,
  input logic [2:0]              request_slice,
  input logic [L2_TILE_BITS-1:0] request_tile,
  input logic                    l2_rreq_valid,
  input logic [31:0]             l2_rreq_addr,
  input logic [2:0]              l2_rreq_id,
  input logic                    l2_wr_valid,
  input logic                    l2_wr_ready,
  input logic                    l2_wr_last,
  input logic [31:0]             l2_wr_addr,
  input logic [2:0]              pin_slice
);

  localparam logic [1:0] READ_START = 2'd2;
  localparam int DEPTH = 8;
  localparam int HISTORY = 3;

  // Hold classes of a cycle in which the fill at the start waits on writes_clear alone
  localparam int SAME = 0;
  localparam int LATE = 1;
  localparam int OTHER = 2;
  localparam int UNEXPLAINED = 3;
  localparam int CLASSES = 4;

  localparam int PHASE_NONE = 0;
  localparam int PHASE_WAIT = 1;
  localparam int PHASE_PINS = 2;

  bit trace;
  int address_skew = 0;

  initial begin
    trace = $test$plusargs("fill_wait_trace");
    void'($value$plusargs("fill_wait_address_skew=%d", address_skew));
  end

  // Print the verdict before $error, which ends a Verilator run at once
  function automatic void monitor_fail(string detail);
    $display("BENCH FAIL: [fill wait] %s", detail);
    $error("[fill wait] %s", detail);
    $fatal(1, "BENCH FAIL");
  endfunction

  // Work out a line address as the L2 port's address unit does
  function automatic logic [31:0] line_address(logic [L2_TILE_BITS-1:0] tile, int slice);
    logic [2:0]          surface;
    logic [TAG_BITS-1:0] tag;
    logic [11:0]         y;
    logic [10:0]         x;
    surface = tile[L2_TILE_BITS-1 -: 3];
    tag = tile[TAG_BITS-1:0];
    y = tag[TAG_BITS-1 -: 12];
    x = {tag[7:0], 3'(slice)};
    return surface_base[surface] + 32'(y) * 32'(surface_pitch[surface]) + 32'(x) + 32'(address_skew);
  endfunction

  // Judge nothing until a reset of eight cycles has acted, since the registers start random
  bit active;
  bit reset_seen = 1'b0;
  int reset_cycles = 0;
  int active_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= (rst_n === 1'b0) ? reset_cycles + 1 : 0;
    if (reset_cycles >= 8) reset_seen <= 1'b1;
  end

  assign active = reset_seen && rst_n === 1'b1;

  // Evictions in flight, one list a slice in the order of the slice's count
  logic [31:0] evict_address [SLICES][DEPTH];
  longint      evict_begin [SLICES][DEPTH];
  bit          evict_at_pins [SLICES][DEPTH];
  int          evict_size [SLICES];
  int          wr_beat = 0;

  // The same lists as they stood in each of the last cycles, newest first
  logic [SLICES-1:0] past_flag [HISTORY];
  logic [31:0]       past_address [HISTORY][SLICES][DEPTH];
  longint            past_begin [HISTORY][SLICES][DEPTH];
  int                past_size [HISTORY][SLICES];

  // Fills from request to first beat back at the slice
  int          fill_phase [SLICES];
  longint      fill_request [SLICES];
  longint      fill_issue [SLICES];
  logic [31:0] fill_address [SLICES];
  bit          fill_address_known [SLICES];
  int          fill_held [SLICES][CLASSES];
  int          fill_queued [SLICES][CLASSES];
  logic        l2_rreq_valid_before = 1'b0;

  // Run totals
  longint fills = 0;
  longint fills_dropped = 0;
  longint latency_sum = 0;
  longint latency_max = 0;
  longint issue_sum = 0;
  longint issue_max = 0;
  longint held_sum [CLASSES];
  longint held_max [CLASSES];
  longint queued_sum [CLASSES];
  longint queued_max [CLASSES];
  longint evictions = 0;
  longint unexplained_first = -1;
  longint unexplained_last = -1;

  initial begin
    for (int c = 0; c < CLASSES; c++) begin
      held_sum[c] = 0;
      held_max[c] = 0;
      queued_sum[c] = 0;
      queued_max[c] = 0;
    end
    for (int k = 0; k < SLICES; k++) begin
      evict_size[k] = 0;
      fill_phase[k] = PHASE_NONE;
    end
    for (int h = 0; h < HISTORY; h++) begin
      past_flag[h] = '0;
      for (int k = 0; k < SLICES; k++) past_size[h][k] = 0;
    end
  end

  // Sort a held cycle by the evictions whose flags the start saw
  // writes_clear follows wr_pending through two registers, so the flags and lists of two cycles
  // before are the ones that hold the start now.
  function automatic int hold_class(logic [31:0] address, longint requested);
    bit same, late, other;
    same = 1'b0;
    late = 1'b0;
    other = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      if (past_flag[HISTORY-1][k]) begin
        for (int e = 0; e < past_size[HISTORY-1][k]; e++) begin
          if (past_address[HISTORY-1][k][e] == address) begin
            if (past_begin[HISTORY-1][k][e] < requested) same = 1'b1;
            else late = 1'b1;
          end else begin
            other = 1'b1;
          end
        end
      end
    end
    if (same) return SAME;
    if (late) return LATE;
    if (other) return OTHER;
    return UNEXPLAINED;
  endfunction

  function automatic void close_fill(int slice, longint now);
    longint latency, issue;
    latency = now - fill_request[slice];
    issue = fill_issue[slice] - fill_request[slice];
    fills++;
    latency_sum += latency;
    issue_sum += issue;
    if (latency > latency_max) latency_max = latency;
    if (issue > issue_max) issue_max = issue;
    for (int c = 0; c < CLASSES; c++) begin
      held_sum[c] += fill_held[slice][c];
      queued_sum[c] += fill_queued[slice][c];
      if (fill_held[slice][c] > held_max[c]) held_max[c] = fill_held[slice][c];
      if (fill_queued[slice][c] > queued_max[c]) queued_max[c] = fill_queued[slice][c];
    end
    if (trace) begin
      $display("FILL slice %0d address %08h request %0d pins %0d data %0d held %0d %0d %0d %0d queued %0d %0d %0d %0d",
               slice, fill_address[slice], fill_request[slice], fill_issue[slice], now,
               fill_held[slice][SAME], fill_held[slice][LATE], fill_held[slice][OTHER],
               fill_held[slice][UNEXPLAINED], fill_queued[slice][SAME], fill_queued[slice][LATE],
               fill_queued[slice][OTHER], fill_queued[slice][UNEXPLAINED]);
    end
    fill_phase[slice] = PHASE_NONE;
  endfunction

  function automatic void drop_fills();
    for (int k = 0; k < SLICES; k++) begin
      if (fill_phase[k] != PHASE_NONE) fills_dropped++;
      fill_phase[k] = PHASE_NONE;
    end
  endfunction

  // Sample mid-cycle, where every port has settled
  always @(negedge clk) begin
    longint now;
    bit start_held;
    int held_slice, held_as;
    now = dtc_tb.cycle;

    if (!active) begin
      drop_fills();
      for (int k = 0; k < SLICES; k++) evict_size[k] = 0;
      for (int h = 0; h < HISTORY; h++) begin
        past_flag[h] = '0;
        for (int k = 0; k < SLICES; k++) past_size[h][k] = 0;
      end
      active_cycles = 0;
      wr_beat = 0;
      l2_rreq_valid_before = 1'b0;
    end else begin
      active_cycles++;

      // Check each list against its slice's count
      for (int k = 0; k < SLICES; k++) begin
        if (slice_reset_n[k] !== 1'b1) begin
          evict_size[k] = 0;
        end else if (int'(evict_count[k]) != evict_size[k]) begin
          monitor_fail($sformatf("slice %0d counts %0d evictions in flight, the monitor lists %0d",
                                 k, evict_count[k], evict_size[k]));
        end
      end

      // Keep this cycle's flags and lists
      for (int h = HISTORY - 1; h > 0; h--) begin
        past_flag[h] = past_flag[h-1];
        past_address[h] = past_address[h-1];
        past_begin[h] = past_begin[h-1];
        past_size[h] = past_size[h-1];
      end
      past_flag[0] = wr_pending;
      past_address[0] = evict_address;
      past_begin[0] = evict_begin;
      past_size[0] = evict_size;

      if (active_cycles > HISTORY && writes_clear !== ~|past_flag[HISTORY-1]) begin
        monitor_fail($sformatf("writes_clear %b does not follow the flags %b of two cycles before",
                               writes_clear, past_flag[HISTORY-1]));
      end

      // Open a fill when its slice raises the request
      for (int k = 0; k < SLICES; k++) begin
        if (rreq_valid[k] === 1'b1 && fill_phase[k] == PHASE_NONE) begin
          fill_phase[k] = PHASE_WAIT;
          fill_request[k] = now;
          fill_address_known[k] = 1'b0;
          for (int c = 0; c < CLASSES; c++) begin
            fill_held[k][c] = 0;
            fill_queued[k][c] = 0;
          end
        end
      end

      // Take the granted fill's address at the start
      if (read_state == READ_START) begin
        if (fill_phase[request_slice] != PHASE_WAIT) begin
          monitor_fail($sformatf("slice %0d granted at the start with no fill open", request_slice));
        end
        fill_address[request_slice] = line_address(request_tile, int'(request_slice));
        fill_address_known[request_slice] = 1'b1;
      end

      // Count a cycle that the start loses to the flags alone
      start_held = read_state == READ_START && rreq_empty_seen && !writes_clear;
      held_slice = int'(request_slice);
      held_as = UNEXPLAINED;
      if (start_held) begin
        held_as = hold_class(fill_address[held_slice], fill_request[held_slice]);
        if (held_as == UNEXPLAINED) begin
          if (unexplained_first < 0) unexplained_first = now;
          unexplained_last = now;
        end
        for (int k = 0; k < SLICES; k++) begin
          if (fill_phase[k] == PHASE_WAIT) begin
            if (k == held_slice) fill_held[k][held_as]++;
            else fill_queued[k][held_as]++;
          end
        end
      end

      // Mark the read at the pins
      if (l2_rreq_valid === 1'b1 && !l2_rreq_valid_before) begin
        if (fill_phase[l2_rreq_id] != PHASE_WAIT || !fill_address_known[l2_rreq_id]) begin
          monitor_fail($sformatf("read for slice %0d at the pins with no fill waiting", l2_rreq_id));
        end
        if (l2_rreq_addr != fill_address[l2_rreq_id]) begin
          monitor_fail($sformatf("read for slice %0d at the pins to %08h, the monitor works out %08h",
                                 l2_rreq_id, l2_rreq_addr, fill_address[l2_rreq_id]));
        end
        fill_phase[l2_rreq_id] = PHASE_PINS;
        fill_issue[l2_rreq_id] = now;
      end
      l2_rreq_valid_before = l2_rreq_valid === 1'b1;

      // Close a fill at its first beat back at the slice
      for (int k = 0; k < SLICES; k++) begin
        if (rdata_valid[k] === 1'b1 && fill_phase[k] == PHASE_PINS) close_fill(k, now);
      end

      // Match each burst's first beat at the pins with its slice's oldest eviction not yet seen
      if (l2_wr_valid === 1'b1 && l2_wr_ready === 1'b1) begin
        if (wr_beat == 0) begin
          int e;
          e = 0;
          while (e < evict_size[pin_slice] && evict_at_pins[pin_slice][e]) e++;
          if (e == evict_size[pin_slice]) begin
            monitor_fail($sformatf("write burst of slice %0d to %08h with no eviction listed",
                                   pin_slice, l2_wr_addr));
          end else if (evict_address[pin_slice][e] != l2_wr_addr) begin
            monitor_fail($sformatf("write burst of slice %0d to %08h, the monitor works out %08h",
                                   pin_slice, l2_wr_addr, evict_address[pin_slice][e]));
          end
          evict_at_pins[pin_slice][e] = 1'b1;
        end
        wr_beat = (l2_wr_last === 1'b1) ? 0 : wr_beat + 1;
      end

      // Retire and add evictions as the counts will at the next edge
      for (int k = 0; k < SLICES; k++) begin
        if (slice_reset_n[k] !== 1'b1) continue;
        if (evict_done[k] === 1'b1) begin
          if (evict_size[k] == 0 || !evict_at_pins[k][0]) begin
            monitor_fail($sformatf("slice %0d retires an eviction that never reached the pins", k));
          end
          for (int e = 1; e < evict_size[k]; e++) begin
            evict_address[k][e-1] = evict_address[k][e];
            evict_begin[k][e-1] = evict_begin[k][e];
            evict_at_pins[k][e-1] = evict_at_pins[k][e];
          end
          evict_size[k]--;
        end
        if (evict_start[k] === 1'b1) begin
          if (evict_size[k] == DEPTH) monitor_fail($sformatf("slice %0d lists more than %0d evictions", k, DEPTH));
          evict_address[k][evict_size[k]] = line_address(evict_tile[k], k);
          evict_begin[k][evict_size[k]] = now;
          evict_at_pins[k][evict_size[k]] = 1'b0;
          evict_size[k]++;
          evictions++;
        end
      end
    end
  end

  // Print the figures before the bench's verdict
  always @(posedge dtc_tb.run_ending) begin
    real count;
    count = (fills > 0) ? real'(fills) : 1.0;
    $display("FIGURE fill_count %0d", fills);
    $display("FIGURE fill_evictions %0d", evictions);
    $display("FIGURE fill_latency_mean_cycles %0.2f", real'(latency_sum) / count);
    $display("FIGURE fill_latency_max_cycles %0d", latency_max);
    $display("FIGURE fill_issue_mean_cycles %0.2f", real'(issue_sum) / count);
    $display("FIGURE fill_issue_max_cycles %0d", issue_max);
    $display("FIGURE fill_held_other_mean_cycles %0.2f", real'(held_sum[OTHER]) / count);
    $display("FIGURE fill_held_other_max_cycles %0d", held_max[OTHER]);
    $display("FIGURE fill_held_other_pct %0.2f",
             (latency_sum > 0) ? 100.0 * real'(held_sum[OTHER]) / real'(latency_sum) : 0.0);
    $display("dtc_fill_wait: %0d fills (%0d dropped by a reset), %0d evictions, latency sum %0d, to the pins sum %0d",
             fills, fills_dropped, evictions, latency_sum, issue_sum);
    $display("dtc_fill_wait: held at the start, sum and max: same line %0d %0d, same line started later %0d %0d, other lines %0d %0d, flag with no eviction %0d %0d",
             held_sum[SAME], held_max[SAME], held_sum[LATE], held_max[LATE],
             held_sum[OTHER], held_max[OTHER], held_sum[UNEXPLAINED], held_max[UNEXPLAINED]);
    $display("dtc_fill_wait: queued behind a held fill, sum and max: same line %0d %0d, same line started later %0d %0d, other lines %0d %0d, flag with no eviction %0d %0d",
             queued_sum[SAME], queued_max[SAME], queued_sum[LATE], queued_max[LATE],
             queued_sum[OTHER], queued_max[OTHER], queued_sum[UNEXPLAINED], queued_max[UNEXPLAINED]);
    if (unexplained_first >= 0) begin
      $display("dtc_fill_wait: flags with no eviction held the start from cycle %0d to %0d",
               unexplained_first, unexplained_last);
    end
  end

endmodule

// Flags forced for the monitor's bad-input runs
module dtc_fill_wait_force;

  longint force_from = 0;
  longint force_cycles = 0;

  // Hold every flag at 0 with +fill_wait_force_low
  // Fills may then pass evictions of their line, so the bench's order checks can fail too.
  initial begin
    if ($test$plusargs("fill_wait_force_low")) begin
      $display("dtc_fill_wait: every l2_wr_pending forced to 0");
      force dtc_tb.dut.slice_wr_pending = '0;
    end
  end

  // Hold slice 0's flag at 1 for +fill_wait_force_cycles=N from +fill_wait_force_from=CYCLE
  initial begin
    if ($value$plusargs("fill_wait_force_cycles=%d", force_cycles)) begin
      void'($value$plusargs("fill_wait_force_from=%d", force_from));
      wait (dtc_tb.cycle >= force_from);
      $display("dtc_fill_wait: slice 0 l2_wr_pending forced to 1 from cycle %0d for %0d cycles",
               dtc_tb.cycle, force_cycles);
      force dtc_tb.dut.slice_wr_pending[0] = 1'b1;
      wait (dtc_tb.cycle >= force_from + force_cycles);
      release dtc_tb.dut.slice_wr_pending[0];
      $display("dtc_fill_wait: slice 0 l2_wr_pending released at cycle %0d", dtc_tb.cycle);
    end
  end

endmodule

bind dtc_tb dtc_fill_wait_force u_fill_wait_force ();

bind dtc dtc_fill_wait u_fill_wait (
  .clk             (clk),
  .rst_n           (l2_rst_n),
  .slice_reset_n   ({g_slice[7].u_slice.reset_n, g_slice[6].u_slice.reset_n,
                     g_slice[5].u_slice.reset_n, g_slice[4].u_slice.reset_n,
                     g_slice[3].u_slice.reset_n, g_slice[2].u_slice.reset_n,
                     g_slice[1].u_slice.reset_n, g_slice[0].u_slice.reset_n}),
  .surface_base    (surface_base),
  .surface_pitch   (surface_pitch),
  .rreq_valid      (slice_rreq_valid),
  .rdata_valid     (slice_rdata_valid),
  .wr_pending      (slice_wr_pending),
  .evict_start     ({g_slice[7].u_slice.evict_start, g_slice[6].u_slice.evict_start,
                     g_slice[5].u_slice.evict_start, g_slice[4].u_slice.evict_start,
                     g_slice[3].u_slice.evict_start, g_slice[2].u_slice.evict_start,
                     g_slice[1].u_slice.evict_start, g_slice[0].u_slice.evict_start}),
  .evict_tile      ('{{g_slice[0].u_slice.line_surface, g_slice[0].u_slice.line_tag},
                      {g_slice[1].u_slice.line_surface, g_slice[1].u_slice.line_tag},
                      {g_slice[2].u_slice.line_surface, g_slice[2].u_slice.line_tag},
                      {g_slice[3].u_slice.line_surface, g_slice[3].u_slice.line_tag},
                      {g_slice[4].u_slice.line_surface, g_slice[4].u_slice.line_tag},
                      {g_slice[5].u_slice.line_surface, g_slice[5].u_slice.line_tag},
                      {g_slice[6].u_slice.line_surface, g_slice[6].u_slice.line_tag},
                      {g_slice[7].u_slice.line_surface, g_slice[7].u_slice.line_tag}}),
  .evict_done      ({g_slice[7].u_slice.u_hazard.done, g_slice[6].u_slice.u_hazard.done,
                     g_slice[5].u_slice.u_hazard.done, g_slice[4].u_slice.u_hazard.done,
                     g_slice[3].u_slice.u_hazard.done, g_slice[2].u_slice.u_hazard.done,
                     g_slice[1].u_slice.u_hazard.done, g_slice[0].u_slice.u_hazard.done}),
  .evict_count     ('{g_slice[0].u_slice.u_hazard.count, g_slice[1].u_slice.u_hazard.count,
                      g_slice[2].u_slice.u_hazard.count, g_slice[3].u_slice.u_hazard.count,
                      g_slice[4].u_slice.u_hazard.count, g_slice[5].u_slice.u_hazard.count,
                      g_slice[6].u_slice.u_hazard.count, g_slice[7].u_slice.u_hazard.count}),
  .read_state      (u_l2_port.read_state),
  .rreq_empty_seen (u_l2_port.rreq_empty_seen),
  .writes_clear    (u_l2_port.writes_clear),
  .request_slice   (u_l2_port.request_slice),
  .request_tile    (u_l2_port.request_tile),
  .l2_rreq_valid   (l2_rreq_valid),
  .l2_rreq_addr    (l2_rreq_addr),
  .l2_rreq_id      (l2_rreq_id),
  .l2_wr_valid     (l2_wr_valid),
  .l2_wr_ready     (l2_wr_ready),
  .l2_wr_last      (l2_wr_last),
  .l2_wr_addr      (l2_wr_addr),
  .pin_slice       (u_l2_port.pin_slice)
);
