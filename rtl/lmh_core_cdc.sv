// Core side of the APB handshake, with the coordinate table accesses.
module lmh_core_cdc (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,             // pclk domain
  input  logic [12:2] address,             // pclk domain, held while request is high
  input  logic [31:0] wdata,               // pclk domain, held while request is high
  input  logic        write,               // pclk domain, held while request is high
  output logic        acknowledge,
  output logic [31:0] rdata,
  output logic        error,
  output logic        register_access,
  input  logic [31:0] register_rdata,
  input  logic        register_error,
  input  logic        ingest,
  input  logic        lookup_busy,
  output logic        table_start,
  output logic        table_write,
  output logic [1:0]  table_sel,
  output logic [8:0]  table_index,
  output logic [31:0] table_wdata,
  input  logic [31:0] table_rdata_a,
  input  logic [31:0] table_rdata_b
);

  logic       request_sync;
  logic       request_seen_low;
  logic [2:0] table_step;          // one bit per edge after the action edge
  logic       table_pending;
  logic       table_done;
  logic       table_region;
  logic       action;
  logic       finish_now;
  logic [31:0] table_word;

  // REQUEST SYNCHRONIZER
  // No reset: a request is taken only once it has been seen low after the core reset.
  lmh_sync u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen_low <= !rst && (request_seen_low || !request_sync);
  end

  // ACTION EDGE
  assign table_pending = |table_step;

  assign table_done = table_step[2];

  assign action = request_sync && request_seen_low && !acknowledge && !table_pending;

  assign table_region = |address[12:11];

  assign table_start = action && table_region && !ingest && !lookup_busy;

  assign register_access = action && !table_region;

  assign finish_now = action && !table_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_step <= '0;
    end else begin
      table_step <= {table_step[1:0], table_start};
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (acknowledge) begin
      acknowledge <= request_sync;
    end else begin
      acknowledge <= finish_now || table_done;
    end
  end

  // RESPONSE
  // Held for the APB side without reset. A write and every error return zero.
  assign table_word = address[11] ? table_rdata_a : table_rdata_b;

  always_ff @(posedge clk) begin
    if (table_done) begin
      rdata <= write ? '0 : table_word;
      error <= 1'b0;
    end else if (finish_now) begin
      rdata <= (write || table_region) ? '0 : register_rdata;
      error <= table_region || register_error;
    end
  end

  // TABLE PORT
  assign table_write = write;

  assign table_sel = address[12:11];

  assign table_index = address[10:2];

  assign table_wdata = wdata;

endmodule
