Interface
=========

``rac_slice`` tags one eighth of a remote access cache whose 128 B lines live in
a carve-out of local DRAM. It takes requests from the home agent and probes from
the link layer, looks each one up in a 2,048-set, 8-way tag array, answers it,
and sends the DRAM controller the reads and writes of cache frames that follow.
Line data never passes through the slice. This page gives what is seen at the
ports and registers, which is all that a testbench may rely on.

Ports
-----

Every transfer is valid/ready. A transfer takes place on a rising clock edge at
which both valid and ready are high. A sender holds valid and its data steady
until the transfer takes place, with one exception: after a core reset the
slice can drop a command that it offered on ``dc_cmd_valid`` and that the DRAM
controller has not taken (see Resets). The slice never makes valid wait for
ready, and its ready outputs may fall at any edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns, shared with the home agent and the link layer
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``ha_req_valid``, ``ha_req_ready``, ``ha_req_data``
     - in, out, in
     - 1, 1, 96
     - ``clk``
     - home-agent requests
   * - ``ha_rsp_valid``, ``ha_rsp_ready``, ``ha_rsp_data``
     - out, in, out
     - 1, 1, 96
     - ``clk``
     - responses to the home agent
   * - ``ll_prb_valid``, ``ll_prb_ready``, ``ll_prb_data``
     - in, out, in
     - 1, 1, 96
     - ``clk``
     - link-layer probes
   * - ``ll_rsp_valid``, ``ll_rsp_ready``, ``ll_rsp_data``
     - out, in, out
     - 1, 1, 96
     - ``clk``
     - probe responses to the link layer
   * - ``dfi_clk``
     - in
     - 1
     -
     - DRAM controller clock, 1.25 ns, asynchronous to ``clk``
   * - ``dfi_rst_n``
     - in
     - 1
     -
     - DRAM-side reset, active low
   * - ``dc_cmd_valid``, ``dc_cmd_ready``, ``dc_cmd_data``
     - out, in, out
     - 1, 1, 72
     - ``dfi_clk``
     - commands to the DRAM controller
   * - ``dc_cpl_valid``, ``dc_cpl_ready``, ``dc_cpl_data``
     - in, out, in
     - 1, 1, 32
     - ``dfi_clk``
     - completions from the DRAM controller
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - APB3 requester signals
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB3 completer signals
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - interrupt, level, active high
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode; both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chain ends; chains 0 to 5 shift on ``clk``, 6 on ``dfi_clk``,
       7 on ``pclk``

Addresses
---------

A request names a line by its 42-bit line address, physical address bits 48 to
7. Bits 2 to 0 of the line address (PA[9:7]) select the slice outside the block
and are carried but never compared. The set index is line address bits 13 to 3
(PA[20:10]) and the tag is line address bits 41 to 14 (PA[48:21]). A frame is a
(set, way) pair. Its DRAM line address is ``{CARVE_BASE[25:0], set[10:0],
way[2:0]}``, so the carve-out of one slice is 2 MB aligned to 2 MB.

Requests and probes
-------------------

``ha_req_data`` and ``ll_prb_data`` share one layout. Bits that the table leaves
out are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``op``
     - home agent: 0 READ, 1 WRITEBACK, 2 FILL; link layer: 0 INVALIDATE, 1 SHARE
   * - 11:4
     - ``id``
     - returned unchanged in the response
   * - 53:12
     - ``line``
     - line address (PA[48:7])

Any other ``op`` is answered ERROR with cause 2 at its first lookup, without
waiting for its line, and changes nothing.

Responses
---------

