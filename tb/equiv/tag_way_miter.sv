module tag_way_miter
  import rac_pkg::*;
(
  input logic                 clk,
  input logic                 rst,
  input logic                 scan_en,
  input logic                 access_enable,
  input logic                 write_enable,
  input logic [SET_WIDTH-1:0] address,
  input logic [31:0]          write_word,
  input logic                 inject_enable,
  input logic [6:0]           inject_mask,
  input logic [TAG_WIDTH-1:0] compare_tag,
  input logic                 check_enable,
  input logic [38:0]          sram_rdata
);

  typedef struct packed {
    logic                 ce;
    logic                 we;
    logic [SET_WIDTH-1:0] addr;
    logic [38:0]          wdata;
  } sram_pins_t;

  typedef struct packed {
    logic        hit;
    logic        valid;
    logic        dirty;
    logic        corrected;
    logic        uncorrectable;
    logic [31:0] word;
  } result_t;

  sram_pins_t sram_release;
  sram_pins_t sram_change;
  result_t    result_release;
  result_t    result_change;
  logic       checked;

  rac_tag_way_release u_release (
    .sram_ce          (sram_release.ce),
    .sram_we          (sram_release.we),
    .sram_addr        (sram_release.addr),
    .sram_wdata       (sram_release.wdata),
    .sram_rdata       (sram_rdata),
    .clk              (clk),
    .rst              (rst),
    .access_enable    (access_enable),
    .write_enable     (write_enable),
    .address          (address),
    .write_word       (write_word),
    .inject_enable    (inject_enable),
    .inject_mask      (inject_mask),
    .compare_tag      (compare_tag),
    .way_hit          (result_release.hit),
    .way_valid        (result_release.valid),
    .way_dirty        (result_release.dirty),
    .way_corrected    (result_release.corrected),
    .way_uncorrectable(result_release.uncorrectable),
    .way_word         (result_release.word)
  );

  rac_tag_way u_change (
    .sram_ce          (sram_change.ce),
    .sram_we          (sram_change.we),
    .sram_addr        (sram_change.addr),
    .sram_wdata       (sram_change.wdata),
    .sram_rdata       (sram_rdata),
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .access_enable    (access_enable),
    .write_enable     (write_enable),
    .address          (address),
    .write_word       (write_word),
    .inject_enable    (inject_enable),
    .inject_mask      (inject_mask),
    .compare_tag      (compare_tag),
    .check_enable     (check_enable),
    .way_hit          (result_change.hit),
    .way_valid        (result_change.valid),
    .way_dirty        (result_change.dirty),
    .way_corrected    (result_change.corrected),
    .way_uncorrectable(result_change.uncorrectable),
    .way_word         (result_change.word)
  );

  // the pipeline reads a way's result at P3, a cycle after its check enable at P2
  always_ff @(posedge clk)
    checked <= check_enable;

  always_comb begin
    assert (sram_release == sram_change);
    if (checked)
      assert (result_release == result_change);
  end

endmodule
