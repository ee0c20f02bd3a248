Global route stage on the congested top, and the first detailed route of the revised top
=========================================================================================

This run takes the tree database of run top-band-5 (commit 2d18cc6, slot pool west of the ready queue, launch registers clocked late) through the global route stage and on to detailed routing. The stage of run top-band-5 had not finished: its 60 rounds took 2 h 20 min to 284 overflows, and the design repair after them was still running after 45 minutes.

Global route stage
------------------

The layer reserve tried on run top-band-5's tree (10% of M2, 15% of M3 and M5, 5% of M4, 1% of M6, 10% of M7) is now the flow's (``flow/wlp_top/fastroute.tcl``, commit 56c3192), with ten rounds a pass. In this run the main route took 19 to 23 minutes to 718 overflows, each of the three times that the stage was run on the tree (the trial of run top-band-5 had 773)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              443697        201417           45.40%             3 /  0 / 70
    M3              552648        215843           39.06%             0 /  2 / 10
    M4              483707        231376           47.83%             3 /  0 / 231
    M5              445061        123633           27.78%             1 /  2 /  9
    M6              787983        216177           27.43%             5 /  0 / 390
    M7             1621620         63620            3.92%             1 /  1 /  8
    Total          4334716       1052066           24.27%            13 /  5 / 718

In the congestion reports of the trial stage with the same reserve, 749 of the 773 overflows are horizontal, 579 of them at x 180 to 240 um, over the west half of the SRAM block, and 92 at x 120 to 140 um, over the ready queue. Over the SRAMs the router counts a capacity of 8 tracks in a 0.57 um cell, on M6 alone, and the nets at the overflowing cells are mostly the banks' read data on their way east to the launch registers, as the plan expected. M7 carries 3.9% of its capacity, so the through-traffic that does not fit on M6 over the block is not being taken north or south onto M6 over the partitions.

Three things in the platform's stage did not serve a route that is allowed to end with congestion:

- The incremental routes after the stage's repairs are called without ``-allow_congestion``, so they stop on the overflow that the main route left (GRT-0116). ``flow/wlp_top/global_route_pre.tcl`` now passes the flag to them.
- The design repair on global-route parasitics found 200 slew violations and took 308 s, but the incremental route that follows it re-routes through the congested rounds, and was still running after 56 minutes, against 19 to 23 for the main route. For the next attempt the stage skipped its repairs (``SKIP_INCREMENTAL_REPAIR``, commit d83666f); they were put back once the route was no longer congested (below).
- The antenna repair drops the global routes when the route ends with congestion, and the stage's parasitic estimate after it then fails (EST-0005). The same three calls on the partition's tree fail only when its route is made to overflow with an 85% reserve. The stage found no antenna violation on this top, and it now skips the repair (``SKIP_ANTENNA_REPAIR``); the detailed route stage has its own.

Supply straps over the SRAM block (trial)
-----------------------------------------

The M6 supply straps take 20% of M6 in the router's count. To see what they cost the route, the M6 strap pairs over the SRAM block (12 straps, 6 pairs, with their 336 vias to M5 and M7) were cut out of the tree database between 0.5 um inside the block's ends, and the main route was run again (two threads):

