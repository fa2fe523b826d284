// Command state machine for readout and clear, and the event-port ready.
module lmh_control #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,
  input  logic             readout_command,
  input  logic             clear_command,
  input  logic             ingest_next,
  input  logic [UNITS-1:0] unit_busy,       // a valid event in some register of the unit
  input  logic             dropped,         // E(12+N): a valid event with every corner dropped
  input  logic             readout_done,
  input  logic             clear_done,
  output logic             readout_start,
  output logic             clear_start,
  output logic             ready_next,
  output logic             busy,
  output logic             drained
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    READOUT,
    CLEAR
  } state_t;

  state_t state;
  state_t state_next;
  logic   clear_chosen;          // the command that the drain serves
  logic [3:0] dropped_trail;     // E(13+N) to E(16+N)

  // DRAIN
  // An event with every corner dropped leaves no update in the crossbar or the banks, but it still
  // counts as a valid event in the registers up to E(16+N), so its place is tracked here.
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_trail <= '0;
    end else begin
      dropped_trail <= {dropped_trail[2:0], dropped};
    end
  end

  assign drained = !(|unit_busy) && !(|dropped_trail);

  assign busy = state != IDLE;

  // COMMANDS
  assign readout_start = state == DRAIN && drained && !clear_chosen;

  assign clear_start = state == DRAIN && drained && clear_chosen;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (readout_command || clear_command) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (readout_start) begin
          state_next = READOUT;
        end else if (clear_start) begin
          state_next = CLEAR;
        end
      end
      READOUT: begin
        if (readout_done) begin
          state_next = IDLE;
        end
      end
      CLEAR: begin
        if (clear_done) begin
          state_next = IDLE;
        end
      end
    endcase
    if (rst) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  // Loaded in every idle cycle, so it needs no reset.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      clear_chosen <= clear_command;
    end
  end

  // EVENT PORT READY
  // Ingest and state as they stand after the next edge, so ev_ready falls one edge ahead of the core reset.
  assign ready_next = ingest_next && state_next == IDLE && !rst_early;

endmodule
