`timescale 1ns / 1ps

module lmh_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 32;
  localparam int MAX_CYCLES = 16384;
  localparam int MACROS = 10;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 20;
  localparam int APB_TIMEOUT = 200;
  localparam real PERIOD = 40.0;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [12:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [7:0]  scan_in = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_out;

  logic        ev_ready;
  logic        ro_valid;
  logic [31:0] ro_data;
  logic        ro_last;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  // Both clocks run in phase at the shift period, in function too, and inputs change on the falling edge.
  always #(PERIOD / 2) clk_core = !clk_core;
  always #(PERIOD / 2) pclk = !pclk;

  // In shift the reset ports stay high, and scan_mode takes them past the synchronizers straight to the flops.
  lmh_top dut (
    .clk_core   (clk_core),
    .pclk       (pclk),
    .core_rst_n (core_rst_n),
    .presetn    (presetn),
    .ev_valid   (1'b0),
    .ev_data    (48'd0),
    .ev_ready   (ev_ready),
    .ro_valid   (ro_valid),
    .ro_data    (ro_data),
    .ro_last    (ro_last),
    .ro_ready   (1'b0),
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

  // CHAIN LENGTHS
  int length [CHAINS];
  bit invert [CHAINS];
  int window;
  int cycles;
  int shift_cycles;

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
    shift_cycles = cycles + window;
  end

  // PATTERN
  // Alternating bits first, then a walking one in zeros and a walking zero in ones. Each chain gets its own
  // phase and position, so that two chains shorted together differ.
  function automatic bit pattern(int chain, int cycle);
    if (cycle < window) return bit'((cycle + chain) % 2);
    if (cycle < 2 * window) return cycle == window + 3 * chain;
    return cycle != 2 * window + 3 * chain;
  endfunction

  // SRAM REPORTS
  // Each SRAM model reports here when report rises.
  bit report = 1'b0;
  int sram_reports = 0;
  int sram_failures = 0;

  function automatic void sram_result(string path, string faults, int shift_edges);
    string name;
    name = path;
    if (name.len() > 22 && name.substr(0, 21) == "lmh_scan_shift_tb.dut.") name = name.substr(22, name.len() - 1);
    sram_reports++;
    if (faults != "") begin
      sram_failures++;
      $display("SCAN sram %s: FAIL%s", name, faults);
    end else begin
      $display("SCAN sram %s: %0d shift edges, no enable active", name, shift_edges);
    end
  endfunction

  // APB TRANSFER
  task automatic apb_transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                              output bit ended, output bit error, output logic [31:0] read_data);
    int waited;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (!apb_ready && waited < APB_TIMEOUT);
    ended = apb_ready;
    error = apb_slverr;
    read_data = apb_rdata;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // RESETS
  // Both resets together for longer than either minimum, then time for the APB side to see the core run.
  task automatic reset_both;
    @(negedge clk_core);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk_core);
  endtask

  // TABLE WORDS
  // First and last word of both coordinate tables, written in function before the shift.
  localparam int WORDS = 4;
  localparam logic [12:0] WORD_ADDRESS [WORDS] = '{13'h0800, 13'h0FFC, 13'h1000, 13'h17FC};
  localparam logic [31:0] WORD_VALUE [WORDS] = '{32'h5A3C96E1, 32'hC3A50F1E, 32'h1E0FA55A, 32'h69D23B84};
  int table_failures = 0;

  task automatic table_check(input string when);
    for (int word = 0; word < WORDS; word++) begin
      bit ended;
      bit error;
      logic [31:0] value;
      apb_transfer(1'b0, WORD_ADDRESS[word], 32'd0, ended, error, value);
      if (!ended || error || value != WORD_VALUE[word]) begin
        table_failures++;
        $display("SCAN table 0x%04h: FAIL, read %s %s, written %08h", WORD_ADDRESS[word], when,
                 !ended ? "never ended" : error ? "ended with apb_slverr" : $sformatf("gave %08h", value),
                 WORD_VALUE[word]);
      end
    end
  endtask

  // SHIFT
  // scan_out is sampled before each edge, so the first samples of a chain are its state before the shift. The last
  // window shifts that state back in, so the edge after scan_en falls finds the design idle as it was. That edge is
  // a capture, and the reset is synchronous, so otherwise it could write a table word.
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];

  task automatic shift;
    @(negedge clk_core);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int start;
        seen[chain][cycle] = scan_out[chain];
        start = cycles + window - length[chain];
        if (cycle < cycles) sent[chain][cycle] = pattern(chain, cycle);
        else if (length[chain] >= 0 && cycle >= start) sent[chain][cycle] = seen[chain][cycle - start] ^ invert[chain];
        else sent[chain][cycle] = 1'b0;
        scan_in[chain] = sent[chain][cycle];
      end
      @(negedge clk_core);
    end
    scan_en = 1'b0;
    scan_mode = 1'b0;
  endtask

  // CHAIN CHECK
  int chain_failures = 0;

  task automatic chain_check;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int mismatches;
      int first;
      delay = -1;
      for (int candidate = 0; candidate < window && delay < 0; candidate++) begin
        bit matched;
        matched = 1;
        for (int cycle = window; cycle < shift_cycles && matched; cycle++) begin
          matched = seen[chain][cycle] == (sent[chain][cycle - candidate] ^ invert[chain]);
        end
        if (matched) delay = candidate;
      end

      mismatches = 0;
      first = -1;
      if (length[chain] >= 0) begin
        for (int cycle = length[chain]; cycle < shift_cycles; cycle++) begin
          if (seen[chain][cycle] != (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches++;
            if (first < 0) first = cycle;
          end
        end
      end

      if (length[chain] < 0) begin
        chain_failures++;
        $display("SCAN chain %0d: FAIL, no traced length, %s", chain,
                 delay < 0 ? "no delay matches the pattern" : $sformatf("pattern seen after %0d cycles", delay));
      end else if (mismatches > 0 || delay != length[chain]) begin
        chain_failures++;
        $display("SCAN chain %0d: FAIL, %0d flops, %0d of %0d bits wrong from cycle %0d, %s", chain, length[chain],
                 mismatches, shift_cycles - length[chain], first,
                 delay < 0 ? "no delay matches the pattern" : $sformatf("pattern seen after %0d cycles", delay));
      end else begin
        $display("SCAN chain %0d: %0d flops, pattern of %0d bits seen after %0d cycles", chain, length[chain],
                 shift_cycles, delay);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    bit ended;
    bit error;
    bit passed;
    logic [31:0] value;
    #1;
    if (shift_cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL, chains longer than %0d flops", MAX_CYCLES / 4 - MARGIN);
      $finish;
    end

    // Table words written and read back in function, with ingest stopped as it is after reset
    reset_both();
    for (int word = 0; word < WORDS; word++) begin
      apb_transfer(1'b1, WORD_ADDRESS[word], WORD_VALUE[word], ended, error, value);
      if (!ended || error) begin
        table_failures++;
        $display("SCAN table 0x%04h: FAIL, write %s", WORD_ADDRESS[word],
                 ended ? "ended with apb_slverr" : "never ended");
      end
    end
    table_check("before the shift");
    repeat (IDLE_CYCLES) @(negedge clk_core);

    shift();

    reset_both();
    table_check("after the shift and both resets");

    // REPORT
    chain_check();
    report = 1'b1;
    #1;
    if (sram_reports != MACROS) begin
      $display("SCAN sram: FAIL, %0d SRAM models reported, the design has %0d", sram_reports, MACROS);
    end else if (sram_failures > 0) begin
      $display("SCAN sram: FAIL, %0d of %0d macros saw an enable in shift", sram_failures, MACROS);
    end else begin
      $display("SCAN sram: PASS, no enable of the %0d macros active in shift", MACROS);
    end
    if (table_failures == 0) begin
      for (int word = 0; word < WORDS; word++) begin
        $display("SCAN table 0x%04h: %08h read back before and after the shift and both resets", WORD_ADDRESS[word],
                 WORD_VALUE[word]);
      end
    end
    $display("SCAN table: %s, %0d words checked", table_failures == 0 ? "PASS" : "FAIL", WORDS);
    passed = chain_failures + sram_failures + table_failures == 0 && sram_reports == MACROS;
    $display("SCAN SHIFT %s, %0d cycles of %0.0f ns", passed ? "PASS" : "FAIL", shift_cycles, PERIOD);
    $finish;
  end

endmodule
