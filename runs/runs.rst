Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner with 5% OCV and 28 ps setup uncertainty, in ps, for core_clk unless the row says otherwise. Hold is the worst hold slack at the fast corner. Overflow is the global router's, and DRC is the router's violation count. Area is the standard-cell area in um2 without taps. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - port-place-1
     - wlp_port
     - 18f66b3
     - detailed placement, ideal clocks
     - +37.7
     - 0
     - -
     - -
     - -
     - 3400.5
     - ``port_place_1.rst``
   * - port-signoff-1
     - wlp_port
     - d4f7d1b
     - GDS, whole sign-off run
     - +41.6
     - 0
     - +5.9
     - 0
     - 0
     - 3687.6
     - ``port_signoff_1.rst``
   * - top-place-1
     - wlp_top
     - d4f7d1b
     - detailed placement, ideal clocks
     - -23.2
     - -66.9
     - -
     - -
     - -
     - 4607
     - ``top_place_1.rst``
   * - port-signoff-2
     - wlp_port
     - 12e7e42
     - GDS, whole sign-off run, OPEN on record only
     - +38.6
     - 0
     - +7.6
     - 0
     - 0
     - 3645.3
     - ``port_signoff_2.rst``
   * - top-place-2
     - wlp_top
     - 12e7e42
     - detailed placement, ideal clocks
     - -23.5
     - -361.2
     - -
     - -
     - -
     - 4617
     - ``top_place_2.rst``
   * - port-record
     - wlp_port
     - 12e7e42
     - whole sign-off run with --record on the port-signoff-2 database
     - +38.6
     - 0
     - +7.6
     - 0
     - 0
     - 3645.3
     - ``port_signoff_2.rst``
   * - port-signoff-3
     - wlp_port
     - b543450
     - whole sign-off run, SIGNOFF PASS
     - +38.6
     - 0
     - +7.6
     - 0
     - 0
     - 3645.3
     - ``port_signoff_3.rst``
   * - top-cts-1
     - wlp_top
     - b543450
     - clock tree and repair; global route did not converge
     - -66.4
     - -131.2
     - +3.7
     - -
     - -
     - -
     - ``top_cts_1.rst``
   * - top-route-1
     - wlp_top
     - b3c940a
     - global route without overflow, band widened
     - -58.7
     - -132.1
     - -145.8
     - 0
     - 6357 after two repair passes, not converged
     - -
     - ``top_route_1.rst``
   * - top-route-2
     - wlp_top
     - 00f2499
     - detailed route of top-route-1 again, with violation reports; stopped in its fourth pass
     - -58.7
     - -132.1
     - -145.8
     - 0
     - 7295 after the first repair pass, over half in four tiles of the ready queue
     - -
     - ``top_route_2.rst``
   * - top-route-3
     - wlp_top
     - 2d90c18
     - placement at density 0.45 to GDS, detailed route capped at four passes
     - -224.8
     - -1548.6
     - -74.0
     - 0
     - 1155 after the fourth pass
     - -
     - ``top_route_3.rst``
   * - top-signoff-1
     - wlp_top
     - 15e7e45
     - whole sign-off run, both modes, every corner; SIGNOFF FAIL
     - -173.9
     - -3032
     - -135.4
     - 0
     - 1155 (router), 14 deck rules on 157 of 782 windows
     - 5114.5
     - ``top_signoff_1.rst``
   * - port-hold-1
     - wlp_port
     - 110e771
     - batch inputs counted from the pin, to GDS, whole sign-off run; FAIL on record only
     - +6.8
     - 0
     - +4.9
     - 0
     - 0
     - 3694.3
     - ``port_hold_1.rst``
   * - top-signoff-2
     - both
     - 527271f
     - make signoff from a clean checkout: partition SIGNOFF PASS; top stopped in global route with overflow
     - -98.9
     - -89322
     - +10.0
     - not cleared
     - -
     - -
     - ``top_signoff_2.rst``
   * - top-route-4
     - wlp_top
     - 0c52c2e
     - clock tree and repair; global route not cleared in 30 rounds
     - -106.9
     - -96998
     - +10.0
     - not cleared
     - -
     - -
     - ``top_route_4.rst``
   * - top-cts-2
     - wlp_top
     - 624f2a9
     - clock tree and repair; five-round global route, 31 overflows
     - -40.4
     - -7810
     - +9.7
     - 31 after five rounds
     - -
     - -
     - ``top_cts_2.rst``
   * - top-signoff-3
     - both
     - cfde3b2
     - partition: whole sign-off, SIGNOFF PASS; top: global route cleared, then stopped in its incremental route (GRT-0116)
     - -22.1
     - -1415
     - +9.2
     - 0 after ten extra rounds
     - -
     - -
     - ``top_signoff_3.rst``
   * - top-signoff-4
     - both
     - bfae0a8
     - partition: whole sign-off, SIGNOFF PASS; top: routed with 2,726 violations left, GDS, whole sign-off, SIGNOFF FAIL (21 checks pass)
     - -37.9
     - -924
     - -87.8
     - 0
     - 2,726
     - -
     - ``top_signoff_4.rst``
   * - top-signoff-5
     - both
     - cce4f43
     - partition: whole sign-off, SIGNOFF PASS; top: wider band at placement density 0.40, shift-mode step after the tree, routed with 817 violations left after six passes, GDS, whole sign-off, SIGNOFF FAIL (21 checks pass)
     - -81.9
     - -3,990
     - -12.8
     - 0
     - 817
     - 5,029.5
     - ``top_signoff_5.rst``
   * - top-band-1
     - wlp_top
     - 0a4a77a
     - band at 52% (38.88 um), ready-queue region and bank slices, placed and routed globally without a tree
     - -
     - -
     - -
     - 8,620
     - -
     - -
     - ``top_band_1.rst``
   * - top-band-2
     - wlp_top
     - f8154e0
     - band at 46% (43.47 um) under the area ceiling, core_clk trunk; tree built, global route after the tree stopped unconverged
     - -165.8
     - -39,816
     - -
     - 63,411
     - -
     - -
     - ``top_band_2.rst``
   * - top-band-3
     - wlp_top
     - bf4de84
     - placement of top-band-2, tree again without double spacing below the trunk; global route after the tree at 521 overflows after 25 rounds
     - -165.8
     - -39,816
     - -
     - 521
     - -
     - -
     - ``top_band_3.rst``
   * - top-signoff-6
     - both
     - f6ab4ef
     - partition at its new outline built three times and signed off, SIGNOFF FAIL on slew at one net only; top placed and its tree built (runs top-band-2, top-band-3)
     - +6.9
     - 0
     - +9.1
     - -
     - 0
     - 3,710.8
     - ``top_signoff_6.rst``
   * - top-band-4
     - wlp_top
     - 2552a26 and a trial script
     - slot pool packed after global placement, at the median of its connections (inside the ready queue's region); tree and its repair; global route stopped after 16 rounds
     - -25.0
     - -7,907
     - -
     - 2,897 after 15 rounds
     - -
     - -
     - ``top_band_4.rst``
   * - port-eco-1
     - wlp_port
     - be121f2
     - routed ECO stage on the third build of top-signoff-6, GDS, whole sign-off run, SIGNOFF PASS
     - +6.9
     - 0
     - +9.1
     - 0
     - 0
     - 3,711.1
     - ``port_eco_1.rst``
   * - top-band-5
     - wlp_top
     - 2d18cc6
     - slot pool packed west of the ready queue, launch registers clocked 31.6 ps late; tree and its repair; global route after the tree at 284 overflows after 60 rounds; its repair at global route not finished
     - 0.0
     - 0
     - -
     - 284
     - -
     - -
     - ``top_band_5.rst``
   * - top-band-6
     - wlp_top
     - 9b6fbec
     - run top-band-5's tree; global route stage with M6 over the partitions counted in full (21 overflows) and its design and timing repair; detailed route, 18,702 violations after six passes, most in pair 0's pin channel; finish without the ECO stage; sign-off's layout and timing groups
     - -78.9
     - -10,460 (all endpoints)
     - -20.4
     - 21
     - 18,702
     - -
     - ``top_band_6.rst``
   * - top-band-7
     - wlp_top
     - fa53d05
     - top-band-6's floorplan from global placement, bank slices and entry clock cells spread over the band's height; global route stage (no overflow); detailed route, 5,831 violations after six passes, most in the ready queue's region; routed ECO stage stopped in its incremental global route; finish without it; sign-off's layout and timing groups, own clock-tree check passes
     - -44.7
     - -4,556 (all endpoints)
     - -10.2
     - 0
     - 5,831
     - -
     - ``top_band_7.rst``
   * - port-eco-2
     - wlp_port
     - e65996e
     - the changed routed ECO stage on run port-eco-1's route, GDS, whole sign-off run, SIGNOFF PASS
     - +6.9
     - 0
     - +9.1
     - 0
     - 0
     - 3,711.1
     - ``port_eco_2.rst``
   * - top-eco-1
     - wlp_top
     - eba4d2f
     - routed ECO stage on run top-band-7's route with a limit of 500 router violations: repairs, one route of the changed cells' 1,186 nets, 7,083 in the router's check against 6,392; a second round stopped
     - -
     - -
     - -
     - -
     - 7,083
     - -
     - ``top_eco_1.rst``
   * - top-queue-1
     - wlp_top
     - 02e57fe
     - ready queue's registers rearranged on run top-band-7's global placement, as an array and by tiles, judged by half-perimeter: not taken
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_queue_1.rst``
   * - release-1.0
     - both
     - eba4d2f
     - ``make signoff`` from a clean checkout with an empty build folder, then ``signoff run --release`` on each level: wlp_port SIGNOFF PASS (both runs); wlp_top SIGNOFF FAIL, detailed route 7,332 violations, routed ECO stage routed its changed cells' nets among held wiring and lost setup (-58.6 to -185.5 ps)
     - -185.5
     - -106,600 (1,276 endpoints)
     - +0.008
     - 0
     - 7,332
     - 5,231.5
     - ``release_1_0.rst``
   * - top-queue-2
     - wlp_top
     - f29416b (main 53f063c)
     - read mux in groups of eight entries: synthesis, placement, tree, global route (no overflow, 18% less wire), detailed route on 4 threads (701 violations after six passes), ECO stage left it as routed, finish, whole sign-off: SIGNOFF FAIL, 705 routing violations, 66 LVS shorts, slews pass
     - -64.7
     - -4,100 (264 endpoints)
     - -8.1 (shift, SS)
     - 0
     - 701
     - 5,062.6
     - ``top_queue_2.rst``
   * - top-pins-1
     - wlp_top
     - d913921
     - west pins off the rails, slot pool at 0.32, shift hold to 30 ps, sixteen router passes: global route (no overflow, -28.3 ps), detailed route on 8 threads (202 violations), routed extraction in the ECO stage (-81.7 ps); the stage's own route was stopped after one round (909 violations on its nets)
     - -81.7
     - -
     - -9.5
     - 0
     - 202
     - -
     - ``top_pins_1.rst``
   * - top-pins-2
     - wlp_top
     - ae9fb2a
     - the trunk's rule on M6 and M7, record-batch pins 0.1 um from the M5 straps (and a setup margin of 50 ps, not taken): global route (no overflow, -60.4 ps), detailed route on 4 threads (344 violations: 276 at pair 0's channel ends, 68 at the south strip's strap ends, none on the trunk)
     - -60.4 (global route)
     - -
     - -
     - 0
     - 344
     - -
     - ``top_pins_2.rst``
   * - top-pins-3
     - wlp_top
     - ae9fb2a and a trial change
     - bank slices spread over the SRAMs' height: global route (no overflow, -77.0 ps); small relief at pair 0's channel ends, not taken
     - -77.0 (global route)
     - -
     - -
     - 0
     - -
     - -
     - ``top_pins_3.rst``
   * - main-signoff-1
     - both
     - d913921
     - ``make signoff`` from a clean checkout: partition SIGNOFF PASS (28 groups); top routed (250 router violations after sixteen passes), ECO stage left it as routed, top sign-off run beside: SIGNOFF FAIL, 25 groups passed, 240 routing violations, 9 LVS shorts, 7 of 10 DRC items on the trunk's widths
     - -58.9
     - -9,407 (543 endpoints)
     - -15.0 (shift, SS)
     - 0
     - 250
     - 5,316.5
     - ``main_signoff_1.rst``
   * - shift-gated-4
     - wlp_top
     - 1e332f2 (shift step) on run main-signoff-1's tree
     - shift step only: functional inputs and SRAM pins repaired to 10 ps, scan inputs to 30 ps, gated registers timed; setup at the launch registers after the step -13.6 ps (-64.8 ps with the old step)
     - -13.6 (launch registers, placement)
     - -
     - -
     - -
     - -
     - -
     - ``top_cut_1.rst``
   * - top-phase-1
     - wlp_top
     - efee93a
     - M6 pairs' phase at 1.6 um: global placement stopped on GPL-0305
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_cut_1.rst``
   * - top-phase-2
     - wlp_top
     - efee93a and a trial change
     - and the queue's region at 0.55: global placement stopped on GPL-0305
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_cut_1.rst``
   * - top-phase-3
     - wlp_top
     - 7dfc64e
     - one timing-driven round: placer back to its snapshot at 25% overflow, the tree's repair from -217.3 ps; not taken
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_cut_1.rst``
   * - top-cut-1
     - wlp_top
     - 88f4b98
     - launch offset 52 ps (built 61.7 ps): hold at FF from launch_ready -15.9 ps, the shift step's buffers took setup there to -100.1 ps; offset back to 35 ps
     - -152.2 (global route start)
     - -
     - -15.9 (placement)
     - -
     - -
     - -
     - ``top_cut_1.rst``
   * - top-cut-2
     - wlp_top
     - fb552d4
     - trunk routed wide on M6 and M7 only: the router ran it on M4 and M5 at minimum width
     - -55.9 (global route)
     - -
     - -
     - 0
     - -
     - -
     - ``top_cut_1.rst``
   * - top-cut-3
     - wlp_top
     - 08a9b4f
     - trunk rule of 0.12/0.16 um from the tree on: register mean 437 ps against 398 ps; not taken
     - -65.3 (global route)
     - -
     - -
     - -
     - -
     - -
     - ``top_cut_1.rst``
   * - top-cut-4
     - wlp_top
     - 673a6c3
     - doubled trunk rule for the tree, 0.12/0.16 um routed, shift step of shift-gated-4: no overflow, repair to -11.8 ps; taken
     - -11.8 (global route)
     - -546 (endpoints)
     - -
     - 0
     - -
     - -
     - ``top_cut_1.rst``
   * - main-signoff-2
     - both
     - 673a6c3 (partition from 88f4b98 on, see record)
     - ``make signoff`` in a clean clone, the top from the tree on started again at 673a6c3: partition SIGNOFF PASS (28 groups); top SIGNOFF FAIL, 24 groups passed, 20 routing violations, 1 LVS short, 3 of 6 DRC items (die-edge via stacks, trunk taps, pair 0's channel)
     - -108.7
     - -41,490 (1,192 endpoints)
     - -39.1 (func, FF); -46.4 (shift, FF)
     - 0
     - 20
     - 5,297.1
     - ``main_signoff_2.rst``
   * - gp-keep-1, gp-keep-5, gp-keep-0, gp-notd
     - wlp_top
     - 9459a5a to 6c60ffc
     - global placement of the same netlist with each timing-driven round keeping its repair (GPL-0305), the first round re-weighting only (reverts to its snapshot at 18.8% overflow; taken as commit 6c60ffc), neither round keeping it (24.8%), no timing-driven rounds (24.7%)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``main_signoff_3.rst``
   * - main-signoff-3
     - both
     - 6c60ffc (the partition from 9459a5a, see record)
     - ``make signoff`` in a clean clone, started again after GPL-0305 in the first start: partition SIGNOFF PASS (28 groups); top SIGNOFF FAIL, 23 groups passed, 7 routing violations, 1 LVS short, 2 DRC rule items at one bend of the clock trunk, clock port skew 50.3 ps and clock-pin slew 69.1 ps at TT; stopped while writing the views
     - -87.2
     - -32,840 (1,218 endpoints)
     - -9.2 (func and shift, FF)
     - 0
     - 7
     - 5,408.6
     - ``main_signoff_3.rst``
   * - ms3-eco-1 to ms3-eco-5
     - wlp_top
     - 10a18e2 to b92e2e2
     - routed ECO trials on run main-signoff-3's routed database: port unbuffering, clock driver sizing and hold repair, with and without slew and threshold-voltage repair; none taken (the unbuffered ports routed clean but fail sign-off's port_buffers)
     - -87.2 (as routed)
     - -
     - -9.2 (as routed)
     - -
     - 398, 24, 3, 7 and 0 on the routed nets
     - -
     - ``main_signoff_3.rst``
