# moura-llc

moura-llc is the controller of one 1 MB slice of a server processor's
last-level cache. It keeps the tags and refresh state of 2,048 sets of 8 ways,
decides which eDRAM rows of the neighbouring data-array block are refreshed,
written back or dropped, and moves line data between that block and the mesh.
It is built in ASAP7 for 960 MHz at SS (0.63 V, 100 C) as a top level
`llc_top` with two hardened partitions: `tag_subbank`, placed four times, and
`data_path`.

![llc_top routed, run eco-top-9](doc/images/llc_top_route_topeco9.png)

*`llc_top` routed after its ECO (run eco-top-9; the flow's final report), die
563.22 x 281.61 um, fixed: four sub-banks along the north edge, the data path
in the south-centre behind its data pins, the top's logic in the band between
them and east of the data path. Its clock tree is in
[doc/images](doc/images/llc_top_clocks_topeco9.png); the routed data path (run
dp-exp-2) and sub-bank (run eco-1) of earlier passes are there too.*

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
The sub-bank was built again on the new RTL (ts-p14) and its full sign-off run
ends in **SIGNOFF OPEN** (sign-ts-13), open only on its maximum port budgets
(`tag_subbank:sdc`): setup +13.1 ps, hold +8.8 ps at FF. The data path's first
build on the new RTL (dp-p14) did not converge in detailed routing, because
the new registers crowd the rows under the link pins; its flow now thins
those rows during global placement, and that build (dp-p14b) routes with no
violation after 22 iterations. Its ECO was still running at the end of the
pass, and no sign-off check has read it. The top has not been built on the new RTL, and no
level has a sign-off run of its current layout except the sub-bank.

RTL freeze is declared with the ring node's change of the ninth pass (see
[RTL freeze](#rtl-freeze)). Figures name their runs (records in
[runs/](runs/index.rst)).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0416 ns, extracted, 5% derates | current RTL: `tag_subbank` +13.1 ps; `data_path` and `llc_top` not yet built on it (earlier RTL: `data_path` +6.3 ps, `llc_top` -33.4 ps, 7 endpoints, top-p12) | sign-ts-13; sign-dp-11, sign-top-10a |
| hold, every corner | met | current RTL: `tag_subbank` +8.8 ps at FF; earlier RTL: `data_path` +3.6 ps, `llc_top` +9.8 ps at FF (top-p12) | sign-ts-13; sign-dp-11, sign-top-10a |
| slew, capacitance | Liberty and SDC limits | current RTL: `tag_subbank` met; earlier RTL: `data_path` met, `llc_top` (top-p12) 3 pins over the slew limit at SS (worst `_11896_/B` at 348.5 ps), and in flat timing 499 pins inside the partitions over 320 ps (worst 3,715.6 ps), which the partitions' views do not limit and the top's SDC now does | sign-ts-13; sign-dp-11, sign-top-10a, flat-top-10s |
| lookups per cycle | at least 1.0 | 1.000 | bench of sign-ts-13, func-top2 |
| data-in lines per cycle | at least 0.5, with both links busy | 0.500, in the stream run's case with `READ` and `WRITE` hits in turn (0.333 on the RTL before the fourteenth pass) | bench of sign-ts-13, func-dp, func-top2 |
| data-out lines per cycle | at least 0.5, with both links busy | 0.500, in the same case as data-in (0.333 before) | bench of sign-ts-13, func-dp, func-top2 |
| refreshes per cycle, no demand | at least 1.0 | 1.000 | bench of sign-ts-13, func-top2 |
| lookup latency, worst sub-bank | at most 7 cycles | 6 (bench); in flat timing of top-p12 u_subbank0 misses its lookup request setup at SS by 73.0 ps and its response by 13.3 ps, u_subbank1 its request by 19.7 ps; at FF u_subbank1 and u_subbank2 miss the response's hold by 11.9 and 9.0 ps | sign-ts-8 bench, flat-top-10 |
| coverage | 90% of lines and branches | `llc_top` 99.74% / 99.68%, `tag_subbank` 99.33% / 99.16%, `data_path` 100% / 100% | func-top2, func-ts, func-dp |
| mutants caught | 26 of 30, 14 of 20 in control | `llc_top` 28 of 30, 20 of 20; `tag_subbank` 28 of 30 (1 more proved equivalent), 19 of 20; `data_path` 29 of 30, 19 of 20 | func-top2, func-ts, func-dp |
| cells (estimate 20,000 / 20,000 / 10,000) | planned 40,000 / 40,000 / 20,000 | current RTL: `tag_subbank` 26,808 routed, `data_path` 51,270 after the tree (dp-p14); earlier RTL: `data_path` 50,139 routed, top 17,158 (top-p12) | ts-p14, dp-p14; dp-p9, top-p12 |
| SLVT share | at most 32% | current RTL: 21.8% (`tag_subbank`), 20.9% (`data_path` after the tree); earlier RTL: 22.5% routed data path, top 6.0% (top-p12) | the flow's cell reports of ts-p14, dp-p14; dp-p9, top-p12 |
| partition utilization | 53% at the start | 53% outline (52.99% data path) | floorplan check |
| plain channels | at most 12 um | 10.962 um | top-fp-2 |
| outline | 2:1 | 563.22 x 281.61 um, 158,608 um2, fixed (the floorplan stops on another die) | top-fp-2 |
| south pin order | equal to the list | equal, 1,916 pins | top-cts-3 |
| layers | partitions M1 to M5, top to M7 | partitions routed on M2 to M5 | sign-4, sign-dp-1 |
| scan chains | every flop on a chain, shift passes | current RTL: `tag_subbank` (3,837 flops, ts-p14); earlier RTL: `data_path` (9,096 flops) and `llc_top` with both partitions (27,517 flops, 30 chains) on the routed netlists of dp-p9 and top-p12 | check_scan_shift |
| static IR drop | 3% per rail (0.8% partitions, 2.2% top) | current RTL: `tag_subbank` 0.46% / 0.63%; earlier RTL: `data_path` 0.50% / 0.47%, top 1.84% / 1.76% | sign-ts-13; sign-dp-11, sign-top-10b, check_ir_shares |
| core clock skew across levels | at most 100 ps | 172.5 ps at SS, 132.7 ps at FF (top-p12); the top's port registers spread 117.7 ps at SS against 52.1 (65 of 200 over) | flat-top-10, sign-top-10a |
| flat timing with parasitics | SS and FF | top-p12: setup -142.6 ps at SS (37 endpoints), hold -13.3 ps at SS and -14.2 ps at FF (185 endpoints); 499 pins over the slew limit | flat-top-10, flat-top-10s |
| DRC, LVS | no class beyond a stock block's | current RTL: `tag_subbank` passes; earlier RTL: the data path passes, and the top passed in the eighth pass (331 of its 1,653 windows, the deck's sample) | sign-ts-13; sign-dp-11, sign-top-9 |

