// Trilinear split of an event into eight corner updates.
module lmh_weights (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_delayed,
  input  logic signed [18:0] radial_index,
  input  logic [7:0]         radial_fraction,
  input  logic [4:0]         angle_index,
  input  logic [7:0]         angle_fraction,
  input  logic signed [15:0] plane_index,
  input  logic [7:0]         plane_fraction,
  output logic [7:0]         corner_valid,    // corner {k, j, i} at index 4k + 2j + i
  output logic [7:0][4:0]    corner_r,
  output logic [7:0][4:0]    corner_a,
  output logic [7:0][2:0]    corner_p,
  output logic [7:0][31:0]   corner_value,
  output logic               event_delayed,
  output logic               dropped,
  output logic               busy
);

  localparam logic [16:0] ONE = 17'h10000;

  logic [8:0]         radial_weight [2];
  logic [8:0]         angle_weight [2];
  logic [1:0]         radial_inside;
  logic [1:0]         plane_inside;

  logic               axis_valid;
  logic               axis_delayed;
  logic [16:0]        area [4];               // radial times angular weight, index 2j + i
  logic [7:0]         axis_plane_fraction;
  logic [4:0]         axis_radial;
  logic [1:0]         axis_radial_inside;
  logic [4:0]         axis_angle;
  logic [2:0]         axis_plane;
  logic [1:0]         axis_plane_inside;
  logic               axis_clk;

  logic [8:0]         plane_weight [2];
  logic [25:0]        volume [1:7];

  logic               corner_stage_valid;
  logic               corner_delayed;
  logic [16:0]        weight [1:7];
  logic [4:0]         corner_stage_radial;
  logic [1:0]         corner_radial_inside;
  logic [4:0]         corner_stage_angle;
  logic [2:0]         corner_stage_plane;
  logic [1:0]         corner_plane_inside;
  logic               corner_clk;

  logic [16:0]        others;
  logic [16:0]        magnitude [8];
  logic signed [17:0] signed_weight [8];
  logic               angle_wrap;
  logic               any_radial;
  logic               any_plane;
  logic signed [17:0] value [8];
  logic signed [17:0] corner_amount [8];
  logic [4:0]         bin_radial [4];         // index 2j + i
  logic [4:0]         bin_angle [2];
  logic [2:0]         bin_plane [2];
  logic               final_clk;

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      axis_valid <= 1'b0;
      corner_stage_valid <= 1'b0;
    end else begin
      axis_valid <= in_valid;
      corner_stage_valid <= axis_valid;
    end
  end

  assign busy = axis_valid | corner_stage_valid | (|corner_valid) | dropped;

  // AXIS PRODUCTS
  assign radial_weight[0] = 9'd256 - radial_fraction;
  assign radial_weight[1] = {1'b0, radial_fraction};
  assign angle_weight[0] = 9'd256 - angle_fraction;
  assign angle_weight[1] = {1'b0, angle_fraction};

  assign radial_inside[0] = (radial_index >= 19'sd0) && (radial_index <= 19'sd31);
  assign radial_inside[1] = (radial_index >= -19'sd1) && (radial_index <= 19'sd30);
  assign plane_inside[0] = (plane_index >= 16'sd0) && (plane_index <= 16'sd7);
  assign plane_inside[1] = (plane_index >= -16'sd1) && (plane_index <= 16'sd6);

  lmh_clock_gate u_axis_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (axis_clk)
  );

  always_ff @(posedge axis_clk) begin
    axis_delayed <= in_delayed;
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 2; i++) begin
        area[2*j + i] <= radial_weight[i] * angle_weight[j];
      end
    end
    axis_plane_fraction <= plane_fraction;
    axis_radial <= radial_index[4:0];
    axis_radial_inside <= radial_inside;
    axis_angle <= angle_index;
    axis_plane <= plane_index[2:0];
    axis_plane_inside <= plane_inside;
  end

  // CORNER PRODUCTS
  assign plane_weight[0] = 9'd256 - axis_plane_fraction;
  assign plane_weight[1] = {1'b0, axis_plane_fraction};

  for (genvar c = 1; c < 8; c++) begin : gen_volume
    assign volume[c] = area[c % 4] * plane_weight[c / 4];
  end

  lmh_clock_gate u_corner_gate (
    .clk       (clk),
    .enable    (axis_valid),
    .scan_en   (scan_en),
    .gated_clk (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    corner_delayed <= axis_delayed;
    for (int c = 1; c < 8; c++) begin
      weight[c] <= volume[c][24:8];
    end
    corner_stage_radial <= axis_radial;
    corner_radial_inside <= axis_radial_inside;
    corner_stage_angle <= axis_angle;
    corner_stage_plane <= axis_plane;
    corner_plane_inside <= axis_plane_inside;
  end

  // FINAL WEIGHTS
  // Corner (0,0,0) takes what the other seven leave of one count, so the eight sum to exactly 0x10000.
  assign others = weight[1] + weight[2] + weight[3] + weight[4] + weight[5] + weight[6] + weight[7];
  assign magnitude[0] = ONE - others;

  for (genvar c = 1; c < 8; c++) begin : gen_magnitude
    assign magnitude[c] = weight[c];
  end

  for (genvar c = 0; c < 8; c++) begin : gen_sign
    assign signed_weight[c] = $signed({1'b0, magnitude[c]});
    assign value[c] = corner_delayed ? -signed_weight[c] : signed_weight[c];
  end

  // CORNER BINS AND DROPS
  assign angle_wrap = corner_stage_angle == 5'd31;
  assign any_radial = |corner_radial_inside;
  assign any_plane = |corner_plane_inside;

  always_ff @(posedge clk) begin
    if (rst) begin
      corner_valid <= '0;
      dropped <= 1'b0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        corner_valid[c] <= corner_stage_valid & corner_radial_inside[c % 2] & corner_plane_inside[c / 4];
      end
      dropped <= corner_stage_valid & ~(any_radial & any_plane);
    end
  end

  lmh_clock_gate u_final_gate (
    .clk       (clk),
    .enable    (corner_stage_valid),
    .scan_en   (scan_en),
    .gated_clk (final_clk)
  );

  // The angular wrap mirrors the radial index, and 31 - rc is the complement of rc in five bits.
  always_ff @(posedge final_clk) begin
    event_delayed <= corner_delayed;
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 2; i++) begin
        bin_radial[2*j + i] <= (corner_stage_radial + 5'(i)) ^ {5{angle_wrap & (j == 1)}};
      end
    end
    for (int step = 0; step < 2; step++) begin
      bin_angle[step] <= corner_stage_angle + 5'(step);
      bin_plane[step] <= corner_stage_plane + 3'(step);
    end
    for (int c = 0; c < 8; c++) begin
      corner_amount[c] <= value[c];
    end
  end

  // CORNER BUS
  for (genvar c = 0; c < 8; c++) begin : gen_corner
    assign corner_r[c] = bin_radial[c % 4];
    assign corner_a[c] = bin_angle[c / 2 % 2];
    assign corner_p[c] = bin_plane[c / 4];
    assign corner_value[c] = 32'(corner_amount[c]);
  end

endmodule
