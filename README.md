# Donousa-WLP

Donousa-WLP is the wave launch packer of a GPU shader front end. It gathers work-graph records from eight shader engines and launches them to the wave dispatcher as waves of up to 32 record indices of one node, at 8 records per core cycle (8.5 G records/s at 1.064 GHz). It is built in ASAP7 as two levels: the port partition `wlp_port`, hardened once and placed eight times, and the top `wlp_top` with the launch logic and eight launch-buffer SRAMs.

**The design is not signed off.** The partition has a routed database and GDS and passed its whole sign-off run (SIGNOFF PASS, run port-signoff-3). The top, on the routed partition's views, has a spread placement, its clock tree and a global route without overflow (run top-route-3); its detailed routing is capped at four passes and leaves about 4,000 violations in the band's logic, and its GDS and whole sign-off run come from that routed database. Open items are listed in `signoff/pending` and below.

**RTL freeze.** The RTL is frozen at commit 4089e6c, the last commit that changed `rtl/`. From here on a change to `rtl/` needs a reason from a report, a review or a failing test. Run top-route-3 gives the reason for the next one: the launch and skid clock gates in `wlp_launcher` take `launch_ready` into their enables in the cycle that it arrives, which no layout can time (see the open items). The batch hold gap below is a budget between the levels and needs no RTL change.

![The routed top: eight partitions in two rows, the band with the top's logic spread at a density of 0.45, four facing pairs of SRAMs and the launch block at the east edge](runs/pictures/wlp_top.png)

The routed top (run top-route-3, with its router's violations). The top after its tree in run top-route-1 is `runs/pictures/wlp_top_cts.png`, and the placed top before the band was widened `runs/pictures/wlp_top_place.png` (run top-place-2). The partition's own picture is `runs/pictures/wlp_port.png`.

## Targets and results

Figures name the run in `runs/` that made them. Figures that pass through the SRAM rest on its typical-only view and are estimates.

| target | limit | wlp_port | wlp_top | run |
|---|---|---|---|---|
| core_clk setup slack at SS, OCV 5% | 0 ps | +38.6 ps routed, both modes, all corners | -137.4 ps after the tree (31 endpoints), -224.8 ps at global route (113 endpoints), led by the launch and skid clock-gate enables | port-signoff-3, top-route-3 |
| hold slack, SS and FF | 0 ps | +7.6 ps | -74.0 ps at global route; batch inputs about -120 ps at the partition pins, left to sign-off | port-signoff-3, top-route-3 |
| throughput, workload run | at least 7.99 records per cycle | 8.00 (tested where it stands) | 8.00 | port-signoff-3 |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 98.5% | port-signoff-3, CI |
| utilization | 52% (own check: within 2 points) | 53.7% | 38.7% after the tree, with 60 rows kept for wiring past the SRAMs | port-signoff-3, top-route-1 |
| channels between partitions | at most 12 um | n/a | 0.43 um | top-route-1 |
| scan shift through every chain | every pattern arrives | 4 chains, 5,351 flops, every pattern arrived (routed partition) | 37 chains, 49,467 flops, every pattern arrived | top-route-1, own check |
| SLVT share | at most 32% | 17.1% | 7.3% after the tree | port-signoff-2, top-route-1, own check |
| skew per domain | at most 100 ps | 19.8 ps | not measured on a final layout | port-signoff-3 |
| core_clk insertion | under 595 ps | 152.5 ps mean inside the partition | 497.8 ps register mean after the tree, partitions' registers about 440 to 522 ps | top-route-3 |
| hold buffers | under 8% of cell area | 3.07% | 1.33% after the tree, before repair at global route | port-signoff-2, top-route-1, own check |
| static IR drop | 3% in all: 1.0% partition, 1.9% top | 0.19% | not run | port-signoff-3 |
| DRC and LVS | clean | clean | router: 4,251 violations after three passes, capped at four | port-signoff-3, top-route-3 |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, 26 checks | not run | port-signoff-3 |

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

- The top's detailed routing does not converge. Over half of its violations lay in the ready queue, packed to 67% in a 20 um tile at the platform's placement density (run top-route-2); spread to a density of 0.45 (54% in the densest tile), it still had 4,251 violations after three passes (run top-route-3), mostly end-of-line and spacing on M2 to M4 in the band's logic. `DETAILED_ROUTE_END_ITERATION` stops it after four passes so that the routed database and its violations reach sign-off.
- `make signoff` has not been run from a clean checkout. Its steps were run one by one on the build folder, as the run records say.
- Batch hold between the levels: each partition clocks its batch registers about 210 ps after `se_clk` reaches its pin, and its own budget counts from that arrival, while the top has no se register and counts the batch inputs from the edge at its pins. The top's flow leaves this gap of about 120 ps to sign-off. Closing it in the top took 4,811 buffers and still missed by 80 ps. The fix planned is a partition budget for batch hold that counts from the pin, repaired inside the partition with delay cells, and then a new partition build.
- The top's utilization is 35.6%, not 52%: the band was widened by 60 rows because global routing overflowed beside the SRAM block, over which only M6 runs horizontally. A floorplan with the SRAMs out of the band's through-path (for example in the channels between partitions) would give the area back.
- Setup at the top: the launch and skid clock gates take `launch_ready` into their enables in the cycle that it arrives. The port leaves 330 ps inside, counted from the registers' mean arrival; each gate sits at the root of over 500 registers and is clocked about 230 ps ahead of that mean, and its setup time is 72 to 87 ps at SS, so the enable misses even with no logic before it (-137.4 ps after the tree, -224.8 ps at global route, run top-route-3). The fix is in the RTL: an enable that reaches the launch and skid registers as a load enable, as the plan's budget for `launch_ready` (330 ps for a fan-out of about 1,060) assumes, or a clock-gate enable computed one cycle earlier.
- The partition's utilization (53.7% routed) meets the own check's two-point window with half a point to spare.
- The top's cell count is above plan at every accepted `NODE_CONTEXTS`: 24,297 at 16 (the value built), 27,709 at 24, against about 19,000 planned. The partition has 20,237 cells against about 23,000 planned. Nothing was added or removed to move either count.
- Mutants that survive at the partition: the reset value of the se reset handshake's settle counter and the release-state term of the write-open decode in `wlp_async_fifo`. Both move the rise of `batch_ready` after an se reset by one se_clk cycle within the bound that the interface gives, so no test at the ports can see them. The top's former survivor (`~test_mode` in the SRAM write enable) is caught by the `test_mode` run.
