Eighteenth pass
===============

The build folder of the seventeenth pass was still on the machine, with the
top (top-p17) routed, repaired and signed off (sign-top-13: setup +14.1 ps
at SS, hold +10.1 ps at FF, four pins over the 320 ps slew limit at SS). This
pass gave the top's ECO repeaters on long nets near the slew limit and made
its port buffer sizing read the slew at the ports, and ran the ECO again on
top-p17's routed database (top-p18); then, since core-clock skew across
the levels grew past the limit, it ran the ECO once more with the data
path's clock brought 15 ps later (top-p19), which is the layout of this
pass. Timing figures of the sign-off tool are at SS with 5% derates, 30 ps
of setup uncertainty and its own extraction; figures marked (flow) are the
flow's own.

Why the four slew misses stayed
-------------------------------

Probe pd1 (``flow/probes/llc_top_port_drive.tcl``, OpenROAD on two threads)
read top-p17's database and SPEF at the start of its third ECO round
(``6_eco_round.odb``), which gives the same four pins over the limit as
sign-off (385.2, 376.2, 356.5 and 333.7 ps at SS):

* ``source_flit[219]``: 48.2 fF of wire from the data path's
  ``rdrsp_flit[27]`` pin at (119, 92) um to its only load, the gating cell
  ``_15584_`` at (287, 78) um; ``source_flit[199]`` is the same.
* ``scan_out[26]``: 23.2 fF of wire from its port buffer ``output5981``
  (``BUFx2``) at (281, 95) um to the port at (284, 281) um. With the port
  buffer replaced in place, the port reads 307.8 ps (``BUFx4f``),
  293.1 ps (``BUFx6f``), 287.3 ps (``BUFx8``) and 279.9 ps (``BUFx12f``):
  most of the slew is the wire's own, so a stronger driver alone stays near
  the limit.

The ECO's port buffer sizing (``port_drive.tcl``) took the worst slew at
the pins of a port buffer's net and never at its ports, so it never saw
the two ``scan_out`` ports. The repair (``repair_design``) judges a net by
the top's own estimate on M4 to M7 (about 16 Ohm/um), and these nets are
routed slower than that; the seventeenth pass's probe had seen it count
such nets as repaired with no change.

Changes
-------

* ``flow/llc_top/slew_repeaters.tcl``, sourced by the top's ECO edits in
  every round after the global router starts following the changes: a net
  whose slew at a load, read on the extracted wires of the round before, is
  within ``SLEW_REPEAT_MARGIN`` (5%) of the 320 ps limit or over it, and
  whose farthest load lies more than ``SLEW_REPEAT_DISTANCE`` (80 um) from
  its driver, gets a ``BUFx6f`` (``SLEW_REPEAT_CELL``) half way along an L
  from the driver to its far loads, moved out of any partition. The
  repeater drives the net under its own name, so its ports and extracted
  wire stay with the long part; the driver and the loads within half the
  distance move to a new net. A net that repair must leave alone is written
  down (FLW 958) and gets none.
* ``flow/llc_top/port_drive.tcl`` reads the slew at a port buffer's ports
  as well as at its pins.

Probe run eco-p18a: the repair's own margin
-------------------------------------------

The first version took the repair's slew margin of 20% (256 ps) in place
of 5%. ``make eco-llc_top`` on twelve threads, stopped in its third round:

.. list-table::
   :header-rows: 1

   * - round
     - top-p17
     - eco-p18a (256 ps)
     - top-p18 (304 ps)
   * - 1: repeaters
     - none (``repair_design``: 122 buffers on 138 nets)
     - 131 (``repair_design`` then 6 buffers on 7 nets)
     - 25 (``repair_design`` then 101 buffers on 112 nets), and one port
       buffer made ``BUFx6f``
   * - 2: start (flow, extracted)
     - setup -2.9 ps, hold +3.5 ps, 8 slew misses
     - setup -13.0 ps, hold +5.0 ps, 4 slew misses
     - setup -6.9 ps, hold +2.6 ps, 5 slew misses
   * - 3: start (flow, extracted)
     - setup +4.4 ps, hold +6.4 ps, 4 slew misses
     - setup -15.2 ps, hold +6.8 ps, no slew miss
     - setup 0.0 ps, hold +6.1 ps, no slew miss

