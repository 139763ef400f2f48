Floorplan
=========

The top level ``llc_top`` is a 2:1 rectangle. The four ``tag_subbank``
partitions stand in one row along the north edge with their port edge facing
south, and ``data_path`` lies as a strip along the south edge, directly behind
its data pins. The top's own logic sits in the band between the row and the
strip: the port registers of ``mreq``, ``mrsp`` and ``memreq``, the request FIFO
and hash, the response merge, the phase timer and the ring node. Channels
between the sub-banks and a strip of rows above them carry the top's buffers
for the long buses, the clock and the scan and ring nets.

The outline is derived from the partitions' abstracts by
``floorplan/make_south_pins.py``, which writes it into the header of the
pin-order list. The flow reads it from there (``flow/llc_top/outline.tcl``) and
stops when a partition's abstract no longer has the size that the list was
made for.

The outline is fixed at 563.220 x 281.610 um (158,608 um2), the die of the
seventh pass. The top's config gives it as ``DIE_OUTLINE``, and the flow stops
at the floorplan (FLW-0956) when the pin-order list was made for another die,
so that a partition which grows must fit the fixed outline. The stop was seen
once on a probe that gave a die of 563.220 x 282.150 um.

Sizes
-----

The partitions' sizes are those of their abstracts on the RTL of the
fourteenth pass (runs ts-p14 and dp-p14b). Every other figure follows from
them and from the rules in this section; the figures below were read from the
top's floorplan of the fifteenth pass (top-p15), which the present layout
(top-p19) keeps.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - rule
   * - ``tag_subbank``
     - 114.642 x 170.370
     - the partition's abstract
   * - ``data_path``
     - 176.148 x 86.400
     - the partition's abstract
   * - core margin
     - 1.080
     - on every side, so that rails and straps stay clear of the pins
   * - buffer gap
     - 4.344
     - rows between the south core edge and the data path for the port
       buffers, 4.32 raised to the M4 track pitch
   * - band
     - 14.016
     - rows between the data path and the sub-bank row, at least 14
   * - sub-bank row
     - 491.778 x 170.370
     - four sub-banks, centred on the die
   * - channels
     - 11.070
     - between neighbouring sub-banks, 10.8 widened until the sub-bank pitch
       is a multiple of 0.432, at most 12
   * - north strip
     - 4.320
     - rows between the sub-bank row and the north core edge
   * - die
     - 563.220 x 281.610
     - height from the stack above, width twice the height
   * - core
     - 561.060 x 279.450
     - die less the margin

The die height is the sum of the margins, the buffer gap (4.32 um), the data
path, the band (14 um), a sub-bank and the north strip (4.32 um), rounded up
to a row (0.27 um). The width is twice the height unless the sub-bank row
needs more, in which case the height follows the width. The data path's height
therefore sets the die. Each um of it adds 2 um of width, and with the present
86.4 um the sub-bank row leaves 34.3 um of empty rows at its west end and
34.9 um at its east end.

Partition corners are placed on a 0.432 um grid in x, a multiple of both the
site width and the M5 track pitch, so that partition pins land on the top's
tracks. In y they are rounded to the M4 track pitch, which moves the band and
the north strip by 24 nm.

Partition placement
-------------------

All partitions are placed in orientation R0, with status FIRM, by
``flow/llc_top/macro_place.tcl``, which finds them by master name. The
corners below were read from the top's floorplan of the fifteenth pass
(top-p15), which top-p19 keeps.

.. list-table::
   :header-rows: 1

   * - instance
     - lower left (um)
     - upper right (um)
   * - ``u_subbank0``
     - 35.424, 105.840
     - 150.066, 276.210
   * - ``u_subbank1``
     - 161.136, 105.840
     - 275.778, 276.210
   * - ``u_subbank2``
     - 286.848, 105.840
     - 401.490, 276.210
   * - ``u_subbank3``
     - 412.560, 105.840
     - 527.202, 276.210
   * - ``u_data_path``
     - 106.704, 5.424
     - 282.852, 91.824

