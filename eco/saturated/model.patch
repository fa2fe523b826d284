--- a/model/lmh_model.sv
+++ b/model/lmh_model.sv
@@ -143,6 +143,10 @@
     return int'(sum);
   endfunction
 
+  function automatic bit clamps_positive(int bin, int value);
+    return longint'(bin) + longint'(value) > 64'sd2147483647;
+  endfunction
+
   // Indices, fractions and the eight corners of one event
   function automatic void corners(input longint radial_product, input longint axial_product, input int theta,
                                   input logic delayed, input logic [15:0] offset,
@@ -248,6 +252,8 @@
   logic         ctrl_ingest;
   logic         armed;
   logic         floored;              // STATUS[3], sticky for the frame
+  logic         saturate_term;        // a positive clamp at the last write edge
+  logic         saturated;            // STATUS[4], sticky for the frame
   logic [143:0] shadow_set;
   logic [143:0] active_set;
   logic [15:0]  radial_scale;
@@ -344,6 +350,7 @@
     logic        ingest_next;
     int          result;
     logic        floor;
+    logic        saturate;
 
     // Reset synchronizer
     reset_meta <= !core_rst_n;
@@ -428,11 +435,14 @@
     // A delayed update whose clamped result would be negative writes zero.
     index = newest - 5'(STAGE_WRITE);
     floor = 1'b0;
+    saturate = 1'b0;
     if (stage_valid[STAGE_WRITE])
       for (int corner = 0; corner < 8; corner++)
         if (slot[index].corner_keep[corner]) begin
           bank = bank_of(slot[index].corner_bin[corner]);
           address = address_of(slot[index].corner_bin[corner]);
+          if (clamps_positive(bank_memory[bank][address], slot[index].corner_value[corner]))
+            saturate = 1'b1;
           result = clamp_add(bank_memory[bank][address], slot[index].corner_value[corner]);
           if (slot[index].word[32] && result < 0) begin
             result = 0;
@@ -441,6 +451,9 @@
           bank_memory[bank][address] = result;
         end
 
+    // Positive clamp terms, registered without reset as in the banks
+    saturate_term <= saturate;
+
     if (read_valid[1])
       bank_memory[bank_of(read_bin[1])][address_of(read_bin[1])] = 0;
 
@@ -461,6 +474,7 @@
       ctrl_ingest <= 1'b0;
       armed <= 1'b0;
       floored <= 1'b0;
+      saturated <= 1'b0;
       shadow_set <= IDENTITY_SET;
       active_set <= IDENTITY_SET;
       radial_scale <= '0;
@@ -501,7 +515,7 @@
         read_value = {31'b0, ctrl_ingest};
         error = capture_write && (capture_wdata[1] || capture_wdata[2]) && (busy || (capture_wdata[1] && capture_wdata[2]));
       end else if (word == WORD_STATUS) begin
-        read_value = {28'b0, floored, armed, drained, busy};
+        read_value = {27'b0, saturated, floored, armed, drained, busy};
         error = capture_write;
       end else if (word >= WORD_R00 && word <= WORD_TZ) begin
         read_value = {20'b0, shadow_set[(word - WORD_R00)*12 +: 12]};
@@ -613,6 +627,12 @@
       else if (floor)
         floored <= 1'b1;
 
+      // Saturation flag, one edge after the write, cleared as floored
+      if (busy && state_next == IDLE)
+        saturated <= 1'b0;
+      else if (saturate_term)
+        saturated <= 1'b1;
+
       ingest_next = (write_ok && word == WORD_CTRL) ? capture_wdata[0] : ctrl_ingest;
       ev_ready <= ingest_next && state_next == IDLE && !reset_early;
 
