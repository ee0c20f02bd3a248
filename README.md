# Donousa-WLP

Donousa-WLP is the wave launch packer of a GPU shader front end. It gathers work-graph records from eight shader engines and launches them to the wave dispatcher as waves of up to 32 record indices of one node, at 8 records per core cycle (8.5 G records/s at 1.064 GHz). It is built in ASAP7 as two levels: the port partition `wlp_port`, hardened once and placed eight times, and the top `wlp_top` with the launch logic and eight launch-buffer SRAMs.

**Release 1.0 is commit eba4d2f, and its top is not signed off.** From a clean checkout with an empty build folder, `make signoff` ran once (the release run, `runs/release_1_0.rst`): the partition `wlp_port` is signed off, SIGNOFF PASS with 27 groups passed, setup +6.9 ps at SS and hold +9.1 ps, DRC and LVS clean, and `signoff run --release` passes it too. The top `wlp_top` is SIGNOFF FAIL, and so is its `signoff run --release`. Not signed off, each with its row in the release's `signoff/pending`: setup -185.5 ps at SS (`wlp_top:slack:setup/func/SS`), 7,891 routing violations with 1,960 shorts (`wlp_top:routing:rules/*`, `wlp_top:routing:shorts`), 303 LVS shorts (`wlp_top:lvs:shorts`), 23 of 26 DRC rule items (`wlp_top:drc`), clock-pin slew 130.6 ps at TT (`wlp_top:clocks:slew/*`) and 110 pins over the slew limit at SS (`wlp_top:electrical:slew/*`); and among the project's own checks the top's utilization 47.4% (`utilization-top`), flat timing (`flat-timing`), SRAM power 6 of 8 banks over 1.8 mW (`sram-power`) and the views check at `launch_ready`, whose slow model is 31.7 ps off the layout's timing with derates (`views-check`). Sign-off's record of figures also failed, since `runs/signoff.csv` still held the previous floorplan's figures; it was recorded from the release build afterwards.

Main's top is not signed off either. `make signoff` of commit 6c60ffc in a clean clone (run main-signoff-3, `runs/main_signoff_3.rst`; the first start, at 9459a5a, stopped in the top's global placement, and the second ran the top from synthesis) signs the partition off again, SIGNOFF PASS with 28 groups. Its top is SIGNOFF FAIL with 23 groups passed. Failed: slack (setup -87.2 ps at SS, 1,218 endpoints; hold -9.2 ps at FF on 2 endpoints in the functional mode and 1 in shift mode), clocks (port skew 50.3 ps against 47 ps at SS, and clock-pin slew 69.1 ps against 60 ps at TT on 7 pins of one leaf buffer) and the record of figures. Open on the pending list: 7 routing violations on four nets and 1 LVS short, 2 DRC rule items at one bend of the clock trunk on M4, and 11 pins up to 328.7 ps against the 320 ps slew limit at SS. IR drop (0.84%), power, bench, coverage, mutants, gatesim, equiv and the rest pass. Each miss has its row in `signoff/pending`. The setup misses have three causes that the run shows. The context positions' gated branches reach their registers up to 100 ps after the register branches that capture from them. The launch registers stand 7.6 ps after the register that `launch_ready`'s input delay counts from, where the tree's estimate placed them 36.1 ps after the mean. And the record-batch inputs, timed on the partition's models with the derates that those models now carry, miss by up to 8.3 ps at 33 partition pins, since the top's input buffer (17.9 ps at SS) comes out of the pin's budget. The routed ECO stage leaves the top's route as it stands: on this run's routed database its own route of clock, hold, slew and setup edits among the held wiring did not converge, and removing the input buffers before the record-batch pins routed clean but breaks sign-off's rule of a buffer at every port (trials ms3-eco-1 to 5 in the run's record; their edits are in `flow/common/eco.tcl` at commits 10a18e2 to b92e2e2).

