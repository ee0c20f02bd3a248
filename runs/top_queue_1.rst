The ready queue's registers arranged after global placement (trial, not taken)
==============================================================================

In run top-band-7 about 3,900 of the detailed router's 5,831 violations lay in the ready queue's region, among nets that each cross the queue: an entry's 25 registers stand anywhere along the queue's bit bands, so its gated clock, read select and write select span the region, 128 times over. This trial rearranges the queue's registers on the placed top of run top-band-7 (``3_3_place_gp.odb``) and places the queue's other cells again with the placer's incremental mode, with the registers and gates held. It is judged at placement, by the half-perimeter of the nets with two or more pins in the queue's region, by kind (``scripts/queue_array_trial.tcl``, run as the platform flow's ``run`` target on 6 threads; ``TRIAL_BASE`` measures the placement as it stands).

============== ========== ========== ==========
Nets (um)      placed     array      tiles
============== ========== ========== ==========
entry clocks   12,676     5,253      968
other logic    20,745     145,735    about 201,000
buffers        26,557     46,219     about 67,000
============== ========== ========== ==========

- Array: each bit takes a band of six rows across the region, its registers on every other row in three lanes of 43, and each entry the same column in every band, so that its clock, read select and write select run along one column, as in a register file.
- Tiles: each entry on a tile of its own (16 columns by 8 rows of 4.9 by 5.1 um).

In both the entries' own nets shrink, but the read mux and the write data grow far more. Synthesis pairs the entries in each bit's read mux in its own order, different from bit to bit (bit 0 pairs entry 0 with entry 99, entry 1 with 75, entry 5 with 105, read from the placed database), so no one place an entry can keep its mux inputs short; global placement had found a placement for that structure, at the cost of the entries' nets. The trial is not taken into the flow. A layout of the queue as an array would need a read mux whose structure follows the entries' order, which is a change to the RTL and its synthesis; it is listed under Open items.

The placer's incremental mode needed the registers held and legal: with them movable it drew them back across the queue (other logic 68,718 um), with them held at their placed, overlapping sites it stopped at an overflow of 0.34 (GPL-0305), and with the array at its default step coefficient it diverged (GPL-0307); it converged at a coefficient of 1.02. It gave the same placement at the flow's density as at the queue's own.
