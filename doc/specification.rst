Specification
=============

``rac_slice`` is one of eight address-interleaved slices of the remote access
cache in the node controller of a scale-up server chipset. The cache keeps
remote 128 B lines in a carve-out of local DRAM, and the eight slices together
tag 16 MB. A slice holds tag, state and replacement for 2,048 sets of eight
ways in SRAM, decides for each request whether its line is present and in which
way, and issues the DRAM reads and writes that follow. Line data stays outside
the block.

The slice is one flat block on ASAP7 at 800 MHz, with 12 SRAM macros and about
48,000 standard cells, signed off for a ten-year long-life grade. What is seen
at its ports and registers is given in :doc:`interface`. This page gives its
structure, its budgets and its physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``rac_slice``
     - top level, wiring only
   * - ``rac_intake``
     - 4-entry queues for home-agent requests, probes and owner replays, and
       the lookup arbiter
   * - ``rac_pending``
     - pending table: line-address CAM, check and allocation in one cycle,
       owner hand-over, frame reservation
   * - ``rac_defer``
     - deferred queue: 128 entries of 128 bits in two 128x64 SRAMs, a linked
       list per pending entry, free list in flops
   * - ``rac_tag_pipe``
     - stages P0 to P4, hazard checks, tag write queue, reset sweep
   * - ``rac_tag_way``
     - one per way: read capture, SEC-DED check and correction, tag compare,
       check-bit encode
   * - ``rac_plru``
     - tree pseudo-LRU in two two-port 128x64 register files with write mask
   * - ``rac_merge``
     - DRAM command queue and the response queues
   * - ``rac_dfi_bridge``
     - command and completion crossings between ``clk`` and ``dfi_clk``,
       DFI-side port registers, outstanding-command counter
   * - ``rac_apb_regs``
     - APB3 registers on ``pclk``, with the core-side configuration copy,
       status and counters
   * - wrappers
     - ``rac_sram_tag``, ``rac_sram_defer``, ``rac_rf_plru``,
       ``rac_clock_gate``, ``rac_sync``, ``rac_reset_sync``,
       ``rac_async_fifo``

The 12 macros are eight fakeram7_2048x39 (one per way: 28-bit tag, 4-bit state,
7 check bits), two fakeram7_128x64 for the deferred queue and two
fakeregfile_128x64 for replacement. The kit's models of the last two are not
usable, so the project keeps its own under ``models/``. The replacement tree of
set ``s`` is held in bank ``s[0]``, row ``s[10:4]``, byte ``s[3:1]``, as seven
tree bits and a parity bit.

The pending table has ``PENDING_ENTRIES`` entries (32 to 64). Its value is set
once from the cell count of the first synthesis (see Size below).

Pipeline
--------

One lookup enters P0 per cycle. DRAM completions do not take a lookup slot.
They update the pending table directly and push any tag write into the tag
write queue.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - port
     - handshake; the request is written into its input queue
   * - 1
     - P0 check
     - arbitration (home-agent requests, then the tag write queue, owner
       replays and probes), pending CAM, hazard checks, entry allocation; tag
       and PLRU read addresses reach the macros
   * - 2
     - P1 read
     - tag SRAMs and PLRU read; read data captured in ``rac_tag_way`` flops;
       reserved-frame mask of the set from the pending table
   * - 3
     - P2 compare
     - syndrome and correction, 28-bit compare, state per way
   * - 4
     - P3 decide
     - hit way, victim, dirty victim, uncorrectable error; a READ hit's
       command is written into the command crossing, unless a checked way of
       the set is uncorrectable
   * - 5
     - P4 retire
     - other DRAM commands, tag write queued, PLRU write, response queued,
       entry freed when no DRAM access follows
   * - 6 to 8
     - crossing
     - Gray pointer, two ``dfi_clk`` synchronizer stages; ``dc_cmd_valid``
       follows the second stage

The pipeline has these stalls and bypasses and no others:

#. Line hazard. P0 matches the line against every valid pending entry,
   including the one allocated in the previous cycle. On a match the lookup is
   written to the deferred queue behind that entry's list. A FILL that matches
   an entry waiting for its fill proceeds as that entry's owner.
#. Set hazard. P0 holds a lookup whose set equals that of an older lookup in P1
   to P4, one answered RETRY included, or of an entry in the tag write queue. Two misses never choose one
   frame, and tag data is never forwarded.
#. Tag port. Tag writes use the lookup slot. Outside an age turn the head of
   the home-agent queue wins P0 whenever it is eligible, that is, held by no
   set hazard, with room for its tag writes, and with room for its response (a
   FILL needs a free error register instead, see Resources). The tag write
   queue, then owner replays, then probes take P0 in a cycle without an
   eligible home-agent request. A replay or probe counts as waiting while it is
   held by no set hazard and, for a probe, has credit and resources, whether or
   not the tag write queue has room for it, and a queued tag write always
   counts. ``ha_req_ready`` is low in the cycle after a
   home-agent grant at which one of them was waiting, so the home-agent queue
   drains. It is low for no other reason but a full queue, the command-queue
   turn, a reset and a disabled slice. Because the queue holds four requests, a waiter
   that only home-agent requests beat takes P0 at most five cycles after it
   first lost it, or six when a command-queue turn (below) falls in between.
#. Age turn. The age counts the cycles in which a replay or probe waits and
   neither is granted, a cycle held only by tag write room included, and
   restarts when either is granted or none waits. A cycle in which none waits
   and one is held by the set hazard alone keeps the age as it is, because a
   home-agent request of the waiter's set that wins P0 raises that hazard for
   at least four cycles, and a restart there would let a stream of them hold
   the waiter off for good. From eight, home-agent heads
   are not granted, because each would take the room that the waiter needs.
   The tag write queue takes P0 while the waiter lacks that room, and the
   waiter is granted in the first cycle with room outside a command-queue
   turn. Write room, free space less the writes that lookups in P1 to P4 and
   completions in c0 and c1 may still push, never falls below zero and rises
   by one with every tag write while no lookup or completion is taken, and the
   credit asks for two. A replay or probe that keeps waiting therefore takes
   P0 at most 11 cycles after it first lost it, not counting the cycles in
   which the set hazard alone holds it: eight lost cycles, at most two tag
   writes and one command-queue turn. An assertion holds the age to 11.
   Home-agent heads lose at most three cycles to a turn, which can come once
   in nine.
#. Owner hand-over. An entry that retires with waiters passes to the head
   waiter, which re-enters P0 from the replay queue as owner. New requests to
   its line meet the line hazard and wait behind it. The entry is freed when its
   list is empty.
#. Command-queue turn. A P3 hit command always takes the crossing when the
   crossing has room, and the command queue writes it only in cycles without
   one. After the queue's head has lost the crossing to hit commands in four
   cycles, ``ha_req_ready`` is held low for one cycle and P0 then grants no
   lookup for one cycle (a tag write may still take it). Three cycles later P3
   holds no hit command and the head enters the crossing. The head therefore
   loses the crossing in at most nine cycles while the crossing has room.
   P3 writes no command for a lookup that finds an uncorrectable way, even
   when another way hits. From the cycle in which the core sees a reset
   request of the DRAM side, the crossing reads as full, so a P3 hit command
   sets its entry's wanted bit instead.
