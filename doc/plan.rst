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

The core side reads at most one FIFO entry per core cycle, so a port sustains at most one batch per core cycle. The write side closes ``batch_ready`` once more than six entries would be in use, which keeps one entry for the batch in the input register. An entry written on an se edge is read and seen as free by the write side at most three core cycles and two se cycles later (two synchronizer stages and the read on the core side, two synchronizer stages back). For any ``se_clk`` up to ``core_clk`` that is at most five se cycles, or six with the phase between the clocks, so the six entries cover it and such a port takes a batch on every ``se_clk`` edge while the top takes its beats and each batch makes at most one beat. The testbench holds a port to that at ``se_clk`` periods from 0.95 to 4.0 ns. The coalescer sends one beat per core cycle, so a stream of batches with more than eight active lanes is accepted at about half a batch per core cycle.

The drain bound in *Donousa-WLP interface* (Ordering and delivery) has a term of one core cycle for each beat that the partitions hold when the last batch is accepted, because the top takes one beat per core cycle. A partition holds at most 35 beats. Its input register and FIFO together hold at most eight batches, since ``batch_ready`` is computed from the entries in use with the batch in the input register counted. The FIFO's read register, the two compaction stages and the coalescer's skid and work registers hold one batch each. A batch gives at most two beats, and records merged into a held partial beat never add one, so these 13 batches give at most 26 beats. The coalescer's four partial beats, the beat queue's four entries and the output register add nine. Eight partitions therefore hold at most 8 x 35 = 280 beats. The bound has a term of one core cycle for each wave that waits at the launch port at that edge too, since the launcher takes one wave per core cycle. A waiting wave holds one of the 128 wave slots until the launcher captures its data in the launch register or the skid register, which frees the slot, so at most 128 + 2 = 130 waves wait.

Top
~~~

======= ======================= =====================================================================================
Stage   Unit                    Function
======= ======================= =====================================================================================
A       ``wlp_arbiter``         Round robin over the eight partitions. ``beat_ready`` is a registered grant for the next cycle. Grants only while the slot pool holds more free slots than beats in flight, so stage C never waits for a slot.
B       ``wlp_context``         Looks the beat's node up in the ``NODE_CONTEXTS`` contexts and against the beat in stage C, and on a miss picks a free context or the victim with the oldest record. Changes no state, and never picks as victim the context that the beat in C uses or one with a flush requested.
C       ``wlp_context``,        The write loop and every context change. The context's one-hot fill, ANDed with the count's thermometer code, selects the 8:1 lane muxes and the write mask. Positions that wrap go to the pool's next free slot. The fill rotated by the count is written back. Opens, evictions and timeout flushes happen here, with at most one ready-queue push per cycle. A flush or an exact fill closes its context without taking a slot, and only a beat that opens a wave or wraps into the next takes one.
        ``wlp_crossbar``
\       ``wlp_slot_pool``       Free list of the 128 wave slots as a bitmap with a free count and a registered next-free slot. At most one slot is taken per cycle.
\       ``wlp_launch_buffer``   Eight ``wlp_bank_ram`` wrappers around ``fakeregfile_128x64``. Bank ``b`` holds wave positions ``4b`` to ``4b+3`` of every slot, at the slot's address.
D       ``wlp_ready_queue``     FIFO of waves ready to launch (slot, node, count) in push order, 128 entries, so it never fills. The head is read through a one-hot read pointer held in a register.
E       ``wlp_launcher``        Pops a wave, reads its slot from all eight banks, loads the launch register (or keeps the data in the skid register, which follows the read data while it is empty, while ``launch_ready`` is low), zeroes lanes at and above the count, and returns the slot to the pool once the data is captured.
\       ``wlp_timeout``         Per-context age in core cycles. Requests a flush of a partial wave whose age passes TIMEOUT, which stage C carries out in a cycle that queues no other wave, never on a context whose beat is in B or C.
\       ``wlp_axi_regs``        AXI4-Lite slave on ``cfg_clk`` with the registers of the interface.
======= ======================= =====================================================================================

