Donousa-WLP clock schedule
==========================

Every clock enters at the top and is timed with propagated latencies. The ``core_clk`` tree is a trunk that the flow builds by script along the band, with the tree builder growing only the leaves below its taps. Figures are at the slow corner (SS) unless they say otherwise, and name the run that made them. Figures that pass through an SRAM rest on its typical-only view and are estimates.

Trees
-----

=============== =================================================================================================
Clock           Tree
=============== =================================================================================================
``core_clk``    A trunk from the root mux ``u_core_clock_mux`` on the west edge along the middle of the band, with taps for each facing pair of partitions. Its sinks are the top's registers, 162 clock gates (16 of them drive the SRAM clock pins) and the eight partitions' ``core_clk`` pins. Inside each partition the partition's own tree continues to its registers.
``cfg_clk``     One tree through ``u_cfg_clock_mux`` to the 103 AXI register flip-flops, delayed at its root so that its registers meet the mean arrival of ``core_clk``.
``se_clk[i]``   No tree at the top. Each bit goes straight to partition ``i``, whose own tree drives its se registers.
``scan_clk``    Shift mode only. The root muxes put it on the trees of ``core_clk`` and ``cfg_clk``, and a repeater chain of its own from the port buffer to each partition's ``scan_clk`` pin puts it on that partition's se tree (see Shift mode below).
=============== =================================================================================================

The ``core_clk`` trunk
----------------------

The trunk script (``flow/wlp_top/clock_trunk.tcl``) finds everything in the database: the root cell by name, the partitions and their ``core_clk`` pins, the band edges between the two rows of partitions, and the macros. No coordinate is written into the script. The trunk runs along the middle of the band, and the partition pins are grouped into columns, one for each facing pair.

The trunk halves down to one column for each pair. With the floorplan's four columns it has four levels of large buffers:

- A BUFx24 beside the root mux drives the trunk.
- A BUFx24 at the midpoint of all columns splits the trunk into two halves.
- One BUFx24 at the midpoint of each half drives that half's columns.
- One BUFx16f per column ends the trunk.

Each buffer sits at the midpoint of the columns that it feeds, so both wires below it have the same length. A trunk buffer that would land on an SRAM is moved to the row just above or below the macro.

Every column has three BUFx12f taps:

=================== ============================================ ================================================================
Tap                 Sinks                                        Placed
=================== ============================================ ================================================================
Partition tap       The two ``core_clk`` pins of the pair        On the trunk, at the pins' mean x
Register tap        The ungated registers nearest the column     At the centre of its registers
Gate tap            The clock gates nearest the column           At the centre of its gates, driven from two levels up the trunk
=================== ============================================ ================================================================

The gate taps hang two levels up the trunk, from the BUFx24 at the midpoint, because a gate and the tree below it take longer than a leaf. With the gate taps one level up, the register mean came to 427 ps against 394 ps with two (trials on the placed top of run top-signoff-5).

The trunk nets and the partition taps are given the non-default rule ``clock_trunk`` (double width, double spacing). The rule does not choose a layer, so the plan's M6 with M7 drops is not enforced, and the global router picks the layers.

The tree builder is then given only the nets below the trunk, through ``-clk_nets`` in ``CTS_ARGS``: the eight register and gate taps, every gated net with more than one sink, and the ``cfg_clk`` root net. Without that list it would buffer the trunk again, and a gated net left off the list would get no tree. The 16 SRAM gate nets have one sink each and need no tree. The builder grows its leaves from BUFx6f, BUFx8 and BUFx12 with sink clustering.

In run top-signoff-6 (band from y 89.91 to 133.38 um, 43.47 um tall, on a die of 339.984 x 223.290 um) the trunk runs at y 111.64 um, and the root net fans out to 8 partition pins, 162 clock gates and 2,482 registers. The script made 12 trunk nets and handed the tree builder 155 nets (8 taps, 146 gated nets and ``cfg_clk``):

======== ============== ==================== ==================
Column   Partition pins Registers on its tap Gates on its tap
======== ============== ==================== ==================
0        2              1,027                16
1        2              169                  129
2        2              191                  12
3        2              1,095                5
======== ============== ==================== ==================

Clock gates
-----------

