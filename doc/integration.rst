Donousa-WLP integration
=======================

``wlp_top`` is delivered as one hard macro. It holds the eight port partitions ``u_port0`` to ``u_port7`` (``wlp_port``, hardened once), the launch logic, the AXI4-Lite registers and the eight launch-buffer SRAMs. You place it between the shader engines, the wave dispatcher and the register interconnect, feed its clocks and supplies from the chip, and time it with its own views. Its ports and their behaviour are specified in the interface specification, its clocks in the clock schedule.

The block is not signed off: its top level is routed with violations left and misses setup, hold and slew (the README's open items). Every figure on this page is measured on release 1.0's build (the release run, commit eba4d2f), unless it names another run, and moves with the closure. Figures that rest on the SRAM's typical-only view are marked as estimates. The outline, the pins and the supply straps below are the floorplan's and do not move with the closure.

Outline and orientation
-----------------------

The block is built for orientation R0, with ports 0 to 3 on the north edge. It may be mirrored about its horizontal axis (MX), which keeps the dispatcher side east and the AXI side west and puts ports 4 to 7 north. It must not be turned by 90 degrees, because its rows and the SRAMs in them would then run across the chip's rows, which the FinFET process cannot build.

All outline figures are in this one table. Coordinates are from the block's lower left corner, in um.

=================================== ==========================================================================
Figure (release run)                Value
=================================== ==========================================================================
Die                                 339.984 x 223.290 um, 75,915 um2, aspect 1.523:1
Core rows                           y 0.270 to 223.020
Partition outline                   84.672 x 88.560 um, placed every 85.104 um from x 0 (gap 0.432 um)
North partitions (ports 0 to 3)     R0, y 133.380 to 221.940
South partitions (ports 4 to 7)     MX, y 1.350 to 89.910
Band with the top's logic           y 89.910 to 133.380 (43.470 um)
SRAM block (eight macros)           x 175.284 to 280.034, y 94.848 to 128.448, four facing pairs
Launch region                       x 280.574 to 337.284, the band's height
=================================== ==========================================================================

Neighbours and pins
-------------------

Each edge faces one neighbour:

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Edge
     - Neighbour
     - Pins
   * - North
     - shader engines 0 to 3
     - record-batch ports 0 to 3 with ``se_clk[0:3]`` and ``se_rst_n[0:3]``
   * - South
     - shader engines 4 to 7
     - record-batch ports 4 to 7 with ``se_clk[4:7]`` and ``se_rst_n[4:7]``
   * - East
     - wave dispatcher
     - launch port, and the scan bits of ports 2, 3, 6 and 7 and of chains 34 and 35
   * - West
     - AXI4-Lite interconnect, clock and reset generator, test controller
     - AXI4-Lite port, ``core_clk``, ``cfg_clk``, ``scan_clk``, ``core_rst_n``, ``cfg_rst_n``, ``test_mode``, ``scan_en`` and the other scan bits

Pin positions are pin centres, read from the views' pin table by ``scripts/integration_figures.py``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 6 20 44

   * - Pins
     - Edge
     - Layer
     - Span (um)
     - Order along the edge
   * - Record-batch port ``i``, 0 to 3
     - north, y 223.194
     - M5
     - x 1.116 to 83.532, plus 85.104 i
     - west to east: ``batchI_index[0:127]``, ``batchI_lane_mask``, ``batchI_valid``, ``batchI_ready``, ``se_rst_n[i]``, ``se_clk[i]``, ``batchI_node_id``, ``batchI_index[128:255]``
   * - Record-batch port ``i``, 4 to 7
     - south, y 0.096
     - M5
     - as port ``i - 4``
     - as port ``i - 4``
   * - Launch port
     - east, x 339.888 (M4) and 339.856 (M6)
     - M4, M6
     - y 83.024 to 140.432
     - south to north: ``launch_index[0:255]``, ``launch_valid``, ``launch_ready``, ``launch_count``, ``launch_node_id``, ``launch_index[256:511]``; the 89 pins beside the partitions' outlines (below y 89.910 and above y 133.380) are on M6, the 443 in the band on M4
   * - AXI4-Lite, clocks and control
     - west, x 0.096
     - M4
     - y 95.628 to 127.116
     - south to north: write address, write data and strobes, write response (to y 111.372), then ``core_rst_n``, ``cfg_rst_n``, ``core_clk``, ``cfg_clk``, ``scan_clk``, ``test_mode`` and ``scan_en`` (y 111.660 to 113.388), then read address, read data and response
   * - Scan chains
     - west and east
     - west M4, east M6
     - west y 90.540 to 132.780, east y 79.952 to 143.504
     - ``scan_in`` and ``scan_out`` of ports 0, 1, 4 and 5 (bits 0 to 7 and 16 to 23) and of chains 32, 33 and 36 on the west edge, those of ports 2, 3, 6 and 7 (bits 8 to 15 and 24 to 31) and of chains 34 and 35 on the east edge

Routing layers
--------------

The block routes on M1 to M7: the partitions up to M5 inside their outlines, the top up to M7, with M6 across the partitions. The abstract blocks M1 to M7 over the whole outline, apart from the pins, so you can route across the block on M8 (horizontal) and M9 (vertical) only. The signal pins sit on M4 and M6 on the east edge, M4 on the west edge and M5 on the north and south edges, so reach them on those layers from outside the outline.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. Each is a pin of 32 straps on M7, 0.544 um wide, running the full height of the block at a pitch of 10.8 um, the ``VDD`` straps from x 2.400 and the ``VSS`` straps from x 1.728. Connect the chip's M8 grid to every strap with V7 vias along its length. The abstract also gives the ends of the block's M1 and M2 rails and M6 straps at the outline as pin shapes. The figures below assume that the supply comes in on the M7 straps.

The static IR drop limit of 3% per rail is shared between the levels: 1.0% inside each partition and 1.9% in the top. Both levels are analysed with every M7 strap of the pin held at the rail along its whole length, and with each SRAM drawing 1.8 mW. Any drop in the chip's grid above the straps comes on top of these figures. The partition drops 0.176% on ``VDD`` and 0.163% on ``VSS``, and the top 0.925% and 1.050%, with every row strapped; the project's own check sums the two levels to 1.101% and 1.214% of the 3% (release run). All of these are estimates.

Clocks
------

Every clock enters at a pin, and all timing inside is done with propagated clocks. The table gives what each clock needs from the chip's tree.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Clock
     - Inside the block (release run, SS and in parentheses FF)
     - What the chip's tree must do
   * - ``core_clk``
     - Register mean arrival 390.7 ps (232.1 ps) after the tree and its repair, on estimated parasitics. Clock-tree paths in the model 381.3 to 506.1 ps (237.8 to 314.5 ps). Latest sink through the partitions 525.2 ps.
     - Treat the pin as a macro sink whose insertion is the register mean, so that the block's registers share the edge of the chip's own registers, the dispatcher's among them. The launch port's budgets count from that mean.
   * - ``cfg_clk``
     - Register mean 393.2 ps (207.1 ps) after the tree and its repair, balanced to ``core_clk`` by 9 buffers at the cfg root. Clock-tree paths 370.9 to 464.8 ps (196.2 to 219.4 ps).
     - Deliver ``cfg_clk`` edge-aligned with ``core_clk`` at the two pins. The two are timed together without synchronizers and with no skew between the pins, so any skew that your tree leaves between them comes out of the paths between the two domains.
   * - ``se_clk[i]``
     - No buffer in the top (0.0 ps to the partition pin in the model). Inside the partition 215.1 to 269.0 ps (120.7 to 143.1 ps), from the partition's own models.
     - Send ``se_clk[i]`` with the batches of shader engine ``i``, on the same route as the ``batchI`` bits. The port is timed against the clock at the pin, so do not balance ``se_clk[i]`` against the block's insertion. Skew between the clock and its data at the pins counts against the 45% budgets.
   * - ``scan_clk``
     - Clock-tree paths 306.9 to 631.5 ps (169.7 to 340.5 ps).
     - Shift mode only, up to 100 MHz. The tester drives and samples every port on it.

The clock-tree paths are those that the timing models carry (``min_clock_tree_path`` and ``max_clock_tree_path``). They end at the top's own registers and at the partitions' clock pins, so a register inside a partition adds the partition's own insertion (``core_clk`` 126.1 to 159.8 ps at SS). The register means are from the clock schedule. The ``core_clk`` tree has 93.5 ps of skew at SS and 49.8 ps at FF across both levels (the project's own clock-tree check, release run), against a limit of 100 ps.