The data path's x is taken from the pin-order list (the difference between a
top pin's x and its data-path pin's x, which must be one value for all 1,702
pins). The script then checks that every listed data-path pin is exactly above
its top pin, and stops if one is not.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - place
   * - south
     - the 1,916 pins of the pin-order list
     - M5
     - x from the list, one pin every 0.096 um
   * - north
     - ``scan_in[0:29]``, ``scan_en``, ``rst_n``, ``core_clk``, ``scan_out[0:29]``
     - M5
     - west to east in that order, ``core_clk`` at the die's middle, in the
       channel between ``u_subbank1`` and ``u_subbank2``
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0:46]``
     - M4
     - south to north, centred on the band
   * - east
     - ``ring_out_valid``, ``ring_out_data[0:46]``
     - M4
     - south to north, centred on the band

South-edge order
~~~~~~~~~~~~~~~~

``floorplan/south_pins.csv`` lists every south pin from west to east with its
index, interface and x. It is generated, and must be generated again whenever
a partition's size changes:

.. code-block:: sh

   python3 floorplan/make_south_pins.py \
     --subbank-lef build/abstracts/tag_subbank/tag_subbank.lef \
     --data-path-lef build/abstracts/data_path/data_path.lef

The order follows these rules.

* The data-array block comes first: ``da_cmd[0]`` to ``da_cmd[31]``,
  ``da_rvalid``, ``da_phase``, then the eight words in order. Word *w* is
  ``da_wdata[72w]`` to ``da_wdata[72w+63]``, its check byte ``da_wdata[72w+64]``
  to ``da_wdata[72w+71]``, then ``da_rdata`` of the same word and check byte, so
  that the write and read of one word sit together.
* The mesh data links follow, next to the data-array block and behind the line
  buffers: ``mdin_valid``, ``mdin_flit[0]`` to ``mdin_flit[255]``,
  ``mdin_credit``, then ``mdout`` in the same form.
* The mesh request, mesh response and memory request links come last, each as
  ``X_valid``, ``X_flit`` from bit 0 up, and ``X_credit``.
* Bits ascend from west to east, and pins stand on every second M5 track
  (0.096 um) with no gap between groups.

.. list-table::
   :header-rows: 1

   * - group
     - index
     - pins
     - top x (um)
     - data-path x (um)
   * - data array
     - 0 to 1185
     - 1,186
     - 93.948 to 207.708
     - 1.500 to 115.260
   * - mesh write data
     - 1186 to 1443
     - 258
     - 207.804 to 232.476
     - 115.356 to 140.028
   * - mesh read data
     - 1444 to 1701
     - 258
     - 232.572 to 257.244
     - 140.124 to 164.796
   * - mesh request
     - 1702 to 1783
     - 82
     - 257.340 to 265.116
     -
   * - mesh response
     - 1784 to 1833
     - 50
     - 265.212 to 269.916
     -
   * - memory request
     - 1834 to 1915
     - 82
     - 270.012 to 277.788
     -

The first 1,702 pins are also the data path's own south pins, in the same
order. Their x in the data path's frame is the list's ``data_path_x_um``,
starting 1.5 um from its west edge, so it does not change when the die does,
and each sits exactly above its top pin. The 576-bit buses therefore need no
fan-in at the top. The data path is placed so that the mesh request, response
and memory group is centred on the die, where its port registers in the band
are equally short to the pins and to all four sub-banks. With a data path of
210 um that group lies under the data path's east part, and its nets reach the
band over the data path on M6 and M7.

``scripts/check_pin_order.py`` reads a placed database or DEF of ``llc_top`` and
compares the south pins with the list, bit for bit, in their order along the
edge. It exits with 1 on any difference and with 2 when it cannot read its
inputs.

Power grid
----------

