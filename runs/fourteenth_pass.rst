Fourteenth pass
===============

Two faults of the frozen RTL were mended in this pass, one in each
partition, and both partitions were built again from synthesis on a new
machine with an empty build folder. Timing figures of the sign-off tool are
at SS with 5% derates, 30 ps of setup uncertainty and extracted parasitics;
figures marked (flow) are the flow's own.

The RTL changes
---------------

**Deadline rule.** The urgency test counted only the lines ahead of each
pass, at four cycles each. A bench case with one sub-bank's pipeline kept
busy by ``LOOKUP`` s from a reset (deadline run, "busy pipeline") showed a
line going 48,189 cycles without a restore on the old RTL: when the pass of
phase 0 turned urgent, the sweep still had to visit the 1,536 sets of the
three passes ahead of it. A write stream into one bank of a group beside a
full bank (fullcache run, "write stream beside a full bank, idle lines")
kept a line 48,072 cycles without a restore, because four refresh commands
waited in the sweep queue while the pass had no line left ahead of its
pointer. The same stream without idle lines left a pass of the first
interval outstanding until R - G after the reset (its base was the reset
cycle), eight passes built up, and a phase change was dropped, so
``PASSES`` stayed one behind for good.

The test now adds, for each pass, the held sweep credits and every line
ahead at four cycles, and every set still to visit at three, and it covers
k = 0 to 11. Reset places the starts of phases 1 to 3 one to three shortest
phases back. The corrected budget sets the top of P's range to 7,472 cycles
(was 7,904) and keeps at most seven passes outstanding (Specification,
Deadline rule and Refresh budget). On the corrected RTL the latest refreshes
in the two cases came 47,712 and 47,784 cycles after their restores, and no
more than seven passes were outstanding.

**Line buffers.** With ``READ`` and ``WRITE`` hits in turn, each data link
carried 0.333 lines per cycle: a returned line wrote all eight line-buffer
macros and held back an ``mdin`` beat, and an array write read all eight and
held back an ``mdout`` beat. An ``mdin`` line is now written, and an
``mdout`` line read, whole in one cycle, with two 256-bit registers holding
the beats of an outgoing line. Each macro port then spends one cycle on the
data-array block's line and one on the link's in every two, and both links
carry 0.500 lines per cycle at once (stream run, "both data links busy",
which now gives the figures ``data_in_lines_per_cycle`` and
``data_out_lines_per_cycle``).

