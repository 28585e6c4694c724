// Quad address generator
module dtc_addr_gen
  import dtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [63:0]         in_header,
  input  logic [511:0]        in_data,
  input  logic                in_last,
  input  logic [2:0]          in_slice,
  input  logic [9:0]          in_shape,
  input  logic [1:0]          surface_format [SURFACES],
  input  logic [SURFACES-1:0] surface_enable,
  input  logic [SLICES-1:0]   req_credit,
  output logic                out_valid,
  output logic [2:0]          out_slice,
  output req_fields_t         out_fields,
  output logic [511:0]        out_data,
  output logic                error_surface,
  output logic                empty
);

  localparam int CREDITS = 8;

  logic [11:0]          x;
  logic [11:0]          y;
  logic [2:0]           surface;
  logic [1:0]           samples;
  logic [1:0]           rate;
  logic                 op;
  logic [31:0]          coverage;
  logic                 shape_last;
  logic                 shape_op;
  logic [1:0]           shape_rate;
  logic [1:0]           shape_samples;
  logic [1:0]           shape_y;
  logic [1:0]           shape_x;
  logic                 beat;
  logic [TAG_BITS-1:0]  count_tag [4];
  logic [TAG_BITS-1:0]  tag;
  logic [SET_BITS-1:0]  set;
  logic [2:0]           slice;
  logic [1:0]           quad_width_log;
  logic [1:0]           quad_height_log;
  logic                 block_width_log;
  logic                 block_height_log;
  logic [3:0]           quad_x;
  logic [3:0]           quad_y;
  logic [3:0]           block_row;
  logic [3:0]           block_column;
  logic [3:0]           block;
  logic [3:0]           quad;
  logic [3:0]           cache_group;
  logic [3:0]           group_count_mask;
  logic [3:0]           group_write;
  logic [3:0]           lane_write;
  logic [15:0]          beat_coverage;
  req_fields_t          fields;
  req_fields_t          held_fields;
  logic [SET_BITS-1:0]  held_set;
  logic                 issue;
  logic [3:0]           credit_count [SLICES];
  logic [SLICES-1:0]    credit_return;
  logic [SLICES-1:0]    credit_available;
  logic [SLICES-1:0]    credit_take;
  logic                 load_clk;

  // Weight of a tag nibble, 16 to its place, modulo SETS
  function automatic int nibble_weight(input int place);
    int weight;
    weight = 1;
    for (int step = 0; step < place; step++) begin
      weight = (weight * 16) % SETS;
    end
    return weight;
  endfunction

  // One-hot remainder of a six-bit chunk modulo 5
  function automatic logic [4:0] fifth_of(input logic [5:0] chunk);
    logic [4:0] fifth;
    fifth = '0;
    for (int value = 0; value < 64; value++) begin
      if (chunk == 6'(value)) begin
        fifth[value % 5] = 1'b1;
      end
    end
    return fifth;
  endfunction

  // One-hot remainder times 4 modulo 5
  function automatic logic [4:0] fifth_times_four(input logic [4:0] fifth);
    logic [4:0] product;
    for (int value = 0; value < 5; value++) begin
      product[(4 * value) % 5] = fifth[value];
    end
    return product;
  endfunction

  // Sum of two one-hot remainders modulo 5
  function automatic logic [4:0] fifth_sum(input logic [4:0] left, input logic [4:0] right);
    logic [4:0] sum;
    sum = '0;
    for (int result = 0; result < 5; result++) begin
      for (int part = 0; part < 5; part++) begin
        sum[result] = sum[result] | (left[part] & right[(result - part + 5) % 5]);
      end
    end
    return sum;
  endfunction

  // Unpack the header
  assign x = in_header[HDR_X +: 12];
  assign y = in_header[HDR_Y +: 12];
  assign surface = in_header[HDR_SURFACE +: 3];
  assign samples = in_header[HDR_SAMPLES +: 2];
  assign rate = in_header[HDR_RATE +: 2];
  assign op = in_header[HDR_OP];
  assign coverage = in_header[HDR_COVERAGE +: 32];

  // Unpack the copy of the fields that place the quad
  assign {shape_last, shape_op, shape_rate, shape_samples, shape_y, shape_x} = in_shape;

  // Mark the second beat of an 8x quad, which holds values 16 to 31
  assign beat = (shape_samples == SAMPLES_8X) & shape_last;

  // Size the tile in quads, as powers of two
  always_comb begin
    case (shape_samples)
      SAMPLES_1X: begin
        quad_width_log = 2'd2;
        quad_height_log = 2'd2;
      end
      SAMPLES_2X: begin
        quad_width_log = 2'd2;
        quad_height_log = 2'd1;
      end
      SAMPLES_4X: begin
        quad_width_log = 2'd1;
        quad_height_log = 2'd1;
      end
      default: begin
        quad_width_log = 2'd1;
        quad_height_log = 2'd0;
      end
    endcase
  end

  // Form the tag from the tile address {y, x} for each sample count
  // The tile's size in quads is fixed for each count, so every tag is a plain slice of the
  // header and samples only picks among them at the end. The port has picked the slice from
  // x[4:1].
  for (genvar count = 0; count < 4; count++) begin : g_count_tag
    localparam int WIDTH_LOG = (count <= 1) ? 2 : 1;
    localparam int HEIGHT_LOG = (count == 0) ? 2 : (count == 3) ? 0 : 1;

    assign count_tag[count] = {12'(y >> HEIGHT_LOG), 8'(x >> (3 + WIDTH_LOG))};
  end

  assign tag = count_tag[samples];
  assign slice = in_slice;

  if (SETS == (1 << SET_BITS)) begin : g_set_bits
    assign set = tag[SET_BITS-1:0];
    assign held_set = held_fields.set;
  end else if (SETS == 10) begin : g_set_ten
    // Split the remainder into its parts modulo 2 and 5
    // The part modulo 2 is the tag's low bit. Modulo 5, 256 leaves 1, so the tile row and the tile
    // column add up to the tag's remainder, and 64 leaves 4, so each is cut into chunks of six
    // bits. Remainders are kept one-hot, where adding two is a rotation of a few AND-OR gates and
    // times 4 is a swap of wires. Rows and columns of every tile size are reduced side by side,
    // and samples picks among them before the output register. The last sum, which also forms the
    // set, follows the register, on the way to the rows, where there is time to spare.
    logic [4:0] row_fifth [3];
    logic [4:0] column_fifth [2];
    logic [4:0] row_pick;
    logic [4:0] column_pick;
    logic [4:0] held_row;
    logic [4:0] held_column;
    logic       held_low;

    // Reduce the tile row for each height, y >> 0 to 2
    for (genvar shift = 0; shift < 3; shift++) begin : g_row
      assign row_fifth[shift] = fifth_sum(fifth_of(6'(y >> shift)),
                                          fifth_times_four(fifth_of(6'(y >> (shift + 6)))));
    end

    // Reduce the tile column for each width, x >> 4 and 5
    for (genvar shift = 0; shift < 2; shift++) begin : g_column
      assign column_fifth[shift] = fifth_sum(fifth_of(6'(x >> (shift + 4))),
                                             fifth_times_four(fifth_of(6'(x >> (shift + 10)))));
    end

    // Pick the tile size
    always_comb begin
      case (samples)
        SAMPLES_1X: begin
          row_pick = row_fifth[2];
          column_pick = column_fifth[1];
        end
        SAMPLES_2X: begin
          row_pick = row_fifth[1];
          column_pick = column_fifth[1];
        end
        SAMPLES_4X: begin
          row_pick = row_fifth[1];
          column_pick = column_fifth[0];
        end
        default: begin
          row_pick = row_fifth[0];
          column_pick = column_fifth[0];
        end
      endcase
    end

    // Hold the picked remainders with the other fields
    // The register's own set slot is left at 0.
    assign set = '0;

    always_ff @(posedge load_clk) begin
      held_row <= row_pick;
      held_column <= column_pick;
    end

    // Add the row and column and join the two parts in one AND-OR
    // The set is the remainder modulo 5, plus 5 where its parity differs from the tag's.
    assign held_low = held_fields.tag[0];

    always_comb begin
      held_set = '0;
      for (int row = 0; row < 5; row++) begin
        for (int column = 0; column < 5; column++) begin
          if (held_row[row] && held_column[column]) begin
            held_set = held_set
                     | SET_BITS'(((row + column) % 5) + 5 * ((((row + column) % 5) + int'(held_low)) % 2));
          end
        end
      end
    end
  end else begin : g_set_modulo
    // Reduce the tag by nibbles
    // Each nibble's share of the remainder, the nibble times 16 to its place modulo SETS, is a
    // table of 16 entries, so that only a sum of a few small values is left to divide. A plain
    // remainder of the 20-bit tag took over 900 ps.
    localparam int NIBBLES = (TAG_BITS + 3) / 4;

    logic [4*NIBBLES-1:0] tag_nibbles;
    logic [SET_BITS-1:0]  share [NIBBLES];
    logic [7:0]           share_sum;

    assign tag_nibbles = (4*NIBBLES)'(tag);

    for (genvar nibble = 0; nibble < NIBBLES; nibble++) begin : g_share
      assign share[nibble] = SET_BITS'((8'(tag_nibbles[4*nibble +: 4]) * 8'(nibble_weight(nibble))) % 8'(SETS));
    end

    always_comb begin
      share_sum = '0;
      for (int nibble = 0; nibble < NIBBLES; nibble++) begin
        share_sum = share_sum + 8'(share[nibble]);
      end
    end

    assign set = SET_BITS'(share_sum % 8'(SETS));
    assign held_set = held_fields.set;
  end

  // Number the quad within the tile, by blocks of one coarse quad
  assign quad_x = {2'b00, shape_x & ~(2'b11 << quad_width_log)};
  assign quad_y = {2'b00, shape_y & ~(2'b11 << quad_height_log)};
  assign block_width_log = (shape_rate == RATE_2X1) | (shape_rate == RATE_2X2);
  assign block_height_log = ((shape_rate == RATE_1X2) | (shape_rate == RATE_2X2)) & (quad_height_log != 2'd0);
  assign block_row = quad_y >> block_height_log;
  assign block_column = quad_x >> block_width_log;
  assign block = (block_row << (quad_width_log - {1'b0, block_width_log})) + block_column;
  assign quad = (block << ({1'b0, block_width_log} + {1'b0, block_height_log}))
              | ((quad_y & {3'b000, block_height_log}) << block_width_log)
              | (quad_x & {3'b000, block_width_log});

  // Place the beat's first lane group in the line as {row, lane}
  always_comb begin
    case (shape_samples)
      SAMPLES_1X: cache_group = quad;
      SAMPLES_2X: cache_group = {quad[2:0], 1'b0};
      SAMPLES_4X: cache_group = {quad[1:0], 2'b00};
      default: cache_group = {quad[0], beat, 2'b00};
    endcase
  end

  // Enable the lanes that the write covers
  always_comb begin
    case (shape_samples)
      SAMPLES_1X: group_count_mask = 4'b0001;
      SAMPLES_2X: group_count_mask = 4'b0011;
      default: group_count_mask = 4'b1111;
    endcase
  end

  assign beat_coverage = beat ? coverage[31:16] : coverage[15:0];

  for (genvar group = 0; group < 4; group++) begin : g_group
    assign group_write[group] = (shape_op == OP_WRITE) & group_count_mask[group] & (|beat_coverage[4*group +: 4]);
  end

  assign lane_write = group_write << cache_group[1:0];

  // Assemble the request fields
  assign fields.op = op;
  assign fields.surface = surface;
  assign fields.samples = samples;
  assign fields.rate = rate;
  assign fields.format = surface_format[surface];
  assign fields.tag = tag;
  assign fields.set = set;
  assign fields.row = cache_group[3:2];
  assign fields.lane = cache_group[1:0];
  assign fields.lane_we = lane_write;
  assign fields.rtag = {in_last, surface, y, x};

  // Count credits, one counter a slice
  // Each counter decodes its own take, so that the slice field does not pass the credit mux
  // A returned credit can be spent in the cycle that its register holds it, a cycle before the
  // counter shows it. A stream to one slice then keeps one more credit in hand.
  for (genvar index = 0; index < SLICES; index++) begin : g_credit
    assign credit_available[index] = (credit_count[index] != 4'd0) | credit_return[index];
    assign credit_take[index] = in_valid & (slice == 3'(index)) & credit_available[index];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[index] <= 4'(CREDITS);
      end else if (credit_take[index] && !credit_return[index]) begin
        credit_count[index] <= credit_count[index] - 4'd1;
      end else if (!credit_take[index] && credit_return[index]) begin
        credit_count[index] <= credit_count[index] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= req_credit;
    end
  end

  assign in_ready = credit_available[slice];
  assign issue = in_valid & credit_available[slice];

  // Load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      error_surface <= 1'b0;
    end else begin
      out_valid <= issue;
      error_surface <= issue & ~surface_enable[surface];
    end
  end

  dtc_icg u_icg (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    out_slice <= slice;
    held_fields <= fields;
    out_data <= in_data;
  end

  // Put the set in its slot
  always_comb begin
    out_fields = held_fields;
    out_fields.set = held_set;
  end

  assign empty = ~out_valid;

endmodule
