Seventeenth pass
================

The build folder of the sixteenth pass was still on the machine, with the
top (top-p16) routed, repaired and signed off (sign-top-12: setup -35.1 ps
at SS on the response merge's ``mrsp_flit`` registers, hold -0.4 ps at FF at
three ``da_rdata`` feedthroughs). This pass moved the response merge's
gating next to its ``mrsp`` registers at placement, made the ECO's port delay
cells keep the repair's hold margin, and built the top again from placement
on top-p15's synthesis. Timing figures of the sign-off tool are at SS with
5% derates, 30 ps of setup uncertainty and its own extraction; figures
marked (flow) are the flow's own.

Probes: the response merge's gating beside its registers
--------------------------------------------------------

Each probe copied the top's results up to global placement
(``3_3_place_gp.odb``, the same in top-p15 and top-p16) into a build folder
of its own and ran the flow's resize, detailed placement and clock-tree
steps on six threads with ``PRE_RESIZE_TCL`` set to the script of its row.
Each then ran ``flow/probes/llc_top_grt_layers.tcl`` on its clock-tree
database with the flow's router arguments (``-resistance_aware
-critical_nets_percentage 30``) on four threads, and timed the global route
with its parasitics. For comparison, top-p15's placement read +58.6 ps after
placement repair, -7.2 ps after the tree and -14.1 ps on the global route
(probe grtp of the sixteenth pass).

.. list-table::
   :header-rows: 1

   * - probe
     - script
     - after placement repair (flow)
     - after the tree (flow)
     - global route
   * - mp1
     - the last three cells ahead of each ``mrsp_flit`` register onto the
       register; buffers counted as cells
     - +33.2 ps
     - -20.5 ps
     - -18.1 ps (``u_request_queue.port_line[29]``; ``mrsp_flit[47]``
       -16.6 ps). The placer's timing-driven mode had already put buffers
       (``place9041``) between the gating cells and the ``OR4`` gates, so
       the walk moved those buffers and left every gating cell at its
       queue: the worst path kept its shape
   * - mp2
     - as mp1, passing buffers without counting them, and removing the
       placer's buffers ahead of the moved cells (313 cells, 102 buffers)
     - +75.5 ps
     - -8.2 ps
     - -57.8 ps at ``mrsp_flit[42]``, whose OR tree is one cell deeper: its
       first source's gating cell (``_14816_``) stayed at its queue behind
       three wire buffers. Router: 16 minutes, no overflow at the end
   * - mp3
     - the walk stops after the cell that reads a partition's output (the
       gating cell), at most six cells deep (378 cells, 115 buffers)
     - +122.9 ps
     - +8.6 ps
     - stopped: the router still had overflow after its 30 rounds, in the
       band's east end (x = 247 to 275 um, y = 92 to 108 um, 5 gcells with
       one track too few), dropped the non-default rule of a queue's clock
       net and started its rounds again; it was stopped in the second set,
       31 minutes after the probe started. Some registers stood in the band above the data
       path's north-east corner, so every source's bits came into the band's
       east end
   * - p17g
     - as mp3, with each register and its cells clamped to the rows below
       the band and east of the data path (the committed script, on the
       top-p17 database after its tree)
     - +107.7 ps (top-p17)
     - +15.9 ps (top-p17)
     - -24.2 ps at ``u_subbank0/req_buffer[2]``, from the request queue
       east of the data path to the first sub-bank through two ``BUFx3``
       at 100 ps of slew (4 endpoints, TNS -40.2 ps); every ``mrsp_flit``
       register at +17 ps or more; hold -9.8 ps; no overflow, 374 s

Changes
-------

* ``flow/llc_top/merge_place.tcl``, run as ``PRE_RESIZE_TCL`` with
  ``MERGE_PLACE_LEVELS = 6`` and ``MERGE_PLACE_DATA_PATH = u_data_path``
  (``flow/llc_top/config.mk``, Placement): the script of p17g. The
  Floorplan document describes it (Response merge placement).
* ``flow/llc_top/port_delay.tcl``: the ECO makes a partition feedthrough's
  port buffer a delay cell where the pin's hold slack is below the repair's
  own margin of 10 ps, in place of below 0 ps.

Sign-off runs of the partitions
-------------------------------

