// Depth-test request port
module dtc_dt_port (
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
  output logic         empty
);

  localparam int WIDTH = 64 + 512 + 1;

  logic [WIDTH-1:0] beat;

  dtc_skid #(
    .WIDTH (WIDTH)
  ) u_skid (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_enable_next (accept_next),
    .in_valid       (dt_req_valid),
    .in_ready       (dt_req_ready),
    .in_data        ({dt_req_last, dt_req_header, dt_req_data}),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (beat),
    .empty          (empty)
  );

  assign out_last = beat[WIDTH-1];
  assign out_header = beat[WIDTH-2 -: 64];
  assign out_data = beat[511:0];

endmodule
