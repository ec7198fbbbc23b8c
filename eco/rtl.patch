--- a/rtl/locator.v
+++ b/rtl/locator.v
@@ -71,6 +71,7 @@
     reg  [31:0] fetch_sequence;
     reg  [7:0]  fetch_session;
     reg  [19:0] fetch_length;
+    reg         fetch_final;
     reg         fetch_failed;
     reg  [1:0]  fetch_lane;
     reg  [3:0]  fetch_table;
@@ -105,6 +106,7 @@
         fetch_sequence <= slot_desc[61:30];
         fetch_session  <= slot_desc[29:22];
         fetch_length   <= slot_desc[21:2];
+        fetch_final    <= slot_desc[1];
         fetch_failed   <= slot_desc[158];
         fetch_lane     <= slot_lane;
         fetch_table    <= slot_table;
@@ -133,6 +135,7 @@
     reg  [31:0] access_sequence;
     reg  [7:0]  access_session;
     reg  [19:0] access_length;
+    reg         access_final;
     reg  [16:0] access_end_low;
     reg  [18:0] access_reach;
     reg  [1:0]  access_lane;
@@ -169,6 +172,7 @@
         access_sequence    <= fetch_sequence;
         access_session     <= fetch_session;
         access_length      <= fetch_length;
+        access_final       <= fetch_final;
         access_end_low     <= {1'b0, fetch_offset[15:0]} + {1'b0, fetch_length[15:0]};
         access_reach       <= {1'b0, fetch_offset[17:0]} + fetch_length[18:0];
         access_lane        <= fetch_lane;
@@ -195,6 +199,7 @@
     reg  [31:0] check_sequence;
     reg  [7:0]  check_session;
     reg  [19:0] check_length;
+    reg         check_final;
     reg  [31:0] check_end;
     reg  [18:0] check_reach;
     reg         check_length_zero;
@@ -239,6 +244,7 @@
         check_sequence     <= access_sequence;
         check_session      <= access_session;
         check_length       <= access_length;
+        check_final        <= access_final;
         check_end          <= {end_high, access_end_low[15:0]};
         check_reach        <= access_reach;
         check_length_zero  <= access_length == 20'd0;
@@ -298,6 +304,7 @@
     reg         decide_fits;
     reg         decide_fills;
     reg         decide_last;
+    reg         decide_final;
     reg  [13:0] decide_task_upper;
     reg  [31:0] decide_table_word;
     reg  [117:0] decide_request_word;
@@ -379,6 +386,7 @@
         decide_fits             <= check_length_zero | (~check_length_large & reach_fits);
         decide_fills            <= ~check_length_zero & ~check_length_large & (r2t_end == check_end[17:0]);
         decide_last             <= check_end == task_edtl;
+        decide_final            <= check_final;
         decide_task_upper       <= task_r2t_word[31:18];
         decide_table_word       <= table_word;
         decide_request_word     <= {check_itt, check_offset, check_sequence, check_length, check_lane};
@@ -427,6 +435,9 @@
                                oldest_pass ? decide_offset_oldest :
                                decide_offset_match;
 
+    // F is set exactly on the PDU that ends the R2T's burst or reaches EDTL
+    wire        final_wrong = decide_final != (decide_fills | decide_last);
+
     // Checks in order, the first failure gives the cause
     reg  [3:0]  cause;
 
@@ -445,6 +456,8 @@
             cause = 4'd6;
         else if (task_pending | ~decide_fits)
             cause = 4'd7;
+        else if (final_wrong)
+            cause = 4'd8;
         else
             cause = 4'd0;
     end
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -103,7 +103,7 @@
     // Read data
     always @(*) begin
         case (1'b1)
-            id_select:         access_read_data = 32'h4750_0100;
+            id_select:         access_read_data = 32'h4750_0101;
             power_select:      access_read_data = {29'd0, power_seen};
             control_select:    access_read_data = {30'd0, data_digest_enable[lane], header_digest_enable[lane]};
             status_select:     access_read_data = {30'd0, idle_seen[lane], resync_seen[lane]};
