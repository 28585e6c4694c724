// Line fill and eviction buffers
module dtc_repack
  import dtc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    evict_start,
  input  logic [L2_TILE_BITS-1:0] evict_tile,
  input  logic [1:0]              evict_samples,
  input  logic [1:0]              evict_rate,
  input  logic                    evict_row_valid,
  input  logic [1:0]              evict_row,
  input  logic [511:0]            evict_row_data,
  output logic                    evict_free,

  output logic                    l2_wr_valid,
  input  logic                    l2_wr_ready,
  output logic [L2_TILE_BITS-1:0] l2_wr_tile,
  output logic [255:0]            l2_wr_data,
  output logic                    l2_wr_last,

  input  logic [1:0]              fill_samples,
  input  logic [1:0]              fill_rate,
  input  logic                    l2_rdata_valid,
  input  logic [255:0]            l2_rdata,
  input  logic                    l2_rdata_last,
  output logic                    fill_complete,
  input  logic [1:0]              fill_row_select,
  output logic [511:0]            fill_row
);

  // A line holds sixteen units of four values (128 bits). The cache and memory orders are
  // both permutations of whole quads, so every conversion moves whole units.

  // Quads across a tile, as a power of two
  function automatic logic [1:0] width_bits(input logic [1:0] samples);
    width_bits = (samples == SAMPLES_1X || samples == SAMPLES_2X) ? 2'd2 : 2'd1;
  endfunction

  // Quads of one coarse quad across and down, as powers of two
  function automatic logic block_width_bits(input logic [1:0] rate);
    block_width_bits = rate == RATE_2X1 || rate == RATE_2X2;
  endfunction

  function automatic logic block_height_bits(input logic [1:0] samples, input logic [1:0] rate);
    block_height_bits = (rate == RATE_1X2 || rate == RATE_2X2) && samples != SAMPLES_8X;
  endfunction

  // Raster quad number to the quad number of the rate's order
  function automatic logic [3:0] cache_quad(input logic [1:0] samples, input logic [1:0] rate,
                                            input logic [3:0] raster);
    logic [1:0] across;
    logic       bw;
    logic       bh;
    logic [3:0] qx;
    logic [3:0] qy;
    logic [3:0] block;
    logic [3:0] inner;
    across = width_bits(samples);
    bw = block_width_bits(rate);
    bh = block_height_bits(samples, rate);
    qx = raster & ((4'd1 << across) - 4'd1);
    qy = raster >> across;
    block = ((qy >> bh) << (across - {1'b0, bw})) | (qx >> bw);
    inner = ((qy & {3'd0, bh}) << bw) | (qx & {3'd0, bw});
    cache_quad = (block << ({1'b0, bw} + {1'b0, bh})) | inner;
  endfunction

  // Quad number of the rate's order back to the raster quad number
  function automatic logic [3:0] raster_quad(input logic [1:0] samples, input logic [1:0] rate,
                                             input logic [3:0] quad);
    logic [1:0] across;
    logic       bw;
    logic       bh;
    logic [1:0] block_bits;
    logic [3:0] block;
    logic [3:0] inner;
    logic [3:0] qx;
    logic [3:0] qy;
    across = width_bits(samples);
    bw = block_width_bits(rate);
    bh = block_height_bits(samples, rate);
    block_bits = across - {1'b0, bw};
    block = quad >> ({1'b0, bw} + {1'b0, bh});
    inner = quad & ((4'd1 << ({1'b0, bw} + {1'b0, bh})) - 4'd1);
    qx = ((block & ((4'd1 << block_bits) - 4'd1)) << bw) | (inner & {3'd0, bw});
    qy = ((block >> block_bits) << bh) | (inner >> bw);
    raster_quad = (qy << across) | qx;
  endfunction

  // Memory unit of a cache unit
  function automatic logic [3:0] memory_unit(input logic [1:0] samples, input logic [1:0] rate,
                                             input logic [3:0] unit);
    logic [3:0] sample_mask;
    sample_mask = (4'd1 << samples) - 4'd1;
    memory_unit = (raster_quad(samples, rate, unit >> samples) << samples) | (unit & sample_mask);
  endfunction

  // Cache unit of a memory unit
  function automatic logic [3:0] cache_unit(input logic [1:0] samples, input logic [1:0] rate,
                                            input logic [3:0] unit);
    logic [3:0] sample_mask;
    sample_mask = (4'd1 << samples) - 4'd1;
    cache_unit = (cache_quad(samples, rate, unit >> samples) << samples) | (unit & sample_mask);
  endfunction

  // Eviction buffer, in cache order
  logic [127:0]            evict_units [16];
  logic                    evict_busy;
  logic [2:0]              evict_rows;
  logic [2:0]              evict_beat;
  logic [L2_TILE_BITS-1:0] line_tile;
  logic [1:0]              line_samples;
  logic [1:0]              line_rate;
  logic                    beat_load;
  logic                    beat_clk;
  logic [3:0]              low_unit;
  logic [3:0]              high_unit;

  assign evict_free = ~evict_busy;

  for (genvar r = 0; r < 4; r++) begin : g_evict_row
    logic         row_load;
    logic         row_clk;
    logic [511:0] row_held;

    assign row_load = evict_row_valid & (evict_row == 2'(r));

    dtc_icg u_gate (
      .clk         (clk),
      .enable      (row_load),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_held <= evict_row_data;
    end

    for (genvar l = 0; l < 4; l++) begin : g_unit
      assign evict_units[4 * r + l] = row_held[128 * l +: 128];
    end
  end

  // Send memory units 2k and 2k + 1 as beat k once all four rows are in
  assign beat_load = evict_busy & (evict_rows == 3'd4) & (~l2_wr_valid | l2_wr_ready);
  assign low_unit = cache_unit(line_samples, line_rate, {evict_beat, 1'b0});
  assign high_unit = cache_unit(line_samples, line_rate, {evict_beat, 1'b1});

  dtc_icg u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    l2_wr_data <= {evict_units[high_unit], evict_units[low_unit]};
    l2_wr_tile <= line_tile;
    l2_wr_last <= evict_beat == 3'd7;
  end

  always_ff @(posedge clk) begin
    if (evict_start) begin
      line_tile <= evict_tile;
      line_samples <= evict_samples;
      line_rate <= evict_rate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_busy <= 1'b0;
      evict_rows <= 3'd0;
      evict_beat <= 3'd0;
      l2_wr_valid <= 1'b0;
    end else begin
      if (evict_start) begin
        evict_busy <= 1'b1;
        evict_rows <= 3'd0;
      end else if (evict_row_valid) begin
        evict_rows <= evict_rows + 3'd1;
      end
      if (beat_load) begin
        evict_beat <= evict_beat + 3'd1;
        l2_wr_valid <= 1'b1;
        if (evict_beat == 3'd7) begin
          evict_busy <= 1'b0;
        end
      end else if (l2_wr_ready) begin
        l2_wr_valid <= 1'b0;
      end
    end
  end

  // Fill buffer in cache order, each unit taking its half of the beat that carries it
  logic [127:0] fill_units [16];
  logic [2:0]   fill_beat;

  for (genvar u = 0; u < 16; u++) begin : g_fill_unit
    logic [3:0]   source;
    logic         unit_load;
    logic         unit_clk;
    logic [127:0] unit_held;

    assign source = memory_unit(fill_samples, fill_rate, 4'(u));
    assign unit_load = l2_rdata_valid & (fill_beat == source[3:1]);

    dtc_icg u_gate (
      .clk         (clk),
      .enable      (unit_load),
      .test_enable (scan_en),
      .gated_clk   (unit_clk)
    );

    always_ff @(posedge unit_clk) begin
      unit_held <= source[0] ? l2_rdata[255:128] : l2_rdata[127:0];
    end

    assign fill_units[u] = unit_held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_beat <= 3'd0;
      fill_complete <= 1'b0;
    end else begin
      fill_complete <= l2_rdata_valid & l2_rdata_last;
      if (l2_rdata_valid) begin
        fill_beat <= l2_rdata_last ? 3'd0 : fill_beat + 3'd1;
      end
    end
  end

  // Row for the SRAM write
  for (genvar l = 0; l < 4; l++) begin : g_fill_lane
    assign fill_row[128 * l +: 128] = fill_units[{fill_row_select, 2'(l)}];
  end

endmodule
