// Coordinate lookup of both endpoints and ring to z.
module lmh_lookup (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               event_valid,
  input  logic [33:0]        event_data,
  input  logic [7:0]         ring_pitch,
  input  logic [11:0]        ring_offset,
  input  logic               table_start,
  input  logic               table_write,
  input  logic [1:0]         table_sel,
  input  logic [8:0]         table_index,
  input  logic [31:0]        table_wdata,
  output logic [31:0]        table_rdata_a,
  output logic [31:0]        table_rdata_b,
  output logic               upcoming_valid,      // E2, for the choice of coefficient set
  output logic               upcoming_marker,
  output logic               lookup_valid,
  output logic               lookup_marker,
  output logic               lookup_delayed,
  output logic signed [11:0] a_x,
  output logic signed [11:0] a_y,
  output logic signed [11:0] a_z,
  output logic signed [11:0] b_x,
  output logic signed [11:0] b_y,
  output logic signed [11:0] b_z,
  output logic               lookup_busy,
  output logic               busy
);

  logic        address_valid;
  logic        sram_enable_a;
  logic        sram_enable_b;
  logic        sram_write;
  logic [8:0]  sram_address_a;
  logic [8:0]  sram_address_b;
  logic [31:0] sram_write_data;
  logic [6:0]  ring_a;
  logic [6:0]  ring_b;
  logic        address_delayed;
  logic        address_marker;
  logic        address_clk;
  logic        write_data_clk;

  logic        sram_valid;
  logic        read_load;
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;
  logic [11:0] ring_product_a;
  logic [11:0] ring_product_b;
  logic        sram_delayed;
  logic        sram_marker;
  logic        product_clk;

  logic [31:0] word_a;
  logic [31:0] word_b;
  logic [11:0] z_a;
  logic [11:0] z_b;
  logic        read_clk;

  // VALID AND SRAM CONTROL
  // Table accesses are only started while no event is in the ingest or address register, so the two uses never meet.
  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      sram_enable_a <= 1'b0;
      sram_enable_b <= 1'b0;
      sram_write <= 1'b0;
      sram_valid <= 1'b0;
      read_load <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      address_valid <= event_valid;
      sram_enable_a <= event_valid | (table_start & table_sel[0]);
      sram_enable_b <= event_valid | (table_start & table_sel[1]);
      sram_write <= table_start & table_write;
      sram_valid <= address_valid;
      read_load <= sram_enable_a | sram_enable_b;
      lookup_valid <= sram_valid;
    end
  end

  assign upcoming_valid = sram_valid;

  assign upcoming_marker = sram_marker;

  assign lookup_busy = event_valid | address_valid;
  assign busy = address_valid | sram_valid | lookup_valid;

  // ADDRESS REGISTER
  lmh_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (event_valid | table_start),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    sram_address_a <= table_start ? table_index : event_data[8:0];
    sram_address_b <= table_start ? table_index : event_data[24:16];
    ring_a <= event_data[15:9];
    ring_b <= event_data[31:25];
    address_delayed <= event_data[32];
    address_marker <= event_data[33];
  end

  lmh_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (table_start),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    sram_write_data <= table_wdata;
  end

  // COORDINATE TABLES
  lmh_table_sram u_table_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable_a),
    .write      (sram_write),
    .address    (sram_address_a),
    .write_data (sram_write_data),
    .read_data  (read_data_a)
  );

  lmh_table_sram u_table_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable_b),
    .write      (sram_write),
    .address    (sram_address_b),
    .write_data (sram_write_data),
    .read_data  (read_data_b)
  );

  // RING TIMES PITCH
  lmh_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (address_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    ring_product_a <= 12'(ring_a * ring_pitch);
    ring_product_b <= 12'(ring_b * ring_pitch);
    sram_delayed <= address_delayed;
    sram_marker <= address_marker;
  end

  // READ REGISTERS
  // Loaded for events and for table accesses alike, so table reads see the current word.
  lmh_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    word_a <= read_data_a;
    word_b <= read_data_b;
    z_a <= ring_product_a + ring_offset;
    z_b <= ring_product_b + ring_offset;
    lookup_delayed <= sram_delayed;
    lookup_marker <= sram_marker;
  end

  // OUTPUTS
  assign table_rdata_a = word_a;
  assign table_rdata_b = word_b;
  assign a_x = word_a[11:0];
  assign a_y = word_a[27:16];
  assign a_z = z_a;
  assign b_x = word_b[11:0];
  assign b_y = word_b[27:16];
  assign b_z = z_b;

endmodule
