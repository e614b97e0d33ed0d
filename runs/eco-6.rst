eco-6: the ECO's repairs that change wires on release-3's block
================================================================

This run took release-3's finished block (RTL 08a01c9) through ``make eco
NUM_CORES=8 ROUTE_CORES=14 ECO_WIRE_REPAIRS=1`` at commit da61c5d, in the
build folder where release-3's stages through finish were made, to try the
wire path of run eco-5 on the block. The release itself ran the swaps alone
in a copy of that folder.

The swaps session was the release's: setup -40.3 to +0.1 ps with 13 swaps,
and one inverter swapped for slew, which left 13 slew and capacitance
pins. The wires session then made the same swaps and repaired on the
extracted parasitics, with placement estimates on the nets that it
changed, without RSZ-0074:

=============================== ================ ========================
                                After the swaps  After the repairs (the
                                                 ECO's own estimates)
=============================== ================ ========================
Setup WNS, slow                 +0.1 ps          +0.1 ps
Hold WNS, fast                  +4.1 ps          +4.1 ps
Slew pins over 320 ps           12 (worst        7 (worst 322.6 ps, the
                                340.5 ps)        loads of ``_157717_``)
Capacitance pins                1                0
=============================== ================ ========================

The repairs added 12 buffers, sized the DMA intake's flop
``beat_bytes[2]`` from SDFHx1 to SDFHx2, and legalized 13 cells with a
largest move of 2 um; 62 nets were listed for routing. The loads of the
inverter ``_157717_`` stay over the limit, because ``repair_design`` judges
a net that it does not change by its placement estimate, which lies under
that net's extraction.

The routing session continued from the routed wires. Its incremental pass
over the whole die found 4,199 markers in 39 min 38 s (peak 46.3 GB), as
the second routing step of release-2 found thousands after a reload, and
the first repair pass took them to 256 in 1 h 14 min, with release-3's
sign-off run beside it for most of that time::

    drt_continue: incremental pass, 4199 markers
    [INFO DRT-0199]   Number of violations = 256.

The run was still in its second repair pass when this record was written,
so its final files, their extraction and sign-off's electrical check on
them were not reached. On the ECO's own estimates it would leave the seven
fast-corner pins of the inverter's net, against the release's 12 slew pins
and one capacitance pin, at the cost of at least 2 h of routing on this
machine.
