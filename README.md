# Donousa-WLP

Donousa-WLP is the wave launch packer of a GPU shader front end. It gathers work-graph records from eight shader engines and launches them to the wave dispatcher as waves of up to 32 record indices of one node, at 8 records per core cycle (8.5 G records/s at 1.064 GHz). It is built in ASAP7 as two levels: the port partition `wlp_port`, hardened once and placed eight times, and the top `wlp_top` with the launch logic and eight launch-buffer SRAMs.

**The top is not signed off, and release 1.0 has not been made.** The partition `wlp_port` is signed off: SIGNOFF PASS with 28 checks passed, setup +6.9 ps at SS and hold +9.1 ps, after a routed ECO stage buffered its one net over the slew limit (run port-eco-1, commit be121f2), and again with the same figures after the ECO stage's script changed (run port-eco-2, commit e65996e). The partition and the top were revised for closure (crossbar slices at the banks, a registered ready-queue read, a band sized from the top's area, a core_clk trunk, record-batch ports timed at the se_clk pin, a power grid strapped on every row). On the revised top the slot pool is now packed after global placement and the launch registers are clocked 31.6 ps after the mean, so that setup after the tree's repair is met on estimated parasitics, against -165.8 ps before (run top-band-5). The revised top routes globally with no overflow after the tree, now that the global router counts M6 over the partitions in full and the bank slices and the ready queue's entry clock cells are spread over the band's height (run top-band-7; 718 overflows before run top-band-6). Its detailed route leaves 5,831 violations after six passes (18,702 in run top-band-6), most of them in the ready queue's region, and the routed ECO stage, which is meant for the last few violations, did not bring them down (its route of their 3,076 nets stood at 13,963 after two passes and was stopped); sign-off's layout and timing groups alone were run on it: IR passes, setup -44.7 ps at SS, and the own clock-tree check passes (core_clk skew 84.6 ps at SS, insertion 523.8 ps). The last top that went through a whole sign-off run is that of run top-signoff-5 (commit cce4f43), on the previous floorplan and RTL. Every miss is listed in `signoff/pending` and under Open items.