#. Deferred-queue port. Links and the free list are flops, and the SRAMs hold
   only the waiting requests. A deferral write has the SRAM port, and a replay
   read waits for the next cycle without one.
#. Resources. A new READ, WRITEBACK or probe needs a slot in its response
   queue. A READ or WRITEBACK enters only with two spare entries (free ones
   that no READ or WRITEBACK in P1 to P4 may still take for a DIRTY victim)
   and, if it must wait, more than ``PROBE_LIMIT`` (8) free deferred slots.
   Otherwise, or if P3 finds every way of its set reserved, it is answered
   RETRY and frees what it took. A probe enters only with a spare entry, a
   free deferred slot and fewer than eight probes between their lookup and
   their response, and otherwise waits in its queue. Tag writes and owner
   replays need no entry, deferred slot or response slot, and neither do FILLs,
   so a full table and a held response port never block the work that drains
   them. A FILL that owns its entry answers only at its completion, whose
   FILL_DONE can be owed like any completion's response. A FILL that finds no
   entry waiting for it is answered ERROR with cause 2 from a one-record error
   register, which is queued like an owed response. A FILL enters only while
   that register is empty and no such FILL is in P1 to P4.
#. Line refusal. A RETRY keeps the order of its line. P0 refuses a new READ or
   WRITEBACK whose line has a RETRY in the home-agent response queue, or that
   was already in the intake queue when the home agent took a RETRY for its
   line. An owner refused after its lookup began (at P3, or a replay without a
   free entry) marks its entry, and the READs and WRITEBACKs waiting behind it
   are refused as they replay. The mark ends when the entry is freed, or when
   a READ or WRITEBACK that reached P0 after the owner's RETRY was queued joins
   the entry's list. Until the home agent takes that RETRY, P0 refuses the
   line's new READs and WRITEBACKs itself, and after it the home agent sends
   more only once every earlier one is answered, so such a request was sent
   after the RETRY was taken and none of the refused ones still waits.

Held response ports
-------------------

A response waits for the other port's ready only through the lookup order of
its line (see below). Completions depend on the tag write queue alone, which
drains through P0 grants that need no response room, and a completion whose
port lacks room leaves its response in the entry. FILLs and owner replays
need no response credit. An entry passes to its head waiter without credit,
and the replay's own answer at P4 (MISS, RETRY, ERROR, PRB_MISS or PRB_CLEAN)
is queued when its port has room and is owed by the entry otherwise. The
hand-over rule means that the entry owes nothing on that port yet. The
response queues are otherwise independent, so neither port's ready can stop
the other port's answers through a shared queue.

The shared tables are bounded as follows. At most ``PROBE_LIMIT`` (8) probes are
between their lookup and their response, and each holds at most one pending
entry (its own, or the one that owes its answer) and one deferred slot. While
``ll_rsp_ready`` is held, the link side therefore holds at most 8 of the 48
entries and 8 of the 128 slots, and the other 40 entries and 120 slots remain
for home-agent requests and their victims. A new READ or WRITEBACK needs two
spare entries, one for itself and one for a DIRTY victim. The victim's entry is
freed by its read, which waits for DRAM alone, so once the lookups and victim
reads in flight have ended, home-agent requests leave at least one spare entry
for a probe. A home READ or WRITEBACK defers only while more than 8 slots are
free, so the 8 probes always find a slot. While ``ha_rsp_ready`` is held, a new
probe thus finds a spare entry and a slot once the probes before it and the
victim reads in flight have finished, none of which needs the home agent.

The only order between the ports that is kept is the lookup order of one line.
A waiter passes over an entry that owes the other port, so a probe behind a
FILL or a WRITEBACK is looked up while the FILL_DONE or WB_DONE waits for
``ha_rsp_ready``. A probe waits for the home-agent port only behind a home-agent
request of its line that waits for an owed home-agent response of the same line,
which needs two unanswered READs or WRITEBACKs to that line. The interface asks
a home agent that holds ``ha_rsp_ready`` for a probe's answer to have at most one,
and the link layer likewise in the mirror case.

A probe that waits for a FILL also needs the FILL to reach P0. The FILL itself
needs no response room, but the home-agent queue is served in order, and a
READ or WRITEBACK ahead of the FILL needs a response slot. It has one while
the home agent has at most seven other requests unanswered, because each
unanswered request holds at most one of the eight slots and credit asks for
two. The interface therefore asks a home agent that holds ``ha_rsp_ready``
for such a probe to send the FILL before any further request, and to have at
most seven other requests unanswered when it sends the FILL if any READ or
WRITEBACK that it sent earlier is still unanswered.

Slot budget and entry count
---------------------------

On the workload of :doc:`interface` (READs with 70% hits), ten READs bring three
FILLs, so 13 retired requests take 7 hit lookups, 3 miss lookups, 3 FILL
lookups and 3 tag writes. A tag write takes P0 only after the home-agent queue
has drained, and ``ha_req_ready``, a register, rises again a cycle later, so
each tag write also leaves one P0 slot empty. That is 19 slots for 13
requests, a ceiling of 0.68 requests per cycle against the goal of 0.6, before
probes and set holds. Probes at 5% take a slot and leave one empty in the same
way, which brings the ceiling to about 0.67.

A hit holds its entry from P0 to its response: 4 cycles to the crossing, 4 in
the command crossing and DFI register, 60 in DRAM, 3 in the completion crossing
and 2 to the response, about 73 cycles. A miss holds its entry 5 cycles to its
MISS, then for the fill delay T, then through the FILL's lookup and DRAM write,
about 81 + T cycles. At 0.6 requests per cycle, 13 requests arrive every 21.7
cycles, so by Little's law the table needs
(7 x 73 + 3 x (81 + T)) / 21.7 = 35 + 0.14 T entries. The workload's T of 40
cycles needs 41 entries, which 48 entries cover with 17% to spare. At 48
entries the fill delay may grow to 92 cycles before the table limits
throughput.

Hit latency
-----------

A READ hit becomes the head of the home-agent queue at its handshake when
every earlier request has left the queue by that edge. Because an eligible
home-agent request wins P0 outside an age turn, it is looked up in the next
cycle. The
command-queue turn leaves P0 empty only after a cycle with ``ha_req_ready``
low, so it never delays such a hit. The hit writes its command into the crossing at the end of P3, four cycles after the
handshake, together with the Gray write pointer. The pointer then travels from
its flop in the spine to the first ``dfi_clk`` synchronizer stage in the south
strip. The constraints bound that path to 250 ps, the stage (``SDFHx1`` after
scan insertion) needs at most 41 ps of setup at SS with data transitions up to
100 ps and clock transitions up to 60 ps, and the ``dfi_clk`` edge may come
40 ps early (its setup uncertainty). The first stage therefore takes the
pointer at the first ``dfi_clk`` edge that comes at least 331 ps (0.26 cycles)
after the write, and the second stage one edge later. ``dc_cmd_valid`` follows
the second stage through the pointer compare, with no register of its own, and
the DRAM controller samples it at the edge after that.

