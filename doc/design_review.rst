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

Revision for closure
--------------------

The revision for closure (*Donousa-WLP plan*, Revision for closure) was reviewed in the same way, by readers who had no part in it and who were given the requirements and the revised plan. C1 to C4 were found on the revision as first drafted, and C5 to C19 on the plan after those fixes. Where the case does not fail in the design, the severity reads none and the fix column gives the reason, with any text that the plan gained. Rows that say open have no test or run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Banks interleaved by position (``p`` in bank ``p mod 8``) write all eight banks on every full beat. The SRAM's Liberty charges 1.345 pJ on both edges of a gated pulse, so a bank draws 2.86 mW for writes and 3.7 mW with reads and leakage, against the 1.8 mW per SRAM that the IR analysis takes.
     - serious
     - The blocked mapping stays (bank ``b`` holds positions ``4b`` to ``4b+3``). The west-side wiring is relieved instead by placing each bank's lane muxes, mask and address select in its pin channel, so that only the beat, the fill selects, the count and the slot numbers cross the SRAM block.
     - Open: no placement of the sliced crossbar and no SRAM power from the workload's activity yet. Runs top-place-1 and top-place-2 placed the blocked mapping with the crossbar west of the block.
   * - C2
     - The floorplan table still turned the SRAMs by 90 degrees, four north and four south, with a fallback that listed the utilization miss. Unturned in that arrangement the band is at least 76 um and the top 27% full, and the fallback eases a target.
     - moderate
     - One row of four facing pairs of unturned macros (R0 and MY). The fallback is gone.
     - Floorplan check (macro orientation). Runs top-place-1 to top-signoff-5 placed the macros as R0 and MY.
   * - C3
     - A 41 um band leaves out the port strips and edge rows, and puts the top at 48.9%, outside 52% within 2 points. At 52% the band is about 38 um with about 2 um of rows above and below the SRAMs. M7 runs north-south, so only M6 carries east-west traffic over the partitions.
     - moderate
     - The band is derived with the strips, edge rows and gaps (about 38 um at 52%, 39.6 um at 50%). Through-traffic runs on M6 over the macros and over the partitions, reached on M7, and is judged at global route.
     - Global route of the 52% band (38.88 um): 8,620 overflows over the SRAM block and the ready queue (run top-band-1). The tallest band under the die ceiling plans 46.0% (run top-band-2), listed as a miss of the utilization check (``utilization-top``).
   * - C4
     - Six cycles from a wave's last write cannot hold after back-pressure. With 22 waves queued when ``launch_ready`` rises, a wave completed three cycles later reaches the port about 23 cycles after its last write with ready high throughout, and an assertion of that form fails the back-pressure run by about 100 cycles.
     - moderate
     - While ``launch_ready`` stays high, a wave is taken by the later of the sixth edge after its completion and the edge after the one that takes the wave queued ahead of it. An empty queue keeps the six cycles, and a backlog drains without bubbles.
     - The launch latency assertion (``wlp_launch_check``, placed in the top as ``u_launch_check`` and read by simulation only) times every wave in every bench run, ``backpressure`` included, and fails the run on a wave that is late or out of order, or at its end if it timed no wave. It judges no transfer while ``test_mode`` is high, nor afterwards until a core reset has cleared its record of queued waves. The bad-input case ``make launch-bound-case`` sets the bound to four cycles and must fail.
   * - C5
     - Counted from the last write, the bound fails on every wave that a timeout flushes or an eviction closes. Its last record is written at cycle 0 and, with TIMEOUT 1,000, it is queued at about cycle 1,000. Counted only while ``launch_ready`` stays high, it checks almost no wave in a run where ready toggles.
     - serious
     - A wave completes on the edge that queues it, which is the edge that writes the last record of a full wave, or the edge at which a flush or eviction closes a partial wave. The six edges count from the completion, or from the last edge at which ``launch_ready`` was low while the wave waited, so every wave is checked. For a full wave this is the requirement's bound. The plan states it so.
     - The launch latency assertion of C4, which times a full wave from the SRAM write of its last record and a flushed or evicted wave from the edge that queues it. The ``timeout`` and ``contexts`` runs carry flushed and evicted waves.
   * - C6
     - A launcher that pops only while the launch register, the skid register and the read in flight hold at most one wave pops every second cycle. A stream of evictions then queues one wave a cycle and the queue grows by half a wave a cycle with ready high.
     - none
     - The SRAM holds its read data until the next read, so the launch register, the skid register and the SRAM's output hold three waves. The launcher pops whenever the head is valid unless a read waits while the skid register is full, which keeps one pop per cycle from registers alone, and ``launch_ready`` feeds only the launch enable and the skid flag. The plan now states the pop rule.
     - ``backpressure`` (held, random and single-cycle ``launch_ready``, a backlog of a full slot pool drained with every record checked). Open: no test yet checks one launch per cycle while a backlog drains, which the assertion of C4 will.
   * - C7
     - The ready queue's head refill is unspecified. If the head loads from the array on the edge that pops W1 while W2 is pushed into the next entry, it takes that entry's contents from 128 pushes before, launches an old slot again and loses W2. The one-hot select must stay one-hot after reset and scan shift.
     - none
     - The head loads only an entry written on an earlier edge, because the write pointer moves on the edge that writes the entry, so nothing stale is read. A push into an empty queue reaches the head one edge after its entry, inside the launch bound. The core reset sets the select to entry 0 with its clock gate held open, which also restores it after shift mode. The plan now states the refill.
     - Exactly-once and order checks in every run, in which the queue wraps many times with a push and a pop on one edge (``workload``, ``backpressure``, ``random``). Open: no directed test at occupancy 0, 1 and 2 and no check that the select stays one-hot.
   * - C8
     - The plan is silent on a core reset alone. If it cleared the FIFO read pointer to zero while the write pointer stood at 5, five stale batches would be read and their records launched twice, and the se side would sample a jump of several Gray bits.
     - none
     - While the core logic is in reset the read pointer takes the synchronized write pointer on every cycle and is never cleared, so the FIFO reads as empty at release (*Donousa-WLP interface*, Resets). The jump on entering reset may be sampled torn by the se side while ``batch_ready`` is already low. The plan now states both.
     - ``core_reset`` (eight rounds in mid-traffic at the minimum length) and ``reset_all`` (core reset alone and with se resets), with the exactly-once check, and the four-state reset simulation.
   * - C9
     - At the minimum core reset (30.08 ns) and 250 MHz, ``batch_ready`` rises at about 34 ns on a stale state of the core logic while the core logic stays in reset until about 52 ns.
     - none
     - The core logic's state shows reset from the 25th core edge after the assertion (at most 23.5 ns) and reaches the se side two se edges later. The raw release reaches the ``batch_ready`` register only on the third se edge after it, so the se side sees the core logic in reset at least 6.5 ns before it can see the release, at every ``se_clk``. The plan now gives this derivation.
     - ``core_reset`` (minimum length, port 1 at 4.0 ns, the assertion at eight phases, no batch accepted while the port is closed) and ``reset_all``.
   * - C10
     - M6 over the SRAM block is over capacity. Over the east pair's left macro run 384 read bits and about 190 slice nets (about 575) and over its right macro about 560, against 525 tracks less the supply straps and the clock trunk. The beat buses of the partitions beside the block were not counted, and a net that leaves the band on M5 crosses partition area.
     - serious
     - About 100 nets at each east macro rise on M7 and run on M6 over partitions 3 and 7, which offer about 1,390 M6 tracks a row. The beat buses of partitions 2, 3, 6 and 7 run west on M6 over their own row and come down west of the block. M5 is not used for the step.
     - Global route by layer, run top-band-6: the global router counted M6 over each partition at about half its tracks, so the detour over the partitions stayed unused and 718 overflows remained, 390 on M6, over the SRAM block's west half. With M6 over the partitions counted in full (``flow/wlp_top/global_route_pre.tcl``) the same tree routed to 21 overflows, 12 on M6, at pair 0's channel. With the slices and the ready queue's entry clock cells spread over the band's height, the global route after the tree has no overflow (run top-band-7). Open: the detailed route leaves 5,831 violations on M2 to M5, most of them in the ready queue's region (run top-band-7; 18,702 in run top-band-6).
   * - C11
     - The plan held clock pins to 60 ps at the typical corner, while a clock-path slew limit in the SDC must be measured at every corner and mode and met by the tree at the slow corner.
     - moderate
     - The 60 ps at the typical corner is the sign-off's limit at register clock pins. At the slow corner every pin of a tree is held to the Liberty limit (320 ps) by the electrical check. The SDCs set no clock-path limit. One that is added is met at the slow corner and measured by the clock-slew check. The plan states both corners.
     - Sign-off's clock check at TT and electrical check at SS (run top-signoff-5: 335 clock pins over 60 ps and 5 pins over 320 ps, both listed as pending). The clock-slew check on the final layout at SS and FF in both modes, which fails on its bad input.
   * - C12
     - A timeout flush of context K in stage C races stage B choosing K as victim on a miss, which launches K's records twice, frees a slot twice or queues an empty wave. A flush that took a slot while a beat opened a free context would take two slots in one cycle.
     - none
     - Stage B never picks as victim a context with a flush requested or the context in C. A flush is held off while its context is in C, hit in B, or while C queues another wave, and the timeout unit skips the context in C when it forms a request. A flush takes no slot. Only a beat that opens or wraps a wave takes one, so at most one per cycle. The plan now states it.
     - ``timeout`` (flushes racing beats on busy contexts at TIMEOUT 0 to 3) and ``random`` (up to 40 nodes against 16 contexts at TIMEOUT 0 to 120), with the exactly-once check and the count check on every wave. Open: no directed test of a flush in the cycle in which stage B picks a victim.
   * - C13
     - The top's VSS dropped 21.9 mV (3.13%). Its share of 1.9% is 13.3 mV, a cut of 39%, and nothing shows that strapping every row reaches it. The reference voltage is not stated.
     - moderate
     - The plan states the 0.7 V reference and the 13.3 mV share, and that the rest of VSS stayed under 1.9% in run top-signoff-5. That the strapping reaches the share is an expectation.
     - Sign-off's IR check on the revised top with every row strapped, routed in runs top-band-6 and top-band-7 (layout and timing groups only): 0.80% on VDD and 0.84% on VSS in both, estimates with each SRAM at 1.8 mW. The summed check over both levels reads 0.978% on VDD and 1.000% on VSS on run top-band-7's report, under 3%.
   * - C14
     - The record-batch ports are underspecified. At 1.25 GHz ``batch_ready`` has about 180 ps after the se insertion and no insertion limit, the minimum delays are not given, and in shift mode ``scan_clk`` clocks these registers, so the ``se_clk`` pin is no reference.
     - moderate
     - Input and output delays are 0 to 45% of the period at the ``se_clk`` pin. The se insertion stays at or below the 230 ps at SS of run port-hold-1. In shift mode every data port is timed from the mean arrival of ``scan_clk`` with half its period outside.
     - Sign-off's port budgets at both levels (partition passes, run port-hold-1). Flat timing, which missed se setup by 269 to 279 ps and shift-mode hold by 101.4 ps at the batch registers in run top-signoff-5, listed as pending.
   * - C15
     - The reset figures are off. The se reset's handshake takes 12 to 14 se cycles, not at most 8. 16 ns is 17.02 core cycles, not 17. The core logic can be cleared 23 cycles (21.6 ns) after the assertion, not 24.
     - minor
     - Corrected in the plan. ``batch_ready`` rises at most 6 core cycles and 9 se cycles after the se reset's release, within the interface's 16 core cycles plus 8 se cycles for any period up to 9.4 ns. The core logic enters reset on the 24th edge, at least 21.6 ns after the assertion, still after ``batch_ready`` has closed.
     - ``se_reset`` (minimum length at 0.8 and 4.0 ns, ``batch_ready`` due within 16 core cycles plus 8 se cycles of the release) and ``reset_all``.
   * - C16
     - 52% leaves no room for the known congestion. A pin channel (8.64 x 33.6 um, about 290 um2) must hold two slices and the hold buffers on their 272 write pins, and no area is given. The die ceiling leaves 2,240 um2, about 6.6 um of band.
     - moderate
     - The plan estimates a slice at about 40 um2, so a pair takes under a third of the channel before its buffers, and states the ceiling's room. The target stands. The ready queue's density is set by a region or padding on the congestion map, and the rule of three floorplans applies.
     - The slices are placed in the pin channels (``flow/wlp_top/bank_slices.tcl``, runs top-band-1 to top-band-7). Congestion by layer at global route, run top-band-6: 21 overflows, 20 of them at pair 0's channel (x 180 to 200 um). Its detailed route left 10,300 violations in bank 0's side of pair 0's channel and 2,052 in pair 1's channel, where global placement had packed the slices to 60 to 77% of the channels' area in a few rows. Spread over the band's height (run top-band-7), the slices leave about 770 violations in pair 0's channel and under 50 in pair 1's after the detailed route. Open: those, and a wider channel, which made the global placer diverge (GPL-0305, run top-band-7).
   * - C17
     - Leaving shift mode is unspecified. When ``test_mode`` falls, the core logic can leave and re-enter reset from a random state, and the root clock mux can pass a glitch if ``test_mode`` changes while clocks run.
     - moderate
     - ``test_mode`` changes only with every clock stopped low. After shifting, every reset is asserted as at power-up and the outputs are ignored until then. Clocking from ``scan_clk`` without shifting keeps the functional state.
     - ``test_mode`` (clocks parked low, ``test_mode`` switched, every domain clocked from ``scan_clk`` without shifting, then functional mode), which goes on with ``scan_shift`` (traffic, 50 to 300 cycles of shifting random data with ``launch_ready`` at random or held low, every reset as at power-up, then traffic checked again), and the four-state reset simulation.
   * - C18
     - The write loop and insertion budgets do not match the runs. The loop was given about 450 ps while the first pass used about 650 ps of logic, the budget names a 24:1 context mux while the build has 16 contexts, 520 ps of insertion plus 100 ps of ``wclk`` lateness exceeds 595 ps, and the mean arrival is not stated.
     - moderate
     - The plan restates the loop from runs top-place-1 and top-place-2 (862 ps available, 729 ps used, +132.6 ps, and -23.5 ps with the far banks), names the ``NODE_CONTEXTS``:1 mux, bounds ``wclk`` lateness by the insertion limit to about 70 ps with none scheduled, and takes the mean over the top's registers.
     - Runs top-place-1 and top-place-2. The own clock-tree check (insertion to every sink through the partitions): on the revised top as routed, 523.8 ps of core_clk insertion and 84.6 ps of skew at SS, 66.1 ps at FF, passes (run top-band-7). Open: the sliced crossbar's write path misses setup as routed, -44.7 ps at SS from the context select to bank 1's SRAM pins (run top-band-7, sign-off's timing group, no routed ECO stage).
   * - C19
     - Three figures slip. About 1.6 mW a bank holds only for aligned beats. The FIFO's depth is argued from a round trip of six cycles. At 50% the partition's die would be larger than its 7,770 um2 ceiling, which is said to correspond to 50%.
     - minor
     - A beat not aligned to four positions writes three banks, about 1.9 mW a bank for a stream that is never aligned and 1.8 mW for random offsets, and the workload run gives the aligned case only. An entry is seen free at most three core cycles and two se cycles after its write, which six entries cover up to ``se_clk`` equal to ``core_clk``. With its 1.08 um margin the partition's die at 50% is about 7,830 um2, so its ceiling is about 50.4%. All three are corrected in the plan.
     - ``se_ratio`` (a batch on every se edge at 0.95 to 4.0 ns), the utilization check at both levels. Open: no SRAM power from unaligned traffic.
