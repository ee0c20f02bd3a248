Donousa-WLP clock schedule
==========================

Every clock enters at the top and is timed with propagated latencies. This page gives where each tree delivers its edge, the offsets that are scheduled on purpose, and the insertion and skew that the built trees give. Figures are at the slow corner (SS) unless they say otherwise, and name the run that made them. Figures through an SRAM rest on its typical-only view and are estimates.

Trees
-----

=============== =================================================================================================
Clock           Tree
=============== =================================================================================================
``core_clk``    One tree from the west edge through the root mux ``u_core_clock_mux``. Its sinks are the top's registers, 162 clock gates (16 of them drive the SRAM clock pins) and the eight partitions' ``core_clk`` pins. Inside each partition the partition's own tree continues to its registers.
``cfg_clk``     One tree through ``u_cfg_clock_mux`` to the 103 AXI register flip-flops, delayed at its root so that its registers meet the mean arrival of ``core_clk``.
``se_clk[i]``   No tree at the top. Each bit goes straight to partition ``i``, whose own tree drives its se registers.
``scan_clk``    Shift mode only. The root muxes put it on the trees of ``core_clk`` and ``cfg_clk``, and a repeater chain of its own from the port buffer to each partition's ``scan_clk`` pin puts it on that partition's se tree (see Shift mode below).
=============== =================================================================================================

The tree builder takes each partition's ``core_clk`` pin as a macro sink and subtracts the partition's own insertion, which the partition's timing view carries (127 to 162 ps at SS from its clock-tree-path arcs), so the trunk reaches each partition pin early by that amount. Clock gates are built first, and their gated trees are balanced into the trunk with the delay of the gate.

Scheduled offsets
-----------------

Every scheduled offset stays under 120 ps. Registers that are not listed here are scheduled at the mean arrival of their clock.

============================================ ============ ========================================================================================================
Sinks                                        Offset       Reason
============================================ ============ ========================================================================================================
SRAM ``wclk`` and ``rclk`` (16 pins)         0 ps target  Each pin hangs on its own clock gate, an ICGx5 beside the SRAM, so the pin is on the register tree and not on a macro tree. The gate's delay is part of the balanced arrival, and the gate checks its enable that much before the pin. Built: -38.7 to -11.1 ps against the registers (run top-signoff-4).
Partition ``core_clk`` pins (8)              early        Early by the partition's own insertion, so that the partition's registers meet the top's mean arrival. This is not an offset of any register.
``cfg_clk`` registers                        0 ps target  Balanced to ``core_clk`` by buffers at the cfg root, because the two clocks exchange data without an exception. Built: +5.2 ps with 13 buffers (run top-signoff-4).
============================================ ============ ========================================================================================================

Built trees
-----------

After the clock tree of the top in run top-signoff-4 (``make signoff`` at commit bfae0a8, stage 4_1_cts, after the repair), before routing. The ready queue's 128 entry gates drive their two leaf buffers without a root buffer, the launcher's read gate stands at the median of its 57 registers, and the 16 SRAM clock gates are ICGx5:

================================== ================= ================= =====================================================
Figure                             SS                FF                Note
================================== ================= ================= =====================================================
``core_clk`` register mean         514.3 ps          294.0 ps          6,556 top registers
``cfg_clk`` register mean          519.5 ps          272.6 ps          13 root buffers added
Partition ``core_clk`` pins        317.8 to 376.6 ps 183.7 to 215.8 ps before the partition's own insertion
SRAM clock pins                    475.6 to 503.2 ps 268.5 to 281.6 ps estimates
================================== ================= ================= =====================================================

After the tree of run top-signoff-5, on the wider band, the ``core_clk`` register mean was 511.4 ps at SS and 293.8 ps at FF, and 13 root buffers brought the ``cfg_clk`` mean to 513.8 ps at SS. On its routed layout the own clock-tree check gives 107.4 ps of ``core_clk`` skew at SS and 79.6 ps at FF, and an insertion of 594.0 ps at SS through the partitions.

