Functional ECO trial: the in-sync bit of the packet header (word 0, bit 9) is held at 0 while
flag_al_missing (bit 12) is set, so that in-sync is reported only when both levels named by FLAGCFG
have candidates (rlm_candidate.sv, header of the result packet).
--- a/rtl/rlm_candidate.sv
+++ b/rtl/rlm_candidate.sv
@@ -624,7 +624,7 @@
                    ev_desc.cand[3], ev_desc.cand[2], ev_desc.cand[1], ev_desc.cand[0],
                    8'd0,
                    ev_desc.nsym, n_cce_q,
-                   3'd0, missing_q, invalid_q, out_of_sync_q, in_sync_q, ev_desc.snapshot,
+                   3'd0, missing_q, invalid_q, out_of_sync_q, in_sync_q & ~missing_q, ev_desc.snapshot,
                    ev_desc.tag};
 
   always_comb begin