Cell counts leave out taps and fill; SLVT shares leave out tie cells. The data
path is about twice its estimate (see [the first synthesis](runs/first_synthesis.rst)).

## What is open

Open items are listed in `signoff/pending`, in the design review table
(`doc/design_review.rst`) and in the run records.

- The RTL of the fourteenth pass has been laid out and signed off only in
  the sub-bank (sign-ts-13, open on its port budgets). The data path's first
  build on it did not converge in detailed routing (dp-p14, 321 violations
  after 45 iterations under its link pins); its rebuild with those rows
  thinned during placement (dp-p14b) routes clean, but its ECO and sign-off
  run were unfinished at the end of the pass.
  The top has not been built on it: no top-level sign-off, flat timing or
  top scan check has read the current design.
- On the earlier RTL the top (top-p12) missed setup by 33.4 ps at SS in
  sign-off (sign-top-10a), on paths from the sub-banks' `rsp_valid` through
  the response merge to the `mrsp_flit` port registers, and its flat timing
  (flat-top-10) missed setup at the sub-banks' request inputs (-142.6 ps),
  hold at partition outputs at FF (-14.2 ps) and core-clock skew across the
  levels (172.5 ps against 100). The top's SDC now holds the partitions'
  pins to the slew limit from placement on.
- The port budgets measured in flat timing are in the partitions' sign-off
  configurations, and their SDCs do not meet them yet: the sub-bank's
  request, response, data-path and control groups need 0.758 to 0.911 ns
  against 0.729. The minimum outside delays of -2 to -14 ps that both
  partitions need are in their SDCs (-20 ps at every core-clock port).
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

## Retired ECO scripts

The current layouts need no ECO script or metal patch outside the flow; the
timing ECO of each level is a flow stage (`make eco-LEVEL`). Two scripts of
earlier top layouts stay in `flow/retired/`, each named by the commit at which
it ran:

| script | ran at | layout | replaced by |
|---|---|---|---|
| `llc_top_partition_clock_b3a99d0.tcl` | `b3a99d0` | top-p12 | `flow/llc_top/clock_align.tcl` (`a712fa4`) |
| `llc_top_eco_edits_a712fa4.tcl` | `a712fa4` | top-p13 | the slew limit in `constraints/llc_top.sdc` (`6c8dbc5`); its clock alignment stays in the ECO |
