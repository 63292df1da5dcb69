--- a/rtl/rac_apb_regs.sv
+++ b/rtl/rac_apb_regs.sv
@@ -449,8 +449,7 @@
       cfg_inject_mask <= '0;
       cfg_enable <= 1'b0;
     end else begin
-      if (!base_locked)
-        cfg_carve_base <= carve_base;
+      cfg_carve_base <= carve_base;
       cfg_inject_enable <= inject_enable;
       cfg_inject_mask <= inject_mask;
       cfg_enable <= slice_enable & carve_base_written;
