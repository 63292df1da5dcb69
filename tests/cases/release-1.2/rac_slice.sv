module rac_slice
  import rac_pkg::*;
#(
  parameter int PENDING_ENTRIES = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dfi_clk,
  input  logic        dfi_rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        ha_req_valid,
  output logic        ha_req_ready,
  input  logic [95:0] ha_req_data,
  output logic        ha_rsp_valid,
  input  logic        ha_rsp_ready,
  output logic [95:0] ha_rsp_data,

  input  logic        ll_prb_valid,
  output logic        ll_prb_ready,
  input  logic [95:0] ll_prb_data,
  output logic        ll_rsp_valid,
  input  logic        ll_rsp_ready,
  output logic [95:0] ll_rsp_data,

  output logic        dc_cmd_valid,
  input  logic        dc_cmd_ready,
  output logic [71:0] dc_cmd_data,
  input  logic        dc_cpl_valid,
  output logic        dc_cpl_ready,
  input  logic [31:0] dc_cpl_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst;
  logic dfi_rst;
  logic apb_rst;

  // configuration and DRAM side state
  logic [25:0] carve_base;
  logic        inject_enable;
  logic [6:0]  inject_mask;
  logic        dram_ready;
  logic        dram_lost;
  logic        sweep_done;
  logic        config_loaded;
  logic        config_enable;

  // intake to pipeline
  logic                   replay_valid;
  request_t               replay_request;
  logic [ENTRY_WIDTH-1:0] replay_entry;
  logic [2:0]             replay_count;
  logic [SET_WIDTH-1:0]   home_set;
  logic [SET_WIDTH-1:0]   probe_set;
  logic [SET_WIDTH-1:0]   replay_set;
  logic [2:0]             set_hazard;
  logic                   write_queue_pending;
  logic                   write_queue_credit;
  logic                   home_credit;
  logic                   link_credit;
  logic                   home_room;
  logic                   link_room;
  logic                   probe_resources;
  logic                   grant_write;
  logic                   grant_lookup;
  logic                   grant_replay;
  logic [ENTRY_WIDTH-1:0] grant_owner;
  request_t               grant_request;

  // p0 decision
  logic                   p0_hold_entry;
  logic                   p0_allocate;
  logic                   p0_defer;
  logic                   p0_retry;
  logic                   p0_protocol_error;
  logic                   p0_victim_reserve;
  logic [ENTRY_WIDTH-1:0] p0_entry;

  // p1
  logic                   p1_hold_entry;
  logic                   p1_allocate;
  logic                   p1_defer;
  logic                   p1_replay;
  logic                   p1_victim_reserve;
  logic [ENTRY_WIDTH-1:0] p1_entry;
  request_t               p1_request;
  logic [WAYS-1:0]        p1_reserved;
  logic [2:0]             later_victim_reserve;
  logic                   victim_refused;
  logic [ENTRY_WIDTH-1:0] victim_refused_entry;
  logic [LINE_WIDTH-1:3]  home_line;
  logic                   home_line_refused;
  logic                   home_refused;
  logic                   retry_delivered;
  logic [LINE_WIDTH-1:3]  retry_line;

  // replacement
  logic                   plru_read_enable;
  logic [SET_WIDTH-1:0]   plru_read_set;
  logic [6:0]             plru_tree;
  logic                   plru_write_enable;
  logic [SET_WIDTH-1:0]   plru_write_set;
  logic [6:0]             plru_write_tree;

  // p3 hit command
  logic                   hit_command_valid;
  logic                   hit_command_op;
  logic [ENTRY_WIDTH-1:0] hit_command_entry;
  logic [SET_WIDTH-1:0]   hit_command_set;
  logic [2:0]             hit_command_way;
  logic                   hit_command_taken;

  // p4
  logic                   p4_update;
  logic [ENTRY_WIDTH-1:0] p4_entry;
  logic [LINE_WIDTH-1:0]  p4_line;
  logic                   p4_retire;
  logic                   p4_wait_fill;
  logic                   p4_command;
  logic                   p4_command_op;
  logic                   p4_command_wanted;
  logic                   p4_frame_valid;
  logic                   p4_frame_keep;
  logic [2:0]             p4_way;
  logic                   p4_writeback_hit;
  logic                   p4_was_clean;
  logic                   p4_victim_valid;
  logic                   p4_victim_dirty;
  logic [TAG_WIDTH-1:0]   p4_victim_tag;
  logic                   p4_victim_allocate;
  logic                   p4_response_valid;
  logic                   p4_response_port;
  logic [95:0]            p4_response;
  logic                   p4_replay;
  logic                   p4_response_queued;
  logic                   p4_fill_error;
  logic                   fill_error_inflight;
  logic                   fill_room;
  logic                   home_inflight_first;
  logic                   link_inflight_first;
  logic [1:0]             home_inflight_later;
  logic [1:0]             link_inflight_later;

  // completions and tag writes
  logic [1:0]             completion_inflight_next;
  logic                   completion_response_valid;
  logic                   completion_response_port;
  logic [95:0]            completion_response;
  logic [3:0]             home_held_next;
  logic [3:0]             link_held_next;
  logic                   completion_write_valid;
  logic [SET_WIDTH-1:0]   completion_write_set;
  logic [2:0]             completion_write_way;
  logic [31:0]            completion_write_word;
  logic                   completion_write_release;
  logic [ENTRY_WIDTH-1:0] completion_write_entry;
  logic                   release_valid;
  logic [ENTRY_WIDTH-1:0] release_entry;

  // DRAM commands
  logic                   issue_valid;
  logic                   issue_ready;
  logic                   issue_op;
  logic [ENTRY_WIDTH-1:0] issue_entry;
  logic [SET_WIDTH-1:0]   issue_set;
  logic [2:0]             issue_way;
  logic                   cmd_valid;
  logic                   cmd_ready;
  logic [71:0]            cmd_data;
  logic                   command_starved;
  logic                   cpl_valid;
  logic                   cpl_ready;
  logic [31:0]            cpl_data;

  // deferred lists
  logic [PENDING_ENTRIES-1:0] list_nonempty;
  logic [PENDING_ENTRIES-1:0] list_head_port;
  logic [7:0]                 defer_free_slots;
  logic                       pop_valid;
  logic [ENTRY_WIDTH-1:0]     pop_entry;
  logic                       pop_ready;

  // events and status
  logic                   event_read_hit;
  logic                   event_read_miss;
  logic                   event_writeback;
  logic                   event_fill;
  logic                   event_probe;
  logic                   event_retry;
  logic                   event_defer;
  logic                   event_corrected;
  logic                   event_uncorrectable;
  logic                   pipe_data_loss;
  logic                   pending_data_loss;
  logic                   event_dram_error;
  logic [SET_WIDTH-1:0]   error_set;
  logic [2:0]             error_way;
  logic                   error_dirty;
  logic [5:0]             entries_used;
  logic                   fill_owed;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  rac_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst      (core_rst)
  );

  rac_reset_sync u_dfi_reset (
    .clk      (dfi_clk),
    .rst_n_in (dfi_rst_n),
    .test_mode(test_mode),
    .rst      (dfi_rst)
  );

  rac_reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst      (apb_rst)
  );

  rac_intake u_intake (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .accept_enable      (sweep_done & dram_ready & config_loaded),
    .home_enable        (config_enable),
    .fill_owed          (fill_owed),
    .ha_req_valid       (ha_req_valid),
    .ha_req_ready       (ha_req_ready),
    .ha_req_data        (ha_req_data),
    .ll_prb_valid       (ll_prb_valid),
    .ll_prb_ready       (ll_prb_ready),
    .ll_prb_data        (ll_prb_data),
    .replay_valid       (replay_valid),
    .replay_request     (replay_request),
    .replay_entry       (replay_entry),
    .replay_count       (replay_count),
    .home_line          (home_line),
    .home_refused       (home_refused),
    .retry_delivered    (retry_delivered),
    .retry_line         (retry_line),
    .home_set           (home_set),
    .probe_set          (probe_set),
    .replay_set         (replay_set),
    .set_hazard         (set_hazard),
    .write_queue_pending(write_queue_pending),
    .write_queue_credit (write_queue_credit),
    .home_credit        (home_credit),
    .link_credit        (link_credit),
    .probe_resources    (probe_resources),
    .fill_room          (fill_room),
    .command_starved    (command_starved),
    .grant_write        (grant_write),
    .grant_lookup       (grant_lookup),
    .grant_replay       (grant_replay),
    .grant_owner        (grant_owner),
    .grant_request      (grant_request)
  );

  rac_pending #(
    .ENTRIES(PENDING_ENTRIES)
  ) u_pending (
    .clk                        (clk),
    .rst                        (core_rst),
    .scan_en                    (scan_en),
    .p0_lookup                  (grant_lookup),
    .p0_replay                  (grant_replay),
    .p0_owner                   (grant_owner),
    .p0_request                 (grant_request),
    .p0_hold_entry              (p0_hold_entry),
    .p0_allocate                (p0_allocate),
    .p0_defer                   (p0_defer),
    .p0_retry                   (p0_retry),
    .p0_protocol_error          (p0_protocol_error),
    .p0_victim_reserve          (p0_victim_reserve),
    .p0_entry                   (p0_entry),
    .probe_resources            (probe_resources),
    .home_line_refused          (home_line_refused),
    .home_refused               (home_refused),
    .victim_refused             (victim_refused),
    .victim_refused_entry       (victim_refused_entry),
    .p1_hold_entry              (p1_hold_entry),
    .p1_allocate                (p1_allocate),
    .p1_defer                   (p1_defer),
    .p1_replay                  (p1_replay),
    .p1_victim_reserve          (p1_victim_reserve),
    .p1_entry                   (p1_entry),
    .p1_request                 (p1_request),
    .p1_reserved                (p1_reserved),
    .later_victim_reserve       (later_victim_reserve),
    .hit_command_sent           (hit_command_taken),
    .hit_command_entry          (hit_command_entry),
    .p4_update                  (p4_update),
    .p4_entry                   (p4_entry),
    .p4_line                    (p4_line),
    .p4_retire                  (p4_retire),
    .p4_wait_fill               (p4_wait_fill),
    .p4_command                 (p4_command),
    .p4_command_op              (p4_command_op),
    .p4_command_wanted          (p4_command_wanted),
    .p4_frame_valid             (p4_frame_valid),
    .p4_frame_keep              (p4_frame_keep),
    .p4_way                     (p4_way),
    .p4_writeback_hit           (p4_writeback_hit),
    .p4_was_clean               (p4_was_clean),
    .p4_victim_valid            (p4_victim_valid),
    .p4_victim_dirty            (p4_victim_dirty),
    .p4_victim_tag              (p4_victim_tag),
    .p4_victim_allocate         (p4_victim_allocate),
    .p4_response_valid          (p4_response_valid),
    .p4_response_port           (p4_response_port),
    .p4_response                (p4_response),
    .p4_replay                  (p4_replay),
    .p4_response_queued         (p4_response_queued),
    .p4_fill_error              (p4_fill_error),
    .fill_error_inflight        (fill_error_inflight),
    .fill_room                  (fill_room),
    .release_valid              (release_valid),
    .release_entry              (release_entry),
    .issue_valid                (issue_valid),
    .issue_ready                (issue_ready),
    .issue_op                   (issue_op),
    .issue_entry                (issue_entry),
    .issue_set                  (issue_set),
    .issue_way                  (issue_way),
    .cpl_valid                  (cpl_valid),
    .cpl_ready                  (cpl_ready),
    .cpl_data                   (cpl_data),
    .write_queue_credit         (write_queue_credit),
    .completion_inflight_next   (completion_inflight_next),
    .dram_lost                  (dram_lost),
    .completion_response_valid  (completion_response_valid),
    .completion_response_port   (completion_response_port),
    .completion_response        (completion_response),
    .home_room                  (home_room),
    .link_room                  (link_room),
    .home_held_next             (home_held_next),
    .link_held_next             (link_held_next),
    .completion_write_valid     (completion_write_valid),
    .completion_write_set       (completion_write_set),
    .completion_write_way       (completion_write_way),
    .completion_write_word      (completion_write_word),
    .completion_write_release   (completion_write_release),
    .completion_write_entry     (completion_write_entry),
    .list_nonempty              (list_nonempty),
    .list_head_port             (list_head_port),
    .defer_free_slots           (defer_free_slots),
    .pop_valid                  (pop_valid),
    .pop_entry                  (pop_entry),
    .pop_ready                  (pop_ready),
    .event_writeback            (event_writeback),
    .event_fill                 (event_fill),
    .event_data_loss            (pending_data_loss),
    .event_dram_error           (event_dram_error),
    .entries_used               (entries_used),
    .fill_owed                  (fill_owed)
  );

  rac_defer #(
    .ENTRIES(PENDING_ENTRIES)
  ) u_defer (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .append_valid  (p1_defer),
    .append_entry  (p1_entry),
    .append_request(p1_request),
    .pop_valid     (pop_valid),
    .pop_entry     (pop_entry),
    .pop_ready     (pop_ready),
    .replay_count  (replay_count),
    .replay_valid  (replay_valid),
    .replay_request(replay_request),
    .replay_entry  (replay_entry),
    .list_nonempty (list_nonempty),
    .head_port     (list_head_port),
    .free_slots    (defer_free_slots)
  );

  rac_tag_pipe u_tag_pipe (
    .clk                     (clk),
    .rst                     (core_rst),
    .scan_en                 (scan_en),
    .inject_enable           (inject_enable),
    .inject_mask             (inject_mask),
    .sweep_done              (sweep_done),
    .grant_write             (grant_write),
    .grant_lookup            (grant_lookup),
    .grant_replay            (grant_replay),
    .grant_request           (grant_request),
    .home_set                (home_set),
    .probe_set               (probe_set),
    .replay_set              (replay_set),
    .set_hazard              (set_hazard),
    .write_queue_pending     (write_queue_pending),
    .write_queue_credit      (write_queue_credit),
    .completion_inflight_next(completion_inflight_next),
    .p0_hold_entry           (p0_hold_entry),
    .p0_allocate             (p0_allocate),
    .p0_defer                (p0_defer),
    .p0_retry                (p0_retry),
    .p0_protocol_error       (p0_protocol_error),
    .p0_victim_reserve       (p0_victim_reserve),
    .p0_entry                (p0_entry),
    .p1_hold_entry           (p1_hold_entry),
    .p1_allocate             (p1_allocate),
    .p1_defer                (p1_defer),
    .p1_replay               (p1_replay),
    .p1_victim_reserve       (p1_victim_reserve),
    .p1_entry                (p1_entry),
    .p1_request              (p1_request),
    .p1_reserved             (p1_reserved),
    .later_victim_reserve    (later_victim_reserve),
    .victim_refused          (victim_refused),
    .victim_refused_entry    (victim_refused_entry),
    .plru_read_enable        (plru_read_enable),
    .plru_read_set           (plru_read_set),
    .plru_tree               (plru_tree),
    .plru_write_enable       (plru_write_enable),
    .plru_write_set          (plru_write_set),
    .plru_write_tree         (plru_write_tree),
    .hit_command_valid       (hit_command_valid),
    .hit_command_op          (hit_command_op),
    .hit_command_entry       (hit_command_entry),
    .hit_command_set         (hit_command_set),
    .hit_command_way         (hit_command_way),
    .hit_command_taken       (hit_command_taken),
    .p4_update               (p4_update),
    .p4_entry                (p4_entry),
    .p4_line                 (p4_line),
    .p4_retire               (p4_retire),
    .p4_wait_fill            (p4_wait_fill),
    .p4_command              (p4_command),
    .p4_command_op           (p4_command_op),
    .p4_command_wanted       (p4_command_wanted),
    .p4_frame_valid          (p4_frame_valid),
    .p4_frame_keep           (p4_frame_keep),
    .p4_way                  (p4_way),
    .p4_writeback_hit        (p4_writeback_hit),
    .p4_was_clean            (p4_was_clean),
    .p4_victim_valid         (p4_victim_valid),
    .p4_victim_dirty         (p4_victim_dirty),
    .p4_victim_tag           (p4_victim_tag),
    .p4_victim_allocate      (p4_victim_allocate),
    .p4_response_valid       (p4_response_valid),
    .p4_response_port        (p4_response_port),
    .p4_response             (p4_response),
    .p4_replay               (p4_replay),
    .p4_fill_error           (p4_fill_error),
    .fill_error_inflight     (fill_error_inflight),
    .home_inflight_first     (home_inflight_first),
    .link_inflight_first     (link_inflight_first),
    .home_inflight_later     (home_inflight_later),
    .link_inflight_later     (link_inflight_later),
    .completion_write_valid  (completion_write_valid),
    .completion_write_set    (completion_write_set),
    .completion_write_way    (completion_write_way),
    .completion_write_word   (completion_write_word),
    .completion_write_release(completion_write_release),
    .completion_write_entry  (completion_write_entry),
    .release_valid           (release_valid),
    .release_entry           (release_entry),
    .event_read_hit          (event_read_hit),
    .event_read_miss         (event_read_miss),
    .event_retry             (event_retry),
    .event_defer             (event_defer),
    .event_corrected         (event_corrected),
    .event_uncorrectable     (event_uncorrectable),
    .event_data_loss         (pipe_data_loss),
    .error_set               (error_set),
    .error_way               (error_way),
    .error_dirty             (error_dirty)
  );

  rac_plru u_plru (
    .clk         (clk),
    .rst         (core_rst),
    .read_enable (plru_read_enable),
    .read_set    (plru_read_set),
    .tree        (plru_tree),
    .write_enable(plru_write_enable),
    .write_set   (plru_write_set),
    .write_tree  (plru_write_tree)
  );

  rac_merge u_merge (
    .clk                        (clk),
    .rst                        (core_rst),
    .scan_en                    (scan_en),
    .carve_base                 (carve_base),
    .dram_ready                 (dram_ready),
    .dram_lost                  (dram_lost),
    .hit_command_valid          (hit_command_valid),
    .hit_command_op             (hit_command_op),
    .hit_command_entry          (hit_command_entry),
    .hit_command_set            (hit_command_set),
    .hit_command_way            (hit_command_way),
    .hit_command_taken          (hit_command_taken),
    .issue_valid                (issue_valid),
    .issue_ready                (issue_ready),
    .issue_op                   (issue_op),
    .issue_entry                (issue_entry),
    .issue_set                  (issue_set),
    .issue_way                  (issue_way),
    .cmd_valid                  (cmd_valid),
    .cmd_ready                  (cmd_ready),
    .cmd_data                   (cmd_data),
    .command_starved            (command_starved),
    .p4_response_valid          (p4_response_queued),
    .p4_response_port           (p4_response_port),
    .p4_response                (p4_response),
    .completion_response_valid  (completion_response_valid),
    .completion_response_port   (completion_response_port),
    .completion_response        (completion_response),
    .home_inflight_first        (home_inflight_first),
    .link_inflight_first        (link_inflight_first),
    .home_inflight_later        (home_inflight_later),
    .link_inflight_later        (link_inflight_later),
    .home_held_next             (home_held_next),
    .link_held_next             (link_held_next),
    .home_credit                (home_credit),
    .link_credit                (link_credit),
    .home_room                  (home_room),
    .link_room                  (link_room),
    .ha_rsp_valid               (ha_rsp_valid),
    .ha_rsp_ready               (ha_rsp_ready),
    .ha_rsp_data                (ha_rsp_data),
    .ll_rsp_valid               (ll_rsp_valid),
    .ll_rsp_ready               (ll_rsp_ready),
    .ll_rsp_data                (ll_rsp_data),
    .home_line                  (home_line),
    .home_line_refused          (home_line_refused),
    .retry_delivered            (retry_delivered),
    .retry_line                 (retry_line),
    .event_probe                (event_probe)
  );

  rac_dfi_bridge u_dfi_bridge (
    .clk         (clk),
    .core_rst    (core_rst),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .dram_ready  (dram_ready),
    .dram_lost   (dram_lost),
    .dfi_clk     (dfi_clk),
    .dfi_rst     (dfi_rst),
    .dc_cmd_valid(dc_cmd_valid),
    .dc_cmd_ready(dc_cmd_ready),
    .dc_cmd_data (dc_cmd_data),
    .dc_cpl_valid(dc_cpl_valid),
    .dc_cpl_ready(dc_cpl_ready),
    .dc_cpl_data (dc_cpl_data),
    .scan_en     (scan_en)
  );

  rac_apb_regs u_apb_regs (
    .pclk                 (pclk),
    .apb_rst              (apb_rst),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .apb_irq              (apb_irq),
    .clk                  (clk),
    .core_rst             (core_rst),
    .cfg_carve_base       (carve_base),
    .cfg_inject_enable    (inject_enable),
    .cfg_inject_mask      (inject_mask),
    .cfg_loaded           (config_loaded),
    .cfg_enable           (config_enable),
    .status_sweep_done    (sweep_done),
    .status_dram_ready    (dram_ready),
    .status_entries_used  (entries_used),
    .status_defer_used    (8'(SLOTS) - defer_free_slots),
    .event_read_hit       (event_read_hit),
    .event_read_miss      (event_read_miss),
    .event_writeback      (event_writeback),
    .event_fill           (event_fill),
    .event_probe          (event_probe),
    .event_retry          (event_retry),
    .event_defer          (event_defer),
    .event_corrected      (event_corrected),
    .event_uncorrectable  (event_uncorrectable),
    .event_data_loss      (pipe_data_loss | pending_data_loss),
    .event_dram_error     (event_dram_error),
    .error_set            (error_set),
    .error_way            (error_way),
    .error_dirty          (error_dirty),
    .scan_en              (scan_en)
  );

endmodule
