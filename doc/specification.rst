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
       command is written into the command crossing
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
#. Tag port. Tag writes use the lookup slot. The head of the home-agent queue
   wins P0 whenever it is eligible, that is, held by no set hazard and with
   room for its response and its tag writes. The tag write queue, then owner
   replays, then probes take P0 in a cycle without an eligible home-agent
   request. In the cycle after one of them has lost P0 to a home-agent request,
   ``ha_req_ready`` is low, so the home-agent queue drains. Because the queue
   holds four requests, the first of the others in that order takes P0 at most
   five cycles after it first lost it, or six when a command-queue turn (below)
   falls in between, as long as it stays eligible.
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
#. Deferred-queue port. Links and the free list are flops, and the SRAMs hold
   only the waiting requests. A deferral write has the SRAM port, and a replay
   read waits for the next cycle without one.
#. Resources. A new lookup needs a slot in its response queue. A READ or
   WRITEBACK enters only with two spare entries (free ones that no READ or
   WRITEBACK in P1 to P4 may still take for a DIRTY victim) and, if it must
   wait, more than ``PROBE_LIMIT`` (8) free deferred slots. Otherwise, or if P3
   finds every way of its set reserved, it is answered RETRY and frees what it
   took. A probe enters only with a spare entry, a free deferred slot and fewer
   than eight probes between their lookup and their response, and otherwise
   waits in its queue. FILLs, tag writes and owner replays need no entry or
   slot, and a replay's response slot is taken when its entry passes to it, so
   a full table never blocks the work that drains it.
#. Line refusal. A RETRY keeps the order of its line. P0 refuses a new READ or
   WRITEBACK whose line has a RETRY in the home-agent response queue, or that
   was already in the intake queue when the home agent took a RETRY for its
   line. An owner refused after its lookup began (at P3, or a replay without a
   free entry) marks its entry, and the READs and WRITEBACKs waiting behind it
   are refused as they replay, until the entry is freed.

Held response ports
-------------------

A response never waits for the other port's ready. Completions depend on the
tag write queue alone, which drains through P0 grants that need no response
room, and a completion whose port lacks credit leaves its response in the entry.
The response queues are otherwise independent, and the replay queue holds no
replay that lacks a response slot, so neither port's ready can stop the other
port's answers through a shared queue.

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
The protocol models found cases in which these conditions do not prevent a
deadlock, and give the stronger ones under which they pass (:doc:`models`).

Slot budget and entry count
---------------------------

On the workload of :doc:`interface` (READs with 70% hits), ten READs bring three
FILLs, so 13 retired requests take 7 hit lookups, 3 miss lookups, 3 FILL
lookups and 3 tag writes. That is 16 lookup slots for 13 requests, a ceiling of
0.81 requests per cycle against the goal of 0.6, before probes and set holds.
Probes at 5% add about one slot in twenty.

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
home-agent request always wins P0, it is looked up in the next cycle. The
command-queue turn leaves P0 empty only after a cycle with ``ha_req_ready``
low, so it never delays such a hit. The hit writes its command into the crossing at the end of P3, four cycles after the
handshake, together with the Gray write pointer. The pointer then travels from
its flop in the spine to the first ``dfi_clk`` synchronizer stage in the south
strip. The constraints bound that path to 250 ps, and the stage (``SDFHx1``
after scan insertion) needs at most 41 ps of setup at SS with data transitions
up to 100 ps and clock transitions up to 60 ps. The first stage therefore takes
the pointer at the first ``dfi_clk`` edge that comes at least 291 ps
(0.23 cycles) after the write, and the second stage one edge later.
``dc_cmd_valid`` follows the second stage through the pointer compare, with no
register of its own, and the DRAM controller samples it at the edge after that.
The command word comes from a register that loads the head of the crossing at
every edge but while a command waits for ready, so it holds the word from the
edge at which its pointer shows.

Over all phases of ``dfi_clk`` the command is thus seen 6.23 to 7.23 cycles
after the handshake, which leaves 0.77 cycles (960 ps) of the eight-cycle
bound. On the routed layout the flight is 117 ps, so the range in silicon lies
below this one. The simulation delays the pointer into the first stage by the
full 291 ps, so the bench measures the bounded case.

The bound covers every READ hit, corrected hits included, for which all of the
following hold:

