`timescale 1ns / 1ps

module lmh_four_state_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real APB_PERIOD = 25.0;
  localparam int IDLE_CYCLES = 400;
  localparam int TIMEOUT_CYCLES = 200;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  // Every input but the clocks starts unknown.
  logic        core_rst_n = 1'bx;
  logic        presetn = 1'bx;
  logic        ev_valid = 1'bx;
  logic [47:0] ev_data = 'x;
  logic        ro_ready = 1'bx;
  logic        apb_sel = 1'bx;
  logic        apb_enable = 1'bx;
  logic        apb_write = 1'bx;
  logic [12:0] apb_addr = 'x;
  logic [31:0] apb_wdata = 'x;
  logic        scan_en = 1'bx;
  logic        scan_mode = 1'bx;
  logic [7:0]  scan_in = 'x;

  logic        ev_ready;
  logic        ro_valid;
  logic [31:0] ro_data;
  logic        ro_last;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [7:0]  scan_out;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(APB_PERIOD / 2) pclk = !pclk;

  lmh_top dut (
    .clk_core   (clk_core),
    .pclk       (pclk),
    .core_rst_n (core_rst_n),
    .presetn    (presetn),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .ev_ready   (ev_ready),
    .ro_valid   (ro_valid),
    .ro_data    (ro_data),
    .ro_last    (ro_last),
    .ro_ready   (ro_ready),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHECKS
  bit checking = 0;
  int errors = 0;
  int core_edges = 0;
  int apb_edges = 0;

  task automatic report_unknown(input string name, input logic value, input string clock, input int edge_count);
    errors++;
    if (errors <= 10) begin
      $display("FOUR-STATE unknown %s = %b at %t, %s edge %0d after reset", name, value, $realtime, clock, edge_count);
    end
  endtask

  always @(posedge clk_core) begin
    if (checking) begin
      core_edges++;
      if ($isunknown(ev_ready)) report_unknown("ev_ready", ev_ready, "clk_core", core_edges);
      if ($isunknown(ro_valid)) report_unknown("ro_valid", ro_valid, "clk_core", core_edges);
      if ($isunknown(ro_last)) report_unknown("ro_last", ro_last, "clk_core", core_edges);
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      apb_edges++;
      if ($isunknown(apb_ready)) report_unknown("apb_ready", apb_ready, "pclk", apb_edges);
      if ($isunknown(apb_slverr)) report_unknown("apb_slverr", apb_slverr, "pclk", apb_edges);
    end
  end

  // APB READ
  task automatic apb_read(input logic [12:0] address, input logic [31:0] expected);
    int waited;
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = address;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < TIMEOUT_CYCLES);
    if (apb_ready !== 1'b1) begin
      errors++;
      $display("FOUR-STATE read of 0x%03h never ended", address);
    end else if (apb_slverr !== 1'b0 || apb_rdata !== expected) begin
      errors++;
      $display("FOUR-STATE read of 0x%03h gave %h with apb_slverr %b, expected %h", address, apb_rdata, apb_slverr,
               expected);
    end else begin
      $display("FOUR-STATE read of 0x%03h gave %h after %0d pclk cycles", address, apb_rdata, waited);
    end
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'bx;
    apb_write = 1'bx;
    apb_addr = 'x;
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (3) @(posedge clk_core);

    // Both resets fall together, midway between edges, and each rises after exactly its minimum length.
    #(CORE_PERIOD / 2 - 1);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    fork
      // idle inputs from the first release on
      begin
        #(4 * APB_PERIOD);
        ev_valid = 1'b0;
        ro_ready = 1'b0;
        apb_sel = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        presetn = 1'b1;
      end
      begin
        #(16 * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
    join
    checking = 1;

    repeat (IDLE_CYCLES) @(posedge clk_core);

    // ID, STATUS and ID again, back to back
    apb_read(13'h000, 32'h4C4D4801);
    apb_read(13'h008, 32'h00000002);
    apb_read(13'h000, 32'h4C4D4801);
    repeat (20) @(posedge clk_core);

    $display("FOUR-STATE %0d clk_core and %0d pclk edges checked after reset", core_edges, apb_edges);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL, %0d unknown or wrong values", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("FOUR-STATE FAIL, watchdog");
    $finish;
  end

endmodule
