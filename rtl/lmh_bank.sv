// Accumulate bank with saturating read-modify-write and forwarding of the writes in flight.
module lmh_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        update_valid,     // crossbar register of this bank
  input  logic        read_valid,
  input  logic [9:0]  address,
  input  logic [31:0] value,
  input  logic        delayed,
  input  logic        clearing,         // clear sweep from the readout
  input  logic [9:0]  clear_address,
  output logic [31:0] read_data,
  output logic        busy
);

  logic        access_valid;
  logic        read_clear;              // readout word on the SRAM output, zero write due
  logic [9:0]  access_address;
  logic [31:0] access_value;
  logic        access_delayed;
  logic        access_clk;

  logic        add_valid;
  logic [9:0]  add_address;
  logic [31:0] add_value;
  (* keep *)
  logic        add_delayed;             // no load yet, kept for a floor at zero
  logic        add_clk;
  logic        forward_one_hit;
  logic        forward_two_hit;

  logic [31:0] sram_read_data;
  logic        read_clk;

  logic [31:0] forward_one;
  logic [31:0] forward_two;
  logic [31:0] operand;
  logic [31:0] sum;
  logic        clamp_positive;
  logic        clamp_negative;
  logic        clamp_select;
  logic [31:0] result;

  logic        written_valid;
  logic [9:0]  written_address;
  logic        written_clk;

  logic        write_enable;
  logic [9:0]  write_address;
  logic [31:0] write_data;

  // SRAM
  lmh_bank_sram u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (update_valid | read_valid),
    .read_address  (address),
    .read_data     (sram_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // ACCESS STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      access_valid <= update_valid;
      read_clear <= read_valid;
    end
  end

  lmh_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (update_valid),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= address;
    access_value <= value;
    access_delayed <= delayed;
  end

  // ADD STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= access_valid;
    end
  end

  // Hits against the updates one and two ahead, registered so that no compare lies in the loop
  always_ff @(posedge clk) begin
    forward_one_hit <= add_valid & (access_address == add_address);
    forward_two_hit <= written_valid & (access_address == written_address);
  end

  lmh_clock_gate u_add_gate (
    .clk       (clk),
    .enable    (access_valid | read_valid),
    .scan_en   (scan_en),
    .gated_clk (add_clk)
  );

  // A readout read takes the write address one stage early, for its zero write
  always_ff @(posedge add_clk) begin
    if (read_valid) begin
      add_address <= address;
    end else begin
      add_address <= access_address;
    end
    add_value <= access_value;
    add_delayed <= access_delayed;
  end

  // READ REGISTER
  lmh_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access_valid | read_clear),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_read_data;
  end

  // OPERAND AND ADD
  always_comb begin
    if (forward_one_hit) begin
      operand = forward_one;
    end else if (forward_two_hit) begin
      operand = forward_two;
    end else begin
      operand = read_data;
    end
  end

  assign sum = operand + add_value;

  // CLAMP
  // Written as a select of the sum or a limit, so that a floor at zero changes only clamp_select and bit 31.
  assign clamp_positive = ~operand[31] & ~add_value[31] & sum[31];
  assign clamp_negative = operand[31] & add_value[31] & ~sum[31];
  assign clamp_select = clamp_positive | clamp_negative;
  assign result = clamp_select ? {clamp_negative, {31{clamp_positive}}} : sum;

  // FORWARD REGISTERS
  always_ff @(posedge clk) begin
    forward_one <= result;
    forward_two <= forward_one;
  end

  // WRITTEN STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= add_valid;
    end
  end

  lmh_clock_gate u_written_gate (
    .clk       (clk),
    .enable    (add_valid),
    .scan_en   (scan_en),
    .gated_clk (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_address <= add_address;
  end

  // PORT B
  assign write_enable = clearing | add_valid | read_clear;
  assign write_address = clearing ? clear_address : add_address;
  assign write_data = (clearing | read_clear) ? 32'd0 : result;

  assign busy = access_valid | add_valid | written_valid;

  // UPDATE WRITE LATENCY
  // Implications are written as boolean expressions so that Icarus parses them.
  assert property (@(posedge clk) disable iff (rst)
    !($past(update_valid, 2) && !$past(rst, 2) && !$past(rst, 1))
      || (add_valid && write_enable && write_address == $past(address, 2)));

  assert property (@(posedge clk) disable iff (rst)
    !add_valid || ($past(update_valid, 2) && write_address == $past(address, 2)));

endmodule
