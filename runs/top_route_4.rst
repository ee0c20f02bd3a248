Top on the current RTL, partition and flow, to global route
===========================================================

The top was built from synthesis in the build folder with ``make grt-top NUM_CORES=14`` (commit 0c52c2e), on the views of the partition of run port-hold-1: the launcher's load enables, port buffers on ``test_mode``, ``scan_clk`` and the top's ``scan_out`` bits, the M6 VDD strap along the north port strip, the ready queue's entry gates without a root buffer, the read gate at its registers, and the load-enable muxes kept in the launch region with their registers (2,190 instances in the region against 1,095 before).

After the tree and its repair::

    Clock balance: core_clk mean 524.2 ps, cfg_clk mean 123.1 ps before
    Clock balance: 13 buffers at the cfg_clk root, cfg_clk mean 530.9 ps after
    final |  0 |  801 |  28 |  9 |  33 | +0.0% | -106.880 | -36451.3 | -96997.8 | 1117 | u_launcher.launch_index\[395\]$_DFFE_PP_/D

========================================= ================= =================== ===================
Figure                                    top-signoff-2     grouped muxes, old  this run
                                                            partition views
========================================= ================= =================== ===================
Setup after the tree and its repair       -98.9 ps          -51.7 ps            -106.9 ps
Endpoints failing setup                   1,115             1,127               1,117
Global route overflow after five rounds   19,768            2,190               not run
Global route                              not cleared       not run             not cleared in 30 rounds
========================================= ================= =================== ===================

The middle column is a trial on a scratch copy of the placed database of run top-signoff-2, placed again with the muxes grouped; its five-round global route sat beside those of top-signoff-2 and of the database of run top-route-3 (950). The spread between -51.7 and -106.9 ps on the same launch path shows how little margin it has. In this run the worst path starts at the ``launch_ready`` pin, whose wire to its input buffer takes 67 ps, and passes the enable's NOR gate, two BUFx24 with 29 and 39 loads and an AO221 and OA21 in front of the register::

    1184.6   input external delay (610 ps after the reference register's late arrival, 574.6 ps)
    1251.8   launch_ready (in), 125 ps of slew
    1517.9   u_launcher.launch_index[117]$_DFFE_PP_/D
    1396.5   data required time (register clocked at 502.9 ps, early)

The overflow that is left lies at the west edge of the launch region (x 280 to 300 um, y 80 to 140 um) and beside the SRAM block (x 180 to 220 um). There the SRAMs' read data run east into the region and the east partitions' beat outputs run west past it, and the read-data nets take part in more of it than before (3,596 against 1,311, counting each net of a congested spot with that spot's overflow).

Global routing was still running its second series of rounds, after dropping a clock net's non-default rule, when this record was written. Detailed routing, GDS and sign-off were not reached.
