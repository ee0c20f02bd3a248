# Donousa-WLP

Donousa-WLP is the wave launch packer of a GPU shader front end. It gathers work-graph records from eight shader engines and launches them to the wave dispatcher as waves of up to 32 record indices of one node, at 8 records per core cycle (8.5 G records/s at 1.064 GHz). It is built in ASAP7 as two levels: the port partition `wlp_port`, hardened once and placed eight times, and the top `wlp_top` with the launch logic and eight launch-buffer SRAMs.

**The design is not signed off.** `make signoff` in a clone with an empty build folder (run top-signoff-4, commit bfae0a8; it took up the stages that an earlier start at the same inputs had saved, and its project checks ran again at commit 436b0a8 after a fix to their recipe, as its record says) built both levels to routed databases and GDS and ran the whole sign-off on each, in both modes at every corner. The partition passes (SIGNOFF PASS, 27 checks). The top fails (SIGNOFF FAIL, 21 checks pass): its detailed routing left 2,101 violations in the ready queue's corner of the band, where setup also misses by 37.9 ps, and its port buffers on `test_mode` and `scan_clk` were wired so that the netlist joins their outputs to the ports, which fails the structure check and stops flat timing. Every miss is listed in `signoff/pending` and below.

**RTL freeze.** The RTL was frozen at commit 54d8656, which gave the launch and skid registers of `wlp_launcher` load enables in place of clock gates: the gates took `launch_ready` into their enables in the cycle that it arrives, which no layout could time (runs top-route-3 and top-signoff-1). From then on a change to `rtl/` needs a reason from a report, a review or a failing test. One change has come since, commit 1027c7e: the skid register follows the read data while it is empty, so that `launch_ready` no longer feeds its enable, after the skid registers' enable missed setup by 81 to 97 ps on the layouts after the tree (run top-cts-2). The top's bench, coverage and mutants and the four-state reset simulation passed on it.

