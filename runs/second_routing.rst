Second routing pass
===================

The second pass builds every level again on the RTL of ``784e7f2`` (review
rows 26 to 30, x4 SRAM clock gates), with the flow changes named below. Timing
figures of the sign-off tool are at SS with 5% derates, 30 ps of setup
uncertainty and extracted parasitics; figures marked (flow) are the flow's own,
with both corners loaded.

Scan chains after the tree
--------------------------

The chains are stitched by location after global placement, before the tree
exists, so that consecutive flops of a chain often hang on different leaves of
the tree. At the fast corner such a link sees the skew between the two leaves
and the derates on both branches, and it needs hold buffers; a link inside one
leaf does not. ``flow/common/scan_reorder.tcl`` now orders each chain again
after the tree, in ``POST_CTS_TCL`` before the repair: the flops of one leaf
follow each other, each chain keeps its flops, ports and length, and the
leaves follow in the order that the stitching first reached them.

On the data path's tree database of the first pass (cts-dp-2), the reorder cut
the links between leaves from 5,790 to 612 and left 1,373 hold buffers without
a load, with 12 endpoints below the 10 ps margin afterwards; all five chains
of the written netlist still shifted 256 bits (``check_scan_shift.sh``). In
this pass:

.. list-table::
   :header-rows: 1

   * - level
     - links between leaves, before and after
     - hold buffers after the tree
     - hold buffers on scan links
   * - ``tag_subbank`` (cts-ts-3)
     - 1,497 and 227
     - 582
     -
   * - ``data_path`` (cts-dp-3, 42 um band)
     - 5,676 and 589
     - 5,073 (6,141 in cts-dp-2)
     - 74 chains (1,314 in cts-dp-2)
   * - ``llc_top`` (top-cts-2, views from the partitions' trees)
     - 1,018 and 389
     - 1,775
     -

Most of the data path's remaining hold buffers sit on input ports: 2,496 on
the 576 ``da_rdata`` bits and 892 on the 256 ``mdin_flit`` bits. Their budgets
start at the mean clock arrival with a minimum of 0, and the capturing flops
see the late derate on about 235 ps of tree at FF, the 8 ps hold uncertainty,
their hold time and the flow's 10 ps margin: about 47 ps, four buffers.

Reference pin of the port budgets
---------------------------------

The SDC picks the register nearest the mean clock arrival as the reference pin
of the port budgets, from the arrivals it finds when it is read. The flow read
it after the tree but before the wires were estimated, and so did the ECO and
view scripts. In a single-corner session of the data path the reference then
arrived 9 ps earlier at FF than the one picked with wires, and an input port
(``da_rdata[100]``) read +6.1 ps of hold slack instead of +15.4 ps. The flow,
ECO and view scripts now read or estimate the wires first (commit
``26fe78e``). With both corners loaded, as in the flow, the data path's repair
came out the same (1,357 endpoints, 5,073 buffers), so the pick did not change
there.

Data path band
--------------

With the 42 um band of the first pass, the data path's global route after the
tree overflowed by 461 (M2 244, M3 45, M4 156, M5 16), against 293 in the
first pass. 158 of its 467 north pins had been moved off the macros, which sit
flush with the north edge, and 322 of the overflow gathered between x = 80 and
100 um, at the pin edge of the fifth macro, whose channel now held 116 north
pins (80 with the pins over the macros). Two runs from the same floorplan inputs, each to global route on four
threads, settled it:

.. list-table::
   :header-rows: 1

   * - run
     - band
     - core (um)
     - hold buffers
     - overflow (M2 / M3 / M4 / M5)
   * - dp-exp-1 (north pins over the macros again)
     - 42 um
     - 207.36 x 70.20
     - 4,997
     - 673 (345 / 50 / 263 / 15)
   * - dp-exp-2
     - 56 um
     - 172.80 x 84.24
     - 4,531
     - 0 (M2 50.5%, M4 44.4% used)

The data path now has a 56 um band (commit ``956aec4``); its pins stay off the
macros. The die grows to 563.22 x 281.61 um (158,608 um2, 10.8% more), and the
pin list was generated again for it. dp-exp-2 was carried on to routing in its
own folder with the inputs of that commit, on four threads, which the data
path's config now names.

Top
---

The top's flow SDC gives ``scan_en`` nine core cycles for setup (commit
``4da5767``), with the reasoning in the constraints document. Its first tree
in this pass (top-cts-2, against the 42 um data path) still read -426 ps on
``u_data_path/scan_en``: the path ends at ring-clock registers inside the data
path, where the clock-to-clock crossing bound of one core period took
precedence over the multicycle. A port-specific bound of nine core cycles to
``ring_clk`` now takes precedence over it (commit ``acf1ccd``; +7,963 ps on
that path).

