// Weighted round-robin merge into a two-entry buffer
module dtc_merge #(
  parameter int              WIDTH = 8,
  parameter int              SOURCES = 2,
  parameter int              SLOTS = 2,
  parameter logic [4*SLOTS-1:0] SCHEDULE = 8'h10,
  parameter logic [SOURCES-1:0] EXACT = '0,
  parameter bit              LOCK = 1'b0,
  parameter int              LAST_BIT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [SOURCES-1:0] source_valid,
  input  logic [SOURCES-1:0] source_hint,
  input  logic [WIDTH-1:0] source_data [SOURCES],
  output logic [SOURCES-1:0] source_ready,
  output logic             out_valid,
  output logic             out_valid_next,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int SOURCE_BITS = (SOURCES > 1) ? $clog2(SOURCES) : 1;

  logic [SOURCES-1:0]     grant;
  logic [SOURCES-1:0]     certain;
  logic [SOURCES-1:0]     demand;
  logic [SOURCES-1:0]     grant_next;
  logic [SLOT_BITS-1:0]   pointer;
  logic [SLOT_BITS-1:0]   pick;
  logic                   found;
  logic                   locked_next;
  logic [SOURCE_BITS-1:0] lock_source_next;
  logic [SOURCE_BITS-1:0] pick_source;
  logic                   take;
  logic                   pop;
  logic                   has_entry;
  logic                   room;
  logic                   has_entry_next;
  logic                   room_next;
  logic                   write_pointer;
  logic                   read_pointer;
  logic [WIDTH-1:0]       in_data;
  logic [1:0]             slot_load;
  logic [1:0]             slot_clk;

  // Select the granted source by its registered grant
  always_comb begin
    in_data = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        in_data = in_data | source_data[source];
      end
    end
  end

  assign take = |(grant & source_valid);
  assign pop = has_entry & out_ready;

  // Count entries after this edge
  assign has_entry_next = take | (has_entry & ~(pop & room));
  assign room_next = pop | (room & ~(take & has_entry));

  // Aim the grant at a beat that is sure to be there
  // A beat not taken at this edge is still there in the next cycle, and a trunk buffer's hint is
  // its exact next valid. Only when no beat is sure does the grant go to a source whose hint says
  // that it may produce one, so that a beat reaching an idle merge moves at once.
  assign certain = (source_valid & ~grant) | (source_hint & EXACT);
  assign demand = (|certain) ? certain : source_hint;

  // Pick the next slot of the schedule whose source is in demand
  always_comb begin
    found = 1'b0;
    pick = pointer;
    pick_source = '0;
    for (int step = 0; step < SLOTS; step++) begin
      logic [SLOT_BITS-1:0] slot;
      logic [3:0]           slot_source;
      slot = pointer + SLOT_BITS'(step);
      slot_source = SCHEDULE[4*slot +: 4];
      for (int source = 0; source < SOURCES; source++) begin
        if (!found && slot_source == 4'(source) && demand[source]) begin
          found = 1'b1;
          pick = slot;
          pick_source = SOURCE_BITS'(source);
        end
      end
    end
  end

  // Hold a burst's source until its last beat
  if (LOCK) begin : g_lock
    logic                   locked;
    logic [SOURCE_BITS-1:0] lock_source;
    logic [SOURCE_BITS-1:0] grant_index;

    always_comb begin
      grant_index = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (grant[source]) begin
          grant_index = SOURCE_BITS'(source);
        end
      end
    end

    assign locked_next = locked ? ~(take & in_data[LAST_BIT]) : (take & ~in_data[LAST_BIT]);
    assign lock_source_next = locked ? lock_source : grant_index;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        locked <= 1'b0;
        lock_source <= '0;
      end else begin
        locked <= locked_next;
        lock_source <= lock_source_next;
      end
    end
  end else begin : g_free
    assign locked_next = 1'b0;
    assign lock_source_next = '0;
  end

  // Grant for the next cycle
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      if (locked_next) begin
        grant_next[source] = room_next & (lock_source_next == SOURCE_BITS'(source));
      end else begin
        grant_next[source] = room_next & found & (pick_source == SOURCE_BITS'(source));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      pointer <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      has_entry <= 1'b0;
      room <= 1'b1;
    end else begin
      grant <= grant_next;
      if (!locked_next && found && room_next) begin
        pointer <= pick + SLOT_BITS'(1);
      end
      write_pointer <= write_pointer ^ take;
      read_pointer <= read_pointer ^ pop;
      has_entry <= has_entry_next;
      room <= room_next;
    end
  end

  // Load the slots
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [WIDTH-1:0] data;

    assign slot_load[slot] = take & (write_pointer == 1'(slot));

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

  assign source_ready = grant;
  assign out_valid = has_entry;
  assign out_valid_next = has_entry_next;
  assign out_data = read_pointer ? g_slot[1].data : g_slot[0].data;

endmodule