![The routed top: eight partitions in two rows, the band with the top's logic, four facing pairs of SRAMs and the launch region at the east edge](runs/pictures/wlp_top.png)

The routed top of run top-signoff-4 (current RTL and flow, with 2,726 router violations left, most of them in the ready queue's corner of the band). The top after its tree in run top-route-4 is `runs/pictures/wlp_top_cts.png`, and the placed top before the band was widened `runs/pictures/wlp_top_place.png` (run top-place-2). The routed partition of run port-hold-1 is `runs/pictures/wlp_port.png`.

## Targets and results

Figures name the run in `runs/` that made them. Figures that pass through the SRAM rest on its typical-only view and are estimates.

| target | limit | wlp_port | wlp_top | run |
|---|---|---|---|---|
| core_clk setup slack at SS, OCV 5% | 0 ps | +6.8 ps routed (batch_index to its write register), both modes, all corners | -81.9 ps routed, `u_ready_queue.read_pointer` to the head registers, whose gated clock arrives 107 ps before the pointer's (406 endpoints); -37.9 ps in run top-signoff-4 | port-hold-1, top-signoff-5 |
| hold slack, SS and FF | 0 ps | +4.9 ps | func -2.5 ps at FF (2 endpoints); shift -12.7 ps at SS from `cfg_rst_n` to the cfg reset synchronizer (6 endpoints) and -12.8 ps at FF from `launch_ready` (5); every output passes hold in shift mode, against -190.4 ps at `batch0_ready` in run top-signoff-4 | port-hold-1, top-signoff-5 |
| throughput, workload run | at least 7.99 records per cycle | 8.00 (tested where it stands) | 8.00 | port-signoff-3 |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 99.6% | top-signoff-4, CI |
| utilization | 52% (own check: within 2 points) | 54.4%, over the bound | 39.9% routed, with 60 rows kept for wiring past the SRAMs | top-signoff-4, own check |
| channels between partitions | at most 12 um | n/a | 0.43 um | top-signoff-4, own check |
| scan shift through every chain | every pattern arrives | 4 chains, 5,351 flops, every pattern arrived (routed partition) | 37 chains, 49,467 flops, every pattern arrived (routed top) | top-signoff-4, own check |
| SLVT share | at most 32% | 17.2% | 11.2% routed | top-signoff-4, own check |
| skew per domain | at most 100 ps | 17.1 ps core_clk, 19.8 ps se_clk | core_clk 146.5 ps at SS and 107.7 ps at FF, through the partitions; cfg_clk 4.7 ps; sign-off's port skew passes | top-signoff-4, own check |
| core_clk insertion | under 595 ps | 175.6 ps inside the partition | 644.0 ps at SS from the port to the latest sink, through the partitions | top-signoff-4, own check |
| hold buffers | under 8% of cell area | 4.36% | 1.33% routed | top-signoff-4, own check |
| static IR drop | 3% in all: 1.0% partition, 1.9% top | 0.19% | VSS 3.13% (21.9 mV) in the south edge's bottom row east of x 200 um, against 1.89% (VDD) in run top-signoff-4 | top-signoff-5 |
| DRC and LVS | clean | clean | 677 router violations at sign-off (817 after the router's sixth pass), most of them in one 10 um tile of the ready queue's corner of the band; 12 of 15 deck rule items fail; LVS 44 shorts | top-signoff-5 |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, 27 checks | SIGNOFF FAIL: 21 checks pass; structure, slack, clocks, electrical fail, and ir and record on their records only; routing, drc and lvs open | top-signoff-4 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the partition through global placement with its constraint and floorplan checks, early sign-off of both levels, and the four-state reset simulation |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each (`build/signoff/wlp_port`, `build/signoff/wlp_top`) and then the project's own checks, and writes the verdicts to `build/signoff/verdicts.txt` |
| `make place-port`, `make final-port` | the partition through placement, or to routed GDS |
| `make views-port-final` | the routed partition's LEF and Liberty, one corner per session |
| `make place-top-final`, `make cts-top`, `make grt-top`, `make route-top`, `make final-top` | the top on the routed partition's views, stage by stage, each from the saved database of the stage before; `make cts-top` ends with the shift-mode step, which sets the `scan_clk` schedule and repairs hold in shift mode (`doc/clock_schedule.rst`, Shift mode) |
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

- The top's detailed routing does not converge in the ready queue's corner of the band (x 90 to 140 um, y 110 to 130 um). In run top-signoff-4 the router's count went 23,858, 7,657, 6,178, 3,607, 3,157, 2,881 and 2,726 over its seven passes, at about 40 minutes a pass on 10 threads, and sign-off counts 2,101 violations, 307 deck markers and 86 LVS shorts, nearly all there. That 1,000 um2 holds 984 ready-queue cells, 202 clock buffers of its 128 gated trees and 426 repair and hold buffers at about 52% density, against about 40% around it, and the worst setup path (-37.9 ps, 142 endpoints) runs there too. The fix belongs in that corner's placement density and clock trees; run top-route-3 had its violations in the same place.
- The port buffers on `test_mode` and `scan_clk` left each port's old net, which carries the port's name, on the buffer's output, so the written netlist joins that output to the port: sign-off's structure check fails on it, flat timing across the levels cannot read the parasitics against that netlist and fails, and 111 pins behind the clock root muxes break the slew limit at SS (run top-signoff-4). The flow keeps each port on its own net since commit f8d18f6; no layout has been built with it yet.
- Shift-mode hold at the top, not yet diagnosed: `core_rst_n` to the reset synchronizer's first stage, -69.9 ps at SS (6 endpoints) to -48.9 ps at FF (59), and the `batch_ready` outputs, -190.4 ps at SS (38 of 615 outputs). In the functional mode hold misses by 1.2 ps at FF on 2 endpoints (run top-signoff-4).
- Clock-pin slew at TT is 134.9 ps at the launcher's read-gated registers (at most 60), 287 of 6,659 clock pins over (run top-signoff-4).
- The core_clk tree across the levels misses both own-check limits on the routed top: skew 146.5 ps at SS and 107.7 ps at FF (at most 100), insertion 644.0 ps at SS from the port to the latest sink (under 595), measured through the partitions (run top-signoff-4). The register mean after the tree is 514.3 ps at SS and the partitions' registers follow their pins by about 175 ps; the spread has not yet been traced to its sinks.
- The top's utilization is about 40% (39.9% of the top's area in cells and SRAMs after global routing in run top-signoff-4), not 52%: the band was widened by 60 rows because global routing overflowed beside the SRAM block, over which only M6 runs horizontally. A floorplan with the SRAMs out of the band's through-path (for example in the channels between partitions) would give the area back. The partition's utilization is 54.4%, over the own check's bound of 54%: the delay cells that hold its batch inputs from the `se_clk` pin added 49 um2 (run port-hold-1).
- The top's cell count is above plan at every accepted `NODE_CONTEXTS`: 25,764 synthesized cells at 16 (the value built, run top-signoff-4), against about 19,000 planned. The partition has 20,213 against about 23,000 planned. Nothing was added or removed to move either count.
- Mutants that survive at the partition: the reset value of the se reset handshake's settle counter and the release-state term of the write-open decode in `wlp_async_fifo`. Both move the rise of `batch_ready` after an se reset by one se_clk cycle within the bound that the interface gives, so no test at the ports can see them. The top's former survivor (`~test_mode` in the SRAM write enable) is caught by the `test_mode` run.
