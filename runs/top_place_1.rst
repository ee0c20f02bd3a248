Top floorplan and placement
===========================

The first placement of ``wlp_top`` with ``make place-top``, with the eight partitions as hardened blocks from the views of the placed partition and ``NODE_CONTEXTS`` at 16. The timing below is at the slow corner with ideal clocks, 5% OCV, 28 ps setup uncertainty, scan flops and clock gates, and the SRAM's typical-only view with a 10% derate, so every figure through an SRAM is an estimate.

The SRAMs keep row orientation. They stand as four facing pairs (left one MY, right one R0) around shared pin channels in a band of 36 um, ending in the launch block at the east edge. The die is 329.6 x 210.3 um (1.57:1)::

    check_place: 27674 cells, 4607 um2 of cells, 63 um2 of taps, 2247 um2 of SRAM
    check_place: die 329.616 x 210.330 um, top area 12949 um2, utilization 53.4%
    check_place: pin_access found 5572 access points on the macros, no macro pin without one

The write loop closes with margin. From a context's fill register through the lane muxes to an SRAM write pin the slack is +132.6 ps, and back into a fill register +417.3 ps. The path is ten cells long: three gates of the context select, five buffers of the select fan-out and two gates of the lane mux::

    u_context.g_context[13].context_position[20]$_DFF_P_/QN   59.2
    _37227_/Y (AND4x1_ASAP7_75t_SL)                            203.5
    place7499/Y (BUFx2_ASAP7_75t_L)   fanout 16                 504.5
    _38531_/Y (OR4x1_ASAP7_75t_SL)                             647.4
    u_launch_buffer.g_bank[6].u_bank.u_ram/wdata_in[58]        729.4   slack 132.6

The worst core_clk path is -23.2 ps (TNS -66.9 ps) to the write address of bank 6, within the 5% (-47 ps) that placement is allowed. The supply grid reaches every SRAM (44 or more vias on each M4 supply pin) and every partition (over 200 vias on each M5 supply pin).

Before this run, the first power grid of the top ran for over 30 minutes and grew past 29 GB without finishing, and was stopped. The grid script was rewritten before this placement.

Not done: clock tree, routing, a whole sign-off run, and flat timing with the partitions' own paths.
