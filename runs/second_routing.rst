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