``ha_rsp_data`` and ``ll_rsp_data`` share one layout. Fields that a status does
not use are zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``status``
     - 0 HIT, 1 MISS, 2 WB_DONE, 3 FILL_DONE, 4 RETRY, 5 ERROR (home agent);
       0 PRB_MISS, 1 PRB_CLEAN, 2 PRB_DIRTY, 5 ERROR (link layer)
   * - 11:4
     - ``id``
     - the request's ``id``
   * - 53:12
     - ``line``
     - the request's line address
   * - 56:54
     - ``way``
     - way that hit, way chosen for the line (FILL_DONE gives the way of its
       MISS), or way that failed its check
   * - 57
     - ``hit``
     - WB_DONE only: the WRITEBACK hit
   * - 58
     - ``victim_valid``
     - MISS and WB_DONE after a miss: the chosen frame held a valid line
   * - 59
     - ``victim_dirty``
     - that line was DIRTY, zero when ``victim_valid`` is 0. Its frame is read
       from DRAM under an entry of its own before any write to the frame
   * - 87:60
     - ``victim_tag``
     - tag of that line (its set is the request's), zero when
       ``victim_valid`` is 0
   * - 93:88
     - ``entry``
     - MISS only: pending entry that waits for the line's FILL
   * - 95:94
     - ``cause``
     - ERROR only: 0 uncorrectable tag error, 1 DRAM error or lost command,
       2 protocol error (reserved ``op``, unexpected FILL)

On the link layer, bits 60:57 of PRB_CLEAN and PRB_DIRTY give the line's state
after the probe, and bits 87:61 are zero. ERROR cause 1 and cause 2 carry
``way`` 0.

Tag states
----------

Each tag entry holds a 28-bit tag, a 4-bit state and 7 check bits. The states are
0 INVALID, 1 CLEAN and 2 DIRTY. The other codes are never written, and a lookup
that reads one treats the way as INVALID.

DRAM commands and completions
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Field
     - Meaning
   * - ``dc_cmd_data``
     - 1:0
     - ``op``
     - 0 READ of a frame, 1 WRITE of a frame
   * - ``dc_cmd_data``
     - 7:2
     - ``tag``
     - pending entry that owns the command
   * - ``dc_cmd_data``
     - 47:8
     - ``address``
     - DRAM line address of the frame
   * - ``dc_cmd_data``
     - 71:48
     -
     - zero
   * - ``dc_cpl_data``
     - 5:0
     - ``tag``
     - the command's ``tag``
   * - ``dc_cpl_data``
     - 6
     - ``error``
     - the access failed

The DRAM controller returns exactly one completion for each command, in any
order. An entry has at most one command outstanding, so at most
``PENDING_ENTRIES`` (48) commands are outstanding.

Transactions
------------

A lookup enters the pipeline once per cycle at most. Every request and probe
retires when its last response is queued for its port, and at most one response
is sent for it. Responses leave each port in the order in which they were
queued, so the entries in use (``STATUS``) can fall before the answers leave.

.. list-table::
   :header-rows: 1

   * - Request
     - Tag array finds
     - DRAM
     - Tag write
     - Response
   * - READ
     - line CLEAN or DIRTY
     - READ of the frame
     - none
     - HIT after the completion
   * - READ
     - miss
     - READ of the victim frame if the victim is DIRTY
     - at FILL
     - MISS at once, naming the victim and the entry
   * - FILL
     - entry of its line waiting for the fill
     - WRITE of the reserved frame, after any read of that frame
     - tag and CLEAN, after the completion
     - FILL_DONE after the completion
   * - WRITEBACK
     - line CLEAN or DIRTY
     - WRITE of the frame
     - DIRTY after the completion, if it was CLEAN
     - WB_DONE with ``hit`` after the completion
   * - WRITEBACK
     - miss
     - READ of a DIRTY victim, then WRITE of the frame
     - tag and DIRTY, after the completion
     - WB_DONE with the victim after the completion
   * - INVALIDATE
     - line CLEAN
     - none
     - INVALID
     - PRB_CLEAN at once
   * - INVALIDATE
     - line DIRTY
     - READ of the frame
     - INVALID
     - PRB_DIRTY after the completion
   * - SHARE
     - line CLEAN
     - none
     - none
     - PRB_CLEAN at once
   * - SHARE
     - line DIRTY
     - READ of the frame
     - CLEAN
     - PRB_DIRTY after the completion
   * - INVALIDATE, SHARE
     - miss
     - none
     - none
     - PRB_MISS at once

Every READ, WRITEBACK and probe holds a pending entry from its lookup until it
retires, hits included, and the entry reserves the frame that it uses (the hit
frame or the chosen victim) until it is freed. An entry that passes to a waiter
keeps its frame, except a DIRTY victim's entry (below). A tag write that follows
a completion keeps the entry until the write is done. The tag array keeps a
victim's old line until the FILL's tag write, and every lookup treats a reserved
frame as neither a hit nor a victim. A DIRTY victim takes a pending entry of its
own for its old line until its read completes, so requests and probes to that
line wait for it. That entry reserves the frame only until the read completes,
also when it passes to a waiter, because the miss that chose the frame reserves
it too. The home agent sends exactly one FILL for each MISS. The FILL proceeds
as the owner of the waiting entry and is never deferred.

Victim choice
-------------

The victim of a miss is the lowest-numbered INVALID way that is not reserved. If
there is none, it is the way that the set's tree pseudo-LRU points at, unless that
frame is reserved, in which case it is the lowest-numbered way that is not
reserved. If every way of the set is reserved, the request is answered RETRY.

The tree has seven bits per set: ``b0`` chooses between ways 0 to 3 (0) and 4 to
7 (1), ``b1`` and ``b2`` choose the pair within each half, and ``b3`` to ``b6``
the way within pairs (0,1), (2,3), (4,5) and (6,7). A READ or WRITEBACK that hits
way ``w``, or that takes way ``w`` as its victim, sets every bit on the path to
``w`` to point away from it: ``b0 = ~w[2]``, ``b[1 + w[2]] = ~w[1]``,
``b[3 + w[2:1]] = ~w[0]``. Other lookups leave it. A READ or WRITEBACK
answered RETRY, or ERROR with cause 0, leaves it too. After reset every tree is
zero, so it points at way 0. Each tree has a parity bit. A tree whose parity
fails reads as zero.

Order and hazards
-----------------

The home-agent queue and the probe queue are each served in order. The order
between a request and a probe that arrive together is free, with these bounds.
A home-agent request at the head of its queue that is held by no hazard, and
has room for its response, takes the lookup stage ahead of probes, replays and
tag writes, except in an age turn (below). A FILL needs no response room. A
probe or replay counts as waiting only while it is held by no hazard and, for
a probe, has room for its response and a free pending entry and deferred slot.
It also counts while the tag write queue lacks room for its lookup. A queued
tag write always counts. ``ha_req_ready`` is low in the cycle after a
home-agent request took the stage while one of them was waiting, and for that
reason at no other time but the command-queue turn below. It is also low while
its queue is full, in and after a reset as given in Resets, and while the slice
is disabled (see Enable).

A probe or replay that has waited and lost the stage in eight cycles has an
age turn. Home-agent requests then wait, tag writes take the stage only until
the tag write queue has room for the probe or replay, and the probe or replay
is looked up next. Cycles in which the set hazard alone holds it (a lookup of
its set in the four cycles after the lookup stage, or a queued tag write to its
set) neither add to the count nor start it afresh, because every home-agent
request of its set that takes the stage raises that hazard. Any other cycle in
which it does not wait starts the count afresh, and so does a cycle in which a
replay is looked up ahead of a waiting probe, for the probe. A probe or replay
is therefore looked up at most 11 cycles after it first lost the stage, not
counting the cycles in which the set hazard alone holds it: eight lost cycles,
at most two tag writes and one cycle of the command-queue turn. The DRAM
command queue's turn holds ``ha_req_ready`` low for one cycle and leaves the
lookup stage empty in the next.

From the lookup stage on, these rules hold:

- Requests and probes to one line are looked up and given DRAM commands in the
  order in which they reached the lookup stage, and are answered in that order
  on each port (see below for the order between the ports). RETRY and ERROR
  with cause 2 are exempt: a request refused or rejected at its lookup is
  answered at once and can leave ahead of the answers of earlier requests to
  its line. One that finds the line pending waits in the deferred queue and is
  looked up again, in its order, when the entry before it retires.
- A probe to a line whose fill is pending is answered from the state that the
  FILL leaves.
- A DIRTY victim's frame is read from DRAM before any WRITE to that frame.
- Two lookups to one set never overlap, so two misses never choose one frame.
- A READ or WRITEBACK is answered RETRY, and changes nothing, when it was
  taken while the slice was disabled (see Enable), when fewer than two
  pending entries are free, when it must wait and eight or fewer deferred slots
  are free, or when every way of its set is reserved. One that waited in the
  deferred queue is answered RETRY if no pending entry is free when it is looked
  up again, because its miss could need one for a DIRTY victim, and the line
  passes to the next waiter. A probe looked up again needs no free entry, since
  it can have no victim, and is looked up at once. FILLs never get RETRY. A
  RETRY keeps the order of its line, as given below.
- At most eight probes are in the slice between their lookup and the queuing of
  their response. A further probe waits in its queue, as does one that finds no
  free pending entry or deferred slot.
- A response queue's slot is held by every new READ, WRITEBACK or probe that
  does not wait in the deferred queue, for the four cycles after it takes the
  lookup stage, and by every kept response (below) in the two cycles before it
  is queued. A new
  READ, WRITEBACK or probe enters only when two of the eight slots of its
  response queue are free and not held, so a home agent or link layer that
  holds its ready low stops its own new requests. FILLs and requests looked up
  again from the deferred queue hold no slot. A response that holds no slot
  (that of a completion, or the answer of a request looked up again) has room
  when one slot of its queue is free and not held. At most one such response
  per port is queued in a cycle, a completion's first, and a kept response is
  taken again only in a cycle in which neither claims its port.
- DRAM completions are taken whatever the response queues hold. A
  completion whose response finds no room in its queue still writes its tag
  and ends its DRAM work, and its response is queued once the port has room.
  Its pending entry stays in use until then and keeps its frame reserved, so
  no miss can choose that frame. A request of the same port that waits on the
  line is looked up only after that response is queued, and a request of the
  other port is looked up meanwhile. The answer of a request looked up again
  is likewise kept by its entry when its port has no room.
- A FILL that finds no entry waiting for it is answered ERROR with cause 2
  from a one-response register. Until that answer is queued, further FILLs
  wait in the home-agent queue.
- A lookup ignores the frames that other entries reserve: such a frame is
  never a hit or a victim, and its check bits are neither corrected nor
  reported (see Errors).

Between the two ports the order of responses is free. A probe that
waited behind a fill is answered from the state that the FILL left, and its
answer may reach the link layer before the FILL_DONE reaches the home agent. The
FILL_DONE may wait for ``ha_rsp_ready`` while the home agent waits for that very
probe, so holding the probe's answer behind it could deadlock the system. The
same holds with the ports swapped, for a PRB_DIRTY and the answer to a home-agent
request that waited behind it.

A held ``ha_rsp_ready`` delays the home-agent responses, new home-agent requests
and the home-agent requests that wait on a line whose entry still owes a
home-agent response. It does not delay DRAM completions, tag writes, probes or
their answers, except a probe that waits on its line behind such a delayed
request. A held ``ll_rsp_ready`` does the same with the ports swapped.

The one order between the ports that is kept is the lookup order of one line.
It can hold a probe's answer only while the probe waits behind a home-agent
request to its line that itself waits behind an owed home-agent response to
the same line, which takes two unanswered READs or WRITEBACKs to that line. A
probe that waits for a FILL is answered after the FILL arrives, and the home
agent sends the FILL only after it has taken the MISS. The FILL needs no room
in the home-agent response queue, but the READs and WRITEBACKs ahead of it in
the home-agent queue each need a free slot of the eight, and the slice grants
one only while two are free and not held.

A home agent that holds ``ha_rsp_ready`` low until a probe is answered
therefore must meet all of these conditions, for that probe and for every
probe that the link layer sent before it and that is still unanswered, because
such a probe can hold the probe limit that the awaited one needs:

- it has taken the MISS of any READ whose FILL that probe waits for;
- it sends that FILL before any further request;
- when it sends that FILL while a READ or WRITEBACK that it sent earlier is
  still unanswered, at most seven of its requests other than the FILL are
  unanswered;
- at most one READ, WRITEBACK or FILL to the probe's line is unanswered, where
  a FILL counts until its FILL_DONE is taken, because an owed FILL_DONE keeps
  the line's entry from a home-agent request that waits behind it.

A link layer that holds ``ll_rsp_ready`` low until a home-agent request is
answered must have at most one probe to that request's line unanswered. Under
these conditions neither held ready can deadlock the slice.

RETRY and order
---------------

READs and WRITEBACKs to one line take effect in the order in which the home
agent first sent them, RETRY or not. The slice and the home agent share this
duty. A FILL stands outside that order: it completes its MISS, a READ or
WRITEBACK that the home agent sent after the MISS waits for it, and the home
agent sends it whether or not later requests to its line were refused.

The slice answers RETRY to a READ or WRITEBACK, besides the cases above, when
an earlier READ or WRITEBACK to the same line was answered RETRY and the home
agent had not yet taken that RETRY when it sent this one. A request counts as
sent from the first edge at which its valid is high, so one taken at the edge
at which the RETRY is taken, or offered then and taken later, is refused. It also answers RETRY
to every READ and WRITEBACK that waits in the deferred queue behind a request
that was answered RETRY after its lookup had begun (a victim choice with every
way reserved, or a waiting request looked up again without a free entry), if
the home agent sent it before it took that RETRY, because it was then sent
after the refused request. A READ or WRITEBACK sent after the home agent took
the RETRY is not refused for it, even when it waits behind a probe that took
the line from the refused request. Probes and FILLs are never refused.

A RETRY can reach the home agent before the answer of an earlier request to its
line, which the rule below allows for. Once the home agent takes a RETRY for a
line, it sends no more READs or WRITEBACKs to that line until every READ and
WRITEBACK to the line that it has sent is answered. It then sends the refused ones again, unchanged and in the
order in which it first sent them. Other lines are not held up.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - READ A, READ A back to back
     - the second waits for the first; both answered in order, the second sees
       the first's outcome (a hit after a FILL, else its own lookup)
   * - READ A miss, FILL A
     - FILL owns the entry; FILL_DONE; waiters on A then look up and hit
   * - FILL A with no entry of A waiting for a fill
     - ERROR cause 2, nothing changes
   * - two misses to one set in back-to-back cycles
     - the second is held until the first has reserved its frame; different
       victims
   * - nine misses to one set with fills withheld
     - eight reserve the eight frames; the ninth is answered RETRY
   * - READ B evicts DIRTY A, then SHARE or INVALIDATE A
     - the probe waits for A's victim read and is then answered PRB_MISS
   * - probe to a line whose READ miss waits for its FILL
     - the probe waits and is answered from the state the FILL leaves
       (PRB_CLEAN), possibly before the FILL_DONE leaves
   * - FILL A completes while ``ha_rsp_ready`` is held low, SHARE or
       INVALIDATE A waiting
     - the FILL_DONE is kept until the home-agent queue has room; the probe is
       looked up meanwhile and answered PRB_CLEAN
   * - SHARE A reads DIRTY A while ``ll_rsp_ready`` is held low, READ A
       waiting
     - the PRB_DIRTY is kept until the link-layer queue has room; the READ is
       looked up meanwhile and answered HIT
   * - READ A hit completes while ``ha_rsp_ready`` is held low, WRITEBACK A
       waiting
     - the WRITEBACK waits until the HIT is queued; WB_DONE follows HIT
   * - WRITEBACK A during a READ A hit in flight
     - the WRITEBACK waits; WB_DONE follows HIT
   * - deferral and a replay in one cycle
     - both proceed; the replay's lookup is one cycle later
   * - tables full
     - READ and WRITEBACK get RETRY; FILLs, probes and replays drain the tables
   * - WRITEBACK A answered RETRY, READ A sent in the next cycle
     - READ A is answered RETRY as well; both are sent again, WRITEBACK A
       first, and READ A hits after it
   * - READ A answered RETRY at the victim choice, READ A waiting behind it
     - the waiting READ is answered RETRY when it is looked up again; both are
       sent again, in order
   * - READ V hit in flight on DIRTY V, then hits to the other ways turn the
       tree back to V's way, then a miss in V's set
     - V's frame is reserved by the hit's entry, so the miss takes another way
       (or RETRY when every way is reserved); V stays present and DIRTY
   * - fill's tag write queued while a lookup of the same set is in the
       pipeline, the old tag of the filled frame with a single-bit error
     - the lookup leaves the reserved frame alone, so the fill's tag stands
   * - replayed READ whose miss needs a DIRTY victim, every entry in use
     - RETRY at the lookup stage, since a replay is looked up only with one
       entry free for a victim; the next waiter then owns the line

Errors
------

Each tag way is protected by a SEC-DED code over its 32 bits of tag and state.
A lookup checks the ways of its set that no other entry reserves. A

single-bit error is corrected, the lookup goes on with the corrected entry, the
entry is written back corrected (the lowest corrected way, when no other tag
write of that lookup comes first), and ``CORRECTED`` counts the lookup once. A double-bit error in
any way of the set answers the request ERROR with cause 0 and ``way`` set, writes
that way INVALID (one such write per lookup, the lowest failing way first), logs the set and the way in ``ERR_LOG``, sets
``ERR_STATUS.uncorrectable`` and raises ``apb_irq`` if enabled.
``UNCORRECTABLE`` counts the lookup once. Such a READ
sends no DRAM command, even when another way of the set hits. If the stored
state read DIRTY, ``ERR_STATUS.data_loss`` is set as well. A completion with
``error`` set answers its request ERROR with cause 1 and ``way`` 0. A failed
WRITE leaves its frame INVALID, and a failed READ changes no tag. This holds
for every request: a FILL or WRITEBACK whose WRITE fails and a probe whose READ
fails are answered ERROR with cause 1. A failed read of a DIRTY victim has no
request to answer, and it sets ``ERR_STATUS.data_loss``.

An error in a reserved frame is left alone by every lookup but the owner's
replay, and a FILL's lookup checks no way at all:
it is neither corrected nor answered, counted or logged, and no tag write goes
to the frame. The frame's entry may write its tag at any time (a FILL, a
WRITEBACK miss or a probe), and a correction or invalidation queued from an
older read would overwrite it. The error is found by the first lookup of the
set after the entry is freed, unless the entry's own tag write replaced it.

