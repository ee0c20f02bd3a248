Clock trunk rule and record-batch pin clearance (run top-pins-2)
===============================================================

Run top-pins-1 left two classes of router violations that the flow made itself: 87 M5 rect-only markers at 29 of the clock trunk's drops, where the trunk's rule doubled the width of every layer, and 67 M5 spacing markers in the port strips beside the supply straps. This trial gives the trunk's rule to M6 and M7 only (``create_ndr -width {M6:M7 *2}``) and keeps each record-batch pin's centre 0.1 um from the M5 straps in place of 0.06 um (commit ae9fb2a; the trunk's rule was taken back afterwards). It also raised the setup margin of the repairs after the tree and at global route from 20 to 50 ps, which was not taken (see below). It was built from the floorplan on 4 threads at low priority beside the ``make signoff`` run of commit d913921, with the release run's partition views.

Results
-------

The tree's repair measured its mean at 433.8 ps at SS on the placement estimate, against 386.8 ps in run top-pins-1: the estimate times clock wires as M5, and the trunk's M5 segments are now of the layer's own width. The launch registers stood 33.2 ps after the mean. The global route stage ended with no overflow (849,884 units of demand), and its repair at -60.4 ps at ``u_launcher.launch_index[341]`` (-28.3 ps in run top-pins-1 with the 20 ps margin). A higher margin did not help the launch port's paths, so it stays at 20 ps. Run top-pins-3, with the same trunk rule and a 20 ps margin, ended its global route stage at -77.0 ps, and the ``make signoff`` run of commit d913921, with the trunk's rule on every layer, at -19.6 ps: the trunk's narrower M5 moves the placement estimate of the tree, on which the launch registers are scheduled, away from its routed timing. The trunk's rule is therefore back on every layer (commit 37833f0), and its 87 rect-only markers stay open.

The detailed route took 1 hour 25 minutes on 4 threads:

====== ===== ===== ===== ===== ===== ===== ===== ===== ===== === === === === === ===
23,137 7,453 6,654 2,074 1,491 1,327 1,207 1,150 1,131 1,087 792 605 550 373 347 344
====== ===== ===== ===== ===== ===== ===== ===== ===== ===== === === === === === ===

Of the 344 left:

- none on the trunk (87 in run top-pins-1), and none at the west edge;
- none at the die edge's record-batch pins (16 in run top-pins-1). 68 remain in the south port strip at y 1.14 to 1.25 um, where each M5 strap ends in a via to the strip's M6 strap at 1.126 to 1.414 um beside a partition's batch pin: the wire from the port buffer to that pin runs 0.048 um from the strap's end. The pins are the partition's own, so the fix lies in the strips' straps, not in the top's pins.
- 276 at the north and south ends of pair 0's channel (x 175 to 200 um), against 69 in the ``make signoff`` run and few in run top-pins-1 on the same floorplan. The global route's usage there was the same in both trials (M2, M4 and M6 at 85 to 92% in the rows above and below the SRAMs, M3 at 93% and M5 at 85% in the channel), so the count follows the local placement of the rows over the channel's mouths rather than the global route.

What was not run
----------------

The routed ECO stage, the finish and sign-off were not run on this trial. The congestion map of its global route (``scripts/congestion_map.tcl``) was read for the figures above and not committed as a picture.
