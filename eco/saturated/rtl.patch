--- a/rtl/lmh_bank.sv
+++ b/rtl/lmh_bank.sv
@@ -12,7 +12,8 @@
   input  logic [9:0]  clear_address,
   output logic [31:0] read_data,
   output logic        busy,
-  output logic        floor_update      // an update written as zero in place of a negative result
+  output logic        floor_update,     // an update written as zero in place of a negative result
+  output logic        saturate_term     // an update clamped at the positive limit, one edge later
 );
 
   logic        access_valid;
@@ -157,6 +158,13 @@
   // The add-stage data registers hold their last update, so the floor only counts with add_valid.
   assign floor_update = add_valid & clamp_floor;
 
+  // SATURATION TERM
+  // Qualified by add_valid for the same reason as the floor. No reset is needed, since add_valid is 0
+  // from the first reset edge on.
+  always_ff @(posedge clk) begin
+    saturate_term <= add_valid & clamp_positive;
+  end
+
   // FORWARD REGISTERS
   always_ff @(posedge clk) begin
     forward_one <= result;
--- a/rtl/lmh_control.sv
+++ b/rtl/lmh_control.sv
@@ -13,12 +13,14 @@
   input  logic             readout_done,
   input  logic             clear_done,
   input  logic [7:0]       floor_update,    // one term a bank, an update floored at zero
+  input  logic [7:0]       saturate_term,   // one register a bank, an update clamped at the positive limit
   output logic             readout_start,
   output logic             clear_start,
   output logic             ready_next,
   output logic             busy,
   output logic             drained,
-  output logic             floored
+  output logic             floored,
+  output logic             saturated
 );
 
   typedef enum logic [1:0] {
@@ -106,6 +108,16 @@
     end
   end
 
+  // SATURATION FLAG
+  // Cleared as floored is. The bank terms are registered, so it sets one edge after floored would.
+  always_ff @(posedge clk) begin
+    if (rst || readout_done || clear_done) begin
+      saturated <= 1'b0;
+    end else if (|saturate_term) begin
+      saturated <= 1'b1;
+    end
+  end
+
   // EVENT PORT READY
   // Ingest and state as they stand after the next edge, so ev_ready falls one edge ahead of the core reset.
   assign ready_next = ingest_next && state_next == IDLE && !rst_early;
--- a/rtl/lmh_regs.sv
+++ b/rtl/lmh_regs.sv
@@ -11,6 +11,7 @@
   input  logic         busy,
   input  logic         drained,
   input  logic         floored,
+  input  logic         saturated,
   output logic         ingest,
   output logic         ingest_next,
   output logic         readout_command,
@@ -97,7 +98,7 @@
           error = write && ((wdata[1] && wdata[2]) || ((wdata[1] || wdata[2]) && busy));
         end
         INDEX_STATUS: begin
-          rdata = {28'b0, floored, armed, drained, busy};
+          rdata = {27'b0, saturated, floored, armed, drained, busy};
           error = write;
         end
         INDEX_RADIAL_SCALE: rdata = {16'b0, radial_scale};
--- a/rtl/lmh_top.sv
+++ b/rtl/lmh_top.sv
@@ -51,6 +51,7 @@
   logic         busy;
   logic         drained;
   logic         floored;
+  logic         saturated;
   logic         readout_start;
   logic         clear_start;
   logic         readout_done;
@@ -145,6 +146,7 @@
   logic [7:0]       bank_delayed;
   logic [7:0][31:0] bank_read_data;
   logic [7:0]       bank_floor;
+  logic [7:0]       bank_saturate;
   logic [7:0]       read_request;
   logic [9:0]       read_address;
   logic             clearing;
@@ -244,6 +246,7 @@
     .busy(busy),
     .drained(drained),
     .floored(floored),
+    .saturated(saturated),
     .ingest(ingest),
     .ingest_next(ingest_next),
     .readout_command(readout_command),
@@ -279,12 +282,14 @@
     .readout_done(readout_done),
     .clear_done(clear_done),
     .floor_update(bank_floor),
+    .saturate_term(bank_saturate),
     .readout_start(readout_start),
     .clear_start(clear_start),
     .ready_next(ready_next),
     .busy(busy),
     .drained(drained),
-    .floored(floored)
+    .floored(floored),
+    .saturated(saturated)
   );
 
   // EVENT PATH
@@ -489,7 +494,8 @@
       .clear_address(clear_address),
       .read_data(bank_read_data[bank]),
       .busy(bank_busy[bank]),
-      .floor_update(bank_floor[bank])
+      .floor_update(bank_floor[bank]),
+      .saturate_term(bank_saturate[bank])
     );
   end
 
