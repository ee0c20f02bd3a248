Top clock tree with the launch cone in its region
=================================================

Two trials in scratch work folders on the views of the partition of run port-hold-1, each judged at the clock tree and at a five-round global route (``global_route -congestion_iterations 5 -allow_congestion``, 20% reserve on M2 to M7), against the database of run top-route-4 after its tree.

- Cone trial: the synthesized netlist and floorplan of top-route-4, placed again and taken through the tree with the whole logic cone in front of the launch and skid registers in the launch region (commit f33a8b2).
- This run: the whole top from synthesis with the skid register's enable reduced to ``~skid_valid`` (commit 1027c7e), ``launch_ready``'s port buffer moved back to its pin and buffers on scan hops over 30 um (commit 52c1087); the tree step was rerun at commit 624f2a9, after the second scan stitch had stopped on the first stitch's hop buffer names (``invalid command name "NULL"``).

Diagnosis that led to the cone
------------------------------

In top-route-4 the overflow after five rounds sat in one column, x 280 to 300 um, from y 40 to 160 um: the last SRAM (x 284.8 to 293.2 um, y 97.6 to 131.2 um) and the launch region's west edge. Over an SRAM only M6 runs east and west, and the band leaves 9.3 um of rows above and below the SRAM row. Counting the nets with pins on both sides of that SRAM's column gave 1,475: 96 read-data nets straight from an SRAM pin, 101 beat outputs of partitions 3 and 7, and about 1,200 nets of logic and placement buffers. The launch region held only the registers and their load-enable muxes, so the AND and AO gates in front of the muxes stayed west of the SRAM, where each read-data bit split into its skid and launch branches, and both branches crossed. Reserving nothing on M6 and 5% on M4 still left 1,169 overflows, so the cure lies in the placement, not in the router's settings.

Figures
-------

Setup and hold are the flow's own after the tree and its repair, at SS with placement parasitics. Overflow is after five rounds.

========================================= ============= ============= =============
Figure                                    top-route-4   cone trial    this run
========================================= ============= ============= =============
Cells of logic added to the launch group  0             3,210         3,094
Overflow, placed (before the tree)        not run       97            22
Overflow, after the tree                  4,216         119           31
Setup WNS after the tree                  -106.9 ps     -81.3 ps      -40.4 ps
Setup TNS                                 -96,998 ps    -65,843 ps    -7,810 ps
Endpoints failing setup                   1,117         1,123         550
Hold after the tree (flow)                +10.0 ps      +9.9 ps       +9.7 ps
Hold buffers                              715           657           618
========================================= ============= ============= =============

The flow's repair ends on::

    final |  0 | 841 | 21 | 11 | 19 | +0.0% | -40.163 | -33698.3 | -8086.4 | 550 | u_launch_buffer.g_bank\[7\].u_bank.u_write_gate.icg/E

In the cone trial, ``launch_ready`` still reached the skid registers through a NAND gate (``slew 100.7``) and a 540-load tree (-96.7 ps with placement parasitics), and its port buffer stood 39 um from its pin, so the port's own driver took 42 ps. In this run the path from the pin to the launch register's D takes::

    1188.2   launch_ready (in), 9.9 ps
    1207.3   input2333/Y (BUFx12f), at the pin
    1426.5   u_launcher.launch_index[10]$_DFFE_PP_/D, after NOR2, four buffers, AO221 and OA21
    1383.4   data required time (register clocked at 490.1 ps, early; the reference register at 568.3 ps, late)
    -43.2    slack, placement parasitics

The launch register's outputs now pass with +119.0 ps (``launch_index``) and +77.6 ps (``launch_valid``); in the cone trial one launch register's output carried 130 um of scan wire to the next flop's SI and missed its port by 36.3 ps. The worst setup path has moved to the write loop (the SRAM write gate's enable of bank 7).

What is left: the on-chip variation between the reference register, taken late, and the launch registers, taken early, costs about 78 ps of the 330 ps that ``launch_ready`` has inside, and the write loop misses by about 40 ps. Neither trial was routed. The run that routes this flow is the ``make signoff`` run from a clean checkout that follows.
