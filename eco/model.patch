--- a/model/lmh_model.sv
+++ b/model/lmh_model.sv
@@ -247,6 +247,7 @@
 
   logic         ctrl_ingest;
   logic         armed;
+  logic         floored;              // STATUS[3], sticky for the frame
   logic [143:0] shadow_set;
   logic [143:0] active_set;
   logic [15:0]  radial_scale;
@@ -341,6 +342,8 @@
     logic [2:0]  tail;
     command_t    state_next;
     logic        ingest_next;
+    int          result;
+    logic        floor;
 
     // Reset synchronizer
     reset_meta <= !core_rst_n;
@@ -422,13 +425,20 @@
     if (read_valid[0])
       read_word[1] <= bank_memory[bank_of(read_bin[0])][address_of(read_bin[0])];
 
+    // A delayed update whose clamped result would be negative writes zero.
     index = newest - 5'(STAGE_WRITE);
+    floor = 1'b0;
     if (stage_valid[STAGE_WRITE])
       for (int corner = 0; corner < 8; corner++)
         if (slot[index].corner_keep[corner]) begin
           bank = bank_of(slot[index].corner_bin[corner]);
           address = address_of(slot[index].corner_bin[corner]);
-          bank_memory[bank][address] = clamp_add(bank_memory[bank][address], slot[index].corner_value[corner]);
+          result = clamp_add(bank_memory[bank][address], slot[index].corner_value[corner]);
+          if (slot[index].word[32] && result < 0) begin
+            result = 0;
+            floor = 1'b1;
+          end
+          bank_memory[bank][address] = result;
         end
 
     if (read_valid[1])
@@ -450,6 +460,7 @@
     if (core_reset) begin
       ctrl_ingest <= 1'b0;
       armed <= 1'b0;
+      floored <= 1'b0;
       shadow_set <= IDENTITY_SET;
       active_set <= IDENTITY_SET;
       radial_scale <= '0;
@@ -490,7 +501,7 @@
         read_value = {31'b0, ctrl_ingest};
         error = capture_write && (capture_wdata[1] || capture_wdata[2]) && (busy || (capture_wdata[1] && capture_wdata[2]));
       end else if (word == WORD_STATUS) begin
-        read_value = {29'b0, armed, drained, busy};
+        read_value = {28'b0, floored, armed, drained, busy};
         error = capture_write;
       end else if (word >= WORD_R00 && word <= WORD_TZ) begin
         read_value = {20'b0, shadow_set[(word - WORD_R00)*12 +: 12]};
@@ -596,6 +607,12 @@
       command_state <= state_next;
       last_taken <= taken && ro_last;
 
+      // Floor flag, cleared at the edge that ends a readout or a clear
+      if (busy && state_next == IDLE)
+        floored <= 1'b0;
+      else if (floor)
+        floored <= 1'b1;
+
       ingest_next = (write_ok && word == WORD_CTRL) ? capture_wdata[0] : ctrl_ingest;
       ev_ready <= ingest_next && state_next == IDLE && !reset_early;
 