![Release 1.0's top as routed, metal layers M1 to M6 in colour: eight partitions in two rows with their own layouts, the band with the top's logic, four facing pairs of SRAMs and the launch region at the east edge](runs/pictures/release_1_0_layers.png)

Release 1.0's top as routed in the release run, drawn from its GDS with the partitions' layouts inside (`scripts/gds_picture.py`, M1 blue, M2 red, M3 green, M4 amber, M5 violet, M6 cyan). The tops of runs main-signoff-1, main-signoff-2 and main-signoff-3 are drawn in `runs/pictures/main_signoff_1_layers.png`, `runs/pictures/main_signoff_2_layers.png` and `runs/pictures/main_signoff_3_layers.png`, and the congestion map of trial top-cut-4's global route, the flow of run main-signoff-2, is `runs/pictures/top_cut_4_congestion.png`. Release 1.0's congestion map by layer after the global route stage is `runs/pictures/release_1_0_congestion.png`, and that of the top with the read mux in groups `runs/pictures/top_queue_2_congestion.png`.

## Targets and results

Figures name the run in `runs/` that made them; "release" is the release run at commit eba4d2f, and "main-signoff-3" is `make signoff` in a clean clone at commit 6c60ffc (`runs/main_signoff_3.rst`). Figures that pass through the SRAM rest on its typical-only view and are estimates.

