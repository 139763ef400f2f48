Fifth pass
==========

The build machine was replaced again before this pass, so both partitions were
built from the committed flow once more, now from the RTL of ``65dd22c``. The
pass then took the top through its tree and global route against the new
views, with three changes to the top's flow: a clock balance after the tree, a
supply strap across the rows above the sub-banks, and no repair on the nets
that run straight from a top port to a data-path pin. Timing figures of the
sign-off tool are at SS with 5% derates, 30 ps of setup uncertainty and
extracted parasitics; figures marked (flow) are the flow's own.

Partitions
----------

The sub-bank (ts-p5) took 58 minutes from synthesis to its views on four
threads. The new RTL gives a sub-bank 0.54 um narrower (111.186 x 170.370
um), so the top's pin list was written again. The die stays 563.22 x 281.61
um, because the height of the partition stack sets it, and every south pin
keeps its place.

The data path's first ECO (dp-p5) stopped on a pin without an access point
(DRT-1231) and ran the router a second time in the same session, as the ECO
script then did. That second run left 2,394 violations (1,082 shorts, 822
end-of-line keep-outs) that 64 iterations did not reduce, and the script went
on to write the database. The ECO script now records such a pin and ends, and
make runs the ECO again in a new session from a copy of the routed database;
any violation left stops the stage. The data path needed three attempts, and
the third converged:

.. code-block:: text

   [INFO FLW-0961] ECO: 507 nets to route again.
   [INFO DRT-0199]   Number of violations = 3160.
   ...
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.

The sub-bank's sign-off run (sign-ts-5, recorded in ``runs/signoff.csv``)
passed 24 checks, among them the RTL comparison, equivalence, crossings, LVS,
DRC, IR drop, every slack and clock check, and the mutant check (90% of the
control mutants, against 70%). It failed bench, coverage and gate-level
simulation on one test (``reset``, seed 12), because the testbench was being
edited in the same working tree while the run read it. That test passed on
the committed testbench in the fourth pass, and these three checks must be run
again on the testbench that lands.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-ts-5
   * - setup, hold
     - +11.1 ps, +8.1 ps
   * - die, utilization
     - 18,943 um2, 55.7%
   * - placed cells
     - 24,415
   * - power
     - 32.7 mW
   * - mutants caught (all, control)
     - 93.3%, 90.0%

The data path's full sign-off run (sign-dp-5, recorded) ran from a clean
checkout of ``ef85de4`` beside the working tree, so that the testbench edits
could not reach it; its lock check was N/A there, since that folder has no
lock to compare with. It passed 23 checks, DRC, LVS, RTL comparison,
equivalence, IR drop, hold and the clock checks among them:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.006039 ns, u_mdin_port/read_index[0]$_SDFFE_PN0P_/QN to u_line_store/g_word[2].u_sram/u_macro/wdata_in[40]; 2 of 18852 endpoints miss
   FAIL  electrical   3 of 13 items passed
           fail slew/func/SS: 31 pins over; worst u_line_store/_1685_/A2 0.4758 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_line_store/wire21122/Y 23.62 fF (at most 23.04)
   OPEN  mutants      1 of 2 items passed
           fail control: 65 % (at least 70), 13 of 20 caught

The ECO's repair read the wires of the routed database before it, and the
507 nets it routed again came out longer, so the slew misses rose from 18
(sign-dp-p4, before the ECO) to 31. The mutant figure is that of the older
testbench: the bench cases of ``a7f3e79`` catch 17 of 20 control mutants
(85%) in a run with --only.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-dp-5
   * - setup, hold
     - -6.0 ps (2 endpoints), +7.8 ps
   * - die
     - 14,893 um2
   * - power
     - 48.7 mW
   * - synthesized cells
     - 41,202

The project's own checks on both routed partitions pass: floorplan (7
checks each), SLVT share (22.42% sub-bank, 22.49% data path, against 32%) and
the scan shift (49 s and 24 s).

The top (early views)
---------------------

The top (llc_top_e) was built in a folder of its own from the sub-bank's
final views and the data path's views before its ECO, so that the top's
experiments could start an hour early. The data path's LEF did not change in
the ECO.

Supply rows above the sub-banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan database shows the cause of sign-top-3's 5.8% (VDD) and 6.7%
(VSS) drop at the clock buffers in the north rows. Those rows lie between the
sub-banks' halo (y 278.37 um) and the core edge (y 280.53 um), and their M5
stubs start at y 278.62 um. The 5.4 um M6 pitch puts the nearest pair at
y 277.69 to 278.36 um, just below them, so the rails of a 480 um strip were fed
only from its ends. The grid now adds one M6 pair across the strip (VSS at
278.97 um, VDD at 279.35 um), which crosses every M5 stub there. The top's
drop has not been measured again.

Clock balance
~~~~~~~~~~~~~

After the tree (flow, placement parasitics) the top's registers arrived from
694 to 792 ps, the gated branches earliest (the read-data queue from 694 ps),
the ungated registers latest (728 to 792 ps), and every partition 55 to 97 ps
before the top's mean. ``clock_balance.tcl`` groups the core-clock sinks by
their driving leaf buffer, clock gate or partition pin, and adds buffers at
each early group's clock input until the group reaches the latest one:

