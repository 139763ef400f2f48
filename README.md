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

The design is not signed off. Both partitions ended their full sign-off runs
of the eighth pass, on the RTL before the freeze, in **SIGNOFF PASS**
(sign-ts-8 and sign-dp-7). In the eighth pass (record in
[runs/eighth_pass.rst](runs/eighth_pass.rst)) the top's ECO was finished: it
now routes clean in three rounds. The top's first full sign-off run
(sign-top-8, after a two-round ECO) passed DRC, LVS, static IR (1.82% VDD,
with each sub-bank's 32.7 mW counted), hold at every corner (+0.8 ps at FF),
crossings, the bench, coverage, mutants and the levels check. It failed only
on pending rows that its own results had cleared, and stayed open on setup
(-67.1 ps), on 60 pins over the slew limit and on one port register 1 ps
outside the spread. The three-round ECO (eco-top-9) took setup to -32.3 ps
(8 endpoints) and the slew misses to 7 pins, and its full run (sign-top-9)
passed DRC, LVS, IR, hold (+0.8 ps at FF) and levels as well; it failed only
on the same stale pending rows and on `llc_top:record`, which it filled
(`runs/signoff.csv`). Flat timing of the slice (flat-top-9) misses
setup by 119.2 ps at SS, at the sub-banks' request and control inputs, and
hold by 0.2 ps at FF. Core-clock skew across the levels is 129.7 ps against
100.

In the ninth pass (record in [runs/ninth_pass.rst](runs/ninth_pass.rst))
both partitions were built again on the frozen RTL. The sub-bank's run
(sign-ts-10) passed every check that had finished when it was stopped for the landing, timing,
routing and LVS among them. The data path's run (sign-dp-8) met setup and
missed hold by 2.5 ps at FF at one input port. On the way, two faults of the
ECO were found and fixed: its in-session extraction rewrote the routed
wires (thousands of design-rule violations when no routing followed it), and
its timing repair removed buffers that the incremental router could not
follow. The top was placed with a smaller clock lead for the data path and
was not routed.

The ring node was changed after the eighth pass's runs. After a long core reset it
answered the first counter read with the copy from before the reset, 43 to
63 ring cycles old against the interface's 16 (a new bench case). It now
refuses frames until a status word loaded after the release has arrived.
**RTL freeze is declared with this change** (see [RTL freeze](#rtl-freeze)).
The top's layout above is of the RTL before it, so the top must be built
and signed off again. Figures name their runs (records in [runs/](runs/index.rst)).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0416 ns, extracted, 5% derates | frozen RTL: `tag_subbank` +10.0 ps, `data_path` +10.1 ps (sign-ts-10, sign-dp-8); before it: `tag_subbank` +11.1 ps; `data_path` +10.9 ps; `llc_top` -32.3 ps (8 endpoints; -67.1 ps after the two-round ECO) | sign-ts-8, sign-dp-7, sign-top-9 (sign-top-8) |
| hold, every corner | met | frozen RTL: `tag_subbank` +0.4 ps at FF, `data_path` -2.5 ps at FF (one input port; sign-ts-10, sign-dp-8); before it: `tag_subbank` +8.1 ps; `data_path` +9.3 ps; `llc_top` +0.8 ps at FF | sign-ts-8, sign-dp-7, sign-top-9 |
| slew, capacitance | Liberty and SDC limits | `tag_subbank` and `data_path` met; `llc_top` 7 pins over the slew limit at SS (worst the port buffer `input4930` at 652.7 ps) and 1 over the load limit (60 and 2 after the two-round ECO) | sign-ts-8, sign-dp-7, sign-top-9 (sign-top-8) |
| lookups per cycle | at least 1.0 | 1.000 | sign-ts-8 and sign-top-8 benches |
| data-in lines per cycle | at least 0.5 | 0.500 | sign-ts-8 and sign-top-8 benches |
| data-out lines per cycle | at least 0.5 | 0.500 | sign-ts-8 and sign-top-8 benches |
| refreshes per cycle, no demand | at least 1.0 | 1.000 | sign-ts-8 and sign-top-8 benches |
| lookup latency, worst sub-bank | at most 7 cycles | 6 (bench); in flat timing u_subbank0 misses its lookup request setup at SS by 89.9 ps and its response by 12.5 ps, u_subbank1 its request by 22.1 ps | sign-ts-8 bench, flat-top-9 |
| coverage | 90% of lines and branches | `llc_top` 99.74% / 99.68%, `tag_subbank` 99.32% / 99.16%, `data_path` 100% / 100% (on the changed ring node, --only runs); every level passed its full run before the change | ring-node change, sign-top-8, sign-ts-8, sign-dp-7 |
| mutants caught | 26 of 30, 14 of 20 in control | `llc_top` 26 of 30, 15 of 20 control; `tag_subbank` 28 of 30, 18 of 20; `data_path` 26 of 30, 17 of 20 (on the changed ring node) | ring-node change |
| cells (estimate 20,000 / 20,000 / 10,000) | planned 40,000 / 40,000 / 20,000 | 24,471 / 50,170 / 16,453 routed | ts-p7, dp-p7, eco-top-9 |
| SLVT share | at most 32% | 20.8% / 22.5% / 11.7% | the flow's cell reports of ts-p7, dp-p7, eco-top-9 |
| partition utilization | 53% at the start | 53% outline (52.99% data path) | floorplan check |
| plain channels | at most 12 um | 10.962 um | top-fp-2 |
| outline | 2:1 | 563.22 x 281.61 um, 158,608 um2, fixed (the floorplan stops on another die) | top-fp-2 |
| south pin order | equal to the list | equal, 1,916 pins | top-cts-3 |
| layers | partitions M1 to M5, top to M7 | partitions routed on M2 to M5 | sign-4, sign-dp-1 |
| scan chains | every flop on a chain, shift passes | `tag_subbank` and `data_path` shift passes on the routed netlists of ts-p5 and dp-p5 | check_scan_shift |
| static IR drop | 3% per rail (0.8% partitions, 2.2% top) | `tag_subbank` 0.57% / 0.38%, `data_path` 0.47% / 0.50%; top 1.82% (12.7 mV, each sub-bank at 32.7 mW); sums 2.39% / 2.24% | sign-ts-8, sign-dp-7, sign-top-8, check_ir_shares |
| core clock skew across levels | at most 100 ps | 129.7 ps at SS, 126.4 ps at FF; the top's port registers spread 55.1 ps against 52.1 (9 of 199 over; 53.1 ps, 1 over, after the two-round ECO) | flat-top-9, sign-top-9 (sign-top-8) |
| flat timing with parasitics | SS and FF | setup -119.2 ps at SS (40 endpoints), hold -1.9 ps at SS and -0.2 ps at FF | flat-top-9 |
| DRC, LVS | no class beyond a stock block's | every level passes (the top on 331 of its 1,653 windows, the deck's sample) | sign-ts-8, sign-dp-7, sign-top-9 |

Cell counts leave out taps and fill; SLVT shares leave out tie cells. The data
path is about twice its estimate (see [the first synthesis](runs/first_synthesis.rst)).

## What is open

Open items are listed in `signoff/pending`, in the design review table
(`doc/design_review.rst`) and in the run records.

- The top misses setup by 32.3 ps at SS (sign-top-9), on paths from the
  sub-banks' `rsp_valid` through the response merge to the `mrsp` port
  registers, and 7 pins are over the slew limit, the worst at the port
  buffer `input4930`, which the ECO's port-buffer step did not upsize.
- One to nine of the 199 port registers lie outside the 52.1 ps spread.
- Flat timing misses setup at the sub-banks' request, control and
  data-path ports (-119.2 ps) and core-clock skew is 129.7 ps against 100.
- The port budgets measured in flat timing are now in the partitions'
  sign-off configurations, and their SDCs do not meet them yet: the sub-bank's request, response,
  data-path and control groups need 0.758 to 0.911 ns against 0.729. The
  minimum outside delays of -2 to -14 ps that both partitions need are now
  in their SDCs (-20 ps at every core-clock port).
- The data path misses hold by 2.5 ps at FF at `da_rdata[31]` (sign-dp-8),
  and its ECO must run again with the fixed extraction.
- The top must be built and signed off again on the frozen RTL; there has
  been no clean `make signoff`.

## RTL freeze

RTL freeze is declared with the ring node's refusal after a core reset
(the commit that adds `stat_fresh`). From then on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. The layouts
and sign-off runs of the eighth pass are of the RTL before that change.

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