Port budgets
------------

Each budget is the share of the period that is left outside the block. In the functional mode the budgets count from the clock's mean register arrival, except the record-batch ports, which count from ``se_clk[i]`` at the pin. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Ports
     - Functional mode
     - Shift mode
   * - ``batchI_*`` inputs
     - arrive within 45% of the ``se_clk`` period after its edge at the pin (360 ps at 1.25 GHz)
     - 5 ns after the ``scan_clk`` edge
   * - ``batchI_ready``
     - due 45% of the period before the next edge at the pin
     - 5 ns
   * - ``launch_*``, ``launch_ready``
     - 610 ps outside each way, on ``core_clk``
     - 5 ns
   * - ``axi_*``
     - 940 ps outside each way, on ``cfg_clk``
     - 5 ns
   * - ``scan_in``, ``scan_out``
     - 10% of the chain's own clock period, since the chains carry nothing
     - 5 ns
   * - ``core_rst_n``, ``cfg_rst_n``, ``se_rst_n``
     - asynchronous
     - 5 ns
   * - ``test_mode``, ``scan_en``
     - held at 0
     - held at 1

What the slow and fast models give at the pins, against the clock at its pin (release run's views, clock to output at 2 fF, read by ``scripts/integration_figures.py``):

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 18 26

   * - Pins
     - Clock
     - Setup, SS / FF (ps)
     - Hold, SS / FF (ps)
     - Clock to output, SS / FF (ps)
   * - ``launch_ready``
     - ``core_clk``
     - -180.2 / -92.0
     - 316.0 / 205.3
     - 
   * - ``launch_*`` outputs
     - ``core_clk``
     - 
     - 
     - 544.0 to 670.4 / 333.2 to 390.3
   * - ``batchI_*`` inputs
     - ``se_clk[i]``
     - 187.5 to 383.3 / 77.5 to 148.3
     - up to -144.2 / -57.8
     - 
   * - ``batchI_ready``
     - ``se_clk[i]``
     - 
     - 
     - 359.6 to 360.3 / 199.6 to 200.6
   * - ``axi_*`` inputs
     - ``cfg_clk``
     - up to 34.3 / 8.3
     - up to 288.6 / 160.3
     - 
   * - ``axi_*`` outputs
     - ``cfg_clk``
     - 
     - 
     - 524.4 to 684.1 / 275.2 to 354.0

The negative setup and the large hold at the ``core_clk`` and ``cfg_clk`` ports are the clocks' insertion: data is checked at the registers, about 390 ps after the edge at the pin. A chip tree that delivers the pin early by the register mean turns them back into ordinary figures. The record-batch inputs carry the partition's own hold delay, which is why their hold is negative.

The models carry the block's on-chip variation in their setup and hold checks. ``write_timing_model`` leaves out the 5% derates that the block is signed off with, so every model that the project writes has each input check timed again with the derates in the same session, and those values written into the model (``flow/views/derate_checks.tcl``): the block's own models (``flow/views/write_model.tcl``) and the port partition's models that the top's flow, sign-off and these models read (``flow/wlp_port/write_views.tcl``). Timed again without the derates, the checks must agree with ``write_timing_model``'s within 0.5 ps, or the session stops. In run main-signoff-3 the derates moved the partition's checks by up to 83.0 ps in its slow model (60.2 ps typical, 49.7 ps fast), and the block's sign-off on those models found 33 record-batch pins of the partitions short of setup at SS by up to 8.3 ps, which flat timing across both levels of the same layouts confirms (-5.0 ps at the partitions' input registers). Those pins are not closed: the partition's constraints count the 45% input delay at its own pin, so the block's port buffer and wire before it, about 18 ps at SS, come out of the partition's margin. With the checks timed again on the routed top of run top-queue-2, ``make views-check`` found the block's model at ``launch_ready`` at -131.5 ps against -132.5 ps on the layout, and every record-batch group within 0.1 ps. The delay arcs (clock to output) are left as written, because your own timing applies its derates to them. No check measures the hold figures of the fast model against the layout yet.

