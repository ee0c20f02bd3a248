``make signoff`` of commit 673a6c3 (run main-signoff-2)
=======================================================

A clean clone of the repository, with no build folder, in the project's workspace beside the lock, ran ``make signoff`` with its defaults (``NUM_CORES=6``, ``ROUTE_CORES=14``). It started at commit 88f4b98 at 04:41 UTC. While the partition's stages ran, the clone was moved to commits 8043420 and fb552d4, which changed only the top's flow files and documents, before any top stage had run. The top then ran through synthesis, placement, the tree and the global route stage at fb552d4. Its global route stage ended at -66.4 ps (trial top-cut-2, on the same flow, at -55.9 ps), so the run was stopped in the detailed route, the clone was moved to commit 673a6c3, the top's results from the tree on were deleted, and ``make signoff`` was started again at 06:28. Nothing that the top's synthesis, floorplan and placement read changed between fb552d4 and 673a6c3, so the top's placed database is the one that 673a6c3 builds in this folder. This is not a run from an empty build folder at one commit, and the closure that asks for one stays open. The partition's finish, GDS and sign-off ran again in the second start (the finish is always run), with the same result.

Timeline of the second start
----------------------------

========================================== ============= ==========
Step                                       Ended (UTC)   Took
========================================== ============= ==========
start                                      06:28
partition finish and GDS again             06:29         1 min
top tree and shift-mode step               06:36         7 min
top global route stage                     06:42         6 min
top detailed route, 31 passes              08:33         1 h 51 min
top routed ECO stage                       08:46         13 min
top finish and GDS                         08:49         3 min
========================================== ============= ==========

Partition
---------

SIGNOFF PASS wlp_port, 28 groups passed, at commit 673a6c3 (and at 88f4b98 in the first start); not applicable: frozen, macros, antenna, rebuilt, levels, faults.

Top
---

The placer diverged as the queue's region closed and went back to its snapshot at 19.3% overflow, as in trials top-cut-1 to 4. Before detailed placement the wire length was 396,106.2 um here against 396,085.4 um in those trials, on the same netlist, views and thread count, and the trees then differed: 101 launch leaf buffers here against 104, the launch registers at +32.9 ps against +29.6 ps. The flow does not repeat exactly between the two work folders; the cause was not found.

- Tree stage: register mean 391.1 ps at SS (estimate), SRAM write clocks 408.2 to 411.6 ps, repair to +20.1 ps setup.
- Shift step: five delay buffers before both roots' scan inputs for the batch inputs' 70 ps (worst -4.9 ps before), 2,921 hold buffers at 30 ps and 71 at 10 ps on the functional inputs and SRAM pins, 5 at the scan inputs below clock gates and 48 at the scan ports' sinks.
- Global route stage: no overflow (847,001 units of demand), 565,176 um of wire; the repair began at -115.4 ps and ended at -43.3 ps at ``u_launcher.launch_index[7]``, 680 endpoints, against -11.8 ps in trial top-cut-4. The south strip's cut removed 61 vias, and the trunk's 13 nets took the routed rule.
- Detailed route, thirty-one passes on 14 threads:

  ====== ===== ===== ===== ===== ===== ===== ===== === === === === === === === ===
  24,070 8,184 7,135 2,465 1,890 1,586 1,303 1,111 874 723 495 376 297 131 131 131
  ====== ===== ===== ===== ===== ===== ===== ===== === === === === === === === ===

  ===  ===  == == == == == == == == == == == == ==
  129  159  57 37 31 31 21 21 21 22 21 21 20 20 20
  ===  ===  == == == == == == == == == == == == ==

  Of the 20 left: none in the port strips (85 in run main-signoff-1), 10 on the trunk's taps to partitions 0 and 2, where the routed rule's 0.12 um M5 meets the partition's 0.024 um core_clk pin (rect-only, and one spacing marker to u_port6), and 10 at the north end of pair 0's channel (x 189 to 191 um, y 129 to 131 um; M2 end-of-line and M4 spacing and a short to VDD). At the 16th pass 120 of the 131 lay in that corner, where the window from x 180 to 200 um and y 120 to 140 um holds 787 cells (106.7 um2) in the channel's mouth and the rows above the SRAMs.
- Routed ECO stage: as routed on the flow's extraction, setup -108.7 ps and hold -39.1 ps, 4 pins over the slew limit at SS (346.1 ps). It repaired 445 cells and routed 1,104 nets among 37,318 held ones; its route left 651 violations on those nets against the router's 20, so the layout stays as routed.

