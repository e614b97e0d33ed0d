# Global-route capacity by layer, set before global routing only (the placer keeps the kit's 0.25).
# In route-2, with 0.25 on every layer, M2 and M3 carried 44.7% and 37.8% of their tracks and M4 to
# M7 under 30%, and detailed routing's markers were mostly end-of-line and spacing on M2 and M3.
# Less capacity on M2 and M3 moves long wires up, where the router has room.
# Route-6 (0.50 on M2, 0.40 on M3) left 58,089 markers after detailed routing's first pass, 16,965 of
# them end-of-line keep-outs on M2. On its tree database, 0.75 and 0.50 take M2's global-route demand
# from 365,207 to 199,657 (M3 526,015 to 487,246; M4 to 591,173, 52.7%) with no overflow and 0.9% more
# wire, which leaves M2 to pin access. With 0.75 on M2 and a layer table fitted to it, route-5's RC
# correlation read 10.5% and 32.4% against 11.8% and 34.9% at 0.50 (run rc-1).
set_global_routing_layer_adjustment M2 0.75
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4-M7 0.20
