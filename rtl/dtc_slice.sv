// Depth-tile cache slice
module dtc_slice
  import dtc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       wake,
  input  logic                       req_valid,
  input  logic [REQ_FIELDS_BITS-1:0] req_fields,
  input  logic [511:0]               req_data,
  output logic                       req_credit,
  output logic                       rsp_valid,
  input  logic                       rsp_ready,
  output logic [511:0]               rsp_data,
  output logic [RTAG_BITS-1:0]       rsp_tag,
  output logic                       l2_rreq_valid,
  input  logic                       l2_rreq_ready,
  output logic [L2_TILE_BITS-1:0]    l2_rreq_tile,
  input  logic                       l2_rdata_valid,
  input  logic [255:0]               l2_rdata,
  input  logic                       l2_rdata_last,
  output logic                       l2_wr_valid,
  input  logic                       l2_wr_ready,
  output logic [L2_TILE_BITS-1:0]    l2_wr_tile,
  output logic [255:0]               l2_wr_data,
  output logic                       l2_wr_last,
  input  logic                       l2_wr_done,
  output logic                       l2_wr_pending,
  input  logic                       flush_req,
  output logic                       flush_done,
  output logic                       idle,
  input  logic                       scan_en,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out
);

  logic                    gated_clk;
  logic                    reset_n;
  logic                    flush_request;
  logic                    busy;

  logic                    head_valid;
  logic                    head_load;
  logic [SET_BITS-1:0]     head_next_set;
  req_fields_t             head_fields;
  logic [511:0]            head_data;
  logic                    inq_empty;

  logic                    issue;
  logic [1:0]              hit_way;
  logic                    lookup_miss;
  logic [1:0]              victim_way;
  logic                    line_valid;
  logic                    line_dirty;
  logic [2:0]              line_surface;
  logic [1:0]              line_samples;
  logic [1:0]              line_rate;
  logic [TAG_BITS-1:0]     line_tag;

  logic                    walk_active;
  logic [SET_BITS-1:0]     walk_set;
  logic [1:0]              line_way;
  logic                    fill_write;
  logic                    invalidate_all;
  logic                    engine_idle;
  logic                    engine_read;
  logic                    engine_write;
  logic [7:0]              engine_address;
  logic [1:0]              fill_row_select;
  logic                    evict_start;

  logic                    pipe_free;
  logic                    pipe_empty;
  logic                    response_valid;
  logic [511:0]            response_data;
  logic [RTAG_BITS-1:0]    response_tag;
  logic                    evict_row_valid;
  logic [1:0]              evict_row;
  logic [511:0]            evict_row_data;
  logic                    out_room;
  logic                    out_empty;

  logic                    evict_free;
  logic                    fill_complete;
  logic [511:0]            fill_row;

  logic                    hazard_full;
  logic                    hazard_empty;

  // Scan chains are stitched in layout
  assign scan_out = 16'd0;

  // Root clock gate
  assign busy = ~inq_empty | ~pipe_empty | ~out_empty | ~engine_idle | ~hazard_empty;

  dtc_slice_clock u_clock (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .wake          (wake),
    .flush_req     (flush_req),
    .busy          (busy),
    .gated_clk     (gated_clk),
    .reset_n       (reset_n),
    .flush_request (flush_request),
    .idle          (idle)
  );

  // Input queue
  dtc_slice_inq u_inq (
    .clk           (gated_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_fields    (req_fields),
    .req_data      (req_data),
    .req_credit    (req_credit),
    .head_take     (issue),
    .head_valid    (head_valid),
    .head_fields   (head_fields),
    .head_data     (head_data),
    .head_load     (head_load),
    .head_next_set (head_next_set),
    .empty         (inq_empty)
  );

  // Tag lookup
  dtc_tag u_tag (
    .clk            (gated_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_load      (head_load),
    .head_next_set  (head_next_set),
    .head_write     (head_fields.op),
    .head_surface   (head_fields.surface),
    .head_samples   (head_fields.samples),
    .head_rate      (head_fields.rate),
    .head_format    (head_fields.format),
    .head_tag       (head_fields.tag),
    .head_set       (head_fields.set),
    .pipe_free      (pipe_free),
    .engine_idle    (engine_idle),
    .issue          (issue),
    .hit_way        (hit_way),
    .lookup_miss    (lookup_miss),
    .victim_way     (victim_way),
    .walk_active    (walk_active),
    .walk_set       (walk_set),
    .line_way       (line_way),
    .line_valid     (line_valid),
    .line_dirty     (line_dirty),
    .line_surface   (line_surface),
    .line_samples   (line_samples),
    .line_rate      (line_rate),
    .line_tag       (line_tag),
    .fill_write     (fill_write),
    .invalidate_all (invalidate_all)
  );

  // Data lanes
  dtc_data u_data (
    .clk             (gated_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .issue           (issue),
    .head_write      (head_fields.op),
    .head_set        (head_fields.set),
    .head_row        (head_fields.row),
    .head_lane       (head_fields.lane),
    .head_lane_we    (head_fields.lane_we),
    .head_samples    (head_fields.samples),
    .head_rtag       (head_fields.rtag),
    .head_data       (head_data),
    .hit_way         (hit_way),
    .engine_read     (engine_read),
    .engine_write    (engine_write),
    .engine_address  (engine_address),
    .fill_row        (fill_row),
    .out_room        (out_room),
    .pipe_free       (pipe_free),
    .pipe_empty      (pipe_empty),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_tag    (response_tag),
    .evict_row_valid (evict_row_valid),
    .evict_row       (evict_row),
    .evict_row_data  (evict_row_data)
  );

  // Response queue
  dtc_slice_out u_out (
    .clk       (gated_clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (response_valid),
    .push_data (response_data),
    .push_tag  (response_tag),
    .room      (out_room),
    .empty     (out_empty),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data),
    .rsp_tag   (rsp_tag)
  );

  // Miss engine
  dtc_miss u_miss (
    .clk             (gated_clk),
    .rst_n           (reset_n),
    .lookup_miss     (lookup_miss),
    .victim_way      (victim_way),
    .head_set        (head_fields.set),
    .head_surface    (head_fields.surface),
    .head_tag        (head_fields.tag),
    .line_valid      (line_valid),
    .line_dirty      (line_dirty),
    .walk_active     (walk_active),
    .walk_set        (walk_set),
    .line_way        (line_way),
    .fill_write      (fill_write),
    .invalidate_all  (invalidate_all),
    .inq_empty       (inq_empty),
    .pipe_free       (pipe_free),
    .pipe_empty      (pipe_empty),
    .engine_idle     (engine_idle),
    .engine_read     (engine_read),
    .engine_write    (engine_write),
    .engine_address  (engine_address),
    .fill_row_select (fill_row_select),
    .evict_free      (evict_free),
    .hazard_full     (hazard_full),
    .hazard_empty    (hazard_empty),
    .evict_start     (evict_start),
    .fill_complete   (fill_complete),
    .l2_rreq_valid   (l2_rreq_valid),
    .l2_rreq_ready   (l2_rreq_ready),
    .l2_rreq_tile    (l2_rreq_tile),
    .flush_request   (flush_request),
    .flush_done      (flush_done)
  );

  // Fill and eviction buffers
  dtc_repack u_repack (
    .clk             (gated_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .evict_start     (evict_start),
    .evict_tile      ({line_surface, line_tag}),
    .evict_samples   (line_samples),
    .evict_rate      (line_rate),
    .evict_row_valid (evict_row_valid),
    .evict_row       (evict_row),
    .evict_row_data  (evict_row_data),
    .evict_free      (evict_free),
    .l2_wr_valid     (l2_wr_valid),
    .l2_wr_ready     (l2_wr_ready),
    .l2_wr_tile      (l2_wr_tile),
    .l2_wr_data      (l2_wr_data),
    .l2_wr_last      (l2_wr_last),
    .fill_samples    (head_fields.samples),
    .fill_rate       (head_fields.rate),
    .l2_rdata_valid  (l2_rdata_valid),
    .l2_rdata        (l2_rdata),
    .l2_rdata_last   (l2_rdata_last),
    .fill_complete   (fill_complete),
    .fill_row_select (fill_row_select),
    .fill_row        (fill_row)
  );

  // Evictions in flight
  dtc_hazard u_hazard (
    .clk        (gated_clk),
    .rst_n      (reset_n),
    .push       (evict_start),
    .l2_wr_done (l2_wr_done),
    .full       (hazard_full),
    .empty      (hazard_empty),
    .pending    (l2_wr_pending)
  );

endmodule
