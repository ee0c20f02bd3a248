Slot pool packed after global placement
=======================================

Run top-band-2 left the slot pool's next-slot loop 383 ps short at placement: global placement had spread its 144 registers from x 0 to 207 um, the free-slot bits by the contexts that read the count and the next-slot registers in pair 0's channel beside the bank slices that read them. This run keeps that floorplan and the tree of run top-band-3 (``-apply_ndr none``), at commit 2552a26, and packs the pool after global placement with a first form of ``flow/wlp_top/slot_pool.tcl`` (sourced ahead of the bank slices, at a density of 0.60 and without the move west of the ready queue's region that commit 2d18cc6 added). The pool's cells are its registers and the logic on the paths from its free map and next slot back to its registers, with the two levels in front of them that feed nothing else. They are packed into a square at the median of the cells they connect to, in the placer's order along each axis, and the detailed placer legalizes them.

Two trials came first, each stopped once its placed timing had been read:

- With only the logic that depends on nothing outside the pool, the next-slot select, which also reads the returned slot, stayed where global placement had put it, about 100 um east of its register in pair 0's channel. The loop still missed by 455.4 ps at placement with ideal clocks.
- With the two levels in front of the registers added, one OA211 inside the loop, which also reads the take strobe, was still left out and stayed at x 185.8 um, and the loop missed by 369.3 ps.

With the cells collected from the free map and next slot, and claimed before the bank slices, the pool came to 144 registers and 1,489 cells of logic (201.2 um2), packed into an 18.3 um square at x 136.4, y 108.1 um. The tree's repair then met the loop, and the worst paths left are ``launch_ready`` to the launch registers::

    final |  0 |  642 |  15 |  3 |  3 |  +0.0% |  -20.670 |  -29673.3 |  -5860.7 |  723 | u_launcher.launch_index\[132\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 219 hold buffers.
    tns max -7906.76
    wns max -24.98

The median had put the pool in the middle of the ready queue's region, and global routing after the tree overflowed there. After 15 rounds, 1,545 of 2,737 horizontal overflows lay at x 120 to 140 um, against 224 in run top-band-3, while pair 0's channel (x 180 to 200 um) fell from 532 to 253. The global route was stopped after 16 rounds.

================================================== ============== ==============
Figure (slow corner, estimated parasitics)         top-band-3     top-band-4
================================================== ============== ==============
Setup after the tree's repair                      -165.8 ps      -25.0 ps
Setup TNS after the tree's repair                  n/a            -7.9 ns
Hold buffers in the tree's repair                  427            219
Global route overflow after 15 rounds              1,678          2,897
Of which at x 120 to 140 um (ready queue)          224            1,545
Of which at x 180 to 200 um (pair 0's channel)     532            253
================================================== ============== ==============

The top-band-3 column of overflows comes from the same database routed again at four threads in this session, since the router's rounds differ with the thread count.

The congestion map of this run's tree database (``scripts/congestion_map.tcl``, five rounds) is ``runs/pictures/top_band_4_congestion.png``, with M2, M4, M6 and M7 from top to bottom. M6 is over capacity in a column above and below the ready queue's region, far into the partitions on both sides, where the router takes the queue's east-west wires::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              399335        187242           46.89%             6 /  1 / 945
    M4              443236        228937           51.65%             6 /  1 / 928
    M6              787983        239356           30.38%             9 /  1 / 6937
    Total          3969759       1083088           27.28%            23 / 11 / 9046

against 2,767 in all and 1,528 on M6 on the map of run top-band-3.

Not run: detailed routing and sign-off. Next: the pool west of the ready queue's region at a lower density, and ``launch_ready``'s path.
