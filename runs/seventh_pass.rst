Seventh pass
============

This pass took the misses of the sixth pass's top (sign-top-6a, sign-top-6b,
flat-top-6) and of the data path (sign-dp-6), found their causes in probes,
and rebuilt the top with the fixes, against the data path's views after a
third ECO round. The build folder of the sixth pass was still on this
machine. Timing figures of the sign-off tool are at SS with 5% derates, 30 ps
of setup uncertainty and extracted parasitics; figures marked (flow) are the
flow's own, and figures marked (probe) come from sessions outside the flow,
whose scripts are not committed. Probes x, x1, x2 and x3 ran the tree stage
again on the placed top of the probe top-x6 (sixth pass, clock wires
estimated on M4 and M5); probes f1 and f2 on the placed top of this pass.

Clock tree of the top
---------------------

Estimated layers
   The router took the top's clock nets to M4 and M5, while the tree and the
   balance estimated them on M6 and M7; the trunk ``clknet_2_1_0_core_clk_regs``
   (one BUFx24 to 17 balance buffers from x 33 to 336 um) then read fast in
   the flow and had 650 ps of slew at its far ends in sign-top-6a. Clock wires
   are now estimated on M4 and M5 (``flow/llc_top/wire_rc.tcl``).

Balance on shared nets
   With the M4/M5 estimate the balance left its groups from 867.3 to
   1,010.8 ps (top-x6): a register that hung on the net of a long-wire buffer
   that also fed twelve leaf buffers formed a group keyed at that buffer's
   input, and its five balance buffers delayed all twelve leaves. A register
   on a net that also feeds a buffer that drives something, a clock gate or a
   partition is now a group of its own, delayed at its own pin; the tree
   builder's dummy loads (``clkload*``), which drive nothing, do not count.
   On the same placement the groups then ended at 867.3 to 907.1 ps (probe x).

Long star wires
   The tree builder's last branches were stars from one buffer to sinks up to
   230 um away: four leaf inputs at 441 ps of slew with placement estimates
   (probe x). Clusters of 12 within 40 um and a buffer every 60 um on the
   tree's branches (``CTS_BUF_DISTANCE``) left no clock pin over the limit
   there and groups from 849.4 to 874.7 ps (probe x2), but global routing of
   probe x2 still showed 14 clock pins over 320 ps (518.4 ps at ring-clock
   leaf inputs, 438.9 ps at leaves of the core clock's gate tree). A new step
   before the balance (``flow/llc_top/clock_repeaters.tcl``) puts a BUFx24
   half-way along each clock wire longer than 100 um, for each group of loads
   within 40 um of one another; with it the global route of probe x2 had no
   clock pin over the limit other than four balance-buffer inputs at 329 to
   332 ps. Clusters of 5 within 20 um gave 19 slew misses and 2,664 balance
   buffers (probe x3).

Cluster size on this pass's placement
   On the placement of this pass, clusters of 12 within 40 um made the gated
   trees three levels deep: the balance brought 341 groups to 954.3 ps with
   2,249 buffers, and the global router spent over 30 minutes in its overflow
   loops at their clumps beside the response merge's clock gates (usage 200
   against a capacity of 7 in one cell; the run was stopped). On the same
   placement the stock clustering took 1,800 buffers to 925.3 ps (probe f1)
   and clusters of 20 within 60 um 1,035 buffers to 870.3 ps (probe f2),
   which the top now uses.

Partition leads at the tree stage
   The balance now aims each partition's registers at its lead on the top's
   registers (``PARTITION_CLOCK_LEAD``: 40 ps for the sub-banks, 100 ps for
   the data path), which the ECO would otherwise take out of the routed tree.

Tried and dropped
   Delaying each clock gate ahead of its registers, so that the gate moves
   with them, added no buffer on probe x2: the gated registers are among the
   latest groups, since the tree builder puts the gates on its macro tree and
   builds their gated trees deep.

Top power grid
--------------

