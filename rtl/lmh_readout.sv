// Readout of the bins in bin order with clear-on-read, output FIFO and the clear sweep.
module lmh_readout (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,        // one edge ahead of rst, for the ro_ port registers
  input  logic             scan_en,
  input  logic             readout_start,
  input  logic             clear_start,
  output logic             readout_done,
  output logic             clear_done,
  output logic [7:0]       read_request,
  output logic [9:0]       read_address,
  input  logic [7:0][31:0] read_data,        // bank read registers
  output logic             clearing,
  output logic [9:0]       clear_address,
  output logic             ro_valid,
  output logic [31:0]      ro_data,
  output logic             ro_last,
  input  logic             ro_ready
);

  logic [13:0] next_bin;
  logic [3:0]  space;                        // read credit
  logic        issue;
  logic        take;

  logic        issued_valid;
  logic [2:0]  issued_bank;
  logic        issued_last;
  logic        reading_valid;
  logic [2:0]  reading_bank;
  logic        reading_last;
  logic        loaded_valid;
  logic [2:0]  loaded_bank;
  logic        loaded_last;

  logic        selected_valid;
  logic [32:0] selected;                     // last flag, word
  logic        selected_clk;

  logic [32:0] storage [5];
  logic [4:0]  storage_clk;
  logic [2:0]  stored;
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic        head_free;
  logic        from_storage;
  logic        store;

  // READ ISSUE
  assign issue = ~next_bin[13] & (space != 4'd0);
  assign take = ro_valid & ro_ready;
  assign read_address = {next_bin[12:11], next_bin[9:6], next_bin[4:1]};

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_request[bank] = issue & ({next_bin[10], next_bin[5], next_bin[0]} == 3'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (readout_start) begin
      next_bin <= 14'd0;
    end else if (issue) begin
      next_bin <= next_bin + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      space <= 4'd0;
    end else if (readout_start) begin
      space <= 4'd6;
    end else begin
      space <= space - 4'(issue) + 4'(take);
    end
  end

  // BANK SELECT PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid <= 1'b0;
      reading_valid <= 1'b0;
      loaded_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
      reading_valid <= issued_valid;
      loaded_valid <= reading_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_bank <= {next_bin[10], next_bin[5], next_bin[0]};
    issued_last <= &next_bin[12:0];
    reading_bank <= issued_bank;
    reading_last <= issued_last;
    loaded_bank <= reading_bank;
    loaded_last <= reading_last;
  end

  // SELECT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= loaded_valid;
    end
  end

  lmh_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (loaded_valid),
    .scan_en   (scan_en),
    .gated_clk (selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    selected <= {loaded_last, read_data[loaded_bank]};
  end

  // OUTPUT FIFO
  // The head register drives the ro_ pins and the five stored words queue behind it.
  // Six words hold every read in flight, since a read reaches the FIFO five edges after its issue cycle.
  assign head_free = ~ro_valid | ro_ready;
  assign from_storage = head_free & (stored != 3'd0);
  assign store = selected_valid & ~(head_free & (stored == 3'd0));

  for (genvar entry = 0; entry < 5; entry++) begin : gen_storage
    lmh_clock_gate u_gate (
      .clk       (clk),
      .enable    (selected_valid & (write_pointer == 3'(entry))),
      .scan_en   (scan_en),
      .gated_clk (storage_clk[entry])
    );

    logic [32:0] word;

    always_ff @(posedge storage_clk[entry]) begin
      word <= selected;
    end

    assign storage[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= 3'd0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      stored <= stored + 3'(store) - 3'(from_storage);
      if (from_storage) begin
        read_pointer <= (read_pointer == 3'd4) ? 3'd0 : read_pointer + 3'd1;
      end
      if (store) begin
        write_pointer <= (write_pointer == 3'd4) ? 3'd0 : write_pointer + 3'd1;
      end
    end
  end

  // The head reads zero while it holds no word. It clears with ev_ready, one edge before the FIFO behind it.
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      ro_valid <= 1'b0;
      {ro_last, ro_data} <= 33'd0;
    end else if (head_free) begin
      if (from_storage) begin
        ro_valid <= 1'b1;
        {ro_last, ro_data} <= storage[read_pointer];
      end else if (selected_valid) begin
        ro_valid <= 1'b1;
        {ro_last, ro_data} <= selected;
      end else begin
        ro_valid <= 1'b0;
        {ro_last, ro_data} <= 33'd0;
      end
    end
  end

  // Registered, so that ro_ready reaches only the pop, the credit and this flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      readout_done <= 1'b0;
    end else begin
      readout_done <= ro_last & ro_ready;
    end
  end

  // CLEAR SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
    end else if (clear_start) begin
      clearing <= 1'b1;
    end else if (clear_done) begin
      clearing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_address <= 10'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 10'd1;
    end
  end

  assign clear_done = clearing & (&clear_address);

endmodule