The command word comes from a register on ``dfi_clk``. At every edge at which
no command waits for ready, it loads the word that will head the crossing
after that edge, which is the next entry when the head is taken at that edge
and the present head otherwise. It therefore holds the right word at the edge
at which a pointer shows, and after a transfer it holds the next command, so
two commands written back to back leave one per edge without a repeat.

Over all phases of ``dfi_clk`` the command is thus seen 6.26 to 7.26 cycles
after the handshake, which leaves 0.74 cycles (920 ps) of the eight-cycle
bound. On the routed layout of release 1.0 the worst path reported has a flight of 86.8 ps at SS
(build ``rebuild-1.0``, :doc:`../runs/cells`), so the range in silicon lies
below this one. The simulation delays the pointer into the first stage by the
full 331 ps, so the bench measures the bounded case.

The bound covers every READ hit, corrected hits included, for which all of the
following hold:

- every earlier request has left the home-agent queue at its handshake;
- its set and line are free of hazards, so it is neither held in P0 nor
  deferred;
- it was taken while the slice was enabled;
- its response queue and the tag write queue have room for it in the cycle
  after the handshake;
- no checked way of its set is uncorrectable;
- no replay or probe has its age turn in the cycle after the handshake;
- ``dc_cmd_ready`` is high from the handshake until the command is taken, or
  no earlier command in the crossing waits for ``dc_cmd_ready``. A command
  that waits for ready keeps the one behind it from the port, so a hit written
  behind such a command is seen at least an edge later.

A request that the home agent offers while ``ha_req_ready`` is low is not taken
yet, and its latency counts from the handshake. Hits that miss any of these
conditions wait for the condition and are not bounded.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin edge
     - Period
     - Setup / hold uncertainty
     - Relation
   * - ``clk``
     - north
     - 1.25 ns
     - 40 / 10 ps
     - shared with the home agent and the link layer, no synchronizers
   * - ``dfi_clk``
     - south
     - 1.25 ns (DDR5-6400 at 1:4)
     - 40 / 10 ps
     - asynchronous to ``clk``, crossed by ``rac_async_fifo``
   * - ``pclk``
     - north
     - 10 ns
     - 200 / 10 ps
     - asynchronous

Each domain has its own active-low reset pin, synchronized by a
``rac_reset_sync`` and then used synchronously. What each reset alone does is
given in :doc:`interface`.

The RTL's clock gates are ``rac_clock_gate`` instances, an ICG with its test
enable on ``scan_en``. They gate the pending-entry storage, the queue storage,
the deferred-list state and the APB registers. From release 1.2 synthesis adds
gates of the same cell on register sets that share an enable, chosen by the
workload's activity, and their test enables are put on ``scan_en`` as well.
Release 1.3 adds RTL gates on the pipeline stages, the pending-entry flags,
the crossing FIFO words and the deferred queue's occupancy, as given under
Register loading below.

In mode ``func``, ``scan_en`` and ``test_mode`` are low. In mode ``shift`` the
tester drives all three clock pins at 10 ns with both high. Full scan uses eight
chains: 0 to 5 on ``clk``, 6 on ``dfi_clk`` and 7 on ``pclk``, so no chain
changes clock and none ends on a synchronizer's first stage. The flow's copy of
the netlist holds scan flops from the start, and they are stitched by location
after global placement.
Once the clock tree is built, each chain keeps its flops and ends and is ordered
down the tree, so that most links join flops on one leaf.
The scan ports stand in the RTL with ``scan_out`` tied low.

Register loading
~~~~~~~~~~~~~~~~

In release 1.2, 2,312 flops loaded on every clock edge (power split of run
``release-1.2``), 2,215 of them in the pipeline stages of ``u_tag_pipe``,
``u_pending``, ``u_dfi_bridge`` and ``u_defer``. Release 1.3 puts a group
behind a ``rac_clock_gate`` wherever its value is read only under a condition
that is known early in the cycle, or wherever its bits already had load
conditions of their own. The gate's enable is then the stage's valid or the
OR of those load conditions, the synchronous reset included. A group keeps
loading where its value is read in every cycle (valid bits, counters,
pointers and synchronizers), where its only enable arrives too late for a
gate, or where it has too few bits to pay for one. The synthesized netlist of
release 1.3 has 429 flops on a free clock. Release 1.3.1 adds 49 to
``u_pending``, ``retry_queued`` (48, 48.3 uW in the power split of run
``release-1.3.1-record``) and ``p1_line_answered`` (1), which keep loading for
the reason given for ``refuse_waiters``, so its layout has 478. The tables below give every group
of release 1.2's free flops, with the flop count and the workload power at TT
of run ``release-1.2``. The proofs that each changed module is equal to its
release 1.2 version are in :doc:`verification`.

Tag pipeline and tag ways (``u_tag_pipe``)
""""""""""""""""""""""""""""""""""""""""""