.. code-block:: text

   [INFO FLW-0987] Before balancing: 328 clock groups from 645.3 to 791.9 ps
   [INFO FLW-0987] After round 1: 328 clock groups from 756.0 to 807.9 ps
   [INFO FLW-0987] After round 2: 328 clock groups from 784.2 to 809.3 ps
   [INFO FLW-0989] Clock balance buffers added: 773, target 791.9 ps.

A partition counts at the centre of its view's clock tree paths (the
sub-bank's are 185.1 and 243.5 ps). Skew across the levels has not been
measured on this top, since it was not routed.

Feedthrough nets and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first global route overflowed: 3,863 congested cells, all under the data
path, on the nets from the south ports to its pins. The hold repair after the
tree had put 3,923 buffers on those nets, in the 4.32 um gap below the data
path. Their hold misses (down to -83 ps at ``u_data_path/da_rdata[452]``) come
from the top's derated tree up to the data path's pin, and belong in the data
path's own input and output budgets. ``feedthrough.tcl`` marks the 1,728 nets
between a port, its port buffer and a partition pin as untouchable; the repair
then added 1,058 hold buffers and global routing ended with no overflow.

Timing at global route (flow, global-route parasitics, no repair):

.. list-table::
   :header-rows: 1

   * - check
     - worst
     - where
   * - setup, core_clk
     - -226.4 ps, TNS -3,059 ps
     - ``top_rst_n`` to the ring node's configuration clock gate, through a
       1 ns reset fan-out (five buffers, slews up to 209 ps)
   * - hold, core_clk
     - -85.0 ps
     - scan links in the request queue, and the data path's south inputs
   * - hold, ring_clk
     - -31.3 ps
     - ``u_subbank0/ring_in_data``
   * - slew
     - -12 ps over 320 ps
     - D pins in the response merge's source queues

Routing and a first sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing of that database on eight threads took 102 minutes and ended
with no violation (9,767, 1,268, 952, 49, 5, 1 and 0 violations over its
iterations). The flow's final report (fill, parasitics and GDS) read a worst
static drop of 6.40% on VDD for the top's own 17 mW, with an average of 0.06%,
so a local feed problem is left somewhere; where it lies has not been read.

A sign-off run with --only (sign-top-5a, on the routed top without ECO, with
both partitions' final views) passed placement, size, grid, routing,
parasitics, corners and macros:

.. code-block:: text

   OPEN  slack        26 of 33 items passed
           fail setup/func/SS: -0.099349 ns, top_rst_n$_DFF_P_/QN to u_ring_node.u_cfg_gate.g_x1.u_icg/ENA; 35 of 9617 endpoints miss
           fail hold/func/FF: -0.085437 ns, da_rdata[426] to u_data_path/da_rdata[426]; 1097 of 9615 endpoints miss
   OPEN  clocks       13 of 16 items passed
           fail slew/func/TT: 113.64 ps (at most 60), ring_out_data[5]$_SDFF_PN0_/CLK; 1 of 3926 pins over
           fail port_skew/func/FF/core_clk: 0.05712 ns (at most 0.05208); 3 of 199 port registers over
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 112 pins over; worst u_response_merge.u_read_data_queue.g_entry[6].stored[0]$_DFF_P_/D 0.4162 ns

Against sign-top-3, setup improved from -87.2 to -99.3 ps on a different
path (the reset fan-out, which the flow does not repair after global route),
the port registers' spread at SS now passes (130.6 ps before), and the slew
misses fell from 137 to 112 pins. The hold misses sit where the top's repair
was told to leave them, on the data path's south inputs; they need the data
path's own input budgets. The reset synchronizer and static flit entries under
``[[crossing]]`` passed, and the reserved bits under ``[[allow]]`` too, so the
top's structure row left the pending list. Power and IR drop ran on their own (sign-top-5b):

.. code-block:: text

   PASS  power        4 of 4 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 6.2854 % (at most 2.2), 44 mV at clkbuf_leaf_0_core_clk (317.844, 278.37)
           fail drop/VSS: 13.85 % (at most 2.2), 96.9 mV at delaybuf_40_core_clk (223.668, 103.68)

The new M6 pair did not cure the drop. Both worst cells sit on the row next to
a sub-bank's halo (y 278.37 um above the sub-banks, y 103.68 um below them),
and the M5 stubs in those strips start 0.25 and 0.52 um inside the strip
(floorplan database), so the rail on the strip's edge is still fed only along
its length. The slice draws 185.7 mW in this run, each sub-bank counted at
32.7 mW and the data path at 48.7 mW.

Not run
-------

The top has no ECO, DRC, LVS, equivalence, flat timing or skew measurement
across the levels from this pass, and this routed top was built from the data
path's views before its ECO. The data path's input and output budgets on its
south pins have not been written. Top pictures were not drawn: the GUI's
``save_image`` failed to write under Xvfb on this machine.
