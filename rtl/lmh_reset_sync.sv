// Reset synchronizer giving an active-high reset on clk.
module lmh_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_n,          // raw port
  input  logic scan_mode,
  output logic rst,
  output logic rst_early         // synchronizer output, one edge ahead of rst in the core variant
);

  logic first_stage;             // low while in reset
  logic second_stage;

  // STAGES
  if (ASYNC_ASSERT) begin : gen_async
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end

    assign rst = scan_mode ? !reset_n : !second_stage;

    assign rst_early = rst;
  end else begin : gen_sync
    logic held_stage;

    // The ports' ready and valid registers clear from the synchronizer output, one edge before the
    // core reset register acts, so that no transfer is taken by logic in reset.
    always_ff @(posedge clk) begin
      first_stage <= reset_n;
      second_stage <= first_stage;
      held_stage <= second_stage;
    end

    assign rst = scan_mode ? !reset_n : !held_stage;

    assign rst_early = scan_mode ? !reset_n : !second_stage;
  end

endmodule
