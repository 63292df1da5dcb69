--- a/rtl/rac_slice.sv
+++ b/rtl/rac_slice.sv
@@ -248,7 +248,7 @@
     .scan_en            (scan_en),
     .accept_enable      (sweep_done & dram_ready & config_loaded),
     .home_enable        (config_enable),
-    .fill_owed          (fill_owed),
+    .fill_owed          (entries_used != 6'd0),
     .ha_req_valid       (ha_req_valid),
     .ha_req_ready       (ha_req_ready),
     .ha_req_data        (ha_req_data),
