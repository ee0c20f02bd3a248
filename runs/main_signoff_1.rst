``make signoff`` from a clean checkout at commit d913921 (run main-signoff-1)
=============================================================================

A clean clone of the repository at commit d913921, with no build folder, in the project's workspace beside the lock, ran ``make signoff`` with its defaults (``NUM_CORES=6``, ``ROUTE_CORES=14``). The commit carries the read mux in groups (commit 53f063c) and the flow changes of run top-pins-1: the west pins off the rails, the slot pool at 0.32, shift-mode hold repaired to 30 ps after the tree, sixteen detailed-route passes, and a routed ECO stage that keeps the route as the router left it when its own route leaves as many violations. Beside it ran the trials of runs top-pins-2 and top-pins-3 (4 threads at low priority).

Timeline
--------

========================================== ============= ==========
Step                                       Ended (UTC)   Took
========================================== ============= ==========
start                                      22:27
partition to GDS                           23:06         39 min
partition sign-off, SIGNOFF PASS           23:32         26 min
top synthesis to placement                 23:18         11 min
top tree and shift-mode step               23:29         11 min
top global route stage                     23:37         8 min
top detailed route, 16 passes              00:31         55 min
top routed ECO stage                       01:46         74 min
top finish and GDS                         01:49         3 min
========================================== ============= ==========

The routed ECO stage then ran a second time, from 01:49. Its result, a copy of the router's database, kept that database's time cut to the second, so it was older than its source and ``make signoff-top`` took it as out of date. That copy is now dated when it is made (commit 33dd97f). The second run changes nothing that sign-off reads, since the finish depends on the stage's result only by order and the copy is the same database. Sign-off of the top was therefore run on the same checkout and final database beside it, into a folder of its own (``signoff run signoff/wlp_top.toml -j 8``), while ``make signoff`` went on.

Partition
---------

SIGNOFF PASS wlp_port, 28 groups passed (the lock passes too, since the clone stood beside it); not applicable: frozen, macros, antenna, rebuilt, levels, faults. Setup +6.9 ps at SS, hold +9.1 ps at FF, DRC and LVS clean, 22,072 placed cells, 3,711.1 um2 of cells, 52.5% utilization, IR drop 0.176% (estimate): the figures of the release run, so the partition's flow repeats exactly.

Top
---

Global route stage: no overflow, 569,376 um of wire, its repair ending at -19.6 ps on the launch port's paths (``u_launcher.launch_index[389]``). Detailed route, sixteen passes on 14 threads:

====== ===== ===== ===== ===== ===== === === === === === === === === === ===
22,783 6,740 5,635 1,749 1,181 1,022 902 592 548 461 418 356 340 321 262 250
====== ===== ===== ===== ===== ===== === === === === === === === === === ===

Of the 250: 45 rect-only markers on the clock trunk's M5 drops, 89 in the port strips (68 of the same kind in run top-pins-2, at the ends of the M5 straps beside the partitions' batch pins, and those at the die edge's pins that commit ae9fb2a removes), and 69 at the north end of pair 0's channel (x 180 to 190 um, y 120 to 140 um).

The routed ECO stage extracted the route: no pin over the slew limit (worst 315.8 ps at SS), setup -58.9 ps, hold -10.6 ps. It repaired 311 cells and routed 864 nets among 37,878 held ones; the design-rule check of its result found 1,050 violations on those nets after the first round, 2,221 after the second and 2,597 after the third, against the router's 250, so it left the route as the router made it. The stage now stops after the first such round (commit 416ce98).

Sign-off of the top
-------------------

``signoff run signoff/wlp_top.toml -j 8`` on the run's checkout and build, into its own folder (41 minutes beside the second ECO run): SIGNOFF FAIL wlp_top, 25 groups passed; failed: slack and record; open (on the pending list): routing, drc and lvs; not applicable: frozen, antenna, rebuilt, faults. The levels check passes, since the partition was signed off at the same commit.

- slack: setup -58.9 ps at SS in the functional mode, ``u_context.c_select[4]`` to bank 4's SRAM ``waddr_in[3]``; 543 of 17,299 endpoints miss, by 9.4 ns in all. Shift-mode hold misses by 15.0 ps at SS (61 endpoints), 4.8 ps at TT and 3.7 ps at FF, at ``scan_in[33]`` to ``u_ready_queue.g_entry[26].entry_data[18]``'s scan input: the port's delay counts from a register clocked at 518 ps, and that entry's gated clock arrives at 601 ps.
- routing: 240 violations, 4 of 26 items pass: 85 in the south port strip (M5 spacing at the straps' ends beside the partitions' batch pins), 79 at the north end of pair 0's channel, 46 on the clock trunk, 6 in the north strip, 24 elsewhere. lvs: 9 shorts, among them VDD and VSS to signal nets, at the router's violations.
- drc: 7 of 10 rule items fail on the 157 windows that the deck ran on: ``M4.AUX.3``, ``M5.AUX.3`` and ``M6.AUX.3`` ('may not bend', 86 markers) and ``M4.W.3`` to ``M7.W.3`` ('width may not be an even integer multiple of its minimum width', 55), at the clock trunk, whose rule doubles every layer's width.
- record: setup and wire length moved from the recorded figures (-58.9 ps against -185.5 ps, 493,367 um against 625,713 um); ``runs/signoff.csv`` was recorded again from this build.
- Passed among the rest: clocks (clock-pin slew 52.7 ps at TT, port skew 35.1 ps), electrical, IR drop 0.83% on the worst rail (estimate, each SRAM at 1.8 mW), power 105.8 mW (92.2 mW of it the SRAMs' Liberty figures, an estimate), design, bench (25 of 25), coverage, mutants, gatesim, rtl, equiv, structure, crossings, placement, grid, macros, corners, parasitics, sdc, constrained, exceptions, levels and goals.

The layout picture ``runs/pictures/main_signoff_1_layers.png`` is drawn from the top's GDS of this run (``scripts/gds_picture.py``, M1 to M6).

Figures of the top: 25,976 synthesized cells, 34,514 placed (211,090 over both levels), 5,316.5 um2 of cells, 493,367 um of wire, 75,915 um2 of die.

What was not run
----------------

``make signoff`` had not reached its own sign-off of the top, the hand-off views or the project's own checks (flat timing, the top's checks, the views check) when this record was written: its second ECO run was still going. Its verdicts file holds the partition's line alone so far. Those figures, and the views check with the derates that commit ec58ff4 writes into the models, are therefore not part of this record.
