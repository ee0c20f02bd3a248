The partition's routed ECO and sign-off again, with the changed ECO script
==========================================================================

The routed ECO stage (``flow/common/eco.tcl``) changed after run port-eco-1: it also repairs setup where the extracted layout misses it, routes again the signal nets that the detailed router's report names, and routes globally once after its edits in place of an incremental route (commits fa53d05 and e65996e). This run takes the partition's router result of run port-eco-1 through the changed stage, the finish and a whole sign-off run, at commit e65996e (``make eco-port NUM_CORES=3``, ``make final-port NUM_CORES=3``, ``make signoff-port PORT_SIGNOFF_THREADS=4``).

The stage found the same slew misses, no setup or hold miss and no router violation (the report is empty), and buffered the same net::

    eco: as routed, slow corner: 9 pins over the slew limit, worst slew 322.12 ps
    eco: as routed, fast corner: 22 pins over the slew limit, worst slew 341.64 ps
    eco: as routed, setup slack 6.9 ps, hold slack 9.1 ps
    eco: 1 new or resized cells: load_slew3552
    eco: 0 violations in 5_route_drc.rpt, on 0 signal nets:
    eco: after the ECO, slow corner: 0 pins over the slew limit, worst slew 247.83 ps
    eco: after the ECO, fast corner: 0 pins over the slew limit, worst slew 248.42 ps
    eco: after the ECO, setup slack 6.9 ps, hold slack 9.1 ps
    eco: done after 9.9 minutes

Sign-off: SIGNOFF PASS wlp_port, 28 groups passed (not applicable: frozen, macros, antenna, rebuilt, levels, faults), setup +6.9 ps at SS and hold +9.1 ps, DRC and LVS clean, cell area 3,711.1 um2, as in run port-eco-1. The run took about 31 minutes on 4 threads beside other work.
