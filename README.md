# Donousa-WLP

Donousa-WLP is the wave launch packer of a GPU shader front end. It gathers work-graph records from eight shader engines and launches them to the wave dispatcher as waves of up to 32 record indices of one node, at 8 records per core cycle (8.5 G records/s at 1.064 GHz). It is built in ASAP7 as two levels: the port partition `wlp_port`, hardened once and placed eight times, and the top `wlp_top` with the launch logic and eight launch-buffer SRAMs.

**The design is not signed off.** The partition has a routed database and GDS and passed its whole sign-off run (SIGNOFF PASS, run port-signoff-3). The top is routed on the routed partition's views and has its GDS (run top-route-3), with 1,155 router violations left after the four passes that the flow now allows, and its first whole sign-off run in both modes at every corner says SIGNOFF FAIL (run top-signoff-1): 20 checks pass, and routing, LVS shorts, DRC, slack, clock skew and slew, port buffers and IR drop fail. Every miss is listed in `signoff/pending` and below.

**RTL freeze.** The RTL is frozen at commit 54d8656, the last commit that changed `rtl/`. That change gives the launch and skid registers of `wlp_launcher` load enables in place of clock gates: the gates took `launch_ready` into their enables in the cycle that it arrives, which no layout could time (runs top-route-3 and top-signoff-1). From here on a change to `rtl/` needs a reason from a report, a review or a failing test. The batch hold gap below is a budget between the levels and needs no RTL change. The layout figures below come from the RTL before that change (run top-route-3) until run top-signoff-2 replaces them.

