--- a/rtl/rac_intake.sv
+++ b/rtl/rac_intake.sv
@@ -173,7 +173,7 @@
     end else begin
       for (int i = 0; i < DEPTH; i++) begin
         if (push[HOME] && tail[HOME] == 3'(i))
-          home_slot_refused[i] <= retry_line_incoming | offered_refused | ~home_enable;
+          home_slot_refused[i] <= retry_line_incoming | offered_refused;
         else if (pop[HOME] && i < DEPTH - 1)
           home_slot_refused[i] <= home_slot_refused[i+1] | retry_line_match[i+1];
         else