=============================================== =========== =========== ===========
M6 straps over the SRAM block                   round 5     end         M6 at end
=============================================== =========== =========== ===========
all (the flow's grid)                           1,729       718         390
every other pair                                1,486       620         371
none                                            1,193       444         261
=============================================== =========== =========== ===========

A static IR analysis of the same databases (OpenROAD's ``analyze_power_grid`` with the sources on the M7 straps, each SRAM at 1.8 mW and the cells at the tool's default activity, an estimate on the SRAM's typical-only view) puts the worst drop at bank 3's SRAM on both layouts: 1.20% on VDD and 1.25% on VSS with the flow's grid, and 8.74% and 8.91% with no M6 strap over the block, where the SRAMs draw through the M5 straps alone to the M6 straps beyond the block. The straps over the SRAMs stay, and no strap was cut in the flow.

M6 over the partitions
----------------------

The congestion map of the tree with this reserve (``runs/pictures/top_band_6_congestion.png``, five rounds, 1,487 overflows, M6 883) showed M6 over the partitions at a median of 66.7% of its capacity even far from the band, where the top has no wiring but the supply straps. The router's resource table gave the reason. With no layer reserve, M6 has 984,372 track edges on this top against 1,808,237 with the partitions taken out of the database, while M7, of the same pitch, has 1,835,730 in both. Each partition takes 102,950 of M6's track edges, about half of those over it, although its abstract has nothing on M6: an M5 obstruction of the partition's outline put in its place takes nothing from M6, the partition's supply pins are not the cause, and with the partition master's type set from BLOCK to CORE the router counts M6 over it in full while it still blocks M1 to M5. The router thus halves the layer above a macro's last blocked layer. The detailed router sees those tracks free but for the straps, and the plan routes the through-traffic that M6 over the SRAM block cannot take on M6 over the partitions, so the global route could not find the plan's detour.

``flow/wlp_top/global_route_pre.tcl`` now types the partition master CORE for the main route only and types it BLOCK again as soon as the route is built, so that nothing after it and no database sees the change; it stops the stage if the type is not restored. On the same tree the main route then took 3 min 24 s to 21 overflows, 20 of them horizontal at x 180 to 200 um, y 90 to 110 um (pair 0's channel)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              444841        183353           41.22%             0 /  0 /  0
    M4              487767        208375           42.72%             1 /  0 /  8
    M5              452357        114899           25.40%             1 /  0 /  1
    M6             1585705        266406           16.80%             2 /  0 / 12
    M7             1621620         79353            4.89%             0 /  0 /  0
    Total          5156431       1057131           20.50%             4 /  0 / 21

With the route uncongested, the stage's repairs were put back. The design repair found 128 slew violations and inserted 187 buffers (167 s), and its incremental route took 6 s. The timing repair on global-route parasitics found 948 endpoints short of the 20 ps setup margin, mostly ``u_launcher.launch_index`` and ``launch_count``, and ended with the worst at +0.8 ps inside the margin after resizing 335 instances, then inserted 75 hold buffers (828 s). The stage took 21 minutes in all.

The first detailed route, on the stage's database with 718 overflows, stood at 83,194 violations after its first pass, 63,855 after its second and 63,779 after its third, and was stopped there.

Detailed route
--------------

The detailed route (``make route-top NUM_CORES=14``, six passes) started from the stage's database with 21 overflows. Its count after each pass, against run top-signoff-5 on the previous floorplan:

=========== ============== ==============
Pass        top-band-6     top-signoff-5
=========== ============== ==============
0           48,964         20,835
1           30,846         5,588
2           29,840         4,595
3           21,615         1,440
4           19,647         967
5           18,702         817
=========== ============== ==============

The passes took 13 to about 30 minutes each, 2 hours 37 minutes in all (9,396 s); the last two shared the machine with a CI run. The router falls more slowly than on the previous floorplan, whose band was 58.6 um tall at 35.7% against 46% here. The 18,702 violations left (``5_route_drc.rpt``, binned with ``scripts/drc_tiles.py``) gather in bank 0's side of pair 0's pin channel and under the block's south edge, in pair 1's channel, and in the ready queue's region; 739 of them involve VDD or VSS. They are end-of-line keep-outs, shorts and spacing on M2 to M5, the layers of the SRAM pins, the slices and the hold buffers in the channels::

    18702 violations
    tile x   180-  190 y   100-  110: 5353
    tile x   180-  190 y    90-  100: 3503
    tile x   210-  220 y    90-  100: 2052
    tile x   120-  130 y   110-  120: 1521
    tile x   180-  190 y   110-  120: 1452
    tile x   130-  140 y   110-  120: 808
    tile x   190-  200 y    90-  100: 726
    Lef58EolKeepOut on M4: 2670
    Lef58EolKeepOut on M3: 1979
    Short on M2: 1930
    Lef58EolKeepOut on M2: 1761
    Short on M3: 1613
    Short on M4: 1175
    Lef58EolKeepOut on M5: 1110

The global route left 20 of its 21 overflows in the same place, x 180 to 200 um and y 90 to 110 um. Pair 0's channel holds both banks' pins, the slices of banks 0 and 1 and the hold buffers on their inputs, and is the first channel that the beat, the fill selects and the slot numbers for all four pairs pass on their way east from the arbiter; the ready queue is still placed at a density of 0.60. The next floorplan is judged on the density in those two places. The routed ECO stage was not run on this route, whose violations are not the last few that it is meant for.

The routed top's GDS, with the partitions' layouts inside, is ``runs/pictures/top_band_6_layers.png`` (``scripts/gds_picture.py``, M1 to M6, M6 in cyan on top). The M6 wiring leaves the band over the partitions of the three eastern columns, north and south, most widely over the middle two, as the plan intended for the through-traffic that M6 over the SRAM block cannot take.

Finish and sign-off's layout and timing groups
----------------------------------------------

The finish and GDS ran on the router's database as it stood (``5_3_fillcell.odb`` copied to ``5_route.odb``), without the routed ECO stage. Sign-off was run on its layout and timing groups only (``signoff run signoff/wlp_top.toml --only layout,timing -j 14``, its own output folder), not on its function, logic and deck groups:

- placement, grid, macros, parasitics, corners and power pass; antenna is not applicable (the kit has no antenna rules).
- IR drop: 0.80% on VDD and 0.84% on VSS, against 1.9% for the top, with every row strapped (estimates: each SRAM at 1.8 mW, typical-only view). The row that the pending list held for VSS (3.13% in run top-signoff-5) was removed, as sign-off asked.
- routing: 4 of 43 items pass; the router's violations, with cut shorts on V2 to V6 in pair 0's channel and the ready queue's region.
- setup at SS: -78.9 ps, ``u_context.c_select[9]`` to bank 1's SRAM ``wdata_in[33]``, a path through pair 0's channel; 574 of 17,299 endpoints miss, by 10.46 ns in all.
- hold at FF: -20.4 ps, ``u_axi_regs.batch_age[7]`` to ``u_axi_regs.ctl_batch_age[7]``, 25 endpoints.
- slew: 204 pins over 320 ps at SS in both modes (137 at TT, 143 at FF), worst ``_41571_/A2`` at 457.8 ps; the stage's design repair ran on global-route parasitics and the routed ECO stage was not run.
- clocks: 11 of 13 items pass. Port skew is within its limits (core_clk 41.5 ps at SS against 47 ps, ``scan_clk`` 44.6 ps at FF against 500 ps). Clock-pin slew at TT fails in both modes: 111.15 ps at a ready queue entry register's clock pin, 642 of 6,787 pins over 60 ps.
- sdc, constrained and exceptions pass.

The verdict is SIGNOFF FAIL (9 groups passed; ir failed only on the removed pending row; routing, slack, clocks and electrical open), on a partial run that is not a sign-off. The audit of the timing groups took 38 minutes of the run's 40.
