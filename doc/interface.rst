Donousa-WLP interface
=====================

Donousa-WLP takes record batches from eight shader engines and launches them to the wave dispatcher as waves of up to 32 record indices of one node. This page gives what you see at the ports and registers of ``wlp_top`` and at the ports of the partition ``wlp_port``. Everything that a testbench needs to check the block from its ports is here.

Clocks
------

=============== ========================= =============================================================
Clock           Frequency                 Notes
=============== ========================= =============================================================
``core_clk``    1.064 GHz (940 ps)        launch port and all core logic
``cfg_clk``     532 MHz (1880 ps)         AXI4-Lite. Derived from the same source as ``core_clk``, edge-aligned, 2:1
``se_clk[i]``   250 MHz to 1.25 GHz       record-batch port ``i``. Asynchronous to ``core_clk`` and to each other
``scan_clk``    100 MHz                   shift mode only
=============== ========================= =============================================================

The supported ``se_clk`` range is 250 MHz to 1.25 GHz. The reset lengths below are derived for its slow end.

Record-batch ports
------------------

There are eight ports, ``batch0_*`` to ``batch7_*``, each in the domain of its own ``se_clk[i]``.

=========================== ====== ======== ========================================================
Port                        Dir    Width    Meaning
=========================== ====== ======== ========================================================
``batchI_valid``            in     1        a batch is offered
``batchI_ready``            out    1        the port accepts a batch on this edge
``batchI_node_id``          in     12       node of every record in the batch
``batchI_lane_mask``        in     16       bit ``k`` set: lane ``k`` holds a record
``batchI_index``            in     256      lane ``k`` in bits ``16k+15:16k``
=========================== ====== ======== ========================================================

A batch transfers on a rising edge of ``se_clk[i]`` at which ``batchI_valid`` and ``batchI_ready`` are both high. ``batchI_ready`` comes from a register and does not depend on ``batchI_valid``. While ``batchI_ready`` is low the shader engine may change or withdraw its offer. A batch with an empty lane mask is accepted and carries no record. Indices of inactive lanes are ignored.

A port accepts at most one batch per ``core_clk`` cycle on average, because its core side reads one batch per core cycle, and it sends at most one beat of eight records per core cycle to the top. Below 1.064 GHz a port that is not back-pressured by the top accepts a batch on every ``se_clk`` edge as long as each batch makes at most one beat. Above 1.064 GHz, or with batches of more than eight records, ``batchI_ready`` drops on some cycles.

Launch port
-----------

======================= ====== ======== ============================================================
Port                    Dir    Width    Meaning
======================= ====== ======== ============================================================
``launch_valid``        out    1        a wave is offered
``launch_ready``        in     1        the dispatcher takes the wave on this edge
``launch_node_id``      out    12       node of every record in the wave
``launch_count``        out    6        number of records, 1 to 32
``launch_index``        out    512      lane ``k`` in bits ``16k+15:16k``
======================= ====== ======== ============================================================

A wave transfers on a rising edge of ``core_clk`` at which ``launch_valid`` and ``launch_ready`` are both high. While ``launch_valid`` is high and ``launch_ready`` is low, every ``launch_*`` output holds its value. Lanes ``0`` to ``launch_count - 1`` hold records and lanes at and above ``launch_count`` read as zero.

A full wave has 32 records. A partial wave (1 to 31 records) is launched only when a timeout flushes it or when its context is evicted for another node.

Ordering and delivery
---------------------

Every accepted record is launched exactly once, in a wave of its own batch's node, unless a reset discards it (see Resets). Records of one stream, which is one (port, node) pair, are launched in the order in which they were accepted: batch by batch, and within a batch from lane 0 upwards. The order between streams is free. This holds across waves: a record launched in an earlier wave never follows one of the same stream in a later wave.

Records of several ports with the same node may share a wave, and their interleaving is free.

While ``launch_ready`` stays high, a wave is taken at the launch port by the later of two ``core_clk`` edges: the sixth edge after the edge that completes it, and the edge after the one that takes the wave queued ahead of it. A full wave is completed by the edge that writes its last record into the launch buffer, and a partial wave by the edge at which a timeout flush or an eviction closes it. Waves are launched in the order in which they are completed, so a backlog left by back-pressure drains at one wave per cycle, and a wave that finds no backlog is taken within six cycles. If a wave is still waiting at an edge at which ``launch_ready`` is low, its six edges count from the last such edge.

