Fifteenth pass
==============

The build folder of the fourteenth pass was still on the machine, with the
data path's rebuild on the new RTL (dp-p14b) routed and its ECO stopped in
its first round. This pass ran that ECO to its end, signed the data path off,
and built the top on both partitions' final views of the new RTL. Timing
figures of the sign-off tool are at SS with 5% derates, 30 ps of setup
uncertainty and its own extraction; figures marked (flow) are the flow's own.

The data path (dp-p14b, ECO finished)
-------------------------------------

``make eco-data_path abstract-data_path`` on eight threads ran the ECO again
from the routed database (make's fingerprints found every earlier stage
current) and wrote the three timing views, one session for each corner
(20 minutes in all).

.. figure:: ../doc/images/data_path_route_dpp14b.png

   ``data_path`` routed after its ECO (run dp-p14b, the flow's final routing
   picture, core 173.988 x 84.24 um, die 176.148 x 86.4 um).

.. list-table::
   :header-rows: 1

   * - step
     - result (dp-p14b)
   * - ECO round 1
     - ``repair_design``: 16 slew misses, 16 buffers; ``repair_timing``: 399
       setup endpoints, 416 cells resized (396 of them to another Vt); 174
       hold endpoints, 112 hold buffers, then three endpoint buffers (three
       more endpoints kept 7.4 to 8.0 ps of hold without the setup room for
       a cell); 1,091 nets routed again, 2,950 violations after the first
       pass and 0 after the eighth
   * - ECO round 2
     - starts with no slew or load miss, setup +0.2 ps and hold +7.3 ps
       (flow, extracted), and changes nothing
   * - routed
     - 51,718 cells (SLVT 21.6% without ties), cell area 7,551.3 um2
   * - sign-dp-12
     - stopped: a command that ended the top's first start (below) also
       ended this run's timing session (openroad exited with -15), so its
       eight timing checks have no result. The other 19 passed. It was run
       again as sign-dp-13
   * - sign-dp-13 (full run, ``--record``, three threads, 28 minutes)
     - **SIGNOFF PASS** (27 checks passed). Setup +0.2 ps at SS
       (``da_rdata[29]`` to ``da_rdata_q[29]``, an input against its port
       budget), hold +7.4 ps at FF (``dmd_buffer[9]`` to
       ``dmd_buffer_q[9]``), IR drop 0.41% (VDD) and 0.37% (VSS) against
       0.8%, 49.51 mW, DRC and LVS clean, the bench's five figures as in the
       fourteenth pass (data-in and data-out 0.500 lines per cycle)
   * - check_scan_shift data_path
     - PASS: 9,603 scan flops, every one on a chain (68 s)

The pin list and the fingerprints
---------------------------------

The south pin list was written again from the two new abstracts
(``floorplan/make_south_pins.py``): its rows are unchanged, and its comment
line now gives the sub-bank as 114.642 um and the data path as 176.148 um
wide, which the top's floorplan checks against the abstracts. The first start
of the top then found the data path's floorplan inputs changed, since the
fingerprint of its floorplan stage took the digest of the whole list, and
began to build the data path again from its floorplan. That start was
stopped within a minute, before any later stage ran. The fingerprints now
take a list (``.csv``) without its comment lines, which is all that the flow
reads of it (``read_pin_list``); the top still checks the comment's sizes
against the abstracts, and its own fingerprint holds the abstracts. The data
path's stored floorplan fingerprint was brought to the new digest, which its
rows give unchanged.

The top (top-p15)
-----------------

``make eco-llc_top abstract-llc_top`` on twelve threads, from synthesis on
the partitions' final views of the new RTL and the regenerated pin list, with
the top's SDC holding every pin, the partitions' pins included, to 320 ps
from placement on (the first build with that SDC). Synthesis to the end of
detailed routing took 81 minutes, the ECO and the views 78.

.. figure:: ../doc/images/llc_top_route_topp15.png

   ``llc_top`` routed after its ECO (run top-p15, the flow's final routing
   picture, die 563.22 x 281.61 um).