Both partitions are unchanged since the fifteenth pass. Their full sign-off
runs were made again beside the top's probes, six threads each, without
``--record``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - sign-ts-14
     - **SIGNOFF OPEN**, open only on sdc (the port budgets of row
       ``tag_subbank:sdc``), 27 passed, 16 minutes; every figure equals
       sign-ts-13's except the mutant score (93.3%, against 86.7% in
       sign-ts-13, whose bench files were older) and the simulation time
   * - sign-dp-14
     - **SIGNOFF PASS**, 28 passed, 19 minutes; every figure equals
       sign-dp-13's except the simulation time

The top (top-p17)
-----------------

``make eco-llc_top`` on twelve threads. make found the inputs of the top's
placement and ECO changed and every earlier stage of all three levels
current, so top-p17 has top-p15's synthesis and floorplan.

.. list-table::
   :header-rows: 1

   * - stage
     - result (top-p17)
   * - placement
     - ``merge_place.tcl`` moved 378 cells with the 48 ``mrsp_flit``
       registers and removed 115 of the placer's buffers; after the
       placement repair setup +107.7 ps (flow, placement estimates; top-p15
       +58.6 ps)
   * - clock tree
     - setup +15.9 ps, hold -32.4 ps (flow, placement estimates, ahead of
       global routing; top-p15 -7.2 and -31.2 ps)
   * - global routing
     - no overflow after 15 extra rounds, 390,029 um of wire (top-p16
       364,434 um), 6 minutes 38 seconds
   * - detailed routing
     - 8,587, 1,592, 1,168, 25, 2, 2 and 0 violations (85 minutes; top-p16
       about 70)
   * - routed, before the ECO
     - setup -41.6 ps, hold -17.8 ps (flow, extracted; top-p16 -82.6 and
       -28.0 ps)
   * - ECO round 1
     - clock alignment: no balance buffer out or in; no port buffer under
       10 ps of hold; ``repair_design`` 122 buffers on 138 nets (137 slew
       misses); setup repair from -16.9 ps to +10.0 ps on its estimate
       (1 buffer removed, 1 cell resized); hold repair of 285 endpoints with
       89 buffers; 411 nets routed again
   * - ECO round 2
     - starts at setup -2.9 ps, hold +3.5 ps, 8 slew misses (flow,
       extracted); ``repair_design`` 2 buffers and 8 resized cells on 20
       nets; setup repair to +14.5 ps on its estimate; hold repair of 38
       endpoints with 29 buffers; 83 nets routed again
   * - ECO round 3
     - starts at setup +4.4 ps, hold +6.4 ps, 4 slew misses;
       ``repair_design`` 2 buffers and 1 resized cell on 18 nets; setup
       repair to +16.1 ps on its estimate; hold repair of 5 endpoints with
       5 buffers; 16 nets routed again
   * - routed
     - 16,775 cells (SLVT 6.9%), cell area 2,928.4 um2 (top-p16: 15,850
       cells, 2,786.2 um2)

.. figure:: ../doc/images/llc_top_route_topp17.png

   ``llc_top`` routed after its ECO (run top-p17, the flow's final routing
   picture, die 563.22 x 281.61 um).

.. figure:: ../doc/images/llc_top_worst_path_topp17.png

   The worst setup path of top-p17 after its ECO (the flow's final report,
   run top-p17): a short path at the data path's south-east corner; the
   response merge's paths are no longer the worst.

The project's layout checks on top-p17
--------------------------------------

Run by the same commands as in the sixteenth pass, in ``build/checks17``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - channels
     - PASS: 3 channels of 11.070 um
   * - pin order
     - PASS: the 1,916 south pins follow the list bit for bit
   * - floorplan (``llc_top``)
     - PASS, 6 checks (3,913 scan flops and 14 plain flops in 2 reset and 5
       crossing synchronizers; M7 for 2,077 signal ports)
   * - SLVT (``llc_top``)
     - PASS: 1,161 of 16,753 cells, 6.93%
   * - check_scan_shift llc_top
     - PASS: 28,864 scan flops with both partitions, every one on a chain,
       30 chains shifted (133 s)

