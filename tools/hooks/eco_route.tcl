# ==============================================================================
# eco_route.tcl  Router options of the metal-only change
# ==============================================================================

# laypnr loads sound standing wires and routes the dirty nets alone
# (-around_routed_nets is always on). -first_nets routes the touched nets
# first, and -no_timing keeps them to their guides' layers, Metal1 to
# Metal4, where timing would let them climb to Metal5.
set route_options [list -first_nets $touched_nets -no_timing]