.. list-table::
   :header-rows: 1

   * - stage
     - result (top-p15)
   * - floorplan
     - sub-bank channels 11.070 um; every listed data-path pin above its top
       pin
   * - placement
     - ``repair_design`` found 354 slew misses and put 1,205 buffers on 359
       nets in its first pass, most of them on nets to partition pins;
       setup +58.6 ps, hold -0.3 ps (flow, estimated wires)
   * - clock tree
     - 319 register groups from 706.4 to 851.7 ps before the balance, 803.6
       to 869.6 ps after it (409 balance buffers, target 851.7 ps); 221 hold
       buffers after it
   * - global routing
     - no overflow, 384,331 um of wire
   * - detailed routing
     - 8,325, 976, 673, 30 and 0 violations (about 40 minutes)
   * - routed, before the ECO
     - setup -639.8 ps, hold -53.9 ps (flow, extracted)
   * - ECO
     - the first attempt stopped in its first round's detailed routing on a
       pin without an access point (DRT-1231), and make ran the ECO again
       with that pin's net unrouted. Round 1: the clock alignment took 24
       balance buffers out of late groups and added 2 ahead of two
       sub-banks; ``repair_design`` 181 buffers on 209 nets; setup repair
       ended at +18.1 ps on its own estimate; 636 nets routed again.
       Round 2 started at setup -460.0 ps, hold +4.3 ps and 22 slew misses
       (flow, extracted) and ended at +11.4 ps on its estimate; round 3
       started at -420.9 ps, +5.7 ps and 22 slew misses and ended at
       +11.2 ps on its estimate
   * - routed
     - 16,039 cells (SLVT 7.3%), cell area 2,813.7 um2
   * - check_scan_shift llc_top
     - PASS: 28,864 scan flops with both partitions, every one on a chain,
       30 chains shifted (200 s)
   * - the project's layout checks
     - channels (3 channels of 11.070 um), pin order (1,916 pins, bit for
       bit), floorplan of all three levels and SLVT of all three levels pass.
       The data path's floorplan check failed first on its chains item: the
       ECO had put a hold buffer between the two stages of the ring node's
       ``u_cfg_taken_sync``, four cells apart where the item searched three.
       The item now counts buffers as no cell (Checks document, Floorplan
       check), passes, and fails on a copy whose first stage is fed from its
       own second stage

The worst path after each round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Probes on copies of the ECO's databases (``6_0_routed.odb`` and
``6_eco_round.odb`` after the second round, each with its SPEF, the flow's
extraction at SS) show one shape. A sub-bank's ``rsp_valid`` leaves the
partition at about 1,015 ps, passes the response merge's control near
x = 300 um, a fan-out of 26 near x = 147 um and an ``OA211`` of a source
queue at x = 100 um, in the band west of the data path; a buffer there
(``place9073`` on the worst path before the ECO, ``place9074`` after its
second round) drives the long net to an ``OR4`` at
x = 290 um, east of the data path, ahead of the ``mrsp_flit`` registers.
Before the ECO that net read 906.8 ps of slew at its load and 301.4 ps of
wire; after the second round 761.2 ps and 252.6 ps, and the ``OR4`` then
takes 188.5 ps. The route of that net after the second round (from the
database's DEF) runs down M3 from y = 93 um to y = 5 um west of the data
path, along M2 at y = 5 um in the gap under the data path for 169 um, and up
M6 and M7 on its east side: 9.74 kOhm and 49.2 fF. The top's estimates take
M4 to M7 for signal wires (about 16 Ohm/um), so ``repair_design`` and
``repair_timing`` judge such a net three times faster than it is routed, and
each round leaves it.

.. figure:: ../doc/images/llc_top_worst_path_topp15.png

   The worst setup path of top-p15 after its ECO (the flow's final report,
   run top-p15): launched in the first sub-bank, through the response merge
   round the data path to the ``mrsp_flit`` registers.

Probe: the ECO with the routed net's wire (topv)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same ECO, from copies of top-p15's ``6_0_routed`` database, SPEF, SDC and
stuck-pin list in a build folder of its own, on six threads beside the
sign-off run, with ``flow/probes/llc_top_eco_wire_rc.tcl`` as its edit script:
before each round's repair the signal wire for the repair's own estimates is
52 Ohm/um and 0.25 fF/um, the worst net's figures above, in place of M4 to
M7. Its first attempt stopped on another pin without an access point, and it
was started again with both pins' nets unrouted in round 1. Figures are the
flow's own, from its extraction at the start of each round.

.. list-table::
   :header-rows: 1

   * - round
     - top-p15 (signed off)
     - probe topv
   * - 1: repair
     - ``repair_design`` 181 buffers on 209 nets; setup repair ends at
       +18.1 ps on its estimate; 636 nets routed again
     - ``repair_design`` 347 buffers on 213 nets; setup repair (564 cells
       resized, 14 buffers) ends at -299.6 ps on its estimate; 1,630 nets
       routed again
   * - 2: start
     - setup -460.0 ps, hold +4.3 ps, 22 slew misses
     - setup -175.3 ps, hold +1.8 ps, 8 slew misses
   * - 2: repair
     - ends at +11.4 ps on its estimate; 93 nets routed again
     - ends at -320.8 ps on its estimate; 218 nets routed again
   * - 3: start
     - setup -420.9 ps, hold +5.7 ps, 22 slew misses
     - setup -211.4 ps, hold +4.9 ps, 8 slew misses

After its first round the probe's worst path (``u_subbank0/rsp_valid`` to
``mrsp_flit[41]``) runs through ``BUFx12f`` repeaters that the first round
put on the long nets. The estimate that matches the worst net took the first
extraction from -460.0 to -175.3 ps and the slew misses from 22 to 8, but
judges every other net as slow as that one: from then on the repair reads
100 to 300 ps below the extraction, and round 2 made the extraction worse
(-211.4 ps). Neither setting closes the response hop; the estimate and the
route have to agree, by keeping these nets on M4 and above or the merge's
queues beside the ``mrsp`` logic, before the top is built again. The probe's
third round was stopped at the landing; the signed-off layout is top-p15.

