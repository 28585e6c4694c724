// Slice response queue
module dtc_slice_out
  import dtc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [511:0]         push_data,
  input  logic [RTAG_BITS-1:0] push_tag,
  output logic                 room,
  output logic                 empty,

  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [511:0]         rsp_data,
  output logic [RTAG_BITS-1:0] rsp_tag
);

  // The front entry drives the pins and the back entry refills it.
  logic                 back_valid;
  logic [511:0]         back_data;
  logic [RTAG_BITS-1:0] back_tag;
  logic                 pop;
  logic                 front_load;
  logic                 back_load;
  logic                 front_clk;
  logic                 back_clk;

  assign pop = rsp_valid & rsp_ready;
  assign front_load = (push & (~rsp_valid | (pop & ~back_valid))) | (pop & back_valid);
  assign back_load = push & rsp_valid & (back_valid | ~pop);
  assign empty = ~rsp_valid;

  // A read may enter the access stage only if the queue, after this edge, holds at most one
  // beat. Its data arrives two edges later, and no pop is counted on for the edge between.
  assign room = (~back_valid & ~(rsp_valid & push & ~pop)) | (back_valid & pop & ~push);

  dtc_icg u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    if (back_valid) begin
      rsp_data <= back_data;
      rsp_tag <= back_tag;
    end else begin
      rsp_data <= push_data;
      rsp_tag <= push_tag;
    end
  end

  dtc_icg u_back_gate (
    .clk         (clk),
    .enable      (back_load),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_data <= push_data;
    back_tag <= push_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      rsp_valid <= (rsp_valid & ~pop) | push | back_valid;
      back_valid <= back_load | (back_valid & ~pop);
    end
  end

endmodule
