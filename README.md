# Donousa-WLP

Donousa-WLP is the wave launch packer of a GPU shader front end. It gathers work-graph records from eight shader engines and launches them to the wave dispatcher as waves of up to 32 record indices of one node, at 8 records per core cycle (8.5 G records/s at 1.064 GHz). It is built in ASAP7 as two levels: the port partition `wlp_port`, hardened once and placed eight times, and the top `wlp_top` with the launch logic and eight launch-buffer SRAMs.

**The design is not signed off.** Run top-signoff-5 (commit cce4f43, its partition sign-off at 6fd3b68 with the same partition inputs) built the top from synthesis with the steps of `make signoff`, one at a time, on the routed partition of run top-signoff-4, and ran the whole sign-off on both levels in both modes at every corner, and then the project's own checks. The partition passes (SIGNOFF PASS, 27 checks). The top fails (SIGNOFF FAIL, 21 checks pass): detailed routing left 817 violations after its six passes (677 at sign-off, against 2,101 in run top-signoff-4), nearly all in one corner of the ready queue; setup misses by 81.9 ps on the ready queue's read path, whose head registers are clocked 107 ps early; VSS drops 3.13% in the south edge's bottom row; and 335 clock pins break the 60 ps slew limit at TT. The port buffers now keep their ports on nets of their own, so structure passes and flat timing runs, and a shift-mode step after the tree brought shift-mode hold from -190.4 ps to -12.8 ps. Every miss is listed in `signoff/pending` and below.

**RTL freeze.** The RTL was frozen at commit 54d8656, which gave the launch and skid registers of `wlp_launcher` load enables in place of clock gates: the gates took `launch_ready` into their enables in the cycle that it arrives, which no layout could time (runs top-route-3 and top-signoff-1). From then on a change to `rtl/` needs a reason from a report, a review or a failing test. One change has come since, commit 1027c7e: the skid register follows the read data while it is empty, so that `launch_ready` no longer feeds its enable, after the skid registers' enable missed setup by 81 to 97 ps on the layouts after the tree (run top-cts-2). The top's bench, coverage and mutants and the four-state reset simulation passed on it.

