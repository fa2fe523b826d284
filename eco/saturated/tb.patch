--- a/tb/lmh_tb.sv
+++ b/tb/lmh_tb.sv
@@ -3101,6 +3101,250 @@
     check_counters();
   endtask
 
+  // TEST: SATURATE
+  // Line 0 runs from crystal 500 of table A at (-100, -40) to 501 of table B at (100, -60) and folds to
+  // angular bin 31 with fraction 1. Line 1 runs from 502 at (-100, 50) to 503 at (100, 50) and lies in
+  // angular bin 0 with fraction 3. On a radial bin centre and a plane centre each event sends all but 0x100
+  // or 0x300 to one bin, and radial bins 30 and 31 with planes 6 and 7 give one such bin in every bank.
+  localparam int SATURATE_EDGE = WRITE_EDGE + 1;           // E(17+N), one edge after the floor flag
+  localparam int LIMIT_TARGET = 3;                         // bin 8191, the last of bank 7 and of the readout
+  localparam int READ_LEAD = 30;                           // cycles from the aligned start to the STATUS read
+  localparam int FIRST_DELAY = 12;                         // puts the first clamp near the read's action edge
+
+  calibration_t limit_calibration [8];
+  int limit_bin [8];
+  int limit_below [8];                                     // updates that take the bin just short of a clamp
+
+  function automatic int target_line(int target);
+    return target / 4;
+  endfunction
+
+  function automatic logic [47:0] limit_event(input int target);
+    return event_word(500 + 2 * target_line(target), 0, 501 + 2 * target_line(target), 0, 1'b0, 1'b0);
+  endfunction
+
+  function automatic logic [31:0] limit_entry(input int line, input bit side_b);
+    if (line == 0)
+      return side_b ? {4'h0, 12'(-60), 4'h0, 12'(100)} : {4'h0, 12'(-40), 4'h0, 12'(-100)};
+    return side_b ? {4'h0, 12'(50), 4'h0, 12'(100)} : {4'h0, 12'(50), 4'h0, 12'(-100)};
+  endfunction
+
+  function automatic logic [143:0] identity_set();
+    logic [143:0] identity;
+    for (int k = 0; k < 12; k++)
+      identity[12*k +: 12] = coefficient_reset(k);
+    return identity;
+  endfunction
+
+  // radial scale that puts the line at a radial position, with the axial offset given
+  function automatic calibration_t limit_scale(input int line, input int radial, input int fraction,
+                                               input int offset);
+    corners_t corners;
+    for (int scale = 1; scale < 65536; scale++) begin
+      calibration_t calibration = '{16'(scale), 16'd0, 16'(offset), 8'd0, 12'd0};
+      corners = arithmetic::corners_of(event_word(500 + 2 * line, 0, 501 + 2 * line, 0, 1'b0, 1'b0),
+                                       limit_entry(line, 0), limit_entry(line, 1), calibration, identity_set());
+      if (corners.radial == radial && corners.radial_fraction == fraction)
+        return calibration;
+    end
+    $display("BENCH FAIL bench: no radial scale puts line %0d at radial bin %0d, fraction %0d", line, radial,
+             fraction);
+    $finish;
+    return '0;
+  endfunction
+
+  // the eight targets, each with its own bank, from the tables as written
+  task automatic limit_targets();
+    int banks = 0;
+    for (int target = 0; target < 8; target++) begin
+      corners_t corners;
+      logic [31:0] weight = 0;
+      int line = target_line(target);
+      limit_calibration[target] = limit_scale(line, 30 + target % 2, 0, (6 + (target / 2) % 2) * 256);
+      corners = arithmetic::corners_of(limit_event(target), table_a[500 + 2 * line], table_b[501 + 2 * line],
+                                       limit_calibration[target], identity_set());
+      for (int k = 0; k < 8; k++)
+        if (corners.kept[k] && corners.value[k] > weight) begin
+          weight = corners.value[k];
+          limit_bin[target] = int'(corners.bin[k]);
+        end
+      for (int k = 0; k < 8; k++)
+        if (corners.kept[k] && int'(corners.bin[k]) != limit_bin[target] && corners.value[k] > 32'h300)
+          fail($sformatf("bench: limit event %0d gives %08h to bin %0d", target, corners.value[k], corners.bin[k]));
+      if (weight < 32'hF000)
+        fail($sformatf("bench: limit event %0d gives only %08h to bin %0d", target, weight, limit_bin[target]));
+      limit_below[target] = int'(32'h7FFFFFFF / weight);
+      banks |= 1 << bank_of(limit_bin[target]);
+    end
+    if (banks != 8'hFF || limit_bin[LIMIT_TARGET] != 8191)
+      fail("bench: the limit bins do not cover every bank, or bin 8191 is not one of them");
+  endtask
+
+  task automatic limit_fill(input int target, input int count);
+    ingest(0);
+    source_quiet();
+    calibrate(limit_calibration[target]);
+    ingest(1);
+    repeat (count) send(limit_event(target));
+    source_wait();
+  endtask
+
+  // One update that clamps, accepted while a STATUS read runs. The read returns the flag as it stood
+  // before its action edge, two clk_core edges after the first one that sees the request. drained rises
+  // at the same edge as the flag, once the update has left the E(16+N) register.
+  task automatic saturate_point(input int target, input int delay, output longint offset);
+    logic [31:0] status;
+    longint accepted = last_accept_cycle;
+    longint set_edge, action_edge;
+    bit expected;
+    align_clocks();
+    fork
+      begin
+        core_ticks(delay);
+        send(limit_event(target));
+      end
+      begin
+        core_ticks(READ_LEAD);
+        reg_read(ADDR_STATUS, status);
+      end
+    join
+    source_wait();
+    if (last_accept_cycle == accepted)
+      fail("bench: the clamping event was not taken");
+    set_edge = last_accept_cycle + SATURATE_EDGE;
+    action_edge = capture_cycle + 2;
+    offset = set_edge - action_edge;
+    expected = set_edge < action_edge;
+    if (status !== {27'b0, expected, 2'b0, expected, 1'b0})
+      fail($sformatf("clamp in bank %0d set at E%0d, STATUS read acting at E%0d: reads %08h, expected %08h",
+                     bank_of(limit_bin[target]), set_edge - last_accept_cycle, action_edge - last_accept_cycle,
+                     status, {27'b0, expected, 2'b0, expected, 1'b0}));
+    core_ticks(SATURATE_EDGE);
+    status_expect(32'h12, 32'hFFFFFFFF, $sformatf("after a clamped update in bank %0d", bank_of(limit_bin[target])));
+  endtask
+
+  task automatic test_saturate();
+    calibration_t exact;
+    corners_t corners;
+    logic [31:0] remainder;
+    int centre;
+    longint offset;
+    string pattern;
+    start('{16'd0, 16'd0, 16'd0, 8'd0, 12'd0}, 32);
+    for (int line = 0; line < 2; line++) begin
+      reg_write(ADDR_TABLE_A | 13'((500 + 2 * line) << 2), limit_entry(line, 0));
+      reg_write(ADDR_TABLE_B | 13'((501 + 2 * line) << 2), limit_entry(line, 1));
+    end
+    limit_targets();
+    status_expect(32'h2, 32'hFFFFFFFF, "after a clear");
+
+    // every limit bin one update short of a clamp
+    for (int target = 0; target < 8; target++)
+      limit_fill(target, limit_below[target]);
+    ingest(0);
+    source_quiet();
+    status_expect(32'h2, 32'hFFFFFFFF, "a bin in every bank one update short of the positive limit");
+
+    // the first clamp of bin 8191 finds the delay that puts the set edge on the action edge. Then in every
+    // bank, one clamp after each core reset, swept across the action edge of a STATUS read.
+    calibrate(limit_calibration[LIMIT_TARGET]);
+    ingest(1);
+    saturate_point(LIMIT_TARGET, FIRST_DELAY, offset);
+    centre = FIRST_DELAY - int'(offset);
+    for (int target = 0; target < 8; target++) begin
+      pattern = "";
+      for (int planned = 2; planned >= -2; planned--) begin
+        core_reset(core_reset_cycles);
+        status_expect(32'h2, 32'hFFFFFFFF, "a saturated frame, then core_rst_n");
+        calibrate(limit_calibration[target]);
+        ingest(1);
+        if (centre + planned < 0)
+          fail("bench: the clamp sweep starts before the read");
+        saturate_point(target, centre + planned, offset);
+        if (offset != planned)
+          fail($sformatf("bench: the clamp sweep reached offset %0d, planned %0d", offset, planned));
+        pattern = {pattern, planned < 0 ? "1" : "0"};
+      end
+      $display("saturate: bank %0d, STATUS[4] with the set edge 2 edges after to 2 before the action edge: %s",
+               bank_of(limit_bin[target]), pattern);
+    end
+
+    // sticky through presetn, then a readout whose last bins of banks 2, 3, 6 and 7 are at the limit
+    presetn_pulse(4);
+    status_expect(32'h12, 32'hFFFFFFFF, "a saturated frame, then presetn");
+    ingest(0);
+    source_quiet();
+    readout_read_point(0, 32'h13, "readout of a saturated frame");
+    for (int target = 0; target < 8; target++)
+      if (readout_word[limit_bin[target]] !== 32'h7FFFFFFF)
+        fail($sformatf("bin %0d reads %08h, expected 7FFFFFFF", limit_bin[target], readout_word[limit_bin[target]]));
+    status_expect(32'h2, 32'hFFFFFFFF, "after the readout of bins at the limit");
+    core_ticks(40);
+    status_expect(32'h2, 32'hFFFFFFFF, "40 cycles after the readout of bins at the limit");
+
+    // a saturating frame ending on a lone clamp, a clear, then a frame of prompt events that never clamps
+    limit_fill(LIMIT_TARGET, limit_below[LIMIT_TARGET] + 4);
+    send_gap(4);
+    send(limit_event(LIMIT_TARGET));
+    source_wait();
+    ingest(0);
+    source_quiet();
+    status_expect(32'h12, 32'hFFFFFFFF, "a saturating frame");
+    clear_bins();
+    status_expect(32'h2, 32'hFFFFFFFF, "after the clear of a saturating frame");
+    calibrate(SCANNER);
+    source_delayed_percent = 0;
+    source_marker_percent = 0;
+    source_random = 1;
+    ingest(1);
+    core_ticks(2000);
+    ingest(0);
+    source_quiet();
+    status_expect(32'h2, 32'hFFFFFFFF, "a frame of prompt events after the clear of a saturating frame");
+    readout_read_point(0, 32'h3, "readout of a frame of prompt events after a saturating frame");
+    status_expect(32'h2, 32'hFFFFFFFF, "after the readout of a frame of prompt events");
+
+    // bin 8191 taken exactly to the limit and given a zero weight there, then a readout with the flag clear.
+    // Radial fraction 47 on bin 30 and plane fraction 100 on plane 6 give bin 8191 a weight of 4681, and
+    // seven such updates add 0x7FFF.
+    limit_fill(LIMIT_TARGET, limit_below[LIMIT_TARGET]);
+    ingest(0);
+    source_quiet();
+    exact = limit_scale(0, 30, 47, 6 * 256 + 100);
+    calibrate(exact);
+    corners = event_corners(limit_event(LIMIT_TARGET), active);
+    remainder = 32'h7FFFFFFF - bin_value[8191];
+    if (!corners.kept[5] || int'(corners.bin[5]) != 8191 || corners.value[5] == 0
+        || remainder % corners.value[5] != 0)
+      fail($sformatf("bench: the fractional event gives %08h to bin %0d, which does not divide %08h",
+                     corners.value[5], corners.bin[5], remainder));
+    ingest(1);
+    repeat (remainder / corners.value[5]) send(limit_event(LIMIT_TARGET));
+    source_wait();
+    ingest(0);
+    source_quiet();
+    if (bin_state[8191] != KNOWN || bin_value[8191] !== 32'h7FFFFFFF)
+      fail("bench: bin 8191 is not predicted at exactly the limit");
+    status_expect(32'h2, 32'hFFFFFFFF, "a bin taken exactly to the positive limit");
+
+    // zero weight from line 0 on radial bin 30
+    calibrate(limit_calibration[LIMIT_TARGET - 1]);
+    corners = event_corners(limit_event(LIMIT_TARGET - 1), active);
+    if (!corners.kept[1] || int'(corners.bin[1]) != 8191 || corners.value[1] != 0)
+      fail("bench: the event on radial bin 30 does not give bin 8191 a zero weight");
+    ingest(1);
+    send(limit_event(LIMIT_TARGET - 1));
+    source_wait();
+    ingest(0);
+    source_quiet();
+    status_expect(32'h2, 32'hFFFFFFFF, "a zero weight on a bin at the limit");
+    readout_read_point(0, 32'h3, "readout of a bin at the limit with the flag clear");
+    if (readout_word[8191] !== 32'h7FFFFFFF)
+      fail($sformatf("bin 8191 reads %08h, expected 7FFFFFFF", readout_word[8191]));
+    status_expect(32'h2, 32'hFFFFFFFF, "after the readout of a bin at the limit with the flag clear");
+    check_counters();
+  endtask
+
   // MAIN
   bit test_go = 0;
 
@@ -3149,6 +3393,7 @@
       "swap": limit = 200000;
       "reset_core": limit = 40000 + longint'(common_core_cycles) * (5000 + 50 * longint'(common_core_cycles));
       "reset_both": limit = 60000 * longint'((common_core_cycles + 25) / 26);
+      "floor": limit = 450000;
       default: limit = 60000;
     endcase
 
@@ -3204,6 +3449,6 @@
   initial begin wait (test_go); if (test_name == "reset_apb") begin test_reset_apb(); pass(); end end
   initial begin wait (test_go); if (test_name == "reset_both") begin test_reset_both(); pass(); end end
   initial begin wait (test_go); if (test_name == "random") begin test_random(); pass(); end end
-  initial begin wait (test_go); if (test_name == "floor") begin test_floor(); pass(); end end
+  initial begin wait (test_go); if (test_name == "floor") begin test_floor(); test_saturate(); pass(); end end
 
 endmodule
