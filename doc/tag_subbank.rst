Tag sub-bank
============

``tag_subbank`` checks the tags of one quarter of the slice's sets, keeps
their meta data and reservations, sends demand commands to the data path and
walks its sets once per phase to decide refreshes, writebacks and drops. One
operation enters its pipeline per cycle, and every operation of a set acts on
the state that all older operations left.

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - contents
   * - ``tag_subbank``
     -
     - input registers, table initialization, arbitration, the read, check
       and write stages, the tag and meta macros
   * - ``subbank_request_queue``
     - ``u_queue``
     - request queue of ``REQ_QUEUE_DEPTH`` entries with a head register,
       ``req_credit``
   * - ``subbank_victim``
     - ``u_victim``
     - victim choice
   * - ``subbank_visit``
     - ``u_visit``
     - per-way actions of a sweep visit
   * - ``subbank_resv_table``
     - ``u_resv``
     - 16 reservations
   * - ``subbank_pending``
     - ``u_pending``
     - mirror of the data path's demand queue, demand credits
   * - ``subbank_sweep``
     - ``u_sweep``
     - pass queue, visit pointer, sweep credits, refresh buffer, writeback
       ticket, queued writebacks, sweep command port
   * - ``subbank_deadline``
     - ``u_deadline``
     - phase starts, pass bases, line counts, ``swp_urgent``
   * - ``subbank_counters``
     - ``u_counters``
     - the eight ring counters
   * - ``ring_node``
     - ``u_ring_node``
     - the sub-bank's ring node

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - edge
     - stage register
     - logic before the edge
   * - 2
     - input register (``in_*``)
     - none, the ports are registered directly
   * - 3
     - read stage (``r_*``) and the macro address registers
     - queue bypass, arbitration, stall checks, macro addresses
   * - 4
     - check stage (``c_*``)
     - row select, meta bypass, tag compare, parity check, reservation and
       pending look-ups
   * - 5
     - write stage: ``rsp_*``, ``dmd_*``, ``w_*``
     - hit, victim, response, new meta row, new tag row, table updates
   * - 6
     - macro write, ``w2_*``
     - none, the macros are written from the write-stage registers

A request in the input register enters at once when the queue is empty and
nothing stalls it, so a lookup sampled at edge 2 answers at edge 5. The queue
keeps its head entry in a register, so the arbitration reads only a 2-to-1
select of the input register and the head.

One operation enters per cycle, chosen in this order: nothing during table
initialization, a visit of an urgent sweep, the oldest request, a visit of a
sweep that is not urgent. A candidate that is stalled or lacks its credits
lets the next one in the order enter. ``READ``, ``WRITE`` and ``FILL`` take
a demand credit at entry, and a ``READ`` that misses gives it back at edge 5.

Every operation except ``CANCEL`` and unknown opcodes reads the tag pair and
the meta macro of its set at edge 3. The check stage builds the hit vector
from the tag match, the stored parity and the valid bit of the current meta
row. The hit way is the lowest matching way.

Tag and meta writes are driven from the write-stage registers and land in the
macros at edge 6. A meta write always writes the whole row, with every mask
bit set, because the row in the write stage already holds every older change
of the set.

Stalls and bypasses
-------------------

Let *d* be the number of cycles by which an operation X entered before a
younger operation Y of the same set.

.. list-table::
   :header-rows: 1

   * - state
     - d
     - how Y gets X's change
   * - tag row
     - 1, 2
     - Y stalls while X is a ``FILL`` or ``SETSTATE`` in the read or check
       stage
   * - tag row
     - 3
     - Y stalls, because X's tag write owns the macro pair at that edge; no
       read of the pair enters in the cycle of any tag write
   * - meta row
     - 1
     - Y takes X's write-stage row in its check stage
   * - meta row
     - 2
     - Y takes X's write-stage row in its read stage
   * - meta row
     - 3
     - Y takes X's row from ``w2_*`` in its read stage, because X writes the
       macro at the edge on which Y reads it
   * - reservations
     - 1
     - Y adds X's table update, kept in ``last_*``, to its read-stage look-up
   * - reservations
     - 2 or more
     - the table that Y reads in its read stage holds X's update
   * - pending demand commands
     - 1
     - Y adds X's demand command from the ``dmd_*`` registers
   * - pending demand commands
     - 2 or more
     - the mirror that Y reads in its read stage holds X's command
   * - queued writebacks
     - 1
     - Y adds X's writeback from the ``swp_*`` registers
   * - queued writebacks
     - 2 or more
     - the table that Y reads in its read stage holds X's writeback

