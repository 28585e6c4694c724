// Region hazard queue
module dtc_hazard
  import dtc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    push,
  input  logic [L2_TILE_BITS-1:0] push_tile,
  input  logic                    l2_wr_done,

  input  logic [L2_TILE_BITS-1:0] check_tile,
  output logic                    match,
  output logic                    full,
  output logic                    empty
);

  logic [L2_TILE_BITS-1:0] tiles [4];
  logic [3:0]              valid;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic                    done;
  logic [3:0]              entry_match;

  assign full = &valid;
  assign empty = ~|valid;

  // Compare the fill's region with every eviction in flight
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic                    entry_load;
    logic                    entry_clk;
    logic [L2_TILE_BITS-1:0] entry_tile;

    assign entry_load = push & (write_pointer == 2'(i));
    assign entry_match[i] = valid[i] & (tiles[i] == check_tile);

    dtc_icg u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tile <= push_tile;
    end

    assign tiles[i] = entry_tile;
  end

  assign match = |entry_match;

  // Retire the oldest entry one cycle after each done pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 4'b0000;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      done <= 1'b0;
    end else begin
      done <= l2_wr_done;
      if (push) begin
        valid[write_pointer] <= 1'b1;
        write_pointer <= write_pointer + 2'd1;
      end
      if (done) begin
        valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

endmodule