![The routed top: eight partitions in two rows, the band with the top's logic, four facing pairs of SRAMs and the launch region at the east edge](runs/pictures/wlp_top.png)

The routed top of run top-signoff-5 (817 router violations left, most of them in one 10 um tile of the ready queue's corner of the band). The top after its tree in run top-route-4 is `runs/pictures/wlp_top_cts.png`, and the placed top before the band was widened `runs/pictures/wlp_top_place.png` (run top-place-2). The routed partition of run port-hold-1 is `runs/pictures/wlp_port.png`.

## Targets and results

Figures name the run in `runs/` that made them. Figures that pass through the SRAM rest on its typical-only view and are estimates.

| target | limit | wlp_port | wlp_top | run |
|---|---|---|---|---|
| core_clk setup slack at SS, OCV 5% | 0 ps | +6.8 ps routed (batch_index to its write register), both modes, all corners | -81.9 ps routed, `u_ready_queue.read_pointer` to the head registers, whose gated clock arrives 107 ps before the pointer's (406 endpoints); -37.9 ps in run top-signoff-4 | port-hold-1, top-signoff-5 |
| hold slack, SS and FF | 0 ps | +4.9 ps | func -2.5 ps at FF (2 endpoints); shift -12.7 ps at SS from `cfg_rst_n` to the cfg reset synchronizer (6 endpoints) and -12.8 ps at FF from `launch_ready` (5); every output passes hold in shift mode, against -190.4 ps at `batch0_ready` in run top-signoff-4 | port-hold-1, top-signoff-5 |
| throughput, workload run | at least 7.99 records per cycle | 8.00 (tested where it stands) | 8.00 | port-signoff-3 |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 99.6% | top-signoff-5, CI |
| utilization | 52% (own check: within 2 points) | 54.4%, over the bound | 35.7% routed, with 84 rows kept for wiring past the SRAMs | top-signoff-5, own check |
| channels between partitions | at most 12 um | n/a | 0.43 um | top-signoff-5, own check |
| scan shift through every chain | every pattern arrives | 4 chains, 5,351 flops, every pattern arrived (routed partition) | 37 chains, 49,467 flops, every pattern arrived (routed top) | top-signoff-5, own check |
| SLVT share | at most 32% | 17.2% | 10.1% routed | top-signoff-5, own check |
| skew per domain | at most 100 ps | 17.1 ps core_clk, 19.8 ps se_clk | core_clk 107.4 ps at SS and 79.6 ps at FF, through the partitions; cfg_clk 4.6 ps; sign-off's port skew passes | top-signoff-5, own check |
| core_clk insertion | under 595 ps | 175.6 ps inside the partition | 594.0 ps at SS from the port to the latest sink, through the partitions (644.0 ps in run top-signoff-4) | top-signoff-5, own check |
| hold buffers | under 8% of cell area | 4.36% | 1.50% routed | top-signoff-5, own check |
| static IR drop | 3% in all: 1.0% partition, 1.9% top | 0.19% | VSS 3.13% (21.9 mV) in the south edge's bottom row east of x 200 um, against 1.89% (VDD) in run top-signoff-4; 3.31% summed over the levels (own check fails) | top-signoff-5 |
| DRC and LVS | clean | clean | 677 router violations at sign-off (817 after the router's sixth pass), most of them in one 10 um tile of the ready queue's corner of the band; 12 of 15 deck rule items fail; LVS 44 shorts | top-signoff-5 |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, 27 checks | SIGNOFF FAIL: 21 checks pass; slack and ir fail, structure and record on their records only; routing, drc, lvs, clocks and electrical open | top-signoff-5 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the partition through global placement with its constraint and floorplan checks, early sign-off of both levels, and the four-state reset simulation |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each (`build/signoff/wlp_port`, `build/signoff/wlp_top`) and then the project's own checks, and writes the verdicts to `build/signoff/verdicts.txt` |
| `make place-port`, `make final-port` | the partition through placement, or to routed GDS |
| `make views-port-final` | the routed partition's LEF and Liberty, one corner per session |
| `make place-top-final`, `make cts-top`, `make grt-top`, `make route-top`, `make final-top` | the top on the routed partition's views, stage by stage, each from the saved database of the stage before; `make cts-top` ends with the shift-mode step, which sets the `scan_clk` schedule and repairs hold in shift mode (`doc/clock_schedule.rst`, Shift mode) |
| `make checks-port`, `make checks-top`, `make flat-timing`, `make checks-cases`, `make flat-timing-case` | the project's own target checks and flat timing across the hierarchy, and their runs on bad inputs |
| `make views`, `make views-check`, `make views-check-case` | the hand-off views of both levels from their routed layouts, in `build/views/wlp_top/` and `build/views/wlp_port/`: GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF per corner, the SDC of each mode and a pin table (`BUILD=` and `VIEWS_OUT=` name other folders); the check of the top's views against its layout and the interface specification, and its run on an abstract with a pin removed and a direction flipped |

The flow needs these tools on the machine: `signoff` (the sign-off command, which judges every level), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `build/` holds every generated file and may be a link to a cache folder.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the behavioural model of the SRAM, which is never synthesized |
| `model/`, `tb/` | reference model and self-checking testbench |
| `flow/` | flow settings, constraints per mode, floorplan, power grid, scan and clock scripts per level |
| `checks/` | the project's own checks: scan shift, four-state reset, flat timing, utilization, channels, SLVT, hold buffers, clock slew, clock tree, summed IR drop |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface, design review, clock schedule, integration guide for the chip team |
| `runs/` | the table of runs, run records and layout pictures |

## Open items

- The top's detailed routing still leaves violations in the ready queue's corner of the band. A band 24 rows wider, a placement density of 0.40 and a free site beside every cell brought the router's count after six passes from 2,726 to 817 (run top-signoff-5), and sign-off's from 2,101 to 677, with 44 LVS shorts and 12 of 15 deck rules failing; 334 of the 817 lie in one 10 um tile (x 120 to 130 um, y 120 to 130 um), among the supply rails, the entry clock nets of the ready queue and repair buffers' nets. That tile stood at 50 to 55% after the tree, against about 40% around it, and 106.6 of its 160 um2 of cells are the ready queue's own. A density cap on that corner, such as a partial placement blockage, is the next step; the router's passes took 21 to 30 minutes each on 14 threads.
- Setup misses by 81.9 ps at SS on the ready queue's read path (406 endpoints): the head registers hang on the head clock gate, whose tree reaches them 107 ps before the read pointer's registers are clocked. The tree builder balances the gated branch coarsely; a delay at the gate's clock input, or the pointer registers moved onto an earlier leaf, would give that back (run top-signoff-5).
- VSS drops 3.13% at sign-off in the bottom row along the south edge east of x 200 um, where the die is now 235.17 um tall; the summed drop over the levels is 3.31% against 3% (run top-signoff-5). The rest of both rails stays under 1.9%. The grid's connection of that row has not yet been traced.
- Clock-pin slew at TT is 129.8 ps at the launcher's `return_slot` registers (at most 60), 335 of 6,659 clock pins over (run top-signoff-5), and the core root mux's select input sees 497.5 ps of slew at SS from its select inverter, which the flow keeps as mapped (5 pins over the 320 ps limit).
- Hold: -2.5 ps at FF in the functional mode (2 endpoints); in shift mode -12.7 ps at SS from `cfg_rst_n` to the cfg reset synchronizer and -12.8 ps at FF from `launch_ready` to `u_launcher.skid_valid` (run top-signoff-5), where the shift step had left +10.0 ps on estimated parasitics.
- Flat timing across the levels now runs (run top-signoff-5): core_clk matches sign-off (setup -81.9 ps at SS, hold -8.7 ps at SS and -8.2 ps at FF), but every partition's se domain misses setup by 269 to 279 ps at SS, and shift-mode hold misses by 101.4 ps at SS (92 endpoints) and 48.0 ps at FF (405), at the batch inputs' registers inside the partitions. Neither the partition's sign-off nor the top's on the partition's views shows these. Sign-off takes each clock's mean arrival over the top's own registers, and the flat script's mean also counts the partitions' registers, which would move the batch ports' budgets by about the partitions' se insertion; that cause is reasoned from the figures and not yet confirmed in `checks/flat_timing.tcl`.
- The core_clk tree across the levels has 107.4 ps of skew at SS (at most 100) and 79.6 ps at FF, and an insertion of 594.0 ps at SS, just under the 595 ps limit (run top-signoff-5; 146.5 ps and 644.0 ps in run top-signoff-4).
- The top's utilization is 35.7% of the top's area (run top-signoff-5), not 52%: the band keeps 42 rows free above and below the SRAM block, over which only M6 runs horizontally, and more rows lowered the density that the placer could reach. A floorplan with the SRAMs out of the band's through-path would give the area back. The partition's utilization is 54.4%, over the own check's bound of 54%: the delay cells that hold its batch inputs from the `se_clk` pin added 49 um2 (run port-hold-1).
- The top's cell count is above plan at every accepted `NODE_CONTEXTS`: 25,764 synthesized cells at 16 (the value built, run top-signoff-4), against about 19,000 planned. The partition has 20,213 against about 23,000 planned. Nothing was added or removed to move either count.
- Mutants that survive at the partition: the reset value of the se reset handshake's settle counter and the release-state term of the write-open decode in `wlp_async_fifo`. Both move the rise of `batch_ready` after an se reset by one se_clk cycle within the bound that the interface gives, so no test at the ports can see them. The top's former survivor (`~test_mode` in the SRAM write enable) is caught by the `test_mode` run.
