// Tile to L2 line address
module dtc_line_addr
  import dtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic                start_owner,
  input  logic [2:0]          read_surface,
  input  logic [TAG_BITS-1:0] read_tag,
  input  logic [2:0]          read_slice,
  input  logic [2:0]          write_surface,
  input  logic [TAG_BITS-1:0] write_tag,
  input  logic [2:0]          write_slice,
  input  logic [31:0]         surface_base [SURFACES],
  input  logic [11:0]         surface_pitch [SURFACES],
  output logic                done,
  output logic                done_owner,
  output logic [31:0]         address
);

  localparam logic OWNER_READ = 1'b0;
  localparam int   PARTS = 4;
  localparam int   PART_BITS = 12 / PARTS;

  logic                     input_valid;
  logic                     input_owner;
  logic [2:0]               input_read_surface;
  logic [TAG_BITS-1:0]      input_read_tag;
  logic [2:0]               input_read_slice;
  logic [2:0]               input_write_surface;
  logic [TAG_BITS-1:0]      input_write_tag;
  logic [2:0]               input_write_slice;
  logic                     input_clk;
  logic                     select_valid;
  logic                     partial_valid;
  logic                     pair_valid;
  logic                     product_valid;
  logic [3:0]               owner;
  logic [31:0]              read_base;
  logic [11:0]              read_pitch;
  logic [31:0]              write_base;
  logic [11:0]              write_pitch;
  logic [31:0]              select_base;
  logic [11:0]              select_pitch;
  logic [11:0]              select_y;
  logic [10:0]              select_x;
  logic [31:0]              partial_base;
  logic [10:0]              partial_x;
  logic [12+PART_BITS-1:0]  partial [PARTS];
  logic [17:0]              pair [2];
  logic [31:0]              pair_offset;
  logic [23:0]              product;
  logic [31:0]              offset;
  logic                     select_clk;
  logic                     partial_clk;
  logic                     pair_clk;
  logic                     product_clk;
  logic                     address_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      select_valid <= 1'b0;
      partial_valid <= 1'b0;
      pair_valid <= 1'b0;
      product_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      input_valid <= start;
      select_valid <= input_valid;
      partial_valid <= select_valid;
      pair_valid <= partial_valid;
      product_valid <= pair_valid;
      done <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_owner <= start_owner;
    owner <= {owner[2:0], input_owner};
    done_owner <= owner[3];
  end

  // Hold both candidates beside the descriptors
  // The read tile comes from the upper trunk, about 300 um away, so it gets a cycle of its own
  // before the descriptor select.
  dtc_icg u_input_icg (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_read_surface <= read_surface;
    input_read_tag <= read_tag;
    input_read_slice <= read_slice;
    input_write_surface <= write_surface;
    input_write_tag <= write_tag;
    input_write_slice <= write_slice;
  end

  // Select the descriptor and split the tile {tag, slice}
  assign read_base = surface_base[input_read_surface];
  assign read_pitch = surface_pitch[input_read_surface];
  assign write_base = surface_base[input_write_surface];
  assign write_pitch = surface_pitch[input_write_surface];

  dtc_icg u_select_icg (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (input_owner == OWNER_READ) begin
      select_base <= read_base;
      select_pitch <= read_pitch;
      select_y <= input_read_tag[TAG_BITS-1 -: 12];
      select_x <= {input_read_tag[7:0], input_read_slice};
    end else begin
      select_base <= write_base;
      select_pitch <= write_pitch;
      select_y <= input_write_tag[TAG_BITS-1 -: 12];
      select_x <= {input_write_tag[7:0], input_write_slice};
    end
  end

  // Multiply the tile row by each three bits of the pitch
  dtc_icg u_partial_icg (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int part = 0; part < PARTS; part++) begin
      partial[part] <= select_y * select_pitch[part*PART_BITS +: PART_BITS];
    end
    partial_base <= select_base;
    partial_x <= select_x;
  end

  // Sum the partial products in pairs, and the base and the column
  // The four-way sum took over 800 ps in one cycle, so it is split over two.
  dtc_icg u_pair_icg (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair[0] <= 18'(partial[0]) + (18'(partial[1]) << PART_BITS);
    pair[1] <= 18'(partial[2]) + (18'(partial[3]) << PART_BITS);
    pair_offset <= partial_base + 32'(partial_x);
  end

  // Sum the pairs
  dtc_icg u_product_icg (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= 24'(pair[0]) + (24'(pair[1]) << (2 * PART_BITS));
    offset <= pair_offset;
  end

  // Add the row offset
  dtc_icg u_address_icg (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= offset + 32'(product);
  end

endmodule
