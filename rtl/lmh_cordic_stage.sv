// One CORDIC micro-rotation.
module lmh_cordic_stage #(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_delayed,
  input  logic signed [17:0] in_x,
  input  logic signed [17:0] in_y,
  input  logic signed [17:0] in_ax,
  input  logic signed [17:0] in_ay,
  input  logic signed [14:0] in_phi,
  input  logic signed [14:0] in_zm,
  output logic               out_valid,
  output logic               out_delayed,
  output logic signed [17:0] out_x,
  output logic signed [17:0] out_y,
  output logic signed [17:0] out_ax,
  output logic signed [17:0] out_ay,
  output logic signed [14:0] out_phi,
  output logic signed [14:0] out_zm
);

  // round(atan(2^-i) * 2^14 / pi)
  function automatic logic signed [14:0] arctangent(int index);
    case (index)
      0: return 15'sd4096;
      1: return 15'sd2418;
      2: return 15'sd1278;
      3: return 15'sd649;
      4: return 15'sd326;
      5: return 15'sd163;
      6: return 15'sd81;
      7: return 15'sd41;
      8: return 15'sd20;
      9: return 15'sd10;
      10: return 15'sd5;
      11: return 15'sd3;
      default: return 15'sd1;
    endcase
  endfunction

  localparam logic signed [14:0] STEP = arctangent(INDEX);

  logic               gated_clk;
  logic               y_negative;
  logic               y_positive;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic signed [17:0] ax_shifted;
  logic signed [17:0] ay_shifted;

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // MICRO-ROTATION
  assign y_negative = in_y[17];
  assign y_positive = ~in_y[17];
  assign x_shifted = in_x >>> INDEX;
  assign y_shifted = in_y >>> INDEX;
  assign ax_shifted = in_ax >>> INDEX;
  assign ay_shifted = in_ay >>> INDEX;

  lmh_clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // A subtraction inverts the operand and carries in, so each update is one adder.
  always_ff @(posedge gated_clk) begin
    out_delayed <= in_delayed;
    out_zm <= in_zm;
    out_x <= in_x + (y_shifted ^ {18{y_negative}}) + y_negative;
    out_y <= in_y + (x_shifted ^ {18{y_positive}}) + y_positive;
    out_ax <= in_ax + (ay_shifted ^ {18{y_negative}}) + y_negative;
    out_ay <= in_ay + (ax_shifted ^ {18{y_positive}}) + y_positive;
    out_phi <= in_phi + (y_negative ? -STEP : STEP);
  end

endmodule
