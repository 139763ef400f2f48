Project checks
==============

The slice is judged by the sign-off tool, from its RTL and testbench to its
layout. A few properties of the flow and the floorplan lie outside what that
tool judges, and the project holds them with its own small checks in
``scripts/``. Each check prints every item that it checked with its result,
and exits with 1 on a miss and with 2 when it cannot read an input. CI runs the
placement, floorplan, four-state and SLVT checks on every landing. The others
need routed levels or a placed top, so ``make checks`` (part of ``make
signoff``) runs them all on the routed levels.

.. list-table::
   :header-rows: 1

   * - check
     - reads
     - holds
   * - ``scripts/check_placed.tcl``
     - a database after global placement, the level's SDC file, the level's
       Liberty files
     - no unconstrained endpoint, no SDC object that matches nothing, legal
       macros and connected supply pins
   * - ``scripts/check_floorplan.tcl``
     - a placed database, its ``1_synth.odb``, the level's flow config, its pin
       script and its sign-off configuration
     - utilization, keep-outs, pin sides, macro orientation and edges, scan
       flops and routing layers
   * - ``scripts/check_fourstate.sh``
     - ``design.json``, the RTL, ``tests/fourstate/fourstate_tb.sv``
     - no control output of ``llc_top`` is unknown after reset
   * - ``scripts/check_pin_order.py``
     - a placed database or DEF of ``llc_top``, ``floorplan/south_pins.csv``
     - the top's south pins in the order of the pin-order list
   * - ``scripts/check_slvt.tcl``
     - a database of one level
     - at most 32% of the level's standard cells are SLVT
   * - ``scripts/check_channels.tcl``
     - a floorplanned or later database of ``llc_top``, the outline of the
       pin-order list
     - every plain channel between two partitions is at most 12 um wide
   * - ``scripts/check_ir_shares.py``
     - the sign-off runs of both partitions and of ``llc_top``, the locked
       limits
     - the worst partition's static drop plus the top's is at most 3% on each
       rail
   * - ``scripts/check_scan_shift.sh``
     - a level's netlist (for ``llc_top`` also the partitions' netlists), the
       ASAP7 Liberty files, ``tb/macros``, ``tb/cells``
     - every chain shifts a pattern from its ``scan_in`` to its ``scan_out``
       over its traced length, and every scan flop is on a chain
   * - ``scripts/flat_timing.sh``
     - the routed netlists and SPEF files of all three levels,
       ``constraints/llc_top.sdc``, the ASAP7 Liberty files of one corner
     - setup and hold of every clock, port and lookup path in flat timing,
       and ``core_clk`` skew of at most 100 ps across both levels

The two Tcl checks run in the flow's environment of a level, so that they take
every expected value from the level's config and scripts. You run them through
the flow's ``run`` target, from the repository root:

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/tag_subbank/config.mk \
     WORK_HOME=$PWD/build/tag_subbank run \
     RUN_SCRIPT=$PWD/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

