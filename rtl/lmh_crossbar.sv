// Crossbar register that hands each bank its corner of the event or a readout read.
module lmh_crossbar (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [7:0]       corner_valid,
  input  logic [7:0][4:0]  corner_r,
  input  logic [7:0][4:0]  corner_a,
  input  logic [7:0][2:0]  corner_p,
  input  logic [7:0][31:0] corner_value,
  input  logic             event_delayed,
  input  logic [7:0]       read_request,     // readout read, one bank at most
  input  logic [9:0]       read_address,
  output logic [7:0]       bank_valid,       // update for the bank
  output logic [7:0]       bank_read,        // readout read for the bank
  output logic [7:0][9:0]  bank_address,
  output logic [7:0][31:0] bank_value,
  output logic [7:0]       bank_delayed,
  output logic             busy
);

  logic [2:0]  corner_bank [8];
  logic [9:0]  corner_address [8];
  logic [7:0]  select [8];                   // corners taken by each bank
  logic [7:0]  next_valid;
  logic [9:0]  next_address [8];
  logic [31:0] next_value [8];
  logic [7:0]  bank_clk;

  // CORNER SELECT
  for (genvar corner = 0; corner < 8; corner++) begin : gen_corner
    assign corner_bank[corner] = {corner_p[corner][0], corner_a[corner][0], corner_r[corner][0]};
    assign corner_address[corner] = {corner_p[corner][2:1], corner_a[corner][4:1], corner_r[corner][4:1]};
  end

  // The valid corners of one event lie in eight different banks, so at most one is selected for each.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      next_address[bank] = read_request[bank] ? read_address : 10'd0;
      next_value[bank] = 32'd0;
      for (int corner = 0; corner < 8; corner++) begin
        select[bank][corner] = corner_valid[corner] & (corner_bank[corner] == 3'(bank));
        if (select[bank][corner]) begin
          next_address[bank] = next_address[bank] | corner_address[corner];
          next_value[bank] = next_value[bank] | corner_value[corner];
        end
      end
      next_valid[bank] = |select[bank];
    end
  end

  // CROSSBAR REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= 8'd0;
      bank_read <= 8'd0;
    end else begin
      bank_valid <= next_valid;
      bank_read <= read_request;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : gen_register
    lmh_clock_gate u_gate (
      .clk       (clk),
      .enable    (next_valid[bank] | read_request[bank]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[bank])
    );

    logic [9:0]  address;
    logic [31:0] value;
    logic        delayed;

    always_ff @(posedge bank_clk[bank]) begin
      address <= next_address[bank];
      value <= next_value[bank];
      delayed <= event_delayed;
    end

    assign bank_address[bank] = address;
    assign bank_value[bank] = value;
    assign bank_delayed[bank] = delayed;
  end

  assign busy = |bank_valid;

endmodule
