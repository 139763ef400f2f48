Interface
=========

This page gives everything that is seen at the ports and in the ring
registers of ``llc_top``. You can verify the slice from it alone. Times are in
cycles of ``core_clk`` unless a clock is named. Bit ``[0]`` is the least
significant bit of every field.

Ports
-----

Every signal is synchronous to ``core_clk`` unless the table says otherwise.
All ports on the south edge follow the pin-order list in
``floorplan/south_pins.csv``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     - north
     - core clock, 960 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, asynchronous to ``core_clk`` at the pin
   * - ``ring_clk``
     - in
     - 1
     - west
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - ring reset, active low, asynchronous to ``ring_clk`` at the pin
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable; 0 in functional mode
   * - ``scan_in[29:0]``, ``scan_out[29:0]``
     - in, out
     - 30 + 30
     - north
     - scan chains, five for each of the six instances (see `Scan`_)
   * - ``da_cmd[31:0]``
     - out
     - 32
     - south
     - data-array command
   * - ``da_wdata[575:0]``
     - out
     - 576
     - south
     - data-array write data, eight coded words
   * - ``da_rdata[575:0]``, ``da_rvalid``
     - in
     - 577
     - south
     - data-array read data
   * - ``da_phase``
     - in
     - 1
     - south
     - bank group that owns the next command slot
   * - ``mreq_valid``, ``mreq_flit[79:0]``
     - in
     - 81
     - south
     - mesh request link
   * - ``mreq_credit``
     - out
     - 1
     - south
     - mesh request credit return
   * - ``mrsp_valid``, ``mrsp_flit[47:0]``
     - out
     - 49
     - south
     - mesh response link
   * - ``mrsp_credit``
     - in
     - 1
     - south
     - mesh response credit return
   * - ``mdin_valid``, ``mdin_flit[255:0]``
     - in
     - 257
     - south
     - mesh write-data link
   * - ``mdin_credit``
     - out
     - 1
     - south
     - write-data credit return
   * - ``mdout_valid``, ``mdout_flit[255:0]``
     - out
     - 257
     - south
     - mesh read-data link
   * - ``mdout_credit``
     - in
     - 1
     - south
     - read-data credit return
   * - ``memreq_valid``, ``memreq_flit[79:0]``
     - out
     - 81
     - south
     - memory request link (writebacks)
   * - ``memreq_credit``
     - in
     - 1
     - south
     - memory request credit return
   * - ``ring_in_valid``, ``ring_in_data[46:0]``
     - in
     - 48
     - west
     - register ring input, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data[46:0]``
     - out
     - 48
     - east
     - register ring output, on ``ring_clk``

Addresses
---------

The physical address is 46 bits. A line address is ``PA[45:6]``. The set index
is ``S = PA[16:6]`` (11 bits) and the tag is ``PA[45:17]`` (29 bits).

The sub-bank is chosen from set-index bits only:

``bank = S[1:0] ^ S[10:9]``

Within the sub-bank, the local set index is ``L = S[10:2]`` (9 bits, 512 sets).
The original set index follows as ``S = {L, bank ^ L[8:7]}``, so a victim's
line address is its stored tag joined to the request's set index. The sub-bank
number is also the data-array bank.

MESI states are coded ``I = 0``, ``S = 1``, ``E = 2``, ``M = 3``. The slice
stores the state that the mesh gives it and never changes it on its own, except
that a line which refresh drops is invalid from then on. Whether a line is dirty
(newer than memory) is kept by the slice apart from its state.

Links
-----

Every mesh and memory link is a valid-and-credit link. A sender may drive
``X_valid`` high for one cycle for each credit that it holds, and spends the
credit. A receiver returns a credit by driving ``X_credit`` high for one cycle,
at most one credit a cycle.

.. list-table::
   :header-rows: 1

   * - link
     - sender
     - unit of one credit
     - credits the receiver returns after reset
   * - ``mreq``
     - mesh
     - one request flit
     - 8, returned by the slice
   * - ``mdin``
     - mesh
     - one 256-bit beat
     - 8, returned by the slice
   * - ``mrsp``
     - slice
     - one response flit
     - any number from 1, returned by the mesh
   * - ``mdout``
     - slice
     - one 256-bit beat
     - any number from 2, returned by the mesh; refresh writes lines back
       only with 8 or more (see `Refresh`_)
   * - ``memreq``
     - slice
     - one request flit
     - any number from 1, returned by the memory side