The P2 to P4 stage data load only behind a lookup that holds an entry, is
refused or is an error, because no other lookup is read past P1. The way
results load only behind a lookup that holds an entry at P2.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 22 22 22

   * - Register group
     - Bits
     - Free flops, power (uW)
     - Reader
     - Value used when
     - Release 1.3
   * - ``g_way[*].u_way.way_word``
     - 8 x 32
     - 256, 261.0
     - ``p4_victim_tag`` and ``p4_write_word`` at P3
     - P3 holds an entry (``stage_hold[3]``), because the pending table takes ``p4_victim_tag`` with every ``p4_update``
     - Gate ``u_check_gate`` in each way, enable ``check_enable`` = ``stage_hold[2]``, shared with the way flags
   * - ``g_way[*].u_way.way_hit``, ``way_valid``, ``way_dirty``, ``way_corrected``, ``way_uncorrectable``
     - 8 x 5
     - 40, 40.8
     - P3 hit, victim and error decision into the P4 fields, ``hit_command_*``, ``victim_refused``
     - ``stage_hold[3]`` (every P3 output that depends on them is qualified by ``p3_check``, ``stage_hold[3]`` or a P4 field read under ``p4_update``)
     - Same gate as ``way_word``
   * - ``g_way[*].u_way.read_issued``
     - 8 x 1
     - 8, 9.6
     - load enable of ``captured`` in its way
     - every cycle
     - Keeps loading, because it is the valid bit of the SRAM read
   * - ``stage_request[1]``, ``stage_entry[1]``, ``stage_replay[1]``, ``stage_fill[1]``
     - 55 + 6 + 1 + 1
     - part of 176, 18, 4 and 3 below
     - ``p1_request`` and ``p1_entry`` in ``rac_pending`` (P1 reserved frames every cycle, entry write, allocation match) and ``rac_defer`` (append), ``set_hazard``, ``home_inflight_*``
     - P1 holds any lookup, and ``p1_reserved`` is computed from ``p1_request`` in every cycle
     - Keep loading, because their only enable is ``grant_lookup`` from the arbiter in ``u_intake``, whose paths into ``u_tag_pipe`` were the worst after the clock tree (+36.9 ps, runs/levers_flow.rst), too late for a gate's enable
   * - ``stage_request[2]`` to ``[4]``
     - 55 + 55 + 11 (``[4]`` keeps only the set bits)
     - 176 with ``[1]``, 211.0
     - compare tag at P2, P3 decode, ``hit_command_set``, ``p4_request``, ``set_hazard``, ``*_inflight_later``
     - the stage holds a lookup that holds an entry, is refused or is an error (``stage_hold``, ``stage_retry``, ``stage_error`` of the stage before)
     - Gates ``u_p2_gate``, ``u_p3_gate``, ``u_p4_gate``, enables ``p2_load``, ``p3_load``, ``p4_load`` = ``stage_hold | stage_retry | stage_error`` of P1, P2 and P3
   * - ``stage_entry[2]`` to ``[3]``
     - 6 + 6
     - 18 with ``[1]``, 23.6
     - ``victim_refused_entry``, ``hit_command_entry``, ``p4_entry``
     - as ``stage_request``
     - Under ``u_p2_gate`` and ``u_p3_gate``
   * - ``stage_replay[2]`` to ``[4]``, ``stage_fill[2]`` to ``[3]``
     - 3 + 2
     - 7 with ``[1]``, 7.7
     - ``p4_replay`` with ``p4_response_valid``, ``fill_error_inflight`` with ``stage_error``
     - as ``stage_request``
     - Under the stage gates
   * - ``p2_reserved``, ``p3_reserved``
     - 8 + 8
     - 16, 16.2
     - P3 hit and victim choice
     - ``stage_hold[3]``
     - Under ``u_p2_gate`` and ``u_p3_gate``
   * - ``p4_request``
     - 51
     - 51, 60.2
     - ``p4_line`` (pending victim line, fill error log), ``p4_response``, ``p4_response_port``, ``error_set``, ``plru_write_set``
     - ``p4_update``, ``p4_response_valid`` or ``p4_fill_error``, all behind a P3 lookup that holds, is refused or is an error
     - Gate ``u_p4_gate``, enable ``p4_load``
   * - ``p4_status``, ``p4_cause``, ``p4_response_way``, ``p4_state_after``, ``p4_probe_response``
     - 4 + 2 + 3 + 4 + 1
     - 14, 14.7
     - ``p4_response`` in ``rac_merge`` and ``rac_pending``, ``event_retry``, ``error_way``
     - ``p4_response_valid``, ``p4_fill_error`` or ``event_uncorrectable``
     - Under ``u_p4_gate``
   * - ``p4_victim_tag``
     - 28
     - 28, 28.1
     - pending outcome fields and victim line, MISS response
     - ``p4_update`` (a victim entry and a MISS response need one)
     - Gate ``u_p4_outcome_gate``, enable ``stage_hold[3]``
   * - ``p4_entry``, ``p4_tree``, ``p4_way``
     - 6 + 7 + 3
     - 16, 18.8
     - pending entry decode, owed answers, ``plru_write_tree``
     - ``p4_update`` (owed answers come only from replays, which always hold their entry)
     - Under ``u_p4_outcome_gate``
   * - ``p4_retire``, ``p4_wait_fill``, ``p4_command``, ``p4_command_op``, ``p4_command_sent``, ``p4_frame_valid``, ``p4_frame_keep``, ``p4_writeback_hit``, ``p4_was_clean``, ``p4_victim_valid``, ``p4_victim_dirty``, ``p4_error_dirty``
     - 12 x 1
     - 12, 14.5
     - ``rac_pending`` entry update, ``p4_response``, ``event_data_loss`` and ``error_dirty``
     - ``p4_update`` (``p4_count_uncorrectable`` and a MISS response imply it)
     - Under ``u_p4_outcome_gate``
   * - ``p4_write_word``, ``p4_write_way``
     - 32 + 3
     - 35, 37.8
     - tag write queue entry
     - ``p4_write``
     - Gate ``u_p4_write_gate``, enable ``write_wanted`` = ``p3_check & (p3_probe | |way_corrected | |way_uncorrectable)``, which covers every cycle that sets ``p4_write``
   * - ``sweep_count``
     - 12
     - 12, 12.4
     - ``sweeping``, ``sweep_done``, sweep address
     - every cycle, but it changes only in reset and during the sweep
     - Gate ``u_sweep_gate``, enable ``rst | sweeping``, exactly its former load condition
   * - ``stage_valid``, ``stage_hold``, ``stage_retry``, ``stage_error``, ``stage_reserve``, ``stage_allocate``, ``stage_defer``
     - 3 + 4 + 4 + 3 + 3 + 1 + 1
     - 19, 23.7
     - stage enables, ``p1_*``, ``later_victim_reserve``, ``event_defer``, ``set_hazard``
     - every cycle
     - Keep loading, because they are the stages' valid bits and carry the enables of the gates above
   * - ``p4_update``, ``p4_respond``, ``p4_touch``, ``p4_write``, ``p4_count_hit``, ``p4_count_miss``, ``p4_count_corrected``, ``p4_count_uncorrectable``, ``p4_victim_allocate``, ``p4_fill_error``
     - 10 x 1
     - 10, 11.9
     - ``rac_pending``, ``rac_merge``, ``rac_apb_regs``, ``rac_plru``, tag write queue
     - every cycle
     - Keep loading, because they are P4 valid bits and events
   * - ``write_count``, ``write_read_pointer``, ``write_write_pointer``, ``write_room_at_least``, ``release_valid``
     - 4 + 3 + 3 + 2 + 1
     - 13, 13.9
     - write queue head, ``write_queue_pending``, ``write_queue_credit``, ``release_valid``
     - every cycle
     - Keep loading, because they are counters, pointers and a valid bit of under 4 bits each

