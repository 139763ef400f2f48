Verification
============

The testbench ``llc_tb`` places ``llc_top`` as ``dut`` among models of
everything that the slice talks to: the mesh, the memory side, the data-array
block and the register ring. Its expected results come from the Interface
document and from a reference model in Python. You can run it with Verilator 5
(``--binary --timing``) or through the sign-off tool, from the repository root.
A run is chosen by plusargs (``+test=NAME +seed=N``), ends with ``BENCH PASS``
or ``BENCH FAIL``, and is stopped by a watchdog that fails it when it overruns.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - module
     - role
   * - ``tb/llc_tb.sv``
     - ``llc_tb``
     - clocks, resets, the vector runner, the timed tests, figures
   * - ``tb/llc_tb_pkg.sv``
     - ``llc_tb_pkg``
     - flit fields, line data from a data id, the logs shared by the monitors
   * - ``tb/data_array_model.sv``
     - ``data_array_model``
     - four banks, ``da_phase``, read latency 4, slot and retention checks
   * - ``tb/credit_source.sv``
     - ``credit_source``
     - ``mreq`` and ``mdin`` senders, one flit for each credit
   * - ``tb/credit_sink.sv``
     - ``credit_sink``
     - ``mrsp``, ``mdout`` and ``memreq`` receivers that return credits
   * - ``tb/ring_agent.sv``
     - ``ring_agent``
     - ring driver and monitor with a model of the ring registers
   * - ``tb/llc_scoreboard.sv``
     - ``llc_scoreboard``
     - responses by txid, lines by sequence number, memory, shadow model

The core clock takes its period from ``+period_ns``. The ring clock runs at
10 ns with an offset of 3.7 ns, so its edges never meet the core edges. Both
resets are asserted and released between clock edges. At power-on the bench
asserts both resets together and keeps ``rst_n`` low across nine rising edges
of ``ring_clk``, more than the eight ring cycles that the Interface (Reset)
asks, then releases ``ring_rst_n`` and, at the next core cycle, ``rst_n``.

Every task of ``llc_tb`` except ``start_slice`` carries the metacomment
``/*verilator no_inline_task*/``, so Verilator compiles it as a C++ function
of its own. When the tasks were inlined, they formed one run coroutine of
25.6 MB of C++, whose compile took 34 minutes. A new task must carry the
metacomment too. Verilator does not order the writes of a task that is not
inlined, so such a task must never drive a port of the slice that reaches
combinational logic. ``start_slice`` drives ``scan_en`` and ``scan_in`` and
stays inline for that reason.

Data-array model
~~~~~~~~~~~~~~~~

The model drives ``da_phase``, which toggles every cycle from a start polarity
taken from the seed. Every command on ``da_cmd`` must name a bank of the group
that owns its slot, and its reserved bits must be zero. Each of the 16,384 rows
stores the 576-bit coded line exactly as written, and records the cycle at which
a read, write or refresh last restored it. A read of a row that was not restored
for 48,000 cycles, or that was never written since the last core reset, is an
error. So is a refresh of such a row, unless a demand write to it is expected.
The model names the first eight such rows after each core reset, since one
already fails the run. It also counts the refreshes of each row since its last
read or write.
Reads return in order, four cycles after their command, with random data on
``da_rdata`` in the other cycles.

As the Interface (Core reset) gives it for the data-array block, the model
ignores ``da_cmd`` from the first edge at which ``rst_n`` is low, which ends
the cycle in which it fell, and drops the reads in flight. The reset reaches
every core register by the fourth ``core_clk`` edge after ``rst_n`` falls, so
a command sampled at one of the first four edges is only ignored, and one
sampled at a later edge while ``rst_n`` is low fails the run.

Each array write is paired, per bank and in order, with the ``WRITE`` or
``FILL`` that caused it, and its data bits must equal the line sent on
``mdin``. The tests can flip stored bits, and a data-path ``INJECT`` must show
as exactly the flipped bits that it names. The model keeps these errors per
row, so the scoreboard knows what the SEC-DED decoder must return.

Links and ring
~~~~~~~~~~~~~~

The senders drive one flit for each credit that they hold, with gaps chosen
per run. The receivers check that no flit arrives without a credit and return
credits after a random delay, one a cycle, unless a test holds them back. After
every core reset they return their initial credits from the 17th cycle after
``rst_n`` is sampled high, and on the first reset of every run exactly then.
The senders check that the slice never returns more than 8 credits and that
the first ``mreq`` credit comes within 200 cycles of the release. They hold
the first ``mdin`` credit, which the data path returns as soon as the core
leaves reset, to the same bound. While ``rst_n`` is low, a flit or credit that
the slice drives is dropped. One sampled at the first four edges after the fall
may have left before the reset reached its register, and one sampled at a
later edge fails the run.

The ring agent checks that every frame leaves ``ring_out`` eight ring cycles
after it entered, answered by the node that its hop count names, or passed on
unchanged. It holds the configuration registers of every node and predicts
every read and every refusal. A frame that enters from three ring cycles after
``rst_n`` falls and leaves before the release must be refused.