Resets
------

All resets are active low, asynchronous at the pins and synchronized inside. At power-up you must assert all of them together, with every clock running, for at least 32 ``core_clk`` cycles (30 ns), which is the longest of the minimum lengths:

=================== ======================================= =========================================
Reset               Minimum length                          Clears
=================== ======================================= =========================================
``core_rst_n``      32 ``core_clk`` cycles                  the core side of the top and every partition
``se_rst_n[i]``     4 cycles of ``se_clk[i]``               the input stage of port ``i``
``cfg_rst_n``       4 ``cfg_clk`` cycles                    the AXI slave and its registers
=================== ======================================= =========================================

Each reset may later be asserted alone, and the interface specification sets no order for the releases: ``batchI_ready`` rises only once both the core logic and port ``i``'s input stage are out of reset, and the AXI readies only once the cfg reset is over. The interface specification gives what each reset alone does and when each port opens again.

Scan
----

Every flip-flop is a scan flip-flop, in 37 chains of 49,595 flip-flops in all: 6,787 in the top and 5,351 in each partition (release run, own scan-shift check). Each chain stays in one clock domain and has its own ``scan_in`` and ``scan_out`` bit. Bits ``4i`` and ``4i+1`` are the ``se_clk`` chains of port ``i``, bits ``4i+2`` and ``4i+3`` its ``core_clk`` chains, bits 32 to 35 the top's ``core_clk`` chains and bit 36 its ``cfg_clk`` chain. The scan flip-flops have an inverting output, so a chain may invert.