The slice returns an ``mreq`` credit when the request leaves its request FIFO,
and an ``mdin`` credit when the beat has been written into a line buffer. The
mesh must keep consuming ``mrsp``, ``mdout`` and ``memreq`` flits whatever the
state of ``mreq`` and ``mdin``, because the slice can hold back requests until
their answers have left.

Request flit
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[79:76]``
     - opcode
     - see `Requests`_
   * - ``[75:67]``
     - txid
     - the requester's transaction number, returned in the response
   * - ``[66:27]``
     - line
     - line address ``PA[45:6]``
   * - ``[26:24]``
     - way
     - way named by ``FILL`` and ``CANCEL``
   * - ``[23:22]``
     - state
     - new MESI state for ``FILL`` and ``SETSTATE``
   * - ``[21]``
     - dirty
     - ``FILL`` only: the filled line is newer than memory
   * - ``[20:0]``
     - reserved
     - zero

Response flit
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[47:44]``
     - code
     - see `Responses`_
   * - ``[43:35]``
     - txid
     - the request's txid
   * - ``[34:32]``
     - way
     - the hit way, the victim way or the way named
   * - ``[31:30]``
     - state
     - MESI state of that way's line, ``I`` when the way is invalid
   * - ``[29]``
     - dirty
     - that way's line is valid and dirty
   * - ``[28:0]``
     - tag
     - the line's tag for ``MISS`` and ``FILL_REFUSED``; for ``READ_DATA``
       bits ``[5:0]`` carry the data sequence number and ``[28:6]`` are zero;
       zero otherwise

Memory request flit
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[79:76]``
     - opcode
     - 1, writeback; other codes are not sent
   * - ``[75:70]``
     - seq
     - data sequence number of the line on ``mdout``
   * - ``[69:30]``
     - line
     - line address ``PA[45:6]``
   * - ``[29:0]``
     - reserved
     - zero

Data beats
~~~~~~~~~~

A line is 64 bytes and travels as two beats of 256 bits, beat 0 first. Beat 0
holds bytes 0 to 31 (64-bit words 0 to 3, word 0 in bits ``[63:0]``) and beat 1
holds bytes 32 to 63. On ``mdin`` and on ``mdout`` the two beats of a line are
sent in order, and no beat of another line comes between them. A beat may wait
for a credit.

Requests
--------

Every request is answered by exactly one response flit. Requests of one line go
to one sub-bank and are executed in the order in which they arrive on ``mreq``.
Requests to different sub-banks may be answered in any order, so match
responses by txid.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - data on ``mdin``
     - action
     - responses
   * - 1
     - ``LOOKUP``
     - no
     - Tag check. A hit updates the pseudo-LRU bits. A miss chooses a victim
       way and reserves it.
     - ``HIT``, ``MISS``, ``RETRY``
   * - 2
     - ``READ``
     - no
     - Tag check. A hit reads the line from the data array and sends it on
       ``mdout``.
     - ``READ_DATA``, ``READ_MISS``
   * - 3
     - ``WRITE``
     - one line
     - Tag check. A hit writes the line into the data array and marks it
       dirty.
     - ``WRITE_ACK``, ``WRITE_MISS``
   * - 4
     - ``FILL``
     - one line
     - Installs the line in the reserved way that the flit names, with the
       flit's state and dirty bit, and frees the reservation.
     - ``FILL_ACK``, ``FILL_REFUSED``, ``FILL_NORESV``
   * - 5
     - ``CANCEL``
     - no
     - Frees the reservation of the named way of the line's set.
     - ``CANCEL_ACK``, ``CANCEL_NORESV``
   * - 6
     - ``SETSTATE``
     - no
     - Tag check. A hit sets the line's MESI state. State ``I`` invalidates
       the line and discards its data, dirty or not.
     - ``STATE_ACK``, ``STATE_MISS``
   * - other
     -
     - no
     - None.
     - ``ERROR``

A tag check hits when a way's stored tag equals the request's tag, the way's
valid bit is set and its stored parity is right. A way whose parity is wrong
never hits, and the error is counted in the sub-bank's ``PARITY_ERRORS``
register.