Synthesis maps every clock gate to an ICGx1. Before the tree the flow (``flow/common/gate_drive.tcl``) sizes each gate by the number of sinks on its gated net:

============ ==========
Sinks        Gate
============ ==========
under 25     ICGx1
25 to 49     ICGx2
50 to 99     ICGx3
100 or more  ICGx5
============ ==========

In run top-signoff-6 this resized 146 gates. An ICGx1 drove the launcher's return-slot registers with 129.8 ps of slew at TT against the 60 ps limit (run top-signoff-5).

The 16 SRAM clock gates are set to ICGx5 and moved beside the SRAM clock pin that each one drives, 1.5 um from the macro's edge. Placement had put them near the logic of their enables, up to 100 um away. An ICGx1 drove the pin's 25 fF in 191.5 ps with 382 ps of slew, so the tree clocked the gate that much early and the gate checked its enable at that early edge, and the write loop missed setup by 40.4 ps at bank 7's write gate (trial top-cts-2). These figures rest on the SRAM's typical-only view and are estimates.

The launcher's read gate is moved to the median of its 57 registers, because placement put it up to 130 um from them, and they were clocked 280 ps after the mean (run top-route-3). Where the registers of any gate still lie in groups more than 40 um apart, the gate is copied beside each far group, and the copy shares the enable. In run top-signoff-6 no gate had such a group, and no copy was made.

After the tree, the root buffer below each of the ready queue's 128 entry gates is taken out, so those gates (now ICGx2) drive their two leaf buffers directly. The select input of each root mux is driven by an INVx3, not by a minimum inverter.

Balance after the tree
----------------------

The tree builder balances each tap and each gated net on its own, so the registers below a gate land later than the ungated ones by the gate's delay, and each tap by the depth of its own tree. The balance step (``flow/wlp_top/branch_balance.tcl``) measures the arrivals at SS on estimated parasitics and adds BUFx2 delay buffers in three passes, measuring again after every round:

#. Taps. Buffers go in front of each tap until the taps' register means meet the latest of them.
#. Branches. Buffers go in front of each early branch (a clock gate or a leaf buffer) up to the 0.8 quantile of the branch means, weighted by their registers; the SRAMs' write gates aim 20 ps after it (see the scheduled offsets below). A gated branch that is more than 8 ps late gets its gate one size larger instead. SRAM clock pins count as sinks like the registers.
#. Partitions. Buffers go in front of each partition tap until the pin arrival plus the partition's own insertion reaches the top's register mean. The insertion is read from the partition's slow view, as the mean of its early and late clock-tree-path arcs.

``cfg_clk`` is then brought to the ``core_clk`` register mean at SS by BUFx4 buffers at its root (``flow/wlp_top/clock_balance.tcl``), because the two clocks exchange data without an exception. Buffers go in while the cfg mean is more than 8 ps ahead.

Last, the launch registers are scheduled late (``flow/wlp_top/launch_schedule.tcl``). The launch registers of each leaf move onto a BUFx4f of their own at their centre, and one BUFx2 at a time goes in front of every such buffer while that brings their mean nearer ``LAUNCH_CLOCK_OFFSET`` (35 ps) after the register mean at SS. Each round adds about 17 ps, so the offset lands on the nearer of the two steps around it.

In run top-signoff-6:

==================== ================================== ================================== ===========================================
Pass                 Before                             After                              Note
==================== ================================== ================================== ===========================================
Taps                 8 taps, 317.3 to 387.2 ps          379.5 to 393.4 ps, target 387.2 ps about 21.0 ps a buffer
Branches             449 branches, 345.0 to 422.4 ps    380.5 to 421.2 ps, target 388.8 ps about 16.9 ps a buffer, 19 gates one size up
Partitions           registers at 385.7 to 389.3 ps     unchanged, mean 389.1 ps           none, all within 8 ps of the mean
``cfg_clk`` root     mean 105.2 ps                      mean 387.2 ps, core mean 389.1 ps  9 buffers
==================== ================================== ================================== ===========================================

The tap and branch passes added 168 delay buffers in all. The partition's insertion read from its slow view was 137.8 ps.

Scheduled offsets
-----------------