In sign-top-6b the worst drop (2.94% VDD, 2.70% VSS against 2.2%) was at the
sub-banks' supply pins. A probe ran the top's grid script on the tapped
floorplan of ``llc_top_e``, gave each partition its power from its own run
(48.7 mW for the data path, 32.7 mW for each sub-bank), set the layers'
resistances to the sign-off tool's and fed each net over its M9 straps. With
the sixth pass's grid it read 20.4 mV (VDD) and 18.8 mV (VSS) at ``u_subbank1``,
against sign-top-6b's 20.57 mV (2.94% of 0.7 V) and 18.9 mV. Variants
(worst of all partitions, VDD / VSS, mV):

.. list-table::
   :header-rows: 1

   * - grid
     - drop (probe)
   * - sixth pass: M7 0.544 um at 10.8 um, M8 and M9 1.6 um at 21.6 um
     - 20.4 / 18.8
   * - M6 0.576 um wide
     - 21.3 / 18.4
   * - M7 1.088 um wide
     - 16.5 / 15.3
   * - M8 at 10.8 um
     - 16.6 / 15.9
   * - M8 and M9 at 10.8 um
     - 15.8 / 15.1
   * - M7 at 5.4 um
     - 15.5 / 14.4
   * - M7 at 5.4 um, M8 and M9 at 10.8 um
     - 13.7 / 13.0
   * - M8 and M9 at 5.4 um
     - 14.5 / 14.2
   * - M7 0.816 um wide, M8 and M9 at 5.4 um
     - 14.1 / 13.7
   * - M7, M8 and M9 at 5.4 um (chosen)
     - 12.7 / 12.2

The limit of 2.2% of 0.7 V is 15.4 mV. M7 carried 1.2% of the top's global
routes in top-p6, so its straps at twice the density cost little routing;
M8 and M9 carry no signal. M8 straps wider than 2.0 um are refused by the
grid generator (PDN-0107), and 2.0 um straps do not fit a 5.4 um pitch
(PDN-0175).

Data path
---------

The data path's ECO now runs three rounds (``ECO_ROUNDS = 3``). Its rounds one
and two repeated sign-dp-6's (520 and 61 nets routed again); round three read
2 slew misses, setup +10.6 ps and hold +8.6 ps (flow) and routed 4 nets again.

The full sign-off run on the new database (sign-dp-7, recorded, three of the
machine's cores beside the top's runs, about 95 minutes) ends in **SIGNOFF
PASS** with 28 checks passed: setup +10.9 ps at SS, hold +9.3 ps at FF, no pin
over the slew or load limits, clock latency 345 ps with 51 ps of skew at SS,
static drop 0.50% against 0.8%, coverage, gate simulation, equivalence (56 of
29,546 compare points rest on 20,000 random cycles, as the tool notes), LVS,
DRC and mutants (26 of 30, 17 of 20 control; survivors 15, 16, 21, 27 and
control 99, 100, 103, as in sign-dp-6). A first run of the same database was
stopped after 47 minutes, when its electrical check had passed and failed
only on the pending row ``data_path:electrical``, which was then removed.

Top
---

The top (top-p7) was built again from synthesis against the sub-bank's views
and the data path's new views, with the grid and tree above, on twelve
threads. Its tree stage put 43 repeaters on clock wires and 1,035 balance
buffers (317 groups from 770.3 to 887.6 ps, flow, placement parasitics; the
data path's registers at 770.3 ps, 100 ps ahead of the target of 870.3 ps).
Global routing took 3 minutes with no overflow and no clock pin over the
slew limit (probe on its database, global-route parasitics: 518 signal pins
over, setup -255.9 ps at the ring node's configuration clock gate, hold
-55.4 ps). Detailed routing took about 85 minutes on twelve threads, beside
the data path's sign-off run, and ended with no violation (9,994, 1,311,
989, ..., 8, 0); the top has 16,018 placed cells.

.. image:: ../doc/images/llc_top_route_topp7.png