``INJECT`` inverts check bits of every tag written while ``INJECT.enable`` is set.
One inverted bit gives a correctable error on the next lookup of that set, and
two give an uncorrectable one.

Resets
------

Each clock domain has its own reset. A reset is synchronized into its domain and
acts on the clock edges, so the clock must run while it is asserted. No port
accepts a transfer while the logic behind it is in reset, and a response or
command is never sent out of reset logic.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Core state is cleared. Requests in flight are dropped without a response.
       A sweep then writes every tag INVALID and every tree zero (2,048 cycles).
       ``ha_req_ready`` and ``ll_prb_ready`` stay low until the sweep ends and the
       DRAM side reports no command outstanding. Both crossings are reset. The
       core writes commands until the reset has passed its synchronizer, two
       ``clk`` edges after ``rst_n`` falls. The DRAM side can offer and send
       such commands, and those already offered, up to seven ``dfi_clk`` cycles
       after ``rst_n`` falls, and then drops the commands that it has not sent,
       with ``dc_cmd_valid`` falling even where a command was offered. It keeps
       ``dc_cpl_ready`` high for the completions of those it has sent, and
       discards them. The
       counters return to zero, and the core's copy of the configuration is
       loaded again from the APB registers, ``CTRL.enable`` included. The
       request ports also wait for that copy, which needs ``pclk`` running and
       ``presetn`` high, and ``ha_req_ready`` then waits for its enable.
   * - ``dfi_rst_n``
     - Both crossings are reset, and each side holds its port idle until both
       are out of reset. From the cycle in which the core sees the DRAM side's
       reset request, it writes no more commands, and a read hit keeps its
       command for later. Commands that entered the crossing or the DRAM command
       queue before that cycle are taken as lost, and every entry waiting for
       one of them retires as if its completion had failed. Its request is
       answered ERROR with cause 1, and a lost WRITE leaves its frame INVALID.
       A lost read of a DIRTY victim sets ``ERR_STATUS.data_loss``.
       A completion that the DRAM controller handed over shortly before
       ``dfi_rst_n`` fell can complete its command normally, if the core takes
       it before that cycle, or be lost with it.
       Frames reserved for fills are written INVALID, and their entries go on
       waiting for their FILLs. A request or probe can still be taken up to
       the sixth rising ``clk`` edge after ``dfi_rst_n`` falls, at any phase of
       the two clocks, or the seventh where a synchronizer resolves late. Such
       a request or probe is answered normally or with ERROR cause 1. The
       request ports then stay not ready until the DRAM side is out of reset.
   * - ``presetn``
     - The APB registers return to their defaults, ``CTRL.enable`` 0 included,
       and a transfer in progress is dropped. The core keeps its copy of the
       configuration and its counters, so traffic goes on undisturbed. A later
       core reset loads the cleared enable, and the home-agent port then stays
       closed until software writes ``CTRL`` again.

