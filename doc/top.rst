Top level
=========

``llc_top`` holds the two kinds of partition and the logic that joins them to
the south pins: the request FIFO with its dispatch, the response merge, the
global phase timer, the reset distribution and the top's register ring node.
Line data never passes through the top's own logic, because the ``da_*``,
``mdin`` and ``mdout`` ports of ``u_data_path`` are wired straight to the pins.

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - contents
   * - ``request_queue``
     - ``u_request_queue``
     - ``mreq`` port register, request FIFO, hash, dispatch, line FIFO,
       request credits of the sub-banks, ``mreq`` credit return, ``REQUESTS``
   * - ``response_merge``
     - ``u_response_merge``
     - merge slots, five ``response_queue`` instances, arbiter, ``mrsp`` port
       register and credit counter
   * - ``phase_timer``
     - ``u_phase_timer``
     - global phase, ``cfg_n`` and ``cfg_m`` registers
   * - ``ring_node``
     - ``u_ring_node``
     - the top's node at hop 0
   * - ``llc_top``
     -
     - reset synchronizers and distribution, ring input and output registers,
       ``memreq`` port register and credit register

Request path
------------

The ``mreq`` port register samples every flit behind the pins. The request
FIFO holds ``REQ_FIFO_DEPTH`` entries as a head register and a store of seven
entries behind it. When the FIFO is empty, the flit in the port register is
the head, so an uncontended request is hashed and crosses to its sub-bank in
the cycle after the pins sample it. A FIFO entry keeps the bank and the local
set that the hash gave it, so the dispatch logic reads only the head register
or the port register.

The head is dispatched when all of these hold:

* its sub-bank has a request credit,
* the merge has a free slot,
* for ``WRITE`` and ``FILL``, the line FIFO is not empty.

Every request goes to the sub-bank of its set, unknown opcodes included, and
only ``WRITE`` and ``FILL`` take a line buffer. The fields of the head go to
all four sub-banks, and only the ``req_valid`` of the chosen bank rises. The
readiness flags of the credits, the slots and the line FIFO are registers, so
the path from the port register to the sub-bank's input register holds only
the hash, a 4-to-1 select of the bank's flag and the final AND.

The line FIFO holds 32 incoming buffer numbers in the order of the data path's
``line_valid`` pulses. Its head goes out as ``req_buffer`` with every request
and is consumed by a dispatched ``WRITE`` or ``FILL``.

Credits
~~~~~~~

.. list-table::
   :header-rows: 1

   * - counter
     - width
     - reset
     - up
     - down
   * - request credits of sub-bank *b*
     - 4
     - 0
     - ``req_credit[b]`` pulse
     - dispatch to bank *b*
   * - ``mreq`` credits owed
     - 4
     - 0
     - 8 once all four ``init_done`` are high, 1 per dispatch
     - 1 per cycle while not zero, driven as ``mreq_credit``
   * - ``mrsp`` credits
     - 8
     - 0
     - registered ``mrsp_credit`` pulse
     - response sent
   * - merge slots in use
     - 4
     - 0
     - dispatch
     - response sent

The port register takes flits only after the first ``mreq`` credit of the
current reset has been driven, so a flit that arrives earlier is dropped.

Response merge
--------------

A slot of the ``RSP_SLOTS`` merge slots is reserved by each dispatched
request and freed when its response is loaded into the ``mrsp`` port register.
Requests therefore stop at the FIFO head when 12 answers are owed, and no
response can find the merge full.

Each of the five sources (``u_subbank0`` to ``u_subbank3`` and the data path's
``rdrsp``) has a queue of ``RSP_SLOTS`` entries, each entry behind its own
clock gate. An arriving response is written into the entry at the queue's
write pointer in every case, and the pointer advances only when the response
does not leave in the same cycle. The candidate of a source is its queue head,
or its arrival when the queue is empty, so responses of one source leave in
arrival order.

When the merge holds an ``mrsp`` credit, it sends one candidate per cycle in
rotating order. The source after the last one sent has the highest priority,
and sources without a candidate are skipped. The ranking depends only on the
registered rotation state, so only the candidates arrive late in the cycle. A
response from an idle merge goes from the sub-bank's response register
straight into the ``mrsp`` port register, which gives the six-cycle lookup of
the specification.

The ``memreq`` flit and its credit pass through one port register each
between the data path and the pins.

Phase timer
-----------

The timer counts down from P - 1 to 0 and then advances ``phase``, loading
the next P from the core-side copy of ``PHASE_LEN``. After a core reset it
starts at phase 0 with P = 6,000 on the first cycle the top leaves reset.
``cfg_n`` and ``cfg_m`` are registered copies of ``N_DIRTY`` and ``M_CLEAN``
and follow a ring write as soon as the node has passed it to the core side.

Resets
------

``rst_n`` passes one ``reset_sync`` on ``core_clk``. Its output loads one
register for each sub-bank, one for the data path and one for the top. The
top's register feeds a second one, which matches the register that each
partition places on its own ``rst_n`` input. Every core register of the slice
therefore leaves reset on the same edge, the fourth after ``rst_n`` is
sampled high. The synchronizer asserts its output as soon as ``rst_n`` falls,
so assertion passes only the distribution register and the register behind it
before it reaches the core registers, within the bound given in Interface,
Core reset. Until then the valid and credit outputs can still be active.

