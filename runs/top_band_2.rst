Top band under the area ceiling, to global route after the tree
================================================================

After run top-band-1 the band was sized for 46% of the top's area, the tallest band that keeps the die under its 76,700 um2 ceiling, and the M6 reserve fell from 10% to 5%. The ready-queue region was widened by the placement blockages' area, which the global placer counts into every region's fixed area (it had packed the queue to 0.91 where 0.60 was asked). The partition is the new 84.672 x 88.560 um outline. The run used the flow of commit f8154e0 with the core_clk trunk::

    Outline: partition 84.672 x 88.560 um, gap 0.432 um, strips 1.080 um, band 43.470 um (161 rows, at least 35.760)
    Outline: die 339.984 x 223.290 um (1.523:1), top area 15927 um2, planned utilization 46.0%
    Ready queue region: 6427 cells (1612.9 um2, 2928 of logic) in x 96.009 to 174.744 um at a density of 0.60, 734.4 um2 of blockages allowed for

Global routing of the placed top (``scripts/congestion_map.tcl``, five extra rounds) overflowed by 2,185, a quarter of top-band-1's, still horizontal and over the ready queue's east end and the block's west end (x 160 to 200 um)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              400339        169593           42.36%             3 /  1 / 159
    M4              443236        220020           49.64%             5 /  1 / 673
    M6              787983        228204           28.96%             4 /  0 / 1039
    Total          3970763        923792           23.26%            14 / 14 / 2185

Placed timing with ideal clocks (``flow/wlp_top/check_place.tcl``, slow corner) shows the write loop with room: +105.9 ps from a context's fill register to bank 6's write pins and +383.9 ps back to a fill register, against +132.6 ps and +417.3 ps in run top-place-1. The worst path is elsewhere: the slot pool's next-slot loop misses by 383.0 ps (TNS -310 ns), because its cells were spread along the band with the ready queue's region between them: its 144 registers lie from x = 0 to 207 um (median 30 um), the free-slot bits at the west end and the next-slot registers beside the bank slices, whose address select reads them. A trial that put the slot pool into the ready queue's region (7,688 cells, 1,770.3 um2, x 90.0 to 174.7 um) made the global placer diverge at that density (GPL-0305), as the queue at 0.45 had; keeping the slot pool together is still open.

The tree and its repair were built (``make cts-top`` steps). Setup after the repair was -165.8 ps at SS (884 endpoints), in three groups: ``launch_ready`` to the 512 launch registers (-101.8 ps), the write loop from ``u_context.c_select`` to bank 6 (-73.3 ps), and the slot pool's next-slot loop (-165.8 ps), whose cells lie up to 40 um apart. Hold took 427 buffers, many of them on scan inputs inside the ready queue.

The flow's global route after the tree did not converge. After 25 of its 30 rounds the congestion report held 63,411 horizontal overflows, 34,060 of them at x 120 to 140 um and 34,702 at y 110 to 120 um, which is the ready queue's region around the trunk's row. The tree had added the queue's 128 entry clock trees with double-spaced root nets (the router dropped that rule on many of them, GRT-0273) and most of the 427 hold buffers there. The run was stopped there.

The congestion map of the placed top is ``runs/pictures/top_band_2_congestion.png`` (M2, M4, M6 and M7 from top to bottom, blue at no use, green at half, red at capacity, white over it), and the placed layout ``runs/pictures/top_band_2_place.png``.

===================================== ================ ================ ================
Figure                                top-signoff-5    top-band-1       top-band-2
===================================== ================ ================ ================
Band height                           58.59 um         38.88 um         43.47 um
Die area                              78,328 um2       71,764 um2       75,915 um2
Planned utilization                   32.7%            52.1%            46.0%
Global route overflow, placed         -                8,620            2,185
Global route overflow, after tree     0                -                63,411 (25 rounds)
Setup after the tree's repair, SS     -                -                -165.8 ps
===================================== ================ ================ ================

Not run: detailed routing and sign-off. Next: the ready queue at a density of 0.45 and no double spacing on the entry clocks' roots.