At power-up ``rst_n`` must stay low until ``presetn`` has been low for three
rising ``pclk`` edges, so that the APB registers are reset before the core
takes its first configuration copy. A core released earlier can take a copy
of the registers' power-up values, which may set the enable.

With ``test_mode`` high each reset bypasses its synchronizer, so the tester
controls it directly: the domain is in reset at every clock edge at which its
pin is low.

A request presented in the first cycle after ``rst_n`` rises is held, because
``ha_req_ready`` is low, and taken once the sweep has ended, the DRAM side is
ready and the copy of the configuration, with its enable set, has arrived. An APB transfer that
starts before the APB reset has left its synchronizer waits with
``apb_pready`` low.

Registers
---------

APB3 at 32 bits. Addresses are byte addresses. An access to an address not in
the table completes with ``apb_pslverr`` high, and reads return zero. Registers
marked core are held in the core domain, and an access to them inserts wait
states (``apb_pready`` low) until the core side answers, at most 16 ``pclk``
cycles when ``clk`` runs and the core is out of reset. The same bound holds
for a write of a configuration register. Writes to read-only
registers are ignored without an error. The whole 12-bit address is decoded.
Registers held in the APB domain answer without wait states, and bits that the
table leaves out read zero. The configuration registers (``CTRL``,
``CARVE_BASE`` and ``INJECT``) are written in the APB domain and copied to the
core domain, and a write completes when the copy has arrived. A write made
while the core is in reset therefore completes only after the core has left
reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5241_4301
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``irq_enable``, [1] ``enable`` (release 1.1)
   * - 0x008
     - ``CARVE_BASE``
     - RW
     - 0
     - [25:0] DRAM line address bits 39 to 14 of the carve-out
   * - 0x00C
     - ``INJECT``
     - RW
     - 0
     - [6:0] ``mask`` of check bits to invert, [31] ``enable``
   * - 0x010
     - ``STATUS``
     - RO, core
     - 0
     - [0] ``sweep_done``, [1] ``dram_ready``, [2] ``enabled`` (release 1.1),
       [13:8] pending entries in use,
       [23:16] deferred-queue slots in use
   * - 0x014
     - ``ERR_STATUS``
     - RW1C
     - 0
     - [0] ``corrected``, [1] ``uncorrectable``, [2] ``data_loss``,
       [3] ``dram_error``. ``dram_error`` is set by every completion with
       ``error`` set that the core takes, and by every command lost to a
       DRAM-side reset.
   * - 0x018
     - ``ERR_LOG``
     - RO
     - 0
     - first uncorrectable error since ``uncorrectable`` was cleared:
       [10:0] set, [14:12] way, [15] state read DIRTY, [31] valid
   * - 0x020
     - ``READ_HITS``
     - RO, core
     - 0
     - READ lookups that hit and go on to their DRAM read, counted at the
       lookup, so a hit whose read fails still counts
   * - 0x024
     - ``READ_MISSES``
     - RO, core
     - 0
     - READ lookups answered MISS
   * - 0x028
     - ``WRITEBACKS``
     - RO, core
     - 0
     - WRITEBACKs completed
   * - 0x02C
     - ``FILLS``
     - RO, core
     - 0
     - FILLs completed
   * - 0x030
     - ``PROBES``
     - RO, core
     - 0
     - probes answered
   * - 0x034
     - ``RETRIES``
     - RO, core
     - 0
     - RETRY responses
   * - 0x038
     - ``DEFERRALS``
     - RO, core
     - 0
     - lookups sent to the deferred queue
   * - 0x03C
     - ``CORRECTED``
     - RO, core
     - 0
     - corrected tag errors
   * - 0x040
     - ``UNCORRECTABLE``
     - RO, core
     - 0
     - uncorrectable tag errors