The partitions use M1 to M5, with their supply pins as M5 straps. The top adds
its own grid from ``flow/llc_top/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - covers
   * - M1, M2
     - 0.018
     - 0.54
     - rails of the top's rows
   * - M5
     - 0.12
     - 10.8
     - the top's rows only, cut around the partitions
   * - M6
     - 0.288
     - 5.4
     - the whole core, joined to the partitions' M5 straps
   * - M7
     - 0.544
     - 10.8
     - the whole core
   * - M8
     - 1.6
     - 21.6
     - the whole core (chip grid)
   * - M9
     - 1.6
     - 21.6
     - the whole core (chip grid), the top's supply pins

The V6 cuts between M6 and M7 are spaced at 0.078 um and the V8 cuts between M8
and M9 at 0.114 um, because the default via arrays break the rule deck's cut
spacing. The platform gives M8 and M9 no resistance, so
``flow/llc_top/wire_rc.tcl`` sets 8.4e-3 and 8.9e-3 ohm per square from the
extraction rules.

Response merge placement
------------------------

The response merge sends one candidate a cycle to the ``mrsp_flit``
registers: each bit is an OR of the five sources' bits, each gated by that
source's grant, and the grant is late, since it comes from a sub-bank's
``rsp_valid`` through the arbitration. The global placer puts a source's
gating cells beside its queue, where most of their inputs come from, so the
first source's grant ran west across the band and its gated bits came back
east to the OR tree.

After global placement and before the first repair,
``flow/llc_top/merge_place.tcl`` moves every ``mrsp_flit`` register, and the
cells from its D pin back to the sources' gating cells, to the register's
place, clamped to the rows below the band and east of the data path (at
least 2 um east of it and 4 um below its north edge). The walk follows nets
with a single load, so it stops at the grants, the send enable and the
queues' shared signals; it passes buffers without counting them, and it
stops after a cell that reads a partition's output, which is the gating cell
(it also chooses between the queue's head and the arriving flit). The
placer's buffers ahead of the moved cells are removed, and the repair after
placement buffers those nets again. The long wires then carry the queues'
bits, which leave registers, and the sub-banks' outputs, while each grant
stays beside the OR tree. In top-p17, whose placement top-p19 keeps, the
script moved 378 cells with the 48 registers and removed 115 buffers.

Registers left where the placer put them, some in the band above the data
path's north-east corner, drew every source's bits into the band's east end,
and the global router still had overflow there after its 30 rounds (probe
mp3 of the seventeenth pass). Below the band, bits from the west cross the
data path on M6 and M7.

Routing
-------

Signals route on M2 to M7 and the clock on M4 to M7. Over the partitions only
M6 and M7 are free, so every bus between partitions crosses them there, with
its buffers in the band, the channels and the north strip. Placement estimates
use the mean resistance and capacitance of M4 to M7 for signals and of M4 and
M5 for clocks (``flow/llc_top/wire_rc.tcl``). The global router gives the
worst 30% of the nets by slack, timed against the SDC on the built tree, a cost
for each layer's resistance, so that their long runs take M4 to M7 as the
estimates assume; the ECO's incremental routes do the same. Without that
cost the router's layer assignment put long nets of the response merge on M2
and M3, whose resistance per um is three to four times that of M6 and M7. A global
route of the first placement, run as an analysis only, used 9% of M4 and 6%
of M6 and had no overflow on any layer, the crowded south edge included.

Some long nets still run on M2 and M3, and the repair, which judges slew on
the M4 to M7 estimate, counts them as repaired. In each ECO round,
``flow/llc_top/slew_repeaters.tcl`` reads the slew at every load on the
extracted wires of the round before; a net within 5% of the 320 ps limit or
over it, whose farthest load is more than 80 um from its driver, gets a
``BUFx6f`` half way along an L from its driver to its far loads, outside the
partitions, and the rest is left to the repair. In top-p19 the first round
placed 25 of them (the data path's read responses to the merge's gating
cells among them) and the second one, and no pin of the top is over the
limit. The ECO's port buffer sizing (``flow/llc_top/port_drive.tcl``) reads
the slew at the ports of a port buffer's net as well as at its pins.
