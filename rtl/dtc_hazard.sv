// Evictions in flight
module dtc_hazard
  import dtc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic push,
  input  logic l2_wr_done,

  output logic full,
  output logic empty,
  output logic pending
);

  logic [2:0] count;
  logic [2:0] count_next;
  logic       done;

  // Count each eviction from its victim read to a cycle after its done pulse
  // The done pulses come in eviction order, so a count is enough. The pending flop drives the
  // slice's pin, which the L2 port reads before it starts any fill.
  assign count_next = count + 3'(push) - 3'(done);
  assign full = count == 3'd4;
  assign empty = ~pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      done <= 1'b0;
      pending <= 1'b0;
    end else begin
      done <= l2_wr_done;
      count <= count_next;
      pending <= count_next != 3'd0;
    end
  end

endmodule