Counters are 32 bits and wrap. Clearing ``ERR_STATUS.uncorrectable`` clears
``ERR_LOG``, and an event in the same cycle as a clear wins. ``apb_irq`` is ``CTRL.irq_enable`` and
``ERR_STATUS.uncorrectable``. An event reaches ``ERR_STATUS`` and ``ERR_LOG``
by the ninth rising ``pclk`` edge after the ``clk`` edge at which it happens in
the core, or the tenth where a synchronizer resolves late. The bound is reached
by an event that just misses the transfer of an earlier one and waits for its
request and acknowledge handshake. It assumes ``clk`` at 800 MHz, ``pclk`` at
100 MHz and two-stage synchronizers. After ``presetn`` alone the
configuration registers read their defaults while the core goes on with its
copy, so software writes the configuration again after an APB reset. After
``rst_n`` alone the core takes the configuration again from the APB
registers before its request ports open, so the two agree.

Enable
------

Release 1.1 adds ``CTRL.enable``. The slice takes home-agent READs and
WRITEBACKs into the pipeline only while the core's copy of the enable is 1,
and that copy is 1 only when ``CTRL.enable`` is set and ``CARVE_BASE`` has been
written since the last APB reset. Both reset to 0, so after power-up the
home-agent port stays closed until software has written ``CARVE_BASE`` and
``CTRL`` with ``enable`` set, in either order. ``STATUS.enabled`` shows the
copy. Probes are taken and answered whatever the copy holds, so the link layer
always gets its answers.

