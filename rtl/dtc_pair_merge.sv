// Merge of two slices into a two-entry buffer
module dtc_pair_merge #(
  parameter int WIDTH = 8,
  parameter int LOADS = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       source_valid,
  input  logic [1:0]       source_hint,
  input  logic [WIDTH-1:0] source_data [2],
  output logic [1:0]       source_ready,
  output logic             out_valid,
  output logic             out_stay,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int COPIES = (WIDTH + LOADS - 1) / LOADS;

  logic [1:0]       grant;
  logic [1:0]       grant_next;
  logic [1:0]       take;
  logic             pop;
  logic             has_entry;
  logic             room;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             prefer_second;
  logic             choose_second;
  logic [1:0]       certain;
  logic [1:0]       demand;
  logic             write_pointer;
  logic             read_pointer;
  logic             second_slot;
  logic             write_pointer_next;
  logic             read_pointer_next;
  logic [1:0]       slot_load;
  logic [1:0]       slot_clk;
  logic [COPIES-1:0] first_select [2];
  logic [COPIES-1:0] read_select;

  assign take = grant & source_valid;
  assign pop = has_entry & out_ready;

  // Count entries after this edge
  assign count = {~room, has_entry & room};
  assign count_next = count + {1'b0, take[0]} + {1'b0, take[1]} - {1'b0, pop};

  // Grant both while the buffer will be empty, else one in turn
  // A single grant goes to a beat that was not taken at this edge, and failing that to a source
  // that may produce one.
  assign certain = source_valid & ~grant;
  assign demand = (|certain) ? certain : source_hint;
  assign choose_second = (demand == 2'b10) | ((demand != 2'b01) & prefer_second);

  always_comb begin
    case (count_next)
      2'd0: grant_next = 2'b11;
      2'd1: grant_next = choose_second ? 2'b10 : 2'b01;
      default: grant_next = 2'b00;
    endcase
  end

  // Place the beats; with both granted the second source takes the slot after the first
  assign second_slot = write_pointer ^ grant[0];
  assign write_pointer_next = take[1] ? ~second_slot : (write_pointer ^ take[0]);

  // A lone second beat after a double grant lands one slot past the empty buffer's read pointer, so the read pointer jumps to it
  assign read_pointer_next = pop ? ~read_pointer : ((grant[0] & take[1] & ~take[0]) ? second_slot : read_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 2'b00;
      prefer_second <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      has_entry <= 1'b0;
      room <= 1'b1;
      first_select[0] <= '0;
      first_select[1] <= '0;
      read_select <= '0;
    end else begin
      grant <= grant_next;
      if (count_next == 2'd1) begin
        prefer_second <= ~choose_second;
      end
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      has_entry <= count_next != 2'd0;
      room <= count_next != 2'd2;
      first_select[0] <= {COPIES{grant_next[0] & ~write_pointer_next}};
      first_select[1] <= {COPIES{grant_next[0] & write_pointer_next}};
      read_select <= {COPIES{read_pointer_next}};
    end
  end

  // Load the slots; each group of bits has its own copy of the registered selects
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [WIDTH-1:0] data;
    logic [WIDTH-1:0] data_next;

    assign slot_load[slot] = (take[0] & (write_pointer == 1'(slot))) | (take[1] & (second_slot == 1'(slot)));

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      localparam int LOW = copy * LOADS;
      localparam int BITS = (WIDTH - LOW < LOADS) ? WIDTH - LOW : LOADS;

      assign data_next[LOW +: BITS] = first_select[slot][copy] ? source_data[0][LOW +: BITS] : source_data[1][LOW +: BITS];
    end

    dtc_icg u_icg (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      data <= data_next;
    end
  end

  // Drive the output through a 2:1 mux, one select copy for each group of bits
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_out
    localparam int LOW = copy * LOADS;
    localparam int BITS = (WIDTH - LOW < LOADS) ? WIDTH - LOW : LOADS;

    assign out_data[LOW +: BITS] = read_select[copy] ? g_slot[1].data[LOW +: BITS] : g_slot[0].data[LOW +: BITS];
  end

  assign source_ready = grant;
  assign out_valid = has_entry;

  // Tell the stage below whether a beat stays if it takes one now
  // The stage below works out the next valid from this and its own grant, so that its grant
  // does not cross back up the spine and return in the same cycle.
  assign out_stay = ~room | (|take);

endmodule