| target | limit | wlp_port | wlp_top | run |
|---|---|---|---|---|
| core_clk setup slack at SS, OCV 5% | 0 ps | +6.9 ps routed, both modes, all corners | -87.2 ps, 1,218 endpoints (main-signoff-3); -185.5 ps, 1,276 endpoints (release) | release, main-signoff-3 |
| hold slack, SS and FF | 0 ps | +9.1 ps | -9.2 ps at FF, 2 endpoints in the functional mode and 1 in shift mode; flat timing across both levels the same (main-signoff-3); +0.008 ps in sign-off, both modes, and flat timing shift -14.3 ps at SS and -4.5 ps at FF (release) | release, main-signoff-3 |
| launch bound | later of six cycles after a wave completes and one after the wave ahead | n/a | asserted on every wave of every bench run, all pass | release, CI |
| throughput, workload run | at least 7.99 records per cycle | 8.00 (tested where it stands) | 8.00 | release, CI |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 99.6% | release, CI |
| utilization | 52% (own check: within 2 points) | 52.5% | 47.4%, the tallest band under the die ceiling; 52% (a 38.88 um band) overflowed global routing by 8,620 (run top-band-1) | release, top-band-1 |
| die area | wlp_port 7,770 um2, wlp_top 76,700 um2 | 7,498.6 um2 | 75,915 um2 (339.984 x 223.290 um) | release |
| placed cells | about 203,000 over both levels (estimate) | 22,072 a partition | 35,484; 212,060 over both levels (main-signoff-3); 32,408 and 208,984 (release) | release, main-signoff-3 |
| channels between partitions | at most 12 um | n/a | 0.43 um | release, own check |
| scan shift through every chain | every pattern arrives | 4 chains, 5,351 flops, every pattern arrived | 37 chains, 49,595 flops, every pattern arrived | release, own check |
| SLVT share | at most 32% | 18.5% | 15.3% | release, own check |
| skew per domain | at most 100 ps | 16.5 ps core_clk, 18.1 ps se_clk at SS | core_clk 93.5 ps at SS and 49.8 ps at FF across both levels, cfg_clk 7.4 ps, se_clk 18.1 ps | release, own check |
| core_clk insertion | under 595 ps (plan: about 520) | 171.8 ps inside the partition at SS | 525.2 ps at SS from the port to the latest sink through the partitions | release, own check |
| hold buffers | under 8% of cell area | 4.87% | 1.22% | release, own check |
| static IR drop | 3% in all: 1.0% partition, 1.9% top | 0.176% VDD, 0.163% VSS | 0.84% worst rail by sign-off (main-signoff-3); 0.925% VDD, 1.050% VSS by sign-off, summed over both levels 1.101% VDD and 1.214% VSS (own check) (release); estimates | release, main-signoff-3 |
| SRAM power at full rate | 1.8 mW a bank (the IR analysis's figure) | n/a | 1.78 to 1.82 mW a bank, 6 of 8 over, estimate | release, own check |
| DRC and LVS | clean | clean | 7 routing violations, 1 LVS short, 2 DRC rule items fail at one bend of the clock trunk (main-signoff-3); 7,891 routing violations (1,960 shorts), 303 LVS shorts, 23 of 26 DRC rule items fail (release) | release, main-signoff-3 |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, 28 groups passed (main-signoff-3); 27 groups passed, `--release` PASS (release) | SIGNOFF FAIL, 23 groups passed (main-signoff-3); SIGNOFF FAIL, 22 groups passed, `--release` FAIL (release) | release, main-signoff-3 |

**RTL freeze.** The RTL was frozen at commit 54d8656. Release 1.0 (commit eba4d2f) carries the RTL of commit 10cd36a, after three changes for closure, and main carries a fourth since the release (commit 53f063c), each with its reason from a report:

| commit | change | reason |
|---|---|---|
| 0a4a77a | the ready queue's read select is a one-hot register on the head gate's branch, with the head register | setup -81.9 ps at SS on `read_pointer` to the head registers through the 128-way decode (run top-signoff-5) |
| 8c464d9 | a bank's write mask stays high while the bank is idle | the SRAM power check read 2.22 to 2.27 mW a bank against 1.8 mW, 0.44 mW of it from the mask falling after every write |
| 10cd36a | a checker in the top asserts the launch bound in simulation; synthesis reads an empty module | the design review's rows on the launch bound (C4, C5): a bench may not reach inside the design |
| 53f063c | the ready queue's read is an AND-OR over groups of eight entries, each group's result kept as a net, then an OR of the groups; function unchanged | synthesis paired the entries of each bit's 128-way mux in its own order, the placer followed it, and each entry's registers stood across the queue with its clock and selects: about 3,900 of the 5,831 router violations lay in the queue's region (run top-band-7); with the groups the route leaves 701 (run top-queue-2) |

Before these, commit 1027c7e let the skid register follow the read data while empty (run top-cts-2).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the partition through global placement with its constraint and floorplan checks, early sign-off of both levels, and the four-state reset simulation |
| `make signoff` | rebuilds both levels to GDS (the top's detailed route, ECO stage and finish on `ROUTE_CORES`, 14 threads, the other stages on `NUM_CORES`, 6), runs `signoff run` on each (`build/signoff/wlp_port`, `build/signoff/wlp_top`) and then the project's own checks, and writes the verdicts to `build/signoff/verdicts.txt` |
| `make place-port`, `make eco-port`, `make final-port` | the partition through placement, through the routed ECO stage (`flow/common/eco.tcl`, which repairs slew, capacitance, setup and hold on the extracted layout, setup only by threshold-voltage swaps, which keep every cell's wiring, and routes again only the nets that it touches and those in the detailed router's remaining violations, holding every other net's wiring; it keeps the layout as routed above 500 router violations, `ECO_DRC_LIMIT`, or when its own route leaves as many violations as the router did; the top sets `ECO_*` switches in `flow/wlp_top/config.mk`, see Open items), or to routed GDS with that stage |
| `make views-port-final` | the routed partition's LEF and Liberty, one corner per session |
| `make place-top-final`, `make cts-top`, `make grt-top`, `make route-top`, `make eco-top`, `make final-top` | the top on the routed partition's views, stage by stage, each from the saved database of the stage before; `make cts-top` ends with the shift-mode step, which sets the `scan_clk` schedule and repairs hold in shift mode (`doc/clock_schedule.rst`, Shift mode), and `make eco-top` is the routed ECO stage on the top's detailed route |
| `make checks-port`, `make checks-top`, `make flat-timing`, `make checks-cases`, `make flat-timing-case` | the project's own target checks and flat timing across the hierarchy, and their runs on bad inputs |
| `make views`, `make views-check`, `make views-check-case` | the hand-off views of both levels from their routed layouts, in `build/views/wlp_top/` and `build/views/wlp_port/`: GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF per corner, the SDC of each mode and a pin table (`BUILD=` and `VIEWS_OUT=` name other folders); the check of the top's views against its layout and the interface specification, and its run on an abstract with a pin removed and a direction flipped |
| `scripts/congestion_map.tcl`, `scripts/congestion_map.py`, `scripts/gds_picture.py` | the top's global route as its global route stage runs it (the layer reserve, and M6 over the partitions counted in full) and its congestion by layer as CSV and as one picture (run in `openroad -gui` offscreen with `MAP_ODB`, `MAP_DIR` and `MAP_THREADS`), and a layout picture in colour from a merged GDS |

The flow needs these tools on the machine: `signoff` (the sign-off command, which judges every level), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `build/` holds every generated file and may be a link to a cache folder. The routed ECO stages and the hand-off views are redone when the content of a script that they read changes, not its date alone (content stamps in `build/flow/stamps/`); the flow's other stages are redone only when their result is missing.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the behavioural model of the SRAM, which is never synthesized |
| `model/`, `tb/` | reference model and self-checking testbench |
| `flow/` | flow settings, constraints per mode, floorplan, power grid, scan and clock scripts per level |
| `checks/` | the project's own checks: scan shift, four-state reset, flat timing, utilization, channels, SLVT, hold buffers, clock slew, clock tree, summed IR drop |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface, design review, clock schedule, integration guide for the chip team |
| `runs/` | the table of runs, run records and layout pictures |

## Closed items

- The partition is signed off in release 1.0: SIGNOFF PASS with 27 groups passed, `signoff run --release` PASS, and every own check passes (release run). The routed ECO stage (`flow/common/eco.tcl`, run by `make final-port`) buffers the one 74-load net that had been 2 ps over the slew limit at SS and 22 ps at FF, and routes only the nets that it touches, holding every other net's wiring (runs port-eco-1 and port-eco-2).

- On release 1.0's top the own clock-tree check (core_clk skew 93.5 ps at SS and 49.8 ps at FF across both levels, insertion 525.2 ps at SS), the summed IR check (1.101% VDD, 1.214% VSS), scan shift through all 37 chains, the four-state reset simulation, SLVT share, hold buffers, channels and the views check's runs on bad inputs pass (release run). Sign-off's hold passes on that top in both modes at every corner, so the hold row is removed from `signoff/pending`.

## Open items

Each sign-off miss below, and each miss of the project's own checks, has its row in `signoff/pending`. Figures are from run main-signoff-3 unless another run is named, and `runs/main_signoff_3.rst` gives each in full.

- Setup at SS: -87.2 ps, 1,218 endpoints. 630 start at the context select (508 of them SRAM write masks, up to -62.3 ps), 532 at `launch_ready` (512 `launch_index` inputs, up to -47.3 ps), 22 at the context positions (-87.2 ps, to `context_open`), and 33 are record-batch partition pins (up to -8.3 ps). The routed clock tree sets most of it. The context positions' gated branches reach their registers up to 100 ps after the register branches that capture from them (0.520 against 0.420 ns on the worst path, with the derates); after five balancing rounds the tree's estimate still had branches from 423.3 to 476.1 ps against a target of 431.2 ps. The launch registers stand 7.6 ps after the register that `launch_ready`'s input delay counts from on the routed tree, against 36.1 ps after the mean on the tree's estimate. The record-batch pins miss because the partition's models now carry its derates (up to 83.0 ps on its slow model's checks) and the top's input buffer, 17.9 ps at SS, comes out of the pin's budget; flat timing across both levels of the same layouts gives -5.0 ps at the partitions' input registers.
- The record-batch pins need the partition's constraints to leave room for the top's port buffer. The plan counts the 45% input delay at the top's pins, the partition's constraints count it at the partition's pins, and the top's port buffer and wire between them (about 18 ps at SS) come out of the partition's margin, which the derated models now show. Removing the buffers fixes setup at the 33 pins but fails sign-off's `port_buffers` (trial ms3-eco-5). The partition has to be built again for it.
- The routed ECO stage leaves the top's route as it stands (`flow/wlp_top/config.mk`). Its own route of any edit among the held wiring did not converge on run main-signoff-3's database: with slew repair, threshold-voltage swaps for setup and hold repair, 408 nets left 398 violations (trial ms3-eco-1); with one clock leaf driver sized up and 5 hold buffers, the router routed clean in each round, but its wiring met held nets at corner spacing, which the router does not check against held wiring (3, 2, 3 and 7 markers after four rounds, trials ms3-eco-3 and 4). The trials' edits are in `flow/common/eco.tcl` at commits 10a18e2 to b92e2e2, and the top's settings that ran them in `flow/wlp_top/config.mk` at the same commits.
- Hold at FF: -9.2 ps on `u_context.b_index[55]` to `u_context.lanes[55]`, 2 endpoints in the functional mode and 1 in shift mode.
- Clocks: port skew 50.3 ps against 47 ps at SS (`u_ready_queue.read_select[2]`, the ready queue's head branch about 45 ps after the mean, 2 of 540 port registers), and clock-pin slew 69.1 ps against 60 ps at TT on the 7 sinks of one BUFx8 leaf of context 8's gated branch.
- Routing, LVS and DRC: the detailed route leaves 7 violations on four nets after thirty-one passes, which sign-off's routing check finds too: a short of VDD to `net12390` on M3 and M3 spacing between bank 1's SRAM and two nets at the north end of pair 0's channel (the LVS short is that short), and M4 spacing to VDD and rect-only markers on `clock_trunk_0_0_net`. DRC fails on 2 rule items, `M4.AUX.3` and `M4.W.3`, at that bend of the trunk's 0.12 um M4 (x 267.5 um, y 124.2 um).
- Electrical: 11 pins over the 320 ps slew limit at SS, worst `_25406_/B` at 328.7 ps.
- Utilization: 47.8% on main's top (own check, run main-signoff-2), the tallest band under the 76,700 um2 die ceiling; at 52% global routing overflowed by 8,620 (run top-band-1).
- The project's own checks of the top (`make checks-top`, `channels-top`, `checks-cases`, `flat-timing-case`, `views`, `views-check`, `views-check-case`) were not run on run main-signoff-3's layout, which stopped while it wrote the views; `make checks-port` and `make flat-timing` were.
- The SRAMs draw 1.78 to 1.82 mW a bank at full rate (own check `make sram-power`, estimate, release run): 6 of 8 are over the 1.8 mW that the IR analysis takes, bank 7 at 1.823 mW, because the write data returns to zero in every cycle that a lane position is not written. A register that holds each bank's data pins between writes brought every bank to 1.647 to 1.699 mW, but adds 1,554 cells with 512 flip-flops in the SRAMs' pin channels and a mux behind the write mask on the write loop, which misses setup; it was not taken.
- Sign-off's record of figures fails on run main-signoff-3: setup, hold, cell area and wire length moved from `runs/signoff.csv`, which holds run main-signoff-2's.
- The top's cell count is above plan at every accepted `NODE_CONTEXTS`: 25,976 synthesized cells at 16 against about 19,000 planned, and 212,060 placed over both levels against about 203,000. Nothing was added or removed to move either count.
- Mutants that survive at the partition: the reset value of the se reset handshake's settle counter and the release-state term of the write-open decode in `wlp_async_fifo`. Both move the rise of `batch_ready` after an se reset by one se_clk cycle within the bound that the interface gives, so no test at the ports can see them.
