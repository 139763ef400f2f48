Eighth pass
===========

This pass finished the top's ECO on the routed top of the seventh pass
(top-p7), ran the top's first full sign-off, and made one RTL change. The
partitions are those of the seventh pass. Timing figures of the sign-off tool
are at SS with 5% derates, 30 ps of setup uncertainty and extracted
parasitics; figures marked (flow) are the flow's own.

The top's ECO
-------------

Non-default rules
   The router's first pass after the seventh pass's ECO read 9,238 to 10,922
   violations, and no iteration removed the 2,917 M1 and 1,227 M2 spacing
   violations among them. Its report (``-drc_report_iter_step 1``) named the
   balance buffers: their nets (902 of the 1,072 nets with a rule) had
   inherited the tree's double spacing (``CTS_NDR_*``), and the router held
   their pins and the rails beside them to it. The ECO now takes every
   non-default rule off before it routes. The routed wires keep their wider
   spacing, and the sign-off tool holds every net to the technology's own
   spacing (its note: "nets with a non-default rule were held to the LEF's
   spacing").

Locked neighbours
   The legalizer now moves only new and resized cells; the others are locked
   while it runs. The nets routed again fell from 1,565 to 926.

Port delay cells in the first round
   The first round's hold repair left -43.6 ps at ``u_subbank1/scan_in[2]``,
   a feedthrough net that repair leaves alone. The port buffers of such nets
   become delay cells in the first round too (10 of them), and the repair
   then ended at -0.3 ps against its 10 ps margin.

With these the ECO (eco-top-8) routed clean in two rounds in about
40 minutes: round 1 with 926 nets (4,665 violations after the first pass,
then 0), round 2 with 206 nets.

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - slew pins
   * - routed, before the ECO (sign-top-7a)
     - -145.8
     - -61.3 (FF)
     - 149
   * - after round 1 (flow, extracted)
     - -133.0
     - +1.9
     - 130
   * - after round 2 (sign-top-8)
     - -67.1
     - +0.8 (FF)
     - 60

Round 2 still missed: its repair saw no wire on the nets that it added
(EST-0027, wire load models, which ASAP7 lacks), so the buffers that it
inserted for long wires drove their routed wires over the slew limit again,
and the port buffers of feedthrough nets, which repair leaves alone, kept
their size (``input4930``, BUFx2, drove 27.4 fF at 653 ps).

The top's sign-off (sign-top-8)
-------------------------------

The full run on eco-top-8 (about two hours on eight threads beside other
runs, most of it in drc) passed 24 checks, among them DRC (331 of the
die's 1,653 windows, the deck's sample; 439,930 markers in the 20 rules that
stock blocks break too, as the tool reports), LVS, crossings, the bench,
coverage, mutants, gate-level simulation, IR and levels. The sub-bank's own
run had to be made again first (sign-ts-8, SIGNOFF PASS, same database as
sign-ts-6): its GDS had been streamed again after sign-ts-6, and the top's
power check counts a partition only with a run on the same GDS. With it the
power is 185.8 mW (54.9 mW in sign-top-7a) and the drop 12.7 mV, 1.82% of
VDD, as the grid probe of the seventh pass had read.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 7261 s
           fail pending/*: nothing fails under the pending row llc_top:drc: remove the row
   FAIL  levels       2 of 3 items passed, 0 s
           fail pending/*: nothing fails under the pending row llc_top:levels: remove the row
   OPEN  slack        32 of 33 items passed
           fail setup/func/SS: -0.06709 ns, u_subbank0/rsp_valid to u_response_merge.mrsp_flit[23]; 32 of 9617 endpoints miss
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.053075 ns (at most 0.05208), u_response_merge.mrsp_flit[29] at 0.765, mean 0.818
   OPEN  electrical   1 of 13 items passed
           fail slew/func/SS: 60 pins over; worst input4930/Y 0.6527 ns (at most 0.32)

The verdict was SIGNOFF FAIL only because two pending rows named misses that
the run no longer had. Both rows are removed.

Three rounds with estimates for the new nets (eco-top-9)
--------------------------------------------------------

Two changes went into a third round, run in a build folder of its own from
the same routed database (eco-top-9):

* Before each round's repair every net is estimated from the placement, and
  the extracted wires are then read over the estimates. The nets that the
  repair adds then have a wire. The estimate comes after the level's own
  edits, whose nets it would otherwise leave invalid (EST-0104 stopped the
  first attempt).
* A port buffer whose net reaches the slew margin (256 ps) becomes a BUFx6f
  (``flow/llc_top/port_drive.tcl``, 7 buffers in round 1).

.. list-table::
   :header-rows: 1

   * - round
     - starts with (flow, extracted)
     - repair
     - nets routed again
   * - 1
     - setup -145.8 ps, hold -61.3 ps
     - 91 slew buffers, 143 hold buffers (350 before)
     - 882
   * - 2
     - 20 slew and 1 load misses, setup -85.7 ps, hold +1.1 ps
     - 6 buffers, 5 hold buffers
     - 61
   * - 3
     - 7 slew and 1 load misses, setup -41.1 ps, hold +1.8 ps
     - 11 resized, 3 hold buffers
     - 24

Each round's routing ended with no violation. The timing run on its GDS
(sign-top-9a, --only timing) reads setup -32.3 ps (8 endpoints, TNS
-131 ps), 7 slew pins and 1 load pin over at SS, and 9 of 199 port
registers outside the spread (55.1 ps against 52.1). ``input4930`` kept its
BUFx2 and its 652.7 ps: the port-buffer step read no slew over its margin on
that net in any round, and why is not known yet. The worst setup path
leaves ``u_subbank0/rsp_valid`` 394 ps after the sub-bank's clock pin and
passes ten levels of the response merge's logic to ``mrsp_flit[11]``. The
full run on this database (sign-top-9, about 85 minutes, most of it in drc)
gave the same timing and passed DRC (331 windows), LVS, IR (1.82%), hold
(+0.8 ps at FF) and levels. Its verdict, SIGNOFF FAIL, came from the stale
rows ``llc_top:drc``, ``llc_top:levels`` and ``llc_top:record`` alone; it ran
with ``--record`` and wrote the top's figures into ``runs/signoff.csv``.

Flat timing of eco-top-9 (flat-top-9, both corners in three minutes each on
four threads) misses setup by 119.2 ps at SS (40 endpoints: u_subbank0 and
u_subbank1 request inputs, u_subbank3 control and data-path ports), hold by
1.9 ps at SS and 0.2 ps at FF (u_subbank0's control inputs), and the
core-clock skew is 129.7 ps at SS and 126.4 ps at FF against 100. The
south ports pass.

.. image:: ../doc/images/llc_top_route_topeco9.png

*The routed top of eco-top-9 (the flow's final report).*

The counter copy after a core reset
-----------------------------------

A bench case written from the interface document (its ring section) holds
the core reset for 400 to 585 core cycles and reads counters over the ring
as soon as the node answers. On the RTL of the seventh pass it failed in
every round: the first answered read returned the count from before the
reset, 43.4 to 62.8 ring cycles old against the limit of 16. A trace showed
the cause. The status handshake stalls while the core side is in reset, and
after the release ``stat_ack_ring`` and ``core_ready`` rise on the same ring
edge through their synchronizers, so the node answered one cycle before
``stat_ring`` took the new word.

The ring node now refuses frames after a core reset until it has seen a
status acknowledge with its core side ready (``stat_fresh``), and the
interface document says so. A first version set the flag from
``stat_capture``; synthesis then buffered ``stat_request`` ahead of its
synchronizer, and the data path's floorplan check failed on it in CI. The
flag follows ``stat_ack_ring`` instead, which rises only while the request is
high. With the change the bench passes in all three configurations (16 of
16 cases), coverage is 99.74% / 99.68% (``llc_top``), 99.32% / 99.16%
(``tag_subbank``) and 100% / 100% (``data_path``) of lines and branches, and
26 of 30 mutants (15 of 20 in control), 28 of 30 (18 of 20) and 26 of 30
(17 of 20) are caught (``--only`` runs). The layouts of this pass are of the
RTL before this change, so no level is signed off on the frozen RTL yet.

Port budgets
------------

The flat timing now measures each port group's outside delays against each
placement's mean ``core_clk`` arrival, and ``scripts/port_budgets.py`` writes
them into the partitions' sign-off configurations as ``[[timing.port]]``
entries, widened to the document's budget (0 to 0.729 ns). From flat-top-9:

.. list-table::
   :header-rows: 1

   * - partition
     - ports
     - budget (ns)
   * - ``tag_subbank``
     - request inputs
     - 0.0 to 0.796
   * - ``tag_subbank``
     - response outputs
     - 0.0 to 0.832
   * - ``tag_subbank``
     - outputs to the data path
     - 0.0 to 0.911
   * - ``tag_subbank``
     - inputs from the data path
     - -0.011 to 0.729
   * - ``tag_subbank``
     - control inputs
     - -0.009 to 0.758
   * - ``data_path``
     - data-array inputs
     - -0.002 to 0.729
   * - ``data_path``
     - read-response outputs
     - -0.014 to 0.729
   * - ``data_path``
     - command outputs
     - -0.011 to 0.729

Every other group stays at the document's budget. The partitions' SDCs
still set 0.729 and 0, so their next sign-off runs fail the sdc check
(pending rows ``tag_subbank:sdc`` and ``data_path:sdc``). The large figures
record what the top's paths take today, most of it in the response merge and
the request dispatch, and those paths are the first to be shortened before
the partitions are asked to give up time.

Left open
---------

* Setup of the top (-32.3 ps after three rounds), its 7 slew pins, the port
  buffer ``input4930`` that the port-buffer step missed, and the port
  registers' spread (9 of 199 over 52.1 ps).
* Flat timing (-119.2 ps at SS) and core-clock skew across the levels
  (129.7 ps against 100).
* The partitions' SDCs against the measured budgets.
* Every level on the frozen RTL, and a clean ``make signoff``.
* The survivors on the changed RTL: ``llc_top`` 9, 21, 22, 28, 92, 98, 99,
  105 and 109; ``tag_subbank`` 5, 8, 90 and 98; ``data_path`` 15, 16, 21, 27,
  99, 100 and 103.
