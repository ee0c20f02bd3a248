Partition at its new outline, and the revised top to its tree
==============================================================

This run builds both levels with the changes for closure, step by step in one build folder. The partition was built three times at its new outline, and signed off after each build. The top was placed and its tree built in runs top-band-2 and top-band-3, which have records of their own.

The partition's outline now allows 7% of growth from synthesis to routing, where 2% had left the routed partition at 54.4% (run port-hold-1)::

    Outline: core 82.512 x 86.400 um, die 84.672 x 88.560 um, planned utilization 52.2%
    Design area 3744 um^2 53% utilization.

The first build failed sign-off's sdc check. ``batch_ready`` had been moved to the se_clk pin in the constraints, but the partition's sign-off budget still counted it from the mean. The budget now says ``against = "pin"``, and the se scan ports keep the mean. The same build had 17 pins over the 320 ps slew limit at SS. They were the loads of one BUFx10 driving 74 inputs, which the timing repair at global route had left after removing 238 buffers.

The second build used a slew margin of 20% and failed sign-off in two ways. 24 pins were over the slew limit, and setup at ``scan_in[0]`` missed by 150.5 ps. That build had been repaired while the se scan ports still counted from the pin, and sign-off counts them from the mean. The third build started again from the tree with the final constraints, and its timing repair keeps its buffers (``SKIP_BUFFER_REMOVAL``)::

    SIGNOFF FAIL wlp_port (not signed off): 25 passed; failed: slack; open: electrical, record
    fail pending/setup/func/SS: nothing fails under the pending row wlp_port:slack:setup/func/SS: remove the row
    fail slew/func/SS: 9 pins over; worst _19905_/A1 0.3221 ns (at most 0.32)
    fail slew/func/FF: 22 pins over; worst _19905_/A1 0.3416 ns (at most 0.32)

The slack check failed only because a pending row no longer applied, and that row has been removed. The record check failed only because the figures had changed with the outline, and they are now recorded in ``runs/signoff.csv``. The slew misses are all at the 74 loads of that one net, whose routed wire is slower than the global-route estimate. An ECO on the routed partition (extraction, ``repair_design`` with routed parasitics, one buffer, incremental routing) did not route incrementally. Its detailed route started over on the whole partition and stood at 278,944 violations after half of its first pass, so it was stopped and not committed.

============================ ============== ============== ==============
Figure (partition)           port-hold-1    first build    third build
============================ ============== ============== ==============
Die                          82.944 x 86.94 84.672 x 88.56 84.672 x 88.56
Cell area (sign-off)         3,694.3 um2    3,686.9 um2    3,710.8 um2
Setup at SS                  +6.8 ps        +8.8 ps        +6.9 ps
Hold                         +4.9 ps        +9.4 ps        +9.1 ps
Pins over the slew limit, SS 0              17             9
sdc check                    pass           fail           pass
============================ ============== ============== ==============

The top: synthesis of the revised RTL gave 25,899 cells at ``NODE_CONTEXTS`` = 16, and placement 29,682 cells without taps. Its tree figures are in the clock schedule document, and its floorplan and routing in runs top-band-2 and top-band-3. Not run: the top's detailed routing and sign-off, and the project's own checks on a routed top.
