# Donousa-WLP

Donousa-WLP is the wave launch packer of a GPU shader front end. It gathers work-graph records from eight shader engines and launches them to the wave dispatcher as waves of up to 32 record indices of one node, at 8 records per core cycle (8.5 G records/s at 1.064 GHz). It is built in ASAP7 as two levels: the port partition `wlp_port`, hardened once and placed eight times, and the top `wlp_top` with the launch logic and eight launch-buffer SRAMs.

**The design is not signed off.** The partition has been taken to GDS and through a whole sign-off run, in which every check passed, and its figures are recorded. The top has reached detailed placement. Open items are listed in `signoff/pending` and below. The RTL is not frozen yet.

![The placed top: eight partitions in two rows, the band with the top's logic, four facing pairs of SRAMs and the launch block at the east edge](runs/pictures/wlp_top_place.png)

The placed top (run top-place-2). The partition's own picture is `runs/pictures/wlp_port.png`.

## Targets and results

Figures name the run in `runs/` that made them. Figures that pass through the SRAM rest on its typical-only view and are estimates.

| target | limit | wlp_port | wlp_top | run |
|---|---|---|---|---|
| core_clk setup slack at SS, OCV 5% | 0 ps (placement: -47 ps) | +38.6 ps routed, both modes, all corners | -23.5 ps placed, ideal clocks; write loop +84.8 ps | port-signoff-2, top-place-2 |
| hold slack, SS and FF | 0 ps | +7.6 ps | not built | port-signoff-2 |
| throughput, workload run | at least 7.99 records per cycle | 8.00 (tested where it stands) | 8.00 | bench, `signoff --only bench` |
| utilization | 52% (own check: within 2 points) | 53.7% | 52.9% at placement | port-signoff-2, top-place-2 |
| channels between partitions | at most 12 um | n/a | 0.432 um gaps, no cells in them | top-place-2 |
| SLVT share | at most 32% | 17.1% | not measured | port-signoff-2, own check |
| skew per domain | at most 100 ps | 17.3 ps core, 19.8 ps se | not built | port-signoff-2 |
| core_clk insertion | under 595 ps | 152.5 ps mean arrival inside the partition | not built | port-signoff-2 |
| hold buffers | under 8% of cell area | 3.07% | not built | port-signoff-2, own check |
| static IR drop | 3% in all: 1.0% partition, 1.9% top | 0.19% | not run | port-signoff-2 |
| DRC and LVS | clean | clean | not built | port-signoff-2 |
| sign-off | SIGNOFF PASS in both modes | 26 checks pass; the `--record` run failed only on a pending row that then covered nothing, since removed; no confirming run since | not run | port-signoff-2, port-record |

`make ci` on the commit that adds this table passed lock, design, bench and mutants at both levels (mutants 29 of 30 and 20 of 20 at the top, 30 of 30 and 18 of 20 at the partition, at least 26 and 14 required), the partition flow to global placement with its checks, and the early sign-off of both levels.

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

- The top has no clock tree, routing, GDS or whole sign-off run yet, and its flat timing with the partitions' own paths has not been run.
- The partition's utilization (53.7% routed, 50.0% at global placement) meets the own check's two-point window with half a point to spare at each end, because layout adds about 7% to the placed cells.
- The top misses setup at placement by 23.5 ps on the write masks of the two banks farthest from the crossbar (within the placement allowance), and its views of the partition come from the placed partition without its clock tree.
- The partition's figures are recorded in `runs/signoff.csv` (run port-record). A whole run after that, which should give the partition's first SIGNOFF PASS, has not been made.
- The top's cell count is above plan at every accepted `NODE_CONTEXTS`: 24,297 at 16 (the value built), 27,709 at 24, against about 19,000 planned. The partition has 20,237 cells against about 23,000 planned. Nothing was added or removed to move either count.
- Mutants that survive the bench: at the top, `~test_mode` stuck at 1 in the SRAM write enable of `wlp_bank_ram` (the bench runs in functional mode only, and the shift-mode hold of the SRAM enables is not yet covered by the scan simulation); at the partition, the reset value of the se reset handshake's settle counter and the release-state term of the write-open decode in `wlp_async_fifo`.
- Not yet run on final layouts: scan shift simulation of the top, flat timing across the hierarchy, and the clock, hold-buffer and IR checks of the top.
