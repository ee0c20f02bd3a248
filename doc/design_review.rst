Design review
=============

The plan was reviewed before design work by readers who had no part in it and who were given only the requirements and the plan. Each finding below is a case that fails under the plan as first written. The table gives the fix that is now in the specification and the test or run that covers it. Bench runs are named by their ``+test=`` argument.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Context changes race between stages B and C. Two new nodes in consecutive cycles both take the same free context, an eviction chosen in B takes the context that the beat in C is completing, and a timeout flush of a context in use loses or duplicates records.
     - serious
     - Every context change (open, eviction, flush, slot take) happens in stage C. Stage B only looks up, with the beat in C forwarded, and never picks the context that C uses. A flush runs in C only in a cycle that queues no other wave.
     - ``contexts`` (back-to-back new nodes, more live nodes than contexts, timeouts landing on a context in use), exactly-once check in every run
   * - R2
     - The slot pool runs dry under back-pressure. With ``launch_ready`` low the free slots are used up in about 416 cycles, and a stall decided in C reaches the arbiter three beats late, so a beat writes into a queued slot.
     - serious
     - The arbiter grants only while free slots exceed the beats in flight. Stage C takes at most one slot per cycle and never waits.
     - ``backpressure`` (``launch_ready`` low until STATUS shows no free slot, then released)
   * - R3
     - Full waves taken ahead of flushed partial waves reorder one node's records.
     - serious
     - The ready queue is one FIFO in push order with at most one push per cycle.
     - order check per (port, node) stream in every run
   * - R4
     - An se reset clears the FIFO write pointer while the core side reads. Several Gray bits change at once and a torn pointer launches a batch twice.
     - serious
     - An se reset stops writes. The core side stops reading and acknowledges, and only then is the write pointer cleared. The se side leaves reset after the exchange has finished.
     - ``se_reset`` (reset in each cycle of a transfer, at the minimum length, access in the first cycle after)
   * - R5
     - After the core reset is asserted, ``batch_ready`` stays high for two or three se cycles while the core logic is already in reset, so the port accepts batches that the reset discards.
     - serious
     - The raw core reset closes every ``batch_ready`` first. The core logic is cleared 24 core cycles later, longer than four cycles of the slowest ``se_clk``.
     - ``core_reset`` (mid-traffic at every se ratio, no acceptance once core logic is in reset)
   * - R6
     - The east end of the band cannot hold the launch and skid registers, and the top's cell area was understated.
     - serious
     - The SRAM block ends about 40 um from the east edge, the launch block fills that end, and the band is sized from the synthesized area.
     - placed top, utilization from the floorplan check, layout picture
   * - R7
     - The write loop does not close at the slow corner with 20 logic levels.
     - serious
     - One-hot fill per context as the lane select, about 12 levels, insertion target 470 ps with the ``wclk`` offset in reserve.
     - placed timing of the top at the slow corner with scan, clock gates, OCV and uncertainty
   * - R8
     - The arbiter captured a beat one cycle before its handshake, duplicating it or halving a lone port's rate.
     - moderate
     - A beat moves on an edge where ``beat_valid`` and the registered ``beat_ready`` are both high. One port can transfer on consecutive cycles.
     - ``single_port``
   * - R9
     - The plan claimed one batch per se cycle per port at 1.25 GHz, above the core side's read rate.
     - moderate
     - A port sustains at most one batch per core cycle. The FIFO depth is checked for ``se_clk`` at or below ``core_clk``.
     - ``se_ratio`` (se_clk above and below core_clk)
   * - R10
     - An ungated SRAM draws 5.9 mW against the 1.8 mW that the IR analysis takes.
     - moderate
     - Each bank's ``wclk`` is gated by its write enable and ``rclk`` by the read issue.
     - power and IR of the signed-off top
   * - S1
     - SRAMs turned by 90 degrees have their gates at right angles to every other cell, which a FinFET process cannot build. DRC sees no transistors in the abstract SRAM, so such a layout could pass and still be unbuildable.
     - serious
     - The SRAMs keep the row orientation (R0, R180, MX or MY). The band is planned for 33.6 um tall macros, and utilization is recovered from the band height and the channels between partitions.
     - floorplan check (macro orientation), placed top
   * - S2
     - After a core reset ends, a fast port sees its raw reset released and reopens ``batch_ready`` while the delayed core reset still holds the FIFO empty, so accepted batches are lost.
     - serious
     - Each partition passes the state of its own core logic into its se domain, and ``batch_ready`` rises only after that state shows the core side running. The partition has separate pins for the raw and the synchronized core reset.
     - ``core_reset`` and ``reset_all`` (acceptance checks around the release at 0.8 ns se period)
   * - S3
     - No reset initializes the FIFO write pointer, so after power-up the core side reads garbage entries and ``batch_ready`` stays unknown in four-state simulation.
     - serious
     - Every se reset clears the write pointer after the core side has stopped reading, and the core side then takes the settled pointer. Power-up asserts every reset.
     - ``reset_all`` from a random start state, four-state simulation of the reset