The reset run reads a counter in every ring cycle across 24 short core resets
of 8 to 15 or 60 core cycles, each at another offset from the ring clock, and
sorts the answers. Before the refusals an answer must carry the figure from
before the reset. After them, and in a round with no refusal at all, the
figure is accepted only while the copy is at most 16 ring cycles old, counted
from the fourth edge after the fall, and 0 counted since the release from then
on. A reset shorter than one ring cycle may cause no refusal, and a longer one
must cause one. On the RTL of ``b83436f`` every round has refusals, down to a
reset of 7.8 ns. Six more rounds read a counter from 100 cycles before the
release of a core reset of 400 to 585 cycles and hold the old figure to the
same age. The ring case of the reset run posts its frames three ring cycles
after ``rst_n`` falls, so every one of them must be refused.

Scoreboard
~~~~~~~~~~

Every response is matched to its request by txid and checked in every field,
including the fields that its code leaves at zero. A ``READ_DATA`` and a
writeback on ``memreq`` carry a data sequence number, and the scoreboard pairs
that number with the array read that had it (the reads are numbered in issue
order from 0 after reset). The bank, set and way of that read must match the
request, the line on ``mdout`` must equal the decoded row, and the row's data
must be the version that the request expects. Lines written back are kept as
the memory contents. At every synchronisation point each array read must have
been announced once and sent on ``mdout``.

In runs whose results depend on timing, a shadow model takes the place of the
vectors. It holds each line's way, state, dirty bit and data version, resolves
the requests of a sub-bank in their order, and accepts a miss only for a line
that a pass could have dropped by then. It also checks each writeback against
the line's recent versions, and every 1,024 cycles it checks that no line that
is certainly valid has gone 48,000 cycles without a restore. A line counts as
possibly dropped only once the earliest pass that could drop it has come and
its row has had at least as many refreshes as the m of its restore, because a
pass counts a clean line down only when it refreshes it. A line whose pass
never came therefore stays in the check however old it is.

A restore stamps a line with the current phase and a count of n or 7, so the
earliest pass that can write back the data of a ``WRITE`` or ``FILL`` is the
pass of the same phase in the next interval, at least 3P after the request was
on ``mreq``. The scoreboard notes the cycle at which each data version was
sampled, and a writeback that carries a version sampled less than 3P earlier
(P the smallest phase length of the run) is an error. Such a writeback read data
that a demand command wrote after the writeback was decided.

The shadow model keeps a line dirty until the ``memreq`` flit of its writeback
has been seen, so a ``HIT``, ``MISS`` or ``READ_DATA`` that reports the line
clean earlier is an error. A ``LOOKUP`` or ``READ`` sampled on ``mreq`` less
than 8 cycles after that flit may report the line either way, as the Interface
(Refresh) allows. When ``SETSTATE`` to ``I`` drops a line that the shadow model
holds dirty, the line's data may still be written back once, because its
writeback may have been waiting in the slice.

Every run also holds the bench to the one-miss rule of the Interface
(Requests). The scoreboard records which line's ``MISS`` holds each way, frees
the way at its ``FILL_ACK`` or ``CANCEL_ACK``, and fails the run when a line
gets a ``MISS`` while an earlier ``MISS`` of the same line still holds its way.
The answers of a sub-bank arrive in request order, so this is the order in
which the requests took effect. Against the random vectors written before the
rule, the check fails the three random runs with 34, 26 and 1 second misses.

Reference model and vectors
---------------------------

