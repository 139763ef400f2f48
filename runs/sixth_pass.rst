Sixth pass
==========

This pass took the misses of sign-top-5a and sign-top-5b, found their causes
in the routed top of that pass and in probes of it, and rebuilt the data path
and the top with the fixes. The build folder of the fifth pass was still on
this machine. Timing figures of the sign-off tool are at SS with 5% derates,
30 ps of setup uncertainty and extracted parasitics; figures marked (flow) are
the flow's own, and figures marked (probe) come from sessions outside the
flow, whose scripts are not committed.

Causes found on the routed top of the fifth pass
------------------------------------------------

Static drop beside the sub-banks
   A probe ran the top's grid script on the tapped floorplan of ``llc_top_e``
   and counted the M2-M3 vias on each rail. The rail at the strip's edge
   (y 278.37 um above the sub-banks, 103.68 um below them) had 12 and 11 vias
   along the die, against 52 to 54 on the rails beside it: the grid's macro
   halo kept the M5 straps 2.16 um from each partition, exactly as far as the
   rows' own keep-out, so the straps stopped 0.25 um short of that rail. With
   half the keep-out (1.08 um) in the partition grid, the same rails get 54
   and 53 vias, in the probe and in the new top's floorplan database
   (commit ``c0d95a4``).

Data path inputs from top ports
   The data path's clock reaches its registers later than the top's own
   registers, from which the top's port budgets count. In sign-top-5a at FF
   the top's reference register is clocked at 467 ps and the data path's
   clock pin at 396 ps, with 164 ps of library hold time behind it
   (``da_rdata[426]``: -85.4 ps). The top's flow had put the data path 4 ps
   off its registers at the tree stage (flow, placement parasitics), and a
   probe of the routed top put it 58 ps after the top's registers' mean at SS
   (814.9 ps over 3,684 registers, late derate included). The wires to the
   partition pin slow less from SS to FF than the trees do, so the lateness
   grows at FF. A probe of the same top at FF read 155 ps of hold slack or
   more on every top port that the data path drives (850 ports).

   A first attempt moved the fix into the data path, as a minimum 110 ps
   before the mean arrival on its inputs from top ports (``99aea73``). Its
   tree stage found 1,375 endpoints with hold misses (-162.8 ps at worst),
   inserted 3,871 hold buffers and left -118.0 ps (flow). Since the data
   path's 0.7-period input budget leaves about 280 ps at SS for the path
   inside it, 160 ps of delay at FF (about 320 ps at SS) cannot fit, and the
   budget was dropped (``5031551``). The top's ECO now aligns each
   partition's clock on the routed wires instead (below).

Reset fan-out
   The setup miss of sign-top-5a (-99.3 ps) runs from ``top_rst_n`` through
   an INVx4 with 195 ps of slew and a BUFx2 with 21 loads to the ring node's
   configuration clock gate, whose clock is 260 ps earlier than the launching
   register's. No ECO had run on that top; the ECO's repair now runs on it.

Clock routing
   The leaf buffers' inputs that broke the slew limit at FF (375 ps at
   ``clkbuf_leaf_33_core_clk_regs/A``) hang on one trunk net (``net9718``)
   whose driver's output reads 12.5 ps: the router took that net on M4 and
   M5 and round the data path's south edge, while the tree and the balance
   estimated clock wires on M6 and M7. The top now routes clock nets on M6
   and M7 only.

Register on a clock trunk
   ``ring_out_data[5]`` hangs on the net of a long-wire buffer 70 um away
   that also feeds three leaf buffers (113.6 ps of clock slew at TT). The
   top's ECO gives such a register a buffer of its own.

Crossings
   The top leaves the ring node's ``cfg_written`` unread, so synthesis
   removes it and ``held_written``; the qualified entry now names the held
   configuration word alone.

ECO changes
-----------

