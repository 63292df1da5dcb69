module rac_dfi_bridge (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [71:0] cmd_data,
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [31:0] cpl_data,
  output logic        dram_ready,
  output logic        dram_lost,

  input  logic        dfi_clk,
  input  logic        dfi_rst,
  output logic        dc_cmd_valid,
  input  logic        dc_cmd_ready,
  output logic [71:0] dc_cmd_data,
  input  logic        dc_cpl_valid,
  output logic        dc_cpl_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] dc_cpl_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        scan_en
);

  // Only the defined fields cross: command bits 71:48 are zero and completion
  // bits 31:7 are ignored, which saves their storage in both crossings.
  localparam int COMMAND_BITS = 48;
  localparam int COMPLETION_BITS = 7;

  logic core_request;
  logic core_request_echo;
  logic core_hold;
  logic core_half_rst;
  logic core_pointer_clear;
  logic dfi_request_seen;
  logic dfi_request_previous;
  logic dfi_clear_seen;

  logic dfi_request;
  logic dfi_request_echo;
  logic dfi_half_rst;
  logic dfi_pointer_clear;
  logic dfi_active;
  logic dfi_clear;
  logic core_request_seen;
  logic core_hold_seen;

  // reset handshake, core side
  // Each side keeps a request raised from its own reset until the other side
  // has echoed it, and keeps its port closed until the echo has fallen. The
  // other side closes its port while it sees the request.
  always_ff @(posedge clk) begin
    if (core_rst)
      core_request <= 1'b1;
    else if (core_request_echo)
      core_request <= 1'b0;
  end

  assign core_half_rst = core_rst | core_request | core_request_echo | dfi_request_seen;

  // A reset would otherwise move the crossing pointers by several bits while
  // the DRAM side still reads them. The core halves therefore hold their
  // pointers until the echo or the DRAM side's request shows that side closed,
  // and only then clear them.
  assign core_pointer_clear = core_request_echo | dfi_request_seen;

  always_ff @(posedge clk) begin
    core_hold <= core_half_rst;
    dfi_request_previous <= core_rst | dfi_request_seen;
  end

  assign dram_ready = ~core_half_rst & dfi_clear_seen;
  assign dram_lost = dfi_request_seen & ~dfi_request_previous & ~core_rst;

  rac_sync #(
    .WIDTH(3)
  ) u_sync_to_core (
    .clk(clk),
    .d  ({core_request_seen, dfi_request, dfi_clear}),
    .q  ({core_request_echo, dfi_request_seen, dfi_clear_seen})
  );

  // reset handshake, dfi side
  always_ff @(posedge dfi_clk) begin
    if (dfi_rst)
      dfi_request <= 1'b1;
    else if (dfi_request_echo)
      dfi_request <= 1'b0;
  end

  assign dfi_half_rst = dfi_rst | dfi_request | dfi_request_echo | core_request_seen;
  assign dfi_pointer_clear = dfi_request_echo | core_request_seen;
  assign dfi_active = ~dfi_half_rst & ~core_hold_seen;

  rac_sync #(
    .WIDTH(3)
  ) u_sync_to_dfi (
    .clk(dfi_clk),
    .d  ({core_request, dfi_request_seen, core_hold}),
    .q  ({core_request_seen, dfi_request_echo, core_hold_seen})
  );

  // outstanding commands
  // Only dfi_rst clears the count, so completions of commands sent before a
  // core reset are still expected and are drained with dc_cpl_ready high.
  logic [6:0] outstanding;
  logic       draining;
  logic       command_sent;
  logic       completion_taken;

  assign command_sent = dc_cmd_valid & dc_cmd_ready;
  assign completion_taken = dc_cpl_valid & dc_cpl_ready;

  always_ff @(posedge dfi_clk) begin
    if (dfi_rst)
      outstanding <= '0;
    else
      outstanding <= outstanding + 7'(command_sent) - 7'(completion_taken);
  end

  always_ff @(posedge dfi_clk) begin
    if (dfi_rst)
      draining <= 1'b0;
    else if (core_request_seen)
      draining <= 1'b1;
    else if (outstanding == '0)
      draining <= 1'b0;
  end

  always_ff @(posedge dfi_clk) begin
    dfi_clear <= dfi_active & ~draining;
  end

  // command crossing
  logic                    command_space;
  logic                    command_available;
  logic [COMMAND_BITS-1:0] command_next;
  logic [COMMAND_BITS-1:0] command_data;
  logic                    command_take;

  assign cmd_ready = command_space;

  // Simulation delays the write pointer by 331 ps, so that the bench times hits
  // as the worst silicon would: the constraints' 250 ps bound on its path,
  // 41 ps of setup for the first stage (SDFHx1_ASAP7_75t_L after scan insertion,
  // the worst in the tightened kit's SS SEQ LVT Liberty for data transitions up
  // to 100 ps and clock transitions up to 60 ps) and the 40 ps setup uncertainty
  // of dfi_clk.
  rac_async_fifo #(
    .WIDTH                 (COMMAND_BITS),
    .DEPTH_LOG2            (3),
    .WRITE_POINTER_DELAY_PS(331)
  ) u_command_fifo (
    .write_clk  (clk),
    .write_hold (~dram_ready),
    .write_clear(core_pointer_clear),
    .write_valid(cmd_valid),
    .write_ready(command_space),
    .write_data (cmd_data[COMMAND_BITS-1:0]),
    .read_clk   (dfi_clk),
    .read_hold  (~dfi_active),
    .read_clear (dfi_pointer_clear),
    .read_valid    (command_available),
    .read_ready    (command_take),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_data     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_data_next(command_next)
  );

  // The head of the crossing drives the port without a valid register, which
  // saves a dfi_clk cycle on every hit: dc_cmd_valid comes from the second
  // synchronizer stage through the pointer compare. The word register loads
  // the head at every edge but while a command waits for ready, so it holds the
  // word from the edge at which its pointer shows, a cycle after the first
  // stage took it. Loads while the crossing is empty are never used.
  assign dc_cmd_valid = command_available & ~draining;
  assign command_take = dc_cmd_valid & dc_cmd_ready;

  always_ff @(posedge dfi_clk) begin
    if (!(dc_cmd_valid && !dc_cmd_ready))
      command_data <= command_next;
  end

  assign dc_cmd_data = {{(72 - COMMAND_BITS){1'b0}}, command_data};

  // dfi completion capture
  logic                       capture_take;
  logic                       capture_valid;
  logic [COMPLETION_BITS-1:0] capture_data;
  logic                       capture_clk;
  logic                       completion_space;
  logic                       completion_available;
  logic [COMPLETION_BITS-1:0] completion_head;

  assign dc_cpl_ready = ~dfi_rst & (draining | (dfi_active & (~capture_valid | completion_space)));
  assign capture_take = completion_taken & dfi_active & ~draining;

  always_ff @(posedge dfi_clk) begin
    if (~dfi_active)
      capture_valid <= 1'b0;
    else if (capture_take)
      capture_valid <= 1'b1;
    else if (completion_space)
      capture_valid <= 1'b0;
  end

  rac_clock_gate u_capture_gate (
    .clk        (dfi_clk),
    .enable     (capture_take),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= dc_cpl_data[COMPLETION_BITS-1:0];
  end

  // completion crossing
  rac_async_fifo #(
    .WIDTH     (COMPLETION_BITS),
    .DEPTH_LOG2(3)
  ) u_completion_fifo (
    .write_clk  (dfi_clk),
    .write_hold (~dfi_active),
    .write_clear(dfi_pointer_clear),
    .write_valid(capture_valid),
    .write_ready(completion_space),
    .write_data (capture_data),
    .read_clk   (clk),
    .read_hold  (~dram_ready),
    .read_clear (core_pointer_clear),
    .read_valid    (completion_available),
    .read_ready    (cpl_ready),
    .read_data     (completion_head),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_data_next()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign cpl_valid = completion_available;
  assign cpl_data = {{(32 - COMPLETION_BITS){1'b0}}, completion_head};

  // interface checks
  reserved_command_bits_zero: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    cmd_valid |-> cmd_data[71:COMMAND_BITS] == '0);
  command_held: assert property (@(posedge dfi_clk) disable iff (dfi_active !== 1'b1)
    dc_cmd_valid & ~dc_cmd_ready |=> dc_cmd_valid & $stable(dc_cmd_data));
  completion_expected: assert property (@(posedge dfi_clk) disable iff (dfi_rst !== 1'b0)
    completion_taken |-> outstanding != '0);
  outstanding_bound: assert property (@(posedge dfi_clk) disable iff (dfi_rst !== 1'b0)
    outstanding <= 7'd64);

endmodule