The queue takes at most one push and gives one pop per cycle. A wave is queued on the edge that completes it. For a full wave that is the edge that writes its last record into the launch buffer, and for a partial wave the edge at which a timeout flush or an eviction closes its context. While ``launch_ready`` stays high, a wave is taken at the launch port by the later of the sixth edge after the one that completes it and the edge after the one that takes the wave queued ahead of it. If ``launch_ready`` is low at an edge while the wave waits, its six edges count from the last such edge. For a full wave this is the requirement's six cycles from the last write. A partial wave's last record can have been written TIMEOUT cycles or more before its flush, so its bound counts from the flush or eviction, the first edge at which it is allowed to leave.

A wave that finds the queue empty is taken on the fifth edge after its completion (queue entry, head register, SRAM read, launch register, transfer), one cycle inside the bound, and a backlog left by back-pressure drains at one wave per cycle. The testbench must check the bound in this form on every wave, the back-pressure run included, and leave out only waves that a core reset discards and transfers from the time ``test_mode`` rises until the next core reset, since shifting leaves the queue in an arbitrary state. At one beat per core cycle the top launches 8.0 records per cycle, which is 8.5 G records/s at 1.064 GHz.

``NODE_CONTEXTS`` sets the number of contexts. The planned value is 24, and 16 to 32 are accepted. The build uses 16, the value that brings the top nearest its planned 19,000 cells: its first synthesis gave 24,297 cells at 16 contexts against 27,709 at 24, with the partitions as black boxes. The current count is 25,899 synthesized cells at 16 with the one-hot read select of the ready queue (run top-signoff-6; 25,764 in run top-signoff-4), against the planned 19,000, so the top is larger than planned at every accepted value. Placed, the top holds 29,682 cells and each partition 19,521 (without taps, run top-signoff-6), 185,850 in all against the planned 203,000; the routed partition holds 21,841 cells without taps and fill.

Write loop
~~~~~~~~~~

The write loop is the one path that is fixed at one cycle, because back-to-back beats of one node must see each other's fill. It runs from a context's one-hot fill register through the ``NODE_CONTEXTS``:1 context mux (16:1 as built), the AND with the count's thermometer code, the select fan-out to 512 lane muxes, the 8:1 lane mux and the wire to the bank, into the SRAM's write pins, and back through the rotated fill into the fill register. Only the context index, the beat and the next free slot come from registers of the cycle before. At the slow corner the loop has 862 ps from the clock edge to an SRAM write pin with ideal clocks (run top-place-2). At the first placement it used 729 ps over ten cells, about 145 ps of context select, 300 ps of select fan-out, 145 ps of lane mux and 80 ps of wire, and kept +132.6 ps (run top-place-1). With the far banks about 100 um from the crossbar the trip east alone took about 260 ps and the loop missed by 23.5 ps (run top-place-2). A late ``wclk`` would ease the loop, but the SRAM clock pin counts toward the 595 ps insertion limit, so with the trunk at its 520 ps target at most about 70 ps of lateness is available. The first schedule uses none.

The crossbar is built as eight slices, one at each bank. A slice holds its bank's lane muxes, write mask and address select, which is the logic cone of that bank's write pins, and it is placed in the bank's pin channel. What crosses the SRAM block from the west is then the beat (128 index bits on one shared bus), the fill selects, the count and the two slot numbers, which are about 190 nets in place of about 600. The write loop carries up to about 100 um of wire to the far pair. That fits its margin only if the fill selects are buffered as one trunk, so check the loop at placement.

