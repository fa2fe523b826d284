// Register file, event counters and the two motion coefficient sets.
module lmh_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         access,              // action edge of a register access
  input  logic [10:2]  address,
  input  logic [15:0]  wdata,
  input  logic         write,
  output logic [31:0]  rdata,
  output logic         error,
  input  logic         busy,
  input  logic         drained,
  output logic         ingest,
  output logic         ingest_next,
  output logic         readout_command,
  output logic         clear_command,
  input  logic         accept,
  input  logic         accept_delayed,
  input  logic         accept_marker,
  input  logic         lookup_valid,
  input  logic         lookup_marker,
  input  logic         upcoming_valid,   // the event one stage before the lookup read registers (E2)
  input  logic         upcoming_marker,
  input  logic         dropped,
  output logic [143:0] coeff,
  output logic [7:0]   ring_pitch,
  output logic [11:0]  ring_offset,
  output logic [15:0]  radial_scale,
  output logic [15:0]  axial_scale,
  output logic [15:0]  axial_offset
);

  localparam logic [31:0] ID_VALUE = 32'h4C4D4801;

  // Word addresses
  localparam logic [10:2] INDEX_ID = 9'd0;
  localparam logic [10:2] INDEX_CTRL = 9'd1;
  localparam logic [10:2] INDEX_STATUS = 9'd2;
  localparam logic [10:2] INDEX_COEFF_FIRST = 9'd4;
  localparam logic [10:2] INDEX_COEFF_LAST = 9'd15;
  localparam logic [10:2] INDEX_RADIAL_SCALE = 9'd16;
  localparam logic [10:2] INDEX_AXIAL_SCALE = 9'd17;
  localparam logic [10:2] INDEX_AXIAL_OFFSET = 9'd18;
  localparam logic [10:2] INDEX_RING_PITCH = 9'd19;
  localparam logic [10:2] INDEX_RING_OFFSET = 9'd20;
  localparam logic [10:2] INDEX_CNT_ACCEPTED = 9'd24;
  localparam logic [10:2] INDEX_CNT_DELAYED = 9'd25;
  localparam logic [10:2] INDEX_CNT_DROPPED = 9'd26;
  localparam logic [10:2] INDEX_CNT_MARKER = 9'd27;

  // R00 in the lowest twelve bits, TZ in the highest
  localparam logic [143:0] COEFF_RESET = {
    12'h000, 12'h000, 12'h000,
    12'h400, 12'h000, 12'h000,
    12'h000, 12'h400, 12'h000,
    12'h000, 12'h000, 12'h400
  };

  logic [11:0][11:0] shadow;
  logic [11:0][11:0] active;
  logic              armed;
  logic [11:0][11:0] shadow_next;
  logic [11:0][11:0] active_next;
  logic              armed_next;
  logic              upcoming_swap;
  logic              swap;
  logic              coefficient_select;
  logic [3:0]        coefficient;
  logic              write_taken;
  logic              ctrl_write;
  logic              shadow_write;
  logic [31:0]       cnt_accepted;
  logic [31:0]       cnt_delayed;
  logic [31:0]       cnt_dropped;
  logic [31:0]       cnt_marker;

  // READ AND CHECK
  assign coefficient_select = address >= INDEX_COEFF_FIRST && address <= INDEX_COEFF_LAST;

  assign coefficient = address[5:2] - 4'd4;

  always_comb begin
    rdata = '0;
    error = 1'b0;
    if (coefficient_select) begin
      rdata = {20'b0, shadow[coefficient]};
      error = write && armed;
    end else begin
      case (address)
        INDEX_ID: begin
          rdata = ID_VALUE;
          error = write;
        end
        INDEX_CTRL: begin
          rdata = {31'b0, ingest};
          error = write && ((wdata[1] && wdata[2]) || ((wdata[1] || wdata[2]) && busy));
        end
        INDEX_STATUS: begin
          rdata = {29'b0, armed, drained, busy};
          error = write;
        end
        INDEX_RADIAL_SCALE: rdata = {16'b0, radial_scale};
        INDEX_AXIAL_SCALE: rdata = {16'b0, axial_scale};
        INDEX_AXIAL_OFFSET: rdata = {16'b0, axial_offset};
        INDEX_RING_PITCH: rdata = {24'b0, ring_pitch};
        INDEX_RING_OFFSET: rdata = {20'b0, ring_offset};
        INDEX_CNT_ACCEPTED: rdata = cnt_accepted;
        INDEX_CNT_DELAYED: rdata = cnt_delayed;
        INDEX_CNT_DROPPED: rdata = cnt_dropped;
        INDEX_CNT_MARKER: rdata = cnt_marker;
        default: error = 1'b1;
      endcase
    end
  end

  assign write_taken = access && write && !error;

  // CTRL
  assign ctrl_write = write_taken && address == INDEX_CTRL;

  assign ingest_next = rst ? 1'b0 : (ctrl_write ? wdata[0] : ingest);

  always_ff @(posedge clk) begin
    ingest <= ingest_next;
  end

  assign readout_command = ctrl_write && wdata[1];

  assign clear_command = ctrl_write && wdata[2];

  // COEFFICIENT SETS
  // A marker that reaches E4 while armed takes the shadow set itself, so the swap bypasses active.
  assign swap = lookup_valid && lookup_marker && armed;

  assign shadow_write = write_taken && coefficient_select;

  always_comb begin
    shadow_next = shadow;
    if (shadow_write) begin
      shadow_next[coefficient] = wdata[11:0];
    end
  end

  assign active_next = swap ? shadow : active;

  // An arm written at the edge of a swap finds the set armed, so it is lost with the swap.
  assign armed_next = !swap && (armed || (ctrl_write && wdata[3]));

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      shadow <= COEFF_RESET;
      active <= COEFF_RESET;
    end else begin
      armed <= armed_next;
      shadow <= shadow_next;
      active <= active_next;
    end
  end

  // The set for the event entering the lookup read registers is chosen one edge early and held in a
  // register, so that the select stays out of the products at E4. It equals the swap rule above.
  assign upcoming_swap = upcoming_valid && upcoming_marker && armed_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      coeff <= COEFF_RESET;
    end else if (upcoming_swap) begin
      coeff <= shadow_next;
    end else begin
      coeff <= active_next;
    end
  end

  // CALIBRATION
  always_ff @(posedge clk) begin
    if (rst) begin
      radial_scale <= '0;
      axial_scale <= '0;
      axial_offset <= '0;
      ring_pitch <= '0;
      ring_offset <= '0;
    end else if (write_taken) begin
      case (address)
        INDEX_RADIAL_SCALE: radial_scale <= wdata[15:0];
        INDEX_AXIAL_SCALE: axial_scale <= wdata[15:0];
        INDEX_AXIAL_OFFSET: axial_offset <= wdata[15:0];
        INDEX_RING_PITCH: ring_pitch <= wdata[7:0];
        INDEX_RING_OFFSET: ring_offset <= wdata[11:0];
        default: ;
      endcase
    end
  end

  // COUNTERS
  // A write clears at the action edge, and an increment at that edge is lost. The strobes from the
  // event port arrive late in the cycle, so they only select the incremented value.
  always_ff @(posedge clk) begin
    if (rst || (write_taken && address == INDEX_CNT_ACCEPTED)) begin
      cnt_accepted <= '0;
    end else if (accept) begin
      cnt_accepted <= cnt_accepted + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (write_taken && address == INDEX_CNT_DELAYED)) begin
      cnt_delayed <= '0;
    end else if (accept_delayed) begin
      cnt_delayed <= cnt_delayed + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (write_taken && address == INDEX_CNT_DROPPED)) begin
      cnt_dropped <= '0;
    end else if (dropped) begin
      cnt_dropped <= cnt_dropped + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (write_taken && address == INDEX_CNT_MARKER)) begin
      cnt_marker <= '0;
    end else if (accept_marker) begin
      cnt_marker <= cnt_marker + 32'd1;
    end
  end

endmodule
