Design review
=============

The plan was reviewed against the requirements before any design work, by
readers who had no part in it and worked concrete cases through it. A second
reading of the plan later added six cases (rows 18 to 23). Writing the
specification added row 24, the first bench runs added rows 25 and 26, and
the Murphi models added rows 27 to 30, the data path's first routing row 31,
and later faults of the deadline rule and the line buffers rows 32 to 34. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. The status of each test is in the Verification document and in the run
records.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A lookup or state change sets a line's phase without restoring the row.
       A line filled at cycle 0 (phase 0) and looked up at 23,999 (phase 3)
       and 41,999 (phase 2) is next refreshed at 60,000, after R = 48,000.
     - serious
     - Only a read, write or fill sets the phase and loads the count. A
       restore ahead of the running pass loads count 7, which the pass skips.
       n and m are 0 to 6.
     - line model; bench case with repeated lookups and no data access over
       two intervals, the data-array model flagging decay
   * - 2
     - The sweep drops a line with a masked meta write while its tag still
       looks valid, so a later command hits decayed data. A demand write that
       passed its tag check lands in a line that the sweep invalidates two
       cycles later, or loses its dirty bit to a writeback's mark-clean.
     - serious
     - A sweep visit is a pipeline operation with the same same-set stall and
       bypass as demand. A hit needs the tag match and the meta valid bit.
     - pipeline model; bench case of a write to a line in the cycle its set is
       visited, clean and dirty, count 0
   * - 3
     - Two misses to one set before the first fill get the same victim way.
       The second fill overwrites the first line after it became dirty, with
       no writeback.
     - serious
     - A miss reserves its victim way until the fill or a cancel names it.
       Victim choice skips reserved ways.
     - pipeline model; bench back-to-back misses to one set
   * - 4
     - With a sub-bank hash on tag bits, the lines of one sub-bank set differ
       in the hashed set bits, so a victim's address built from its tag and
       the request's set index is wrong three times in four.
     - serious
     - The hash uses set-index bits only.
     - bench eviction addresses for all four sub-banks, against the
       reference model
   * - 5
     - One ``mreq`` credit pool feeds four sub-bank queues, so the credits must
       not exceed one queue's depth, and a 6-cycle credit loop then caps
       lookups at 0.67 per cycle at depth 4.
     - serious
     - A top request FIFO of 8 entries covers the credit loop and returns the
       credits.
     - ``lookups_per_cycle`` at the chosen depth; bench burst with every
       request hashing to one sub-bank
   * - 6
     - With ``mrsp`` credits withheld, requests keep arriving and the response
       merge overflows, losing a response.
     - serious
     - A request leaves the top FIFO only with room in its sub-bank queue and
       a reserved merge slot.
     - bench run withholding ``mrsp`` credits under full request load
   * - 7
     - A core reset in mid-traffic leaves credits spent or doubled, and beats
       sent on ``mdin`` before the reset are taken as the data of a new write.
     - serious
     - No credit survives ``rst_n``. The data path returns its ``mdin``
       credits as the core leaves reset and the slice its ``mreq`` credits
       once the sub-banks have cleared their sets. Senders start at zero, and
       flits in flight are dropped at both ends.
     - bench core reset in mid-traffic, with an access in the first cycle
       after release
   * - 8
     - A core reset alone keeps the tags but restarts the phase timer, so a
       line restored before the reset decays while still valid. Partition
       synchronizers can also release a cycle apart and lose a first request.
     - serious
     - A core reset empties the slice, the sub-banks clear their valid bits
       before the first ``mreq`` credit, and both resets are synchronized once
       and distributed with equal depth.
     - the same reset run, checking that old lines miss; four-state
       simulation of reset
   * - 9
     - ``da_phase`` made inside the slice has a random polarity against the
       data-array block's divider after any reset, so commands land in the
       wrong bank group. The groups were also half a core cycle apart.
     - serious
     - ``da_phase`` is an input from the data-array block, and the groups
       start one core cycle apart.
     - bench data-array model with a random start polarity, checking every
       command's slot
   * - 10
     - A writeback that waits for a line buffer or mesh credits stalls the
       pass, and about 7,600 cycles of stall decay the pass's last line. A P
       outside its range breaks the deadline or lets passes fall behind.
     - serious
     - A writeback that cannot get a buffer and credits when the pass decides
       becomes a plain refresh. P is legal from 4,480 to 7,472, other writes
       are refused, and a new P applies at a phase boundary.
     - bench pass with ``mdout`` and ``memreq`` credits withheld; ring writes
       of an illegal and a changed P
   * - 11
     - Refresh of a full cache takes 0.68 of the data-array port at P = 6,000,
       so a stream of 0.5 lines per cycle cannot also hold.
     - serious
     - Refresh is part of the port budget. Stream runs state their starting
       contents, and one run from a full cache reports how far demand is
       throttled.
     - stream runs and the full-cache run
   * - 12
     - A 32 um data path leaves 4 um beside its 28 um macros, which block M1
       to M4, so about 500 mesh data wires cannot pass.
     - serious
     - The data path is at least 42 um tall.
     - first floorplan and global route of ``data_path``, with overflow
       reported
   * - 13
     - A 2% and 1% drop split leaves the top short at this power density,
       while a partition's own drop is a few tenths of a percent.
     - serious
     - The split is 2.2% for the top and 0.8% for each partition, the SRAM
       clocks are gated, and the power plan states its bump array.
     - ``signoff run`` static IR drop at each level
   * - 14
     - Repeater flops on the buses of the end sub-banks would make their
       lookups 8 cycles and give the four placements different budgets.
     - minor
     - No repeater flop on lookup buses.
     - ``lookup_latency_cycles`` for each sub-bank; flat timing of all four
       placements
   * - 15
     - A ring frame sent in the first cycle after ``ring_rst_n`` is released
       can be cleared by a node still in reset.
     - minor
     - The ring reset is synchronized at the ring input and passed from node
       to node beside the frames, and the interface gives the wait.
     - bench ring reset in mid-traffic, with a frame in the first allowed
       cycle
   * - 16
     - A frame stays one ring cycle at a node, too short to fetch a core-side
       value through a synchronizer, and a short core reset can slip past the
       ring side.
     - minor
     - Reads come from ring-side copies, writes are posted, and a node refuses
       frames until its core side has taken its configuration after a core
       reset. A core reset shorter than one ring cycle may cause no refusal,
       and its answers carry copies taken before the reset, within the
       16-ring-cycle limit.
     - bench ring reads and writes during a core reset
   * - 17
     - A register behind a clock gate that is shut during reset keeps its old
       value.
     - minor
     - The clock-gate wrapper opens its gate while reset is asserted.
     - four-state simulation with no unknown control output after reset
   * - 18
     - Way 3 holds line B, valid and clean, and a lookup of A reserves it as a
       clean victim, so no writeback is ordered. Before A's fill, a write to
       B hits way 3 and makes B dirty. The fill then overwrites B and the only
       copy of the new data is lost.
     - serious
     - A fill checks its way again. When the way holds a valid dirty line, the
       fill is refused with that line's tag and state, its data is dropped and
       the reservation stays until the requester has written the line back.
     - line model; bench case of a write to a reserved clean victim before
       its fill
   * - 19
     - A write passes its tag check and waits for its data-array command.
       Only the array command was to update phase and count, so the line
       still shows count 0 when the sweep visits the set. The same-set stall
       covers only the pipeline, so the sweep drops the line, or writes back
       old data and marks it clean, and the write is lost.
     - serious
     - The restore update is made at the tag check. Each sub-bank keeps a
       pending table of demand commands from tag check to issue, and a visit
       only refreshes a way with a pending command. A demand command also
       waits until every writeback decided before it has issued.
     - line model; bench case of a write whose array command is still queued
       when its set is visited
   * - 20
     - Read data and writeback data both leave on ``mdout``, announced on two
       links with their own credits and delays. A line carries no identifier,
       so the receiver cannot tell which announcement a line belongs to.
     - serious
     - Every line on ``mdout`` gets a data sequence number, carried by its
       ``READ_DATA`` response or its writeback request.
     - line model; bench case mixing reads and writebacks with the links'
       delays skewed both ways
   * - 21
     - At P = 6,000, with 8,192 idle lines in phase p and 8,192 in phase p+1
       under saturating demand, pass p ends near its deadline and pass p+1
       has 6,000 slots for 8,192 refreshes. A line late in pass p+1 is 50,192
       cycles old, beyond R.
     - serious
     - The urgency test also takes in the coming passes: for each of the next
       three, all refreshes due up to its end must fit before its deadline, at
       one slot in four per bank.
     - bench deadline case with two phases each holding half the lines under
       saturating demand
   * - 22
     - Eight misses to one set reserve all eight ways, and a ninth miss finds
       no victim. If it stalls, it blocks the fills that would free a way,
       which queue behind it on ``mreq``. A meta row has no room for eight
       reserved bits.
     - serious
     - Each sub-bank has a reservation table of 16 entries. A miss that finds
       no unreserved way or no free entry answers ``RETRY``, reserves nothing
       and leaves the queue.
     - pipeline model; bench cases of a ninth miss to one set and of a full
       table
   * - 23
     - After reset the slice's senders start at zero credits. A far end that
       returns its initial credits from its first cycle out of reset can
       return them while the slice's counters are still held in reset, and
       the link hangs.
     - serious
     - The far ends return their first credit no earlier than the 17th cycle
       after ``rst_n`` is sampled high, which is later than the slice's reset
       path of four cycles.
     - bench case returning every credit in the first permitted cycle
   * - 24
     - At the top of P's range (7,904) the worst case of a whole bank in one
       phase takes every slot up to the deadline, so the guard of 128 cycles
       for the pipeline and queues cannot be met. A line restored by demand
       at the very start of its previous phase and refreshed last in the pass
       can be a few cycles past R.
     - minor
     - Fixed. The deadline rule now counts every unit of work ahead of a
       pass's end, and its budget (Specification, Refresh budget) sets the
       top of P's range to 7,472 cycles, with the guard.
     - ring write of 7,473 refused; bench runs at 4,480, 6,000 and 7,472
   * - 25
     - A read, write or fill whose tag check comes before its set's visit
       loads count 7. The visit finds the command still pending, refreshes
       the way and leaves the 7, so the next pass of that phase skips the
       line and it goes a whole interval without a refresh (48,642 cycles in
       the bench's decay run).
     - serious
     - A visit that refreshes a pending way of its phase turns count 7 into n
       or m.
     - bench decay run (write queued across its visit) and fullcache run
   * - 26
     - Under saturating demand the deadline rule lets a pass end as late as
       R - 4P - G after it was queued, which is more than 4P when P is below
       5,984. At P = 4,480 with a full cache, a bank then has four passes
       outstanding and drops a phase change, and the passes after it run with
       bases 4P too late. The plan's claim that passes never fall further
       behind holds only without demand.
     - serious
     - A sub-bank keeps eight outstanding passes, each with its own base, and
       runs the urgency test for k = 0 to 11, the terms for k of 4 or more
       holding every valid line again. At most seven passes are outstanding
       at a legal P (row 33).
     - bench fullcache run, "no dropped pass": after the write stream at P =
       4,480 the phases are made 7,472 cycles long, and ``PASSES`` of every
       sub-bank must catch up with the phase changes
   * - 27
     - A pass decides B's writeback and clears its dirty bit while the command
       waits in the sweep queue. A ``SETSTATE`` of B to I then reports B
       clean, the mesh keeps no copy, and a later fill of B brings memory's
       older data before the writeback's ``memreq`` is sent.
     - serious
     - The sub-bank keeps the set and way of each writeback from its decision
       until its command leaves the sweep queue, and until then reports the
       way dirty in ``HIT``, ``MISS``, ``READ_DATA`` and ``FILL_REFUSED``. A
       visit decides a writeback only while fewer than four of its sub-bank
       are queued.
     - line model (finding replayed by ``make findings``); bench decay run,
       "queued writeback": a ``LOOKUP`` while demand holds the writeback back
       must report the line dirty
   * - 28
     - A dirty line A has its writeback decided, so its dirty bit is clear. A
       ``FILL`` of another line into A's way passes the recheck and replaces
       A, and a fill of A then brings memory's older data before the
       writeback issues.
     - serious
     - The fill recheck also refuses a valid way with a queued writeback.
     - line model with a demand queue of two; bench decay run, "queued
       writeback": the ``FILL`` of another line into the way is refused
   * - 29
     - Two ``LOOKUP`` misses of one line reserve two ways, both fills are
       accepted, and the line is valid in two ways.
     - minor
     - The Interface (Requests) states that the mesh keeps at most one miss of
       a line outstanding, from ``MISS`` until ``FILL_ACK`` or
       ``CANCEL_ACK``, and when it must wait for an answer. The random
       sequences keep to the rule.
     - line model; every bench run, whose scoreboard fails a second ``MISS``
       of a line while the first still holds its way
   * - 30
     - With the legal minimum of two ``mdout`` credits, a writeback ticket
       holds both, and a read line waits for a credit for ever.
     - serious
     - The data path keeps six ``mdout`` credits free for reads, so no ticket
       is set aside with fewer than eight and refresh then writes nothing
       back. The Interface (Links, Refresh) and the Specification (Sequencer)
       now state this rule, and that the mesh must clean dirty lines itself
       when it gives fewer than eight credits.
     - line model; bench credits run, "mdout minimum": with two ``mdout``
       credits a pass finds 16 dirty lines of count 0, writes none back, and
       the reads of those lines complete
   * - 31
     - After the clock tree the data path holds 6,141 hold buffers, most of
       them on input ports and scan links in the band under the macro row,
       where the mesh data buses also cross all eight words. Its global route
       overflows by 293 (M2 106, M3 41, M4 124, M5 22) with the layers derated
       by 0.15.
     - serious
     - Fixed. Chains are ordered by leaf clock net after the tree (scan links
       needing hold buffers: 1,314 to 74; buffers 6,141 to 5,073), and the
       band is 56 um instead of 42 um, on a core of 172.8 x 84.24 um. The
       42 um band still overflowed by 461, the 56 um band by none. The die
       grows to 563.22 x 281.61 um.
     - global route of ``data_path`` after the tree (grt-dp-3, dp-exp-1,
       dp-exp-2)
   * - 32
     - The urgency test counts only the lines ahead of each pass. A sub-bank
       whose pipeline demand keeps busy leaves its passes of phases 1 to 3
       unvisited, and when the pass of phase 0 turns urgent the sweep must
       still visit 1,536 sets ahead of it: a line went 48,086 cycles without
       a restore. Refresh commands that wait in the sweep queue, and a pass
       that has visited every set but waits for them, are left out too: a
       write stream into the other bank of a group kept a line 48,072 cycles
       without a restore.
     - serious
     - Fixed. The test counts every unit of work ahead of each pass's end:
       held sweep credits and lines at four cycles, sets still to visit at
       three (Specification, Deadline rule). P's upper limit follows from it
       (7,472 cycles).
     - bench deadline run, "busy pipeline", and fullcache run, "write
       stream beside a full bank, idle lines"
   * - 33
     - The first pass of phases 1 to 3 after a reset takes the reset cycle
       as its base, so it can stay outstanding until R - G after the reset
       while demand holds its last commands in the sweep queue. Eight passes
       then build up, and the next phase change is dropped: ``PASSES`` stays
       one behind for good.
     - serious
     - Fixed. Reset places the starts of phases 1 to 3 one to three
       shortest phases back, so every pass ends less than 30,080 cycles
       after it is queued and at most seven are outstanding (Specification,
       Refresh budget).
     - bench fullcache run, "write stream beside a full bank, no idle
       lines", and the ``PASSES`` watch of every run
   * - 34
     - With reads and writes together, a returned line writes all eight
       line-buffer macros and holds back an ``mdin`` beat, and an array write
       reads all eight and holds back an ``mdout`` beat. Each link then
       carries one line per three cycles, against one per two.
     - serious
     - Fixed. An ``mdin`` line is written, and an ``mdout`` line read, whole
       in one cycle, so each macro port spends one cycle on the data-array
       block's line and one on the link's in every two (Specification, Line
       buffers).
     - bench stream run, "both data links busy", which gives the figures
       ``data_in_lines_per_cycle`` and ``data_out_lines_per_cycle``
