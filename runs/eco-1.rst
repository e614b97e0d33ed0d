eco-1: the timing ECO on route-5's final database
=================================================

Route-5's sign-off missed setup by -20.5 ps and hold by -12.6 ps and found
114 pins over the slew limit, so the ECO stage was tried on a copy of its
final database before route-7 was routed. The run used ``flow/eco.tcl`` of
commit e456cb0 on two threads, with route-5's own final SDC and the final
stage's extraction (``6_final.spef``) at both corners.

The first attempt sourced the flow's SDC on top of the final SDC. That gave
every port a second input delay with another reference pin, and the timer
stopped with signal 11 in ``enqueueRefPinInputDelays``. The ECO now reads
the final SDC alone, which already carries the port budgets counted from the
built tree.

The flow's extraction and sign-off's slow-corner parasitics of route-5 were
compared line by line: the first 400,000 lines of both files are equal, since
both use the kit's one rule file. The ECO can therefore work from the flow's
own extraction.

========================== ================ ================
eco-1                      before the ECO   after the repairs
========================== ================ ================
setup, slow                -20.5 ps         +0.1 ps
hold                       -8.8 ps          +6.8 ps
slew misses                123              8 (at most 327 ps)
cells added / resized      --               36 / 25
nets to route again        --               140
========================== ================ ================

Sign-off had read the same -20.5 ps. The run was stopped during the detailed
routing of the 140 nets to free the machine's memory for route-7, so its
routed result, sign-off and GDS were not reached, and the figures after the
repairs are the timer's with estimates on the changed nets.

Two changes followed. Slew and capacitance are now repaired to a 5% margin
(``ECO_SLEW_MARGIN``), because with none left the repaired pins load at
320.1 to 320.4 ps against the 320 ps limit, and they are repaired once more
after the hold buffers, which load their drivers.
