--- a/tb/lmh_tb.sv
+++ b/tb/lmh_tb.sv
@@ -196,6 +196,16 @@
       return 32'(sum);
     endfunction
 
+    // A delayed update is the only negative one and no bin of this revision is negative, so the sign of
+    // the value stands for the delayed flag.
+    static function automatic bit floors(input logic [31:0] bin_value, input logic [31:0] value);
+      return $signed(value) < 0 && $signed(saturate_add(bin_value, value)) < 0;
+    endfunction
+
+    static function automatic logic [31:0] floor_add(input logic [31:0] bin_value, input logic [31:0] value);
+      return floors(bin_value, value) ? 32'h0 : saturate_add(bin_value, value);
+    endfunction
+
     static function automatic corners_t corners_of(input logic [47:0] word, input logic [31:0] entry_a,
                                             input logic [31:0] entry_b, input calibration_t calibration,
                                             input logic [143:0] coefficient);
@@ -437,6 +447,11 @@
   bit table_a_known [512];
   bit table_b_known [512];
 
+  // STATUS.floored as the scoreboard sees it, and the cycle of its last change
+  bit floor_flag = 0;
+  bit floor_known = 1;
+  longint floor_change_cycle = -1000;
+
   logic [31:0] count_accepted = 0;
   logic [31:0] count_delayed = 0;
   logic [31:0] count_dropped = 0;
@@ -467,6 +482,21 @@
     count_dropped = 0;
     count_marker = 0;
     counters_known = 1;
+    floor_reset();
+  endtask
+
+  task automatic floor_reset();
+    floor_flag = 0;
+    floor_known = 1;
+    floor_change_cycle = core_cycle + 2;
+  endtask
+
+  task automatic floor_seen(input bit certain);
+    if (floor_flag && floor_known)
+      return;
+    floor_flag = certain;
+    floor_known = certain;
+    floor_change_cycle = core_cycle;
   endtask
 
   // REFERENCE ARITHMETIC
@@ -532,13 +562,14 @@
       bin_other[n] = 0;
       bin_state[n] = KNOWN;
     end
+    floor_reset();
   endtask
 
   task automatic bin_apply(input int n, input logic [31:0] value, input bit certain);
     if (!certain) begin
       if (bin_state[n] == KNOWN) begin
         bin_other[n] = bin_value[n];
-        bin_value[n] = arithmetic::saturate_add(bin_value[n], value);
+        bin_value[n] = arithmetic::floor_add(bin_value[n], value);
         bin_state[n] = bin_value[n] == bin_other[n] ? KNOWN : EITHER;
       end else if (bin_state[n] == EITHER)
         bin_state[n] = FREE;
@@ -547,15 +578,30 @@
       return;
     end
     if (bin_state[n] == KNOWN || bin_state[n] == EITHER) begin
-      bin_value[n] = arithmetic::saturate_add(bin_value[n], value);
-      bin_other[n] = arithmetic::saturate_add(bin_other[n], value);
+      bin_value[n] = arithmetic::floor_add(bin_value[n], value);
+      bin_other[n] = arithmetic::floor_add(bin_other[n], value);
     end
   endtask
 
+  // A floor is certain only on a known bin and a write that surely happened.
+  task automatic floor_check(input int n, input logic [31:0] value, input bit certain);
+    bit floor_value = arithmetic::floors(bin_value[n], value);
+    bit floor_other = arithmetic::floors(bin_other[n], value);
+    case (bin_state[n])
+      KNOWN: if (floor_value) floor_seen(certain);
+      EITHER: if (floor_value || floor_other) floor_seen(certain && floor_value && floor_other);
+      default: if ($signed(value) < 0) floor_seen(0);
+    endcase
+  endtask
+
   task automatic flight_commit(input flight_t entry, input bit certain);
     for (int k = 0; k < 8; k++)
       if (entry.corners.kept[k]) begin
         if (entry.predicted)