Victim choice skips reserved ways. Among the others, it takes the lowest
numbered invalid way, and otherwise the way that the pseudo-LRU tree points
to, walking the tree past reserved subtrees. A lookup that finds no unreserved
way, or finds its sub-bank's reservation table full, answers ``RETRY`` and
reserves nothing. Each sub-bank's reservation table holds 16 reservations. A
reserved way keeps its old line, which can still hit and which refresh still
refreshes, writes back or drops by the usual rules.

The mesh must keep at most one miss of a line outstanding. A miss starts with
the ``MISS`` that reserves a way for the line and ends with the ``FILL_ACK`` or
``CANCEL_ACK`` that frees that way, and no other ``LOOKUP`` of the line may
miss in between. A ``FILL`` checks only its own way, so a second miss would
let both fills be accepted and leave the line valid in two ways. Because
requests of one line take effect in ``mreq`` order, a ``LOOKUP`` may follow the
``CANCEL`` that ends a miss at once. A ``FILL`` can be refused and then leaves
the miss open, so after a ``FILL``, and after a ``LOOKUP`` that may still miss,
you must wait for its answer before you send another ``LOOKUP`` of the line.

A ``FILL`` checks its way again before it writes. It is refused with
``FILL_REFUSED`` when the named way holds a valid line that is dirty or whose
refresh writeback has not yet been issued (see `Refresh`_). The response
gives that line's tag, state and dirty bit, the reservation stays, and the
fill's data is discarded. You must then write the old line back (``READ`` it and
then ``SETSTATE`` it to ``I``, or let refresh write it back) and send the fill
again. A ``FILL`` to a way that holds no reservation answers ``FILL_NORESV`` and
its data is discarded. A fill of a way that holds a valid clean line replaces
that line.

A line command (``READ``, ``WRITE``, ``FILL``, ``SETSTATE``) carries its full
address and checks the tag itself, so a line that refresh dropped after a
``LOOKUP`` hit is reported as a miss. ``WRITE_MISS`` and the refused fills
discard the line's data, which must still be sent on ``mdin``.

Ordering rules
~~~~~~~~~~~~~~

* Write data arrives on ``mdin`` in the order of the ``WRITE`` and ``FILL``
  requests on ``mreq``, one line for each. The line may arrive before or after
  its request flit.
* Every line that leaves on ``mdout`` has a data sequence number. Numbers count
  up by one for each line, from 0 after reset, modulo 64. ``READ_DATA`` on
  ``mrsp`` and every writeback on ``memreq`` carry the number of their line, so
  the receiver matches lines to announcements by number. A line can leave on
  ``mdout`` before or after its announcement.
* Two requests to one line take effect in their ``mreq`` order, and so do their
  data-array accesses. A ``READ`` after a ``WRITE`` of the same line returns the
  written data.
* A refresh writeback of a line and a demand command of the same line take
  effect in the order in which the sub-bank decided them. A ``FILL`` into the
  way of a line whose writeback was decided never changes the written-back
  data.
* Responses of one sub-bank leave in the order of their requests, except that
  ``READ_DATA`` is sent when the data-array read is issued and can therefore
  leave after responses of later requests.
* The order of responses of different sub-banks is free.

Responses
---------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - fields
   * - 1
     - ``HIT``
     - way, state, dirty
   * - 2
     - ``MISS``
     - victim way, its state, dirty and tag; the way is now reserved
   * - 3
     - ``RETRY``
     - none
   * - 4
     - ``READ_DATA``
     - way, state, dirty, data sequence number
   * - 5
     - ``READ_MISS``
     - none
   * - 6
     - ``WRITE_ACK``
     - way, state
   * - 7
     - ``WRITE_MISS``
     - none
   * - 8
     - ``FILL_ACK``
     - way, new state, dirty
   * - 9
     - ``FILL_REFUSED``
     - way, the old line's state, dirty and tag
   * - 10
     - ``FILL_NORESV``
     - way
   * - 11
     - ``CANCEL_ACK``
     - way
   * - 12
     - ``CANCEL_NORESV``
     - way
   * - 13
     - ``STATE_ACK``
     - way, new state
   * - 14
     - ``STATE_MISS``
     - none
   * - 15
     - ``ERROR``
     - none

