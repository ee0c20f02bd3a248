Top with a wider band, to global route
======================================

Global routing of top-cts-1 did not converge: after 25 minutes in its overflow iterations the congestion report still held about 120,000 overflows, all east of x = 180 um, beside and over the SRAM block and spilling over the partitions to either side of the band. The SRAMs block M1 to M4, so over the block only M6 runs horizontally (about 490 tracks in the 35.9 um band once the M6 straps are taken), while about 1,000 nets must pass it: the write data, masks and addresses of the eastern banks and the read data of every bank on its way to the launch register at the east edge.

The band now keeps 30 rows above and 30 below the SRAM block (``BAND_ROUTING_ROWS``), which makes it 52.11 um tall and the die 333.072 x 228.690 um. The top's planned utilization falls from 52.9% to 35.6%. The run was made with ``make grt-top`` on the flow of commit b3c940a and the routing reserve of the commit after it::

    Outline: partition 82.944 x 86.940 um, gap 0.432 um, strips 1.080 um, band 52.110 um (193 rows, at least 51.960)
    Outline: die 333.072 x 228.690 um (1.456:1), top area 18481 um2, planned utilization 35.6%

With the platform's 25% reserve on every layer, global routing ended on 9 overflows at 22% usage (GRT-0116), and it suggested 23%. With 20% it ended clean::

    Total          4246505        938893           22.11%             0 /  0 /  0

The taller band made the tree longer: the registers' mean arrival is 543.0 ps at SS (486.6 ps before), the partition pins 356.2 to 411.0 ps, the SRAM clock pins 511.5 to 535.9 ps, and cfg_clk took 14 root buffers to reach 560.4 ps. After the tree's repair the worst setup slack was -106.7 ps, again on the launch clock gate's enable and ten more gate enables, and hold was met but for one skid-register input at -5.7 ps that setup holds against.

================================= ============== ==============
Figure                            top-cts-1      top-route-1
================================= ============== ==============
Band height                       35.91 um       52.11 um
Planned utilization               52.9%          35.6%
Global route overflow             about 120,000  0
core_clk register mean (SS)       486.6 ps       543.0 ps
Setup slack after the tree        -66.4 ps       -106.7 ps
================================= ============== ==============

Repair at global route took 38 minutes. Setup ended at -58.7 ps on 30 endpoints (TNS -132.1 ps), led again by the launch clock gate's enable. Hold ended at -145.8 ps (TNS -1,571 ps) on ``u_launcher.read_node_id``, which repair could not mend within its margin (RSZ-0064); with placement parasitics after the tree the same path met hold by 11.7 ps, so the global-route estimate of its capture clock's wiring is the cause to read next::

    final |       0 |    6029 |      171 |      0 |    27 |    +0.2% |  -58.724 |   -34487.4 |     -132.1 |     30 | u_launcher.u_launch_gate.icg/ENA
    final |       9 |       0 |            0 |    +0.1% | -145.759 | -1571.334 | u_launcher.read_node_id[0]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin. The layout after the tree is ``runs/pictures/wlp_top_cts.png``.

The project's own checks were run on this run's database after the tree (``4_cts.odb``), since the routed one did not exist yet::

    PASS scan_sim wlp_top: 37 chains, 49467 flops, lengths 1294/1294/1381/1382/... /1639/1639/1639/1639/103, every pattern arrived
    FAIL utilization wlp_top: 38.7% (target 52 +/- 2)
    PASS slvt wlp_top: 7.3% of 29416 cells (at most 32%)
    PASS hold_buffers wlp_top: 1.33% of 4831.0 um2 of cells (877 buffers, 64.2 um2; at most 8%)
    PASS channels wlp_top: widest of 6 channels 0.43 um (at most 12)

The scan simulation shifts through all 37 chains of the top and the eight partitions, with each partition's routed database in place. Repair at global route added hold buffers after these figures, so the hold-buffer share is a lower bound. The clock tree and clock slew checks need extracted parasitics and wait for the routed layout.

Detailed routing (``make route-top``, 12 threads, not the 8 that the other runs pinned) started from the global-route database. It is not converging at a pace that ends within the session::

    [INFO DRT-0199]   Number of violations = 23716.    first pass, 25 minutes
    [INFO DRT-0199]   Number of violations = 7295.     first repair pass, 50 minutes
    [INFO DRT-0199]   Number of violations = 6357.     second repair pass, 35 minutes

The router writes no violation report before it ends, so where the violations lie has not been read. The SRAM pin channels, 8.64 um wide with about 400 pins between two facing SRAMs, and the spots where global routing overflowed before the last fix are the first places to look. The run was left going, and no routed database, GDS or sign-off run of the top came from it.
