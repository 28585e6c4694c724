// Two-entry output buffer
module dtc_obuf #(
  parameter int WIDTH = 8,
  parameter int LOADS = 32,
  parameter bit VALID_COPY = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic             out_valid_copy,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int COPIES = (WIDTH + LOADS - 1) / LOADS;

  logic             write_pointer;
  logic             read_pointer;
  logic             has_entry;
  logic             has_entry_next;
  logic             room;
  logic             push;
  logic             pop;
  logic [1:0]       slot_load;
  logic [1:0]       slot_clk;
  logic [COPIES-1:0] read_select;

  // Take and give beats
  assign push = in_valid & room;
  assign pop = has_entry & out_ready;
  assign has_entry_next = push | (has_entry & ~(pop & room));

  // Update pointers and count
  // out_ready reaches only these flops. The read pointer has a copy for each group of output
  // bits, so that no copy drives more than LOADS mux selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      read_select <= '0;
      has_entry <= 1'b0;
      room <= 1'b1;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      read_select <= {COPIES{read_pointer ^ pop}};
      has_entry <= has_entry_next;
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

  // Drive the pins through a 2:1 mux
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_out
    localparam int LOW = copy * LOADS;
    localparam int BITS = (WIDTH - LOW < LOADS) ? WIDTH - LOW : LOADS;

    assign out_data[LOW +: BITS] = read_select[copy] ? g_slot[1].data[LOW +: BITS] : g_slot[0].data[LOW +: BITS];
  end

  assign in_ready = room;
  assign out_valid = has_entry;

  // Copy the valid for a far reader
  // With VALID_COPY a second register holds the same valid, so that a reader in another place
  // loads a flop beside it and not the wire back to this buffer.
  if (VALID_COPY) begin : g_valid_copy
    logic has_entry_copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        has_entry_copy <= 1'b0;
      end else begin
        has_entry_copy <= has_entry_next;
      end
    end

    assign out_valid_copy = has_entry_copy;
  end else begin : g_valid_shared
    assign out_valid_copy = has_entry;
  end

endmodule
