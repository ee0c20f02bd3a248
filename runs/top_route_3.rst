Top with a spread placement, to detailed route
==============================================

The top was placed again from the floorplan of top-route-1 at a placement density of 0.45, with one site of padding on each side of every cell during global placement (commit 2d90c18), and taken through the tree and global route with 3 threads (``make`` on the top's flow: ``do-place``, ``do-cts``, ``do-grt``). The densest 20 x 20 um tile after the tree fell from 67% to 54% (``scripts/cell_density.tcl``)::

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

``make route-top NUM_CORES=14``, with the flow's default of up to 64 passes. First pass::

    [INFO DRT-0199]   Number of violations = 22953.