In eco-p18a one of the repeaters (``slew_repeat_1_86_``) stood on the
response merge's worst path, behind the buffer of the first sub-bank's
``rsp_valid``, and took 61.6 ps there; each round's setup repair then
ended above zero on its estimate while the extraction read -13.0 and
-15.2 ps. With 5% the first round puts repeaters on the 25 nets that are
near the limit or over it and leaves the rest to the repair, as before.

The slew misses left at the start of the second round of both runs were a
hold buffer of the first round (``hold12878``, ``hold12973``) that drives
the read-data queue's ``stored[1]`` inputs (380 to 384 ps), and in
top-p18 one pin at 320.2 ps (probes on copies of each run's
``6_eco_round`` database and SPEF, two threads); neither run started its
third round with a slew miss.

The top (top-p18)
-----------------

``make eco-llc_top`` on twelve threads, from top-p17's routed database;
make found only the ECO's inputs changed. ECO 43 minutes, report and GDS
8 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - result (top-p18)
   * - ECO round 1
     - clock alignment as in top-p17; 25 slew repeaters, one port buffer
       made ``BUFx6f``; ``repair_design`` 101 buffers on 112 nets; hold
       repair 89 buffers; 421 nets routed again
   * - ECO round 2
     - starts at setup -6.9 ps, hold +2.6 ps, 5 slew misses; one repeater;
       ``repair_design`` 6 buffers on 18 nets; hold repair 32 buffers; 94
       nets routed again
   * - ECO round 3
     - starts at setup 0.0 ps, hold +6.1 ps, no slew or load miss, which
       meets the ECO's stop test: no repair in this round (top-p17's third
       round repaired from +4.4 ps)
   * - routed
     - 16,780 cells (SLVT 6.9%), cell area 2,929.1 um2 (top-p17: 16,775
       cells, 2,928.4 um2)

.. figure:: ../doc/images/llc_top_route_topp18.png

   ``llc_top`` routed after its ECO (run top-p18, the flow's final routing
   picture, die 563.22 x 281.61 um).

.. figure:: ../doc/images/llc_top_worst_path_topp18.png

   The worst setup path of top-p18 after its ECO (the flow's final report,
   run top-p18): from the first sub-bank (magenta) through the band to the
   response merge east of the data path.

The project's layout checks on top-p18
--------------------------------------

Run by the same commands as in the seventeenth pass, in
``build/checks18``: ``check_slvt`` (6.9%), ``check_floorplan``,
``check_channels``, ``scripts/check_pin_order.py`` and
``scripts/check_scan_shift.sh llc_top`` all exit 0.

