`timescale 1ns/1ps

module lmh_tb;

  // CONSTANTS
  localparam int CORDIC_ITERATIONS = 10;
  localparam int WRITE_EDGE = 16 + CORDIC_ITERATIONS;     // E(16+N), the bank write
  localparam int ATAN [13] = '{4096, 2418, 1278, 649, 326, 163, 81, 41, 20, 10, 5, 3, 1};
  localparam real PCLK_PERIOD = 25.0;
  localparam real PCLK_START = 3.3;                        // keeps pclk edges off clk_core edges
  localparam int BINS = 8192;
  localparam int MARKER_RUN = 133000;                      // past bit 17 of the event counters

  localparam logic [12:0] ADDR_ID = 13'h000;
  localparam logic [12:0] ADDR_CTRL = 13'h004;
  localparam logic [12:0] ADDR_STATUS = 13'h008;
  localparam logic [12:0] ADDR_R00 = 13'h010;
  localparam logic [12:0] ADDR_TX = 13'h034;
  localparam logic [12:0] ADDR_RADIAL_SCALE = 13'h040;
  localparam logic [12:0] ADDR_AXIAL_SCALE = 13'h044;
  localparam logic [12:0] ADDR_AXIAL_OFFSET = 13'h048;
  localparam logic [12:0] ADDR_RING_PITCH = 13'h04C;
  localparam logic [12:0] ADDR_RING_OFFSET = 13'h050;
  localparam logic [12:0] ADDR_CNT_ACCEPTED = 13'h060;
  localparam logic [12:0] ADDR_CNT_DELAYED = 13'h064;
  localparam logic [12:0] ADDR_CNT_DROPPED = 13'h068;
  localparam logic [12:0] ADDR_CNT_MARKER = 13'h06C;
  localparam logic [12:0] ADDR_TABLE_A = 13'h0800;
  localparam logic [12:0] ADDR_TABLE_B = 13'h1000;
  localparam logic [12:0] ADDR_TABLE_BOTH = 13'h1800;
  localparam logic [31:0] ID_VALUE = 32'h4C4D4801;

  localparam logic [31:0] CTRL_INGEST = 32'h1;
  localparam logic [31:0] CTRL_READOUT = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;
  localparam logic [31:0] CTRL_SWAP_ARM = 32'h8;

  // PORTS
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic ev_valid = 1'b0;
  logic [47:0] ev_data = '0;
  logic ro_ready = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [12:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;

  logic dut_ev_ready, model_ev_ready;
  logic dut_ro_valid, model_ro_valid;
  logic [31:0] dut_ro_data, model_ro_data;
  logic dut_ro_last, model_ro_last;
  logic [31:0] dut_apb_rdata, model_apb_rdata;
  logic dut_apb_ready, model_apb_ready;
  logic dut_apb_slverr, model_apb_slverr;
  logic [7:0] dut_scan_out;

  lmh_top dut (
    .clk_core   (clk_core),
    .pclk       (pclk),
    .core_rst_n (core_rst_n),
    .presetn    (presetn),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .ev_ready   (dut_ev_ready),
    .ro_valid   (dut_ro_valid),
    .ro_data    (dut_ro_data),
    .ro_last    (dut_ro_last),
    .ro_ready   (ro_ready),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (dut_apb_rdata),
    .apb_ready  (dut_apb_ready),
    .apb_slverr (dut_apb_slverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (dut_scan_out)
  );

  lmh_model model (
    .clk_core   (clk_core),
    .pclk       (pclk),
    .core_rst_n (core_rst_n),
    .presetn    (presetn),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .ev_ready   (model_ev_ready),
    .ro_valid   (model_ro_valid),
    .ro_data    (model_ro_data),
    .ro_last    (model_ro_last),
    .ro_ready   (ro_ready),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (model_apb_rdata),
    .apb_ready  (model_apb_ready),
    .apb_slverr (model_apb_slverr)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 10.0;
  real core_sample_ns;
  real core_drive_ns;
  real pclk_sample_ns = 0.5;
  real pclk_drive_ns = 3.0;
  longint core_cycle = 0;                                 // index of the next clk_core edge
  longint pclk_cycle = 0;
  event core_sampled;
  int common_core_cycles;                                 // clk_core cycles in the common period of both clocks
  int common_pclk_cycles;

  // FAILURE AND PASS
  task automatic fail(input string message);
    $display("BENCH FAIL %s (clk_core cycle %0d, %0.1f ns)", message, core_cycle, $realtime);
    $finish;
  endtask

  task automatic pass();
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // TYPES
  typedef struct packed {
    logic [7:0][12:0] bin;
    logic [7:0][31:0] value;
    logic [7:0] kept;
    logic dropped;
    logic signed [31:0] radial;
    logic signed [31:0] angular;
    logic signed [31:0] plane;
    logic [7:0] radial_fraction;
    logic [7:0] angular_fraction;
    logic [7:0] plane_fraction;
  } corners_t;

  typedef struct packed {
    logic [15:0] radial_scale;
    logic [15:0] axial_scale;
    logic [15:0] axial_offset;
    logic [7:0] ring_pitch;
    logic [11:0] ring_offset;
  } calibration_t;

  typedef enum int {CASE_INTERIOR, CASE_WRAP, CASE_NEAR_WRAP, CASE_RADIAL_HIGH, CASE_RADIAL_LOW,
                    CASE_RADIAL_OUT, CASE_ORIGIN, CASE_ANY} event_case_t;

  // PURE ARITHMETIC
  // Static methods take every input as an argument and are compiled once,
  // where functions of the module would be copied into every caller.
  class arithmetic;
    static function automatic logic [31:0] next_random(inout logic [63:0] state);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    static function automatic longint signed_field(longint value, int bits);
      longint masked = value & ((64'sd1 <<< bits) - 1);
      if (masked >= (64'sd1 <<< (bits - 1)))
        masked -= (64'sd1 <<< bits);
      return masked;
    endfunction

    static function automatic longint greatest_common_divisor(longint a, longint b);
      while (b != 0) begin
        longint rest = a % b;
        a = b;
        b = rest;
      end
      return a;
    endfunction

    static function automatic logic [31:0] saturate_add(input logic [31:0] bin_value, input logic [31:0] value);
      longint sum = longint'($signed(bin_value)) + longint'($signed(value));
      if (sum > 64'sd2147483647)
        return 32'h7FFFFFFF;
      if (sum < -64'sd2147483648)
        return 32'h80000000;
      return 32'(sum);
    endfunction

    static function automatic corners_t corners_of(input logic [47:0] word, input logic [31:0] entry_a,
                                            input logic [31:0] entry_b, input calibration_t calibration,
                                            input logic [143:0] coefficient);
      corners_t result;
      longint point [2][3];
      longint dx, dy, zm, x, y, ax, ay, phi, next_x, next_y, next_ax, next_ay;
      longint theta, s, rpos, ppos, r, a, p, fr, fa, fp, others;
      longint wr [2];
      longint wa [2];
      longint wp [2];
      longint c [8];

      for (int side = 0; side < 2; side++) begin
        logic [31:0] entry;
        longint crystal [3];
        longint ring;
        entry = side == 0 ? entry_a : entry_b;
        ring = side == 0 ? longint'(word[15:9]) : longint'(word[31:25]);
        crystal[0] = signed_field(longint'(entry[11:0]), 12);
        crystal[1] = signed_field(longint'(entry[27:16]), 12);
        crystal[2] = signed_field(ring * longint'(calibration.ring_pitch) + longint'(calibration.ring_offset), 12);
        for (int k = 0; k < 3; k++)
          point[side][k] = ((signed_field(longint'(coefficient[12*(3*k) +: 12]), 12) * crystal[0]
                           + signed_field(longint'(coefficient[12*(3*k+1) +: 12]), 12) * crystal[1]
                           + signed_field(longint'(coefficient[12*(3*k+2) +: 12]), 12) * crystal[2] + 512) >>> 10)
                           + signed_field(longint'(coefficient[12*(9+k) +: 12]), 12);
      end

      dx = point[1][0] - point[0][0];
      dy = point[1][1] - point[0][1];
      if (dx < 0) begin
        dx = -dx;
        dy = -dy;
      end
      zm = (point[0][2] + point[1][2]) >>> 1;

      x = dx;
      y = dy;
      ax = point[0][0];
      ay = point[0][1];
      phi = 0;
      for (int i = 0; i < CORDIC_ITERATIONS; i++) begin
        if (y >= 0) begin
          next_x = x + (y >>> i);
          next_y = y - (x >>> i);
          next_ax = ax + (ay >>> i);
          next_ay = ay - (ax >>> i);
          phi = phi + ATAN[i];
        end else begin
          next_x = x - (y >>> i);
          next_y = y + (x >>> i);
          next_ax = ax - (ay >>> i);
          next_ay = ay + (ax >>> i);
          phi = phi - ATAN[i];
        end
        x = next_x;
        y = next_y;
        ax = next_ax;
        ay = next_ay;
      end

      if (phi < 0) begin
        theta = phi + 16384;
        s = -ay;
      end else begin
        theta = phi;
        s = ay;
      end
      a = (theta >> 9) & 31;
      fa = (theta >> 1) & 255;
      rpos = ((s * longint'(calibration.radial_scale)) >>> 8) + 3968;
      r = rpos >>> 8;
      fr = rpos & 255;
      ppos = ((zm * longint'(calibration.axial_scale)) >>> 8) + signed_field(longint'(calibration.axial_offset), 16);
      p = ppos >>> 8;
      fp = ppos & 255;

      wr[0] = 256 - fr;
      wr[1] = fr;
      wa[0] = 256 - fa;
      wa[1] = fa;
      wp[0] = 256 - fp;
      wp[1] = fp;
      others = 0;
      for (int k = 1; k < 8; k++) begin
        c[k] = (wr[k & 1] * wa[(k >> 1) & 1] * wp[(k >> 2) & 1]) >> 8;
        others += c[k];
      end
      c[0] = 65536 - others;

      result = '0;
      result.dropped = 1'b1;
      for (int k = 0; k < 8; k++) begin
        longint rc, ac, pc;
        rc = r + (k & 1);
        ac = a + ((k >> 1) & 1);
        pc = p + ((k >> 2) & 1);
        result.kept[k] = rc >= 0 && rc <= 31 && pc >= 0 && pc <= 7;
        if (ac == 32) begin
          ac = 0;
          rc = 31 - rc;
        end
        if (result.kept[k]) begin
          result.bin[k] = 13'(pc * 1024 + ac * 32 + rc);
          result.dropped = 1'b0;
        end
        result.value[k] = word[32] ? -32'(c[k]) : 32'(c[k]);
      end
      result.radial = 32'(r);
      result.angular = 32'(a);
      result.plane = 32'(p);
      result.radial_fraction = 8'(fr);
      result.angular_fraction = 8'(fa);
      result.plane_fraction = 8'(fp);
      return result;
    endfunction

    static function automatic bit case_holds(event_case_t wanted, corners_t corners);
      case (wanted)
        CASE_INTERIOR:
          return corners.radial >= 0 && corners.radial <= 30 && corners.radial_fraction != 0
                 && corners.angular_fraction != 0 && corners.angular < 31;
        CASE_WRAP:
          return corners.angular == 31 && corners.angular_fraction > 20 && corners.radial >= 2
                 && corners.radial <= 28 && corners.radial != 15 && corners.kept[0];
        CASE_NEAR_WRAP:
          return corners.angular == 0 && corners.radial >= 2 && corners.radial <= 28 && corners.radial != 15
                 && corners.kept[0];
        CASE_RADIAL_HIGH:
          return corners.radial == 31 && corners.radial_fraction != 0 && !corners.dropped;
        CASE_RADIAL_LOW:
          return corners.radial == -1 && corners.radial_fraction != 0 && !corners.dropped;
        CASE_RADIAL_OUT:
          return corners.dropped;
        CASE_ORIGIN:
          return corners.radial == 0 && corners.angular == 0 && corners.plane == 0 && corners.kept == 8'hFF
                 && corners.radial_fraction != 0 && corners.angular_fraction != 0 && corners.plane_fraction != 0;
        default:
          return 1;
      endcase
    endfunction
  endclass

  // RANDOM NUMBERS
  // Each stimulus process draws from its own stream, so the stimulus does not
  // depend on the order in which the simulator runs processes at one time.
  logic [63:0] test_stream = 64'h1;
  logic [63:0] event_stream = 64'h2;
  logic [63:0] ready_stream = 64'h3;


  function automatic int pick(int low, int high);
    return low + int'(arithmetic::next_random(test_stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(arithmetic::next_random(test_stream) % 100) < percent;
  endfunction

  // CLOCK STEPS
  // Inputs change a fifth of a period after a clk_core edge or 3 ns after a
  // pclk edge, and outputs are sampled just before each edge.
  task automatic core_tick();
    @(posedge clk_core);
    #(core_drive_ns);
  endtask

  task automatic core_ticks(input int count);
    repeat (count) core_tick();
  endtask

  task automatic pclk_tick();
    @(posedge pclk);
    #(pclk_drive_ns);
  endtask

  // Both clocks repeat their relative phase every common period. Aligning
  // to it makes the crossing latency of a transfer repeatable.
  task automatic align_clocks();
    core_tick();
    while (core_cycle % common_core_cycles != 0)
      core_tick();
  endtask

  // SWEEP COVERAGE
  function automatic int common_phase(input longint edge_index);
    return int'(edge_index % longint'(common_core_cycles));
  endfunction

  // fewest positions that any one row of a sweep reached
  function automatic int fewest_reached(input bit reached [], input int rows);
    int columns = reached.size() / rows;
    int fewest = columns;
    for (int row = 0; row < rows; row++) begin
      int count = 0;
      for (int column = 0; column < columns; column++)
        count += reached[row * columns + column];
      if (count < fewest)
        fewest = count;
    end
    return fewest;
  endfunction

  function automatic string period_text();
    if (longint'(period_ns * 1000.0) % 100 == 0)
      return $sformatf("%0.1f ns", period_ns);
    return $sformatf("%0.3f ns", period_ns);
  endfunction

  task automatic sweep_report(input string sweep, input int reached, input int wanted);
    $display("BENCH INFO %s at %s", sweep, period_text());
    if (reached < wanted)
      fail($sformatf("bench: %s, %0d of %0d positions of the common period reached", sweep, reached, wanted));
  endtask

  // SOFTWARE VIEW OF THE BLOCK
  typedef enum int {IDLE, BUSY_READOUT, BUSY_CLEAR} busy_t;
  typedef enum int {DISARMED, ARMED, ARM_UNKNOWN} arm_t;

  bit sw_ingest = 0;
  busy_t busy_state = IDLE;
  longint busy_change_cycle = -1000;
  longint clear_earliest_end = 0;
  longint clear_latest_end = 0;
  arm_t arm_state = DISARMED;
  arm_t arm_previous = DISARMED;
  longint arm_change_cycle = -1000;
  bit arm_write_running = 0;
  bit ctrl_write_running = 0;
  logic [11:0] shadow [12];
  logic [11:0] active [12];
  logic [15:0] radial_scale = 0;
  logic [15:0] axial_scale = 0;
  logic [15:0] axial_offset = 0;
  logic [7:0] ring_pitch = 0;
  logic [11:0] ring_offset = 0;
  logic [31:0] table_a [512];
  logic [31:0] table_b [512];
  bit table_a_known [512];
  bit table_b_known [512];

  logic [31:0] count_accepted = 0;
  logic [31:0] count_delayed = 0;
  logic [31:0] count_dropped = 0;
  logic [31:0] count_marker = 0;
  bit counters_known = 1;

  function automatic logic [11:0] coefficient_reset(int index);
    return (index == 0 || index == 4 || index == 8) ? 12'h400 : 12'h000;
  endfunction

  task automatic software_reset();
    sw_ingest = 0;
    busy_state = IDLE;
    arm_state = DISARMED;
    arm_previous = DISARMED;
    arm_write_running = 0;
    for (int k = 0; k < 12; k++) begin
      shadow[k] = coefficient_reset(k);
      active[k] = coefficient_reset(k);
    end
    radial_scale = 0;
    axial_scale = 0;
    axial_offset = 0;
    ring_pitch = 0;
    ring_offset = 0;
    count_accepted = 0;
    count_delayed = 0;
    count_dropped = 0;
    count_marker = 0;
    counters_known = 1;
  endtask

  // REFERENCE ARITHMETIC
  function automatic corners_t event_corners(input logic [47:0] word, input logic [11:0] coefficient [12]);
    logic [143:0] packed_set;
    for (int k = 0; k < 12; k++)
      packed_set[12*k +: 12] = coefficient[k];
    return arithmetic::corners_of(word, table_a[word[8:0]], table_b[word[24:16]],
                                  '{radial_scale, axial_scale, axial_offset, ring_pitch, ring_offset}, packed_set);
  endfunction

  function automatic int bank_of(int bin);
    return ((bin >> 10) & 1) * 4 + ((bin >> 5) & 1) * 2 + (bin & 1);
  endfunction

  function automatic int bank_address(int bin);
    return (((bin >> 11) & 3) << 8) | (((bin >> 6) & 15) << 4) | ((bin >> 1) & 15);
  endfunction

  // BIN SCOREBOARD
  // A bin is known (value predicted), unpredicted (dut and model must agree),
  // either of two values (a core reset met a write in flight, where the
  // specification leaves the outcome open, so dut and model may differ), or free.
  localparam byte KNOWN = 0;
  localparam byte UNPREDICTED = 1;
  localparam byte EITHER = 2;
  localparam byte FREE = 3;

  logic [31:0] bin_value [BINS];
  logic [31:0] bin_other [BINS];
  byte bin_state [BINS];
  logic [31:0] readout_word [BINS];

  typedef struct {
    longint cycle;
    corners_t corners;
    bit predicted;
  } flight_t;

  typedef struct {
    longint cycle;
    logic [47:0] word;
  } raw_t;

  flight_t in_flight [$];
  raw_t blocked [$];
  longint last_accept_cycle = -1000;

  task automatic bins_forget();
    for (int n = 0; n < BINS; n++) begin
      if (bin_state[n] == KNOWN)
        bin_state[n] = UNPREDICTED;
      else if (bin_state[n] == EITHER)
        bin_state[n] = FREE;
    end
    foreach (in_flight[k])
      in_flight[k].predicted = 0;
  endtask

  task automatic bins_zero();
    for (int n = 0; n < BINS; n++) begin
      bin_value[n] = 0;
      bin_other[n] = 0;
      bin_state[n] = KNOWN;
    end
  endtask

  task automatic bin_apply(input int n, input logic [31:0] value, input bit certain);
    if (!certain) begin
      if (bin_state[n] == KNOWN) begin
        bin_other[n] = bin_value[n];
        bin_value[n] = arithmetic::saturate_add(bin_value[n], value);
        bin_state[n] = bin_value[n] == bin_other[n] ? KNOWN : EITHER;
      end else if (bin_state[n] == EITHER)
        bin_state[n] = FREE;
      else if (bin_state[n] == UNPREDICTED)
        bin_state[n] = FREE;
      return;
    end
    if (bin_state[n] == KNOWN || bin_state[n] == EITHER) begin
      bin_value[n] = arithmetic::saturate_add(bin_value[n], value);
      bin_other[n] = arithmetic::saturate_add(bin_other[n], value);
    end
  endtask

  task automatic flight_commit(input flight_t entry, input bit certain);
    for (int k = 0; k < 8; k++)
      if (entry.corners.kept[k]) begin
        if (entry.predicted)
          bin_apply(int'(entry.corners.bin[k]), entry.corners.value[k], certain);
        else if (bin_state[entry.corners.bin[k]] == EITHER || !certain)
          bin_state[entry.corners.bin[k]] = FREE;
        else if (bin_state[entry.corners.bin[k]] == KNOWN)
          bin_state[entry.corners.bin[k]] = UNPREDICTED;
      end
  endtask

  // ACCEPTED EVENTS
  bit core_reset_seen = 0;                                 // core_rst_n low since the last release

  task automatic event_compute(input longint cycle, input logic [47:0] word);
    flight_t entry;
    if (word[33] && arm_state == ARMED) begin
      active = shadow;
      arm_previous = ARMED;
      arm_state = DISARMED;
      arm_change_cycle = cycle + 4;
    end
    entry.cycle = cycle;
    entry.corners = event_corners(word, active);
    entry.predicted = 1;
    if (entry.corners.dropped)
      count_dropped++;
    in_flight.push_back(entry);
  endtask

  task automatic event_accept(input logic [47:0] word);
    last_accept_cycle = core_cycle;
    if (core_reset_seen)
      return;
    if (!sw_ingest && !ctrl_write_running)
      fail("event taken while CTRL.ingest is 0");
    if (busy_state == BUSY_READOUT && core_cycle > busy_change_cycle)
      fail("event taken during a readout");
    count_accepted++;
    if (word[32])
      count_delayed++;
    if (word[33])
      count_marker++;
    if (blocked.size() > 0 || (word[33] && arm_write_running)) begin
      blocked.push_back('{core_cycle, word});
      return;
    end
    event_compute(core_cycle, word);
  endtask

  // A marker that met the action edge of a swap_arm write is settled by the
  // test once STATUS.armed shows whether it swapped.
  task automatic marker_settle(input bit swapped);
    raw_t first;
    if (blocked.size() == 0)
      fail("bench: no marker waits to be settled");
    first = blocked.pop_front();
    if (swapped) begin
      arm_state = ARMED;
      event_compute(first.cycle, first.word);
      if (arm_state != DISARMED)
        fail("bench: settled marker did not swap");
    end else begin
      event_compute(first.cycle, first.word);
      arm_previous = DISARMED;
      arm_state = ARMED;
      arm_change_cycle = first.cycle + 4;
    end
    while (blocked.size() > 0) begin
      first = blocked.pop_front();
      event_compute(first.cycle, first.word);
    end
  endtask

  task automatic flight_retire();
    while (in_flight.size() > 0 && in_flight[0].cycle + WRITE_EDGE + 4 <= core_cycle)
      flight_commit(in_flight.pop_front(), 1);
  endtask

  // READOUT WORDS
  bit readout_expected = 0;
  int readout_index = 0;
  longint readout_end_cycle = 0;
  longint readout_first_cycle = 0;

  task automatic word_taken(input logic [31:0] data, input logic last);
    int n = readout_index;
    if (!readout_expected)
      fail($sformatf("ro_valid with no readout running (word %08h)", data));
    if (last !== (n == BINS - 1))
      fail($sformatf("ro_last is %0d on bin %0d", last, n));
    if (bin_state[n] == KNOWN && data !== bin_value[n])
      fail($sformatf("bin %0d (r %0d, a %0d, p %0d) reads %08h, the specification gives %08h",
                     n, n & 31, (n >> 5) & 31, n >> 10, data, bin_value[n]));
    if (bin_state[n] == EITHER && data !== bin_value[n] && data !== bin_other[n])
      fail($sformatf("bin %0d reads %08h, the specification gives %08h or %08h",
                     n, data, bin_value[n], bin_other[n]));
    readout_word[n] = data;
    if (n == 0)
      readout_first_cycle = core_cycle;
    readout_index++;
    if (n == BINS - 1) begin
      readout_expected = 0;
      readout_index = 0;
      readout_end_cycle = core_cycle;
      busy_state = IDLE;
      busy_change_cycle = core_cycle + 1;
      bins_zero();
    end
  endtask

  // COMPARISON WITH THE MODEL
  bit core_judged = 0;
  bit pclk_judged = 0;
  bit compare_hold = 0;                                    // the model cannot follow scan_mode
  int core_low_edges = 0;
  bit event_was_taken = 0;

  // throughput window
  bit window_open = 0;
  longint window_cycles = 0;
  longint window_accepted = 0;

  task automatic check_port(input string port, input logic [31:0] dut_value, input logic [31:0] model_value);
    if (dut_value !== model_value)
      fail($sformatf("port %s: dut %0h, model %0h", port, dut_value, model_value));
  endtask

  task automatic check_pclk_port(input string port, input logic [31:0] dut_value, input logic [31:0] model_value);
    if (dut_value !== model_value)
      fail($sformatf("port %s at pclk cycle %0d: dut %0h, model %0h", port, pclk_cycle, dut_value, model_value));
  endtask

  task automatic compare_readout_word();
    int n = readout_index;
    check_port("ro_last", 32'(dut_ro_last), 32'(model_ro_last));
    case (bin_state[n])
      EITHER: begin
        if (dut_ro_data !== bin_value[n] && dut_ro_data !== bin_other[n])
          fail($sformatf("port ro_data: dut %08h on bin %0d, allowed %08h or %08h",
                         dut_ro_data, n, bin_value[n], bin_other[n]));
        if (model_ro_data !== bin_value[n] && model_ro_data !== bin_other[n])
          fail($sformatf("port ro_data: model %08h on bin %0d, allowed %08h or %08h",
                         model_ro_data, n, bin_value[n], bin_other[n]));
      end
      FREE: ;
      default:
        check_port("ro_data", dut_ro_data, model_ro_data);
    endcase
  endtask

  task automatic core_sample();
    if (!core_judged && core_low_edges >= 3)
      core_judged = 1;
    if (!core_rst_n) begin
      if (core_low_edges >= 3 && (dut_ev_ready !== 1'b0 || dut_ro_valid !== 1'b0))
        fail($sformatf("ev_ready %0d, ro_valid %0d after %0d clk_core edges with core_rst_n low",
                       dut_ev_ready, dut_ro_valid, core_low_edges));
      core_low_edges++;
    end else
      core_low_edges = 0;

    event_was_taken = 0;
    if (core_judged) begin
      if (!compare_hold) begin
        check_port("ev_ready", 32'(dut_ev_ready), 32'(model_ev_ready));
        check_port("ro_valid", 32'(dut_ro_valid), 32'(model_ro_valid));
        if (dut_ro_valid || model_ro_valid)
          compare_readout_word();
        else begin
          check_port("ro_data", dut_ro_data, model_ro_data);
          check_port("ro_last", 32'(dut_ro_last), 32'(model_ro_last));
        end
      end
      if (!dut_ro_valid && (dut_ro_data !== 32'h0 || dut_ro_last !== 1'b0))
        fail($sformatf("ro_data %08h, ro_last %0d while ro_valid is low", dut_ro_data, dut_ro_last));
      // scan_out is not compared: the RTL ties it low, but in the netlist it is the last flop of each
      // stitched chain, which carries functional data while scan_en is low.

      if (ev_valid && dut_ev_ready) begin
        event_was_taken = 1;
        event_accept(ev_data);
      end
      if (window_open) begin
        window_cycles++;
        if (!ev_valid)
          fail("bench: ev_valid low inside the throughput window");
        if (ev_valid && dut_ev_ready)
          window_accepted++;
      end
      if (dut_ro_valid && ro_ready)
        word_taken(dut_ro_data, dut_ro_last);
      flight_retire();
    end
    core_cycle++;
  endtask

  // APB TRANSFER MONITOR
  bit apb_completed = 0;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  logic [31:0] last_apb_rdata = 0;
  logic last_apb_slverr = 0;
  logic last_apb_ready = 0;
  bit presetn_fell = 0;
  longint capture_cycle = -1;                             // first clk_core edge after the access phase's first pclk edge

  always @(negedge presetn)
    presetn_fell = 1;

  task automatic pclk_sample();
    if (!pclk_judged && !presetn)
      pclk_judged = 1;
    if (apb_sel && apb_enable && capture_cycle < 0)
      capture_cycle = core_cycle;
    if (pclk_judged) begin
      if (!compare_hold) begin
        check_pclk_port("apb_ready", 32'(dut_apb_ready), 32'(model_apb_ready));
        check_pclk_port("apb_slverr", 32'(dut_apb_slverr), 32'(model_apb_slverr));
        check_pclk_port("apb_rdata", dut_apb_rdata, model_apb_rdata);
      end
      if (!presetn && dut_apb_ready)
        fail("apb_ready high while presetn is low");
      if (dut_apb_ready && !(apb_sel && apb_enable))
        fail("apb_ready high with no transfer in its access phase");
      if (presetn && !(dut_apb_ready && !last_apb_ready)
          && (dut_apb_rdata !== last_apb_rdata || dut_apb_slverr !== last_apb_slverr) && !presetn_fell)
        fail("apb_rdata or apb_slverr changed without apb_ready rising");
      if (dut_apb_ready && apb_sel && apb_enable) begin
        apb_completed = 1;
        apb_result_data = dut_apb_rdata;
        apb_result_error = dut_apb_slverr;
      end
      last_apb_rdata = dut_apb_rdata;
      last_apb_slverr = dut_apb_slverr;
      last_apb_ready = dut_apb_ready;
    end
    if (presetn)
      presetn_fell = 0;
    pclk_cycle++;
  endtask

  // APB MASTER
  // The master gives a transfer up when presetn falls, as the bus behind the
  // same reset would.
  longint transfer_start = 0;
  longint transfer_end = 0;

  task automatic apb_begin(input bit write, input logic [12:0] address, input logic [31:0] data);
    apb_completed = 0;
    capture_cycle = -1;
    transfer_start = core_cycle;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    pclk_tick();
    apb_enable = 1'b1;
  endtask

  task automatic apb_finish(output logic [31:0] rdata, output bit error, output bit lost);
    int waited = 0;
    lost = 0;
    forever begin
      pclk_tick();
      if (apb_completed)
        break;
      if (!presetn) begin
        lost = 1;
        break;
      end
      waited++;
      if (waited > 200)
        fail($sformatf("APB transfer to %04h did not end", apb_addr));
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = arithmetic::next_random(test_stream);
    transfer_end = core_cycle;
    rdata = apb_result_data;
    error = apb_result_error;
    if (lost) begin
      rdata = 'x;
      error = 1'bx;
    end
    if (!lost && error && rdata !== 32'h0)
      fail($sformatf("apb_rdata %08h with apb_slverr at %04h", rdata, apb_addr));
  endtask

  task automatic apb_transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error, output bit lost);
    pclk_tick();
    apb_begin(write, address, data);
    apb_finish(rdata, error, lost);
  endtask

  // REGISTER ACCESS WITH THE EXPECTED OUTCOME
  typedef enum int {OUT_OK, OUT_ERROR, OUT_EITHER} outcome_t;

  function automatic bit is_shadow(logic [12:0] word_address);
    return word_address >= ADDR_R00 && word_address <= 13'h03C;
  endfunction

  function automatic bit is_calibration(logic [12:0] word_address);
    return word_address >= ADDR_RADIAL_SCALE && word_address <= ADDR_RING_OFFSET;
  endfunction

  function automatic bit is_counter(logic [12:0] word_address);
    return word_address >= ADDR_CNT_ACCEPTED && word_address <= ADDR_CNT_MARKER;
  endfunction

  function automatic bit is_table(logic [12:0] word_address);
    return word_address >= ADDR_TABLE_A;
  endfunction

  function automatic bit is_mapped(logic [12:0] word_address);
    return word_address == ADDR_ID || word_address == ADDR_CTRL || word_address == ADDR_STATUS
           || is_shadow(word_address) || is_calibration(word_address) || is_counter(word_address)
           || is_table(word_address);
  endfunction

  // state as it stood at the action edge, which lies inside the transfer
  function automatic outcome_t busy_outcome();
    if (busy_state == BUSY_CLEAR) begin
      if (transfer_end < clear_earliest_end)
        return OUT_ERROR;
      if (transfer_start > clear_latest_end)
        return OUT_OK;
      return OUT_EITHER;
    end
    if (busy_change_cycle >= transfer_start - 1)
      return OUT_EITHER;
    return busy_state == IDLE ? OUT_OK : OUT_ERROR;
  endfunction

  function automatic outcome_t armed_outcome();
    arm_t state_then = arm_state;
    if (arm_change_cycle >= transfer_start - 1 && arm_change_cycle <= transfer_end + 1)
      return OUT_EITHER;
    if (arm_change_cycle > transfer_end)
      state_then = arm_previous;
    if (state_then == ARM_UNKNOWN)
      return OUT_EITHER;
    return state_then == ARMED ? OUT_ERROR : OUT_OK;
  endfunction

  function automatic outcome_t write_outcome(logic [12:0] word_address, logic [31:0] data);
    if (!is_mapped(word_address) || word_address == ADDR_ID || word_address == ADDR_STATUS)
      return OUT_ERROR;
    if (is_table(word_address))
      return sw_ingest ? OUT_ERROR : OUT_OK;
    if (is_shadow(word_address))
      return armed_outcome();
    if (word_address == ADDR_CTRL) begin
      if (data[1] && data[2])
        return OUT_ERROR;
      if (data[1] || data[2])
        return busy_outcome();
    end
    return OUT_OK;
  endfunction

  function automatic outcome_t read_outcome(logic [12:0] word_address);
    if (!is_mapped(word_address))
      return OUT_ERROR;
    if (is_table(word_address))
      return sw_ingest ? OUT_ERROR : OUT_OK;
    return OUT_OK;
  endfunction

  function automatic bit events_near_transfer();
    return last_accept_cycle >= transfer_start - WRITE_EDGE - 4 || in_flight.size() > 0 || blocked.size() > 0;
  endfunction

  task automatic after_write(input logic [12:0] word_address, input logic [31:0] data);
    int index;
    if (is_table(word_address)) begin
      index = int'(word_address[10:2]);
      if (word_address[12:11] != 2'b10) begin
        table_a[index] = data;
        table_a_known[index] = 1;
      end
      if (word_address[12:11] != 2'b01) begin
        table_b[index] = data;
        table_b_known[index] = 1;
      end
    end else if (is_shadow(word_address))
      shadow[(word_address - ADDR_R00) >> 2] = data[11:0];
    else if (is_calibration(word_address)) begin
      logic changed;
      case (word_address)
        ADDR_RADIAL_SCALE: begin changed = radial_scale != data[15:0]; radial_scale = data[15:0]; end
        ADDR_AXIAL_SCALE: begin changed = axial_scale != data[15:0]; axial_scale = data[15:0]; end
        ADDR_AXIAL_OFFSET: begin changed = axial_offset != data[15:0]; axial_offset = data[15:0]; end
        ADDR_RING_PITCH: begin changed = ring_pitch != data[7:0]; ring_pitch = data[7:0]; end
        default: begin changed = ring_offset != data[11:0]; ring_offset = data[11:0]; end
      endcase
      // which events see a calibration write made during traffic is not specified
      if (changed && events_near_transfer())
        bins_forget();
    end else if (is_counter(word_address)) begin
      case (word_address)
        ADDR_CNT_ACCEPTED: count_accepted = 0;
        ADDR_CNT_DELAYED: count_delayed = 0;
        ADDR_CNT_DROPPED: count_dropped = 0;
        default: count_marker = 0;
      endcase
      if (events_near_transfer())
        counters_known = 0;
    end else if (word_address == ADDR_CTRL) begin
      sw_ingest = data[0];
      if (data[1] || data[2]) begin
        busy_state = data[1] ? BUSY_READOUT : BUSY_CLEAR;
        busy_change_cycle = transfer_end;
        clear_earliest_end = transfer_start + 1024;
        clear_latest_end = transfer_end + WRITE_EDGE + 1024 + 16;
      end
      if (data[3]) begin
        if (blocked.size() > 0)
          arm_state = ARM_UNKNOWN;
        else if (arm_state != ARMED) begin
          arm_previous = arm_state;
          arm_state = ARMED;
          arm_change_cycle = transfer_end;
        end
      end
    end
  endtask

  function automatic logic [31:0] read_expected(input logic [12:0] word_address, output bit known);
    known = 1;
    if (word_address == ADDR_ID)
      return ID_VALUE;
    if (word_address == ADDR_CTRL)
      return {31'b0, sw_ingest};
    if (is_shadow(word_address))
      return {20'b0, shadow[(word_address - ADDR_R00) >> 2]};
    case (word_address)
      ADDR_RADIAL_SCALE: return {16'b0, radial_scale};
      ADDR_AXIAL_SCALE: return {16'b0, axial_scale};
      ADDR_AXIAL_OFFSET: return {16'b0, axial_offset};
      ADDR_RING_PITCH: return {24'b0, ring_pitch};
      ADDR_RING_OFFSET: return {20'b0, ring_offset};
      default: ;
    endcase
    if (is_table(word_address)) begin
      int index = int'(word_address[10:2]);
      known = word_address[12:11] == 2'b10 ? table_b_known[index] : table_a_known[index];
      return word_address[12:11] == 2'b10 ? table_b[index] : table_a[index];
    end
    known = 0;
    return 0;
  endfunction

  task automatic serve_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error);
    logic [12:0] word_address = {address[12:2], 2'b00};
    outcome_t outcome;
    bit lost, known;
    logic [31:0] expected;
    if (write && word_address == ADDR_CTRL && data[3])
      arm_write_running = 1;
    if (write && word_address == ADDR_CTRL)
      ctrl_write_running = 1;
    if (write && word_address == ADDR_CTRL && data[1] && !data[2])
      readout_expected = 1;
    apb_transfer(write, address, data, rdata, error, lost);
    arm_write_running = 0;
    ctrl_write_running = 0;
    if (lost)
      fail("bench: transfer lost outside a reset test");
    outcome = write ? write_outcome(word_address, data) : read_outcome(word_address);
    if (outcome == OUT_OK && error)
      fail($sformatf("%s of %04h ended with apb_slverr, the specification gives no error",
                     write ? "write" : "read", address));
    if (outcome == OUT_ERROR && !error)
      fail($sformatf("%s of %04h ended without apb_slverr, the specification gives an error",
                     write ? "write" : "read", address));
    if (write && word_address == ADDR_CTRL && data[1] && !data[2] && error && busy_state != BUSY_READOUT)
      readout_expected = 0;
    if (write && !error)
      after_write(word_address, data);
    if (!write && !error) begin
      expected = read_expected(word_address, known);
      if (known && rdata !== expected)
        fail($sformatf("read of %04h gives %08h, expected %08h", address, rdata, expected));
    end
  endtask

  // Tests hand every access to one process, so that the transfer and its
  // checks are built once and not at each call.
  bit request_pending = 0;
  bit request_raw;
  bit request_write;
  logic [12:0] request_address;
  logic [31:0] request_data;
  logic [31:0] reply_data;
  bit reply_error;
  bit reply_lost;

  initial begin
    forever begin
      wait (request_pending);
      if (request_raw)
        apb_transfer(request_write, request_address, request_data, reply_data, reply_error, reply_lost);
      else
        serve_access(request_write, request_address, request_data, reply_data, reply_error);
      request_pending = 0;
    end
  end

  task automatic request(input bit raw, input bit write, input logic [12:0] address, input logic [31:0] data);
    request_raw = raw;
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic reg_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
    request(0, write, address, data);
    rdata = reply_data;
    error = reply_error;
  endtask

  // transfer with no expectation, for accesses that meet a reset
  task automatic raw_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output bit lost);
    request(1, write, address, data);
    rdata = reply_data;
    error = reply_error;
    lost = reply_lost;
  endtask

  task automatic reg_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    reg_access(1, address, data, rdata, error);
  endtask

  task automatic reg_read(input logic [12:0] address, output logic [31:0] data);
    bit error;
    reg_access(0, address, 32'h0, data, error);
  endtask

  task automatic reg_check(input logic [12:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %04h gives %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  task automatic write_error(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    reg_access(1, address, data, rdata, error);
    if (!error)
      fail($sformatf("write of %04h ended without apb_slverr", address));
  endtask

  task automatic read_error(input logic [12:0] address);
    logic [31:0] rdata;
    bit error;
    reg_access(0, address, 32'h0, rdata, error);
    if (!error)
      fail($sformatf("read of %04h ended without apb_slverr", address));
  endtask

  // EVENT SOURCE
  typedef struct {
    bit valid;
    logic [47:0] word;
  } slot_t;

  slot_t event_queue [$];
  bit source_random = 0;
  int source_valid_percent = 100;
  int source_delayed_percent = 20;
  int source_marker_percent = 1;
  bit source_markers_off = 0;
  bit source_stop = 0;
  int crystal_pool [$];

  function automatic logic [47:0] event_word(int crystal_a, int ring_a, int crystal_b, int ring_b,
                                             bit delayed, bit marker);
    logic [13:0] time_of_flight = 14'(arithmetic::next_random(event_stream));
    return {time_of_flight, marker, delayed, 7'(ring_b), 9'(crystal_b), 7'(ring_a), 9'(crystal_a)};
  endfunction

  // ev_data while ev_valid is low
  function automatic logic [47:0] junk_word();
    return {arithmetic::next_random(event_stream), 16'(arithmetic::next_random(event_stream))};
  endfunction

  function automatic logic [47:0] random_event();
    int crystal_a = crystal_pool[arithmetic::next_random(event_stream) % crystal_pool.size()];
    int crystal_b = crystal_pool[arithmetic::next_random(event_stream) % crystal_pool.size()];
    bit delayed = int'(arithmetic::next_random(event_stream) % 100) < source_delayed_percent;
    bit marker = !source_markers_off
                 && int'(arithmetic::next_random(event_stream) % 100) < source_marker_percent;
    return event_word(crystal_a, int'(arithmetic::next_random(event_stream) % 128), crystal_b,
                      int'(arithmetic::next_random(event_stream) % 128), delayed, marker);
  endfunction

  initial begin
    forever begin
      core_tick();
      if (source_stop) begin
        ev_valid = 1'b0;
        ev_data = junk_word();
      end else if (!(ev_valid && !event_was_taken)) begin
        if (event_queue.size() > 0) begin
          ev_valid = event_queue[0].valid;
          ev_data = event_queue[0].valid ? event_queue[0].word : junk_word();
          void'(event_queue.pop_front());
        end else if (source_random && int'(arithmetic::next_random(event_stream) % 100) < source_valid_percent) begin
          ev_valid = 1'b1;
          ev_data = random_event();
        end else begin
          ev_valid = 1'b0;
          ev_data = junk_word();
        end
      end
    end
  end

  task automatic send(input logic [47:0] word);
    event_queue.push_back('{1'b1, word});
  endtask

  task automatic send_gap(input int cycles);
    repeat (cycles) event_queue.push_back('{1'b0, 48'h0});
  endtask

  task automatic source_wait();
    int waited = 0;
    while (event_queue.size() > 0 || (ev_valid && !event_was_taken)) begin
      core_tick();
      waited++;
      if (waited > 200000)
        fail("bench: queued events were not taken");
    end
  endtask

  // Stop offering events and wait until every accepted event has been written.
  task automatic source_quiet();
    source_random = 0;
    source_stop = 1;
    event_queue.delete();
    core_ticks(2);
    source_stop = 0;
    core_ticks(WRITE_EDGE + 6);
  endtask

  // READOUT STREAM SINK
  int ready_percent = 100;
  bit ready_bursts = 0;
  int ready_run = 0;
  bit ready_level = 1;

  initial begin
    forever begin
      core_tick();
      if (ready_bursts) begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          ready_run = 1 + int'(arithmetic::next_random(ready_stream) % (ready_level ? 12 : 20));
        end
        ready_run--;
        ro_ready = ready_level;
      end else
        ro_ready = int'(arithmetic::next_random(ready_stream) % 100) < ready_percent;
    end
  end

  // RESETS
  int core_reset_cycles;

  task automatic core_reset_fall();
    longint k = core_cycle;
    core_rst_n = 1'b0;
    core_reset_seen = 1;

    // events in flight: written, lost or either
    while (in_flight.size() > 0) begin
      flight_t entry = in_flight.pop_front();
      if (entry.cycle + WRITE_EDGE <= k - 2)
        flight_commit(entry, 1);
      else if (entry.cycle >= k - WRITE_EDGE + 8)
        ;
      else
        flight_commit(entry, 0);
    end
    blocked.delete();
  endtask

  task automatic core_reset_rise();
    int taken = readout_index;
    core_rst_n = 1'b1;

    // an interrupted readout leaves the bins it sent cleared and a few in doubt
    if (readout_expected) begin
      for (int n = 0; n < BINS; n++) begin
        if (n < taken) begin
          bin_value[n] = 0;
          bin_state[n] = KNOWN;
        end else if (n <= taken + 10) begin
          if (bin_state[n] == KNOWN && bin_value[n] != 0) begin
            bin_other[n] = 0;
            bin_state[n] = EITHER;
          end else if (bin_state[n] != KNOWN)
            bin_state[n] = FREE;
        end
      end
    end else if (busy_state == BUSY_CLEAR) begin
      for (int n = 0; n < BINS; n++)
        if (bin_state[n] == KNOWN && bin_value[n] != 0) begin
          bin_other[n] = 0;
          bin_state[n] = EITHER;
        end else if (bin_state[n] != KNOWN)
          bin_state[n] = FREE;
    end
    readout_expected = 0;
    readout_index = 0;
    software_reset();
    core_reset_seen = 0;
  endtask

  // Every reset ends with an access in the first pclk cycle after the rise,
  // repeated until the APB side sees the core out of reset.
  task automatic core_reset(input int cycles);
    core_reset_fall();
    core_ticks(cycles);
    core_reset_rise();
    access_after_core_reset();
  endtask

  task automatic power_up();
    #1;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_seen = 1;
    core_ticks(core_reset_cycles + 4);
    pclk_tick();
    presetn = 1'b1;
    core_tick();
    core_rst_n = 1'b1;
    core_reset_seen = 0;
    software_reset();
    core_ticks(8);
  endtask

  // SETUP
  // ring of radius 400 units, rings 4 units apart, planes 64 units apart
  localparam calibration_t SCANNER = '{16'd1592, 16'd1024, 16'd896, 8'd4, 12'hF00};

  task automatic calibrate(input calibration_t calibration);
    reg_write(ADDR_RADIAL_SCALE, {16'(arithmetic::next_random(test_stream)), calibration.radial_scale});
    reg_write(ADDR_AXIAL_SCALE, {16'(arithmetic::next_random(test_stream)), calibration.axial_scale});
    reg_write(ADDR_AXIAL_OFFSET, {16'(arithmetic::next_random(test_stream)), calibration.axial_offset});
    reg_write(ADDR_RING_PITCH, {24'(arithmetic::next_random(test_stream)), calibration.ring_pitch});
    reg_write(ADDR_RING_OFFSET, {20'(arithmetic::next_random(test_stream)), calibration.ring_offset});
  endtask

  function automatic logic [31:0] crystal_entry(int crystal, real radius);
    real angle = 2.0 * 3.14159265358979 * real'(crystal) / 512.0;
    int x = $rtoi($floor(radius * $cos(angle) + 0.5));
    int y = $rtoi($floor(radius * $sin(angle) + 0.5));
    logic [31:0] junk = arithmetic::next_random(test_stream);
    return {junk[31:28], 12'(y), junk[15:12], 12'(x)};
  endfunction

  // Loads a pool of crystals spread over the ring. Table B holds a larger
  // ring for every third crystal, so both tables are seen apart.
  task automatic load_tables(input int count);
    int step = 512 / count;
    crystal_pool.delete();
    for (int k = 0; k < count; k++) begin
      int crystal = k * step + pick(0, step - 1);
      crystal_pool.push_back(crystal);
      reg_write(ADDR_TABLE_BOTH | 13'(crystal << 2), crystal_entry(crystal, 400.0));
      if (k % 3 == 1)
        reg_write(ADDR_TABLE_B | 13'(crystal << 2), crystal_entry(crystal, 430.0));
    end
  endtask

  task automatic write_entry(input logic [12:0] base, input int crystal, input int x, input int y);
    reg_write(base | 13'(crystal << 2), {4'h0, 12'(y), 4'h0, 12'(x)});
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (polls > 400)
        fail("STATUS.busy did not fall");
    end while (status[0]);
    busy_state = IDLE;
    busy_change_cycle = transfer_start;
  endtask

  task automatic clear_bins();
    reg_write(ADDR_CTRL, CTRL_CLEAR);
    wait_idle();
    bins_zero();
  endtask

  task automatic ingest(input bit on);
    reg_write(ADDR_CTRL, {31'b0, on});
  endtask

  task automatic readout_wait();
    longint limit = core_cycle + 200000;
    while (readout_expected) begin
      core_tick();
      if (core_cycle > limit)
        fail("readout did not end");
    end
  endtask

  task automatic readout(input bit keep_ingest);
    reg_write(ADDR_CTRL, CTRL_READOUT | {31'b0, keep_ingest});
    readout_wait();
  endtask

  task automatic set_coefficients(input logic [11:0] set [12]);
    for (int k = 0; k < 12; k++)
      reg_write(ADDR_R00 + 13'(4 * k), {20'(arithmetic::next_random(test_stream)), set[k]});
  endtask

  // rotation by yaw about z, then a small tilt about x, in steps of 1/1024
  function automatic void motion(input real yaw_degrees, input real tilt_degrees, input int tx, input int ty,
                                 input int tz, output logic [11:0] set [12]);
    real yaw = yaw_degrees * 3.14159265358979 / 180.0;
    real tilt = tilt_degrees * 3.14159265358979 / 180.0;
    real m [9];
    m[0] = $cos(yaw);
    m[1] = -$sin(yaw);
    m[2] = 0.0;
    m[3] = $cos(tilt) * $sin(yaw);
    m[4] = $cos(tilt) * $cos(yaw);
    m[5] = -$sin(tilt);
    m[6] = $sin(tilt) * $sin(yaw);
    m[7] = $sin(tilt) * $cos(yaw);
    m[8] = $cos(tilt);
    for (int k = 0; k < 9; k++)
      set[k] = 12'($rtoi($floor(m[k] * 1024.0 + 0.5)));
    set[9] = 12'(tx);
    set[10] = 12'(ty);
    set[11] = 12'(tz);
  endfunction

  task automatic check_counters();
    if (!counters_known)
      return;
    reg_check(ADDR_CNT_ACCEPTED, count_accepted, 32'hFFFFFFFF);
    reg_check(ADDR_CNT_DELAYED, count_delayed, 32'hFFFFFFFF);
    reg_check(ADDR_CNT_MARKER, count_marker, 32'hFFFFFFFF);
    reg_check(ADDR_CNT_DROPPED, count_dropped, 32'hFFFFFFFF);
  endtask

  task automatic check_tables();
    logic [31:0] entry;
    foreach (crystal_pool[k]) begin
      reg_read(ADDR_TABLE_A | 13'(crystal_pool[k] << 2), entry);
      reg_read(ADDR_TABLE_B | 13'(crystal_pool[k] << 2), entry);
      if (k % 4 == 0)
        reg_read(ADDR_TABLE_BOTH | 13'(crystal_pool[k] << 2), entry);
    end
  endtask

  // write-clear every counter while no event is in flight
  task automatic counters_clear();
    reg_write(ADDR_CNT_ACCEPTED, 32'h0);
    reg_write(ADDR_CNT_DELAYED, 32'h0);
    reg_write(ADDR_CNT_DROPPED, 32'h0);
    reg_write(ADDR_CNT_MARKER, 32'h0);
    counters_known = 1;
  endtask

  // common start: reset, calibration, tables and cleared bins
  task automatic start(input calibration_t calibration, input int crystals);
    power_up();
    calibrate(calibration);
    load_tables(crystals);
    clear_bins();
  endtask

  // EVENT SEARCH
  // Directed cases pick events whose reference results have a wanted property.

  function automatic logic [47:0] geometry_event(event_case_t wanted, bit delayed, bit radial_kept);
    for (int attempt = 0; attempt < 40000; attempt++) begin
      logic [47:0] word;
      corners_t corners;
      word = event_word(crystal_pool[arithmetic::next_random(test_stream) % crystal_pool.size()],
                        int'(arithmetic::next_random(test_stream) % 128),
                        crystal_pool[arithmetic::next_random(test_stream) % crystal_pool.size()],
                        int'(arithmetic::next_random(test_stream) % 128), delayed, 1'b0);
      corners = event_corners(word, active);
      if (radial_kept && (corners.radial < 0 || corners.radial > 30))
        continue;
      if (arithmetic::case_holds(wanted, corners))
        return word;
    end
    $display("BENCH FAIL bench: no event found for case %s", wanted.name());
    $finish;
    return 0;
  endfunction

  // CHECKS ON A WHOLE READOUT
  function automatic longint plane_sum(int first_plane, int last_plane);
    longint sum = 0;
    for (int n = first_plane * 1024; n < (last_plane + 1) * 1024; n++)
      sum += longint'($signed(readout_word[n]));
    return sum;
  endfunction

  function automatic int plane_nonzero(int first_plane, int last_plane);
    int count = 0;
    for (int n = first_plane * 1024; n < (last_plane + 1) * 1024; n++)
      if (readout_word[n] != 0)
        count++;
    return count;
  endfunction

  task automatic expect_sum(input string what, input int first_plane, input int last_plane, input longint expected);
    longint sum = plane_sum(first_plane, last_plane);
    if (sum != expected)
      fail($sformatf("%s: bins of planes %0d to %0d sum to %0h, expected %0h", what, first_plane, last_plane,
                     sum, expected));
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    logic [11:0] set [12];
    real start_ns, end_ns, throughput;
    start(SCANNER, 48);
    motion(3.0, 1.5, 12, -7, 5, set);
    set_coefficients(set);
    reg_write(ADDR_CTRL, CTRL_SWAP_ARM);

    source_valid_percent = 100;
    source_delayed_percent = 20;
    source_marker_percent = 1;
    source_random = 1;
    ingest(1);
    while (!dut_ev_ready)
      core_tick();
    @(core_sampled);
    window_open = 1;
    start_ns = $realtime;

    // events in every cycle: idle, never drained
    core_ticks(1000);
    reg_check(ADDR_STATUS, 32'h0, 32'h3);

    // a second set, armed in mid-traffic with markers held back around the write
    core_ticks(2000);
    while (arm_state != DISARMED)
      core_tick();
    motion(-2.0, 0.5, -9, 4, -3, set);
    set_coefficients(set);
    source_markers_off = 1;
    core_ticks(2);
    reg_write(ADDR_CTRL, CTRL_INGEST | CTRL_SWAP_ARM);
    source_markers_off = 0;
    while (window_cycles < 11000)
      core_tick();

    // window closes as the readout command starts
    window_open = 0;
    end_ns = $realtime;
    throughput = 100.0 * real'(window_accepted) / real'(window_cycles);
    $display("FIGURE throughput_pct %0.2f", throughput);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("workload: %0d events accepted in %0d cycles", window_accepted, window_cycles);
    if (window_accepted != window_cycles)
      fail("ev_ready fell while CTRL.ingest was 1 and the block was idle");
    readout(0);
    if (readout_end_cycle - readout_first_cycle != BINS - 1)
      fail($sformatf("readout with ro_ready high took %0d cycles from the first word to the last, not %0d",
                     readout_end_cycle - readout_first_cycle, BINS - 1));
    source_quiet();
    check_counters();
    reg_check(ADDR_STATUS, {29'b0, arm_state == ARMED, 2'b10}, 32'hF);
  endtask

  // TEST: BANK ORDER
  // Crystal 500 of table A and 501 of table B give a line at phi = 510, which
  // with RADIAL_SCALE 405 lies on a radial and axial bin centre: 0xFF00 goes to
  // (16, 1, p) and 0x100 to (16, 0, p). Ten CORDIC iterations give only even
  // angles, none a multiple of 512, so no line has angular fraction 0.
  function automatic logic [47:0] centre_event(bit delayed);
    return event_word(500, 3, 501, 3, delayed, 1'b0);
  endfunction

  task automatic axial_plane(input int plane, input int fraction);
    if (sw_ingest) begin
      ingest(0);
      source_quiet();
    end
    reg_write(ADDR_AXIAL_OFFSET, 32'(plane * 256 + fraction));
    ingest(1);
  endtask

  function automatic bit bins_avoid(corners_t corners);
    for (int k = 0; k < 8; k++)
      if (corners.kept[k] && (corners.bin[k] & 13'h3FF) inside {13'd16, 13'd48})
        return 0;
    return 1;
  endfunction

  function automatic logic [47:0] spread_event(bit delayed);
    for (int attempt = 0; attempt < 20000; attempt++) begin
      logic [47:0] word;
      corners_t corners;
      word = event_word(crystal_pool[arithmetic::next_random(test_stream) % crystal_pool.size()], 0,
                        crystal_pool[arithmetic::next_random(test_stream) % crystal_pool.size()], 0, delayed, 1'b0);
      corners = event_corners(word, active);
      if (corners.radial_fraction >= 16 && corners.radial_fraction <= 240 && corners.angular_fraction >= 16
          && corners.angular_fraction <= 240 && corners.kept == 8'hFF && corners.angular < 31
          && bins_avoid(corners))
        return word;
    end
    $display("BENCH FAIL bench: no spread event found");
    $finish;
    return 0;
  endfunction

  task automatic distance_patterns(input logic [47:0] hit, input logic [47:0] hit_delayed);
    logic [47:0] other [3];
    for (int k = 0; k < 3; k++)
      other[k] = spread_event(k == 1);
    repeat (8) send(hit);
    for (int distance = 1; distance <= 4; distance++) begin
      send(hit);
      for (int k = 1; k < distance; k++)
        send(other[k % 3]);
      send(hit_delayed);
      for (int k = 1; k < distance; k++)
        send_gap(1);
      send(hit);
      send(hit_delayed);
      send(hit_delayed);
    end
    source_wait();
  endtask

  // After saturation: +, -, +, + (clamped), -, - at distances 2, 3, 4, 1 and 4.
  task automatic order_pattern(input bit negative);
    logic [47:0] other [2];
    logic [47:0] toward, away;
    toward = centre_event(negative);
    away = centre_event(!negative);
    other[0] = spread_event(0);
    other[1] = spread_event(1);
    send(toward);
    send(other[0]);
    send(away);
    send(other[1]);
    send(other[0]);
    send(toward);
    send_gap(3);
    send(toward);
    send(away);
    send(other[1]);
    send(other[0]);
    send(other[1]);
    send(away);
    source_wait();
  endtask

  task automatic test_bank_order();
    logic [47:0] spread, spread_delayed;
    corners_t corners;
    int positive, negative;
    start('{16'd405, 16'd0, 16'd0, 8'd4, 12'd0}, 32);
    write_entry(ADDR_TABLE_A, 500, -100, 40);
    write_entry(ADDR_TABLE_B, 501, 100, 60);

    // hold the reference arithmetic to hand-worked numbers
    corners = event_corners(centre_event(0), active);
    if (corners.radial != 16 || corners.radial_fraction != 0 || corners.angular != 0
        || corners.angular_fraction != 255 || corners.plane_fraction != 0
        || corners.value[0] != 32'h100 || corners.value[2] != 32'hFF00)
      fail("bench: reference arithmetic differs from the worked bin-centre example");

    spread = spread_event(0);
    spread_delayed = spread;
    spread_delayed[32] = 1'b1;

    // plane 0: distances, then positive saturation and order
    axial_plane(0, 0);
    distance_patterns(spread, spread_delayed);
    repeat (32900) send(centre_event(0));
    source_wait();
    order_pattern(0);
    distance_patterns(spread, spread_delayed);

    // plane 2: negative saturation and order
    axial_plane(2, 0);
    repeat (32900) send(centre_event(1));
    source_wait();
    order_pattern(1);

    // plane 4: one delayed event into empty bins
    axial_plane(4, 0);
    send(spread_delayed);
    source_wait();

    // plane 6: one event on a radial and axial bin centre
    axial_plane(6, 0);
    send(centre_event(0));
    source_wait();
    ingest(0);
    source_quiet();
    readout(0);

    // saturation, worked by hand from the order pattern
    if (readout_word[1 * 32 + 16] !== 32'h7FFE01FF)
      fail($sformatf("positive saturation: bin (16, 1, 0) reads %08h, expected 7FFE01FF", readout_word[48]));
    if (readout_word[2 * 1024 + 32 + 16] !== 32'h8001FE00)
      fail($sformatf("negative saturation: bin (16, 1, 2) reads %08h, expected 8001FE00",
                     readout_word[2 * 1024 + 48]));

    // delayed event on empty bins
    positive = 0;
    negative = 0;
    for (int n = 4 * 1024; n < 6 * 1024; n++) begin
      if ($signed(readout_word[n]) > 0)
        positive++;
      if ($signed(readout_word[n]) < 0)
        negative++;
    end
    if (positive != 0 || negative == 0)
      fail("delayed event: bins of planes 4 and 5 are not all negative or zero");
    expect_sum("delayed event", 4, 5, -64'sh10000);

    // bin centre
    if (plane_nonzero(6, 7) != 2 || readout_word[6 * 1024 + 16] !== 32'h100
        || readout_word[6 * 1024 + 48] !== 32'hFF00)
      fail("bin-centre event: planes 6 and 7 do not hold exactly 0x100 and 0xFF00");
    check_counters();
  endtask

  // TEST: GEOMETRY
  task automatic test_geometry();
    logic [11:0] set [12];
    logic [47:0] single;
    corners_t corners;
    int banks_seen, prompt, delayed;
    start('{16'd1592, 16'd0, 16'd0, 8'd4, 12'hF00}, 48);

    // a moved scanner: the first event, a marker, swaps the set in
    motion(4.0, 2.0, 9, -6, 4, set);
    set_coefficients(set);
    reg_write(ADDR_CTRL, CTRL_SWAP_ARM);

    // planes 8 and -2: every corner dropped
    axial_plane(8, 13);
    send(event_word(crystal_pool[0], 5, crystal_pool[7], 9, 1'b0, 1'b1));
    for (int k = 0; k < 20; k++)
      send(geometry_event(CASE_ANY, k % 4 == 0, 0));
    source_wait();
    axial_plane(-2, 40);
    for (int k = 0; k < 10; k++)
      send(geometry_event(CASE_ANY, 0, 0));
    source_wait();

    // plane -1: only the upper axial corners remain, in plane 0
    axial_plane(-1, 90);
    for (int k = 0; k < 10; k++)
      send(geometry_event(CASE_INTERIOR, 0, 1));
    source_wait();

    // planes 1 and 2: events with every corner kept sum to one count each
    axial_plane(1, 60);
    prompt = 0;
    delayed = 0;
    for (int k = 0; k < 40; k++) begin
      bit is_delayed = k % 3 == 0;
      send(geometry_event(CASE_ANY, is_delayed, 1));
      if (is_delayed)
        delayed++;
      else
        prompt++;
    end
    source_wait();

    // planes 3 and 4: one interior event
    axial_plane(3, 128);
    do begin
      single = geometry_event(CASE_INTERIOR, 0, 1);
      corners = event_corners(single, active);
    end while (corners.radial_fraction < 16 || corners.radial_fraction > 240 || corners.angular_fraction < 16
               || corners.angular_fraction > 240);
    send(single);
    source_wait();

    // planes 5 and 6: angular wrap, radial edges and radially dropped events
    axial_plane(5, 30);
    for (int k = 0; k < 6; k++) begin
      send(geometry_event(CASE_WRAP, k % 2 == 1, 0));
      send(geometry_event(CASE_NEAR_WRAP, 0, 0));
    end
    for (int k = 0; k < 4; k++) begin
      send(geometry_event(CASE_RADIAL_HIGH, k == 3, 0));
      send(geometry_event(CASE_RADIAL_LOW, k == 2, 0));
    end
    source_wait();
    ingest(0);
    source_quiet();
    reg_write(ADDR_RADIAL_SCALE, 32'd2600);
    ingest(1);
    for (int k = 0; k < 8; k++)
      send(geometry_event(CASE_RADIAL_OUT, k % 2 == 0, 0));
    for (int k = 0; k < 8; k++)
      send(geometry_event(CASE_RADIAL_HIGH, 0, 0));
    source_wait();
    ingest(0);
    source_quiet();
    reg_write(ADDR_RADIAL_SCALE, 32'd1592);

    // plane 7: the upper axial corners fall off the end
    axial_plane(7, 200);
    for (int k = 0; k < 10; k++)
      send(geometry_event(CASE_INTERIOR, 0, 1));
    source_wait();
    ingest(0);
    source_quiet();
    readout(0);

    expect_sum("events with all corners kept", 1, 2, (longint'(prompt) - longint'(delayed)) * 64'sh10000);
    expect_sum("single interior event", 3, 4, 64'sh10000);
    if (plane_nonzero(3, 4) != 8)
      fail("single interior event: planes 3 and 4 do not hold eight nonzero bins");
    banks_seen = 0;
    for (int n = 3 * 1024; n < 5 * 1024; n++)
      if (readout_word[n] != 0)
        banks_seen |= 1 << bank_of(n);
    if (banks_seen != 8'hFF)
      fail("single interior event: its eight bins do not lie in eight banks");
    check_counters();

    // the whole sinogram with the scanner's own axial scale
    calibrate(SCANNER);
    source_delayed_percent = 25;
    source_marker_percent = 0;
    source_random = 1;
    ingest(1);
    core_ticks(3000);
    source_random = 0;
    for (int k = 0; k < 8; k++)
      send(geometry_event(CASE_WRAP, k % 3 == 0, 0));
    source_wait();
    ingest(0);
    source_quiet();
    readout(0);
    check_counters();
  endtask

  // TEST: READOUT
  longint ready_fall_cycle = 0;
  longint ready_rise_cycle = 0;
  longint first_word_cycle = 0;
  bit watch_done = 0;

  // cycles from ev_ready falling after a command to the first word, and to ev_ready rising
  task automatic watch_command(input bit wait_word);
    watch_done = 0;
    ready_fall_cycle = 0;
    ready_rise_cycle = 0;
    first_word_cycle = 0;
    while (ready_fall_cycle == 0) begin
      @(core_sampled);
      if (!dut_ev_ready)
        ready_fall_cycle = core_cycle - 1;
    end
    if (wait_word)
      while (first_word_cycle == 0) begin
        @(core_sampled);
        if (dut_ro_valid)
          first_word_cycle = core_cycle - 1;
      end
    while (ready_rise_cycle == 0) begin
      @(core_sampled);
      if (dut_ev_ready)
        ready_rise_cycle = core_cycle - 1;
    end
    watch_done = 1;
  endtask

  task automatic test_readout();
    logic [31:0] entry;
    int crystal;
    start(SCANNER, 40);

    // traffic, then a readout while events still flow
    source_delayed_percent = 20;
    source_marker_percent = 0;
    source_random = 1;
    ingest(1);
    core_ticks(2500);
    ready_bursts = 1;
    fork
      watch_command(1);
      reg_write(ADDR_CTRL, CTRL_READOUT | CTRL_INGEST);
    join_any

    // requests that meet the running readout
    write_error(ADDR_CTRL, CTRL_READOUT | CTRL_INGEST);
    write_error(ADDR_CTRL, CTRL_CLEAR | CTRL_INGEST);
    write_error(ADDR_CTRL, CTRL_READOUT | CTRL_SWAP_ARM);
    write_error(ADDR_CTRL, CTRL_READOUT | CTRL_CLEAR);
    reg_check(ADDR_STATUS, 32'h3, 32'hF);
    reg_check(ADDR_CTRL, 32'h1, 32'hFFFFFFFF);
    read_error(ADDR_TABLE_A | 13'(crystal_pool[3] << 2));
    ingest(0);
    crystal = crystal_pool[5];
    reg_read(ADDR_TABLE_B | 13'(crystal << 2), entry);
    reg_write(ADDR_TABLE_A | 13'(crystal << 2), entry ^ 32'hF000F000);
    reg_read(ADDR_TABLE_A | 13'(crystal << 2), entry);
    ingest(1);
    write_error(ADDR_CTRL, CTRL_CLEAR);
    readout_wait();
    while (!watch_done)
      core_tick();
    if (first_word_cycle - ready_fall_cycle != 23 + CORDIC_ITERATIONS)
      fail($sformatf("first readout word %0d cycles after ev_ready fell, the specification gives %0d",
                     first_word_cycle - ready_fall_cycle, 23 + CORDIC_ITERATIONS));
    if (ready_rise_cycle != readout_end_cycle + 2)
      fail($sformatf("ev_ready rose %0d clk_core edges after the edge that took the last readout word, not 2",
                     ready_rise_cycle - readout_end_cycle));

    // table contents after traffic
    ingest(0);
    source_quiet();
    check_tables();

    // clear while events flow, with requests meeting it
    ready_bursts = 0;
    ready_percent = 100;
    source_random = 1;
    ingest(1);
    core_ticks(800);
    fork
      watch_command(0);
      reg_write(ADDR_CTRL, CTRL_CLEAR | CTRL_INGEST);
    join_any
    write_error(ADDR_CTRL, CTRL_READOUT | CTRL_INGEST);
    write_error(ADDR_CTRL, CTRL_CLEAR | CTRL_INGEST);
    while (!watch_done)
      @(core_sampled);
    bins_zero();
    if (ready_rise_cycle - ready_fall_cycle != 1042 + CORDIC_ITERATIONS)
      fail($sformatf("ev_ready low for %0d cycles of a clear, the specification gives %0d",
                     ready_rise_cycle - ready_fall_cycle, 1042 + CORDIC_ITERATIONS));
    busy_state = IDLE;
    busy_change_cycle = core_cycle;
    core_ticks(500);
    ingest(0);
    source_quiet();
    readout(0);
    check_counters();
    reg_check(ADDR_STATUS, 32'h2, 32'hF);
  endtask

  // TEST: APB ERRORS
  task automatic test_apb_errors();
    logic [12:0] unmapped [10] = '{13'h00C, 13'h054, 13'h058, 13'h05C, 13'h070, 13'h07C, 13'h0FC, 13'h400,
                                   13'h7FC, 13'h00E};
    logic [31:0] value;
    power_up();

    // reset values
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
    reg_check(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
    reg_check(ADDR_STATUS, 32'h2, 32'hFFFFFFFF);
    for (int k = 0; k < 12; k++)
      reg_check(ADDR_R00 + 13'(4 * k), {20'b0, coefficient_reset(k)}, 32'hFFFFFFFF);
    for (logic [12:0] address = ADDR_RADIAL_SCALE; address <= ADDR_RING_OFFSET; address += 4)
      reg_check(address, 32'h0, 32'hFFFFFFFF);
    check_counters();

    // unmapped and read-only addresses
    foreach (unmapped[k]) begin
      read_error(unmapped[k]);
      write_error(unmapped[k], arithmetic::next_random(test_stream));
    end
    write_error(ADDR_ID, 32'h0);
    write_error(ADDR_STATUS | 13'h3, 32'hFFFFFFFF);
    reg_check(ADDR_ID | 13'h2, ID_VALUE, 32'hFFFFFFFF);
    reg_check(ADDR_STATUS, 32'h2, 32'hFFFFFFFF);

    // field widths, with apb_addr[1:0] ignored
    for (int k = 0; k < 12; k++)
      reg_write(ADDR_R00 + 13'(4 * k) + 13'(k % 4), 32'hFFFFFFFF);
    for (logic [12:0] address = ADDR_RADIAL_SCALE; address <= ADDR_RING_OFFSET; address += 4)
      reg_write(address | 13'h1, 32'hFFFFFFFF);
    for (int k = 0; k < 12; k++)
      reg_read(ADDR_R00 + 13'(4 * k), value);
    for (logic [12:0] address = ADDR_RADIAL_SCALE; address <= ADDR_RING_OFFSET; address += 4)
      reg_read(address | 13'h2, value);
    for (int k = 0; k < 12; k++)
      reg_write(ADDR_R00 + 13'(4 * k), {20'b0, coefficient_reset(k)});
    calibrate(SCANNER);
    load_tables(24);
    clear_bins();

    // table access while CTRL.ingest is 1
    source_marker_percent = 0;
    source_random = 1;
    ingest(1);
    core_ticks(50);
    read_error(ADDR_TABLE_A | 13'(crystal_pool[1] << 2));
    read_error(ADDR_TABLE_B | 13'(crystal_pool[2] << 2));
    read_error(ADDR_TABLE_BOTH | 13'(crystal_pool[3] << 2));
    write_error(ADDR_TABLE_A | 13'(crystal_pool[1] << 2), 32'h0);
    write_error(ADDR_TABLE_B | 13'(crystal_pool[2] << 2), 32'h0);
    write_error(ADDR_TABLE_BOTH | 13'(crystal_pool[3] << 2), 32'h0);

    // a counter write at the edge of an increment: events arrive in every
    // cycle, so the count afterwards lies between those after the end of the
    // transfer and those after its start
    reg_write(ADDR_CNT_ACCEPTED, arithmetic::next_random(test_stream));
    begin
      longint window = transfer_end - transfer_start;
      logic [31:0] count;
      ingest(0);
      source_quiet();
      reg_read(ADDR_CNT_ACCEPTED, count);
      if (count < count_accepted || count > count_accepted + window)
        fail($sformatf("CNT_ACCEPTED reads %0d after a write in traffic, expected %0d to %0d",
                       count, count_accepted, count_accepted + window));
    end
    check_tables();

    // counters cleared by a write of any value
    reg_write(ADDR_CNT_ACCEPTED, 32'hFFFFFFFF);
    reg_write(ADDR_CNT_DELAYED | 13'h1, 32'h0);
    reg_write(ADDR_CNT_DROPPED, 32'h12345678);
    reg_write(ADDR_CNT_MARKER | 13'h3, 32'h1);
    counters_known = 1;
    check_counters();

    // shadow coefficients while armed
    reg_write(ADDR_R00 + 13'h4, 32'h0AB);
    reg_write(ADDR_CTRL, CTRL_SWAP_ARM);
    reg_check(ADDR_STATUS, 32'h6, 32'hF);
    write_error(ADDR_R00 + 13'h4, 32'h0CD);
    write_error(ADDR_TX, 32'h011);
    reg_write(ADDR_CTRL, CTRL_SWAP_ARM);
    reg_check(ADDR_R00 + 13'h4, 32'h0AB, 32'hFFFFFFFF);
    reg_check(ADDR_TX, 32'h0, 32'hFFFFFFFF);
    reg_check(ADDR_STATUS, 32'h6, 32'hF);
    ingest(1);
    send(event_word(crystal_pool[0], 10, crystal_pool[9], 12, 1'b0, 1'b1));
    source_wait();
    ingest(0);
    source_quiet();
    reg_check(ADDR_STATUS, 32'h2, 32'hF);
    reg_write(ADDR_R00 + 13'h4, 32'h0);

    // commands while a clear runs
    reg_write(ADDR_CTRL, CTRL_CLEAR);
    write_error(ADDR_CTRL, CTRL_READOUT);
    write_error(ADDR_CTRL, CTRL_CLEAR);
    write_error(ADDR_CTRL, CTRL_READOUT | CTRL_INGEST | CTRL_SWAP_ARM);
    reg_check(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
    reg_check(ADDR_STATUS, 32'h3, 32'hF);
    reg_write(ADDR_TABLE_BOTH | 13'(crystal_pool[4] << 2), crystal_entry(crystal_pool[4], 400.0));
    reg_read(ADDR_TABLE_B | 13'(crystal_pool[4] << 2), value);
    reg_write(ADDR_CTRL, CTRL_INGEST);
    if (dut_ev_ready)
      fail("ev_ready high during a clear");
    wait_idle();
    bins_zero();
    core_ticks(2);
    if (!dut_ev_ready)
      fail("ev_ready low after a clear with CTRL.ingest written 1 while busy");

    // both command bits in one write
    write_error(ADDR_CTRL, CTRL_READOUT | CTRL_CLEAR | CTRL_SWAP_ARM);
    reg_check(ADDR_CTRL, 32'h1, 32'hFFFFFFFF);
    reg_check(ADDR_STATUS, 32'h2, 32'hF);
    write_error(ADDR_CTRL, CTRL_READOUT | CTRL_CLEAR | CTRL_INGEST);
    ingest(0);
    source_quiet();
    check_counters();
  endtask

  // TEST: SWAP
  task automatic test_swap();
    logic [11:0] set [12];
    bit swapped [16];
    logic [31:0] status;
    int first_swap;
    start(SCANNER, 40);
    source_marker_percent = 0;

    // a shadow set with nothing armed: markers change nothing
    motion(6.0, 0.0, 20, 0, 0, set);
    set_coefficients(set);
    ingest(1);
    for (int k = 0; k < 120; k++)
      send(event_word(crystal_pool[k % 40], k % 128, crystal_pool[(k * 7 + 3) % 40], (k * 5) % 128,
                      k % 5 == 0, k % 20 == 10));
    source_wait();
    ingest(0);
    source_quiet();
    reg_check(ADDR_STATUS, 32'h2, 32'hF);

    // over 2^17 delayed markers, every corner dropped, take all four counters past bit 17
    check_counters();
    counters_clear();
    reg_write(ADDR_AXIAL_OFFSET, 32'(40 * 256));
    source_delayed_percent = 100;
    source_marker_percent = 100;
    source_random = 1;
    ingest(1);
    while (count_marker < MARKER_RUN)
      core_tick();
    ingest(0);
    source_quiet();
    if (count_dropped != count_accepted || count_marker != count_accepted || count_delayed != count_accepted)
      fail("bench: the marker run was not all delayed, dropped markers");
    $display("swap: %0d markers with nothing armed", count_marker);
    check_counters();
    counters_clear();
    check_counters();
    reg_write(ADDR_AXIAL_OFFSET, {16'b0, SCANNER.axial_offset});
    source_delayed_percent = 20;
    source_marker_percent = 0;
    reg_check(ADDR_STATUS, 32'h2, 32'hF);

    // armed: the marker and every later event use the new set
    reg_write(ADDR_CTRL, CTRL_SWAP_ARM);
    reg_check(ADDR_STATUS, 32'h6, 32'hF);
    reg_write(ADDR_CTRL, CTRL_SWAP_ARM);
    reg_check(ADDR_STATUS, 32'h6, 32'hF);
    ingest(1);
    for (int k = 0; k < 100; k++)
      send(event_word(crystal_pool[(k * 3) % 40], (k * 11) % 128, crystal_pool[(k * 13 + 1) % 40], k % 128,
                      k % 4 == 0, k == 50));
    source_wait();
    ingest(0);
    source_quiet();
    reg_check(ADDR_STATUS, 32'h2, 32'hF);

    // two markers in consecutive cycles: the first swaps, the second does nothing
    motion(-5.0, 2.0, -15, 10, 4, set);
    set_coefficients(set);
    reg_write(ADDR_CTRL, CTRL_SWAP_ARM);
    ingest(1);
    for (int k = 0; k < 60; k++)
      send(event_word(crystal_pool[(k * 5) % 40], k % 128, crystal_pool[(k * 9 + 2) % 40], (k * 3) % 128,
                      1'b0, k == 30 || k == 31));
    source_wait();
    motion(1.0, -1.0, 3, 3, 3, set);
    set_coefficients(set);
    for (int k = 0; k < 40; k++)
      send(event_word(crystal_pool[(k * 7) % 40], k % 128, crystal_pool[(k * 3 + 5) % 40], (k * 7) % 128,
                      1'b0, k % 10 == 0));
    source_wait();
    ingest(0);
    source_quiet();
    reg_check(ADDR_STATUS, 32'h2, 32'hF);

    // swap_arm written as a marker reaches E4: sweep the marker across the action edge
    ingest(1);
    for (int delay = 0; delay < 16; delay++) begin
      reg_write(ADDR_TX, {20'b0, 12'(delay % 2 == 0 ? 40 : -40)});
      align_clocks();
      for (int k = 0; k < delay; k++)
        send(event_word(crystal_pool[(k * 3 + delay) % 40], 60, crystal_pool[(k * 11 + 7) % 40], 64, 1'b0, 1'b0));
      send(event_word(crystal_pool[delay % 40], 70, crystal_pool[(delay + 20) % 40], 50, 1'b0, 1'b1));
      for (int k = 0; k < 40; k++)
        send(event_word(crystal_pool[(k * 7 + delay) % 40], k % 128, crystal_pool[(k * 5 + 3) % 40], 64,
                        1'b0, 1'b0));
      reg_write(ADDR_CTRL, CTRL_INGEST | CTRL_SWAP_ARM);
      while (last_accept_cycle < 0 || event_queue.size() > 30)
        core_tick();
      reg_read(ADDR_STATUS, status);
      if (blocked.size() == 0)
        fail("bench: the swept marker was not taken during the swap_arm write");
      swapped[delay] = !status[2];
      marker_settle(swapped[delay]);
      if (!swapped[delay]) begin
        send(event_word(crystal_pool[1], 30, crystal_pool[30], 40, 1'b0, 1'b1));
        source_wait();
        core_ticks(6);
        reg_check(ADDR_STATUS, 32'h0, 32'h4);
      end
      source_wait();
    end
    ingest(0);
    source_quiet();
    first_swap = -1;
    for (int delay = 0; delay < 16; delay++) begin
      if (swapped[delay] && first_swap < 0)
        first_swap = delay;
      if (!swapped[delay] && first_swap >= 0)
        fail($sformatf("marker %0d cycles into the sweep did not swap, an earlier one did", delay));
    end
    if (first_swap <= 0)
      fail("the marker sweep did not cross the action edge of swap_arm");
    $display("swap: markers from %0d cycles into the sweep swap", first_swap);
    readout(0);
    check_counters();
  endtask

  // TEST: CORE RESET
  // access issued in the first pclk cycle after core_rst_n rises, repeated until served
  task automatic access_after_core_reset();
    logic [31:0] data;
    bit error, lost;
    int attempts = 0;
    do begin
      raw_access(0, ADDR_ID, 32'h0, data, error, lost);
      attempts++;
      if (attempts > 3)
        fail("APB access still ends with apb_slverr well after core_rst_n rose");
    end while (error);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h after core_rst_n", data));
  endtask

  task automatic check_reset_values();
    reg_check(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
    reg_check(ADDR_STATUS, 32'h2, 32'hFFFFFFFF);
    for (int k = 0; k < 12; k++)
      reg_check(ADDR_R00 + 13'(4 * k), {20'b0, coefficient_reset(k)}, 32'hFFFFFFFF);
    for (logic [12:0] address = ADDR_RADIAL_SCALE; address <= ADDR_RING_OFFSET; address += 4)
      reg_check(address, 32'h0, 32'hFFFFFFFF);
    check_counters();
  endtask

  // A table write meets core_rst_n falling in each clk_core cycle from 8
  // before to 4 after its action edge, the third clk_core edge after the pclk
  // edge that captures the transfer. The core acts only if its core reset,
  // three edges behind core_rst_n, is still low before the action edge, and a
  // write it has acted on reaches the SRAM at the next edge even if the core
  // reset acts there. The writes start on every clk_core edge of the common
  // period, and each one's action edge is taken from the same write with no
  // reset just before it.
  task automatic table_write_sweep();
    logic [31:0] data, value, read_a, read_b;
    logic [31:0] old [2];
    logic [31:0] read [2];
    bit error, lost, taken, read_error;
    int action_offset, crystal, kind, refused_taken, changed, written, phases, action_phases;
    longint first_edge, fall_edge;
    logic [12:0] base;
    bit phase_reached [];
    bit action_reached [];
    string pattern;
    refused_taken = 0;
    written = 0;
    phase_reached = new[13 * common_core_cycles];
    action_reached = new[13 * common_core_cycles];
    for (int phase = 0; phase < common_core_cycles; phase++) begin
      pattern = "";
      for (int offset = -8; offset <= 4; offset++) begin
        // action edge of the same write with no reset
        crystal = crystal_pool[phase % 2];
        value = crystal_entry(crystal, 415.0);
        align_clocks();
        core_ticks(phase);
        first_edge = core_cycle;
        repeat (2) pclk_tick();
        raw_access(1, ADDR_TABLE_BOTH | 13'(crystal << 2), value, data, error, lost);
        if (error)
          fail("table write with no reset ended with apb_slverr");
        table_a[crystal] = value;
        table_b[crystal] = value;
        action_offset = int'(capture_cycle + 2 - first_edge);

        // A crystal comes round again on a later phase, so the new word must
        // differ from both old ones to show whether the write took effect.
        crystal = crystal_pool[2 + written % (crystal_pool.size() - 2)];
        written++;
        kind = (offset + 8 + phase) % 3;
        base = kind == 0 ? ADDR_TABLE_A : (kind == 1 ? ADDR_TABLE_B : ADDR_TABLE_BOTH);
        old[0] = table_a[crystal];
        old[1] = table_b[crystal];
        do
          value = crystal_entry(crystal, 420.0 + real'(offset));
        while (value === old[0] || value === old[1]);
        align_clocks();
        core_ticks(phase);
        first_edge = core_cycle;
        fork
          begin
            repeat (2) pclk_tick();
            raw_access(1, base | 13'(crystal << 2), value, data, error, lost);
          end
          begin
            core_ticks(action_offset + offset);
            fall_edge = core_cycle;
            core_reset_fall();
            core_ticks(core_reset_cycles);
            core_reset_rise();
          end
        join
        if (fall_edge - (capture_cycle + 2) != offset)
          fail($sformatf("bench: core_rst_n fell %0d edges from the action edge, planned %0d",
                         fall_edge - (capture_cycle + 2), offset));
        phase_reached[(offset + 8) * common_core_cycles + common_phase(first_edge)] = 1;
        action_reached[(offset + 8) * common_core_cycles + common_phase(capture_cycle + 2)] = 1;
        access_after_core_reset();
        raw_access(0, ADDR_TABLE_A | 13'(crystal << 2), 32'h0, read_a, read_error, lost);
        if (read_error)
          fail("table read after a core reset ended with apb_slverr");
        raw_access(0, ADDR_TABLE_B | 13'(crystal << 2), 32'h0, read_b, read_error, lost);
        if (read_error)
          fail("table read after a core reset ended with apb_slverr");

        // either no word changed or exactly the written ones did
        read[0] = read_a;
        read[1] = read_b;
        changed = 0;
        for (int side = 0; side < 2; side++) begin
          if (kind == 1 - side) begin
            if (read[side] !== old[side])
              fail($sformatf("table write with core_rst_n at %0d changed the other table", offset));
          end else if (read[side] === value)
            changed++;
          else if (read[side] !== old[side])
            fail($sformatf("table write with core_rst_n at %0d reads %08h, neither old %08h nor new %08h",
                           offset, read[side], old[side], value));
        end
        taken = changed > 0;
        if (kind == 2 && changed == 1)
          fail($sformatf("write to both tables with core_rst_n at %0d changed one table only", offset));
        if (!error && !taken)
          fail($sformatf("table write answered with core_rst_n at %0d, but the word reads the old value", offset));
        if (offset <= -3 && (!error || taken))
          fail($sformatf("core_rst_n %0d edges before the action edge: the write %s", -offset,
                         error ? "took effect" : "was answered"));
        if (offset >= -2 && !taken)
          fail($sformatf("core_rst_n %0d edges from the action edge: the core acted, but the word was not written",
                         offset));
        if (error && taken)
          refused_taken++;
        if (kind != 1)
          table_a[crystal] = read_a;
        if (kind != 0)
          table_b[crystal] = read_b;
        pattern = {pattern, !error ? "a" : (taken ? "W" : "e")};
      end
      $display("reset_core: table write, core_rst_n from -8 to +4 edges of the action edge, phase %0d: %s",
               phase, pattern);
    end
    if (refused_taken == 0)
      fail("bench: no table write ended with apb_slverr after taking effect");

    // An action edge follows a pclk edge, so it takes only as many places in
    // the common period as pclk has edges there.
    phases = fewest_reached(phase_reached, 13);
    action_phases = fewest_reached(action_reached, 13);
    sweep_report($sformatf("reset_core table write sweep: 13 offsets x %0d phases, action edge on %0d phases",
                           phases, action_phases), phases, common_core_cycles);
    if (action_phases < (common_pclk_cycles < common_core_cycles ? common_pclk_cycles : common_core_cycles))
      fail($sformatf("bench: table write sweep, action edge on %0d phases, pclk has %0d edges in the common period",
                     action_phases, common_pclk_cycles));
  endtask

  // Two core resets of minimum length, one clk_core cycle apart, and a
  // register write issued in each pclk cycle around the gap, for each place of
  // the gap against pclk. No write can be acted on before the first reset, so
  // a write must read back only if it was answered. A refused write that
  // lasted over three pclk cycles was taken up while the APB side saw the gap.
  task automatic double_reset_sweep();
    logic [31:0] data, value, scale;
    bit error, lost, write_error, long_refusal;
    longint longest, length, gap_edge;
    int gap_captures, gaps;
    bit gap_reached [];
    string pattern;
    longest = 0;
    gap_captures = 0;
    gap_reached = new[14 * common_core_cycles];
    for (int phase = 0; phase < common_core_cycles; phase++) begin
      pattern = "";
      for (int lead = 2; lead < 16; lead++) begin
        value = 32'(16'h2000 + phase * 16 + lead);
        align_clocks();
        core_ticks(phase);
        fork
          begin
            core_reset_fall();
            core_ticks(core_reset_cycles);
            core_reset_rise();
            core_tick();
            gap_edge = core_cycle;
            core_reset_fall();
            core_ticks(core_reset_cycles);
            core_reset_rise();
          end
          begin
            repeat (lead) pclk_tick();
            raw_access(1, ADDR_RADIAL_SCALE, value, data, write_error, lost);
            length = transfer_end - transfer_start;
          end
        join
        gap_reached[(lead - 2) * common_core_cycles + common_phase(gap_edge)] = 1;
        if (length > longest)
          longest = length;
        if (length > 40)
          fail($sformatf("write around two core resets took %0d clk_core cycles", length));
        access_after_core_reset();
        raw_access(0, ADDR_RADIAL_SCALE, 32'h0, scale, error, lost);
        if (error)
          fail("read of RADIAL_SCALE after two core resets ended with apb_slverr");
        if (write_error && scale !== 32'h0)
          fail($sformatf("write ended with apb_slverr around two core resets, yet RADIAL_SCALE reads %08h", scale));
        if (!write_error && scale !== value)
          fail($sformatf("write answered around two core resets, yet RADIAL_SCALE reads %08h, not %08h", scale, value));
        radial_scale = scale[15:0];
        long_refusal = write_error && real'(length) * period_ns > 3.5 * PCLK_PERIOD;
        if (long_refusal)
          gap_captures++;
        pattern = {pattern, !write_error ? "a" : (long_refusal ? "E" : "e")};
      end
      $display("reset_core: write issued 2 to 15 pclk cycles into two core resets, gap phase %0d: %s", phase, pattern);
    end
    $display("reset_core: longest write around two core resets %0d clk_core cycles", longest);
    if (gap_captures == 0)
      fail("bench: no write was taken up by the APB side in the gap between the resets");
    gaps = fewest_reached(gap_reached, 14);
    sweep_report($sformatf("reset_core double reset sweep: 14 leads x %0d gap positions", gaps), gaps,
                 common_core_cycles);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit error, lost;
    bit used [BINS];
    logic [31:0] saved_value [BINS];
    byte saved_state [BINS];
    int zeroed_top, kept_bottom;
    start(SCANNER, 40);

    // in mid-traffic, at minimum length, with an access during it
    source_marker_percent = 2;
    source_random = 1;
    ingest(1);
    core_ticks(300);
    core_reset_fall();
    core_ticks(6);
    fork
      raw_access(1, ADDR_RADIAL_SCALE, 32'h1234, data, error, lost);
      core_ticks(core_reset_cycles - 6);
    join
    if (!error)
      fail("write during core_rst_n ended without apb_slverr");
    core_reset_rise();
    access_after_core_reset();
    check_reset_values();
    source_random = 0;
    source_quiet();
    calibrate('{16'd1592, 16'd0, 16'd128, 8'd4, 12'hF00});
    clear_bins();

    // a bin write in flight: the reset falls at each stage of the bank pipeline
    for (int n = 0; n < BINS; n++)
      used[n] = 0;
    for (int delay = WRITE_EDGE - 8; delay <= WRITE_EDGE + 2; delay++) begin
      logic [47:0] word;
      corners_t corners;
      bit clash;
      longint accepted;
      do begin
        word = geometry_event(CASE_ANY, delay % 3 == 0, 0);
        corners = event_corners(word, active);
        clash = corners.dropped;
        for (int k = 0; k < 8; k++)
          if (corners.kept[k] && used[corners.bin[k]])
            clash = 1;
      end while (clash);
      for (int k = 0; k < 8; k++)
        if (corners.kept[k])
          used[corners.bin[k]] = 1;
      ingest(1);
      accepted = last_accept_cycle;
      send(word);
      while (last_accept_cycle == accepted)
        core_tick();
      while (core_cycle < last_accept_cycle + delay)
        core_tick();
      core_reset(core_reset_cycles);
      calibrate('{16'd1592, 16'd0, 16'd128, 8'd4, 12'hF00});
    end

    // idle, over filled bins, one event on address 0 of every bank among them
    calibrate(SCANNER);
    source_marker_percent = 0;
    source_random = 1;
    ingest(1);
    core_ticks(1500);
    source_random = 0;
    send(geometry_event(CASE_ORIGIN, 0, 0));
    source_wait();
    ingest(0);
    source_quiet();
    core_reset(core_reset_cycles);

    // during a readout
    ready_bursts = 1;
    reg_write(ADDR_CTRL, CTRL_READOUT);
    while (readout_index < 3000)
      core_tick();
    core_reset(core_reset_cycles);
    ready_bursts = 0;
    ready_percent = 100;
    readout(0);

    // during a clear
    calibrate(SCANNER);
    source_random = 1;
    ingest(1);
    core_ticks(1500);
    ingest(0);
    source_quiet();
    for (int n = 0; n < BINS; n++) begin
      saved_value[n] = bin_value[n];
      saved_state[n] = bin_state[n];
    end
    reg_write(ADDR_CTRL, CTRL_CLEAR);
    core_ticks(300);
    core_reset(core_reset_cycles);
    readout(0);

    // the clear stops at one address in every bank
    zeroed_top = -1;
    kept_bottom = 1024;
    for (int n = 0; n < BINS; n++)
      if (saved_state[n] == KNOWN && saved_value[n] != 0) begin
        if (readout_word[n] == 0 && bank_address(n) > zeroed_top)
          zeroed_top = bank_address(n);
        if (readout_word[n] != 0 && bank_address(n) < kept_bottom)
          kept_bottom = bank_address(n);
      end
    if (zeroed_top >= kept_bottom)
      fail($sformatf("interrupted clear: address %0d cleared but address %0d kept", zeroed_top, kept_bottom));
    if (zeroed_top < 0 || kept_bottom >= 1024)
      fail("interrupted clear: no bin cleared or none kept");

    // cases from the handshake model
    table_write_sweep();
    double_reset_sweep();
    check_tables();
  endtask

  // TEST: APB RESET
  task automatic presetn_pulse(input int cycles);
    pclk_tick();
    presetn = 1'b0;
    repeat (cycles) pclk_tick();
    presetn = 1'b1;
  endtask

  // presetn alone leaves events flowing and a running readout sending
  task automatic presetn_pulse_checked(input int cycles);
    bit done = 0;
    int watched = 0;
    fork
      begin
        presetn_pulse(cycles);
        core_ticks(4);
        done = 1;
      end
      while (!done) begin
        @(core_sampled);
        watched++;
        if (sw_ingest && busy_state == IDLE && !(ev_valid && dut_ev_ready))
          fail("no event taken in a cycle of a presetn pulse, with CTRL.ingest 1 and ev_valid high");
        if (readout_expected && readout_index > 0 && readout_index < BINS - 16 && !dut_ro_valid)
          fail("ro_valid low during a presetn pulse in mid-readout");
      end
    join
    if (watched < cycles * 2)
      fail("bench: presetn pulse not watched");
  endtask

  // A write meets presetn in each pclk cycle of its transfer. The access that
  // follows is issued in the first pclk cycle after presetn rises.
  task automatic write_under_presetn(input int cycle_offset, input real extra_ns, input bit early_select,
                                     input logic [12:0] address, input logic [31:0] value,
                                     input logic [31:0] old);
    logic [31:0] data;
    bit error, lost, completed;
    pclk_tick();
    apb_begin(1, address, value);
    completed = 0;
    for (int k = 0; k < cycle_offset && !completed; k++) begin
      pclk_tick();
      completed = apb_completed;
    end
    #(extra_ns);
    presetn = 1'b0;
    if (!completed)
      completed = apb_completed;
    #0.1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    repeat (4) pclk_tick();
    if (early_select) begin
      apb_sel = 1'b1;
      apb_write = 1'b0;
      apb_addr = address;
    end
    pclk_tick();
    presetn = 1'b1;
    apb_begin(0, address, 32'h0);
    apb_finish(data, error, lost);
    if (error)
      fail($sformatf("access in the first pclk cycle after presetn ended with apb_slverr (offset %0d)",
                     cycle_offset));
    if (completed && data !== value)
      fail($sformatf("write completed before presetn, then reads %08h", data));
    if (data !== value && data !== old)
      fail($sformatf("write met presetn and reads %08h, neither %08h nor %08h", data, old, value));
    if (is_table(address)) begin
      if (data === value) begin
        table_a[address[10:2]] = data;
        table_b[address[10:2]] = data;
      end
    end else
      radial_scale = data[15:0];
  endtask

  task automatic test_reset_apb();
    start(SCANNER, 32);

    // events and a readout carry on through presetn
    source_valid_percent = 100;
    source_random = 1;
    ingest(1);
    core_ticks(200);
    presetn_pulse_checked(4);
    core_ticks(300);
    presetn_pulse_checked(7);
    reg_check(ADDR_CTRL, 32'h1, 32'hFFFFFFFF);
    reg_check(ADDR_STATUS, 32'h0, 32'h3);
    ingest(0);
    source_quiet();
    check_counters();
    ready_percent = 80;
    reg_write(ADDR_CTRL, CTRL_READOUT);
    core_ticks(1500);
    presetn_pulse_checked(4);
    core_ticks(40);
    presetn_pulse_checked(4);
    reg_check(ADDR_STATUS, 32'h3, 32'hF);
    readout_wait();
    ready_percent = 100;

    // presetn in each cycle of a transfer
    for (int offset = 0; offset < 12; offset++) begin
      write_under_presetn(offset, 0.0, 0, ADDR_RADIAL_SCALE, 32'(1000 + offset), {16'b0, radial_scale});
      write_under_presetn(offset, 11.0, 1, ADDR_RADIAL_SCALE, 32'(2000 + offset), {16'b0, radial_scale});
    end
    for (int offset = 0; offset < 12; offset += 2)
      write_under_presetn(offset, 5.0, 0, ADDR_TABLE_BOTH | 13'(crystal_pool[offset] << 2), 32'(offset),
                          table_a[crystal_pool[offset]]);
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
    check_tables();
    check_counters();
  endtask

  // TEST: BOTH RESETS
  bit traffic_stop = 0;

  task automatic random_transfers();
    logic [31:0] data;
    bit error, lost;
    logic [12:0] choices [6] = '{ADDR_ID, ADDR_STATUS, ADDR_RADIAL_SCALE, ADDR_CNT_ACCEPTED, ADDR_CTRL, 13'h00C};
    while (!traffic_stop) begin
      logic [12:0] address = choices[pick(0, 5)];
      bit write = address == ADDR_RADIAL_SCALE && chance(50);
      raw_access(write, address, arithmetic::next_random(test_stream), data, error, lost);
    end
  endtask

  task automatic both_resets(input int variant);
    case (variant)
      0: begin
        core_reset_fall();
        presetn = 1'b0;
        core_ticks(core_reset_cycles);
        presetn = 1'b1;
        core_reset_rise();
      end
      1: begin
        core_reset_fall();
        core_ticks(3);
        presetn = 1'b0;
        core_ticks(core_reset_cycles);
        core_reset_rise();
        pclk_tick();
        presetn = 1'b1;
      end
      2: begin
        pclk_tick();
        presetn = 1'b0;
        core_ticks(2);
        core_reset_fall();
        pclk_ticks_and_release();
        core_ticks(core_reset_cycles);
        core_reset_rise();
      end
      default: begin
        core_reset_fall();
        core_ticks(4);
        pclk_tick();
        presetn = 1'b0;
        repeat (4) pclk_tick();
        presetn = 1'b1;
        core_ticks(core_reset_cycles);
        core_reset_rise();
      end
    endcase
  endtask

  task automatic pclk_ticks_and_release();
    repeat (4) pclk_tick();
    presetn = 1'b1;
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    bit error, lost;
    int rounds, phases;
    longint fall_edge;
    bit fall_reached [];
    start(SCANNER, 32);

    // from random start states
    source_marker_percent = 1;
    for (int round = 0; round < 4; round++) begin
      bins_forget();
      source_random = 1;
      calibrate(SCANNER);
      ingest(1);
      if (round == 1) begin
        ingest(0);
        source_quiet();
        ready_percent = 70;
        reg_write(ADDR_CTRL, CTRL_READOUT);
      end
      if (round == 2)
        reg_write(ADDR_CTRL, CTRL_CLEAR | CTRL_INGEST);
      traffic_stop = 0;
      fork
        random_transfers();
        begin
          core_ticks(pick(100, 600));
          both_resets(round);
          traffic_stop = 1;
        end
      join
      if (apb_sel)
        fail("bench: transfer left open");
      access_after_core_reset();
      check_reset_values();
    end
    source_random = 0;
    source_quiet();
    ready_percent = 100;

    // a reset in each cycle of a transfer, for each reset. A common period
    // longer than the 26 delays takes further rounds, each starting the
    // transfer 26 edges later.
    rounds = (common_core_cycles + 25) / 26;
    fall_reached = new[3 * common_core_cycles];
    for (int kind = 0; kind < 3; kind++)
      for (int delay = 0; delay < 26 * rounds; delay++) begin
        logic [31:0] value = 32'(16'h100 + kind * 64 + delay % 26);
        logic [31:0] old;
        reg_write(ADDR_RADIAL_SCALE, 32'h55);
        old = 32'h55;
        align_clocks();
        core_ticks(delay - delay % 26);
        fork
          raw_access(1, ADDR_RADIAL_SCALE, value, data, error, lost);
          begin
            core_ticks(delay % 26);
            fall_edge = core_cycle;
            if (kind != 1)
              core_reset_fall();
            if (kind != 0)
              presetn = 1'b0;
            core_ticks(core_reset_cycles);
            if (kind != 1)
              core_reset_rise();
            if (kind != 0)
              presetn = 1'b1;
          end
        join
        access_after_core_reset();
        raw_access(0, ADDR_RADIAL_SCALE, 32'h0, data, error, lost);
        if (error)
          fail("read of RADIAL_SCALE after a reset ended with apb_slverr");
        if (kind != 1 && data !== 32'h0)
          fail($sformatf("RADIAL_SCALE reads %08h after core_rst_n", data));
        if (kind == 1 && data !== old && data !== value)
          fail($sformatf("RADIAL_SCALE reads %08h after presetn, neither %08h nor %08h", data, old, value));
        radial_scale = data[15:0];
        fall_reached[kind * common_core_cycles + common_phase(fall_edge)] = 1;
      end
    phases = fewest_reached(fall_reached, 3);
    sweep_report($sformatf("reset_both sweep: 3 resets x %0d delays, %0d phases", 26 * rounds, phases), phases,
                 common_core_cycles);

    // scan_mode while both resets are held. The model has no scan_mode, so
    // the ports are not compared from its rise until both resets have been
    // held again for their minimum length after it falls.
    source_random = 1;
    ingest(1);
    core_ticks(200);
    core_reset_fall();
    presetn = 1'b0;
    core_ticks(core_reset_cycles);
    compare_hold = 1;
    scan_mode = 1'b1;
    core_ticks(6);
    scan_mode = 1'b0;
    core_ticks(core_reset_cycles);
    compare_hold = 0;
    core_ticks(2);
    presetn = 1'b1;
    core_reset_rise();
    source_random = 0;
    access_after_core_reset();
    check_reset_values();
    clear_bins();
    check_tables();

    // the block works after all of it
    calibrate(SCANNER);
    load_tables(16);
    clear_bins();
    source_random = 1;
    ingest(1);
    core_ticks(300);
    ingest(0);
    source_quiet();
    readout(0);
    check_counters();
  endtask

  // TEST: RANDOM
  task automatic random_calibration();
    calibration_t calibration = SCANNER;
    calibration.radial_scale = 16'(pick(1200, 2400));
    calibration.axial_scale = 16'(pick(700, 1400));
    calibration.axial_offset = 16'(pick(600, 1200));
    calibration.ring_pitch = 8'(pick(3, 5));
    calibration.ring_offset = 12'(pick(-320, -192));
    calibrate(calibration);
  endtask

  task automatic random_operation();
    logic [31:0] data;
    logic [11:0] set [12];
    int choice = pick(0, 9);
    case (choice)
      0: reg_read(13'(pick(0, 31) * 4), data);
      1: reg_read(ADDR_STATUS, data);
      2: reg_write(ADDR_R00 + 13'(4 * pick(0, 11)), arithmetic::next_random(test_stream));
      3: begin
        source_markers_off = 1;
        core_ticks(2);
        reg_write(ADDR_CTRL, {28'b0, 1'b1, 2'b00, sw_ingest});
        source_markers_off = 0;
      end
      4: reg_write(ADDR_CNT_ACCEPTED + 13'(4 * pick(0, 3)), arithmetic::next_random(test_stream));
      5: reg_read((chance(50) ? ADDR_TABLE_A : ADDR_TABLE_B) | 13'(crystal_pool[pick(0, crystal_pool.size() - 1)] << 2),
                  data);
      6: write_error(ADDR_CTRL, CTRL_READOUT | CTRL_CLEAR | {31'b0, sw_ingest});
      7: begin
        motion(real'(pick(-8, 8)), real'(pick(-3, 3)), pick(-30, 30), pick(-30, 30), pick(-10, 10), set);
        if (arm_state == DISARMED)
          set_coefficients(set);
      end
      8: reg_read(ADDR_CNT_DROPPED, data);
      default: ingest(!sw_ingest);
    endcase
  endtask

  task automatic test_random();
    longint end_cycle;
    start(SCANNER, pick(24, 48));
    random_calibration();
    for (int frame = 0; frame < 2; frame++) begin
      end_cycle = core_cycle + 3500;
      source_valid_percent = pick(30, 100);
      source_delayed_percent = pick(0, 50);
      source_marker_percent = pick(0, 5);
      source_random = 1;
      ingest(1);
      while (core_cycle < end_cycle) begin
        random_operation();
        core_ticks(pick(0, 40));
        if (chance(3)) begin
          ingest(0);
          source_quiet();
          if (seed % 2 == 0 && chance(50)) begin
            core_reset(core_reset_cycles + pick(0, 20));
            random_calibration();
            clear_bins();
          end else if (chance(50)) begin
            presetn_pulse(pick(4, 9));
            random_calibration();
          end else
            clear_bins();
          source_random = 1;
          ingest(1);
        end
      end
      ingest(0);
      source_quiet();
      if (chance(50))
        ready_bursts = 1;
      else
        ready_percent = pick(60, 100);
      reg_write(ADDR_CTRL, CTRL_READOUT);
      core_ticks(pick(100, 3000));
      write_error(ADDR_CTRL, CTRL_CLEAR);
      reg_check(ADDR_STATUS, 32'h1, 32'h1);
      readout_wait();
      ready_bursts = 0;
      ready_percent = 100;
      check_counters();
      counters_clear();
    end
  endtask

  // MAIN
  bit test_go = 0;

  initial begin
    longint limit, core_ps, pclk_ps, common_divisor;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_sample_ns = 0.05 * period_ns;
    core_drive_ns = 0.2 * period_ns;

    // The clocks step by half periods rounded to 1 ps, so each period is
    // taken in ps as twice its rounded half.
    core_ps = 2 * longint'(period_ns * 500.0);
    pclk_ps = 2 * longint'(PCLK_PERIOD * 500.0);
    common_divisor = arithmetic::greatest_common_divisor(core_ps, pclk_ps);
    common_core_cycles = int'(pclk_ps / common_divisor);
    common_pclk_cycles = int'(core_ps / common_divisor);

    test_stream = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 20) ^ 64'(test_name.len());
    for (int k = 0; k < test_name.len(); k++)
      test_stream = (test_stream << 5) ^ (test_stream >> 59) ^ 64'(test_name[k]);
    event_stream = test_stream ^ 64'h5555AAAA3333CCCC;
    ready_stream = test_stream ^ 64'h0F0F0F0FF0F0F0F0;
    void'(arithmetic::next_random(test_stream));
    for (int n = 0; n < BINS; n++) begin
      bin_value[n] = 0;
      bin_other[n] = 0;
      bin_state[n] = FREE;
    end
    for (int k = 0; k < 512; k++) begin
      table_a_known[k] = 0;
      table_b_known[k] = 0;
      table_a[k] = 0;
      table_b[k] = 0;
    end
    core_reset_cycles = 16;
    while (real'(core_reset_cycles) * period_ns < 4.0 * PCLK_PERIOD)
      core_reset_cycles++;
    software_reset();

    // The reset sweeps and their alignment waits grow with the common period.
    case (test_name)
      "workload": limit = 80000;
      "bank_order": limit = 120000;
      "swap": limit = 200000;
      "reset_core": limit = 40000 + longint'(common_core_cycles) * (5000 + 50 * longint'(common_core_cycles));
      "reset_both": limit = 60000 * longint'((common_core_cycles + 25) / 26);
      default: limit = 60000;
    endcase

    // clocks, samplers and watchdog
    fork
      forever begin
        #(period_ns / 2.0) clk_core = 1'b1;
        #(period_ns / 2.0) clk_core = 1'b0;
      end
      begin
        #(PCLK_START);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD / 2.0) pclk = 1'b0;
          #(PCLK_PERIOD / 2.0);
        end
      end
      begin
        #(period_ns / 2.0 - core_sample_ns);
        forever begin
          core_sample();
          -> core_sampled;
          #(period_ns);
        end
      end
      begin
        #(PCLK_START + PCLK_PERIOD - pclk_sample_ns);
        forever begin
          pclk_sample();
          #(PCLK_PERIOD);
        end
      end
      begin
        #(real'(limit) * period_ns);
        fail($sformatf("watchdog: test %s ran past %0d clk_core cycles", test_name, limit));
      end
    join_none

    if (!(test_name inside {"workload", "bank_order", "geometry", "readout", "apb_errors", "swap", "reset_core",
                            "reset_apb", "reset_both", "random"}))
      fail($sformatf("unknown test %s", test_name));
    test_go = 1;
  end

  // one process a test keeps each one's code apart
  initial begin wait (test_go); if (test_name == "workload") begin test_workload(); pass(); end end
  initial begin wait (test_go); if (test_name == "bank_order") begin test_bank_order(); pass(); end end
  initial begin wait (test_go); if (test_name == "geometry") begin test_geometry(); pass(); end end
  initial begin wait (test_go); if (test_name == "readout") begin test_readout(); pass(); end end
  initial begin wait (test_go); if (test_name == "apb_errors") begin test_apb_errors(); pass(); end end
  initial begin wait (test_go); if (test_name == "swap") begin test_swap(); pass(); end end
  initial begin wait (test_go); if (test_name == "reset_core") begin test_reset_core(); pass(); end end
  initial begin wait (test_go); if (test_name == "reset_apb") begin test_reset_apb(); pass(); end end
  initial begin wait (test_go); if (test_name == "reset_both") begin test_reset_both(); pass(); end end
  initial begin wait (test_go); if (test_name == "random") begin test_random(); pass(); end end

endmodule
