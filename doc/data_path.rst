Data path
=========

``data_path`` moves line data between the mesh and the data-array block. It
holds 64 line buffers in eight ``fakeregfile_64x64`` macros, queues the
demand and sweep commands of the four sub-banks, grants the data-array
command slot, codes and checks every word with a SEC-DED code, and sends read
and writeback lines on ``mdout`` in data sequence order. Its ports are those
of the specification, section Partition ports.

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - contents
   * - ``data_path``
     -
     - partition reset register, input registers, decoders, encoders, error
       injection, ``da_wdata``, ECC and ``THROTTLED`` counters, done pulses
   * - ``mdin_port``
     - ``u_mdin_port``
     - ``mdin`` port register, input FIFO, incoming buffer map, ``line_valid``,
       ``mdin_credit``
   * - ``demand_queue``
     - ``g_bank[b].u_demand_queue``
     - ``DMD_FIFO_DEPTH`` demand commands of bank b, writeback fence
   * - ``sweep_queue``
     - ``g_bank[b].u_sweep_queue``
     - ``SWEEP_FIFO_DEPTH`` sweep commands of bank b
   * - ``sequencer``
     - ``u_sequencer``
     - slot arbitration, issue stage, sequence numbers, ``da_cmd``,
       ``rdrsp_*``, ``memreq_*``
   * - ``ticket_control``
     - ``u_ticket_control``
     - writeback tickets, outgoing buffer count, ``memreq`` and ``mdout``
       credit counts
   * - ``mdout_port``
     - ``u_mdout_port``
     - returned-line and sent-line pointers, held beats, ``mdout`` beats
   * - ``line_store``
     - ``u_line_store``
     - the eight ``line_sram`` wrappers and their port selection
   * - ``secded_encoder``, ``secded_decoder``
     - ``g_encoder[w]``, ``g_decoder[w]``
     - code of word w
   * - ``ring_node``
     - ``u_ring_node``
     - the data path's ring node

Every control register has a synchronous reset, driven by ``rst_n`` through
one more register in the partition. Queue entries, flits and line data have
no reset and are qualified by their valid bits.

Line buffers
------------

Macro w holds word w of every buffer, at the row of the buffer's number.
Buffers 0 to 31 take incoming lines and 32 to 63 outgoing lines. Each macro
has one read port and one write port. Every access moves a whole line through
one port of all eight macros in a single cycle, and the ports are shared as
follows.

.. list-table::
   :header-rows: 1

   * - port
     - user
     - priority
   * - write
     - returned line (read or writeback data after correction)
     - first
   * - write
     - ``mdin`` line, once both beats are in the input FIFO
     - second
   * - read
     - data-array write
     - first
   * - read
     - ``mdout`` line, whose beats then leave one per cycle
     - second

The loser does not request the port in that cycle, so no line is ever lost.
In two cycles the write ports take one returned line and one ``mdin`` line,
and the read ports one data-array write and one ``mdout`` line. ``mdin`` and
``mdout`` can therefore both carry one line per two cycles at the same time,
while the data-array port takes a command in every cycle.

Incoming lines
--------------

A beat on ``mdin`` goes into the port register and then into an 8-entry FIFO
(``MDIN_CREDITS``). Every line has two beats and the FIFO pointers start at 0
after reset, so beat 0 of a line always sits in an even entry and beat 1 in
the entry after it. Once both beats of the head line are in the FIFO, the line
is written into the line buffers unless a returned line holds the write ports.
It takes the lowest free incoming buffer and waits while none is free, and
``line_valid`` then reports the buffer, so lines are reported in ``mdin``
order. A line whose beat 1 is sampled at edge 1 is written at edge 3 at the
earliest.

The data path owes a credit for every beat written, two for each line, and
returns one per cycle on ``mdin_credit``. After reset it owes ``MDIN_CREDITS``.
An incoming buffer is free again one edge after the edge at which its
data-array write reads it, or at which its drop leaves the demand queue.

Command queues
--------------

Each bank has a demand queue and a sweep queue, both in arrival order, with
the oldest entry in a fixed head register. ``dmd_done[b]`` and ``swp_done[b]``
pulse for one cycle after an entry leaves its queue. A drop at the head of a
demand queue leaves at once, frees its incoming buffer and takes no slot.

The writeback fence keeps a demand command behind every writeback that its
bank queued before it. Each demand entry counts the writebacks ahead of it in
the sweep queue of its bank, copied from the bank's pending count when the
entry arrives and decremented whenever one of them issues. A demand command
can be granted when its count is zero. A writeback that arrives in the same
cycle as the demand command counts as older.

Sequencer
---------

Each cycle the sequencer grants one command slot. The command reaches
``da_cmd`` four cycles after its grant, and because ``da_phase`` alternates,
the group that owns that slot is the group that owns the current cycle. The
registered ``da_phase`` gives that group directly, whatever its polarity
after reset. Only the two banks of that group (banks 0 and 2, or 1 and 3) can
be granted.

