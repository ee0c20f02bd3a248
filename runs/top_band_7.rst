Slices and entry clock cells spread over the band, and the routed revised top
===========================================================================

This run takes the revised top's floorplan of run top-band-6 (commit 9b6fbec) again from global placement, with two placement changes and a wider routed ECO stage (commit fa53d05), through detailed routing, the ECO stage, the finish and sign-off.

What run top-band-6 left
------------------------

Its detailed route left 18,702 violations after six passes, most of them in pair 0's pin channel (x 184 to 192 um, y 92 to 114 um: over 600 in some 2 um tiles), in pair 1's channel below the SRAM block (x 212 to 218 um, y 90 to 96 um) and in the ready queue's region (x 120 to 140 um, y 106 to 116 um). The cell area in 2 um rows across each place, read from its global route database (``5_1_grt.odb``) by an OpenROAD script, gave the cause:

- Pair 0's channel (x 183.7 to 192.3 um): 60 to 74% of the area from y 92 to 118 um, the slices' lane muxes (OA33, OAI22, OA222) and their buffers, but 13 to 34% from y 120 um to the band's top. Pair 1's channel: 73 to 77% from y 90 to 96 um, 28 to 54% above. The slice move in ``flow/wlp_top/bank_slices.tcl`` spread the cells over the channel's width but kept the height where global placement had left them, and global placement had left them in a cluster.
- The ready queue: 73 to 85% from y 106 to 116 um at x 120 to 140 um, 49 to 68% elsewhere; the extra cells were the entry clock gates (ICGx2) and their leaf buffers (BUFx8). Each entry's 33 registers stand across the whole queue (x 98 to 173 um, y 91 to 133 um for entry 0), so the tree builder put each leaf at the centre of its half of them, and every gate between its two leaves: all 128 gates and 256 leaves in the band's middle rows.

Changes
-------

- ``bank_slices.tcl``: after the move into the channel, the slice cells are spread over the band's height in their order from south to north, each taking a share of the height in proportion to its area (``spread_by_rank`` in ``flow/wlp_top/cone.tcl``). The detailed placer legalizes them.
- ``queue_clock.tcl``, the first step of the repair after the tree: the entry gates and their leaves are spread the same way over the band's height, keeping their x. A leaf's registers span the band's height, so its longest wire grows by at most half of it; the branch balance that follows takes the new arrivals.
- ``flow/common/eco.tcl``: the routed ECO stage also repairs setup where the extracted layout misses it, by resizing and buffering only (no pin swap, cloning or buffer removal, which would move loads between nets whose wiring stays), and routes again the signal nets that the detailed router's report (``5_route_drc.rpt``) names in its violations, with every other net held as routed. The partition's stage gave the same result as in run port-eco-1 with this script (one buffer, slack +6.9 ps setup and +9.1 ps hold, 8.4 minutes).

Wider channels (trial, not taken)
---------------------------------

A channel of 10.8 um in place of 8.64 um would have put pair 0's 180 um2 at 43% of the channel's placeable area. Two floorplans were tried, each from the macro placement with the changes above: the SRAM block 8.64 um further west (launch end kept at 60 um), and the block's west end kept with the launch end narrowed to 51.36 um. In both the global placer diverged (GPL-0305) once the ready queue's region had finished, with the top level's overflow held at 0.90 to 0.92 for 700 iterations; the launch region had placed at a density of 0.63. The channel stays at 8.64 um.

Placement and tree
------------------

Global placement was run again from the floorplan of run top-band-6 (6 threads), whose inputs up to the slice move are those of that run. After the tree and its repair (``4_cts.odb``, 6 threads), in 2 um rows:

- pair 0's channel: 40 to 55% from y 90 to 112 um and 46 to 53% from 120 to 128 um, 58 to 69% from 114 to 120 um (hold and repair buffers at the write address and mask pins);
- pair 1's channel: 31 to 50% from y 90 to 124 um; 63 to 74% from 126 to 132 um, where the slices now share the rows above the block with the bank's write clock gate and the registers beside it, which the spread does not count;
- the ready queue at x 120 to 140 um: 49 to 69%, against 73 to 85% in its middle rows before.

The tree's repair met setup with the 20 ps margin and hold at +9.4 ps (estimated parasitics). The core_clk registers' mean arrival is 388.8 ps at SS and 230.9 ps at FF, and the launch registers are clocked 35.4 ps after the mean.

Global route stage
------------------

The main route (6 threads) took 134 s to no overflow (21 in run top-band-6)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              444798        190248           42.77%             0 /  0 /  0
    M3              564141        203533           36.08%             0 /  0 /  0
    M4              487767        210667           43.19%             0 /  0 /  0
    M5              452357         91877           20.31%             0 /  0 /  0
    M6             1585705        259028           16.34%             0 /  0 /  0
    M7             1621620         64394            3.97%             0 /  0 /  0
    Total          5156388       1019747           19.78%             0 /  0 /  0