A record that does not complete a wave waits for more records of its node. Two timers bound the wait. Inside its partition, a partially filled beat is sent on once its oldest record has waited more than ``BATCH_AGE`` core cycles. In the top, a partial wave is flushed once its oldest record has waited more than ``TIMEOUT`` core cycles, if ``CONTROL.TIMEOUT_ENABLE`` is set. A wave whose age passes ``TIMEOUT`` is queued within three core cycles, unless a case in the table holds the flush off. At most one flush is queued per cycle, so when several waves pass ``TIMEOUT`` in the same cycle, the k-th of them is queued within k + 2 core cycles. ``BATCH_AGE`` counts from the arrival of a partial beat's first record in its partition's coalescer, and ``TIMEOUT`` and the eviction order from the write of a wave's first record in the top, so records of different ports are ordered by their arrival, not by their acceptance.

The top takes one beat per core cycle, and the partitions can hold many beats when the last batch is accepted. After the last batch is accepted, every record is therefore launched within ``BATCH_AGE + TIMEOUT + 64 + B + W`` core cycles while ``launch_ready`` is high, where B is the number of beats that the partitions hold at that edge and send to the top after it, and W is the number of waves waiting at the launch port at that edge. B is at most 280 and W at most 130.

The top holds up to ``NODE_CONTEXTS`` (16 in this build) open waves, one per node. A record of a node that has no open wave opens one. When all contexts are in use, the context whose oldest record is oldest is evicted, passing over a context that the beat ahead is writing or whose timeout flush is pending. Its partial wave is queued for launch and the context is given to the new node. A partition holds up to four partial beats, one per node, and evicts the one whose oldest record is oldest.

Throughput
----------

The top takes one beat of up to eight records per ``core_clk`` cycle, so with enough full beats offered it launches 8.0 records per cycle (8.5 G records/s). A beat holds records of one node only, so traffic spread over many nodes per port, or batches with few active lanes and no companions, produce partial beats and lower the rate.

AXI4-Lite port
--------------

The register port is AXI4-Lite with 32-bit data and 12-bit addresses, in the ``cfg_clk`` domain.

==================== ====== ======== ==============
Port                 Dir    Width    Channel
==================== ====== ======== ==============
``axi_awvalid``      in     1        write address
``axi_awready``      out    1        write address
``axi_awaddr``       in     12       write address
``axi_wvalid``       in     1        write data
``axi_wready``       out    1        write data
``axi_wdata``        in     32       write data
``axi_wstrb``        in     4        write data
``axi_bvalid``       out    1        write response
``axi_bready``       in     1        write response
``axi_bresp``        out    2        write response
``axi_arvalid``      in     1        read address
``axi_arready``      out    1        read address
``axi_araddr``       in     12       read address
``axi_rvalid``       out    1        read data
``axi_rready``       in     1        read data
``axi_rdata``        out    32       read data
``axi_rresp``        out    2        read data
==================== ====== ======== ==============

The slave handles one write and one read at a time. It accepts a write when both ``axi_awvalid`` and ``axi_wvalid`` are high and no write response is pending, by raising ``axi_awready`` and ``axi_wready`` together for that one edge. The response follows in the next cycle and holds until ``axi_bready``. A read is accepted when ``axi_arvalid`` is high and no read response is pending. Its data is the register's value at the accepting edge and appears in the next cycle, held until ``axi_rready``. The readies rise in the cycle after the slave sees the offer with no response pending, so an access is taken on its second ``cfg_clk`` edge at the earliest. Address bits 1:0 are ignored.

A write and a read of the same register accepted on the same edge: the read returns the value from before the write. ``axi_wstrb`` selects the bytes written. A write to a read-only register changes nothing and is answered OKAY. An address outside the map is answered SLVERR, and a read of it returns zero.

Registers
---------

=========== ================ ====== =========== =================================================================
Address     Name             Type   Reset       Fields
=========== ================ ====== =========== =================================================================
``0x000``   CONTROL          RW     0x00000001  bit 0 TIMEOUT_ENABLE
``0x004``   TIMEOUT          RW     0x00000100  bits 15:0, wait in core cycles before a partial wave is flushed
``0x008``   BATCH_AGE        RW     0x00000040  bits 7:0, wait in core cycles before a partition sends a partial beat
``0x00C``   STATUS           RO     see fields  bits 7:0 free wave slots (128 after a core reset), bits 13:8 open contexts, bit 16 core logic in reset
``0x010``   RECORD_COUNT     RO     0           records launched, modulo 2^32
``0x014``   WAVE_COUNT       RO     0           waves launched, modulo 2^32
``0x018``   FLUSH_COUNT      RO     0           partial waves queued by a timeout flush, modulo 2^32
=========== ================ ====== =========== =================================================================

