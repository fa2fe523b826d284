// Two-register synchronizer for one level crossing into the clock of clk.
module lmh_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,              // asynchronous, tied low where the domain has none
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      first_stage <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
