diff -ru a/rtl/rac_apb_regs.sv b/rtl/rac_apb_regs.sv
--- a/rtl/rac_apb_regs.sv	2026-12-20 16:01:56.836704709 +0000
+++ b/rtl/rac_apb_regs.sv	2026-12-20 16:02:04.989594895 +0000
@@ -19,6 +19,7 @@
   output logic        cfg_inject_enable,
   output logic [6:0]  cfg_inject_mask,
   output logic        cfg_loaded,
+  output logic        cfg_enable,
   input  logic        status_sweep_done,
   input  logic        status_dram_ready,
   input  logic [5:0]  status_entries_used,
@@ -95,7 +96,7 @@
                 | select_err_status | select_err_log | select_counter;
   // reads of status and counters, and configuration writes, go to the core
   assign core_access = (~apb_pwrite & (select_status | select_counter))
-                     | (apb_pwrite & (select_carve_base | select_inject));
+                     | (apb_pwrite & (select_ctrl | select_carve_base | select_inject));
 
   // access sequence
   access_state_t state;
@@ -201,6 +202,7 @@
   // local registers
   logic        write_start;
   logic        irq_enable;
+  logic        slice_enable;
   logic [25:0] carve_base;
   logic        inject_enable;
   logic [6:0]  inject_mask;
@@ -221,6 +223,13 @@
       irq_enable <= apb_pwdata[0];
   end
 
+  always_ff @(posedge pclk) begin
+    if (apb_rst)
+      slice_enable <= 1'b0;
+    else if (write_start & select_ctrl)
+      slice_enable <= apb_pwdata[1];
+  end
+
   rac_clock_gate u_carve_base_gate (
     .clk        (pclk),
     .enable     ((write_start & select_carve_base) | apb_rst),
@@ -257,7 +266,7 @@
     if (select_id)
       local_read_data = ID_VALUE;
     if (select_ctrl)
-      local_read_data[0] = irq_enable;
+      local_read_data[1:0] = {slice_enable, irq_enable};
     if (select_carve_base)
       local_read_data[25:0] = carve_base;
     if (select_inject) begin
@@ -415,10 +424,12 @@
       cfg_carve_base <= '0;
       cfg_inject_enable <= 1'b0;
       cfg_inject_mask <= '0;
+      cfg_enable <= 1'b0;
     end else begin
       cfg_carve_base <= carve_base;
       cfg_inject_enable <= inject_enable;
       cfg_inject_mask <= inject_mask;
+      cfg_enable <= slice_enable;
     end
   end
 
@@ -503,7 +514,8 @@
   // handshake data held steady
   request_held: assert property (@(posedge pclk) disable iff (apb_rst !== 1'b0)
     core_request |=> ~core_request | ($stable(core_select) & $stable(core_read)
-                                      & $stable(carve_base) & $stable(inject_mask) & $stable(inject_enable)));
+                                      & $stable(carve_base) & $stable(inject_mask) & $stable(inject_enable)
+                                      & $stable(slice_enable)));
   snapshot_held: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
     core_ack |=> ~core_ack | $stable(snapshot));
   errors_held: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
diff -ru a/rtl/rac_intake.sv b/rtl/rac_intake.sv
--- a/rtl/rac_intake.sv	2026-12-20 16:01:56.836919430 +0000
+++ b/rtl/rac_intake.sv	2026-12-20 16:02:04.989303570 +0000
@@ -5,6 +5,8 @@
   input  logic                   rst,
   input  logic                   scan_en,
   input  logic                   accept_enable,
+  input  logic                   home_enable,
+  input  logic                   entries_in_use,
 
   input  logic                   ha_req_valid,
   output logic                   ha_req_ready,
@@ -101,7 +103,7 @@
       probe_ready <= 1'b0;
     end else begin
       home_ready <= accept_enable & (count[HOME] + 3'(push[HOME]) - 3'(pop[HOME]) != 3'(DEPTH))
-                  & ~others_lost & ~turn_start;
+                  & ~others_lost & ~turn_start & (home_enable | entries_in_use);
       probe_ready <= accept_enable & (count[PROBE] + 3'(push[PROBE]) - 3'(pop[PROBE]) != 3'(DEPTH));
     end
   end
@@ -147,7 +149,9 @@
 
   // A request already queued when the home agent takes a RETRY for its line
   // was sent before the home agent knew of the refusal, so it is refused as
-  // well. The mark moves with the request.
+  // well. The mark moves with the request. A request taken while the slice is
+  // disabled is marked too, so that a READ or WRITEBACK gets RETRY and no DRAM
+  // command; P0 ignores the mark on a FILL.
   for (genvar i = 0; i < DEPTH; i++) begin : g_retry_match
     assign retry_line_match[i] = retry_delivered & (home_slot[i].line[LINE_WIDTH-1:3] == retry_line);
   end
@@ -169,7 +173,7 @@
     end else begin
       for (int i = 0; i < DEPTH; i++) begin
         if (push[HOME] && tail[HOME] == 3'(i))
-          home_slot_refused[i] <= retry_line_incoming | offered_refused;
+          home_slot_refused[i] <= retry_line_incoming | offered_refused | ~home_enable;
         else if (pop[HOME] && i < DEPTH - 1)
           home_slot_refused[i] <= home_slot_refused[i+1] | retry_line_match[i+1];
         else
diff -ru a/rtl/rac_slice.sv b/rtl/rac_slice.sv
--- a/rtl/rac_slice.sv	2026-12-20 16:01:56.837194675 +0000
+++ b/rtl/rac_slice.sv	2026-12-20 16:02:04.988974704 +0000
@@ -62,6 +62,7 @@
   logic        dram_lost;
   logic        sweep_done;
   logic        config_loaded;
+  logic        config_enable;
 
   // intake to pipeline
   logic                   replay_valid;
@@ -245,6 +246,8 @@
     .rst                (core_rst),
     .scan_en            (scan_en),
     .accept_enable      (sweep_done & dram_ready & config_loaded),
+    .home_enable        (config_enable),
+    .entries_in_use     (entries_used != 6'd0),
     .ha_req_valid       (ha_req_valid),
     .ha_req_ready       (ha_req_ready),
     .ha_req_data        (ha_req_data),
@@ -594,6 +597,7 @@
     .cfg_inject_enable    (inject_enable),
     .cfg_inject_mask      (inject_mask),
     .cfg_loaded           (config_loaded),
+    .cfg_enable           (config_enable),
     .status_sweep_done    (sweep_done),
     .status_dram_ready    (dram_ready),
     .status_entries_used  (entries_used),
