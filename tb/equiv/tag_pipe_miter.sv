module tag_pipe_miter
  import rac_pkg::*;
(
  input logic                          clk,
  input logic                          rst,
  input logic                          scan_en,
  input logic                          inject_enable,
  input logic [6:0]                    inject_mask,
  input logic                          grant_write,
  input logic                          grant_lookup,
  input logic                          grant_replay,
  input request_t                      grant_request,
  input logic [SET_WIDTH-1:0]          home_set,
  input logic [SET_WIDTH-1:0]          probe_set,
  input logic [SET_WIDTH-1:0]          replay_set,
  input logic [1:0]                    completion_inflight_next,
  input logic                          p0_hold_entry,
  input logic                          p0_allocate,
  input logic                          p0_defer,
  input logic                          p0_retry,
  input logic                          p0_protocol_error,
  input logic                          p0_victim_reserve,
  input logic [ENTRY_WIDTH-1:0]        p0_entry,
  input logic [WAYS-1:0]               p1_reserved,
  input logic [6:0]                    plru_tree,
  input logic                          hit_command_taken,
  input logic                          completion_write_valid,
  input logic [SET_WIDTH-1:0]          completion_write_set,
  input logic [2:0]                    completion_write_way,
  input logic [31:0]                   completion_write_word,
  input logic                          completion_write_release,
  input logic [ENTRY_WIDTH-1:0]        completion_write_entry,
  input logic [WAYS-1:0][38:0]         sram_rdata
);

  typedef struct packed {
    logic [WAYS-1:0]                ce;
    logic [WAYS-1:0]                we;
    logic [WAYS-1:0][SET_WIDTH-1:0] addr;
    logic [WAYS-1:0][38:0]          wdata;
  } sram_pins_t;

  sram_pins_t                    sram_release;
  sram_pins_t                    sram_change;
  logic                          sweep_done_release;
  logic                          sweep_done_change;
  logic [2:0]                    set_hazard_release;
  logic [2:0]                    set_hazard_change;
  logic                          write_queue_pending_release;
  logic                          write_queue_pending_change;
  logic                          write_queue_credit_release;
  logic                          write_queue_credit_change;
  logic                          p1_hold_entry_release;
  logic                          p1_hold_entry_change;
  logic                          p1_allocate_release;
  logic                          p1_allocate_change;
  logic                          p1_defer_release;
  logic                          p1_defer_change;
  logic                          p1_replay_release;
  logic                          p1_replay_change;
  logic                          p1_victim_reserve_release;
  logic                          p1_victim_reserve_change;
  logic [ENTRY_WIDTH-1:0]        p1_entry_release;
  logic [ENTRY_WIDTH-1:0]        p1_entry_change;
  request_t                      p1_request_release;
  request_t                      p1_request_change;
  logic [2:0]                    later_victim_reserve_release;
  logic [2:0]                    later_victim_reserve_change;
  logic                          victim_refused_release;
  logic                          victim_refused_change;
  logic [ENTRY_WIDTH-1:0]        victim_refused_entry_release;
  logic [ENTRY_WIDTH-1:0]        victim_refused_entry_change;
  logic                          plru_read_enable_release;
  logic                          plru_read_enable_change;
  logic [SET_WIDTH-1:0]          plru_read_set_release;
  logic [SET_WIDTH-1:0]          plru_read_set_change;
  logic                          plru_write_enable_release;
  logic                          plru_write_enable_change;
  logic [SET_WIDTH-1:0]          plru_write_set_release;
  logic [SET_WIDTH-1:0]          plru_write_set_change;
  logic [6:0]                    plru_write_tree_release;
  logic [6:0]                    plru_write_tree_change;
  logic                          hit_command_valid_release;
  logic                          hit_command_valid_change;
  logic                          hit_command_op_release;
  logic                          hit_command_op_change;
  logic [ENTRY_WIDTH-1:0]        hit_command_entry_release;
  logic [ENTRY_WIDTH-1:0]        hit_command_entry_change;
  logic [SET_WIDTH-1:0]          hit_command_set_release;
  logic [SET_WIDTH-1:0]          hit_command_set_change;
  logic [2:0]                    hit_command_way_release;
  logic [2:0]                    hit_command_way_change;
  logic                          p4_update_release;
  logic                          p4_update_change;
  logic [ENTRY_WIDTH-1:0]        p4_entry_release;
  logic [ENTRY_WIDTH-1:0]        p4_entry_change;
  logic [LINE_WIDTH-1:0]         p4_line_release;
  logic [LINE_WIDTH-1:0]         p4_line_change;
  logic                          p4_retire_release;
  logic                          p4_retire_change;
  logic                          p4_wait_fill_release;
  logic                          p4_wait_fill_change;
  logic                          p4_command_release;
  logic                          p4_command_change;
  logic                          p4_command_op_release;
  logic                          p4_command_op_change;
  logic                          p4_command_wanted_release;
  logic                          p4_command_wanted_change;
  logic                          p4_frame_valid_release;
  logic                          p4_frame_valid_change;
  logic                          p4_frame_keep_release;
  logic                          p4_frame_keep_change;
  logic [2:0]                    p4_way_release;
  logic [2:0]                    p4_way_change;
  logic                          p4_writeback_hit_release;
  logic                          p4_writeback_hit_change;
  logic                          p4_was_clean_release;
  logic                          p4_was_clean_change;
  logic                          p4_victim_valid_release;
  logic                          p4_victim_valid_change;
  logic                          p4_victim_dirty_release;
  logic                          p4_victim_dirty_change;
  logic [TAG_WIDTH-1:0]          p4_victim_tag_release;
  logic [TAG_WIDTH-1:0]          p4_victim_tag_change;
  logic                          p4_victim_allocate_release;
  logic                          p4_victim_allocate_change;
  logic                          p4_response_valid_release;
  logic                          p4_response_valid_change;
  logic                          p4_response_port_release;
  logic                          p4_response_port_change;
  logic [95:0]                   p4_response_release;
  logic [95:0]                   p4_response_change;
  logic                          p4_replay_release;
  logic                          p4_replay_change;
  logic                          p4_fill_error_release;
  logic                          p4_fill_error_change;
  logic                          fill_error_inflight_release;
  logic                          fill_error_inflight_change;
  logic                          home_inflight_first_release;
  logic                          home_inflight_first_change;
  logic                          link_inflight_first_release;
  logic                          link_inflight_first_change;
  logic [1:0]                    home_inflight_later_release;
  logic [1:0]                    home_inflight_later_change;
  logic [1:0]                    link_inflight_later_release;
  logic [1:0]                    link_inflight_later_change;
  logic                          release_valid_release;
  logic                          release_valid_change;
  logic [ENTRY_WIDTH-1:0]        release_entry_release;
  logic [ENTRY_WIDTH-1:0]        release_entry_change;
  logic                          event_read_hit_release;
  logic                          event_read_hit_change;
  logic                          event_read_miss_release;
  logic                          event_read_miss_change;
  logic                          event_retry_release;
  logic                          event_retry_change;
  logic                          event_defer_release;
  logic                          event_defer_change;
  logic                          event_corrected_release;
  logic                          event_corrected_change;
  logic                          event_uncorrectable_release;
  logic                          event_uncorrectable_change;
  logic                          event_data_loss_release;
  logic                          event_data_loss_change;
  logic [SET_WIDTH-1:0]          error_set_release;
  logic [SET_WIDTH-1:0]          error_set_change;
  logic [2:0]                    error_way_release;
  logic [2:0]                    error_way_change;
  logic                          error_dirty_release;
  logic                          error_dirty_change;

  rac_tag_pipe_release u_release (
    .sram_ce                      (sram_release.ce),
    .sram_we                      (sram_release.we),
    .sram_addr                    (sram_release.addr),
    .sram_wdata                   (sram_release.wdata),
    .sram_rdata              (sram_rdata),
    .clk                     (clk),
    .rst                     (rst),
    .inject_enable           (inject_enable),
    .inject_mask             (inject_mask),
    .sweep_done              (sweep_done_release),
    .grant_write             (grant_write),
    .grant_lookup            (grant_lookup),
    .grant_replay            (grant_replay),
    .grant_request           (grant_request),
    .home_set                (home_set),
    .probe_set               (probe_set),
    .replay_set              (replay_set),
    .set_hazard              (set_hazard_release),
    .write_queue_pending     (write_queue_pending_release),
    .write_queue_credit      (write_queue_credit_release),
    .completion_inflight_next(completion_inflight_next),
    .p0_hold_entry           (p0_hold_entry),
    .p0_allocate             (p0_allocate),
    .p0_defer                (p0_defer),
    .p0_retry                (p0_retry),
    .p0_protocol_error       (p0_protocol_error),
    .p0_victim_reserve       (p0_victim_reserve),
    .p0_entry                (p0_entry),
    .p1_hold_entry           (p1_hold_entry_release),
    .p1_allocate             (p1_allocate_release),
    .p1_defer                (p1_defer_release),
    .p1_replay               (p1_replay_release),
    .p1_victim_reserve       (p1_victim_reserve_release),
    .p1_entry                (p1_entry_release),
    .p1_request              (p1_request_release),
    .p1_reserved             (p1_reserved),
    .later_victim_reserve    (later_victim_reserve_release),
    .victim_refused          (victim_refused_release),
    .victim_refused_entry    (victim_refused_entry_release),
    .plru_read_enable        (plru_read_enable_release),
    .plru_read_set           (plru_read_set_release),
    .plru_tree               (plru_tree),
    .plru_write_enable       (plru_write_enable_release),
    .plru_write_set          (plru_write_set_release),
    .plru_write_tree         (plru_write_tree_release),
    .hit_command_valid       (hit_command_valid_release),
    .hit_command_op          (hit_command_op_release),
    .hit_command_entry       (hit_command_entry_release),
    .hit_command_set         (hit_command_set_release),
    .hit_command_way         (hit_command_way_release),
    .hit_command_taken       (hit_command_taken),
    .p4_update               (p4_update_release),
    .p4_entry                (p4_entry_release),
    .p4_line                 (p4_line_release),
    .p4_retire               (p4_retire_release),
    .p4_wait_fill            (p4_wait_fill_release),
    .p4_command              (p4_command_release),
    .p4_command_op           (p4_command_op_release),
    .p4_command_wanted       (p4_command_wanted_release),
    .p4_frame_valid          (p4_frame_valid_release),
    .p4_frame_keep           (p4_frame_keep_release),
    .p4_way                  (p4_way_release),
    .p4_writeback_hit        (p4_writeback_hit_release),
    .p4_was_clean            (p4_was_clean_release),
    .p4_victim_valid         (p4_victim_valid_release),
    .p4_victim_dirty         (p4_victim_dirty_release),
    .p4_victim_tag           (p4_victim_tag_release),
    .p4_victim_allocate      (p4_victim_allocate_release),
    .p4_response_valid       (p4_response_valid_release),
    .p4_response_port        (p4_response_port_release),
    .p4_response             (p4_response_release),
    .p4_replay               (p4_replay_release),
    .p4_fill_error           (p4_fill_error_release),
    .fill_error_inflight     (fill_error_inflight_release),
    .home_inflight_first     (home_inflight_first_release),
    .link_inflight_first     (link_inflight_first_release),
    .home_inflight_later     (home_inflight_later_release),
    .link_inflight_later     (link_inflight_later_release),
    .completion_write_valid  (completion_write_valid),
    .completion_write_set    (completion_write_set),
    .completion_write_way    (completion_write_way),
    .completion_write_word   (completion_write_word),
    .completion_write_release(completion_write_release),
    .completion_write_entry  (completion_write_entry),
    .release_valid           (release_valid_release),
    .release_entry           (release_entry_release),
    .event_read_hit          (event_read_hit_release),
    .event_read_miss         (event_read_miss_release),
    .event_retry             (event_retry_release),
    .event_defer             (event_defer_release),
    .event_corrected         (event_corrected_release),
    .event_uncorrectable     (event_uncorrectable_release),
    .event_data_loss         (event_data_loss_release),
    .error_set               (error_set_release),
    .error_way               (error_way_release),
    .error_dirty             (error_dirty_release)
  );

  rac_tag_pipe u_change (
    .sram_ce                      (sram_change.ce),
    .sram_we                      (sram_change.we),
    .sram_addr                    (sram_change.addr),
    .sram_wdata                   (sram_change.wdata),
    .sram_rdata              (sram_rdata),
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .inject_enable           (inject_enable),
    .inject_mask             (inject_mask),
    .sweep_done              (sweep_done_change),
    .grant_write             (grant_write),
    .grant_lookup            (grant_lookup),
    .grant_replay            (grant_replay),
    .grant_request           (grant_request),
    .home_set                (home_set),
    .probe_set               (probe_set),
    .replay_set              (replay_set),
    .set_hazard              (set_hazard_change),
    .write_queue_pending     (write_queue_pending_change),
    .write_queue_credit      (write_queue_credit_change),
    .completion_inflight_next(completion_inflight_next),
    .p0_hold_entry           (p0_hold_entry),
    .p0_allocate             (p0_allocate),
    .p0_defer                (p0_defer),
    .p0_retry                (p0_retry),
    .p0_protocol_error       (p0_protocol_error),
    .p0_victim_reserve       (p0_victim_reserve),
    .p0_entry                (p0_entry),
    .p1_hold_entry           (p1_hold_entry_change),
    .p1_allocate             (p1_allocate_change),
    .p1_defer                (p1_defer_change),
    .p1_replay               (p1_replay_change),
    .p1_victim_reserve       (p1_victim_reserve_change),
    .p1_entry                (p1_entry_change),
    .p1_request              (p1_request_change),
    .p1_reserved             (p1_reserved),
    .later_victim_reserve    (later_victim_reserve_change),
    .victim_refused          (victim_refused_change),
    .victim_refused_entry    (victim_refused_entry_change),
    .plru_read_enable        (plru_read_enable_change),
    .plru_read_set           (plru_read_set_change),
    .plru_tree               (plru_tree),
    .plru_write_enable       (plru_write_enable_change),
    .plru_write_set          (plru_write_set_change),
    .plru_write_tree         (plru_write_tree_change),
    .hit_command_valid       (hit_command_valid_change),
    .hit_command_op          (hit_command_op_change),
    .hit_command_entry       (hit_command_entry_change),
    .hit_command_set         (hit_command_set_change),
    .hit_command_way         (hit_command_way_change),
    .hit_command_taken       (hit_command_taken),
    .p4_update               (p4_update_change),
    .p4_entry                (p4_entry_change),
    .p4_line                 (p4_line_change),
    .p4_retire               (p4_retire_change),
    .p4_wait_fill            (p4_wait_fill_change),
    .p4_command              (p4_command_change),
    .p4_command_op           (p4_command_op_change),
    .p4_command_wanted       (p4_command_wanted_change),
    .p4_frame_valid          (p4_frame_valid_change),
    .p4_frame_keep           (p4_frame_keep_change),
    .p4_way                  (p4_way_change),
    .p4_writeback_hit        (p4_writeback_hit_change),
    .p4_was_clean            (p4_was_clean_change),
    .p4_victim_valid         (p4_victim_valid_change),
    .p4_victim_dirty         (p4_victim_dirty_change),
    .p4_victim_tag           (p4_victim_tag_change),
    .p4_victim_allocate      (p4_victim_allocate_change),
    .p4_response_valid       (p4_response_valid_change),
    .p4_response_port        (p4_response_port_change),
    .p4_response             (p4_response_change),
    .p4_replay               (p4_replay_change),
    .p4_fill_error           (p4_fill_error_change),
    .fill_error_inflight     (fill_error_inflight_change),
    .home_inflight_first     (home_inflight_first_change),
    .link_inflight_first     (link_inflight_first_change),
    .home_inflight_later     (home_inflight_later_change),
    .link_inflight_later     (link_inflight_later_change),
    .completion_write_valid  (completion_write_valid),
    .completion_write_set    (completion_write_set),
    .completion_write_way    (completion_write_way),
    .completion_write_word   (completion_write_word),
    .completion_write_release(completion_write_release),
    .completion_write_entry  (completion_write_entry),
    .release_valid           (release_valid_change),
    .release_entry           (release_entry_change),
    .event_read_hit          (event_read_hit_change),
    .event_read_miss         (event_read_miss_change),
    .event_retry             (event_retry_change),
    .event_defer             (event_defer_change),
    .event_corrected         (event_corrected_change),
    .event_uncorrectable     (event_uncorrectable_change),
    .event_data_loss         (event_data_loss_change),
    .error_set               (error_set_change),
    .error_way               (error_way_change),
    .error_dirty             (error_dirty_change)
  );

  // a replay is granted as a lookup, and rac_pending holds its entry
  always_comb
    assume (!grant_replay || grant_lookup && p0_hold_entry);

  // outputs read in every cycle
  always_comb begin
    assert (sram_release == sram_change);
    assert (sweep_done_release == sweep_done_change);
    assert (set_hazard_release == set_hazard_change);
    assert (write_queue_pending_release == write_queue_pending_change);
    assert (write_queue_credit_release == write_queue_credit_change);
    assert (p1_hold_entry_release == p1_hold_entry_change);
    assert (p1_allocate_release == p1_allocate_change);
    assert (p1_defer_release == p1_defer_change);
    assert (p1_replay_release == p1_replay_change);
    assert (p1_victim_reserve_release == p1_victim_reserve_change);
    assert (p1_entry_release == p1_entry_change);
    assert (p1_request_release == p1_request_change);
    assert (later_victim_reserve_release == later_victim_reserve_change);
    assert (victim_refused_release == victim_refused_change);
    assert (plru_read_enable_release == plru_read_enable_change);
    assert (plru_read_set_release == plru_read_set_change);
    assert (plru_write_enable_release == plru_write_enable_change);
    assert (hit_command_valid_release == hit_command_valid_change);
    assert (p4_update_release == p4_update_change);
    assert (p4_victim_allocate_release == p4_victim_allocate_change);
    assert (p4_response_valid_release == p4_response_valid_change);
    assert (p4_fill_error_release == p4_fill_error_change);
    assert (fill_error_inflight_release == fill_error_inflight_change);
    assert (home_inflight_first_release == home_inflight_first_change);
    assert (link_inflight_first_release == link_inflight_first_change);
    assert (home_inflight_later_release == home_inflight_later_change);
    assert (link_inflight_later_release == link_inflight_later_change);
    assert (release_valid_release == release_valid_change);
    assert (release_entry_release == release_entry_change);
    assert (event_read_hit_release == event_read_hit_change);
    assert (event_read_miss_release == event_read_miss_change);
    assert (event_retry_release == event_retry_change);
    assert (event_defer_release == event_defer_change);
    assert (event_corrected_release == event_corrected_change);
    assert (event_uncorrectable_release == event_uncorrectable_change);
    assert (event_data_loss_release == event_data_loss_change);

    // refused owner, in rac_pending
    if (victim_refused_release) begin
      assert (victim_refused_entry_release == victim_refused_entry_change);
    end

    // tree write, in rac_plru
    if (plru_write_enable_release) begin
      assert (plru_write_set_release == plru_write_set_change);
      assert (plru_write_tree_release == plru_write_tree_change);
    end

    // hit command, in rac_merge
    if (hit_command_valid_release) begin
      assert (hit_command_op_release == hit_command_op_change);
      assert (hit_command_entry_release == hit_command_entry_change);
      assert (hit_command_set_release == hit_command_set_change);
      assert (hit_command_way_release == hit_command_way_change);
    end

    // entry update and owed answers of replays, in rac_pending
    if (p4_update_release | p4_response_valid_release & p4_replay_release) begin
      assert (p4_entry_release == p4_entry_change);
    end

    // victim line, fill error log, response, error log and tree write
    if (p4_update_release | p4_response_valid_release | p4_fill_error_release) begin
      assert (p4_line_release == p4_line_change);
    end

    // entry update, in rac_pending
    if (p4_update_release) begin
      assert (p4_retire_release == p4_retire_change);
      assert (p4_wait_fill_release == p4_wait_fill_change);
      assert (p4_command_release == p4_command_change);
      assert (p4_command_op_release == p4_command_op_change);
      assert (p4_command_wanted_release == p4_command_wanted_change);
      assert (p4_frame_valid_release == p4_frame_valid_change);
      assert (p4_frame_keep_release == p4_frame_keep_change);
      assert (p4_way_release == p4_way_change);
      assert (p4_writeback_hit_release == p4_writeback_hit_change);
      assert (p4_was_clean_release == p4_was_clean_change);
      assert (p4_victim_valid_release == p4_victim_valid_change);
      assert (p4_victim_dirty_release == p4_victim_dirty_change);
      assert (p4_victim_tag_release == p4_victim_tag_change);
    end

    // response queues in rac_merge, owed answers in rac_pending
    if (p4_response_valid_release) begin
      assert (p4_response_port_release == p4_response_port_change);
      assert (p4_replay_release == p4_replay_change);
    end

    // responses, and the id of a FILL's protocol error in rac_pending
    if (p4_response_valid_release | p4_fill_error_release) begin
      assert (p4_response_release == p4_response_change);
    end

    // error log, in rac_apb_regs
    if (event_uncorrectable_release) begin
      assert (error_set_release == error_set_change);
      assert (error_way_release == error_way_change);
      assert (error_dirty_release == error_dirty_change);
    end
  end

  // Register invariants, proved with the outputs. They state which registers
  // the gates may leave different, so that induction needs only a few steps.
  `define SAME(name) (u_release.name == u_change.name)

  always_comb begin
    // registers that load as in release 1.2
    for (int k = 1; k <= 4; k++) begin
      assert (`SAME(stage_valid[k]) && `SAME(stage_hold[k]) && `SAME(stage_retry[k]));
      assert (`SAME(stage_error[k]) && `SAME(stage_reserve[k]));
    end
    assert (`SAME(stage_allocate) && `SAME(stage_defer) && `SAME(sweep_count));
    assert (`SAME(stage_request[1]) && `SAME(stage_entry[1]) && `SAME(stage_replay[1]) && `SAME(stage_fill[1]));
    assert (`SAME(write_count) && `SAME(write_read_pointer) && `SAME(write_write_pointer));
    assert (`SAME(write_room_at_least) && `SAME(release_valid) && `SAME(release_entry));
    for (int i = 0; i < 8; i++)
      assert (`SAME(write_queue[i]));
    assert (`SAME(p4_update) && `SAME(p4_respond) && `SAME(p4_write) && `SAME(p4_touch));
    assert (`SAME(p4_count_hit) && `SAME(p4_count_miss) && `SAME(p4_count_corrected));
    assert (`SAME(p4_count_uncorrectable) && `SAME(p4_victim_allocate) && `SAME(p4_fill_error));

    // stage data behind a lookup that holds an entry, is refused or is an error
    for (int k = 2; k <= 3; k++)
      if (u_release.stage_hold[k] || u_release.stage_retry[k] || u_release.stage_error[k])
        assert (`SAME(stage_request[k]) && `SAME(stage_entry[k]) && `SAME(stage_replay[k]) && `SAME(stage_fill[k]));
    if (u_release.stage_hold[2] || u_release.stage_retry[2] || u_release.stage_error[2])
      assert (`SAME(p2_reserved));
    if (u_release.stage_hold[3] || u_release.stage_retry[3] || u_release.stage_error[3])
      assert (`SAME(p3_reserved));
    if (u_release.stage_hold[4] || u_release.stage_retry[4] || u_release.stage_error[4]) begin
      assert (`SAME(stage_request[4]) && `SAME(stage_replay[4]) && `SAME(p4_request));
      assert (`SAME(p4_status) && `SAME(p4_cause) && `SAME(p4_response_way));
    end

    // P4 fields that come from the way results
    if (u_release.stage_hold[4]) begin
      assert (`SAME(stage_entry[4]) && `SAME(p4_entry) && `SAME(p4_probe_response) && `SAME(p4_state_after));
      assert (`SAME(p4_command_sent) && `SAME(p4_retire) && `SAME(p4_wait_fill) && `SAME(p4_command));
      assert (`SAME(p4_command_op) && `SAME(p4_frame_valid) && `SAME(p4_frame_keep) && `SAME(p4_way));
      assert (`SAME(p4_writeback_hit) && `SAME(p4_was_clean) && `SAME(p4_victim_valid) && `SAME(p4_victim_dirty));
      assert (`SAME(p4_victim_tag) && `SAME(p4_error_dirty) && `SAME(p4_tree));
    end
    if (u_release.p4_write)
      assert (`SAME(p4_write_way) && `SAME(p4_write_word));
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    always_comb begin
      assert (`SAME(g_way[w].u_way.read_issued) && `SAME(g_way[w].u_way.captured));
      if (u_release.stage_hold[3]) begin
        assert (`SAME(g_way[w].u_way.way_hit) && `SAME(g_way[w].u_way.way_valid) && `SAME(g_way[w].u_way.way_dirty));
        assert (`SAME(g_way[w].u_way.way_corrected) && `SAME(g_way[w].u_way.way_uncorrectable));
        assert (`SAME(g_way[w].u_way.way_word));
      end
    end
  end

  `undef SAME

endmodule