Fields that a code does not name are zero. The dirty field of ``FILL_ACK`` is
the dirty bit of the ``FILL`` flit, even while a writeback of the way's old
line has not yet been sent. With no contention a ``HIT``, ``MISS`` or ``RETRY``
is on ``mrsp`` six cycles after its request was on ``mreq``: a request flit
sampled at edge 1 gives a response flit that is driven after edge 6.

Data-array port
---------------

The data array has four banks, one for each sub-bank, in two bank groups:
banks 0 and 2 form group 0, banks 1 and 3 group 1. Its macros run at half the
core rate, and the two groups' cycles start one core cycle apart, so command
slots alternate between the groups. ``da_phase`` is driven by the data-array
block: when it is high in cycle *t*, group 1 owns the slot of cycle *t* + 1.
It changes every cycle, and its polarity after reset is not known to the
slice. A command that the slice drives on ``da_cmd`` in a cycle must name a bank
of the group that owns that cycle's slot.

.. list-table::
   :header-rows: 1

   * - ``da_cmd`` bits
     - field
     - meaning
   * - ``[31:30]``
     - op
     - 0 none, 1 read, 2 write, 3 refresh
   * - ``[29:28]``
     - bank
     - data-array bank, the sub-bank number
   * - ``[27:19]``
     - set
     - local set index ``L``
   * - ``[18:16]``
     - way
     - way
   * - ``[15:0]``
     - reserved
     - zero

With op 0, every other field of ``da_cmd`` is zero.

Each row of the array holds one line as 576 bits: eight coded words, word *w*
in ``[72w+71:72w]``, with its data in ``[72w+63:72w]`` and its check byte in
``[72w+71:72w+64]``. A write drives the coded line on ``da_wdata`` in the
command's cycle. A read returns the coded line on ``da_rdata`` with
``da_rvalid`` high; reads return in command order, four cycles after the
command, and the slice relies only on the order. Read, write and refresh all
restore the row. A row that has not been restored for the retention time R =
50 us (48,000 cycles) has lost its data.

The code is a Hsiao (72,64) SEC-DED code, whose matrix is given in the Data
path document (section "SEC-DED code"). A single wrong bit in a word is
corrected and counted in ``ECC_CORRECTED``. Two wrong bits are detected,
counted in ``ECC_UNCORRECTABLE`` and sent as read.

Refresh
-------

The global phase counts from 0 to 3 and advances every P cycles, where P is
the ring register ``PHASE_LEN``. A retention interval is 4P cycles. Each line
has a phase and an idle count. A data-array read, write or fill command that
restores the line sets its phase to the current global phase and loads its idle
count with n (``N_DIRTY``) if the line is dirty or m (``M_CLEAN``) if it is
clean. ``LOOKUP`` and ``SETSTATE`` leave both alone.

When the global phase becomes p, each sub-bank walks its 512 sets once in a
pass. For each valid way whose phase is p, the pass

* refreshes the line and decrements its count when the count is 1 or more,
* writes a dirty line with count 0 back to memory, marks it clean and loads m,
* drops a clean line with count 0, which makes it invalid.

A line that a demand command has tag-checked and whose data-array command has
not yet issued is only refreshed, whatever its phase and count. The
specification gives the deadline rule by which refresh wins the data-array
port over demand.

A pass writes a line back only if a line buffer, one ``memreq`` credit and two
``mdout`` credits are already set aside for its sub-bank, and fewer than four
writebacks of the sub-bank are still waiting to issue. The slice sets these
aside for one writeback of each sub-bank at a time, and only while six more
``mdout`` credits stay free for read data. Otherwise the writeback becomes a
plain refresh, and the line stays dirty with count 0 until the next pass of
its phase. If you give the slice fewer than eight ``mdout``
credits, no writeback is ever made. Reads still complete with the minimum of
two credits, but every pass refreshes the dirty lines of count 0 instead of
writing them back, and only a ``READ`` followed by ``SETSTATE`` to ``I`` from
the mesh removes them.