With *d* of 4 or more the macros and tables already hold X's change. Only
``FILL`` and ``SETSTATE`` write tags, and each writes the whole row of the
macro that holds its way, rebuilt from its own read. Because of the stall
that read is current. The stall checks use the operation type, so a refused
fill or a missed set-state still stalls its set for two cycles.

The check-stage meta bypass is selected by a flag that the read stage
computes (X valid, same set, X read the macros), so no set compare lies
between the check-stage registers and the victim logic. The write-stage row
of an operation that reads the macros always equals the current row, even
when it writes nothing, and this is what makes that flag sufficient.

Operations
----------

The victim is the lowest unreserved invalid way. Otherwise the tree is walked
from the root, and at every node a fully reserved half is passed over for the
other half. A miss that finds every way reserved, or a full table, answers
``RETRY`` and changes nothing. A ``MISS`` on an invalid victim reports state
``I``, dirty 0 and tag 0.

A ``FILL`` first looks for its reservation and answers ``FILL_NORESV`` when
there is none, even if the way holds a valid dirty line. With its reservation
it is refused when the way is valid and either dirty or marked in the table of
queued writebacks (see Sweep).

The restore update loads count 7 when the pass of the current phase has not
yet visited the set, which is the case when that pass is still queued, or runs
and has not passed the set. The check is made in the operation's read stage, so a visit that
entered earlier counts as done and one that enters later finds count 7.

``dmd_state`` and ``dmd_dirty`` give the line after the tag check for a read
or a write, and 0 for a drop. For a read, ``dmd_dirty`` is also set when the
way has a queued writeback. The data path builds ``READ_DATA`` from them.

A write of 1 to ``INJECT`` arms the parity injection, and a write of 0
disarms it. The first tag write decided after the arming inverts the parity
bit of the entry that it writes, and disarms it.

After reset the 128 rows of all four meta macros are cleared together in 128
cycles. ``init_done`` then rises, and the queue returns its
``REQ_QUEUE_DEPTH`` credits one per cycle.

Sweep
-----

Each phase change queues a pass. At most eight passes can be outstanding,
the running one included, and a phase change finding eight would queue none.
The deadline rule keeps at most seven outstanding at a legal P. A pass
visits sets 0 to 511 through the pipeline and ends once its last visit has
left the pipeline and all its sweep commands have left the data path's queue
(all 16 sweep credits back). ``PASSES`` counts it then, and the next queued
pass starts. The wait keeps the pass in the deadline test until its last
commands have issued. Otherwise they would fall out of the test and could be
held back by demand after the next pass had started.

Below P = 5,984 cycles two outstanding passes can belong to one phase, so
every outstanding pass keeps its own base, in a queue of eight beside the pass
queue with the running pass in slot 0.

A visit needs eight sweep credits and one of four refresh-buffer slots. The
read stage marks the ways that may send a command: the valid ways that are in
the pass's phase or pending, or every way when a demand read or write of the
set is one stage ahead. The visit gives its credits back in three steps.

.. list-table::
   :header-rows: 1

   * - edge
     - credits given back
     - taken from
   * - 4
     - all eight, when no way is marked
     - the read stage
   * - 5
     - eight less the number of marked ways, when a way is marked
     - the marks in the check stage
   * - 6
     - one for each marked way that sent no command
     - a registered copy of the visit's result

When the sets hold one line of the pass's phase, a bank visits a set every
three cycles. Its share of the data-array port is one slot in four while all
four sweeps have work, so the sweep queue fills to about seven commands and
carries the port across sets that send nothing. If the credits of a visit
came back only at edge 6, a bank could visit only one set in four cycles,
exactly its share, and every set without a command would leave slots idle.
Without the return at edge 4, a pass over empty sets would advance only two
sets in three cycles.

A visit's refreshes go into the refresh buffer as a set and an 8-bit mask and
leave on ``swp_*`` one per cycle, lowest way first. A writeback leaves on
``swp_*`` at edge 5 of its visit, ahead of any buffered refresh, so it
reaches the data path before every demand command that was decided after it.

