`timescale 1ns / 1ps

// SHIFT WATCH
// The enables are sampled at each rising clock edge, where the macro acts on them. The scan_en watched is the
// bench's own, so a fault in the netlist's scan_en tree still shows.
module lmh_scan_sram_port (
  input logic clk,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable,
  input logic bist_enable
);

  int shift_edges = 0;
  int memory_enable_edges = 0;
  int write_enable_edges = 0;
  int read_enable_edges = 0;
  int first_active = 0;         // shift edge of the first active enable, from 1
  int bist_edges = 0;

  always @(posedge clk) begin
    if (bist_enable) bist_edges++;
    if (lmh_scan_shift_tb.scan_en) begin
      shift_edges++;
      if (memory_enable) memory_enable_edges++;
      if (write_enable) write_enable_edges++;
      if (read_enable) read_enable_edges++;
      if ((memory_enable || write_enable || read_enable) && first_active == 0) first_active = shift_edges;
    end
  end

  function automatic string faults(string port);
    string text;
    text = "";
    if (shift_edges == 0) text = {text, $sformatf(", no %s_CLK edge in shift", port)};
    if (memory_enable_edges > 0) text = {text, $sformatf(", %s_MEN at %0d", port, memory_enable_edges)};
    if (write_enable_edges > 0) text = {text, $sformatf(", %s_WEN at %0d", port, write_enable_edges)};
    if (read_enable_edges > 0) text = {text, $sformatf(", %s_REN at %0d", port, read_enable_edges)};
    if (first_active > 0) text = {text, $sformatf(" of %0d shift edges from edge %0d", shift_edges, first_active)};
    if (bist_edges > 0) text = {text, $sformatf(", %s_BIST_EN high, which the model does not cover", port)};
    return text;
  endfunction

endmodule

// TWO-PORT 1024 x 32
module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [9:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [9:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [1024];
  logic [31:0] a_merged;
  logic [31:0] b_merged;

  // PORTS
  // A write with the read enable also set returns the written word.
  assign a_merged = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
  assign b_merged = (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) memory[A_ADDR] <= a_merged;
    if (A_MEN && A_REN) A_DOUT <= A_WEN ? a_merged : memory[A_ADDR];
  end

  always @(posedge B_CLK) begin
    if (B_MEN && B_WEN) memory[B_ADDR] <= b_merged;
    if (B_MEN && B_REN) B_DOUT <= B_WEN ? b_merged : memory[B_ADDR];
  end

  // SHIFT WATCH
  lmh_scan_sram_port u_port_a (
    .clk           (A_CLK),
    .memory_enable (A_MEN),
    .write_enable  (A_WEN),
    .read_enable   (A_REN),
    .bist_enable   (A_BIST_EN)
  );

  lmh_scan_sram_port u_port_b (
    .clk           (B_CLK),
    .memory_enable (B_MEN),
    .write_enable  (B_WEN),
    .read_enable   (B_REN),
    .bist_enable   (B_BIST_EN)
  );

  always @(posedge lmh_scan_shift_tb.report)
    lmh_scan_shift_tb.sram_result($sformatf("%m"), {u_port_a.faults("A"), u_port_b.faults("B")},
                                  u_port_a.shift_edges);

endmodule

// SINGLE-PORT 512 x 32
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] memory [512];
  logic [31:0] a_merged;

  // PORT
  assign a_merged = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) memory[A_ADDR] <= a_merged;
    if (A_MEN && A_REN) A_DOUT <= A_WEN ? a_merged : memory[A_ADDR];
  end

  // SHIFT WATCH
  lmh_scan_sram_port u_port_a (
    .clk           (A_CLK),
    .memory_enable (A_MEN),
    .write_enable  (A_WEN),
    .read_enable   (A_REN),
    .bist_enable   (A_BIST_EN)
  );

  always @(posedge lmh_scan_shift_tb.report)
    lmh_scan_shift_tb.sram_result($sformatf("%m"), u_port_a.faults("A"), u_port_a.shift_edges);

endmodule
