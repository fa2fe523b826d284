// Rigid motion transform of one endpoint.
module lmh_transform_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_delayed,
  input  logic signed [11:0] in_x,
  input  logic signed [11:0] in_y,
  input  logic signed [11:0] in_z,
  input  logic [143:0]       coeff,
  output logic               out_valid,
  output logic               out_delayed,
  output logic signed [14:0] out_x,
  output logic signed [14:0] out_y,
  output logic signed [14:0] out_z,
  output logic               busy
);

  logic signed [11:0] point [3];
  logic signed [11:0] rotation [9];         // R00 to R22, row by row
  logic signed [11:0] translation [3];

  logic               product_valid;
  logic               product_delayed;
  logic signed [23:0] product [9];
  logic signed [11:0] product_translation [3];

  logic signed [24:0] sum [3];
  logic               sum_valid;
  logic               sum_delayed;
  logic signed [14:0] rounded [3];
  logic signed [11:0] sum_translation [3];

  logic signed [14:0] moved [3];

  logic               product_clk;
  logic               sum_clk;
  logic               moved_clk;

  // COEFFICIENTS
  assign point[0] = in_x;
  assign point[1] = in_y;
  assign point[2] = in_z;

  for (genvar k = 0; k < 9; k++) begin : gen_rotation
    assign rotation[k] = coeff[12*k +: 12];
  end

  for (genvar k = 0; k < 3; k++) begin : gen_translation
    assign translation[k] = coeff[108 + 12*k +: 12];
  end

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      sum_valid <= product_valid;
      out_valid <= sum_valid;
    end
  end

  assign busy = product_valid | sum_valid | out_valid;

  // PRODUCTS
  lmh_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_delayed <= in_delayed;
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        product[3*row + column] <= rotation[3*row + column] * point[column];
      end
      product_translation[row] <= translation[row];
    end
  end

  // SUMS WITH ROUNDING
  lmh_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  for (genvar row = 0; row < 3; row++) begin : gen_sum
    assign sum[row] = product[3*row] + product[3*row + 1] + product[3*row + 2] + 25'sd512;
  end

  always_ff @(posedge sum_clk) begin
    sum_delayed <= product_delayed;
    for (int row = 0; row < 3; row++) begin
      rounded[row] <= sum[row][24:10];
      sum_translation[row] <= product_translation[row];
    end
  end

  // TRANSLATION
  lmh_clock_gate u_moved_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (moved_clk)
  );

  always_ff @(posedge moved_clk) begin
    out_delayed <= sum_delayed;
    for (int row = 0; row < 3; row++) begin
      moved[row] <= rounded[row] + 15'(sum_translation[row]);
    end
  end

  assign out_x = moved[0];
  assign out_y = moved[1];
  assign out_z = moved[2];

endmodule
