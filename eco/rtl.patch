--- a/rtl/rac_apb_regs.sv
+++ b/rtl/rac_apb_regs.sv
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
@@ -201,6 +202,8 @@
   // local registers
   logic        write_start;
   logic        irq_enable;
+  logic        slice_enable;
+  logic        carve_base_written;
   logic [25:0] carve_base;
   logic        inject_enable;
   logic [6:0]  inject_mask;
@@ -221,6 +224,23 @@
       irq_enable <= apb_pwdata[0];
   end
 
+  // The core is enabled only once CARVE_BASE has been written since the last
+  // APB reset, so that a core reset after an APB reset never opens the slice
+  // on the default base.
+  always_ff @(posedge pclk) begin
+    if (apb_rst)
+      slice_enable <= 1'b0;
+    else if (write_start & select_ctrl)
+      slice_enable <= apb_pwdata[1];
+  end
+
+  always_ff @(posedge pclk) begin
+    if (apb_rst)
+      carve_base_written <= 1'b0;
+    else if (write_start & select_carve_base)
+      carve_base_written <= 1'b1;
+  end
+
   rac_clock_gate u_carve_base_gate (
     .clk        (pclk),
     .enable     ((write_start & select_carve_base) | apb_rst),
@@ -257,7 +277,7 @@
     if (select_id)
       local_read_data = ID_VALUE;
     if (select_ctrl)
-      local_read_data[0] = irq_enable;
+      local_read_data[1:0] = {slice_enable, irq_enable};
     if (select_carve_base)
       local_read_data[25:0] = carve_base;
     if (select_inject) begin
@@ -373,6 +393,7 @@
     if (core_select == 4'd0) begin
       core_read_data[0] = status_sweep_done;
       core_read_data[1] = status_dram_ready;
+      core_read_data[2] = cfg_enable;
       core_read_data[13:8] = status_entries_used;
       core_read_data[23:16] = status_defer_used;
     end else begin
@@ -403,6 +424,17 @@
 
   assign cfg_loaded = ~reload_request;
 
+  // Once the core has been enabled, it keeps its base until its next reset:
+  // lines and waiting fills were placed with that base.
+  logic base_locked;
+
+  always_ff @(posedge clk) begin
+    if (core_rst)
+      base_locked <= 1'b0;
+    else if (cfg_enable)
+      base_locked <= 1'b1;
+  end
+
   rac_clock_gate u_shadow_gate (
     .clk        (clk),
     .enable     ((core_take & ~core_read) | core_rst),
@@ -415,10 +447,13 @@
       cfg_carve_base <= '0;
       cfg_inject_enable <= 1'b0;
       cfg_inject_mask <= '0;
+      cfg_enable <= 1'b0;
     end else begin
-      cfg_carve_base <= carve_base;
+      if (!base_locked)
+        cfg_carve_base <= carve_base;
       cfg_inject_enable <= inject_enable;
       cfg_inject_mask <= inject_mask;
+      cfg_enable <= slice_enable & carve_base_written;
     end
   end
 
@@ -503,7 +538,8 @@
   // handshake data held steady
   request_held: assert property (@(posedge pclk) disable iff (apb_rst !== 1'b0)
     core_request |=> ~core_request | ($stable(core_select) & $stable(core_read)
-                                      & $stable(carve_base) & $stable(inject_mask) & $stable(inject_enable)));
+                                      & $stable(carve_base) & $stable(inject_mask) & $stable(inject_enable)
+                                      & $stable(slice_enable) & $stable(carve_base_written)));
   snapshot_held: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
     core_ack |=> ~core_ack | $stable(snapshot));
   errors_held: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
--- a/rtl/rac_intake.sv
+++ b/rtl/rac_intake.sv
@@ -5,6 +5,8 @@
   input  logic                   rst,
   input  logic                   scan_en,
   input  logic                   accept_enable,
+  input  logic                   home_enable,
+  input  logic                   fill_owed,
 
   input  logic                   ha_req_valid,
   output logic                   ha_req_ready,
@@ -101,7 +103,7 @@
       probe_ready <= 1'b0;
     end else begin
       home_ready <= accept_enable & (count[HOME] + 3'(push[HOME]) - 3'(pop[HOME]) != 3'(DEPTH))
-                  & ~others_lost & ~turn_start;
+                  & ~others_lost & ~turn_start & (home_enable | fill_owed);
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
--- a/rtl/rac_pending.sv
+++ b/rtl/rac_pending.sv
@@ -121,7 +121,8 @@
   output logic                   event_fill,
   output logic                   event_data_loss,
   output logic                   event_dram_error,
-  output logic [5:0]             entries_used
+  output logic [5:0]             entries_used,
+  output logic                   fill_owed
 );
 
   localparam int COUNT_WIDTH = 7;
@@ -445,6 +446,7 @@
   assign any_match = previous_match | (|line_match);
   assign match_entry = previous_match ? p1_entry : encode(line_match);
   assign fill_match = |(line_match & waiting_fill);
+  assign fill_owed = |waiting_fill;
 
   // free entries, lowest for requests, highest for dirty victims
   assign p1_allocate_vector = decode(p1_allocate, p1_entry);
--- a/rtl/rac_slice.sv
+++ b/rtl/rac_slice.sv
@@ -62,6 +62,7 @@
   logic        dram_lost;
   logic        sweep_done;
   logic        config_loaded;
+  logic        config_enable;
 
   // intake to pipeline
   logic                   replay_valid;
@@ -215,6 +216,7 @@
   logic [2:0]             error_way;
   logic                   error_dirty;
   logic [5:0]             entries_used;
+  logic                   fill_owed;
 
   // scan chains are stitched after placement
   assign scan_out = 8'd0;
@@ -245,6 +247,8 @@
     .rst                (core_rst),
     .scan_en            (scan_en),
     .accept_enable      (sweep_done & dram_ready & config_loaded),
+    .home_enable        (config_enable),
+    .fill_owed          (fill_owed),
     .ha_req_valid       (ha_req_valid),
     .ha_req_ready       (ha_req_ready),
     .ha_req_data        (ha_req_data),
@@ -372,7 +376,8 @@
     .event_fill                 (event_fill),
     .event_data_loss            (pending_data_loss),
     .event_dram_error           (event_dram_error),
-    .entries_used               (entries_used)
+    .entries_used               (entries_used),
+    .fill_owed                  (fill_owed)
   );
 
   rac_defer #(
@@ -594,6 +599,7 @@
     .cfg_inject_enable    (inject_enable),
     .cfg_inject_mask      (inject_mask),
     .cfg_loaded           (config_loaded),
+    .cfg_enable           (config_enable),
     .status_sweep_done    (sweep_done),
     .status_dram_ready    (dram_ready),
     .status_entries_used  (entries_used),