The top was then placed and given its tree against the partitions' views from
their trees (``4_cts``, in ``build/abstracts_cts``), on the die of the 56 um
data path (top-fp-2, top-cts-3), because the data path was still in detailed
routing. It placed at +100.1 ps with ideal clocks. After its tree the flow read
+51.3 ps of setup, and 1,051 hold buffers took hold to +10.1 ps (1,775 against
the 42 um data path). At global route (top-grt-3) the estimated wires took
setup to -154.0 ps (``u_response_merge.mrsp_flit[47]``) and hold to -70 ps
(``u_request_queue.port_line[23]``). The repair ran 50 minutes, ended at
-47.4 ps of hold, moved the cells by 12% of their wire length, and its
incremental route had not ended 24 minutes later, when it was stopped. The top
now routes without the repair at global route (commit ``8d46ed2``), and its
timing is left to the ECO stage against the partitions' routed views.

Detailed routing of the top (top-route-2, eight threads) went from 8,411
violations after its first iteration (40 minutes) to 1,087, 753, 67, 16 and 8
after the next five, and was still running when the pass ended. The top
therefore has no GDS, flat timing, skew across levels, IR drop or sign-off run
from this pass.

Sub-bank
--------

The sub-bank was built from synthesis to GDS on the RTL of ``784e7f2`` with
the flow of commit ``4da5767`` (route-3): its tree was built and repaired
before the fix of the budgets' reference pin, which it predates. Detailed
routing took 64 minutes on four threads and ended with no violation (8,151
after the first iteration). The flow read +16.5 ps of setup and +0.5 ps of hold
on the routed database. Its timing ECO (``make eco-tag_subbank``) inserted two
hold buffers and then stopped in the router on a pin without an access point:

::

   [ERROR DRT-1231] Pin u_deadline/pass_base\[0\]\[13\]$_SDFFCE_PN0P_/SI does not have access point

The ECO stage now routes such a pin's net again and retries (commit
``8700b7e``), which has not yet been exercised. The sign-off run (sign-4, the
full configuration) ran on the layout without the ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-1 (sign-3, first pass)
     - route-3 (sign-4)
   * - setup WNS, func SS (ps)
     - +10.4
     - +16.5
   * - hold WNS, FF (ps)
     - +9.7
     - +4.5
   * - cells (with ties) / synthesized
     - 22,536 / 21,642
     - 24,665 / 24,074
   * - SLVT share (without ties)
     - 19.3%
     - 19.7%
   * - die (um)
     - 108.162 x 170.370
     - 111.726 x 170.370
   * - clock latency / skew, SS (ps)
     -
     - 243 / 48
   * - static IR drop, VDD
     - 0.46% (3.2 mV)
     - 0.49% (3.4 mV)
   * - power (mW)
     - 32.0
     - 32.6

sign-4 passed placement, grid, size, structure, design, equivalence, LVS,
crossings, parasitics, electrical, slack (36 of 36), corners, routing,
constrained, macros, clocks, exceptions, SDC, coverage (99.32% of lines, 99.15%
of branches), bench, power, IR drop and DRC. It failed:

