Thirteenth pass
===============

The build folder of the twelfth pass was still on the machine, with the top
of the frozen RTL (top-p12) streamed after its three-round ECO. This pass
read that top with the sign-off tool and with flat timing for the first time,
found two causes behind its misses, changed the top's timing ECO for both,
and ran the ECO again on the same routed database. Timing figures of the
sign-off tool are at SS with 5% derates, 30 ps of setup uncertainty and its
own extraction; figures marked (flow) are the flow's own (OpenROAD's
extraction of the ECO's rounds).

The top of the twelfth pass (top-p12), read
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - sign-top-10a
     - ``signoff run --only slack,electrical,clocks,corners`` (8 jobs)
     - **SIGNOFF PARTIAL**. corners passed. slack: setup -33.4 ps at func
       SS, ``u_subbank0/rsp_valid`` to ``u_response_merge.mrsp_flit[1]``,
       7 of 9,619 endpoints, TNS -114.7 ps; hold +22.7 ps at SS and +9.8 ps
       at FF. clocks: the port registers spread 117.7 ps at SS against
       52.1 ps (65 of 200 over, the latest ``mrsp_flit[15]`` at 942.3 ps,
       mean 824.6 ps), 103.9 ps at TT and 96.1 ps at FF; clock slew 30.6 ps.
       electrical: 3 pins over the 320 ps slew limit at SS, the worst
       ``_11896_/B`` at 348.5 ps
   * - sign-top-10b
     - ``signoff run --only logic,layout,decks,gatesim,parasitics,sdc,constrained,exceptions,levels``
       (3 jobs, on 3 cores beside the ECO)
     - size, structure, equiv, rtl, crossings, placement, macros, grid,
       routing, parasitics, power (186.8 mW at TT), ir (1.84% on VDD,
       1.76% on VSS, against 2.2%), lvs, sdc, constrained, exceptions and
       gatesim passed; antenna and frozen had nothing to judge. drc had
       checked about 120 windows on 3 cores when the landing stopped it, so
       it has no result; levels did not run
   * - flat-top-10
     - ``scripts/flat_timing.sh`` at SS and FF, top-p12 with both
       partitions' final netlists and SPEF
     - SS: setup -142.6 ps (37 endpoints, TNS -1,609.9 ps), hold -13.3 ps
       (63 endpoints); FF: hold -14.2 ps (185 endpoints). Core-clock skew
       across the levels 172.5 ps at SS and 132.7 ps at FF, against 100 ps;
       the latest sink ``mrsp_flit[15]`` at 1,002.2 ps at SS, the earliest
       the first sub-bank's tag SRAM at 829.7 ps. The first sub-bank missed
       its request inputs by 142.6 ps and its lookup request by 73.0 ps at
       SS; at FF the second and third sub-banks and the data path missed
       hold at their response outputs by 11 to 14 ps
   * - flat-top-10s
     - the flat timing script with the new slew item, at SS
     - slew: 499 pins over their library's 320 ps limit, the worst the data
       path's hold buffer ``hold18452/A`` at 3,715.6 ps (a ring input from
       the fourth sub-bank); the other items as in flat-top-10
   * - scan-top-p12
     - ``scripts/check_scan_shift.sh llc_top`` on top-p12's netlist with both
       partitions' final netlists
     - PASS: 27,517 scan flops, every one on a chain, 30 chains shifted
       (659 s)

Two causes
~~~~~~~~~~

**Slew at the partitions' pins.** The partitions' timing views give their
pins no slew limit, and their setup and hold checks are scalars, written at
the slew of each partition's own SDC (a ``BUFx4`` driving each input). The
top's repair therefore never saw the slew at a partition pin, and neither
does sign-off's slew check, which reads the views' limits. A probe on
top-p12's final database with sign-off's parasitics at SS found 373 of the
1,727 partition input pins over 320 ps: the sub-banks' request inputs at up
to 1,032 ps, each bit driven by one ``BUFx5`` into all four sub-banks over
about 600 um of wire, and the data path's ring inputs from the fourth
sub-bank at up to 3,593 ps, a partition output driving 153.6 fF with no
buffer. The top's own timing read 34.6 ps of setup slack at
``u_subbank0/req_tag[1]``, since the view's setup check does not grow with
the slew; flat timing of the same layout, where the first hold buffer inside
the sub-bank takes 169.4 ps at that slew, read -142.6 ps.

**The top's clock groups on routed wires.** Read with sign-off's parasitics
at SS, the top's ungated registers below ``clkbuf_2_0_0_core_clk_regs`` and
``clkbuf_2_3_0_core_clk_regs`` came out at a mean of 973 and 965 ps, against
860 and 892 ps below the other two second-level buffers and 845 to 917 ps for
the gated groups. The net from ``clkbuf_2_0_0`` (a ``BUFx24`` at x = 254.0,
y = 99.1 um, in the channel above the data path) to its nine loads east of
the channel is routed over about 285 um and reads about 100 ps of wire, with
a slew of 300 ps at the balance buffers' inputs. The tree step balanced the
groups on estimated wires, so this does not show until the top is routed.