The stage's design repair found 100 slew violations and inserted 137 buffers (61 s); the timing repair resized 303 instances and inserted 6 buffers, ended at +2.5 ps of setup slack inside the 20 ps margin, and inserted 88 hold buffers (678 s). The congestion map of the stage's database (``runs/pictures/top_band_7_congestion.png``, M2, M4, M6 and M7 from the top, ``scripts/congestion_map.tcl`` with five rounds) shows 2 overflows, one on M4 and one on M6.

Detailed route
--------------

The detailed route (``make route-top NUM_CORES=14``, six passes) took 1 hour 10 minutes (2 hours 37 minutes in run top-band-6). Its count after each pass:

=========== ============== ============== ==============
Pass        top-band-7     top-band-6     top-signoff-5
=========== ============== ============== ==============
0           41,154         48,964         20,835
1           21,078         30,846         5,588
2           19,680         29,840         4,595
3           9,504          21,615         1,440
4           7,429          19,647         967
5           5,831          18,702         817
=========== ============== ============== ==============

Pair 0's channel went from about 11,700 violations to about 770, and pair 1's from 2,052 to under 50. The ready queue's region is now most of what is left, about 3,900 of the 5,831 (x 110 to 140 um, y 90 to 130 um), with 508 at the slot pool (x 70 to 80 um, y 110 to 120 um); 487 involve VDD or VSS. By 10 um tile and by type (``scripts/drc_tiles.py``)::

    tile x   120-  130 y   110-  120: 1288
    tile x   130-  140 y   110-  120: 658
    tile x   120-  130 y   100-  110: 514
    tile x    70-   80 y   110-  120: 508
    tile x   130-  140 y   100-  110: 442
    tile x   120-  130 y   120-  130: 384
    tile x   180-  190 y   110-  120: 326
    Lef58EolKeepOut on M4: 904
    Lef58EolKeepOut on M3: 603
    Short on M2: 596
    Lef58EolKeepOut on M2: 559
    Short on M4: 442
    Short on M3: 385
    Metal Spacing on M3: 316

In the ready queue's tiles (x 110 to 150 um, y 95 to 130 um) the nets named in the violations are mostly the buffers that the placement's repair put on the one-hot read selects and the scan enable (fanouts of 8 to 57 across the queue), the read and write logic's own nets, 714 mentions of the entry clocks' leaf nets and 263 of the write selects. Each entry's registers stand across the whole queue, so each of these nets spans the region: the queue's wiring, not its cell density alone (49 to 69% after the tree), is what the router cannot fit in the band's height. The half-perimeter of the nets with two or more pins in the queue's region (x 96 to 175 um, read from ``5_3_fillcell.odb`` by an OpenROAD script) bears this out: the entry clock leaves' nets are 381 nets of 30 um or more (22,364 um in all), the write selects 106 (5,034 um), the repair buffers' nets, most of them on the one-hot read selects and the scan enable, 421 (28,689 um), and the scan chain's hops 120 (4,569 um), against 5,634 logic nets under 30 um (40,406 um) and 207 logic nets of 30 um or more (9,853 um). An entry's clock leaves, write select, read select and scan hops would be local if each entry's 33 registers stood together; the 33 read-OR trees and the push bus would then span the queue instead.

Routed ECO stage (not completed)
--------------------------------

The first start of the stage stopped at once: the top's route rule had run only the route and fill steps, so the constraints file that the stage reads (``5_route.sdc``) was missing (STA-0340). The rule now also runs the flow's copy of it (commit 9bee14c); from an empty build folder the stage would have stopped the same way.

The second start (``make eco-top NUM_CORES=14``) read the router's database with its extracted parasitics: 91 pins over the slew limit at SS (worst 469.5 ps) and 53 at FF, setup -44.7 ps at SS and hold -10.2 ps at FF. The design repair inserted 210 buffers on 218 nets, the setup repair resized 290 instances and inserted 11 buffers and ended at +2.3 ps on those parasitics, and the hold repair brought the worst hold to +9.0 ps; 515 cells were new or resized, and the router's report named 2,032 signal nets. The incremental global route of those changes (``global_route -end_incremental``) was then still running on one thread, in the global router's maze route, after 20 minutes, and it was stopped. A third start with the partitions typed CORE for the incremental routes too, in case the router's grid had counted M6 over them at half, ran the same way for 15 minutes and was stopped; that change was not kept. In the global route stage the incremental route after 137 repair buffers took 6 s, so the cause is in how the stage's own session starts the incremental route on a detailed-routed database, and it is not yet found. The finish ran on the router's database as it stood (``5_3_fillcell.odb`` copied to ``5_route.odb``), without the ECO.

