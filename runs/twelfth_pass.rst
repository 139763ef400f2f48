Twelfth pass
============

The build folder of the eleventh pass was still on the machine, so this pass
started from both partitions' final views. The data path's full sign-off run
came first, and the top was built through a plain ``make eco-llc_top
abstract-llc_top`` on those views: the first top of the frozen RTL built
on the data path's final views, and the first with the clock balance that
delays each clock gate's branch once at the gate. Timing figures of the
sign-off tool are at SS with 5% derates, 30 ps of setup uncertainty and
extracted parasitics; figures marked (flow) are the flow's own.

The data path
-------------

sign-dp-11 (full run, ``--record``, three threads, 59 minutes) on the data
path that the eleventh pass built through its three-round ECO ends in
**SIGNOFF PASS**: 27 checks passed, and frozen, antenna, rebuilt, levels,
goals, faults and record had nothing to judge. Setup +6.3 ps (``da_rdata[31]``
to ``da_rdata_q[31]``), hold +3.55 ps at FF, mutants 30 of 30 and 18 of 20 in
control (survivors 99 and 100, the same two as in earlier passes), lines and
branches 100% and 100%, static IR drop 0.50% (VDD) and 0.47% (VSS), 49.13 mW,
no clock or data pin over its slew or load limit. ``check_scan_shift
data_path`` passed on the same netlist (9,096 scan flops, every one on a
chain, 219 s).

The top (top-p12)
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - result (top-p12)
   * - placement (8 minutes)
     - setup +158.5 ps, hold -16.7 ps (flow, estimated wires)
   * - clock tree (4 minutes)
     - 319 register groups from 705.0 to 911.6 ps before the balance; 222
       buffers ahead of 59 of the 69 clock gates, then two rounds at the
       leaf groups: 689 balance buffers in all, groups from 862.0 to
       929.0 ps (target 911.6 ps); the data path's registers at 862.0 ps,
       the sub-banks' at 870.1 to 877.5 ps (their aims are 50 and 40 ps
       ahead of the target)
   * - global routing (19 minutes)
     - one overflow loop of 24 iterations (31, 8, 8 and 3 markers at
       iterations 5, 10, 15 and 20, all in the gcell row at y = 107.7 um
       between x = 240 and 274 um, over the second sub-bank's south edge);
       no overflow at the end, 374,460 um of wire
   * - detailed routing (2 hours 24 minutes on 12 threads)
     - 9,305, 1,089, 739, 44, 1, 1 and 0 violations
   * - routed, before the ECO
     - setup -166.6 ps, hold -112.7 ps (flow, extracted)
   * - ECO round 1
     - the partitions' clocks aligned (22.8 to 23.9 ps added ahead of the
       data path and three sub-banks), one port buffer made a delay cell,
       9 made BUFx6f, 105 buffers for 118 slew misses, 25 endpoint hold
       cells, 19 endpoints without the setup room for one; 1,705 nets routed
       again (5,337 violations after the first pass, then 0)
   * - ECO round 2
     - starts at setup -61.5 ps, hold -86.9 ps (flow), 3 slew misses; 2
       buffers for slew, 22 setup endpoints repaired by sizing, 5 hold
       buffers, 5 endpoint hold cells, 12 endpoints without the setup room;
       998 nets routed again (6,224 violations after the first pass, then 0)
   * - ECO round 3
     - starts at setup -40.9 ps, hold -16.3 ps (flow), 3 slew misses; 92
       hold buffers at 31 endpoints, 1 buffer for slew; 213 nets routed
       again
   * - after the ECO
     - routed with no violation; GDS written. A probe on ``6_final.odb`` with
       ``6_final.spef`` (flow parasitics, both corners): setup -33.4 ps at SS,
       7 endpoints under 0, all ``mrsp_flit`` (worst ``mrsp_flit[1]``); hold
       +9.8 ps at FF

