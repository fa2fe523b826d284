--- a/tb/lmh_tb.sv
+++ b/tb/lmh_tb.sv
@@ -3099,6 +3099,137 @@
     core_reset(core_reset_cycles);
     status_expect(32'h2, 32'hFFFFFFFF, "after core_rst_n");
     check_counters();
+
+    // operands forwarded a byte at a time
+    test_forward_bytes();
+  endtask
+
+  // TEST: FORWARDED BYTES
+  // Each byte of a bank's operand select has its own copy of both hit registers, so a byte that is wrong
+  // shows only when a forwarded bin has bits set in that byte. Line A (crystal 504 of table A to 505 of
+  // table B) keeps all eight corners, each with an odd weight within 12.5% of an eighth of a count, so one
+  // bin in every bank steps through every bit from 0 to 30 and never clamps. In blocks of A, A, A, B the
+  // second and third A take forward register 1 and the first takes forward register 2, because line B
+  // (506 to 507) lies in other bins of every bank.
+  localparam int FORWARD_PLANE = 3;
+  localparam int FORWARD_TOP = 30;                         // highest bit that every bin of line A reaches
+  localparam int FORWARD_QUEUE = 4096;                     // events queued ahead of the source
+
+  function automatic logic [31:0] point_entry(input int x, input int y);
+    return {4'h0, 12'(y), 4'h0, 12'(x)};
+  endfunction
+
+  function automatic corners_t entry_corners(input logic [47:0] word, input logic [31:0] entry_a,
+                                             input logic [31:0] entry_b, input calibration_t calibration);
+    logic [143:0] packed_set;
+    for (int k = 0; k < 12; k++)
+      packed_set[12*k +: 12] = active[k];
+    return arithmetic::corners_of(word, entry_a, entry_b, calibration, packed_set);
+  endfunction
+
+  function automatic bit forward_weights(input corners_t corners);
+    if (corners.kept != 8'hFF || corners.angular > 30)
+      return 0;
+    for (int k = 0; k < 8; k++)
+      if (!corners.value[k][0] || corners.value[k] < 32'h1C00 || corners.value[k] > 32'h2400)
+        return 0;
+    return 1;
+  endfunction
+
+  function automatic bit bins_apart(input corners_t first, input corners_t second);
+    int radial_step = int'(first.radial) - int'(second.radial);
+    int angular_step = int'(first.angular) - int'(second.angular);
+    return second.kept == 8'hFF && second.angular <= 30
+           && (radial_step > 1 || radial_step < -1 || angular_step > 1 || angular_step < -1);
+  endfunction
+
+  // Endpoints of line A come first, then the plane fraction that makes every weight odd. Line B needs only
+  // its corners kept and its bins apart from line A's.
+  task automatic forward_search(input logic [47:0] word_a, input logic [47:0] word_b,
+                                output calibration_t calibration, output logic [31:0] entry [4]);
+    corners_t line_a;
+    bit found = 0;
+    calibration = '{16'd405, 16'd0, 16'(FORWARD_PLANE * 256 + 128), 8'd4, 12'd0};
+    for (int attempt = 0; attempt < 20000 && !found; attempt++) begin
+      entry[0] = point_entry(pick(-400, 400), pick(-400, 400));
+      entry[1] = point_entry(pick(-400, 400), pick(-400, 400));
+      calibration.axial_offset = 16'(FORWARD_PLANE * 256 + 128);
+      line_a = entry_corners(word_a, entry[0], entry[1], calibration);
+      if (line_a.radial_fraction < 100 || line_a.radial_fraction > 156 || line_a.angular_fraction < 100
+          || line_a.angular_fraction > 156)
+        continue;
+      for (int fraction = 64; fraction < 192 && !found; fraction++) begin
+        calibration.axial_offset = 16'(FORWARD_PLANE * 256 + fraction);
+        found = forward_weights(entry_corners(word_a, entry[0], entry[1], calibration));
+      end
+    end
+    if (!found)
+      fail("bench: no line A with odd weights near an eighth of a count in every bank");
+
+    found = 0;
+    for (int attempt = 0; attempt < 2000 && !found; attempt++) begin
+      entry[2] = point_entry(pick(-400, 400), pick(-400, 400));
+      entry[3] = point_entry(pick(-400, 400), pick(-400, 400));
+      found = bins_apart(line_a, entry_corners(word_b, entry[2], entry[3], calibration));
+    end
+    if (!found)
+      fail("bench: no line B apart from line A in every bank");
+  endtask
+
+  task automatic test_forward_bytes();
+    logic [47:0] word_a = event_word(504, 0, 505, 0, 1'b0, 1'b0);
+    logic [47:0] word_b = event_word(506, 0, 507, 0, 1'b0, 1'b0);
+    calibration_t calibration;
+    logic [31:0] entry [4];
+    logic [31:0] lightest = 32'hFFFFFFFF;
+    logic [31:0] bank_value [8] = '{default: 32'h0};
+    corners_t line_a;
+    int blocks;
+    string values = "";
+    forward_search(word_a, word_b, calibration, entry);
+    calibrate(calibration);
+    reg_write(ADDR_TABLE_A | 13'(504 << 2), entry[0]);
+    reg_write(ADDR_TABLE_B | 13'(505 << 2), entry[1]);
+    reg_write(ADDR_TABLE_A | 13'(506 << 2), entry[2]);
+    reg_write(ADDR_TABLE_B | 13'(507 << 2), entry[3]);
+    line_a = event_corners(word_a, active);
+    if (!forward_weights(line_a))
+      fail("bench: line A as written differs from the search");
+    for (int k = 0; k < 8; k++)
+      if (line_a.value[k] < lightest)
+        lightest = line_a.value[k];
+    blocks = int'((32'h1 << FORWARD_TOP) / lightest) / 3 + 2;
+    clear_bins();
+
+    // forward registers 1 and 2 up to bit 30 in every bank
+    ingest(1);
+    for (int block = 0; block < blocks; block++) begin
+      while (event_queue.size() > FORWARD_QUEUE)
+        core_tick();
+      repeat (3) send(word_a);
+      send(word_b);
+    end
+
+    // the read register with the bins near the top, three updates apart
+    repeat (32) begin
+      send(word_a);
+      send_gap(2);
+    end
+    source_wait();
+    ingest(0);
+    source_quiet();
+    readout(0);
+
+    for (int k = 0; k < 8; k++)
+      bank_value[bank_of(int'(line_a.bin[k]))] = readout_word[line_a.bin[k]];
+    for (int bank = 0; bank < 8; bank++) begin
+      if (bank_value[bank] < (32'h1 << FORWARD_TOP) || bank_value[bank] == 32'h7FFFFFFF)
+        fail($sformatf("bench: line A's bin in bank %0d reads %08h, short of bit %0d or at the limit", bank,
+                       bank_value[bank], FORWARD_TOP));
+      values = {values, $sformatf(" %08h", bank_value[bank])};
+    end
+    $display("forward bytes: %0d blocks of A, A, A, B; line A's bins in banks 0 to 7 read%s", blocks, values);
+    check_counters();
   endtask
 
   // MAIN
@@ -3149,6 +3280,7 @@
       "swap": limit = 200000;
       "reset_core": limit = 40000 + longint'(common_core_cycles) * (5000 + 50 * longint'(common_core_cycles));
       "reset_both": limit = 60000 * longint'((common_core_cycles + 25) / 26);
+      "floor": limit = 300000;
       default: limit = 60000;
     endcase
 
