package rac_pkg;

  // address split
  localparam int LINE_WIDTH = 42;
  localparam int SET_WIDTH = 11;
  localparam int TAG_WIDTH = 28;
  localparam int WAYS = 8;
  localparam int ENTRY_WIDTH = 6;
  localparam int SLOTS = 128;
  localparam int SLOT_WIDTH = 7;

  // home-agent request codes
  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITEBACK = 4'd1;
  localparam logic [3:0] OP_FILL = 4'd2;

  // link-layer probe codes
  localparam logic [3:0] OP_INVALIDATE = 4'd0;
  localparam logic [3:0] OP_SHARE = 4'd1;

  // response status codes
  localparam logic [3:0] STATUS_HIT = 4'd0;
  localparam logic [3:0] STATUS_MISS = 4'd1;
  localparam logic [3:0] STATUS_WB_DONE = 4'd2;
  localparam logic [3:0] STATUS_FILL_DONE = 4'd3;
  localparam logic [3:0] STATUS_RETRY = 4'd4;
  localparam logic [3:0] STATUS_ERROR = 4'd5;
  localparam logic [3:0] STATUS_PRB_MISS = 4'd0;
  localparam logic [3:0] STATUS_PRB_CLEAN = 4'd1;
  localparam logic [3:0] STATUS_PRB_DIRTY = 4'd2;

  // error causes
  localparam logic [1:0] CAUSE_TAG = 2'd0;
  localparam logic [1:0] CAUSE_DRAM = 2'd1;
  localparam logic [1:0] CAUSE_PROTOCOL = 2'd2;

  // tag states
  localparam logic [3:0] STATE_INVALID = 4'd0;
  localparam logic [3:0] STATE_CLEAN = 4'd1;
  localparam logic [3:0] STATE_DIRTY = 4'd2;

  // DRAM command codes
  localparam logic CMD_READ = 1'b0;
  localparam logic CMD_WRITE = 1'b1;

  // what a pending entry is held for
  localparam logic [2:0] KIND_READ = 3'd0;
  localparam logic [2:0] KIND_WRITEBACK = 3'd1;
  localparam logic [2:0] KIND_FILL = 3'd2;
  localparam logic [2:0] KIND_INVALIDATE = 3'd3;
  localparam logic [2:0] KIND_SHARE = 3'd4;
  localparam logic [2:0] KIND_VICTIM = 3'd5;

  // pending entry phases
  localparam logic [2:0] PHASE_LOOKUP = 3'd0;
  localparam logic [2:0] PHASE_WAIT_FILL = 3'd1;
  localparam logic [2:0] PHASE_COMMAND = 3'd2;
  localparam logic [2:0] PHASE_TAG_WRITE = 3'd3;
  localparam logic [2:0] PHASE_HANDOVER = 3'd4;

  // request as held in queues and in the deferred queue
  typedef struct packed {
    logic                  port;
    logic [3:0]            op;
    logic [7:0]            id;
    logic [LINE_WIDTH-1:0] line;
  } request_t;

  // port of a request or response
  localparam logic PORT_HOME = 1'b0;
  localparam logic PORT_LINK = 1'b1;

  // SEC-DED (39,32) rows, Hsiao code with weight-3 data columns
  localparam logic [31:0] CHECK_ROW_0 = 32'h00001fff;
  localparam logic [31:0] CHECK_ROW_1 = 32'h007fe00f;
  localparam logic [31:0] CHECK_ROW_2 = 32'h1f81e0f0;
  localparam logic [31:0] CHECK_ROW_3 = 32'h638e2311;
  localparam logic [31:0] CHECK_ROW_4 = 32'hacb24d22;
  localparam logic [31:0] CHECK_ROW_5 = 32'hd5549644;
  localparam logic [31:0] CHECK_ROW_6 = 32'hfa691888;

  function automatic logic [6:0] check_bits(input logic [31:0] word);
    check_bits[0] = ^(word & CHECK_ROW_0);
    check_bits[1] = ^(word & CHECK_ROW_1);
    check_bits[2] = ^(word & CHECK_ROW_2);
    check_bits[3] = ^(word & CHECK_ROW_3);
    check_bits[4] = ^(word & CHECK_ROW_4);
    check_bits[5] = ^(word & CHECK_ROW_5);
    check_bits[6] = ^(word & CHECK_ROW_6);
  endfunction

  function automatic logic [6:0] check_column(input logic [4:0] bit_index);
    check_column[0] = CHECK_ROW_0[bit_index];
    check_column[1] = CHECK_ROW_1[bit_index];
    check_column[2] = CHECK_ROW_2[bit_index];
    check_column[3] = CHECK_ROW_3[bit_index];
    check_column[4] = CHECK_ROW_4[bit_index];
    check_column[5] = CHECK_ROW_5[bit_index];
    check_column[6] = CHECK_ROW_6[bit_index];
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [SET_WIDTH-1:0] set_of(input logic [LINE_WIDTH-1:0] line);
    set_of = line[13:3];
  endfunction

  function automatic logic [TAG_WIDTH-1:0] tag_of(input logic [LINE_WIDTH-1:0] line);
    tag_of = line[41:14];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // tree pseudo-LRU: point every bit on the path away from the way
  function automatic logic [6:0] plru_touch(input logic [6:0] tree, input logic [2:0] way);
    plru_touch = tree;
    plru_touch[0] = ~way[2];
    plru_touch[1 + way[2]] = ~way[1];
    plru_touch[3 + way[2:1]] = ~way[0];
  endfunction

  function automatic logic [2:0] plru_way(input logic [6:0] tree);
    plru_way[2] = tree[0];
    plru_way[1] = tree[1 + plru_way[2]];
    plru_way[0] = tree[3 + plru_way[2:1]];
  endfunction

  // response word fields
  function automatic logic [95:0] response_word(
    input logic [3:0]            status,
    input logic [7:0]            id,
    input logic [LINE_WIDTH-1:0] line,
    input logic [2:0]            way,
    input logic                  hit,
    input logic                  victim_valid,
    input logic                  victim_dirty,
    input logic [TAG_WIDTH-1:0]  victim_tag,
    input logic [5:0]            entry,
    input logic [1:0]            cause
  );
    response_word = {cause, entry, victim_tag, victim_dirty, victim_valid, hit, way, line, id, status};
  endfunction

  function automatic logic [95:0] probe_word(
    input logic [3:0]            status,
    input logic [7:0]            id,
    input logic [LINE_WIDTH-1:0] line,
    input logic [2:0]            way,
    input logic [3:0]            state_after
  );
    probe_word = {35'd0, state_after, way, line, id, status};
  endfunction

endpackage
