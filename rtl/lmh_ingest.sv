// Event input register behind the registered ev_ready.
module lmh_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ev_valid,
  input  logic [33:0] ev_data,        // time of flight [47:34] is not read
  input  logic        ready_next,
  output logic        ev_ready,
  output logic        event_valid,
  output logic [33:0] event_data,
  output logic        busy
);

  logic accept;
  logic gated_clk;

  // READY
  // ready_next is already low in reset, so ev_ready needs no reset of its own.
  always_ff @(posedge clk) begin
    ev_ready <= ready_next;
  end

  // HANDSHAKE
  assign accept = ev_valid & ev_ready;

  // EVENT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= accept;
    end
  end

  assign busy = event_valid;

  // The gate opens on ev_ready alone because ev_valid arrives too late in the cycle for the gate's latch.
  lmh_clock_gate u_gate (
    .clk       (clk),
    .enable    (ev_ready),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    event_data <= ev_data;
  end

endmodule