Every scheduled offset stays under 120 ps. Registers that are not listed here are scheduled at the mean arrival of their clock.

============================================ ============ ========================================================================================================
Sinks                                        Offset       Reason
============================================ ============ ========================================================================================================
SRAM ``rclk`` (8 pins)                       0 ps target  Each pin hangs on its own ICGx5 beside the SRAM and counts as a sink in the branch balance, so it lands at the register mean. The gate's delay is part of the balanced arrival, and the gate checks its enable that much before the pin. Built: -2.9 to +8.6 ps against the register mean after the repair, with ``wclk`` (release run, estimate).
SRAM ``wclk`` (8 pins)                       +20 ps       As ``rclk``, aimed 20 ps after the branch target. On the routed top of run main-signoff-1 the write gates' branches came 22 ps earlier than the placement estimate had them, against 7 ps for the registers, and 370 of the 543 endpoints short of setup at SS were SRAM write pins (22 ps at the median); their hold at FF kept 48 ps or more at 95% of the pins. Built: 408.2 to 411.6 ps at SS against a register mean of 391.1 ps after the branch balance (run main-signoff-2, estimate); on the routed top the core_clk mean came to 435.0 ps, since the trunk is routed wider than the estimate takes it, and 592 SRAM pins missed setup.
Partition ``core_clk`` pins (8)              early        Early by the partition's own insertion, so that the partition's registers meet the top's mean arrival. This is not an offset of any register. Built: 137.6 to 140.7 ps ahead of the register mean after the repair (release run).
``cfg_clk`` registers                        0 ps target  Balanced to ``core_clk`` by buffers at the cfg root, because the two clocks exchange data without an exception. Built: +2.5 ps with 9 buffers after the repair (release run).
Launch registers (532)                       +35 ps       ``launch_ready`` reaches their load enable through a fanout of about 540, and its input delay counts from the late arrival of a register at the mean while they capture on their early arrival. At the mean they missed setup by up to 30 ps after the tree's repair, with their outputs at +80 ps or more and their hold at FF at +30 ps (run top-band-4). At +35 ps (built +32.3 ps) the routed top's ``launch_ready`` paths still missed setup by up to 17.6 ps at SS (135 endpoints), with hold at FF at 20.9 ps (run main-signoff-1). One buffer step later (+61.7 ps built, 52 ps asked) hold at FF from ``launch_ready`` fell to -15.9 ps on the placement estimate, and the hold repair's buffers on ``launch_ready`` cost its setup more than the step gave (trial top-cut-1), so the offset stays at 35 ps and the setup miss stays open.
============================================ ============ ========================================================================================================

Built trees
-----------

The figures below are from release 1.0's build (the release run, commit eba4d2f) after the tree and its balance (stage 4_1_cts, before the repair), on parasitics estimated from placement. The balance passes added 197 delay buffers and set 31 late clock gates one size up; the tap pass added about 21.3 ps a buffer and the branch pass about 16.6 ps. The partition's insertion read from its slow view was 137.8 ps.

================================== ================= ================= ===========================================================
Figure                             SS                FF                Note
================================== ================= ================= ===========================================================
``core_clk`` register mean         390.2 ps          231.9 ps          6,684 top registers
``cfg_clk`` register mean          387.7 ps          204.7 ps          103 registers, 9 root buffers (105.8 ps before them)
Partition ``core_clk`` pins        250.1 to 253.1 ps 158.2 to 160.1 ps before the partition's own insertion (137.8 ps at SS)
SRAM clock pins                    383.9 to 394.8 ps 222.0 to 230.0 ps estimates, on the SRAM's typical-only view
Launch registers                   +36.4 ps          n/a               after the mean, 98 delay buffers on their 98 leaf buffers
================================== ================= ================= ===========================================================

The repair that follows in the same stage added 542 hold buffers and moved the register means to 390.7 ps for ``core_clk`` and 393.2 ps for ``cfg_clk`` at SS, and the SRAM clock pins to 387.8 to 399.3 ps (estimates). The partition pins moved by 0.1 ps or less.