+          floor_check(int'(entry.corners.bin[k]), entry.corners.value[k], certain);
+        else if ($signed(entry.corners.value[k]) < 0)
+          floor_seen(0);
+        if (entry.predicted)
           bin_apply(int'(entry.corners.bin[k]), entry.corners.value[k], certain);
         else if (bin_state[entry.corners.bin[k]] == EITHER || !certain)
           bin_state[entry.corners.bin[k]] = FREE;
@@ -1104,9 +1150,17 @@
 
   task automatic reg_check(input logic [12:0] address, input logic [31:0] expected, input logic [31:0] mask);
     logic [31:0] data;
+    logic [31:0] wanted = expected;
+    logic [31:0] compared = mask;
     reg_read(address, data);
-    if ((data & mask) !== (expected & mask))
-      fail($sformatf("read of %04h gives %08h, expected %08h (mask %08h)", address, data, expected, mask));
+
+    // STATUS.floored is left out while unknown or changing near the read
+    if ({address[12:2], 2'b00} == ADDR_STATUS) begin
+      wanted[3] = floor_flag;
+      compared[3] = mask[3] && floor_known && floor_change_cycle < transfer_start - 2;
+    end
+    if ((data & compared) !== (wanted & compared))
+      fail($sformatf("read of %04h gives %08h, expected %08h (mask %08h)", address, data, wanted, compared));
   endtask
 
   task automatic write_error(input logic [12:0] address, input logic [31:0] data);
@@ -1636,7 +1690,6 @@
   task automatic test_bank_order();
     logic [47:0] spread, spread_delayed;
     corners_t corners;
-    int positive, negative;
     start('{16'd405, 16'd0, 16'd0, 8'd4, 12'd0}, 32);
     write_entry(ADDR_TABLE_A, 500, -100, 40);
     write_entry(ADDR_TABLE_B, 501, 100, 60);
@@ -1660,7 +1713,7 @@
     order_pattern(0);
     distance_patterns(spread, spread_delayed);
 
-    // plane 2: negative saturation and order
+    // plane 2: floor at zero and order
     axial_plane(2, 0);
     repeat (32900) send(centre_event(1));
     source_wait();
@@ -1682,22 +1735,12 @@
     // saturation, worked by hand from the order pattern
     if (readout_word[1 * 32 + 16] !== 32'h7FFE01FF)
       fail($sformatf("positive saturation: bin (16, 1, 0) reads %08h, expected 7FFE01FF", readout_word[48]));
-    if (readout_word[2 * 1024 + 32 + 16] !== 32'h8001FE00)
-      fail($sformatf("negative saturation: bin (16, 1, 2) reads %08h, expected 8001FE00",
-                     readout_word[2 * 1024 + 48]));
+    if (readout_word[2 * 1024 + 32 + 16] !== 32'h0001FE00)
+      fail($sformatf("floor at zero: bin (16, 1, 2) reads %08h, expected 0001FE00", readout_word[2 * 1024 + 48]));
 
     // delayed event on empty bins
-    positive = 0;
-    negative = 0;
-    for (int n = 4 * 1024; n < 6 * 1024; n++) begin
-      if ($signed(readout_word[n]) > 0)
-        positive++;
-      if ($signed(readout_word[n]) < 0)
-        negative++;
-    end
-    if (positive != 0 || negative == 0)
-      fail("delayed event: bins of planes 4 and 5 are not all negative or zero");
-    expect_sum("delayed event", 4, 5, -64'sh10000);
+    if (plane_nonzero(4, 5) != 0)
+      fail("delayed event: bins of planes 4 and 5 are not all zero");
 
     // bin centre
     if (plane_nonzero(6, 7) != 2 || readout_word[6 * 1024 + 16] !== 32'h100
@@ -1736,13 +1779,18 @@
       send(geometry_event(CASE_INTERIOR, 0, 1));
     source_wait();
 
-    // planes 1 and 2: events with every corner kept sum to one count each
+    // planes 1 and 2: events with every corner kept sum to one count each. A delayed event repeats the
+    // prompt line before it, so no bin floors.
     axial_plane(1, 60);
     prompt = 0;
     delayed = 0;
     for (int k = 0; k < 40; k++) begin
-      bit is_delayed = k % 3 == 0;
-      send(geometry_event(CASE_ANY, is_delayed, 1));
+      bit is_delayed = k % 3 == 2;
+      if (is_delayed)
+        single[32] = 1'b1;
+      else
+        single = geometry_event(CASE_ANY, 0, 1);
+      send(single);
       if (is_delayed)
         delayed++;
       else
@@ -2900,6 +2948,159 @@
     end
   endtask
 
+  // TEST: FLOOR
+  task automatic status_expect(input logic [31:0] expected, input logic [31:0] mask, input string what);
+    logic [31:0] status;
+    reg_read(ADDR_STATUS, status);
+    if ((status & mask) !== expected)
+      fail($sformatf("%s: STATUS reads %08h, expected %08h (mask %08h)", what, status, expected, mask));
+  endtask
+
+  // STATUS is read once the first word is out and again with only the last word left, where ro_ready is
+  // held low. Both reads lie at the specified read point, busy and drained both 1.
+  task automatic readout_read_point(input bit keep_ingest, input logic [31:0] expected, input string what);
+    ready_bursts = 0;
+    ready_percent = 100;
+    reg_write(ADDR_CTRL, CTRL_READOUT | {31'b0, keep_ingest});
+    while (readout_index < 1)
+      @(core_sampled);
+    status_expect(expected, 32'hFFFFFFFF, {what, ", first word"});
+    while (readout_index < BINS - 1)
+      @(core_sampled);
+    ready_percent = 0;
+    core_ticks(4);
+    if (!dut_ro_valid || !dut_ro_last)
+      fail("bench: the last readout word is not waiting");
+    status_expect(expected, 32'hFFFFFFFF, {what, ", last word waiting"});
+    ready_percent = 100;
+    readout_wait();
+  endtask
+
+  task automatic expect_not_negative(input string what);
+    for (int n = 0; n < BINS; n++)
+      if ($signed(readout_word[n]) < 0)
+        fail($sformatf("%s: bin %0d reads %08h, below zero", what, n, readout_word[n]));
+  endtask
+
+  // a delayed event with every corner kept
+  function automatic logic [47:0] floor_event();
+    logic [47:0] word;
+    do
+      word = geometry_event(CASE_INTERIOR, 1, 1);
+    while (event_corners(word, active).kept != 8'hFF);
+    return word;
+  endfunction
+
+  task automatic test_floor();
+    logic [47:0] spread, delayed_word;
+    start('{16'd405, 16'd0, 16'd0, 8'd4, 12'd0}, 32);
+    write_entry(ADDR_TABLE_A, 500, -100, 40);
+    write_entry(ADDR_TABLE_B, 501, 100, 60);
+    status_expect(32'h2, 32'hFFFFFFFF, "after a clear");
+
+    // plane 0: delayed events that take bins down to zero but not below
+    axial_plane(0, 0);
+    spread = spread_event(0);
+    send(centre_event(0));
+    send(centre_event(1));
+    repeat (3) send(spread);
+    spread[32] = 1'b1;
+    send(spread);
+    source_wait();
+    ingest(0);
+    source_quiet();
+    status_expect(32'h2, 32'hFFFFFFFF, "delayed events down to zero");
+
+    // plane 2: a delayed event on empty bins floors them
+    axial_plane(2, 0);
+    send(centre_event(1));
+    source_wait();
+    ingest(0);
+    source_quiet();
+    status_expect(32'hA, 32'hFFFFFFFF, "a delayed event on empty bins");
+
+    // plane 4: a floored result forwarded to the update 1, 2 and 3 behind
+    axial_plane(4, 0);
+    spread[32] = 1'b0;
+    send(centre_event(0));
+    for (int distance = 1; distance <= 3; distance++) begin
+      send(centre_event(1));
+      repeat (distance - 1) send(spread);
+      send(centre_event(1));
+      send_gap(distance - 1);
+      send(centre_event(0));
+      send_gap(distance - 1);
+    end
+    source_wait();
+
+    // plane 6: the frame ends on a floored update, then a readout with ingest kept and prompt events waiting
+    axial_plane(6, 0);
+    send(centre_event(1));
+    source_wait();
+    ingest(0);
+    source_quiet();
+    source_delayed_percent = 0;
+    source_marker_percent = 0;
+    source_random = 1;
+    readout_read_point(1, 32'hB, "readout of a floored frame");
+    core_ticks(40);
+    status_expect(32'h0, 32'h8, "next frame of prompt events after the readout");
+    ingest(0);
+    source_quiet();
+    status_expect(32'h2, 32'hFFFFFFFF, "prompt events after the readout");
+
+    expect_not_negative("floored frame");
+    if (plane_nonzero(2, 3) != 0 || plane_nonzero(6, 7) != 0)
+      fail("floored bins of planes 2 and 6 do not all read 0");
+    if (readout_word[16] !== 32'h0 || readout_word[48] !== 32'h0)
+      fail("bins (16, 0, 0) and (16, 1, 0) taken exactly to zero do not read 0");
+    if (readout_word[4 * 1024 + 16] !== 32'h100 || readout_word[4 * 1024 + 48] !== 32'hFF00)
+      fail($sformatf("floors forwarded in plane 4: bins read %08h and %08h, expected 00000100 and 0000FF00",
+                     readout_word[4 * 1024 + 16], readout_word[4 * 1024 + 48]));
+
+    // a floored frame discarded by a clear, then a frame of prompt events only
+    axial_plane(2, 0);
+    send(centre_event(1));
+    source_wait();
+    ingest(0);
+    source_quiet();
+    status_expect(32'hA, 32'hFFFFFFFF, "a second floored frame");
+    clear_bins();
+    core_ticks(40);
+    status_expect(32'h2, 32'hFFFFFFFF, "after the clear of a floored frame");
+    calibrate(SCANNER);
+    source_random = 1;
+    ingest(1);
+    core_ticks(2000);
+    ingest(0);
+    source_quiet();
+    status_expect(32'h2, 32'hFFFFFFFF, "a frame of prompt events only after a clear");
+    readout_read_point(0, 32'h3, "readout of a frame of prompt events only");
+    status_expect(32'h2, 32'hFFFFFFFF, "after the readout of a frame of prompt events only");
+
+    // presetn keeps the flag, the core reset clears it
+    delayed_word = floor_event();
+    ingest(1);
+    send(delayed_word);
+    source_wait();
+    ingest(0);
+    source_quiet();
+    presetn_pulse(4);
+    status_expect(32'hA, 32'hFFFFFFFF, "a floored update, then presetn");
+    readout_read_point(0, 32'hB, "readout after presetn");
+    status_expect(32'h2, 32'hFFFFFFFF, "after the readout after presetn");
+    expect_not_negative("frame after presetn");
+    ingest(1);
+    send(delayed_word);
+    source_wait();
+    ingest(0);
+    source_quiet();
+    status_expect(32'hA, 32'hFFFFFFFF, "a floored update before core_rst_n");
+    core_reset(core_reset_cycles);
+    status_expect(32'h2, 32'hFFFFFFFF, "after core_rst_n");
+    check_counters();
+  endtask
+
   // MAIN
   bit test_go = 0;
 
@@ -2987,7 +3188,7 @@
     join_none
 
     if (!(test_name inside {"workload", "bank_order", "geometry", "readout", "apb_errors", "swap", "reset_core",
-                            "reset_apb", "reset_both", "random"}))
+                            "reset_apb", "reset_both", "random", "floor"}))
       fail($sformatf("unknown test %s", test_name));
     test_go = 1;
   end
@@ -3003,5 +3204,6 @@
   initial begin wait (test_go); if (test_name == "reset_apb") begin test_reset_apb(); pass(); end end
   initial begin wait (test_go); if (test_name == "reset_both") begin test_reset_both(); pass(); end end
   initial begin wait (test_go); if (test_name == "random") begin test_random(); pass(); end end
+  initial begin wait (test_go); if (test_name == "floor") begin test_floor(); pass(); end end
 
 endmodule