Sign-off and flat timing of top-p18
-----------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - sign-top-14 (full run, ``--record``, twelve threads, beside the flat
       timing and the layout checks)
     - **SIGNOFF FAIL**. Failed: electrical, only on its pending row
       ``llc_top:electrical``, which had no miss left under it (the row is
       removed): no pin over the slew limit in either mode at any corner,
       the worst ``_16368_/A1`` at 299.0 ps at SS (300.7 ps at FF); no
       load miss (the worst ``hold12934/Y`` at 12.4 fF against 23.0).
       Open: levels, on the sub-bank's run (sign-ts-14). Passed: everything
       else: slack (setup +0.04 ps at SS, ``u_subbank0/rsp_valid`` to
       ``u_response_merge.slots_used[2]``, +168.9 ps at TT and +256.4 ps at
       FF; hold +33.2 ps at SS, +17.4 ps at TT and +9.9 ps at FF, in both
       modes), clocks, power (190.35 mW), ir (1.88% on VDD and 1.78% on VSS,
       against 2.2%), lvs, and drc (331 of the 1,653 windows, the deck's
       sample; no violation, and 448,394 markers in 20 rules that stock
       blocks break too are not judged); 37 minutes in all
   * - sign-top-15 (full run, ``--record``, twelve threads, with the pending
       row ``llc_top:electrical`` removed)
     - **SIGNOFF OPEN**, open only on levels (the sub-bank's run,
       sign-ts-14); 28 passed, every figure as in sign-top-14; 38 minutes
       in all
   * - check_ir_shares (with ``--run`` of sign-ts-14, sign-dp-14 and
       sign-top-14)
     - PASS: VDD 0.46% + 1.88% = 2.34%, VSS 0.63% + 1.78% = 2.41%, against 3%
   * - flat-top-15 (``scripts/flat_timing.sh`` at SS and FF, side by side
       beside the sign-off run)
     - SS: setup -48.0 ps (7 endpoints, TNS -121.5 ps): the first sub-bank's
       request inputs (-48.0 ps, behind the six hold buffers of its own
       repair, as before), the second sub-bank's request inputs (-8.4 ps)
       and the first sub-bank's lookup request (-3.7 ps); every sub-bank's
       lookup response meets setup (the worst +55.2 ps at ``u_subbank0``);
       hold +13.2 ps; 2 pins over the slew limit (below). FF: setup
       +255.5 ps, hold +9.9 ps on ``core_clk`` and +11.0 ps on
       ``ring_clk``; 1 pin over the slew limit. Core-clock skew across the
       levels 107.9 ps at SS (limit 100 ps; 101.3 ps on top-p17) and
       84.3 ps at FF
   * - port budgets (``scripts/port_budgets.py`` on flat-top-15)
     - the sub-bank's requests 0.774 ns, its responses 0.766 ns (minimum
       -0.011 ns), its inputs from the data path at a minimum of -0.007 ns,
       the data path's read responses at a minimum of -0.008 ns and its
       write data at -0.013 ns; every other group within 0.729 ns. The
       script's change to the partitions' sign-off configurations was taken
       back, as before

The two pins over the slew limit in flat timing are over it in flat timing
only, as in flat-top-14: ``u_data_path/hold22566/A`` (402.4 ps at SS,
371.3 ps at FF), a hold buffer of the data path's own repair on its input
``dmd_set[23]``, whose pin the top reaches at 187 ps from the third
sub-bank's ``dmd_set[5]`` 110 um away, and the top's ``place9567/A``
(332.3 ps at SS), a buffer on the fourth sub-bank's ``swp_urgent`` output,
which the top's own timing, on the sub-bank's view, reads at 250.8 ps
(probe on top-p18's final database, two threads). The flat slew at a pin
inside the data path follows from the data path's own wire behind its pin,
which the top's view does not hold; neither was changed in this pass.


Excerpt: the summary of flat-top-15 at SS (``summary.txt``, written by
``scripts/flat_timing.sh``)::

    corner slow, output build/flat/flat-top-15/slow
    libraries 15 cell files (WC_NLDM_LIB_FILES) and 3 macro files
    link                   pass 175770 cells in llc_top and five partition instances, 40 macros, no black box
    constraints            pass constraints/llc_top.sdc, func mode, clocks propagated, references at the mean arrival
    parasitics             pass SPEF of llc_top, tag_subbank (4 placements) and data_path; every loaded net annotated, 1427 drivers without a load
    slew                   MISS 2 pins over their library's slew limit, worst u_data_path/hold22566/A at 402.4 ps against 320.0, in slew.txt
    setup core_clk         MISS worst -48.0 ps, TNS -121.5 ps, 7 failing endpoints
    hold core_clk          pass worst 13.2 ps, TNS 0.0 ps, 0 failing endpoints
    setup ring_clk         pass worst 840.8 ps, TNS 0.0 ps, 0 failing endpoints
    hold ring_clk          pass worst 36.3 ps, TNS 0.0 ps, 0 failing endpoints
    paths setup            pass 20 worst paths of each group in worst_setup.txt
    paths hold             pass 20 worst paths of each group in worst_hold.txt
    south registers: 60 behind mreq, 49 behind mrsp
    ports u_subbank0       MISS worst setup -48.0 ps, hold 20.9 ps, failing: lookup request setup -3.7, request setup -48.0
    ports u_subbank1       MISS worst setup -8.4 ps, hold 21.7 ps, failing: request setup -8.4
    ports u_subbank2       pass worst setup 97.2 ps, hold 13.2 ps
    ports u_subbank3       pass worst setup 34.5 ps, hold 81.6 ps
    ports u_data_path      pass worst setup 154.9 ps, hold 25.6 ps
    lookup u_subbank0      MISS edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup -3.7, lookup request hold 371.5, lookup response setup 55.2, lookup response hold 219.2 ps
    lookup u_subbank1      pass edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup 130.3, lookup request hold 332.2, lookup response setup 142.7, lookup response hold 139.8 ps
    lookup u_subbank2      pass edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup 231.2, lookup request hold 230.3, lookup response setup 172.6, lookup response hold 100.7 ps
    lookup u_subbank3      pass edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup 142.1, lookup request hold 271.7, lookup response setup 139.4, lookup response hold 194.3 ps
    south ports            pass worst setup 34.5 ps, hold 57.4 ps
    skew extremes (late): 788.6 ps at u_response_merge.g_source[0].u_queue.g_entry[0].stored[24]$_DFF_P_/CLK, 680.7 ps at u_data_path/u_mdin_port/g_entry[6].entry[241]$_DFF_P_/CLK
    skew core_clk          MISS 107.9 ps over 27700 sinks (late 107.9, early 98.3, with derates 196.7), limit 100 ps
    port budgets: 40 outside delays of port groups of the five placements, against their mean core_clk arrival, in partition_budgets.txt
    RESULT MISS slow exit=1 misses=6

Skew
~~~~

Flat timing's core-clock skew at SS grew from 101.3 ps (flat-top-14) to
107.9 ps: the data path's earliest register clock (the ``mdin`` line
buffer) came 5.4 ps earlier (680.7 ps) and the top's latest (the first
response queue's entry registers) 1.2 ps later (788.6 ps). The ECO's clock
alignment read the same arrivals as in top-p17 (the data path's registers
at 698.8 ps against a target of 705.2 ps, 0 balance buffers moved), so the
change comes after it, in the wires that its two repair rounds routed again;
which of them moved the data path's clock was not traced. The top's own
registers spread over 71.3 ps and the data path's over 81.5 ps, so the two
spreads together leave little room: a data path 10 to 45 ps later would
bring the skew under 100 ps on these arrivals, which top-p19 does (below).