.. list-table::
   :header-rows: 1

   * - figure
     - RTL before (15f608e)
     - RTL now
   * - latest refresh after a restore, busy pipeline
     - 48,189 cycles (the data-array model's scan)
     - 47,712 cycles
   * - latest refresh after a restore, stream beside a full bank
     - 48,072 cycles
     - 47,784 cycles
   * - passes outstanding, stream without idle lines
     - 8, then a phase change dropped
     - at most 7
   * - ``mdin`` and ``mdout`` lines per cycle, both links busy
     - 0.333 and 0.333
     - 0.500 and 0.500
   * - sub-bank standard cells (routed)
     - 24,470
     - 26,808

The bench and the function checks
---------------------------------

The bench gained the three refresh cases (deadline run, "busy pipeline";
fullcache run, "write stream beside a full bank", with and without idle
lines), a ``PASSES`` watch in every run, the run with both links busy, an
onset window for the busy bank's first urgency, a pass over empty sets after
a reset, and the power-on order and reset figures that the Interface now
states. Each new check failed on the RTL before these changes (15f608e) and
passes now; the twelve runs simulate about 845,000 cycles.

.. list-table::
   :header-rows: 1

   * - run (``signoff run --only``)
     - bench
     - lines / branches
     - mutants caught, all / control
     - survivors
   * - func-top2 (``llc_top``: lock, design, bench, coverage, mutants)
     - 12 of 12 runs, 19.5 s of simulation
     - 99.74% / 99.68%
     - 28 of 30 / 20 of 20
     - 24, 28 (clock-gate and meta write-enable mutants, reasons in the
       Verification document)
   * - func-ts (``tag_subbank``: bench, coverage, mutants)
     - 12 of 12
     - 99.33% / 99.16%
     - 28 of 30 (1 more proved equivalent) / 19 of 20
     - 5, 25, 90; sign-ts-13, before the onset and empty-pass checks, had
       also left 21 and 28
   * - func-dp (``data_path``: bench, coverage, mutants)
     - 12 of 12
     - 100% / 100%
     - 29 of 30 / 19 of 20
     - 15, 99

Survivor 25 moves the sweep's urgency at most four cycles earlier, which the
Specification's latency bound does not pin down; survivor 15 writes an empty
entry of the ``mdin`` FIFO. Their reasons are in the Verification document
(section Mutants) and rest on reasoning, not on proofs.

The sub-bank (ts-p14)
---------------------

``make eco-tag_subbank abstract-tag_subbank`` on four threads, from synthesis
on the new RTL.

.. figure:: ../doc/images/tag_subbank_route_tsp14.png

   ``tag_subbank`` routed after its ECO (run ts-p14, the flow's final routing
   picture, 114.64 x 170.37 um).

.. list-table::
   :header-rows: 1

   * - stage
     - result (ts-p14)
   * - placement
     - setup +36.5 ps, hold -20.2 ps (flow, estimated wires); 25,504 cells
   * - detailed routing
     - 0 violations, 28 minutes on four threads
   * - ECO
     - one round: one ``HB4xp67`` at a scan port for hold, 62 nets routed
       again; setup +0.3 ps, hold -6.5 ps (flow) before it
   * - routed
     - 26,808 cells (SLVT 21.8% without ties), 95.9% of the core's rows
       with fill
   * - sign-ts-13 (full run, ``--record``, six threads, 17 minutes)
     - **SIGNOFF OPEN**, open only on ``sdc`` (the port budgets of row
       ``tag_subbank:sdc``). Setup +13.1 ps at SS (``req_tag[17]`` to
       ``in_word[28]``), hold +8.8 ps at FF, IR drop 0.46% (VDD) and 0.63%
       (VSS) against 0.8%, 33.56 mW, DRC and LVS clean, coverage 99.33% of
       lines and 99.16% of branches, mutants 26 of 30 (1 more proved
       equivalent) and 19 of 20 in control with the bench of that moment
   * - check_scan_shift
     - PASS: 3,837 scan flops on five chains (35 s)

The data path (dp-p14, dp-p14b)
-------------------------------

dp-p14 (``make eco-data_path abstract-data_path`` on four threads) placed at
setup -48.9 ps and hold -20.5 ps (flow) and routed globally without overflow,
but detailed routing did not converge: after 45 iterations in 2 hours 10
minutes it still had 321 violations, and the count had swung between 165 and
1,929 since iteration 16. It was stopped. Violations per iteration:

.. code-block:: text

   26655 7532 6453 1627 948 753 595 554 489 428 349 312 290 286 238 237 233
   1388 553 361 306 280 256 255 247 1248 465 325 224 179 179 176 165 1929
   689 617 363 363 234 218 203 471 322 321

Almost all of them lay within 12 um of the south edge between x = 105 and
135 um (shorts and end-of-line keep-outs on M2 and M4 among ``mdin_flit``,
``da_rdata`` and ``u_mdout_port`` nets). Cell area in the rows of that edge,
after the tree and hold repair, from the same script on the build of the RTL
before (killed at detailed routing), on dp-p14 and on dp-p14b, whose
placement reads setup -43.6 ps and hold -20.5 ps (flow):

.. list-table::
   :header-rows: 1

   * - rows
     - RTL before
     - dp-p14
     - dp-p14b
   * - x 100 to 140 um, y 0 to 6 um
     - 38 to 55%
     - 74 to 79%
     - 40 to 61%
   * - x 100 to 140 um, y 6 to 12 um
     - 24 to 38%
     - 66 to 76%
     - 38 to 48%
   * - ``u_mdout_port`` cells in x 80 to 145 um, y below 20 um
     - 321 (45.6 um2)
     - 1,306 (233.8 um2)
     -

The outgoing line's two beat registers (512 flops) and the 512-bit store
path of incoming lines settle beside the link pins. A partial placement
blockage capping those rows at 45% during global placement (probe dpx, on
dp-p14's floorplan) left them at 22 to 27% after global placement, against
38 to 64% without it. The legalizer's check then failed on the tap cells
under the blockage, so the flow now removes it before repair
(``flow/data_path/strip_blockage.tcl``, ``strip_release.tcl``) and routes on
eight threads. dp-p14b is that build.

dp-p14b routed with no violation after 22 iterations of detailed routing,
in 44 minutes on eight threads:

.. code-block:: text

   22903 4594 3363 758 477 290 185 162 153 148 124 99 98 98 10 10 4 4 4 4 4 0

Placement read setup -43.6 ps and hold -20.5 ps (flow), as did dp-p14
within a few ps, so the cap cost no timing there. After routing the flow read
setup -9.9 ps and hold -2.6 ps (extracted). The ECO's first round put in 16
buffers for slew, 112 hold buffers and three endpoint buffers (three more
endpoints kept 7.4 to 8.0 ps of hold without the setup room), and was routing
its 1,091 nets again when the pass ended. The data path has 51,587 cells
(SLVT 20.9% without ties). No sign-off check has read it.

The top
-------

The top was not built on the new RTL in this pass, since it reads both
partitions' final views. Its SDC now holds every pin, the partitions' pins
included, to the 320 ps slew limit, so that placement and every repair see
the partitions' pins (the thirteenth pass found 373 of them over the limit
after routing); the ECO's own late limit is gone. The clock alignment of the
ECO stays.

What was not run
----------------

* No sign-off run of the data path or the top on the new RTL, no flat timing,
  no top-level scan or four-state check on the new netlists, and no clean
  ``make signoff``.
* The data path's own bench, coverage and mutant checks ran on the new RTL
  (table above); its layout checks did not.
