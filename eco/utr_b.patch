--- a/rtl/utr_csr.sv
+++ b/rtl/utr_csr.sv
@@ -231,7 +231,7 @@
   assign memory_ack   = (state == MEM) && (coef_ack || table_ack);
 
   // Select the read value
-  assign read_value = ({32{sel_id}}        & {16'h5554, 8'h02, 8'(TAPS)})
+  assign read_value = ({32{sel_id}}        & {16'h5554, 8'h03, 8'(TAPS)})
                     | ({32{sel_ctrl}}      & {22'd0, cfg_track_k, 1'b0, cfg_shift, 3'd0, cfg_enable})
                     | ({32{sel_status}}    & {25'd0, resampler_busy, origin_valid, sample_reset, time_loaded})
                     | ({32{sel_time}}      & {9'd0, sample_time})