Probe qh1 (``flow/probes/llc_top_queue_hold.tcl`` on top-p17's final
database, two threads) read the hold slack around the queue entries,
which the alignment leaves late: from the queue entries to the
``mrsp_flit`` registers hold is +10.8 ps at FF (+68.3 ps at SS), and scan
shifts between queue entries +10.5 ps at FF. Taking out the 26.9 ps balance buffer ahead of those groups,
20 to 22 ps late, would leave those paths below zero and bring hold buffers
onto the ``mrsp_flit`` inputs, which are the top's setup-critical endpoints.
A later data path narrows the hold of its inputs at FF (in flat-top-15
33.6 ps from the sub-banks' commands and 31.1 ps on the data array group;
its outputs' groups, down to 14.9 ps on ``memreq``, gain).

The data path's clock 15 ps later (top-p19)
-------------------------------------------

The data path's lead on the top's registers in the ECO's clock alignment
(``PARTITION_CLOCK_LEAD``, ECO section of ``flow/llc_top/config.mk``) went
from 50 to 35 ps. On top-p18 the top's paths into the data path had at
least +45.3 ps of hold at FF on ``core_clk`` (+16.9 ps on ``ring_clk``, at
the scan input ``scan_in[4]``) and its paths out of it at least +202 ps
of setup at SS (probe dp1, ``flow/probes/llc_top_data_path_ports.tcl`` on
top-p18's final database with its SPEF, two threads), and in flat-top-15
its inputs held by 31.1 ps and more at FF. ``make eco-llc_top`` on twelve
threads, from top-p17's routed database again, with the project's build
link pointed at a copy of top-p18's build folder (make found only the ECO's
inputs changed); 1 hour 16 minutes with the report and GDS. A first attempt
that gave make another folder as ``BUILD_DIR`` found every stage's inputs
changed, since the fingerprints hold the folder's path, and was stopped in
the sub-bank's synthesis; through the linked partition folders it had
rewritten the sub-bank's synthesis logs, its canonical RTLIL and its stage
fingerprints in the build folder, and the fingerprints were computed again
from the committed files (equal to what the sub-bank was built from).

.. list-table::
   :header-rows: 1

   * - stage
     - result (top-p19)
   * - ECO round 1
     - clock alignment: the data path 21.4 ps before its new target
       (720.2 ps), one balance buffer added ahead of it (23.3 ps); 25 slew
       repeaters, one port buffer made ``BUFx6f``; ``repair_design`` 101
       buffers on 112 nets; hold repair 52 buffers; 365 nets routed again
   * - ECO round 2
     - starts at setup -9.9 ps, hold +2.6 ps, no slew miss; one repeater;
       ``repair_design`` 4 buffers on 15 nets; hold repair 50 buffers; 99
       nets routed again
   * - ECO round 3
     - starts at setup +10.7 ps, hold +2.9 ps, 8 slew misses;
       ``repair_design`` 4 buffers and 5 resized cells on 13 nets; hold
       repair 17 buffers; 40 nets routed again
   * - routed
     - 16,781 cells (SLVT 6.9%), cell area 2,929.4 um2

.. figure:: ../doc/images/llc_top_route_topp19.png

   ``llc_top`` routed after its ECO (run top-p19, the flow's final routing
   picture, die 563.22 x 281.61 um).

.. figure:: ../doc/images/llc_top_worst_path_topp19.png

   The worst setup path of top-p19 after its ECO (the flow's final report,
   run top-p19): from the first sub-bank (magenta) through the band to the
   response merge east of the data path.

The layout checks, run as for top-p18 in ``build/checks19``, all exit 0
(SLVT 6.92%, channels 11.070 um, pin order, floorplan, scan shift of all
28,864 flops).

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - sign-top-16 (full run, ``--record``, twelve threads, beside the flat
       timing and the layout checks)
     - **SIGNOFF OPEN**, open only on levels (the sub-bank's run,
       sign-ts-14); 28 passed. slack: setup +9.9 ps at SS
       (``u_subbank0`` to ``u_response_merge.g_source[3].u_queue.write_select[5]``),
       +169.5 ps at TT and +256.0 ps at FF; hold +33.1 ps at SS, +17.4 ps
       at TT and +10.1 ps at FF, in both modes. electrical: no pin over the
       slew limit (the worst ``_16368_/A1`` at 299.1 ps at SS). power
       190.35 mW, ir 1.89% on VDD and 1.79% on VSS, lvs, and drc (331 of
       the 1,653 windows; no violation, 448,485 markers in the 20 rules that
       stock blocks break too); 38 minutes in all
   * - check_ir_shares (with ``--run`` of sign-ts-14, sign-dp-14 and
       sign-top-16)
     - PASS: VDD 0.46% + 1.89% = 2.35%, VSS 0.63% + 1.79% = 2.42%, against 3%
   * - flat-top-16 (``scripts/flat_timing.sh`` at SS and FF, side by side)
     - SS: setup -48.3 ps (7 endpoints, TNS -126.3 ps): the first sub-bank's
       request inputs (-48.3 ps), the second sub-bank's request inputs
       (-7.9 ps) and the first sub-bank's lookup request (-6.8 ps); every
       lookup response meets setup (the worst +55.8 ps); hold +14.4 ps; the
       same 2 pins over the slew limit (399.6 and 332.3 ps). FF: setup
       +249.9 ps, hold +10.0 ps on ``core_clk`` and +10.2 ps on
       ``ring_clk``; 1 pin over the slew limit. Core-clock skew across the
       levels 81.5 ps at SS and 70.1 ps at FF, both within 100 ps: the
       data path's ``mdin`` line buffer at 709.0 ps and its ``da_wdata``
       registers, now the latest, at 790.5 ps
   * - port budgets (``scripts/port_budgets.py`` on flat-top-16)
     - the sub-bank's requests 0.774 ns, its responses 0.766 ns (minimum
       -0.012 ns), the data path's read responses at a minimum of
       -0.008 ns and its write data inputs at -0.001 ns; every other group
       within 0.729 ns. The script's change to the partitions' sign-off
       configurations was taken back

