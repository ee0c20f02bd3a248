Strip straps, trunk widths, shift step and placement (runs shift-gated-1 to 4, top-phase-1 to 3, top-cut-1 to 4)
===================================================================================================================

Run main-signoff-1 left the top with 240 routing violations, seven failing DRC items on the clock trunk, setup -58.9 ps and shift-mode hold -15.0 ps. These trials took each class to its cause in the flow. All were built on 6 threads from run main-signoff-1's synthesized netlist with the release run's partition views, which are the same files as that run's (same checksums), in a work tree of their own.

Shift step on run main-signoff-1's tree (runs shift-gated-1 to 4)
------------------------------------------------------------------

The shift step (``flow/wlp_top/shift_balance.tcl``) was run on run main-signoff-1's tree (its ``4_1_cts.odb``) after each change.

- Batch inputs kept to 70 ps, outputs to 25 ps: three delay buffers before both roots' scan inputs took the worst batch input hold from 31.4 to 77.3 ps; u_port0 then took seven buffers and u_port4 five before their ``scan_clk`` pins, and u_port7's outputs kept 116.9 ps. On the routed top u_port7's batch inputs had read -14.6 ps at SS against 31.4 ps here.
- Registers below clock gates: with ``scan_en`` held by the shift constraints, OpenSTA passes no edge through a clock gate whose SE is 1, so the step never timed the ready queue's scan inputs. With ``scan_en`` left free, a 30 ps margin gave 4,036 scan inputs a delay buffer (shift-gated-2) and a 10 ps margin 47 (shift-gated-3); the routed top had missed at one of them only, behind ``scan_in[33]``. Each scan port's worst sink then takes buffers up to 70 ps (40 buffers).
- The step's hold repair at 30 ps also repairs the registers' functional inputs, which shift mode checks too, and it cannot see their functional setup: on this tree setup at the launch registers' inputs went from +11.4 ps before the step to -64.8 ps after it (placement estimate, slow corner), which is where run main-signoff-1's global route stage began (-98.7 ps). With the functional inputs and the SRAM pins repaired to 10 ps, the clock wires estimated as in the tree's stage (the step had used the platform's clock wire) and the reference register chosen on estimated wires, setup there stood at -13.6 ps after the step (shift-gated-4), with 2,930 and 59 hold buffers in the two passes.

Placement (runs top-phase-1 to 3)
---------------------------------

Moving the M6 pairs' phase from 1.0 to 1.6 um takes the first pair off the south strip's top edge, and with it the strip's M5 straps' vias beside the partitions' batch pins. It also moves 125 east pins on M6, and the global placer then stopped on GPL-0305, an invalid step, after its second timing-driven round (top-phase-1). With the queue's region at 0.55 it stopped the same way, the band's target raised to 0.63 (top-phase-2). With one timing-driven round it diverged as the queue's region closed and went back to its snapshot at 25% overflow, and the tree's repair started from -217.3 ps against -99.3 ps in run main-signoff-1 (top-phase-3). Run main-signoff-1's own placer had diverged there too and gone back to 19%. The floorplan and placement settings were therefore left as they were, and the strips' straps are cut at the global route stage instead, which the placer does not see.

Tree, shift step and global route (runs top-cut-1 to 4)
-------------------------------------------------------

All four share main's floorplan and placement (commit 88f4b98 on): the placer diverged and went back to its snapshot at 19.3% overflow, with the same figures as ``make signoff`` of run main-signoff-2. The global route stage cuts the south strip's M5 straps below the first M6 pair: 61 vias removed, each strap ending at its last via.

========== ==================================================== ============= ================== =================
Run        Change                                               Launch regs   Global route start Global route end
========== ==================================================== ============= ================== =================
top-cut-1  launch offset 52 ps, trunk routed wide on M6/M7 only +61.7 ps      -152.2 ps          not run to the end
top-cut-2  launch offset 35 ps                                  +29.6 ps      -191.6 ps          -55.9 ps
top-cut-3  trunk rule of 0.12/0.16 um from the tree on          +32.8 ps      -220.3 ps          -65.3 ps
top-cut-4  doubled rule for the tree, 0.12/0.16 um routed;      +29.6 ps      -86.1 ps           -11.8 ps
           shift step of shift-gated-4
========== ==================================================== ============= ================== =================

- top-cut-1: the launch schedule lands on steps of about 17 ps, and a 52 ps offset gave 61.7 ps. Hold at FF from ``launch_ready`` to ``launch_node_id`` then stood at -15.9 ps on the placement estimate, the shift step's repair put buffers on ``launch_ready``'s fanout, and setup at the launch registers fell from +13.1 to -100.1 ps. The offset went back to 35 ps.
- top-cut-2: the old stop rule (within 5 ps below the offset) took a first round that ended at 29.6 ps, 0.4 ps short, on to 45.6 ps; the schedule now stops at the nearer step. With the trunk routed wide on M6 and M7 alone the global router ran most of the trunk on M4 and M5 (420 and 247 um of its guides, 182 um on M6) at their minimum width.
- top-cut-3: with the legal rule from the tree on, the placement estimate put the register mean at 437 ps against 398 ps, and the balance, the schedule and the repair all moved with it.
- top-cut-4: the doubled rule stays for the tree's estimates and the trunk is routed at 0.12 um on M4 and M5 and 0.16 um on M6 and M7 (five times each minimum, from the width table), with the shift step of shift-gated-4. The global route stage ended with no overflow (849,751 units of demand, 567,026 um of wire), its repair at -11.8 ps (``u_launcher.launch_index[346]``) with 546 ps of endpoint slack missing in all, and 35 hold buffers. The SRAM write clocks stood at 401.2 to 411.7 ps after the branch balance, against a branch target of 389.2 ps and a register mean of 394.3 ps (slow corner, estimate).

This is the flow of commit 673a6c3, with which ``make signoff`` of run main-signoff-2 ran the top from the tree on.

What was not run
----------------

None of these trials was routed in detail or signed off; their figures are the flow's own estimates at placement and global route.

The congestion map of top-cut-4's global route, ``runs/pictures/top_cut_4_congestion.png`` (``scripts/congestion_map.tcl`` and ``scripts/congestion_map.py``; M2, M4, M6 and M7 from the top, blue at 0%, red at 100% of a cell's capacity), comes from the map script's own global route of that database, 5 rounds: 852,222 units of demand, 568,991 um of wire and no overflow on any layer. The partitions read as full on M2 to M5, which they block; M6 is busiest over the SRAM block and the band beside it.