Sign-off of the top
-------------------

``make signoff``'s own ``signoff run signoff/wlp_top.toml -j 14``, from 08:49: SIGNOFF FAIL wlp_top, 24 groups passed; failed: slack, electrical and record; open (on the pending list): routing, drc and lvs; not applicable: frozen, antenna, rebuilt, faults.

- routing: 20 violations (240 in run main-signoff-1), 4 of 11 items pass: 10 at the north end of pair 0's channel (M2 end-of-line, M4 spacing, one M4 short of VDD to ``net9441``) and 10 on the trunk's taps to partitions 0 and 2 (M5 rect-only, and one spacing to u_port6). None in the port strips (85) and none on the trunk's runs (46). lvs: that one short (9).
- drc: 3 of 6 rule items fail (7 of 10): ``M5.AUX.3`` (42 markers: 22 at the south die edge and 14 at the north, where the single-cut via stacks that ``flow/wlp_top/pdn.tcl`` adds on the outermost rails stand out past the M5 straps' ends, which run main-signoff-1 had too, and 6 at the trunk's taps), and ``M4.AUX.3`` and ``M4.S.1`` (2 each) at pair 0's channel. No width item fails: the trunk's widths from the width table removed ``M4.W.3`` to ``M7.W.3``.
- slack: setup -108.7 ps at SS in the functional mode, ``u_context.c_select[4]`` to bank 0's ``wmask_in[32]``; 1,192 of 17,299 endpoints miss (592 SRAM pins, 512 ``launch_index`` inputs), by 41.5 ns in all. Functional hold -39.1 ps at FF, 27 endpoints, from the cfg_clk registers of ``u_axi_regs`` to ``u_timeout``; shift-mode hold -46.4 ps at FF and -8.4 ps at TT on the same paths, and shift-mode output hold -21.3 ps at FF at ``batch1_ready``. The routed core_clk mean came to 435.0 ps at SS against cfg_clk's 395.5 ps (275.7 and 207.8 ps at FF), while the tree's estimate had them at 391.1 ps and within 8 ps: the trunk's wider routed wires, 0.12 um on M4 and M5 where the estimate took doubled widths, made core_clk later, which also moved every path from the trunk's sinks against the SRAMs' and the launch registers' clocks. Shift-mode hold at the ready queue's scan inputs and at u_port7's batch inputs, which failed in run main-signoff-1, passes.
- electrical: 4 pins over the slew limit at SS in both modes, worst ``place9049/A`` at 346.1 ps against 320 ps.
- record: setup and hold moved from the recorded figures.
- Passed among the rest: lock, clocks (clock-pin slew 52.7 ps at TT, port skew 62.7 ps, clock skew 98.7 ps), IR drop 0.83% on the worst rail (estimate), power 105.8 mW (92.2 mW of it the SRAMs' Liberty figures, an estimate), design, bench, coverage, mutants, gatesim, rtl, equiv, structure, crossings, placement, grid, macros, corners, parasitics, sdc, constrained, exceptions, levels and goals.

Figures of the top: 25,976 synthesized cells, 34,119 placed (210,695 over both levels with 22,072 a partition), 5,297.1 um2 of cells, 495,872 um of wire, 75,915 um2 of die. The layout picture ``runs/pictures/main_signoff_2_layers.png`` is drawn from this run's GDS (``scripts/gds_picture.py``, M1 to M6).

What was not run
----------------

The project's own checks and the hand-off views ran after the top's sign-off in ``make signoff`` (verdicts in the run's ``build/signoff/verdicts.txt``): flat-timing FAIL (func setup -108.7 ps at SS, 1,295 endpoints; func hold -39.1 ps at FF; shift hold -46.4 ps at FF; shift at SS passes), checks-port PASS, checks-top FAIL on utilization (47.8%, a listed miss) and SRAM power (6 of 8 banks over 1.8 mW, bank 7 at 1.823 mW, estimate), with its clock tree check passing (core_clk skew 90.1 ps at SS and 61.3 ps at FF across both levels, insertion 522.9 ps at SS), scan shift through all 37 chains, IR summed 0.995% on VSS, SLVT 9.0% and hold buffers 4.93%; channels-top, checks-cases and flat-timing-case PASS; views-check PASS (``launch_ready``'s slow model -117.2 ps against -118.1 ps on the layout with its derates). views-check-case PASS. ``runs/signoff.csv`` was recorded again from this build (``signoff run --only size,placement,routing,slack,electrical --record``).
