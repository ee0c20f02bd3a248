Top band at 52%, to global route
================================

The band was sized for 52% of the top's area, with the port strips, edge rows and gaps counted as top area and 12% of growth allowed from synthesis to routing. The ready queue got a placement region against the SRAM block's west end at a density of 0.60, and each bank's write cone (lane muxes, mask and address select) was moved into its pair's pin channel after global placement. The run placed the top on the routed partition views of run top-signoff-5 (82.944 x 86.940 um) with the ready queue of commit 0a4a77a, and then routed it globally without a clock tree (``scripts/congestion_map.tcl``, five extra rounds)::

    Outline: partition 82.944 x 86.940 um, gap 0.432 um, strips 1.080 um, band 38.880 um (144 rows, at least 35.760)
    Outline: die 333.072 x 215.460 um (1.546:1), top area 14074 um2, planned utilization 52.1%
    Ready queue region: 6427 cells (1612.9 um2, 2928 of logic) in x 98.690 to 167.832 um at a density of 0.60
    Bank slices: pair 0, 1180 cells (145.0 um2), 851 moved into x 177.272 to 184.842 um

Global placement failed twice before this run. With the launch region 40 um wide, as for the 58.6 um band, the region was 119% full (GPL-0301). With the bank slices as placement regions, each 7.6 um channel came out more than full, because the placer counts the 719 um2 of soft blockages over the port strips into every region's fixed area; the slices are therefore moved after global placement. With the ready queue at a density of 0.45 the rest of the band had to reach 0.73, and the placer diverged (GPL-0305).

Global routing overflowed, almost all of it horizontally (8,106 of 8,620) and east of x = 160 um, over the ready queue's region and the SRAM block, and over the partitions up to 40 um either side of the band::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              343539        142920           41.60%             4 /  1 / 300
    M4              384263        193803           50.43%             4 /  1 / 2095
    M6              729464        231230           31.70%             5 /  1 / 5716
    Total          3617954        905652           25.03%            16 / 13 / 8620

About 1,000 to 1,300 nets cross each north-south cut through the block (1,027 at x = 220 um, 1,275 at x = 260 um, counted from the placed pins): read data on its way east to the launch registers, the record beats of partitions 2, 3, 6 and 7 on their way west to the arbiter, and the beat lanes, fill selects and slot numbers that feed the slices in the channels. Over the SRAMs only M6 runs east and west. The same run with 30 extra rounds was still overflowing after 20 of them.

The congestion map (``runs/pictures/top_band_1_congestion.png``) shows M2, M4, M6 and M7 from top to bottom, blue at no use, green at half, red at capacity and white over it. M2 and M4 are white over the partitions, which block them. M6 is over capacity over the block and the ready queue and into the partitions beside them. The placed layout is ``runs/pictures/top_band_1_place.png``.

===================================== ================ ================
Figure                                top-signoff-5    top-band-1
===================================== ================ ================
Band height                           58.59 um         38.88 um
Die                                   333.072 x 235.17 333.072 x 215.46
Planned utilization                   32.7%            52.1%
Global route overflow, after tree     0                -
Global route overflow, placed         -                8,620
===================================== ================ ================

Not run: the clock tree, timing and detailed routing. The partition views are those of the old 82.944 um partition, since the new one was still being routed.
