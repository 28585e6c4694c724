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

  // Three entries, so that reads can be issued from registered state alone at one beat a cycle
  localparam int ENTRIES = 3;

  // The pins leave through a select behind the read pointer, which is kept in several copies
  // to keep the fanout of each copy small.
  localparam int WIDTH = 512 + RTAG_BITS;
  localparam int COPIES = 18;
  localparam int SPAN = WIDTH / COPIES;

  logic [WIDTH-1:0]     entry_word [ENTRIES];
  logic [WIDTH-1:0]     rsp_word;
  logic [ENTRIES-1:0]   write_select;
  logic [ENTRIES-1:0]   read_select [COPIES];
  logic [1:0]           count;
  logic                 pop;

  assign pop = rsp_valid & rsp_ready;
  assign empty = ~rsp_valid;

  // A read may enter the access stage only if the entries in use and the beat being pushed now
  // leave one entry free, with no pop counted on. Its own beat is pushed two edges later.
  // rsp_ready stays out of this decision, because it feeds the issue logic, the SRAM enables
  // and the clock gate enables.
  assign room = ~count[1] | (~count[0] & ~push);

  // Write entries in turn
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                 entry_clk;
    logic [511:0]         held_data;
    logic [RTAG_BITS-1:0] held_tag;

    dtc_icg u_gate (
      .clk         (clk),
      .enable      (push & write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_data <= push_data;
      held_tag <= push_tag;
    end

    assign entry_word[e] = {held_tag, held_data};
  end

  // Drive the pins from the entry at the read pointer
  for (genvar c = 0; c < COPIES; c++) begin : g_pin_group
    logic [SPAN-1:0] picked;

    always_comb begin
      picked = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        picked = picked | (entry_word[e][SPAN * c +: SPAN] & {SPAN{read_select[c][e]}});
      end
    end

    assign rsp_word[SPAN * c +: SPAN] = picked;
  end

  assign rsp_data = rsp_word[511:0];
  assign rsp_tag = rsp_word[WIDTH-1:512];

  // Move the pointers and the count, the only flops that rsp_ready reaches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= ENTRIES'(1);
      for (int c = 0; c < COPIES; c++) begin
        read_select[c] <= ENTRIES'(1);
      end
      count <= 2'd0;
      rsp_valid <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      for (int c = 0; c < COPIES; c++) begin
        if (pop) begin
          read_select[c] <= {read_select[c][ENTRIES-2:0], read_select[c][ENTRIES-1]};
        end
      end
      count <= count + 2'(push) - 2'(pop);
      rsp_valid <= push | count[1] | (rsp_valid & ~rsp_ready);
    end
  end

endmodule