* Each corner reads the SPEF. Read once, a probe of the sub-bank's routed
  database read hold +9.2 ps; read for each corner, +8.2 ps, against
  sign-ts-5's +8.1 ps.
* A second round extracts the wires of the first and repairs again, where
  slew, load, setup or hold still miss (sign-dp-5's single round left 31 slew
  pins on the nets it routed again).
* With no changed net the ECO does not route: on the sub-bank a full router
  pass over untouched wires reported 29 violations.
* A level's own edits run in each round (``ECO_EDIT_TCL``). The top's first
  round aligns the partitions' clocks on the extracted wires, taking balance
  buffers off a late partition's clock pin, one at a time from the pin, while
  the delay taken stays within its lateness, or adding them to an early one
  (``partition_clock.tcl``; leads of 40 ps for the sub-banks and 100 ps for
  the data path at SS), and buffers registers on clock trunks. Its second
  round replaces the port buffer of each partition input that still misses
  hold by an HB4xp67 delay cell in place, where setup has 120 ps to spare
  (``port_delay.tcl``). On sign-top-5a's database (probe) the alignment took
  139.4 ps of balance buffers (4) off the data path's clock pin.

Sub-bank
--------

The sub-bank's database is ts-p5's: its ECO ran again under the new script,
found three hold endpoints within the 10 ps margin and nothing to repair,
changed no net, and wrote the same database; its views were written again.
The full sign-off run on the landed testbench (sign-ts-6, recorded, 4 of the
machine's cores) ends in **SIGNOFF PASS** with 27 checks passed, among them
bench (16 of 16), coverage, gate simulation, equivalence, LVS, DRC (258 rules
of the deck), IR drop (0.57% VDD, 0.38% VSS) and mutants (28 of 30, 18 of 20
control). Its figures equal sign-ts-5's (setup +11.1 ps, hold +8.1 ps, 32.7
mW at TT, die 18,943 um2), so ``runs/signoff.csv`` did not change. Two
survivors remain among the control mutants: 90 (a clock gate's enable stuck
at 1) and 98 (the refresh deadline's base shift inverted). The equivalence
check compared 2 of its 12,415 points by 20,000 random cycles rather than a
proof (``c_match[1]``, ``c_parity_error[1]``), as the tool notes.

Data path
---------

The data path was built again from synthesis with the restored budgets
(dp-p6, four threads beside the top's runs: synthesis at 00:40, its final
report at 02:27) and repaired by the new ECO. Its first round read the routed
database at setup -6.7 ps and hold +5.3 ps (flow), put 24 buffers on 28 slew
misses, changed the threshold voltage of 14 cells for setup and added 20 hold
buffers, and routed 520 nets again; its second round then read 16 slew misses
on the new wires, setup -0.8 ps and hold +8.7 ps (flow), and routed 61 nets
again. Both routes ended with no violation.

The full sign-off run (sign-dp-6, recorded) passes 24 checks. Setup now meets
(+11.2 ps at SS, ``da_rdata[8]``), hold is +9.3 ps at FF (``da_rdata[426]``),
the clock arrives at 345 ps at SS with 51 ps of skew, static drop is 0.47%
(VDD) and 0.50% (VSS) against 0.8%, lines and branches are covered in full,
and the mutant check catches 26 of 30 and 17 of 20 control mutants. The
verdict is FAIL only because two pending rows, ``data_path:slack`` and
``data_path:mutants``, no longer have a miss under them (removed with this
record), and the check ``electrical`` stays open on two pins over the 320 ps
slew limit at SS: ``u_line_store/_1583_/A2`` (333.4 ps) and
``u_line_store/wire21166/Y`` (327.2 ps), against 31 pins (worst 476 ps) in
sign-dp-5. Control survivors: 99 (a sweep queue's tail compare stuck at 1),
100 (a beat-valid term of a line-store write enable stuck at 1) and 103 (a
demand queue's pop inverted); survivors among the rest: 15, 16, 21 and 27.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-dp-5
     - sign-dp-6
   * - setup at SS, hold at FF
     - -6.0 ps, +7.8 ps
     - +11.2 ps, +9.3 ps
   * - slew pins over 320 ps at SS
     - 31 (476 ps)
     - 2 (333.4 ps)
   * - placed cells, cell area
     - 
     - 48,297, 7,152 um2 (63.3% of the core)
   * - power at TT (workload)
     - 48.7 mW
     - 48.7 mW
   * - static drop VDD, VSS
     - 
     - 0.47%, 0.50%

Top
---

The top (top-p6) was built again from synthesis against the sub-bank's views
and the data path's fifth-pass views (same LEF), with the new grid, on twelve
threads. Two attempts went before it: the first stopped in the tree stage on
``ABSTRACT_ROOT``, which the top's config did not export (the fifth pass had
passed it on make's command line), and the second routed clock nets on M6
and M7 only, whose global route still overflowed in 48 cells after three
rounds of 30 iterations, where the balance buffers stand in chains (usage 206
against a capacity of 20 in one cell). The run that counts took about 8 minutes to
the tree (1,101 balance buffers; 327 clock groups from 802.1 to 836.0 ps,
flow), 7 minutes of global routing with no overflow, and 88 minutes of
detailed routing on twelve threads, ending with no violation (10,056, 1,404,
1,123, 138, 29, 0), with 16,219 placed cells.

.. image:: ../doc/images/llc_top_route_topp6.png

*The routed top of top-p6 before its ECO (the flow's final report): sub-banks
along the north, the data path in the south-centre, the top's logic in the
band between them and east of the data path.*

.. image:: ../doc/images/llc_top_clocks_topp6.png

*The core clock tree of top-p6 (the flow's final report): the clock enters at
the north edge and runs down the channel between the second and third
sub-bank; the trunks to the east of the data path and to the partitions'
pins run on M4 and M5 round the data path.*

The sign-off run with --only (sign-top-6a, on the routed database before the
ECO) passes placement, grid, size, structure, parasitics, corners, routing
and macros, and the crossings check, whose only failure is the pending row
``llc_top:crossings`` that no longer has a miss under it (removed with this
record). It misses:

.. list-table::
   :header-rows: 1

   * - item
     - sign-top-6a
   * - setup at SS
     - -203.1 ps, 115 endpoints: ``top_rst_n`` to the ring node's
       configuration clock gate, then top registers to the sub-banks
       (``u_request_queue.line_read`` to ``u_subbank0``, -162.3 ps)
   * - hold
     - -181.2 ps at SS, -179.1 ps at TT, -182.5 ps at FF (936 to 1,110
       endpoints), on top register-to-register paths such as scan links into
       ``SI`` pins of ``u_request_queue`` and ``mrsp_flit`` to
       ``init_seen``
   * - slew at SS
     - 371 pins over 320 ps, worst 655.5 ps at ``clock_balance_878_10609/A``
   * - port registers' clock spread
     - 155.6 ps at SS (32 of 199 over), 144.4 ps at FF, against 52.1 ps

The slew and the skew have one cause, read off the routed database: the net
``clknet_2_1_0_core_clk_regs`` runs from one BUFx24 at (239, 103) um to 17
balance buffers spread from x 33 to 336 um, each standing at the clock input
of the leaf group it delays, and the router took it on M4 and M5. The tree
stage and the balance estimate clock wires on M6 and M7, whose resistance
is far below M4's and M5's, so neither put a repeater on that star; routed, its far
inputs see 650 ps of slew, and the registers behind them come late. The next
top must either estimate clock wires on the layers the router gives them or
route them on M6 and M7 with the balance buffers spread; the ECO cannot
repair clock nets.

The grid change cured the drop beside the sub-banks. The power and drop run
with --only on the same database (sign-top-6b, 185.9 mW at TT) reads 2.94%
on VDD and 2.70% on VSS, against 6.29% and 13.85% in sign-top-5b, and the
worst point now lies inside ``u_subbank1`` at (218.4, 191.0) um, on the
partition's own straps, against 2.2% for the top. The sub-banks' M5 straps
take their supply from the top's M6 pairs above them only, every 5.4 um.

Flat timing of top-p6 before its ECO with the partitions of this pass
(flat-top-6, ``scripts/flat_timing.sh``, all four sub-bank placements and
each instance's SPEF, 162,216 cells, about 3 minutes a corner):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup, core_clk
     - -305.0 ps (254 endpoints)
     - +150.8 ps
   * - hold, core_clk
     - -181.2 ps (889 endpoints)
     - -182.5 ps (1,114 endpoints)
   * - ring_clk setup, hold
     - +841.8 ps, +27.0 ps
     - +939.7 ps, +2.8 ps
   * - core-clock skew across both levels
     - 248.9 ps (limit 100)
     - 211.0 ps
   * - lookup request and response, worst placement
     - u_subbank0: setup -17.4 and -120.1 ps
     - u_subbank2: response hold -59.6 ps
   * - data path ports
     - hold -53.1 ps (data array)
     - hold -62.3 ps (data array)

The latest sinks are the top's own (``u_response_merge`` write selects at
1,031.5 ps at SS), behind the slow trunk.

The top's ECO started from this database with the data path's new views. Its
first round took 168.2 ps of balance buffers off the data path's clock pin
(the data path sat 68.4 ps after the top registers' mean of 857.2 ps at SS)
and 47.4 ps off ``u_subbank0``'s, put 118 buffers on 137 slew misses,
repaired setup on 111 endpoints and added 50 hold buffers for 1,240 hold
endpoints, and routed 2,936 nets again. A first attempt had stopped on
GRT-0703 after ``remove_buffers`` under the incremental global route, since
the merged net's wire missed its new driver; the alignment now runs before
the global router follows the changes and unroutes that net. The router's
pass over the whole top then ran at 11,771 and 4,121 violations, and an
hour into the attempt it stopped on a pin without an access point (DRT-1231,
``u_response_merge.g_source[1].u_queue.g_entry[8].stored[13]`` SE). The
script recorded the pin and started a second attempt, which was stopped
before the landing; the second round was not reached. No top sign-off run
has been made on an ECO result, and the top's ECO needs about two hours of
routing as it stands.

A probe top (top-x6, stopped after the tree; outside the flow's results)
estimated clock wires on M4 and M5 instead, with everything else as top-p6.
The tree stage then sees the slow branches: before the balance the clock
groups ran from 720.4 to 880.9 ps, and after it from 867.3 to 1,010.8 ps
(1,215 buffers), against 802.1 to 836.0 ps with the M6 and M7 estimate,
since the balance can only delay early groups. The tree itself must then
drive those branches harder; that is the first change for the next top.

Left open
---------

* The top's clock star (above), and with it the top's hold, port-register
  spread and cross-level skew; the top's ECO has not finished, and the top
  has had no DRC, LVS or full sign-off run in this pass.
* The top's drop now sits inside ``u_subbank1`` (2.94% VDD, 2.70% VSS).
* The data path's two slew pins; a third ECO round, or a slew margin that
  covers the second round's new wires, was not tried.
* Port budgets from the flat timing, RTL freeze, the fixed outline and a
  clean ``make signoff``: the die stays 563.22 x 281.61 um (158,608 um2).
* The partitions' survivors: sub-bank control mutants 90 and 98, data path
  control mutants 99, 100 and 103.
* The bench probe of long core resets (pending row ``ring_counter_age``).
* The views of the data path were written after the top's synthesis, so
  ``make`` would build the top again from synthesis; the top of this pass was
  routed against the data path's fifth-pass views, which have the same LEF.
