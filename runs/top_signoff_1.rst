First whole sign-off run of the top
===================================

The routed top of run top-route-3 (1,155 router violations left after its four passes) was written to GDS with the routed partition's layout merged in (commit 15e7e45), and the sign-off command was run on it in both modes at every corner. The deck ran apart from the other checks, each with its own folder, because on the whole top it was expected to take longest::

    signoff run signoff/wlp_top.toml --only <every check but drc> -j 8 --out build/signoff/wlp_top
    signoff run signoff/wlp_top.toml --only drc -j 6 --out build/signoff/wlp_top_drc

Verdicts of the first run (commit 15e7e45)::

    FAIL  structure    4 of 6 items passed, 55 s
    FAIL  crossings    2 of 3 items passed, 296 s
    FAIL  electrical   6 of 13 items passed, 299 s
    FAIL  slack        25 of 36 items passed, 301 s
    FAIL  lvs          6 of 7 items passed, 311 s
    FAIL  routing      4 of 33 items passed, 908 s
    FAIL  ir           1 of 2 items passed, 937 s
    FAIL  clocks       8 of 13 items passed, 2240 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL wlp_top (not signed off): 20 passed; failed: structure, crossings, routing, ir, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc
    figures: bench_records_per_cycle=8 synth_cells=24297 die_area_um2=76170 core_area_um2=75990 cell_area_um2=5114.5 wire_length_um=5.7771e+05 power_mw=104.73 period_ns=0.94 setup_slack_ns=-0.1739 hold_slack_ns=-0.13543 timed_endpoints=35300 exceptions=8 excepted_endpoints=40 max_delays_ns=0.8

