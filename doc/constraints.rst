Constraints
===========

The slice is timed at every level in two modes, ``func`` and ``shift``, with one
SDC file for each level and mode. Times are in ps and loads in fF, the units
of the ASAP7 Liberty files.

.. list-table::
   :header-rows: 1

   * - level
     - functional mode
     - shift mode
   * - ``llc_top``
     - ``constraints/llc_top.sdc``
     - ``constraints/llc_top_shift.sdc``
   * - ``tag_subbank``
     - ``constraints/tag_subbank.sdc``
     - ``constraints/tag_subbank_shift.sdc``
   * - ``data_path``
     - ``constraints/data_path.sdc``
     - ``constraints/data_path_shift.sdc``

Each file is arranged by clock and, under each clock, by interface. Every
exception has its reason in a comment right above it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in ``func``
     - period in ``shift``
     - uncertainty (setup, hold)
   * - ``core_clk``
     - ``core_clk``
     - 1041.6 ps
     - 10000 ps
     - 30 ps, 8 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 10000 ps
     - 10000 ps
     - 30 ps, 8 ps

The two clocks have no phase relation in either mode. Every cell and net is
derated by 5% early and late (``set_timing_derate`` 0.95 and 1.05). The SRAM
macros (``fakeram_256x128``, ``fakeregfile_128x64`` and ``fakeregfile_64x64``)
have only a typical view, so their cell delays are derated by 10% instead, at
the level that holds them. The top holds no SRAM of its own. Its file applies
the same derate to the SRAMs only when their Liberty is loaded, as in a flat
run of the slice.

In ``func``, ``scan_en`` is held at 0 by case analysis. In ``shift``,
``scan_en`` is held at 1 and the resets at 1 (``rst_n`` and ``ring_rst_n`` at the
top, ``rst_n`` and ``ring_in_rst_n`` in the partitions), so that only the chains
and the clocks move.

Port budgets count from the mean clock arrival at the registers of the level.
Each file sources ``/opt/signoff/sdc.tcl`` after its clocks, case analysis,
derates, drivers and loads, and takes the reference from ``at_mean_arrival``.
Before the clock tree that is the clock itself. After the tree it is the
register nearest the mean arrival, so the flow must read the file again once
the tree is built (see `Flow and views`_).

Top-level budgets
-----------------

The top's budgets are those of the slice's locked limits. A budget is the time
outside the slice, after the mean clock edge, so an input that arrives at the
budget and an output that must be valid by it leave the rest of the period to
the slice. Every input is driven by ``BUFx4_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
     - load
   * - data-array port
     - ``da_*``
     - ``core_clk``
     - 365, 0
     - 365, 0
     - 4
   * - mesh request
     - ``mreq_*``
     - ``core_clk``
     - 470, 0
     - 470, 0
     - 6
   * - mesh response
     - ``mrsp_*``
     - ``core_clk``
     - 470, 0
     - 470, 0
     - 6
   * - mesh write data
     - ``mdin_*``
     - ``core_clk``
     - 470, 0
     - 470, 0
     - 6
   * - mesh read data
     - ``mdout_*``
     - ``core_clk``
     - 470, 0
     - 470, 0
     - 6
   * - memory request
     - ``memreq_*``
     - ``core_clk``
     - 520, 0
     - 520, 0
     - 6
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4000, 0
     - 4000, 0
     - 8
   * - core scan chains
     - ``scan_in[k]``, ``scan_out[k]``, k mod 5 below 4
     - ``core_clk``
     - 30% of the period, 0
     - 30% of the period, 0
     - 4
   * - ring scan chains
     - ``scan_in[5i+4]``, ``scan_out[5i+4]``
     - ``ring_clk``
     - 30% of the period, 0
     - 30% of the period, 0
     - 4
   * - scan enable
     - ``scan_en``
     - ``core_clk``
     - 10% of the period, 0
     -
     - 4
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - none
     - bounded, see below
     -
     - 4
   * - clocks
     - ``core_clk``, ``ring_clk``
     -
     -
     -
     - 4

The shift mode keeps the functional budgets of the mesh, data-array and ring
ports, which the 10 ns period meets with room to spare. The scan chains have
30% of their clock's period outside the slice in both modes (312.5 ps and
3000 ps in ``func``, 3000 ps in ``shift``). The scan enable matters only in the
flow, since case analysis holds it in both sign-off modes.

Partition budgets
-----------------

