eco-4: RSZ-0074 in the repairs that change wires
================================================

Release-2's ECO read setup -35.0 ps, hold +3.1 ps, six slew pins and one
capacitance pin on its routed block. The threshold-voltage swaps took setup
to +2.1 ps with ten cells and one more swap took the slew and capacitance
misses from seven to five, so the ECO went on, in the same session, to the
repairs that change wires. The first ``repair_design`` stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_225885_/Y' and net '_066370_' at grid (3705, 103455): found route to 1 pins, expected 2
    Error: eco.tcl, 168 RSZ-0074

Release-1's ECO, which had no swaps ahead of its repairs, went through every
repair on the same block. So ``flow/eco.tcl`` now makes the swaps in one
session and, when a miss remains, the repairs that change wires in a second
session from the unchanged database (``ECO_PASS=wires``).

Tried on gcd
------------

The installed flow's ``gcd`` example of run eco-2, with the clock at 660 ps
in the ECO's SDC, where the swaps leave -6.7 ps:

=========================================== ================================================
Run                                         Result
=========================================== ================================================
swaps and repairs in one session            RSZ-0074 in the first ``repair_design`` (eco-2)
repairs alone, flow of 868eb99              past ``repair_design`` and ``repair_timing``;
                                            stopped in the hold repair, whose cell list
                                            ``gcd``'s set-up lacks
swaps session, then the repairs session     the swaps session ends with the marker for the
(this change, the hold cells given)         second; the second stops with RSZ-0074 at the
                                            second ``repair_design``, after the hold repair
the same, with ``est::set_parasitics_src``  the same stop; the setting was taken out again
``placement`` ahead of the repairs
the same, with the incremental global route the same stop; the hold repair found no miss,
closed and opened again after the hold      so the stop follows the setup repair's 78
repair                                      swaps and 18 pin swaps, and that repair had
                                            already warned RSZ-0075 (makeBufferedNet failed)
                                            on the nets of the cells it changed
=========================================== ================================================

So the separate session removes the stop that the swaps caused, and on
``gcd`` a later one remains: ``repair_design`` cannot build a tree from the
incremental global route for a net whose cells an earlier repair in the
session changed, which release-1's block did not meet. The path that changes wires is not yet proven on the block
with this flow. The release run therefore used ``ECO_WIRE_REPAIRS=0``,
which keeps the swaps and lets the last misses stand without ECO routing.
