Release 1.0: ``make signoff`` from a clean checkout at commit eba4d2f
=====================================================================

The release run. A clean clone of the repository at commit eba4d2f, with no build folder, ran ``make signoff`` once with its defaults (``NUM_CORES=6`` for synthesis, placement, the tree and the global route; ``ROUTE_CORES=14`` for the top's detailed route, routed ECO stage and finish; sign-off on 4 threads for the partition beside the top's flow and on 14 for the top). It started at 16:38 UTC and wrote its last verdict at 20:26 UTC, 3 hours 48 minutes later, and exited with the failure. Beside it, once each level's sign-off verdict was written, ``signoff run --release`` ran on that level on the same build, with its own output folder. The clone stood outside the project's workspace, so sign-off found no lock beside it and judged the lock not applicable in these runs; ``signoff lock`` on a checkout of commit eba4d2f beside the lock gave LOCK PASS.

Verdicts (``build/signoff/verdicts.txt``)::

    commit eba4d2f
    PASS signoff wlp_port
    FAIL signoff wlp_top
    FAIL flat-timing
    PASS checks-port
    FAIL checks-top
    PASS channels-top
    PASS checks-cases
    PASS flat-timing-case
    FAIL views-check
    PASS views-check-case

Partition
---------

The partition's flow took 38 minutes to its GDS (detailed route 21 minutes), and its routed ECO stage found the route clean and buffered the one net over the slew limit, as in run port-eco-2. Sign-off: SIGNOFF PASS wlp_port, 27 groups passed, not applicable: lock (see above), frozen, macros, antenna, rebuilt, levels, faults. Setup +6.9 ps at SS and hold +9.1 ps at FF, DRC and LVS clean, 22,072 placed cells, 3,711.1 um2 of cells, 52.5% utilization, IR drop 0.176% (estimate), the figures of runs port-eco-1 and port-eco-2. ``signoff run signoff/wlp_port.toml --release``: SIGNOFF PASS wlp_port, 27 groups passed, the same groups not applicable (31 minutes on 4 threads).

Top
---

Placement, tree and global route as in run top-band-7 (the same floorplan and scripts), in less time on a quieter machine: global placement 6 minutes, the tree and its repair 7 minutes, the global route stage 8 minutes with no overflow (1,026,066 units of demand, 678,933 um of wire). The detailed route (53 minutes on 14 threads) left 7,332 violations after six passes (41,043, 21,610, 20,322, 10,888, 8,803, 7,332), against 5,831 in run top-band-7.

The routed ECO stage of this commit held the nets of the router's 7,332 violations, repaired the extracted layout and routed the 1,312 nets of its 564 changed cells once. As routed the top had 182 pins over the slew limit at SS (worst 393.7 ps), setup -58.6 ps at SS and hold -15.0 ps at FF; after the stage it had 110 pins over (worst 634.9 ps), setup -185.5 ps and hold +6.3 ps, with 1,933 violations on the routed nets (FLW 952): the nets routed among held wiring took detours. The stage now leaves a route over its limit as routed (commit e5e8b13, after the release).

Sign-off (``signoff run signoff/wlp_top.toml -j 14``, 36 minutes): SIGNOFF FAIL wlp_top, 22 groups passed; failed: slack and record; open (on the pending list): routing, drc, lvs, clocks and electrical.

