# moura-llc

moura-llc is the controller of one 1 MB slice of a server processor's
last-level cache. It keeps the tags and refresh state of 2,048 sets of 8 ways,
decides which eDRAM rows of the neighbouring data-array block are refreshed,
written back or dropped, and moves line data between that block and the mesh.
It is built in ASAP7 for 960 MHz at SS (0.63 V, 100 C) as a top level
`llc_top` with two hardened partitions: `tag_subbank`, placed four times, and
`data_path`.

![llc_top routed, run top-p7](doc/images/llc_top_route_topp7.png)

*`llc_top` routed (run top-p7, before its ECO; the flow's final report), die
563.22 x 281.61 um: four sub-banks along the north edge, the data path in the
south-centre behind its data pins, the top's logic in the band between them
and east of the data path. Its clock tree is in
[doc/images](doc/images/llc_top_clocks_topp7.png); the routed data path (run
dp-exp-2) and sub-bank (run eco-1) of earlier passes are there too.*

The design is not signed off. In the seventh pass (record in
[runs/seventh_pass.rst](runs/seventh_pass.rst)) both partitions end their
full sign-off runs in **SIGNOFF PASS**: the sub-bank (sign-ts-6) and now the
data path (sign-dp-7, after a third ECO round that repaired its last two slew
pins). The top was built again with a new clock tree (clock wires estimated
on M4 and M5, where the router takes them, repeaters on clock wires over
100 um, a balance that no longer delays shared branches) and a denser grid on
M7 to M9, and routed with no violation (top-p7). Before its ECO it misses
setup by 145.8 ps and hold by 61.3 ps, has 149 signal pins over the slew
limit and no clock pin over it, its port registers spread 54.3 ps against
52.1, and its static drop is 1.82% (VDD) and 1.74% (VSS) against 2.2%
(sign-top-7a, --only), though that run counted no power for the sub-banks
(a probe with it read the same 1.81%/1.74%). Flat timing of the whole slice
(flat-top-7) reads 135.8 ps of core-clock skew across the levels, against
248.9 ps in the sixth pass. The top's ECO stopped on a pin without an access
point in its first attempt, and its second attempt was stopped before the
landing, still routing. Figures name their runs (records in
[runs/](runs/index.rst)). RTL freeze has not been declared.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0416 ns, extracted, 5% derates | `tag_subbank` +11.1 ps; `data_path` +10.9 ps; `llc_top` -145.8 ps (39 endpoints, before its ECO) | sign-ts-6, sign-dp-7, sign-top-7a |
| hold, every corner | met | `tag_subbank` +8.1 ps; `data_path` +9.3 ps; `llc_top` -61.3 ps at FF (before its ECO) | sign-ts-6, sign-dp-7, sign-top-7a |
| slew, capacitance | Liberty and SDC limits | `tag_subbank` and `data_path` met; `llc_top` 149 pins at SS (worst 494.4 ps, signal nets; no clock pin over) | sign-ts-6, sign-dp-7, sign-top-7a |
| lookups per cycle | at least 1.0 | 1.000 | sign-ts-6 bench |
| data-in lines per cycle | at least 0.5 | 0.500 | sign-ts-6 bench |
| data-out lines per cycle | at least 0.5 | 0.500 | sign-ts-6 bench |
| refreshes per cycle, no demand | at least 1.0 | 1.000 | sign-ts-6 bench |
| lookup latency, worst sub-bank | at most 7 cycles | 6 (bench); in flat timing u_subbank0 misses its lookup response setup at SS (-126.0 ps) and u_subbank1 by 23.7 ps | sign-ts-6 bench, flat-top-7 |
| coverage | 90% of lines and branches | `tag_subbank` and `data_path` pass (data path 100% of lines and branches) | sign-ts-6, sign-dp-7 |
| mutants caught | 26 of 30, 14 of 20 in control | `tag_subbank` 28 of 30, 18 of 20 control; `data_path` 26 of 30, 17 of 20 control | sign-ts-6, sign-dp-7 |
| cells (estimate 20,000 / 20,000 / 10,000) | planned 40,000 / 40,000 / 20,000 | 24,415 / 48,297 / 16,219 routed (the top before its ECO) | ts-p6, dp-p6, top-p6 |
| SLVT share | at most 32% | 22.4% / 22.5% / 12.0% | the flow's cell reports of ts-p6, dp-p6, top-p6 |
| partition utilization | 53% at the start | 53% outline (52.99% data path) | floorplan check |
| plain channels | at most 12 um | 10.962 um | top-fp-2 |
| outline | 2:1 | 563.22 x 281.61 um (not frozen) | top-fp-2 |
| south pin order | equal to the list | equal, 1,916 pins | top-cts-3 |
| layers | partitions M1 to M5, top to M7 | partitions routed on M2 to M5 | sign-4, sign-dp-1 |
| scan chains | every flop on a chain, shift passes | `tag_subbank` and `data_path` shift passes on the routed netlists of ts-p5 and dp-p5 | check_scan_shift |
| static IR drop | 3% per rail (0.8% partitions, 2.2% top) | `tag_subbank` 0.57% / 0.38%, `data_path` 0.47% / 0.50%; top 1.82% VDD, 1.74% VSS (no sub-bank power counted; probe with it: 1.81% / 1.74%); sums 2.39% / 2.24% | sign-ts-6, sign-dp-7, sign-top-7a, check_ir_shares |
| core clock skew across levels | at most 100 ps | 135.8 ps at SS, 127.1 ps at FF; the top's port registers spread 54.3 ps | flat-top-7, sign-top-7a |
| flat timing with parasitics | SS and FF | setup -127.0 ps at SS, hold -61.3 ps at FF (routed top before its ECO) | flat-top-7 |
| DRC, LVS | no class beyond a stock block's | `tag_subbank` and `data_path` pass; top not run | sign-ts-6, sign-dp-7 |

Cell counts leave out taps and fill; SLVT shares leave out tie cells. The data
path is about twice its estimate (see [the first synthesis](runs/first_synthesis.rst)).

## What is open

Open items are listed in `signoff/pending`, in the design review table
(`doc/design_review.rst`) and in the run records.

- The top's ECO (partition clock alignment, then repair in two rounds) has
  not finished a run: its first round's routing stopped on a pin without an
  access point (DRT-1231) after about 55 minutes, and the second attempt was
  stopped with 4,041 violations left in its third iteration. Its router's
  first pass reported 10,922 violations for 1,564 changed nets, about as many
  as the top's first full routing. No top DRC, LVS or full sign-off run has
  been made.
- Before the ECO the top misses setup at the sub-banks' response outputs and
  at the reset's fan-out, hold on top register-to-register paths, and the
  slew limit on 149 signal pins; the flow skips repair at global route.
- Core-clock skew across the levels is 135.8 ps against 100 (flat-top-7).
- The top's IR figure of sign-top-7a counted no sub-bank power.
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
