--- a/rtl/ste_tile.sv
+++ b/rtl/ste_tile.sv
@@ -298,6 +298,7 @@
   wire [1:0]       slot_bank;
   wire [7:0]       slot_bucket [0:1];
   wire [WORDS-1:0] slot_macro [0:1];
+  wire [1:0]       slot_half;
 
   genvar s;
   generate
@@ -307,6 +308,7 @@
       reg             bank;
       reg [7:0]       bucket;
       reg [WORDS-1:0] macro;
+      reg             half;
 
       assign enable = allocate[s] | reset;
 
@@ -321,15 +323,40 @@
         bank   <= entry_command_bank;
         bucket <= entry_command_bucket;
         macro  <= entry_command_macro;
+        half   <= entry_command_way[0];
       end
 
       assign slot_bank[s]   = bank;
       assign slot_bucket[s] = bucket;
       assign slot_macro[s]  = macro;
+      assign slot_half[s]   = half;
     end
   endgenerate
 
   // ========================================================================
+  // Owed half of the previous idle cycle (edge t+6)
+  // ========================================================================
+  // A command compares only with the slot that the previous idle cycle
+  // filled. The other slot writes back in this idle cycle, and the engine
+  // keeps every command off the macro that it writes.
+  wire             pending_valid;
+  wire             pending_bank;
+  wire [7:0]       pending_bucket;
+  wire [WORDS-1:0] pending_macro;
+  wire             pending_half;
+  wire             pending_match;
+  wire [1:0]       owed_half;
+
+  assign pending_valid  = writeback_parity ? writeback_valid[0] : writeback_valid[1];
+  assign pending_bank   = writeback_parity ? slot_bank[0] : slot_bank[1];
+  assign pending_bucket = writeback_parity ? slot_bucket[0] : slot_bucket[1];
+  assign pending_macro  = writeback_parity ? slot_macro[0] : slot_macro[1];
+  assign pending_half   = writeback_parity ? slot_half[0] : slot_half[1];
+  assign pending_match  = pending_valid & (pending_bank == entry_command_bank) & (pending_macro == entry_command_macro) & (pending_bucket == entry_command_bucket);
+  assign owed_half[0]   = pending_match & ~pending_half;
+  assign owed_half[1]   = pending_match & pending_half;
+
+  // ========================================================================
   // Command at the match stage (edge t+6)
   // ========================================================================
   wire match_command_enable;
@@ -349,6 +376,7 @@
   reg       match_command_bank;
   reg [2:0] match_command_way;
   reg       match_command_slot;
+  reg [1:0] match_command_owed;
 
   always @(posedge clk) begin
     match_command_valid <= entry_command_valid & entry_command_idle & ~reset;
@@ -357,8 +385,10 @@
   always @(posedge match_command_clk) begin
     if (reset) begin
       match_command_opcode <= 3'd0;
+      match_command_owed   <= 2'b00;
     end else begin
       match_command_opcode <= entry_command_opcode;
+      match_command_owed   <= owed_half;
     end
     match_command_bank <= entry_command_bank;
     match_command_way  <= entry_command_way;
@@ -384,17 +414,28 @@
     end
   endgenerate
 
-  // Merge of the new action into the word read. The word comes from the
-  // macro even while a slot still owes a write-back to it, so a command to
-  // the same word in the next idle cycle sees the word without that write.
+  // Merge of the new action into the word read, then of the owed half.
+  // The owed word stays in its slot until the next command to the tile, at
+  // least 8 cycles later, so it is read there in the match stage. The new
+  // action wins where both write the same half. The frozen merge is kept
+  // as a net, so that the ECO reuses the frozen cells that compute it and
+  // adds only the owed-half mux after them.
   wire [127:0] action_read [0:1];
+  wire [127:0] slot_data [0:1];
   wire [127:0] merge_word;
+  wire [127:0] owed_word;
+  wire [1:0]   owed_merge;
+  (* keep *)
+  wire [127:0] frozen_merged;
   wire [127:0] merged;
 
-  assign merge_word = match_command_bank ? action_read[1] : action_read[0];
-  assign merged     = match_command_way[0] ? {write_buffer[127:64], merge_word[63:0]} : {merge_word[127:64], write_buffer[127:64]};
-
-  wire [127:0] slot_data [0:1];
+  assign merge_word      = match_command_bank ? action_read[1] : action_read[0];
+  assign frozen_merged   = match_command_way[0] ? {write_buffer[127:64], merge_word[63:0]} : {merge_word[127:64], write_buffer[127:64]};
+  assign owed_word       = match_command_slot ? slot_data[0] : slot_data[1];
+  assign owed_merge[0]   = match_command_owed[0] & match_command_way[0];
+  assign owed_merge[1]   = match_command_owed[1] & ~match_command_way[0];
+  assign merged[63:0]    = owed_merge[0] ? owed_word[63:0] : frozen_merged[63:0];
+  assign merged[127:64]  = owed_merge[1] ? owed_word[127:64] : frozen_merged[127:64];
 
   generate
     for (s = 0; s < 2; s = s + 1) begin : g_slot_data
@@ -497,14 +538,23 @@
     .gclk       (readback_clk)
   );
 
-  reg [127:0] readback_shift;
+  // An ACTION_READ takes the owed half into the shift register after the
+  // frozen load mux, which is kept as a net like the frozen merge. The
+  // match stage command registers hold the read until edge t + 14.
+  reg  [127:0] readback_shift;
+  wire [1:0]   owed_read;
+  (* keep *)
+  wire [127:0] frozen_readback_next;
+  wire [127:0] readback_next;
+
+  assign frozen_readback_next   = readback_load ? readback_word : {16'd0, readback_shift[127:16]};
+  assign owed_read[0]           = readback_action & match_command_owed[0];
+  assign owed_read[1]           = readback_action & match_command_owed[1];
+  assign readback_next[63:0]    = owed_read[0] ? owed_word[63:0] : frozen_readback_next[63:0];
+  assign readback_next[127:64]  = owed_read[1] ? owed_word[127:64] : frozen_readback_next[127:64];
 
   always @(posedge readback_clk) begin
-    if (readback_load) begin
-      readback_shift <= readback_word;
-    end else begin
-      readback_shift <= {16'd0, readback_shift[127:16]};
-    end
+    readback_shift <= readback_next;
   end
 
   assign rbus_valid_o = readback_valid;
