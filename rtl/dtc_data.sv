// Slice data lanes
module dtc_data
  import dtc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 issue,
  input  logic                 head_write,
  input  logic [SET_BITS-1:0]  head_set,
  input  logic [1:0]           head_row,
  input  logic [1:0]           head_lane,
  input  logic [3:0]           head_lane_we,
  input  logic [1:0]           head_samples,
  input  logic [RTAG_BITS-1:0] head_rtag,
  input  logic [511:0]         head_data,
  input  logic [1:0]           hit_way,

  input  logic                 engine_read,
  input  logic                 engine_write,
  input  logic [7:0]           engine_address,
  input  logic [511:0]         fill_row,

  input  logic                 out_room,
  output logic                 pipe_free,
  output logic                 pipe_empty,

  output logic                 response_valid,
  output logic [511:0]         response_data,
  output logic [RTAG_BITS-1:0] response_tag,

  output logic                 evict_row_valid,
  output logic [1:0]           evict_row,
  output logic [511:0]         evict_row_data
);

  // Tag-stage data register
  logic                 access_valid;
  logic                 access_read;
  logic                 access_evict;
  logic [3:0]           access_write_lanes;
  logic [3:0]           access_read_lanes;
  logic [7:0]           access_address;
  logic [RTAG_BITS-1:0] access_rtag;
  logic [1:0]           access_lane;
  logic [1:0]           access_samples;
  logic [511:0]         access_data;

  // Read capture register
  logic                 capture_read;
  logic                 capture_evict;
  logic [RTAG_BITS-1:0] capture_rtag;
  logic [1:0]           capture_lane;
  logic [1:0]           capture_samples;
  logic [1:0]           capture_row;

  logic                 access_go;
  logic                 access_load;
  logic                 data_load;
  logic                 capture_load;
  logic                 access_clk;
  logic                 data_clk;
  logic                 capture_clk;
  logic [3:0]           head_groups;
  logic [3:0]           head_read_lanes;
  logic [3:0]           load_write_lanes;
  logic [3:0]           load_read_lanes;
  logic [7:0]           load_address;
  logic [127:0]         rotated_group [4];
  logic [127:0]         lane_read [4];
  logic [3:0]           capture_groups;

  // Lane groups that a beat carries
  function automatic logic [3:0] beat_groups(input logic [1:0] samples);
    case (samples)
      SAMPLES_1X: beat_groups = 4'b0001;
      SAMPLES_2X: beat_groups = 4'b0011;
      default:    beat_groups = 4'b1111;
    endcase
  endfunction

  // Advance unless a read would find no room in the output queue
  assign access_go = access_valid & (~access_read | out_room);
  assign pipe_free = ~access_valid | access_go;
  assign pipe_empty = ~access_valid & ~capture_read & ~capture_evict;

  // Select the next access
  assign access_load = issue | engine_read | engine_write;
  assign data_load = engine_write | (issue & head_write);
  assign capture_load = access_go & (access_read | access_evict);

  assign head_groups = beat_groups(head_samples);
  assign head_read_lanes = (head_groups << head_lane) | (head_groups >> (3'd4 - {1'b0, head_lane}));

  always_comb begin
    load_write_lanes = 4'b0000;
    load_read_lanes = 4'b0000;
    load_address = engine_address;
    if (engine_write) begin
      load_write_lanes = 4'b1111;
    end
    if (engine_read) begin
      load_read_lanes = 4'b1111;
    end
    if (issue) begin
      load_address = {head_set, hit_way, head_row};
      if (head_write) begin
        load_write_lanes = head_lane_we;
      end else begin
        load_read_lanes = head_read_lanes;
      end
    end
  end

  // Move lane group j to lane (lane + j) mod 4
  for (genvar l = 0; l < 4; l++) begin : g_rotate
    logic [1:0] group;

    assign group = 2'(l) - head_lane;
    assign rotated_group[l] = head_data[128 * group +: 128];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_read <= 1'b0;
      access_evict <= 1'b0;
      access_write_lanes <= 4'b0000;
      access_read_lanes <= 4'b0000;
      capture_read <= 1'b0;
      capture_evict <= 1'b0;
    end else begin
      if (access_load) begin
        access_valid <= 1'b1;
        access_read <= issue & ~head_write;
        access_evict <= engine_read;
        access_write_lanes <= load_write_lanes;
        access_read_lanes <= load_read_lanes;
      end else if (access_go) begin
        access_valid <= 1'b0;
      end
      capture_read <= access_go & access_read;
      capture_evict <= access_go & access_evict;
    end
  end

  dtc_icg u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= load_address;
    access_rtag <= head_rtag;
    access_lane <= head_lane;
    access_samples <= head_samples;
  end

  dtc_icg u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (engine_write) begin
      access_data <= fill_row;
    end else begin
      access_data <= {rotated_group[3], rotated_group[2], rotated_group[1], rotated_group[0]};
    end
  end

  // Lane SRAMs
  for (genvar l = 0; l < 4; l++) begin : g_lane
    dtc_sram u_sram (
      .clk        (clk),
      .enable     (access_go & (access_write_lanes[l] | access_read_lanes[l])),
      .write      (access_write_lanes[l]),
      .address    (access_address),
      .write_data (access_data[128 * l +: 128]),
      .read_data  (lane_read[l])
    );
  end

  // Hold what the read data needs one more cycle
  dtc_icg u_capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_rtag <= access_rtag;
    capture_lane <= access_lane;
    capture_samples <= access_samples;
    capture_row <= access_address[1:0];
  end

  // Rotate a response back to lane group 0 and clear unused groups
  assign capture_groups = beat_groups(capture_samples);

  for (genvar j = 0; j < 4; j++) begin : g_response
    logic [1:0] lane;

    assign lane = capture_lane + 2'(j);
    assign response_data[128 * j +: 128] = capture_groups[j] ? lane_read[lane] : 128'd0;
  end

  assign response_valid = capture_read;
  assign response_tag = capture_rtag;

  // Hand a victim row to the eviction buffer
  assign evict_row_valid = capture_evict;
  assign evict_row = capture_row;
  assign evict_row_data = {lane_read[3], lane_read[2], lane_read[1], lane_read[0]};

endmodule
