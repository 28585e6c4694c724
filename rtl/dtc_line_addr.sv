// Tile to L2 line address
module dtc_line_addr
  import dtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic                start_owner,
  input  logic [2:0]          surface,
  input  logic [TAG_BITS-1:0] tag,
  input  logic [2:0]          slice,
  input  logic [31:0]         surface_base [SURFACES],
  input  logic [11:0]         surface_pitch [SURFACES],
  output logic                done,
  output logic                done_owner,
  output logic [31:0]         address
);

  logic        select_valid;
  logic        product_valid;
  logic [1:0]  owner;
  logic [31:0] select_base;
  logic [11:0] select_pitch;
  logic [11:0] select_y;
  logic [10:0] select_x;
  logic [31:0] product_base;
  logic [23:0] product;
  logic [10:0] product_x;
  logic        select_clk;
  logic        product_clk;
  logic        address_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      select_valid <= start;
      product_valid <= select_valid;
      done <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    owner <= {owner[0], start_owner};
    done_owner <= owner[1];
  end

  // Select the descriptor and split the tile {tag, slice}
  dtc_icg u_select_icg (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_base <= surface_base[surface];
    select_pitch <= surface_pitch[surface];
    select_y <= tag[TAG_BITS-1 -: 12];
    select_x <= {tag[7:0], slice};
  end

  // Multiply the tile row by the pitch
  dtc_icg u_product_icg (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= select_y * select_pitch;
    product_base <= select_base;
    product_x <= select_x;
  end

  // Add the base and the column
  dtc_icg u_address_icg (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= product_base + 32'(product) + 32'(product_x);
  end

endmodule
