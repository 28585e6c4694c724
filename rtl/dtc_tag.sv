// Slice tag array
module dtc_tag
  import dtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                head_valid,
  input  logic                head_load,
  input  logic [SET_BITS-1:0] head_next_set,
  input  logic                head_write,
  input  logic [2:0]          head_surface,
  input  logic [1:0]          head_samples,
  input  logic [1:0]          head_rate,
  input  logic [1:0]          head_format,
  input  logic [TAG_BITS-1:0] head_tag,
  input  logic [SET_BITS-1:0] head_set,
  input  logic                pipe_free,
  input  logic                engine_idle,
  output logic                issue,
  output logic [1:0]          hit_way,
  output logic                lookup_miss,
  output logic [1:0]          victim_way,

  input  logic                walk_active,
  input  logic [SET_BITS-1:0] walk_set,
  input  logic [1:0]          line_way,
  output logic                line_valid,
  output logic                line_dirty,
  output logic [2:0]          line_surface,
  output logic [1:0]          line_samples,
  output logic [1:0]          line_rate,
  output logic [TAG_BITS-1:0] line_tag,

  input  logic                fill_write,
  input  logic                invalidate_all
);

  typedef struct packed {
    logic [2:0]          surface;
    logic [1:0]          format;
    logic [1:0]          samples;
    logic [1:0]          rate;
    logic [TAG_BITS-1:0] tag;
  } line_t;

  line_t               lines [SETS][4];
  logic [3:0]          valid [SETS];
  logic [3:0]          dirty [SETS];
  logic [2:0]          lru [SETS];

  logic [SETS-1:0]     select;
  logic [SET_BITS-1:0] select_set;
  line_t               way_line [4];
  logic [3:0]          way_valid;
  logic [3:0]          way_dirty;
  logic [2:0]          set_lru;
  logic [3:0]          region_match;
  logic [3:0]          hit_vector;
  logic [3:0]          format_miss;
  logic                hit;
  logic [2:0]          lru_update;
  logic [1:0]          lru_way;
  line_t               fill_line;

  // Keep the set to read as a one-hot register, so the lookup starts from a flop. It takes the
  // set of the head as the head loads, and follows the flush walk one cycle behind.
  always_comb begin
    select_set = head_load ? head_next_set : head_set;
    if (walk_active) begin
      select_set = walk_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        select[s] <= select_set == SET_BITS'(s);
      end
    end
  end

  // Read one set
  always_comb begin
    way_valid = 4'b0000;
    way_dirty = 4'b0000;
    set_lru = 3'b000;
    for (int w = 0; w < 4; w++) begin
      way_line[w] = '0;
    end
    for (int s = 0; s < SETS; s++) begin
      way_valid = way_valid | (valid[s] & {4{select[s]}});
      way_dirty = way_dirty | (dirty[s] & {4{select[s]}});
      set_lru = set_lru | (lru[s] & {3{select[s]}});
      for (int w = 0; w < 4; w++) begin
        way_line[w] = way_line[w] | (lines[s][w] & {$bits(line_t){select[s]}});
      end
    end
  end

  // Compare every way
  for (genvar w = 0; w < 4; w++) begin : g_way
    assign region_match[w] = way_valid[w]
                           & (way_line[w].surface == head_surface)
                           & (way_line[w].tag == head_tag);
    assign hit_vector[w] = region_match[w]
                         & (way_line[w].format == head_format)
                         & (way_line[w].samples == head_samples)
                         & (way_line[w].rate == head_rate);
    assign format_miss[w] = region_match[w] & ~hit_vector[w];
  end

  assign hit = |hit_vector;
  assign hit_way[1] = hit_vector[3] | hit_vector[2];
  assign hit_way[0] = hit_vector[3] | hit_vector[1];

  assign issue = head_valid & hit & pipe_free & engine_idle;
  assign lookup_miss = head_valid & ~hit & engine_idle;

  // Point the tree away from the way just used
  assign lru_update[0] = ~hit_way[1];
  assign lru_update[1] = hit_way[1] ? set_lru[1] : ~hit_way[0];
  assign lru_update[2] = hit_way[1] ? ~hit_way[0] : set_lru[2];
  assign lru_way = set_lru[0] ? {1'b1, set_lru[2]} : {1'b0, set_lru[1]};

  // Pick the victim, the same region first, then a free way, then the tree's way
  always_comb begin
    victim_way = lru_way;
    if (~way_valid[3]) begin
      victim_way = 2'd3;
    end
    if (~way_valid[2]) begin
      victim_way = 2'd2;
    end
    if (~way_valid[1]) begin
      victim_way = 2'd1;
    end
    if (~way_valid[0]) begin
      victim_way = 2'd0;
    end
    if (|format_miss) begin
      victim_way[1] = format_miss[3] | format_miss[2];
      victim_way[0] = format_miss[3] | format_miss[1];
    end
  end

  // Line port for the miss engine
  assign line_valid = way_valid[line_way];
  assign line_dirty = way_dirty[line_way];
  assign line_surface = way_line[line_way].surface;
  assign line_samples = way_line[line_way].samples;
  assign line_rate = way_line[line_way].rate;
  assign line_tag = way_line[line_way].tag;

  // Write a filled line's tag
  assign fill_line.surface = head_surface;
  assign fill_line.format = head_format;
  assign fill_line.samples = head_samples;
  assign fill_line.rate = head_rate;
  assign fill_line.tag = head_tag;

  // Gate the lines of a way together. Only a fill loads them, one line at a time, and a gate per
  // line would give the simulator a clock per line.
  for (genvar w = 0; w < 4; w++) begin : g_way_lines
    logic  way_load;
    logic  way_clk;
    line_t way_lines [SETS];

    assign way_load = fill_write & (line_way == 2'(w));

    dtc_icg u_gate (
      .clk         (clk),
      .enable      (way_load),
      .test_enable (scan_en),
      .gated_clk   (way_clk)
    );

    always_ff @(posedge way_clk) begin
      for (int s = 0; s < SETS; s++) begin
        if (head_set == SET_BITS'(s)) begin
          way_lines[s] <= fill_line;
        end
      end
    end

    for (genvar s = 0; s < SETS; s++) begin : g_line
      assign lines[s][w] = way_lines[s];
    end
  end

  // Update valid, dirty and replacement state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        valid[s] <= 4'b0000;
        dirty[s] <= 4'b0000;
        lru[s] <= 3'b000;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < 4; w++) begin
          if (invalidate_all) begin
            valid[s][w] <= 1'b0;
            dirty[s][w] <= 1'b0;
          end else if (fill_write && head_set == SET_BITS'(s) && line_way == 2'(w)) begin
            valid[s][w] <= 1'b1;
            dirty[s][w] <= 1'b0;
          end else if (issue && head_write && head_set == SET_BITS'(s) && hit_way == 2'(w)) begin
            dirty[s][w] <= 1'b1;
          end
        end
        if (issue && head_set == SET_BITS'(s)) begin
          lru[s] <= lru_update;
        end
      end
    end
  end

endmodule
