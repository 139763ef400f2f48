# moura-llc

moura-llc is the controller of one 1 MB slice of a server processor's
last-level cache. It keeps the tags and refresh state of 2,048 sets of 8 ways,
decides which eDRAM rows of the neighbouring data-array block are refreshed,
written back or dropped, and moves line data between that block and the mesh.
It is built in ASAP7 for 960 MHz at SS (0.63 V, 100 C) as a top level
`llc_top` with two hardened partitions: `tag_subbank`, placed four times, and
`data_path`.

![llc_top routed, run top-p19](doc/images/llc_top_route_topp19.png)

*`llc_top` routed after its ECO (run top-p19; the flow's final report), die
563.22 x 281.61 um, fixed: four sub-banks along the north edge, the data path
in the south-centre behind its data pins, the top's logic in the band between
them and east of the data path. The worst setup path of the same report is in
[doc/images](doc/images/llc_top_worst_path_topp19.png); the routed data path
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

Every level is laid out on that RTL (records of the fifteenth to
eighteenth passes in [runs/fifteenth_pass.rst](runs/fifteenth_pass.rst),
[runs/sixteenth_pass.rst](runs/sixteenth_pass.rst),
[runs/seventeenth_pass.rst](runs/seventeenth_pass.rst) and
[runs/eighteenth_pass.rst](runs/eighteenth_pass.rst)). The data path's full
sign-off run ends in **SIGNOFF PASS** (sign-dp-14). The sub-bank's ends in
**SIGNOFF OPEN**, open only on its maximum port budgets (sign-ts-14). The
top (top-p19) has the response merge's gating cells and OR tree beside its
`mrsp_flit` registers, below the band and east of the data path (Floorplan
document, Response merge placement); its ECO puts a repeater half way
along each long net that its extraction reads near or over the slew limit
(Floorplan document, Routing), and brings the data path's registers to
35 ps before the top's. Its full sign-off run (sign-top-16) ends in
**SIGNOFF OPEN**, open only on the sub-bank's open run: it meets setup and
hold in both modes at every corner (setup +9.9 ps at SS, hold +10.1 ps at
FF), no pin is over the slew limit, and DRC, LVS, IR and the rest pass.
Flat timing (flat-top-16) misses setup at SS by 48.3 ps at the first
sub-bank's request inputs and by 7.9 and 6.8 ps on other requests into the
first two sub-banks, while every sub-bank's lookup response meets it; two
pins are over the slew limit in flat timing at SS and one at FF, though not
in the top's own timing; at FF every other check is met, and core-clock
skew across the levels is 81.5 ps at SS and 70.1 ps at FF.

RTL freeze is declared with the ring node's change of the ninth pass (see
[RTL freeze](#rtl-freeze)). Figures name their runs (records in
[runs/](runs/index.rst)).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0416 ns, extracted, 5% derates | `tag_subbank` +13.1 ps, `data_path` +0.2 ps, `llc_top` +9.9 ps (both modes; +169.5 ps at TT, +256.0 ps at FF) | sign-ts-14, sign-dp-14, sign-top-16 |
| hold, every corner | met | `tag_subbank` +8.8 ps and `data_path` +7.4 ps at FF; `llc_top` +33.1 ps at SS, +17.4 ps at TT and +10.1 ps at FF (both modes); in flat timing +14.4 ps at SS and +10.0 ps at FF | sign-ts-14, sign-dp-14, sign-top-16, flat-top-16 |
| slew, capacitance | Liberty and SDC limits | met at every level, the top's worst pin at 299.1 ps (`_16368_/A1`); in flat timing 2 pins over at SS and 1 at FF, none of them over in the top's own timing: `u_data_path/hold22566/A` (399.6 ps), a hold buffer behind the data path's `dmd_set[23]` pin, and the top's `place9567/A` (332.3 ps); no capacitance miss | sign-ts-14, sign-dp-14, sign-top-16, flat-top-16 |
| lookups per cycle | at least 1.0 | 1.000 | bench of sign-ts-13, func-top2 |
| data-in lines per cycle | at least 0.5, with both links busy | 0.500, in the stream run's case with `READ` and `WRITE` hits in turn (0.333 on the RTL before the fourteenth pass) | bench of sign-ts-13, func-dp, func-top2 |
| data-out lines per cycle | at least 0.5, with both links busy | 0.500, in the same case as data-in (0.333 before) | bench of sign-ts-13, func-dp, func-top2 |
| refreshes per cycle, no demand | at least 1.0 | 1.000 | bench of sign-ts-13, func-top2 |
| lookup latency, worst sub-bank | at most 7 cycles | 6 (bench); in flat timing of top-p19 every sub-bank's lookup response meets setup at SS (the worst +55.8 ps), and the lookup request into `u_subbank0` misses it by 6.8 ps; at FF every lookup meets setup and hold | sign-ts-8 bench, flat-top-16 |
| coverage | 90% of lines and branches | `llc_top` 99.74% / 99.68%, `tag_subbank` 99.33% / 99.16%, `data_path` 100% / 100% | func-top2, func-ts, func-dp |
| mutants caught | 26 of 30, 14 of 20 in control | `llc_top` 28 of 30, 20 of 20; `tag_subbank` 28 of 30 (1 more proved equivalent), 19 of 20; `data_path` 29 of 30, 19 of 20 | func-top2, func-ts, func-dp |
| cells (estimate 20,000 / 20,000 / 10,000) | planned 40,000 / 40,000 / 20,000 | `tag_subbank` 26,808, `data_path` 51,718, top 16,781 (routed) | ts-p14, dp-p14b, top-p19 |
| SLVT share | at most 32% | 21.8% (`tag_subbank`), 21.6% (`data_path`), 6.9% (top) | the flow's cell reports of ts-p14, dp-p14b, top-p19 |
| partition utilization | 53% at the start | 53% outline (52.99% data path) | floorplan check |
| plain channels | at most 12 um | 11.070 um | channel check of top-p19 |
| outline | 2:1 | 563.22 x 281.61 um, 158,608 um2, fixed (the floorplan stops on another die) | floorplan check of top-p19 |
| south pin order | equal to the list | equal, 1,916 pins | pin-order check of top-p19 |
| layers | partitions M1 to M5, top to M7 | partitions routed on M2 to M5, top to M7 | floorplan checks of ts-p14, dp-p14b, top-p19 |
| scan chains | every flop on a chain, shift passes | `tag_subbank` (3,837 flops), `data_path` (9,603 flops) and `llc_top` with both partitions (28,864 flops, 30 chains) on the routed netlists | check_scan_shift on ts-p14, dp-p14b, top-p19 |
| static IR drop | 3% per rail (0.8% partitions, 2.2% top) | `tag_subbank` 0.46% / 0.63%, `data_path` 0.41% / 0.37%, top 1.89% / 1.79%; sums with the sub-bank 2.35% / 2.42% | sign-ts-14, sign-dp-14, sign-top-16, check_ir_shares |
| core clock skew across levels | at most 100 ps | 81.5 ps at SS (the data path's `da_wdata` registers at 790.5 ps, its `mdin` line buffer at 709.0 ps), 70.1 ps at FF; the top's clock checks, the port registers' spread among them, pass | flat-top-16, sign-top-16 |
| flat timing with parasitics | SS and FF | top-p19: setup -48.3 ps at SS (7 endpoints: requests into `u_subbank0` and `u_subbank1`), hold +14.4 ps at SS; at FF setup +249.9 ps, hold +10.0 ps; 2 pins over the slew limit at SS, 1 at FF | flat-top-16 |
| DRC, LVS | no class beyond a stock block's | all three levels pass; the top's DRC on 331 of its 1,653 windows, the deck's sample | sign-ts-14, sign-dp-14, sign-top-16 |

Cell counts leave out taps and fill; SLVT shares leave out tie cells. The data
path is about twice its estimate (see [the first synthesis](runs/first_synthesis.rst)).

## What is open

Open items are listed in `signoff/pending`, in the design review table
(`doc/design_review.rst`) and in the run records.

- Every level is laid out on the RTL of the fourteenth pass. The top
  (top-p19) is open only on the sub-bank's open run (sign-top-16).
- Flat timing (flat-top-16) misses setup at SS by 48.3 ps at the first
  sub-bank's request inputs, whose paths pass six hold buffers that the
  sub-bank's own repair put behind its input pins (about 190 ps), and by
  7.9 and 6.8 ps on other requests into the first two sub-banks. Two pins
  are over the slew limit in flat timing only: a hold buffer behind the
  data path's `dmd_set[23]` pin (399.6 ps at SS, 368.6 ps at FF), whose
  wire inside the data path the top's view does not hold, and the top's
  `place9567/A` (332.3 ps at SS; below the limit in the top's own timing,
  on the sub-bank's view).
- The top's ECO ends after its third round without extracting that
  round's wires: top-p19's third round started with 8 pins over the slew
  limit, which its repair judged on its own estimates, and only the
  sign-off run (sign-top-16) showed none left. The slew repeaters act on
  the extraction of the round before, so a net that only the last round
  makes long gets none.
- The top's ECO times the partitions' arcs early at 0.84 for its hold
  repair, since the sub-bank's fast view gives each output one arc, about
  25 ps longer than the shortest path behind it in the flat netlist; the
  views themselves are unchanged.
- The port budgets measured in flat timing are in the partitions' sign-off
  configurations, and their SDCs do not meet them yet: the sub-bank's
  request, response, data-path and control groups need 0.758 to 0.911 ns
  against 0.729. The minimum outside delays of -2 to -14 ps that both
  partitions need are in their SDCs (-20 ps at every core-clock port).
  Flat timing of top-p19 (flat-top-16) measured the sub-bank's requests at
  0.774 ns and its responses at 0.766 ns, and the data path's read responses
  within 0.729 ns; these were not written into the configurations, which the
  partitions' sign-off runs (sign-ts-14, sign-dp-14) read.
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
