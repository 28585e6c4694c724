// Two-entry output buffer
module dtc_obuf #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             write_pointer;
  logic             read_pointer;
  logic             has_entry;
  logic             room;
  logic             push;
  logic             pop;
  logic [1:0]       slot_load;
  logic [1:0]       slot_clk;

  // Take and give beats
  assign push = in_valid & room;
  assign pop = has_entry & out_ready;

  // Update pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      has_entry <= 1'b0;
      room <= 1'b1;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      has_entry <= push | (has_entry & ~(pop & room));
      room <= pop | (room & ~(push & has_entry));
    end
  end

  // Load the slots
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [WIDTH-1:0] data;

    assign slot_load[slot] = push & (write_pointer == 1'(slot));

    dtc_icg u_icg (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      data <= in_data;
    end
  end

  assign in_ready = room;
  assign out_valid = has_entry;
  assign out_data = read_pointer ? g_slot[1].data : g_slot[0].data;

endmodule
