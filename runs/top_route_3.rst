Top with a spread placement, to detailed route
==============================================

The top was placed again from the floorplan of top-route-1 at a placement density of 0.45, with one site of padding on each side of every cell during global placement (commit 2d90c18), and taken through the tree and global route with 3 threads (the top's flow with ``do-place``, ``do-cts``, ``do-grt``, in a work folder of its own, then moved to ``build/flow/wlp_top``). The densest 20 x 20 um tile after the tree fell from 67% to 54% (``scripts/cell_density.tcl``)::

    tile x 100-120 y 100-120 um: 215.0 um2 of cells, 54%
    tile x 140-160 y 100-120 um: 198.6 um2 of cells, 50%
    tile x 120-140 y 100-120 um: 187.2 um2 of cells, 47%

Clock tree
----------

The spread placement gave a shorter tree. At SS the top's registers have a mean arrival of 497.8 ps (543.0 in top-route-1) and 285.4 ps at FF; cfg_clk took 12 root buffers to reach 520.1 ps. The partitions' ``core_clk`` pins are reached at 313.4 to 360.3 ps, so their registers come at about 440 to 522 ps with the partition's own 127 to 162 ps; the SRAM clock pins at 481.8 to 498.7 ps, -16.0 to +0.9 ps from the mean (estimates, through the SRAM's typical-only view). From the step's own report::

    Clock arrival: core_clk registers, mean over 6556: slow 497.8, fast 285.4
    Clock arrival: cfg_clk registers, mean over 103: slow 520.1, fast 267.8
    final |       0 |     789 |       79 |     10 |    33 |    +0.0% | -137.392 |   -39135.5 |     -416.0 |     31 | u_launcher.u_skid_gate.icg/ENA
    tns max -419.29
    wns max -137.41
    worst slack min -28.20

Global route
------------

Global routing ended without overflow at 23.4% usage, with 656,147 um of wire. Repair then took 43 minutes. Setup ended at -224.8 ps on 113 endpoints, led by the skid clock gate's enable, and hold at -74.0 ps::

    Total          4246403        994153           23.41%             0 /  0 /  0
    final |       2 |    1350 |      153 |      9 |   125 |    +0.0% | -224.768 |   -34923.4 |    -1548.6 |    113 | u_launcher.u_skid_gate.icg/ENA
    final |      12 |      11 |            0 |    +0.2% | -73.982 | -3253.037 | u_context.push_node_id[7]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The launch and skid clock gates' enables
----------------------------------------

Both gates take ``launch_ready`` into their enable in the cycle that it arrives. The port's budget is 610 ps outside of 940, counted from the registers' mean arrival, so ``launch_ready`` reaches the top's pin 270 ps after the mean edge of the next cycle. Each gate drives over 500 registers and sits at the root of their tree, so its clock comes about 230 ps ahead of the mean (top-route-1, read with placement parasitics after the tree), and the gate's own setup time at SS is 72 to 87 ps. With the 28 ps of uncertainty, the enable would have to arrive before the port's own edge does. No placement or repair mends this; what remains is either a later clock for the launch registers, more than the 120 ps that an offset may take, or an enable that does not go through a clock gate in the same cycle, which is an RTL change.

Detailed route
--------------

A first attempt with the flow's default of up to 64 passes (``make route-top NUM_CORES=14``) gave 22,953, 4,820 and 4,251 violations after its first three passes in about 70 minutes, and was stopped at the start of its fourth so that a routed database would reach sign-off within the session. The flow now stops after the fourth pass (``DETAILED_ROUTE_END_ITERATION = 3``, commit 3f0b1be), and the same command, again on 14 threads, repeated the first three counts exactly. The fourth pass took 38 minutes and brought the count to 1,155::

    [INFO DRT-0199]   Number of violations = 22953.
    [INFO DRT-0199]   Number of violations = 4820.
    [INFO DRT-0199]   Number of violations = 4251.
    [INFO DRT-0199]   Number of violations = 1155.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     42      0     26      0      3      0      3      0
    EOL                  0     16      0     21      0     19      0      6      0      3      0      0
    Metal Spacing        7     31      0    201      0     75      0     63      0     24      0      1
    Recheck              0     18      0     10      0      1      0      0      0      0      0      0
    Short                0     79      8     75      3     43      1     36      0      9      0      0
    eolKeepOut           0     84      0     67      0    126      0     45      0      9      0      0
    [INFO DRT-0267] cpu time = 12:17:51, elapsed time = 01:44:27, memory = 19125.12 (MB), peak = 23858.55 (MB)

Binned by 20 um tiles (``python3 scripts/drc_tiles.py 5_route_drc.rpt 20``), 790 of the 1,155 lie in two tiles of the ready queue::

    tile x   100-  120 y   100-  120: 482
    tile x   100-  120 y   120-  140: 308
    tile x   180-  200 y   100-  120: 51
    tile x     0-   20 y   120-  140: 35

Read by query of the routed database, the tile at x 100 to 120 um and y 100 to 120 um holds 359 of the queue's scan flops and 116 BUFx8 clock buffers of its entries' gated trees: each of the queue's entry clock gates drives about 33 flops, and the tree builder gave each a root and two leaf buffers, so a BUFx8 with its wide pins stands beside every three flops. Fewer, smaller leaf buffers under those gates are the next step for routing; the fourth pass's steep fall (4,251 to 1,155) also says that more passes would go further.

The GDS merge first stopped, because the partition's layout was not given to it (``LEF Cell 'wlp_port' has no matching GDS/OAS cell``); with ``ADDITIONAL_GDS`` naming the routed partition's GDS it wrote ``6_final.gds`` (commit 15e7e45). The routed top is ``runs/pictures/wlp_top.png``; its sign-off run is top-signoff-1.
