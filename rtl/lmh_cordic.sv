// Vectoring CORDIC with one iteration a stage.
module lmh_cordic
  import lmh_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_delayed,
  input  logic signed [17:0] in_x,
  input  logic signed [17:0] in_y,
  input  logic signed [17:0] in_ax,
  input  logic signed [17:0] in_ay,
  input  logic signed [14:0] in_zm,
  output logic               out_valid,
  output logic               out_delayed,
  output logic signed [14:0] out_phi,
  output logic signed [17:0] out_ay,
  output logic signed [14:0] out_zm,
  output logic               busy
);

  localparam int STAGES = CORDIC_ITERATIONS;

  // Index 0 is the input, index i + 1 the register of iteration i.
  logic               valid   [STAGES + 1];
  logic               delayed [STAGES + 1];
  logic signed [17:0] x       [STAGES + 1];
  logic signed [17:0] y       [STAGES + 1];
  logic signed [17:0] ax      [STAGES + 1];
  logic signed [17:0] ay      [STAGES + 1];
  logic signed [14:0] phi     [STAGES + 1];
  logic signed [14:0] zm      [STAGES + 1];
  logic [STAGES-1:0]  stage_valid;

  // INPUT
  assign valid[0] = in_valid;
  assign delayed[0] = in_delayed;
  assign x[0] = in_x;
  assign y[0] = in_y;
  assign ax[0] = in_ax;
  assign ay[0] = in_ay;
  assign phi[0] = '0;
  assign zm[0] = in_zm;

  // ITERATIONS
  for (genvar i = 0; i < STAGES; i++) begin : gen_stage
    lmh_cordic_stage #(
      .INDEX (i)
    ) u_stage (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .in_valid    (valid[i]),
      .in_delayed  (delayed[i]),
      .in_x        (x[i]),
      .in_y        (y[i]),
      .in_ax       (ax[i]),
      .in_ay       (ay[i]),
      .in_phi      (phi[i]),
      .in_zm       (zm[i]),
      .out_valid   (valid[i + 1]),
      .out_delayed (delayed[i + 1]),
      .out_x       (x[i + 1]),
      .out_y       (y[i + 1]),
      .out_ax      (ax[i + 1]),
      .out_ay      (ay[i + 1]),
      .out_phi     (phi[i + 1]),
      .out_zm      (zm[i + 1])
    );

    assign stage_valid[i] = valid[i + 1];
  end

  // OUTPUT
  assign out_valid = valid[STAGES];
  assign out_delayed = delayed[STAGES];
  assign out_phi = phi[STAGES];
  assign out_ay = ay[STAGES];
  assign out_zm = zm[STAGES];
  assign busy = |stage_valid;

endmodule
