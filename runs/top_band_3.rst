Top band under the area ceiling, tree without double spacing below the trunk
=============================================================================

Run top-band-2's global route after the tree overflowed by 63,411, most of it over the ready queue's region. The tree builder gives double spacing to every root net that it is handed, and with ``-clk_nets`` those are the 128 entry clocks of the ready queue and every other gated net, so the queue's region lost a large share of its tracks to clock nets (the router dropped the rule on many of them, GRT-0273). This run builds the tree again on the same placement (``3_place.odb`` of run top-band-2) with ``-apply_ndr none``; the trunk keeps its own double-width rule. A trial with the ready queue at a density of 0.45 did not get that far: once timing-driven placement had added its repair, the rest of the band had to reach 0.67 and the global placer diverged (GPL-0305), so the queue stays at 0.60.

The tree's figures and the setup after its repair are those of run top-band-2 (-165.8 ps at SS, 884 endpoints), since the spacing rule does not enter the placement estimate.

The flow's global route after the tree converges slowly. The congestion reports that it writes every five rounds read::

    round     5      10      15      20      25
    overflow  5,228  2,101   1,690   1,257   521

against 47,330, 39,211 and 43,546 in run top-band-2. After 15 rounds 1,449 of the 1,690 are horizontal, 566 of them at x 180 to 200 um (the SRAM block's west end, where pair 0's channel holds 1,140 slice cells against about 870 in the other channels) and 266 at x 120 to 140 um (the ready queue), and 232 are vertical at the bottom of pair 0's channel. The later rounds took several minutes each. Detailed routing was not started on a global route that still overflowed.

===================================== ================ ================
Figure                                top-band-2       top-band-3
===================================== ================ ================
Global route overflow, round 5        47,330           5,228
Global route overflow, round 10       39,211           2,101
Global route overflow, round 15       43,546           1,690
Global route overflow, round 20       41,325           1,257
Global route overflow, round 25       64,108           521
===================================== ================ ================

The congestion map of the tree's database (``scripts/congestion_map.tcl``, five rounds, 2,767 overflows of which 1,528 on M6) is ``runs/pictures/top_band_3_congestion.png``, with M2, M4, M6 and M7 from top to bottom (blue at no use, green at half, red at capacity, white over it). M6 is over capacity over the ready queue and the block's west half and into the partitions next to the band; M7 is used over the block, and M2 and M4 are white over the partitions, which block them::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              399355        190573           47.72%             3 /  0 / 353
    M4              443236        238052           53.71%             4 /  1 / 625
    M6              787983        243017           30.84%             5 /  1 / 1528
    Total          3969779       1066261           26.86%            13 / 13 / 2767

Not run: detailed routing and sign-off. Next: room for pair 0's channel (its slices and the hold buffers of its SRAM inputs), and the ready queue's remaining overflow.
