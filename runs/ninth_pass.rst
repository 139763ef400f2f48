Ninth pass
==========

This pass began to build every level again on the frozen RTL, on a machine
whose build folder started empty. Both partitions were taken from synthesis
to their views and run through the sign-off tool. The top was floorplanned,
placed and given its clock tree, and was stopped at routing, because the
sub-bank's views changed after a fault in the ECO was found. Timing figures
of the sign-off tool are at SS with 5% derates, 30 ps of setup uncertainty
and extracted parasitics; figures marked (flow) are the flow's own.

Minimum delays at the partition ports
-------------------------------------

Flat timing of the eighth pass (flat-top-9) measured minimum outside delays
of -2 to -14 ps at the partitions' ports, and both partition SDCs set 0. Every
core-clock port of both partitions now has a minimum outside delay of -20 ps,
so the partitions repair hold against the top's early arrivals. An early
sign-off run of the data path in a CI trial then failed only on its two
early pending rows, which named misses that no longer exist, and the rows
and ``data_path:sdc`` were removed. The sub-bank's maximum budgets stay open
(``tag_subbank:sdc``).

The -20 ps also applies to the scan inputs. On the sub-bank it left
``scan_in[3]`` 13.2 ps short of hold at FF at its first flop's ``SI``, and
``repair_timing`` inserted nothing on that net, in the ECO and in a probe on
the routed database alike. The sub-bank's ECO now makes a scan port buffer
whose sinks miss hold a delay cell (``flow/common/scan_port_hold.tcl``,
``HB4xp67`` in place of the ``BUFx4``, 2 buffers), which took hold to +0.4 ps
(flow).

Faults in the ECO
-----------------

Buffer removal
   The sub-bank's first ECO stopped inside ``repair_timing`` with GRT-0703:
   the repair had removed a buffer, which merged two routed nets whose wire
   then missed a pin. The repair now keeps every buffer
   (``-skip_buffer_removal``).

Extraction inside the ECO
   The sub-bank's sign-off run on the first complete ECO (sign-ts-9) failed
   routing, DRC and LVS:

   .. code-block:: text

      FAIL  routing      5 of 14 items passed
              fail rules/Corner_Spacing/M3: 1414 in routing/violations.txt
      FAIL  lvs          6 of 7 items passed
              fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS

   The routing check also listed 7,512 M2 minimum-area violations and shorts
   to the M2 rails. A DRC probe (``drt::check_drc`` on a 10 x 10 um window)
   found 15,123 markers in the ECO's database and none in the routed
   database it started from. A re-route of one net in a probe, written and
   read back, stayed clean. Running ``extract_parasitics`` on the routed
   database and writing it gave the same 15,123 markers, so the extraction
   rewrites the wires of the database that it runs on. The ECO extracted
   each round's wires in its own session, and the sub-bank's second round
   routed nothing after that, so its result kept the rewritten wires. The
   data path's last round routed 32 nets after the extraction, and the
   router wrote every wire again. The flow's final report writes its
   database before it extracts, which is why the routed databases were
   clean.

   Each round's extraction now runs in a session of its own on a copy of the
   database (``flow/common/eco_extract.tcl``). After the ECO ran again the
   probe found no marker, and the sub-bank passed routing and LVS
   (sign-ts-10). The three missing wires had first been taken for a fault of
   the sign-off tool, and a stand-in check of the GDS was written and
   removed again once the cause was found.

Pins without access points
   The data path's ECO needed four attempts: each found a new pin without an
   access point (DRT-1231) next to a moved cell, two of them ``SE`` and
   ``SI`` pins of scan flops. The fourth attempt routed in three rounds. It
   ran before the extraction fix, so a later ``make`` runs it again.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - ``tag_subbank`` (ts-p7, sign-ts-10)
     - ``data_path`` (dp-p7, sign-dp-8)
   * - placed setup, hold (flow)
     - -21.2, -20.2 ps
     - -57.0, -20.5 ps
   * - detailed routing
     - 0 violations, 31 minutes on four threads
     - 0 violations
   * - ECO
     - 45 nets in round 1, none in round 2
     - 1,196, 72 and 32 nets; round 3 starts at -13.0 ps setup, -2.6 ps
       hold (flow)
   * - standard cells, SLVT share
     - 24,471, 20.8%
     - 50,170, 22.5%
   * - setup at SS, hold at FF (sign-off)
     - +10.0 ps, +0.4 ps
     - +10.1 ps, -2.5 ps (``da_rdata[31]`` to ``da_rdata_q[31]``, one
       endpoint)
   * - sign-off checks
     - passed: placement, grid, size, structure, design, equiv, parasitics,
       electrical, slack, corners, LVS, routing, crossings; the run was stopped for the landing before the
       rest (drc, bench, coverage, mutants, gatesim, power and IR among them)
     - failed: slack (the hold miss); passed: placement, grid, size,
       structure, design, LVS, macros, equiv, crossings, power, parasitics,
       electrical, corners, routing, coverage; the run was stopped for the
       landing before the rest (drc, bench, mutants, gatesim and IR among
       them)

The top
-------

The top's pin-order list was written again from the new abstracts. The data
path is now 172.422 um wide (172.368 um before the ring node's change); the
die and every pin place are unchanged, and only the list's header line
differs. That header is an input of the data path's floorplan, whose stage
then ran again with the same pin places; the stages after it were marked done
by hand, because their inputs were unchanged.

The top (top-p9) was built on the first ECO's views with the data path's
clock lead cut from 100 to 50 ps. Placement took 6 minutes and reached +143.9
ps setup and -16.8 ps hold (flow, estimated wires). The clock tree stage
brought the 318 register groups to 807.1 to 872.6 ps, the data path's
registers to 807.1 ps and the sub-banks' to 812.6 to 819.3 ps, with 1,362
balance buffers. With 100 ps of lead the data path's registers had been the
slice's earliest in flat timing (781.0 ps, skew 129.7 ps). Routing was
stopped after a few minutes, since the sub-bank's views were to change.

What was not run
----------------

* The top was not routed, repaired, streamed or signed off on the frozen RTL,
  and there has been no flat timing on it. The top's figures in the README
  are of the eighth pass.
* The data path's ECO ran before the extraction fix; its fingerprint no
  longer matches the ECO script, so ``make`` runs it again.
* No clean ``make signoff`` has run.
* New bench cases for the surviving mutants were written from the
  specification on a branch of their own (``mutants``) and merged, but the
  CI trial of the merge had not finished its function step after 29 minutes
  (21 before it), so the merge was reverted before the landing. The
  survivors of the eighth pass stand.