To shift, hold ``test_mode`` and ``scan_en`` at 1 and clock ``scan_clk`` at up to 100 MHz with the functional clocks held low. ``test_mode`` selects ``scan_clk`` at every clock root, bypasses the reset synchronizers and holds the SRAM enables low. In the functional mode both must be held at 0.

Views
-----

``make views`` writes the views of both levels from their routed databases into ``build/views/wlp_top/`` and ``build/views/wlp_port/``. The chip needs only those of ``wlp_top``, whose GDS already contains the partitions. Each folder has a record of how each of its files was made (``views.txt``). ``BUILD`` names another build folder to read and ``VIEWS_OUT`` another folder to write.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File in ``build/views/wlp_top/``
     - Content and how it was made
   * - ``wlp_top.gds``
     - the final GDS of the top with the partitions, copied from the flow
   * - ``wlp_top.lef``
     - abstract of the outline with every pin, the supply pins and an obstruction on each layer that holds a shape, written by ``write_abstract_lef``
   * - ``wlp_top_slow.lib``, ``wlp_top_typical.lib``, ``wlp_top_fast.lib``
     - timing models at SS, TT and FF, each written by ``write_timing_model`` in a session that loads that corner alone, on the routed layout with its parasitics and the partitions' own models, from constraints that set clocks and derates but no driving cell, load or uncertainty, with the setup and hold checks timed again with the derates
   * - ``wlp_top.v``
     - netlist without the physical-only cells (taps, fillers and decaps), for timing and simulation
   * - ``wlp_top_physical.v``
     - netlist with the supply ports and every physical cell, for LVS and power analysis
   * - ``wlp_top_slow.spef``, ``wlp_top_typical.spef``, ``wlp_top_fast.spef``
     - parasitics of the routed layout. The kit has one extraction corner, so the three files hold the same values: the sign-off run's extraction where it is newer than the layout, otherwise an extraction with the platform's rules
   * - ``wlp_top_func.sdc``, ``wlp_top_shift.sdc``
     - the constraints of each mode as read on the routed layout at SS and written out again, with the port budgets as plain delays. Their ``-reference_pin`` names the register at the clock's mean arrival
   * - ``wlp_top_pins.csv``
     - every pin with its direction, layer, edge and centre, from which the pin tables above were read

``make views-check`` reads the top's abstract, slow model and netlists back and compares their pins and directions with each other and with the port tables of the interface specification, checks the supply pins and the obstruction layers, and compares the model's setup at the launch and record-batch ports with the top's own timing of those ports on its routed layout with its parasitics at SS. ``make views-check-case`` gives the check an abstract with one pin removed and one direction flipped, which it must reject.