``model/llc_model.py`` models the function of the slice: tags, states, the dirty
bit, the pseudo-LRU tree, victim choice with reservations, the reservation table,
the responses, parity and SEC-DED injection, the counters and whole passes. A
pass can be told which ways have a demand command waiting for the data array,
and it only refreshes those. It writes lines back only when the mesh gives
eight or more ``mdout`` credits, and it can hold the writebacks of a pass in
their sweep queue, where they make the line report dirty and refuse a
``FILL``, until ``issue_writebacks`` sends them. It refuses a ``LOOKUP`` that
breaks the one-miss rule, so no sequence that breaks it can be written.
``model/make_vectors.py`` runs it on seeded and directed request sequences and
writes ``tb/vectors/*.hex``, which the bench reads with ``$readmemh``. Each file
starts with a comment that names the command. After a change to the model or
to a sequence, write them again with::

   python3 model/make_vectors.py

A vector line holds one 128-bit step. Besides requests with their expected
responses, steps synchronise, read or write ring registers, wait for a phase
change, flip a stored bit, compare memory contents or bench counts, reset the
core, change a link's policy and mark the windows of the figures. Block and
stream steps fill or touch whole ranges of sets in one line each, and the
generator checks in the model that every response of the range follows the
pattern that the step states.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - cycles
     - what the run covers
   * - ``+test=workload +seed=1``
     - 6,000
     - latency probes, 1,024 lines preloaded, then 3,000 mixed requests at one
       per cycle with four bursts to one sub-bank
   * - ``+test=directed +seed=2``
     - 20,500
     - latency of every sub-bank, victims, the pseudo-LRU tree steered to
       every way, free and reserved, RETRY, table full, refused fills, CANCEL,
       SETSTATE, ERROR, SEC-DED, one and two wrong check bits in every word,
       tag parity, ring register rules, ring frames that change no register
   * - ``+test=random1 +seed=5``
     - 6,700
     - random requests of every opcode over ten sets, random link timing
   * - ``+test=random2 +seed=6``
     - 6,300
     - as above with another sequence and other link timing
   * - ``+test=stream +seed=7``
     - 21,700
     - 2,048 clean lines filled into an empty cache, a write stream and a read
       stream over them, 32 lines sent ahead of their writes and a 33rd that
       must wait in the input FIFO, then ``READ``\ s and ``WRITE``\ s in turn
       that keep both data links busy
   * - ``+test=refresh +seed=8``
     - 95,400
     - a pass that refreshes 2,032 lines with no demand, drops and writebacks
       in every way, one writeback per visit, lines restored before their
       visit, commands of every sub-bank waiting across the visits of their
       set and of the nine sets one bit away, writeback tickets in rotation,
       a pass that starts with eight full sets, the second queued writeback
       of a sub-bank and a write behind it, writes that must wait for a
       writeback past older reads in sub-banks 3 and 1
   * - ``+test=decay +seed=9``
     - 130,100
     - LOOKUPs without data access across two intervals, writes queued across
       their visit, sweep against write, credits held in a pass, P changes,
       a write queued behind its line's writeback in sub-banks 3 and 0, a
       writeback held back by demand of the other bank of its group, the line
       count of the deadline rule after a pass drops 2,385 lines, a pending
       command on way 4 during a visit with full pending tables in sub-banks
       0 and 2, 4,600 LOOKUP hits that must leave the line count alone, a pass
       that turns urgent under LOOKUPs of the lines ahead of it, neither
       earlier nor later than the deadline rule allows
   * - ``+test=deadline +seed=10``
     - 167,500
     - two phases holding half the valid lines each, demand that takes every
       slot of one bank group, writebacks among the read data, passes of
       sub-banks 3 and 0 held back with every line set to I, which must turn
       urgent by age and sets alone, a pipeline kept busy by ``LOOKUP``\ s
       from a reset, with the window of its first urgent sweep
   * - ``+test=fullcache +seed=11``
     - 257,900
     - 16,384 lines at P = 4,480 under a write stream, how far demand is
       throttled, no dropped pass, a write stream into one bank of a group
       beside a full bank, with and without idle lines
   * - ``+test=reset +seed=12``
     - 78,300
     - core resets and a ring reset in mid-traffic, first accesses, old lines,
       credits at the first permitted cycle, the ring during a core reset,
       ring resets that meet a configuration transfer, a pass over empty sets
   * - ``+test=credits +seed=13``
     - 44,800
     - ``mrsp`` and ``mdout`` credits held under load, slow links, the smallest
       credit counts, a pass with two ``mdout`` credits, 100 ``mrsp`` credits,
       requests that need no demand credit past a full demand queue, a full
       request queue of tags with every bit set, turns of the two banks of a
       group, the input FIFO full in the middle of a line
   * - ``+test=random3 +seed=14``
     - 9,500
     - random requests over forty sets

All runs together simulate about 845,000 cycles.

The directed run ends with ring frames that must change no register. The
bench writes 1 to ``INJECT`` of each sub-bank in turn and then 0 again, and
after each write it reads ``INJECT`` of all four sub-banks, so a write may
change only the node that its hop count names. Reads of every node follow
whose write-data field holds 1, a legal ``INJECT`` value, and then frames that
no node answers (op 0 or 3, hop 7, ``done`` set), each group followed by a read
of every ``INJECT``. The reads that check carry 0xFFFF in their write-data
field, which no node would take as a write, and the ring agent predicts every
answer.

The refresh run keeps commands waiting across a pass by holding its ``mdout``
credits. Beside the four writeback tickets, 28 outgoing buffers and 8 ``mdout``
credits are free, so at most 32 of 34 reads of one line issue. Every later read
waits for a buffer, and the commands of its sub-bank queued behind it wait too.
Each sub-bank then holds eight commands of one line, of set 511 in one pass and
of set 0 in the next, and the nine sets one bit away hold clean lines of count 0
that the pass must drop.

The refresh run ends after the ticket cases with two more. The pass of phase 1
in sub-bank 1 starts with one line in set 0 and eight in each of sets 1 to 7,
all of count 1, so its visits send commands faster than the port takes them.
The sweep credits must keep the data path's sweep queue to 16 commands, and the
bench checks in its array model that every one of the 57 lines was refreshed.
Then the pass of phase 2 writes back a line of sub-bank 3 in set 30 and one in
set 400, the second writeback of the sub-bank since the reset. Reads of
sub-bank 1 take every slot of bank group 1 from before the visit of set 400, so
that writeback waits in the sweep queue, where a ``LOOKUP`` of its line must
report it dirty. Reads of sub-bank 3 and a ``WRITE`` of the line follow; the
reads take turns with those of sub-bank 1, but the ``WRITE`` must wait for the
writeback, and memory must get the data from before it.

Two more passes check the same fence past reads that were queued before the
writeback: two reads in sub-bank 3 in the pass of phase 3, one in sub-bank 1 in
the pass of phase 0 of the second interval. The reads wait for outgoing buffers,
which 34 reads of sub-bank 2 take with ``mdout`` held, and ``WRITE``\ s of the
other sub-bank of the group take its slots. These can come only every other
cycle, at the rate of ``mdin``, so the ``WRITE`` of the line, which costs them a
line of ``mdin``, gives the sweep a slot; seven refreshes of the set visited just
before the line's set stand ahead of the writeback and take such slots. Once
``mdout`` returns, the reads go, and the ``WRITE`` must still wait for the
writeback.

The decay run's queued writeback case holds a dirty line A of count 0 alone in
way 0 of its set in sub-bank 0, with the other seven ways reserved. A ``LOOKUP``
of C misses into way 0 before the pass of A's phase starts. Reads of sub-bank 2
then take every slot of bank group 0, so the writeback that the pass decides
waits in the sweep queue, which the case checks with ``WRITEBACKS`` against the
``memreq`` flits seen. Meanwhile a ``LOOKUP`` of A must report it dirty, the
``FILL`` of C must be refused, and after ``SETSTATE`` to ``I`` of A the same
``FILL`` is accepted. Once the reads stop, memory must receive A's data, and
the mesh fills A again with its own copy.

The decay run's pending upper-way case runs in sub-banks 0 and 2 together. Each
holds a read of the way 4 line that waits for an outgoing buffer and seven
``WRITE``\ s of the line behind it, one in every entry of its pending table,
while the pass visits the set; writes hold no merge slot, which leaves the slots
to the ``LOOKUP`` probes of sub-bank 3 at the same time. Between the
queued writeback case and the urgent pass, one line of phase 2 in sub-bank 1
takes 4,600 ``LOOKUP`` hits. A hit leaves its line in its phase, so the count of
the deadline rule must not move; had each hit counted as a new line, W of the
next pass of phase 2 would stand at 4,600 against a base 29,888 cycles old and
the sweep would be urgent at once. ``LOOKUP``\ s of the line in every cycle
across the start of that pass must all be answered in six cycles.

The deadline run stops its demand at cycle 50,300 and reads the pass counters
late in the next phase, once the passes that demand held back have caught up
and before the next phase change queues another pass.

Two passes that turn urgent by age and sets alone follow. At the start of the
next pass of phase 0 or 1 in sub-bank 3, requests of opcode 7 hold the pass
back while every line of the sub-bank is set to ``I``, each ``SETSTATE``
followed by a request of the other tag macro pair so that no tag write stalls
the pipeline. No visit enters while the requests take every cycle, so all 512
sets stay ahead of the pass. With V lines that may still be valid, the sweep
must turn urgent no earlier than base + R - G - 4 x (V + 16) - 3 x 512, the 16
being the sweep credits that can be held, and no later than 400 cycles after
base + R - G - 3 x 512. Its urgent visits send no command. A count that missed
the lines set to ``I`` ahead of the pass would make it urgent 4 W cycles early,
and a test without the visits 1,536 cycles late. The bench watches the oldest
open request rather than the answers, since the urgent visits then take every
cycle. The same case follows in sub-bank 0 with P set to 4,480 from the pass
on, so three passes with their own bases are queued behind the held one before
it turns urgent. Each of their bases is a whole phase younger, more than the
1,536 cycles of visits that their terms add, so the held pass's term comes
first. On the RTL of ``b83436f`` the windows are cycles 82,237 to 82,717 and
112,125 to 112,605, and requests wait from cycles 82,325 and 112,213.

The deadline run ends with a pipeline kept busy. After a core reset with the
reset values (P = 6,000, ``N_DIRTY`` 2, ``M_CLEAN`` 1) and 64 ``mrsp`` credits
that the mesh returns at once, six clean lines of sub-bank 2 in sets 0, 3,
100, 255, 400 and 511 and eight in set 200 are restored in phase 0, within the
first 300 cycles. From then on a ``LOOKUP`` of one of the set 200 lines goes
out in every cycle that the ``mreq`` credits allow, so the sweep of sub-bank 2
visits sets only when it is urgent. The reset places the bases of the first passes of
phases 1, 2 and 3 at 3, 2 and 1 times 4,480 cycles before it, so they fall due
at 34,560, 39,040 and 43,520 cycles after it, and the pass of phase 0 of the
second interval, with 3 x 512 visits of those passes ahead of it, at 48,000.
That pass must refresh each of the 14 lines within 48,000 cycles of its restore.
The case stops the ``LOOKUP``\ s once all 14 are refreshed and reads ``PASSES``
a last time 300 cycles after the last due cycle. On the RTL of ``b83436f`` the
latest of the refreshes comes 47,712 cycles after its restore. On that of
``15f608e`` the first pass of phase 1 is still open at its due cycle, and the
line in set 0 has no refresh 48,000 cycles after its restore.

The same case holds the first urgent sweep of sub-bank 2 to a window. It comes
from the pass of phase 1, which holds no line, has all 512 sets ahead of it and
has its base 3 x 4,480 cycles before the reset. Every later pass has a base at
least 4,480 cycles younger, more than the 1,536 cycles of visits and the few
commands of the 14 lines that its term adds, so no later term can come first.
With H at most 16 and the 14 lines as a bound of every line count, the window
opens at base + R - G - 4 x (16 + 14) - 3 x 512. It closes 15 cycles after
base + R - G - 3 x 512, the cycle with no command ahead: nine cycles for the
counts and register stages of the test (Specification, Deadline rule) and six
more until a ``LOOKUP`` held behind an urgent visit has been open longer than
its latency. The bench watches the oldest open ``LOOKUP``. Every ``LOOKUP``
before the window must be answered in six cycles, and one within the window
must take longer. On the RTL of ``b83436f`` the window runs from 32,780 to
32,915 cycles after the release, and the first ``LOOKUP`` is delayed at 32,907.
Five passes are outstanding from the fifth phase change, 30,000 cycles after
the reset, so a term of a pass eight places on that turned the sweep urgent at
once would show 2,776 cycles before the window opens.

The cases of the deadline rule read ``PASSES`` of every sub-bank over the ring
every 1,000 cycles. Every pass ends before its base + R, every phase change
queues a pass and at most seven passes are outstanding (Specification, Refresh
budget), so the count must be no lower than the number of passes due by then,
no higher than the phase changes, and no more than seven below them. A counter
read is up to 16 ring cycles old, so each read is held to the passes due and
the phase changes of 300 cycles before its answer. A watch of the case's lines
fails the first one that goes 48,000 cycles from its restore without another.

The credits run ends with two cases. ``SETSTATE``\ s and ``LOOKUP``\ s of one
line whose tag sets every bit go to sub-bank 0 back to back; each tag write holds
the next request of its set, so the request queue fills and every request passes
through its entries. Then six ``READ``\ s each of sub-banks 0 and 2 wait for
outgoing buffers with ``mdout`` held; once the lines leave, both banks of group 0
have a read ready at every slot of the group, and the bench checks on
``da_cmd`` that no bank takes more than two slots in a row. Last, the first beat
of a line goes into its buffer, a ``READ`` stream of sub-banks 0 and 1 returns a
line in every cycle, which holds the write ports of the line buffers, and the
next eight beats fill the data path's input FIFO. The bench sends whole lines
before so that the FIFO fills with its write pointer, the number of beats since
the reset, at 3. ``WRITE``\ s of sub-bank 2 then take the lines, and each array
write must carry its line as sent.

The full-cache run continues with a check that no phase change lost its pass.
Once the write stream has stopped, the bench sets P to 7,472, which lets the
passes catch up, and reads ``PASSES`` of every sub-bank 600 cycles before each
of the next eight phase changes until it has caught up. When the sweep has
caught up, ``PASSES`` equals the number of phase changes so far, and a dropped
phase change would leave it short for good. On the RTL of ``b83436f`` it
catches up at the sixth.

The full-cache run ends with two cases of a write stream into one bank of a
group. Each starts from a core reset with ``N_DIRTY`` and ``M_CLEAN`` at 6 and
P = 4,480 from the first phase change. A ``LOOKUP`` and a ``FILL`` for each of
its 4,096 ways fill sub-bank 1 by cycle 10,400 after the reset, and
``WRITE``\ s of 16 hot lines of sub-bank 3, the other bank of group 1, then
come at the rate of ``mdin``, one line per two cycles. The slots of the group go
to the writes and to the urgent sweep of sub-bank 1, so the sweep of sub-bank 3
gets a slot only when it is urgent itself, while its visits leave the refreshes
of the hot lines waiting in the sweep queue. In the first case 120 idle clean
lines in way 0 of every fourth set of sub-bank 3 from set 2 are restored at the
start of phase 2, the one in set 410 first, and the hot lines sit in sets 1 to
61. The pass of phase 2 in the second interval must refresh every idle line
within 48,000 cycles of its restore, and the stream goes on until 300 cycles
after that pass is due. In the second case there are no idle lines, and the hot
lines sit in sets 449 to 509, so that the stream has begun when the pass of
phase 2 reaches them. That pass cannot end while its refreshes wait, and the
stream goes on until 300 cycles after the tenth phase change. On the RTL of
``b83436f`` the latest idle line is refreshed 47,784 cycles after its restore,
and the pass of phase 2 of sub-bank 3 ends before it is due, with never more
than seven passes outstanding. On that of ``15f608e`` the pass of phase 3 in
the first case and that of phase 2 in the second are still open when due, the
line in set 410 has no refresh 48,000 cycles after its restore, and in the
second case eight passes are outstanding after the ninth phase change, so the
tenth queues none.

The credits run's ``mdout minimum`` case runs the pass of 16 dirty lines of count
0 with two ``mdout`` credits. No ``memreq`` flit is sent, no line reaches
memory, and the reads of the lines, which report them dirty, all arrive on
``mdout``.

The credits run ends with a full demand queue. With ``mdout`` credits held
back, the bench reads lines of sub-bank 0 one at a time until a ``READ`` gets
no ``READ_DATA`` within 46 cycles because no outgoing buffer is free, and then
sends seven more. The eight reads then fill the bank's demand queue in the data
path and hold every demand credit of sub-bank 0. Only ``READ``, ``WRITE`` and
``FILL`` need a demand credit (Specification, Pipeline), and ``READ_DATA`` may
leave after the answers of later requests (Interface, Ordering rules). So a
``LOOKUP`` hit, a ``LOOKUP`` miss, ``CANCEL`` with and without a reservation,
``SETSTATE`` and an unknown opcode, sent to sub-bank 0 one at a time, must
each be answered within 100 cycles while the reads still wait. On the RTL of
``a13e0ec`` 33 reads issued before one waited, and every answer came within 8
cycles.

In the decay run a dirty line of count 0 waits for the pass of its phase while
a stream of reads and writes keeps its sub-bank's demand queue busy. The stream
writes the line 300 cycles after the pass starts, after its set was visited and
its writeback decided. That write must wait behind the writeback, so the line
written back must hold the data from before the write.

The decay run ends with the line counts of the deadline rule. The pass of phase
3 in the second interval drops 2,385 clean lines of sub-bank 3, and 1,908 new
lines of phase 3 are filled after it. When the next pass of phase 3 starts, its
base is 4 x 7,472 = 29,888 cycles old, with 1,908 lines, at most 16 held sweep
credits and 512 sets ahead of it, so the rule gives at most
29,888 + 4 x (1,908 + 16) + 3 x 512 + 128 = 39,248, well below R, and the sweep
is not urgent. LOOKUPs sent to sub-bank 3 in every cycle across the start of
that pass must all be answered in six cycles. Had the drops not been counted,
W would be 4,293 and the sweep urgent at once.

Two cases follow. In the pending upper-way case, ways 0 to 4 of one set of
sub-bank 0 are filled late in phase 7 with M_CLEAN at 0, so way 0 holds a clean
line of count 0 and phase 3. A read of the way 4 line is held in the demand
queue, with ``mdout`` held back, while the pass of phase 3 in the next interval
visits the set. Only way 4 has a command waiting, so the pass must drop way 0
(a later READ of it gets ``READ_MISS``) and keep way 4.

In the urgent-pass case, 762 clean lines of phase 0 are filled into sub-bank 0
in phase 12, in way 0 of most sets and way 1 of half of them, and from 20
cycles before phase 16 the bench sends a LOOKUP of these lines to sub-bank 0 in
every cycle. Every hit is ahead of the pass of phase 0, so each one counts in W,
and no visit enters while the LOOKUPs take every cycle, so all 512 sets stay
ahead of the pass. The deadline rule makes the sweep urgent by
base + R - G - 4 W - 3 x 512, and within 400 cycles after that some LOOKUP must
be answered later than six cycles.

The case also bounds the urgent time from below. The number V of lines of
sub-bank 0 that the shadow model may still hold valid, with the 16 sweep
credits, bounds the commands of every sum of the rule. At P = 7,472 the base of
each later pass is 7,472 cycles younger, more than the 1,536 cycles of visits
that its term adds, so no term of a later pass can come first, and no LOOKUP
may be delayed before base + R - G - 4 x (V + 16) - 3 x 512. W stays below
1,024, so a line count that is 1,024 too high would make the sweep urgent 4,096
cycles early, and a base that is too old would make it urgent at once. On the
RTL of ``b83436f`` V is 1,278, which puts the window at cycles 126,453 to
128,981, and the first late answer comes at cycle 128,567, 14 cycles before the
cycle that W = 762 alone gives.

The reset run ends with two ring resets that meet a configuration transfer in
flight. The first falls inside a core reset of 600 cycles, after ``PHASE_LEN``,
``N_DIRTY`` and ``M_CLEAN`` were written. The ring side of every node has then
raised its transfer request and waits for an acknowledge that the core side,
being in reset, cannot give. Frames sent after the ring reset must still be
refused, the three registers must read their reset values once the core is
out of reset, and every sub-bank must answer a ``LOOKUP``, ``FILL`` and
``READ``. The second is dropped 0 to 3 ring cycles after a write of 5,000 to
``PHASE_LEN`` enters ``ring_in``, in the middle of phase 1. The write never
leaves the ring, the register reads 6,000 again, and ``PHASE`` is read 300
cycles either side of the next two boundaries, so phases 1 and 2 must both
have lasted 6,000 cycles.

Between the two ring resets the run checks a pass over empty sets. Every
sub-bank then holds lines of phase 0 alone, so the pass of phase 1 finds
nothing to do in any set. With no demand it visits one set a cycle
(Specification, Deadline rule) and ends about 512 cycles after the phase
change. The bench reads ``PASSES`` of every sub-bank 698 cycles after the
change, which allows 544 cycles for the pass and its pipeline and 154 cycles,
16 ring cycles, for the age of the copy, and each must read 1. Every answer
comes within six ring cycles of the reads. A sub-bank that gave the credits of
an empty set back only at the check stage would visit two sets in three cycles
and end the pass about 770 cycles after the change, after every answer. On the
RTL of ``b83436f`` the answers show the pass from about 600 cycles after the
change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
     - target
   * - ``lookups_per_cycle``
     - workload
     - requests of the 3,000-request mix sampled on ``mreq``, divided by the
       cycles from the first to the last of them; every opcode counts, as each
       request takes one pipeline slot
     - 1.0 or more
   * - ``data_in_lines_per_cycle``
     - stream
     - ``mdin`` beats over two in the case with both links busy, divided by
       the cycles from its 400th to its 7,599th response
     - 0.5 or more
   * - ``data_out_lines_per_cycle``
     - stream
     - ``mdout`` beats over two in the same window
     - 0.5 or more
   * - ``refreshes_per_cycle``
     - refresh
     - refresh commands divided by cycles, from the latest first refresh of a
       bank to the earliest last refresh of a bank, so that all four passes
       have work in the window
     - 1.0 or more
   * - ``lookup_latency_cycles``
     - directed, workload
     - the worst, over the four sub-banks, of the edges from the sampling of an
       uncontended request on ``mreq`` to the sampling of its response on
       ``mrsp``; every such probe must take exactly 6
     - 7 or less

The stream run starts from an empty cache and fills two ways of sets 0 to 1,023
before the streams, and the run prints this. It prints the rate of its write
stream and of its read stream, one link at a time, but the two link figures
come from its last case, in which both links are busy at once. That case
restores 128 clean lines in way 0 of sets 1,024 to 1,151, 32 in each sub-bank,
and then sends a ``WRITE`` and a ``READ`` of them in turn, one request per
cycle, 8,000 in all, with the data of each ``WRITE`` 16 ``WRITE``\ s ahead on
``mdin``. The mesh holds 64 ``mrsp`` and 64 ``mdout`` credits in this run and
returns each one at once. The run fails when either link carries less than 0.5
lines per cycle over the middle 7,200 responses. The full-cache run prints the
demand rate and ``THROTTLED`` for every 4,096 cycles of its write stream.

Misses
------

No run fails on the present RTL. A run that fails stays in the bench as it is
and is listed here with its check and result. On the line buffers of
``a0203b1`` the stream run's case with both data links busy carries 0.500
lines per cycle on ``mdin`` and 0.500 on ``mdout``.

Coverage
--------

The sign-off tool measures the coverage of the RTL by all twelve runs together,
with Verilator's line coverage. Every arm of an ``if`` and of ``?:`` and every
case item counts as a branch, and the instances of a module count as one. Lines
and branches must each reach 90%. You can measure them with::

   signoff run signoff/llc_top.toml --only design,bench,coverage

The run writes what no run reached to ``coverage/uncovered.txt`` in its output
folder. The tool measures coverage only when every run passes. The present
bench gives:

.. list-table::
   :header-rows: 1

   * - measure
     - covered
     - figure
     - target
   * - lines
     - 1,542 of 1,546
     - 99.7%
     - 90% or more
   * - branches
     - 620 of 622
     - 99.7%
     - 90% or more

No run reaches two ``if``\ s. One clamps W to zero in ``subbank_deadline``, and
the other, in ``tag_subbank``, reports as dirty the writeback that a visit one
stage ahead of a request of the same set has just queued.

One ``if`` is excluded, with its reason, in the sign-off configuration of
``llc_top``. It clamps the count of valid lines of a phase in
``subbank_deadline`` to zero. Every meta write takes off only a line that its
row holds valid in that phase, and every visit only the lines that it drops, so
the count never goes below zero. This holds because no meta write works on a
stale row, which the Murphi model of the pipeline proves.

Design review
-------------

.. list-table::
   :header-rows: 1

   * - row
     - subject
     - run and case
   * - 1
     - restamp without restore
     - decay, "restamp without restore" and "read back"
   * - 2
     - sweep against a demand write in the visit cycle, count 0
     - decay, "sweep against write at the visit"
   * - 3
     - back-to-back misses to one set
     - directed, "victims" and "back to back"
   * - 4
     - eviction addresses of the four sub-banks
     - directed, "victim address"; refresh, "drop writeback"
   * - 5
     - lookups per cycle, burst to one sub-bank
     - workload, "mix"
   * - 6
     - ``mrsp`` credits held under full request load
     - credits, "mrsp held"
   * - 7
     - core reset in mid-traffic, access right after
     - reset, "core reset" and "second reset"
   * - 8
     - old lines miss after a core reset
     - reset, "old lines miss"
   * - 9
     - ``da_phase`` start polarity, slot of every command
     - every run (data-array model)
   * - 10
     - pass with ``mdout`` and ``memreq`` credits held, illegal and changed P
     - decay, "pass with credits held" and "phase length"; directed, "ring
       registers"
   * - 11
     - stream starting contents, demand throttled in a full cache
     - stream; fullcache
   * - 12, 13
     - layout
     - no bench case
   * - 14
     - lookup latency of each sub-bank
     - directed and workload, "latency"
   * - 15
     - ring reset in mid-traffic, frame in the first permitted cycle
     - reset, "ring reset in mid-traffic"
   * - 16
     - ring reads and writes during a core reset
     - reset, "ring during a core reset"
   * - 17
     - four-state simulation
     - ``scripts/check_fourstate.sh``
   * - 24
     - top of P's range at 7,472, the rule counting every unit of work
     - directed, "ring registers"; decay, "phase length" and "urgent pass";
       deadline, "urgent by age" and "busy pipeline"
   * - 26
     - no dropped phase change at P = 4,480 under saturating demand
     - fullcache, "no dropped pass" and "write stream beside a full bank"
   * - 27
     - a line reported clean while its writeback waits
     - decay, "queued writeback"
   * - 28
     - a fill that replaces a line whose writeback waits
     - decay, "queued writeback"
   * - 29
     - two misses of one line
     - every run (one-miss check of the scoreboard)
   * - 30
     - a pass with two ``mdout`` credits
     - credits, "mdout minimum"
   * - 32
     - work of the passes ahead that the lines leave out
     - deadline, "busy pipeline"; fullcache, "write stream beside a full
       bank, idle lines"
   * - 33
     - the first passes after a reset, and a dropped phase change
     - fullcache, "write stream beside a full bank, no idle lines"; the
       ``PASSES`` watch of every run
   * - 34
     - both data links busy at once
     - stream, "both data links busy"

Second review
-------------

.. list-table::
   :header-rows: 1

   * - case
     - run and case
   * - 1, write to a reserved clean victim before its fill
     - directed, "fill refused"
   * - 2, write still queued when the sweep visits its set
     - decay, "write queued across its visit" and "read back"
   * - 3, read data and writeback data on ``mdout``
     - deadline, writebacks among the read stream; every run's scoreboard
   * - 4, deadline rule with two phases of half the lines each
     - deadline
   * - 5, miss that finds every way reserved
     - directed, "victims"
   * - 6, credits returned in the first permitted cycle
     - reset, "far-end credits at the first permitted cycle"; first reset of
       every run

Mutants
-------

The sign-off tool draws 50 mutants at each level (30 over all modules, 20 in
control logic) and runs the bench on each. These survive it on the present
RTL, each for the reason given. No proof backs these reasons. Each rests on a
reading of the RTL against what the Interface lets the far ends do.

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - reason
   * - ``llc_top`` 24, ``tag_subbank`` 90
     - the clock gate of a tag macro is open whenever the reset is inactive
       (``llc_top`` 24, macro 0 of sub-bank 3, whose gate then opens during
       reset only with its enable) or at all times (``tag_subbank`` 90,
       macro 2)
     - The macro then returns an unknown row in cycles without a read, but the
       pipeline uses a tag row only in the cycle after a read of that macro
       pair (the read stage of a ``LOOKUP``, ``READ``, ``WRITE``, ``FILL``,
       ``SETSTATE`` or visit), and writes are gated by the macro's own enable.
       The macro has no reset, and nothing reads it during a reset.
   * - ``llc_top`` 28
     - the write enable pin of meta macro 2 of sub-bank 0 stuck at 1
     - The macro's clock gate still opens only with its enable or during
       reset, so the only extra write is one in the first cycle of a core
       reset, before the table initialization takes the write port. The
       initialization clears all 128 rows before any read.
   * - ``tag_subbank`` 5
     - the write clock gate of meta macro 0 opens while the reset is inactive
       instead of active
     - The macro writes only with its write enable, which opens the gate in
       both forms. During a reset the enable is high from the second cycle on,
       for the table initialization.
   * - ``tag_subbank`` 25
     - bit 2 of the visit cost 3 x (512 - pointer) stuck at 1
     - The cost grows by at most 4 cycles, so a sweep turns urgent at most 4
       cycles early and never late. The Specification gives the latency of
       the test only as an upper bound of nine cycles, so no check that it
       supports can tell this from a faster test. In the busy-pipeline case
       the first ``LOOKUP`` is delayed 7 cycles after base + R - G - 3 x 512,
       and 3 cycles after it with the mutant, both inside the window.
   * - ``data_path`` 15
     - entry 3 of the ``mdin`` input FIFO takes the port register in every
       cycle in which the write pointer names it, with or without a beat
     - The pointer names entry 3 only while it holds no beat. A beat stays
       there until its line leaves, and the pointer could come back to it
       only after seven more beats, which the 8 ``mdin`` credits allow only
       once that line has left and returned its credits. The beat that fills
       the entry is its last write before the pointer moves on.
   * - ``data_path`` 99
     - entry 15 of the sweep queue of bank 3 takes every push
     - Entry 15 holds a command only with 16 queued, and the sub-bank's 16
       sweep credits allow no push then except together with a pop, which
       writes entry 15 in the design as well.

Four-state check
----------------

``scripts/check_fourstate.sh`` compiles ``llc_top`` with Icarus
(``iverilog -g2012``) and ``tests/fourstate/fourstate_tb.sv``, holds both resets
for 40 ring cycles and then idles for 400 core cycles. From the eighth ring
cycle of the reset on, every core edge checks that the valid bits, the credits
and the ``da_cmd`` op are 0 or 1, and every ring edge checks ``ring_out_valid``.
The slice must also return its 8 ``mreq`` credits. The script exits with a
non-zero status when a check fails, when a tool or file is missing, or when the
design does not compile. An optional argument names another RTL folder, which
is how a copy with a reset removed is tried.

Readings of the Interface
-------------------------

Where the Interface leaves a point open, the bench takes these readings:

* No pass runs at a core reset, so a line restored in the first phase after it
  gets count n or m, and ``PASSES`` counts phase changes.
* Counters are core registers, so they read 0 after a core reset.
* ``LOOKUPS`` counts ``LOOKUP``, ``READ``, ``WRITE`` and ``SETSTATE``. ``FILL``,
  ``CANCEL`` and unknown opcodes are not tag checks.
* The tag of an invalid victim in ``MISS`` is not checked, and neither are the
  state and tag of a victim whose parity is wrong.
* A ``READ_DATA`` can leave ahead of older responses of its sub-bank, because it
  comes from the data path's queue.
* A frame leaves the ring eight ring-clock edges after the edge that took it.
* A node must answer normally from 400 core cycles after the release of a core
  reset. Between the release and then, either answer is accepted.
* A write that flips a bit with ``INJECT`` keeps the check byte of the true
  data.
* A read ignores the write-data field of its frame, and a frame that a node
  passes on, answered or not, changes none of that node's registers.
* A ``PHASE_LEN`` write in flight when ``ring_rst_n`` falls may reach the core
  side, but only for a while. The register reads its reset value after the ring
  reset, and the core side holds that value again within 64 ring cycles.
