# moura-llc

moura-llc is the controller of one 1 MB slice of a server processor's
last-level cache. It keeps the tags and refresh state of 2,048 sets of 8 ways,
decides which eDRAM rows of the neighbouring data-array block are refreshed,
written back or dropped, and moves line data between that block and the mesh.
It is built in ASAP7 for 960 MHz at SS (0.63 V, 100 C) as a top level
`llc_top` with two hardened partitions: `tag_subbank`, placed four times, and
`data_path`.

![llc_top routed, run top-p6](doc/images/llc_top_route_topp6.png)

*`llc_top` routed (run top-p6, before its ECO; the flow's final report), die
563.22 x 281.61 um: four sub-banks along the north edge, the data path in the
south-centre behind its data pins, the top's logic in the band between them
and east of the data path. Its clock tree is in
[doc/images](doc/images/llc_top_clocks_topp6.png); the routed data path (run
dp-exp-2) and sub-bank (run eco-1) of earlier passes are there too.*

The design is not signed off. In the sixth pass (record in
[runs/sixth_pass.rst](runs/sixth_pass.rst)) the sub-bank's full sign-off run
(sign-ts-6) ends in **SIGNOFF PASS**. The data path, built again and repaired
by a two-round ECO, passes setup (+11.2 ps), hold (+9.3 ps), IR drop,
coverage and its mutant check in its full run (sign-dp-6); it is open on two
pins over the slew limit (333.4 and 327.2 ps against 320), and its FAIL
verdict comes from two pending rows that no longer had a miss under them,
removed with the record. The top was routed with no violation (top-p6, 88
minutes of detailed routing on twelve threads) with a grid that now reaches
the rows beside the sub-banks: its static drop fell from 6.29% and 13.85% to
2.94% (VDD) and 2.70% (VSS) against 2.2% (sign-top-6b, --only). Before any
ECO the top misses setup by 203.1 ps and hold by 182.5 ps, and its port
registers spread 155.6 ps (sign-top-6a, --only): a clock star that the tree
estimated on M6 and M7 was routed on M4 and M5, with 650 ps of slew at its
far ends. Flat timing of the whole slice (flat-top-6) reads 248.9 ps of
core-clock skew across the levels. The top's ECO stopped on a pin without an
access point after an hour of routing, and its second attempt was stopped
before the landing. Figures name their runs (records in
[runs/](runs/index.rst)). RTL freeze has not been declared.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0416 ns, extracted, 5% derates | `tag_subbank` +11.1 ps; `data_path` +11.2 ps; `llc_top` -203.1 ps (115 endpoints, before its ECO) | sign-ts-6, sign-dp-6, sign-top-6a |
| hold, every corner | met | `tag_subbank` +8.1 ps; `data_path` +9.3 ps; `llc_top` -182.5 ps at FF (before its ECO) | sign-ts-6, sign-dp-6, sign-top-6a |
| slew, capacitance | Liberty and SDC limits | `tag_subbank` met; `data_path` 2 pins over 320 ps at SS (worst 333.4 ps), load met; `llc_top` 371 pins at SS (worst 655.5 ps, a clock star) | sign-ts-6, sign-dp-6, sign-top-6a |
| lookups per cycle | at least 1.0 | 1.000 | sign-ts-6 bench |
| data-in lines per cycle | at least 0.5 | 0.500 | sign-ts-6 bench |
| data-out lines per cycle | at least 0.5 | 0.500 | sign-ts-6 bench |
| refreshes per cycle, no demand | at least 1.0 | 1.000 | sign-ts-6 bench |
| lookup latency, worst sub-bank | at most 7 cycles | 6 (bench); in flat timing u_subbank0 misses its lookup setup at SS (-120.1 ps) and u_subbank1 and u_subbank2 their lookup response hold at FF | sign-ts-6 bench, flat-top-6 |
| coverage | 90% of lines and branches | `tag_subbank` and `data_path` pass (data path 100% of lines and branches) | sign-ts-6, sign-dp-6 |
| mutants caught | 26 of 30, 14 of 20 in control | `tag_subbank` 28 of 30, 18 of 20 control; `data_path` 26 of 30, 17 of 20 control | sign-ts-6, sign-dp-6 |
| cells (estimate 20,000 / 20,000 / 10,000) | planned 40,000 / 40,000 / 20,000 | 24,415 / 48,297 / 16,219 routed (the top before its ECO) | ts-p6, dp-p6, top-p6 |
| SLVT share | at most 32% | 22.4% / 22.5% / 12.0% | the flow's cell reports of ts-p6, dp-p6, top-p6 |
| partition utilization | 53% at the start | 53% outline (52.99% data path) | floorplan check |
| plain channels | at most 12 um | 10.962 um | top-fp-2 |
| outline | 2:1 | 563.22 x 281.61 um (not frozen) | top-fp-2 |
| south pin order | equal to the list | equal, 1,916 pins | top-cts-3 |
| layers | partitions M1 to M5, top to M7 | partitions routed on M2 to M5 | sign-4, sign-dp-1 |
| scan chains | every flop on a chain, shift passes | `tag_subbank` and `data_path` shift passes on the routed netlists of ts-p5 and dp-p5 | check_scan_shift |
| static IR drop | 3% per rail (0.8% partitions, 2.2% top) | `tag_subbank` 0.57% / 0.38%, `data_path` 0.47% / 0.50%; top 2.94% VDD, 2.70% VSS, inside `u_subbank1` | sign-ts-6, sign-dp-6, sign-top-6b |
| core clock skew across levels | at most 100 ps | 248.9 ps at SS, 211.0 ps at FF; the top's port registers spread 155.6 ps | flat-top-6, sign-top-6a |
| flat timing with parasitics | SS and FF | setup -305.0 ps at SS, hold -182.5 ps at FF (routed top before its ECO) | flat-top-6 |
| DRC, LVS | no class beyond a stock block's | `tag_subbank` and `data_path` pass; top not run | sign-ts-6, sign-dp-6 |

Cell counts leave out taps and fill; SLVT shares leave out tie cells. The data
path is about twice its estimate (see [the first synthesis](runs/first_synthesis.rst)).

## What is open

Open items are listed in `signoff/pending`, in the design review table
(`doc/design_review.rst`) and in the run records.

- The top's core-clock tree: a star that the tree and the balance estimated
  on M6 and M7 was routed on M4 and M5 (650 ps of slew at its far ends), so
  its registers spread 155.6 ps, hold misses by 182.5 ps and the skew across
  the levels is 248.9 ps. Routing clocks on M6 and M7 only overflowed where
  the balance buffers stand in chains. The next top needs clock estimates on
  the layers the router uses, or the balance buffers spread so that clocks
  can keep to M6 and M7.
- The top's ECO (partition clock alignment, then repair in two rounds) has
  not finished a run; no top DRC, LVS or full sign-off run has been made.
- The top's static drop (2.94% VDD, 2.70% VSS) now sits inside a sub-bank,
  on its straps under the top's M6 pairs.
- The data path is open on two slew pins after its ECO.
- A long core reset leaves a counter copy older than the interface's 16 ring
  cycles (a bench probe, see `signoff/pending`).
- The port budgets, RTL freeze and a clean `make signoff` follow once the
  top is closed.

## Tools

The project needs these installed tools: the sign-off command `signoff`
(version 1.6d), which is the project's sign-off, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the slang front end,
Verilator 5, Icarus Verilog, KLayout, Python 3, and rumur for the Murphi
models. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks of `llc_top`, `tag_subbank` through global placement (scan chains stitched) with the flow, floorplan and SLVT checks, `signoff run --early` on every level, the four-state simulation and the data path's floorplan check (about 20 minutes on a shared machine) |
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