``CHECK_ODB`` names another database (default ``3_3_place_gp.odb`` for
``check_placed.tcl`` and ``3_place.odb`` for ``check_floorplan.tcl``, in the
level's results), and ``CHECK_SDC`` another SDC file for ``check_placed.tcl``
(default the level's ``SDC_FILE``). Through ``make`` a miss and an unreadable
input both end in make's own error status.

Placement check
---------------

``check_placed.tcl`` loads the Liberty files of every corner and the
database, then reads the level's SDC file as written, with ``LLC_SDC_USE`` as
the flow sets it. It is meant for the database after global placement, where
a fault still costs little.

.. list-table::
   :header-rows: 1

   * - item
     - miss
   * - SDC objects
     - ``read_sdc`` warns that a port, pin, cell, clock or library cell is not
       found
   * - unconstrained endpoints
     - ``check_setup -unconstrained_endpoints`` lists an endpoint
   * - macro placement
     - a macro is not fixed, reaches outside the core or overlaps another
   * - macro grid
     - a macro signal pin does not lie on a routing track of its layer (a y
       track on a horizontal layer, an x track on a vertical one)
   * - supply pins
     - after ``global_connect`` with the rules that the power grid stored, a
       power or ground pin of an instance is open or on a net other than the
       block's single power or ground net

Note that ``global_connect`` is run before the supply pins are judged, because
the buffers that timing-driven placement adds are connected only by a later
``global_connect`` in the flow.

Floorplan check
---------------

``check_floorplan.tcl`` reads a placed or floorplanned database that has its
pins, and the level's ``1_synth.odb`` from the same folder. It runs on every
level. Items that a level's config does not define are printed as ``n/a``.

.. list-table::
   :header-rows: 1

   * - item
     - expected value from
     - holds
   * - utilization
     - ``FLOORPLAN_UTILIZATION``
     - the area of the synthesized cells and macros is that share of the core
       area, within 0.5 points
   * - outline (top)
     - the outline line of ``SOUTH_PIN_LIST``
     - the die has the size that the pin-order list was generated for
   * - keep-outs
     - ``MACRO_HALO``
     - no row comes within the halo of a macro
   * - pin sides
     - the level's pin script (``FOOTPRINT_TCL`` or ``PRE_IO_PLACEMENT_TCL``)
     - every signal port is on the edge, region, layer and place that the
       script gives it, and the pins that the script places one by one stand
       in its order along their edge
   * - orientation
     - the partitions' configs
     - a partition at the top is R0 with its port edge south. Inside a
       partition, macros of one master in one row form facing pairs, the west
       one MY with its pins east and the east one R0 with its pins west
   * - macro edges
     - ``MIN_ROW_LENGTH``, ``MACRO_HALO``
     - the gap between a macro and the west or east core edge, or its next
       macro, is closed or leaves rows of at least ``MIN_ROW_LENGTH`` beside
       the keep-out
   * - chains
     - the netlist
     - every flop is a scan flop except the two stages of a reset or crossing
       synchronizer, found by structure: a plain first stage with an
       asynchronous reset, or fed from another clock, within three cells of a
       plain second stage on the same clock; buffers and hold buffers count as
       no cell
   * - routing layers
     - ``MAX_ROUTING_LAYER``, ``MIN_ROUTING_LAYER``, ``[routing] top_layer``
       of the sign-off configuration
     - the flow routes up to the top layer that the specification gives the
       level (M5 in the partitions, M7 at the top), and every signal port lies
       within the flow's routing layers

The chains item counted buffers as cells until the fifteenth pass, when the
data path's ECO put a hold buffer between the stages of its ring node's
``u_cfg_taken_sync`` and the item failed on its final database. With buffers
left out it passes there, and it was seen to fail on a copy of the same
database whose first stage takes its data from its own second stage (both
stages reported as neither scan flops nor synchronizer stages).

Both partitions take ``FLOORPLAN_UTILIZATION`` 53 from their shared settings,
which is the starting utilization that the specification gives them, so the
utilization item holds that start. Note that it compares with the config and
not with the specification, so a change of the setting moves both.

The check takes the pin places from the pin script itself. It records every
pin as placed, then runs the script with ``place_pin`` and
``set_io_pin_constraint`` replaced by recorders. A script that uses another
option of these commands stops the check, which must then learn it. A pin
placed by ``place_pin`` must be within one database unit (1 nm) of its place.

Synchronizers are found by structure, not by name. A plain flop is accepted
when it is the first stage of a synchronizer, with an asynchronous reset
(reset synchronizer) or with a flop of another clock within three cells
before its data pin (crossing synchronizer), or when it is the second stage,
on the same clock and within three cells after the first. The check lists
every stage that it accepted. The top has no ``MIN_ROW_LENGTH``, so its macro
edges are not judged.

SLVT check
----------

``check_slvt.tcl`` counts the standard cells of one level by threshold voltage,
from the end of each master's name (``_L``, ``_R`` or ``_SL``), and fails when
more than 32% of them are SLVT. Every cell with a logic function is counted,
flops, clock gates, buffers and inverters included. Taps, fill and decap have
no signal pin and are left out. Tie cells are left out too, because they only
hold constants and most of them tie off scan inputs until the chains are
stitched (about 9,700 in the placed data path). Counting them would lower the
share at some stages and not at others. Macros and hardened partitions are not
standard cells, so the top's count holds only its own cells. When every level
is within the limit, so is the whole slice. An instance that is neither a macro
nor an ASAP7 cell with one of the three endings stops the check with 2.

The check reads ``6_final.odb`` in the level's results unless ``CHECK_ODB``
names another database, for example ``1_synth.odb`` or ``3_place.odb``. It
needs no other flow setting, so with ``CHECK_ODB`` you can also run it directly
and get its own exit code:

.. code-block:: sh

   CHECK_ODB=build/data_path/results/asap7/data_path/base/3_place.odb \
     openroad -no_init -no_splash -exit scripts/check_slvt.tcl

It prints the count and share of each threshold voltage, the cells left out,
and the SLVT count, total and share with the verdict.

.. list-table::
   :header-rows: 1

   * - level
     - database
     - SLVT cells
     - counted cells
     - share
   * - ``tag_subbank``
     - ``1_synth.odb``
     - 5,620
     - 21,639
     - 25.97%
   * - ``tag_subbank``
     - ``3_place.odb``
     - 3,958
     - 20,644
     - 19.17%
   * - ``data_path``
     - ``1_synth.odb``
     - 13,599
     - 42,850
     - 31.74%
   * - ``data_path``
     - ``3_place.odb``
     - 11,509
     - 43,106
     - 26.70%
   * - ``llc_top``
     - ``1_synth.odb``
     - 1,862
     - 11,893
     - 15.66%
   * - ``llc_top``
     - ``3_place.odb``
     - 1,011
     - 13,692
     - 7.38%

The synthesized data path is closest to the limit. The floorplan step removes
its synthesized buffers (2,080 of them SLVT) and buffers again with LVT cells,
which lowers the share after placement. The check was seen to fail on a copy
of the data path's ``1_synth.odb`` in which 200 RVT cells were swapped to their
SLVT masters: it counted 13,799 of 42,850 cells, 32.20%, and exited with 1.
Without a ``6_final.odb`` it exits with 2.

Channel check
-------------

``check_channels.tcl`` measures the plain channels between the partitions of
``llc_top``. Two partitions face each other when their boxes overlap in x or in
y, and the gap between them is then measured. A gap into which another macro
or partition reaches is not a channel of that pair, and is listed as ``n/a``.
The gaps between the data path and the sub-banks above it form the band of the
top's own logic (Floorplan, section Sizes). The band is a placement region, not
a plain channel, so it is listed as ``n/a`` with its width. The check finds the
band from the outline in the header of the pin-order list, as the flow does,
with 0.1 um on either side for the rounding of partition corners to the M4
track pitch. Every other gap is a plain channel and must be at most 12 um wide.
A gap that has left the band's place is therefore judged as a channel.

The partitions are placed FIRM at the floorplan and never move, so the check
reads ``2_floorplan.odb`` unless ``CHECK_ODB`` names another. It needs the top's
flow environment for the pin-order list:

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/llc_top/config.mk \
     WORK_HOME=$PWD/build/llc_top run \
     RUN_SCRIPT=$PWD/scripts/check_channels.tcl RUN_LOG_NAME_STEM=check_channels

On the present floorplan the three channels between neighbouring sub-banks are
11.124 um wide and pass, and the band is 14.040 um. A partition that is not
placed, two partitions that overlap, or a database in which no two partitions
face across a plain channel stop the check with 2. It was seen to fail on a
copy of ``2_floorplan.odb`` with ``u_subbank3`` moved 1.296 um east, where the
channel between ``u_subbank2`` and ``u_subbank3`` measured 12.420 um.

IR-drop sum
-----------

The specification allows a static drop of 3% on each rail and shares it out
between the levels, because the drop inside a partition adds to the top's drop
at the partition's pins. The locked limits give each partition 0.8% and the top
2.2%, and each sign-off run holds its own level to its share, but no run sees
the sum. ``check_ir_shares.py`` reads the ``ir`` items (``drop/VDD`` and
``drop/VSS``) of the sign-off runs of both partitions and of the top from their
``report.json``, in ``build/signoff/NAME/`` unless ``--run NAME=FOLDER`` names
another folder (a run made with ``--out``). It takes the partitions from the
hardened blocks of the top's sign-off configuration.

.. list-table::
   :header-rows: 1

   * - item
     - holds
   * - shares
     - the largest partition share plus the top's share, from the locked
       limits, is at most 3%
   * - VDD sum
     - the worst partition's drop on VDD plus the top's is at most 3%
   * - VSS sum
     - the same on VSS

The check also prints each level's drop on each rail with the verdict of its
own run (``pass``, ``fail``, or ``open`` under a pending row), and does not judge
that drop again. A level whose drop is open can therefore still fail the sum.
The sum of the two worst drops is an upper bound, since the top's worst drop
need not lie at the pins of the worst partition.

A missing run folder or ``report.json``, a run of another design, an early run,
a run without ``ir``, an ``ir`` item that could not be measured or does not
read, and a missing rail all stop the check with 2. With the present build
folders, which hold no sign-off run of ``tag_subbank`` or ``llc_top``, it exits
with 2. No run has measured an IR drop yet, so the check was tried on
``report.json`` files written in the form of the sign-off tool's ``ir`` items.
With the top's VSS drop at 2.35% under a pending row and the data path's at
0.66%, the VSS sum was 3.01% and the check exited with 1.

Scan shift check
----------------

``check_scan_shift.sh`` simulates shift mode on the gate-level netlist of one
level and checks each of its chains. A partition has five chains and the top
has thirty, numbered as in the interface document (section Scan). Chains 4,
9 and so on up to 29 are on ``ring_clk``, and the rest are on ``core_clk``.
You run the check from the repository root once the flow has written the
level's ``6_final.v``:

.. code-block:: sh

   scripts/check_scan_shift.sh tag_subbank
   scripts/check_scan_shift.sh llc_top

A second argument names another netlist of the level. Any netlist from global
placement on carries the chains, so you can also check ``3_place.odb`` after
writing it out with ``write_verilog``. The top's netlist holds the partitions
as cells, so for ``llc_top`` the further arguments name the netlists that
define them (by default each partition's own ``6_final.v``). The work files go
to ``build/scan_shift/LEVEL``. The steps are pinned to four CPUs, those in
``SCAN_SHIFT_CPUS`` or else the first four that the shell may use.

The check first traces every chain from its ``scan_in`` port, from the SI pin
of a scan flop out of its QN pin to the next SI pin, through any buffers and
inverters on the way, until it reaches a ``scan_out`` port. The trace gives the
chain's length and its parity, which counts the inversion at each flop and at
each inverter on the path. The clock of each flop is followed back through the
clock tree and the clock gates to a clock port.

It then writes a Verilog model of every cell that the netlist uses from the
``function``, ``ff``, ``latch`` and clock-gate statements of the typical ASAP7
Liberty files. The clock gates ``ICGx1_ASAP7_75t_L`` and ``ICGx4_ASAP7_75t_L``
and the SRAM macros take the project's own models from ``tb/cells`` and
``tb/macros``. Tap, fill and decap cells have no
Liberty entry and no connection, and become empty modules.

The testbench ``tests/scan/scan_shift_tb.sv`` holds ``scan_en`` high and both
resets inactive. It shifts the ``core_clk`` chains with ``ring_clk`` stopped,
then the ``ring_clk`` chains with ``core_clk`` stopped, at a 10 ns period.
Every chain takes its own pseudo-random sequence from a fixed seed. Once as
many cycles have passed as the chain is long, 256 bits are compared at its
``scan_out``, inverted when the parity is odd. Because one clock runs at a
time, a flop on the wrong clock also breaks its chain in simulation.

.. list-table::
   :header-rows: 1

   * - item
     - miss
   * - chain path
     - the path from ``scan_in`` forks to two scan inputs, stops at a net that
       reaches no scan input, meets a flop of another chain, ends at another
       chain's ``scan_out`` or holds no flop
   * - chain clock
     - the chain's flops are not all on one clock port, are on an inverted
       clock, or are not on the chain's clock
   * - shift
     - a compared bit is wrong, or fewer than 256 bits were compared
   * - scan flops
     - a scan flop (``SDFH``) is on no chain

The report gives each chain's ports, the instance that holds it, its clock,
its length and its result. After a path miss the length is the number of flops
traced before the fault, and that chain is not compared in simulation. A
netlist line that cannot be read, a connected cell without a model, a missing
tool or file, a failed compile, a simulation that ends early and a time-out of
any step all stop the check with 2.

The simulator is Verilator, or Icarus with ``--sim icarus``. With ``scan_en``
held high Verilator removes all logic of a partition that cannot reach a
``scan_out``, so it keeps the chains, the clock trees and the clock gates, and
spends its time on the build. For the top it builds each partition once as a
hierarchical block, which took 330 s where one flat model of the top took
701 s. Icarus keeps every gate and models unknown values. It is about as fast
on a partition but took 14 minutes on the top.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - chain lengths (core, ring)
     - Verilator
     - Icarus
   * - ``tag_subbank`` ``6_final.v``
     - 22,789
     - 774 to 775, 214
     - 58 s
     - 62 s
   * - ``data_path`` after the clock tree (``4_cts``)
     - 56,807
     - 2,240 to 2,241, 134
     - 152 s
     -
   * - ``llc_top`` placed, with both partitions' ``3_place``
     - 165,959
     - 1,001 to 1,002, 234 (own chains)
     - 351 s
     - 14 min

The times are wall times on four CPUs of a machine shared with running flows.
The trace passes through the buffers that timing repair adds to the chains
after placement, 558 in the sub-bank's final netlist and 5,043 in the data
path's after the clock tree. The top's
netlist came from a placement made before the top's flow stitched its own
chains. On it, the top's chains 0 to 4 missed, since ``scan_in[4:0]`` reached
no flop, and its 4,241 scan flops were on no chain. The top's row above is from
a copy stitched with ``flow/common/scan_stitch.tcl`` in a scratch folder, on
which all 30 chains passed.

``--break si`` checks a copy of the netlist in which the SI pin of the middle
flop of the first chain is moved to the scan input net of the flop before it,
and ``--break se`` a copy with that flop's SE tied low. Both were seen to fail
on the sub-bank's ``6_final.v``:

.. code-block:: text

   scan_in[0]->scan_out[0]    tag_subbank  core_clk     386  MISS, the chain forks after \in_word[18]$_DFF_P_ to 2 places: ...
   scan flops on no chain: MISS, 388 of 3312 (first: \c_resv_match[0]$_DFF_P_ ...)

   scan_in[0]->scan_out[0]    tag_subbank  core_clk     774  MISS, 130 of 256 bits wrong, first at shift cycle 774

The first fault is seen by the trace, the second only by the simulation,
because the trace does not follow SE.

The simulation has no delays, so it checks the connections of shift mode and
not its timing, which static timing analysis checks with the shift-mode SDC
files. Verilator is two-state: an undriven scan input reads as 0, which the
random pattern still shows as wrong bits. The trace follows only one-input
buffers and inverters, so a lockup latch or any other cell in a chain would be
reported as a break.

Flat timing check
-----------------

``flat_timing.sh`` times the slice as one flat design at one corner, from the
routed netlists and the extracted parasitics of both levels. The top's
``6_final.v`` names each partition as a cell, and the session links it down
through the partitions' own ``6_final.v`` to standard cells and SRAM macros.
The four sub-bank placements and the data path are therefore timed with their
real wires, not through their timing views. You run it from the repository
root once all three levels have been routed, once for each corner:

.. code-block:: sh

   scripts/flat_timing.sh slow build/flat/slow
   scripts/flat_timing.sh fast build/flat/fast

The second argument is the folder for the reports. The script runs
``scripts/flat_timing.tcl`` in ``sta`` (OpenSTA as installed with OpenROAD)
with four threads, pinned to the CPUs in ``FLAT_CPUS`` (default ``0-3``) and
stopped after ``FLAT_TIMEOUT`` (default ``3h``). The session sources
``scripts/check_skew.tcl`` for the clock skew once the paths are timed.

.. list-table::
   :header-rows: 1

   * - input
     - read as
   * - Liberty
     - the platform's ``WC_NLDM_LIB_FILES`` (slow, SS) or ``BC_NLDM_LIB_FILES``
       (fast, FF) for the threshold voltages of ``ASAP7_USE_VT``, as the
       platform's ``config.mk`` evaluates them, and the only view of each
       SRAM macro at both corners
   * - netlists
     - ``6_final.v`` of ``tag_subbank``, ``data_path`` and ``llc_top`` in
       ``build/LEVEL/results/asap7/LEVEL/base``, linked with
       ``link_design -no_black_boxes llc_top``
   * - parasitics
     - the top's ``6_final.spef``, then the sub-bank's once for each of
       ``u_subbank0`` to ``u_subbank3`` and the data path's for
       ``u_data_path`` (``read_spef -path``)
   * - constraints
     - ``constraints/llc_top.sdc`` with ``LLC_SDC_USE=signoff`` and
       ``::clock_tree_built`` set to 1

OpenSTA joins a net that crosses a partition edge from its part in the top's
SPEF and its part in the partition's SPEF, so the whole wire from driver to
load is timed. Each file must be read once and the top's first, because
reading the top's file again drops the partition parts of the joined nets.
The SDC file comes after the parasitics, since ``at_mean_arrival`` measures
the built tree with its wires. It holds ``scan_en`` at 0, propagates both
clocks and takes as the reference of the south-pin budgets the register
nearest the mean arrival of the whole slice. The partitions' SDC files are
not read, because the paths that their budgets stand for are timed in full.

.. list-table::
   :header-rows: 1

   * - item
     - miss
   * - ``setup CLOCK``, ``hold CLOCK``
     - a path captured by the clock has negative slack; the total negative
       slack and the number of failing endpoints are printed with it
   * - ``ports INSTANCE``
     - the worst setup or hold path through one port group of the instance
       has negative slack
   * - ``lookup u_subbankN``
     - no path leads from the ``mreq`` port register through the sub-bank's
       request pins into the sub-bank, or from the sub-bank through its
       response pins to the ``mrsp`` port register, or one of them has
       negative slack
   * - ``south ports``
     - the worst path from or to one south interface has negative slack
   * - ``skew core_clk``
     - the ``core_clk`` arrival at register and SRAM clock pins spreads by
       more than 100 ps

The items ``link``, ``parasitics``, ``constraints``, ``paths setup`` and
``paths hold`` either pass or stop the run. The lookup item covers the two
hops that cross the top (edges 1 to 2 and 5 to 6 of the lookup, see the
specification, section Address path and latency). A repeater flop on either
bus would leave no such path, while the cycles inside the sub-bank are left
to the bench.

The sub-bank's ports fall into the groups request, request credit, response,
to data path (``dmd_*`` and ``swp_*``), from data path (``dmd_done``,
``swp_done``, ``wb_ticket``), control (``rst_n``, ``cfg_*``, ``phase``,
``init_done``) and ring. The data path's groups are data array, write data,
read data, memory, read response, commands, control and ring. Every port
belongs to a group except the clocks and the scan ports, which have no timed
path while ``scan_en`` is held at 0. ``partition_ports.txt`` shows the four
sub-bank placements side by side.

Last, the session measures the outside delays of each port group of each
placement as the partition's own SDC would state them, against the
placement's mean ``core_clk`` arrival at its registers (each register midway
between its early and late arrival, SRAM clock pins left out, as
``at_mean_arrival`` takes it). An input's delays are its latest and earliest
arrival at the first load inside the partition, less the mean. An output's
are the period plus the mean less the setup required time at its driver, and
the mean less the hold required time there. Both required times come from the
checked paths through the driver, because OpenSTA seeds a pin's own hold
required time from the early clock arrival at the capturing register. The
flat required times already hold the top's clock uncertainty, which the
partition's SDC applies again, so an output's figures leave it out (30 ps of
setup and 8 ps of hold).
The lookup groups repeat the request and response ports and the ring group
runs on ``ring_clk``, so neither is measured, and tied outputs are listed as
constants. A port without a leaf pin inside, an arrival or a checked path
stops the run.

``scripts/port_budgets.py SLOW FAST`` reads ``partition_budgets.txt`` of the
two corners' folders and writes one ``[[timing.port]]`` entry for each group
into ``signoff/tag_subbank.toml`` and ``signoff/data_path.toml``, between the
lines that mark the generated block, and leaves the rest of each file as it
is. The block stands before the functional ``*`` entry, because sign-off binds
each port to the first entry that matches it. An entry holds the fast corner's
smallest and the slow corner's largest delay over the placements, widened to
the functional ``*`` entry's budget and rounded outwards to 1 ps, so that it
equals or tightens that entry. The script stops, and writes nothing, on a line
it cannot read, a group without its figures, a file cut short or two corners
that disagree.

For the skew the session takes, at every register and SRAM clock pin on
``core_clk`` in the top and in the five partition instances, the early and
the late arrival of the pin's active edge. The skew is the larger of the
spread of the late arrivals and the spread of the early arrivals. The latest
late arrival less the earliest early arrival is printed beside it, as is
OpenSTA's ``report_clock_latency``. That figure also holds the 5% derates,
which every path's slack already counts, so it is not judged.

.. list-table::
   :header-rows: 1

   * - report
     - holds
   * - ``summary.txt``
     - one line for each item and the result line
   * - ``link.txt``, ``parasitics.txt``
     - cells and macros of each instance, the annotation report and the
       excused drivers
   * - ``clocks.txt``
     - worst slack, total negative slack and failing endpoints of each clock
   * - ``worst_setup.txt``, ``worst_hold.txt``
     - the 20 worst paths of each path group, with the clock paths
   * - ``partition_ports.txt``, ``partition_paths.txt``
     - worst slack of each port group of each instance, and each of those
       paths in full
   * - ``south_ports.txt``, ``south_paths.txt``
     - the same for the south interfaces
   * - ``skew.txt``
     - arrival extremes of each instance, the pins at the extremes of the
       slice and OpenSTA's latency report
   * - ``partition_budgets.txt``
     - outside delays of each port group of each placement, with the port
       that sets each, for ``scripts/port_budgets.py``
   * - ``flat_timing.log``
     - the session's own output

The check stops with 2 when ``sta`` is missing, when a netlist or SPEF file is
missing (before ``sta`` starts), when a reader or the linker prints a warning
or leaves a module unresolved, when a driver that has loads has no
parasitics or only part of them, when ``read_sdc`` prints a warning, when a
port is in no group, when a group or report holds no path, when the summary
lacks its result line or an item, and when ``sta`` crashes or runs out of
time. A driver whose net reaches no load, such as a dummy load of the clock
tree or an unused bit of ``mreq_flit``, has no net in the SPEF. It is listed
in ``parasitics.txt`` and excused.

With ``--dry-run BUILD`` as the third and fourth arguments the check reads the
same file names under another folder. Every report then says ``DRY RUN``, and
its figures sign nothing off. The check was written against such a set before
the levels were routed: netlists written from copies of the placed databases
after a rough clock tree in a scratch session, with SPEF files estimated from
placement (``estimate_parasitics -placement -spef_file``). That tree took the
SRAM clock pins off their nets before it was built and put them back
afterwards, behind their ``ICGx1`` gates, and nothing was repaired after it.
On this set a corner took about 3 minutes on four loaded CPUs. The routed
sub-bank's ``6_final.v`` and OpenRCX ``6_final.spef`` were also read in place
of its dry-run files. They linked and annotated without a warning, and the
sub-bank's own clock arrivals spread by 54 ps at SS and 51 ps at FF, against
428 ps in the dry-run data path, whose SRAM clock pins sit behind ``ICGx1``
gates. The check has not yet run on a routed top.

The check was seen to stop or miss on these inputs:

.. list-table::
   :header-rows: 1

   * - input
     - exit
     - verdict
   * - the build folders before routing
     - 2
     - ``missing`` for each of the six files, then ``a netlist or SPEF of
       the flow is missing``
   * - the dry-run set without the data path's SPEF
     - 2
     - ``a netlist or SPEF of the flow is missing``
   * - the dry-run set with the data path's module renamed
     - 2
     - ``link_design printed: Warning 199: ... module data_path not found for
       instance u_data_path``
   * - the dry-run set with net ``req_valid`` left out of the sub-bank's SPEF
     - 2
     - ``0 loaded drivers without parasitics and 4 partly annotated
       (place8817/Y u_subbank3/input3638/A ...)``
   * - a copy of the script without the data path's memory group
     - 2
     - ``u_data_path/memreq_credit is in no port group``
   * - the dry-run set at SS
     - 1
     - ``setup core_clk MISS worst -256.2 ps``, ``hold core_clk MISS worst
       -369.6 ps``, ``skew core_clk MISS 830.1 ps``

No input so far has had a tree balanced across both levels, so the skew item
has been seen to miss but not yet to pass.

Continuous integration
----------------------

CI runs ``bash .ci/run`` on a clean checkout. It installs ``jq`` and
``python3-yaml`` for the flow's make files and runs ``make ci``, which runs
``scripts/ci.sh``. The jobs run side by side, each flow with the 4 threads of
its config, and every job keeps its log in ``build/ci/``.

.. list-table::
   :header-rows: 1

   * - job
     - runs
   * - ``function``
     - ``signoff run signoff/llc_top.toml --only lock,design,bench,mutants,coverage``
   * - ``fourstate``
     - ``scripts/check_fourstate.sh``
   * - ``tag_subbank_synth``, ``tag_subbank_floorplan``
     - ``make synth-tag_subbank``, ``make floorplan-tag_subbank``
   * - ``tag_subbank_place``
     - the flow's steps up to global placement (``3_3_place_gp.odb``)
   * - ``tag_subbank_check_placed``, ``tag_subbank_check_floorplan``
     - both Tcl checks on ``3_3_place_gp.odb``
   * - ``early_tag_subbank``
     - ``signoff run --early`` on ``3_3_place_gp.odb``
   * - ``data_path_synth``, ``early_data_path``
     - ``make synth-data_path``, then ``signoff run --early`` on its netlist
   * - ``data_path_floorplan``, ``data_path_check_floorplan``
     - the floorplan and pin placement (``3_2_place_iop.odb``), then
       ``check_floorplan.tcl`` on it
   * - ``llc_top_synth``, ``early_llc_top``
     - synthesis of the top with the partitions as black boxes, then
       ``signoff run --early`` on its netlist

A job fails on a non-zero exit code. A sign-off job also fails when its last
line is not ``SIGNOFF PASS``, ``SIGNOFF OPEN`` or ``SIGNOFF PARTIAL``. A job
whose inputs were not built is reported as ``skipped`` and counts as failed.
The run ends with a table of every job, its result and its wall time, and
exits with 1 when any job did not pass. A whole run takes about 8 minutes on
15 cores, set by the sub-bank's flow and early sign-off jobs.

The top's own flow reads the partitions as Liberty cells from their abstracts,
which need placed partitions. CI instead elaborates the partitions' RTL as
black boxes (``SYNTH_BLACKBOXES``), with their macros' Liberty loaded. Yosys
writes the black-box instances with their parameters, which OpenSTA cannot
read, so ``scripts/ci.sh`` removes them before the early sign-off run.
