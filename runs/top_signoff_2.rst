make signoff from a clean checkout, stopped at the top's global route
=====================================================================

``make signoff NUM_CORES=14 SIGNOFF_THREADS=6`` ran on a clean checkout of commit 527271f, with a build folder that held only the routed partition of run port-signoff-3 (its inputs were unchanged since). It redid the partition's final stage and GDS, signed the partition off and built the top from synthesis on, with the launcher's load enables (RTL of commit 54d8656), port buffers on ``test_mode``, ``scan_clk`` and the top's ``scan_out`` bits, the M6 VDD strap along the north port strip, no root buffer below the ready queue's entry gates and the launcher's read gate moved to its registers. Two earlier starts of the same run stopped in the flow and were fixed: the platform's floorplan constraints have no make rule, so a parallel make stopped there (commit e7f87f5 runs the flow one step at a time), and the repair that buffers ``test_mode`` and ``scan_clk`` refused the kept clock root mux (RSZ-3006, commit 527271f releases it for that repair).

The partition passed::

    SIGNOFF PASS wlp_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top was stopped in global routing after 1 h 7 min, with the overflow not cleared by 30 rounds and a second series after the router had dropped a clock net's non-default rule. Its stages up to there:

========================================= ====================== =========================
Figure                                    top-route-3            this run
========================================= ====================== =========================
Synthesized cell area (floorplan's count)  3,781.7 um2            3,951.1 um2
Port buffers added by the flow script      none                   7; the repair then put 44 buffers on 20 nets
Root buffers below the queue's entry gates 129                    none (128 gates thinned)
core_clk register mean, SS / FF            497.8 / 285.4 ps       509.6 / 292.5 ps
Partition core_clk pins, SS                not recorded           333.6 to 363.6 ps
SRAM clock pins, SS                        -16.0 to +0.9 ps       -41.2 to -3.4 ps against the mean
Setup after the tree and its repair        -137.4 ps              -98.9 ps, 1,115 endpoints
Hold after the tree and its repair         not recorded           +10.0 ps, 710 hold buffers
Global route                               0 overflow, 23 rounds  overflow after 54 rounds
========================================= ====================== =========================

The worst setup path after the tree runs from ``launch_ready`` to the skid register's load-enable mux through eight cells (the input buffer, the enable's NOR and NAND, four buffers and the mux). The port counts from the register nearest the mean, taken late, and the skid register is captured early, so on-chip variation takes 64 ps of the 330 ps budget before any logic. ::

    1153.5   launch_ready input external delay (610 ps after the reference register's late arrival, 543.5 ps)
    1464.0   u_launcher.skid_index[379]$_DFFE_PP_/D
    1366.1   data required time (register clocked at 479.0 ps, early)
     -98.0   slack (VIOLATED)

The congestion came from the load-enable muxes. The placer put them by the SRAM read data, so each launch and skid register's output ran about 40 um west to its own mux and back, across the band's east end: in a global route of five rounds on the tree's database, the overflow was 19,768 (16,307 of it on M6, in tiles over the east partitions, where the router detoured), against 950 on the database of run top-route-3. Keeping each mux in the launch region with its register (commit 0c52c2e) gave 2,190 after five rounds on a database built the same way, and setup after the tree of -51.7 ps.

Not reached: detailed routing, GDS, the top's sign-off and the project's own checks.