A fourth start, with one global route after the edits in place of the incremental route (the stage's script since commit e65996e), ran beside the sign-off run on 8 threads: the same repairs, then the global route with no overflow, and the edited database was written 5.5 minutes after the start. Its route of 3,076 nets (the 2,032 in the router's violations and those of the 515 changed cells), with the other 33,321 nets held as routed, stood at 26,130 violations after its first pass and 13,963 after its second, against the 5,831 that it started from, and was stopped. The stage serves the last few violations of a route; it does not replace routing the ready queue's region again. On the partition the stage with this script gave the result of run port-eco-1 again (one buffer, setup +6.9 ps, hold +9.1 ps, no slew miss, 9.9 minutes).

Finish, sign-off's layout and timing groups, own checks and views
------------------------------------------------------------------

The finish and GDS (14 threads, 4 minutes) ran on the router's database. The routed top's GDS, with the partitions' layouts inside, is ``runs/pictures/top_band_7_layers.png`` (``scripts/gds_picture.py``, M1 to M6).

Sign-off was run on its layout and timing groups only (``signoff run signoff/wlp_top.toml --only layout,timing -j 12``, its own output folder), not on its function, logic and deck groups, as in run top-band-6:

- placement, grid, macros, parasitics, corners and power pass; antenna is not applicable.
- IR drop passes: 0.80% on VDD and 0.84% on VSS against 1.9% for the top (estimates: each SRAM at 1.8 mW, typical-only view).
- routing: 4 of 41 items pass; 5,732 violations, 1,615 of them shorts (73 cut shorts on V2 to V5), mostly in the ready queue's region, and a few M5 spacings to VDD beside the batch pins in the north port strip.
- setup at SS: -44.7 ps, ``u_context.c_select[2]`` to bank 1's SRAM ``wmask_in[0]`` through pair 0's channel; 270 of 17,299 endpoints miss, by 4.56 ns in all (-78.9 ps and 574 endpoints in run top-band-6).
- hold: func -10.2 ps at FF, ``u_axi_regs.batch_age[5]`` to ``u_axi_regs.ctl_batch_age[5]`` (20 endpoints); shift -2.7 ps at TT (4) and -9.6 ps at FF (19), ``launch_ready`` to ``u_launcher.launch_index[444]``.
- slew: 91 pins over 320 ps at SS in both modes (56 at TT, 53 at FF), worst ``_24442_/B2`` at 469.5 ps (204 in run top-band-6).
- clocks: 11 of 13 items pass; port skew passes. Clock-pin slew at TT fails in both modes: 136.95 ps at ``u_ready_queue.g_entry[62].entry_data[3]``'s clock pin, 778 of 6,787 pins over 60 ps (111.15 ps and 642 pins in run top-band-6). The ready queue's entry clock leaves, now spread over the band's height, each drive registers across the queue, so their wires are longer.
- sdc, constrained and exceptions pass. The verdict is SIGNOFF PARTIAL (10 groups passed; routing, slack, clocks and electrical open), on a partial run that is not a sign-off. The timing groups' audit took 41 of the run's 42 minutes.

The project's own checks on this layout (``make -k utilization-top channels-top slvt-top hold-buffers-top clock-slew-top clock-tree-top``, the flow's own extraction):

- clock tree: passes at both corners. core_clk skew 84.6 ps at SS and 66.1 ps at FF (at most 100), core_clk insertion 523.8 ps at SS from the port to the latest sink through the partitions (under 595, aim 520), cfg_clk skew 6.4 ps, se_clk skew 18.1 ps.
- utilization: fails, 47.1% against 52 +/- 2.
- channels 0.43 um, SLVT 15.3% of 31,975 cells, hold buffers 1.07% of the cell area (757 buffers): pass.
- clock slew: the SDCs set no clock-path slew limit, so the check reports the worst slew and judges nothing (203.1 ps at SS, 135.8 ps at FF, on the ready queue's entry clock leaves).

The hand-off views of this layout and their check (``make -k views-check views-check-case VIEWS_THREADS=3``, with the top's ECO and finish stages marked as made, since this run has no ECO database): the LEF, Liberty, both netlists and the interface specification agree on all 3,023 ports, the supply pins and the obstructions (M1 to M7, nothing above). The Liberty's setup at the record-batch ports agrees with the layout's within 1.1 ps. At ``launch_ready`` the slow model gives -202.2 ps against -169.2 ps on the layout with its derates (33.0 ps apart, at most 5) and -203.2 ps without them: the model leaves out the derates, as on run top-signoff-5's layout (33.8 ps). On the bad abstract (``axi_rvalid`` removed, ``launch_ready`` made an output) the check failed with both faults named, as it must.

Flat timing across both levels (``make flat-timing`` with this run's sign-off folder and a copy of run port-eco-1's partition folder) fails in every mode and corner: func setup -44.7 ps at SS (371 endpoints, 4.91 ns in all; the top's write path to the SRAMs, and the record-batch inputs at -11.9 to -12.1 ps), func hold -10.2 ps at FF (21 endpoints), shift hold -0.4 ps at SS (1) and -9.6 ps at FF (22).

The summed IR check over both levels (``checks/ir_drop.py`` on the partition's report of run port-eco-1 and this run's) passes: 0.978% on VDD and 1.000% on VSS, under 3%.
