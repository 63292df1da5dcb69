--- a/tb/rac_slice_tb.sv
+++ b/tb/rac_slice_tb.sv
@@ -529,6 +529,30 @@
     end
   end
 
+  // While the copy of the enable is 0 and no FILL can be owed, ha_req_ready must be low. The ready
+  // register follows a cycle late, and the model learns of answers at the same edge, so the check
+  // starts a few cycles into each such stretch.
+  localparam int CLOSED_PORT_CYCLES = 4;
+  int closed_port_for = 0;
+  int closed_port_checked = 0;
+  bit closed_port_reported = 0;
+
+  always @(posedge clk) begin
+    if (bt != null && core_checks_on && !bt.core_in_reset && sb.home_port_closed()) begin
+      if (closed_port_for >= CLOSED_PORT_CYCLES)
+        closed_port_checked++;
+      if (closed_port_for >= CLOSED_PORT_CYCLES && ha_req_ready === 1'b1 && !closed_port_reported) begin
+        fail("ha_req_ready high while the slice is disabled and no FILL is owed");
+        closed_port_reported = 1;
+      end
+      if (closed_port_for < CLOSED_PORT_CYCLES)
+        closed_port_for <= closed_port_for + 1;
+    end else begin
+      closed_port_for <= 0;
+      closed_port_reported = 0;
+    end
+  end
+
   // APB requester: one process serves a queue of transfers
   apb_req_t apb_cur;
   int apb_phase;
@@ -547,6 +571,7 @@
       if (apb_pready === 1'b1) begin
         apb_cur.rdata = apb_prdata;
         apb_cur.slverr = apb_pslverr === 1'b1;
+        apb_cur.t_done = $realtime;
         apb_cur.done = 1;
         apb_cur = null;
         apb_psel <= 0;
@@ -564,6 +589,8 @@
         end
       end
     end else if (apb_phase == 1) begin
+      apb_cur.started = 1;
+      apb_cur.t_start = $realtime;
       apb_penable <= 1;
       apb_phase = 2;
     end else if (bt.apb_q.size() == 0) begin
@@ -618,6 +645,8 @@
   task automatic finish_run();
     apb_background = 0;
     sb.sweep_suspects(1);
+    if (closed_port_checked != 0)
+      $display("ha_req_ready checked low on %0d cycles with the slice disabled and no FILL owed", closed_port_checked);
     if (sb.errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -649,8 +678,13 @@
         apb_in_reset = 0;
       end
       begin
+        // the core may leave reset only once the APB side is in reset, or it
+        // can take a configuration copy from registers that still hold their
+        // power-up values
         repeat (RESET_HOLD)
           @(posedge clk);
+        repeat (3)
+          @(posedge pclk);
         rst_n <= 1;
         bt.core_in_reset = 0;
         core_release_at = cycle;
@@ -672,15 +706,25 @@
       fail($sformatf("STATUS %h: sweep_done or dram_ready not set after the reset", status));
   endtask
 
-  task automatic start_run();
+  // power-up order: resets, sweep and DRAM side ready, CARVE_BASE, then CTRL.enable
+  task automatic start_run(input bit enable);
     bit [25:0] base;
     reset_all();
     wait_ready_after_reset();
     bt.apb_expect(A_ID, ID_VALUE, '1, "ID after reset");
     bt.apb_expect(A_CARVE_BASE, 0, '1, "CARVE_BASE reset value");
+    bt.apb_expect(A_CTRL, 0, '1, "CTRL reset value");
+    bt.apb_expect(A_STATUS, 0, STATUS_ENABLED, "STATUS.enabled after reset");
     base = 26'(rng.next());
     bt.set_carve(base);
     bt.apb_expect(A_CARVE_BASE, {6'd0, base}, '1, "CARVE_BASE written");
+    if (enable)
+      enable_slice();
+  endtask
+
+  task automatic enable_slice();
+    bt.apb_write(A_CTRL, CTRL_ENABLE);
+    bt.apb_expect(A_STATUS, STATUS_ENABLED, STATUS_ENABLED, "STATUS.enabled after CTRL.enable was set");
   endtask
 
   task automatic fill_lines(input bit [41:0] lines [$], input bit dirty);
@@ -1358,6 +1402,8 @@
     held_home_fills();
     handover_without_room();
     owed_answer_in_high_entry();
+    link_hold_while_disabled();
+    fill_after_refusal_while_disabled();
     bt.check_counters("collisions");
   endtask
 
@@ -2098,8 +2144,8 @@
     int way;
     bit [41:0] line;
 
-    bt.apb_write(A_CTRL, 1);
-    bt.apb_expect(A_CTRL, 1, '1, "CTRL irq_enable");
+    bt.apb_write(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
+    bt.apb_expect(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE, '1, "CTRL irq_enable");
     bt.apb_read(A_CORRECTED, corrected0);
     bt.apb_read(A_UNCORRECTABLE, uncorrectable0);
 
@@ -2148,12 +2194,12 @@
     bt.apb_expect(A_UNCORRECTABLE, uncorrectable0 + 1, '1, "UNCORRECTABLE");
     if (apb_irq !== 1'b1)
       fail("apb_irq low after an uncorrectable error with irq_enable set");
-    bt.apb_write(A_CTRL, 0);
+    bt.apb_write(A_CTRL, CTRL_ENABLE);
     repeat (4)
       @(posedge pclk);
     if (apb_irq !== 1'b0)
       fail("apb_irq high with CTRL.irq_enable clear");
-    bt.apb_write(A_CTRL, 1);
+    bt.apb_write(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
     repeat (4)
       @(posedge pclk);
     if (apb_irq !== 1'b1)
@@ -2268,7 +2314,7 @@
       @(posedge pclk);
     bt.apb_expect(A_ERR_STATUS, 32'h8, 32'h8, "ERR_STATUS dram_error");
     bt.apb_write(A_ERR_STATUS, 32'hF);
-    bt.apb_write(A_CTRL, 0);
+    bt.apb_write(A_CTRL, CTRL_ENABLE);
     bt.wait_quiet();
 
     begin
@@ -2447,7 +2493,7 @@
     bit [31:0] uncorrectable0;
 
     bt.apb_write(A_ERR_STATUS, 32'hF);
-    bt.apb_write(A_CTRL, 1);
+    bt.apb_write(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
     bt.apb_read(A_CORRECTED, corrected0);
     bt.apb_read(A_UNCORRECTABLE, uncorrectable0);
 
@@ -2553,7 +2599,7 @@
       expect_error_status(4'b1100, corrected0, uncorrectable0, name);
       bt.wait_quiet();
     end
-    bt.apb_write(A_CTRL, 0);
+    bt.apb_write(A_CTRL, CTRL_ENABLE);
   endtask
 
   // Bench-side corruption, for what the ports and registers cannot reach: rac_slice_force_tb
@@ -2636,7 +2682,7 @@
     bit [31:0] corrected0;
     bit [31:0] uncorrectable0;
     need_force_agent();
-    bt.apb_write(A_CTRL, 1);
+    bt.apb_write(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
     bt.apb_read(A_CORRECTED, corrected0);
     bt.apb_read(A_UNCORRECTABLE, uncorrectable0);
     plru_parity_case(1600, 2);
@@ -2651,7 +2697,7 @@
     bt.apb_expect(A_UNCORRECTABLE, uncorrectable0, '1, "UNCORRECTABLE after PLRU parity errors");
     if (apb_irq !== 1'b0)
       fail("apb_irq raised by a PLRU parity error");
-    bt.apb_write(A_CTRL, 0);
+    bt.apb_write(A_CTRL, CTRL_ENABLE);
     bt.check_counters("plru parity");
   endtask
 
@@ -2742,7 +2788,7 @@
         fail($sformatf("counter at %h reads %h: it did not wrap through zero", A_READ_HITS + 4 * i, value));
     end
     bt.apb_expect(A_ERR_STATUS, 32'h3, '1, "ERR_STATUS after the wrap: the two tag errors alone");
-    bt.apb_expect(A_STATUS, 32'h3, '1, "STATUS at rest after the wrap");
+    bt.apb_expect(A_STATUS, 32'h3 | STATUS_ENABLED, '1, "STATUS at rest after the wrap");
     bt.apb_write(A_ERR_STATUS, 32'hF);
   endtask
 
@@ -2751,6 +2797,575 @@
     if (dfi_checks_on && dc_cmd_valid === 1'b1 && $isunknown(dc_cmd_data))
       fail($sformatf("dc_cmd_data has unknown bits while dc_cmd_valid is high: %h", dc_cmd_data));
 
+  // a request that waited on the closed port is taken by the second cycle after the write that set
+  // the enable completes, because the copy arrives before the completion
+  function automatic void check_taken_at_enable(string name, op_t op);
+    if (!op.taken) begin
+      fail($sformatf("%s: %s not taken after CTRL.enable was set", name, op.text()));
+      return;
+    end
+    $display("case %s: READ on the closed port taken %0.1f cycles before the write that set the enable completed", name,
+             (sb.config_done - op.t_taken) / clk_period);
+    if (op.t_taken < sb.config_start || op.t_taken > sb.config_done + 2.0 * clk_period)
+      fail($sformatf("%s: %s taken at %0.3f ns, while the write that set the enable ran from %0.3f to %0.3f ns",
+                     name, op.text(), op.t_taken, sb.config_start, sb.config_done));
+  endfunction
+
+  task automatic expect_port_closed(input string name, input op_t op, input int cycles);
+    for (int i = 0; i < cycles; i++) begin
+      @(posedge clk);
+      if (op.taken || ha_req_ready === 1'b1) begin
+        fail($sformatf("%s: home-agent port open while the slice is disabled and no FILL is owed (%s)", name,
+                       op.text()));
+        break;
+      end
+    end
+    if (!op.offered)
+      fail($sformatf("%s: %s was never offered", name, op.text()));
+  endtask
+
+  task automatic apb_reset_pulse();
+    @(posedge pclk);
+    presetn <= 0;
+    apb_in_reset = 1;
+    sb.apb_reset();
+    repeat (4)
+      @(posedge pclk);
+    presetn <= 1;
+    apb_in_reset = 0;
+  endtask
+
+  // Traffic with the enable clear: probes to new lines of their own sets, READs and WRITEBACKs to new
+  // lines, which are refused, and every 45 cycles the FILL of one of the misses, whose entries keep the
+  // port open. New requests stop with the last FILL, so that none is left on a closed port.
+  task automatic disabled_traffic(input int first_set, input int tag, input int cycles, ref op_t misses [$],
+                                  ref op_t refused [$], ref op_t probes [$]);
+    op_t miss;
+    for (int c = 0; c < cycles; c++) begin
+      @(posedge clk);
+      if (c % 10 == 5 && misses.size() != 0 && bt.ha_fifo.size() < 2)
+        refused.push_back(bt.ha(c % 20 == 5 ? OP_READ : OP_WRITEBACK,
+                                bt.line_at(first_set + (c / 10) % 16, tag + c)));
+      if (c % 7 == 3 && bt.prb_fifo.size() < 2)
+        probes.push_back(bt.prb(c % 2 == 0 ? OP_SHARE : OP_INVALIDATE,
+                                bt.line_at(first_set + 16 + (c / 7) % 16, tag + c)));
+      if (c % 45 == 44 && misses.size() != 0) begin
+        miss = misses.pop_front();
+        void'(bt.ha(OP_FILL, miss.line));
+      end
+    end
+  endtask
+
+  // the FILLs still owed, then every answer of the traffic above
+  task automatic drain_disabled_traffic(input string name, ref op_t misses [$], ref op_t refused [$],
+                                        ref op_t probes [$]);
+    op_t fills [$];
+    op_t miss;
+    while (misses.size() != 0) begin
+      miss = misses.pop_front();
+      fills.push_back(bt.ha(OP_FILL, miss.line));
+    end
+    foreach (fills[i]) begin
+      bt.wait_rsp(fills[i]);
+      bt.expect_status(fills[i], S_FILL_DONE, {name, ": FILL while the slice is disabled"});
+    end
+    foreach (refused[i]) begin
+      bt.wait_rsp(refused[i]);
+      bt.expect_status(refused[i], S_RETRY, {name, ": request taken while the slice is disabled"});
+    end
+    foreach (probes[i])
+      bt.wait_rsp(probes[i]);
+    refused.delete();
+    probes.delete();
+  endtask
+
+  // After power-up and CARVE_BASE, before CTRL.enable: probes are answered, a READ waits on the
+  // port and nothing reaches DRAM. The READ is taken as the enable arrives.
+  task automatic probe_before_enable();
+    op_t first;
+    op_t probes [$];
+    int commands;
+    string name;
+    name = "probe_before_enable";
+    case_name(name);
+    commands = sb.cmd_serial;
+    first = bt.ha(OP_READ, bt.line_at(1210, 'h2000));
+    for (int i = 0; i < 8; i++)
+      probes.push_back(bt.prb(i % 2 == 0 ? OP_SHARE : OP_INVALIDATE, bt.line_at(1211 + i, 'h2000 + i)));
+    expect_port_closed(name, first, 300);
+    bt.set_inject(0, 0);
+    expect_port_closed(name, first, 100);
+    foreach (probes[i]) begin
+      bt.wait_rsp(probes[i]);
+      bt.expect_status(probes[i], S_PRB_MISS, "probe before the enable");
+    end
+    bt.apb_expect(A_STATUS, 32'h3, 32'h3 | STATUS_ENABLED, "STATUS before the enable");
+    if (sb.cmd_serial != commands)
+      fail($sformatf("%s: %0d DRAM commands before the enable", name, sb.cmd_serial - commands));
+    enable_slice();
+    bt.wait_rsp(first);
+    check_taken_at_enable(name, first);
+    bt.expect_status(first, S_MISS, "READ offered before the enable");
+    void'(bt.ha(OP_FILL, first.line));
+    bt.wait_quiet();
+  endtask
+
+  // Misses wait for their FILLs and requests wait behind them in the deferred queue when the enable is
+  // cleared. The FILLs and the waiting requests complete, new requests are refused, and the port closes
+  // once no FILL is owed.
+  task automatic enable_cleared_in_traffic();
+    op_t misses [$];
+    op_t waiters [$];
+    op_t refused [$];
+    op_t probes [$];
+    op_t late;
+    bit [31:0] status;
+    string name;
+    name = "enable_cleared_in_traffic";
+    case_name(name);
+    bt.auto_fill = 0;
+    hold_entries(1220, 6, 'h2100, misses);
+    for (int i = 1; i < misses.size(); i++) begin
+      waiters.push_back(bt.ha(OP_READ, misses[i].line));
+      if (i % 2 == 0)
+        waiters.push_back(bt.ha(OP_WRITEBACK, misses[i].line));
+    end
+    probes.push_back(bt.prb(OP_SHARE, misses[0].line));
+    foreach (waiters[i])
+      bt.wait_taken(waiters[i]);
+    wait_clk(20);
+    bt.apb_read(A_STATUS, status);
+    if (status[23:16] == 0)
+      fail($sformatf("%s setup: STATUS %h shows no request in the deferred queue", name, status));
+
+    bt.apb_write(A_CTRL, 0);
+    bt.apb_expect(A_STATUS, 0, STATUS_ENABLED, "STATUS.enabled after the enable was cleared");
+    disabled_traffic(1230, 'h2120, 200, misses, refused, probes);
+    drain_disabled_traffic(name, misses, refused, probes);
+    foreach (waiters[i]) begin
+      bt.wait_rsp(waiters[i]);
+      bt.expect_status(waiters[i], waiters[i].code == OP_READ ? S_HIT : S_WB_DONE,
+                       "request that waited for its line's FILL across the enable");
+    end
+
+    late = bt.ha(OP_READ, bt.line_at(1270, 'h2110));
+    expect_port_closed(name, late, 200);
+    enable_slice();
+    bt.wait_rsp(late);
+    check_taken_at_enable(name, late);
+    bt.expect_status(late, S_MISS, "READ offered while the port was closed");
+    void'(bt.ha(OP_FILL, late.line));
+    bt.wait_quiet();
+  endtask
+
+  // Requests taken before the write starts see the old enable, those taken after it completes the new
+  // one, and in between the new value, once seen, stays.
+  function automatic void check_enable_race(string name, bit clearing, op_t reqs [$]);
+    op_t order [$];
+    int earlier;
+    int during;
+    int during_new;
+    int later;
+    bit seen_new;
+    bit is_new;
+    earlier = 0;
+    during = 0;
+    during_new = 0;
+    later = 0;
+    seen_new = 0;
+    foreach (reqs[i])
+      if (reqs[i].rsp_seen)
+        order.push_back(reqs[i]);
+    order.sort() with (item.t_taken);
+    foreach (order[i]) begin
+      is_new = clearing == (order[i].rsp[3:0] == S_RETRY);
+      if (order[i].t_taken < sb.config_start) begin
+        earlier++;
+        if (is_new)
+          fail($sformatf("%s: %s saw the new enable before the write started", name, order[i].text()));
+      end else if (order[i].t_taken > sb.config_done) begin
+        later++;
+        if (!is_new)
+          fail($sformatf("%s: %s saw the old enable after the write completed", name, order[i].text()));
+      end else begin
+        during++;
+        during_new += is_new;
+      end
+      if (seen_new && !is_new)
+        fail($sformatf("%s: %s saw the old enable after an earlier request saw the new one", name, order[i].text()));
+      seen_new = seen_new | is_new;
+    end
+    $display("case %s: enable %s, %0d requests taken before the write, %0d during it (%0d saw the new value), %0d after it",
+             name, clearing ? "cleared" : "set", earlier, during, during_new, later);
+    if (during == 0 || later == 0)
+      fail($sformatf("%s: timing not reached, %0d requests taken during the write and %0d after it", name, during,
+                     later));
+  endfunction
+
+  // READs and WRITEBACKs to resident lines offered back to back while a CTRL write clears the enable,
+  // then sets it again. A FILL owed keeps the port open while the enable is clear. Short DRAM
+  // latencies keep the hits from filling the pending table.
+  task automatic enable_write_race();
+    bit [41:0] lines [$];
+    op_t owed [$];
+    int latency_min;
+    int latency_max;
+    string name;
+    name = "enable_write_race";
+    case_name(name);
+    for (int chunk = 0; chunk < 8; chunk++) begin
+      bit [41:0] part [$];
+      for (int k = 0; k < 16; k++)
+        part.push_back(bt.line_at(1320 + 16 * chunk + k, 'h2200));
+      fill_lines(part, 0);
+      foreach (part[k])
+        lines.push_back(part[k]);
+    end
+    bt.auto_fill = 0;
+    hold_entries(1460, 1, 'h2201, owed);
+    latency_min = dram_lat_min;
+    latency_max = dram_lat_max;
+    dram_lat_min = 4;
+    dram_lat_max = 8;
+    for (int round = 0; round < 2; round++) begin
+      op_t reqs [$];
+      for (int k = 0; k < 64; k++)
+        reqs.push_back(bt.ha(k % 3 == 2 ? OP_WRITEBACK : OP_READ, lines[64 * round + k]));
+      wait_clk(12);
+      bt.apb_write(A_CTRL, round == 0 ? 0 : CTRL_ENABLE);
+      foreach (reqs[k])
+        bt.wait_rsp(reqs[k]);
+      check_enable_race(name, round == 0, reqs);
+      bt.wait_quiet();
+    end
+    dram_lat_min = latency_min;
+    dram_lat_max = latency_max;
+    void'(bt.ha(OP_FILL, owed[0].line));
+    bt.wait_quiet();
+  endtask
+
+  // rst_n alone in traffic with the enable clear: the core reloads an enable of 0, probes are answered
+  // and a READ offered from the first cycle after the reset waits until software sets the enable.
+  task automatic core_reset_while_disabled();
+    op_t misses [$];
+    op_t refused [$];
+    op_t probes [$];
+    op_t first;
+    op_t probe;
+    int commands;
+    string name;
+    name = "core_reset_while_disabled";
+    case_name(name);
+    bt.auto_fill = 0;
+    hold_entries(1470, 4, 'h2400, misses);
+    probes.push_back(bt.prb(OP_SHARE, misses[0].line));
+    bt.apb_write(A_CTRL, 0);
+    disabled_traffic(1480, 'h2420, 150, misses, refused, probes);
+    enter_core_reset();
+    wait_clk(20);
+    commands = sb.cmd_serial;
+    first = bt.ha(OP_READ, bt.line_at(1520, 'h2410));
+    probe = bt.prb(OP_INVALIDATE, bt.line_at(1521, 'h2411));
+    first.not_before = cycle + 1;
+    probe.not_before = cycle + 1;
+    @(posedge clk);
+    rst_n <= 1;
+    bt.core_in_reset = 0;
+    core_release_at = cycle;
+    bt.wait_rsp(probe, 6000);
+    bt.expect_status(probe, S_PRB_MISS, "probe in the first cycle after the core reset with the enable clear");
+    sb.quiet_after_reset = 0;
+    expect_port_closed(name, first, 300);
+    bt.apb_expect(A_STATUS, 32'h3, 32'h3 | STATUS_ENABLED, "STATUS after the core reset with the enable clear");
+    if (sb.cmd_serial != commands)
+      fail($sformatf("%s: %0d DRAM commands after the core reset, before the enable", name, sb.cmd_serial - commands));
+    enable_slice();
+    bt.wait_rsp(first);
+    check_taken_at_enable(name, first);
+    bt.expect_status(first, S_MISS, "READ that waited for the enable after the core reset");
+    void'(bt.ha(OP_FILL, first.line));
+    bt.wait_quiet();
+  endtask
+
+  // dfi_rst_n alone in traffic with the enable clear. The entries go on waiting for their FILLs, so the
+  // port opens again after the reset and a READ offered in its first cycle is refused.
+  task automatic dram_reset_while_disabled();
+    op_t misses [$];
+    op_t refused [$];
+    op_t probes [$];
+    op_t first;
+    string name;
+    name = "dram_reset_while_disabled";
+    case_name(name);
+    bt.auto_fill = 0;
+    hold_entries(1600, 4, 'h2500, misses);
+    probes.push_back(bt.prb(OP_SHARE, misses[0].line));
+    bt.apb_write(A_CTRL, 0);
+    disabled_traffic(1610, 'h2520, 100, misses, refused, probes);
+    for (int n = 0; n < 200 && (bt.ha_fifo.size() != 0 || bt.presented != null); n++)
+      @(posedge clk);
+
+    // no command transfer at the reset edge, where the controller model could not tell it lost
+    cmd_ready_low = 1;
+    repeat (4)
+      @(posedge dfi_clk);
+    dfi_rst_n <= 0;
+    dfi_in_reset = 1;
+    dfi_reset_at = cycle;
+    dfi_reset_dat = dcycle;
+    sb.dram_reset();
+    repeat (20)
+      @(posedge dfi_clk);
+    first = bt.ha(OP_READ, bt.line_at(1650, 'h2510));
+    first.not_before = cycle + 1;
+    @(posedge dfi_clk);
+    dfi_rst_n <= 1;
+    dfi_in_reset = 0;
+    cmd_ready_low = 0;
+    bt.wait_rsp(first);
+    bt.expect_status(first, S_RETRY, "READ in the first cycle after the DRAM reset with the enable clear");
+    drain_disabled_traffic(name, misses, refused, probes);
+    bt.wait_quiet();
+
+    first = bt.ha(OP_READ, bt.line_at(1651, 'h2511));
+    expect_port_closed(name, first, 200);
+    enable_slice();
+    bt.wait_rsp(first);
+    check_taken_at_enable(name, first);
+    bt.expect_status(first, S_MISS, "READ offered while the port was closed");
+    void'(bt.ha(OP_FILL, first.line));
+    bt.wait_quiet();
+    bt.apb_write(A_ERR_STATUS, 32'hF);
+  endtask
+
+  // presetn alone in traffic, then CTRL written before CARVE_BASE. The copy's enable falls and the base
+  // stays, so the FILLs of misses taken before the reset write their frames inside the carve-out.
+  task automatic apb_reset_then_ctrl_first();
+    op_t misses [$];
+    op_t fills [$];
+    op_t refused [$];
+    op_t late;
+    bit [25:0] base;
+    bit traffic_on;
+    string name;
+    name = "apb_reset_then_ctrl_first";
+    case_name(name);
+    base = sb.carve_core;
+    bt.set_carve(base);
+    bt.apb_write(A_CTRL, CTRL_ENABLE);
+    bt.auto_fill = 0;
+    hold_entries(1280, 4, 'h2800, misses);
+    bt.auto_fill = 1;
+    traffic_on = 1;
+    fork
+      begin
+        repeat (600) begin
+          @(posedge clk);
+          bt.random_step(60);
+        end
+        traffic_on = 0;
+      end
+    join_none
+    wait_clk(200);
+    apb_reset_pulse();
+    bt.apb_expect(A_STATUS, STATUS_ENABLED, STATUS_ENABLED, "STATUS.enabled over the APB reset");
+    bt.apb_write(A_CTRL, CTRL_ENABLE);
+    bt.apb_expect(A_STATUS, 0, STATUS_ENABLED, "STATUS.enabled after CTRL was written before CARVE_BASE");
+
+    // refused requests go ahead of the FILLs, which keep the port open
+    for (int i = 0; i < 4; i++)
+      refused.push_back(bt.ha(OP_READ, bt.line_at(1290 + i, 'h2810)));
+    foreach (misses[i])
+      fills.push_back(bt.ha(OP_FILL, misses[i].line));
+    foreach (refused[i]) begin
+      bt.wait_rsp(refused[i]);
+      bt.expect_status(refused[i], S_RETRY, "READ between the writes of CTRL and CARVE_BASE");
+    end
+    foreach (fills[i]) begin
+      bt.wait_rsp(fills[i]);
+      bt.expect_status(fills[i], S_FILL_DONE, "FILL between the writes of CTRL and CARVE_BASE");
+      if (fills[i].m_cmds.size() == 0 || fills[i].m_cmds[0].address[39:14] != base)
+        fail($sformatf("%s: the FILL's WRITE left carve-out %h: %s", name, base, fills[i].text()));
+    end
+
+    bt.set_carve(base);
+    bt.apb_expect(A_STATUS, STATUS_ENABLED, STATUS_ENABLED, "STATUS.enabled once CARVE_BASE was written");
+    late = bt.ha(OP_READ, bt.line_at(1294, 'h2811));
+    bt.wait_rsp(late);
+    bt.expect_status(late, S_MISS, "READ after both writes");
+    fills.delete();
+    fills.push_back(bt.ha(OP_FILL, late.line));
+    bt.wait_rsp(fills[0]);
+    if (fills[0].m_cmds.size() == 0 || fills[0].m_cmds[0].address[39:14] != base)
+      fail($sformatf("%s: the FILL's WRITE after both writes left carve-out %h", name, base));
+    while (traffic_on)
+      @(posedge clk);
+    bt.wait_quiet();
+  endtask
+
+  // presetn alone, then rst_n alone, with no configuration write in between: the core reloads an
+  // enable of 0, and the home-agent port stays closed until software writes CARVE_BASE and CTRL
+  task automatic apb_reset_then_core_reset();
+    op_t first;
+    op_t probe;
+    op_t fill;
+    int commands;
+    bit [25:0] base;
+    string name;
+    name = "apb_reset_then_core_reset";
+    case_name(name);
+    base = sb.carve_core ^ 26'h155_5555;
+    bt.auto_fill = 1;
+    repeat (300) begin
+      @(posedge clk);
+      bt.random_step(60);
+    end
+    bt.wait_quiet();
+    apb_reset_pulse();
+    repeat (70)
+      @(posedge pclk);
+    enter_core_reset();
+    wait_clk(20);
+    commands = sb.cmd_serial;
+    first = bt.ha(OP_READ, bt.line_at(1300, 'h2900));
+    probe = bt.prb(OP_INVALIDATE, bt.line_at(1301, 'h2901));
+    first.not_before = cycle + 1;
+    probe.not_before = cycle + 1;
+    @(posedge clk);
+    rst_n <= 1;
+    bt.core_in_reset = 0;
+    core_release_at = cycle;
+    bt.wait_rsp(probe, 6000);
+    bt.expect_status(probe, S_PRB_MISS, "probe in the first cycle after the core reset");
+    sb.quiet_after_reset = 0;
+    expect_port_closed(name, first, 300);
+    bt.apb_expect(A_STATUS, 32'h3, 32'h3 | STATUS_ENABLED, "STATUS after the APB and core resets");
+    bt.set_carve(base);
+    expect_port_closed(name, first, 100);
+    bt.apb_expect(A_STATUS, 32'h3, 32'h3 | STATUS_ENABLED, "STATUS after CARVE_BASE alone was written");
+    if (sb.cmd_serial != commands)
+      fail($sformatf("%s: %0d DRAM commands before the enable", name, sb.cmd_serial - commands));
+    enable_slice();
+    bt.wait_rsp(first);
+    check_taken_at_enable(name, first);
+    bt.expect_status(first, S_MISS, "READ that waited for CARVE_BASE and CTRL");
+    fill = bt.ha(OP_FILL, first.line);
+    bt.wait_rsp(fill);
+    bt.expect_status(fill, S_FILL_DONE, "FILL after the enable");
+    if (fill.m_cmds.size() == 0 || fill.m_cmds[0].address[39:14] != base)
+      fail($sformatf("%s: the FILL's WRITE did not use the CARVE_BASE written after the reset, %h", name, base));
+    bt.wait_quiet();
+  endtask
+
+  // presetn alone in traffic with the enable clear: the copy stays clear, the FILLs owed complete, and
+  // the slice opens again once software writes CARVE_BASE and CTRL
+  task automatic apb_reset_while_disabled();
+    op_t misses [$];
+    op_t refused [$];
+    op_t probes [$];
+    op_t late;
+    bit [31:0] data;
+    bit slverr;
+    int waits;
+    string name;
+    name = "apb_reset_while_disabled";
+    case_name(name);
+    bt.auto_fill = 0;
+    hold_entries(1320, 4, 'h2A00, misses);
+    probes.push_back(bt.prb(OP_SHARE, misses[0].line));
+    bt.apb_write(A_CTRL, 0);
+    disabled_traffic(1330, 'h2A20, 100, misses, refused, probes);
+    apb_reset_pulse();
+    bt.apb_access(0, A_ID, 0, data, slverr, waits);
+    if (data != ID_VALUE || slverr)
+      fail($sformatf("%s: APB read in the first cycle after the APB reset: data %h pslverr %0d", name, data, slverr));
+    bt.apb_expect(A_CTRL, 0, '1, "CTRL after the APB reset with the enable clear");
+    bt.apb_expect(A_STATUS, 0, STATUS_ENABLED, "STATUS.enabled over the APB reset with the enable clear");
+    disabled_traffic(1330, 'h2AF0, 100, misses, refused, probes);
+    drain_disabled_traffic(name, misses, refused, probes);
+
+    late = bt.ha(OP_READ, bt.line_at(1370, 'h2A10));
+    expect_port_closed(name, late, 200);
+    bt.set_carve(sb.carve_core);
+    expect_port_closed(name, late, 50);
+    enable_slice();
+    bt.wait_rsp(late);
+    check_taken_at_enable(name, late);
+    bt.expect_status(late, S_MISS, "READ offered while the port was closed");
+    void'(bt.ha(OP_FILL, late.line));
+    bt.wait_quiet();
+  endtask
+
+  // R29: the link layer holds its answers until a home-agent READ is answered, and the READ waits on
+  // the port of a disabled slice until software sets the enable
+  task automatic link_hold_while_disabled();
+    op_t read;
+    op_t probe;
+    bit [41:0] lines [$];
+    string name;
+    name = "link_hold_while_disabled";
+    case_name(name);
+    bt.auto_fill = 0;
+    lines.push_back(bt.line_at(1860, 'h2C00));
+    fill_lines(lines, 0);
+    bt.apb_write(A_CTRL, 0);
+    ll_rsp_pct = 0;
+    probe = bt.prb(OP_SHARE, bt.line_at(1861, 'h2C01));
+    read = bt.ha(OP_READ, lines[0]);
+    expect_port_closed(name, read, 300);
+    if (!probe.taken || probe.rsp_seen || ll_rsp_valid !== 1'b1)
+      fail($sformatf("%s setup: the probe's answer is not waiting on the held port", name));
+    enable_slice();
+    bt.wait_rsp(read, 2000);
+    check_taken_at_enable(name, read);
+    check_answer(name, read, read.t_taken, "its handshake", 40 + 8 + dram_lat_max, $realtime);
+    bt.expect_status(read, S_HIT, "READ taken once the enable was set");
+    if (probe.rsp_seen)
+      fail($sformatf("%s: probe answered while ll_rsp_ready was held", name));
+    ll_rsp_pct = 100;
+    bt.wait_rsp(probe);
+    bt.expect_status(probe, S_PRB_MISS, "probe answer held by the link layer");
+    bt.wait_quiet();
+  endtask
+
+  // R30: READ A misses and a SHARE of A waits for its FILL when the enable is cleared. A later READ A is
+  // refused, and the home agent still sends FILL A, which completes and lets the probe be answered.
+  task automatic fill_after_refusal_while_disabled();
+    op_t miss;
+    op_t probe;
+    op_t refused;
+    op_t fill;
+    op_t again;
+    bit [41:0] line;
+    string name;
+    name = "fill_after_refusal_while_disabled";
+    case_name(name);
+    bt.auto_fill = 0;
+    line = bt.line_at(1870, 'h2D00);
+    miss = bt.ha(OP_READ, line);
+    bt.wait_rsp(miss);
+    bt.expect_status(miss, S_MISS, "READ before the enable is cleared");
+    probe = bt.prb(OP_SHARE, line);
+    bt.wait_taken(probe);
+    bt.apb_write(A_CTRL, 0);
+    refused = bt.ha(OP_READ, line);
+    bt.wait_rsp(refused);
+    bt.expect_status(refused, S_RETRY, "READ of the line taken while the slice is disabled");
+    if (probe.rsp_seen)
+      fail($sformatf("%s: probe answered before the FILL of its line", name));
+    fill = bt.ha(OP_FILL, line);
+    bt.wait_rsp(fill);
+    bt.wait_rsp(probe);
+    bt.expect_status(fill, S_FILL_DONE, "FILL sent after the refusal");
+    bt.expect_status(probe, S_PRB_CLEAN, "probe that waited for the FILL");
+    again = bt.ha(OP_READ, line, "sent again");
+    expect_port_closed(name, again, 200);
+    enable_slice();
+    bt.wait_rsp(again);
+    bt.expect_status(again, S_HIT, "refused READ sent again after the enable");
+    bt.wait_quiet();
+  endtask
+
   // requests in flight are dropped without a response
   task automatic enter_core_reset();
     @(posedge clk);
@@ -2832,6 +3447,7 @@
   task automatic test_reset_core();
     bit [41:0] lines [$];
     op_t hits [$];
+    probe_before_enable();
     test_mode_core_reset();
     for (int k = 0; k < 6; k++)
       lines.push_back(bt.line_at(800 + k, 'hE00));
@@ -2957,6 +3573,9 @@
     core_reset_keeps_configuration(0);
     core_reset_keeps_configuration(1);
     core_reset_keeps_configuration(2);
+    enable_cleared_in_traffic();
+    enable_write_race();
+    core_reset_while_disabled();
 
     bt.auto_fill = 1;
     repeat (300) begin
@@ -2971,7 +3590,8 @@
 
   // rst_n alone after CARVE_BASE was written: the core takes the register again, and its request
   // ports open only once it has, so they stay shut while pclk is stopped (hold 1) or presetn is low
-  // (hold 2). An APB reset returns the register, and so the copy, to zero.
+  // (hold 2). An APB reset clears the register and the enable, so after it the home-agent port waits
+  // for software to write CARVE_BASE and CTRL again.
   task automatic core_reset_keeps_configuration(input int hold);
     bit [25:0] base;
     bit [41:0] line;
@@ -2996,8 +3616,7 @@
       @(posedge pclk);
       presetn <= 0;
       apb_in_reset = 1;
-      sb.carve_apb = 0;
-      sb.inject_apb = 0;
+      sb.apb_reset();
       repeat (4)
         @(posedge pclk);
     end
@@ -3026,11 +3645,22 @@
       end
       if (wb.taken)
         fail($sformatf("%s: WRITEBACK taken before the configuration could be copied", name));
-      if (hold == 1)
+      if (hold == 1) begin
         pclk_run = 1;
-      else begin
+      end else begin
         presetn <= 1;
         apb_in_reset = 0;
+
+        // the copy arrives with the enable clear, so only the probe port opens
+        for (int i = 0; i < 1000 && ll_prb_ready !== 1'b1; i++)
+          @(posedge clk);
+        wait_clk(200);
+        if (ll_prb_ready !== 1'b1)
+          fail($sformatf("%s: probe port not ready after presetn rose", name));
+        if (ha_req_ready === 1'b1 || wb.taken)
+          fail($sformatf("%s: home-agent port open before CARVE_BASE and CTRL were written again", name));
+        bt.set_carve(base);
+        enable_slice();
       end
     end
     bt.wait_rsp(wb, 6000);
@@ -3044,8 +3674,6 @@
       fail($sformatf("%s: the READ hit's command did not use CARVE_BASE %h", name, sb.carve_apb));
     bt.apb_expect(A_CARVE_BASE, {6'd0, sb.carve_apb}, '1, {name, ": CARVE_BASE after the core reset"});
     bt.wait_quiet();
-    if (hold == 2)
-      bt.set_carve(base);
   endtask
 
   task automatic test_mode_dram_reset();
@@ -3170,6 +3798,7 @@
       bt.random_step(50);
     end
     bt.wait_quiet();
+    dram_reset_while_disabled();
     bt.check_counters("dram reset");
     one_edge_core_reset_during_repairs(12);
     one_edge_core_reset_during_repairs(24);
@@ -3246,13 +3875,13 @@
     bit slverr;
     int waits;
     case_name("apb_register_map");
-    bt.apb_expect(A_CTRL, 0, '1, "CTRL reset value");
+    bt.apb_expect(A_CTRL, CTRL_ENABLE, '1, "CTRL after the power-up writes");
     bt.apb_expect(A_INJECT, 0, '1, "INJECT reset value");
     bt.apb_expect(A_ERR_STATUS, 0, '1, "ERR_STATUS reset value");
     bt.apb_expect(A_ERR_LOG, 0, '1, "ERR_LOG reset value");
     bt.apb_write(A_CTRL, 32'hFFFF_FFFF);
-    bt.apb_expect(A_CTRL, 1, '1, "CTRL holds irq_enable alone");
-    bt.apb_write(A_CTRL, 0);
+    bt.apb_expect(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE, '1, "CTRL holds irq_enable and enable alone");
+    bt.apb_write(A_CTRL, CTRL_ENABLE);
     bt.apb_write(A_INJECT, 32'h7FFF_FF80);
     bt.apb_expect(A_INJECT, 0, '1, "INJECT unused bits");
     bt.apb_write(A_INJECT, 0);
@@ -3269,7 +3898,7 @@
     case_name("apb_reset_test_mode");
     begin
       apb_req_t r;
-      bt.apb_write(A_CTRL, 1);
+      bt.apb_write(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
       @(posedge pclk);
       test_mode <= 1;
       repeat (2)
@@ -3283,8 +3912,7 @@
       end while (apb_phase != 2);
       presetn <= 0;
       apb_in_reset = 1;
-      sb.carve_apb = 0;
-      sb.inject_apb = 0;
+      sb.apb_reset();
       @(posedge pclk);
       if (apb_pready !== 1'b0)
         fail("test-mode APB reset: apb_pready high at the first pclk edge with presetn low");
@@ -3305,6 +3933,7 @@
         fail($sformatf("APB read after the test-mode APB reset: data %h pslverr %0d", data, slverr));
       bt.apb_expect(A_CTRL, 0, '1, "CTRL after the test-mode APB reset");
       bt.apb_expect(A_CARVE_BASE, 0, '1, "CARVE_BASE after the test-mode APB reset");
+      bt.apb_expect(A_STATUS, STATUS_ENABLED, STATUS_ENABLED, "STATUS.enabled after the test-mode APB reset");
     end
 
     case_name("apb_reset_during_traffic");
@@ -3318,7 +3947,8 @@
     bt.mix_bad = 0;
     bt.mix_probe = 10;
     bt.mix_chain = 10;
-    bt.apb_write(A_CTRL, 1);
+    bt.set_carve(sb.carve_core);
+    bt.apb_write(A_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
     fork
       repeat (1500) begin
         @(posedge clk);
@@ -3338,8 +3968,7 @@
         @(posedge pclk);
       presetn <= 0;
       apb_in_reset = 1;
-      sb.carve_apb = 0;
-      sb.inject_apb = 0;
+      sb.apb_reset();
       repeat (4)
         @(posedge pclk);
       presetn <= 1;
@@ -3352,12 +3981,16 @@
       fail($sformatf("APB read in the first cycle after the APB reset: data %h pslverr %0d", data, slverr));
     bt.apb_expect(A_CTRL, 0, '1, "CTRL after the APB reset");
     bt.apb_expect(A_CARVE_BASE, 0, '1, "CARVE_BASE after the APB reset");
+    bt.apb_expect(A_STATUS, STATUS_ENABLED, STATUS_ENABLED, "STATUS.enabled after the APB reset");
     bt.apb_expect(A_ERR_STATUS, 0, '1, "ERR_STATUS after the APB reset");
     bt.apb_read(A_READ_HITS, value);
     if (value < hits0)
       fail($sformatf("READ_HITS fell from %0d to %0d over the APB reset", hits0, value));
     wait_clk(1200);
     bt.wait_quiet();
+    apb_reset_then_ctrl_first();
+    apb_reset_then_core_reset();
+    apb_reset_while_disabled();
     bt.check_counters("apb reset");
   endtask
 
@@ -4815,7 +5448,7 @@
     sb.trace_set = trace_set;
     $display("rac_slice_tb test %s seed %0d clk %0.3f ns dfi_clk %0.3f ns phase %0.3f ns pclk %0.1f ns", test, seed,
              clk_period, dfi_period, dfi_phase, pclk_period);
-    start_run();
+    start_run(test != "reset_core");
     service_on = 1;
     case (test)
       "workload": test_workload();
--- a/tb/rac_tb_pkg.sv
+++ b/tb/rac_tb_pkg.sv
@@ -26,6 +26,14 @@
   localparam bit [11:0] A_CORRECTED = 12'h03C;
   localparam bit [11:0] A_UNCORRECTABLE = 12'h040;
   localparam bit [31:0] ID_VALUE = 32'h5241_4301;
+  localparam bit [31:0] CTRL_IRQ_ENABLE = 32'h1;
+  localparam bit [31:0] CTRL_ENABLE = 32'h2;
+  localparam bit [31:0] STATUS_ENABLED = 32'h4;
+
+  // the core's copy of CTRL.enable as a request saw it when it was taken
+  localparam int ENABLE_OFF = 0;
+  localparam int ENABLE_ON = 1;
+  localparam int ENABLE_EITHER = 2;
 
   localparam bit [3:0] OP_READ = 4'd0;
   localparam bit [3:0] OP_WRITEBACK = 4'd1;
@@ -180,6 +188,9 @@
     int waits;
     bit done;
     bit dropped;
+    bit started;
+    realtime t_start;
+    realtime t_done;
   endclass
 
   typedef class op_t;
@@ -222,6 +233,7 @@
     longint first_seq;
     bit resent;
     bit behind;
+    int enable_seen;
 
     bit offered;
     realtime t_offered;
@@ -533,6 +545,18 @@
     bit [25:0] carve_apb;
     int inject_bits;
     int inject_apb;
+
+    // configuration registers, the core's copy, and a write on its way to the core
+    bit ctrl_enable_apb;
+    bit carve_written_apb;
+    bit enable_core;
+    bit enable_next;
+    bit base_locked;
+    apb_req_t config_request;
+    realtime config_start;
+    realtime config_done;
+    bit owed_fill [bit [38:0]];
+
     bit retry_free;
     op_t refused [bit [38:0]][$];
     op_t effective [bit [38:0]][$];
@@ -567,6 +591,14 @@
       carve_apb = 0;
       inject_bits = 0;
       inject_apb = 0;
+      ctrl_enable_apb = 0;
+      carve_written_apb = 0;
+      enable_core = 0;
+      enable_next = 0;
+      base_locked = 0;
+      config_request = null;
+      config_start = 0;
+      config_done = 0;
       retry_free = 0;
       errors = 0;
       reports = 0;
@@ -639,6 +671,11 @@
       op.t_taken = t;
       op.c_taken = cycle;
       op.inject = inject_bits;
+      op.enable_seen = enable_state();
+      if (!op.probe && (op.code == OP_READ || op.code == OP_WRITEBACK) && op.enable_seen == ENABLE_OFF)
+        op.retried = 1;
+      if (op.is_fill())
+        owed_fill.delete(line_key(op.line));
       if (op.probe) begin
         if (prb_by_id.exists(int'(op.id)))
           fail($sformatf("bench reused probe id %0d", op.id));
@@ -708,6 +745,73 @@
         void'(effective[key].pop_front());
     endfunction
 
+    // A write of CTRL, CARVE_BASE or INJECT sends all three to the core. The copy's enable needs
+    // CARVE_BASE written since the APB reset, and the base is taken only until the first enable
+    // after a core reset.
+    function void config_begin(apb_req_t r, bit [11:0] addr, bit [31:0] data);
+      case (addr)
+        A_CTRL: ctrl_enable_apb = data[1];
+        A_CARVE_BASE: begin
+          carve_apb = data[25:0];
+          carve_written_apb = 1;
+        end
+        A_INJECT: inject_apb = data[31] ? $countones(data[6:0]) : 0;
+        default: ;
+      endcase
+      enable_next = ctrl_enable_apb & carve_written_apb;
+      config_request = r;
+    endfunction
+
+    function void config_end(apb_req_t r);
+      if (config_request == r)
+        config_request = null;
+      if (!r.dropped) begin
+        config_start = r.t_start;
+        config_done = r.t_done;
+        load_config();
+      end
+    endfunction
+
+    function void load_config();
+      if (!base_locked)
+        carve_core = carve_apb;
+      inject_bits = inject_apb;
+      enable_core = ctrl_enable_apb & carve_written_apb;
+      base_locked = base_locked | enable_core;
+    endfunction
+
+    function void apb_reset();
+      carve_apb = 0;
+      inject_apb = 0;
+      ctrl_enable_apb = 0;
+      carve_written_apb = 0;
+    endfunction
+
+    // Between the start of a write that changes the enable and its completion, a request may see
+    // either value.
+    function int enable_state();
+      if (config_request != null && config_request.done && !config_request.dropped)
+        return enable_next ? ENABLE_ON : ENABLE_OFF;
+      if (config_request != null && config_request.started && enable_next != enable_core)
+        return ENABLE_EITHER;
+      return enable_core ? ENABLE_ON : ENABLE_OFF;
+    endfunction
+
+    // A READ not yet answered can still miss and wait for its FILL, and a FILL still unanswered may
+    // not have reached its entry.
+    function bit fill_may_be_owed();
+      if (owed_fill.num() != 0)
+        return 1;
+      foreach (ha_by_id[i])
+        if ((ha_by_id[i].code == OP_READ && !ha_by_id[i].retried) || ha_by_id[i].is_fill())
+          return 1;
+      return 0;
+    endfunction
+
+    function bit home_port_closed();
+      return enable_state() == ENABLE_OFF && !fill_may_be_owed();
+    endfunction
+
     function void response(bit probe, bit [95:0] d, realtime t);
       op_t op;
       int id;
@@ -761,7 +865,7 @@
         if (earlier != null && op.t_taken >= earlier.t_rsp)
           n_offered_across++;
         if (d[3:0] == S_RETRY) begin
-          op.retried = retry_allowed() || earlier != null;
+          op.retried = op.retried || retry_allowed() || earlier != null || op.enable_seen != ENABLE_ON;
           if (earlier != null)
             n_line_refused++;
           if (earlier != null && op.t_taken > earlier.t_rsp)
@@ -769,6 +873,9 @@
           refused[key].push_back(op);
           if (refused[key].size() > 8)
             void'(refused[key].pop_front());
+        end else if (op.enable_seen == ENABLE_OFF) begin
+          fail($sformatf("%s answered %s, not RETRY: it was taken while the slice was disabled", op.text(),
+                         describe_rsp(0, d)));
         end else if (earlier != null && !op.err1_ok) begin
           fail($sformatf("%s answered %s, not RETRY: the earlier %s was answered RETRY at %0.3f ns, after this one was sent at %0.3f ns",
                          op.text(), describe_rsp(0, d), earlier.text(), earlier.t_rsp, op.t_offered));
@@ -776,6 +883,8 @@
           check_line_order(op);
         end
       end
+      if (!probe && op.is_fill() && d[3:0] == S_ERROR && d[95:94] == 2'd1 && op.e_fill_entry >= 0)
+        fill_entries.delete(op.e_fill_entry);
       if (!probe && d[3:0] == S_MISS) begin
         if (d[93:88] >= ENTRIES)
           fail($sformatf("MISS names entry %0d, beyond %0d entries: %s", d[93:88], ENTRIES, op.text()));
@@ -783,6 +892,7 @@
           fail($sformatf("MISS names entry %0d, which already waits for another fill: %s", d[93:88], op.text()));
         else
           fill_entries[int'(d[93:88])] = 1;
+        owed_fill[line_key(op.line)] = 1;
       end
       recheck(log_of(op.set));
     endfunction
@@ -892,7 +1002,8 @@
         op.e_after_read = st.resv_read[v];
         op.expect_cmd(1, v);
         ev_order.push_back(op);
-        st.put(v, op.tag, op.write_failed() ? INVALID : CLEAN, op.inject);
+        // a FILL whose WRITE a DRAM-side reset lost leaves its reserved frame INVALID as well
+        st.put(v, op.tag, op.write_failed() || op.rsp_error1() ? INVALID : CLEAN, op.inject);
         st.resv[v] = 0;
         st.resv_read[v] = null;
         st.resv_entry[v] = -1;
@@ -1471,8 +1582,9 @@
       refused.delete();
       effective.delete();
       line_answered.delete();
-      carve_core = carve_apb;
-      inject_bits = inject_apb;
+      owed_fill.delete();
+      base_locked = 0;
+      load_config();
       clear_counts();
     endfunction
 
@@ -1949,6 +2061,10 @@
       return addr == A_STATUS || (addr >= A_READ_HITS && addr <= A_UNCORRECTABLE);
     endfunction
 
+    function bit config_register(bit [11:0] addr);
+      return addr == A_CTRL || addr == A_CARVE_BASE || addr == A_INJECT;
+    endfunction
+
   // waits, polled at the clock period
     task apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                               output bit [31:0] rdata, output bit slverr, output int waits);
@@ -1957,9 +2073,16 @@
       r.write = write;
       r.addr = addr;
       r.wdata = wdata;
+      if (write && config_register(addr))
+        sb.config_begin(r, addr, wdata);
       apb_q.push_back(r);
       while (!r.done)
         #(pclk_period);
+      if (write && config_register(addr)) begin
+        sb.config_end(r);
+        if (!r.dropped && !core_in_reset && r.waits > 16)
+          sb.fail($sformatf("APB write of configuration register %h took %0d wait states, more than 16", addr, r.waits));
+      end
       rdata = r.rdata;
       slverr = r.slverr;
       waits = r.waits;
@@ -2001,14 +2124,10 @@
 
     task set_carve(input bit [25:0] base);
       apb_write(A_CARVE_BASE, {6'd0, base});
-      sb.carve_core = base;
-      sb.carve_apb = base;
     endtask
 
     task set_inject(input bit enable, input bit [6:0] mask);
       apb_write(A_INJECT, {enable, 24'd0, mask});
-      sb.inject_bits = enable ? $countones(mask) : 0;
-      sb.inject_apb = sb.inject_bits;
     endtask
 
     task wait_rsp(input op_t op, input int limit = 20000);