![The routed top: eight partitions in two rows, the band with the top's logic spread at a density of 0.45, four facing pairs of SRAMs and the launch block at the east edge](runs/pictures/wlp_top.png)

The routed top (run top-route-3, with its router's violations). The top after its tree in run top-route-1 is `runs/pictures/wlp_top_cts.png`, and the placed top before the band was widened `runs/pictures/wlp_top_place.png` (run top-place-2). The partition's own picture is `runs/pictures/wlp_port.png`.

## Targets and results

Figures name the run in `runs/` that made them. Figures that pass through the SRAM rest on its typical-only view and are estimates.

| target | limit | wlp_port | wlp_top | run |
|---|---|---|---|---|
| core_clk setup slack at SS, OCV 5% | 0 ps | +38.6 ps routed, both modes, all corners | -173.9 ps routed (90 endpoints, led by clock-gate enables); outputs -101.9 ps | port-signoff-3, top-signoff-1 |
| hold slack, SS and FF | 0 ps | +7.6 ps | -135.4 ps (`launch_ready` to the skid register, shift mode); batch inputs -122.1 ps at the partition pins (2,290 endpoints); flat across both levels -93.7 ps at SS (10 endpoints), -88.2 ps at FF (94) | port-signoff-3, top-signoff-1 |
| throughput, workload run | at least 7.99 records per cycle | 8.00 (tested where it stands) | 8.00 | port-signoff-3 |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 98.5% | port-signoff-3, CI |
| utilization | 52% (own check: within 2 points) | 53.7% | 40.3% routed, with 60 rows kept for wiring past the SRAMs | port-signoff-3, top-signoff-1 |
| channels between partitions | at most 12 um | n/a | 0.43 um | top-signoff-1 |
| scan shift through every chain | every pattern arrives | 4 chains, 5,351 flops, every pattern arrived (routed partition) | 37 chains, 49,467 flops, every pattern arrived (routed top) | top-signoff-1, own check |
| SLVT share | at most 32% | 17.1% | 10.0% routed | port-signoff-2, top-signoff-1, own check |
| skew per domain | at most 100 ps | 19.8 ps | not measured: the own clock-tree check stops on the top; sign-off's port skew is 161.8 ps at the launch registers (limit 47) | port-signoff-3, top-signoff-1 |
| core_clk insertion | under 595 ps | 152.5 ps mean inside the partition | 497.8 ps register mean after the tree, partitions' registers about 440 to 522 ps | top-route-3 |
| hold buffers | under 8% of cell area | 3.07% | 4.65% routed | port-signoff-2, top-signoff-1, own check |
| static IR drop | 3% in all: 1.0% partition, 1.9% top | 0.19% | 4.50% VDD in the north port strip; 4.69% summed | port-signoff-3, top-signoff-1 |
| DRC and LVS | clean | clean | 1,155 router violations; 14 deck rules fail on 157 of 782 windows; LVS 60 shorts | port-signoff-3, top-signoff-1 |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, 26 checks | SIGNOFF FAIL: 20 checks pass, 9 fail (structure and crossings pass since), deck run apart | port-signoff-3, top-signoff-1 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the partition through global placement with its constraint and floorplan checks, early sign-off of both levels, and the four-state reset simulation |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each (`build/signoff/wlp_port`, `build/signoff/wlp_top`) and then the project's own checks, and writes the verdicts to `build/signoff/verdicts.txt` |
| `make place-port`, `make final-port` | the partition through placement, or to routed GDS |
| `make views-port-final` | the routed partition's LEF and Liberty, one corner per session |
| `make place-top-final`, `make cts-top`, `make grt-top`, `make route-top`, `make final-top` | the top on the routed partition's views, stage by stage, each from the saved database of the stage before |
| `make checks-port`, `make checks-top`, `make flat-timing`, `make checks-cases`, `make flat-timing-case` | the project's own target checks and flat timing across the hierarchy, and their runs on bad inputs |

The flow needs these tools on the machine: `signoff` (the sign-off command, which judges every level), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `build/` holds every generated file and may be a link to a cache folder.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the behavioural model of the SRAM, which is never synthesized |
| `model/`, `tb/` | reference model and self-checking testbench |
| `flow/` | flow settings, constraints per mode, floorplan, power grid, scan and clock scripts per level |
| `checks/` | the project's own checks: scan shift, four-state reset, flat timing, utilization, channels, SLVT, hold buffers, clock slew, clock tree, summed IR drop |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface, design review, clock schedule |
| `runs/` | the table of runs, run records and layout pictures |

## Open items

- The top's detailed routing does not end clean. Over half of its violations lay in the ready queue, packed to 67% in a 20 um tile at the platform's placement density (run top-route-2); spread to a density of 0.45 (54% in the densest tile) it had 1,155 after four passes (run top-route-3), 790 of them in two tiles where the queue's entry clock gates have a BUFx8 beside every three flops. `DETAILED_ROUTE_END_ITERATION` stops it after four passes so that the routed database reaches sign-off; the DRC and LVS misses sit at these violations.
- `test_mode` is unbuffered (3.84 ns of slew at SS) and `scan_clk` and four `scan_out` bits have no port buffer, since the flow leaves ports under case analysis alone; `scan_clk` then reaches the partitions late, and flat timing in shift mode misses hold by up to 280 ps (run top-signoff-1).
- Static IR drop at the top is 4.50% on VDD in the north port strip, against its 1.9% share: the strip's rails reach the M7 supply pins only through the straps over the partitions (run top-signoff-1).
- The own clock-tree check stops on the top, since the partition's latency file has no `scan_clk`; skew and insertion through the partitions are not measured by it (run top-signoff-1).
- `make signoff` has not been run from a clean checkout, which would take longer than a session (the top's route alone about two hours). Its steps were run one by one on the build folder, as the run records say.
- Batch hold between the levels: each partition clocks its batch registers about 210 ps after `se_clk` reaches its pin, and its own budget counts from that arrival, while the top has no se register and counts the batch inputs from the edge at its pins. The top's flow leaves this gap to sign-off, which reports -122.1 ps on 2,290 endpoints, while flat timing across both levels finds 10 hold misses at SS (run top-signoff-1). Closing it in the top took 4,811 buffers and still missed by 80 ps. The fix planned is a partition budget for batch hold that counts from the pin, repaired inside the partition with delay cells, and then a new partition build.
- The top's utilization is 40.3% on its routed layout (35.6% planned at the floorplan), not 52%: the band was widened by 60 rows because global routing overflowed beside the SRAM block, over which only M6 runs horizontally. A floorplan with the SRAMs out of the band's through-path (for example in the channels between partitions) would give the area back.
- Setup at the top (run top-route-3): the launch and skid clock gates took `launch_ready` into their enables in the cycle that it arrives. The port leaves 330 ps inside, counted from the registers' mean arrival; each gate sat at the root of over 500 registers and was clocked about 230 ps ahead of that mean, with 72 to 87 ps of setup at SS, so the enable missed even with no logic before it (-137.4 ps after the tree, -224.8 ps at global route). Commit 54d8656 replaces both gates with load enables, as the plan's budget for `launch_ready` (330 ps for a fan-out of about 1,060) assumes; run top-signoff-2 measures it.
- The partition's utilization (53.7% routed) meets the own check's two-point window with half a point to spare.
- The top's cell count is above plan at every accepted `NODE_CONTEXTS`: 24,297 at 16 (the value built), 27,709 at 24, against about 19,000 planned. The partition has 20,237 cells against about 23,000 planned. Nothing was added or removed to move either count.
- Mutants that survive at the partition: the reset value of the se reset handshake's settle counter and the release-state term of the write-open decode in `wlp_async_fifo`. Both move the rise of `batch_ready` after an se reset by one se_clk cycle within the bound that the interface gives, so no test at the ports can see them. The top's former survivor (`~test_mode` in the SRAM write enable) is caught by the `test_mode` run.
