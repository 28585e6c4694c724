// Weighted round-robin merge into a two-entry buffer
module dtc_merge #(
  parameter int                 WIDTH = 8,
  parameter int                 SOURCES = 2,
  parameter int                 SLOTS = 2,
  parameter logic [4*SLOTS-1:0] SCHEDULE = 8'h10,
  parameter logic [SOURCES-1:0] TRUNK = '0,
  parameter bit                 TRUNK_LATE = 1'b0,
  parameter bit                 LOCK = 1'b0,
  parameter int                 LAST_BIT = 0,
  parameter bit                 DEEP = 1'b0,
  parameter bit                 SPLIT_GRANT = 1'b0,
  parameter int                 LOADS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [SOURCES-1:0] source_valid,
  input  logic [SOURCES-1:0] source_hint,
  input  logic [SOURCES-1:0] source_full,
  input  logic [SOURCES-1:0] source_stay,
  input  logic [WIDTH-1:0]   source_data [SOURCES],
  output logic [SOURCES-1:0] source_ready,
  output logic               out_valid,
  output logic               out_stay,
  output logic               out_full,
  input  logic               out_ready,
  output logic [WIDTH-1:0]   out_data
);

  localparam int SOURCE_BITS = (SOURCES > 1) ? $clog2(SOURCES) : 1;
  localparam int COPIES = (WIDTH + LOADS - 1) / LOADS;

  logic [SOURCES-1:0]     grant;
  logic [SOURCES-1:0]     source_grant;
  logic [SOURCES-1:0]     select [COPIES];
  logic [SOURCES-1:0]     waiting;
  logic [SOURCES-1:0]     certain;
  logic [SOURCES-1:0]     trunk_demand;
  logic                   trunk_sure;
  logic                   any_certain;
  logic [SLOTS-1:0]       trunk_pick;
  logic [SLOTS-1:0]       certain_pick;
  logic [SLOTS-1:0]       hint_pick;
  logic [SLOTS-1:0]       spare_pick;
  logic                   trunk_found;
  logic                   spare_found;
  logic [SOURCES-1:0]     pick_source;
  logic [SOURCES-1:0]     select_next;
  logic [SOURCES-1:0]     grant_next;
  logic [SLOTS-1:0]       pointer;
  logic [SLOTS-1:0]       pointer_next;
  logic                   found;
  logic                   locked_next;
  logic [SOURCE_BITS-1:0] lock_source_next;
  logic                   take;
  logic                   room_next;
  logic [WIDTH-1:0]       in_data;

  // Slots of the schedule that belong to the given sources
  function automatic logic [SLOTS-1:0] slots_of(input logic [SOURCES-1:0] sources);
    logic [SLOTS-1:0] slots;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slots[slot] = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        if (SCHEDULE[4*slot +: 4] == 4'(source)) begin
          slots[slot] = sources[source];
        end
      end
    end
    return slots;
  endfunction

  // Source of each slot that is set
  function automatic logic [SOURCES-1:0] sources_of(input logic [SLOTS-1:0] slots);
    logic [SOURCES-1:0] sources;
    sources = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (SCHEDULE[4*slot +: 4] == 4'(source)) begin
          sources[source] = sources[source] | slots[slot];
        end
      end
    end
    return sources;
  endfunction

  // First set slot
  function automatic logic [SLOTS-1:0] first_slot(input logic [SLOTS-1:0] slots);
    logic [SLOTS-1:0] first;
    for (int slot = 0; slot < SLOTS; slot++) begin
      first[slot] = slots[slot] & ~(|(slots & (SLOTS'(1) << slot) - SLOTS'(1)));
    end
    return first;
  endfunction

  // First wanted slot at or after the pointer, wrapping round
  function automatic logic [SLOTS-1:0] next_slot(input logic [SLOTS-1:0] wanted,
                                                input logic [SLOTS-1:0] mask);
    logic [SLOTS-1:0] ahead;
    ahead = wanted & mask;
    return (|ahead) ? first_slot(ahead) : first_slot(wanted);
  endfunction

  // Mask of the slots after a one-hot slot; after the last slot it is empty, which picks as
  // a full mask does
  function automatic logic [SLOTS-1:0] slots_after(input logic [SLOTS-1:0] slot_hot);
    logic [SLOTS-1:0] after;
    for (int slot = 0; slot < SLOTS; slot++) begin
      after[slot] = |(slot_hot & ((SLOTS'(1) << slot) - SLOTS'(1)));
    end
    return after;
  endfunction

  // Select the granted source, a register copy for each group of bits
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_select
    localparam int LOW = copy * LOADS;
    localparam int BITS = (WIDTH - LOW < LOADS) ? WIDTH - LOW : LOADS;

    always_comb begin
      in_data[LOW +: BITS] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (select[copy][source]) begin
          in_data[LOW +: BITS] = in_data[LOW +: BITS] | source_data[source][LOW +: BITS];
        end
      end
    end
  end

  assign take = |(grant & source_valid);

  // Aim the grant at a beat that is sure to be there
  // A slice's valid enters the pick only through the waiting register, so that no slice pin
  // reaches the round-robin pointer in the cycle that it crosses the spine. Only when no beat is
  // sure does the grant go to a source whose hint says that it may produce one.
  // A trunk buffer's beat is sure when the buffer is full, or keeps an entry that is not popped
  // now, both from registers of the stage below. With TRUNK_LATE the buffer's next valid says it
  // instead, formed here from its stay and this grant; that comes late, so the pick is made both
  // ways and it only chooses between them.
  assign certain = (waiting & ~grant & ~TRUNK)
                 | (((source_valid & ~grant) | source_full) & TRUNK & {SOURCES{~TRUNK_LATE}});
  assign trunk_demand = certain | TRUNK;
  assign any_certain = |certain;

  // Pick the next slot of the schedule whose source is in demand
  // The pointer is kept as a mask of the slots at or after it, so a pick is the first wanted slot
  // under the mask, else the first wanted slot. The picks for certain beats, hints and the trunk,
  // and the pointers that follow them, are made side by side and chosen between at the end, since
  // a late trunk's stay comes through two merges.
  assign certain_pick = next_slot(slots_of(certain), pointer);
  assign hint_pick = next_slot(slots_of(source_hint), pointer);
  assign trunk_pick = next_slot(slots_of(trunk_demand), pointer);
  assign spare_pick = any_certain ? certain_pick : hint_pick;
  assign spare_found = any_certain ? (|slots_of(certain)) : (|slots_of(source_hint));
  assign trunk_found = |slots_of(trunk_demand);

  assign trunk_sure = |((source_stay | (source_valid & ~grant)) & TRUNK);
  assign found = trunk_sure ? trunk_found : spare_found;
  assign pick_source = trunk_sure ? sources_of(trunk_pick) : sources_of(spare_pick);
  assign pointer_next = trunk_sure ? slots_after(trunk_pick) : slots_after(spare_pick);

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

  // Grant for the next cycle; the data selects follow the pick whether or not there is room
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      if (locked_next) begin
        select_next[source] = lock_source_next == SOURCE_BITS'(source);
      end else begin
        select_next[source] = pick_source[source];
      end
    end
  end

  assign grant_next = room_next ? select_next : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      pointer <= '1;
    end else begin
      grant <= grant_next;
      if (!locked_next && found && room_next) begin
        pointer <= pointer_next;
      end
    end
  end

  // Note each slice beat that was not taken
  for (genvar source = 0; source < SOURCES; source++) begin : g_waiting
    if (TRUNK[source]) begin : g_trunk
      assign waiting[source] = 1'b0;
    end else begin : g_slice
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          waiting[source] <= 1'b0;
        end else begin
          waiting[source] <= source_valid[source] & ~grant[source];
        end
      end
    end
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_select_register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select[copy] <= '0;
      end else begin
        select[copy] <= select_next;
      end
    end
  end

  // Buffer two beats
  if (!DEEP) begin : g_pair
    logic              has_entry_next;
    logic              pop;
    logic              has_entry;
    logic              room;
    logic              write_pointer;
    logic              read_pointer;
    logic              read_pointer_next;
    logic [COPIES-1:0] read_select;
    logic [1:0]        slot_load;
    logic [1:0]        slot_clk;

    assign pop = has_entry & out_ready;

    // Count entries after this edge
    assign has_entry_next = take | (has_entry & ~(pop & room));
    assign room_next = pop | (room & ~(take & has_entry));
    assign read_pointer_next = read_pointer ^ pop;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        read_select <= '0;
        has_entry <= 1'b0;
        room <= 1'b1;
      end else begin
        write_pointer <= write_pointer ^ take;
        read_pointer <= read_pointer_next;
        read_select <= {COPIES{read_pointer_next}};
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

    // Drive the output through a 2:1 mux, one select copy for each group of bits
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_out
      localparam int LOW = copy * LOADS;
      localparam int BITS = (WIDTH - LOW < LOADS) ? WIDTH - LOW : LOADS;

      assign out_data[LOW +: BITS] = read_select[copy] ? g_slot[1].data[LOW +: BITS] : g_slot[0].data[LOW +: BITS];
    end

    assign out_valid = has_entry;
    assign out_full = ~room;
    assign out_stay = take | (has_entry & ~room);
  end else begin : g_deep
    // Buffer three beats, so that out_ready reaches only the count and the read pointer
    // The grant counts the entries as if nothing left this cycle, and grants only while at most
    // one entry is held, so that no source's valid reaches the grant or the pointer. Three
    // entries still take one beat a cycle while out_ready stays 1. After a stall that leaves two
    // entries or more, the output loses one cycle.
    logic [1:0]        count;
    logic [1:0]        count_next;
    logic              pop;
    logic [1:0]        write_pointer;
    logic [1:0]        read_pointer;
    logic [1:0]        read_pointer_next;
    logic [1:0]        read_select [COPIES];
    logic [2:0]        slot_load;
    logic [2:0]        slot_clk;

    assign pop = (count != 2'd0) & out_ready;
    assign count_next = count + 2'(take) - 2'(pop);
    assign room_next = count <= 2'd1;
    assign read_pointer_next = pop ? ((read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1) : read_pointer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 2'd0;
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
      end else begin
        count <= count_next;
        if (take) begin
          write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
        end
        read_pointer <= read_pointer_next;
      end
    end

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_select_copy
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          read_select[copy] <= 2'd0;
        end else begin
          read_select[copy] <= read_pointer_next;
        end
      end
    end

    // Load the slots
    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      logic [WIDTH-1:0] data;

      assign slot_load[slot] = take & (write_pointer == 2'(slot));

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

    // Drive the output through a 3:1 mux, one select copy for each group of bits
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_out
      localparam int LOW = copy * LOADS;
      localparam int BITS = (WIDTH - LOW < LOADS) ? WIDTH - LOW : LOADS;

      always_comb begin
        case (read_select[copy])
          2'd1: out_data[LOW +: BITS] = g_slot[1].data[LOW +: BITS];
          2'd2: out_data[LOW +: BITS] = g_slot[2].data[LOW +: BITS];
          default: out_data[LOW +: BITS] = g_slot[0].data[LOW +: BITS];
        endcase
      end
    end

    assign out_valid = count != 2'd0;
    assign out_full = count == 2'd3;
    assign out_stay = take | (count >= 2'd2);
  end

  // Register the grant a second time for the sources when they are far away
  // With SPLIT_GRANT the sources' copy drives the long wires to the slices and the stage above,
  // so that the pick's own grant carries only local loads.
  if (SPLIT_GRANT) begin : g_split
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source_grant <= '0;
      end else begin
        source_grant <= grant_next;
      end
    end
  end else begin : g_shared
    assign source_grant = grant;
  end

  assign source_ready = source_grant;

endmodule
