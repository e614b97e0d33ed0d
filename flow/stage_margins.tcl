# Setup margin of each stage in ps, the slack that repair at that stage keeps in hand for what
# later stages and extraction take (the specification, "Stage margins"). In release-1 global
# route's slack lay 3.4 ps above the extracted slack on median over the 1,000 worst endpoints, so
# its 20 ps margin (from route-5) put only 83.7% of them within 30 ps; 10 ps puts 95.9% within on
# the same data and is the largest margin with more than 95%. Global routing took up to 57 ps
# from the tree's slack on a few endpoints in route-5 and its repair is the slowest, so the tree
# keeps 30 ps. The tree took only 8 ps from the placed worst path, so placement aims at the
# tree's margin.
# scripts/stage_margins.tcl holds the global-route margin against extracted slack.
set stage_margins [dict create place 30 cts 30 global_route 10]
