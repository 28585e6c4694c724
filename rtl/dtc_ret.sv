// Return trunk and read response port
module dtc_ret
  import dtc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [SLICES-1:0]    rsp_valid,
  input  logic [SLICES-1:0]    slice_idle,
  input  logic [SLICES-1:0]    read_issue,
  input  logic [511:0]         rsp_data [SLICES],
  input  logic [RTAG_BITS-1:0] rsp_tag [SLICES],
  output logic [SLICES-1:0]    rsp_ready,
  output logic                 dt_rsp_valid,
  input  logic                 dt_rsp_ready,
  output logic [511:0]         dt_rsp_data,
  output logic [RTAG_BITS-1:0] dt_rsp_tag
);

  localparam int WIDTH = RTAG_BITS + 512;

  logic [WIDTH-1:0] beat [SLICES];

  logic [SLICES-1:0] busy;
  logic [SLICES-1:0] read_taken;
  logic [SLICES-1:0] owes_read;
  logic [SLICES-1:0] owed_hint;
  logic [SLICES-1:0] due;
  logic [SLICES-1:0] hint;

  logic [WIDTH-1:0] north_source [2];
  logic             north_valid;
  logic             north_stay;
  logic [WIDTH-1:0] north_data;
  logic             north_ready;

  logic [WIDTH-1:0] middle_source [3];
  logic [2:0]       middle_hint;
  logic [2:0]       middle_ready;
  logic             middle_valid;
  logic             middle_stay;
  logic             middle_full_unused;
  logic [WIDTH-1:0] middle_data;

  logic [3:0]       capture_valid;
  logic [3:0]       capture_valid_unused;
  logic [WIDTH-1:0] capture_data [4];

  logic [WIDTH-1:0] south_source [5];
  logic [4:0]       south_hint;
  logic [4:0]       south_valid;
  logic [4:0]       south_ready;
  logic [WIDTH-1:0] south_data;
  logic             south_stay_unused;
  logic             south_full_unused;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_beat
    assign beat[slice] = {rsp_tag[slice], rsp_data[slice]};
  end

  // Register the slices' idle outputs, which aim the grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= ~slice_idle;
    end
  end

  // Count the responses that each slice owes
  // A slice stays busy for a few cycles after its last response leaves, and a grant aimed at it
  // then holds back a slice that is streaming. Each slice is hinted only while the merge has not
  // yet taken the response to every read of it whose hit would be due, for rows 0 and 1 from the
  // buffer beside the slice. A read counts from its due mark below, not from its issue: behind a
  // backlog at the merges, a count from the issue aims grants at slices whose responses are still
  // in the pipeline while another slice's responses wait. Four bits hold the most a slice can owe,
  // 15: its 8 credits, two pipeline stages, three response queue entries and two buffer entries.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_owed
    logic [3:0] reads;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reads <= 4'd0;
      end else begin
        reads <= reads + 4'(due[slice]) - 4'(read_taken[slice]);
      end
    end

    assign owes_read[slice] = reads != 4'd0;
  end

  assign read_taken[7:4] = rsp_valid[7:4] & rsp_ready[7:4];
  assign read_taken[3:0] = capture_valid & south_ready[4:1];
  assign owed_hint = busy & owes_read;

  // Mark the cycle in which each read's response is due as a hit
  // A hit of row 0 or 1 reaches the buffer beside its slice five cycles after its read leaves the
  // row register, and one of row 2 or 3 reaches its merge four cycles after. Each mark comes a
  // cycle earlier still, in the cycle that picks the grant.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_due
    localparam int DELAY = (slice < 4) ? 4 : 3;

    logic [DELAY-1:0] issued;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued <= '0;
      end else begin
        issued <= {issued[DELAY-2:0], read_issue[slice]};
      end
    end

    assign due[slice] = issued[DELAY-1];
  end

  // Aim each merge at the slices whose hits are due, else at those that owe a read
  assign hint[3:0] = (|due[3:0]) ? due[3:0] : owed_hint[3:0];
  assign hint[5:4] = (|due[5:4]) ? due[5:4] : owed_hint[5:4];
  assign hint[7:6] = (|due[7:6]) ? due[7:6] : owed_hint[7:6];

  // Merge row 3 into the trunk
  assign north_source[0] = beat[6];
  assign north_source[1] = beat[7];

  dtc_pair_merge #(
    .WIDTH (WIDTH)
  ) u_north (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .source_valid   (rsp_valid[7:6]),
    .source_hint    (hint[7:6]),
    .source_data    (north_source),
    .source_ready   (rsp_ready[7:6]),
    .out_valid      (north_valid),
    .out_stay       (north_stay),
    .out_ready      (north_ready),
    .out_data       (north_data)
  );

  // Merge row 2 at the middle; the trunk carries two slices and gets two turns
  assign middle_source[0] = north_data;
  assign middle_source[1] = beat[4];
  assign middle_source[2] = beat[5];
  assign middle_hint = {hint[5:4], 1'b0};

  dtc_merge #(
    .WIDTH    (WIDTH),
    .SOURCES  (3),
    .SLOTS    (4),
    .SCHEDULE (16'h2010),
    .TRUNK      (3'b001),
    .TRUNK_LATE (1'b1)
  ) u_middle (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .source_valid   ({rsp_valid[5:4], north_valid}),
    .source_hint    (middle_hint),
    .source_full    (3'b000),
    .source_stay    ({2'b00, north_stay}),
    .source_data    (middle_source),
    .source_ready   (middle_ready),
    .out_valid      (middle_valid),
    .out_stay       (middle_stay),
    .out_full       (middle_full_unused),
    .out_ready      (south_ready[0]),
    .out_data       (middle_data)
  );

  assign north_ready = middle_ready[0];
  assign rsp_ready[5:4] = middle_ready[2:1];

  // Capture rows 1 and 0 beside their slices
  // The merge below stands at the south pins, a row or two away, so each beat is held in a
  // buffer beside its slice first. This costs these rows a cycle of hit latency.
  for (genvar slice = 0; slice < 4; slice++) begin : g_capture
    dtc_obuf #(
      .WIDTH      (WIDTH),
      .VALID_COPY (1'b1)
    ) u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .in_valid       (rsp_valid[slice]),
      .in_ready       (rsp_ready[slice]),
      .in_data        (beat[slice]),
      .out_valid      (capture_valid_unused[slice]),
      .out_valid_copy (capture_valid[slice]),
      .out_ready      (south_ready[slice+1]),
      .out_data       (capture_data[slice])
    );
  end

  // Merge rows 1 and 0 in the output buffer; the trunk carries four slices and gets four turns
  assign south_source[0] = middle_data;
  for (genvar slice = 0; slice < 4; slice++) begin : g_south
    assign south_source[slice+1] = capture_data[slice];
  end
  assign south_valid = {capture_valid, middle_valid};
  assign south_hint = {hint[3:0], 1'b0};

  dtc_merge #(
    .WIDTH    (WIDTH),
    .SOURCES  (5),
    .SLOTS    (8),
    .SCHEDULE (32'h4030_2010),
    .TRUNK      (5'b00001),
    .TRUNK_LATE (1'b1),
    .DEEP       (1'b1),
    .SPLIT_GRANT (1'b1)
  ) u_south (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .source_valid   (south_valid),
    .source_hint    (south_hint),
    .source_full    (5'b00000),
    .source_stay    ({4'b0000, middle_stay}),
    .source_data    (south_source),
    .source_ready   (south_ready),
    .out_valid      (dt_rsp_valid),
    .out_stay       (south_stay_unused),
    .out_full       (south_full_unused),
    .out_ready      (dt_rsp_ready),
    .out_data       (south_data)
  );

  assign dt_rsp_tag = south_data[WIDTH-1:512];
  assign dt_rsp_data = south_data[511:0];

endmodule
