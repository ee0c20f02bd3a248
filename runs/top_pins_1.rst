West pins, slot pool density, shift hold margin and sixteen router passes (run top-pins-1)
==========================================================================================

Run top-queue-2 left 701 detailed-router violations on the top. Three causes were read from its report and layout:

- 60 violations at the west edge. The M5 strap pair at x 0.24 to 0.55 um drops a via stack to every rail, and the AXI and scan pins on M4 were spread over tracks that include the rails' own, so a pin met the stack's M4 enclosure 0.05 um away (shorts to VSS on ``axi_wdata[6]``, ``axi_arready``, ``scan_out[0]`` and others).
- 88 violations in one 10 um tile at x 40 to 50 um, y 110 to 120 um, where the slot pool is packed. Its 5 um tiles held 60 to 78% of cells on the routed top, since global placement had left other band cells in the square and the repairs added buffers there. The worst setup path of that run ended in the pool too.
- The detailed route stopped after six passes while still falling by a third a pass (1,064, then 701).

The trial changed the flow at commit d913921: the west pins take only M4 tracks at least 0.075 um from a rail, the pool is packed at 0.32 in place of 0.45 (a 22.9 um square at x 26.5 um), shift-mode hold is repaired to 30 ps after the tree in place of 10 ps, and the detailed route runs sixteen passes. It was built from the floorplan on 8 threads with the partition views of the release run, in a worktree of its own.

Global route
------------

No overflow, 842,283 units of demand and 563,941 um of wire (836,849 and 558,554 um in run top-queue-2). The stage's repair ended at -28.3 ps, at ``launch_ready`` to ``u_launcher.launch_index[0]``, whose register was clocked 39.5 ps before the mean arrival that the port's delay counts from. The congestion map is ``runs/pictures/top_pins_1_congestion.png`` (M2, M4, M6 and M7 from the top, ``scripts/congestion_map.tcl`` on the stage's database). The stage's final report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              444952        175302           39.40%             0 /  0 /  0
   M3              564141        162805           28.86%             0 /  0 /  0
   M4              487767        192162           39.40%             0 /  0 /  0
   M5              452357         59011           13.05%             0 /  0 /  0
   M6             1585705        218392           13.77%             0 /  0 /  0
   M7             1621620         34611            2.13%             0 /  0 /  0
   Total          5156542        842283           16.33%             0 /  0 /  0

Detailed route
--------------

Sixteen passes took 58 minutes on 8 threads. The count after each pass:

======== ====== ====== ====== ====== ====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
23,038   6,563  6,107  1,924  1,357  986    811  604  563  506  343  247  226  215  209  202
======== ====== ====== ====== ====== ====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The west edge and the slot pool's tile have almost none left (9 in the pool's tile). Of the 202:

- 87 are M5 rect-only markers on the clock trunk's nets (``clock_trunk_root_net``, ``clock_trunk_1_0_net``, ``clock_trunk_0_0_net``), three at each of 29 drops. The trunk's rule doubled width and spacing on every layer, and a doubled M5 wire with its via's enclosure is not a rectangle.
- 67 are M5 spacing markers and shorts in the port strips (59 in the south strip), between VSS straps and record-batch wires. A batch pin keeps its centre 0.06 um from a strap, so its wire runs up the 1.08 um strip 0.048 um from the strap's edge, where 0.072 um is needed.
- The other 48 are scattered, at most 15 in one 10 um tile (x 120 to 130 um, y 110 to 120 um, in the ready queue).

Both classes above are removed in the flow for the next build (strap clearance of 0.1 um for the pins in ``flow/wlp_top/floorplan.tcl``, and the trunk's rule on M6 and M7 only in ``flow/wlp_top/clock_trunk.tcl``), and run top-pins-2 checks them.

Routed timing and the routed ECO stage
--------------------------------------

The ECO stage's extraction of the route gave setup -81.7 ps at SS, hold -9.5 ps, and one pin over the slew limit at SS. The worst setup path runs from ``u_context.g_context[9].context_position[30]`` to ``u_context.push_slot[1]`` (922 ps of data, with two long buffered wires of 85 and 90 ps), launched at 448.7 ps and captured at 375.8 ps. The routed tree's sinks lie from 386.1 to 460.4 ps at SS without derates (mean 410.1 ps, ``u_ready_queue.u_head_gate`` latest at 453.9 ps and the launch registers at about 432 ps), so the 73 ps between those two clock pins is mostly the 5% derate on unshared clock paths. The context's open and push registers and bank 0's write mask follow at -55 to -72 ps.

The stage repaired 420 cells and routed again their nets with those in the router's violations (1,189 nets), with 37,496 nets held as routed. Its own route fell from 5,281 violations to 434 in eight passes, but the design-rule check of its result found 909 on the routed nets, where the router had left 202 in all, and it went on to a second round of 1,702 nets. The stage was stopped there. The flow now keeps the route as the router left it whenever the stage's own route leaves as many violations as the router did (commit d913921). A test of the router's own incremental mode on this route (fourteen nets' wires removed, the others kept) assigned tracks for every net again, so that mode would route the whole top again and was not pursued.

What was not run
----------------

The finish, the GDS and sign-off were not run on this trial: the ``make signoff`` run of commit d913921 builds the same flow from an empty build folder.
