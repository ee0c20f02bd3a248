Bank slices over the SRAMs' height (run top-pins-3)
===================================================

The bank slices (``flow/wlp_top/bank_slices.tcl``) spread each pair's write cone over the band's height, so about a quarter of the cells stand in the rows above and below the SRAMs, at the ends of the pair's channel, where the band's east-west wiring passes and where most of the router's violations lie (pair 0). This trial spreads them over the SRAMs' height only, on run top-pins-2's floorplan and flow (the trunk's rule on M6 and M7, a 20 ps setup margin), built to the global route stage on 4 threads. A first attempt kept all logic out of those rows with soft placement blockages, and global placement stopped (GPL-0301, 128.4% in a region): the placer counts every soft blockage into each region's fixed area.

Global route: no overflow, 838,243 units of demand. Usage of the global route's cells (mean, and cells at 90% or more), against run top-pins-2:

============================== ====================== ======================
Region, layer                  top-pins-2             slices over the SRAMs
============================== ====================== ======================
rows below pair 0, M2          85%, 178               80%, 126
rows below pair 0, M4          86%, 205               81%, 152
rows above pair 0, M4          90%, 221               89%, 211
pair 0's channel, M2           71%, 296               74%, 366
pair 0's channel, M5           85%, 441               77%, 268
============================== ====================== ======================

The relief at the channel's ends is small and the channel itself fills on M2, so the change was not taken without a detailed route. The stage's repair ended at -77.0 ps on the launch port's paths, with the trunk's rule on M6 and M7 alone (see run top-pins-2). The detailed route, the ECO stage and sign-off were not run.