- slack: setup -185.5 ps at SS in the functional mode, ``u_context.lane_enable[5]`` to bank 6's SRAM ``wmask_in[0]``; 1,276 of 17,299 endpoints miss, by 106.6 ns in all. Hold passes at every corner in both modes (worst +0.008 ps, shift mode at SS), so the pending hold row is stale, which the check reports as a failure of its own.
- record: the top's figures in ``runs/signoff.csv`` were those of run top-signoff-5 on the previous floorplan (die 78,329 um2, cell area 5,029.5 um2, setup -81.9 ps, wire 522,350 um); this run has 75,915 um2, 5,231.5 um2, -185.5 ps and 625,713 um.
- routing: 7,891 violations, 4 of 48 items pass. lvs: 303 shorts, VDD to VSS among them. drc: 23 of 26 rule items fail on the 157 windows that the deck ran on, 1,453 markers judged.
- clocks: slew at the clock pins at TT 130.56 ps at the ready queue's entry registers, 863 of 6,787 pins over 60 ps; skew at the ports passes.
- electrical: 110 pins over the 320 ps slew limit at SS, worst 634.9 ps.
- IR drop passes: 0.925% on VDD and 1.050% on VSS against 1.9% (estimates, each SRAM at 1.8 mW).
- Passed among the rest: design, bench (25 of 25), coverage, mutants, gatesim, rtl, equiv, structure, crossings, placement, grid, macros, power (106.3 mW, 92.2 mW of it the SRAMs' Liberty figures, an estimate), corners, parasitics, sdc, constrained, exceptions, levels and goals.

``signoff run signoff/wlp_top.toml --release -j 9`` (41 minutes, beside the views and the own checks): SIGNOFF FAIL wlp_top, 22 groups passed; failed: routing, drc, lvs, slack, clocks, electrical and record, since a release allows nothing open; not applicable: lock (see above), frozen, antenna, rebuilt, faults.

Own checks
----------

The project's own checks on the release's layouts (``make signoff``'s last step, one verdict line each):

- flat timing across both levels: fails. func at SS: setup -185.5 ps (1,377 endpoints, 106.9 ns in all), hold +6.5 ps; func at FF: setup +81.4 ps, hold +6.3 ps; shift at SS: hold -14.3 ps (3 endpoints); shift at FF: hold -4.5 ps (4).
- the partition (``checks-port``): passes. Scan shift through 4 chains of 5,351 flip-flops, utilization 52.5%, SLVT 18.5%, hold buffers 4.87%, clock tree (core_clk skew 16.5 ps, insertion 171.8 ps, se skew 18.1 ps at SS).
- the top (``checks-top``): fails on utilization, 47.4% against 52 +/- 2, and on SRAM power, 6 of 8 banks over 1.8 mW (bank 7 at 1.823 mW, estimate). Passes: scan shift through 37 chains of 49,595 flip-flops, every pattern arrived; the four-state reset simulation; SLVT 15.3% of 32,408 cells; hold buffers 1.22% of the cell area (872); clock tree, core_clk skew 93.5 ps at SS and 49.8 ps at FF across both levels, insertion 525.2 ps at SS, cfg_clk skew 7.4 ps, se skew 18.1 ps; summed IR drop 1.101% on VDD and 1.214% on VSS (partition 0.176% and 0.163%, top 0.925% and 1.050%, estimates). The clock-slew check judges nothing, since the SDCs set no clock-path limit (worst 183.7 ps at SS).
- channels: 0.43 um, passes.
- the checks' and flat timing's runs on bad inputs: pass (each bad input failed as it must).
- views check (``make views-check``): fails at ``launch_ready``: the slow model's setup is -183.2 ps against -151.6 ps on the layout with its derates, 31.7 ps apart (at most 5), and within 1.1 ps without them, since ``write_timing_model`` leaves out the derates. The record-batch port groups agree within 1.1 ps. Its run on a bad abstract (``views-check-case``, ``axi_rvalid`` removed and ``launch_ready`` made an output) failed as it must.

Views
-----

``make signoff`` wrote the hand-off views of both levels from their routed databases into ``build/views/wlp_top/`` and ``build/views/wlp_port/`` of the release checkout, each with its record of how each file was made (``views.txt``): GDS (the top's with the partitions inside), LEF abstract, Liberty at SS, TT and FF (one session a corner), netlists with and without physical cells, SPEF at each corner (each copied from its level's sign-off extraction), the SDC of each mode and a pin table. The integration guide's figures are read from the top's views by ``scripts/integration_figures.py``. The layout picture ``runs/pictures/release_1_0_layers.png`` is drawn from the top's GDS (``scripts/gds_picture.py``, M1 to M6), and ``runs/pictures/release_1_0_congestion.png`` is the congestion map of its global route stage (``scripts/congestion_map.tcl``).

Record of figures
-----------------

The top's figures in ``runs/signoff.csv`` were those of run top-signoff-5, so sign-off's record check failed. They were renewed from the release build by ``signoff run signoff/wlp_top.toml --only size,placement,routing,slack --record`` (die 75,915 um2, core 75,731 um2, cell area 5,231.5 um2, wire 625,713 um, setup -185.5 ps, hold +0.008 ps, 25,899 synthesized cells), and the file was committed after the release.