- While the copy is 0 and no pending entry waits for its FILL, ``ha_req_ready``
  is low. While an entry waits for its FILL, ``ha_req_ready`` follows its usual
  rules, so that the FILLs of misses in flight can be taken and a probe that
  waits for one of them is answered.
- A READ or WRITEBACK taken at an edge before which the copy is 0 is answered
  RETRY at its lookup and changes nothing. It is refused like any other RETRY,
  so the rules of RETRY and order hold for its line. FILLs and requests with a
  reserved ``op`` are handled as usual.
- Requests taken while the copy was 1 go on to their DRAM commands and
  responses after the enable is cleared. Clearing the enable thus stops new
  work without dropping any, and ``ha_req_ready`` stays low once no entry
  waits for a FILL.
- ``ha_req_ready`` comes from a register and follows the copy one cycle late.
  A READ or WRITEBACK taken in the cycle after the copy falls is answered
  RETRY, and the port opens one cycle after the copy rises at the earliest.
- The core loads its copy before the write that changes it completes on the
  APB port. A READ or WRITEBACK taken between the start of that write and its
  completion may see the old or the new value, and once one has seen the new
  value every later one does. After the completion every request sees the new
  value.

The core takes ``CARVE_BASE`` into its copy only until its enable is first
set after a core reset. From then on it keeps that base until its next reset,
because its lines and waiting fills were placed with it, and a write of
``CARVE_BASE`` changes only the APB register. To move the carve-out, software
clears the enable, resets the core, and writes the new ``CARVE_BASE`` before
setting the enable again. With the enable clear, a DRAM command can come only
from a request taken while it was set, from the FILL of such a request, or
from a probe that finds a DIRTY line, and each uses the base under which its
line was placed. After a core reset every way is INVALID and no FILL is owed,
so until the enable is set no request or probe reaches DRAM.

