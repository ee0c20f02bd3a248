Donousa-WLP plan
================

Donousa-WLP is the wave launch packer of a GPU shader front end. It gathers work-graph records from the chip's eight shader engines and launches them to the wave dispatcher as waves of up to 32 record indices of one node. It is built in ASAP7 at 1.064 GHz as two levels: the port partition ``wlp_port``, hardened once and placed eight times, and the top ``wlp_top``, which holds the launch logic and eight launch-buffer SRAMs. The ports, registers and transfer rules that you see from outside are given in *Donousa-WLP interface*. This page gives the design behind them.

Data flow
---------

Each shader engine sends a record batch per ``se_clk`` cycle: a 12-bit node ID, a 16-bit lane mask and sixteen 16-bit record indices. Its partition moves the batch into ``core_clk``, compacts the active lanes and coalesces them into dense beats of eight indices. The top takes one beat per core cycle from one of the eight partitions, writes it into the open wave of its node in the launch buffer, and launches full or aged waves on the east edge.

Port partition
~~~~~~~~~~~~~~

======= =================== ========== ===================================================================================
Stage   Unit                Clock      Function
======= =================== ========== ===================================================================================
1       ``wlp_batch_in``    se_clk     Input register for all 285 inputs. ``batch_ready`` comes from a register and allows one entry of slack for the input register.
2       ``wlp_async_fifo``  both       Eight entries of 284 bits in flip-flops, one clock gate per entry, Gray pointers through two-stage synchronizers, read data registered in core_clk.
3       ``wlp_compact``     core_clk   Prefix sums of the lane mask, then a four-level compaction network, in two pipeline stages. Gives the node, a count of 0 to 16 and the dense indices.
4       ``wlp_coalesce``    core_clk   Four open partial beats (node, up to seven held indices, count, age). Appends each compacted group to its node's partial beat or opens one, emits full beats, evicts the one with the oldest record when a fifth node arrives, and sends one on whose age passes BATCH_AGE.
5       ``wlp_beat_queue``  core_clk   Four-entry beat queue and the output register that drives ``beat_*``.
======= =================== ========== ===================================================================================

The core side reads at most one FIFO entry per core cycle, so a port sustains at most one batch per core cycle. The depth of eight covers the pointer round trip (two synchronizer stages each way, the registered read and the ``batch_ready`` register) for any ``se_clk`` up to ``core_clk``, so such a port streams a batch on every ``se_clk`` edge while the top takes its beats and each batch makes at most one beat. The coalescer sends one beat per core cycle, so a stream of batches with more than eight active lanes is accepted at about half a batch per core cycle.

Top
~~~

======= ======================= =====================================================================================
Stage   Unit                    Function
======= ======================= =====================================================================================
A       ``wlp_arbiter``         Round robin over the eight partitions. ``beat_ready`` is a registered grant for the next cycle. Grants only while the slot pool holds more free slots than beats in flight, so stage C never waits for a slot.
B       ``wlp_context``         Looks the beat's node up in the ``NODE_CONTEXTS`` contexts and against the beat in stage C, and on a miss picks a free context or the victim with the oldest record. Changes no state and never picks the context that the beat in C uses.
C       ``wlp_context``,        The write loop and every context change. The context's one-hot fill, ANDed with the count's thermometer code, selects the 8:1 lane muxes and the write mask. Positions that wrap go to the pool's next free slot. The fill rotated by the count is written back. Opens, evictions and timeout flushes happen here, with at most one ready-queue push per cycle.
        ``wlp_crossbar``
\       ``wlp_slot_pool``       Free list of the 128 wave slots as a bitmap with a free count and a registered next-free slot. At most one slot is taken per cycle.
\       ``wlp_launch_buffer``   Eight ``wlp_bank_ram`` wrappers around ``fakeregfile_128x64``. Bank ``b`` holds wave positions ``4b`` to ``4b+3`` of every slot, at the slot's address.
D       ``wlp_ready_queue``     FIFO of waves ready to launch (slot, node, count) in push order, 128 entries, so it never fills.
E       ``wlp_launcher``        Pops a wave, reads its slot from all eight banks, loads the launch register (or keeps the data in the skid register, which follows the read data while it is empty, while ``launch_ready`` is low), zeroes lanes at and above the count, and returns the slot to the pool once the data is captured.
\       ``wlp_timeout``         Per-context age in core cycles. Requests a flush of a partial wave whose age passes TIMEOUT, which stage C carries out in a cycle that queues no other wave, never on a context whose beat is in B or C.
\       ``wlp_axi_regs``        AXI4-Lite slave on ``cfg_clk`` with the registers of the interface.
======= ======================= =====================================================================================