Pending table (``u_pending``)
"""""""""""""""""""""""""""""

Every gate of the pending table opens exactly when one of its flops would
load, so each register holds the values of release 1.2 in every cycle.

``u_flag_gate`` is placed once per entry (``g_entry[e]``) and clocks 13 flags
of that entry. Its enable ``flag_load[e]`` is the OR of ``rst``,
``dram_lost`` and the entry's bit of ``p1_write_vector``, ``p4_any_vector``,
``victim_vector``, ``c1_vector``, ``partner_vector``, ``issue_vector``,
``hit_sent_vector``, ``completion_vector``, ``repair_vector``,
``pop_load_vector``, ``retire_vector``, ``free_now``, ``owe_home_vector``,
``queued_home_vector``, ``owe_link_vector`` and ``queued_link_vector``.
``retire_vector`` covers ``handover_now``, and ``p4_any_vector`` covers
``p4_update_vector``.

``u_record_used_gate`` clocks ``record_used`` with the enable
``rst | (|record_allocate) | (|record_release)``.

``u_c0_gate`` clocks ``c0_entry``, ``c0_error``, ``c0_scrub`` and ``c0_port``
with the enable ``take_completion | take_repair | take_reissue``.

.. list-table::
   :header-rows: 1

   * - Register group
     - Bits
     - Free flops, power (uW)
     - Reader
     - Value used
     - Release 1.3
   * - ``phase``
     - 144
     - 144, 140.0
     - ``waiting_fill`` (FILL check at P0, ``fill_owed``), ``c1_phase`` (scrub tag write)
     - every cycle
     - ``u_flag_gate``
   * - ``command_wanted``
     - 48
     - 48, 48.6
     - ``issue_candidates`` (``issue_valid``, ``issue_pick``)
     - every cycle
     - ``u_flag_gate``
   * - ``scrub``
     - 48
     - 48, 48.4
     - ``repair_pick``, ``take_repair`` (c0 load, ``completion_inflight_next``)
     - every cycle
     - ``u_flag_gate``
   * - ``lost``
     - 48
     - 48, 48.4
     - ``repair_pick``, ``take_repair``, ``c0_scrub``
     - every cycle
     - ``u_flag_gate``
   * - ``owed_link``
     - 48
     - 48, 48.4
     - ``owes`` (``free_now``), ``reissue_link_candidates``, ``handover_candidates``
     - every cycle
     - ``u_flag_gate``
   * - ``owed_home``
     - 48
     - 48, 48.4
     - ``owes``, ``reissue_home_candidates``, ``handover_candidates``, outcome fields of ``u_outcome_gate``
     - every cycle
     - ``u_flag_gate``
   * - ``refuse_waiters``
     - 48
     - 48, 48.3
     - ``p0_retry`` of a replay
     - at P0 with ``p0_replay``
     - keeps loading, because its set term ``owner_refused_vector`` comes from the refusal at P0 (behind the arbiter and the ``refuse_waiters`` mux) and from ``victim_refused`` at P3, too late for a gate enable
   * - ``handover_wanted``
     - 48
     - 48, 48.3
     - ``free_now``, ``handover_candidates`` (``pop_valid``, ``pop_entry``)
     - every cycle
     - ``u_flag_gate``
   * - ``victim_busy``
     - 48
     - 48, 48.3
     - ``issue_candidates``
     - every cycle
     - ``u_flag_gate``
   * - ``valid``
     - 48
     - 48, 45.3
     - ``free_vector`` (``p0_entry``, victim entry), ``visible`` (line check at P0), ``waiting_fill``, ``reserved`` (``p1_reserved``)
     - every cycle
     - ``u_flag_gate``
   * - ``outstanding``
     - 48
     - 48, 45.3
     - ``lost`` at a DRAM-side reset
     - with ``dram_lost``
     - ``u_flag_gate``
   * - ``frame_valid``
     - 48
     - 48, 45.2
     - ``reserved`` (``p1_reserved``)
     - every cycle
     - ``u_flag_gate``
   * - ``record_used``
     - 8
     - 8, 8.0
     - ``record_free``, ``record_free_high``, ``c0_record_match`` (``c1_record``)
     - every cycle
     - ``u_record_used_gate``
   * - ``c0_entry``
     - 6
     - 6, 7.1
     - c1 load, ``c0_record_match``, reissue candidate masks
     - with ``c0_valid`` or ``c0_reissue``
     - ``u_c0_gate``
   * - ``c0_error``, ``c0_scrub``, ``c0_port``
     - 3
     - 3, 3.0
     - c1 load, reissue candidate masks (``c0_port``)
     - with ``c0_valid`` or ``c0_reissue``
     - ``u_c0_gate``
   * - ``free_count``
     - 7
     - 7, 7.8
     - ``free_count_next``, ``entries_used``
     - every cycle
     - keeps loading, because it is a counter that moves with most allocations
   * - ``spare_at_least``
     - 4
     - 4, 4.4
     - ``new_request_room``, ``replay_room`` (P0, ``probe_resources``)
     - every cycle
     - keeps loading, because it is an admission flag computed afresh each cycle
   * - ``slots_at_least``
     - 10
     - 4, 4.0
     - ``defer_available``, ``home_defer_available``
     - every cycle
     - keeps loading, as an admission flag
   * - ``probes_in_flight``, ``probe_room``
     - 5
     - 5, 5.0
     - ``probes_next``, ``probe_resources``
     - every cycle
     - keeps loading, as a counter and its flag
   * - ``freed_late``
     - 3
     - 3, 3.5
     - ``free_count_next``
     - every cycle
     - keeps loading, because it counts the entries freed in the cycle before
   * - ``c0_valid``, ``c1_valid``, ``c0_reissue``, ``c1_reissue``, ``c0_fill_error``, ``c1_fill_error``
     - 6
     - 6, 6.8
     - completion stages, ``completion_response_valid``, ``completion_write_valid``
     - every cycle
     - keeps loading, as stage valid bits
   * - ``pop_valid``, ``fill_error_valid``, ``reissue_prefer_link``
     - 3
     - 3, 3.0
     - ``pop_valid`` output, ``fill_room``, ``reissue_port``
     - every cycle
     - keeps loading, as single state bits with an enable of their own

DRAM bridge and deferred queue (``u_dfi_bridge``, ``u_defer``)
""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""

The table lists every register group of ``u_dfi_bridge`` and ``u_defer`` that
ran on a free clock in release 1.2. Flop counts and workload power at TT are
those of the power split of run release-1.2. Each FIFO word is read on the
other clock with no register of its own, so the storage keeps exactly the
values of release 1.2, and so does every other group. The pointers,
synchronizers and handshake flops keep loading as they did.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 20 16 20

   * - Register group
     - Bits
     - Free flops in 1.2
     - Power in 1.2 (uW)
     - Reader
     - Value used when
     - Release 1.3
   * - ``u_dfi_bridge.u_command_fifo.storage``
     - 8 x 48
     - 384
     - 371.0
     - ``read_data_next`` of ``rac_async_fifo`` into ``command_data`` on
       dfi_clk, and so ``dc_cmd_data``
     - The word at the read pointer, once the synchronized write pointer
       shows it
     - One gate for each word on clk (``g_word[w].u_word_gate``), enable
       ``write_push`` and ``write_binary[2:0] == w``, the RTL's own write
       enable of that word
   * - ``u_defer.slot_free``
     - 128
     - 128
     - 129.3
     - Lowest-free-slot encoder of ``u_defer`` (``append_slot``, which
       addresses the SRAMs and writes tails, heads and links), assertion
       ``no_append_when_full``
     - At every append
     - ``u_defer.u_occupancy_gate`` on clk, enable ``rst | append_valid |
       pop``, which is the OR of the load conditions of the 128 bits. Each
       bit keeps its own condition behind the gate.
   * - ``u_dfi_bridge.u_completion_fifo.storage``
     - 8 x 7
     - 56
     - 54.1
     - ``read_data`` into ``cpl_data``, read by ``u_pending``
       (``c0_entry``, ``c0_error``, ``completion_vector``)
     - ``cpl_valid`` and ``cpl_ready``
     - One gate for each word on dfi_clk (``g_word[w].u_word_gate``,
       test enable on scan_en as for chain 6), enable ``write_push`` and
       ``write_binary[2:0] == w``
   * - ``u_dfi_bridge.command_data``
     - 48
     - 48
     - 51.5
     - ``dc_cmd_data`` at the DRAM controller port, assertion
       ``command_held``
     - ``dc_cmd_valid``
     - Keeps its RTL enable (``!(dc_cmd_valid && !dc_cmd_ready)``) with no
       gate. The enable is true in every cycle without a stall (no stall in
       the 9,979 dfi_clk cycles of the workload), and the edge at which a
       word shows is known a cycle ahead only in the first stage of the
       write pointer synchronizer, which must feed nothing but the second.
   * - ``u_defer.list_nonempty``
     - 48
     - 48
     - 48.5
     - ``u_pending`` (``keep_vector``, ``handover_candidates``), ``u_defer``
       (link and head writes, the end of a popped list), assertion
       ``no_pop_of_empty_list``
     - In every cycle
     - Under ``u_defer.u_occupancy_gate``. The enable also opens for a pop
       that leaves its list non-empty, where each bit's own condition holds
       its value, so the values are exact.
   * - ``u_defer.free_slots``
     - 8
     - 8
     - 8.0
     - ``u_pending`` (``slots_next``, ``defer_available``), ``u_apb_regs``
       (``status_defer_used``)
     - In every cycle
     - Under ``u_defer.u_occupancy_gate``. The count changes only at a
       reset, an append or a pop, so it holds the same values.
   * - ``u_dfi_bridge.outstanding``
     - 7
     - 7
     - 7.5
     - ``draining`` (count of zero), assertions ``completion_expected`` and
       ``outstanding_bound``
     - In every cycle
     - Keeps loading. It is a counter read in every cycle, and it moves with
       ``dc_cmd_ready`` and ``dc_cpl_valid``, which arrive 560 ps into the
       cycle, too late for a gate.
   * - ``write_binary``, ``read_binary``, ``write_gray`` and ``read_gray`` of
       ``u_command_fifo`` and ``u_completion_fifo``
     - 8 x 4
     - 32
     - 35.1
     - Ready and valid compares, storage addresses, the synchronizers of the
       other clock
     - In every cycle
     - Keep loading. They are pointers, and the Gray pointers cross the
       clocks.
   * - ``first_stage`` and ``second_stage`` of ``u_write_pointer_sync`` and
       ``u_read_pointer_sync`` in both FIFOs, ``u_sync_to_dfi`` and
       ``u_sync_to_core``
     - 8 x 4 and 4 x 3
     - 44
     - 45.1
     - Pointer compares and the reset handshake
     - In every cycle
     - Keep loading. They are synchronizers.
   * - ``capture_valid``, ``draining``, ``dfi_clear``, ``dfi_request``,
       ``dfi_request_previous``, ``core_request``, ``core_hold`` and
       ``u_defer.replay_valid``
     - 8 x 1
     - 8
     - 8.4
     - Port readies and valids, the reset handshake, ``u_intake``
     - In every cycle
     - Keep loading. They are valid bits and handshake state.

Release 1.3 puts 624 of the 763 free flops of these two units (610.9 of
758.5 uW in release 1.2) behind 17 gates: eight on clk, eight on dfi_clk and
one in ``u_defer``. No register of either unit holds a value that differs from
release 1.2, so no reader can see a held value where it read a fresh one.

Other units
"""""""""""

