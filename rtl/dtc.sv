// Wold-DTC top level
module dtc
  import dtc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  // Depth-test port
  input  logic         dt_req_valid,
  output logic         dt_req_ready,
  input  logic [63:0]  dt_req_header,
  input  logic [511:0] dt_req_data,
  input  logic         dt_req_last,
  output logic         dt_rsp_valid,
  input  logic         dt_rsp_ready,
  output logic [511:0] dt_rsp_data,
  output logic [27:0]  dt_rsp_tag,
  // L2 port
  output logic         l2_rreq_valid,
  input  logic         l2_rreq_ready,
  output logic [31:0]  l2_rreq_addr,
  output logic [2:0]   l2_rreq_id,
  input  logic         l2_rdata_valid,
  output logic         l2_rdata_ready,
  input  logic [255:0] l2_rdata_data,
  input  logic [2:0]   l2_rdata_id,
  input  logic         l2_rdata_last,
  output logic         l2_wr_valid,
  input  logic         l2_wr_ready,
  output logic [31:0]  l2_wr_addr,
  output logic [255:0] l2_wr_data,
  output logic         l2_wr_last,
  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  // Scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic                    core_rst_n;
  logic                    port_rst_n;
  logic                    issue_rst_n;
  logic                    dist_rst_n;
  logic                    ret_rst_n;
  logic                    l2_rst_n;
  logic                    regs_rst_n;

  // Request path
  logic                    accept_next;
  logic                    port_valid;
  logic                    port_ready;
  logic [63:0]             port_header;
  logic [511:0]            port_data;
  logic                    port_last;
  logic [2:0]              port_slice;
  logic [9:0]              port_shape;
  logic                    port_empty;
  logic                    issue_valid;
  logic [2:0]              issue_slice;
  req_fields_t             issue_fields;
  logic [511:0]            issue_data;
  logic                    issue_empty;
  logic                    error_surface;
  logic                    dist_empty;
  req_fields_t             row_fields [4];
  logic [511:0]            row_data [4];
  logic [3:0]              row_flush_req;
  logic [3:0]              row_rst_n;

  // Registers
  logic [31:0]             surface_base [SURFACES];
  logic [11:0]             surface_pitch [SURFACES];
  logic [1:0]              surface_format [SURFACES];
  logic [SURFACES-1:0]     surface_enable;
  logic                    flush_req;
  logic                    apb_request;
  logic [11:0]             apb_request_address;
  logic [31:0]             apb_request_write_data;
  logic                    apb_request_write;
  logic                    core_acknowledge;
  logic                    core_blocked;
  logic [31:0]             response_data;
  logic                    response_error;

  // Slice pins
  logic [SLICES-1:0]       slice_wake;
  logic [SLICES-1:0]       slice_req_valid;
  logic [SLICES-1:0]       slice_read_issue;
  logic [SLICES-1:0]       slice_req_credit;
  logic [SLICES-1:0]       slice_rsp_valid;
  logic [SLICES-1:0]       slice_rsp_ready;
  logic [511:0]            slice_rsp_data [SLICES];
  logic [RTAG_BITS-1:0]    slice_rsp_tag [SLICES];
  logic [SLICES-1:0]       slice_rreq_valid;
  logic [SLICES-1:0]       slice_rreq_ready;
  logic [L2_TILE_BITS-1:0] slice_rreq_tile [SLICES];
  logic [SLICES-1:0]       slice_rdata_valid;
  logic [255:0]            upper_rdata;
  logic                    upper_rdata_last;
  logic [255:0]            lower_rdata;
  logic                    lower_rdata_last;
  logic [SLICES-1:0]       slice_wr_valid;
  logic [SLICES-1:0]       slice_wr_ready;
  logic [L2_TILE_BITS-1:0] slice_wr_tile [SLICES];
  logic [255:0]            slice_wr_data [SLICES];
  logic [SLICES-1:0]       slice_wr_last;
  logic [SLICES-1:0]       slice_wr_done;
  logic [SLICES-1:0]       slice_wr_pending;
  logic [SLICES-1:0]       slice_flush_done;
  logic [SLICES-1:0]       slice_idle;
  logic [15:0]             scan_chain [SLICES+1];

  // Synchronize the core reset
  dtc_sync u_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  // Copy it for each unit
  // Each unit's control flops take the reset from a register of their own, so that no single
  // flop drives the whole spine. The core leaves reset one cycle later than the synchronizer.
  always_ff @(posedge clk) begin
    port_rst_n <= core_rst_n;
    issue_rst_n <= core_rst_n;
    dist_rst_n <= core_rst_n;
    ret_rst_n <= core_rst_n;
    l2_rst_n <= core_rst_n;
    regs_rst_n <= core_rst_n;
  end

  // Take, place and distribute requests
  dtc_dt_port u_dt_port (
    .clk           (clk),
    .rst_n         (port_rst_n),
    .scan_en       (scan_en),
    .accept_next   (accept_next),
    .dt_req_valid  (dt_req_valid),
    .dt_req_ready  (dt_req_ready),
    .dt_req_header (dt_req_header),
    .dt_req_data   (dt_req_data),
    .dt_req_last   (dt_req_last),
    .out_valid     (port_valid),
    .out_ready     (port_ready),
    .out_header    (port_header),
    .out_data      (port_data),
    .out_last      (port_last),
    .out_slice     (port_slice),
    .out_shape     (port_shape),
    .empty         (port_empty)
  );

  dtc_addr_gen u_addr_gen (
    .clk            (clk),
    .rst_n          (issue_rst_n),
    .scan_en        (scan_en),
    .in_valid       (port_valid),
    .in_ready       (port_ready),
    .in_header      (port_header),
    .in_data        (port_data),
    .in_last        (port_last),
    .in_slice       (port_slice),
    .in_shape       (port_shape),
    .surface_format (surface_format),
    .surface_enable (surface_enable),
    .req_credit     (slice_req_credit),
    .out_valid      (issue_valid),
    .out_slice      (issue_slice),
    .out_fields     (issue_fields),
    .out_data       (issue_data),
    .error_surface  (error_surface),
    .empty          (issue_empty)
  );

  dtc_dist u_dist (
    .clk           (clk),
    .rst_n         (dist_rst_n),
    .scan_en       (scan_en),
    .in_valid      (issue_valid),
    .in_slice      (issue_slice),
    .in_fields     (issue_fields),
    .in_data       (issue_data),
    .flush_req     (flush_req),
    .req_valid     (slice_req_valid),
    .wake          (slice_wake),
    .row_fields    (row_fields),
    .row_data      (row_data),
    .row_flush_req (row_flush_req),
    .row_rst_n     (row_rst_n),
    .empty         (dist_empty)
  );

  // Return read responses
  dtc_ret u_ret (
    .clk          (clk),
    .rst_n        (ret_rst_n),
    .scan_en      (scan_en),
    .rsp_valid    (slice_rsp_valid),
    .slice_idle   (slice_idle),
    .read_issue   (slice_read_issue),
    .rsp_data     (slice_rsp_data),
    .rsp_tag      (slice_rsp_tag),
    .rsp_ready    (slice_rsp_ready),
    .dt_rsp_valid (dt_rsp_valid),
    .dt_rsp_ready (dt_rsp_ready),
    .dt_rsp_data  (dt_rsp_data),
    .dt_rsp_tag   (dt_rsp_tag)
  );

  // Fill and evict through the L2 port
  dtc_l2_port u_l2_port (
    .clk              (clk),
    .rst_n            (l2_rst_n),
    .scan_en          (scan_en),
    .surface_base     (surface_base),
    .surface_pitch    (surface_pitch),
    .rreq_valid       (slice_rreq_valid),
    .rreq_ready       (slice_rreq_ready),
    .rreq_tile        (slice_rreq_tile),
    .rdata_valid      (slice_rdata_valid),
    .upper_rdata      (upper_rdata),
    .upper_rdata_last (upper_rdata_last),
    .lower_rdata      (lower_rdata),
    .lower_rdata_last (lower_rdata_last),
    .wr_valid         (slice_wr_valid),
    .wr_ready         (slice_wr_ready),
    .wr_tile          (slice_wr_tile),
    .wr_data          (slice_wr_data),
    .wr_last          (slice_wr_last),
    .wr_done          (slice_wr_done),
    .wr_pending       (slice_wr_pending),
    .l2_rreq_valid    (l2_rreq_valid),
    .l2_rreq_ready    (l2_rreq_ready),
    .l2_rreq_addr     (l2_rreq_addr),
    .l2_rreq_id       (l2_rreq_id),
    .l2_rdata_valid   (l2_rdata_valid),
    .l2_rdata_ready   (l2_rdata_ready),
    .l2_rdata_data    (l2_rdata_data),
    .l2_rdata_id      (l2_rdata_id),
    .l2_rdata_last    (l2_rdata_last),
    .l2_wr_valid      (l2_wr_valid),
    .l2_wr_ready      (l2_wr_ready),
    .l2_wr_addr       (l2_wr_addr),
    .l2_wr_data       (l2_wr_data),
    .l2_wr_last       (l2_wr_last)
  );

  // Cross APB accesses to the core registers
  dtc_regs u_regs (
    .clk              (clk),
    .rst_n            (regs_rst_n),
    .scan_en          (scan_en),
    .apb_request      (apb_request),
    .apb_address      (apb_request_address),
    .apb_write_data   (apb_request_write_data),
    .apb_write        (apb_request_write),
    .core_acknowledge (core_acknowledge),
    .core_blocked     (core_blocked),
    .response_data    (response_data),
    .response_error   (response_error),
    .surface_base     (surface_base),
    .surface_pitch    (surface_pitch),
    .surface_format   (surface_format),
    .surface_enable   (surface_enable),
    .accept_next      (accept_next),
    .pipeline_empty   (port_empty & issue_empty & dist_empty),
    .error_surface    (error_surface),
    .flush_req        (flush_req),
    .flush_done       (slice_flush_done),
    .slice_idle       (slice_idle)
  );

  dtc_apb u_apb (
    .pclk               (pclk),
    .presetn            (presetn),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request            (apb_request),
    .request_address    (apb_request_address),
    .request_write_data (apb_request_write_data),
    .request_write      (apb_request_write),
    .core_acknowledge   (core_acknowledge),
    .core_blocked       (core_blocked),
    .response_data      (response_data),
    .response_error     (response_error)
  );

  // Place the slices, two to a row; slice k is in row k / 2
  assign scan_chain[0] = scan_in[15:0];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int ROW = slice / 2;

    // Mark each read as it leaves its row register, for the return merges' hints
    assign slice_read_issue[slice] = slice_req_valid[slice] & (row_fields[ROW].op == OP_READ);

    dtc_slice u_slice (
      .clk            (clk),
      .rst_n          (row_rst_n[ROW]),
      .wake           (slice_wake[slice]),
      .req_valid      (slice_req_valid[slice]),
      .req_fields     (row_fields[ROW]),
      .req_data       (row_data[ROW]),
      .req_credit     (slice_req_credit[slice]),
      .rsp_valid      (slice_rsp_valid[slice]),
      .rsp_ready      (slice_rsp_ready[slice]),
      .rsp_data       (slice_rsp_data[slice]),
      .rsp_tag        (slice_rsp_tag[slice]),
      .l2_rreq_valid  (slice_rreq_valid[slice]),
      .l2_rreq_ready  (slice_rreq_ready[slice]),
      .l2_rreq_tile   (slice_rreq_tile[slice]),
      .l2_rdata_valid (slice_rdata_valid[slice]),
      .l2_rdata       ((ROW >= 2) ? upper_rdata : lower_rdata),
      .l2_rdata_last  ((ROW >= 2) ? upper_rdata_last : lower_rdata_last),
      .l2_wr_valid    (slice_wr_valid[slice]),
      .l2_wr_ready    (slice_wr_ready[slice]),
      .l2_wr_tile     (slice_wr_tile[slice]),
      .l2_wr_data     (slice_wr_data[slice]),
      .l2_wr_last     (slice_wr_last[slice]),
      .l2_wr_done     (slice_wr_done[slice]),
      .l2_wr_pending  (slice_wr_pending[slice]),
      .flush_req      (row_flush_req[ROW]),
      .flush_done     (slice_flush_done[slice]),
      .idle           (slice_idle[slice]),
      .scan_en        (scan_en),
      .scan_in        (scan_chain[slice]),
      .scan_out       (scan_chain[slice+1])
    );
  end

  // Chain the slices' scan chains in order; chain 16 holds only the APB flops, which the layout inserts
  assign scan_out[15:0] = scan_chain[SLICES];
  assign scan_out[16] = 1'b0;

endmodule