Sign-off and flat timing of top-p15
-----------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - sign-top-11 (full run, ``--record``, eight threads)
     - **SIGNOFF FAIL** (48 minutes). Open: slack, electrical and levels; failed:
       clocks, only since its pending row ``llc_top:clocks`` no longer had a
       miss under it (the row is removed, and with it the run reads open).
       slack: setup -429.3 ps at func SS, ``u_subbank0/rsp_valid`` through
       the response merge to ``mrsp_flit[40]``, 54 of 9,619 endpoints, TNS
       -6.03 ns; -221.5 ps at TT and -110.9 ps at FF; hold -12.9 ps at SS,
       -24.7 ps at TT and -34.4 ps at FF, all at ``scan_in[29]`` to
       ``u_data_path/scan_in[4]``, a partition feedthrough. electrical: 21
       pins over the slew limit at SS, the worst ``_14946_/A`` at 770 ps.
       levels: the sub-bank's own run is open (sign-ts-13). Passed: clocks'
       own items, corners, parasitics, sdc, constrained, exceptions,
       crossings, equiv, rtl, gatesim, bench, coverage, mutants, placement,
       macros, grid, routing, power (189.69 mW), ir (1.84% on VDD and VSS,
       against 2.2%), lvs, and drc (331 of the 1,653 windows, the deck's
       sample; 440,226 markers in 20 rules that stock blocks break too are
       not judged)
   * - sign-top-11c (``signoff run --only clocks``, four threads)
     - clocks passes (16 of 16 items) with the row ``llc_top:clocks`` taken
       out of ``signoff/pending``
   * - flat-top-12 (``scripts/flat_timing.sh`` at SS and FF, two cores)
     - SS: setup -408.4 ps (59 endpoints, TNS -5,089.9 ps), the response hop
       of every sub-bank (-359.2 to -408.4 ps), the data path's read
       response (-346.7 ps) and the first sub-bank's request inputs
       (-40.7 ps); hold +0.3 ps; 24 pins over the slew limit, the worst
       ``_14946_/A`` at 770.0 ps. FF: setup -97.8 ps (2 endpoints), hold
       -6.8 ps on ``core_clk`` (195 endpoints, the third sub-bank's outputs
       to its response queue) and -9.9 ps on ``ring_clk`` (1 endpoint); 18
       pins over the slew limit. Core-clock skew across the levels 89.2 ps at
       SS (within 100 ps for the first time) and 103.2 ps at FF
   * - port budgets (``scripts/port_budgets.py`` on flat-top-12)
     - the sub-bank's requests 0.778 ns, its responses 1.208 ns, the data
       path's read responses 1.127 ns; every other group within 0.729 ns.
       The script writes these into the partitions' sign-off configurations;
       that change was taken back, since the partitions' sign-off runs of this
       pass read the configurations as they are