::

   FAIL  mutants      1 of 2 items passed, 3594 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  gatesim      24 of 25 items passed, 2850 s
           fail pending/*: nothing fails under the pending row tag_subbank:gatesim: remove the row
   OPEN  rtl          3 of 6 items passed, 2901 s
           fail registers: 465 of 3562 registers' next states differ from the RTL: u_deadline.pass_base[1][0], ...
   FAIL  record       8 of 15 items passed, 0 s

The gate simulation now passes, so its pending row was removed. The RTL
comparison is not explained by an old layout, as the first pass assumed: the
layout is built from the RTL that it compares with, and equivalence with the
synthesized netlist and the gate simulation of every bench run pass. The 430
unmatched registers belong to multi-dimensional arrays (``stat``,
``u_deadline.pass_base``, ``u_deadline.age``, ``u_sweep.writeback_set``) whose
synthesized names do not follow the RTL's, so the proof pairs registers that
are not partners; the SRAM clock gates are unmatched as well. Keeping the
register names through synthesis is the open fix. The run's figures were not
recorded (``--record``), so ``record`` failed on the figures of the first pass.
Two bench cases for the mutant survivors followed (commit ``62e6ed2``).

Data path
---------

dp-exp-2 was carried from its global route (no overflow, +0.6 ps of setup
after the repair at global route, 344 more hold buffers) to GDS on four
threads in its own folder, then moved into the level's build folder, where
``make`` took its stage fingerprints from the committed config. Its floorplan
was made with the pin list of commit ``cc9fa2c``, whose data-path pin positions
equal those of the list regenerated for the new die. Detailed routing took
about two hours: 23,395 violations after the first iteration, between 84 and
154 from the twelfth to the eighteenth, and none at the end.

.. list-table::
   :header-rows: 1

   * - figure
     - dp-exp-2 (sign-dp-1)
   * - core / die (um)
     - 172.80 x 84.24 / 174.96 x 86.40
   * - cells (with ties)
     - 49,545
   * - hold buffers after the tree / at global route
     - 4,531 / 344
   * - SLVT share (without ties)
     - 23.9%
   * - setup WNS, func SS (ps)
     - -11.7 (``da_rdata[23]`` to ``da_rdata_q[23]``, 2 endpoints)
   * - output setup, func SS (ps)
     - -30.0 (``da_wdata[565]``, 8 ports)
   * - pins over the slew limit, SS
     - 147 (worst ``u_mdin_port/_08664_/A``, 383 ps)
   * - clock pins over 60 ps, TT
     - 4 (``da_wdata[504]``, 64.2 ps)
   * - hold WNS (ps)
     - +3.1
   * - clock latency / skew, SS (ps)
     - 328 / 59
   * - static IR drop, VDD
     - 0.43% (3.0 mV)
   * - power (mW)
     - 48.9
   * - DRC (deck)
     - no violation beyond the stock classes

sign-dp-1 ran every check but the mutants (``--only
lock,design,bench,coverage,gatesim,logic,layout,decks,timing,record
--record``), to leave the hour that the mutant draw takes to the top. It
passed placement, grid, size, design, equivalence, LVS, crossings, parasitics,
corners, macros, exceptions, constraints, SDC, routing, bench, coverage, power,
IR drop, gate simulation and DRC, whose pending rows from the first pass it
reported stale; those rows were removed. The RTL comparison left 602 of 7,496
registers unmatched or different, in multi-dimensional arrays such as
``g_bank[0].u_demand_queue.entries``, as in the sub-bank. It failed structure
on the 77 outputs that the interface fixes (reserved ``da_cmd``, ``memreq_flit`` and ``rdrsp_flit`` bits and
the fixed opcodes), now allowed in the configuration with their reasons. The
slew misses sit on the ``mdin`` input nets, which fan out to all eight entry
registers; the setup misses are input paths that carry hold buffers and
output paths from the write-data registers to the south pins.
