// Core registers and flush control
module dtc_regs
  import dtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  // Access from the APB side, held while the request is high
  input  logic                apb_request,
  input  logic [11:0]         apb_address,
  input  logic [31:0]         apb_write_data,
  input  logic                apb_write,
  output logic                core_acknowledge,
  output logic                core_blocked,
  output logic [31:0]         response_data,
  output logic                response_error,
  // Descriptors
  output logic [31:0]         surface_base [SURFACES],
  output logic [11:0]         surface_pitch [SURFACES],
  output logic [1:0]          surface_format [SURFACES],
  output logic [SURFACES-1:0] surface_enable,
  // Request port control
  output logic                accept_next,
  input  logic                pipeline_empty,
  input  logic                error_surface,
  // Slices
  output logic                flush_req,
  input  logic [SLICES-1:0]   flush_done,
  input  logic [SLICES-1:0]   slice_idle
);

  localparam logic [31:0] BLOCK_ID = 32'h0D7C_0100;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_REQUEST,
    FLUSH_RELEASE
  } flush_state_t;

  logic                request_sync;
  logic                request_seen;
  logic [5:0]          blocked_count;
  logic                access;
  logic                write_access;
  logic                in_surface_block;
  logic                in_control_block;
  logic [2:0]          surface;
  logic [3:0]          register_select;
  logic                aligned;
  logic                known;
  logic [31:0]         read_data;
  logic [SURFACES-1:0] base_write;
  logic [SURFACES-1:0] pitch_write;
  logic [SURFACES-1:0] control_write;
  logic                ctrl_write;
  logic                flush_write;
  logic                status_write;
  logic                ctrl_enable;
  logic                ctrl_enable_next;
  logic                flush_busy;
  logic                flush_done_flag;
  logic                flush_start;
  flush_state_t        flush_state;
  flush_state_t        flush_state_next;
  logic [SLICES-1:0]   flush_done_sample;
  logic [SLICES-1:0]   idle_sample;
  logic                error_flag;
  logic                response_clk;

  // Synchronize the request and act once on its rising edge
  dtc_sync u_request_sync (
    .clk      (clk),
    .async_in (apb_request),
    .sync_out (request_sync)
  );

  assign access = request_sync & ~request_seen & ~core_blocked;

  // Refuse requests from the reset until the request has been low for 64 cycles. The APB side
  // sees the blocked flag within three pclk cycles (about 30 ns), so a request that it raised
  // before it saw the flag always reaches this side while the flag is still high, and both
  // sides agree that the access had no effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
      core_acknowledge <= 1'b0;
      core_blocked <= 1'b1;
      blocked_count <= '0;
    end else begin
      request_seen <= request_sync;
      core_acknowledge <= request_sync & (core_acknowledge | access);
      if (request_sync) begin
        blocked_count <= '0;
      end else if (core_blocked) begin
        blocked_count <= blocked_count + 6'd1;
      end
      if (!request_sync && blocked_count == 6'd63) begin
        core_blocked <= 1'b0;
      end
    end
  end

  // Decode the address
  assign in_surface_block = apb_address[11:7] == 5'd0;
  assign surface = apb_address[6:4];
  assign in_control_block = apb_address[11:4] == 8'h10;
  assign register_select = {in_control_block, 1'b0, apb_address[3:2]};
  assign aligned = apb_address[1:0] == 2'b00;
  assign known = aligned & ((in_surface_block & (apb_address[3:2] != 2'd3)) | in_control_block);
  assign write_access = access & apb_write & known;

  for (genvar index = 0; index < SURFACES; index++) begin : g_strobe
    assign base_write[index] = write_access & in_surface_block & (surface == 3'(index)) & (apb_address[3:2] == 2'd0);
    assign pitch_write[index] = write_access & in_surface_block & (surface == 3'(index)) & (apb_address[3:2] == 2'd1);
    assign control_write[index] = write_access & in_surface_block & (surface == 3'(index)) & (apb_address[3:2] == 2'd2);
  end

  assign ctrl_write = write_access & (register_select == 4'h8);
  assign flush_write = write_access & (register_select == 4'h9);
  assign status_write = write_access & (register_select == 4'hA);

  // Hold the descriptors
  for (genvar index = 0; index < SURFACES; index++) begin : g_surface
    logic        base_clk;
    logic [31:0] base;

    dtc_icg u_base_icg (
      .clk         (clk),
      .enable      (base_write[index] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      if (!rst_n) begin
        base <= '0;
      end else begin
        base <= apb_write_data;
      end
    end

    assign surface_base[index] = base;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        surface_pitch[index] <= '0;
        surface_format[index] <= '0;
        surface_enable[index] <= 1'b0;
      end else begin
        if (pitch_write[index]) begin
          surface_pitch[index] <= apb_write_data[11:0];
        end
        if (control_write[index]) begin
          surface_format[index] <= apb_write_data[5:4];
          surface_enable[index] <= apb_write_data[0];
        end
      end
    end
  end

  // Hold control and status
  assign ctrl_enable_next = ctrl_write ? apb_write_data[0] : ctrl_enable;
  assign flush_start = flush_write & apb_write_data[0] & ~flush_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      error_flag <= 1'b0;
      flush_done_sample <= '0;
      idle_sample <= '1;
    end else begin
      ctrl_enable <= ctrl_enable_next;
      error_flag <= error_surface | (error_flag & ~(status_write & apb_write_data[8]));
      flush_done_sample <= flush_done;
      idle_sample <= slice_idle;
    end
  end

  // Drain the spine, then run a four-phase flush with every slice
  always_comb begin
    flush_state_next = flush_state;
    case (flush_state)
      FLUSH_IDLE: begin
        if (flush_start) begin
          flush_state_next = FLUSH_DRAIN;
        end
      end
      FLUSH_DRAIN: begin
        if (pipeline_empty) begin
          flush_state_next = FLUSH_REQUEST;
        end
      end
      FLUSH_REQUEST: begin
        if (&flush_done_sample) begin
          flush_state_next = FLUSH_RELEASE;
        end
      end
      default: begin
        if (~|flush_done_sample) begin
          flush_state_next = FLUSH_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_done_flag <= 1'b0;
    end else begin
      flush_state <= flush_state_next;
      if (flush_start) begin
        flush_done_flag <= 1'b0;
      end else if (flush_state == FLUSH_RELEASE && flush_state_next == FLUSH_IDLE) begin
        flush_done_flag <= 1'b1;
      end
    end
  end

  assign flush_busy = flush_state != FLUSH_IDLE;
  assign flush_req = flush_state == FLUSH_REQUEST;

  // Open the request port in the cycle after the write that enables it
  assign accept_next = ctrl_enable_next & (flush_state_next == FLUSH_IDLE);

  // Select the read data
  always_comb begin
    read_data = '0;
    if (in_surface_block) begin
      case (apb_address[3:2])
        2'd0: read_data = surface_base[surface];
        2'd1: read_data = {20'd0, surface_pitch[surface]};
        2'd2: read_data = {26'd0, surface_format[surface], 3'd0, surface_enable[surface]};
        default: read_data = '0;
      endcase
    end else begin
      case (register_select)
        4'h8: read_data = {31'd0, ctrl_enable};
        4'h9: read_data = {30'd0, flush_done_flag, flush_busy};
        4'hA: read_data = {23'd0, error_flag, idle_sample};
        4'hB: read_data = BLOCK_ID;
        default: read_data = '0;
      endcase
    end
  end

  // Hold the response while the acknowledge is high
  dtc_icg u_response_icg (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= known ? read_data : 32'd0;
    response_error <= ~known;
  end

endmodule
