Partition placement, first run
==============================

The first full-size synthesis and placement of ``wlp_port`` at 940 ps, run with ``make place-port`` and reported with ``make timing-port`` at commit 18f66b3.

Synthesis gave 20,237 cells in 3,037.1 um2 with 5,351 flip-flops, eight clock gates and the clock root mux. The plan expects about 23,000 cells per partition, so the partition is about 12% smaller than planned. Nothing was added or removed to move the count. The outline script sized the core from the synthesized area, the growth of every flop into its scan twin (390.1 um2) and the taps (45.2 um2) at 52%::

    Outline: cells 3041.1 um2, scan growth 390.1 um2, taps 45.2 um2
    Outline: core 79.920 x 83.700 um, die 82.080 x 85.860 um, planned utilization 52.0%

After placement and repair::

    report_timing: cells 19592 (flops 5351, clock gates 8, buffers and inverters 1908), taps 1088
    report_timing: cell area 3400.5 um2, core 79.92 x 83.70 um, utilization 50.8% without taps
    report_timing: LVT 6760, RVT 9087, SLVT 3745 (19.1% of cells)
    report_timing: core_clk   WNS 37.709835 ps
    report_timing: se_clk     WNS 248.672058 ps

The clocks are still ideal. The worst core path runs from the ``beat_ready`` port through the beat queue's pop to the 144 loads of the output register and the fill counter, with the 40% of the period that the partition keeps. Its slack moved between +4.3 ps and +39.8 ps over three placements, so its margin is thin and the clock tree will move it. The worst internal path, from the coalescer's match to the held indices, has +192 ps. The se side has +249 ps.

Scan chains were stitched by location after global placement: two se chains of 1,294 flops and two core chains of 1,381 and 1,382. None ends on a synchronizer's first stage. The floorplan check measured 51.3% utilization with taps after global placement and found the se-domain flops on the outer side (mean height 69.6 um in the 83.7 um core).

Not checked in this run: clock tree, hold, routing, and the partition's cells with the top around it.
