The routed ECO stage on the top's route with a limit on the router's violations
===============================================================================

Run top-band-7 left the top's detailed route with 5,831 violations, and the routed ECO stage (``flow/common/eco.tcl``), which also routed again every signal net that the router's report names, grew them: its route of 3,076 nets stood at 26,130 violations after one pass and 13,963 after two, and was stopped. Its check at the end would in any case have stopped ``make signoff`` at the top (FLW 950 on violations left on the routed nets). This run tries the stage on the same database (``5_3_fillcell.odb`` of run top-band-7) with a limit: above 500 violations in the router's report, the nets in them keep their wiring, and only the nets of the cells that the stage adds or resizes are routed again. It ran as the platform flow's ``run`` target with ``RUN_SCRIPT=flow/common/eco.tcl`` on 14 threads, with the stage's script of commit eba4d2f before its one-round rule.

The repairs were those of run top-band-7 (the parasitics extracted from the router's database, setup -44.7 ps at SS and hold -10.2 ps at FF before them)::

    eco: as routed, slow corner: 91 pins over the slew limit, worst slew 469.54 ps
    eco: as routed, fast corner: 53 pins over the slew limit, worst slew 428.84 ps
    eco: as routed, setup slack -44.7 ps, hold slack -10.2 ps
    eco: 515 new or resized cells
    eco: 5831 violations in 5_route_drc.rpt, on 2032 signal nets
    eco: 5831 violations are over the stage's limit of 500; their 2032 nets keep their wiring
    eco: round 1, routing again 1186 nets
    eco: routing 1186 nets, 35211 nets held as routed

The route of the 1,186 nets (six passes, about 8 minutes) went 8,812, 2,966, 2,350 and on to 916 and 747 by the router's own count. The router's check of the whole top (``drt::check_drc``) then counted 7,083 violations, 1,702 of them on the routed nets, against 6,392 on the router's database before the stage (the same check, run on ``5_3_fillcell.odb`` by an OpenROAD script). Its second round, with the 1,012 other nets that those violations met, routed 2,198 nets and stood at 23,899, 12,728 and 11,783 after its first three passes; it was stopped, and the stage's extraction and report after the route were not reached.

Outcome: the stage routed once when the router's report is over the limit (``ECO_DRC_LIMIT``, default 500), wrote its result and warned (FLW 952) of the violations left on the routed nets, which sign-off's routing check counts with the rest (commit eba4d2f). On a route under the limit, as on the partition, it is unchanged. The top's detailed route, ECO stage and finish now run on ``ROUTE_CORES`` threads (14) within ``make``, as the run records did.

In the release run (``make signoff`` at commit eba4d2f) that rule took the top's setup at SS from -58.6 ps as routed to -185.5 ps, and its worst slew from 393.7 to 634.9 ps, although the hold repair held (-15.0 ps to +6.3 ps): routed among the held wiring of 35,214 nets, the changed cells' nets took detours. Since then the stage leaves a layout that is over the limit as routed, and sign-off judges the router's database (commit e5e8b13).