Against top-p12 and top-p13 on the frozen RTL, the SDC's slew limit took the
pins over the limit in flat timing from 499 (top-p12) and 181 (top-p13) to
24, the first sub-bank's request inputs from -142.6 ps to -40.7 ps, and the
skew across the levels from 172.5 ps (top-p12) and 118.7 ps (top-p13) to
89.2 ps at SS. The response hop got worse: -75.1 ps at the first sub-bank's
response in flat-top-11, -408.4 ps now.

Excerpt: the summary of flat-top-12 at SS (``summary.txt``, written by
``scripts/flat_timing.sh``)::

    corner slow, output build/flat/flat-top-12/slow
    libraries 15 cell files (WC_NLDM_LIB_FILES) and 3 macro files
    link                   pass 175029 cells in llc_top and five partition instances, 40 macros, no black box
    constraints            pass constraints/llc_top.sdc, func mode, clocks propagated, references at the mean arrival
    parasitics             pass SPEF of llc_top, tag_subbank (4 placements) and data_path; every loaded net annotated, 1420 drivers without a load
    slew                   MISS 24 pins over their library's slew limit, worst _14946_/A at 770.0 ps against 320.0, in slew.txt
    setup core_clk         MISS worst -408.4 ps, TNS -5089.9 ps, 59 failing endpoints
    hold core_clk          pass worst 0.3 ps, TNS 0.0 ps, 0 failing endpoints
    setup ring_clk         pass worst 841.9 ps, TNS 0.0 ps, 0 failing endpoints
    hold ring_clk          pass worst 16.8 ps, TNS 0.0 ps, 0 failing endpoints
    paths setup            pass 20 worst paths of each group in worst_setup.txt
    paths hold             pass 20 worst paths of each group in worst_hold.txt
    south registers: 60 behind mreq, 49 behind mrsp
    ports u_subbank0       MISS worst setup -408.4 ps, hold 42.8 ps, failing: lookup request setup -36.6, request setup -40.7, lookup response setup -408.4, response setup -408.4
    ports u_subbank1       MISS worst setup -366.3 ps, hold 19.5 ps, failing: lookup response setup -366.3, response setup -366.3
    ports u_subbank2       MISS worst setup -359.2 ps, hold 0.3 ps, failing: lookup response setup -359.2, response setup -359.2
    ports u_subbank3       MISS worst setup -377.3 ps, hold 35.3 ps, failing: lookup response setup -377.3, response setup -377.3
    ports u_data_path      MISS worst setup -346.7 ps, hold 7.9 ps, failing: read response setup -346.7
    lookup u_subbank0      MISS edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup -36.6, lookup request hold 407.2, lookup response setup -408.4, lookup response hold 203.6 ps
    lookup u_subbank1      MISS edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup 48.8, lookup request hold 385.7, lookup response setup -366.3, lookup response hold 138.1 ps
    lookup u_subbank2      MISS edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup 155.3, lookup request hold 225.3, lookup response setup -359.2, lookup response hold 93.9 ps
    lookup u_subbank3      MISS edge 1 to 2 and edge 5 to 6 in one cycle each: lookup request setup 100.1, lookup request hold 265.3, lookup response setup -377.3, lookup response hold 189.6 ps
    south ports            pass worst setup 37.6 ps, hold 56.7 ps
    skew extremes (late): 875.4 ps at u_data_path/da_wdata[234]$_DFF_P_/CLK, 786.2 ps at u_response_merge.mrsp_flit[15]$_SDFFE_PN0P_/CLK
    skew core_clk          pass 89.2 ps over 27700 sinks (late 89.2, early 73.1, with derates 187.7), limit 100 ps
    port budgets: 40 outside delays of port groups of the five placements, against their mean core_clk arrival, in partition_budgets.txt
    RESULT MISS slow exit=1 misses=11