Sign-off and flat timing of top-p17
-----------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - sign-top-13 (full run, ``--record``, twelve threads)
     - **SIGNOFF FAIL**. Failed: electrical and slack. slack failed only on
       its pending row ``llc_top:slack``, which had no miss left under it
       (the row is removed): setup +14.1 ps at SS, +171.1 ps at TT and
       +254.6 ps at FF; hold +33.2 ps at SS, +17.4 ps at TT and +10.1 ps at
       FF, in both modes (shift: setup +840.8 ps at SS). electrical failed
       on slew, with no pending row: 4 pins over the 320 ps limit at func SS,
       3 at TT and 2 at FF, and the two gating cells at every corner in
       shift mode (below). Open: levels, on the sub-bank's run (sign-ts-14).
       Passed: everything else, power (190.35 mW), ir (1.88% on VDD and 1.78% on VSS, against 2.2%), lvs, and drc (331 of the 1,653 windows, the deck's sample; no violation, and 448,484 markers in 20 rules that stock blocks break too are not judged); 33 minutes in all
   * - sign-top-13c (``signoff run --only electrical,slack``, two threads)
     - with the pending rows of this pass: electrical OPEN (its row
       ``llc_top:electrical``), slack PASS (33 of 33)
   * - check_ir_shares (with ``--run`` of sign-ts-14, sign-dp-14 and
       sign-top-13)
     - PASS: VDD 0.46% + 1.88% = 2.34%, VSS 0.63% + 1.78% = 2.41%, against 3%
   * - flat-top-14 (``scripts/flat_timing.sh`` at SS and FF, side by side
       beside the sign-off run)
     - SS: setup -49.0 ps (7 endpoints, TNS -129.8 ps): the first sub-bank's
       request inputs (-49.0 ps, behind the six hold buffers of its own
       repair, as on top-p16), its lookup request (-8.1 ps) and the second
       sub-bank's request inputs (-7.7 ps); every sub-bank's lookup response
       meets setup (the worst +62.6 ps at ``u_subbank0``; -8.7 ps at
       ``u_subbank3`` on top-p16); hold +16.3 ps; 6 pins over the slew
       limit. FF: setup +254.0 ps, hold +10.0 ps on ``core_clk`` and
       +10.9 ps on ``ring_clk``; 3 pins over the slew limit. Core-clock skew
       across the levels 101.3 ps at SS (limit 100 ps; 88.5 ps on top-p16)
       and 80.1 ps at FF
   * - port budgets (``scripts/port_budgets.py`` on flat-top-14)
     - the sub-bank's requests 0.775 ns, its responses 0.758 ns (minimum
       -0.012 ns), its inputs from the data path at a minimum of -0.004 ns,
       the data path's read responses and write data at minimums of
       -0.009 ns; every other group within 0.729 ns. The script's change to
       the partitions' sign-off configurations was taken back, as before

The slew misses
~~~~~~~~~~~~~~~

A probe on the top's final database with its SPEF at both corners
(OpenROAD, two threads) read the four nets:

* ``source_flit[219]`` and ``source_flit[199]``: driven by the data path's
  ``rdrsp_flit[27]`` and ``rdrsp_flit[7]`` pins at x = 119 to 121 um on its
  north edge, each with a single load, a moved gating cell (``AO21``) at
  x = 287 um below the band: 44 to 48 fF of wire and no buffer, 376 to
  385 ps of slew at the load. The read-data queue stores neither bit, so
  before this pass the gating cell stood beside the data path's pin.
* ``scan_out[26]`` and ``scan_out[28]``: their port buffers (``BUFx2``,
  ``output5981`` and ``output5983``) stand in the band at x = 281 to 284 um,
  between the data path's ``scan_out`` pins at x = 125 um and the ports on
  the north edge, and drive 22 to 23 fF of wire to the ports.

The ECO's ``repair_design`` left the first two nets unbuffered and the
ECO's port buffer sizing (``port_drive.tcl``) left the two port buffers as
they were. A second probe on the same database (``feedthrough.tcl``, then
``repair_design -slew_margin 20 -cap_margin 20 -verbose``, four threads,
without the ECO's placement estimates) found 15 slew misses and counted 15
nets repaired with no buffer inserted and no cell resized, and the four pins
stayed where they were. In that probe ``feedthrough.tcl`` holds the two
``scan_out`` nets, which the ECO gives back to repair with
``scan_feedthrough.tcl`` (not run in the probe). The two read-response
nets are not held, and the repair did not buffer either of them; both are
driven by a partition's output pin, which may be the reason, but that was
not shown. Why the port buffers of the two ``scan_out`` nets were not
strengthened was not looked into; the ECO's logs were not searched for it.

Skew
~~~~

Flat timing's skew at SS is the spread from the data path's earliest
register clock (the ``mdin`` line buffer, 686.1 ps) to the top's latest
(entry registers of the first response queue behind their clock gates,
787.4 ps). The top's own registers spread over 70.2 ps (45.7 ps on
top-p16); the ECO's clock alignment found those groups 20 to 23 ps after
the median and had no balance buffer on them to take out.