CONTROL, TIMEOUT and BATCH_AGE are written only by the AXI port and cleared by ``cfg_rst_n``. STATUS and the three counters are written only by the core logic and cleared by the core reset, so no register has two writers. Bits outside the listed fields read as zero and ignore writes. A read of RECORD_COUNT or WAVE_COUNT accepted at ``core_clk`` edge n counts the waves transferred up to edge n - 2, and a read of FLUSH_COUNT the flushes queued up to edge n - 2. A new TIMEOUT or BATCH_AGE value applies to every open wave and partial beat from at most four core cycles after the write response, counted from the edge at which ``axi_bvalid`` rises.

Resets
------

All resets are active low and asynchronous at the pins. Each is synchronized inside the block, and every register inside uses it synchronously. At power-up you must assert all of them together, for at least the longest minimum length below, with every clock running.

=================== ======================================= =======================================================================
Reset               Minimum length                          What it clears
=================== ======================================= =======================================================================
``core_rst_n``      32 ``core_clk`` cycles                  every core-side register of the top and the partitions, the launch register and the counters
``se_rst_n[i]``     4 cycles of ``se_clk[i]``               the input stage of port ``i`` and its FIFO write side
``cfg_rst_n``       4 ``cfg_clk`` cycles                    the AXI slave and CONTROL, TIMEOUT and BATCH_AGE
=================== ======================================= =======================================================================

While the logic behind a port is in reset, that port accepts nothing. ``batchI_ready`` is low from at most four ``se_clk[i]`` cycles after ``core_rst_n`` or ``se_rst_n[i]`` falls until the logic behind it has left reset, as described below. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while the synchronized cfg reset is in effect, and ``launch_valid`` is low while the core logic is in reset.

**Core reset.** The raw ``core_rst_n`` closes every ``batchI_ready`` first. Each partition carries it into its ``se_clk`` domain through a two-stage synchronizer, so ``batchI_ready`` falls at most four ``se_clk`` cycles after the assertion. The core logic is cleared on the 24th ``core_clk`` edge after the assertion (two synchronizer stages, a delay of 20 cycles and two register stages), or the 25th where the synchronizer resolves late. That is longer than four cycles of the slowest ``se_clk``. So no batch is accepted once any core logic is in reset. On release, the core logic leaves reset on one edge, 24 or 25 cycles after the release. Until the core logic is cleared, the launch port goes on working. Each partition then passes the state of its own core logic back into its ``se_clk`` domain, and ``batchI_ready`` rises only after that state shows the core side running. After a core reset alone, ``batchI_ready`` rises within 26 ``core_clk`` cycles plus 4 ``se_clk`` cycles of the release. The core logic stays in reset as long as the raw reset was asserted, within one cycle. The 32-cycle minimum is 30 ns, which is seven cycles of the slowest ``se_clk``, so every partition's se side sees the reset, and it leaves the core logic long enough in reset to clear every pipeline and to let the FIFO read pointers follow the write pointers.

A core reset discards every record not yet launched, including batches in the FIFOs, which the core side holds empty while in reset. A wave in the launch register is dropped. Wave slots all return to the free pool.

**se reset.** An se reset of port ``i`` clears its input register and stops writes into its FIFO, and ``batchI_ready`` stays low. Batches in the FIFO that the core side has not yet read are discarded. Records already read from the FIFO go on and are launched. The FIFO write pointer is not cleared straight away, because a jump of several Gray bits could be sampled torn by the core side. Instead the core side stops reading, then acknowledges. Only after that acknowledgement does the se side clear its write pointer to zero, and the core side sets its read pointer to the settled synchronized value. The se side leaves reset only after its raw reset is released and this exchange has finished. ``batchI_ready`` then rises within 16 ``core_clk`` cycles plus 8 ``se_clk`` cycles of the release, if the core logic is running. Because every se reset clears the write pointer this way, the pointer is defined after power-up too.

