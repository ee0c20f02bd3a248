``make signoff`` of commit 6c60ffc, and the routed ECO trials on its routed database (run main-signoff-3)
=========================================================================================================

A clean clone of the repository, with no build folder, ran ``make signoff`` with its defaults (``NUM_CORES=6``, ``ROUTE_CORES=14``). It started at commit 9459a5a at 17:57 UTC on 2026-12-28. The partition ran to GDS and was signed off (SIGNOFF PASS, 28 groups), but the top's global placement stopped with GPL-0305 at 19:37: its first timing-driven round, at 63% overflow, kept 2,421 repair buffers (+11.9% of cells), the ready queue's region then had no room, and after the second round the placer diverged. The trials below found the setting that avoids it, commit 6c60ffc took it (``GPL_KEEP_OVERFLOW = 0.5``), and ``make signoff`` was started again in the same folder at 19:59. Nothing that the partition reads changed between 9459a5a and 6c60ffc, and the partition's finish, GDS and sign-off ran again (the finish is always run), with the same result; the top ran from synthesis at 6c60ffc. The layout is therefore the one that 6c60ffc builds from an empty folder, but it did not come from one start. The run was cut off at 01:19 on 2026-12-29 while it wrote the hand-off views, after the top's sign-off; the project's own checks of the top were not run.

Trials of the top's global placement, before the second start
----------------------------------------------------------------

All on the same netlist and views, in folders of their own (``/var/cache``), on 6 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Result
   * - gp-keep-1
     - the first start's flow: each timing-driven round keeps its repair
     - GPL-0305, as in the first start
   * - gp-keep-5
     - the first round only re-weights (``GPL_KEEP_OVERFLOW = 0.5``)
     - reverts to its snapshot at 18.8% overflow, HPWL 389,182 um; taken
   * - gp-keep-0
     - neither round keeps its repair
     - 24.8% overflow
   * - gp-notd
     - no timing-driven rounds
     - 24.7% overflow

Copies of gp-keep-0 and gp-notd in another folder gave the same placements, so the placer repeats across folders at a fixed thread count.

Timeline of the second start
----------------------------

========================================== ============= ==========
Step                                       Ended (UTC)   Took
========================================== ============= ==========
start                                      19:59
partition finish and GDS again             20:02         3 min
top synthesis                              20:04         2 min
top floorplan                              20:07         3 min
top placement                              20:34         27 min
top tree and shift-mode step               20:57         23 min
top global route stage                     21:10         13 min
top detailed route, 31 passes              23:29         2 h 19 min
top routed ECO stage                       00:06         36 min
top finish and GDS                         00:13         7 min
top sign-off (``-j 14``)                   01:19         66 min
========================================== ============= ==========

Partition
---------

SIGNOFF PASS wlp_port, 28 groups passed, at commit 6c60ffc (and at 9459a5a in the first start); not applicable: frozen, macros, antenna, rebuilt, levels, faults. The project's check ``make checks-port`` passed on it (run by hand beside the top's stages). Its timing models for the top's flow, sign-off and hand-off are written one corner a session, with their setup and hold checks timed again with the derates (``flow/views/derate_checks.tcl``): the largest change is +83.0 ps in the slow model (``scan_en`` against ``se_clk``), +60.2 ps typical and +49.7 ps fast; timed again without the derates they match ``write_timing_model`` within 0.00 ps over 2,380 values.

Top
---

- Global placement: the second timing-driven round's repair only; the placer went back to its snapshot at iteration 715, 18.8% overflow, HPWL 389,181,790 (the same as trial gp-keep-5).
- Tree stage: core_clk register mean 433.1 ps at SS on the estimate; branches from 423.3 to 476.1 ps against a target of 431.2 ps after five rounds; 434 delay buffers; cfg_clk 11 root buffers to 451.7 ps; 105 launch leaf buffers, launch registers +36.1 ps after the mean.
- Global route stage: no overflow, 582,383 um of wire; repair from -65.3 to -26.6 ps (916 endpoints, at ``u_launcher.launch_index``), hold to +10.0 ps.
- Detailed route, the router's count after each pass:

  ====== ===== ===== ===== === === === === === === === == == == ==
  21,825 6,719 6,166 1,648 902 683 548 444 348 223 180 62 35 31 19
  ====== ===== ===== ===== === === === === === === === == == == ==

  == == == = = = = = = = = = = = =
  15 14 12 8 8 8 8 8 8 8 8 7 7 7 7
  == == == = = = = = = = = = = = =

  The 7 left lie on four nets: at the north end of pair 0's channel a short of VDD to ``net12390`` on M3 (x 189.4 um, y 130.1 um) and M3 spacing between bank 1's SRAM and ``_05396_`` and ``net18476`` (x 193.0 to 193.6 um, y 128.5 um); on ``clock_trunk_0_0_net`` an M4 spacing to VDD (x 124.6 um, y 111.8 um) and rect-only markers at x 267.5 um, y 124.2 um.