Excerpt: the summary of flat-top-16 at SS (``summary.txt``, written by
``scripts/flat_timing.sh``)::

    corner slow, output build/flat/flat-top-16/slow
    libraries 15 cell files (WC_NLDM_LIB_FILES) and 3 macro files
    link                   pass 175771 cells in llc_top and five partition instances, 40 macros, no black box
    constraints            pass constraints/llc_top.sdc, func mode, clocks propagated, references at the mean arrival
    parasitics             pass SPEF of llc_top, tag_subbank (4 placements) and data_path; every loaded net annotated, 1427 drivers without a load
    slew                   MISS 2 pins over their library's slew limit, worst u_data_path/hold22566/A at 399.6 ps against 320.0, in slew.txt
    setup core_clk         MISS worst -48.3 ps, TNS -126.3 ps, 7 failing endpoints
    hold core_clk          pass worst 14.4 ps, TNS 0.0 ps, 0 failing endpoints
    setup ring_clk         pass worst 840.8 ps, TNS 0.0 ps, 0 failing endpoints
    hold ring_clk          pass worst 36.3 ps, TNS 0.0 ps, 0 failing endpoints
    paths setup            pass 20 worst paths of each group in worst_setup.txt
    paths hold             pass 20 worst paths of each group in worst_hold.txt
    south registers: 60 behind mreq, 49 behind mrsp
    ports u_subbank0       MISS worst setup -48.3 ps, hold 16.2 ps, failing: lookup request setup -6.8, request setup -48.3
    ports u_subbank1       MISS worst setup -7.9 ps, hold 22.7 ps, failing: request setup -7.9
    ports u_subbank2       pass worst setup 96.5 ps, hold 14.4 ps
    ports u_subbank3       pass worst setup 35.4 ps, hold 82.6 ps
    ports u_data_path      pass worst setup 170.8 ps, hold 34.6 ps
    lookup u_subbank0      MISS edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup -6.8, lookup request hold 371.6, lookup response setup 55.8, lookup response hold 226.8 ps
    lookup u_subbank1      pass edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup 127.9, lookup request hold 334.5, lookup response setup 143.0, lookup response hold 136.5 ps
    lookup u_subbank2      pass edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup 212.7, lookup request hold 230.9, lookup response setup 173.1, lookup response hold 100.9 ps
    lookup u_subbank3      pass edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup 140.3, lookup request hold 272.2, lookup response setup 140.5, lookup response hold 193.9 ps
    south ports            pass worst setup 25.9 ps, hold 65.9 ps
    skew extremes (late): 790.5 ps at u_data_path/da_wdata[234]$_DFF_P_/CLK, 709.0 ps at u_data_path/u_mdin_port/g_entry[6].entry[241]$_DFF_P_/CLK
    skew core_clk          pass 81.5 ps over 27700 sinks (late 81.5, early 70.2, with derates 173.4), limit 100 ps
    port budgets: 40 outside delays of port groups of the five placements, against their mean core_clk arrival, in partition_budgets.txt
    RESULT MISS slow exit=1 misses=5

Against the bar
~~~~~~~~~~~~~~~

Against top-p17, top-p19 has no pin over the slew limit at any corner
(four at SS before), setup +9.9 ps at SS (+14.1 ps), hold +10.1 ps at FF
(+10.1 ps); flat setup at SS -48.3 ps (-49.0 ps), two pins over the slew
limit in flat timing at SS and one at FF (six and three), and core-clock
skew across the levels 81.5 ps at SS and 70.1 ps at FF (101.3 and 80.1 ps).
Against the layout on the frozen RTL (top-p12: setup -33.4 ps, hold
+9.8 ps at FF, 3 pins over the slew limit; flat timing on top-p13:
-133.3 ps at SS, skew 118.7 ps), top-p19 is better on setup, hold, slew,
flat setup and skew; flat setup at SS still misses its limit, at the first
two sub-banks' request inputs.