With ICGx1 gates (trial of run top-cts-2) the SRAM pins arrived at 516.5 to 547.4 ps, but each gate drove its pin's 25 fF in 191.5 ps with 382 ps of slew, so the gates themselves were clocked at 323.7 to 350.6 ps and checked their enables there; the write loop missed setup by 40.4 ps at bank 7's write gate. After the tree of run top-route-4 the register mean was 524.2 ps at SS.

The tree of the spread placement on the earlier RTL (run top-route-3) had a register mean of 497.8 ps at SS and 285.4 ps at FF, its SRAM clock pins at 481.8 to 498.7 ps, and its partition pins at 313.4 to 360.3 ps. The routed top of that run measured a port skew of 161.8 ps at SS for ``core_clk`` (run top-signoff-1): the launch registers, which then hung below the launch clock gate, were clocked at 697.4 ps against a mean of 535.6 ps. Since commit 54d8656 those registers have load enables and hang on the tree like any other register. The own clock-tree check on that routed top reports 363.3 ps of skew at SS, at the registers of the launcher's read gate, which the placer had put 130 um from them; the flow now moves that gate before the tree.

Inside the partition, the routed partition (run port-signoff-2) has a ``core_clk`` mean arrival of 152.5 ps with 17.3 ps of skew, and 19.8 ps of se skew.

Shift mode
----------

In shift mode ``scan_clk`` reaches the ``core_clk`` and ``cfg_clk`` roots through their muxes' scan inputs, and each partition's se domain through the partition's own ``scan_clk`` pin, which the top reaches without the 500 ps of the ``core_clk`` tree. The port budgets count from the mean arrival of ``scan_clk`` at the top's registers. The functional flow does not time this mode, so a step after the tree (``flow/wlp_top/shift_balance.tcl``, stage 4_2_shift_balance) loads the tree with the shift constraints alone, at both corners, and sets the schedule by buffers that lie on wires which only shift mode uses:

- a repeater chain from the port buffer to each partition pin: a buffer at the pin, one at the band's edge across the partition from it, and one every 60 um along the band's edge. Before, the flow's repair left one star net from the west edge to the eight pins, with 742 ps of slew at ``u_port0`` at SS (run top-signoff-4);
- buffers before the ``cfg_clk`` root's scan input, until the cfg registers' mean meets the core registers' mean at SS within 8 ps, as the functional balance leaves them. Without them the cfg registers ran 88 ps ahead at SS and 43 ps at FF in shift mode, and hold from cfg to core registers failed by up to 42.2 ps at FF (run top-signoff-4);
- buffers before both roots' scan inputs, until every partition's batch inputs pass hold by 25 ps, and then buffers before each partition's pin, until its ``batch_ready`` and se-chain scan outputs pass hold by 25 ps, no further than its batch inputs allow. The batch inputs take no hold buffers, since their functional budget has no room.

The step then repairs hold in shift mode; the repair at global route times the functional mode again.

On the tree of run top-signoff-5 (commit 6fd3b68), with estimated parasitics:

==================================================== ==================================================================================
Figure                                               Value
==================================================== ==================================================================================
Chain buffers to the partition pins                  34
Buffers before the ``cfg_clk`` root's scan input     5; the cfg registers 7.5 ps after the core registers at SS
Buffers before both roots' scan inputs               none needed: the worst batch input passed hold by 126.5 ps
Buffers before each partition pin                    8, 4, 1 and 0 for ``u_port0`` to ``u_port3``, the same for ``u_port4`` to ``u_port7``; outputs then pass hold by 28.5 ps or more, batch inputs by 126.5 ps or more
Shift-mode hold repair                               147 endpoints, 288 hold buffers; worst shift hold after it +10.0 ps
==================================================== ==================================================================================

The insertion limit of 595 ps from the ``core_clk`` pin to every sink through the partitions, and the skew limit of 100 ps per domain apart from the offsets above, are measured on the final layouts by ``make clock-tree-port`` and ``make clock-tree-top``, whose figures are in the run records.