- Routed ECO stage (the stage of commit 6c60ffc): as routed on the flow's extraction, setup -87.2 ps and hold -9.2 ps, 11 pins over the slew limit at SS (328.7 ps). It repaired 451 cells and routed 1,154 nets among the held wiring; its route left 651 violations on those nets against the router's 7, so the layout stayed as routed.

Sign-off of the top
-------------------

``make signoff``'s own ``signoff run signoff/wlp_top.toml -j 14``, from 00:13: SIGNOFF FAIL wlp_top, 23 groups passed; failed: slack, clocks and record; open (on the pending list): routing, drc, lvs and electrical; not applicable: frozen, antenna, rebuilt, faults.

- slack: setup -87.2 ps at SS in the functional mode, ``u_context.g_context[13].context_position[26]`` to ``u_context.context_open[2]``; 1,218 of 17,300 endpoints miss, by 32.8 ns in all. By start and end: 630 from the context select (508 SRAM write masks at up to -62.3 ps, 48 write data, 28 write addresses, 8 write gate enables, the push and free-map registers), 532 from ``launch_ready`` (512 ``launch_index`` inputs at up to -47.3 ps), 22 from the context positions (to ``context_open`` at -87.2 ps), 33 record-batch partition pins (``batchN_index`` and one lane mask, up to -8.3 ps) and one arbiter register. On the worst path the launching register's gated branch reaches it at 0.520 ns and the capturing register's branch at 0.420 ns (with the derates), so the clock takes 100 ps of the cycle; the context positions' registers lie from 437.6 to 486.1 ps at SS against a register mean of about 446 ps. The launch registers stand at 453.8 ps on average, 7.6 ps after the register that ``launch_ready``'s input delay counts from (446.2 ps), where the tree's estimate had put them 36.1 ps after the mean. Functional hold -9.2 ps at FF, ``u_context.b_index[55]`` to ``u_context.lanes[55]``, 2 endpoints; shift-mode hold the same path, 1 endpoint. The record-batch inputs are timed on the partition's derated models: with the top's input buffer (17.9 ps at SS) the partition pin's budget of 45% of the se_clk period leaves them 8.3 ps short.
- clocks: port skew 50.3 ps against 47 ps at SS (``u_ready_queue.read_select[2]`` at 496.5 ps against a mean of 446.2 ps, 2 of 540 port registers); clock-pin slew 69.1 ps against 60 ps at TT on 7 pins of one leaf buffer of context 8's gated branch (77.5 ps at SS). Clock skew 113.4 ps, insertion 731.3 ps in shift mode.
- routing: 7 violations on four nets, all left by the detailed route (see above); lvs: the one short of VDD to ``net12390``.
- drc: 2 rule items fail, ``M4.AUX.3`` and ``M4.W.3`` (2 markers each), at the bend of ``clock_trunk_0_0_net`` at x 267.5 um, y 124.2 um. ``M5.AUX.3`` (42 markers in run main-signoff-2) is gone: the die-edge rail stacks' landings are patched to the straps' width (``flow/wlp_top/pdn.tcl``), and the trunk's taps no longer bend on M5.
- electrical: 11 pins over the 320 ps slew limit at SS in both modes, worst ``_25406_/B`` at 328.7 ps.
- record: setup, hold, cell area and wire length moved from the recorded figures; a pending row that no longer matched (shift-mode output hold) was reported for removal.
- Passed among the rest: lock, design, bench (8.00 records a cycle), coverage, mutants, gatesim, rtl, equiv, structure, crossings, placement, grid, size, macros, corners, parasitics, IR drop (0.84% on VSS, 0.80% on VDD, estimate), power (106.8 mW, 92.2 mW of it the SRAMs' Liberty figures, an estimate), sdc, constrained, exceptions, levels and goals.

Figures of the top: 25,976 synthesized cells, 35,484 placed (212,060 over both levels with 22,072 a partition), 5,408.6 um2 of cells, 507,835 um of wire, 75,915 um2 of die. The layout picture ``runs/pictures/main_signoff_3_layers.png`` is drawn from this run's GDS (``scripts/gds_picture.py``, M1 to M6).

The run stopped at 01:19 while it wrote the hand-off views. The project's own checks were run afterwards only where named: ``make checks-port`` (PASS, beside the top's stages), and ``make flat-timing`` on this run's sign-off folders: func setup -87.2 ps at SS (1,202 endpoints; the record-batch inputs at -5.0 ps at the partitions' input registers, 17 endpoints), func hold -9.2 ps at FF (2), shift hold -9.2 ps at FF (1), shift at SS passing. ``make checks-top``, ``channels-top``, ``checks-cases``, ``flat-timing-case``, ``views``, ``views-check`` and ``views-check-case`` were not run on this layout.

