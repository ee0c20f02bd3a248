make signoff at commit bfae0a8: partition signed off, the top's detailed routing does not converge
===================================================================================================

``make signoff NUM_CORES=10`` in the clone of run top-signoff-3, brought to commit bfae0a8, whose only change to the flow since cfde3b2 is the global route reserve of 10% on M4 and M6 (``flow/wlp_top/fastroute.tcl``). Stages whose databases were already there came from the earlier start at cfde3b2 with the same inputs: the partition up to ``5_route.odb`` and the top up to ``4_cts.odb``. ``make signoff`` reran the partition's last two stages and its sign-off, and the top from global routing on.

The partition
-------------

::

    SIGNOFF PASS wlp_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures are those of run top-signoff-3 and run port-hold-1.

The top
-------

The tree and its repair, as in run top-signoff-3::

    Clock balance: 13 buffers at the cfg_clk root, cfg_clk mean 513.8 ps after
    [INFO RSZ-0032] Inserted 656 hold buffers.
    tns max -1415.30
    wns max -22.05
    worst slack min 9.18

Global routing cleared in its sixth extra round, and the repair at global route passed its incremental routes::

    Total          4321759        909143           21.04%             0 /  0 /  0
    [INFO RSZ-0038] Inserted 28 buffers in 18 nets.
    final |  0 | 538 | 24 | 17 | 7 | +0.0% | -13.860 | -33062.2 | -234.7 | 351 | u_launcher.launch_index\[172\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 2 hold buffers.

Detailed routing, on 10 threads, did not converge. Each pass took 20 to 45 minutes, and the count fell slowly after the third::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 23858.
    [INFO DRT-0199]   Number of violations = 7657.
    [INFO DRT-0199]   Number of violations = 6178.
    [INFO DRT-0199]   Number of violations = 3607.
    [INFO DRT-0267] cpu time = 04:30:09, elapsed time = 00:44:14, memory = 16803.23 (MB), peak = 20688.68 (MB)

The fifth pass ended at 3,157 violations and the sixth at 2,881. The passes used about six of their ten threads on average, so the work is held up in a few tiles. The router's report after the sixth pass (``5_route_drc.rpt-5.rpt``, binned in 10 um tiles) shows where::

    total 2881
    tile x   100-  110 y   120-  130: 776
    tile x   110-  120 y   120-  130: 627
    tile x   120-  130 y   120-  130: 447
    tile x   100-  110 y   110-  120: 272
    tile x    90-  100 y   120-  130: 267
    tile x   110-  120 y   110-  120: 214
    ('Lef58EolKeepOut', 'M4') 344
    ('Metal Spacing', 'M3') 329
    ('Metal Spacing', 'M4') 259
    ('Short', 'M2') 244

About 2,600 of them lie in the ready queue's corner of the band, x 90 to 140 um and y 110 to 130 um, against the M2 to M5 wiring of VSS (283) and VDD (110), the entry clock nets of the ready queue (``u_ready_queue.g_entry[117].entry_clk`` 37, and so on) and repair buffers' nets. That 1,000 um2 holds 523 um2 of cells: 984 cells of the ready queue (347.5 um2), 202 clock buffers, 321 placement repair buffers, 105 hold buffers and 742 other logic cells, so it is packed to about 52% with the pins of 128 gated clock trees, against about 40% for the band around it. Run top-route-3 had its violations in the same place. The cure lies in that corner's placement density and its clock trees, not in more router passes.

The seventh and last pass ended with 2,726 violations, and the flow went on to the top's final database and GDS.

The top's GDS and its sign-off run, the own checks and flat timing were not reached in this run.
