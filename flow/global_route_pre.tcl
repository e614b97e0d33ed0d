# Global-route capacity by layer, set before global routing only (the placer keeps the kit's 0.25).
# In route-2, with 0.25 on every layer, M2 and M3 carried 44.7% and 37.8% of their tracks and M4 to
# M7 under 30%, and detailed routing's markers were mostly end-of-line and spacing on M2 and M3.
# Less capacity on M2 and M3 moves long wires up, where the router has room.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20
