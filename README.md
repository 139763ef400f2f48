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

The design is not signed off. In the fifth pass (record in
[runs/fifth_pass.rst](runs/fifth_pass.rst)) both partitions were rebuilt from
the current RTL and had full sign-off runs. The sub-bank (sign-ts-5) passes
timing, DRC, LVS, IR drop, equivalence, the RTL comparison and its mutant check;
its bench, coverage and gate simulation failed on one test because the
testbench was edited while the run read it, and pass on the landed testbench
(ts_func5, with --only). The data path (sign-dp-5) passes
23 checks and misses setup by 6.0 ps on two paths and the slew limit on 31
pins after its ECO. The top was routed with no violation (llc_top_e, 102
minutes of detailed routing) after a clock balance, a strap across its north
rows and hands-off feedthrough nets, and a sign-off run with --only
(sign-top-5a) reads setup -99.3 ps on its reset fan-out, hold -85.4 ps at FF on
the data path's south inputs, and port-register skew that now passes at SS.
The third pass's top (sign-top-3) read 5.8% (VDD) and 6.7% (VSS) of static drop
against 2.2%, and 256 ps of core-clock skew across the levels. Figures name
their runs (records in [runs/](runs/index.rst)). RTL freeze has not been
declared.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0416 ns, extracted, 5% derates | `tag_subbank` +11.1 ps; `data_path` -6.0 ps (2 paths); `llc_top` -99.3 ps (35 endpoints, reset fan-out, no ECO) | sign-ts-5, sign-dp-5, sign-top-5a |
| hold, every corner | met | `tag_subbank` +8.1 ps; `data_path` +7.8 ps; `llc_top` -85.4 ps at FF (data path south inputs) | sign-ts-5, sign-dp-5, sign-top-5a |
| slew, capacitance | Liberty and SDC limits | `tag_subbank` met; `data_path` 31 pins over 320 ps at SS (worst 476 ps), 1 pin over 23.04 fF; `llc_top` 112 pins at SS (worst 416 ps) | sign-ts-5, sign-dp-5, sign-top-5a |
| lookups per cycle | at least 1.0 | 1.000 | sign-ts-5 bench |
| data-in lines per cycle | at least 0.5 | 0.500 | sign-ts-5 bench |
| data-out lines per cycle | at least 0.5 | 0.500 | sign-ts-5 bench |
| refreshes per cycle, no demand | at least 1.0 | 1.000 | sign-ts-5 bench |
| lookup latency, worst sub-bank | at most 7 cycles | 6 (bench); flat timing of the four placements not run | sign-ts-5 bench |
| coverage | 90% of lines and branches | `data_path` pass; `tag_subbank` failed on the edited testbench | sign-dp-5, sign-ts-5 |
| mutants caught | 26 of 30, 14 of 20 in control | `tag_subbank` 28 of 30, 18 of 20 control; `data_path` 26 of 30, 17 of 20 control (with --only) | sign-ts-5, dp_mut_tb |
| cells (estimate 20,000 / 20,000 / 10,000) | planned 40,000 / 40,000 / 20,000 | 24,665 / 49,545 routed / 15,709 after the tree | sign-4, dp-exp-2, top-cts-3 |
| SLVT share | at most 32% | 22.4% / 22.5% / 8.1% | check_slvt on ts-p5, dp-p5; top-cts-3 |
| partition utilization | 53% at the start | 53% outline (52.99% data path) | floorplan check |
| plain channels | at most 12 um | 10.962 um | top-fp-2 |
| outline | 2:1 | 563.22 x 281.61 um (not frozen) | top-fp-2 |
| south pin order | equal to the list | equal, 1,916 pins | top-cts-3 |
| layers | partitions M1 to M5, top to M7 | partitions routed on M2 to M5 | sign-4, sign-dp-1 |
| scan chains | every flop on a chain, shift passes | `tag_subbank` and `data_path` shift passes on the routed netlists of ts-p5 and dp-p5 | check_scan_shift |
| static IR drop | 3% per rail (0.8% partitions, 2.2% top) | partitions pass; top 6.29% VDD, 13.85% VSS, on the rows beside the sub-banks' halos | sign-ts-5, sign-dp-5, sign-top-5b |
| core clock skew across levels | at most 100 ps | 255.7 ps (flat-top-3); port registers of the new top pass at SS | flat-top-3, sign-top-5a |
| flat timing with parasitics | SS and FF | not run (no routed top) | |
| DRC, LVS | no class beyond a stock block's | `tag_subbank` and `data_path` pass; top not run | sign-ts-5, sign-dp-5 |

Cell counts leave out taps and fill; SLVT shares leave out tie cells. The data
path is about twice its estimate (see [the first synthesis](runs/first_synthesis.rst)).

## What is open

Open items are listed in `signoff/pending`, in the design review table
(`doc/design_review.rst`) and in the run records.

- The top needs a timing ECO (its reset fan-out misses setup by 99 ps), the
  data path's input budgets on its south pins (hold misses of up to 85 ps at
  FF there), DRC, a full sign-off run and flat timing with the skew across the
  levels.
- The data path misses setup by 6 ps on two paths and slew on 31 pins after
  its ECO.
- The top's static drop (6.29% VDD, 13.85% VSS) sits on the rows beside the
  sub-banks' halos, whose edge rails no M5 stub reaches.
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
