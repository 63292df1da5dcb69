--- a/rtl/rac_intake.sv
+++ b/rtl/rac_intake.sv
@@ -103,7 +103,7 @@
       probe_ready <= 1'b0;
     end else begin
       home_ready <= accept_enable & (count[HOME] + 3'(push[HOME]) - 3'(pop[HOME]) != 3'(DEPTH))
-                  & ~others_lost & ~turn_start & (home_enable | fill_owed);
+                  & ~others_lost & ~turn_start & home_enable;
       probe_ready <= accept_enable & (count[PROBE] + 3'(push[PROBE]) - 3'(pop[PROBE]) != 3'(DEPTH));
     end
   end