Bank ``b`` keeps wave positions ``4b`` to ``4b+3``. An aligned full beat then writes two banks, about 1.6 mW a bank at full rate. A beat that starts at a position that is not a multiple of four writes three banks, and a node's stream keeps such an offset from one partial beat until the next, since every full beat moves it by eight. A stream that is never aligned gives about 1.9 mW a bank (3/8 of 2.86 mW for writes, plus 0.84 mW of reads and leakage), and random offsets about 1.8 mW. The sustained workload run sends full batches, which keep every stream aligned, so SRAM power taken from its activity gives the aligned case only and is an estimate. An interleaved mapping (position ``p`` in bank ``p mod 8``) would shorten the west-side wiring but writes all eight banks on every full beat. The SRAM's Liberty charges 1.345 pJ on both edges of a gated pulse, so each bank would draw 2 x 1.345 pJ x 1.064 GHz = 2.86 mW for writes alone and 3.7 mW with reads and leakage, against the 1.8 mW a bank that the IR analysis takes. The interleaved mapping is not used.

Ready queue
~~~~~~~~~~~

The head must not be read by decoding a binary pointer through a 128-way fan-out in one cycle. The read select is a one-hot read pointer held in a register, and the head register is clocked on the same branch of the tree as the register that selects it, so the two see the same clock arrival. The read is an AND-OR over groups of eight neighbouring entries, whose results synthesis keeps as nets, and then an OR of the sixteen groups. Left as one 128-way AND-OR, synthesis paired the entries in each bit's mux in its own order, the placer followed the mux, and each entry's registers stood across the whole queue with its clock, read select and write select; the queue's region then held most of the detailed router's violations (runs top-band-7 and top-queue-1). With the groups each entry's registers stand together (run top-queue-2). Push order, one push and one pop per cycle, the 128 entries and the launch bound above are unchanged. The queue's array sits on its pop side, next to the launcher's read issue.

The head register holds the oldest wave. It loads the entry under the read select whenever it is empty or popped and the queue holds an entry written on an earlier edge, and the select then moves on by one entry. An entry is never read on the edge that writes it, so the head needs no bypass. A push into an empty queue reaches the head one edge after its entry is written, which the five edges above include. The core reset sets the select to entry 0, and the select's clock gate is held open during the reset so that the reset reaches it. A select that scan shifting has left with other than one bit set is therefore restored by the reset that must follow shift mode.

The launcher pops the head and issues its read whenever the head is valid, unless an earlier read is still waiting while the skid register is full. The SRAM holds its read data until the next read, so the launch register, the skid register and the SRAM's output together hold three waves. A pop decided from registers alone therefore keeps one launch per cycle while ``launch_ready`` is high, and ``launch_ready`` feeds only the launch register's load enable and the skid flag.

Clocks
------

=============== =========== ===================================================================================
Clock           Period      Tree
=============== =========== ===================================================================================
``core_clk``    940 ps      One tree from the west-edge root: a trunk along the band with taps to the top's leaf clusters, the SRAM clock gates and the eight partitions' ``core_clk`` pins.
``cfg_clk``     1880 ps     Own small tree to the AXI registers, balanced to the mean of ``core_clk`` within 30 ps, because the two are timed together.
``se_clk[i]``   800 ps      Enters beside partition ``i`` and is buffered only inside it, with a small insertion. Timed at 1.25 GHz, the top of its range. The record-batch ports are timed at its pin.
``scan_clk``    10 ns       Shift mode only. Selected at each domain root by ``test_mode``.
=============== =========== ===================================================================================

The supported ``se_clk`` range is 250 MHz to 1.25 GHz. Its slow end sets the core reset delay below, and its fast end sets the timing of the partition's se side.

The core trunk is built by script, not left to the tree builder. It runs from the root on the west edge east along the band on M6 with drops on M7, in wide, spaced wires with large buffers. Its taps reach each partition's ``core_clk`` pin early by that partition's own insertion, so that partition and top registers share one mean arrival, and the top's leaf clusters hang on the other taps. The mean arrival is taken over the top's registers (511.4 ps at SS after the tree of run top-signoff-5), and every port budget of ``core_clk`` counts from it. The target is an insertion of about 520 ps at the slow corner from the ``core_clk`` port to the latest sink through the partitions, and a skew of at most 100 ps across both levels at the slow and fast corners. That leaves about 75 ps below the 595 ps limit, which bounds any late SRAM clock pin.

