Runs
====

Every run that decided something, newest last. Timing is setup at SS with 5%
derates and 30 ps of uncertainty. Up to top-run7 it is before the clock tree
(ideal clocks), so it is an estimate. Hold is the worst at FF before any hold repair. Overflow is
from a global route run as an analysis only. Cell counts include buffers and
inverters and leave out tap, fill and the temporary scan tie cells. Rows from
cts-1 on come from the first routing pass, whose clock trees are built; rows
from route-3 on from the second, where hold is after repair.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2, cells + macros)
     - cells
     - record
   * - synth-1
     - ``tag_subbank``
     - synthesis, depth 8
     -
     -
     -
     -
     -
     - 2,343 + 6,742
     - 18,513
     - `first synthesis <first_synthesis.rst>`_
   * - place-1
     - ``tag_subbank``
     - placement (earlier RTL)
     - -54.2
     -
     -
     -
     -
     -
     -
     - `partition placement <partition_placement.rst>`_
   * - place-2
     - ``tag_subbank``
     - placement, depth 12
     - +58.4
     - 0
     - -13.0
     -
     -
     - 2,662 + 6,742
     - 21,269 (synth)
     - `partition placement <partition_placement.rst>`_
   * - place-3
     - ``tag_subbank``
     - placement, commit bd14ef4
     - -8.4
     - -170
     -
     -
     -
     -
     -
     - `partition placement <partition_placement.rst>`_
   * - grt-dp-14
     - ``data_path``
     - global route, 14 um band
     -
     -
     -
     - 35,484
     -
     -
     -
     - `partition placement <partition_placement.rst>`_
   * - grt-dp-28
     - ``data_path``
     - global route, 28 um band
     -
     -
     -
     - 5,150
     -
     -
     -
     - `partition placement <partition_placement.rst>`_
   * - place-dp
     - ``data_path``
     - placement, 42 um band
     - +67.3
     - 0
     - -0.1
     - 501
     -
     - 5,841 + 1,873
     - 42,857 (synth)
     - `partition placement <partition_placement.rst>`_
   * - top-run4
     - ``llc_top``
     - placement, own views
     - +4.9 (flow)
     - 0
     -
     -
     -
     -
     -
     - `top placement <top_placement.rst>`_
   * - top-run7
     - ``llc_top``
     - placement
     - +95.8
     - 0
     - +14.0
     - 0
     -
     - 2,645 + partitions
     - 13,692 (placed)
     - `top placement <top_placement.rst>`_
   * - bench-1
     - ``llc_top``
     - RTL bench
     -
     -
     -
     -
     -
     -
     -
     - `bench and mutants <bench_and_mutants.rst>`_
   * - mutants-1
     - ``llc_top``
     - RTL mutants
     -
     -
     -
     -
     -
     -
     -
     - `bench and mutants <bench_and_mutants.rst>`_
   * - route-1 (sign-1)
     - ``tag_subbank``
     - routed, GDS, sign-off
     - -21.3
     - -49.6
     - -8.1
     - 0
     - 0 router; DRC pass
     - 3,125 + 6,742
     - 19,642 (tool)
     - `first routing pass <first_routing.rst>`_
   * - route-2 (sign-2)
     - ``tag_subbank``
     - routed, GDS, sign-off
     - -15.7
     - -41.0
     - met
     - 0
     - 0 router; DRC pass
     - 3,108 + 6,742
     - 22,536
     - `first routing pass <first_routing.rst>`_
   * - eco-1 (sign-3)
     - ``tag_subbank``
     - timing ECO, GDS, sign-off
     - met (tool)
     - 0
     - met
     -
     - 0 router
     -
     -
     - `first routing pass <first_routing.rst>`_
   * - cts-1 to cts-3
     - ``tag_subbank``
     - clock tree
     - +5.2 (flow)
     - 0
     - +10.0 (flow)
     -
     -
     -
     -
     - `clock trees <clock_tree.rst>`_
   * - cts-dp-1
     - ``data_path``
     - clock tree
     - +2.0 (flow)
     - 0
     - +10.0 (flow)
     -
     -
     - +7.7% hold buffers
     -
     - `clock trees <clock_tree.rst>`_
   * - cts-dp-2
     - ``data_path``
     - clock tree, grouped chains
     - -14.2 (flow)
     - -14.6
     - +10.0 (flow)
     -
     -
     - +5.1% hold buffers
     - 50,231
     - `first routing pass <first_routing.rst>`_
   * - grt-dp-3
     - ``data_path``
     - global route, no clock rule
     -
     -
     -
     - 293
     -
     -
     -
     - `first routing pass <first_routing.rst>`_
   * - top-place-1
     - ``llc_top``
     - placement, stitched
     - +9.9 (flow)
     - 0
     -
     -
     -
     -
     -
     - `first routing pass <first_routing.rst>`_
   * - top-cts-1
     - ``llc_top``
     - clock tree, global route
     - -404 (flow, ``scan_en``)
     - -26,762
     - +10.0 (flow)
     - 0
     -
     -
     - 14,870
     - `first routing pass <first_routing.rst>`_
   * - route-3 (sign-4)
     - ``tag_subbank``
     - GDS, sign-off FAIL (mutants, record; rtl open)
     - +16.5
     - 0
     - +4.5
     - 0
     - 0
     - 3,429 + 6,742
     - 24,665
     - `second routing pass <second_routing.rst>`_
   * - cts-dp-3
     - ``data_path``
     - clock tree, global route, 42 um band
     - 
     - 
     - 
     - 461
     - 
     - 
     - 50,032
     - `second routing pass <second_routing.rst>`_
   * - dp-exp-1
     - ``data_path``
     - global route, 42 um band, north pins over the macros
     - 
     - 
     - 
     - 673
     - 
     - 
     - 
     - `second routing pass <second_routing.rst>`_
   * - dp-exp-2 (sign-dp-1)
     - ``data_path``
     - GDS, 56 um band
     - -11.7
     - -13.4
     - 
     - 0
     - 0
     - 7,222 + 1,873
     - 49,545
     - `second routing pass <second_routing.rst>`_
   * - top-cts-3
     - ``llc_top``
     - clock tree, 56 um data path
     - +51.3 (flow)
     - 0
     - +10.1 (flow)
     - 
     - 
     - 
     - 15,709
     - `second routing pass <second_routing.rst>`_
   * - top-grt-3
     - ``llc_top``
     - global route with repair, stopped
     - -154.0 (flow)
     - -25,863
     - -47.4 (flow)
     - 0
     - 
     - 
     - 
     - `second routing pass <second_routing.rst>`_
   * - top-route-2
     - ``llc_top``
     - detailed routing, sixth iteration
     -
     -
     -
     - 0
     - 8 (router)
     -
     -
     - `second routing pass <second_routing.rst>`_
   * - top-route-3 (sign-top-3)
     - ``llc_top``
     - GDS, sign-off run without DRC
     - -87.2
     -
     - -78.1 (FF)
     - 0
     - 0 (router)
     -
     - 14,998
     - `third pass <third_pass.rst>`_
   * - flat-top-3
     - all
     - flat timing, SS and FF
     - -182.2
     - -8,440
     - -87.8 (FF)
     -
     -
     -
     -
     - `third pass <third_pass.rst>`_
   * - top-eco-3
     - ``llc_top``
     - ECO, stopped in detailed routing
     - +11.7 (flow)
     -
     - -58.0 (flow)
     -
     -
     -
     -
     - `third pass <third_pass.rst>`_
   * - ts-p3 (sign-ts-p3)
     - ``tag_subbank``
     - GDS after ECO, sign-off run with --only
     - pass
     -
     - pass
     - 0
     - pass
     -
     - 24,500
     - `third pass <third_pass.rst>`_
   * - dp-p3
     - ``data_path``
     - ECO when the pass ended
     - +7.0 (flow, global route)
     -
     - +10.0 (flow)
     -
     -
     -
     -
     - `third pass <third_pass.rst>`_
   * - ts-p4
     - ``tag_subbank``
     - routed, stopped in the ECO (RTL before ``65dd22c``)
     - +22.3 (flow)
     -
     - +3.0 (flow)
     -
     - 0
     -
     - 24,444
     - `fourth pass <fourth_pass.rst>`_
   * - dp-p4 (sign-dp-p4)
     - ``data_path``
     - GDS before the ECO, sign-off run with --only
     - -8.5
     - -24.4
     - +5.1
     -
     - pass
     - 14,893 (die)
     -
     - `fourth pass <fourth_pass.rst>`_
   * - ts-p5 (sign-ts-5)
     - ``tag_subbank``
     - GDS after the ECO, full sign-off run
     - +11.1
     - 0
     - +8.1
     -
     - pass
     - 18,943 (die)
     - 24,415
     - `fifth pass <fifth_pass.rst>`_
   * - dp-p5 (sign-dp-5)
     - ``data_path``
     - GDS after the ECO, full sign-off run
     - -6.0
     - -6.8
     - +7.8
     -
     - pass
     - 14,893 (die)
     -
     - `fifth pass <fifth_pass.rst>`_
   * - llc_top_e (sign-top-5a)
     - ``llc_top``
     - GDS, no ECO, sign-off run with --only
     - -99.3
     - -775.2
     - -85.4 (FF)
     - 0
     - not run
     - 158,608 (die)
     -
     - `fifth pass <fifth_pass.rst>`_
   * - dp-p6a
     - ``data_path``
     - tree, with a 110 ps input hold budget (stopped)
     -
     -
     - -118.0 (flow, after 3,871 hold buffers)
     -
     -
     -
     -
     - `sixth pass <sixth_pass.rst>`_
   * - ts-p6 (sign-ts-6)
     - ``tag_subbank``
     - GDS after the ECO, full sign-off run: SIGNOFF PASS
     - +11.1
     - 0
     - +8.1
     -
     - pass
     - 18,943 (die)
     - 24,415
     - `sixth pass <sixth_pass.rst>`_
   * - dp-p6 (sign-dp-6)
     - ``data_path``
     - GDS after a two-round ECO, full sign-off run
     - +11.2
     - 0
     - +9.3
     -
     - pass
     - 14,893 (die)
     - 48,297
     - `sixth pass <sixth_pass.rst>`_
   * - top-p6 (sign-top-6a)
     - ``llc_top``
     - GDS before its ECO, sign-off run with --only
     - -203.1
     - -6,122
     - -182.5 (FF)
     - 0
     - not run
     - 158,608 (die)
     - 16,219
     - `sixth pass <sixth_pass.rst>`_
   * - flat-top-6
     - slice, flat
     - flat timing of top-p6 with every instance's SPEF
     - -305.0
     - -16,721
     - -182.5 (FF)
     -
     -
     -
     - 162,216
     - `sixth pass <sixth_pass.rst>`_
   * - dp-p7 (sign-dp-7)
     - ``data_path``
     - GDS after a three-round ECO, full sign-off run: SIGNOFF PASS
     - +10.9
     - 0
     - +9.3 (FF)
     - 0
     - pass
     - 14,893 (die)
     - 48,297
     - `seventh pass <seventh_pass.rst>`_
   * - top-p7 (sign-top-7a)
     - ``llc_top``
     - GDS before its ECO, sign-off run with --only
     - -145.8
     - -1,291
     - -61.3 (FF)
     - 0
     - not run
     - 158,608 (die)
     - 16,018
     - `seventh pass <seventh_pass.rst>`_
   * - flat-top-7
     - slice, flat
     - flat timing of top-p7 with every instance's SPEF
     - -127.0
     - -2,153
     - -61.3 (FF)
     -
     -
     -
     - 162,015
     - `seventh pass <seventh_pass.rst>`_
   * - ts-p6 (sign-ts-8)
     - ``tag_subbank``
     - sign-off run of ts-p6's GDS again, for the top's power and levels checks: SIGNOFF PASS
     - +11.1
     - 0
     - +8.1 (FF)
     - 0
     - pass
     - 18,943 (die)
     - 24,415
     - `eighth pass <eighth_pass.rst>`_
   * - eco-top-8 (sign-top-8)
     - ``llc_top``
     - GDS after a two-round ECO on top-p7, full sign-off run: DRC, LVS, IR and levels pass
     - -67.1
     - -727
     - +0.8 (FF)
     - 0
     - pass
     - 158,608 (die)
     - 16,530
     - `eighth pass <eighth_pass.rst>`_
   * - eco-top-9 (sign-top-9)
     - ``llc_top``
     - GDS after a three-round ECO on top-p7, full sign-off run
     - -32.3
     - -131
     - +0.8 (FF)
     - 0
     - pass
     - 158,608 (die)
     - 16,453
     - `eighth pass <eighth_pass.rst>`_
   * - flat-top-9
     - slice, flat
     - flat timing of eco-top-9 with every instance's SPEF
     - -119.2
     - -1,736
     - -0.2 (FF)
     -
     -
     -
     - 162,450
     - `eighth pass <eighth_pass.rst>`_
   * - ts-p7 (sign-ts-10)
     - ``tag_subbank``
     - frozen RTL, GDS after the fixed ECO, sign-off run stopped before the landing
     - +10.0
     - 0
     - +0.4 (FF)
     - 0
     - not run
     - 3,408 + 6,742
     - 24,471
     - `ninth pass <ninth_pass.rst>`_
   * - dp-p7 (sign-dp-8)
     - ``data_path``
     - frozen RTL, GDS after an ECO with in-session extraction, sign-off run stopped before the landing
     - +10.1
     - 0
     - -2.5 (FF)
     - 0
     - not run
     - 7,299 + 1,873
     - 50,170
     - `ninth pass <ninth_pass.rst>`_
   * - top-p9
     - ``llc_top``
     - clock tree on the first ECO's views, stopped at routing
     - +143.9 (flow, placed)
     - 0
     - -16.8 (flow, placed)
     -
     -
     - 158,608 (die)
     -
     - `ninth pass <ninth_pass.rst>`_
   * - ts-p8 (sign-ts-11)
     - ``tag_subbank``
     - frozen RTL, ECO again with endpoint hold cells, full sign-off run: SIGNOFF OPEN (sdc, its pending row)
     - +10.7
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 3,408 + 6,742
     - 24,472
     - `tenth pass <tenth_pass.rst>`_
   * - dp-p8 (sign-dp-9)
     - ``data_path``
     - frozen RTL, ECO again with the fixed extraction and endpoint hold cells, full sign-off run: SIGNOFF PASS
     - +9.3
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 7,299 + 1,873
     - 50,174
     - `tenth pass <tenth_pass.rst>`_
   * - top-p10
     - ``llc_top``
     - frozen RTL, placed and routed on the sub-bank's final views and the data path's views of the ninth pass; detailed routing stalled in its fourth iteration when the session ended
     - +129.1 (flow, placed)
     - 0
     - -16.8 (flow, placed)
     - 0
     - 45 router (iteration 3)
     - 158,608 (die)
     -
     - `tenth pass <tenth_pass.rst>`_
   * - ts-p9 (sign-ts-12)
     - ``tag_subbank``
     - frozen RTL, built again from synthesis on a new machine, full sign-off run: SIGNOFF OPEN (sdc, its pending row)
     - +10.6
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 3,408 + 6,742
     - 24,470
     - `eleventh pass <eleventh_pass.rst>`_
   * - dp-p9 (sign-dp-10a)
     - ``data_path``
     - frozen RTL, built again from synthesis on a new machine, ECO in three rounds; sign-off run of slack, electrical and corners only
     - +6.3
     - 0
     - +3.6 (FF)
     - 0
     -
     - 7,295 + 1,873
     - 50,139
     - `eleventh pass <eleventh_pass.rst>`_
   * - top-p11
     - ``llc_top``
     - frozen RTL, on the sub-bank's final views and the data path's routed views before its ECO; global routing in 38 minutes, then stopped in detailed routing
     - -423.7 (flow, global routes, no repair)
     - -6,861
     - -114.9 (flow, global routes)
     - 0 (after 30 overflow iterations)
     -
     - 158,608 (die)
     -
     - `eleventh pass <eleventh_pass.rst>`_
   * - topb
     - ``llc_top``
     - probe: top-p11's placement with the clock balance at the clock gates first (736 balance buffers in place of 1,447); global routing in 9 minutes
     - -206.0 (flow, global routes, no repair)
     - -2,722
     - -95.2 (flow, global routes)
     - 0 (after 20 overflow iterations)
     -
     - 158,608 (die)
     -
     - `eleventh pass <eleventh_pass.rst>`_
   * - dp-p9 (sign-dp-11)
     - ``data_path``
     - frozen RTL, the eleventh pass's build after its three-round ECO, full sign-off run: SIGNOFF PASS
     - +6.3
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 7,295 + 1,873
     - 50,139
     - `twelfth pass <twelfth_pass.rst>`_
   * - top-p12
     - ``llc_top``
     - frozen RTL, built with make on both partitions' final views; detailed routing with no violation; three-round ECO and GDS; figures from a probe on its final database with the flow's parasitics; not signed off
     - -33.4 (flow, extracted, after the ECO)
     -
     - +9.8 (flow, extracted, FF)
     - 0 (after 24 overflow iterations)
     - 0 router
     - 158,608 (die)
     -
     - `twelfth pass <twelfth_pass.rst>`_
   * - top-p12 (sign-top-10a, sign-top-10b, flat-top-10)
     - ``llc_top``
     - top-p12 read by sign-off's timing checks (slack, clocks and electrical open), its logic, layout and deck checks, and flat timing at SS and FF
     - -33.4 (flat -142.6)
     - -114.7 (flat -1,609.9)
     - +9.8 (FF; flat -14.2)
     - 0
     - 0 (routing check)
     - 158,608 (die)
     - 17,158
     - `thirteenth pass <thirteenth_pass.rst>`_
   * - top-p13
     - ``llc_top``
     - the ECO of top-p12's routed database again, with the partitions' pins held to 320 ps and the top's clock groups aligned on routed wires
     - -96.0 (flow, extracted; flat -133.3)
     -
     - +1.7 (flow; flat -23.2 at SS, -14.9 at FF)
     - 0
     - 0 router
     - 158,608 (die)
     - 17,471
     - `thirteenth pass <thirteenth_pass.rst>`_
   * - ts-p14 (sign-ts-13)
     - ``tag_subbank``
     - RTL of the fourteenth pass (deadline rule), built from synthesis on a new machine, one-round ECO, full sign-off run: SIGNOFF OPEN (sdc, its pending row)
     - +13.1
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 3,731 + 6,742
     - 26,808
     - `fourteenth pass <fourteenth_pass.rst>`_
   * - dp-p14
     - ``data_path``
     - RTL of the fourteenth pass (line buffers), from synthesis; detailed routing stopped after 45 iterations without converging
     - -48.9 (placement, flow)
     - -58.7 (placement, flow)
     - -20.5 (placement, flow)
     - 0
     - 321 router (iteration 45)
     - 7,510 + 1,873 (after the tree)
     - 51,270 (after the tree)
     - `fourteenth pass <fourteenth_pass.rst>`_
   * - dpx (probe)
     - ``data_path``
     - dp-p14's floorplan, global placement with the rows under the link pins capped at 45%; the legalizer's check failed on tap cells under the blockage
     -
     -
     -
     -
     -
     -
     -
     - `fourteenth pass <fourteenth_pass.rst>`_
   * - dp-p14b
     - ``data_path``
     - RTL of the fourteenth pass, the rows under the link pins capped at 45% in global placement; routed, ECO unfinished at the end of the pass
     - -9.9 (flow, extracted, before the ECO)
     -
     - -2.6 (flow, before the ECO)
     - 0
     - 0 router (22 iterations)
     - 7,536 + 1,873
     - 51,587
     - `fourteenth pass <fourteenth_pass.rst>`_
   * - dp-p14b (sign-dp-13)
     - ``data_path``
     - dp-p14b after its ECO, finished in the fifteenth pass (one round of repair, a second that changed nothing), full sign-off run: SIGNOFF PASS
     - +0.2
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 7,551.3 + 1,872.6
     - 51,718
     - `fifteenth pass <fifteenth_pass.rst>`_
   * - top-p15
     - ``llc_top``
     - RTL of the fourteenth pass, from synthesis on both partitions' final views, with the top's SDC holding every pin to 320 ps; detailed routing with no violation after 5 iterations; three-round ECO (its first attempt stopped on a pin without an access point) and GDS
     - -420.9 (flow, extracted, after the second ECO round)
     - -9,284.5 (flow, after the first round)
     - +5.7 (flow, after the second round)
     - 0
     - 0 router
     - 2,813.7 + 93,345.4
     - 16,039
     - `fifteenth pass <fifteenth_pass.rst>`_
   * - top-p15 (sign-top-11, flat-top-12)
     - ``llc_top``
     - top-p15 read by a full sign-off run and by flat timing at SS and FF
     - -429.3 (flat -408.4)
     - -6,029 (flat -5,089.9)
     - -34.4 (FF; flat -6.8 at FF)
     - 0
     - 0 (331 of 1,653 windows)
     - 158,608 (die)
     - 16,039
     - `fifteenth pass <fifteenth_pass.rst>`_
   * - topv (probe)
     - ``llc_top``
     - top-p15's routed database, its ECO with a signal wire estimate of 52 Ohm/um and 0.25 fF/um (``flow/probes/llc_top_eco_wire_rc.tcl``); stopped in its third round
     - -175.3 (flow, extracted, after the first round; -211.4 after the second)
     -
     - +1.8 (flow, after the first round)
     -
     -
     -
     -
     - `fifteenth pass <fifteenth_pass.rst>`_
   * - grtp (probe)
     - ``llc_top``
     - global routing of top-p15's clock-tree database with the flow's router arguments, with ``-resistance_aware`` and with ``-critical_nets_percentage 30`` as well (``flow/probes/llc_top_grt_layers.tcl``)
     - -702.3 / -31.3 / -14.1 (flow, global-route parasitics)
     - -20,223.4 / -97.9 / -31.1 (flow)
     -
     - 0
     -
     -
     -
     - `sixteenth pass <sixteenth_pass.rst>`_
   * - top-p16
     - ``llc_top``
     - top-p15's synthesis, placement and tree, routed again with the router's resistance cost on the worst 30% of nets by slack; three-round ECO that gives repair the north-edge scan feedthroughs and times the partitions' arcs early at 0.84 for hold; GDS and views
     - -82.6 (flow, extracted, before the ECO; -65.9 after its second round)
     -
     - +0.7 (flow, after the second round)
     - 0
     - 0 router
     - 2,786.2 + 93,345.4
     - 15,850
     - `sixteenth pass <sixteenth_pass.rst>`_
   * - top-p16 (sign-top-12, flat-top-13)
     - ``llc_top``
     - top-p16 read by a full sign-off run and by flat timing at SS and FF
     - -35.1 (flat -50.8)
     - -58.4
     - -0.4 (FF; flat +3.8 at FF)
     - 0
     - 0 (331 of 1,653 windows)
     - 158,608 (die)
     - 15,850
     - `sixteenth pass <sixteenth_pass.rst>`_
   * - topw (probe)
     - ``llc_top``
     - top-p16's routed database, its ECO with global-route adjustments of 0.7 on M2 and 0.5 on M3 for the incremental routes; stopped in its second round
     - -83.9 (flow, extracted, after the first round)
     -
     - -1.3 (flow, after the first round)
     -
     -
     -
     -
     - `sixteenth pass <sixteenth_pass.rst>`_
   * - ts-p14 (sign-ts-14)
     - ``tag_subbank``
     - ts-p14 read again by a full sign-off run, without ``--record``: SIGNOFF OPEN (sdc, its pending row); figures as sign-ts-13 but the mutant score (93.3%)
     - +13.1
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 3,731 + 6,742
     - 26,808
     - `seventeenth pass <seventeenth_pass.rst>`_
   * - dp-p14b (sign-dp-14)
     - ``data_path``
     - dp-p14b read again by a full sign-off run, without ``--record``: SIGNOFF PASS; figures as sign-dp-13
     - +0.2
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 7,551.3 + 1,872.6
     - 51,718
     - `seventeenth pass <seventeenth_pass.rst>`_
   * - mp1 (probe)
     - ``llc_top``
     - top-p15's global placement; the last three cells ahead of each ``mrsp_flit`` register moved onto it, buffers counted as cells; placement, tree, global route
     - -18.1 (flow, global-route parasitics; +33.2 after placement, -20.5 after the tree)
     -
     -
     - 0
     -
     -
     -
     - `seventeenth pass <seventeenth_pass.rst>`_
   * - mp2 (probe)
     - ``llc_top``
     - as mp1, buffers passed and the placer's buffers ahead of the moved cells removed (313 cells, 102 buffers)
     - -57.8 (flow, global-route parasitics; +75.5 after placement, -8.2 after the tree)
     -
     - -5.7 (flow)
     - 0
     -
     -
     -
     - `seventeenth pass <seventeenth_pass.rst>`_
   * - mp3 (probe)
     - ``llc_top``
     - as mp2, the walk ending after the cell that reads a partition's output (378 cells, 115 buffers); stopped in global routing
     - +8.6 (flow, after the tree; +122.9 after placement)
     -
     -
     - overflow after 30 rounds
     -
     -
     -
     - `seventeenth pass <seventeenth_pass.rst>`_
   * - p17g (probe)
     - ``llc_top``
     - global routing of top-p17's clock-tree database with the flow's router arguments (``flow/probes/llc_top_grt_layers.tcl``)
     - -24.2 (flow, global-route parasitics)
     - -40.2 (flow)
     - -9.8 (flow)
     - 0
     -
     -
     -
     - `seventeenth pass <seventeenth_pass.rst>`_
   * - top-p17
     - ``llc_top``
     - top-p15's synthesis and floorplan, placed again with the response merge's gating and OR tree moved with their ``mrsp_flit`` registers below the band east of the data path (``merge_place.tcl``); tree, routing, three-round ECO with port delay cells below 10 ps of hold; GDS
     - -41.6 (flow, extracted, before the ECO; +4.4 after its second round)
     -
     - +6.4 (flow, after the second round)
     - 0
     - 0 router
     - 2,928.4 + 93,345.4
     - 16,775
     - `seventeenth pass <seventeenth_pass.rst>`_
   * - top-p17 (sign-top-13, flat-top-14)
     - ``llc_top``
     - top-p17 read by a full sign-off run and by flat timing at SS and FF
     - +14.1 (flat -49.0)
     - 0 (flat -129.8)
     - +10.1 (FF; flat +10.0 at FF)
     - 0
     - 0 (331 of 1,653 windows)
     - 158,608 (die)
     - 16,775
     - `seventeenth pass <seventeenth_pass.rst>`_
   * - pd1 (probe)
     - ``llc_top``
     - top-p17 at the start of its third ECO round: the four slew misses' nets, and ``scan_out[26]``'s port buffer replaced by stronger ones (``flow/probes/llc_top_port_drive.tcl``)
     -
     -
     -
     -
     -
     -
     -
     - `eighteenth pass <eighteenth_pass.rst>`_
   * - qh1 (probe)
     - ``llc_top``
     - top-p17's final database: hold of the paths from and into the response merge's source queue entries (``flow/probes/llc_top_queue_hold.tcl``)
     -
     -
     - +10.5 (FF, from the queue entries)
     -
     -
     -
     -
     - `eighteenth pass <eighteenth_pass.rst>`_
   * - eco-p18a (probe)
     - ``llc_top``
     - top-p17's routed database, ECO with slew repeaters at the repair's 20% margin (131 in the first round); stopped in its third round
     - -15.2 (flow, extracted, at the start of the third round)
     -
     - +6.8 (flow)
     -
     -
     -
     -
     - `eighteenth pass <eighteenth_pass.rst>`_
   * - top-p18
     - ``llc_top``
     - top-p17's routed database, three-round ECO with slew repeaters within 5% of the limit (25 in the first round, one in the second) and port buffers sized on their ports' slew; ended after two rounds by its stop test; GDS
     - 0.0 (flow, extracted, at the start of the third round)
     -
     - +6.1 (flow)
     - 0
     - 0 router
     - 2,929.1 + 93,345.4
     - 16,780
     - `eighteenth pass <eighteenth_pass.rst>`_
   * - top-p18 (sign-top-14, sign-top-15, flat-top-15)
     - ``llc_top``
     - top-p18 read by two full sign-off runs and by flat timing at SS and FF
     - +0.04 (flat -48.0)
     - 0 (flat -121.5)
     - +9.9 (FF; flat +9.9 at FF)
     - 0
     - 0 (331 of 1,653 windows)
     - 158,608 (die)
     - 16,780
     - `eighteenth pass <eighteenth_pass.rst>`_
   * - top-p19
     - ``llc_top``
     - top-p17's routed database, the ECO of top-p18 with the data path's clock lead on the top's registers at 35 ps in place of 50 (one balance buffer, 23.3 ps, ahead of the data path); three rounds; GDS
     - +10.7 (flow, extracted, at the start of the third round)
     -
     - +2.9 (flow)
     - 0
     - 0 router
     - 2,929.4 + 93,345.4
     - 16,781
     - `eighteenth pass <eighteenth_pass.rst>`_
   * - top-p19 (sign-top-16, flat-top-16)
     - ``llc_top``
     - top-p19 read by a full sign-off run and by flat timing at SS and FF
     - +9.9 (flat -48.3)
     - 0 (flat -126.3)
     - +10.1 (FF; flat +10.0 at FF)
     - 0
     - 0 (331 of 1,653 windows)
     - 158,608 (die)
     - 16,781
     - `eighteenth pass <eighteenth_pass.rst>`_

The worst placed paths of each level are in `the path excerpts <place_paths.rst>`_.
Figures marked (flow) are the flow's own timing with estimated parasitics;
the others are the sign-off tool's at SS with extracted parasitics.
``runs/signoff.csv`` holds the figures of the recorded sign-off runs.