**cfg reset.** A cfg reset restores CONTROL, TIMEOUT and BATCH_AGE to their reset values and drops any pending AXI response. The core logic runs on and sees the reset values as three writes in any order, counted from the third ``cfg_clk`` edge after ``cfg_rst_n`` falls (the fourth where the synchronizer resolves late). An access offered on the first ``cfg_clk`` edge after the slave leaves reset is accepted.

Scan
----

=============== ====== ======== ================================================================
Port            Dir    Width    Meaning
=============== ====== ======== ================================================================
``test_mode``   in     1        1 in shift mode: ``scan_clk`` clocks every domain, reset synchronizers are bypassed, SRAM enables are held low
``scan_en``     in     1        1 shifts the chains
``scan_in``     in     37       chain inputs
``scan_out``    out    37       chain outputs
``scan_clk``    in     1        shift clock
=============== ====== ======== ================================================================

Each chain stays inside one clock domain. Bits ``4i`` and ``4i+1`` are port ``i``'s ``se_clk`` chains, bits ``4i+2`` and ``4i+3`` its ``core_clk`` chains, bits 32 to 35 the top's ``core_clk`` chains and bit 36 its ``cfg_clk`` chain. The scan flip-flops have an inverting output, so a chain may invert. In functional mode ``test_mode`` and ``scan_en`` are held low.

Partition ports
---------------

``wlp_port`` is hardened once and placed eight times as ``u_port0`` to ``u_port7``.

======================= ====== ======== ====================================================================
Port                    Dir    Width    Meaning
======================= ====== ======== ====================================================================
``se_clk``              in     1        the port's shader-engine clock
``se_rst_n``            in     1        raw se reset
``core_clk``            in     1        core clock from the top's tree (``scan_clk`` in shift mode)
``core_rst_n``          in     1        raw core reset, used only to close ``batch_ready``
``core_sync_rst_n``     in     1        the top's synchronized, delayed core reset, registered in ``core_clk``
``batch_*``             both   285      as the top's ``batchI_*``
``beat_valid``          out    1        a beat is offered, from a register
``beat_ready``          in     1        registered grant from the top's arbiter
``beat_node_id``        out    12       node of the beat's records
``beat_count``          out    4        number of records, 1 to 8
``beat_index``          out    128      lane ``k`` in bits ``16k+15:16k``. Lanes at and above the count are zero
``ctl_batch_age``       in     8        BATCH_AGE, registered in ``core_clk`` in the top
``scan_clk``            in     1        shift clock for the se domain
``test_mode``           in     1        as at the top
``scan_en``             in     1        as at the top
``scan_in``             in     4        se chains on bits 0 and 1, core chains on bits 2 and 3
``scan_out``            out    4        as ``scan_in``
======================= ====== ======== ====================================================================

A beat transfers on a rising edge of ``core_clk`` at which ``beat_valid`` and ``beat_ready`` are both high. ``beat_ready`` comes from a register in the top, and one port can transfer on consecutive edges. The top grants a port only while its pool of wave slots holds more free slots than beats in flight, so it never has to stall a beat after the transfer.

Requests that meet
------------------

=================================================== ======================================================================================
Case                                                Outcome
=================================================== ======================================================================================
Two ports send beats of one node                    Both go to the node's one open wave. Their interleaving is free, and each stream keeps its order.
A beat and a timeout on one context                 The beat is written. A flush never acts on a context whose beat is in the pipeline, and is tried again in a later cycle.
A beat that completes a wave and a flush request     The wave is queued. A flush runs only in a cycle that queues no other wave.
A new node when every context is open               The context with the oldest record is evicted, passing over a context that the beat ahead is writing or whose timeout flush is pending. Its partial wave is queued first, so its records launch before any later record of that node.
AXI write and core update of one register           Cannot occur: each register has one writer. A write to a read-only register is ignored.
AXI read and write of one register on one edge      The read returns the value from before the write.
Read and write of one wave slot                     Cannot occur: a slot is read only after its wave is queued, and returns to the pool only after the read data is captured.
Core reset during a batch transfer                  A record of a batch accepted before ``batchI_ready`` fell is launched if its wave is taken at the launch port by the edge that clears the core logic, and is discarded otherwise. No batch is accepted afterwards.
se reset during a batch transfer                    A batch accepted before the reset is discarded unless the core side already read it.
cfg reset during an AXI access                      The access is dropped without a response. The master must wait for the reset to end.
=================================================== ======================================================================================
