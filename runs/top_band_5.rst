Slot pool west of the ready queue, launch registers clocked late
================================================================

Run top-band-4 packed the slot pool where the median of its connections lay, in the middle of the ready queue's region, and global routing overflowed there. Its tree's repair left ``launch_ready`` to the launch registers as the worst paths, at -25.0 ps. This run, at commit 2d18cc6, makes two changes on the floorplan of run top-band-2:

- The pool is packed at a density of 0.45, and its square is moved west of the ready queue's region when the median lies inside it. It came to 144 registers and 1,489 cells of logic (201.2 um2) in a 21.1 um square at x 74.3, y 106.7 um, against the region's west edge at x 96.0 um.
- After the tree's balance, the 532 launch registers move onto 102 leaf buffers of their own, with one delay buffer in front of each, so that they are clocked 31.6 ps after the register mean at SS (``flow/wlp_top/launch_schedule.tcl``, target 35 ps).

``launch_ready``'s input delay counts from the late arrival of a register at the mean, while the launch registers capture on their early arrival, so with 5% OCV the port loses about 40 ps of its 330 ps inside the block. On run top-band-4's tree the launch registers had 30 ps of hold at FF and 80 ps of setup on their outputs, which left room to clock them later. A rebuilt enable tree was tried first on that tree: with its 98 buffers removed, the resizer's design repair built a chain of nine buffers, and setup fell to -78.5 ps after timing repair.

At placement with ideal clocks the slot pool's loop now misses by 95.0 ps, against 383.0 ps in run top-band-2, and the tree's repair meets setup::

    final |  0 |  507 |  11 |  1 |  1 |  +0.0% |  6.407 |  -29662.2 |  0.0 |  223 | u_launcher.launch_index\[166\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 530 hold buffers.
    tns max 0.00
    wns max 0.00

The launch offset costs hold buffers: the scan inputs of the launch registers follow registers clocked at the mean, and the repair put 530 hold buffers in, against 219 in run top-band-4.

=============================================== ============== ============== ==============
Figure (slow corner, estimated parasitics)      top-band-3     top-band-4     top-band-5
=============================================== ============== ============== ==============
Slot pool loop at placement, ideal clocks       -383.0 ps      -369.3 ps      -95.0 ps
Setup after the tree's repair                   -165.8 ps      -25.0 ps       0.0 ps
Hold buffers in the tree's repair               427            219            530
``core_clk`` register mean after the repair     389.8 ps       390.2 ps       394.0 ps
Global route overflow after 5 rounds            3,757          n/a            3,433
Global route overflow after 15 rounds           1,678          2,897          1,379
Global route overflow after 25 rounds           n/a            n/a            395
=============================================== ============== ============== ==============

The top-band-3 column of overflows comes from the same database routed again at four threads in this session. After 25 rounds, 108 horizontal and 81 vertical overflows lie at x 180 to 200 um (pair 0's channel) and 63 at x 120 to 140 um (the ready queue). After its 30th round the router took the double-width rule off the trunk's first net (GRT-0273) and ran its 30 rounds again, with 2,314 overflows after five of them and 284 at the end, after 2 hours 20 minutes in all::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              399276        194393           48.69%             1 /  1 / 20
    M4              443236        238326           53.77%             2 /  1 / 33
    M6              787983        225010           28.56%             2 /  0 / 194
    M7             1419990        174454           12.29%             1 /  1 / 14
    Total          3969700       1243430           31.32%             6 /  5 / 284
    [INFO GRT-0303] Global routing runtime = 02:20:22

The global route was run with ``-allow_congestion``, so that the flow goes on with the overflow left.

The congestion map of this run's tree database (``scripts/congestion_map.tcl``, five rounds) is ``runs/pictures/top_band_5_congestion.png``, with M2, M4, M6 and M7 from top to bottom, and the placed top is ``runs/pictures/top_band_5_place.png``, with the slot pool's square west of the ready queue. After five rounds the map has 2,018 overflows, 1,157 of them on M6, against 9,046 and 6,937 on the map of run top-band-4. M6 is still over capacity over the ready queue and the SRAM block's west half, and out over the partitions on both sides::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              399276        188127           47.12%             3 /  0 / 258
    M4              443236        229656           51.81%             3 /  1 / 416
    M6              787983        229916           29.18%             6 /  0 / 1157
    Total          3969700       1042074           26.25%            15 /  8 / 2018

Layer reserve
-------------

The router's rounds grow slow once few overflows remain, so the layer reserve was tried on this run's tree database, ten rounds each and ten more after the router drops the trunk's rule. The reports show that the router counts the M6 supply straps into the layer's reduction: at 0.05 and at 0.10 alike M6 keeps 787,983 of its 984,372 tracks (19.95% off), while at 0 it keeps all of them, the straps ignored. A global route at 0 on M6 therefore looks nearly clear (106 overflows) where the detailed router would meet the straps, and that setting was not taken further. Giving the lower layers more room did help. The round columns sum the congestion reports' overflows, and the last column is the router's final total:

========================================================= =========== =========== ===========
Reserve (M2, M3, M4, M5, M6, M7)                          round 5     round 10    end
========================================================= =========== =========== ===========
0.20, 0.20, 0.10, 0.20, 0.05, 0.20 (the flow's, this run) 3,433       1,684       284 after 60
0.20, 0.20, 0.10, 0.10, 0.01, 0.05                        2,884       n/a         854 after 20
0.10, 0.15, 0.05, 0.15, 0.01, 0.10                        1,744       n/a         696 after 20
========================================================= =========== =========== ===========

These trials did not go on to detailed routing, and how the detailed router takes M2 and M4 at a smaller reserve is not known. The whole global-route stage was also run on this tree with the third reserve and ten rounds: the route took 23 minutes to 773 overflows (432 on M6, 246 on M4), and the design repair after it took 275 seconds, where the flow's reserve had left it still running after an hour.

A trial placement with the ready queue's region at a density of 0.50 (x 83.6 to 174.7 um), the pool being out of it, diverged in global placement like the trial at 0.45 in run top-band-3 (GPL-0305, overflow still at 0.91 after 1,150 iterations), so the queue stays at 0.60.

The stage's design repair on global-route parasitics then ran at 1,000 nets in 1 to 7 minutes, because each repaired net is routed again through the congested rounds, and after 45 minutes it had reached 21,000 of 35,816 nets. On the floorplan of run top-signoff-5, which routed without overflow, the same repair took 13 seconds. It was still running when this record was written. Not run: detailed routing, the finish, sign-off and the project's own checks on the routed top.
