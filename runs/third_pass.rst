Third pass
==========

The third pass routes the top for the first time, to GDS, and runs the
sign-off tool and the project's own checks on it. It also rebuilds the
sub-bank and the data path from RTL whose state arrays are packed, so that the
RTL comparison can match registers by name. Timing figures of the sign-off tool
are at SS with 5% derates, 30 ps of setup uncertainty and extracted parasitics;
figures marked (flow) are the flow's own.

Register names
--------------

The RTL comparison of the second pass failed at both partitions with 430
(sub-bank) and 602 (data path) RTL registers without a partner. Every one of
them sat in an unpacked array that holds state, such as
``logic [TIME_W-1:0] pass_base [PASSES]``. Yosys infers such an array as a
memory, and the flow's synthesis and the sign-off tool's own reading of the RTL
map the memory to registers with different names and groupings: the tool's
reading merged the eight words of ``pass_base`` into one 136-bit register named
``pass_base[0]``, while the flow kept ``pass_base[1][0]`` and so on.

Commit ``a13e0ec`` declares every state array packed
(``logic [PASSES-1:0][TIME_W-1:0] pass_base``), which is one plain vector in
both readings. No memory is left in any level, the lint warnings and every
bench run are unchanged, and the element order is kept. The RTL comparison then
passes on the synthesized netlists of both partitions (trial runs rtl-trial-ts
and rtl-trial-dp, with the tool pointed at the synthesized netlist):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 135 s
           note: not a full proof: 6 of 12415 compare points rest on 20000 random cycles

Flat synthesis was tried first on the old RTL (``SYNTH_HIERARCHICAL = 0``) and
made it worse: 250 RTL registers without a partner instead of 162, so the
partitions keep hierarchical synthesis.

The top's first layout
----------------------

The top (top-route-3) was routed from its tree database of the second pass,
whose tree was built against the partitions' tree-stage views (top-cts-3).
Detailed routing on 8 threads ended with no violation after eight iterations,
in about three hours; the last three iterations worked on one cluster of 8
violations next to the gated clocks of ``u_response_merge.u_read_data_queue``
and took about 40 minutes each. The GDS merge then stopped on the two
partition cells, which had no layout: ``ADDITIONAL_GDS`` in the top's flow
settings now names each partition's routed GDS.

The project's checks on the routed top:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - south-edge pin order
     - pass, 1,916 pins bit for bit
   * - plain channels
     - pass, 10.962 um between the sub-banks
   * - SLVT share
     - pass, 8.27% (1,239 of 14,976 cells)
   * - floorplan and scan structure
     - pass, 3,917 scan flops and 14 plain flops in synchronizers
   * - scan shift (all 30 chains)
     - pass, 27,500 flops, 255 s
   * - flat timing, SS
     - miss: setup -182.2 ps, hold -69.0 ps, core-clock skew 255.7 ps
   * - flat timing, FF
     - miss: hold -87.8 ps (1,850 endpoints), core-clock skew 198.9 ps

The first scan-shift attempt failed to link: Verilator's hierarchical build
archived the top before the data path's library was written (``ar: unable to
copy file 'libdata_path.a'``). The same command passed when run again.

Clock skew across the levels
----------------------------

Flat timing reads each level's final netlist and SPEF, the four sub-bank
placements and the data path. The arrivals at SS (flat-top-3-slow):

.. code-block:: text

   scope          sinks early min early max  late min  late max late spread
   top             3689     552.9     718.1     628.7     825.5     196.8
   u_subbank0      3420     563.5     606.4     646.7     698.2      51.5
   u_subbank1      3420     497.2     540.6     572.1     624.3      52.2
   u_subbank2      3420     495.1     538.5     569.8     621.9      52.2
   u_subbank3      3420     578.2     621.1     665.5     717.0      51.5
   u_data_path     8973     586.0     640.2     674.0     737.9      63.9

The top's own registers spread over 197 ps, against about 52 ps inside each
sub-bank, and the sub-banks nearest the core clock port (``u_subbank1`` and
``u_subbank2``) are clocked about 75 ps before the outer ones. Both come from
the top's tree: it was balanced against the tree-stage views, and it does not
balance its own gated branches against each other. The hold misses at FF sit
on the response and credit ports of ``u_subbank1`` and ``u_subbank2`` (down to
-87.8 ps) and the setup misses at SS on the request ports, where data leaves
late top registers for early sub-bank registers or the reverse.

A timing ECO on a copy of the routed top (top-eco-3, with the partitions' final
views) repaired setup from -87.2 ps to +11.7 ps (flow) but left hold at -58.0
ps (RSZ-0064, 1,337 endpoints to start with), and its detailed route of 6,222
changed nets still had 5,001 violations halfway through its first iteration
after 29 minutes, so it was stopped. The next top is built from the third-pass
partitions' final views, with its tree balanced against them.

Partitions from the packed RTL
------------------------------

Both partitions were built again from ``a13e0ec`` with the committed flow, in a
folder of their own, since the top's sign-off run still reads the second-pass
partitions. The data path has the widened line-buffer channels of the flow
since ``1502335``. Every level's build now ends with the timing ECO
(``eco.done``), so that views, sign-off runs and checks start from the
repaired database.

.. list-table::
   :header-rows: 1

   * - stage
     - ``tag_subbank`` (ts-p3)
     - ``data_path`` (dp-p3)
   * - placement (flow)
     - +6.1 ps setup
     - -40.7 ps setup
   * - after the tree (flow)
     - +11.6 ps setup, +10.2 ps hold
     -
   * - global route, after repair (flow)
     -
     - +7.0 ps setup, +10.0 ps hold
   * - routed, before the ECO (flow)
     - +17.3 ps setup, +3.0 ps hold, 0 violations
     -
   * - ECO
     - 45 hold buffers, 323 nets routed again, 0 violations
     -
   * - cells, SLVT share
     - 24,500, 21.7%
     -

The data path's ECO of the second pass (dp-eco-2, on the routed database of
dp-exp-2) repaired setup to +10.6 ps, hold to +8.6 ps and 63 slew violations
(flow), but its detailed route of 1,404 changed nets still had 772 violations
after seven iterations (45 minutes, 4 threads), and it was stopped to free the
cores for the rebuild.
