--- a/rtl/lmh_bank.sv
+++ b/rtl/lmh_bank.sv
@@ -27,8 +27,10 @@
   logic [31:0] add_value;
   logic        add_delayed;
   logic        add_clk;
-  logic        forward_one_hit;
-  logic        forward_two_hit;
+  logic        forward_one_match;
+  logic        forward_two_match;
+  logic [3:0]  forward_one_hit;         // one copy a byte of the operand
+  logic [3:0]  forward_two_hit;
 
   logic [31:0] sram_read_data;
   logic        read_clk;
@@ -96,10 +98,23 @@
     end
   end
 
-  // Hits against the updates one and two ahead, registered so that no compare lies in the loop
-  always_ff @(posedge clk) begin
-    forward_one_hit <= add_valid & (access_address == add_address);
-    forward_two_hit <= written_valid & (access_address == written_address);
+  // Hits against the updates one and two ahead, registered so that no compare lies in the loop. Each byte of
+  // the operand select has its own copy of each hit register, a cell that synthesis keeps, so that no hit drives
+  // all 32 bits of the select through a buffer chain.
+  assign forward_one_match = add_valid & (access_address == add_address);
+  assign forward_two_match = written_valid & (access_address == written_address);
+
+  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : gen_hit
+    lmh_hit_flop u_forward_one_hit (
+      .clk (clk),
+      .d   (forward_one_match),
+      .q   (forward_one_hit[byte_index])
+    );
+    lmh_hit_flop u_forward_two_hit (
+      .clk (clk),
+      .d   (forward_two_match),
+      .q   (forward_two_hit[byte_index])
+    );
   end
 
   lmh_clock_gate u_add_gate (
@@ -134,12 +149,14 @@
 
   // OPERAND AND ADD
   always_comb begin
-    if (forward_one_hit) begin
-      operand = forward_one;
-    end else if (forward_two_hit) begin
-      operand = forward_two;
-    end else begin
-      operand = read_data;
+    for (int byte_index = 0; byte_index < 4; byte_index++) begin
+      if (forward_one_hit[byte_index]) begin
+        operand[8*byte_index +: 8] = forward_one[8*byte_index +: 8];
+      end else if (forward_two_hit[byte_index]) begin
+        operand[8*byte_index +: 8] = forward_two[8*byte_index +: 8];
+      end else begin
+        operand[8*byte_index +: 8] = read_data[8*byte_index +: 8];
+      end
     end
   end
 
@@ -200,3 +217,17 @@
     !add_valid || ($past(update_valid, 2) && write_address == $past(address, 2)));
 
 endmodule
+
+// One register bit kept as a module of its own through synthesis, so that equal copies are not merged into one.
+(* keep_hierarchy *)
+module lmh_hit_flop (
+  input  logic clk,
+  input  logic d,
+  output logic q
+);
+
+  always_ff @(posedge clk) begin
+    q <= d;
+  end
+
+endmodule
--- a/rtl/lmh_control.sv
+++ b/rtl/lmh_control.sv
@@ -32,6 +32,7 @@
   state_t state_next;
   logic   clear_chosen;          // the command that the drain serves
   logic [3:0] dropped_trail;     // E(13+N) to E(16+N)
+  logic [7:0] floored_bank;      // floor flag, one register a bank
 
   // DRAIN
   // An event with every corner dropped leaves no update in the crossbar or the banks, but it still
@@ -98,14 +99,18 @@
   // FLOOR FLAG
   // readout_done and clear_done are high only in the last cycle of their own state, so each marks the
   // edge that ends a readout or a clear. No bank takes an update in either state.
+  // One sticky register a bank, each set by its own bank's term, so that no term crosses the die to one register;
+  // the flag is the OR of the eight after the registers, and all clear on the same edge.
   always_ff @(posedge clk) begin
     if (rst || readout_done || clear_done) begin
-      floored <= 1'b0;
-    end else if (|floor_update) begin
-      floored <= 1'b1;
+      floored_bank <= '0;
+    end else begin
+      floored_bank <= floored_bank | floor_update;
     end
   end
 
+  assign floored = |floored_bank;
+
   // EVENT PORT READY
   // Ingest and state as they stand after the next edge, so ev_ready falls one edge ahead of the core reset.
   assign ready_next = ingest_next && state_next == IDLE && !rst_early;