``ring_rst_n`` passes one ``reset_sync`` on ``ring_clk`` and then a register
beside the ring input register. From there it goes through the reset register
of each node in hop order. The ring output register is held empty while any
stage of this chain is low, which lasts from the first ring edge after
``ring_rst_n`` falls until the data path's ``ring_out_rst_n`` rises. This hold
is what clears the frames in flight. The reset wave moves one node per ring
cycle, as the frames do, so a frame that is ahead of it is never caught by a
node and would otherwise leave after the reset. The nodes that such a frame
passes before the wave still answer it, so a write in it can reach the core
side before the reset values follow.

Storage that is read only behind a valid flag (the request store and the
response queue entries) has no reset. Every control register and every port
register has a synchronous reset, and so does the line FIFO, whose head drives
``req_buffer`` in every cycle.

Register ring
-------------

A frame is registered at the ring input, in the six nodes in hop order and in
the ring output register, so it leaves eight ring cycles after it entered.

.. list-table::
   :header-rows: 1

   * - hop
     - node
     - ``scan_in`` and ``scan_out`` bits
   * - 0
     - ``u_ring_node`` in the top
     - ``[4:0]``, tied to 0 on the output until scan insertion
   * - 1 to 4
     - ``u_subbank0`` to ``u_subbank3``
     - ``[9:5]`` to ``[24:20]``
   * - 5
     - ``u_data_path``
     - ``[29:25]``

Ring node
~~~~~~~~~

The node answers every frame from ring-side registers in the ring cycle in
which it holds the frame. Two handshakes join the ring side to the core side.
Each uses one request level and one acknowledge level, each through a
``sync_bit``, and the data that it carries is held in a register that does not
change while the request is up.

* The configuration handshake is started by the ring side after every
  accepted write, after a ring reset and whenever the synchronized
  ``cfg_taken`` flag of the core side is low. The core side loads ``cfg``
  from the held copy on the rising request and pulses ``cfg_written`` for the
  registers that the transfer brings, unless this is the first transfer
  after a core reset.
* The status handshake runs continuously. The ring side raises its request,
  the core side loads ``stat`` into a held register and acknowledges, and the
  ring side copies the held register when it sees the acknowledge. A round
  trip takes about six ring cycles, so a status copy is at most about ten ring
  cycles old.

A core reset clears ``cfg_taken``, which stays low until the core side takes
a configuration transfer. That is normally the one that the ring side starts
when it sees ``cfg_taken`` low, but a transfer whose request is still up when
the reset ends is taken at once. The ring side refuses every frame while its
synchronized copy of ``cfg_taken`` is low. Because of the synchronizer, the
refusals start two to three ring cycles after the core reset. A core reset
shorter than a ring cycle that meets a transfer can leave ``cfg_taken`` low
for less than a ring cycle, and then the ring side refuses no frame.

The status handshake stalls while the core side is in reset, so after a long
reset the status copy is as old as the reset. The ring side therefore keeps
refusing after ``cfg_taken`` returns until it has seen a status acknowledge
with the core side ready (``stat_fresh``). The acknowledge and ``cfg_taken``
can cross on the same ring edge, and without the flag the first read would be
answered one cycle before the copy took the new word.

Both handshakes must survive a reset of either side in mid-transfer without
the receiver taking a changing value:

* A ring reset drops the configuration request at once but clears the held
  copy one ring cycle later, after the core side can no longer be taking it.
* The synchronizer of the configuration acknowledge on the ring side is not
  reset, so that after a ring reset the ring side waits for an acknowledge
  that is still up before it starts a new transfer.
* A core reset lets the status acknowledge fall only with the ring side's
  request, and the held status register is cleared only while the acknowledge
  is low. The synchronizer of that request on the core side is not reset for
  this reason.

Choices where the specification is silent
-----------------------------------------

* Frames with op 0 or 3 pass every node unchanged, and their hop count is not
  decremented.
* A refused read leaves ``rdata`` as it arrived and sets ``done`` and
  ``error``.
* The first phase after a core reset lasts 6,000 cycles even when
  ``PHASE_LEN`` holds another value, because the core-side copy is at its
  reset value until the first transfer after the reset arrives. Later phases
  take the value that the core side holds at each boundary.
* A ring write that is accepted before the node has seen a core reset reaches
  ``cfg``, but its ``cfg_written`` pulse is lost when its transfer is the first
  one after the reset.
* The ``mrsp`` credit counter has 8 bits, so the mesh may hold at most 255
  credits of the slice.

RTL freeze
----------

The RTL of every level is frozen from the change that makes the ring node
refuse frames after a core reset until a new status word has arrived
(``stat_fresh``). A later RTL change needs a reason from a report, a review
or a failing test, and its commit names that reason. The layouts of the
eighth pass were built from the RTL before the change, so every level is
built and signed off again on the frozen RTL.