Every partition output is driven by a register and every input is registered
before it reaches more than one gate, so the path inside a partition is only
the register and the wire between it and the pin. Each partition therefore
gets 30% of the period and the top gets the rest. An input or output delay of
70% of the clock's period applies to every port of ``tag_subbank`` and
``data_path`` except the clocks and the scan enable. All four sub-banks share
one set of budgets, because no sub-bank bus carries a repeater flop.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (max)
     - inside the partition
   * - requests, responses, commands, configuration, ``rst_n``, core chains
     - ``core_clk``
     - 729.1 ps (70% of 1041.6)
     - 282.5 ps
   * - ring frames, ``ring_in_rst_n``, ``ring_out_rst_n``, ring chain
     - ``ring_clk``
     - 7000 ps (70% of 10000)
     - 2970 ps
   * - ``scan_en``
     - ``core_clk``
     - 104.2 ps (10% of 1041.6)
     - 907.4 ps
   * - every port in ``shift``
     - both
     - 7000 ps (70% of 10000)
     - 2970 ps

Minimum delays are -20 ps on every core-clock port of the partitions in
``func`` (the flat timing of run flat-top-9 measured minimum outside delays
down to -14 ps there) and 0 on every other port; inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs carry 10 fF (a top-level buffer and about
50 um of M6).

The 282.5 ps inside a partition is 1041.6 less 729.1 less the 30 ps setup
uncertainty. It covers the clock-to-output or setup time of the edge register
(50 to 70 ps at SS) and up to about 300 um of buffered wire. Between two
partitions the top keeps 1041.6 - 30 - 2 x 282.5 = 446.6 ps for its own
buffered wire and for the skew between the partitions' clocks. The longest
such wire runs from a corner of the data path to the far corner of a sub-bank
at the other end of the row, about 420 um in the first floorplan, which costs
about 210 to 300 ps at the 0.5 to 0.7 ps/um of buffered M6 and M7 (an
estimate). The data path's ports that go straight to the south pins
(``da_*``, ``mdin_*``, ``mdout_*``) have only a port buffer and a few um of wire
at the top, so their pin budgets of 365 and 470 ps leave more than 300 ps
unused.

Crossings and asynchronous inputs
---------------------------------

Every signal between ``core_clk`` and ``ring_clk`` passes a two-flop
synchronizer or is held stable by the ring node's request and acknowledge
handshake. Each such path is bounded by ``set_max_delay 1041.6
-ignore_clock_latency`` in both directions, with ``set_false_path -hold``. The
bound is one core period. The request that qualifies held data needs at least
two edges of the receiving clock to pass its synchronizer, so the data has
settled before the request is seen. The bound is the same in both modes and at
every level, since it is a property of the layout.

``rst_n`` and ``ring_rst_n`` are asynchronous at the top's pins and reach only
the top's reset synchronizers. Their paths are bounded by the same 1041.6 ps
with ``set_max_delay -ignore_clock_latency -from`` the port and ``set_false_path
-hold``. The partitions have no asynchronous input, because both resets reach
them synchronized.

Exceptions
----------

