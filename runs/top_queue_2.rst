The ready queue's read mux in groups of eight entries (trial on a branch)
=========================================================================

Run top-queue-1 found why global placement leaves each of the ready queue's entries across the whole queue: synthesis builds each bit's 128-way AND-OR read mux in its own order, pairing entries that have nothing to do with each other (bit 0 pairs entry 0 with entry 99), and the placer follows the mux. This trial changes the RTL so that the mux follows the entries: the read is an AND-OR over groups of eight neighbouring entries, and each group's result is a net that synthesis keeps (``(* keep *)``), so it pairs entries only within their group; the sixteen group results are then ORed. The function is unchanged. The change was made on a branch (commit f29416b, from main at 6d56e43) and taken into main after this run (commit 53f063c), with one flow change: the ready queue's entry gates and leaf buffers are left where the tree builder puts them, in place of spreading them over the band's height, since an entry's registers now stand together.

On the branch, the top's bench (25 of 25 items), design and coverage groups of sign-off pass (``signoff run signoff/wlp_top.toml --only design,bench,coverage``).

Placement
---------

The top was synthesized, floorplanned and placed on the branch (6 threads, the partition's views of run port-eco-1). Its global placer diverged on the top level and went back to its snapshot of least wirelength, at an overflow of 0.195 (GPL-0999), where run top-band-7's placement had converged; the flow went on from there. Half-perimeter of the nets with two or more pins in the queue's region (``scripts/queue_array_trial.tcl`` with ``TRIAL_BASE``), against the placed top of run top-band-7:

============== ========== ==========
Nets (um)      top-band-7 groups
============== ========== ==========
entry clocks   12,676     4,348
other logic    20,745     22,047
buffers        26,557     13,471
============== ========== ==========

An entry's 25 registers now stand in a strip of about 37 by 4 um (entry 0 at x 100 to 137 um, y 107 to 111 um), where they had spanned about 65 by 37 um.

Global route stage
------------------

After the tree (6 threads) the global route stage ends with no overflow, on 836,849 units of routing demand and 558,554 um of wire, against 1,026,066 and 678,933 um for the same floorplan with the previous RTL in the release run (``make signoff`` at commit eba4d2f). Its timing repair ended 7.8 ps inside the 20 ps margin (2.3 ps above it in the release run), at the launch registers. The usage of the global route's cells in the ready queue's region (x 96 to 175 um, y 89.9 to 133.4 um, ``scripts/congestion_map.tcl``), mean and number of cells at 90% or more, against run top-band-7:

====== ====================== ======================
Layer  top-band-7             groups
====== ====================== ======================
M2     82.7%, 3,831           74.0%, 2,370
M3     75.1%, 2,718           49.6%, 263
M4     79.1%, 3,759           69.3%, 1,356
M5     57.0%, 1,638           28.6%, 69
M6     89.7%, 4,164           81.2%, 1,935
====== ====================== ======================

The congestion map by layer is ``runs/pictures/top_queue_2_congestion.png`` (M2, M4, M6 and M7 from the top).

Detailed route
--------------

The detailed route ran on 4 threads beside the release run (1 hour 15 minutes, six passes). Its count after each pass, against the release run, which has the previous RTL on the same floorplan and scripts:

=========== ============== ==============
Pass        groups         release
=========== ============== ==============
0           23,766         41,043
1           7,126          21,610
2           6,327          20,322
3           1,934          10,888
4           1,064          8,803
5           701            7,332
=========== ============== ==============

By 10 um tile (``scripts/drc_tiles.py``), the 701 lie in pair 0's pin channel (x 180 to 200 um: 129 at y 130 to 140, 84 at y 90 to 100, 50 and 42 beside them), at x 40 to 50 um, y 110 to 120 um (88), in pair 3's channel at y 90 to 100 um (42) and at the west edge's pins; the ready queue's region (x 96 to 175 um) has almost none. By type: end-of-line keep-outs on M2 to M4 (207), M5 spacing (75), M2 shorts (74), M5 rect-only (69).

The routed ECO stage's own extraction of this route (``flow/common/eco.tcl`` as of commit e5e8b13, with ``ECO_DRC_LIMIT=1000`` so that it would route the violations' nets) gave no pin over the slew limit at SS (worst 314.8 ps) or FF (286.9 ps), setup -64.7 ps at SS and hold +1.5 ps at FF, against 182 pins over, -58.6 ps and -15.0 ps on the release run's route before its ECO stage. Its repairs changed 309 cells, and its route of 1,149 nets (the 367 in the router's violations and those of the changed cells, with 34,137 held) stood at 3,106 and then 2,834 violations after its first two passes; it was stopped to leave the machine to the release run. The stage's limit stays at 500.

Finish and sign-off
-------------------

The routed ECO stage of commit e5e8b13 left the route as it stood (701 violations, over its limit of 500), and the finish and GDS ran on 14 threads. A whole sign-off run followed (``signoff run signoff/wlp_top.toml -j 14``, 36 minutes) from a checkout of main at commit b31f500, whose RTL and scripts are those of this build, with the release run's partition (its build and sign-off folders linked in). The layout picture is ``runs/pictures/top_queue_2_layers.png`` (``scripts/gds_picture.py``, M1 to M6).

SIGNOFF FAIL wlp_top, 21 groups passed; failed: slack, clocks, electrical, levels, record; open: routing, drc, lvs. Against the release run:

================================== ============================== ==============================
Figure                             groups (this run)              release
================================== ============================== ==============================
setup at SS                        -64.7 ps, 264 endpoints,       -185.5 ps, 1,276 endpoints,
                                   4.1 ns in all                  106.6 ns in all
hold                               -8.1 ps, shift mode at SS      +0.008 ps
                                   (23 endpoints)
routing check                      705 violations, 4 of 34 items  7,891, 4 of 48 items
LVS shorts                         66                             303
DRC rule items failing             14 of 17 (201 markers)         23 of 26 (1,453 markers)
clock-pin slew at TT               40.07 ps, passes               130.56 ps, 863 pins over
pins over the slew limit at SS     none                           110
IR drop, worst rail                0.83%                          1.05%
wire                               489,156 um                     625,713 um
cell area                          5,062.6 um2                    5,231.5 um2
placed cells                       31,105                         32,408
================================== ============================== ==============================

- slack: setup's worst path runs from ``u_context.c_select[5]`` to ``u_slot_pool.free_slots[2]``; shift-mode hold misses at SS from ``scan_in[36]`` to ``u_axi_regs.write_word[6]``'s scan input, by 8.1 ps.
- clocks and electrical fail only because their pending rows (``wlp_top:clocks:slew/*``, ``wlp_top:electrical:slew/*``) have nothing left to cover on this top: the slews pass.
- levels: the partition's sign-off verdict predates the change to ``rtl/wlp_ready_queue.sv``, which sign-off counts against it; ``make signoff`` signs the partition off again first.
- record: the figures moved from the release's, as the table shows.
- routing: the violations lie mostly in pair 0's pin channel (x 180 to 200 um), at the west edge's AXI pins beside VSS, and at x 40 to 50 um, y 110 to 120 um (the router's report binned in 10 um tiles).

Next: ``make signoff`` on main, with these figures as its start: the remaining violations in pair 0's channel and at the west edge, the context select's paths, and shift-mode hold at the cfg chain's scan input.