Each gated branch is built below its clock gate with a driver sized for its load and lands at the mean. The ``wlp_clock_gate`` wrapper leaves the gate's drive to the flow, which sizes each gate for the registers that it drives, so a gate with 25 or more sinks is not an x1 cell. The select input of the core root mux is driven by a sized driver, not by a minimum inverter.

Two slew limits apply to the trees. The sign-off's clock check holds the slew at every register clock pin to 60 ps at the typical corner, in both modes. At the slow corner every pin of a tree is held to the cells' own Liberty limit (320 ps) by the sign-off's electrical check. The SDCs set no clock-path transition limit of their own (``set_max_transition -clock_path``). One that is added must be met at the slow corner, where slews are largest, and the project's clock-slew check then reads the slew at every pin of the trees (buffers, gates, muxes and clock pins) on the final layout at the slow and fast corners in both modes, and fails where a pin is over. The flow builds and repairs the trees at the slow corner, so their slew target there is set low enough for every clock pin to meet 60 ps at the typical corner.

The clock schedule, with each scheduled offset and its reason, is kept in the clock schedule page once the trees are built. The first schedule puts SRAM ``wclk`` and ``rclk`` and the launch register at the mean. A late ``wclk`` eases the write loop but costs hold at about 1,100 SRAM write pins, so any offset is sized by the hold buffers that it adds as well as by setup.

Each bank's ``wclk`` is gated by its write enable and ``rclk`` by the read issue. The SRAM's Liberty charges 1.345 pJ on every clock edge whatever its enables, so an ungated bank would draw 5.9 mW against the 1.8 mW that the IR analysis takes. The gate's enable is part of the write loop, and its delay part of the ``wclk`` arrival.

Resets
------

Every reset is synchronized where it is used, and every register resets synchronously, since the ASAP7 scan flip-flop has no asynchronous reset. ``core_rst_n`` and ``cfg_rst_n`` are synchronized once in the top. The synchronized core reset is delayed by 20 core cycles and then distributed to the partitions as a registered signal, which each partition registers once at its input. The top's own core logic uses a second register stage of the same signal, so that all core registers leave reset on one edge. ``se_rst_n[i]`` is synchronized inside partition ``i``.

The minimum lengths in the interface follow from the slowest ``se_clk`` (4 ns):

- The raw core reset reaches each partition's se side through two synchronizer stages and the ``batch_ready`` register, so the last batch is accepted on the third se edge after the assertion and ``batch_ready`` is low within four se cycles (16 ns, just over 17 core cycles). The core logic enters reset on the 24th core edge after the assertion, which is at least 23 cycles (21.6 ns) later, so no batch is accepted once any core logic is in reset.
- On release, ``batch_ready`` waits for the state of the partition's own core logic, passed through two se synchronizer stages. That state shows the core logic in reset from the 25th core edge after the assertion (at most 23.5 ns) and reaches the se side two se edges later, while the raw release, 30.08 ns after the assertion at the earliest, reaches the ``batch_ready`` register only on the third se edge after it. The se side therefore sees the core logic in reset at least 6.5 ns before it can see the release, at every ``se_clk``, and reopens only once the core logic runs again.
- The core reset's minimum of 32 core cycles (30.08 ns) lets the slowest se side capture it and keeps the core logic in reset for at least 31 cycles.
- An se reset needs four se cycles to pass its synchronizer. The handshake that follows (hold request, acknowledgement, four se cycles of clearing, release of the request and of the acknowledgement) raises ``batch_ready`` at most 6 core cycles and 9 se cycles after the raw release. That is within the interface's 16 core cycles plus 8 se cycles for any ``se_clk`` period up to 9.4 ns, so over the whole supported range.
- A cfg reset needs four cfg cycles to pass its synchronizer.