*The routed top of top-p7 before its ECO (the flow's final report).*

.. image:: ../doc/images/llc_top_clocks_topp7.png

*The core clock tree of top-p7 (the flow's final report).*

The sign-off run with --only (sign-top-7a: timing, crossings, macros,
routing, placement, grid, power and ir, on the routed database before the
ECO) passes crossings, placement, parasitics, corners, grid, power, macros,
routing, exceptions, constrained and sdc. Its ir check passes (1.82% VDD,
1.74% VSS, worst at ``u_data_path``) and fails only on the pending row
``llc_top:ir``, which no longer has a miss under it (removed with this
record); but the tool notes that the sub-bank's power is only what Liberty
and ``power.macro_mw`` state, and the run's power is 54.9 mW against
185.9 mW in sign-top-6b, so the sub-banks drew nothing in it. The grid
probe above, with each sub-bank at 32.7 mW, read the same worst figures
(12.7 and 12.2 mV). It misses:

.. list-table::
   :header-rows: 1

   * - item
     - sign-top-6a
     - sign-top-7a
   * - setup at SS
     - -203.1 ps, 115 endpoints
     - -145.8 ps, 39 endpoints (``u_subbank0/rsp_valid`` to ``u_response_merge.mrsp_flit[5]``)
   * - hold at FF
     - -182.5 ps
     - -61.3 ps, 374 endpoints (``u_request_queue.port_state[0]`` to ``g_store[4].stored[1]``)
   * - slew pins over 320 ps at SS
     - 371 (655.5 ps, a clock star)
     - 149 (494.4 ps at ``place8813/A``), signal nets only
   * - port registers' spread at SS
     - 155.6 ps (32 of 199 over)
     - 54.3 ps (2 of 199 over), against 52.1 ps

Flat timing of the slice on the routed top before its ECO and the partitions'
final databases (flat-top-7, ``scripts/flat_timing.sh``, 162,015 cells,
about two minutes a corner):

.. code-block:: text

   slow: setup core_clk  MISS worst -127.0 ps, TNS -2152.9 ps, 51 failing endpoints
   slow: hold core_clk   MISS worst -58.7 ps, TNS -4087.2 ps, 207 failing endpoints
   slow: lookup u_subbank0 MISS lookup request setup -5.9, lookup response setup -126.0 ps
   slow: lookup u_subbank1 MISS lookup response setup -23.7 ps
   slow: skew core_clk   MISS 135.8 ps over 26353 sinks, limit 100 ps
   fast: setup core_clk  pass worst 205.8 ps
   fast: hold core_clk   MISS worst -61.3 ps, TNS -8710.8 ps, 406 failing endpoints
   fast: ports u_data_path MISS read response hold -18.4 ps
   fast: skew core_clk   MISS 127.1 ps over 26353 sinks, limit 100 ps

``scripts/check_ir_shares.py`` now runs on sign-top-7a and passes its three
checks (VDD 0.57% + 1.82% = 2.39%, VSS 0.50% + 1.74% = 2.24%, against 3%),
with the same gap in the sub-banks' power; it also reports the stale row.

The top's ECO
-------------

The ECO started on the routed database at setup -145.8 ps and hold -61.3 ps
(flow). Its partition alignment found the data path within 0.5 ps of its
target and the sub-banks 15 to 28 ps late, with no balance buffer small
enough to take out; one register on a clock trunk got its own buffer. Its
first round repaired 108 slew misses (91 buffers), setup to +15.6 ps (flow)
and hold with 350 buffers, leaving -43.6 ps at ``u_subbank1/scan_in[2]``
(RSZ-0064), and unrouted 1,564 nets. The router's first pass then reported
10,922 violations, about as many as the top's first full routing, and the
attempt stopped after about 55 minutes on DRT-1231 (``u_response_merge.
g_source[3].u_queue.g_entry[1].stored[3]/SI`` without an access point). The
second attempt, with that pin's net unrouted too, was at 4,041 violations in
its third iteration when it was stopped before the landing. Why the router
treats the whole top after an ECO of 1,564 nets, where the data path's ECO
of 520 nets routed in minutes, is not known yet.