The ECO, changed for both (top-p13)
-----------------------------------

Two changes to the top's ECO edits, both in its first round, before repair:

* ``set_max_transition 320`` on the design, so that the partitions' pins are
  held to the specification's slew limit like every other pin, and
  ``repair_design`` buffers the nets that reach them.
* ``clock_align.tcl`` (which replaces ``partition_clock.tcl``): each top
  clock group later than the median of the top's registers loses the balance
  buffers ahead of its clock input, one at a time, while the delay taken out
  stays within its lateness; then the partitions are aligned to the new mean
  with their leads, as before.

The ECO ran again from the same routed database (``make eco-llc_top
abstract-llc_top``; only the ECO's inputs had changed).

.. list-table::
   :header-rows: 1

   * - step
     - result (top-p13)
   * - clock alignment
     - top registers' median 867.5 ps (flow, extracted); 109 late groups,
       of which 36 lost 75 balance buffers (up to 4 and 111.1 ps a group);
       mean after it 866.7 ps. The data path (811.9 ps) and three sub-banks
       were within 8 ps of their targets; the first sub-bank was 13.2 ps
       late, with no balance buffer next to its pin to take out
   * - ECO round 1
     - ``repair_design``: 469 slew misses, 940 buffers in 469 nets, 9 cells
       resized; setup repair started at +9.5 ps; hold repair at 356
       endpoints; 2,317 nets routed again (10,556 violations after the first
       pass, then 0)
   * - ECO round 2
     - starts at setup -332.4 ps, hold -23.0 ps (flow, extracted), 204 slew
       misses; repair_timing read -226.1 ps and ended at +10.8 ps by
       resizing 20 cells; 736 nets routed again
   * - ECO round 3, first attempt
     - starts at setup -172.6 ps, hold +2.1 ps (flow), 206 slew misses;
       repair_timing read -172.6 ps and ended at +11.7 ps (59 cells resized,
       1 cloned); detailed routing stopped on a pin without an access point
       (``g_source[1].u_queue.g_entry[1].stored[35]/SE``), so make ran the
       ECO again from the routed database with that pin's net unrouted in
       its first round
   * - ECO, second attempt
     - rounds 1 and 2 as in the first attempt (round 2 routed 737 nets);
       round 3 started at setup -169.7 ps, hold +2.1 ps (flow), 207 slew
       misses, and routed 66 nets with no violation; GDS and views written
       (``make`` ended at 07:21). A probe on ``6_final.odb`` with
       ``6_final.spef`` (flow, both corners): setup -96.0 ps (TNS
       -1,295.6 ps), all but one of the 12 worst endpoints ``mrsp_flit``, the
       other the ring node's configuration clock gate (-47.4 ps); hold
       +1.7 ps; 143 pins over their library's slew limit, 199 with the
       partitions' pins held to 320 ps; 17,471 cells, 5.9% SLVT

The setup misses that the rounds leave are again at the response merge's
output registers. After round 2 the worst path (flow, extracted) ran from
the data path's ``rdrsp_valid`` (the data path's clock pin at 515.1 ps, its
output at 1,012.4 ps) through 973 ps of the top's logic and wires to
``mrsp_flit[3]``: two nets of repair buffers across the top (45.9 and
34.8 fF) took 216.4 and 156.2 ps at their far pins, and a hold buffer
(``HB4xp67``, 104.3 ps) from the first round's hold repair sits on the path.
The alignment moved ``mrsp_flit[3]``'s clock from 984.4 to 922.0 ps (late
arrival, flow), which takes 62 ps of setup from these paths. In each round
repair_timing ended above zero on its own estimate, and the next round's
extraction read 170 to 330 ps less: the rounds did not converge.

