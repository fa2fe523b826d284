// Direction and axial mean of the line of response.
module lmh_lor (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_delayed,
  input  logic signed [14:0] a_x,
  input  logic signed [14:0] a_y,
  input  logic signed [14:0] a_z,
  input  logic signed [14:0] b_x,
  input  logic signed [14:0] b_y,
  input  logic signed [14:0] b_z,
  output logic               out_valid,
  output logic               out_delayed,
  output logic signed [17:0] dx,
  output logic signed [17:0] dy,
  output logic signed [17:0] ax,
  output logic signed [17:0] ay,
  output logic signed [14:0] zm,
  output logic               busy
);

  logic signed [15:0] difference_x;
  logic signed [15:0] difference_y;
  logic signed [15:0] sum_z;
  logic               turn;
  logic signed [15:0] direction_x;
  logic signed [15:0] direction_y;
  logic signed [14:0] endpoint_x;
  logic signed [14:0] endpoint_y;
  logic               gated_clk;

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  assign busy = out_valid;

  // DIRECTION INTO THE RIGHT HALF-PLANE
  assign difference_x = b_x - a_x;
  assign difference_y = b_y - a_y;
  assign turn = difference_x[15];
  assign sum_z = a_z + b_z;

  lmh_clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_delayed <= in_delayed;
    direction_x <= turn ? -difference_x : difference_x;
    direction_y <= turn ? -difference_y : difference_y;
    endpoint_x <= a_x;
    endpoint_y <= a_y;
    zm <= sum_z[15:1];
  end

  assign dx = 18'(direction_x);
  assign dy = 18'(direction_y);
  assign ax = 18'(endpoint_x);
  assign ay = 18'(endpoint_y);

endmodule