Against the bar
~~~~~~~~~~~~~~~

Against top-p16, the top's setup at SS went from -35.1 to +14.1 ps and its
hold at FF from -0.4 to +10.1 ps; flat setup at SS from -50.8 to -49.0 ps,
with every lookup response now met. Against the layout on the frozen RTL
(top-p12: setup -33.4 ps, hold +9.8 ps at FF, 3 pins over the slew limit;
flat timing on top-p13: -133.3 ps at SS), top-p17 is better on setup, hold
and flat setup, has one pin more over the slew limit at SS (4 against 3),
and misses the 100 ps skew limit in flat timing by 1.3 ps, which top-p16
met.

Excerpt: the summary of flat-top-14 at SS (``summary.txt``, written by
``scripts/flat_timing.sh``)::

    corner slow, output build/flat/flat-top-14/slow
    libraries 15 cell files (WC_NLDM_LIB_FILES) and 3 macro files
    link                   pass 175765 cells in llc_top and five partition instances, 40 macros, no black box
    constraints            pass constraints/llc_top.sdc, func mode, clocks propagated, references at the mean arrival
    parasitics             pass SPEF of llc_top, tag_subbank (4 placements) and data_path; every loaded net annotated, 1427 drivers without a load
    slew                   MISS 6 pins over their library's slew limit, worst _15584_/A1 at 404.0 ps against 320.0, in slew.txt
    setup core_clk         MISS worst -49.0 ps, TNS -129.8 ps, 7 failing endpoints
    hold core_clk          pass worst 16.3 ps, TNS 0.0 ps, 0 failing endpoints
    setup ring_clk         pass worst 840.8 ps, TNS 0.0 ps, 0 failing endpoints
    hold ring_clk          pass worst 36.3 ps, TNS 0.0 ps, 0 failing endpoints
    paths setup            pass 20 worst paths of each group in worst_setup.txt
    paths hold             pass 20 worst paths of each group in worst_hold.txt
    south registers: 60 behind mreq, 49 behind mrsp
    ports u_subbank0       MISS worst setup -49.0 ps, hold 21.7 ps, failing: lookup request setup -8.1, request setup -49.0
    ports u_subbank1       MISS worst setup -7.7 ps, hold 20.3 ps, failing: request setup -7.7
    ports u_subbank2       pass worst setup 94.2 ps, hold 16.3 ps
    ports u_subbank3       pass worst setup 34.2 ps, hold 84.6 ps
    ports u_data_path      pass worst setup 160.6 ps, hold 26.9 ps
    lookup u_subbank0      MISS edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup -8.1, lookup request hold 371.5, lookup response setup 62.6, lookup response hold 219.4 ps
    lookup u_subbank1      pass edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup 127.0, lookup request hold 334.4, lookup response setup 150.6, lookup response hold 136.2 ps
    lookup u_subbank2      pass edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup 227.8, lookup request hold 230.6, lookup response setup 178.9, lookup response hold 97.9 ps
    lookup u_subbank3      pass edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup 138.7, lookup request hold 273.5, lookup response setup 149.3, lookup response hold 191.8 ps
    south ports            pass worst setup 35.2 ps, hold 61.1 ps
    skew extremes (late): 787.4 ps at u_response_merge.g_source[0].u_queue.g_entry[4].stored[42]$_DFF_P_/CLK, 686.1 ps at u_data_path/u_mdin_port/g_entry[6].entry[241]$_DFF_P_/CLK
    skew core_clk          MISS 101.3 ps over 27700 sinks (late 101.3, early 91.6, with derates 190.6), limit 100 ps
    port budgets: 40 outside delays of port groups of the five placements, against their mean core_clk arrival, in partition_budgets.txt
    RESULT MISS slow exit=1 misses=6