On release 1.0's routed top the project's own clock-tree check, on the flow's extraction of the routed layout, gives 93.5 ps of ``core_clk`` skew at SS and 49.8 ps at FF across both levels, and 525.2 ps of insertion at SS from the port to the latest sink through the partitions; ``cfg_clk`` skew 7.4 ps and se skew 18.1 ps (release run). Sign-off's clock check finds the clock-pin slew at TT over 60 ps at 863 of 6,787 pins, the worst 130.56 ps, at the ready queue's entry registers, whose leaf buffers were spread over the band's height while each entry's registers stood across the queue. With the read mux in groups (commit 53f063c, after the release) the leaves stay beside their entry's registers.

Before the trunk was taken into the flow, it was compared with the stock tree on the same placement, with the own clock-tree check on estimated parasitics:

======================================================== ============= =============
Trial on the placement of run top-signoff-5              Stock tree    Trunk
======================================================== ============= =============
``core_clk`` skew at SS                                  110.8 ps      80.0 ps
``core_clk`` skew at FF                                  92.9 ps       66.8 ps
Insertion at SS, port to latest sink through partitions  631.0 ps      506.1 ps
Register clock pins over 60 ps of slew at TT             20            10
Hold buffers                                             670           517
Setup WNS at SS after repair                             -19.7 ps      -33.3 ps
======================================================== ============= =============

The setup loss comes from the launch registers, which the stock tree clocked late and the trunk clocks at the mean.

Inside the partition, the routed partition (run port-signoff-2) has a ``core_clk`` mean arrival of 152.5 ps with 17.3 ps of skew, and 19.8 ps of se skew.

Shift mode
----------

In shift mode ``scan_clk`` reaches the ``core_clk`` and ``cfg_clk`` roots through their muxes' scan inputs, and each partition's se domain through the partition's own ``scan_clk`` pin, which the top reaches without the delay of the ``core_clk`` tree. The port budgets count from the mean arrival of ``scan_clk`` at the top's registers. The functional flow does not time this mode, so a step after the tree (``flow/wlp_top/shift_balance.tcl``, stage 4_2_shift_balance) loads the tree with the shift constraints alone, at both corners, and sets the schedule by buffers that lie on wires which only shift mode uses:

- A repeater chain runs from the port buffer to each partition pin, with a buffer at the pin, one at the band's edge across the partition from it, and one every 60 um along the band's edge. Without it the flow's repair left one star net from the west edge to the eight pins, with 742 ps of slew at ``u_port0`` at SS (run top-signoff-4).
- Buffers go before the ``cfg_clk`` root's scan input while the cfg registers' mean is more than 8 ps ahead of the core registers' mean at SS. Without them the cfg registers ran 88 ps ahead at SS and 43 ps at FF in shift mode, and hold from cfg to core registers failed by up to 42.2 ps at FF (run top-signoff-4).
- Buffers go before both roots' scan inputs until every partition's batch inputs pass hold by 25 ps. Buffers then go before each partition's pin until its ``batch_ready`` and se-chain scan outputs pass hold by 25 ps, no further than its batch inputs allow. The batch inputs take no hold buffers, because their functional budget has no room.

The step then repairs hold in shift mode. The repair at global route times the functional mode again.

On the tree of run top-signoff-6, with estimated parasitics (from the stage's log):

==================================================== ==================================================================================
Figure                                               Value
==================================================== ==================================================================================
Chain buffers to the partition pins                  34
Buffers before the ``cfg_clk`` root's scan input     3, after which the cfg registers are 11.8 ps after the core registers at SS
Buffers before both roots' scan inputs               2, which bring the worst batch input hold from 7.9 ps to 39.4 ps
Buffers before each partition pin                    5, 1, 0 and 0 for ``u_port0`` to ``u_port3``, and 3, 0, 0 and 0 for ``u_port4`` to ``u_port7``. Outputs then pass hold by 30.7 ps or more, batch inputs by 39.4 ps or more.
Shift-mode hold repair                               86 endpoints, 128 hold buffers. Worst shift hold after legalization +7.7 ps.
==================================================== ==================================================================================

The insertion limit of 595 ps from the ``core_clk`` pin to every sink through the partitions, and the skew limit of 100 ps per domain apart from the offsets above, are measured on the final layouts by ``make clock-tree-port`` and ``make clock-tree-top``, whose figures are in the run records.
