Where the top's detailed routing fails
======================================

Detailed routing of top-route-1's global-route database was run again with a violation report after every pass (``make route-top NUM_CORES=12 DETAILED_ROUTE_ARGS="-droute_end_iter 30 -drc_report_iter_step 1 -verbose 1"``, commit 00f2499). Its passes gave the same counts as in top-route-1, so the run repeats exactly::

    [INFO DRT-0199]   Number of violations = 23716.
    [INFO DRT-0199]   Number of violations = 7295.
    [INFO DRT-0199]   Number of violations = 6357.

The report after the first repair pass (7,295 violations) was binned by 20 x 20 um tiles of the die (``python3 scripts/drc_tiles.py 5_route_drc.rpt-1.rpt 20``). Over half of them lie in four tiles in the middle of the band, x 80 to 120 um and y 100 to 140 um::

    tile x   100-  120 y   120-  140: 1757
    tile x    80-  100 y   120-  140: 1290
    tile x   100-  120 y   100-  120: 739
    tile x    80-  100 y   100-  120: 431
    tile x   120-  140 y   100-  120: 324
    tile x   160-  180 y   100-  120: 286
    tile x   280-  300 y    80-  100: 185

Most are on the lower layers, where cells' pins are reached: end-of-line keep-out on M2 (1,321), spacing on M3 (1,033), end-of-line keep-out on M4 (730), shorts on M2 (506). Those tiles hold the ready queue. Read by query of the database after global route, the 20 x 20 um square at x 90 to 110 um and y 110 to 130 um held 1,408 cells in 300.2 um2 (75% of the square) with 8,331 pins: 485 scan flops, 204 OA22 cells, 190 BUFx8 clock buffers of the queue entries' gated trees and 75 of its clock gates. The band as a whole is under 40% full. The platform's placement density of 0.6 packed the queue, and the entries' gated trees and the repair then filled it further.

Densest 20 x 20 um tile of the band after the tree, cells other than taps (``scripts/cell_density.tcl`` on ``4_cts.odb``):

================================= ==============
Placement density                 Densest tile
================================= ==============
0.60 (top-route-1)                67%
0.45 with a site of padding       54%
================================= ==============

The run was stopped in its fourth pass to free the cores. The placement was run again at a density of 0.45 with one site of padding on each side of every cell during global placement (``PLACE_DENSITY``, ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``), which is run top-route-3.