After ``presetn`` alone the APB registers read their defaults while the core
goes on with its copy. A write of ``CTRL`` or ``CARVE_BASE`` then sends the
whole configuration again, and the copy's enable stays 0 until both have been
written, so new READs and WRITEBACKs wait or are answered RETRY from the
first of the two writes to the second. The base is locked meanwhile. If a core
reset follows before both are written, the core reloads an enable of 0 and
the home-agent port stays closed.

While the slice is disabled, a home-agent request waits at the port. A link
layer that holds ``ll_rsp_ready`` low until a home-agent request is answered
therefore waits until software sets the enable, and the hold conditions of
Order and hazards hold for an enabled slice only.

.. list-table:: Enable and resets
   :header-rows: 1

   * - Case
     - Outcome
   * - READ offered before software sets the enable
     - not taken until the copy with the enable set has arrived; no DRAM
       command before then
   * - enable cleared with misses waiting for FILLs and requests in the
       deferred queue
     - the FILLs are taken and complete; the waiting requests are looked up
       in their order and complete; READs and WRITEBACKs taken meanwhile are
       answered RETRY; the port closes once no entry waits for a FILL
   * - probe while disabled
     - taken and answered as usual
   * - ``rst_n`` alone with the enable set
     - the core reloads the enable and its base, and the home-agent port
       opens once the sweep has ended, the DRAM side is ready and the copy
       has arrived
   * - ``rst_n`` alone with the enable clear
     - the home-agent port stays closed; probes are answered PRB_MISS
   * - ``presetn`` alone, then ``rst_n`` alone
     - the core reloads an enable of 0; the home-agent port stays closed
       until software writes ``CARVE_BASE`` and ``CTRL``
   * - ``presetn`` alone, then a write of ``CTRL`` with the enable set
     - the copy's enable falls to 0 and the base stays; the slice is
       enabled again once ``CARVE_BASE`` is written
   * - write of ``CTRL`` while ``rst_n`` is low
     - ``apb_pready`` stays low until the core has left reset and loaded the
       copy

