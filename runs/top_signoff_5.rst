Both levels at commit 6fd3b68: a wider band at a lower placement density, and a shift-mode step after the tree
==============================================================================================================

Made in a clone of the repository at commit 6fd3b68 with its own build folder. The partition's stages and views were copied from the build folder of run top-signoff-4, whose partition inputs are unchanged since, and its sign-off ran again (``make signoff-port``). The top was built from synthesis with the steps of ``make signoff``, one at a time so that each could be judged before the next: ``make place-top-final``, ``make cts-top`` (which now ends with the shift-mode step), ``make grt-top``, ``make route-top`` and ``make final-top``, all with ``NUM_CORES=10`` or ``11``, and then ``make signoff-top`` and ``make signoff-checks``. The verdicts are in the order that ``make signoff`` writes them.

What changed in the top's flow since run top-signoff-4
------------------------------------------------------

- The band keeps 42 clear rows above and below the SRAM block, 12 more on each side (``BAND_ROUTING_ROWS``). The die is now 333.072 x 235.170 um::

      Outline: partition 82.944 x 86.940 um, gap 0.432 um, strips 1.080 um, band 58.590 um (217 rows, at least 58.440)
      Outline: die 333.072 x 235.170 um (1.416:1), top area 20639 um2, planned utilization 32.7%

- Global placement aims at a density of 0.40 in place of 0.45 (``PLACE_DENSITY``), and every legalization keeps a site free on each side of a cell (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``). With the wider band alone, at 0.45, the ready queue's corner came out of placement at 41 to 46%, as in run top-signoff-4, and the band's far ends stayed nearly empty: the placer packs to its target wherever the cells' connections pull them. At 0.40 the placer raised the target to the band's fill::

      [INFO GPL-0058] White space area:            14539.191 um^2 (+0.00%)
      [INFO GPL-0059] Movable instances area:       6114.289 um^2 (+0.00%)
      [INFO GPL-0063] New Target Density:             0.4205

  and the ready queue's corner (x 70 to 180 um, y 100 to 140 um, in 10 um tiles) came out at 33 to 42%. After the tree and its repair the densest tiles, x 110 to 140 um and y 120 to 130 um, stood at 50 to 55%, against 52 to 60% after global routing in run top-signoff-4; of the 160 um2 of cells in those three tiles, 106.6 um2 are the ready queue's own registers and gates.

- The design repair aims 20% under the slew limit (``SLEW_MARGIN``).

- A step after the tree, ``flow/wlp_top/shift_balance.tcl`` (stage 4_2_shift_balance), sets the shift-mode clock schedule and repairs shift-mode hold; the design document ``doc/clock_schedule.rst`` (section Shift mode) gives what it does and why. On this tree::

      shift_balance: 34 buffers in the scan_clk chains to the partitions
      shift_balance: 6556 register clock pins below the core_clk root, 103 below the cfg_clk root
      shift_balance: 5 buffers before the cfg_clk root's scan input, core registers -7.5 ps after the cfg registers at the slow corner
      shift_balance: worst batch input hold 126.5 ps
      shift_balance: u_port0 scan_clk, 0 buffers: output hold -96.4 ps, batch input hold 299.6 ps
      shift_balance: u_port0 scan_clk, 8 buffers: output hold 28.5 ps, batch input hold 161.9 ps
      shift_balance: u_port3 scan_clk, 0 buffers: output hold 59.8 ps, batch input hold 127.2 ps
      [INFO RSZ-0046] Found 147 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 288 hold buffers.
      worst slack min 10.04

  Earlier versions of the step were tried and stopped, and their outputs discarded. On the tree of run top-signoff-4 (a copy of its 4_1_cts.odb) one buffered the select input of the cfg root mux (A2) in place of its scan input (B1), which moved nothing. On this tree, one measured the partitions through the one long star net that the flow's repair had left: the east partitions' se registers came late for their batch inputs (hold -40.7 to -62.5 ps) and the hold repair began to put 5,152 buffers on those inputs; the next, with a delay before both roots, found that one buffer at a partition pin moved its outputs' hold by 150 to 230 ps, since the star net gave the pins hundreds of picoseconds of slew. Two more stopped on errors in the script. The step now builds its own repeater chains first.

The tree, the shift step and global routing
-------------------------------------------

The tree and its functional repair::

    Clock balance: core_clk mean 511.4 ps, cfg_clk mean 106.2 ps before
    Clock balance: 13 buffers at the cfg_clk root, cfg_clk mean 513.8 ps after
    [INFO RSZ-0032] Inserted 670 hold buffers.
    tns max -4486.03
    wns max -20.03

