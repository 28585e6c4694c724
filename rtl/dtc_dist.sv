// Request distribution to the slice rows
module dtc_dist
  import dtc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [2:0]        in_slice,
  input  req_fields_t       in_fields,
  input  logic [511:0]      in_data,
  input  logic              flush_req,
  output logic [SLICES-1:0] req_valid,
  output logic [SLICES-1:0] wake,
  output req_fields_t       row_fields [4],
  output logic [511:0]      row_data [4],
  output logic [3:0]        row_flush_req,
  output logic [3:0]        row_rst_n,
  output logic              empty
);

  logic [3:0]  trunk_valid;
  req_fields_t trunk_fields;
  logic [511:0] trunk_data;
  logic        trunk_load;
  logic        trunk_clk;
  logic [1:0]  row_valid [4];
  logic [1:0]  row_wake [4];
  logic        pending;
  logic [1:0]  row_valid_next [4];
  logic [3:0]  row_load;
  logic [3:0]  row_clk;
  logic [7:0]  slice_select;

  assign slice_select = in_valid ? (8'd1 << in_slice) : 8'd0;

  // Load the trunk register at the middle for rows 2 and 3
  assign trunk_load = |slice_select[7:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_valid <= '0;
    end else begin
      trunk_valid <= slice_select[7:4];
    end
  end

  dtc_icg u_trunk_icg (
    .clk         (clk),
    .enable      (trunk_load),
    .test_enable (scan_en),
    .gated_clk   (trunk_clk)
  );

  always_ff @(posedge trunk_clk) begin
    trunk_fields <= in_fields;
    trunk_data <= in_data;
  end

  // Load the row registers; rows 0 and 1 take the request straight from the address generator
  assign row_valid_next[0] = slice_select[1:0];
  assign row_valid_next[1] = slice_select[3:2];
  assign row_valid_next[2] = trunk_valid[1:0];
  assign row_valid_next[3] = trunk_valid[3:2];

  for (genvar row = 0; row < 4; row++) begin : g_row
    assign row_load[row] = |row_valid_next[row];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_valid[row] <= '0;
        row_wake[row] <= '0;
        row_flush_req[row] <= 1'b0;
      end else begin
        row_valid[row] <= row_valid_next[row];
        row_wake[row] <= row_valid_next[row];
        row_flush_req[row] <= flush_req;
      end
    end

    // Reset the row one cycle after the spine
    always_ff @(posedge clk) begin
      row_rst_n[row] <= rst_n;
    end

    dtc_icg u_icg (
      .clk         (clk),
      .enable      (row_load[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    req_fields_t  fields;
    logic [511:0] data;

    if (row < 2) begin : g_near
      always_ff @(posedge row_clk[row]) begin
        fields <= in_fields;
        data <= in_data;
      end
    end else begin : g_far
      always_ff @(posedge row_clk[row]) begin
        fields <= trunk_fields;
        data <= trunk_data;
      end
    end

    assign row_fields[row] = fields;
    assign row_data[row] = data;

    assign req_valid[2*row +: 2] = row_valid[row];

    // Open the slice's root gate for the edge that takes its request
    // wake has its own flops beside the row, so that the gate's pin and req_valid each drive
    // one load.
    assign wake[2*row +: 2] = row_wake[row];
  end

  // Track requests on their way to the rows
  // The flag is set for every request that the trunk or a row register will hold after this
  // edge, so that the row registers stay beside their rows and carry no load to the south band.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= in_valid | (|trunk_valid);
    end
  end

  assign empty = ~pending;

endmodule
