`timescale 1ns / 1ps

module lmh_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 32;
  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD = 40.0;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic       scan_en = 1'b1;
  logic       scan_mode = 1'b1;
  logic [7:0] scan_out;

  logic        ev_ready;
  logic        ro_valid;
  logic [31:0] ro_data;
  logic        ro_last;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  // Both clocks in phase, inputs change on the falling edge.
  always #(PERIOD / 2) clk_core = !clk_core;
  always #(PERIOD / 2) pclk = !pclk;

  // In shift the reset ports stay high, and scan_mode takes them past the synchronizers straight to the flops.
  lmh_top dut (
    .clk_core   (clk_core),
    .pclk       (pclk),
    .core_rst_n (1'b1),
    .presetn    (1'b1),
    .ev_valid   (1'b0),
    .ev_data    (48'd0),
    .ev_ready   (ev_ready),
    .ro_valid   (ro_valid),
    .ro_data    (ro_data),
    .ro_last    (ro_last),
    .ro_ready   (1'b0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_addr   (13'd0),
    .apb_wdata  (32'd0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  bit invert [CHAINS];
  int window;
  int cycles;

  initial begin
    window = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN chain %0d: no length given", chain);
        length[chain] = -1;
      end
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value != 0;
      if (length[chain] > window) window = length[chain];
    end
    window += MARGIN;
    cycles = 3 * window;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL, chains longer than %0d flops", MAX_CYCLES / 3 - MARGIN);
      $finish;
    end
  end

  // PATTERN
  // Alternating bits first, then a walking one in zeros and a walking zero in ones. Each chain gets its own
  // phase and position, so that two chains shorted together differ.
  function automatic bit pattern(int chain, int cycle);
    if (cycle < window) return bit'((cycle + chain) % 2);
    if (cycle < 2 * window) return cycle == window + 3 * chain;
    return cycle != 2 * window + 3 * chain;
  endfunction

  // SHIFT
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int failures = 0;

  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = pattern(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int mismatches;
      int first;
      delay = -1;
      for (int candidate = 0; candidate < window && delay < 0; candidate++) begin
        bit matched;
        matched = 1;
        for (int cycle = window; cycle < cycles && matched; cycle++) begin
          matched = seen[chain][cycle] == (sent[chain][cycle - candidate] ^ invert[chain]);
        end
        if (matched) delay = candidate;
      end

      mismatches = 0;
      first = -1;
      if (length[chain] >= 0) begin
        for (int cycle = length[chain]; cycle < cycles; cycle++) begin
          if (seen[chain][cycle] != (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches++;
            if (first < 0) first = cycle;
          end
        end
      end

      if (length[chain] < 0) begin
        failures++;
        $display("SCAN chain %0d: FAIL, no traced length, %s", chain,
                 delay < 0 ? "no delay matches the pattern" : $sformatf("pattern seen after %0d cycles", delay));
      end else if (mismatches > 0 || delay != length[chain]) begin
        failures++;
        $display("SCAN chain %0d: FAIL, %0d flops, %0d of %0d bits wrong from cycle %0d, %s", chain, length[chain],
                 mismatches, cycles - length[chain], first,
                 delay < 0 ? "no delay matches the pattern" : $sformatf("pattern seen after %0d cycles", delay));
      end else begin
        $display("SCAN chain %0d: %0d flops, pattern of %0d bits seen after %0d cycles", chain, length[chain],
                 cycles, delay);
      end
    end

    $display("SCAN SHIFT %s, %0d cycles of %0.0f ns", failures == 0 ? "PASS" : "FAIL", cycles, PERIOD);
    $finish;
  end

endmodule
