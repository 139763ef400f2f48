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

The design is not signed off. In the twelfth pass (record in
[runs/twelfth_pass.rst](runs/twelfth_pass.rst)) the data path of the frozen
RTL, built again through its three-round ECO in the eleventh pass, passed a
full sign-off run: **SIGNOFF PASS** (sign-dp-11, setup +6.3 ps, hold +3.6 ps
at FF). The sub-bank's full run on the frozen RTL ends in **SIGNOFF OPEN**
(sign-ts-12), open only on its maximum port budgets (`tag_subbank:sdc`). The
top was built with `make` on both partitions' final views and detailed-routed
with no violation (top-p12), and streamed after a three-round ECO shortly before the landing, so it has
not been signed off or timed flat on the frozen RTL. After the ECO the flow's
own timing reads setup -33.4 ps at SS (7 endpoints) and hold +9.8 ps at FF;
the misses are at the response merge's output registers (hold -86.9 ps there
after the first round), whose routed clock arrivals spread
over 144 ps at SS where the tree step had put every group within 67 ps on
estimated wires, because the top's routed clock nets loop over the partitions
around the congested channel mouth above the data path's north-east corner.
The top's figures below are from the eighth pass, on the RTL before the
freeze (sign-top-9, flat-top-9), when it missed setup by 32.3 ps at SS, flat
timing missed setup by 119.2 ps at the sub-banks' ports, and core-clock skew
across the levels was 129.7 ps against 100.

RTL freeze is declared with the ring node's change of the ninth pass (see
[RTL freeze](#rtl-freeze)). Figures name their runs (records in
[runs/](runs/index.rst)).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0416 ns, extracted, 5% derates | frozen RTL: `tag_subbank` +10.6 ps, `data_path` +6.3 ps; before it: `llc_top` -32.3 ps (8 endpoints) | sign-ts-12, sign-dp-11, sign-top-9 |
| hold, every corner | met | frozen RTL: `tag_subbank` +7.4 ps, `data_path` +3.6 ps at FF; before it: `llc_top` +0.8 ps at FF | sign-ts-12, sign-dp-11, sign-top-9 |
| slew, capacitance | Liberty and SDC limits | frozen RTL: `tag_subbank` and `data_path` met; before it: `llc_top` 7 pins over the slew limit at SS (worst the port buffer `input4930` at 652.7 ps) and 1 over the load limit | sign-ts-12, sign-dp-11, sign-top-9 |
| lookups per cycle | at least 1.0 | 1.000 | sign-ts-12 bench, CI trial of 890f337 |
| data-in lines per cycle | at least 0.5 | 0.500 | sign-ts-12 bench, CI trial of 890f337 |
| data-out lines per cycle | at least 0.5 | 0.500 | sign-ts-12 bench, CI trial of 890f337 |
| refreshes per cycle, no demand | at least 1.0 | 1.000 | sign-ts-12 bench, CI trial of 890f337 |
| lookup latency, worst sub-bank | at most 7 cycles | 6 (bench); in flat timing u_subbank0 misses its lookup request setup at SS by 89.9 ps and its response by 12.5 ps, u_subbank1 its request by 22.1 ps | sign-ts-8 bench, flat-top-9 |
| coverage | 90% of lines and branches | `llc_top` 99.74% / 99.68%, `tag_subbank` 99.32% / 99.16%, `data_path` 100% / 100% | CI trial of 890f337 (function job), sign-ts-12, sign-dp-11 |
| mutants caught | 26 of 30, 14 of 20 in control | `llc_top` 28 of 30, 20 of 20 control; `tag_subbank` 29 of 30 (1 more proved equivalent), 19 of 20; `data_path` 30 of 30, 18 of 20 | CI trial of 890f337, sign-ts-12, sign-dp-11 |
| cells (estimate 20,000 / 20,000 / 10,000) | planned 40,000 / 40,000 / 20,000 | 24,470 / 50,139 routed (frozen RTL); top 16,453 (eighth pass) | ts-p9, dp-p9, eco-top-9 |
| SLVT share | at most 32% | 20.8% / 22.5% (frozen RTL); top 11.7% (eighth pass) | the flow's cell reports of ts-p9, dp-p9, eco-top-9 |
| partition utilization | 53% at the start | 53% outline (52.99% data path) | floorplan check |
| plain channels | at most 12 um | 10.962 um | top-fp-2 |
| outline | 2:1 | 563.22 x 281.61 um, 158,608 um2, fixed (the floorplan stops on another die) | top-fp-2 |
| south pin order | equal to the list | equal, 1,916 pins | top-cts-3 |
| layers | partitions M1 to M5, top to M7 | partitions routed on M2 to M5 | sign-4, sign-dp-1 |
| scan chains | every flop on a chain, shift passes | `tag_subbank` (3,627 flops) and `data_path` (9,096 flops) shift passes on the routed netlists of ts-p9 and dp-p9 | check_scan_shift |
| static IR drop | 3% per rail (0.8% partitions, 2.2% top) | `tag_subbank` 0.35% / 0.41%, `data_path` 0.50% / 0.47% (frozen RTL); top 1.82% (eighth pass, each sub-bank at 32.7 mW) | sign-ts-12, sign-dp-11, sign-top-8, check_ir_shares |
| core clock skew across levels | at most 100 ps | 129.7 ps at SS, 126.4 ps at FF; the top's port registers spread 55.1 ps against 52.1 (9 of 199 over; 53.1 ps, 1 over, after the two-round ECO) | flat-top-9, sign-top-9 (sign-top-8) |
| flat timing with parasitics | SS and FF | setup -119.2 ps at SS (40 endpoints), hold -1.9 ps at SS and -0.2 ps at FF | flat-top-9 |
| DRC, LVS | no class beyond a stock block's | both partitions pass on the frozen RTL; the top passed in the eighth pass (331 of its 1,653 windows, the deck's sample) | sign-ts-12, sign-dp-11, sign-top-9 |

Cell counts leave out taps and fill; SLVT shares leave out tie cells. The data
path is about twice its estimate (see [the first synthesis](runs/first_synthesis.rst)).

## What is open

Open items are listed in `signoff/pending`, in the design review table
(`doc/design_review.rst`) and in the run records.

- In the eighth pass the top missed setup by 32.3 ps at SS (sign-top-9), on paths from the
  sub-banks' `rsp_valid` through the response merge to the `mrsp` port
  registers, and 7 pins were over the slew limit, the worst at the port
  buffer `input4930`, which the ECO's port-buffer step did not upsize.
  Nine of the 199 port registers lay outside the 52.1 ps spread.
- Flat timing of the eighth pass missed setup at the sub-banks' request, control and
  data-path ports (-119.2 ps), and core-clock skew was 129.7 ps against 100.
- The port budgets measured in flat timing are now in the partitions'
  sign-off configurations, and their SDCs do not meet them yet: the sub-bank's request, response,
  data-path and control groups need 0.758 to 0.911 ns against 0.729. The
  minimum outside delays of -2 to -14 ps that both partitions need are now
  in their SDCs (-20 ps at every core-clock port).
- The top has not been signed off on the frozen RTL. Its twelfth-pass build
  (top-p12) was routed with no violation and streamed after its ECO just
  before the landing, and no sign-off check has run on it, so the top's rows above, flat timing and skew still stand
  on the eighth pass. After its ECO the response merge's output registers miss setup by up to
  33.4 ps (flow): the top's clock balance, set on estimated wires, does not
  hold once its clock nets are routed. There has been no clean `make signoff`.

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
