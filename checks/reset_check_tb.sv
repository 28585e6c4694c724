// Reset check testbench
`timescale 1ns/1ps

module reset_check_tb #(parameter bit TOP = 0);

  localparam realtime CLK_HALF = 0.4545;
  localparam realtime PCLK_HALF = 5.0;
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int AFTER_CYCLES = 400;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int APB_TRIES = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic [11:0]  apb_paddr = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  // Control outputs, in the order of the names below
  localparam int TOP_CONTROLS = 8;
  localparam int SLICE_CONTROLS = 8;
  localparam int CONTROLS = TOP ? TOP_CONTROLS : SLICE_CONTROLS;
  wire [CONTROLS-1:0] control;
  string control_name [CONTROLS];

  // Hold every other input at 0: no traffic and no ready
  if (TOP) begin : g_top
    dtc dut (
      .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
      .dt_req_valid(1'b0), .dt_req_ready(control[0]), .dt_req_header('0), .dt_req_data('0),
      .dt_req_last(1'b0),
      .dt_rsp_valid(control[1]), .dt_rsp_ready(1'b0), .dt_rsp_data(), .dt_rsp_tag(),
      .l2_rreq_valid(control[2]), .l2_rreq_ready(1'b0), .l2_rreq_addr(), .l2_rreq_id(),
      .l2_rdata_valid(1'b0), .l2_rdata_ready(control[3]), .l2_rdata_data('0), .l2_rdata_id('0),
      .l2_rdata_last(1'b0),
      .l2_wr_valid(control[4]), .l2_wr_ready(1'b0), .l2_wr_addr(), .l2_wr_data(),
      .l2_wr_last(control[5]),
      .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(1'b0), .apb_paddr(apb_paddr),
      .apb_pwdata('0), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
      .scan_en(1'b0), .scan_in('0), .scan_out()
    );
    assign control[6] = apb_pready;
    assign control[7] = apb_pslverr;
    initial control_name = '{"dt_req_ready", "dt_rsp_valid", "l2_rreq_valid", "l2_rdata_ready",
                             "l2_wr_valid", "l2_wr_last", "apb_pready", "apb_pslverr"};
  end else begin : g_slice
    dtc_slice dut (
      .clk(clk), .rst_n(rst_n), .wake(1'b0), .req_valid(1'b0), .req_fields('0), .req_data('0),
      .req_credit(control[0]), .rsp_valid(control[1]), .rsp_ready(1'b0), .rsp_data(), .rsp_tag(),
      .l2_rreq_valid(control[2]), .l2_rreq_ready(1'b0), .l2_rreq_tile(),
      .l2_rdata_valid(1'b0), .l2_rdata('0), .l2_rdata_last(1'b0),
      .l2_wr_valid(control[3]), .l2_wr_ready(1'b0), .l2_wr_tile(), .l2_wr_data(),
      .l2_wr_last(control[4]), .l2_wr_done(1'b0), .l2_wr_pending(control[7]),
      .flush_req(1'b0), .flush_done(control[5]), .idle(control[6]),
      .scan_en(1'b0), .scan_in('0), .scan_out()
    );
    initial control_name = '{"req_credit", "rsp_valid", "l2_rreq_valid", "l2_wr_valid",
                             "l2_wr_last", "flush_done", "idle", "l2_wr_pending"};
  end

  // Run both clocks, apart in phase
  always #CLK_HALF clk = ~clk;
  initial begin
    #3.3;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // Check every control output in the middle of every cycle after reset
  // The APB outputs are checked once presetn has risen too.
  localparam int CORE_CONTROLS = TOP ? 6 : SLICE_CONTROLS;

  // A write burst's last is defined only while its valid, the control before it, is 1
  localparam int LAST = TOP ? 5 : 4;
  int  unknown_outputs = 0;
  int  after_cycles = 0;
  bit  core_checking = 1'b0;
  bit  apb_checking = 1'b0;
  bit  reported [CONTROLS];

  always @(negedge clk) begin
    if (core_checking) begin
      after_cycles++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ((i < CORE_CONTROLS || apb_checking) && $isunknown(control[i]) &&
            !(i == LAST && control[LAST - 1] === 1'b0)) begin
          unknown_outputs++;
          if (!reported[i]) begin
            reported[i] = 1'b1;
            $display("reset_check_tb: X: %s is %b at %0.3f ns, cycle %0d after reset (controls %b, %s first)",
                     control_name[i], control[i], $realtime, after_cycles, control, control_name[CONTROLS-1]);
          end
        end
      end
    end
  end

  // Read one register, again while the core side refuses
  int unknown_registers = 0;
  int wrong_registers = 0;

  task automatic read_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic        error;
    logic        ready;
    int          wait_cycles;
    for (int attempt = 1; attempt <= APB_TRIES; attempt++) begin
      @(posedge pclk);
      #1.0 apb_psel = 1'b1;
      apb_paddr = address;
      @(posedge pclk);
      #1.0 apb_penable = 1'b1;
      wait_cycles = 0;
      do begin
        @(posedge pclk);
        ready = apb_pready;
        data = apb_prdata;
        error = apb_pslverr;
        wait_cycles++;
      end while (ready !== 1'b1 && wait_cycles < APB_WAIT_LIMIT);
      #1.0 apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (ready !== 1'b1) begin
        $display("reset_check_tb: X: %s at 0x%03h: no pready in %0d pclk cycles", name, address, APB_WAIT_LIMIT);
        unknown_registers++;
        return;
      end
      if (error !== 1'b1) begin
        break;
      end
      $display("reset_check_tb: %s at 0x%03h: pslverr on try %0d, repeated", name, address, attempt);
    end
    if ($isunknown(data) || $isunknown(error)) begin
      $display("reset_check_tb: X: %s at 0x%03h reads %h, pslverr %b", name, address, data, error);
      unknown_registers++;
    end else if (error) begin
      $display("reset_check_tb: WRONG: %s at 0x%03h ends with pslverr on every try", name, address);
      wrong_registers++;
    end else if (data !== expected) begin
      $display("reset_check_tb: WRONG: %s at 0x%03h reads %h, reset value %h", name, address, data, expected);
      wrong_registers++;
    end else begin
      $display("reset_check_tb: register %s at 0x%03h reads %h", name, address, data);
    end
  endtask

  // Readies must be 0 in the last cycle of the core reset
  task automatic check_in_reset();
    if (TOP) begin
      if (control[0] !== 1'b0 || control[3] !== 1'b0) begin
        $display("reset_check_tb: X: in reset dt_req_ready is %b and l2_rdata_ready is %b, not 0",
                 control[0], control[3]);
        unknown_outputs++;
      end
    end
  endtask

  // Both resets start together, so rst_n waits for presetn's 4 pclk cycles too
  int reset_clk_cycles = RESET_CLK_CYCLES;
  int apb_reset_edges = 0;

  initial begin
    void'($value$plusargs("rst_n_cycles=%d", reset_clk_cycles));
    $display("reset_check_tb: %s, reset for %0d clk and %0d pclk cycles", TOP ? "dtc" : "dtc_slice",
             reset_clk_cycles, RESET_PCLK_CYCLES);

    // Hold each reset for its least time, then release it between edges
    fork
      begin
        repeat (reset_clk_cycles) @(posedge clk);
        if (TOP) begin
          while (apb_reset_edges < RESET_PCLK_CYCLES) @(posedge clk);
        end
        @(negedge clk);
        check_in_reset();
        rst_n = 1'b1;
        core_checking = 1'b1;
        $display("reset_check_tb: rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (RESET_PCLK_CYCLES) begin
          @(posedge pclk);
          apb_reset_edges++;
        end
        @(negedge pclk);
        presetn = 1'b1;
        apb_checking = 1'b1;
        $display("reset_check_tb: presetn released at %0.3f ns", $realtime);
      end
    join

    // Read back every register, with no other access in flight
    if (TOP) begin
      repeat (4) @(posedge pclk);
      for (int i = 0; i < 8; i++) begin
        read_register($sformatf("SURF_BASE[%0d]", i), 12'h000 + 16 * i, 32'h0);
        read_register($sformatf("SURF_PITCH[%0d]", i), 12'h004 + 16 * i, 32'h0);
        read_register($sformatf("SURF_CTRL[%0d]", i), 12'h008 + 16 * i, 32'h0);
      end
      read_register("CTRL", 12'h100, 32'h0);
      read_register("FLUSH", 12'h104, 32'h0);
      read_register("STATUS", 12'h108, 32'h0000_00FF);
      read_register("ID", 12'h10C, 32'h0D7C_0100);
    end

    while (after_cycles < AFTER_CYCLES) @(negedge clk);
    $display("reset_check_tb: %0d cycles checked after reset", after_cycles);
    $display("reset_check_tb: RESULT unknown_outputs=%0d unknown_registers=%0d wrong_registers=%0d",
             unknown_outputs, unknown_registers, wrong_registers);
    $finish;
  end

endmodule

module reset_check_slice_tb;
  reset_check_tb #(.TOP(0)) bench ();
endmodule

module reset_check_top_tb;
  reset_check_tb #(.TOP(1)) bench ();
endmodule