![The revised top as routed in run top-band-7, metal layers M1 to M6 in colour: eight partitions in two rows with their own layouts, the band with the top's logic, four facing pairs of SRAMs and the launch region at the east edge](runs/pictures/top_band_7_layers.png)

The revised top as routed in run top-band-7, with 5,831 router violations left, drawn from its GDS with the partitions' layouts inside (`scripts/gds_picture.py`, M1 blue, M2 red, M3 green, M4 amber, M5 violet, M6 cyan). Its congestion map by layer after the global route stage is `runs/pictures/top_band_7_congestion.png`; the routed top of run top-signoff-5, on the previous floorplan, is `runs/pictures/wlp_top_layers.png`. The signed-off partition of run port-eco-1 is `runs/pictures/wlp_port_layers.png`.

## Targets and results

Figures name the run in `runs/` that made them. Figures that pass through the SRAM rest on its typical-only view and are estimates.

| target | limit | wlp_port | wlp_top | run |
|---|---|---|---|---|
| core_clk setup slack at SS, OCV 5% | 0 ps | +6.9 ps routed, both modes, all corners | -44.7 ps on the revised top as routed, 5,831 router violations left, no routed ECO stage (run top-band-7); -78.9 ps on the route of run top-band-6; -81.9 ps routed on the previous RTL (run top-signoff-5) | port-eco-1, top-band-7, top-band-6, top-signoff-5 |
| hold slack, SS and FF | 0 ps | +9.1 ps | func -10.2 ps and shift -9.6 ps at FF on the revised top as routed, no routed ECO stage (run top-band-7); func -2.5 ps, shift -12.8 ps at FF (run top-signoff-5) | port-eco-1, top-band-7, top-signoff-5 |
| launch bound | later of six cycles after a wave completes and one after the wave ahead | n/a | asserted on every wave of every bench run, all pass | CI |
| throughput, workload run | at least 7.99 records per cycle | 8.00 (tested where it stands) | 8.00 | CI |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 99.6% | CI |
| utilization | 52% (own check: within 2 points) | 52.5% routed (own check, run port-eco-1) | 47.1% routed, the tallest band under the die ceiling (own check, run top-band-7); 52% (a 38.88 um band) overflowed global routing by 8,620 (run top-band-1) | port-eco-1, top-band-7, top-band-1 |
| die area | wlp_port 7,770 um2, wlp_top 76,700 um2 | 7,498.6 um2 | 75,915 um2 planned (339.984 x 223.290 um) | top-signoff-6, top-band-2 |
| channels between partitions | at most 12 um | n/a | 0.43 um | top-band-7, own check |
| scan shift through every chain | every pattern arrives | 4 chains, 5,351 flops, every pattern arrived (run port-eco-1) | 37 chains, every pattern arrived | top-signoff-5, own check |
| SLVT share | at most 32% | 18.5% (run port-eco-1) | 15.3% routed | top-band-7, own check |
| skew per domain | at most 100 ps | 16.5 ps core_clk, 18.1 ps se_clk at SS (run port-eco-1) | core_clk 84.6 ps at SS and 66.1 ps at FF across both levels, cfg_clk 6.4 ps, se_clk 18.1 ps on the revised top as routed (run top-band-7); 107.4 ps at SS on the previous tree (run top-signoff-5) | top-band-7, top-signoff-5, own check |
| core_clk insertion | under 595 ps (plan: about 520) | 171.8 ps inside the partition at SS (run port-eco-1) | 523.8 ps at SS from the port to the latest sink through the partitions, on the revised top as routed (run top-band-7); 594.0 ps on the previous tree (run top-signoff-5) | top-band-7, top-signoff-5, own check |
| hold buffers | under 8% of cell area | 4.87% (run port-eco-1) | 1.07% routed (run top-band-7) | own check |
| static IR drop | 3% in all: 1.0% partition, 1.9% top | 0.18% VDD, 0.16% VSS (run port-eco-1) | 0.80% VDD, 0.84% VSS by sign-off on the revised top, every row strapped (runs top-band-6 and top-band-7), estimate; summed over both levels 0.978% VDD and 1.000% VSS (own check on run top-band-7's report); 3.13% VSS on the previous grid (run top-signoff-5) | top-band-7, top-band-6, top-signoff-5 |
| SRAM power at full rate | 1.8 mW a bank (the IR analysis's figure) | n/a | 1.78 to 1.82 mW a bank, 6 of 8 over, estimate (2.22 to 2.27 mW before the idle mask change) | own check, workload run |
| DRC and LVS | clean | clean (run port-eco-1) | 5,831 router violations on the revised top, 5,732 in sign-off's routing check, decks not run (run top-band-7); 677 router violations and 44 LVS shorts on the previous floorplan (run top-signoff-5) | top-band-7, top-signoff-5 |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, 28 checks passed, 6 not applicable | SIGNOFF FAIL on run top-signoff-5; on the revised top only the layout and timing groups were run (runs top-band-6, top-band-7) | port-eco-1, top-signoff-5, top-band-7 |

**RTL freeze.** The RTL was frozen at commit 54d8656 and is declared frozen again at commit 10cd36a, after three changes for closure, each with its reason from a report:

| commit | change | reason |
|---|---|---|
| 0a4a77a | the ready queue's read select is a one-hot register on the head gate's branch, with the head register | setup -81.9 ps at SS on `read_pointer` to the head registers through the 128-way decode (run top-signoff-5) |
| 8c464d9 | a bank's write mask stays high while the bank is idle | the SRAM power check read 2.22 to 2.27 mW a bank against 1.8 mW, 0.44 mW of it from the mask falling after every write |
| 10cd36a | a checker in the top asserts the launch bound in simulation; synthesis reads an empty module | the design review's rows on the launch bound (C4, C5): a bench may not reach inside the design |

Before these, commit 1027c7e let the skid register follow the read data while empty (run top-cts-2).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the partition through global placement with its constraint and floorplan checks, early sign-off of both levels, and the four-state reset simulation |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each (`build/signoff/wlp_port`, `build/signoff/wlp_top`) and then the project's own checks, and writes the verdicts to `build/signoff/verdicts.txt` |
| `make place-port`, `make eco-port`, `make final-port` | the partition through placement, through the routed ECO stage (`flow/common/eco.tcl`, which repairs slew, capacitance, setup and hold on the extracted layout and routes again only the nets that it touches and those in the detailed router's remaining violations, holding every other net's wiring), or to routed GDS with that stage |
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

- The partition is signed off at its new outline (84.672 x 88.560 um, 52.5% routed): SIGNOFF PASS with 28 checks passed, and every own check passes (run port-eco-1, commit be121f2). The routed ECO stage (`flow/common/eco.tcl`, run by `make final-port`) buffered the one 74-load net that had been 2 ps over the slew limit at SS and 22 ps at FF, and routed only the two nets it touched and one neighbour, holding every other net's wiring as it stood. An earlier ECO that let the router start again had re-routed the whole partition with 278,944 violations (run top-signoff-6).

- On the revised top as routed (run top-band-7), the own clock-tree check (core_clk skew 84.6 ps at SS and 66.1 ps at FF across both levels, insertion 523.8 ps at SS), the summed IR check (0.978% VDD, 1.000% VSS) and the views check's run on a bad abstract pass, and their pending rows are removed. They are figures of a route with 5,831 router violations, and `make signoff` judges them again.

## Open items

Each item has its row in `signoff/pending`.

- The revised top is not routed clean. With the band at 52% (38.88 um) global routing overflowed by 8,620 over the SRAM block, where only M6 runs east and west, and the ready queue (run top-band-1). At 46%, the tallest band under the 76,700 um2 ceiling, the placed top overflowed by 2,185, but after the tree by 63,411, most of it over the ready queue's region, which the tree had filled with 128 entry clock trees and 427 hold buffers (run top-band-2). The third attempt keeps that placement and builds the tree without the tree builder's double spacing below the trunk: global routing after the tree came down to 521 overflows after 25 of its 30 rounds, against 64,108 in run top-band-2, most of them at pair 0's channel and the ready queue (run top-band-3); the ready queue at 0.45 made the global placer diverge. With the slot pool packed west of the queue, global routing after the tree ended at 284 overflows (194 on M6) after 60 rounds and 2 hours 20 minutes, and the flow now goes on with the overflow left (run top-band-5). The router counts the M6 supply straps into its layer reserve, so M6 keeps 80% of its tracks at any reserve above 0. It also counted M6 over each partition at about half its tracks, although the partition's abstract has nothing on M6, so the planned detour over the partitions stayed unused; with M6 there counted in full (`flow/wlp_top/global_route_pre.tcl`) and a smaller reserve on M2 to M5, the route after the tree came to 21 overflows in 3.4 minutes (run top-band-6). Its detailed route left 18,702 violations after six passes, against 817 on the previous floorplan: 10,300 in bank 0's side of pair 0's pin channel, where the global route had left 20 of its 21 overflows, 2,052 in pair 1's channel and about 3,250 in the ready queue's region, on M2 to M5 (run top-band-6). The bank slices had kept the height where global placement left them, packing parts of the channels to 77%, and the ready queue's 128 entry gates and 256 leaf buffers all stood in the band's middle rows; with both spread over the band's height the global route after the tree has no overflow and the detailed route leaves 5,831 violations (run top-band-7): about 3,900 in the ready queue's region, among nets that each span the queue (the buffered one-hot read selects and scan enable, the entry clock leaves), 508 at the slot pool and about 770 in pair 0's channel. A channel of 10.8 um made the global placer diverge in both floorplans tried. The ready queue's wiring is the next floorplan question: its entries' registers stand across the whole queue.
- On the revised top the slot pool is packed after global placement west of the ready queue's region (`flow/wlp_top/slot_pool.tcl`), and its next-slot loop misses by 95.0 ps at placement with ideal clocks, against 383.0 ps when global placement had spread its registers from x = 0 to 207 um (runs top-band-2, top-band-5). The launch registers are clocked 31.6 ps after the register mean (`flow/wlp_top/launch_schedule.tcl`), because `launch_ready`'s input delay counts from a late arrival while they capture on an early one. The tree's repair then meets setup on estimated parasitics, against -165.8 ps before, but puts in 530 hold buffers, many of them at the launch registers' scan inputs (run top-band-5). On the routed top of run top-band-7, 270 endpoints miss setup at SS, and the five worst in sign-off's report all run from the context select to bank 1's SRAM pins (-44.7 ps).
- The SRAMs draw 1.78 to 1.82 mW a bank at full rate (own check `make sram-power`, estimate): 6 of 8 are over the 1.8 mW that the IR analysis takes. The write data still returns to zero in every idle cycle (16 transitions a cycle).
- The hand-off views' check fails at `launch_ready` on the revised top as routed (run top-band-7; 33.8 ps on run top-signoff-5's layout): `write_timing_model` leaves out the 5% derates, so the slow model's setup there is 33.0 ps off the layout's; without the derates the two agree within 1.0 ps, and the record-batch ports agree within 1.1 ps. The partition views that the top is signed off with have the same gap.
- Flat timing on the revised top as routed (run top-band-7): func setup -44.7 ps at SS (371 endpoints; the top's write path to the SRAMs, and the record-batch inputs at -11.9 to -12.1 ps), func hold -10.2 ps at FF, shift hold -0.4 ps at SS and -9.6 ps at FF. On run top-signoff-5's layout the batch inputs missed by 12.3 ps. The partition views leave out about 38 ps of derate on the batch inputs' delay chains.
- The revised top's sign-off figures come from a run of sign-off's layout and timing groups only, on the route with 5,831 router violations and without the routed ECO stage (run top-band-7): IR passes (0.80% VDD, 0.84% VSS, estimates); setup -44.7 ps at SS through pair 0's channel, hold -10.2 ps at FF, 91 pins over the slew limit at SS, routing 4 of 41 items. DRC and LVS figures are still those of run top-signoff-5 on the previous floorplan, since the decks were not run on the revised top.
- The routed ECO stage does not repair the top's route as it stands (run top-band-7). After its repairs (210 buffers, 290 resizes, hold to +9.0 ps and setup to +2.3 ps on the extracted layout) its incremental global route did not end within 20 minutes, twice; with one global route in its place the stage reaches its detailed route in 5.5 minutes, but routing the 3,076 nets of the router's 5,831 violations and of the changed cells, with every other net held, stood at 13,963 violations after two passes and was stopped. The stage is meant for the last few violations, and `make signoff` runs it; on the partition it gives the result of run port-eco-1 again.
- The top's cell count is above plan at every accepted `NODE_CONTEXTS`: 25,899 synthesized cells at 16 (run top-signoff-6), against about 19,000 planned. Both levels place 185,850 cells against about 203,000. Nothing was added or removed to move either count.
- Mutants that survive at the partition: the reset value of the se reset handshake's settle counter and the release-state term of the write-open decode in `wlp_async_fifo`. Both move the rise of `batch_ready` after an se reset by one se_clk cycle within the bound that the interface gives, so no test at the ports can see them.
- No single `make signoff` from an empty build folder has run at the current commit.
