# moura-llc

moura-llc is the controller of one 1 MB slice of a server processor's
last-level cache. It keeps the tags and refresh state of 2,048 sets of 8 ways,
decides which eDRAM rows of the neighbouring data-array block are refreshed,
written back or dropped, and moves line data between that block and the mesh.
It is built in ASAP7 for 960 MHz at SS (0.63 V, 100 C) as a top level
`llc_top` with two hardened partitions: `tag_subbank`, placed four times, and
`data_path`.

![llc_top routed, run top-p15](doc/images/llc_top_route_topp15.png)

*`llc_top` routed after its ECO (run top-p15; the flow's final report), die
563.22 x 281.61 um, fixed: four sub-banks along the north edge, the data path
in the south-centre behind its data pins, the top's logic in the band between
them and east of the data path. The worst setup path of the same report is in
[doc/images](doc/images/llc_top_worst_path_topp15.png); the routed data path
(run dp-p14b) and sub-bank (run ts-p14) are there too.*

The design is not signed off. In the fourteenth pass (record in
[runs/fourteenth_pass.rst](runs/fourteenth_pass.rst)) two faults of the frozen
RTL were mended: the refresh deadline rule now counts every unit of work ahead
of each pass's end (held sweep credits, lines and sets still to visit), with
first bases after a reset one to three shortest phases back, so no line goes
48,000 cycles without a restore and at most seven passes are outstanding; and
an `mdin` or `mdout` line now moves through the line buffers whole in one
cycle, so both data links carry one line per two cycles at the same time. The
legal range of P is now 4,480 to 7,472 cycles. The bench has the three refresh
cases and a run with both links busy, each seen failing on the RTL before.

Every level is now laid out on that RTL (record of the fifteenth pass in
[runs/fifteenth_pass.rst](runs/fifteenth_pass.rst)). The data path's full
sign-off run ends in **SIGNOFF PASS** (sign-dp-13). The sub-bank's ends in
**SIGNOFF OPEN**, open only on its maximum port budgets (sign-ts-13). The
top (top-p15), built from synthesis on both partitions' final views with its
SDC holding the partitions' pins to the slew limit, ends its full sign-off
run in **SIGNOFF FAIL** (sign-top-11): open on setup, on hold at one
partition feedthrough, on slew and on the sub-bank's open run, and failed
only on the clocks check's pending row, which had no miss left under it and
is removed. The response merge's nets run from its source queues in the band
west of the data path to the `mrsp_flit` registers east of it on M2 and M3,
round the data path, and miss setup by up to 429.3 ps at SS. Flat timing
reads 89.2 ps of core-clock skew across the levels at SS (103.2 ps at FF).

RTL freeze is declared with the ring node's change of the ninth pass (see
[RTL freeze](#rtl-freeze)). Figures name their runs (records in
[runs/](runs/index.rst)).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0416 ns, extracted, 5% derates | `tag_subbank` +13.1 ps, `data_path` +0.2 ps, `llc_top` -429.3 ps (54 endpoints, the response merge's `mrsp_flit` registers) | sign-ts-13, sign-dp-13, sign-top-11 |
| hold, every corner | met | `tag_subbank` +8.8 ps and `data_path` +7.4 ps at FF; `llc_top` -34.4 ps at FF and -12.9 ps at SS at one partition feedthrough (`scan_in[29]` to `u_data_path/scan_in[4]`) | sign-ts-13, sign-dp-13, sign-top-11 |
| slew, capacitance | Liberty and SDC limits | `tag_subbank` and `data_path` met; `llc_top` 21 pins over the slew limit at SS (worst `_14946_/A` at 770 ps, a response-merge net on M2 and M3); in flat timing 24 pins over at SS (499 on top-p12, before the top's SDC held the partitions' pins) | sign-ts-13, sign-dp-13, sign-top-11, flat-top-12 |
| lookups per cycle | at least 1.0 | 1.000 | bench of sign-ts-13, func-top2 |
| data-in lines per cycle | at least 0.5, with both links busy | 0.500, in the stream run's case with `READ` and `WRITE` hits in turn (0.333 on the RTL before the fourteenth pass) | bench of sign-ts-13, func-dp, func-top2 |
| data-out lines per cycle | at least 0.5, with both links busy | 0.500, in the same case as data-in (0.333 before) | bench of sign-ts-13, func-dp, func-top2 |
| refreshes per cycle, no demand | at least 1.0 | 1.000 | bench of sign-ts-13, func-top2 |
| lookup latency, worst sub-bank | at most 7 cycles | 6 (bench); in flat timing of top-p15 every sub-bank's lookup response misses setup at SS (by 359.2 to 408.4 ps) and `u_subbank0` its lookup request by 36.6 ps; at FF the responses miss setup by 42.1 to 97.8 ps and `u_subbank2`'s response misses hold by 6.8 ps | sign-ts-8 bench, flat-top-12 |
| coverage | 90% of lines and branches | `llc_top` 99.74% / 99.68%, `tag_subbank` 99.33% / 99.16%, `data_path` 100% / 100% | func-top2, func-ts, func-dp |
| mutants caught | 26 of 30, 14 of 20 in control | `llc_top` 28 of 30, 20 of 20; `tag_subbank` 28 of 30 (1 more proved equivalent), 19 of 20; `data_path` 29 of 30, 19 of 20 | func-top2, func-ts, func-dp |
| cells (estimate 20,000 / 20,000 / 10,000) | planned 40,000 / 40,000 / 20,000 | `tag_subbank` 26,808, `data_path` 51,718, top 16,039 (routed) | ts-p14, dp-p14b, top-p15 |
| SLVT share | at most 32% | 21.8% (`tag_subbank`), 21.6% (`data_path`), 7.3% (top) | the flow's cell reports of ts-p14, dp-p14b, top-p15 |
| partition utilization | 53% at the start | 53% outline (52.99% data path) | floorplan check |
| plain channels | at most 12 um | 11.070 um | channel check of top-p15 |
| outline | 2:1 | 563.22 x 281.61 um, 158,608 um2, fixed (the floorplan stops on another die) | floorplan check of top-p15 |
| south pin order | equal to the list | equal, 1,916 pins | pin-order check of top-p15 |
| layers | partitions M1 to M5, top to M7 | partitions routed on M2 to M5, top to M7 | floorplan checks of ts-p14, dp-p14b, top-p15 |
| scan chains | every flop on a chain, shift passes | `tag_subbank` (3,837 flops), `data_path` (9,603 flops) and `llc_top` with both partitions (28,864 flops, 30 chains) on the routed netlists | check_scan_shift on ts-p14, dp-p14b, top-p15 |
| static IR drop | 3% per rail (0.8% partitions, 2.2% top) | `tag_subbank` 0.46% / 0.63%, `data_path` 0.41% / 0.37%, top 1.84% / 1.84%; sums with the sub-bank 2.30% / 2.47% | sign-ts-13, sign-dp-13, sign-top-11, check_ir_shares |
| core clock skew across levels | at most 100 ps | 89.2 ps at SS, 103.2 ps at FF; the top's clock checks, the port registers' spread among them, pass | flat-top-12, sign-top-11 |
| flat timing with parasitics | SS and FF | top-p15: setup -408.4 ps at SS (59 endpoints, the response hops), hold +0.3 ps at SS; at FF setup -97.8 ps (2 endpoints), hold -6.8 ps (195 endpoints) and -9.9 ps on `ring_clk`; 24 pins over the slew limit at SS | flat-top-12 |
| DRC, LVS | no class beyond a stock block's | all three levels pass; the top's DRC on 331 of its 1,653 windows, the deck's sample | sign-ts-13, sign-dp-13, sign-top-11 |

Cell counts leave out taps and fill; SLVT shares leave out tie cells. The data
path is about twice its estimate (see [the first synthesis](runs/first_synthesis.rst)).

## What is open

Open items are listed in `signoff/pending`, in the design review table
(`doc/design_review.rst`) and in the run records.

- Every level is laid out on the RTL of the fourteenth pass. The top
  (top-p15) misses setup at SS by up to 429.3 ps (sign-top-11) on the
  response hop: the response merge's nets run from its source queues in the
  band west of the data path to the `mrsp_flit` registers east of it, and the
  router takes them round the data path on M2 and M3 (the worst ran 345 um for
  9.74 kOhm). The ECO's repair estimates such nets on M4 to M7, so each of its
  three rounds ended 11 to 18 ps above zero on its own estimate, while the
  extraction after the first two read -460.0 and -420.9 ps (flow) and
  sign-off read -429.3 ps after the third. A probe that gives the ECO's estimates that
  net's resistance and capacitance per um is recorded in the fifteenth pass's
  record; the layout signed off here is not from it.
- The top also misses hold at one partition feedthrough (`scan_in[29]` to
  `u_data_path/scan_in[4]`, -34.4 ps at FF), which its repair leaves to the
  data path's budgets, and 21 pins are over the slew limit at SS. Flat timing
  (flat-top-12) reads 103.2 ps of core-clock skew across the levels at FF
  against 100, 89.2 ps at SS.
- The port budgets measured in flat timing are in the partitions' sign-off
  configurations, and their SDCs do not meet them yet: the sub-bank's
  request, response, data-path and control groups need 0.758 to 0.911 ns
  against 0.729. The minimum outside delays of -2 to -14 ps that both
  partitions need are in their SDCs (-20 ps at every core-clock port).
  Flat timing of top-p15 (flat-top-12) measured the sub-bank's requests at
  0.778 ns and its responses at 1.208 ns, and the data path's read responses
  at 1.127 ns, the response hop's misses; these were not written into the
  configurations, which this pass's partition sign-off runs read.
- Mutant survivors are listed with their reasons in the Verification
  document; the reasons rest on reasoning, not on proofs. There has been no
  clean `make signoff`.

## RTL freeze

RTL freeze is declared with the ring node's refusal after a core reset
(the commit that adds `stat_fresh`). From then on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. The layouts
and sign-off runs of the eighth pass are of the RTL before that change. The
fourteenth pass changed the deadline rule and the line buffers, each for
bench cases that failed (Design review, rows 32 to 34); layouts and sign-off
runs of earlier passes are of the RTL before those changes.

## Tools

The project needs these installed tools: the sign-off command `signoff`
(version 1.6d), which is the project's sign-off, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the slang front end,
Verilator 5, Icarus Verilog, KLayout, Python 3, and rumur for the Murphi
models. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks of `llc_top`, `tag_subbank` through global placement (scan chains stitched) with the flow, floorplan and SLVT checks, `signoff run --early` on every level, the four-state simulation and the data path's floorplan check (about 8 minutes on 15 cores) |
| `make final-tag_subbank`, `make final-data_path` | a partition through routing, fill and GDS (also `place-`, `cts-`, `route-`) |
| `make eco-LEVEL` | timing and slew ECO on a level's routed database, then its GDS again; the views, sign-off runs and checks start from its result |
| `make abstract-LEVEL` | a level's LEF and Liberty views, one corner per session |
| `make final-llc_top` | the top through GDS, from the partitions' views |
| `make signoff` | every level to GDS through its ECO, `signoff run` on each (partitions first), the project's own checks, and the hand-off views (hours) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level in `build/handoff` |
| `make model` | the two Murphi models (outside CI) |
| `signoff run signoff/llc_top.toml --only bench --out build/signoff/bench` | the testbench through the sign-off tool |

Build output goes to `build/`, which is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (package, wrappers, ring node), `tag_subbank/`, `data_path/`, `top/` |
| `tb/` | the self-checking testbench, its vectors and the macro models |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for each level in the `func` and `shift` modes |
| `flow/` | ORFS configurations and the project's Tcl hooks |
| `floorplan/` | the south-edge pin-order list and its generator |
| `scripts/` | CI and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, floorplan, constraints, verification and design notes |
| `runs/` | the run table and run records |
| `flow/retired/` | ECO scripts that earlier layouts ran and the current build does not, outside the build and CI |
| `flow/probes/` | scripts of probe runs that the run records cite, outside the build and CI |

## Retired ECO scripts

The current layouts need no ECO script or metal patch outside the flow; the
timing ECO of each level is a flow stage (`make eco-LEVEL`). Two scripts of
earlier top layouts stay in `flow/retired/`, each named by the commit at which
it ran:

| script | ran at | layout | replaced by |
|---|---|---|---|
| `llc_top_partition_clock_b3a99d0.tcl` | `b3a99d0` | top-p12 | `flow/llc_top/clock_align.tcl` (`a712fa4`) |
| `llc_top_eco_edits_a712fa4.tcl` | `a712fa4` | top-p13 | the slew limit in `constraints/llc_top.sdc` (`6c8dbc5`); its clock alignment stays in the ECO |
