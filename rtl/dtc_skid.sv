// Two-entry skid buffer
module dtc_skid #(
  parameter int WIDTH = 8,
  parameter int LOADS = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_enable_next,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  localparam int COPIES = (WIDTH + LOADS - 1) / LOADS;
  localparam int SEEN_COPIES = (COPIES + 4) / 5;

  logic             main_valid;
  logic             skid_valid;
  logic             ready;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             hold;
  logic             skid_keep;
  logic             skid_take;
  logic             ready_keep;
  logic             ready_take;
  logic             main_clk;
  logic             skid_clk;
  logic [COPIES-1:0] skid_select;
  logic [COPIES-1:0] select_take;
  logic [COPIES-1:0] select_keep;
  logic [SEEN_COPIES-1:0] valid_seen;

  // Take and give beats
  assign accept = in_valid & ready;
  assign main_free = ~main_valid | out_ready;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = ~main_free & accept;

  // Track occupancy
  assign main_valid_next = main_free ? (skid_valid | accept) : 1'b1;

  // Work out the skid and ready for both values of in_valid
  // The pin's valid then only picks between them, in a mux beside the flops, while the terms
  // from the far side of the port are formed on their own.
  assign hold = ~main_free;
  assign skid_keep = hold & skid_valid;
  assign skid_take = hold & (skid_valid | ready);
  assign ready_keep = in_enable_next & ~skid_keep;
  assign ready_take = in_enable_next & ~skid_take;
  assign skid_valid_next = in_valid ? skid_take : skid_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      valid_seen <= '0;
      select_take <= '0;
      select_keep <= '0;
      ready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      valid_seen <= {SEEN_COPIES{in_valid}};
      select_take <= {COPIES{skid_take}};
      select_keep <= {COPIES{skid_keep}};
      ready <= in_valid ? ready_take : ready_keep;
    end
  end

  // Rebuild the skid's valid for each group of bits
  // The pin's valid is registered in a few copies beside it, and each group picks its
  // registered take or keep with them in the next cycle, so that the pin reaches only a
  // handful of flops.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_select
    assign skid_select[copy] = valid_seen[copy / 5] ? select_take[copy] : select_keep[copy];
  end

  // Load the data registers
  dtc_icg u_main_icg (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  dtc_icg u_skid_icg (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // Refill the main register, one copy of the skid's valid for each group of bits
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_main
    localparam int LOW = copy * LOADS;
    localparam int BITS = (WIDTH - LOW < LOADS) ? WIDTH - LOW : LOADS;

    always_ff @(posedge main_clk) begin
      main_data[LOW +: BITS] <= skid_select[copy] ? skid_data[LOW +: BITS] : in_data[LOW +: BITS];
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign in_ready = ready;
  assign out_valid = main_valid;
  assign out_data = main_data;
  assign empty = ~main_valid & ~skid_valid;

endmodule
