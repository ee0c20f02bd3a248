# Global routing layers

# Reserve 10% of M2, 15% of M3 and M5, 5% of M4, 10% of M7 and 1% of M6 for the detailed router.
# The stock 25% left 9 overflows beside the SRAM block at 25% overall usage. The band's east-west
# wiring runs on M2, M4 and M6, and over the SRAMs on M6 alone. Note that the router counts the M6
# supply straps into the same reduction: at 0.01, 0.05 and 0.10 alike it leaves M6 80% of its
# tracks, and at 0 it counts no strap at all, so that a global route at 0 looks clear where the
# detailed router will not be (trials on the tree of run top-band-5). On that tree the earlier
# reserve (20% of every layer, 10% of M4, 5% of M6) still left 3,433 overflows after 5 rounds and
# 284 after 60 rounds and 2 h 20 min, and the repair at global route then took over an hour on the
# congested route. With the reserve below, 1,744 remained after 5 rounds, and the whole stage
# reached 773 overflows (M6 432, M4 246, over the west half of the SRAM block) in 23 minutes, with
# a repair of 275 s (trial on the same tree).
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.01
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
