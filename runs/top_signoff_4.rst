make signoff at commit bfae0a8: partition signed off, the top routed with violations and signed off as FAIL
==========================================================================================================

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

The top's sign-off run
----------------------

The whole run, in both modes at every corner, on 14 threads (37 minutes, 20 of them in the deck)::

    FAIL  structure    5 of 7 items passed, 48 s
            fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": port_buffer_scan_clk.A, port_buffer_test_mode.A
            fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_clk, test_mode
    FAIL  electrical   7 of 14 items passed, 204 s
            fail slew/func/SS: 111 pins over; worst u_core_clock_mux.root_mux/A2 0.5058 ns (at most 0.32)
    FAIL  slack        28 of 37 items passed, 205 s
            fail setup/func/SS: -0.037902 ns (at least 0), u_ready_queue.read_pointer[5]$_SDFFE_PN0P_/QN to u_ready_queue.head_count[3]$_DFF_P_/D; 142 of 17042 endpoints miss
            fail hold/func/FF: -0.001159 ns (at least 0), u_ready_queue.head_count[4]$_DFF_P_/QN to u_launcher.read_pending$_SDFF_PN0_/SI; 2 of 17022 endpoints miss
            fail output_hold/shift/SS: -0.19044 ns (at least 0), u_port0/batch_ready to batch0_ready; 38 of 615 endpoints miss
            fail hold/shift/SS: -0.069852 ns (at least 0), core_rst_n to u_core_reset.u_sync.stage1$_DFF_P_/D; 6 of 17024 endpoints miss
    OPEN  lvs          6 of 7 items passed, 376 s
            fail shorts: 86 shorts
    OPEN  routing      4 of 36 items passed, 688 s
    FAIL  ir           2 of 3 items passed, 717 s
            fail pending/drop/VDD: nothing fails under the pending row wlp_top:ir:drop/VDD: remove the row
    OPEN  drc          3 of 19 items passed, 1220 s
    FAIL  clocks       11 of 14 items passed, 2123 s
            fail pending/port_skew/*: nothing fails under the pending row wlp_top:clocks:port_skew/*: remove the row
            fail slew/func/TT: 134.87 ps (at most 60), u_launcher.read_lanes[19]$_DFF_P_/CLK; 287 of 6659 pins over
    FAIL  record       12 of 16 items passed, 0 s
    SIGNOFF FAIL wlp_top (not signed off): 21 passed; failed: structure, ir, slack, clocks, electrical, record; open: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, faults

Against the top's last whole run (top-signoff-1, earlier RTL and flow): setup went from -173.9 to -37.9 ps, and the launch paths, the write loop and the outputs now pass; IR drop from 4.50% to 1.89% with the M6 VDD strap along the north port strip; sign-off's port skew now passes (it was 161.8 ps at the launch registers); the batch inputs' hold passes at the partition pins. The rows that no longer fail were taken out of the pending list and the record's figures brought to this run. Lines are 100% covered and branches 99.6%, and every mutant is killed.

What failed anew: the port buffers that the flow put on ``test_mode`` and ``scan_clk`` left the port's old net, which carries the port's name, on the buffer's output, so the written netlist joins that output to the port. The flow now keeps each port on its own net (commit f8d18f6). The same mismatch stops flat timing across the levels, which reads the netlist with the extracted parasitics (``scan_clk not connected to net port_buffer_scan_clk_net``), and that check fails as it must when it cannot run.

The project checks
------------------

``make signoff`` then stopped on its own recipe for the project checks (``unterminated call to function 'foreach'``), which had never been reached before. The recipe now has one rule a check (commit 7575a76), each check runs all its parts (commit 436b0a8), and ``make signoff-checks`` ran in the same clone at commit 436b0a8, on the layouts and sign-off runs above.

Their verdicts (``build/signoff/verdicts.txt``) and lines::

    FAIL flat-timing
    FAIL flat_timing wlp_top func slow: cannot run: reading .../parasitics/SS.spef: Warning 1655: ... scan_clk not connected to net port_buffer_scan_clk_net. (4 in all)
    FAIL checks-port
    PASS scan_sim wlp_port: 4 chains, 5351 flops, lengths 1294/1294/1381/1382, every pattern arrived
    FAIL utilization wlp_port: 54.4% (target 52 +/- 2)
    PASS slvt wlp_port: 17.2% of 21912 cells (at most 32%)
    PASS hold_buffers wlp_port: 4.36% of 3694.3 um2 of cells (1580 buffers, 161.0 um2; at most 8%)
    PASS clock_tree wlp_port func slow: core_clk skew 17.1 ps, core_clk insertion 175.6 ps, se_clk skew 19.8 ps (skew at most 100, insertion under 595)
    FAIL checks-top
    PASS xprop wlp_top: 0 unknown or wrong control outputs in 3071 samples
    PASS scan_sim wlp_top: 37 chains, 49467 flops, ... every pattern arrived
    FAIL utilization wlp_top: 39.9% (target 52 +/- 2)
    PASS channels wlp_top: widest of 6 channels 0.43 um (at most 12)
    PASS slvt wlp_top: 11.2% of 31356 cells (at most 32%)
    PASS hold_buffers wlp_top: 1.33% of 5040.8 um2 of cells (916 buffers, 67.1 um2; at most 8%)
    FAIL clock_tree wlp_top func slow: core_clk skew 146.5 ps over 100, core_clk insertion 644.0 ps not under 595
    FAIL clock_tree wlp_top func fast: core_clk skew 107.7 ps over 100
    PASS ir_drop: 2.079% on VDD (under 3%)
    PASS channels-top

The clock-slew check finds no clock-path slew limit in the constraints and judges nothing; it reports 153.3 ps at SS on the top's register tree and 561.9 ps at ``u_port7/scan_clk`` in shift mode, behind the miswired ``scan_clk`` port buffer. The checks on their bad inputs then passed, each failing on its bad input as it must::

    PASS checks-cases
    PASS flat-timing-case