A valid way with a pending demand command is refreshed whatever its phase and
count, and its fields stay as they are, with one exception. When the way is
in the pass's phase and holds count 7, the visit loads n (dirty) or m (clean).
That 7 was loaded by a read or write whose tag check came before the visit.
Left in place, it would make the next pass of the phase skip the line as
freshly restored, and the line would wait a further interval for its refresh.

The visit holds the ticket when ``wb_ticket`` is high, the spent flag is
clear and the table of queued writebacks has a free slot. A writeback sets the
flag, and a low ``wb_ticket`` clears it, so ``wb_ticket`` must fall for at
least one cycle before the next ticket. Visits act on the meta row only. They
do not check tag parity, and a writeback names the stored tag as read.

The table of queued writebacks holds the set and way of up to four writebacks
whose commands are still in the data path's sweep queue. A writeback enters
it at edge 5 of its visit, together with its command on ``swp_*``. To know
when the command leaves, the sub-bank keeps one flag for each command that it
has sent and that ``swp_done`` has not yet returned, in the order of the
queue, marking the writebacks. A ``swp_done`` pulse whose command is marked
frees the oldest entry. Every operation looks the table up with its set in
the read stage, beside the pending table, and the check stage ORs the result
into the dirty bits that ``HIT``, ``MISS``, ``READ_DATA`` and the ``FILL``
recheck use. The meta row keeps its cleared dirty bit, so the restore update
of a read still loads m. A writeback decided while all four slots are in use
becomes a plain refresh. Each queued writeback keeps the two ``mdout`` credits
of its ticket until its line leaves, so the slots fill only when the mesh
gives many credits and demand holds the sweep back.

Deadline rule
-------------

A free-running 17-bit counter gives the cycle. At each phase change to p the
sub-bank saves the old start of phase p as the base of the new pass and
records the new start. Reset loads the starts of phases 1, 2 and 3 with
-3, -2 and -1 times 4,480 (modulo 2^17) and that of phase 0 with 0.

``lines[q]`` counts the valid lines of phase q. It follows every demand meta
change (one way) and the drops of every visit, three cycles late.
``remaining`` (W) is loaded with ``lines[p]`` when pass p starts. Each visit
subtracts the valid phase-p lines that it finds, and a demand change in a set
that the pass has not visited adds or subtracts the phase-p line that it
makes or removes, so W stays the count of valid phase-p lines in the sets
ahead of the pointer. Both counts stop at zero. The sweep engine gives the
pass pointer and the number of held sweep credits (H, 16 less the free count
of the previous cycle).

The test runs in three register stages, behind one that registers the total
T of the four line counts and the visit cost ``3 * (512 - pointer)``. The
first selects, for k = 0 to 11, the base of the pass k places ahead (its saved
base if it is queued, the latest start of phase p+k otherwise), marks the
terms more than four places beyond the last queued pass as left out, and
takes W + H, ``lines[p+1]`` to ``lines[p+3]`` and the extra work of the
passes four and eight places on, which refresh T lines once and twice more
(the visit cost plus 0, ``4 * T`` and ``8 * T``). The second forms
``age(k)`` plus the extra work of its group of four, and the sums
``sum(k) = W + H + lines[p+1] + ... + lines[p+k]`` for k up to 3. The third
compares

``age(k) + 4 * sum(k mod 4) >= R - G - 1,536 * k``

for the twelve terms, where 1,536 is the visit cost of each whole pass ahead,
and registers the OR of the results as ``swp_urgent`` while a pass is
outstanding.

Ring registers
--------------

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - counts
   * - 0x01
     - ``INJECT``
     - configuration, see Operations
   * - 0x08
     - ``LOOKUPS``
     - tag checks of ``LOOKUP``, ``READ``, ``WRITE`` and ``SETSTATE``
   * - 0x09
     - ``HITS``
     - those tag checks that hit
   * - 0x0A
     - ``RETRIES``
     - ``RETRY`` responses
   * - 0x0B
     - ``REFRESHES``
     - refresh commands decided by visits
   * - 0x0C
     - ``WRITEBACKS``
     - writeback commands decided by visits
   * - 0x0D
     - ``DROPS``
     - lines dropped by visits
   * - 0x0E
     - ``PARITY_ERRORS``
     - valid ways with wrong parity seen by the tag checks above, one per way
   * - 0x0F
     - ``PASSES``
     - passes ended

A counter includes an operation two cycles after its response.