No sign-off SDC has a multicycle path, a disabled timing arc or a clock group,
and no false path removes a setup check. The top's flow SDC alone has one
multicycle path, from ``scan_en`` (see the section on the flow's own SDC below).

.. list-table::
   :header-rows: 1

   * - exception
     - levels and modes
     - reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - all levels, ``func``
     - every flop captures its functional input
   * - ``set_case_analysis 1`` on ``scan_en``
     - all levels, ``shift``
     - every scan flop takes its chain input
   * - ``set_case_analysis 1`` on the resets
     - all levels, ``shift``
     - the chains shift with both resets held inactive
   * - ``set_max_delay 1041.6 -ignore_clock_latency`` and ``set_false_path -hold``
       between ``core_clk`` and ``ring_clk``
     - all levels, both modes
     - crossings through synchronizers and the handshake
   * - ``set_max_delay 1041.6 -ignore_clock_latency`` and ``set_false_path -hold``
       from ``rst_n`` and ``ring_rst_n``
     - top, ``func``
     - asynchronous reset inputs

Flow and views
--------------

The functional files read the environment variable ``LLC_SDC_USE``.

.. list-table::
   :header-rows: 1

   * - value
     - used by
     - difference
   * - unset or ``signoff``
     - sign-off and your own timing sessions
     - as described above
   * - ``flow``
     - the ORFS flow of each level
     - ``scan_en`` is left free, so the flow also repairs hold on the shift
       paths and times ``scan_en`` with the budget in the tables. At the top,
       a fanout limit of 32 makes ``repair_design`` build a tree for
       ``scan_en`` and its 4,000 loads.
   * - ``views``
     - writing a partition's timing views for the top
     - as ``flow``, and no ``set_driving_cell``, which ``write_timing_model``
       would otherwise add to every arc

Write the views from a partition that has its clock tree. A placed partition
without one gives ``write_timing_model`` an unbuffered clock net, whose delay
goes into the view as clock-tree latency (1,356 ps on ``data_path`` and 309 ps
on ``tag_subbank`` at SS) and whose clock pin carries every flop (2.8 pF on
``data_path``). Under the top's ideal clocks OpenSTA subtracts that latency
from every output arc, so paths out of the partitions look up to 1.2 ns
shorter than they are.

The flow canonicalizes the file at synthesis, before the clock tree. After
clock tree synthesis the top reads ``constraints/llc_top.sdc`` again in
``POST_CTS_TCL`` with ``::clock_tree_built`` set to 1, so that the port budgets
count from the built tree, and then repairs timing (``SKIP_CTS_REPAIR_TIMING``
is 1). A partition flow must do the same with its own file.

Sign-off entries
----------------

The locked limits give the top's functional budgets only, and the partitions'
limits give none, so the sign-off configurations must list the rest as
``[[timing.port]]`` entries. With them, ``signoff run --early`` passes the
``sdc`` check at every level.

.. list-table::
   :header-rows: 1

   * - configuration
     - ports
     - modes
     - input and output (ns)
   * - ``signoff/llc_top.toml``
     - ``scan_in[5i+4]``, ``scan_out[5i+4]``, each named
     - ``func``
     - [0, 3.0]
   * - ``signoff/llc_top.toml``
     - ``scan_in*``, ``scan_out*``
     - ``func``
     - [0, 0.3125]
   * - ``signoff/llc_top.toml``
     - ``da_*``
     - ``shift``
     - [0, 0.365]
   * - ``signoff/llc_top.toml``
     - ``mreq_*``, ``mrsp_*``, ``mdin_*``, ``mdout_*``
     - ``shift``
     - [0, 0.47]
   * - ``signoff/llc_top.toml``
     - ``memreq_*``
     - ``shift``
     - [0, 0.52]
   * - ``signoff/llc_top.toml``
     - ``ring_in_*``, ``ring_out_*``
     - ``shift``
     - [0, 4.0]
   * - ``signoff/llc_top.toml``
     - ``scan_in*``, ``scan_out*``
     - ``shift``
     - [0, 3.0]
   * - ``signoff/tag_subbank.toml``, ``signoff/data_path.toml``
     - ``ring_*``, ``scan_in[4]``, ``scan_out[4]``
     - ``func``
     - [0, 7.0]
   * - ``signoff/tag_subbank.toml``, ``signoff/data_path.toml``
     - ``*``
     - ``func``
     - [0, 0.729]
   * - ``signoff/tag_subbank.toml``, ``signoff/data_path.toml``
     - ``*``
     - ``shift``
     - [0, 7.0]

The more specific entries must come first, since the first entry that matches
a port binds. Every partition entry also names the driver
``BUFx4_ASAP7_75t_L`` and a load of 10 fF.

Known gaps
----------

Partition outputs that the RTL ties to zero have no timing arc in the
partitions' views. At the top they leave 340 endpoints unconstrained: the
reserved ``da_cmd[15:0]`` (16) and the 324 bits of the merge's ``READ_DATA``
queue that store the zero fields of ``rdrsp_flit``. No constraint can time a
path that does not exist, so the ``constrained`` check fails on these until
the RTL stops passing constants across the partition edge. The partitions'
``scan_out`` bits are driven by their chains since the flow stitches them.

The flow's own SDC leaves ``scan_en`` free and times it with the core clock,
so that the shift paths get hold repair. At the top this made ``scan_en``
the worst setup path of the flow's repair (-404 ps after the tree of the
first routing pass), although neither sign-off mode times it at that speed:
``func`` holds it at 0 and ``shift`` runs both clocks at 10 ns. It held the
top's repair back from the real paths.

The top's flow SDC (``LLC_SDC_USE=flow`` only) therefore gives the paths from
``scan_en`` a multicycle of nine core cycles for setup and keeps their hold
check on the launching edge (``-hold 8``). The reasoning, which stands in for
a proof:

1. ``scan_en`` is an input of the slice with no logic inside the slice that
   drives it; it is a mode pin of the tester or the chip's test controller.
2. In the functional mode it is 0 for the whole of operation (the ``func``
   SDC holds it there by case analysis), so no functional path starts at it.
3. It changes only between the shift and the capture phase of a scan test,
   and the shift mode runs both clocks at 10 ns. From a change of
   ``scan_en`` to the next capturing edge there is at least one shift period.
4. Nine core cycles are 9.37 ns, less than that period, so the flow's check
   is stricter than any window that ``scan_en`` has; the hold check is the
   flow's usual one.

``scan_en`` also reaches registers of the ring clock, in the ring node and
inside the partitions, where the clock-to-clock crossing bound of one core
period would take precedence over the multicycle (it held the top's flow at
-426 ps on ``u_data_path/scan_en`` after the tree). The flow SDC therefore
bounds the paths from ``scan_en`` to ``ring_clk`` by the same nine core cycles
with a ``set_max_delay`` that names the port, which takes precedence over the
bound between the clocks.

The partitions keep ``scan_en`` at the core clock in the flow, because they
meet it there. The sign-off SDCs have no such exception.
