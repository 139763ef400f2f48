Eleventh pass
=============

This pass began on a new machine with an empty build folder, so every level
was built again from synthesis with ``make`` on the frozen RTL and the flow
of the tenth pass. Timing figures of the sign-off tool are at SS with 5%
derates, 30 ps of setup uncertainty and extracted parasitics; figures marked
(flow) are the flow's own.

The partitions
--------------

``make eco-tag_subbank abstract-tag_subbank`` and ``make eco-data_path
abstract-data_path`` ran side by side on four threads each. Placement gave
the same timing as in the ninth pass (sub-bank -21.2 / -20.2 ps, data path
-57.0 / -20.5 ps, flow), but the routed results are not bit for bit those
of the tenth pass: the sub-bank's sign-off figures differ in the last digits
(table below).

.. list-table::
   :header-rows: 1

   * - item
     - ``tag_subbank`` (ts-p9)
     - ``data_path`` (dp-p9)
   * - detailed routing
     - 0 violations, 58 minutes on four threads
     - 0 violations, 109 minutes on four threads (35 iterations)
   * - ECO
     - round 1: one ``HB4xp67`` at ``rsp_flit[3]`` ``SI``, 45 nets; round 2:
       2 nets; ``in_word[34]`` keeps 7.3 ps of hold (flow) without the setup
       room for a cell
     - round 1: 9 ``BUFx2`` at input registers, 6 endpoints without the
       setup room, 1,116 nets, in one attempt (no pin without an access
       point); round 2 starts at setup -21.2 ps, hold +4.6 ps (flow), one
       more ``BUFx2`` and 58 nets
   * - standard cells, SLVT share
     - 24,470, 20.8%
     - 50,139, 22.5%
   * - sign-off run
     - sign-ts-12, 25 minutes on six threads
     - sign-dp-10a, ``--only slack,electrical,corners``

sign-ts-12 ends in **SIGNOFF OPEN**, open only on ``sdc`` (its pending row
``tag_subbank:sdc``): setup +10.6 ps, hold +7.4 ps, mutants 29 of 30 (one
more proved equivalent) and 19 of 20 in control, lines and branches 99.32%
and 99.16%, static IR drop 0.35% (VDD) and 0.41% (VSS), 32.75 mW. Its
figures are in ``runs/signoff.csv`` (``--record``).

The data path's ECO ran three rounds in one attempt (round 3: 16 nets;
eight input registers keep 6.9 to 8.0 ps of hold (flow) without the setup
room for a cell) and ended about 19:45, too late for a full sign-off run
before the landing. A run of three checks on its GDS (sign-dp-10a,
``--only slack,electrical,corners``, so no sign-off) passed all three: setup
+6.3 ps at SS (``da_rdata[31]`` to ``da_rdata_q[31]``), hold +3.6 ps at FF
(``da_rdata[137]`` to ``da_rdata_q[137]``). That hold is less than the 4 to
6 ps by which flat timing can read hold inside a partition below the
partition alone. The rest of the data path's checks (bench, mutants, DRC,
LVS, IR, gate-level simulation and the others) did not run on this build;
its last full run is sign-dp-9 of the tenth pass. ``check_scan_shift``
passed on the sub-bank's rebuilt netlist (five chains, 3,627 flops, 75 s)
and was not run on the data path's.

The top
-------

The top was started once the data path was routed, on the sub-bank's final
views and views of the data path written from its routed database before the
ECO (the same abstract LEF; the ECO adds hold cells at data inputs). Its
stages ran through ``make`` with those views named on the command line, so a
plain ``make`` would build the top again on the final views.

.. list-table::
   :header-rows: 1

   * - stage
     - result (top-p11)
   * - placement
     - setup +170.9 ps, hold -16.4 ps (flow, estimated wires)
   * - clock tree
     - 318 register groups from 695.5 to 863.7 ps before the balance and from
       829.1 to 881.2 ps after it, with 1,447 balance buffers (target
       863.7 ps); the data path's registers at 829.1 ps, the sub-banks' at
       832.6 to 839.8 ps
   * - global routing
     - 38 minutes (2,260 s), most of it in overflow iterations; no overflow
       at the end, 385,990 um of wire
   * - detailed routing
     - stopped in its first iteration (30%, 2,441 violations), see below

Global routing ran its overflow loop twice (first the clock nets, then all
nets), each to 28 or 29 of its 30 iterations. Every marker in its
congestion reports lies in one place: x = 266 to 275 um, y = 92 to 112 um,
where the data path's north edge (y = 91.82 um) and the gap between the
second and third sub-banks (x = 275.78 to 286.85 um) meet the 14 um channel
above the data path. The gcells at y = 107.7 um, over the second sub-bank's
edge, have a horizontal capacity of 3 (only M6 is free above a partition, and
the top's grid takes part of it), and the nets there are the response
merge's second source queue with its clock gates and leaves, the lookup
and sweep fields to the sub-banks, and the balance buffers' nets. In the
10 um square at x = 270 um, y = 100 um, 87 of the 187 placed cells were
clock cells, most of them balance buffers inserted at the response merge's
leaf buffers.

The balance step now delays each clock gate's branch once, at the gate's
clock input, by what its earliest group lacks, before the leaf groups get
chains of their own (``flow/llc_top/clock_balance.tcl``). On the same
placement (probe topb) it put 213 buffers ahead of 61 of the 69 clock
gates and 736 balance buffers in all, in place of 1,447, for the same spread
of groups (829.1 to 881.2 ps); that square then held 51 clock cells of 156.
Global routing of the probe, on the same views and twelve threads, took
522 s in place of 2,260 s: one overflow loop of 20 iterations (34, 5 and 16
markers at iterations 5, 10 and 15, at the same channel mouth), no second
loop and no overflow at the end, with 368,108 um of wire in place of
385,990. Timing on the global routes of both databases (``estimate_parasitics
-global_routing``, both corners, no repair yet, since the top leaves repair
to its ECO):

.. list-table::
   :header-rows: 1

   * - database
     - setup (TNS)
     - hold
     - worst slew
   * - top-p11, balance per leaf group
     - -423.7 ps (-6,861 ps)
     - -114.9 ps
     - 1,404 ps (124 slew and load pins over)
   * - probe topb, balance at the clock gates first
     - -206.0 ps (-2,722 ps)
     - -95.2 ps
     - 670 ps (140 pins over)

The probe was not routed further.

.. image:: ../doc/images/llc_top_cts_topb.png

*The top after its clock tree in probe topb (``flow/llc_top/layout_image.tcl``
on its ``4_cts.odb``): the top's logic sits in the band above the data path
and at its north-east corner, where that band meets the gap between the
second and third sub-banks.*

Detailed routing of top-p11 was stopped in its first iteration, because it
could not end, be repaired and signed off within the pass, and the probe's
global routing needed the threads.

What was not run
----------------

* The top's detailed routing, ECO, GDS, sign-off run and flat timing on the
  frozen RTL; the top's rows in the README and ``signoff/pending`` still
  stand on the eighth pass (row ``frozen_rtl_layouts``).
* The balance change of this pass was judged at the clock tree and at global
  routing only; its effect on hold, on the clock gates' enable paths and on
  skew across the levels has not been measured after routing.
* The data path's full sign-off run and ``check_scan_shift`` on its rebuilt
  netlist.
* No clean ``make signoff`` has run.