The remaining 97 free flops of release 1.2 keep loading in release 1.3.

.. list-table::
   :header-rows: 1

   * - Register group
     - Free flops, power (uW)
     - Why it keeps loading
   * - ``u_intake``: ``count``, ``others_age``, ``home_slot_refused``,
       ``turn_countdown``, ``home_ready``, ``probe_ready``, ``offered_refused``
     - 23, 23.5
     - queue counts, the age turn and the port readies, read in every cycle
   * - ``u_merge``: ``response_count``, ``space_at_least``, ``command_wait``,
       ``command_count``, ``home_valid``, ``link_valid``, command queue pointers
     - 23, 24.6
     - response and command counts, room flags and valid bits, read in every
       cycle
   * - ``u_plru``: ``tree``, ``read_pending``
     - 8, 8.7
     - the register file's read word and its valid bit, eight bits in all,
       too few to pay for a gate
   * - ``u_apb_regs``: handshake levels, ``error_pending``, ``err_status``,
       ``core_select``, ``state`` and single state bits, and their
       synchronizers
     - 37, 16.7
     - handshake state and synchronizers, or sets of under four bits with
       enables of their own
   * - ``u_core_reset``, ``u_dfi_reset``, ``u_apb_reset``
     - 6, 4.2
     - reset synchronizers

Technology change
-----------------

The kit is tightened at build time by the scripts in ``tech/``, which work on a
copy and never loosen a limit:

- aging, as a further 5% late derate on cells and macros at the slow corner,
  clock cells included, so that a launch clock is aged as well as its data.
  Hold at FF is timed unaged. The same late derate delays the capture clock of
  a hold check, so hold at SS carries aging on that clock, which can only make
  it more pessimistic. This derate stands in ``constraints/common.sdc``;
- a maximum transition of 100 ps on data nets and 60 ps on clock nets;
- clock nets above the final buffer level routed on M5 to M7.

Timing targets
--------------

Setup is timed at SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only
macros and the aging derate on clock and data cells. Hold is timed at the slow
and fast corners, at FF unaged and at SS with the aged late clock. Port budgets
count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay
   * - home agent (``ha_*``)
     - ``clk``
     - 500 ps
   * - link layer (``ll_*``)
     - ``clk``
     - 680 ps
   * - DRAM controller (``dc_*``)
     - ``dfi_clk``
     - 560 ps
   * - APB (``apb_*``)
     - ``pclk``
     - 5 ns

The core clock's insertion delay is at most 350 ps at the slow corner with aging,
with a target of 300 ps, so that it balances with the home agent and the link
layer, which share the clock without synchronizers. The limit binds the latest
clock sink. Two figures of the clock are reported, and they count differently:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sinks
     - Arrival
   * - insertion delay (``checks/insertion_delay.py``), held to 350 ps
     - every register clock pin on ``clk`` and the clock pins of the SRAMs and
       register files on ``clk``; clock gates are not sinks
     - late arrival of the rising edge, with OCV and aging on cells and OCV on
       nets; worst and mean are reported
   * - mean clock arrival (sign-off, and the port budgets)
     - rising-edge register clock pins on ``clk``; clock gates and macros are
       left out
     - midway between the early and late arrival of each pin, averaged over
       the pins

Both start at the ``clk`` port edge and include the port's driving cell
(``BUFx2``, about 7 ps), and both time extracted parasitics read as SPEF at SS.

The upper levels of the clock trees are SLVT buffers (``BUFx8``, ``BUFx12f``
and ``BUFx16f``), the buffers that drive the register clusters are LVT
``BUFx8``, and the flops are LVT. With LVT buffers throughout the latest
``clk`` sink arrived at 365 ps with aging, over the cap (``runs/tree.rst``).
With ``BUFx4`` in the upper levels it arrived at 360.7 ps in release 1.3.1,
and with SLVT cluster drivers the standard cells leaked 0.15 mW more
(``runs/tree_1_3_1.rst``).

SLVT cells are at most 25% of the logic cells. Logic cells are every standard
cell with a logic function, buffers, inverters and clock cells included, and
exclude macros, taps, fill, decap and tie cells. Signals use M1 to M7, and M8
and M9 carry power.

Power
-----

