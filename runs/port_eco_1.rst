Routed ECO on the partition, and its sign-off
=============================================

The third build of run top-signoff-6 left the partition 2 ps over the slew limit at 9 pins at SS and 22 at FF, all loads of one BUFx10 that drove 74 inputs. This run adds a routed ECO stage (``flow/common/eco.tcl``), which ``make final-port`` runs between detailed routing and the finish, and signs the partition off at commit be121f2.

The stage extracts the router's result in a session of its own, reads it at SS and FF, and repairs design rules with the flow's margins, and hold only where it misses. Unchanged cells are locked while the detailed placer legalizes the new and resized ones. Only the nets on those cells are routed again. Every other net is held as special wiring during the route, because the router otherwise routed every ordinary net again from its first pass, which is why the attempt of run top-signoff-6 stood at 278,944 violations. After each route a rule check in another session adds any net that meets the new wiring in a violation, and routes again::

    eco: as routed, slow corner: 9 pins over the slew limit, worst slew 322.12 ps
    eco: as routed, fast corner: 22 pins over the slew limit, worst slew 341.64 ps
    eco: 1 new or resized cells: load_slew3552
    eco: round 1, 1 violations on the routed nets, with 1 other nets: _02652_
    eco: round 2, routing again 3 nets: net1538 net3551 _02652_
    eco: 0 routing violations left
    eco: after the ECO, slow corner: 0 pins over the slew limit, worst slew 247.83 ps
    eco: after the ECO, fast corner: 0 pins over the slew limit, worst slew 248.42 ps
    eco: after the ECO, setup slack 6.9 ps, hold slack 9.1 ps
    eco: done after 8.0 minutes

The first round had left one M3 corner spacing against a held net, which the router does not check against special wiring, and the second round cleared it. Run on a layout that needs no repair, the stage copies its input unchanged.

Sign-off of the partition (``make signoff-port``, five threads, 25.8 minutes)::

    PASS  electrical   13 of 13 items passed, 1224 s
    PASS  slack        30 of 30 items passed, 1224 s
    PASS  routing      6 of 6 items passed, 806 s
    PASS  drc          3 of 3 items passed, 1510 s
    PASS  lvs          7 of 7 items passed, 70 s
    PASS  ir           2 of 2 items passed, 1348 s
    SIGNOFF PASS wlp_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

============================ ============== ==============
Figure (partition)           third build    after the ECO
============================ ============== ==============
Setup at SS                  +6.9 ps        +6.9 ps
Hold                         +9.1 ps        +9.1 ps
Pins over the slew limit, SS 9              0
Pins over the slew limit, FF 22             0
Worst slew, SS and FF        341.6 ps       248.4 ps
Cell area (sign-off)         3,710.8 um2    3,711.1 um2
Sign-off                     FAIL           PASS
============================ ============== ==============

The project's own checks on this layout (``make -k checks-port``) all pass: every scan pattern arrives through the 4 chains of 5,351 flops, utilization 52.5%, SLVT 18.5%, hold buffers 4.87% of cell area, and ``core_clk`` skew 16.5 ps with 171.8 ps of insertion at SS. The routed partition is ``runs/pictures/wlp_port_layers.png``. The partition's views were written again from this layout (``make views-port-final``).
