// List-mode sinogram histogrammer.
module lmh_top (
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
  output logic        apb_slverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic rst;
  logic rst_early;
  logic apb_rst;

  // APB CROSSING
  logic        request;
  logic [12:2] request_address;
  logic [31:0] request_wdata;
  logic        request_write;
  logic        acknowledge;
  logic [31:0] acknowledge_rdata;
  logic        acknowledge_error;

  // REGISTERS AND CONTROL
  logic         register_access;
  logic [31:0]  register_rdata;
  logic         register_error;
  logic         ingest;
  logic         ingest_next;
  logic         readout_command;
  logic         clear_command;
  logic         ready_next;
  logic         busy;
  logic         drained;
  logic         readout_start;
  logic         clear_start;
  logic         readout_done;
  logic         clear_done;
  logic [143:0] coeff;
  logic [7:0]   ring_pitch;
  logic [11:0]  ring_offset;
  logic [15:0]  radial_scale;
  logic [15:0]  axial_scale;
  logic [15:0]  axial_offset;

  // TABLE PORT
  logic        table_start;
  logic        table_write;
  logic [1:0]  table_sel;
  logic [8:0]  table_index;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata_a;
  logic [31:0] table_rdata_b;
  logic        lookup_busy;

  // EVENT PATH
  logic        accept;
  logic        accept_delayed;
  logic        accept_marker;
  logic        event_valid;
  logic [33:0] event_data;

  // The counters take the ingest register, one edge after acceptance, because the port's input delay
  // leaves too little of the cycle for a 32-bit count.
  assign accept = event_valid;
  assign accept_delayed = event_valid & event_data[32];
  assign accept_marker = event_valid & event_data[33];

  logic               upcoming_valid;
  logic               upcoming_marker;
  logic               lookup_valid;
  logic               lookup_marker;
  logic               lookup_delayed;
  logic signed [11:0] lookup_a_x;
  logic signed [11:0] lookup_a_y;
  logic signed [11:0] lookup_a_z;
  logic signed [11:0] lookup_b_x;
  logic signed [11:0] lookup_b_y;
  logic signed [11:0] lookup_b_z;

  logic               transform_valid;
  logic               transform_delayed;
  logic signed [14:0] transform_a_x;
  logic signed [14:0] transform_a_y;
  logic signed [14:0] transform_a_z;
  logic signed [14:0] transform_b_x;
  logic signed [14:0] transform_b_y;
  logic signed [14:0] transform_b_z;

  logic               lor_valid;
  logic               lor_delayed;
  logic signed [17:0] lor_dx;
  logic signed [17:0] lor_dy;
  logic signed [17:0] lor_ax;
  logic signed [17:0] lor_ay;
  logic signed [14:0] lor_zm;

  logic               cordic_valid;
  logic               cordic_delayed;
  logic signed [14:0] cordic_phi;
  logic signed [17:0] cordic_ay;
  logic signed [14:0] cordic_zm;

  logic               bin_valid;
  logic               bin_delayed;
  logic signed [18:0] radial_index;
  logic [7:0]         radial_fraction;
  logic [4:0]         angle_index;
  logic [7:0]         angle_fraction;
  logic signed [15:0] plane_index;
  logic [7:0]         plane_fraction;

  logic [7:0]         corner_valid;
  logic [7:0][4:0]    corner_r;
  logic [7:0][4:0]    corner_a;
  logic [7:0][2:0]    corner_p;
  logic [7:0][31:0]   corner_value;
  logic               event_delayed;
  logic               dropped;

  // BANKS AND READOUT
  logic [7:0]       bank_valid;
  logic [7:0]       bank_read;
  logic [7:0][9:0]  bank_address;
  logic [7:0][31:0] bank_value;
  logic [7:0]       bank_delayed;
  logic [7:0][31:0] bank_read_data;
  logic [7:0]       read_request;
  logic [9:0]       read_address;
  logic             clearing;
  logic [9:0]       clear_address;

  // PIPELINE OCCUPANCY
  logic ingest_busy;
  logic lookup_unit_busy;
  logic transform_busy;
  logic lor_busy;
  logic cordic_busy;
  logic bin_map_busy;
  logic weights_busy;
  logic crossbar_busy;
  logic [7:0] bank_busy;

  // Chains are stitched by the flow after placement.
  assign scan_out = '0;

  // RESETS
  lmh_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_reset_core (
    .clk(clk_core),
    .reset_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst(rst),
    .rst_early(rst_early)
  );

  lmh_reset_sync #(
    .ASYNC_ASSERT(1'b1)
  ) u_reset_apb (
    .clk(pclk),
    .reset_n(presetn),
    .scan_mode(scan_mode),
    .rst(apb_rst),
    .rst_early()
  );

  // APB
  lmh_apb_slave u_apb (
    .clk(pclk),
    .rst(apb_rst),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr[12:2]),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .core_rst(rst),
    .acknowledge(acknowledge),
    .core_rdata(acknowledge_rdata),
    .core_error(acknowledge_error),
    .request(request),
    .address(request_address),
    .wdata(request_wdata),
    .write(request_write)
  );

  lmh_core_cdc u_core_cdc (
    .clk(clk_core),
    .rst(rst),
    .request(request),
    .address(request_address),
    .wdata(request_wdata),
    .write(request_write),
    .acknowledge(acknowledge),
    .rdata(acknowledge_rdata),
    .error(acknowledge_error),
    .register_access(register_access),
    .register_rdata(register_rdata),
    .register_error(register_error),
    .ingest(ingest),
    .lookup_busy(lookup_busy),
    .table_start(table_start),
    .table_write(table_write),
    .table_sel(table_sel),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_rdata_a(table_rdata_a),
    .table_rdata_b(table_rdata_b)
  );

  // REGISTERS AND CONTROL
  lmh_regs u_regs (
    .clk(clk_core),
    .rst(rst),
    .access(register_access),
    .address(request_address[10:2]),
    .wdata(request_wdata[15:0]),
    .write(request_write),
    .rdata(register_rdata),
    .error(register_error),
    .busy(busy),
    .drained(drained),
    .ingest(ingest),
    .ingest_next(ingest_next),
    .readout_command(readout_command),
    .clear_command(clear_command),
    .accept(accept),
    .accept_delayed(accept_delayed),
    .accept_marker(accept_marker),
    .upcoming_valid(upcoming_valid),
    .upcoming_marker(upcoming_marker),
    .lookup_valid(lookup_valid),
    .lookup_marker(lookup_marker),
    .dropped(dropped),
    .coeff(coeff),
    .ring_pitch(ring_pitch),
    .ring_offset(ring_offset),
    .radial_scale(radial_scale),
    .axial_scale(axial_scale),
    .axial_offset(axial_offset)
  );

  lmh_control #(
    .UNITS(16)
  ) u_control (
    .clk(clk_core),
    .rst(rst),
    .rst_early(rst_early),
    .readout_command(readout_command),
    .clear_command(clear_command),
    .ingest_next(ingest_next),
    .unit_busy({bank_busy, crossbar_busy, weights_busy, bin_map_busy, cordic_busy, lor_busy,
                transform_busy, lookup_unit_busy, ingest_busy}),
    .dropped(dropped),
    .readout_done(readout_done),
    .clear_done(clear_done),
    .readout_start(readout_start),
    .clear_start(clear_start),
    .ready_next(ready_next),
    .busy(busy),
    .drained(drained)
  );

  // EVENT PATH
  lmh_ingest u_ingest (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .ev_valid(ev_valid),
    .ev_data(ev_data[33:0]),
    .ready_next(ready_next),
    .ev_ready(ev_ready),
    .event_valid(event_valid),
    .event_data(event_data),
    .busy(ingest_busy)
  );

  lmh_lookup u_lookup (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .event_valid(event_valid),
    .event_data(event_data),
    .ring_pitch(ring_pitch),
    .ring_offset(ring_offset),
    .table_start(table_start),
    .table_write(table_write),
    .table_sel(table_sel),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_rdata_a(table_rdata_a),
    .table_rdata_b(table_rdata_b),
    .upcoming_valid(upcoming_valid),
    .upcoming_marker(upcoming_marker),
    .lookup_valid(lookup_valid),
    .lookup_marker(lookup_marker),
    .lookup_delayed(lookup_delayed),
    .a_x(lookup_a_x),
    .a_y(lookup_a_y),
    .a_z(lookup_a_z),
    .b_x(lookup_b_x),
    .b_y(lookup_b_y),
    .b_z(lookup_b_z),
    .lookup_busy(lookup_busy),
    .busy(lookup_unit_busy)
  );

  // Both lanes carry the same valid and delayed flag, so lane A's serve the line stage.
  lmh_transform_lane u_transform_a (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(lookup_valid),
    .in_delayed(lookup_delayed),
    .in_x(lookup_a_x),
    .in_y(lookup_a_y),
    .in_z(lookup_a_z),
    .coeff(coeff),
    .out_valid(transform_valid),
    .out_delayed(transform_delayed),
    .out_x(transform_a_x),
    .out_y(transform_a_y),
    .out_z(transform_a_z),
    .busy(transform_busy)
  );

  lmh_transform_lane u_transform_b (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(lookup_valid),
    .in_delayed(lookup_delayed),
    .in_x(lookup_b_x),
    .in_y(lookup_b_y),
    .in_z(lookup_b_z),
    .coeff(coeff),
    .out_valid(),
    .out_delayed(),
    .out_x(transform_b_x),
    .out_y(transform_b_y),
    .out_z(transform_b_z),
    .busy()
  );

  lmh_lor u_lor (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(transform_valid),
    .in_delayed(transform_delayed),
    .a_x(transform_a_x),
    .a_y(transform_a_y),
    .a_z(transform_a_z),
    .b_x(transform_b_x),
    .b_y(transform_b_y),
    .b_z(transform_b_z),
    .out_valid(lor_valid),
    .out_delayed(lor_delayed),
    .dx(lor_dx),
    .dy(lor_dy),
    .ax(lor_ax),
    .ay(lor_ay),
    .zm(lor_zm),
    .busy(lor_busy)
  );

  lmh_cordic u_cordic (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(lor_valid),
    .in_delayed(lor_delayed),
    .in_x(lor_dx),
    .in_y(lor_dy),
    .in_ax(lor_ax),
    .in_ay(lor_ay),
    .in_zm(lor_zm),
    .out_valid(cordic_valid),
    .out_delayed(cordic_delayed),
    .out_phi(cordic_phi),
    .out_ay(cordic_ay),
    .out_zm(cordic_zm),
    .busy(cordic_busy)
  );

  lmh_bin_map u_bin_map (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(cordic_valid),
    .in_delayed(cordic_delayed),
    .phi(cordic_phi),
    .ay(cordic_ay),
    .zm(cordic_zm),
    .radial_scale(radial_scale),
    .axial_scale(axial_scale),
    .axial_offset(axial_offset),
    .out_valid(bin_valid),
    .out_delayed(bin_delayed),
    .radial_index(radial_index),
    .radial_fraction(radial_fraction),
    .angle_index(angle_index),
    .angle_fraction(angle_fraction),
    .plane_index(plane_index),
    .plane_fraction(plane_fraction),
    .busy(bin_map_busy)
  );

  lmh_weights u_weights (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(bin_valid),
    .in_delayed(bin_delayed),
    .radial_index(radial_index),
    .radial_fraction(radial_fraction),
    .angle_index(angle_index),
    .angle_fraction(angle_fraction),
    .plane_index(plane_index),
    .plane_fraction(plane_fraction),
    .corner_valid(corner_valid),
    .corner_r(corner_r),
    .corner_a(corner_a),
    .corner_p(corner_p),
    .corner_value(corner_value),
    .event_delayed(event_delayed),
    .dropped(dropped),
    .busy(weights_busy)
  );

  // ACCUMULATE
  lmh_crossbar u_crossbar (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .corner_valid(corner_valid),
    .corner_r(corner_r),
    .corner_a(corner_a),
    .corner_p(corner_p),
    .corner_value(corner_value),
    .event_delayed(event_delayed),
    .read_request(read_request),
    .read_address(read_address),
    .bank_valid(bank_valid),
    .bank_read(bank_read),
    .bank_address(bank_address),
    .bank_value(bank_value),
    .bank_delayed(bank_delayed),
    .busy(crossbar_busy)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    lmh_bank u_bank (
      .clk(clk_core),
      .rst(rst),
      .scan_en(scan_en),
      .update_valid(bank_valid[bank]),
      .read_valid(bank_read[bank]),
      .address(bank_address[bank]),
      .value(bank_value[bank]),
      .delayed(bank_delayed[bank]),
      .clearing(clearing),
      .clear_address(clear_address),
      .read_data(bank_read_data[bank]),
      .busy(bank_busy[bank])
    );
  end

  // READOUT
  lmh_readout u_readout (
    .clk(clk_core),
    .rst(rst),
    .rst_early(rst_early),
    .scan_en(scan_en),
    .readout_start(readout_start),
    .clear_start(clear_start),
    .readout_done(readout_done),
    .clear_done(clear_done),
    .read_request(read_request),
    .read_address(read_address),
    .read_data(bank_read_data),
    .clearing(clearing),
    .clear_address(clear_address),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .ro_last(ro_last),
    .ro_ready(ro_ready)
  );

endmodule
