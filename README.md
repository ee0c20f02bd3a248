# Donousa-WLP

Donousa-WLP is the wave launch packer of a GPU shader front end. It gathers work-graph records from eight shader engines and launches them to the wave dispatcher as waves of up to 32 record indices of one node, at 8 records per core cycle (8.5 G records/s at 1.064 GHz). It is built in ASAP7 as two levels: the port partition `wlp_port`, hardened once and placed eight times, and the top `wlp_top` with the launch logic and eight launch-buffer SRAMs.

**Release 1.0 is commit eba4d2f, and its top is not signed off.** From a clean checkout with an empty build folder, `make signoff` ran once (the release run, `runs/release_1_0.rst`): the partition `wlp_port` is signed off, SIGNOFF PASS with 27 groups passed, setup +6.9 ps at SS and hold +9.1 ps, DRC and LVS clean, and `signoff run --release` passes it too. The top `wlp_top` is SIGNOFF FAIL, and so is its `signoff run --release`. Not signed off, each with its row in the release's `signoff/pending`: setup -185.5 ps at SS (`wlp_top:slack:setup/func/SS`), 7,891 routing violations with 1,960 shorts (`wlp_top:routing:rules/*`, `wlp_top:routing:shorts`), 303 LVS shorts (`wlp_top:lvs:shorts`), 23 of 26 DRC rule items (`wlp_top:drc`), clock-pin slew 130.6 ps at TT (`wlp_top:clocks:slew/*`) and 110 pins over the slew limit at SS (`wlp_top:electrical:slew/*`), both of which pass on main's top and have no row on main; and among the project's own checks the top's utilization 47.4% (`utilization-top`), flat timing (`flat-timing`), SRAM power 6 of 8 banks over 1.8 mW (`sram-power`) and the views check at `launch_ready`, whose slow model is 31.7 ps off the layout's timing with derates (`views-check`). Sign-off's record of figures also failed, since `runs/signoff.csv` still held the previous floorplan's figures; it was recorded from the release build afterwards.

Since the release, main builds the ready queue's read mux in groups of eight entries (commit 53f063c), keeps the west edge's pins off the rails' via stacks, packs the slot pool at a lower density, cuts the south strip's M5 straps below the first M6 pair, routes the clock trunk at widths from the technology's width table, times the registers below clock gates in the shift step and repairs their functional inputs there to 10 ps only, and runs thirty-one detailed-route passes. `make signoff` in a clean clone, whose top was started again from the tree at commit 673a6c3 (run main-signoff-2, `runs/main_signoff_2.rst`), signs the partition off again, SIGNOFF PASS with 28 groups. Its top is not signed off: SIGNOFF FAIL with 24 groups passed, failed on slack (setup -108.7 ps at SS, functional hold -39.1 ps and shift-mode hold -46.4 ps at FF), electrical (4 pins over the slew limit) and the record of figures, with 20 routing violations (240 in run main-signoff-1), 1 LVS short (9) and 3 of 6 DRC rule items (7 of 10) open on the pending list; clocks, IR (0.83%), power and the rest pass. Each miss has its row in `signoff/pending`. The router's violations are gone from the port strips and the trunk's runs; 10 remain at the north end of pair 0's channel and 10 at the trunk's taps to two partitions. The timing misses have one cause that this run showed: the trunk is routed wider than the tree's estimate takes it, so the routed core_clk mean came 44 ps later than estimated (435.0 against 391.1 ps at SS), against cfg_clk, the SRAMs' clocks and the launch registers' schedule.

![Release 1.0's top as routed, metal layers M1 to M6 in colour: eight partitions in two rows with their own layouts, the band with the top's logic, four facing pairs of SRAMs and the launch region at the east edge](runs/pictures/release_1_0_layers.png)

Release 1.0's top as routed in the release run, drawn from its GDS with the partitions' layouts inside (`scripts/gds_picture.py`, M1 blue, M2 red, M3 green, M4 amber, M5 violet, M6 cyan). The tops of runs main-signoff-1 and main-signoff-2 are drawn in `runs/pictures/main_signoff_1_layers.png` and `runs/pictures/main_signoff_2_layers.png`, and the congestion map of trial top-cut-4's global route, the flow of run main-signoff-2, is `runs/pictures/top_cut_4_congestion.png`. Release 1.0's congestion map by layer after the global route stage is `runs/pictures/release_1_0_congestion.png`, and that of the top with the read mux in groups `runs/pictures/top_queue_2_congestion.png`.

## Targets and results