Performance
-----------

The slice takes one lookup per cycle. With 48 pending entries it retires at
least 600 requests per thousand ``clk`` cycles on the workload below
(``bench_retired_per_kcycle``), counting every response except RETRY. Other
values of ``PENDING_ENTRIES`` are not covered by this figure (see Size in
:doc:`specification`).

A READ hit raises ``dc_cmd_valid`` for its command at most eight ``clk`` cycles
after its handshake, at every phase of ``dfi_clk``, when all of these hold:
it was taken while the slice was enabled, every earlier request has left the home-agent queue at the handshake, no set
or line hazard holds it, no way of its set has an uncorrectable error, its
response queue and the tag write queue have room for it, and either
``dc_cmd_ready`` stays high from the handshake until the command is taken or no
earlier command waits for ``dc_cmd_ready``, and no probe or replay has an age
turn in the cycle after the handshake. Probes, replays and tag writes that
arrive meanwhile do not delay it, and hits with a corrected tag error are
included. The latency is measured in
``clk`` periods from the handshake edge to the first ``dfi_clk`` edge with
``dc_cmd_valid`` high for that command (``bench_hit_command_cycles``, the
longest over the bench's hit cases and every phase of ``dfi_clk``).

The workload is READs of which 70% hit, FILLs sent 40 cycles after each MISS
(the fill delay T), probes at 5% of requests, and a DRAM controller that
completes every command 60 ``dfi_clk`` cycles after taking it, with
``dc_cmd_ready``, ``ha_rsp_ready`` and ``ll_rsp_ready`` high.