A writeback reaches memory with its ``memreq`` flit, which is sent when the
writeback's data-array read issues. Demand can hold a decided writeback back
for a long time, and until its flit has been sent the slice still treats the
line as dirty. ``HIT``, ``MISS``, ``READ_DATA`` and ``FILL_REFUSED`` report it
dirty, and a ``FILL`` of its way is refused, so the mesh never drops the only
newer copy of a line. A request sampled on ``mreq`` more than 8 cycles after
the flit sees the line clean, unless it has been written since. The slice notes the set and way of a waiting
writeback, not its tag, so a line that a ``FILL`` brings into that way (after
``SETSTATE`` to ``I`` of the old line) is also reported dirty until the flit has
been sent.

With no demand, the four passes together issue one refresh per cycle.

Reset
-----

``rst_n`` resets the core domain of the whole slice, and ``ring_rst_n`` the ring
domain. Either may be asserted alone, at any time, for at least two cycles of
its own clock.

At power-on, keep ``rst_n`` low until ``ring_rst_n`` has been low for at least
eight ``ring_clk`` cycles. The ring side of each node keeps its power-up values
until the ring reset reaches it, and a core side that leaves reset earlier can
take a random configuration from it, values outside the legal ranges included,
and keep that configuration for as long as ``ring_rst_n`` stays low.

Core reset
~~~~~~~~~~

A core reset empties the slice. The mesh side must write back any dirty lines
that it needs before it asserts ``rst_n``. The reset reaches every core
register by the fourth ``core_clk`` edge after ``rst_n`` falls, through the
synchronizer and the distribution registers. From then until the slice returns
its first credit, no port accepts a transfer and the outputs ``mrsp_valid``,
``mdout_valid``, ``memreq_valid``, ``mreq_credit``, ``mdin_credit`` and the
``da_cmd`` op are 0. Flits in flight are dropped at both ends, including any
that the slice sends before the reset reaches its registers, and no credit
survives.

The data-array block is reset with the slice. It ignores ``da_cmd`` from the
cycle in which ``rst_n`` falls, and drops reads in flight.

After ``rst_n`` rises, each sub-bank clears the valid bits of its 512 sets, the
phase timer starts at phase 0 and every reservation is free. The data path
returns its 8 ``mdin`` credits, one a cycle, as soon as the core leaves reset,
and the slice returns its 8 ``mreq`` credits, one a cycle, once every sub-bank
has cleared its sets. The first ``mreq`` credit follows within 200 cycles of
the release. The mesh and memory ends must not return a credit on ``mrsp``,
``mdout`` or ``memreq`` in the first 16 cycles after ``rst_n`` is sampled high;
from the 17th cycle on they may return their initial credits, one a cycle.
Ring registers keep their values across a core reset.

Ring reset
~~~~~~~~~~

A ring reset alone clears frames in flight and returns the configuration
registers to their reset values, which the core side takes over within 64 ring
cycles. A frame in flight when ``ring_rst_n`` falls never leaves ``ring_out``,
but a write that it carries may or may not take effect, and an injection that
a write of ``INJECT`` has armed stays armed. It does not disturb mesh or data-array traffic. Counters are core
registers and keep counting. The first frame may enter ``ring_in`` 16 ring
cycles after ``ring_rst_n`` is sampled high.

Register ring
-------------

The ring runs on ``ring_clk`` through six nodes: the top's node (hop 0),
``u_subbank0`` to ``u_subbank3`` (hops 1 to 4) and ``u_data_path`` (hop 5). A
frame enters at ``ring_in``, stays one ring cycle in each node, and leaves at
``ring_out`` eight ring cycles later. A frame may enter in every cycle.

.. list-table::
   :header-rows: 1

   * - ``ring_in_data`` bits
     - field
     - meaning
   * - ``[46:45]``
     - op
     - 1 read, 2 write; 0 and 3 pass unanswered
   * - ``[44:42]``
     - hop
     - number of nodes to pass before the target
   * - ``[41:34]``
     - addr
     - register address in the target node
   * - ``[33:18]``
     - wdata
     - write data
   * - ``[17:2]``
     - rdata
     - read data, filled by the target
   * - ``[1]``
     - done
     - set by the target
   * - ``[0]``
     - error
     - set by the target when it refuses the frame

A node that receives a frame with ``done`` clear and ``hop`` equal to 0 answers
it: it sets ``done``, fills ``rdata`` on a read, and sets ``error`` when the
address is unknown, a write names a read-only register or an illegal value, or
the node is refusing frames after a core reset. A write leaves ``rdata`` as it
arrived. A refused frame changes no register. Other nodes decrement ``hop`` of
a frame with ``done`` clear and pass it on unchanged otherwise. A frame that
leaves with ``done`` clear named no node.