Flat timing of top-p13 (flat-top-11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - top-p12 (flat-top-10, flat-top-10s)
     - top-p13 (flat-top-11)
   * - slew, SS
     - 499 pins over, worst 3,715.6 ps
     - 181 pins over, worst ``u_subbank0/hold8570/A`` at 713.9 ps
   * - setup, SS
     - -142.6 ps, 37 endpoints
     - -133.3 ps, 63 endpoints (the first sub-bank's request inputs)
   * - hold, SS / FF
     - -13.3 / -14.2 ps
     - -23.2 / -14.9 ps (223 endpoints at FF)
   * - core-clock skew across the levels, SS / FF
     - 172.5 / 132.7 ps
     - 118.7 / 108.6 ps; latest at SS
       ``g_source[1].u_queue.read_select[10]`` at 929.2 ps, earliest the third
       sub-bank's tag SRAM at 810.5 ps

The ECO's slew limit took the worst slew inside the partitions from 3.7 ns
to 714 ps, and the clock alignment took 54 ps off the skew across the
levels, but neither met its limit, and setup got worse at the top's own
output registers. Buffering 469 long nets on a routed top, with its cells
held in place, leaves the new buffers where the legalizer finds room, and
three rounds did not converge. The limits belong in the top's flow from
placement on, where repair can buffer these nets with the placement free:
in the partitions' views (a slew limit on each input, a load limit on each
output) or in the top's SDC. Either one changes the inputs of every stage of
the top, which then has to be built again (about five hours).

Excerpt: the summary of flat-top-11 at SS (``summary.txt``, written by
``scripts/flat_timing.sh``)::

    corner slow, output flat-top-11/slow
    libraries 15 cell files (WC_NLDM_LIB_FILES) and 3 macro files
    link                   pass 165530 cells in llc_top and five partition instances, 40 macros, no black box
    constraints            pass constraints/llc_top.sdc, func mode, clocks propagated, references at the mean arrival
    parasitics             pass SPEF of llc_top, tag_subbank (4 placements) and data_path; every loaded net annotated, 1409 drivers without a load
    slew                   MISS 181 pins over their library's slew limit, worst u_subbank0/hold8570/A at 713.9 ps against 320.0, in slew.txt
    setup core_clk         MISS worst -133.3 ps, TNS -2054.6 ps, 63 failing endpoints
    hold core_clk          MISS worst -23.2 ps, TNS -1633.3 ps, 216 failing endpoints
    setup ring_clk         pass worst 816.0 ps, TNS 0.0 ps, 0 failing endpoints
    hold ring_clk          pass worst 35.3 ps, TNS 0.0 ps, 0 failing endpoints
    paths setup            pass 20 worst paths of each group in worst_setup.txt
    paths hold             pass 20 worst paths of each group in worst_hold.txt
    south registers: 60 behind mreq, 49 behind mrsp
    ports u_subbank0       MISS worst setup -133.3 ps, hold -23.2 ps, failing: lookup request setup -121.9, request setup -133.3, lookup response setup -75.1, response setup -75.1, response hold -23.2
    ports u_subbank1       MISS worst setup -96.1 ps, hold -20.6 ps, failing: lookup request setup -84.7, request setup -96.1, lookup response setup -36.6, response setup -36.6, response hold -20.6
    ports u_subbank2       MISS worst setup -19.3 ps, hold -16.1 ps, failing: lookup response setup -19.3, response setup -19.3, response hold -16.1
    ports u_subbank3       MISS worst setup -50.9 ps, hold 24.6 ps, failing: lookup response setup -50.9, response setup -50.9
    ports u_data_path      MISS worst setup -68.4 ps, hold 18.4 ps, failing: read response setup -68.4
    lookup u_subbank0      MISS edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup -121.9, lookup request hold 469.9, lookup response setup -75.1, lookup response hold 159.9 ps
    lookup u_subbank1      MISS edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup -84.7, lookup request hold 410.6, lookup response setup -36.6, lookup response hold 64.1 ps
    lookup u_subbank2      MISS edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup 199.8, lookup request hold 351.1, lookup response setup -19.3, lookup response hold 80.6 ps
    lookup u_subbank3      MISS edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup 132.2, lookup request hold 372.4, lookup response setup -50.9, lookup response hold 129.5 ps
    south ports            pass worst setup 76.3 ps, hold 30.4 ps
    skew extremes (late): 929.2 ps at u_response_merge.g_source[1].u_queue.read_select[10]$_SDFFE_PN0P_/CLK, 810.5 ps at u_subbank2/g_macro[3].u_tag/u_macro/clk
    skew core_clk          MISS 118.7 ps over 26353 sinks (late 118.7, early 105.5, with derates 215.2), limit 100 ps
    port budgets: 40 outside delays of port groups of the five placements, against their mean core_clk arrival, in partition_budgets.txt
    RESULT MISS slow exit=1 misses=13

What was not run
----------------

* No sign-off check read top-p13: a whole run takes about 90 minutes at
  the top, and the ECO ended 47 minutes before the landing. The top's rows
  in the README and ``signoff/pending`` stand on top-p12 (sign-top-10a,
  sign-top-10b, flat-top-10), with top-p13's flow and flat figures beside
  them.
* sign-top-10b's DRC of top-p12 was stopped by the landing before its
  result, and its levels check did not run. The function checks (bench,
  coverage, mutants) were not run on the top in this pass; CI's function job
  runs them on every landing.
* ``check_scan_shift llc_top`` ran on top-p12, not on top-p13, whose ECO
  added buffers but no flop.
* No clean ``make signoff`` has run.

