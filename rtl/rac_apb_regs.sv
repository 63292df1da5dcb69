module rac_apb_regs (
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        clk,
  input  logic        core_rst,
  output logic [25:0] cfg_carve_base,
  output logic        cfg_inject_enable,
  output logic [6:0]  cfg_inject_mask,
  output logic        cfg_loaded,
  output logic        cfg_enable,
  input  logic        status_sweep_done,
  input  logic        status_dram_ready,
  input  logic [5:0]  status_entries_used,
  input  logic [7:0]  status_defer_used,
  input  logic        event_read_hit,
  input  logic        event_read_miss,
  input  logic        event_writeback,
  input  logic        event_fill,
  input  logic        event_probe,
  input  logic        event_retry,
  input  logic        event_defer,
  input  logic        event_corrected,
  input  logic        event_uncorrectable,
  input  logic        event_data_loss,
  input  logic        event_dram_error,
  input  logic [10:0] error_set,
  input  logic [2:0]  error_way,
  input  logic        error_dirty,

  input  logic        scan_en
);

  localparam logic [31:0] ID_VALUE = 32'h5241_4301;
  localparam int COUNTERS = 9;

  typedef enum logic [1:0] {
    IDLE,
    CORE_WAIT,
    CORE_REQUEST,
    DONE
  } access_state_t;

  // address decode
  logic       select_id;
  logic       select_ctrl;
  logic       select_carve_base;
  logic       select_inject;
  logic       select_status;
  logic       select_err_status;
  logic       select_err_log;
  logic       select_counter;
  logic [3:0] core_index;

  always_comb begin
    select_id = 1'b0;
    select_ctrl = 1'b0;
    select_carve_base = 1'b0;
    select_inject = 1'b0;
    select_status = 1'b0;
    select_err_status = 1'b0;
    select_err_log = 1'b0;
    select_counter = 1'b0;
    core_index = 4'd0;
    case (apb_paddr)
      12'h000: select_id = 1'b1;
      12'h004: select_ctrl = 1'b1;
      12'h008: select_carve_base = 1'b1;
      12'h00C: select_inject = 1'b1;
      12'h010: select_status = 1'b1;
      12'h014: select_err_status = 1'b1;
      12'h018: select_err_log = 1'b1;
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040: begin
        select_counter = 1'b1;
        core_index = 4'(apb_paddr[6:2] - 5'd7);
      end
      default: ;
    endcase
  end

  logic mapped;
  logic core_access;

  assign mapped = select_id | select_ctrl | select_carve_base | select_inject | select_status
                | select_err_status | select_err_log | select_counter;
  // reads of status and counters, and configuration writes, go to the core
  assign core_access = (~apb_pwrite & (select_status | select_counter))
                     | (apb_pwrite & (select_ctrl | select_carve_base | select_inject));

  // access sequence
  access_state_t state;
  logic          access_start;
  logic          reload_start;
  logic          reloading;
  logic          reload_seen;
  logic          core_request;
  logic          core_ack_seen;
  logic          core_read;
  logic [3:0]    core_select;
  logic          pready_q;
  logic          pslverr_q;
  logic [31:0]   prdata_q;
  logic [31:0]   local_read_data;
  logic [31:0]   snapshot;
  logic          prdata_clk;

  assign access_start = apb_psel & (state == IDLE);
  // a core reset asks for the configuration again; an APB access goes first
  assign reload_start = ~apb_psel & (state == IDLE) & reload_seen;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      state <= IDLE;
      core_request <= 1'b0;
      core_read <= 1'b0;
      core_select <= '0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      reloading <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reload_start) begin
            core_read <= 1'b0;
            reloading <= 1'b1;
            core_request <= ~core_ack_seen;
            state <= core_ack_seen ? CORE_WAIT : CORE_REQUEST;
          end
          if (access_start) begin
            core_read <= ~apb_pwrite;
            core_select <= core_index;
            if (core_access) begin
              core_request <= ~core_ack_seen;
              state <= core_ack_seen ? CORE_WAIT : CORE_REQUEST;
            end else begin
              pready_q <= 1'b1;
              pslverr_q <= ~mapped;
              state <= DONE;
            end
          end
        end
        CORE_WAIT: begin
          if (~core_ack_seen) begin
            core_request <= 1'b1;
            state <= CORE_REQUEST;
          end
        end
        CORE_REQUEST: begin
          if (core_ack_seen) begin
            core_request <= 1'b0;
            reloading <= 1'b0;
            pready_q <= ~reloading;
            state <= reloading ? IDLE : DONE;
          end
        end
        DONE: begin
          if (~apb_psel | apb_penable) begin
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  logic core_capture;

  assign core_capture = (state == CORE_REQUEST) & core_ack_seen;

  rac_clock_gate u_prdata_gate (
    .clk        (pclk),
    .enable     (access_start | core_capture | apb_rst),
    .test_enable(scan_en),
    .gated_clk  (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (apb_rst)
      prdata_q <= '0;
    else if (core_capture)
      prdata_q <= core_read ? snapshot : '0;
    else
      prdata_q <= (apb_pwrite | core_access) ? '0 : local_read_data;
  end

  assign apb_pready = pready_q & ~apb_rst;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // local registers
  logic        write_start;
  logic        irq_enable;
  logic        slice_enable;
  logic        carve_base_written;
  logic [25:0] carve_base;
  logic        inject_enable;
  logic [6:0]  inject_mask;
  logic [3:0]  err_status;
  logic        err_log_valid;
  logic [10:0] err_log_set;
  logic [2:0]  err_log_way;
  logic        err_log_dirty;
  logic        carve_base_clk;
  logic        inject_clk;

  assign write_start = access_start & apb_pwrite;

  always_ff @(posedge pclk) begin
    if (apb_rst)
      irq_enable <= 1'b0;
    else if (write_start & select_ctrl)
      irq_enable <= apb_pwdata[0];
  end

  // The core is enabled only once CARVE_BASE has been written since the last
  // APB reset, so that a core reset after an APB reset never opens the slice
  // on the default base.
  always_ff @(posedge pclk) begin
    if (apb_rst)
      slice_enable <= 1'b0;
    else if (write_start & select_ctrl)
      slice_enable <= apb_pwdata[1];
  end

  always_ff @(posedge pclk) begin
    if (apb_rst)
      carve_base_written <= 1'b0;
    else if (write_start & select_carve_base)
      carve_base_written <= 1'b1;
  end

  rac_clock_gate u_carve_base_gate (
    .clk        (pclk),
    .enable     ((write_start & select_carve_base) | apb_rst),
    .test_enable(scan_en),
    .gated_clk  (carve_base_clk)
  );

  always_ff @(posedge carve_base_clk) begin
    if (apb_rst)
      carve_base <= '0;
    else
      carve_base <= apb_pwdata[25:0];
  end

  rac_clock_gate u_inject_gate (
    .clk        (pclk),
    .enable     ((write_start & select_inject) | apb_rst),
    .test_enable(scan_en),
    .gated_clk  (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (apb_rst) begin
      inject_enable <= 1'b0;
      inject_mask <= '0;
    end else begin
      inject_enable <= apb_pwdata[31];
      inject_mask <= apb_pwdata[6:0];
    end
  end

  always_comb begin
    local_read_data = '0;
    if (select_id)
      local_read_data = ID_VALUE;
    if (select_ctrl)
      local_read_data[1:0] = {slice_enable, irq_enable};
    if (select_carve_base)
      local_read_data[25:0] = carve_base;
    if (select_inject) begin
      local_read_data[31] = inject_enable;
      local_read_data[6:0] = inject_mask;
    end
    if (select_err_status)
      local_read_data[3:0] = err_status;
    if (select_err_log) begin
      local_read_data[31] = err_log_valid;
      local_read_data[15] = err_log_dirty;
      local_read_data[14:12] = err_log_way;
      local_read_data[10:0] = err_log_set;
    end
  end

  // error status and log
  logic        error_request_seen;
  logic        error_ack;
  logic        error_merge;
  logic [3:0]  error_sent;
  logic [10:0] sent_set;
  logic [2:0]  sent_way;
  logic        sent_dirty;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;
  logic        log_capture;
  logic        log_clear;
  logic        err_log_clk;

  assign error_merge = error_request_seen & ~error_ack;
  assign status_set = error_merge ? error_sent : 4'b0;
  assign status_clear = (write_start & select_err_status) ? apb_pwdata[3:0] : 4'b0;
  // the log holds the first uncorrectable error since software cleared the bit
  assign log_capture = status_set[1] & ~(err_status[1] & ~status_clear[1]);
  assign log_clear = status_clear[1];

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      error_ack <= 1'b0;
      err_status <= '0;
    end else begin
      error_ack <= error_request_seen;
      err_status <= (err_status & ~status_clear) | status_set;
    end
  end

  rac_clock_gate u_err_log_gate (
    .clk        (pclk),
    .enable     (log_capture | log_clear | apb_rst),
    .test_enable(scan_en),
    .gated_clk  (err_log_clk)
  );

  always_ff @(posedge err_log_clk) begin
    if (apb_rst | ~log_capture) begin
      err_log_valid <= 1'b0;
      err_log_set <= '0;
      err_log_way <= '0;
      err_log_dirty <= 1'b0;
    end else begin
      err_log_valid <= 1'b1;
      err_log_set <= sent_set;
      err_log_way <= sent_way;
      err_log_dirty <= sent_dirty;
    end
  end

  assign apb_irq = irq_enable & err_status[1];

  // crossings
  logic core_request_seen;
  logic core_ack;
  logic error_request;
  logic error_ack_seen;
  logic reload_request;

  rac_sync #(
    .WIDTH(3)
  ) u_sync_to_apb (
    .clk(pclk),
    .d  ({core_ack, error_request, reload_request}),
    .q  ({core_ack_seen, error_request_seen, reload_seen})
  );

  rac_sync #(
    .WIDTH(2)
  ) u_sync_to_core (
    .clk(clk),
    .d  ({core_request, error_ack}),
    .q  ({core_request_seen, error_ack_seen})
  );

  // core side of register accesses
  logic core_take;
  logic snapshot_clk;
  logic shadow_clk;
  logic [31:0] core_read_data;
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;

  assign core_take = core_request_seen & ~core_ack & ~core_rst;

  always_ff @(posedge clk) begin
    if (core_rst)
      core_ack <= 1'b0;
    else
      core_ack <= core_request_seen;
  end

  always_comb begin
    core_read_data = '0;
    if (core_select == 4'd0) begin
      core_read_data[0] = status_sweep_done;
      core_read_data[1] = status_dram_ready;
      core_read_data[2] = cfg_enable;
      core_read_data[13:8] = status_entries_used;
      core_read_data[23:16] = status_defer_used;
    end else begin
      for (int i = 0; i < COUNTERS; i++)
        if (core_select == 4'(i + 1))
          core_read_data = counter[i];
    end
  end

  rac_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (core_take & core_read),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= core_read_data;
  end

  // configuration copy, asked for again after every core reset
  always_ff @(posedge clk) begin
    if (core_rst)
      reload_request <= 1'b1;
    else if (core_take && !core_read)
      reload_request <= 1'b0;
  end

  assign cfg_loaded = ~reload_request;

  // Once the core has been enabled, it keeps its base until its next reset:
  // lines and waiting fills were placed with that base.
  logic base_locked;

  always_ff @(posedge clk) begin
    if (core_rst)
      base_locked <= 1'b0;
    else if (cfg_enable)
      base_locked <= 1'b1;
  end

  rac_clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     ((core_take & ~core_read) | core_rst),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (core_rst) begin
      cfg_carve_base <= '0;
      cfg_inject_enable <= 1'b0;
      cfg_inject_mask <= '0;
      cfg_enable <= 1'b0;
    end else begin
      if (!base_locked)
        cfg_carve_base <= carve_base;
      cfg_inject_enable <= inject_enable;
      cfg_inject_mask <= inject_mask;
      cfg_enable <= slice_enable & carve_base_written;
    end
  end

  // event counters
  assign counter_event = {event_uncorrectable, event_corrected, event_defer, event_retry, event_probe,
                          event_fill, event_writeback, event_read_miss, event_read_hit};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    rac_clock_gate u_counter_gate (
      .clk        (clk),
      .enable     (counter_event[i] | core_rst),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_rst)
        count <= '0;
      else
        count <= count + 32'd1;
    end

    assign counter[i] = count;
  end

  // error events toward the apb side
  logic [3:0]  error_event;
  logic [3:0]  error_pending;
  logic        error_start;
  logic [10:0] pending_set;
  logic [2:0]  pending_way;
  logic        pending_dirty;
  logic        pending_log_clk;
  logic        sent_clk;

  assign error_event = {event_dram_error, event_data_loss, event_uncorrectable, event_corrected};
  assign error_start = ~error_request & ~error_ack_seen & (|error_pending) & ~core_rst;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      error_pending <= '0;
      error_request <= 1'b0;
    end else begin
      error_pending <= (error_start ? 4'b0 : error_pending) | error_event;
      if (error_start)
        error_request <= 1'b1;
      else if (error_ack_seen)
        error_request <= 1'b0;
    end
  end

  rac_clock_gate u_pending_log_gate (
    .clk        (clk),
    .enable     (event_uncorrectable & (error_start | ~error_pending[1])),
    .test_enable(scan_en),
    .gated_clk  (pending_log_clk)
  );

  always_ff @(posedge pending_log_clk) begin
    pending_set <= error_set;
    pending_way <= error_way;
    pending_dirty <= error_dirty;
  end

  rac_clock_gate u_sent_gate (
    .clk        (clk),
    .enable     (error_start),
    .test_enable(scan_en),
    .gated_clk  (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    error_sent <= error_pending;
    sent_set <= pending_set;
    sent_way <= pending_way;
    sent_dirty <= pending_dirty;
  end

  // handshake data held steady
  request_held: assert property (@(posedge pclk) disable iff (apb_rst !== 1'b0)
    core_request |=> ~core_request | ($stable(core_select) & $stable(core_read)
                                      & $stable(carve_base) & $stable(inject_mask) & $stable(inject_enable)
                                      & $stable(slice_enable) & $stable(carve_base_written)));
  snapshot_held: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    core_ack |=> ~core_ack | $stable(snapshot));
  errors_held: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    error_request |=> ~error_request | ($stable(error_sent) & $stable(sent_set) & $stable(sent_way)
                                        & $stable(sent_dirty)));

endmodule
