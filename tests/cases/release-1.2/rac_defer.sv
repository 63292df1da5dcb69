module rac_defer
  import rac_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   append_valid,
  input  logic [ENTRY_WIDTH-1:0] append_entry,
  input  request_t               append_request,

  input  logic                   pop_valid,
  input  logic [ENTRY_WIDTH-1:0] pop_entry,
  output logic                   pop_ready,

  input  logic [2:0]             replay_count,
  output logic                   replay_valid,
  output request_t               replay_request,
  output logic [ENTRY_WIDTH-1:0] replay_entry,

  output logic [ENTRIES-1:0]     list_nonempty,
  output logic [ENTRIES-1:0]     head_port,
  output logic [7:0]             free_slots
);

  localparam int REPLAY_DEPTH = 4;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  typedef logic [INDEX_WIDTH-1:0] index_t;

  function automatic index_t bounded(input logic [ENTRY_WIDTH-1:0] index);
    bounded = (32'(index) < ENTRIES) ? index_t'(index) : '0;
  endfunction

  logic [SLOTS-1:0]      slot_free;
  logic [SLOT_WIDTH-1:0] append_slot;
  logic [SLOT_WIDTH-1:0] pop_slot;
  logic                  pop;
  logic [SLOT_WIDTH-1:0] next_slot [SLOTS];
  logic [SLOTS-1:0]      next_port;
  logic [SLOT_WIDTH-1:0] head [ENTRIES];
  logic [SLOT_WIDTH-1:0] tail [ENTRIES];
  logic [63:0]           low_write;
  logic [63:0]           high_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           low_read;
  logic [63:0]           high_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  links_clk;
  logic                  ends_clk;
  logic                  sram_enable;

  // lowest free slot
  always_comb begin
    append_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--)
      if (slot_free[i])
        append_slot = SLOT_WIDTH'(i);
  end

  // a deferral write has the SRAM port, so a replay read waits for a free cycle
  assign pop_ready = ~append_valid & (32'(replay_count) + 32'(replay_valid) < REPLAY_DEPTH);
  assign pop = pop_valid & pop_ready;
  assign pop_slot = head[bounded(pop_entry)];

  // payload: line in the low SRAM, port, op and id in the high SRAM
  assign low_write = {{(64 - LINE_WIDTH){1'b0}}, append_request.line};
  assign high_write = {{(64 - 13){1'b0}}, append_request.port, append_request.op, append_request.id};
  assign sram_enable = append_valid | pop;

  rac_sram_defer u_sram_low (
    .clk  (clk),
    .ce   (sram_enable),
    .we   (append_valid),
    .addr (append_valid ? append_slot : pop_slot),
    .wdata(low_write),
    .rdata(low_read)
  );

  rac_sram_defer u_sram_high (
    .clk  (clk),
    .ce   (sram_enable),
    .we   (append_valid),
    .addr (append_valid ? append_slot : pop_slot),
    .wdata(high_write),
    .rdata(high_read)
  );

  // free slots
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= '1;
      free_slots <= 8'(SLOTS);
    end else begin
      if (append_valid)
        slot_free[append_slot] <= 1'b0;
      if (pop)
        slot_free[pop_slot] <= 1'b1;
      free_slots <= free_slots - 8'(append_valid) + 8'(pop);
    end
  end

  // list links
  rac_clock_gate u_links_gate (
    .clk        (clk),
    .enable     (append_valid),
    .test_enable(scan_en),
    .gated_clk  (links_clk)
  );

  // each link also keeps the port of the request it points to, so the
  // pending table knows the port of every list head without an SRAM read
  always_ff @(posedge links_clk) begin
    if (list_nonempty[bounded(append_entry)]) begin
      next_slot[tail[bounded(append_entry)]] <= append_slot;
      next_port[tail[bounded(append_entry)]] <= append_request.port;
    end
  end

  // list ends
  rac_clock_gate u_ends_gate (
    .clk        (clk),
    .enable     (append_valid | pop),
    .test_enable(scan_en),
    .gated_clk  (ends_clk)
  );

  always_ff @(posedge ends_clk) begin
    if (append_valid) begin
      tail[index_t'(append_entry)] <= append_slot;
      if (!list_nonempty[bounded(append_entry)]) begin
        head[index_t'(append_entry)] <= append_slot;
        head_port[index_t'(append_entry)] <= append_request.port;
      end
    end
    if (pop) begin
      head[index_t'(pop_entry)] <= next_slot[pop_slot];
      head_port[index_t'(pop_entry)] <= next_port[pop_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_nonempty <= '0;
    end else begin
      if (pop && tail[bounded(pop_entry)] == pop_slot)
        list_nonempty[index_t'(pop_entry)] <= 1'b0;
      if (append_valid)
        list_nonempty[index_t'(append_entry)] <= 1'b1;
    end
  end

  // replay out, one cycle after the read
  always_ff @(posedge clk) begin
    if (rst)
      replay_valid <= 1'b0;
    else
      replay_valid <= pop;
  end

  always_ff @(posedge clk) begin
    if (pop)
      replay_entry <= pop_entry;
  end

  assign replay_request.line = low_read[LINE_WIDTH-1:0];
  assign replay_request.port = high_read[12];
  assign replay_request.op = high_read[11:8];
  assign replay_request.id = high_read[7:0];

  no_pop_of_empty_list: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pop |-> list_nonempty[index_t'(pop_entry)]);
  no_append_when_full: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    append_valid |-> slot_free != '0);

endmodule
