Top placement on the partition's new outline
============================================

The top was placed again (``make timing-top``) with the partition views of the 82.944 x 86.94 um partition, the rows under the macros cut with a halo, a tap in every row segment and the launch and skid registers guided into the east end of the band during global placement. The views come from the placed partition, without its clock tree, so the partition's insertion is not in these figures. Timing is at the slow corner with ideal clocks and the SRAM's typical-only view, so every figure through an SRAM is an estimate::

    check_place: 27711 cells, 4617 um2 of cells, 63 um2 of taps, 2247 um2 of SRAM
    check_place: die 333.072 x 212.490 um, top area 13085 um2, utilization 52.9%
    tns max -361.2

The die is 4 x 82.944 um plus three 0.432 um gaps wide and two partitions, two four-row strips for the batch port buffers, a 35.91 um band (the 33.6 um SRAM height and four rows above and below) and one edge row at each side tall, so 1.567:1. Utilization is set by the SRAM height here: a shorter band would reach 52% exactly but cannot hold the macros.

================================= ============== ==============
Figure                            top-place-1    top-place-2
================================= ============== ==============
Worst core_clk setup slack        -23.2 ps       -23.5 ps
TNS                               -66.9 ps       -361.2 ps
Write loop, fill to SRAM pin      +132.6 ps      +84.8 ps
Write loop, back to fill register +417.3 ps      +324.4 ps
Utilization                       53.4%          52.9%
Cells                             27,674         27,711
================================= ============== ==============

All 17 failing endpoints are write-mask pins of banks 6 and 7, the banks farthest from the crossbar. The worst path starts at the stage-C context select, passes the one-hot fill select and spends about 260 ps on the trip east and the fan-out of 16 mask pins::

    u_context.c_select[5] clock to output                  93
    OA22, AND4, AND4 (one-hot fill select)                313
    AND4 driving 15 fF                                     520
    BUFx6f, BUFx6f, BUFx2, BUFx24 (about 100 um east)      875
    u_launch_buffer.g_bank[7].u_bank.u_ram/wmask_in[63]    885.5   required 862.0

The miss is within the 47 ps allowed at placement. Moving the contexts and crossbar nearer the SRAM block, or building the mask inside each bank from a registered copy of the select, would recover it.

``pin_access`` found 4,994 access points on the macros and no SRAM or partition pin without one. ``check_power_grid`` found VDD and VSS connected, with 44 to 88 vias on each SRAM supply pin and 225 to 304 on each partition supply pin. Global placement left 2.1% of the routing tiles overflowed in the estimate.

Problems met on the way: a ``pdngen`` call that ran twice under the flow once grew to 39 GB and was stopped, and is gone from the grid script. The detailed placer stops on placement regions in this release (DPL-0400), so the launch region guides global placement only and is removed before legalization. Not done: clock tree, routing and hold repair.
