// Slice root clock gate
module dtc_slice_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic wake,
  input  logic flush_req,
  input  logic busy,
  output logic gated_clk,
  output logic reset_n,
  output logic flush_request,
  output logic idle
);

  logic woken;
  logic enable;

  // Only wake, flush_req and rst_n can open a closed gate, so they enter the enable straight
  // from the pins. The registered copies and idle keep it open until they have settled.
  assign enable = wake | woken | flush_req | flush_request | ~rst_n | ~reset_n | busy | ~idle;

  dtc_icg u_root_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Retime the reset once, for its fanout across the slice
  always_ff @(posedge gated_clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      woken <= 1'b0;
      flush_request <= 1'b0;
      idle <= 1'b0;
    end else begin
      woken <= wake;
      flush_request <= flush_req;
      idle <= ~busy;
    end
  end

endmodule