Global routing, with the reserve of run top-signoff-4, had no overflow, and its repair left setup 29.7 ps short on the ``launch_ready`` paths into ``u_launcher.launch_index`` (556 endpoints)::

    Total          4645778        906035           19.50%             0 /  0 /  0
    [INFO RSZ-0038] Inserted 37 buffers in 23 nets.
    final |  0 | 325 | 16 | 15 | 2 | +0.0% | -29.665 | -33277.3 | -8529.0 | 556 | u_launcher.launch_index\[195\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 75 hold buffers.

A shift-mode timing of that database, with parasitics estimated from placement, had no hold miss: the least slack was +14.1 ps at SS (``u_port6/se_rst_n``) and +9.1 ps at FF (``axi_rdata[16]``).

Detailed routing
----------------

A first start on 11 threads with the flow's cap at sixteen passes was stopped after its second pass (20,835 and then 5,588 violations, 30 minutes for the second pass), since sixteen passes at that pace would not have left time for sign-off; the cap is now six passes (commit cce4f43), and ``make route-top NUM_CORES=14`` ran again from the global route. The router repeats its counts at another thread count. Its count after each pass, against run top-signoff-4::

    pass          0       1       2       3       4       5       6
    run 5    20,835   5,588   4,595   1,440     967     817
    run 4    23,858   7,657   6,178   3,607   3,157   2,881   2,726

The passes took 21 to 30 minutes each, 2 hours 45 minutes in all. The 817 violations left (``5_route_drc.rpt``, binned in 10 um tiles) now gather in one tile of the ready queue's corner, with the wiring of VSS (198) and VDD (108), entry clock nets of the ready queue and repair buffers' nets, and a few at the west edge's pins and in the port strips::

    total 817
    tile x   120-  130 y   120-  130: 334
    tile x   130-  140 y   120-  130: 85
    tile x   130-  140 y   130-  140: 59
    tile x   110-  120 y   120-  130: 32
    tile x   140-  150 y   130-  140: 23
    tile x     0-   10 y   120-  130: 19
    ('Metal Spacing', 'M5') 110
    ('Lef58EolKeepOut', 'M4') 91
    ('Metal Spacing', 'M4') 79
    ('Metal Spacing', 'M3') 74

The flow went on to the top's final database and GDS (``make final-top NUM_CORES=14``). The routed top is ``runs/pictures/wlp_top.png``.

Sign-off
--------

The partition (``make signoff-port``, 4 threads), with the same figures as run top-signoff-4::

    SIGNOFF PASS wlp_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top (``make signoff-top SIGNOFF_THREADS=12``, 35 minutes)::

    FAIL  structure    7 of 9 items passed, 44 s
            fail pending/undriven: nothing fails under the pending row wlp_top:structure:undriven: remove the row
            fail pending/drivers: nothing fails under the pending row wlp_top:structure:drivers: remove the row
    OPEN  electrical   9 of 13 items passed, 185 s
            fail slew/func/SS: 5 pins over; worst u_core_clock_mux.root_mux/A2 0.4975 ns (at most 0.32), u_core_clock_mux.select_inverter/Y 0.4836 ns (at most 0.32)
    FAIL  slack        31 of 37 items passed, 190 s
            fail pending/output_hold/*: nothing fails under the pending row wlp_top:slack:output_hold/*: remove the row
            fail setup/func/SS: -0.081879 ns (at least 0), u_ready_queue.read_pointer[5]$_SDFFE_PN0P_/QN to u_ready_queue.head_node_id[6]$_DFF_P_/D; 406 of 17042 endpoints miss, by 3.99 ns in all
            fail hold/func/FF: -0.0025 ns (at least 0), u_launcher.read_lanes[27]$_DFF_P_/QN to u_launcher.skid_lanes[27]$_DFFE_PN_/D; 2 of 17022 endpoints miss, by 0.003935 ns in all
            fail hold/shift/SS: -0.012722 ns (at least 0), cfg_rst_n to u_cfg_reset.stage1$_DFF_P_/D; 6 of 17024 endpoints miss, by 0.01994 ns in all
            fail hold/shift/TT: -0.009799 ns (at least 0), launch_ready to u_launcher.skid_valid$_SDFFE_PP0P_/D; 2 of 17024 endpoints miss, by 0.01789 ns in all
            fail hold/shift/FF: -0.012848 ns (at least 0), launch_ready to u_launcher.skid_valid$_SDFFE_PP0P_/D; 5 of 17024 endpoints miss, by 0.02591 ns in all
    OPEN  lvs          6 of 7 items passed, 352 s
            fail shorts: 44 shorts: VSS to axi_awaddr[8] to axi_awvalid to axi_rdata[13], VDD to _04240_ to _08962_ to _22843_, ...
    OPEN  routing      4 of 32 items passed, 739 s
    FAIL  ir           1 of 2 items passed, 877 s
            fail drop/VSS: 3.1344 % (at most 1.9), 21.9 mV at input2218 (332.019, 0.27)
    OPEN  drc          3 of 15 items passed, 1337 s
    OPEN  clocks       11 of 13 items passed, 2076 s
            fail slew/func/TT: 129.79 ps (at most 60), u_launcher.return_slot[0]$_DFF_P_/CLK; 335 of 6659 pins over
    FAIL  record       12 of 16 items passed, 0 s
    figures: bench_records_per_cycle=8 synth_cells=25764 die_area_um2=78329 core_area_um2=78149 cell_area_um2=5029.5 wire_length_um=5.2235e+05 power_mw=104.85 period_ns=0.94 setup_slack_ns=-0.081879 hold_slack_ns=-0.012848 timed_endpoints=35296 exceptions=8 excepted_endpoints=40 max_delays_ns=0.8
    SIGNOFF FAIL wlp_top (not signed off): 21 passed; failed: structure, ir, slack, record; open: routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Structure fails only on the pending rows of the port buffers, which now keep each port on its own net: the rows are gone. Record fails on the figures of run top-signoff-4 in ``runs/signoff.csv``, which now holds these. Shift-mode output hold passes in every corner (-190.4 ps at SS in run top-signoff-4), and shift-mode hold misses by 12.8 ps at most (-69.9 ps). The setup path runs from the read pointer, clocked at 554.4 ps, through the read mux to a head register, clocked through the head gate at 447.6 ps after the next edge; the mux itself takes 880 ps. The VSS drop above 1.9% lies only in the bottom row along the south edge, x 200 to 333 um.

The project's checks
--------------------

``make -j4 verdict-flat-timing verdict-checks-top verdict-channels-top verdict-flat-timing-case`` after the top's sign-off, and ``make -j1 verdict-checks-port verdict-checks-cases`` beside the router. The verdicts file::

    commit 6fd3b68
    PASS signoff wlp_port
    FAIL checks-port
    PASS checks-cases
    FAIL signoff wlp_top
    PASS channels-top
    PASS flat-timing-case
    FAIL checks-top
    FAIL flat-timing

Their figures on the top::

    PASS xprop wlp_top: 0 unknown or wrong control outputs in 3071 samples
    PASS scan_sim wlp_top: 37 chains, 49467 flops, ... every pattern arrived
    FAIL utilization wlp_top: 35.7% (target 52 +/- 2)
    PASS channels wlp_top: widest of 6 channels 0.43 um (at most 12)
    PASS slvt wlp_top: 10.1% of 31377 cells (at most 32%)
    PASS hold_buffers wlp_top: 1.50% of 5029.5 um2 of cells (1033 buffers, 75.6 um2; at most 8%)
    FAIL clock_tree wlp_top func slow: core_clk skew 107.4 ps over 100; core_clk skew 107.4 ps, core_clk insertion 594.0 ps, cfg_clk skew 4.6 ps, se_clk0 skew 19.8 ps, ...
    PASS clock_tree wlp_top func fast: core_clk skew 79.6 ps, core_clk insertion 355.1 ps, cfg_clk skew 3.7 ps, ...
    FAIL ir_drop: 3.309% on VSS (under 3%)
    FAIL flat_timing wlp_top func slow: setup WNS -278.5 ps TNS -426966.0 ps with 2310 failing endpoints, hold WNS -8.7 ps with 2 failing, 0 unconstrained endpoints
    FAIL flat_timing wlp_top func fast: setup WNS 98.3 ps TNS 0.0 ps with 0 failing endpoints, hold WNS -8.2 ps with 4 failing, 0 unconstrained endpoints
    FAIL flat_timing wlp_top shift slow: setup WNS 4229.8 ps TNS 0.0 ps with 0 failing endpoints, hold WNS -101.4 ps with 92 failing, 0 unconstrained endpoints
    FAIL flat_timing wlp_top shift fast: setup WNS 4547.2 ps TNS 0.0 ps with 0 failing endpoints, hold WNS -48.0 ps with 405 failing, 0 unconstrained endpoints

The partition's checks gave the figures of run top-signoff-4 (utilization 54.4% fails). Flat timing now reads the top's parasitics against its netlist. Per clock at SS::

    flat_timing: core_clk     setup WNS -81.9 TNS -1029.7 ps (30 failing), hold WNS -8.7 ps (2 failing)
    flat_timing: cfg_clk      setup WNS 383.3 TNS 0.0 ps (0 failing), hold WNS 34.8 ps (0 failing)
    flat_timing: se_clk0      setup WNS -269.3 TNS -52251.8 ps (285 failing), hold WNS 28.0 ps (0 failing)
    flat_timing: se_clk7      setup WNS -278.5 TNS -54866.4 ps (285 failing), hold WNS 19.7 ps (0 failing)

The core_clk figure equals sign-off's. The se domains' misses are not seen by the partition's own sign-off (+6.8 ps) or by the top's on the partition's views; in the flat view the batch inputs' budgets count from the se registers' mean arrival, where the top, which has no register on ``se_clk``, counts from the ideal edge. The shift-mode hold misses lie at the batch inputs' registers inside the partitions (``batch2_index[127]`` to ``u_port2/u_batch_in.write_data[127]``, -101.4 ps at SS). Sign-off takes each clock's mean arrival over the top's own registers, and the flat script's mean also counts the partitions' registers, which would move the batch ports' budgets by about the partitions' se insertion. That cause is reasoned from these figures and not yet confirmed in the script.
