make signoff at commit cfde3b2: the top stopped in global route's incremental step
=================================================================================

``make signoff NUM_CORES=10`` in a clone of the repository with its own empty build folder. The clone was made at commit 8d8df66 and built the partition to GDS there (``make final-port NUM_CORES=4``); it was then brought to commit cfde3b2, whose changes since 8d8df66 touch only the top's RTL (``wlp_launcher``), the top's flow scripts, ``signoff.mk`` and documents, and ``make signoff`` ran from there. It reran the partition's last two stages, its sign-off, and the top from synthesis.

The partition
-------------

Sign-off passed, with the same figures as run port-hold-1::

    SIGNOFF PASS wlp_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup +6.8 ps at SS, hold +4.9 ps at FF (+28.0 ps at SS), cell area 3,694.3 um2, utilization 54.4%, IR drop 0.19%, no router or deck violations, lines 100% and branches 100% covered, 100% of mutants killed.

The top
-------

The tree and its repair gave the same figures as the trial of run top-cts-2 with ICGx5 SRAM clock gates::

    Clock balance: core_clk mean 514.3 ps, cfg_clk mean 105.9 ps before
    Clock balance: 13 buffers at the cfg_clk root, cfg_clk mean 513.8 ps after
    final |  0 | 836 | 23 | 24 | 18 | +0.0% | -22.051 | -32748.0 | -1582.1 | 541 | u_slot_pool.next_slot\[0\]$_SDFFE_PN0P_/D
    [INFO RSZ-0032] Inserted 656 hold buffers.

Global routing, with 20% of every layer reserved, cleared its overflow in the tenth extra round. The repair of the routed design then found 49 slew violations and added 74 buffers, and the incremental route of the moved nets stopped the step::

    [INFO GRT-0303] Global routing runtime = 00:02:48
    [INFO RSZ-0038] Inserted 74 buffers in 49 nets.
    global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The flow script leaves no congestion allowance on its incremental routes, so the first route needs headroom. Two trials ran the global route step on the same tree:

=================================== ==================== ====================
Figure                              15% on every layer   10% on M4 and M6,
                                                         20% on the rest
=================================== ==================== ====================
Extra rounds to clear the overflow  11                   6
Slew repairs at global route        27 nets, 41 buffers  18 nets, 28 buffers
Incremental routes                  passed               passed
Setup after the repair              -2.1 ps, 285         -13.9 ps, 351
                                    endpoints            endpoints
Hold as the repair reports it      -30.9 ps, no         -0.9 ps, 2 buffers
(10 ps margin)                      buffer added         added
=================================== ==================== ====================

The flow now reserves 10% of M4 and M6 (commit bfae0a8): the band's east-west wiring runs on M2, M4 and M6, and over the SRAMs on M6 alone, and with that setting hold was repaired. The next ``make signoff`` ran at that commit.