- every earlier request has left the home-agent queue at its handshake;
- its set and line are free of hazards, so it is neither held in P0 nor
  deferred;
- its response queue and the tag write queue have room for it in the cycle
  after the handshake;
- the crossing has room for its command at the end of P3, that is, the DRAM
  controller has not held ``dc_cmd_ready`` low long enough to fill it.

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

Clock gates are ``rac_clock_gate`` instances, an ICG with its test enable on
``scan_en``. They gate the pending-entry storage, the queue storage, the
deferred-list state and the APB registers.

In mode ``func``, ``scan_en`` and ``test_mode`` are low. In mode ``shift`` the
tester drives all three clock pins at 10 ns with both high. Full scan uses eight
chains: 0 to 5 on ``clk``, 6 on ``dfi_clk`` and 7 on ``pclk``, so no chain
changes clock and none ends on a synchronizer's first stage. Flops are swapped to
scan flops after the floorplan and stitched by location after global placement.
The scan ports stand in the RTL with ``scan_out`` tied low.

Technology change
-----------------

The kit is tightened at build time by the scripts in ``tech/``, which work on a
copy and never loosen a limit:

- aging, as a further 5% late derate on cells and macros for setup at the slow
  corner, with hold timed unaged;
- a maximum transition of 100 ps on data nets and 60 ps on clock nets;
- clock nets above the final buffer level routed on M5 to M7.

Timing targets
--------------

Setup is timed at SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only
macros and the aging derate. Hold is timed at the slow and fast corners. Port
budgets count from the mean clock arrival at the registers.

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
layer, which share the clock without synchronizers. SLVT cells are at most 25% of
all cells. Signals use M1 to M7, and M8 and M9 carry power.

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

Floorplan
---------

The outline is derived by ``flow/floorplan.py`` from the synthesized cell area
and the 28,380 um2 of macros at 52% utilization, 1.3 times as tall as wide. With
7,810 um2 of cells this gives a core of 231.6 by 302.4 um.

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
  reservation. A tag write after a completion keeps the entry until the write
  leaves the tag write queue.
- A new READ or WRITEBACK needs two free entries, counted after the P1
  allocation and one victim per READ or WRITEBACK in P1 to P4. A replayed one
  needs one, else it is answered RETRY and the entry passes on. A probe needs
  one free entry counted the same way, so that it never takes the entry of a
  DIRTY victim still to come, and one free deferred slot. Freed entries are counted a cycle
  late, which only makes admission more cautious.
- A FILL or WRITEBACK-miss WRITE waits in its entry until its DIRTY victim's
  read has completed.
- A lookup is granted P0 only with credit in its response queue, which is
  free space less a slot for every lookup in P1 to P4, every replay handed over
  and not yet in P1, and every owed response on its way to the queue, with one
  slot to spare. Completions hold their ready low only when the tag write queue
  lacks room or the DRAM side is in reset.
- A completion's response is pushed in the second completion stage when its
  port has credit. Otherwise
  the entry owes it, and keeps the status, id, way, state after the probe and
  the slice bits of the line (18 bits per port). A WB_DONE's victim fields stay
  in the entry, where a probe that owns it meanwhile does not write them. Owed
  responses are queued later through the two completion stages, lowest entry
  first and the ports in turn, in cycles with no completion or repair, when
  their port has credit that neither the completion in the second stage nor a
  hand-over claims. Each holds its slot from then on.
- An entry that owes a response is not freed. It passes to its head waiter only
  if that waiter is for the other port, or once the owed response is queued.
  The deferred queue keeps the port of every list head in flops for this.
- Hit commands (READ hit, WRITEBACK hit write, DIRTY probe read) enter the
  crossing from P3 and never lose it while it has room. A hit command that
  finds the crossing full sets its entry's wanted bit instead. All other
  commands come from a wanted bit per entry, lowest entry first, through a
  two-entry queue that writes the crossing in cycles without a hit command and
  gets a turn of its own after losing four cycles.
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
- A reset of either side of the DRAM crossing raises a request that holds both
  halves in reset until the other side's echo falls. A port opens only when the
  other side's hold is seen low. The outstanding-command counter (7 bits) is
  cleared by ``dfi_rst_n`` alone.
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
answers and deadlock the system.