Global routing of this placement took 19 minutes, against 9 for the probe
topb of the eleventh pass on the data path's earlier views; its markers lie
at the same channel mouth. Timing on its global routes (a probe with
``estimate_parasitics -global_routing``, no repair, since the top leaves
repair to its ECO): setup -334.7 ps (TNS -23,664.5 ps), hold -129.9 ps. The
worst setup path runs from the reset register ``top_rst_n`` (clock at
942.3 ps) through the reset fan-out (an ``INVx3`` driving 28 loads in
485.9 ps) to the ring node's configuration clock gate (clock at 720.9 ps);
the worst slew was 706 ps at that inverter's input.

Setup and hold at the response merge's output registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The misses that the ECO's rounds leave are at the response merge's output
registers ``mrsp_flit``, which miss setup and hold at once. Probes on copies
of the ECO's databases between rounds (``6_eco_round.odb`` with its SPEF,
the flow's extraction, both corners):

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS
     - hold at FF
   * - after ECO round 1
     - -61.5 ps
     - -86.9 ps at ``mrsp_flit[31]`` (29 of the 48 ``mrsp_flit`` registers
       under -39 ps); ``mrsp_flit[31]`` has 33.7 ps of setup slack, too
       little for a cell
   * - after ECO round 2
     - -40.9 ps at ``mrsp_flit[36]``; 10 endpoints under 0, 9 of them
       ``mrsp_flit`` registers, the tenth ``u_subbank0/req_buffer[4]``
       (-1.1 ps)
     - -16.3 ps at ``mrsp_flit[16]``; 6 endpoints under 0, all ``mrsp_flit``

After round 1, the hold path of ``mrsp_flit[31]`` was the top's own: from
``g_source[1].u_queue.g_entry[8].stored[31]``, whose clock arrives at
481.9 ps at FF, through six gates to ``mrsp_flit[31]``, whose clock arrives
at 667.7 ps. The two clock paths part right after the clock port's first
buffer. On the capture side, ``clock_balance_401`` (a ``BUFx4`` at x =
286.2, y = 89.1 um, east of the data path's north-east corner) takes
140.9 ps at FF from ``clkbuf_2_0_0_core_clk_regs`` (at x = 254.0, y =
99.1 um) where its neighbours in the chain take 15 to 17 ps. At SS the 48
``mrsp_flit`` clock pins spread from 858.8 to 1,002.9 ps after routing,
where the tree step had put every group between 862.0 and 929.0 ps on
estimated wires. Their setup paths start at the sub-banks' ``rsp_valid``
(clock pin at 620.3 ps at SS) and cross the channel to the response merge.

.. image:: ../doc/images/llc_top_core_clk_routes_topp12.png

*The routed core-clock nets of top-p12 before its ECO (the flow's final
report on the routed database, slow corner). Clock nets that join cells in
the channel above the data path and at its north-east corner run in long
loops over the second sub-bank and over the data path.*

The tree step measures the balance on estimated wires (``set_wire_rc -clock``
on M5), but the routed clock nets of the top leave the channel and detour
over the partitions, where the top has only its upper layers, and around the
congested channel mouth. The balance therefore does not hold after routing,
and the registers that it clocks late get hold misses on paths with little
setup room. Two changes
follow from this and have not been tried: giving the top's clock nets a
routing layer range and guides that keep them in the channel, and measuring
the balance again on global routes (before detailed routing) so that the
chains at the clock gates and leaves are set against routed lengths.

What was not run
----------------

* The top's ECO ended and its GDS was written shortly before the landing;
  its timing views were still being written. Its sign-off run (none of its
  checks ran on top-p12),
  flat timing at SS and FF, the cross-level skew measure and
  ``check_scan_shift llc_top`` did not run on the frozen RTL. The top's rows
  in the README and ``signoff/pending`` still stand on the eighth pass (row
  ``frozen_rtl_layouts``).
* The two changes named above (a layer range or guides for the top's clock
  nets, and a balance measured on global routes) have not been tried.
* The timing figures of top-p12 before and during its ECO are the flow's own
  (OpenROAD's extraction, and ``estimate_parasitics -global_routing`` for the
  global routes), read by probes on copies of its databases; they are not
  sign-off figures.
* No clean ``make signoff`` has run.
