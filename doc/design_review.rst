Design review
=============

The plan was checked before design work against the requirements alone, by
working concrete cases through it. Each finding below could be shown with a
failing case. Rows R1 to R9 come from the first check, before the RTL, and rows
R10 to R15 from a second one, made on the plan after the first sign-off, and
rows R16 to R27 from a third, made on the changes of the hit bound and the
response ports, rows R28 to R35 from a fourth, made on the ``CTRL.enable``
change of release 1.1 before its RTL, and rows R36 to R48 from a fifth, made
on the register enables of release 1.3 after their RTL, by reading the
requirements, the specification and the list of register groups. In the
fifth, a row of severity "none" is a suspect that was worked through and found
harmless, with the run that shows it. The fix is in the plan and in
:doc:`specification` or :doc:`interface`, and the last column names the bench
run and case, model or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - READ A misses and its entry waits for the fill. FILL A matches that entry
       at P0 and is deferred behind it, so the entry never retires and every
       miss hangs.
     - serious
     - A FILL that matches an entry waiting for its fill proceeds as that
       entry's owner. FILLs never wait.
     - pipeline model, one line (READ miss, FILL, READ); bench run
       ``test=collisions``, cases ``r1_read_miss_fill_hit``,
       ``r1_read_read_then_fill`` and ``r1_read_fill_read_burst``
   * - R2
     - 48 READ misses hold every entry, or 128 waiters fill the deferred queue.
       READ 49 stalls at the head of the home-agent queue, and the FILLs behind
       it, which would free entries, never reach P0.
     - serious
     - No resource stall for home-agent requests. A READ or WRITEBACK that lacks
       entries, a deferred slot or a response slot is answered RETRY. Probes
       wait in their own queue. FILLs, tag writes and owner replays need no
       entry or deferred slot.
     - pipeline model with 2 entries, 2 deferred slots and a 1-entry queue;
       bench run ``test=tables_full``, case ``r2_tables_full`` (60 READs back
       to back, fills 200 cycles after each miss, probe floods on missed
       lines, every table drained); bench run ``test=dirty_victim``, case
       ``r2_two_free_entries_admit_a_read_N_in_use``
   * - R3
     - Nine READs to lines 2 MB apart share a set. With fills withheld, the ninth
       finds all eight frames reserved and has no victim.
     - serious
     - A miss with no eligible victim is answered RETRY and frees its entry.
     - pipeline model with one set of two ways and three lines; bench run
       ``test=collisions``, case ``r3_nine_misses_reverse_fills``
   * - R4
     - READ B evicts DIRTY line A. A SHARE probe to A finds no entry and no tag
       A, and is answered as a miss while A's only current data is still being
       read from DRAM.
     - serious
     - A DIRTY victim takes its own pending entry for its line until its DRAM
       read completes. P0 admits a lookup only with two free entries.
     - messages model (dirty eviction racing a SHARE); bench run
       ``test=dirty_victim``, cases ``r4_dirty_victim_probe_D_cycles_share``
       and ``_invalidate`` for D from 2 to 60, and ``r4_dirty_victim_entry_N``
   * - R5
     - ``rst_n`` alone clears the core half of the command crossing while the
       DFI half runs on. The DFI side then issues stale commands, and stale
       completions reach the cleared pending table.
     - serious
     - A reset of either side empties both crossings, each side keeping its
       Gray pointers until the other side is closed. The DFI side
       drops unissued commands, keeps its count of issued ones and discards
       their completions. Requests are accepted only after it reports none
       outstanding.
     - bench run ``test=reset_core``, cases ``r5_core_reset_traffic``,
       ``r5_core_reset_with_three_commands_waiting``,
       ``r5_core_reset_with_completions_streaming`` and
       ``r5_core_reset_traffic_after``; runs ``test=reset_dram`` and
       ``test=reset_apb`` for the other two resets alone
   * - R6
     - With the DFI port register the hit path is 8 cycles at the best phase and
       9 at the worst, and 10 to 14 behind tag writes or a set hold.
     - serious
     - A read hit's command is written into the crossing from P3, giving 6.3 to
       7.3 cycles idle. A home-agent request that loses P0 once wins the next
       cycle. The bound covers hits held by neither arbitration nor a hazard.
     - bench run ``test=latency``, cases ``r6_idle_hit_latency`` (dfi_clk
       phase 0 to 1,250 ps in 50 ps steps) and
       ``r6_miss_ahead_of_hit_phase_N_ps``, which print
       ``hit_command_cycles``; STA of the Gray pointer path under its
       ``set_max_delay``
   * - R7
     - With tag writes on every hit and two per miss, ten READs at 70% hits need
       26 lookup slots, at most 0.50 requests per cycle against 0.6.
     - serious
     - A hit writes no tag. A miss reserves its frame in the pending table and
       writes the tag once, at fill completion. FILLs and probes count as
       retired. The set hazard holds a lookup behind any older lookup to its
       set, so a younger same-set miss cannot pick the same frame.
     - reference model slot count (``model/rac_ref.py --workload``); bench
       run ``test=workload``, case ``r7_workload`` (figure
       ``retired_per_kcycle``); bench run ``test=collisions``, case
       ``r7_two_misses_one_set``; pipeline model with three entries without
       the set hazard fails (a victim line gets a second entry)
   * - R8
     - The deferred-queue SRAMs have one port, yet a deferral write and a replay
       read can fall in the same cycle, and appending to a list in SRAM rewrites
       the old tail.
     - serious
     - Links and free list in flops, payloads only in SRAM. The deferral write
       has the port and the replay read waits a cycle.
     - pipeline model with the SRAM port as a resource; bench run
       ``test=defer_replay``, cases ``r8_defer_and_replay_offset_N``
   * - R9
     - At 52% and 1.3:1 the width may leave channels under 14 um, where stock
       tap insertion places no taps, and every channel cell then fails the tap
       rule.
     - minor
     - Channel widths come from routing and repeater demand in the floorplan
       script. Channel taps are placed by script as a fixed step. Spare width
       goes to logic columns at the west and east edges.
     - CI floorplan check (``checks/floorplan_check.py``) and
       ``signoff run --early`` on the placed DEF
   * - R10
     - Way 0 of a full set holds DIRTY line V, and READ V hits and holds its
       entry for its DRAM read, with a second READ V behind it. Hits to the
       other ways turn the tree back to way 0, and a miss in the set evicts V
       while the hit is in flight, so V has two entries and a later READ V
       fetches stale data.
     - serious
     - None needed. Every READ, WRITEBACK and probe entry reserves the frame
       that it hit from P4 until it is freed, not only fills, so the miss
       never takes V's frame.
     - bench run ``test=dirty_victim``, cases
       ``dirty_line_kept_while_hit_in_flight`` and
       ``dirty_line_kept_while_its_read_is_held``
   * - R11
     - Way 3 is reserved for a fill, and its old tag has a single-bit error. A
       lookup of the same set reads it, the fill's tag write is queued while
       the lookup is in P2, and the lookup then queues the corrected old tag for
       way 3, which overwrites the fill's tag.
     - serious
     - A lookup leaves out reserved ways when it checks for errors: no
       correction, invalidation, count or log for them. The entry keeps its
       reservation until its tag write leaves the queue, which already covered
       the variant without an error.
     - bench run ``test=errors``, cases
       ``fill_tag_write_races_lookup_with_error_offset_N`` (N from -3 to 8
       cycles) and ``fill_completion_races_read_of_old_line_offset_N`` (N
       from -6 to 5); RTL assertion ``no_write_to_reserved``
   * - R12
     - An owner replay admitted without a free entry misses with a DIRTY
       victim when every entry is in use, and has no entry for the victim.
     - serious
     - None needed. A replayed READ or WRITEBACK is looked up only with one
       entry free beyond the victims of the lookups in P1 to P4, else it is
       answered RETRY and the line passes on; new requests need two.
     - bench run ``test=tables_full``, cases
       ``replay_behind_invalidate_with_table_full`` and
       ``replay_behind_dirty_victim_with_table_full``; RTL assertion
       ``victim_entry_free``
   * - R13
     - WRITEBACK A is answered RETRY for want of entries, READ A one cycle
       later is admitted and hits the old data, and the WRITEBACK comes back
       after it. A RETRY at the victim choice lets the waiters behind the
       refused request go first in the same way.
     - serious
     - A RETRY keeps the order of its line: requests to the line sent before
       the home agent took the RETRY are refused, and so are the waiters behind
       a refused owner. The home agent then holds back that line alone and
       sends the refused requests again in order.
     - bench run ``test=tables_full``, cases
       ``retry_keeps_line_order_release_N_cycles_ahead`` (N from 0 to 9) and
       ``retry_at_victim_choice_refuses_waiter_offset_N`` (N from -3 to 12),
       with the scoreboard's order check on every run; reference model
       self-test; both Murphi models
   * - R14
     - ``rst_n`` alone returns the core's copy of the carve-out base to its
       default while the APB register still shows the programmed base, and the
       next WRITEBACK miss writes outside the carve-out.
     - serious
     - After a core reset the core asks the APB side for the configuration and
       keeps its request ports closed until the copy arrives.
     - bench run ``test=reset_core``, cases ``core_reset_keeps_carve_base``,
       ``core_reset_ports_wait_for_pclk`` and
       ``core_reset_ports_wait_for_presetn``
   * - R15
     - A hit that loses P0 once, which tag writes make common, takes one cycle
       more than the plan's 6.3 to 7.3, and about 30% of ``dfi_clk`` phases
       then exceed eight cycles, while ``hit_command_cycles`` left such hits
       out.
     - serious
     - The DFI command port register is removed, so ``dc_cmd_valid`` follows
       the second synchronizer stage, which saves a cycle. ``hit_command_cycles``
       covers hits that lost P0 once.
     - bench run ``test=latency``, cases ``r6_idle_hit_latency``,
       ``r6_hit_behind_probe_stream_phase_N_ps`` and
       ``r6_hit_behind_tag_write_phase_N_ps`` (N from 0 to 1,250 ps), which
       give ``hit_command_cycles``

   * - R16
     - READ A misses and SHARE A waits behind its entry. The home agent holds
       ``ha_rsp_ready`` until SHARE A is answered, with its response queue full
       of HITs, and sends FILL A. Every lookup needed response credit, so FILL
       A never enters P0 and SHARE A is never answered.
     - serious
     - A FILL that owns a waiting entry needs no response credit; its
       FILL_DONE is owed if the port is full. An unexpected FILL's ERROR goes
       to a one-record error register. The interface asks a home agent that
       holds its ready for a probe to send the FILL before further requests.
     - bench run ``test=collisions``, cases ``fill_under_held_ha_rsp_ready``
       and ``fill_error_register``; reference model self-test; both Murphi
       models
   * - R17
     - READ A hits (R1), and READ A (R2) and SHARE A wait behind it. R1's HIT
       is queued and taken, but the hand-over to R2 needs a home-agent slot,
       which another completion takes. The home agent then holds its ready
       until SHARE A is answered, and SHARE A waits behind R2. The mirror
       holds on the link layer.
     - serious
     - A hand-over never waits for response credit. The replay's own answer
       is queued if its port has room, else owed by the entry.
     - bench run ``test=collisions``, cases ``handover_without_home_room`` and
       ``handover_without_link_room``; both Murphi models
   * - R18
     - A probe that heads its queue without credit counts as losing P0, so
       ``ha_req_ready`` stays low and a link layer that waits for a home-agent
       answer deadlocks.
     - serious
     - ``ha_req_ready`` is held low only for a source that is eligible and
       lost P0, which the RTL already did. The documents say so.
     - RTL assertion ``home_head_granted``; bench run ``test=collisions``,
       case ``held_ll_rsp_ready``
   * - R19
     - With ``INJECT`` set, every tag write brings another, and a stream of
       WRITEBACK misses keeps the tag write queue from emptying. It outranks
       probes, so a probe waits for the whole stream.
     - serious
     - An age turn: a probe or replay that has waited and lost P0 for eight
       cycles goes ahead of the tag write queue.
     - bench run ``test=latency``, case ``age_turn_probe_bound``; RTL
       assertion ``others_bounded``
   * - R20
     - The hit bound asked only for room in the crossing. A hit written just
       after a command that waits for ``dc_cmd_ready`` is offered an edge later
       and takes up to 8.23 cycles.
     - minor
     - The bound holds while ``dc_cmd_ready`` stays high from the handshake
       until the command is taken.
     - bench run ``test=latency``, cases
       ``r6_hit_behind_waiting_command_phase_N_ps``
   * - R21
     - The plan said the command word register loads the crossing's head at
       every edge but while a command waits, which for two commands written
       back to back sends the first twice and loses the second.
     - minor
     - None in the RTL, which loads the next entry when the head is taken.
       The documents describe it exactly.
     - every bench run, by the scoreboard's one-command-per-request check
   * - R22
     - R2's RETRY at its P4 leaves before R1's HIT from its completion, which
       breaks the stated rule that one line's answers leave in order on each
       port. An unexpected FILL's ERROR does the same.
     - minor
     - RETRY and ERROR cause 2 are exempt from the per-line order of answers,
       which the RETRY rule allows for.
     - bench run ``test=random``, seed 2, with the scoreboard's per-line
       order check
   * - R23
     - A READ hits way 2 while way 5 has an uncorrectable error. The plan
       wrote the hit's command at P3 but answered ERROR, so the entry could be
       freed with a DRAM read outstanding.
     - minor
     - None in the RTL, where P3 writes no command when any checked way is
       uncorrectable. The documents say so.
     - bench run ``test=errors``, double-bit cases
   * - R24
     - A command offered just before a core reset may still be taken after
       ``rst_n`` falls, against the rule that a sender holds valid until the
       transfer. A DRAM-side reset in the cycle of a P3 hit command left the
       command's fate open.
     - minor
     - The Ports section gives the window of seven ``dfi_clk`` cycles after
       ``rst_n`` falls. The core side reads the crossing as full from the
       cycle its reset request is seen, so a hit sets its wanted bit instead.
     - bench runs ``test=reset_core`` (window constant
       ``CORE_RESET_COMMAND_CYCLES``) and ``test=reset_dram``
   * - R25
     - A WRITEBACK miss completes while ``ha_rsp_ready`` is held and its entry
       owes WB_DONE. If the entry freed its frame, a later miss could pick the
       frame and put two entries for one line in the CAM.
     - minor
     - None in the RTL. An entry that owes an answer keeps its frame
       reservation, and the documents say so.
     - RTL assertion ``one_line_one_entry``; bench run ``test=collisions``,
       case ``held_ha_rsp_ready``
   * - R26
     - A replayed probe without a free entry waited in its queue in the
       interface but needed no entry in the specification.
     - minor
     - The specification's rule, which the RTL follows, is stated once.
     - bench run ``test=tables_full``, case
       ``replay_behind_invalidate_with_table_full``
   * - R27
     - ``ha_req_ready`` rises a cycle after the home-agent queue drains, so
       each episode of other sources leaves a P0 slot empty, and the plan's
       ceiling of 0.81 requests per cycle was too high. The pointer's timing
       left out the 40 ps setup uncertainty of ``dfi_clk``.
     - minor
     - The slot budget is 19 slots for 13 requests (0.68 per cycle), and the
       simulated pointer delay is 331 ps, giving 6.26 to 7.26 cycles.
     - bench runs ``test=workload`` (``retired_per_kcycle``) and
       ``test=latency`` (``hit_command_cycles``); ``model/rac_ref.py
       --workload``
   * - R28
     - After ``presetn`` alone the APB registers read 0 while the core runs on
       base B. Software writes ``CTRL`` first, and the whole-configuration
       copy carries base 0 into the running core, so the FILL of a waiting
       miss writes a frame at DRAM line ``{26'd0, set, way}``. If software
       writes only ``CTRL``, a later ``rst_n`` reloads base 0 with the enable
       set.
     - serious
     - The core's enable is ``CTRL.enable`` and-ed with a flag that a write of
       ``CARVE_BASE`` sets and ``presetn`` clears, and the core locks its base
       from its first enable until its next reset. ``STATUS.enabled`` shows
       the copy.
     - bench run ``test=reset_apb``, cases ``apb_reset_then_ctrl_first`` and
       ``apb_reset_then_core_reset``
   * - R29
     - The slice is disabled with no FILL owed. The link layer holds
       ``ll_rsp_ready`` low until the home agent's READ X is answered, and
       READ X is not taken, so both wait until software sets the enable.
     - major
     - None in the RTL: a port that took requests while disabled would take
       them before the enable, which the change is there to prevent. The
       interface says that the hold conditions hold for an enabled slice, and
       that the wait ends when the enable is set.
     - bench run ``test=collisions``, case ``link_hold_while_disabled``
   * - R30
     - A home agent that keeps one order per line holds FILL A behind READ A2,
       which the disabled slice answers RETRY every time it is sent again, so
       the miss never completes and a probe waiting for the FILL is never
       answered. The model showed the same with the slice enabled, when READ
       A2 waits behind the miss and READ A3 is refused for the deferred-slot
       reserve.
     - serious
     - FILLs stand outside the RETRY order, and the home agent sends the FILL
       of each MISS without waiting for later requests to its line. The
       interface and the integration notes say so.
     - bench runs ``test=collisions``, case
       ``fill_after_refusal_while_disabled``, and ``test=tables_full``, case
       ``fill_ahead_of_refused_read`` (the slice enabled); model run
       ``messages_enable_fill_behind_retry`` (counterexample 19 of
       :doc:`models`, which also stops with the enable set)
   * - R31
     - The port was gated on the count of pending entries in use, so a probe
       after power-up opened it and READs were taken and refused before the
       enable, and a stream of refused READs could keep the count above zero.
     - major
     - The port is gated on an entry waiting for its FILL, from the entries'
       live state.
     - bench run ``test=reset_core``, cases ``probe_before_enable`` and
       ``enable_cleared_in_traffic``
   * - R32
     - A READ taken while a write of ``CTRL`` is in flight had no defined
       outcome, since the copy changes many ``clk`` cycles before the write
       completes.
     - minor
     - Between the start and the completion of the write either value may be
       seen, and once a request sees the new one every later one does.
     - bench run ``test=reset_core``, case ``enable_write_race``
   * - R33
     - ``presetn`` during a configuration write, or during the reload after a
       core reset, clears the registers that the core is sampling, so the core
       can load a mix of old and reset bits.
     - major
     - None in release 1.1. The integration notes forbid ``presetn`` in those
       windows. The same hazard stood for ``CARVE_BASE`` in release 1.0.
     - not tested, because the outcome depends on metastable sampling
   * - R34
     - The plan still said that ``ha_req_ready`` falls only after a lost P0
       slot, and the hit bound did not exclude a hit taken while disabled.
       The 16-cycle bound on wait states was not given for configuration
       writes.
     - minor
     - The documents state each case.
     - bench runs ``test=latency`` and ``test=reset_apb``
   * - R35
     - The plan claimed that the timing paths of the pipeline do not change,
       while the ECO adds loads on routed nets, and named no sign-off for the
       ECO layout.
     - minor
     - The ECO layout is signed off under its own configuration with a
       ``[frozen]`` table and goals of its own.
     - the ECO's sign-off run
   * - R36
     - Suspect: P2 to P4 load only behind ``stage_hold``, ``stage_retry`` or
       ``stage_error``. A READ refused at P0 (``stage_retry`` alone) and a FILL
       with no waiting entry (``stage_error`` alone) both load every stage, so
       the set hazard, ``fill_error_inflight``, ``p4_line``, ``p4_response``
       and the fill error log read fresh values. A deferred lookup loads no
       stage and has no reader past P1, because the set hazard needs
       ``stage_hold`` or ``stage_retry`` and the in-flight counts need
       ``stage_valid``, which implies one of the three.
     - none
     - None needed.
     - ``make equiv-tagpipe``; ``make bench-lockstep`` (12 runs, 0
       mismatches); ``make bench-lockstep-case`` (``p4_load`` without
       ``stage_error[3]`` gives 27 mismatches on ``ha_rsp_data`` in
       ``test=collisions``); ``p3_load`` without ``stage_retry[2]`` fails 9 of
       the 12 four-state runs
   * - R37
     - Suspect: the way results load only with ``stage_hold[2]``, and the
       enable of ``u_p4_write_gate`` is made of the held way flags and
       ``stage_request[3]``. Every reader at P3 is behind ``p3_check``, which
       needs ``stage_hold[3]``, the same lookup's ``stage_hold[2]`` one edge
       earlier, so the flags are fresh wherever the enable can be high. A
       lookup at P3 with ``stage_retry`` alone reaches stale way flags only
       through ``uncorrectable`` in ``p4_probe_response`` and ``p4_status``,
       where ``p3_probe`` is low (only READs and WRITEBACKs are refused) and
       the RETRY branch comes first.
     - none
     - None needed.
     - ``make equiv-tagpipe``; ``make bench-lockstep``; ``write_wanted``
       without ``p3_probe`` fails 6 of the 12 four-state runs, and without the
       corrected flags fails ``test=errors`` and ``test=latency``
   * - R38
     - Suspect: ``p4_entry`` loads only with ``stage_hold[3]``, but
       ``rac_pending`` reads it for an owed replay answer under
       ``p4_response_valid & p4_replay``, which ``stage_error[3]`` or
       ``stage_retry[3]`` alone would raise. Such a replay cannot occur:
       ``rac_pending`` sets ``p0_hold_entry`` for every granted replay, and
       ``grant_replay`` (``pop[REPLAY]``) implies ``grant_lookup`` in
       ``rac_intake``. The tag pipeline proof takes this as its assumption.
     - none
     - None needed. The proof's assumption is checked in the bench only
       through the lockstep runs; no assertion of ``grant_replay |->
       p0_hold_entry`` was added.
     - ``make equiv-tagpipe`` (assumption); ``make bench-lockstep``
   * - R39
     - Before the first reset the push of the command crossing is unknown, so
       each word gate opens on an unknown enable, and the four-state simulator
       writes the partly known command word (bit 1 is a constant zero) into
       words that release 1.2 leaves unknown. ``dc_cmd_data`` then differs
       from release 1.2 in unknown bits while ``dc_cmd_valid`` is low, until
       each word is first written (up to 6.7 us in ``test=reset_core``).
     - none
     - None needed. No word is offered before it is written, and silicon has
       no unknown state.
     - ``make bench-lockstep`` (5,178 to 10,392 such samples per run, all on
       ``dc_cmd_data``, none in known bits)
   * - R40
     - The crossing's word blocks have no condition of their own, so with
       ``scan_en`` high every word of ``rac_async_fifo`` loads ``write_data``
       at each write edge, where the RTL of release 1.2 loaded only at a push.
       A comparison with release 1.2 (Yosys ``equiv_simple``, gates modeled by
       their enables) leaves all 384 storage bits unproven with ``scan_en``
       free and proves all 554 pairs with ``scan_en`` at 0. A one-cycle
       ``scan_en`` pulse in ``test=collisions`` changes two offered command
       words, but it breaks both slices alike. In ``test=workload`` and
       ``test=collisions`` the bench fails, and ``one_line_one_entry`` or
       ``room_flags_exact`` fires in the pending table of each slice.
     - none
     - None needed, because the integration notes tie ``scan_en`` low in
       functional operation and a shift loads every flop from its chain. The
       comment "each gate opens exactly at a push into its word" holds only
       with ``scan_en`` low, and a proof of the DFI side must hold it at 0, as
       ``make equiv-crossing`` does.
     - ``make equiv-crossing`` (words compared with ``scan_en`` low); the
       lockstep top with a ``scan_en`` pulse was run once and not kept
   * - R41
     - Suspect: ``u_occupancy_gate`` of ``rac_defer`` clocks ``slot_free``,
       ``free_slots`` and ``list_nonempty`` on ``rst | append_valid | pop``.
       Each of them changes only in those cycles, and a pop that leaves its
       list non-empty writes the flags' own values.
     - none
     - None needed.
     - ``make equiv-crossing`` (2,499 pairs proven, SRAMs replaced by a
       function of their pins) and ``make equiv-crossing-cases`` (the enable
       without ``pop`` is told apart); the same edit fails all 12 four-state
       runs
   * - R42
     - After scan shift every flop holds chain data, and release 1.3 reloads
       fewer of them at the first functional edge. From a shifted state with
       ``stage_error[3]``, ``stage_replay[3]`` and not ``stage_hold[3]``,
       ``p4_entry`` keeps its chain value where release 1.2 took
       ``stage_entry[3]``. Both values are chain data, and release 1.2 is as
       undefined there, because its valid bits are chain data too. With a
       random start in ``rac_slice`` (the simulator's two-state random mode)
       and the bench's resets, every run passes in both releases.
     - none
     - None needed, because ``scan_en`` and ``test_mode`` are tied low in
       functional operation and the slice starts from its resets. The pending
       record's phrase that its proof "covers scan shift" means that
       ``scan_en`` opens the gates in the proof, not that chain data is loaded.
     - random-start runs of this review, 12 runs at two seeds and
       ``test=reset_core`` at three, each release
   * - R43
     - Suspect: each reset alone, and a core reset while the DRAM side runs,
       leave the gated registers of P2 to P4, the ways, ``c0`` and the
       crossing words with old values. Every reader of them is behind a valid
       bit that the reset clears, and the word gates stay closed while a
       crossing half is held.
     - none
     - None needed.
     - ``make bench-lockstep`` (``test=reset_core``, ``reset_dram`` and
       ``reset_apb``) and the lockstep at seeds 3 to 6 of ``reset_core`` and
       ``reset_dram``, 0 mismatches; four-state sweeps of the three reset
       tests at seeds 1 to 8 pass
   * - R44
     - Suspect: the tag pipeline proof compares ``p4_*``, ``hit_command_*``,
       ``plru_write_*``, ``victim_refused_entry`` and ``error_*`` only under
       the conditions in which ``rac_pending``, ``rac_merge``, ``rac_plru``
       and ``rac_apb_regs`` are said to read them, and no proof spans those
       modules. Each read was worked through in their RTL, the RTL assertions
       included (``one_lookup_per_entry``, ``replay_answer_owed_alone``,
       ``victim_line_has_no_entry``, ``one_command_per_hit``), and each is
       behind the stated condition.
     - none
     - None needed.
     - ``make bench-lockstep``, which compares every output of the slice with
       release 1.2
   * - R45
     - Not settled: the new enables were not timed. ``flag_load`` takes
       ``hit_sent_vector`` from the P3 hit through the command merge and the
       issue, hand-over and repair picks. The word gates of the command
       crossing take ``cmd_valid``, so the P3 hit now ends at gate enables,
       whose setup is taken at the gate's clock pin. The crossing bounds use
       ``-ignore_clock_latency``, so the delay that a word's gate adds to its
       clock is not counted, although a word's margin over its pointer is only
       the pointer's own flight (86.8 ps at SS on release 1.0). The gates also
       sit in the clock paths of ``valid`` and of the stage registers that the
       one-cycle P0 check and P3 read.
     - minor
     - Time the placed and routed layout of release 1.3 at SS, and keep each
       word's clock arrival no later than that of ``write_gray``. Synthesis
       already infers a gate on each 48-bit word of release 1.2 with the same
       enable (``-min_bits 4``), which was not confirmed on its netlist.
     - not settled. On the routed layout of release 1.3 (insertion-delay
       check of run ``release-1.3-record``, SS with OCV and aging), the 384
       storage flops of the command crossing are clocked at 287.7 to
       302.8 ps and ``write_gray`` at 289.7 to 289.9 ps, so a word's clock is
       up to 12.9 ps later than its pointer's and the condition above is not
       met. Sign-off's crossing bounds and slack pass on those paths; whether
       the 12.9 ps is within the word's margin over its pointer was not
       worked out.
   * - R46
     - Verilator warns MULTIDRIVEN on 16 signals, whose elements are now
       written in blocks on different gated clocks: ten flag vectors of the
       pending table (``owed_home`` and ``owed_link`` among them), the
       ``storage`` of both crossings, and ``stage_request``, ``stage_entry``,
       ``stage_replay`` and ``stage_fill``.
     - none
     - None needed. The twelve runs pass in Verilator 5.046 with
       ``retired_per_kcycle`` 624 and ``hit_command_cycles`` 7.26, as in
       release 1.2.
     - the twelve runs of ``design.json`` built with Verilator from the merged
       RTL
   * - R47
     - Suspect: a dropped term of a gate enable would pass the bench. Nine
       such edits were run in the four-state simulator, and each fails at
       least one of the twelve runs. The narrowest are ``repair_vector`` in
       ``flag_load`` (``test=reset_dram`` alone), the corrected flags in
       ``write_wanted`` (``errors`` and ``latency``), and ``queued_link_vector``
       and ``record_release`` (the second random run and ``collisions``).
     - none
     - None needed.
     - the twelve runs of ``design.json``; the sign-off's mutants were not
       run on release 1.3
   * - R48
     - The specification still lists the RTL's clock gates of release 1.2
       (pending-entry storage, queues, deferred lists, APB registers). It
       names neither the P2 to P4, way, pending flag and crossing-word gates
       of release 1.3 nor the rule that a gated register is read only while
       its stage holds a lookup that loaded it.
     - minor
     - The specification states both under Clocks, resets and modes
       (Register loading).
     - :doc:`specification`