Writes are posted. A write reaches the core side within 64 ring cycles of its
answer, or within 64 ring cycles after the end of a core reset that comes
between, unless a ring reset comes first. A configuration register reads back
the last value written to it at once.

A read returns the node's ring-side copy, which is at most 16 ring cycles old
for a counter. A core reset makes a node refuse frames until its core side has
taken its configuration and returned a status word loaded after the release,
so the limit holds for the first counter that you read after the reset as
well. Refusals start within three ring cycles of ``rst_n`` falling, and a core
reset shorter than one ring cycle may cause none. A frame answered without a
refusal carries copies taken before the reset, which still meet the
16-ring-cycle limit.

.. list-table::
   :header-rows: 1

   * - node
     - addr
     - name
     - access
     - reset
     - meaning
   * - all
     - 0x00
     - ``ID``
     - RO
     - 0x7100 top, 0x7200 sub-bank, 0x7300 data path
     - node type
   * - top
     - 0x01
     - ``PHASE_LEN``
     - RW
     - 6000
     - P, legal 4,480 to 7,472; a new P applies at the next phase boundary
   * - top
     - 0x02
     - ``N_DIRTY``
     - RW
     - 2
     - n, legal 0 to 6
   * - top
     - 0x03
     - ``M_CLEAN``
     - RW
     - 1
     - m, legal 0 to 6
   * - top
     - 0x08
     - ``PHASE``
     - RO
     - 0
     - current global phase in ``[1:0]``
   * - top
     - 0x09
     - ``REQUESTS``
     - RO
     - 0
     - requests taken from ``mreq``, modulo 65,536
   * - sub-bank
     - 0x01
     - ``INJECT``
     - RW
     - 0
     - a write of 1 makes the next tag write after it store a wrong parity
       bit; legal 0 or 1
   * - sub-bank
     - 0x08
     - ``LOOKUPS``
     - RO
     - 0
     - tag checks of requests
   * - sub-bank
     - 0x09
     - ``HITS``
     - RO
     - 0
     - tag checks that hit
   * - sub-bank
     - 0x0A
     - ``RETRIES``
     - RO
     - 0
     - ``RETRY`` responses
   * - sub-bank
     - 0x0B
     - ``REFRESHES``
     - RO
     - 0
     - refresh commands decided by the passes
   * - sub-bank
     - 0x0C
     - ``WRITEBACKS``
     - RO
     - 0
     - writebacks decided by the passes
   * - sub-bank
     - 0x0D
     - ``DROPS``
     - RO
     - 0
     - lines dropped by the passes
   * - sub-bank
     - 0x0E
     - ``PARITY_ERRORS``
     - RO
     - 0
     - tag parity errors seen
   * - sub-bank
     - 0x0F
     - ``PASSES``
     - RO
     - 0
     - passes completed
   * - data path
     - 0x01
     - ``INJECT``
     - RW
     - 0
     - a write of 1 flips data bit 0 of word 0 of the next array write after
       it, and a write of 2 flips bits 0 and 1; legal 0 to 2
   * - data path
     - 0x08
     - ``ECC_CORRECTED``
     - RO
     - 0
     - words corrected
   * - data path
     - 0x09
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - words with a detected double error
   * - data path
     - 0x0A
     - ``THROTTLED``
     - RO
     - 0
     - cycles in which an urgent refresh took the port from a waiting demand
       command

Counters are 16 bits and wrap. Reads of other addresses answer with ``error``.
A read of ``INJECT`` returns the last value written.

Scan
----

Each of the six instances has five chains: four on ``core_clk`` and one on
``ring_clk``. Instance *k* (0 the top's own logic, 1 to 4 ``u_subbank0`` to
``u_subbank3``, 5 ``u_data_path``) uses ``scan_in[5k+4:5k]`` and
``scan_out[5k+4:5k]``, with bit ``5k+4`` the ring chain. Chains shift on the
rising edge while ``scan_en`` is high, with both clocks at 10 ns and both resets
held high. The reset and crossing synchronizers are not on a chain.