The se reset never clears the FIFO write pointer while the core side reads, because a jump of several Gray bits could be sampled torn. The se side holds its writes and raises a hold request. The core side stops reading, takes the synchronized write pointer as its read pointer, and acknowledges. The se side then clears the write pointer, waits four se cycles for the cleared value to settle on the core side, and drops the request. Once the core side has dropped its acknowledgement, the se side leaves reset. Since power-up asserts every reset, the pointer is defined from the first se reset onwards.

A core reset alone leaves the se side writing until ``batch_ready`` closes, and never clears the read pointer to zero. While the core logic is in reset the read pointer takes the synchronized write pointer on every cycle, so the FIFO reads as empty when the core logic leaves reset and no batch written before the reset is read again. On entering reset the read pointer can jump by several entries, and the se side may then sample it torn for a cycle. ``batch_ready`` is already low by then and stays low until the core logic runs again, long after the pointer has settled.

Scan
----

Every flip-flop is a scan flip-flop (ASAP7 SDFH, with an inverting output, so chains invert). Chains stay inside one domain, so no lockup latch is needed. Each partition has two se chains and two core chains, and the top has four core chains and one cfg chain. Every chain has its own ``scan_in`` and ``scan_out`` bit at the top. In shift mode ``test_mode`` selects ``scan_clk`` at each domain root, bypasses the reset synchronizers and the core reset delay, and holds the SRAM enables low. No chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` on their test enable.

``test_mode`` must change only while every functional clock and ``scan_clk`` is stopped low, because the root muxes are plain muxes and would pass a short pulse. Shifting leaves every register in an arbitrary state, the reset synchronizers and the core reset delay included, so ``launch_valid`` and ``batchI_ready`` may be high from the shifted state. After shifting you must therefore assert every reset as at power-up, for its minimum length with every clock running, and ignore the outputs until then. Clocking the domains from ``scan_clk`` with ``scan_en`` low shifts nothing and keeps the functional state, apart from the SRAM writes that ``test_mode`` holds off.

Floorplan
---------

The die is a rectangle near 1.6:1 (about 1.55:1 as sized below). Ports 0 to 3 sit on the north edge and ports 4 to 7 on the south edge, each facing its shader engine, with the south copies mirrored. Each partition has its batch pins on its outer edge and its beat and control pins on its inner edge, with the se domain on the outer side. The top's logic and the SRAMs sit in the central band between the two rows of partitions.

The SRAMs keep the orientation of the standard-cell rows (R0, R180, MX or MY only). A macro turned by 90 degrees would have its transistor gates at right angles to every other cell's, which a FinFET process cannot build, and an abstract view would hide that from DRC. Each ``fakeregfile_128x64`` is 8.36 um wide and 33.6 um tall with its pins on its west edge, so the band is at least 33.6 um tall plus the rows above and below the macros. The eight macros stand in the band as four facing pairs, the left one of each pair mirrored (MY) so that both face a shared pin channel of 8.64 um. The channel holds the crossbar slices of its two banks and their hold buffers. A slice is mostly its 64 bits of 8:1 lane mux, about 0.63 um2 a bit as four AO22 gates and an OR4, so about 40 um2 a bank and 80 um2 a pair, under a third of the channel's 290 um2 (8.64 x 33.6 um) before the select buffers and the hold buffers on the pair's 272 write pins. That is an estimate from cell areas until the sliced crossbar is synthesized and placed. Placed, a pair's slices took 109.2 to 135.7 um2 (pair 0 the most), and with the repair and hold buffers about 180 um2 of cells stood in pair 0's channel, 55% of its placeable area between the halos before the placement padding (global route of run top-band-6). The slices are therefore spread over the band's whole height in the channel, the rows above and below the macros included, and not left where global placement puts them, which packed parts of the channels to 77% (runs top-band-6 and top-band-7). A wider channel (10.8 um) was tried and left: with the block 8.64 um further west, or with its west end kept and the launch end narrowed to 51.36 um, the global placer diverged both times (GPL-0305, run top-band-7). The block is about 108 um wide and ends about 40 um from the east edge, where the launch and skid registers sit. The contexts lie west of the SRAMs, and the AXI registers and timeout unit at the west end.

Utilization is 52% at both levels. The partition's outline is set from its synthesized cell area with scan. The top's area is the die less the partition outlines: the band, the two port strips, the edge rows and the gaps between partitions, which are also the channels (at most 12 um wide). The band height is chosen so that the top's cells and SRAMs fill 52% of that area. With the top's cells of run top-signoff-5 this gives:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Partition die
     - about 84.6 x 89.1 um (7,540 um2)
   * - Band
     - about 38 um (39.6 um at 50%)
   * - Die
     - about 340 x 219 um (1.55:1)
   * - Rows above and below the SRAMs
     - about 2 to 3 um, less if the top's cells shrink
   * - Die area ceiling, ``wlp_port``
     - 7,770 um2
   * - Die area ceiling, ``wlp_top``
     - 76,700 um2

The ceilings are locked limits, set near 50% utilization at each level. The partition's die has a 1.08 um margin around its core, so at exactly 50% its die would be about 7,830 um2, and its ceiling corresponds to about 50.4%. The top's ceiling is about 2,240 um2 above the die sized here, which is about 6.6 um of band height. The utilization check (52% within 2 points) decides the rest.

Planned sizes against those measured on release 1.0's build (release run, commit eba4d2f):

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Item
     - Planned
     - Measured
   * - Partition cells
     - about 23,000
     - 20,213 synthesized, 22,072 placed, 5,351 of them flip-flops
   * - Partition cell area
     - about 3,000 um2
     - 3,711.1 um2
   * - Partition outline
     - 74 x 78 um at first, then about 84.6 x 89.1 um
     - 84.672 x 88.560 um (7,498.6 um2), 52.5% utilization
   * - Top cells
     - about 19,000, about 5,500 of them flip-flops
     - 25,899 synthesized at ``NODE_CONTEXTS`` 16, 32,408 placed, 6,787 flip-flops (25,976 synthesized and 34,514 placed on main at commit d913921, run main-signoff-1; 34,119 placed at commit 673a6c3, run main-signoff-2)
   * - Top cell area
     - about 3,000 um2
     - 5,231.5 um2, with 2,247.2 um2 of SRAM (5,316.5 um2 in run main-signoff-1, 5,297.1 um2 in run main-signoff-2)
   * - Placed cells over both levels
     - about 203,000
     - 208,984 (211,090 in run main-signoff-1, 210,695 in run main-signoff-2)
   * - Band
     - about 38 um
     - 43.470 um, the tallest under the die ceiling
   * - Top die
     - about 340 x 219 um
     - 339.984 x 223.290 um (75,915 um2), 47.4% utilization
   * - Crossbar slices of a pair
     - about 80 um2
     - 109.2 to 135.7 um2 (run top-band-6)

The top's cells came out larger than planned: its flip-flops by about a quarter, and its logic with the crossbar slices, the launch path's repair and about 870 hold buffers. The band is therefore the tallest that the die ceiling allows, and the top stays under the 52% utilization target.

The band has no spare rows for wiring, so the routing past the SRAM block is planned. The macros block M1 to M4. In ASAP7 M2, M4 and M6 run east-west and M3, M5 and M7 north-south, so the through-traffic runs on M6 over the macros, which gives about 525 tracks at the 64 nm pitch over their 33.6 um height, less the supply straps and the wide wires of the ``core_clk`` trunk. The largest group is the read data on its way east to the launch registers, and the roughly 190 nets of the crossbar slices run east to the channels beside it. Over the left macro of the east pair the 384 read bits of the first three pairs meet the slice nets (about 575 nets), and over its right macro all 512 read bits pass with the rest of the east end's nets (about 560). Both are over what M6 above the macros can take, so about 100 nets at each of those macros leave the band: they rise on M7 and run on M6 over partitions 3 and 7, which route only up to M5. M5 cannot take that step, because it would cross partition area. A row of partitions offers about 1,390 M6 tracks over its 89.1 um height.

The beat ports of partitions 2, 3, 6 and 7 (about 146 nets each) have their pins spread along inner edges that lie beside the SRAM block, so their nets run west on M6 over their own row of partitions and come down into the band west of the block, next to the arbiter. The launch pins sit on the east edge on M4 in the band, and those that the band's edge cannot take go on M6 over partitions 3 and 7.

The ready queue's array is placed at a density that the router can take, by a placement region or cell padding, judged on the congestion map. Every floorplan change is judged at global route, by layer, before detailed routing starts. If three different, well-founded floorplans cannot route at 52% within 2 points, the best of them stands and the miss is listed with its figure and cause.

Timing budgets
--------------

All budgets are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 28 ps setup uncertainty and 8 ps hold uncertainty.

=========================================== ====================================================================
Path                                        Budget
=========================================== ====================================================================
Write loop (stage C)                        862 ps from the clock edge to the SRAM write pins with ideal clocks, of which the first placement used 729 ps, with up to about 100 um of wire to the far pair of banks
SRAM read to launch register                240 ps read (218 ps typical, with the 10% derate of a typical-only view), up to 150 um of wire, skid mux and setup, about 400 ps of slack
Launch register to pins                     330 ps (940 - 610), so the launch register sits at the east edge
``launch_ready`` to launch and skid enables 330 ps for a fan-out of about 1,060
Record batch in, ``batch_ready`` out        Input delay 0 to 45% of the se_clk period after the edge at the ``se_clk`` pin, and ``batch_ready`` due 45% of the period before the next edge there (output delay 0 to 45%), at both levels and in flat timing
AXI                                         940 ps each way on cfg_clk
Partition to top (beat, ready, control)     Registered on both sides, 40% of the period inside the partition and 60% in the top
Crossings and raw resets                    ``set_max_delay`` of 0.8 ns with the hold check false
Every data port in shift mode               Half the 10 ns ``scan_clk`` period outside (input and output delay 0 to 5 ns), from the mean arrival of ``scan_clk`` at the top's registers
=========================================== ====================================================================

The record-batch ports count from the edge at the ``se_clk`` pin because each shader engine sends its ``se_clk`` with its batches. The partition absorbs its own se insertion, in hold at the batch registers and in the budget of ``batch_ready``. At 1.25 GHz ``batch_ready`` is due 440 ps after the edge at the pin, less 28 ps of uncertainty. Its register was clocked about 230 ps after the pin at SS in run port-hold-1, where the partition signs off, which left about 180 ps for clock-to-output and the wire to the pin. The se insertion must therefore stay at or below that 230 ps at SS. Every other port counts from the mean arrival at its registers. In shift mode the partition's se registers take ``scan_clk`` through the partition's own ``scan_clk`` pin, which the shift-mode step of the clock schedule balances against the batch ports' budget.

Power, area and threshold voltage
---------------------------------

There is one supply pair, VDD and VSS. Cells mix LVT, RVT and SLVT, with SLVT at most 32% of the cells at each level. Hold buffers stay under 8% of each level's cell area at both corners. The static IR-drop limit of 3% is shared between the levels because their drops add: 1.0% inside a partition and 1.9% in the top, measured from feed points on the top's M7 straps that model the chip grid, with each SRAM counted at 1.8 mW. Percentages are of the 0.7 V supply, so the top's share is 13.3 mV. Every row of the top, the port strips included, is strapped to the grid at the band's strap pitch, with its own vias up to the M7 feed straps. In run top-signoff-5 VSS dropped 21.9 mV (3.13%) in the south edge's bottom row and stayed under 1.9% everywhere else, so that row needs its drop cut by 39%. The strapping aims at the connection of the edge rows. That it brings the row under 13.3 mV is an expectation until the next sign-off IR run shows it. Partitions route and supply up to M5 with their supply pins on M5. The top routes and supplies up to M7. Every figure that rests on the SRAM's typical-only view is marked as an estimate.

Revision for closure
--------------------

The first full pass built both levels to GDS in runs top-signoff-4 and top-signoff-5. The partition signs off and the top does not. The changes below come from that pass, and the sections above give the plan as changed. No target is eased and the function is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 20 45 15

   * - Change
     - First pass
     - Reason
     - Shown by
   * - Crossbar slices in the banks' pin channels, blocked bank mapping kept
     - Crossbar west of the SRAM block, about 600 nets across it
     - About 1,000 nets had to pass the block on M6 alone. The write loop had +132.6 ps to the SRAM write pins at the first placement, but at the next the write-mask pins of banks 6 and 7, the farthest from the crossbar, spent about 260 ps on the trip east and missed setup by 23.5 ps.
     - top-route-1, top-place-2, top-place-1
   * - Registered one-hot read select in the ready queue, head register on the select register's clock branch
     - Binary read pointer into a 128:1 read mux
     - The read mux took 880 ps and the head registers were clocked 107 ps before the pointer, so setup missed by 81.9 ps at SS on 406 endpoints.
     - top-signoff-5
   * - Launch bound counted from the later of the wave's completion (last write, flush or eviction) and the wave ahead
     - Six cycles from the last write
     - A wave queued behind a backlog left by back-pressure cannot launch six cycles after its own last write, so the first form fails the back-pressure run. A flushed or evicted wave's last write can lie TIMEOUT cycles before it may leave.
     - Design review
   * - Band, outline and routing past the SRAMs sized at 52%
     - Band with free rows for wiring, 52.1 um planned
     - The band grew to 58.6 um with 42 free rows above and below the SRAMs. The top was 35.7% full, on a die of 333.1 x 235.2 um (78,329 um2), larger than the 76,700 um2 ceiling. 677 router violations remained at sign-off (817 after six passes), 334 of them in one 10 um tile of the ready queue's corner at 50 to 55% density against about 40% around it. The partition was 54.4% full, over the bound of 54%.
     - top-signoff-5, port-hold-1
   * - Designed ``core_clk`` trunk, insertion target about 520 ps
     - Tree builder, target 470 ps
     - Skew across the levels was 107.4 ps at SS and 79.6 ps at FF, and insertion 594.0 ps at SS (644.0 ps in run top-signoff-4).
     - top-signoff-5
   * - Gated branches with sized drivers, gate drive chosen by the flow
     - ICGx1 in the wrapper, with the SRAM clock gates made ICGx5 by script
     - 335 of 6,659 clock pins were over 60 ps at TT, the worst 129.8 ps at the launcher's ``return_slot`` registers. An ICGx1 drove an SRAM clock pin's 25 fF with 382 ps of slew.
     - top-signoff-5, top-cts-2
   * - Sized driver on the core root mux's select
     - Minimum select inverter
     - The select input saw 497.5 ps of slew at SS against 320 ps.
     - top-signoff-5
   * - Record-batch ports timed at the ``se_clk`` pin at both levels and in flat timing
     - 55% of the period inside the partition
     - Flat timing missed setup by 269 to 279 ps at SS in every se domain and shift-mode hold by 101.4 ps at SS at the batch registers, which neither level's sign-off showed. The partition's se registers lie about 230 ps behind its ``se_clk`` pin at SS.
     - top-signoff-5, port-hold-1
   * - Every row of the top strapped, port strips included
     - Regular strap pattern with one added VDD strap along the north port strip
     - VSS dropped 3.13% (21.9 mV) in the south edge's bottom row east of x 200 um, 3.31% summed over the levels against 3%.
     - top-signoff-5
