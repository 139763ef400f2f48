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

The design is not signed off. In the thirteenth pass (record in
[runs/thirteenth_pass.rst](runs/thirteenth_pass.rst)) the top of the frozen
RTL built in the twelfth pass (top-p12) was read with the sign-off tool and
with flat timing for the first time. Sign-off's timing checks (sign-top-10a)
read setup -33.4 ps at SS (7 endpoints, the response merge's output
registers `mrsp_flit`), hold +9.8 ps at FF, 3 pins over the slew limit, and
the top's port registers spread 117.7 ps against 52.1; its logic, layout and
deck checks (sign-top-10b) passed, with static IR drop of 1.84% and 1.76%
(its DRC was stopped by the landing before its result). Flat timing of the same layout (flat-top-10) missed setup by
142.6 ps at the sub-banks' request inputs and hold by 14.2 ps at FF, and
core-clock skew across the levels was 172.5 ps against 100. Two causes were
found: the partitions' views give their pins no slew limit, so the top left
499 pins inside the partitions over the 320 ps limit (up to 3.7 ns on ring
nets) where neither its repair nor sign-off looked; and two of the top's
clock branches, balanced on estimated wires, came out about 100 ps late once
routed. The top's timing ECO now holds every pin, the partitions' too, to
320 ps and takes balance buffers out of the late branches. Run again on
top-p12's routed database (top-p13), it took the worst slew inside the
partitions from 3.7 ns to 714 ps and the skew across the levels to 118.7 ps
at SS, but the flow's timing after it reads setup -96.0 ps at SS (the
`mrsp_flit` registers again) and hold +1.7 ps, and flat timing -133.3 ps;
no sign-off check has read top-p13.
The data path passed a full sign-off run on the frozen RTL (**SIGNOFF PASS**,
sign-dp-11, setup +6.3 ps, hold +3.6 ps at FF); the sub-bank's full run ends
in **SIGNOFF OPEN** (sign-ts-12), open only on its maximum port budgets
(`tag_subbank:sdc`).