Rails are on M1 and M2. Straps run on M5 to M7 in the logic region, M5 straps
cross the tag SRAMs to reach their M4 pins, and an M8 and M9 mesh carries power
only. The grid is fed at points on the M9 straps at a 50 um pitch for each rail,
the assumed package bump pattern. Static drop is at most 2% of the supply on each
rail, with 4 mW per 2048x39 macro and 1 mW per other macro. The slice is a single
level, so the whole 2% is its own.

Size
----

The first synthesis of the full RTL gave 53,061 cells (11,947 flops, 7,715 um2)
at 48 pending entries. Each entry costs about 630 cells. Forty entries would come
nearest the planned 48,000 cells, but the workload then retires only 530
requests per thousand cycles, so the table keeps 48 entries
(``runs/sizing.rst``).

Owed responses (see Held response ports) take 1,112 flops, and the FILL error
register 51 more. The probe answers are pooled, because at most eight can be
owed at once, and a home-agent response keeps only what a probe that takes
over its entry can overwrite.

.. list-table::
   :header-rows: 1

   * - Storage
     - Flops
   * - owed bits, one per entry and port
     - 96
   * - home-agent records, 17 bits per entry
     - 816
   * - probe records, eight of 24 bits with their used bits
     - 200

A record of 18 bits per entry and port took 1,824 flops. Synthesis of
``922b821`` gave 58,550 cells (13,948 flops, 8,726 um2) with those records, and
56,790 cells (13,031 flops, 8,323 um2) with the pool. Synthesis of ``f6c347e``,
with replay answers owed at P4 and the FILL error register, gave 59,079 cells
(13,301 flops, 8,675 um2) and a die of 238.5 by 308.9 um (73,657 um2).
The signed-off RTL (run ``signoff-3``) synthesizes to 59,313 cells with the
same die, inside the outline goal of 70,000 to 74,500 um2. That is 24% over the
planned 48,000 cells: 48 entries where 40 would come nearest the plan, and the
owed-response storage.

Floorplan
---------

The outline is derived by ``flow/floorplan.py`` from the synthesized cell area
and the 28,380 um2 of macros at 52% utilization, 1.3 times as tall as wide. With
the 8,667 um2 of cells of the signed-off RTL this gives a core of 234.1 by
304.6 um (7,810 um2 at the first sign-off gave 231.6 by 302.4 um).

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Derivation
   * - south strip
     - 17.3 um tall
     - the DFI side of both crossings and its port registers; eight rows of 2.16 um
   * - tag SRAM band
     - 166.6 um tall, full width
     - eight 20.33 um macros as four facing pairs (left MY, right R0), pins
       facing the pair channel, pinless edges of neighbouring pairs abutted
       with a hard blockage
   * - pair channel
     - 8.21 um
     - 184 nets of two ways need 3.86 um of vertical tracks on M3, M5 and M7,
       and 62.5 um2 of hold buffers and repeaters need 0.75 um; with keep-outs
       of 1.08 um and a margin of 1.5 for growth after scan, the tree and repair
   * - spine channel
     - 6.48 um
     - 132 nets of the two crossings (command and completion data, Gray
       pointers and reset handshakes) need 2.77 um
   * - logic columns
     - 13.0 um west, 13.4 um east
     - the width that the band leaves over
   * - core logic region
     - 118.5 um tall
     - home-agent queues and responses west, link-layer ones east, arbiter,
       pending table, pipeline control and merge in the middle, the two
       deferred-queue SRAMs beside the pending table and the two PLRU register
       files above the spine against the band

Pins follow the data flow: home agent west, link layer east, DRAM controller,
``dfi_clk``, ``dfi_rst_n`` and scan chain 6 south, and APB, ``clk``, ``rst_n``,
``pclk``, ``presetn`` and the other scan ports north. The tag SRAMs' clock pins lie
at the top of the band, so the core clock tree covers the logic region and the
channel tops and never crosses the band. ``dfi_clk`` has a local tree in the
south strip and ``pclk`` one in the APB area.

The 200 pins of each deferred-queue SRAM reach one 22 um edge. A placement
clearance of 4.32 um beyond the keep-out on that edge leaves the router room to
escape them.

Channel rows shorter than the stock tap rule's reach get taps from
``flow/channel_taps.tcl`` as a fixed step.

Implementation choices
----------------------

The RTL settles these points, which the plan leaves open. The protocol models
led to the first four (:doc:`models`).

- Every READ, WRITEBACK and probe lookup holds a pending entry from P0 until it
  retires. A FILL takes over the entry that waits for it. A DIRTY victim gets
  the highest free entry and new requests get the lowest.
- An entry reserves its frame (the hit or the victim) from P4 until it is
  freed, through hand-over too, and a replaying owner does not see its own
  reservation. A DIRTY victim's entry drops its reservation when its read
  completes or is lost to a DRAM-side reset, also when it passes to a waiter,
  because the frame then belongs to the READ or WRITEBACK miss that chose it,
  whose entry reserves it until its tag write. A tag write after a completion keeps the entry until the write
  leaves the tag write queue.
- A new READ or WRITEBACK needs two free entries, counted after the P1
  allocation and one victim per READ or WRITEBACK in P1 to P4. A replayed one
  needs one, else it is answered RETRY and the entry passes on. A probe needs
  one free entry counted the same way, so that it never takes the entry of a
  DIRTY victim still to come, and one free deferred slot. Freed entries are counted a cycle
  late, which only makes admission more cautious.
- A FILL or WRITEBACK-miss WRITE waits in its entry until its DIRTY victim's
  read has completed.
- Each response queue keeps its free space less a slot for every new READ,
  WRITEBACK or probe in P1 to P4 and every owed response in c0 or c1. A new
  READ, WRITEBACK or probe is granted P0 only with credit, two such slots, and
  the other answers need room, one such slot. The second slot of the credit
  exists because the completion's response in c1, a replay's answer at P4 and
  an owed response taken into c0 hold no slot before the cycle in which they
  claim one, and they read the same registered space as the P0 grant. FILLs
  and replays hold no slot. Completions hold their ready low only when the tag
  write queue lacks room or the DRAM side is in reset.
- In one cycle at most one of the following claims a port's room, in this
  order: the completion's response in c1, a replay's answer at P4, and an owed
  response taken again. With the P0 grant that is at most two claims on the
  two slots of the credit, or one on the last slot. A completion's response or
  a replay's answer that finds no room, or finds it claimed, is owed by its
  entry. Owed responses are queued later
  through the two completion stages, the FILL error register first, then the
  lowest entry, the ports in turn, in cycles with no completion or repair.
  Each holds its slot from then on. A repair is the pass of an entry left over
  from a DRAM-side reset through those stages: a lost command is answered
  ERROR with cause 1, and a frame reserved for a fill is written INVALID.
- An owed home-agent response keeps a status code (the status, with code 6
  for ERROR with cause 0), the id, the way and the slice bits of its line in
  the entry (17 bits). A MISS and a WB_DONE take their victim fields and entry
  number from the entry. While it owes them the entry passes only to a probe,
  which never writes the victim fields.