Within the group, the sequencer takes the first rank that has a request.

.. list-table::
   :header-rows: 1

   * - rank
     - request of bank b
   * - 1
     - the sweep queue holds a command and ``swp_urgent[b]`` is high
   * - 2
     - the demand head is a write, or a read while an outgoing buffer is
       free, and its fence count is zero
   * - 3
     - the sweep queue holds a command

When both banks request in the chosen rank they take turns, with one turn bit
for each rank and group. A slot granted to an urgent sweep while a demand
command of the group could have been granted counts in ``THROTTLED``.

A bank's macro cycle spans the two core cycles of its slot, so a bank is idle
at every slot of its group and needs no other busy check. The sequencer relies
on ``da_phase`` changing every cycle, as the Interface document states.

.. list-table::
   :header-rows: 1

   * - edge after the grant cycle
     - register
     - logic before the edge
   * - 1
     - grant register (``granted_*``), turn bits
     - requests from the queue heads, group and rank choice
   * - 2
     - stage 1, sequence number, ``rdrsp_*``, ``memreq_*``, queue pop,
       fence and buffer counts
     - field select of the granted queue head
   * - 3
     - stage 2, line-buffer read address of a write at the macros
     - none
   * - 4
     - ``da_cmd``, ``da_wdata``
     - encoder and error injection on the macro output

The queue pops one cycle after the grant. This is safe because the next grant
always goes to the other group, whose queues the pop does not touch.

Outgoing lines
--------------

A read or writeback takes the next data sequence number at the issue stage
(edge 2), and its ``READ_DATA`` response or ``memreq`` flit is driven from the
same edge. Sequence numbers count from 0 after reset, modulo 64, over reads and
writebacks together. A ``READ_DATA`` flit carries ``dmd_txid``, ``dmd_way``,
``dmd_state`` and ``dmd_dirty`` of the read. A writeback flit carries the line
address ``{swp_tag, L, b ^ L[8:7]}``, with ``L`` the command's ``swp_set``.

The line of sequence number s uses outgoing buffer 32 + (s mod 32). Because
the data array returns reads in command order, lines arrive in sequence order.
Each line is corrected and written into its buffer. ``mdout_port`` reads the
lines in sequence order, each in one cycle, and sends beat 0 then beat 1, one
beat for each credit. A buffer is free again once its line has been read. At
most 32 lines are between issue and their read, so the buffer of a new number
is always free.

Beat 0 goes from the macros straight to ``mdout_flit`` when no older beat
waits. Two 256-bit registers hold the beats that cannot leave at once.

.. list-table::
   :header-rows: 1

   * - register
     - holds
     - leaves
   * - ``first_beat``
     - beat 0 of a line that arrives from the macros while beat 1 of the line
       before still waits
     - in the next cycle
   * - ``second_beat``
     - beat 1 of every line
     - after the older beats, once a credit is there (at once for a writeback
       line)

Beat 0 of a read line takes its credit when the line is read, and beat 1 when
it leaves ``second_beat``. A line is read only when its beats will find room
two edges later. It waits while a beat 1 is held and the line after it is
still on its way from the macros. It also needs a credit for the beat 1 that
is held or on its way, beside the credit for its own beat 0, unless the beat
belongs to a writeback line.

Returned data takes these steps.

.. list-table::
   :header-rows: 1

   * - edge after ``da_rvalid``
     - register
   * - 1
     - ``da_rdata_q``
   * - 2
     - syndrome and data of each word (``g_decoder[w]``)
   * - 3
     - corrected words in the line buffer, ECC flags
   * - 4
     - line read from the macros for ``mdout``
   * - 5
     - ``mdout_flit`` with beat 0, ``second_beat``
   * - 6
     - ``mdout_flit`` with beat 1, when its credit is there

Tickets and credits
-------------------

The data path counts ``memreq`` and ``mdout`` credits from 0 after reset and
adds each credit that the far end returns. Its credit counters hold up to 255
credits of each link. A ticket for bank b sets aside one
outgoing buffer, one ``memreq`` credit and two ``mdout`` credits, and
``wb_ticket[b]`` is high while it is held. When the bank's ``WRITEBACK``
command arrives the ticket falls. Its resources stay reserved for that
writeback, which uses the buffer and the ``memreq`` credit at issue and the
two ``mdout`` credits for its beats.

.. list-table::
   :header-rows: 1

   * - counter
     - adds
     - subtracts
   * - free outgoing buffers (32 after reset)
     - a line read for ``mdout``
     - a read issued, a ticket set aside
   * - free ``memreq`` credits
     - ``memreq_credit``
     - a ticket set aside
   * - free ``mdout`` credits
     - ``mdout_credit``
     - a beat of a read line, 2 for a ticket set aside

A read never uses a set-aside buffer or credit. A beat of a writeback line
uses the credits of its ticket and never waits for a credit. A credit that
returns in a cycle can serve a read beat in that same cycle.