Passed: lock, design, size, placement, grid, equiv, parasitics, corners, bench, coverage, macros, rtl, power, gatesim, mutants, exceptions, constrained, sdc, levels (the partition's own run, port-signoff-3, says PASS on the same GDS and RTL) and goals.

Structure and crossings
-----------------------

Structure named the AXI slave's unread inputs (address bits 1:0, data bits 31:16 and strobes 3:2, since no register is wider than 16 bits) and its constant response bit 0 (OKAY and SLVERR differ in bit 1 only). Crossings failed where the raw ``core_rst_n`` and ``se_rst_n`` enter the partitions, whose synchronizers the top does not see. Both are now declared with their reasons in the top's configuration, and a run of the two checks alone (``--out build/signoff/wlp_top_fix``, commit 284d96d) passed::

    PASS  structure    7 of 7 items passed, 25 s
    PASS  crossings    4 of 4 items passed, 50 s
            note: listed with a reason, and not verified: other/core_rst_n

Misses
------

Each stands in ``signoff/pending``. The tool's own lines::

    fail setup/func/SS: -0.1739 ns (at least 0), u_context.c_select[7]$_SDFF_PN0_/QN to u_launch_buffer.g_bank[7].u_bank.u_write_gate.icg/ENA; 90 of 17044 endpoints miss, by 3.032 ns in all
    fail output_setup/func/SS: -0.10193 ns (at least 0), u_launcher.launch_count[1]$_DFF_P_/QN to launch_count[1]; 96 of 615 endpoints miss, by 1.483 ns in all
    fail hold/func/SS: -0.12209 ns (at least 0), batch5_index[0] to u_port5/batch_index[0]; 2290 of 17024 endpoints miss, by 253.6 ns in all
    fail hold/func/FF: -0.11768 ns (at least 0), launch_ready to u_launcher.skid_valid$_SDFFE_PP0P_/D; 2371 of 17024 endpoints miss, by 191.1 ns in all
    fail hold/shift/FF: -0.13165 ns (at least 0), launch_ready to u_launcher.skid_valid$_SDFFE_PP0P_/D; 124 of 17026 endpoints miss, by 4.309 ns in all
    fail output_hold/shift/SS: -0.12392 ns (at least 0), u_port0/batch_ready to batch0_ready; 12 of 615 endpoints miss, by 0.6352 ns in all
    fail port_skew/func/SS/core_clk: 0.16183 ns (at most 0.047), u_launcher.launch_valid$_SDFFE_PN0P_/CLK at 0.6974, mean 0.5356; 537 of 540 port registers over
    fail slew/func/TT: 128.94 ps (at most 60), u_launcher.return_slot[0]$_DFF_P_/CLK; 46 of 6659 pins over
    fail slew/func/SS: 96 pins over; worst _25102_/A 3.842 ns (at most 0.32), _30168_/B 3.685 ns (at most 0.32)
    fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_clk, scan_out[32], scan_out[33], scan_out[35], scan_out[36]
    fail shorts: 60 shorts: VDD to VSS to _02433_ to _02785_, ...
    fail drop/VDD: 4.5014 % (at most 1.9), 31.5 mV at input593 (123.147, 227.88)

Read against the layout:

- The worst setup paths end on clock-gate enables: the SRAM write gates (the write loop) and the launch and skid gates, whose enable takes ``launch_ready`` in the cycle that it arrives and cannot be timed in any layout (run top-route-3).
- Hold in the functional mode is led by the 2,290 batch inputs, which the partitions clock about 210 ps after ``se_clk`` reaches their pins while the top counts them from its pins; flat timing across both levels, which sees the partitions' registers, finds only 10 hold misses at SS (below).
- The launch registers hang below their clock gate, which the tree drives early, so they are clocked 162 ps after the mean at SS; that is the port-skew miss, and the output setup miss on ``launch_count``.
- ``_25102_`` is an inverter on ``test_mode``, which the flow left unbuffered because the functional constraints hold it by case analysis; ``scan_clk`` has no port buffer either, and reaches the partitions with up to 1,015 ps of slew in shift mode (own clock-slew check).
- The shorts and routing rules lie at the router's violations; the IR drop's worst point is in the north port strip.
- ``record`` has no row for the top yet.

DRC (folder ``build/signoff/wlp_top_drc``)::

    FAIL  drc          3 of 17 items passed, 1359 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
    SIGNOFF FAIL wlp_top (not signed off): 0 passed; failed: drc; ...

The 14 failing rules are spacing, bend and via rules on M3 to M6 at the router's violations in the ready queue (near x 103 to 109 um, y 117 to 122 um), at the AXI pins on the west edge and in the south port strip.

Own checks on the routed top
----------------------------

Run on ``6_final.odb`` and its SPEF (``make utilization-top channels-top slvt-top hold-buffers-top clock-slew-top clock-tree-top``, ``make scan-sim-top``, ``make ir-drop``, ``make flat-timing``)::

    PASS scan_sim wlp_top: 37 chains, 49467 flops, lengths 1294/1294/1381/1382/... /1639/1639/1639/1639/103, every pattern arrived
    FAIL utilization wlp_top: 40.3% (target 52 +/- 2)
    PASS channels wlp_top: widest of 6 channels 0.43 um (at most 12)
    PASS slvt wlp_top: 10.0% of 32360 cells (at most 32%)
    PASS hold_buffers wlp_top: 4.65% of 5114.5 um2 of cells (3248 buffers, 237.6 um2; at most 8%)
    PASS clock_slew wlp_top func slow: no clock-path slew limit in the SDC, worst slew 431.1 ps at clkbuf_leaf_91_core_clock_regs/A (not judged)
    PASS clock_slew wlp_top shift slow: no clock-path slew limit in the SDC, worst slew 1014.7 ps at u_port7/scan_clk (not judged)
    FAIL clock_tree wlp_top func slow: cannot run: no partition latency for its port scan_clk
    FAIL ir_drop: 4.688% on VDD (under 3%)
    FAIL flat_timing wlp_top func slow: setup WNS -173.9 ps TNS -3728.8 ps with 107 failing endpoints, hold WNS -93.7 ps with 10 failing, 0 unconstrained endpoints
    FAIL flat_timing wlp_top func fast: setup WNS 96.3 ps TNS 0.0 ps with 0 failing endpoints, hold WNS -88.2 ps with 94 failing, 0 unconstrained endpoints
    FAIL flat_timing wlp_top shift slow: setup WNS 4298.3 ps TNS 0.0 ps with 0 failing endpoints, hold WNS -280.0 ps with 2299 failing, 0 unconstrained endpoints
    FAIL flat_timing wlp_top shift fast: setup WNS 4560.1 ps TNS 0.0 ps with 0 failing endpoints, hold WNS -201.4 ps with 3083 failing, 0 unconstrained endpoints

The clock-slew check judges nothing, because the constraints set no clock-path slew limit; its figures are readings. The clock-tree check stops on the top, since the partition's latency file from ``make clock-tree-port`` has no ``scan_clk`` entry, which the top's functional constraints define; skew and insertion through the partitions are therefore not measured by it. Summed IR drop: VDD 4.688% (partition 0.19%, top 4.50%), VSS 1.762%.

A second whole run with ``--record`` on commit 284d96d (``--out build/signoff/wlp_top_rec``, the deck again left out) wrote the top's figures to ``runs/signoff.csv``; its structure and crossings passed, and the pending list in force when it started covered the rest but for the clock items and the routing check's shorts, which were listed after it had started::

    FAIL  routing      4 of 33 items passed, 757 s
            fail shorts: 211 shorts: _17256_ to u_context.older[117] on V2 at 15.957 121.923 um, ...
    FAIL  clocks       8 of 13 items passed, 2362 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL wlp_top (not signed off): 22 passed; failed: routing, clocks; open: ir, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc
