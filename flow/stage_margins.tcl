# Setup margin of each stage in ps, the slack that repair at that stage keeps in hand for what
# later stages and extraction take. Route-5 lost 20.5 ps from global route to sign-off at its
# worst endpoints, and 85% of its 1,000 worst endpoints lost at most 24 ps, so repair at global
# route aims at 20 ps. Global routing took up to 57 ps from the tree's slack on a few endpoints
# and its repair is the slowest, so the tree keeps 10 ps more. The tree took only 8 ps from the
# placed worst path, so placement aims at the tree's margin.
# scripts/stage_margins.tcl holds the global-route margin against extracted slack.
set stage_margins [dict create place 30 cts 30 global_route 20]
