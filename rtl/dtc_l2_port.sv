// L2 port
module dtc_l2_port
  import dtc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [31:0]             surface_base [SURFACES],
  input  logic [11:0]             surface_pitch [SURFACES],
  // Fill requests from the slices
  input  logic [SLICES-1:0]       rreq_valid,
  output logic [SLICES-1:0]       rreq_ready,
  input  logic [L2_TILE_BITS-1:0] rreq_tile [SLICES],
  // Fill beats to the slices
  output logic [SLICES-1:0]       rdata_valid,
  output logic [255:0]            upper_rdata,
  output logic                    upper_rdata_last,
  output logic [255:0]            lower_rdata,
  output logic                    lower_rdata_last,
  // Evictions from the slices
  input  logic [SLICES-1:0]       wr_valid,
  output logic [SLICES-1:0]       wr_ready,
  input  logic [L2_TILE_BITS-1:0] wr_tile [SLICES],
  input  logic [255:0]            wr_data [SLICES],
  input  logic [SLICES-1:0]       wr_last,
  output logic [SLICES-1:0]       wr_done,
  input  logic [SLICES-1:0]       wr_pending,
  // L2 pins
  output logic                    l2_rreq_valid,
  input  logic                    l2_rreq_ready,
  output logic [31:0]             l2_rreq_addr,
  output logic [2:0]              l2_rreq_id,
  input  logic                    l2_rdata_valid,
  output logic                    l2_rdata_ready,
  input  logic [255:0]            l2_rdata_data,
  input  logic [2:0]              l2_rdata_id,
  input  logic                    l2_rdata_last,
  output logic                    l2_wr_valid,
  input  logic                    l2_wr_ready,
  output logic [31:0]             l2_wr_addr,
  output logic [255:0]            l2_wr_data,
  output logic                    l2_wr_last
);

  localparam int BEAT_BITS = 3 + L2_TILE_BITS + 1 + 256;
  localparam int LAST_BIT = 256;
  localparam int PIN_BITS = 3 + 32 + 1 + 256;
  localparam logic OWNER_READ = 1'b0;
  localparam logic OWNER_WRITE = 1'b1;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_GRANT,
    READ_START,
    READ_ADDRESS
  } read_state_t;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_ADDRESS,
    WRITE_OPEN,
    WRITE_CHECK
  } write_state_t;

  logic                            rdata_ready;
  logic                            rdata_accept;
  logic                            pin_rdata_valid;
  logic         [2:0]              pin_rdata_id;
  logic                            pin_rdata_last;
  logic         [255:0]            pin_rdata_data;
  logic                            pin_rdata_clk;
  logic         [SLICES-1:0]       upper_valid;
  logic         [3:0]              lower_valid;
  logic                            upper_clk;
  logic                            lower_clk;
  logic                            address_start;
  logic                            address_owner;
  logic                            address_done;
  logic                            address_done_owner;
  logic         [31:0]             address;
  logic                            read_wants;
  logic                            write_wants;
  read_state_t                     read_state;
  logic         [SLICES-1:0]       rreq_grant;
  logic         [SLICES-1:0]       rreq_answer;
  logic         [SLICES-1:0]       rreq_seen;
  logic         [SLICES-1:0]       rreq_mask;
  logic         [SLICES-1:0]       rreq_masked;
  logic         [SLICES-1:0]       rreq_first;
  logic         [SLICES-1:0]       rreq_pick;
  logic                            rreq_found;
  logic         [L2_TILE_BITS-1:0] rreq_granted_tile;
  logic         [2:0]              rreq_granted_slice;
  logic         [L2_TILE_BITS-1:0] request_tile;
  logic         [2:0]              request_slice;
  logic                            rreq_push;
  logic                            rreq_clk;
  logic                            rreq_empty_seen;
  logic         [SLICES-1:0]       pending_seen;
  logic                            writes_clear;
  logic         [BEAT_BITS-1:0]    wr_beat [SLICES];
  logic         [BEAT_BITS-1:0]    lower_source [4];
  logic                            lower_trunk_valid;
  logic                            lower_trunk_full;
  logic                            lower_trunk_expect;
  logic                            lower_trunk_stay_unused;
  logic         [BEAT_BITS-1:0]    lower_trunk_data;
  logic         [BEAT_BITS-1:0]    upper_source [5];
  logic         [4:0]              upper_valid_in;
  logic         [4:0]              upper_hint;
  logic         [4:0]              upper_ready;
  logic                            head_valid;
  logic                            head_stay_unused;
  logic                            head_full_unused;
  logic                            head_ready;
  logic         [BEAT_BITS-1:0]    head;
  write_state_t                    write_state;
  logic         [31:0]             burst_address;
  logic                            burst_address_clk;
  logic                            burst_address_load;
  logic                            burst_hold;
  logic                            wr_room;
  logic                            wr_valid_copy_unused;
  logic                            head_take;
  logic                            pin_take;
  logic         [2:0]              pin_slice;
  logic         [SLICES-1:0]       done_upper;
  logic         [3:0]              done_lower;

  // Take fill beats from the pins
  // The beat is held beside the pins for a cycle before it goes down the spine, so that the
  // pins reach nothing else. The slices always take a beat, so the ready stays high.
  assign rdata_accept = l2_rdata_valid & rdata_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_ready <= 1'b0;
      pin_rdata_valid <= 1'b0;
      upper_valid <= '0;
      lower_valid <= '0;
    end else begin
      rdata_ready <= 1'b1;
      pin_rdata_valid <= rdata_accept;
      upper_valid <= pin_rdata_valid ? (8'd1 << pin_rdata_id) : 8'd0;
      lower_valid <= upper_valid[3:0];
    end
  end

  dtc_icg u_pin_icg (
    .clk         (clk),
    .enable      (rdata_accept),
    .test_enable (scan_en),
    .gated_clk   (pin_rdata_clk)
  );

  always_ff @(posedge pin_rdata_clk) begin
    pin_rdata_id <= l2_rdata_id;
    pin_rdata_last <= l2_rdata_last;
    pin_rdata_data <= l2_rdata_data;
  end

  // Route the beat down the spine; the slices always take it
  dtc_icg u_upper_icg (
    .clk         (clk),
    .enable      (pin_rdata_valid),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_rdata <= pin_rdata_data;
    upper_rdata_last <= pin_rdata_last;
  end

  dtc_icg u_lower_icg (
    .clk         (clk),
    .enable      (|upper_valid[3:0]),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower_rdata <= upper_rdata;
    lower_rdata_last <= upper_rdata_last;
  end

  assign l2_rdata_ready = rdata_ready;
  assign rdata_valid = {upper_valid[7:4], lower_valid};

  // Register the slices' fill requests before the pick
  // A request stays valid until its slice is answered, so the request seen in the cycle of the
  // answer is dropped here and no stale request reaches the pick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rreq_seen <= '0;
    end else begin
      rreq_seen <= rreq_valid & ~rreq_answer;
    end
  end

  // Pick a fill request round-robin
  // The mask marks the slices after the last grant. The first of them wins, else the first of
  // all, and the one-hot pick keeps the slices' valids off an adder.
  assign rreq_masked = rreq_seen & rreq_mask;
  assign rreq_found = |rreq_seen;

  always_comb begin
    rreq_first = '0;
    for (int slice = SLICES - 1; slice >= 0; slice--) begin
      if (rreq_seen[slice]) begin
        rreq_first = '0;
        rreq_first[slice] = 1'b1;
      end
    end
    rreq_pick = rreq_first;
    if (|rreq_masked) begin
      rreq_pick = '0;
      for (int slice = SLICES - 1; slice >= 0; slice--) begin
        if (rreq_masked[slice]) begin
          rreq_pick = '0;
          rreq_pick[slice] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    rreq_granted_tile = '0;
    rreq_granted_slice = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (rreq_grant[slice]) begin
        rreq_granted_tile = rreq_granted_tile | rreq_tile[slice];
        rreq_granted_slice = 3'(slice);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      rreq_grant <= '0;
      rreq_mask <= '1;
    end else begin
      rreq_grant <= '0;
      case (read_state)
        READ_IDLE: begin
          if (rreq_found) begin
            rreq_grant <= rreq_pick;
            for (int slice = 0; slice < SLICES; slice++) begin
              rreq_mask[slice] <= |(rreq_pick & SLICES'((1 << slice) - 1));
            end
            read_state <= READ_GRANT;
          end
        end
        READ_GRANT: begin
          read_state <= READ_START;
        end
        READ_START: begin
          if (read_wants) begin
            read_state <= READ_ADDRESS;
          end
        end
        default: begin
          if (rreq_push) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the granted request; the slice holds it until the grant
  always_ff @(posedge clk) begin
    if (read_state == READ_GRANT) begin
      request_tile <= rreq_granted_tile;
      request_slice <= rreq_granted_slice;
    end
  end

  // Answer each slice from a copy of its grant beside its row
  // One grant register driving all eight slices' pins and the tile select sat far from every
  // slice, so each slice gets a register of its own, a cycle later. The slice holds its request
  // and tile until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rreq_answer <= '0;
    end else begin
      rreq_answer <= rreq_grant;
    end
  end

  assign rreq_ready = rreq_answer;

  // Gather the slices' evictions in flight
  // Each slice holds its flag from its victim read until its last beat has left at the pins.
  // The flags reach the start a few cycles before any eviction that they miss can reach the
  // pins, and the write side below holds such a burst back from a read of its line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_seen <= '0;
      writes_clear <= 1'b0;
    end else begin
      pending_seen <= wr_pending;
      writes_clear <= ~|pending_seen;
    end
  end

  // Start a fill only with no eviction in flight and no read waiting at the pins
  // The start looks at the pins' valid of the cycle before. This is safe because the last read
  // reached the pins at least two cycles before the next start (through READ_IDLE and
  // READ_GRANT). With one read at the pins at a time, one register holds it, and the write side
  // compares a burst with that read alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rreq_empty_seen <= 1'b0;
    end else begin
      rreq_empty_seen <= ~l2_rreq_valid;
    end
  end

  assign read_wants = (read_state == READ_START) & rreq_empty_seen & writes_clear;
  assign rreq_push = address_done & (address_done_owner == OWNER_READ);

  // Hold the read at the pins until the L2 takes it
  dtc_icg u_rreq_icg (
    .clk         (clk),
    .enable      (rreq_push),
    .test_enable (scan_en),
    .gated_clk   (rreq_clk)
  );

  always_ff @(posedge rreq_clk) begin
    l2_rreq_id <= request_slice;
    l2_rreq_addr <= address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_rreq_valid <= 1'b0;
    end else begin
      l2_rreq_valid <= rreq_push | (l2_rreq_valid & ~l2_rreq_ready);
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_wr_beat
    assign wr_beat[slice] = {3'(slice), wr_tile[slice], wr_last[slice], wr_data[slice]};
  end

  // Merge rows 0 and 1 beside row 1, burst by burst
  // The slices give no hint, so a slice's first beat is picked once it has waited a cycle.
  for (genvar slice = 0; slice < 4; slice++) begin : g_lower_source
    assign lower_source[slice] = wr_beat[slice];
  end

  dtc_merge #(
    .WIDTH    (BEAT_BITS),
    .SOURCES  (4),
    .SLOTS    (4),
    .SCHEDULE (16'h3210),
    .LOCK     (1'b1),
    .LAST_BIT (LAST_BIT)
  ) u_lower_trunk (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .source_valid   (wr_valid[3:0]),
    .source_hint    (4'b0000),
    .source_full    (4'b0000),
    .source_stay    (4'b0000),
    .source_data    (lower_source),
    .source_ready   (wr_ready[3:0]),
    .out_valid      (lower_trunk_valid),
    .out_stay       (lower_trunk_stay_unused),
    .out_full       (lower_trunk_full),
    .out_ready      (upper_ready[0]),
    .out_data       (lower_trunk_data)
  );

  // Merge rows 2 and 3; the trunk carries four slices and gets four turns
  // Each slice's ready comes from its own copy of the grant, placed beside its row, since the
  // ready pin needs most of the cycle inside the slice.
  assign upper_source[0] = lower_trunk_data;
  for (genvar slice = 0; slice < 4; slice++) begin : g_upper_source
    assign upper_source[slice+1] = wr_beat[slice+4];
  end
  assign upper_valid_in = {wr_valid[7:4], lower_trunk_valid};
  // The lower trunk may take a beat whenever it has granted one
  assign lower_trunk_expect = |wr_ready[3:0];
  assign upper_hint = {4'b0000, lower_trunk_expect};

  dtc_merge #(
    .WIDTH       (BEAT_BITS),
    .SOURCES     (5),
    .SLOTS       (8),
    .SCHEDULE    (32'h4030_2010),
    .TRUNK       (5'b00001),
    .LOCK        (1'b1),
    .LAST_BIT    (LAST_BIT),
    .SPLIT_GRANT (1'b1)
  ) u_upper_trunk (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .source_valid   (upper_valid_in),
    .source_hint    (upper_hint),
    .source_full    ({4'b0000, lower_trunk_full}),
    .source_stay    (5'b00000),
    .source_data    (upper_source),
    .source_ready   (upper_ready),
    .out_valid      (head_valid),
    .out_stay       (head_stay_unused),
    .out_full       (head_full_unused),
    .out_ready      (head_ready),
    .out_data       (head)
  );

  assign wr_ready[7:4] = upper_ready[4:1];

  // Work out each burst's address from its first beat
  assign write_wants = (write_state == WRITE_IDLE) & head_valid & ~read_wants;
  assign burst_address_load = address_done & (address_done_owner == OWNER_WRITE);
  assign head_ready = (write_state == WRITE_OPEN) & wr_room;
  assign head_take = head_valid & head_ready;

  // Hold a burst back while a read of its line waits at the pins
  assign burst_hold = l2_rreq_valid & (l2_rreq_addr == burst_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (write_wants) begin
            write_state <= WRITE_ADDRESS;
          end
        end
        WRITE_ADDRESS: begin
          if (burst_address_load) begin
            write_state <= WRITE_CHECK;
          end
        end
        WRITE_CHECK: begin
          if (!burst_hold) begin
            write_state <= WRITE_OPEN;
          end
        end
        default: begin
          if (head_take && head[LAST_BIT]) begin
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  dtc_icg u_burst_address_icg (
    .clk         (clk),
    .enable      (burst_address_load),
    .test_enable (scan_en),
    .gated_clk   (burst_address_clk)
  );

  always_ff @(posedge burst_address_clk) begin
    burst_address <= address;
  end

  dtc_obuf #(
    .WIDTH (PIN_BITS),
    .LOADS (16)
  ) u_wr_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (head_valid & (write_state == WRITE_OPEN)),
    .in_ready       (wr_room),
    .in_data        ({head[BEAT_BITS-1 -: 3], burst_address, head[LAST_BIT:0]}),
    .out_valid      (l2_wr_valid),
    .out_valid_copy (wr_valid_copy_unused),
    .out_ready      (l2_wr_ready),
    .out_data       ({pin_slice, l2_wr_addr, l2_wr_last, l2_wr_data})
  );

  // Tell a slice when the last beat of its burst has left at the pins
  assign pin_take = l2_wr_valid & l2_wr_ready & l2_wr_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_upper <= '0;
      done_lower <= '0;
    end else begin
      done_upper <= pin_take ? (8'd1 << pin_slice) : 8'd0;
      done_lower <= done_upper[3:0];
    end
  end

  assign wr_done = {done_upper[7:4], done_lower};

  // Share the address unit; fills go first
  assign address_start = read_wants | write_wants;
  assign address_owner = read_wants ? OWNER_READ : OWNER_WRITE;

  dtc_line_addr u_line_addr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (address_start),
    .start_owner   (address_owner),
    .read_surface  (request_tile[L2_TILE_BITS-1 -: 3]),
    .read_tag      (request_tile[TAG_BITS-1:0]),
    .read_slice    (request_slice),
    .write_surface (head[BEAT_BITS-4 -: 3]),
    .write_tag     (head[LAST_BIT+1 +: TAG_BITS]),
    .write_slice   (head[BEAT_BITS-1 -: 3]),
    .surface_base  (surface_base),
    .surface_pitch (surface_pitch),
    .done          (address_done),
    .done_owner    (address_done_owner),
    .address       (address)
  );

endmodule
