// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb #(parameter bit TOP = 0);

  localparam int CHAINS = TOP ? 17 : 16;
  localparam realtime HALF_PERIOD = 5.0;
  localparam realtime CORE_PERIOD = 0.909;
  localparam int SCAN_EN_CYCLES = 11;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Hold every functional input at rest
  if (TOP) begin : g_top
    dtc dut (
      .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
      .dt_req_valid(1'b0), .dt_req_ready(), .dt_req_header('0), .dt_req_data('0), .dt_req_last(1'b0),
      .dt_rsp_valid(), .dt_rsp_ready(1'b0), .dt_rsp_data(), .dt_rsp_tag(),
      .l2_rreq_valid(), .l2_rreq_ready(1'b0), .l2_rreq_addr(), .l2_rreq_id(),
      .l2_rdata_valid(1'b0), .l2_rdata_ready(), .l2_rdata_data('0), .l2_rdata_id('0), .l2_rdata_last(1'b0),
      .l2_wr_valid(), .l2_wr_ready(1'b0), .l2_wr_addr(), .l2_wr_data(), .l2_wr_last(),
      .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr('0), .apb_pwdata('0),
      .apb_prdata(), .apb_pready(), .apb_pslverr(),
      .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );
  end else begin : g_slice
    dtc_slice dut (
      .clk(clk), .rst_n(1'b1), .wake(1'b0), .req_valid(1'b0), .req_fields('0), .req_data('0),
      .req_credit(), .rsp_valid(), .rsp_ready(1'b0), .rsp_data(), .rsp_tag(),
      .l2_rreq_valid(), .l2_rreq_ready(1'b0), .l2_rreq_tile(),
      .l2_rdata_valid(1'b0), .l2_rdata('0), .l2_rdata_last(1'b0),
      .l2_wr_valid(), .l2_wr_ready(1'b0), .l2_wr_tile(), .l2_wr_data(), .l2_wr_last(), .l2_wr_done(1'b0),
      .l2_wr_pending(), .flush_req(1'b0), .flush_done(), .idle(),
      .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );
  end

  // Check the scan enable's multicycle path
  // The flow constraints give scan_en 11 core periods inside clk, so it must
  // be still for that long before every active edge of either clock.
  realtime scan_en_changed = -1.0e9;
  int      scan_en_faults = 0;

  always @(scan_en) scan_en_changed = $realtime;

  always @(posedge clk or posedge pclk) begin
    assert ($realtime - scan_en_changed >= SCAN_EN_CYCLES * CORE_PERIOD)
    else begin
      scan_en_faults++;
      $error("scan_shift_tb: scan_en changed %0.3f ns before the clock edge at %0.3f ns, under %0d core periods",
             $realtime - scan_en_changed, $realtime, SCAN_EN_CYCLES);
    end
  end

  // Check the scan inputs' multicycle path
  // The top's flow constraints give every scan input 11 core periods, since it
  // takes its bit only with scan_en at 1, so two clock edges in shift must be
  // that far apart.
  realtime last_edge = -1.0e9;
  int      shift_faults = 0;

  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      assert ($realtime - last_edge >= SCAN_EN_CYCLES * CORE_PERIOD)
      else begin
        shift_faults++;
        $error("scan_shift_tb: shift edges %0.3f ns apart at %0.3f ns, under %0d core periods",
               $realtime - last_edge, $realtime, SCAN_EN_CYCLES);
      end
    end
    last_edge = $realtime;
  end

  // Shift the stimulus in and record scan_out before every edge
  int     cycles;
  int     stimulus;
  int     samples;
  string  path;
  logic [CHAINS-1:0] word;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "scan_shift_tb: +cycles and +stimulus are needed");
    end
    stimulus = $fopen(path, "r");
    if (stimulus == 0) begin
      $fatal(1, "scan_shift_tb: cannot read %s", path);
    end
    if (!$value$plusargs("samples=%s", path)) begin
      $fatal(1, "scan_shift_tb: +samples is needed");
    end
    samples = $fopen(path, "w");
    if (samples == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", path);
    end
    $display("scan_shift_tb: %0d chains, %0d cycles", CHAINS, cycles);

    // Enter shift with both clocks stopped
    #1.0 scan_en = 1'b1;
    #(2 * SCAN_EN_CYCLES * CORE_PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($fscanf(stimulus, "%h\n", word) != 1) begin
        $fatal(1, "scan_shift_tb: stimulus ends at cycle %0d", cycle);
      end
      scan_in = word;

      // Drop scan_en 3 ns before one edge on request
      if ($test$plusargs("bad_scan_en") && cycle == cycles / 2) begin
        #(HALF_PERIOD - 3.0) scan_en = 1'b0;
        #2.0;
      end else begin
        #(HALF_PERIOD - 1.0);
      end
      $fdisplay(samples, "%b", scan_out);

      // Give one shift edge a core period on request
      if ($test$plusargs("bad_shift_period") && cycle == cycles / 2) begin
        #1.0 clk = 1'b1;
        #0.4 clk = 1'b0;
        #0.5;
      end
      #1.0 clk = 1'b1;
      pclk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
      pclk = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("scan_shift_tb: cycle %0d", cycle + 1);
      end
    end

    // Leave shift with both clocks stopped
    #(2 * SCAN_EN_CYCLES * CORE_PERIOD) scan_en = 1'b0;
    #(2 * SCAN_EN_CYCLES * CORE_PERIOD);
    $fclose(samples);
    $display("scan_shift_tb: %0d cycles shifted, %0d scan_en faults, %0d shift period faults", cycles,
             scan_en_faults, shift_faults);
    $finish;
  end

endmodule

module scan_shift_slice_tb;
  scan_shift_tb #(.TOP(0)) bench ();
endmodule

module scan_shift_top_tb;
  scan_shift_tb #(.TOP(1)) bench ();
endmodule
