# Setup margin of each stage in ps, the slack that repair at that stage keeps in hand for what
# routing and extraction take later. scripts/stage_margins.tcl holds the global-route margin
# against extracted slack and prints the offset that it finds. All three stay at 0 until a
# routed run gives that offset.
set stage_margins [dict create place 0 cts 0 global_route 0]
