// APB slave and its side of the register crossing
module dtc_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // Crossing to the core registers
  output logic        request,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  output logic        request_write,
  input  logic        core_acknowledge,
  input  logic        core_blocked,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_REFUSE,
    APB_REFUSE_LAST
  } apb_state_t;

  logic       reset_n;
  logic       acknowledge_sync;
  logic       blocked_sync;
  apb_state_t state;
  logic       start;
  logic       respond;
  logic       respond_error;
  logic       request_clk;
  logic       read_data_clk;

  dtc_sync u_reset_sync (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (reset_n)
  );

  dtc_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_sync)
  );

  dtc_sync u_blocked_sync (
    .clk      (pclk),
    .async_in (core_blocked),
    .sync_out (blocked_sync)
  );

  // Start an access once the core has dropped the last acknowledge
  assign start = (state == APB_IDLE) & apb_psel & ~(apb_penable & apb_pready) & ~acknowledge_sync;

  // Finish on the acknowledge; refuse with two more wait states while the core is in reset
  assign respond = ((state == APB_REQUEST) & acknowledge_sync) | (state == APB_REFUSE_LAST);
  assign respond_error = (state == APB_REFUSE_LAST) | response_error;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state <= APB_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond & respond_error;
      case (state)
        APB_IDLE: begin
          if (start) begin
            request <= ~blocked_sync;
            state <= blocked_sync ? APB_REFUSE : APB_REQUEST;
          end
        end
        APB_REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            state <= APB_IDLE;
          end else if (blocked_sync) begin
            request <= 1'b0;
            state <= APB_REFUSE;
          end
        end
        APB_REFUSE: begin
          state <= APB_REFUSE_LAST;
        end
        default: begin
          state <= APB_IDLE;
        end
      endcase
    end
  end

  // Load the request register, which holds while the request is high
  dtc_icg u_request_icg (
    .clk         (pclk),
    .enable      (start & ~blocked_sync),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= apb_paddr;
    request_write_data <= apb_pwdata;
    request_write <= apb_pwrite;
  end

  // Load the read data
  dtc_icg u_read_data_icg (
    .clk         (pclk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    apb_prdata <= respond_error ? 32'd0 : response_data;
  end

endmodule
