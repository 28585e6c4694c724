// Depth-test request port
module dtc_dt_port
  import dtc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept_next,
  input  logic         dt_req_valid,
  output logic         dt_req_ready,
  input  logic [63:0]  dt_req_header,
  input  logic [511:0] dt_req_data,
  input  logic         dt_req_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_header,
  output logic [511:0] out_data,
  output logic         out_last,
  output logic [2:0]   out_slice,
  output logic [9:0]   out_shape,
  output logic         empty
);

  localparam int WIDTH = 3 + 10 + 1 + 64 + 512;

  logic [4:0]       x;
  logic [1:0]       samples;
  logic             quad_wide;
  logic [2:0]       slice;
  logic [9:0]       shape;
  logic [WIDTH-1:0] beat;

  // Pick the slice ahead of the credit check
  // A quad of 1 or 2 samples is four pixels wide in its tile, else two; the slice is the low
  // three bits of the tile column.
  assign x = dt_req_header[HDR_X +: 5];
  assign samples = dt_req_header[HDR_SAMPLES +: 2];
  assign quad_wide = (samples == SAMPLES_1X) | (samples == SAMPLES_2X);
  assign slice = quad_wide ? x[4:2] : x[3:1];

  // Copy the fields that place the quad in the line
  // The copy keeps the lane logic off the header flops, which also feed the tile and the tag.
  assign shape = {dt_req_last, dt_req_header[HDR_OP], dt_req_header[HDR_RATE +: 2], samples,
                  dt_req_header[HDR_Y +: 2], x[1:0]};

  dtc_skid #(
    .WIDTH (WIDTH)
  ) u_skid (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_enable_next (accept_next),
    .in_valid       (dt_req_valid),
    .in_ready       (dt_req_ready),
    .in_data        ({slice, shape, dt_req_last, dt_req_header, dt_req_data}),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (beat),
    .empty          (empty)
  );

  assign out_slice = beat[WIDTH-1 -: 3];
  assign out_shape = beat[WIDTH-4 -: 10];
  assign out_last = beat[576];
  assign out_header = beat[575 -: 64];
  assign out_data = beat[511:0];

endmodule