A full wave's last write, at the end of stage C, reaches the launch port in at most five cycles while ``launch_ready`` is high: the push register, the ready-queue head, the read issue and the read data into the launch register. The queue takes at most one push and gives one pop per cycle, so while ``launch_ready`` stays high it does not grow and the bound of six cycles in the interface holds. At one beat per core cycle the top launches 8.0 records per cycle, which is 8.5 G records/s at 1.064 GHz.

``NODE_CONTEXTS`` sets the number of contexts. The planned value is 24, and 16 to 32 are accepted. The build uses 16, the value that brings the top nearest its planned 19,000 cells: its first synthesis gave 24,297 cells at 16 contexts against 27,709 at 24, with the partitions as black boxes. The top is therefore larger than planned at every accepted value.

Write loop
~~~~~~~~~~

The write loop is the one path that is fixed at one cycle, because back-to-back beats of one node must see each other's fill. It runs from a context's one-hot fill register through the 24:1 context mux, the AND with the count's thermometer code, the select fan-out to 512 lane muxes, the 8:1 lane mux and the wire to the bank, into the SRAM's write pins, and back through the rotated fill into the fill register. Only the context index, the beat and the next free slot come from registers of the cycle before. The budget is about 12 logic levels plus the fan-out, about 450 ps at the slow corner, with up to 100 ps of ``wclk`` lateness kept in reserve.

Clocks
------

=============== =========== ===================================================================================
Clock           Period      Tree
=============== =========== ===================================================================================
``core_clk``    940 ps      One tree from the west edge in the band: top registers, SRAM clock gates and the eight partitions' ``core_clk`` pins.
``cfg_clk``     1880 ps     Own small tree to the AXI registers, balanced to the mean of ``core_clk`` within 30 ps, because the two are timed together.
``se_clk[i]``   800 ps      Enters beside partition ``i`` and is buffered only inside it. Timed at 1.25 GHz, the top of its range.
``scan_clk``    10 ns       Shift mode only. Selected at each domain root by ``test_mode``.
=============== =========== ===================================================================================

The supported ``se_clk`` range is 250 MHz to 1.25 GHz. Its slow end sets the core reset delay below, and its fast end sets the timing of the partition's se side.

The core tree is built for an insertion delay of about 470 ps at the slow corner, below the 595 ps limit with room for a late SRAM clock pin. The top's trunk reaches each partition's ``core_clk`` pin early by that partition's own insertion, so that partition and top registers share one mean arrival. The clock schedule, with each scheduled offset and its reason, is kept in the clock schedule page once the trees are built. The first schedule puts SRAM ``wclk`` and ``rclk`` and the launch register at the mean. A late ``wclk`` eases the write loop but costs hold at about 1,100 SRAM write pins, so any offset is sized by the hold buffers that it adds as well as by setup.

Each bank's ``wclk`` is gated by its write enable and ``rclk`` by the read issue. The SRAM's Liberty charges 1.345 pJ on every clock edge whatever its enables, so an ungated bank would draw 5.9 mW against the 1.8 mW that the IR analysis takes. The gate's enable is part of the write loop, and its delay part of the ``wclk`` arrival.

Resets
------

Every reset is synchronized where it is used, and every register resets synchronously, since the ASAP7 scan flip-flop has no asynchronous reset. ``core_rst_n`` and ``cfg_rst_n`` are synchronized once in the top. The synchronized core reset is delayed by 20 core cycles and then distributed to the partitions as a registered signal, which each partition registers once at its input. The top's own core logic uses a second register stage of the same signal, so that all core registers leave reset on one edge. ``se_rst_n[i]`` is synchronized inside partition ``i``.

The minimum lengths in the interface follow from the slowest ``se_clk`` (4 ns):

- The raw core reset reaches each partition's se side through two synchronizer stages and the ``batch_ready`` register, so ``batch_ready`` falls within four se cycles (16 ns, 17 core cycles). The core logic is cleared 24 core cycles (22.6 ns) after the assertion, so no batch is accepted once any core logic is in reset.
- On release, ``batch_ready`` waits for the state of the partition's own core logic, passed through two se synchronizer stages. A fast port therefore cannot reopen while the delayed core reset still holds its FIFO empty.
- The core reset's minimum of 32 core cycles (30 ns) lets the slowest se side capture it and keeps the core logic in reset for at least 31 cycles.
- An se reset needs four se cycles to pass its synchronizer. Its handshake with the core side then takes at most 16 core cycles and 8 se cycles, while ``batch_ready`` stays low.
- A cfg reset needs four cfg cycles to pass its synchronizer.

