module defer_miter
  import rac_pkg::*;
(
  input logic                   clk,
  input logic                   rst,
  input logic                   scan_en,
  input logic                   append_valid,
  input logic [ENTRY_WIDTH-1:0] append_entry,
  input request_t               append_request,
  input logic                   pop_valid,
  input logic [ENTRY_WIDTH-1:0] pop_entry,
  input logic [2:0]             replay_count,
  input logic [63:0]            low_rdata,
  input logic [63:0]            high_rdata
);

  localparam int ENTRIES = 48;

  typedef struct packed {
    logic                   pop_ready;
    logic                   replay_valid;
    request_t               replay_request;
    logic [ENTRY_WIDTH-1:0] replay_entry;
    logic [ENTRIES-1:0]     list_nonempty;
    logic [ENTRIES-1:0]     head_port;
    logic [7:0]             free_slots;
  } outputs_t;

  typedef struct packed {
    logic        clk;
    logic        ce;
    logic        we;
    logic [6:0]  addr;
    logic [63:0] wdata;
  } sram_pins_t;

  outputs_t   release_out;
  outputs_t   gated_out;
  sram_pins_t release_low;
  sram_pins_t gated_low;
  sram_pins_t release_high;
  sram_pins_t gated_high;

  // both copies read the same data from their cut-out SRAMs
  rac_defer_release #(
    .ENTRIES(ENTRIES)
  ) release_copy (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .append_valid    (append_valid),
    .append_entry    (append_entry),
    .append_request  (append_request),
    .pop_valid       (pop_valid),
    .pop_entry       (pop_entry),
    .pop_ready       (release_out.pop_ready),
    .replay_count    (replay_count),
    .replay_valid    (release_out.replay_valid),
    .replay_request  (release_out.replay_request),
    .replay_entry    (release_out.replay_entry),
    .list_nonempty   (release_out.list_nonempty),
    .head_port       (release_out.head_port),
    .free_slots      (release_out.free_slots),
    .u_sram_low_clk  (release_low.clk),
    .u_sram_low_ce   (release_low.ce),
    .u_sram_low_we   (release_low.we),
    .u_sram_low_addr (release_low.addr),
    .u_sram_low_wdata(release_low.wdata),
    .u_sram_low_rdata(low_rdata),
    .u_sram_high_clk  (release_high.clk),
    .u_sram_high_ce   (release_high.ce),
    .u_sram_high_we   (release_high.we),
    .u_sram_high_addr (release_high.addr),
    .u_sram_high_wdata(release_high.wdata),
    .u_sram_high_rdata(high_rdata)
  );

  rac_defer #(
    .ENTRIES(ENTRIES)
  ) gated_copy (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .append_valid    (append_valid),
    .append_entry    (append_entry),
    .append_request  (append_request),
    .pop_valid       (pop_valid),
    .pop_entry       (pop_entry),
    .pop_ready       (gated_out.pop_ready),
    .replay_count    (replay_count),
    .replay_valid    (gated_out.replay_valid),
    .replay_request  (gated_out.replay_request),
    .replay_entry    (gated_out.replay_entry),
    .list_nonempty   (gated_out.list_nonempty),
    .head_port       (gated_out.head_port),
    .free_slots      (gated_out.free_slots),
    .u_sram_low_clk  (gated_low.clk),
    .u_sram_low_ce   (gated_low.ce),
    .u_sram_low_we   (gated_low.we),
    .u_sram_low_addr (gated_low.addr),
    .u_sram_low_wdata(gated_low.wdata),
    .u_sram_low_rdata(low_rdata),
    .u_sram_high_clk  (gated_high.clk),
    .u_sram_high_ce   (gated_high.ce),
    .u_sram_high_we   (gated_high.we),
    .u_sram_high_addr (gated_high.addr),
    .u_sram_high_wdata(gated_high.wdata),
    .u_sram_high_rdata(high_rdata)
  );

  always_comb begin
    assert (release_out.pop_ready == gated_out.pop_ready);
    assert (release_out.replay_valid == gated_out.replay_valid);
    assert (release_out.replay_request == gated_out.replay_request);
    assert (release_out.replay_entry == gated_out.replay_entry);
    assert (release_out.list_nonempty == gated_out.list_nonempty);
    assert (release_out.head_port == gated_out.head_port);
    assert (release_out.free_slots == gated_out.free_slots);
    assert (release_low == gated_low);
    assert (release_high == gated_high);
  end

endmodule
