Tenth pass
==========

This pass repaired the last hold misses of the partitions, ran both partitions
through complete sign-off runs on the frozen RTL, and built the top on their
views. The bench cases for the surviving mutants were landed, after the
bench's C++ build was made short enough for CI. Timing figures of the
sign-off tool are at SS with 5% derates, 30 ps of setup uncertainty and
extracted parasitics; figures marked (flow) are the flow's own.

Hold cells at the endpoints
---------------------------

The data path's ECO of the ninth pass left ``da_rdata_q[31]`` at -0.4 ps
(flow), which sign-off read at -2.5 ps at FF. The path already ran through
four hold buffers, and ``repair_timing`` reported RSZ-0064 and added no
more. A probe on the routed database showed why: the data path's input
registers have only 35 to 60 ps of setup slack at SS, since their clock
leaf is 35 ps later than the budget's reference pin. The window holds one
more ``BUFx2`` (10.3 ps at FF, 25.6 ps at SS), but not the ``HB4xp67`` delay
cell that the scan-port fix uses.

Every ECO round now ends with a step of its own
(``flow/common/hold_cells.tcl``). Each endpoint of a standard cell that is
still under 8 ps of hold slack after the repair gets a cell ahead of its
pin, chosen by the pin's setup slack: an ``HB4xp67`` with 120 ps or more, a
``BUFx2`` (RVT) with 45 ps or more, and nothing below that (FLW-0980 names
each such pin). The 8 ps cover the 2.1 ps by which sign-off's extraction read
the data path's worst port path below the flow's, and the few ps by which
flat timing reads hold inside a partition below the partition alone.

.. list-table::
   :header-rows: 1

   * - level
     - cells added (round 1)
     - left without setup room
     - hold at FF (sign-off)
   * - ``tag_subbank`` (ts-p8)
     - 1 ``HB4xp67`` (``SI`` of the ``rsp_flit[3]`` register)
     - 1 (``in_word[34]``, 7.3 ps (flow))
     - +6.7 ps (sign-ts-11)
   * - ``data_path`` (dp-p8)
     - 7 ``BUFx2`` (``da_rdata_q`` and ``dmd_set_q`` inputs)
     - 10 (4.2 to 7.6 ps (flow))
     - +1.9 ps (sign-dp-9)

The data path's ECO ended after its second round, because the third round
started with no miss (setup +3.2 ps, hold +1.5 ps (flow)), so the 8 ps
target is not reached on every endpoint. Its pending row ``data_path:slack``
is removed.

The data path's ECO needed four attempts again. Each attempt stopped at the
start of detailed routing on one new pin without an access point (DRT-1231):
``_3307_/B`` in ``g_bank[0].u_sweep_queue``, the ``SE`` pin of a sweep-queue
entry and the ``SI`` pin of ``da_wdata[64]``. The fourth attempt routed the
1,210 nets of round 1 in 21 minutes and the 66 of round 2.

The bench's build
-----------------

The bench cases written for the surviving mutants in the ninth pass had been
taken out again, since with them the CI trial's function step did not finish
in 29 minutes. Most of that time was one C++ file: Verilator inlined every
task of ``llc_tb`` into the runs' coroutine, and ``Vbench_llc_tb__0.cpp``
grew from 19.8 to 25.6 MB, whose compile took 16 and then 34 to 40 minutes.
Every task but ``start_slice`` is now compiled as a function of its own
(``no_inline_task``); ``start_slice`` stays inlined because it drives
``scan_en`` and ``scan_in``, which reach combinational logic. The largest
file is then 0.79 MB and the compile takes 20 s on four jobs. Every run's
log and its per-cycle trace of the bench's pins were compared before and
after, and are equal apart from run times and one source line number.

With the cases back in the bench, the CI trial on a clean clone with an
empty home folder passed its 15 jobs in 7 minutes 58 seconds, the function
step in 4 minutes 53 seconds (21 minutes before the cases and the build
change). The top's mutants are 28 of 30 caught, 20 of 20 in control.

