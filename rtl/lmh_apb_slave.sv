// APB slave on pclk, the request side of the handshake into the core.
module lmh_apb_slave (
  input  logic        clk,
  input  logic        rst,                 // asynchronous
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [12:2] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        core_rst,            // core domain, synchronized here
  input  logic        acknowledge,         // core domain, synchronized here
  input  logic [31:0] core_rdata,          // core domain, held while acknowledge is high
  input  logic        core_error,          // core domain, held while acknowledge is high
  output logic        request,
  output logic [12:2] address,
  output logic [31:0] wdata,
  output logic        write
);

  logic core_in_reset;
  logic acknowledge_sync;
  logic waiting;
  logic idle;
  logic transfer;
  logic capture;
  logic finish;

  // SYNCHRONIZERS
  lmh_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_rst_sync (
    .clk(clk),
    .rst(rst),
    .d(core_rst),
    .q(core_in_reset)
  );

  lmh_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // STATE
  // One flag per state, idle when none is set: waiting, request and apb_ready.
  assign idle = !waiting && !request && !apb_ready;

  assign transfer = idle && apb_sel && apb_enable;

  assign capture = transfer && !core_in_reset;

  assign finish = (transfer && core_in_reset) || (request && (core_in_reset || acknowledge_sync));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      waiting <= 1'b1;
      request <= 1'b0;
      apb_ready <= 1'b0;
    end else begin
      waiting <= apb_ready || (waiting && acknowledge_sync);
      request <= capture || (request && !core_in_reset && !acknowledge_sync);
      apb_ready <= finish;
    end
  end

  // RESPONSE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      apb_rdata <= '0;
      apb_slverr <= 1'b0;
    end else if (finish) begin
      apb_rdata <= core_in_reset ? '0 : core_rdata;
      apb_slverr <= core_in_reset || core_error;
    end
  end

  // TRANSFER CAPTURE
  // No reset, so that presetn never changes a value the core may be sampling.
  always_ff @(posedge clk) begin
    if (capture) begin
      address <= apb_addr;
      wdata <= apb_wdata;
      write <= apb_write;
    end
  end

endmodule
