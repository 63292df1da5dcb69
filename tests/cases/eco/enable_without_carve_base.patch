--- a/rtl/rac_apb_regs.sv
+++ b/rtl/rac_apb_regs.sv
@@ -453,7 +453,7 @@
         cfg_carve_base <= carve_base;
       cfg_inject_enable <= inject_enable;
       cfg_inject_mask <= inject_mask;
-      cfg_enable <= slice_enable & carve_base_written;
+      cfg_enable <= slice_enable;
     end
   end
 