- An owed probe answer takes a free record of eight, the lowest for a
  completion and the highest for a replay at P4, since both can owe in one
  cycle. A record holds the entry number, the status code, the state after the
  probe, the id, the way and the slice bits (24 bits). Every probe counts
  against ``PROBE_LIMIT`` until its answer is queued, so a record is always
  free, and two are free when two are needed. Eight are needed, because eight
  DIRTY probes can complete while ``ll_rsp_ready`` is low and the link-layer
  queue is full. The entry keeps an owed bit per port, which orders the owed
  answers and blocks the hand-over, and the record is found by its entry
  number when the answer is queued. Assertions check that the pool never
  overflows and that no two records hold one entry.
- An entry that owes a response is not freed, and it keeps its frame
  reservation, so that no miss can take that frame and open a second entry
  for the line. It passes to its head waiter only if that waiter is for the
  other port, or once the owed response is queued. The deferred queue keeps
  the port of every list head in flops for this.
- Hit commands (READ hit, WRITEBACK hit write, DIRTY probe read) enter the
  crossing from P3 and never lose it while it has room. A hit command that
  finds the crossing full sets its entry's wanted bit instead. All other
  commands come from a wanted bit per entry, lowest entry first, through a
  two-entry queue that writes the crossing in cycles without a hit command and
  gets a turn of its own after losing four cycles. An entry waits for its
  completion from the edge at which its command enters the crossing or the
  queue, and a DRAM-side reset answers exactly those entries ERROR with
  cause 1.
- A lookup leaves out the ways that other entries reserve when it checks for
  errors, because the owner's tag write may already be queued behind it. A
  completion's tag write always goes to its own entry's reserved frame, so the
  two never meet.
- At most one tag write per lookup, in this order: invalidate an uncorrectable
  way, invalidate a CLEAN line hit by INVALIDATE, rewrite the lowest corrected
  way. A FILL ignores its own tag read.
- The SEC-DED code is Hsiao (39,32) over {state, tag}; a check-bit error counts
  as corrected. A PLRU byte is {even parity, tree}.
- The deferred record is 55 bits: the line in one SRAM, port, op and id in the
  other.
- Queue depths: intake three queues of 4, response queues 8 each, tag write
  queue 8, command queue 2, both crossings 8 (no stall at one word per cycle
  with the writer 1% slower; 4 stalled 20% of cycles).
- Ready outputs are registered and follow the sweep and the DRAM side one cycle
  late. Response valid and data come straight from flops. APB read data,
  ready and error come from flops, because 5 ns in and 5 ns out leave no room
  for a combinational path.
- The reset synchronizer is two plain flops on the pin, so both edges of a
  reset take two clock edges. Its test-mode bypass is one instantiated AO22, so
  that test_mode low blocks the pin in every netlist.
- A reset of either side of the DRAM crossing raises a request level that
  stays up until the other side echoes it. A side closes its port while its own
  request or echo is up or while it sees the other side's request, and opens it
  only once it also sees the other side's hold low. The outstanding-command
  counter (7 bits) is cleared by ``dfi_rst_n`` alone.
- A side in reset blocks its writes and reads of both crossings and keeps their
  Gray pointers. It clears them only while its echo, or the other side's
  request, shows the other side closed, so a pointer never moves by more than
  one bit while the other side can still act on it. The side that sees the
  request clears at once, because the requesting side stays closed at least
  until its echo has fallen again. After the requesting side clears, the other
  side stays closed while its copy of the request falls (two stages), the echo
  falls (two stages), and the requesting side's hold register and its copy
  follow (one edge and two stages). That is at least four of its own edges and
  three of the other clock's, against the three edges that its pointer
  synchronizer needs to settle.
- A core reset leaves the DRAM side reading the command crossing until it sees
  ``core_request``, so commands written before ``core_rst`` can still be sent.
  ``core_request`` is set at most three ``clk`` periods after ``rst_n`` falls,
  or four where the first synchronizer stage resolves late, and the DRAM side
  sees it two or three ``dfi_clk`` edges later. The last command can thus be
  taken 8.75 ns (seven ``dfi_clk`` cycles) after ``rst_n`` falls, the window
  that the interface gives.
- Only command bits 47 to 0 and completion bits 6 to 0 cross the clock domains.
- Counters, status and the configuration copy move between ``pclk`` and
  ``clk`` under request and acknowledge levels through ``rac_sync``, with the
  data held; a core access took 4 wait states in simulation. The snapshot and
  error-transfer registers have no reset, so a core reset during a handshake
  cannot change data that the APB side is sampling.
- A core reset raises a request level for the configuration. The APB side
  answers it between accesses with an internal copy that uses the same
  handshake as a configuration write, and the request ports stay closed until
  the copy has arrived.
- ``CTRL.enable`` is copied with the rest of the configuration, so a write of
  ``CTRL`` takes the core handshake like one of ``CARVE_BASE``. The copy is the
  enable and-ed with a flag that a write of ``CARVE_BASE`` sets and the APB
  reset clears. A core register locks the copy of ``CARVE_BASE`` from the first
  cycle with the enable set until the next core reset. In the core the enable
  acts at two points, both in ``rac_intake``. The register behind
  ``ha_req_ready`` stays low while the copy is 0 and no pending entry waits for
  its FILL (an OR of the entries' live state). A request pushed into the
  home-agent queue while the copy is 0 gets the queue's refusal mark, the one
  that a request sent before its line's RETRY was taken gets, and the existing
  P0 logic answers a marked READ or WRITEBACK RETRY and ignores the mark on
  other ops. The pipeline, the pending table and the response paths keep their
  logic. Release 1.1 placed these gates by an ECO on the routed database of
  release 1.0 and signed that layout off under its own configuration; from
  release 1.2 the slice is built with them from the RTL.
- The register file's write enable, read enable and write mask are taken as
  active high (mask 1 writes the bit); its Liberty file states no polarity.

RTL freeze
----------

The RTL was frozen at commit ``1496b06``, the last change that a sign-off report
asked for (the reset bypass cell, from the crossing check). From that commit on,
CI also runs coverage, and an RTL change needs a reason from a report, a review
or a failing test. The second review of the plan (R10 to R15 in
:doc:`design_review`) changed it at ``35b36bf``, ``057334b``, ``895a0cc`` and
``33cc324``, and a four-state run changed one assertion at ``81b8565``. The
hit bound had no margin once the Gray pointer's flight time was counted, so the
lookup arbitration, the command queue's access to the crossing and the
pointer's timing bound were changed to give it one.
Completions and answers were later made independent of the other response
port, because a held ready on one response port could stall the other port's
answers and deadlock the system. A review of both changes then took FILLs and
hand-overs off the response credit, because a held ready could still keep a
FILL or a replay from the lookup stage, and added the age turn, because a tag
write queue that never empties could hold probes and replays off P0.
A four-state run of ``2ef447e`` with a core reset showed that a reset cleared
its side's crossing pointers at once, a change of several bits while the other
side still sampled them, so each side now keeps its pointers until the other
side is closed.

Release 1.1 adds ``CTRL.enable`` (see :doc:`interface`), because the home agent
cannot see whether software has written ``CARVE_BASE``. It was built as an ECO
on the routed database of release 1.0, and release 1.2 holds it in ``rtl/``
and builds the slice from there. R28 to R35 in :doc:`design_review` come from
the review of this change.
