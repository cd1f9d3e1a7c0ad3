Release 1.1, RTL: the packet header reports neither in-sync nor out-of-sync while flag_al_missing is set,
and ERR bit 5 (flag_missing, W1C) is set by every evaluation that ends with flag_al_missing set, in the
cycle its flags are loaded. Interface specification, revision 1.1.
--- a/rtl/redhead_rlm.sv
+++ b/rtl/redhead_rlm.sv
@@ -156,6 +156,7 @@
   rlm_pkg::ev_desc_t ev_desc;
   logic              ev_invalid;
   logic              ev_done;
+  logic              flag_missing_set;
   logic [11:0]       ev_noise_log;
   logic              walk_start;
 
@@ -322,7 +323,8 @@
     .res_word      (res_word),
     .res_word_last (res_word_last),
     .res_space     (res_space),
-    .ev_done       (ev_done)
+    .ev_done       (ev_done),
+    .flag_missing_set (flag_missing_set)
   );
 
   rlm_bler_table u_table (
@@ -422,6 +424,7 @@
     .noise_log0    (noise_log0),
     .noise_log1    (noise_log1),
     .missed_event  (missed_event),
+    .flag_missing_set (flag_missing_set),
     .lnp0          (lnp0),
     .lnp1          (lnp1),
     .oos_al        (oos_al),
--- a/rtl/rlm_candidate.sv
+++ b/rtl/rlm_candidate.sv
@@ -32,7 +32,8 @@
   output logic [63:0] res_word,
   output logic        res_word_last,
   input  logic        res_space,
-  output logic        ev_done
+  output logic        ev_done,
+  output logic        flag_missing_set
 );
 
   // ===========================================================================
@@ -612,19 +613,27 @@
   assign oos_worst = worst[oos_al][flag_gran];
   assign is_worst  = worst[is_al][flag_gran];
 
+  logic flags_load;
+
+  assign flags_load = (state == S_FLAGS) | ((state == S_DRAIN) & ~pipe_busy);
+
   always_ff @(posedge clk) begin
-    if (state == S_FLAGS || (state == S_DRAIN && !pipe_busy)) begin
+    if (flags_load) begin
       out_of_sync_q <= ~invalid_q & active[oos_al] & (oos_worst > q_out);
       in_sync_q     <= ~invalid_q & active[is_al] & (is_worst < q_in);
       missing_q     <= ~active[oos_al] | ~active[is_al];
     end
   end
 
+  // Release 1.1: an evaluation that ends with a flagged level missing sets
+  // ERR bit 5 in the cycle its flags are loaded, before its header is pushed.
+  assign flag_missing_set = flags_load & (~active[oos_al] | ~active[is_al]);
+
   assign header = {16'd0,
                    ev_desc.cand[3], ev_desc.cand[2], ev_desc.cand[1], ev_desc.cand[0],
                    8'd0,
                    ev_desc.nsym, n_cce_q,
-                   3'd0, missing_q, invalid_q, out_of_sync_q, in_sync_q, ev_desc.snapshot,
+                   3'd0, missing_q, invalid_q, out_of_sync_q & ~missing_q, in_sync_q & ~missing_q, ev_desc.snapshot,
                    ev_desc.tag};
 
   always_comb begin
--- a/rtl/rlm_regs.sv
+++ b/rtl/rlm_regs.sv
@@ -28,6 +28,7 @@
   input  logic [11:0] noise_log0,
   input  logic [11:0] noise_log1,
   input  logic        missed_event,
+  input  logic        flag_missing_set,
 
   output logic [9:0]  lnp0,
   output logic [9:0]  lnp1,
@@ -155,7 +156,7 @@
 
   cap_desc_t   cap_reg;
   ev_desc_t    ev_reg;
-  logic [4:0]  err_flags;
+  logic [5:0]  err_flags;
   logic [15:0] missed_count;
 
   logic [9:0]  word;
@@ -325,9 +326,10 @@
   // Error flags and missed count
   // ===========================================================================
 
-  logic [4:0] err_set;
+  logic [5:0] err_set;
 
-  assign err_set = {missed_event,
+  assign err_set = {flag_missing_set,
+                    missed_event,
                     ev_push_check & ~ev_legal,
                     cap_push_check & ~cap_legal,
                     ev_push_check & ev_full,
@@ -340,7 +342,7 @@
       missed_count <= '0;
     end else begin
       if (write && word == A_ERR)
-        err_flags <= (err_flags & ~rb_wdata[4:0]) | err_set;
+        err_flags <= (err_flags & ~rb_wdata[5:0]) | err_set;
       else
         err_flags <= err_flags | err_set;
 
@@ -384,7 +386,7 @@
     case (word)
       A_ID:      read_word = ID_VALUE;
       A_STATUS:  read_word = {20'd0, snap_valid, ev_active, cap_active, ev_level, 1'b0, cap_level};
-      A_ERR:     read_word = {27'd0, err_flags};
+      A_ERR:     read_word = {26'd0, err_flags};
       A_MISSED:  read_word = {16'd0, missed_count};
       A_NOISE0:  read_word = {20'd0, noise_log0};
       A_NOISE1:  read_word = {20'd0, noise_log1};
