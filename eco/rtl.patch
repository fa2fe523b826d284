--- a/rtl/lmh_bank.sv
+++ b/rtl/lmh_bank.sv
@@ -11,7 +11,8 @@
   input  logic        clearing,         // clear sweep from the readout
   input  logic [9:0]  clear_address,
   output logic [31:0] read_data,
-  output logic        busy
+  output logic        busy,
+  output logic        floor_update      // an update written as zero in place of a negative result
 );
 
   logic        access_valid;
@@ -24,8 +25,7 @@
   logic        add_valid;
   logic [9:0]  add_address;
   logic [31:0] add_value;
-  (* keep *)
-  logic        add_delayed;             // no load yet, kept for a floor at zero
+  logic        add_delayed;
   logic        add_clk;
   logic        forward_one_hit;
   logic        forward_two_hit;
@@ -39,6 +39,7 @@
   logic [31:0] sum;
   logic        clamp_positive;
   logic        clamp_negative;
+  logic        clamp_floor;
   logic        clamp_select;
   logic [31:0] result;
 
@@ -145,11 +146,16 @@
   assign sum = operand + add_value;
 
   // CLAMP
-  // Written as a select of the sum or a limit, so that a floor at zero changes only clamp_select and bit 31.
+  // A delayed update whose clamped result would be negative writes zero. The select needs no valid,
+  // because port B writes only for an update, a readout read or a clear.
   assign clamp_positive = ~operand[31] & ~add_value[31] & sum[31];
   assign clamp_negative = operand[31] & add_value[31] & ~sum[31];
-  assign clamp_select = clamp_positive | clamp_negative;
-  assign result = clamp_select ? {clamp_negative, {31{clamp_positive}}} : sum;
+  assign clamp_floor = add_delayed & (clamp_negative | (sum[31] & ~clamp_positive));
+  assign clamp_select = clamp_positive | clamp_negative | clamp_floor;
+  assign result = clamp_select ? {clamp_negative & ~add_delayed, {31{clamp_positive}}} : sum;
+
+  // The add-stage data registers hold their last update, so the floor only counts with add_valid.
+  assign floor_update = add_valid & clamp_floor;
 
   // FORWARD REGISTERS
   always_ff @(posedge clk) begin
--- a/rtl/lmh_control.sv
+++ b/rtl/lmh_control.sv
@@ -12,11 +12,13 @@
   input  logic             dropped,         // E(12+N): a valid event with every corner dropped
   input  logic             readout_done,
   input  logic             clear_done,
+  input  logic [7:0]       floor_update,    // one term a bank, an update floored at zero
   output logic             readout_start,
   output logic             clear_start,
   output logic             ready_next,
   output logic             busy,
-  output logic             drained
+  output logic             drained,
+  output logic             floored
 );
 
   typedef enum logic [1:0] {
@@ -93,6 +95,17 @@
     end
   end
 
+  // FLOOR FLAG
+  // readout_done and clear_done are high only in the last cycle of their own state, so each marks the
+  // edge that ends a readout or a clear. No bank takes an update in either state.
+  always_ff @(posedge clk) begin
+    if (rst || readout_done || clear_done) begin
+      floored <= 1'b0;
+    end else if (|floor_update) begin
+      floored <= 1'b1;
+    end
+  end
+
   // EVENT PORT READY
   // Ingest and state as they stand after the next edge, so ev_ready falls one edge ahead of the core reset.
   assign ready_next = ingest_next && state_next == IDLE && !rst_early;
--- a/rtl/lmh_regs.sv
+++ b/rtl/lmh_regs.sv
@@ -10,6 +10,7 @@
   output logic         error,
   input  logic         busy,
   input  logic         drained,
+  input  logic         floored,
   output logic         ingest,
   output logic         ingest_next,
   output logic         readout_command,
@@ -96,7 +97,7 @@
           error = write && ((wdata[1] && wdata[2]) || ((wdata[1] || wdata[2]) && busy));
         end
         INDEX_STATUS: begin
-          rdata = {29'b0, armed, drained, busy};
+          rdata = {28'b0, floored, armed, drained, busy};
           error = write;
         end
         INDEX_RADIAL_SCALE: rdata = {16'b0, radial_scale};
--- a/rtl/lmh_top.sv
+++ b/rtl/lmh_top.sv
@@ -50,6 +50,7 @@
   logic         ready_next;
   logic         busy;
   logic         drained;
+  logic         floored;
   logic         readout_start;
   logic         clear_start;
   logic         readout_done;
@@ -143,6 +144,7 @@
   logic [7:0][31:0] bank_value;
   logic [7:0]       bank_delayed;
   logic [7:0][31:0] bank_read_data;
+  logic [7:0]       bank_floor;
   logic [7:0]       read_request;
   logic [9:0]       read_address;
   logic             clearing;
@@ -241,6 +243,7 @@
     .error(register_error),
     .busy(busy),
     .drained(drained),
+    .floored(floored),
     .ingest(ingest),
     .ingest_next(ingest_next),
     .readout_command(readout_command),
@@ -275,11 +278,13 @@
     .dropped(dropped),
     .readout_done(readout_done),
     .clear_done(clear_done),
+    .floor_update(bank_floor),
     .readout_start(readout_start),
     .clear_start(clear_start),
     .ready_next(ready_next),
     .busy(busy),
-    .drained(drained)
+    .drained(drained),
+    .floored(floored)
   );
 
   // EVENT PATH
@@ -483,7 +488,8 @@
       .clearing(clearing),
       .clear_address(clear_address),
       .read_data(bank_read_data[bank]),
-      .busy(bank_busy[bank])
+      .busy(bank_busy[bank]),
+      .floor_update(bank_floor[bank])
     );
   end
 
