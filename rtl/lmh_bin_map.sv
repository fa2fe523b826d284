// Angle fold and scaling into sinogram positions.
module lmh_bin_map (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_delayed,
  input  logic signed [14:0] phi,
  input  logic signed [17:0] ay,
  input  logic signed [14:0] zm,
  input  logic [15:0]        radial_scale,
  input  logic [15:0]        axial_scale,
  input  logic [15:0]        axial_offset,
  output logic               out_valid,
  output logic               out_delayed,
  output logic signed [18:0] radial_index,
  output logic [7:0]         radial_fraction,
  output logic [4:0]         angle_index,
  output logic [7:0]         angle_fraction,
  output logic signed [15:0] plane_index,
  output logic [7:0]         plane_fraction,
  output logic               busy
);

  localparam logic signed [26:0] RADIAL_CENTRE = 27'sd3968;   // 15.5 bins

  logic               scale_valid;
  logic               scale_delayed;
  logic               fold;
  logic [12:0]        angle;
  logic signed [33:0] radial_product;
  logic signed [30:0] axial_product;
  logic signed [22:0] plane_scaled;
  logic               scale_clk;

  logic signed [33:0] radial_folded;
  logic signed [25:0] radial_scaled;
  logic signed [26:0] radial_position;
  logic signed [23:0] plane_position;
  logic               position_clk;

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      scale_valid <= in_valid;
      out_valid <= scale_valid;
    end
  end

  assign busy = scale_valid | out_valid;

  // FOLD AND SCALE PRODUCTS
  lmh_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  assign axial_product = zm * $signed({1'b0, axial_scale});

  // theta is phi[13:0] on both sides of the fold, so the fold only negates the radial offset.
  always_ff @(posedge scale_clk) begin
    scale_delayed <= in_delayed;
    fold <= phi[14];
    angle <= phi[13:1];
    radial_product <= ay * $signed({1'b0, radial_scale});
    plane_scaled <= axial_product[30:8];
  end

  // INDICES AND FRACTIONS
  assign radial_folded = fold ? -radial_product : radial_product;
  assign radial_scaled = radial_folded[33:8];
  assign radial_position = radial_scaled + RADIAL_CENTRE;
  assign plane_position = plane_scaled + 24'($signed(axial_offset));

  lmh_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (scale_valid),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    out_delayed <= scale_delayed;
    radial_index <= radial_position[26:8];
    radial_fraction <= radial_position[7:0];
    angle_index <= angle[12:8];
    angle_fraction <= angle[7:0];
    plane_index <= plane_position[23:8];
    plane_fraction <= plane_position[7:0];
  end

endmodule
