// Cycle-accurate reference model of the list-mode histogrammer at its ports.
module lmh_model
  import lmh_pkg::CORDIC_ITERATIONS;
(
  input  logic        clk_core,
  input  logic        pclk,
  input  logic        core_rst_n,
  input  logic        presetn,
  input  logic        ev_valid,
  input  logic [47:0] ev_data,
  output logic        ev_ready,
  output logic        ro_valid,
  output logic [31:0] ro_data,
  output logic        ro_last,
  input  logic        ro_ready,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [12:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr
);

  // CHOICES WHERE THE BEHAVIOUR IS OPEN
  localparam bit WRITE_RETURNS_ZERO = 1'b1;           // apb_rdata after a write without error
  localparam bit REFUSED_TABLE_ACK_AT_ACTION = 1'b1;  // else three edges later, like a served one
  localparam bit STREAM_ZERO_WHEN_EMPTY = 1'b1;       // ro_data and ro_last while ro_valid is low
  localparam bit ARM_LOST_AT_SWAP = 1'b1;             // swap_arm written at the edge of a swap
  localparam bit APB_SYNCS_ON_RAW_RESET = 1'b0;       // else on the synchronized presetn

  // Edges at which the event path reads registers and tables
  localparam int N = CORDIC_ITERATIONS;
  localparam int STAGE_PITCH = 2;                     // RING_PITCH, table SRAM read
  localparam int STAGE_Z = 3;                         // RING_OFFSET
  localparam int STAGE_TRANSFORM = 4;                 // coefficient set, swap
  localparam int STAGE_SCALE = 8 + N;                 // RADIAL_SCALE, AXIAL_SCALE
  localparam int STAGE_INDEX = 9 + N;                 // AXIAL_OFFSET
  localparam int STAGE_DROP_FLAG = 12 + N;            // CNT_DROPPED counts at the next edge
  localparam int STAGE_WRITE = 15 + N;                // drives the bank write at E(16+N)
  localparam int STAGE_LAST = 16 + N;

  localparam logic [31:0] ID_VALUE = 32'h4C4D4801;
  localparam logic [143:0] IDENTITY_SET = 144'h000_000_000_400_000_000_000_400_000_000_000_400;

  localparam int ATAN [13] = '{4096, 2418, 1278, 649, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  // Register word addresses (apb_addr[12:2])
  localparam int WORD_ID = 0;
  localparam int WORD_CTRL = 1;
  localparam int WORD_STATUS = 2;
  localparam int WORD_R00 = 4;
  localparam int WORD_TZ = 15;
  localparam int WORD_RADIAL_SCALE = 16;
  localparam int WORD_AXIAL_SCALE = 17;
  localparam int WORD_AXIAL_OFFSET = 18;
  localparam int WORD_RING_PITCH = 19;
  localparam int WORD_RING_OFFSET = 20;
  localparam int WORD_CNT_ACCEPTED = 24;
  localparam int WORD_CNT_DELAYED = 25;
  localparam int WORD_CNT_DROPPED = 26;
  localparam int WORD_CNT_MARKER = 27;

  // ARITHMETIC

  function automatic int signed12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int ring_product(logic [6:0] ring, logic [7:0] pitch);
    return int'(ring) * int'(pitch);
  endfunction

  function automatic int ring_z(int product, logic [11:0] offset);
    logic [11:0] sum;
    sum = 12'(product + signed12(offset));
    return signed12(sum);
  endfunction

  // One output axis of the motion transform
  function automatic int transform_axis(int r0, int r1, int r2, int t, int x, int y, int z);
    return ((r0*x + r1*y + r2*z + 512) >>> 10) + t;
  endfunction

  // Line of response and CORDIC vectoring
  function automatic void line_of_response(input int xa, input int ya, input int za,
                                           input int xb, input int yb, input int zb,
                                           output int phi, output int radial, output int zm);
    int dx;
    int dy;
    int x;
    int y;
    int ax;
    int ay;
    int x_next;
    int y_next;
    int ax_next;
    int ay_next;

    dx = xb - xa;
    dy = yb - ya;
    if (dx < 0) begin
      dx = -dx;
      dy = -dy;
    end
    zm = (za + zb) >>> 1;

    x = dx;
    y = dy;
    ax = xa;
    ay = ya;
    phi = 0;
    for (int i = 0; i < N; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        ax_next = ax + (ay >>> i);
        ay_next = ay - (ax >>> i);
        phi = phi + ATAN[i];
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        ax_next = ax - (ay >>> i);
        ay_next = ay + (ax >>> i);
        phi = phi - ATAN[i];
      end
      x = x_next;
      y = y_next;
      ax = ax_next;
      ay = ay_next;
    end
    radial = ay;
  endfunction

  function automatic int clamp_add(int bin, int value);
    longint sum;
    sum = longint'(bin) + longint'(value);
    if (sum > 64'sd2147483647)
      return 32'sh7FFFFFFF;
    if (sum < -64'sd2147483648)
      return 32'sh80000000;
    return int'(sum);
  endfunction

  // Indices, fractions and the eight corners of one event
  function automatic void corners(input longint radial_product, input longint axial_product, input int theta,
                                  input logic delayed, input logic [15:0] offset,
                                  output logic [7:0] keep, output logic [7:0][12:0] bin,
                                  output logic [7:0][31:0] value);
    longint rpos;
    longint ppos;
    int r;
    int a;
    int p;
    int weight_r [2];
    int weight_a [2];
    int weight_p [2];
    int weight [8];
    int sum;
    int rc;
    int ac;
    int pc;

    rpos = (radial_product >>> 8) + 3968;
    ppos = (axial_product >>> 8) + longint'($signed(offset));
    r = int'(rpos >>> 8);
    p = int'(ppos >>> 8);
    a = (theta >> 9) & 31;
    weight_r[1] = int'(rpos & 255);
    weight_a[1] = (theta >> 1) & 255;
    weight_p[1] = int'(ppos & 255);
    weight_r[0] = 256 - weight_r[1];
    weight_a[0] = 256 - weight_a[1];
    weight_p[0] = 256 - weight_p[1];

    // Corner (i, j, k) is number i + 2j + 4k
    sum = 0;
    for (int corner = 1; corner < 8; corner++) begin
      weight[corner] = (weight_r[corner & 1] * weight_a[(corner >> 1) & 1] * weight_p[corner >> 2]) >> 8;
      sum = sum + weight[corner];
    end
    weight[0] = 32'h10000 - sum;

    for (int corner = 0; corner < 8; corner++) begin
      rc = r + (corner & 1);
      ac = a + ((corner >> 1) & 1);
      pc = p + (corner >> 2);
      keep[corner] = rc >= 0 && rc <= 31 && pc >= 0 && pc <= 7;
      if (ac == 32) begin
        ac = 0;
        rc = 31 - rc;
      end
      bin[corner] = 13'(pc*1024 + ac*32 + rc);
      value[corner] = delayed ? -weight[corner] : weight[corner];
    end
  endfunction

  // Bin number n = p*1024 + a*32 + r
  function automatic logic [2:0] bank_of(logic [12:0] bin);
    return {bin[10], bin[5], bin[0]};
  endfunction

  function automatic logic [9:0] address_of(logic [12:0] bin);
    return {bin[12:11], bin[9:6], bin[4:1]};
  endfunction

  // EVENT PIPELINE
  // An event keeps one slot of a ring from E0 to E(16+N), so the slot of stage s is the one written s edges
  // ago. Only the stages that read registers or memories do work on it.
  localparam int SLOTS = 32;

  typedef struct {
    logic [33:0]      word;
    int               product_a;      // ring times pitch
    int               product_b;
    logic [31:0]      entry_a;        // table words
    logic [31:0]      entry_b;
    int               za;
    int               zb;
    int               phi;            // CORDIC results
    int               radial;
    int               zm;
    int               theta;          // folded angle
    longint           radial_product;
    longint           axial_product;
    logic [7:0]       corner_keep;
    logic [7:0][12:0] corner_bin;
    logic [7:0][31:0] corner_value;
  } event_t;

  logic [STAGE_LAST:0] stage_valid;
  event_t              slot [SLOTS];
  logic [4:0]          newest;

  // STORAGE
  logic [31:0] table_a [512];
  logic [31:0] table_b [512];
  int          bank_memory [8][1024];

  // CORE STATE
  typedef enum logic [1:0] {IDLE, DRAIN, READOUT, CLEAR} command_t;

  logic         reset_meta;
  logic         reset_early;
  logic         core_reset;

  logic         ctrl_ingest;
  logic         armed;
  logic [143:0] shadow_set;
  logic [143:0] active_set;
  logic [15:0]  radial_scale;
  logic [15:0]  axial_scale;
  logic [15:0]  axial_offset;
  logic [7:0]   ring_pitch;
  logic [11:0]  ring_offset;
  logic [31:0]  count_accepted;
  logic [31:0]  count_delayed;
  logic [31:0]  count_dropped;
  logic [31:0]  count_marker;

  command_t     command_state;
  logic         command_clear;
  logic [13:0]  read_next;            // n, 0 to 8192
  logic [3:0]   space;
  logic         last_taken;            // the word of bin 8191 was taken at the previous edge
  logic [9:0]   clear_address;

  logic [3:0]        read_valid;     // address, SRAM, read register, select register
  logic [3:0][12:0]  read_bin;
  logic [3:1][31:0]  read_word;

  logic [31:0]  fifo_word [8];
  logic         fifo_last [8];
  logic [2:0]   fifo_head;
  logic [3:0]   fifo_count;

  logic [1:0]   request_sync;
  logic         request_seen_low;
  logic         ack;
  logic [1:0]   table_pending;        // edges since the action edge of a table access
  logic         table_write;
  logic [1:0]   table_select;         // bit 0 table A, bit 1 table B
  logic [8:0]   table_index;
  logic [31:0]  table_wdata;
  logic [31:0]  table_word;
  logic [31:0]  cross_rdata;
  logic         cross_error;

  // APB STATE
  typedef enum logic [1:0] {APB_WAIT, APB_IDLE, APB_REQUEST, APB_DONE} apb_state_t;

  logic [1:0]   preset_sync;
  logic         apb_reset_n;
  logic         sync_reset_n;
  logic [1:0]   ack_sync;
  logic [1:0]   core_reset_sync;
  apb_state_t   apb_state;
  logic         request;
  logic [12:0]  capture_addr;
  logic [31:0]  capture_wdata;
  logic         capture_write;

  // READOUT STREAM
  logic stream_valid;

  assign stream_valid = fifo_count != 0 && !core_reset;
  assign ro_valid = stream_valid;
  assign ro_data = (stream_valid || !STREAM_ZERO_WHEN_EMPTY) ? fifo_word[fifo_head] : 32'h0;
  assign ro_last = (stream_valid || !STREAM_ZERO_WHEN_EMPTY) ? fifo_last[fifo_head] : 1'b0;

  // CORE DOMAIN
  always_ff @(posedge clk_core) begin
    logic [4:0]   index;
    logic [143:0] set;
    int           c [12];
    int           x;
    int           y;
    int           xa;
    int           ya;
    int           xb;
    int           yb;
    int           s;
    logic        drained;
    logic        busy;
    logic        accept;
    logic        swap;
    logic        taken;
    logic        issue;
    logic        act;
    logic        table_access;
    logic        register_access;
    int          word;
    logic [31:0] read_value;
    logic        error;
    logic        write_ok;
    logic        command_start;
    logic        arm_write;
    logic [2:0]  bank;
    logic [9:0]  address;
    logic [2:0]  tail;
    command_t    state_next;
    logic        ingest_next;

    // Reset synchronizer
    reset_meta <= !core_rst_n;
    reset_early <= reset_meta;
    core_reset <= reset_early;

    // Conditions before the edge
    drained = stage_valid == '0;
    busy = command_state != IDLE;
    accept = ev_valid && ev_ready;
    swap = stage_valid[STAGE_TRANSFORM - 1] && slot[newest - 5'(STAGE_TRANSFORM - 1)].word[33] && armed;
    taken = stream_valid && ro_ready;
    issue = command_state == READOUT && read_next < 8192 && space != 0;
    act = request_sync[1] && !ack && table_pending == 0 && request_seen_low;
    table_access = act && capture_addr[12:11] != 2'b00;
    register_access = act && capture_addr[12:11] == 2'b00;

    // Lookup and ring to z
    if (stage_valid[STAGE_PITCH - 1]) begin
      index = newest - 5'(STAGE_PITCH - 1);
      slot[index].product_a = ring_product(slot[index].word[15:9], ring_pitch);
      slot[index].product_b = ring_product(slot[index].word[31:25], ring_pitch);
      slot[index].entry_a = table_a[slot[index].word[8:0]];
      slot[index].entry_b = table_b[slot[index].word[24:16]];
    end

    if (stage_valid[STAGE_Z - 1]) begin
      index = newest - 5'(STAGE_Z - 1);
      slot[index].za = ring_z(slot[index].product_a, ring_offset);
      slot[index].zb = ring_z(slot[index].product_b, ring_offset);
    end

    // Transform, line of response and CORDIC, which read no register after E4
    if (stage_valid[STAGE_TRANSFORM - 1]) begin
      index = newest - 5'(STAGE_TRANSFORM - 1);
      set = swap ? shadow_set : active_set;
      for (int i = 0; i < 12; i++)
        c[i] = signed12(set[i*12 +: 12]);

      x = signed12(slot[index].entry_a[11:0]);
      y = signed12(slot[index].entry_a[27:16]);
      xa = transform_axis(c[0], c[1], c[2], c[9], x, y, slot[index].za);
      ya = transform_axis(c[3], c[4], c[5], c[10], x, y, slot[index].za);
      slot[index].za = transform_axis(c[6], c[7], c[8], c[11], x, y, slot[index].za);

      x = signed12(slot[index].entry_b[11:0]);
      y = signed12(slot[index].entry_b[27:16]);
      xb = transform_axis(c[0], c[1], c[2], c[9], x, y, slot[index].zb);
      yb = transform_axis(c[3], c[4], c[5], c[10], x, y, slot[index].zb);
      slot[index].zb = transform_axis(c[6], c[7], c[8], c[11], x, y, slot[index].zb);

      line_of_response(xa, ya, slot[index].za, xb, yb, slot[index].zb, slot[index].phi, slot[index].radial, slot[index].zm);
    end

    // Bin map
    if (stage_valid[STAGE_SCALE - 1]) begin
      index = newest - 5'(STAGE_SCALE - 1);
      if (slot[index].phi < 0) begin
        slot[index].theta = slot[index].phi + 16384;
        s = -slot[index].radial;
      end else begin
        slot[index].theta = slot[index].phi;
        s = slot[index].radial;
      end
      slot[index].radial_product = longint'(s) * longint'(radial_scale);
      slot[index].axial_product = longint'(slot[index].zm) * longint'(axial_scale);
    end

    // Indices and weights
    if (stage_valid[STAGE_INDEX - 1]) begin
      index = newest - 5'(STAGE_INDEX - 1);
      corners(slot[index].radial_product, slot[index].axial_product, slot[index].theta, slot[index].word[32],
              axial_offset, slot[index].corner_keep, slot[index].corner_bin, slot[index].corner_value);
    end

    // SRAM OPERATIONS
    // The SRAM pins are driven by registers loaded before this edge, so these operations also happen at
    // the edge at which the core reset first acts. Reads go first.
    if (read_valid[0])
      read_word[1] <= bank_memory[bank_of(read_bin[0])][address_of(read_bin[0])];

    index = newest - 5'(STAGE_WRITE);
    if (stage_valid[STAGE_WRITE])
      for (int corner = 0; corner < 8; corner++)
        if (slot[index].corner_keep[corner]) begin
          bank = bank_of(slot[index].corner_bin[corner]);
          address = address_of(slot[index].corner_bin[corner]);
          bank_memory[bank][address] = clamp_add(bank_memory[bank][address], slot[index].corner_value[corner]);
        end

    if (read_valid[1])
      bank_memory[bank_of(read_bin[1])][address_of(read_bin[1])] = 0;

    if (command_state == CLEAR)
      for (int b = 0; b < 8; b++)
        bank_memory[b][clear_address] = 0;

    if (table_pending == 2'd1 && table_write) begin
      if (table_select[0])
        table_a[table_index] = table_wdata;
      if (table_select[1])
        table_b[table_index] = table_wdata;
    end else if (table_pending == 2'd1) begin
      table_word <= table_select[0] ? table_a[table_index] : table_b[table_index];
    end

    if (core_reset) begin
      ctrl_ingest <= 1'b0;
      armed <= 1'b0;
      shadow_set <= IDENTITY_SET;
      active_set <= IDENTITY_SET;
      radial_scale <= '0;
      axial_scale <= '0;
      axial_offset <= '0;
      ring_pitch <= '0;
      ring_offset <= '0;
      count_accepted <= '0;
      count_delayed <= '0;
      count_dropped <= '0;
      count_marker <= '0;

      command_state <= IDLE;
      command_clear <= 1'b0;
      read_next <= '0;
      space <= '0;
      last_taken <= 1'b0;
      clear_address <= '0;
      read_valid <= '0;
      fifo_head <= '0;
      fifo_count <= '0;

      request_sync <= '0;
      request_seen_low <= 1'b0;
      ack <= 1'b0;
      table_pending <= '0;
      ev_ready <= 1'b0;
    end else begin
      // REGISTERS
      // Register access at the action edge
      word = int'(capture_addr[10:2]);
      read_value = '0;
      error = 1'b0;
      if (word == WORD_ID) begin
        read_value = ID_VALUE;
        error = capture_write;
      end else if (word == WORD_CTRL) begin
        read_value = {31'b0, ctrl_ingest};
        error = capture_write && (capture_wdata[1] || capture_wdata[2]) && (busy || (capture_wdata[1] && capture_wdata[2]));
      end else if (word == WORD_STATUS) begin
        read_value = {29'b0, armed, drained, busy};
        error = capture_write;
      end else if (word >= WORD_R00 && word <= WORD_TZ) begin
        read_value = {20'b0, shadow_set[(word - WORD_R00)*12 +: 12]};
        error = capture_write && armed;
      end else if (word == WORD_RADIAL_SCALE) begin
        read_value = {16'b0, radial_scale};
      end else if (word == WORD_AXIAL_SCALE) begin
        read_value = {16'b0, axial_scale};
      end else if (word == WORD_AXIAL_OFFSET) begin
        read_value = {16'b0, axial_offset};
      end else if (word == WORD_RING_PITCH) begin
        read_value = {24'b0, ring_pitch};
      end else if (word == WORD_RING_OFFSET) begin
        read_value = {20'b0, ring_offset};
      end else if (word == WORD_CNT_ACCEPTED) begin
        read_value = count_accepted;
      end else if (word == WORD_CNT_DELAYED) begin
        read_value = count_delayed;
      end else if (word == WORD_CNT_DROPPED) begin
        read_value = count_dropped;
      end else if (word == WORD_CNT_MARKER) begin
        read_value = count_marker;
      end else begin
        error = 1'b1;
      end
      write_ok = register_access && capture_write && !error;
      command_start = write_ok && word == WORD_CTRL && (capture_wdata[1] || capture_wdata[2]);
      arm_write = write_ok && word == WORD_CTRL && capture_wdata[3];

      if (write_ok && word == WORD_CTRL)
        ctrl_ingest <= capture_wdata[0];
      if (write_ok && word >= WORD_R00 && word <= WORD_TZ)
        shadow_set[(word - WORD_R00)*12 +: 12] <= capture_wdata[11:0];
      if (write_ok && word == WORD_RADIAL_SCALE)
        radial_scale <= capture_wdata[15:0];
      if (write_ok && word == WORD_AXIAL_SCALE)
        axial_scale <= capture_wdata[15:0];
      if (write_ok && word == WORD_AXIAL_OFFSET)
        axial_offset <= capture_wdata[15:0];
      if (write_ok && word == WORD_RING_PITCH)
        ring_pitch <= capture_wdata[7:0];
      if (write_ok && word == WORD_RING_OFFSET)
        ring_offset <= capture_wdata[11:0];

      // Swap at E4
      if (swap)
        active_set <= shadow_set;
      if (swap && (ARM_LOST_AT_SWAP || !arm_write))
        armed <= 1'b0;
      else if (arm_write)
        armed <= 1'b1;

      // Counters, one edge after acceptance; a write at the edge of an increment wins
      if (write_ok && word == WORD_CNT_ACCEPTED)
        count_accepted <= '0;
      else
        count_accepted <= count_accepted + 32'(stage_valid[0]);
      if (write_ok && word == WORD_CNT_DELAYED)
        count_delayed <= '0;
      else
        count_delayed <= count_delayed + 32'(stage_valid[0] && slot[newest].word[32]);
      if (write_ok && word == WORD_CNT_MARKER)
        count_marker <= '0;
      else
        count_marker <= count_marker + 32'(stage_valid[0] && slot[newest].word[33]);
      if (write_ok && word == WORD_CNT_DROPPED)
        count_dropped <= '0;
      else
        count_dropped <= count_dropped + 32'(stage_valid[STAGE_DROP_FLAG] && slot[newest - 5'(STAGE_DROP_FLAG)].corner_keep == 8'h00);

      // COMMAND SEQUENCE
      state_next = command_state;
      case (command_state)
        IDLE: begin
          if (command_start) begin
            state_next = DRAIN;
            command_clear <= capture_wdata[2];
          end
        end
        DRAIN: begin
          if (drained && command_clear) begin
            state_next = CLEAR;
            clear_address <= '0;
          end else if (drained) begin
            state_next = READOUT;
            read_next <= '0;
            space <= 4'd6;
          end
        end
        READOUT: begin
          if (issue)
            read_next <= read_next + 14'd1;
          space <= space - 4'(issue) + 4'(taken);
          if (last_taken)
            state_next = IDLE;
        end
        CLEAR: begin
          clear_address <= clear_address + 10'd1;
          if (clear_address == 10'd1023)
            state_next = IDLE;
        end
      endcase
      command_state <= state_next;
      last_taken <= taken && ro_last;

      ingest_next = (write_ok && word == WORD_CTRL) ? capture_wdata[0] : ctrl_ingest;
      ev_ready <= ingest_next && state_next == IDLE && !reset_early;

      // READOUT
      read_valid <= {read_valid[2:0], issue};
      read_bin <= {read_bin[2:0], read_next[12:0]};
      read_word[2] <= read_word[1];
      read_word[3] <= read_word[2];

      tail = fifo_head + fifo_count[2:0];
      if (read_valid[3]) begin
        fifo_word[tail] <= read_word[3];
        fifo_last[tail] <= read_bin[3] == 13'd8191;
      end
      if (taken)
        fifo_head <= fifo_head + 3'd1;
      fifo_count <= fifo_count + 4'(read_valid[3]) - 4'(taken);

      // CROSSING, CORE SIDE
      request_sync <= {request_sync[0], request};
      if (!request_sync[1])
        request_seen_low <= 1'b1;

      if (register_access) begin
        ack <= 1'b1;
        cross_error <= error;
        cross_rdata <= (error || (capture_write && WRITE_RETURNS_ZERO)) ? 32'h0 : read_value;
      end else if (table_access && (ctrl_ingest || stage_valid[0] || stage_valid[1])) begin
        if (REFUSED_TABLE_ACK_AT_ACTION)
          ack <= 1'b1;
        else
          table_pending <= 2'd1;
        table_write <= 1'b0;
        table_select <= 2'b00;
        cross_error <= 1'b1;
        cross_rdata <= 32'h0;
      end else if (table_access) begin
        table_pending <= 2'd1;
        table_write <= capture_write;
        table_select <= capture_write ? capture_addr[12:11] : (capture_addr[11] ? 2'b01 : 2'b10);
        table_index <= capture_addr[10:2];
        table_wdata <= capture_wdata;
      end else if (table_pending == 2'd3) begin
        table_pending <= 2'd0;
        ack <= 1'b1;
        if (table_select != 2'b00) begin
          cross_error <= 1'b0;
          cross_rdata <= (table_write && WRITE_RETURNS_ZERO) ? 32'h0 : table_word;
        end
      end else if (table_pending != 2'd0) begin
        table_pending <= table_pending + 2'd1;
      end else if (ack && !request_sync[1]) begin
        ack <= 1'b0;
      end
    end

    // Event accepted at this edge
    stage_valid <= core_reset ? '0 : {stage_valid[STAGE_LAST - 1:0], accept};
    newest = newest + 5'd1;
    slot[newest].word = ev_data[33:0];
  end

  // APB DOMAIN
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      preset_sync <= 2'b00;
    else
      preset_sync <= {preset_sync[0], 1'b1};
  end

  assign apb_reset_n = preset_sync[1];
  assign sync_reset_n = APB_SYNCS_ON_RAW_RESET ? presetn : apb_reset_n;

  always_ff @(posedge pclk or negedge sync_reset_n) begin
    if (!sync_reset_n) begin
      ack_sync <= 2'b11;
      core_reset_sync <= 2'b11;
    end else begin
      ack_sync <= {ack_sync[0], ack};
      core_reset_sync <= {core_reset_sync[0], core_reset};
    end
  end

  always_ff @(posedge pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      apb_state <= APB_WAIT;
      request <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      case (apb_state)
        APB_WAIT: begin
          if (!ack_sync[1])
            apb_state <= APB_IDLE;
        end
        APB_IDLE: begin
          if (apb_sel && apb_enable && core_reset_sync[1]) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata <= '0;
            apb_state <= APB_DONE;
          end else if (apb_sel && apb_enable) begin
            request <= 1'b1;
            apb_state <= APB_REQUEST;
          end
        end
        APB_REQUEST: begin
          if (core_reset_sync[1]) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata <= '0;
            request <= 1'b0;
            apb_state <= APB_DONE;
          end else if (ack_sync[1]) begin
            apb_ready <= 1'b1;
            apb_slverr <= cross_error;
            apb_rdata <= cross_rdata;
            request <= 1'b0;
            apb_state <= APB_DONE;
          end
        end
        APB_DONE: begin
          apb_ready <= 1'b0;
          apb_state <= APB_WAIT;
        end
      endcase
    end
  end

  // Transfer capture, without reset
  always_ff @(posedge pclk) begin
    if (apb_reset_n && apb_state == APB_IDLE && apb_sel && apb_enable && !core_reset_sync[1]) begin
      capture_addr <= apb_addr;
      capture_wdata <= apb_wdata;
      capture_write <= apb_write;
    end
  end

endmodule