The partitions
--------------

Both partitions ran through complete sign-off runs on the frozen RTL, with
the new bench. The sub-bank's run ends in SIGNOFF OPEN only because of its
maximum port budgets (row ``tag_subbank:sdc``), which record what the top's
paths took in the flat timing of the eighth pass. The data path's run is the
first SIGNOFF PASS on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - item
     - ``tag_subbank`` (ts-p8, sign-ts-11)
     - ``data_path`` (dp-p8, sign-dp-9)
   * - setup at SS, hold at FF
     - +10.7 ps (``req_txid[2]`` to ``in_word[51]``), +6.7 ps
     - +9.3 ps, +1.9 ps (``da_rdata[137]`` to ``da_rdata_q[137]``)
   * - verdict
     - SIGNOFF OPEN: 26 passed, open: sdc
     - SIGNOFF PASS: 27 passed
   * - mutants caught, control
     - 29 of 30 (1 more proved equivalent), 19 of 20
     - 30 of 30, 18 of 20
   * - lines, branches covered
     - 99.32%, 99.16%
     - 100%, 100%
   * - static IR drop (VDD, VSS)
     - 0.35%, 0.41%
     - 0.50%, 0.47%
   * - power (sign-off's corner)
     - 32.8 mW
     - 49.1 mW
   * - standard cells, SLVT share
     - 24,472, 20.8%
     - 50,174, 22.5%
   * - scan shift (``check_scan_shift.sh`` on the routed netlist)
     - pass, 5 chains, 3,627 flops
     - pass, 5 chains, 9,096 flops
   * - wall time, four cores
     - 22 minutes
     - 21 minutes

Both runs wrote their figures into ``runs/signoff.csv`` (``--record``).

The top
-------

The top (top-p10) was started at 07:38, while the data path's ECO was still
running, so that its routing could end within the pass. Its stages through
routing therefore ran on the data path's views of the ninth pass's ECO. The
new ECO changed only the data path's data inputs (hold cells), and its
abstract LEF is unchanged; the sub-bank's views were final. The stages were
run through the flow's own targets, outside the Makefile's stage rules, and
``make`` would build the top again from synthesis.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement (6 minutes)
     - setup +129.1 ps, hold -16.8 ps (flow, estimated wires)
   * - clock tree
     - 318 register groups from 810.5 to 874.9 ps with 1,081 balance buffers
       (target 857.5 ps); the sub-banks' registers at 810.5 to 832.3 ps,
       the data path's at 822.4 ps
   * - global routing
     - no overflow, 377,047 um of wire
   * - detailed routing, iterations 0 to 3
     - 7,195, 1,085, 777 and 45 violations, in 31, 46, 40 and 28 minutes on
       12 threads

The fourth iteration of detailed routing stopped advancing at 60% (51
violations) with the machine's load at about two threads, and was still
there when the session ended with the machine's shutdown; that ended the
run and removed its build. Its first two iterations shared the cores with both
partitions' sign-off runs and a CI trial. The top was not finished, repaired,
streamed or signed off, and there is no flat timing of the frozen RTL.

What was not run
----------------

* The top's ECO, GDS, sign-off run and flat timing on the frozen RTL. The
  top's rows in the README and ``signoff/pending`` stand on the eighth pass
  (row ``frozen_rtl_layouts``).
* No clean ``make signoff`` has run.
* The data path's ECO stopped after its second round with setup +3.2 ps and
  hold +1.5 ps (flow), so ten of its input registers keep less than the 8 ps
  hold target, without the setup slack for a buffer. Sign-off reads its
  worst hold at +1.9 ps at FF, which is less than the 4 to 6 ps by which flat
  timing can read hold inside a partition below the partition alone.
* The verification document gives a reason for each mutant that survives
  the bench (the top's 22 and 28, the sub-bank's 5 and 90, the data path's
  99 and 100). Those reasons were not checked by a proof.
