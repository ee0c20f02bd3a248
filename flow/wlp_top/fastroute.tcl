# Global routing layers

# Reserve 20% of each layer for the detailed router, 10% of M4 and 5% of M6. The stock 25% left 9
# overflows beside the SRAM block at 25% overall usage. The band's east-west wiring runs on M2, M4
# and M6, and over the SRAMs on M6 alone. With 20% on every layer, global routing cleared only in
# its tenth extra round, and the incremental route after the repair of the routed design stopped
# on congestion (GRT-0116, make signoff run at commit cfde3b2). With 10% on M4 and M6 it cleared in
# the sixth round and the incremental routes passed (trial on the same tree). M6 alone carries the
# wiring past the SRAM block and over the partitions, so it keeps 5%.
# Note that the router counts the M6 supply straps into the same reduction. At 0.05 and at 0.10
# alike it leaves M6 80% of its tracks, and at 0 it counts no strap at all, so that a global route
# at 0 looks clear where the detailed router will not be (trials on the tree of run top-band-5).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
