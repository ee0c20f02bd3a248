Top clock tree on the routed partition's views
==============================================

The top was placed again on the views of the routed partition (port-signoff-2) and taken through the clock tree and its repair (``make cts-top``, commit 2ec6c4a for the flow, b543450 for the bench). Timing is at both corners with placement parasitics. Figures through an SRAM rest on its typical-only view and are estimates.

Five problems came up on the way, each fixed before the run that is recorded here:

- The partition views from the routed layout carry their clock-tree arcs, and with them timing-driven global placement put 190 cells, most of them timeout counters, in the four-row port strip along the north edge, 90 um from the band. A timeout path missed by 548.6 ps at placement. Soft blockages over both strips during global placement keep the top's logic in the band, and the strips still take the port buffers.
- The tree builder stopped with RSZ-3006, because it buffers the long wire from the clock pin into the root mux, which the flow keeps dont_touch. The mux is freed for the tree and kept again before repair.
- With the SRAM clock gates placed near their enable logic, up to 107 um from their SRAM, the tree builder balanced everything to the slowest gated branch: 637.6 ps of register insertion and 110 delay buffers. Each SRAM clock gate now stands beside its SRAM's clock pin, and the registers' mean arrival fell to 486.6 ps with 66 delay buffers.
- The partitions' views give ``scan_en`` over a nanosecond of setup, since the partition never times it in the functional mode, and repair stalled on it at -2.4 ns. The flow now cuts setup from ``scan_en``, which only shift mode uses.
- The partitions clock their batch registers about 210 ps after ``se_clk`` reaches their pins, and the top's batch inputs count from the edge at the top's pins. Hold repair spent 4,811 buffers on this and still missed by 79.6 ps. The flow now leaves that hold gap to sign-off, and it stands as an open item.

Clock arrivals after the tree, from ``flow/wlp_top/clock_report.tcl``::

    Clock arrival: core_clk registers, mean over 6556: slow 486.6, fast 279.5
    Clock arrival: cfg_clk registers, mean over 103: slow 503.7, fast 260.7
    Clock arrival: u_port1/core_clk: slow 297.3, fast 174.6
    Clock arrival: u_port2/core_clk: slow 342.1, fast 191.4
    Clock arrival: u_launch_buffer.g_bank[1].u_bank.u_ram/wclk: slow 472.3, fast 238.4
    Clock arrival: u_launch_buffer.g_bank[2].u_bank.u_ram/rclk: slow 493.3, fast 272.4
    Clock balance: 12 buffers at the cfg_clk root, cfg_clk mean 503.7 ps after

Repair after the tree::

    final |  0 | 426 | 23 | 4 | 17 | +0.0% | -66.356 | ... | 11 | u_launcher.u_launch_gate.icg/ENA
    [INFO RSZ-0046] Found 6708 endpoints with hold violations.
    final |  2 | 457 |  0 | +0.1% |  3.697 | 0.000 | u_launcher.skid_valid$_SDFFE_PP0P_/D

======================================= ============== ==================
Figure                                  top-place-2    top-cts-1
======================================= ============== ==================
Worst core_clk setup slack              -23.5 ps       -66.4 ps
Failing setup endpoints                 17             11
Hold at both corners                    not built      +3.7 ps, 457 buffers
core_clk register mean arrival (SS)     ideal          486.6 ps
Partition pins (SS)                     ideal          297.3 to 342.1 ps
SRAM clock pins (SS)                    ideal          472.3 to 493.3 ps
======================================= ============== ==================

The eleven setup misses are the enables of the launch clock gate and of some SRAM write gates. A clock gate is clocked ahead of the registers that it drives by its own delay and subtree, so its enable has 50 to 60 ps less than a register's input. The launch gate takes ``launch_ready`` through the 330 ps that the launch budget leaves, and the write gates now sit beside their SRAMs, up to 100 um from the fill select.

Global routing of this database (``make grt-top``) with the stock settings was still in its overflow iterations after 25 minutes, at about 100 s an iteration, and no congestion map has been read yet. Detailed routing, GDS and the top's sign-off run were not reached in this run.