At most one ticket is set aside per cycle, to the banks in rotating order,
and only when all of these hold:

* the bank holds no ticket and its ``WRITEBACK`` is not arriving,
* at least three outgoing buffers are free,
* at least one ``memreq`` credit is free,
* at least eight ``mdout`` credits are free.

The margins keep reads live and fast. Six ``mdout`` credits stay with reads,
which covers the credit loop of a read stream at one beat per cycle when the
mesh returns a credit within three cycles. Without them, tickets could hold
every credit that a waiting read line needs, and with two ``mdout`` credits a
read could wait until the bank next wrote back. If the mesh gives you fewer
than eight ``mdout`` credits, no ticket is ever set aside, and every writeback
that a pass decides becomes a plain refresh. The extra buffers cover a read
granted in the cycle before its issue. ``wb_ticket[b]`` falls for at least one
cycle when the writeback arrives, and for exactly one when resources are free
and no other bank is ahead in the rotation.

SEC-DED code
------------

Each 64-bit word is coded as 72 bits with a Hsiao (72,64) code. Check bit j
is the XOR of the data bits whose column has bit j set, and the check byte is
written in ``[72w+71:72w+64]`` beside its data. Check bit j has the column
``1 << j``. The data columns are every 8-bit value with three bits set, in
increasing order, for data bits 0 to 55, and ``8'h1F`` rotated left by k for
data bit 56 + k. All 72 columns are distinct and of odd weight, and every
check bit covers 26 data bits.

.. list-table::
   :header-rows: 1

   * - data bits
     - columns (hex, lowest bit first)
     -
     -
     -
     -
     -
     -
     -
   * - 0 to 7
     - ``07``
     - ``0B``
     - ``0D``
     - ``0E``
     - ``13``
     - ``15``
     - ``16``
     - ``19``
   * - 8 to 15
     - ``1A``
     - ``1C``
     - ``23``
     - ``25``
     - ``26``
     - ``29``
     - ``2A``
     - ``2C``
   * - 16 to 23
     - ``31``
     - ``32``
     - ``34``
     - ``38``
     - ``43``
     - ``45``
     - ``46``
     - ``49``
   * - 24 to 31
     - ``4A``
     - ``4C``
     - ``51``
     - ``52``
     - ``54``
     - ``58``
     - ``61``
     - ``62``
   * - 32 to 39
     - ``64``
     - ``68``
     - ``70``
     - ``83``
     - ``85``
     - ``86``
     - ``89``
     - ``8A``
   * - 40 to 47
     - ``8C``
     - ``91``
     - ``92``
     - ``94``
     - ``98``
     - ``A1``
     - ``A2``
     - ``A4``
   * - 48 to 55
     - ``A8``
     - ``B0``
     - ``C1``
     - ``C2``
     - ``C4``
     - ``C8``
     - ``D0``
     - ``E0``
   * - 56 to 63
     - ``1F``
     - ``3E``
     - ``7C``
     - ``F8``
     - ``F1``
     - ``E3``
     - ``C7``
     - ``8F``

The decoder forms the syndrome, the recomputed check byte XOR the stored one.

.. list-table::
   :header-rows: 1

   * - syndrome
     - action
     - counted in
   * - zero
     - none
     -
   * - the column of data bit i
     - data bit i inverted
     - ``ECC_CORRECTED``
   * - ``1 << j``
     - none, check bit j was wrong
     - ``ECC_CORRECTED``
   * - any other value
     - data sent as read
     - ``ECC_UNCORRECTABLE``

A double error always gives a nonzero even syndrome, so it is never taken for
a single error. Odd syndromes that match no column, which three or more wrong
bits can give, also count as uncorrectable.

Error injection
---------------

A ring write of ``INJECT`` arms a one-shot through the ring node's
``cfg_written`` pulse. The next data-array write that loads ``da_wdata`` after
the pulse inverts data bit 0 of word 0 (value 1), or bits 0 and 1 (value 2),
after the check byte has been computed, and disarms it. A write of 0 disarms
the one-shot, and so does a core reset. A read of the line then counts one
corrected or one uncorrectable word.

Ring registers
--------------

The node is ``ring_node`` with ``NODE_ID`` 0x7300, one configuration register
and three status registers.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - meaning
   * - 0x01
     - ``INJECT``
     - RW, 0 to 2
     - 0
     - error injection, see above
   * - 0x08
     - ``ECC_CORRECTED``
     - RO
     - 0
     - words corrected, one for each word of a returned line
   * - 0x09
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - words with an uncorrectable syndrome
   * - 0x0A
     - ``THROTTLED``
     - RO
     - 0
     - grant cycles in which an urgent sweep took the slot from a demand
       command of the same group that could have been granted

The counters are 16 bits and wrap. A word is counted five cycles after its
line was on ``da_rdata``, and a throttled grant three cycles after the grant.