The se reset never clears the FIFO write pointer while the core side reads, because a jump of several Gray bits could be sampled torn. The se side holds its writes and raises a hold request. The core side stops reading, takes the synchronized write pointer as its read pointer, and acknowledges. The se side then clears the write pointer, waits four se cycles for the cleared value to settle on the core side, and drops the request. Once the core side has dropped its acknowledgement, the se side leaves reset. Since power-up asserts every reset, the pointer is defined from the first se reset onwards.

Scan
----

Every flip-flop is a scan flip-flop (ASAP7 SDFH, with an inverting output, so chains invert). Chains stay inside one domain, so no lockup latch is needed. Each partition has two se chains and two core chains, and the top has four core chains and one cfg chain. Every chain has its own ``scan_in`` and ``scan_out`` bit at the top. In shift mode ``test_mode`` selects ``scan_clk`` at each domain root, bypasses the reset synchronizers and the core reset delay, and holds the SRAM enables low. No chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` on their test enable.

Floorplan
---------

The die is a rectangle near 1.6:1. Ports 0 to 3 sit on the north edge and ports 4 to 7 on the south edge, each facing its shader engine, with the south copies mirrored. Each partition has its batch pins on its outer edge and its beat and control pins on its inner edge, with the se domain on the outer side. The top's logic and the SRAMs sit in the central band between the two rows of partitions.

The SRAMs keep the orientation of the standard-cell rows (R0, R180, MX or MY only). A macro turned by 90 degrees would have its transistor gates at right angles to every other cell's, which a FinFET process cannot build, and an abstract view would hide that from DRC. Each ``fakeregfile_128x64`` is 8.36 um wide and 33.6 um tall with its pins on its west edge, so the band is at least 33.6 um tall plus the rows above and below the macros. The eight macros stand in the band as four facing pairs, the left one of each pair mirrored (MY) so that both face a shared pin channel of 8.64 um that holds the bank stages and hold buffers. The block is about 108 um wide and ends about 40 um from the east edge, where the launch and skid registers sit. The contexts and crossbar lie west of the SRAMs and the AXI registers and timeout unit at the west end.

Utilization is 52% at both levels. The partition's outline is set from its synthesized cell area with scan. The top's area is the die less the partition outlines: the band and the channels between partitions (at most 12 um wide), which also carry the top's buffers near each partition's inner edge. The band height and channel width are chosen so that the top's cells and SRAMs fill 52% of that area. With the partition at 82.944 x 86.94 um and the band at its minimum of 35.9 um, the die would be 333.1 x 212.5 um (1.57:1) and the top 52.9% full at placement. That band did not route: the SRAMs block M1 to M4, so only M6 carries horizontal wiring past them, and about 1,000 nets must pass the block. The band therefore keeps 30 free rows above and below the SRAMs, which makes it 52.1 um tall, the die 333.1 x 228.7 um (1.46:1) and the top's utilization 35.6%, below the 52% target.

Timing budgets
--------------

All budgets are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 28 ps setup uncertainty and 8 ps hold uncertainty.

=========================================== ====================================================================
Path                                        Budget
=========================================== ====================================================================
Write loop (stage C)                        About 12 logic levels plus the 512-way fan-out, about 450 ps
SRAM read to launch register                240 ps read (218 ps typical, with the 10% derate of a typical-only view), up to 150 um of wire, skid mux and setup, about 400 ps of slack
Launch register to pins                     330 ps (940 - 610), so the launch register sits at the east edge
``launch_ready`` to launch and skid enables 330 ps for a fan-out of about 1,060
Record batch in, ``batch_ready`` out        55% of the se_clk period inside the partition
AXI                                         940 ps each way on cfg_clk
Partition to top (beat, ready, control)     Registered on both sides, 40% of the period inside the partition and 60% in the top
Crossings and raw resets                    ``set_max_delay`` of 0.8 ns with the hold check false
=========================================== ====================================================================

Power, area and threshold voltage
---------------------------------

There is one supply pair, VDD and VSS. Cells mix LVT, RVT and SLVT, with SLVT at most 32% of the cells at each level. Hold buffers stay under 8% of each level's cell area at both corners. The static IR-drop limit of 3% is shared between the levels because their drops add: 1.0% inside a partition and 1.9% in the top, measured from feed points on the top's M7 straps that model the chip grid, with each SRAM counted at 1.8 mW. Partitions route and supply up to M5 with their supply pins on M5. The top routes and supplies up to M7. Every figure that rests on the SRAM's typical-only view is marked as an estimate.