Routed ECO trials on this run's routed database
------------------------------------------------

Each from ``5_3_fillcell.odb`` of this run, with the stage's own extraction (setup -87.2 ps and hold -9.2 ps as routed, as sign-off has them), on 14 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Edits
     - Route among held wiring
   * - ms3-eco-1
     - 10a18e2
     - 208 input buffers removed before partition pins under 5 ps of setup; 3 clock drivers one size up (sinks over 62 ps at SS); 52 slew buffers; 465 cells swapped to a faster threshold voltage for setup (the slack after the swaps was not reported); 41 hold buffers on 40 endpoints under the flow's 10 ps margin
     - 408 nets, 241 router violations after 8 passes and 398 on the routed nets by the stage's check, 50 of them on the router's own nets (with the clock trunk), none on the 208 port nets; kept as routed
   * - ms3-eco-2
     - 52047e3
     - the port buffers; 1 clock driver (sinks over 66 ps); 33 hold buffers on 31 endpoints at the flow's 10 ps margin; no slew or setup repair; the router's nets left as routed
     - 276 nets: 24 violations on the routed nets after round 1, 371 at the start of round 2; stopped
   * - ms3-eco-3
     - 58fb2df
     - as ms3-eco-2, with hold repaired to 2 ps: 5 hold buffers, hold +2.5 ps before routing
     - 220 nets, routed clean by the router in each round; the stage's check found 3, 2 and 3 corner-spacing markers against held wiring after rounds 1 to 3; kept as routed
   * - ms3-eco-4
     - bd51bac
     - as ms3-eco-3, with up to six rounds
     - the same three rounds, then 7 markers after round 4; stopped
   * - ms3-eco-5
     - b92e2e2
     - the port buffers alone
     - 208 nets routed clean in one round, no violation on them by the stage's check; taken. The top's sign-off of that layout, stopped after its first groups: setup -87.2 ps with 1,185 endpoints (the 33 record-batch pins pass), hold unchanged, but electrical fails ``port_buffers``: "208 ports meet logic with no buffer or pad between". The edit is taken out (commit 5937c8e), and the layout stays as routed

The layout that this run signs off is the router's. The edits of these trials are in ``flow/common/eco.tcl`` at the commits named, and the top's settings that ran them in ``flow/wlp_top/config.mk`` at the same commits; commit 5937c8e takes the unbuffering and the clock driver sizing out and sets the top's stage to leave its route as it stands.

At commit 5937c8e the top's routed ECO stage, run again on this run's routed database, reports setup -87.2 ps and hold -9.2 ps as routed, makes no edit and copies the router's database, as the run's own ECO stage kept it; the top's finish then gives this run's layout. So this run's layout is the one that 5937c8e builds from the same placement, and its sign-off above stands for it.

The held wiring is special wiring during the route, and the router does not apply corner spacing between its own wiring and special wiring, so each round's check finds a few markers against nets that it did not route; the next round adds those nets.