RTL freeze is declared with the ring node's change of the ninth pass (see
[RTL freeze](#rtl-freeze)). Figures name their runs (records in
[runs/](runs/index.rst)).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0416 ns, extracted, 5% derates | frozen RTL: `tag_subbank` +10.6 ps, `data_path` +6.3 ps, `llc_top` -33.4 ps (7 endpoints, top-p12) | sign-ts-12, sign-dp-11, sign-top-10a |
| hold, every corner | met | frozen RTL: `tag_subbank` +7.4 ps, `data_path` +3.6 ps, `llc_top` +9.8 ps at FF (top-p12) | sign-ts-12, sign-dp-11, sign-top-10a |
| slew, capacitance | Liberty and SDC limits | frozen RTL: `tag_subbank` and `data_path` met; `llc_top` (top-p12) 3 pins over the slew limit at SS (worst `_11896_/B` at 348.5 ps), and in flat timing 499 pins inside the partitions over 320 ps (worst 3,715.6 ps), which the partitions' views do not limit | sign-ts-12, sign-dp-11, sign-top-10a, flat-top-10s |
| lookups per cycle | at least 1.0 | 1.000 | sign-ts-12 bench, CI trial of 890f337 |
| data-in lines per cycle | at least 0.5 | 0.500 | sign-ts-12 bench, CI trial of 890f337 |
| data-out lines per cycle | at least 0.5 | 0.500 | sign-ts-12 bench, CI trial of 890f337 |
| refreshes per cycle, no demand | at least 1.0 | 1.000 | sign-ts-12 bench, CI trial of 890f337 |
| lookup latency, worst sub-bank | at most 7 cycles | 6 (bench); in flat timing of top-p12 u_subbank0 misses its lookup request setup at SS by 73.0 ps and its response by 13.3 ps, u_subbank1 its request by 19.7 ps; at FF u_subbank1 and u_subbank2 miss the response's hold by 11.9 and 9.0 ps | sign-ts-8 bench, flat-top-10 |
| coverage | 90% of lines and branches | `llc_top` 99.74% / 99.68%, `tag_subbank` 99.32% / 99.16%, `data_path` 100% / 100% | CI trial of 890f337 (function job), sign-ts-12, sign-dp-11 |
| mutants caught | 26 of 30, 14 of 20 in control | `llc_top` 28 of 30, 20 of 20 control; `tag_subbank` 29 of 30 (1 more proved equivalent), 19 of 20; `data_path` 30 of 30, 18 of 20 | CI trial of 890f337, sign-ts-12, sign-dp-11 |
| cells (estimate 20,000 / 20,000 / 10,000) | planned 40,000 / 40,000 / 20,000 | 24,470 / 50,139 routed (frozen RTL); top 17,158 (top-p12) | ts-p9, dp-p9, top-p12 |
| SLVT share | at most 32% | 20.8% / 22.5% (frozen RTL); top 6.0% (top-p12) | the flow's cell reports of ts-p9, dp-p9, top-p12 |
| partition utilization | 53% at the start | 53% outline (52.99% data path) | floorplan check |
| plain channels | at most 12 um | 10.962 um | top-fp-2 |
| outline | 2:1 | 563.22 x 281.61 um, 158,608 um2, fixed (the floorplan stops on another die) | top-fp-2 |
| south pin order | equal to the list | equal, 1,916 pins | top-cts-3 |
| layers | partitions M1 to M5, top to M7 | partitions routed on M2 to M5 | sign-4, sign-dp-1 |
| scan chains | every flop on a chain, shift passes | `tag_subbank` (3,627 flops), `data_path` (9,096 flops) and `llc_top` with both partitions (27,517 flops, 30 chains) shift passes on the routed netlists of ts-p9, dp-p9 and top-p12 | check_scan_shift |
| static IR drop | 3% per rail (0.8% partitions, 2.2% top) | `tag_subbank` 0.35% / 0.41%, `data_path` 0.50% / 0.47%, top 1.84% / 1.76% (frozen RTL) | sign-ts-12, sign-dp-11, sign-top-10b, check_ir_shares |
| core clock skew across levels | at most 100 ps | 172.5 ps at SS, 132.7 ps at FF (top-p12); the top's port registers spread 117.7 ps at SS against 52.1 (65 of 200 over) | flat-top-10, sign-top-10a |
| flat timing with parasitics | SS and FF | top-p12: setup -142.6 ps at SS (37 endpoints), hold -13.3 ps at SS and -14.2 ps at FF (185 endpoints); 499 pins over the slew limit | flat-top-10, flat-top-10s |
| DRC, LVS | no class beyond a stock block's | both partitions pass on the frozen RTL; the top passed in the eighth pass (331 of its 1,653 windows, the deck's sample) | sign-ts-12, sign-dp-11, sign-top-9 |

Cell counts leave out taps and fill; SLVT shares leave out tie cells. The data
path is about twice its estimate (see [the first synthesis](runs/first_synthesis.rst)).

## What is open

Open items are listed in `signoff/pending`, in the design review table
(`doc/design_review.rst`) and in the run records.

- The top of the frozen RTL (top-p12) misses setup by 33.4 ps at SS in
  sign-off (sign-top-10a), on paths from the sub-banks' `rsp_valid` through
  the response merge to the `mrsp_flit` port registers; 3 pins are over the
  slew limit; 65 of its 200 port registers lie outside the 52.1 ps spread.
- Flat timing of top-p12 (flat-top-10) misses setup at the sub-banks'
  request inputs (-142.6 ps) and hold at partition outputs at FF (-14.2 ps);
  499 pins inside the partitions are over the slew limit, which the views
  carry no limit for; core-clock skew across the levels is 172.5 ps against
  100.
- The port budgets measured in flat timing are now in the partitions'
  sign-off configurations, and their SDCs do not meet them yet: the sub-bank's request, response,
  data-path and control groups need 0.758 to 0.911 ns against 0.729. The
  minimum outside delays of -2 to -14 ps that both partitions need are now
  in their SDCs (-20 ps at every core-clock port).
- The top has not passed a whole sign-off run on the frozen RTL. Its ECO
  now holds the partitions' pins to the slew limit and aligns its own clock
  groups on the routed wires; run on the routed database (top-p13) it misses
  setup by 96.0 ps (flow) and has not been read by sign-off. The limits
  belong in the top's flow from placement on, which means building the top
  again. There has been no clean `make signoff`.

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