Figures name the run in `runs/` that made them; "release" is the release run at commit eba4d2f, "main-signoff-1" is `make signoff` from a clean checkout at commit d913921, and "main-signoff-2" is `make signoff` in a clean clone with the top started again from the tree at commit 673a6c3. Figures that pass through the SRAM rest on its typical-only view and are estimates.

| target | limit | wlp_port | wlp_top | run |
|---|---|---|---|---|
| core_clk setup slack at SS, OCV 5% | 0 ps | +6.9 ps routed, both modes, all corners | -108.7 ps, 1,192 endpoints (main-signoff-2); -58.9 ps, 543 endpoints (main-signoff-1); -185.5 ps, 1,276 endpoints (release); -58.6 ps as routed before the routed ECO stage, on the flow's extraction (release); -64.7 ps in sign-off with the read mux in groups, 264 endpoints (top-queue-2) | release, top-queue-2, main-signoff-1, main-signoff-2 |
| hold slack, SS and FF | 0 ps | +9.1 ps | functional -39.1 ps at FF and shift mode -46.4 ps at FF, cfg_clk to core_clk registers (main-signoff-2); shift mode -15.0 ps at SS, -4.8 ps at TT, -3.7 ps at FF at the ready queue's scan inputs (main-signoff-1); +0.008 ps in sign-off, both modes (release); flat timing across both levels: shift -14.3 ps at SS and -4.5 ps at FF (release); -8.1 ps in sign-off, shift mode at SS, with the read mux in groups (top-queue-2) | release, top-queue-2, main-signoff-1, main-signoff-2 |
| launch bound | later of six cycles after a wave completes and one after the wave ahead | n/a | asserted on every wave of every bench run, all pass | release, CI |
| throughput, workload run | at least 7.99 records per cycle | 8.00 (tested where it stands) | 8.00 | release, CI |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 99.6% | release, CI |
| utilization | 52% (own check: within 2 points) | 52.5% | 47.4%, the tallest band under the die ceiling; 52% (a 38.88 um band) overflowed global routing by 8,620 (run top-band-1) | release, top-band-1 |
| die area | wlp_port 7,770 um2, wlp_top 76,700 um2 | 7,498.6 um2 | 75,915 um2 (339.984 x 223.290 um) | release |
| placed cells | about 203,000 over both levels (estimate) | 22,072 a partition | 34,119; 210,695 over both levels (main-signoff-2); 34,514; 211,090 over both levels (main-signoff-1); 32,408 and 208,984 (release) | release, main-signoff-1, main-signoff-2 |
| channels between partitions | at most 12 um | n/a | 0.43 um | release, own check |
| scan shift through every chain | every pattern arrives | 4 chains, 5,351 flops, every pattern arrived | 37 chains, 49,595 flops, every pattern arrived | release, own check |
| SLVT share | at most 32% | 18.5% | 15.3% | release, own check |
| skew per domain | at most 100 ps | 16.5 ps core_clk, 18.1 ps se_clk at SS | core_clk 93.5 ps at SS and 49.8 ps at FF across both levels, cfg_clk 7.4 ps, se_clk 18.1 ps | release, own check |
| core_clk insertion | under 595 ps (plan: about 520) | 171.8 ps inside the partition at SS | 525.2 ps at SS from the port to the latest sink through the partitions | release, own check |
| hold buffers | under 8% of cell area | 4.87% | 1.22% | release, own check |
| static IR drop | 3% in all: 1.0% partition, 1.9% top | 0.176% VDD, 0.163% VSS | 0.83% worst rail by sign-off (main-signoff-1 and main-signoff-2); 0.925% VDD, 1.050% VSS by sign-off (release); summed over both levels 1.101% VDD and 1.214% VSS (own check); estimates | release, main-signoff-1, main-signoff-2 |
| SRAM power at full rate | 1.8 mW a bank (the IR analysis's figure) | n/a | 1.78 to 1.82 mW a bank, 6 of 8 over, estimate | release, own check |
| DRC and LVS | clean | clean | 20 routing violations, 1 LVS short, 3 of 6 DRC rule items fail, at the die edges' rail via stacks, the trunk's taps and pair 0's channel (main-signoff-2); 240 routing violations, 9 LVS shorts, 7 of 10 DRC rule items fail (main-signoff-1); 7,891 routing violations (1,960 shorts), 303 LVS shorts, 23 of 26 DRC rule items fail (release); 705 routing violations, 66 LVS shorts, 14 of 17 DRC rule items fail with the read mux in groups (top-queue-2) | release, top-queue-2, main-signoff-1, main-signoff-2 |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, 27 groups passed, 7 not applicable; `--release` PASS | SIGNOFF FAIL, 24 groups passed (main-signoff-2); SIGNOFF FAIL, 25 groups passed (main-signoff-1); SIGNOFF FAIL, 22 groups passed, `--release` FAIL (release) | release, main-signoff-1, main-signoff-2 |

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
| `make place-port`, `make eco-port`, `make final-port` | the partition through placement, through the routed ECO stage (`flow/common/eco.tcl`, which repairs slew, capacitance, setup and hold on the extracted layout and routes again only the nets that it touches and those in the detailed router's remaining violations, holding every other net's wiring; above 500 router violations, `ECO_DRC_LIMIT`, it leaves the layout as routed), or to routed GDS with that stage |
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

Each miss below has its row in `signoff/pending`, except release 1.0's slews, which pass on main's top; the last three items are not sign-off misses.

- The top is not routed clean. The floorplan keeps the tallest band under the 76,700 um2 ceiling (47.4% utilization; at 52% global routing overflowed by 8,620, run top-band-1). Global routing after the tree had no overflow once M6 over the partitions was counted in full and the bank slices and the ready queue's clock cells were spread over the band (runs top-band-6 and top-band-7), but the detailed route left 5,831 violations in run top-band-7 and 7,332 in the release run, about 3,900 of them in the ready queue's region. Three placement attempts at the queue did not remove them: spreading its clock cells (run top-band-7), arranging its registers after global placement as an array or by tiles (run top-queue-1, which showed that synthesis paired the entries of each bit's read mux in its own order), and the wider channel (run top-band-7, the placer diverged). The fourth attempt changes the RTL so that the read mux follows the entries (commit 53f063c, after the release): the detailed route then leaves 701 violations and sign-off's routing check 705, mostly in pair 0's pin channel (x 180 to 200 um) and at the west edge's AXI pins, with 66 LVS shorts and 14 of 17 DRC rule items failing (run top-queue-2). With the west pins off the rails, the slot pool at 0.32 and sixteen passes, the detailed route leaves 250 and sign-off 240, with 9 LVS shorts (run main-signoff-1): 85 in the south port strip beside the partitions' batch pins, 79 at the north end of pair 0's channel and 46 on the clock trunk's M5 drops. The trunk's rule doubles every layer's width, which the DRC deck forbids (7 of 10 rule items fail, all on the trunk); on M6 and M7 alone it left no trunk violation but moved the placement estimate of the tree, and the launch port's setup at global route fell by 40 ps (runs top-pins-2 and top-pins-3), so the rule needs widths that the deck allows. The routed ECO stage does not help here: its route of its changed cells' nets among held wiring leaves more violations than the router (1,050 against 250), so it leaves the route as it stands. Since then the global route stage cuts the south strip's M5 straps below the first M6 pair (moving the pairs' phase instead tipped the global placer over, runs top-phase-1 to 3), the trunk is routed at 0.12 um on M4 and M5 and 0.16 um on M6 and M7, widths from the width table, and the router runs thirty-one passes: it leaves 20 violations and sign-off 20, with 1 LVS short and 3 of 6 DRC items (run main-signoff-2). Left: 10 at the north end of pair 0's channel, where 787 cells stand in a 20 um square over the channel's mouth and the rows above the SRAMs, 10 at the trunk's taps to partitions 0 and 2, whose 0.12 um M5 meets the partition's 0.024 um pin, and 36 DRC bends at the single-cut via stacks on the outermost rails (`flow/wlp_top/pdn.tcl`), whose landings stand out past the M5 straps' ends; those were in run main-signoff-1 too. The routed ECO stage again left more violations than the router (651 against 20) and kept the route.
- Setup at SS: -185.5 ps on release 1.0's top, from -58.6 ps as routed before its routed ECO stage, whose route of 1,312 nets among held wiring took detours (release run); the stage now leaves a route over its limit as routed (commit e5e8b13). The worst paths run from the contexts' select and lane-enable registers to the SRAMs' write pins through pair 0's and bank 6's channels. With the read mux in groups sign-off gives -64.7 ps, from the context select to the slot pool's free-slot registers (264 endpoints), and shift-mode hold misses by 8.1 ps at SS at the cfg chain's first scan input (run top-queue-2). The slot pool's next-slot loop is packed after global placement (`flow/wlp_top/slot_pool.tcl`), and the launch registers are clocked 36.4 ps after the register mean (`flow/wlp_top/launch_schedule.tcl`, release run). On main's top at commit d913921 sign-off gives -58.9 ps, from the context select to bank 4's SRAM address (543 endpoints), and shift-mode hold misses by 15.0 ps at SS at the ready queue's scan inputs, whose delay counts from a register 82 ps earlier than the entry's gated clock (run main-signoff-1). The routed tree's sinks lie from 386 to 460 ps at SS, and the derate on unshared clock paths adds about 40 ps between a late and an early branch (run top-pins-1). The shift step's hold repair at 30 ps also repaired the registers' functional inputs, which shift mode checks too, without seeing their functional setup: on run main-signoff-1's tree it took setup at the launch registers from +11.4 to -64.8 ps (trial shift-gated-4). It now repairs those inputs to 10 ps, times the clock wires as the tree's stage does and reads the gated registers (-13.6 ps after the step on the same tree), and trial top-cut-4 ended its global route stage at -11.8 ps. Run main-signoff-2 then gave -108.7 ps (592 SRAM pins and 512 launch register inputs among 1,192 endpoints) and a cfg_clk to core_clk hold miss of -39.1 ps at FF: the trunk is estimated at doubled widths up to the tree's repairs and routed at five times the minimum, and the routed core_clk mean came 44 ps after the estimate (435.0 against 391.1 ps at SS) while cfg_clk did not move. With the routed rule from the tree on, the estimate put the mean at 437 ps (trial top-cut-3); the tree's balance and schedule on that estimate are the next step. The launch registers' offset has no window that a clock offset alone reaches: one step later (61.7 ps) hold at FF from `launch_ready` fell to -15.9 ps (trial top-cut-1).
- Clock-pin slew at TT on release 1.0's top: 130.56 ps at the ready queue's entry registers, 863 of 6,787 pins over 60 ps, and 110 pins over the signal slew limit at SS (release run). With the read mux in groups the entry clock leaves stay beside their entry's registers, and both pass: 40.07 ps at the worst clock pin (run top-queue-2), so main's pending list has no row for them.
- Flat timing across both levels on run main-signoff-2's layouts: func setup -108.7 ps at SS (1,295 endpoints), func hold -39.1 ps and shift hold -46.4 ps at FF; on release 1.0's layouts: func setup -185.5 ps at SS, shift hold -14.3 ps at SS (3 endpoints) and -4.5 ps at FF (4). The partition views leave out about 38 ps of derate on the record-batch inputs' delay chains.
- The SRAMs draw 1.78 to 1.82 mW a bank at full rate (own check `make sram-power`, estimate): 6 of 8 are over the 1.8 mW that the IR analysis takes, bank 7 at 1.823 mW. The write data returns to zero in every cycle that a lane position is not written (16 transitions a cycle). A register that holds each bank's data pins between writes was tried on the RTL: every bank then draws 1.647 to 1.699 mW and the bench, design, coverage and mutant groups pass, but it adds 1,554 cells (512 flip-flops) and a mux behind the write mask on every data pin. It was not taken, because the write loop already misses by 41.1 ps at bank 0's `wdata_in` (run top-queue-2) and the new registers would stand in the SRAMs' pin channels, where pair 0's channel holds most of the router's violations. Presenting a fixed lane in place of zero doubles the transitions, since the lanes are loaded every cycle (2.03 to 2.05 mW a bank).
- The hand-off views' check failed at `launch_ready` on release 1.0 (release run): `write_timing_model` leaves out the 5% derates. Each model's setup and hold checks are now timed again with the derates (`flow/views/write_model.tcl`, commit ec58ff4), and the views check passes on run main-signoff-2's layouts: `launch_ready`'s slow model -117.2 ps against -118.1 ps on the layout with its derates (at most 5 ps apart). Its pending row is removed.
- Sign-off's record of figures failed in the release run: `runs/signoff.csv` held the previous floorplan's figures for the top. It was recorded from the release build after the run (`signoff run --record`, only the groups whose figures had moved), and again from run main-signoff-1's build.
- The top's cell count is above plan at every accepted `NODE_CONTEXTS`: 25,899 synthesized cells at 16 (release), against about 19,000 planned; both levels place 208,984 cells against about 203,000 (release). Nothing was added or removed to move either count.
- Mutants that survive at the partition: the reset value of the se reset handshake's settle counter and the release-state term of the write-open decode in `wlp_async_fifo`. Both move the rise of `batch_ready` after an se reset by one se_clk cycle within the bound that the interface gives, so no test at the ports can see them.
