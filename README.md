# moura-llc

moura-llc is the controller of one 1 MB slice of a server processor's
last-level cache. It keeps the tags and refresh state of 2,048 sets of 8 ways,
decides which eDRAM rows of the neighbouring data-array block are refreshed,
written back or dropped, and moves line data between that block and the mesh.
It is built in ASAP7 for 960 MHz at SS (0.63 V, 100 C) as a top level
`llc_top` with two hardened partitions: `tag_subbank`, placed four times, and
`data_path`.

![llc_top after its clock tree, run top-cts-3](doc/images/llc_top_cts_top3.png)

*`llc_top` after its clock tree (run top-cts-3), die 563.22 x 281.61 um: four
sub-banks along the north edge, the data path along the south edge behind its
data pins, the top's logic in the band between them. The routed data path
(run dp-exp-2) and the routed sub-bank of the first pass (run eco-1) are in
[doc/images](doc/images/data_path_route_dp2.png).*

The design is not signed off. In the third pass (record in
[runs/third_pass.rst](runs/third_pass.rst)) the top reached GDS for the first
time (top-route-3, on the second-pass partitions) and had its first sign-off
run (sign-top-3): LVS, grid, routing, power, equivalence, the RTL comparison
and gate simulation pass; setup misses by 87 ps and hold by 78 ps at FF, the
static IR drop is 5.8% (VDD) and 6.7% (VSS) against 2.2%, and core-clock skew
across both levels is 256 ps at SS in flat timing, from the top's own tree. The
top's pin order, channels, SLVT share, floorplan and scan shift (27,500 flops)
pass. State arrays in the RTL are now packed (`a13e0ec`), so that the RTL
comparison pairs registers by name; the sub-bank rebuilt from it (ts-p3) passes
23 sign-off checks with --only, timing and DRC among them. The build machine
was then replaced, which lost every build result. In the fourth pass (record in
[runs/fourth_pass.rst](runs/fourth_pass.rst)) a CI trial found that the
four-state check no longer compiled the packed RTL in Icarus, which `65dd22c`
fixes, so the sub-bank must be built again. The data path routed clean
(dp-p4) and, before its ECO, misses setup by 8.5 ps on five input paths and
slew on 18 pins, with hold, DRC, LVS and clock checks passing (sign-dp-p4, a
run with --only). The top has not been rebuilt. Figures name their runs (records in
[runs/](runs/index.rst)). RTL freeze has not been declared.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0416 ns, extracted, 5% derates | `tag_subbank` +16.5 ps; `data_path` -11.7 ps (2 input paths) and -30.0 ps at 8 output ports; `llc_top` not signed off (flow: +51 ps after its tree, -154 ps at global route) | sign-4, sign-dp-1, top-cts-3 |
| hold, every corner | met | `tag_subbank` +4.5 ps; `data_path` +3.1 ps | sign-4, sign-dp-1 |
| slew, capacitance | Liberty and SDC limits | `tag_subbank` met; `data_path` 147 pins over 320 ps at SS (worst 383 ps), 4 clock pins over 60 ps at TT | sign-4, sign-dp-1 |
| lookups per cycle | at least 1.0 | 1.000 | sign-4 bench |
| data-in lines per cycle | at least 0.5 | 0.500 | sign-4 bench |
| data-out lines per cycle | at least 0.5 | 0.500 | sign-4 bench |
| refreshes per cycle, no demand | at least 1.0 | 1.000 | sign-4 bench |
| lookup latency, worst sub-bank | at most 7 cycles | 6 (bench); flat timing of the four placements not run | sign-4 bench |
| coverage | 90% of lines and branches | 99.32% lines, 99.15% branches | sign-4 |
| mutants caught | 26 of 30, 14 of 20 in control | `tag_subbank` 25 of 30 (miss), control passed; two bench cases added since, not re-run | sign-4 |
| cells (estimate 20,000 / 20,000 / 10,000) | planned 40,000 / 40,000 / 20,000 | 24,665 / 49,545 routed / 15,709 after the tree | sign-4, dp-exp-2, top-cts-3 |
| SLVT share | at most 32% | 19.7% / 23.9% / 8.1% | sign-4, dp-exp-2, top-cts-3 |
| partition utilization | 53% at the start | 53% outline (52.99% data path) | floorplan check |
| plain channels | at most 12 um | 10.962 um | top-fp-2 |
| outline | 2:1 | 563.22 x 281.61 um (not frozen) | top-fp-2 |
| south pin order | equal to the list | equal, 1,916 pins | top-cts-3 |
| layers | partitions M1 to M5, top to M7 | partitions routed on M2 to M5 | sign-4, sign-dp-1 |
| scan chains | every flop on a chain, shift passes | `tag_subbank` 5 of 5 chains (3,622 flops), `data_path` 5 of 5 (9,095 flops), on the routed netlists | route-3, dp-exp-2 |
| static IR drop | 3% per rail (0.8% partitions, 2.2% top) | `tag_subbank` 0.49% VDD, `data_path` 0.43% VDD; top not run | sign-4, sign-dp-1 |
| core clock skew across levels | at most 100 ps | not measured (no routed top) | |
| flat timing with parasitics | SS and FF | not run (no routed top) | |
| DRC, LVS | no class beyond a stock block's | `tag_subbank` and `data_path` pass | sign-4, sign-dp-1 |

Cell counts leave out taps and fill; SLVT shares leave out tie cells. The data
path is about twice its estimate (see [the first synthesis](runs/first_synthesis.rst)).

## What is open

Open items are listed in `signoff/pending`, in the design review table
(`doc/design_review.rst`) and in the run records.

- The top was in detailed routing at the end of the second pass; it needs its
  GDS, a timing ECO against the partitions' routed views (its flow read
  -154 ps of setup at global route), a sign-off run, flat timing at SS and FF
  with the skew across levels, and its IR drop.
- The data path misses setup at two input and eight output paths, and 147
  pins are over the slew limit after extraction; the ECO stage now repairs
  slew as well and has not been run on it. Its layout of this pass was placed
  before the line-buffer channels were widened (commit `1502335`), so the next
  build places its macros 0.48 um per pair differently.
- The sub-bank's RTL comparison does not pair the registers of
  multi-dimensional arrays, because synthesis does not keep register names;
  its mutant check caught 25 of 30 before two bench cases were added.
- The sub-bank's timing ECO stopped on a pin without an access point; the
  stage now routes such a net again, which has not been exercised.
- The port budgets, RTL freeze and a clean `make signoff` follow once the
  top is routed.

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
