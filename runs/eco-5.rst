eco-5: the ECO's repairs that change wires
==========================================

The ECO's second session, which makes the repairs that change wires, stopped
with RSZ-0074 on release-2's block and on ``gcd`` (run eco-4). Run eco-4 put
the stop down to the cells that the swaps or the setup repair had changed.
It is not caused by them. The resizer builds a net's tree either from a
Steiner tree of its pins or from the net's global route, depending on the
parasitics source, and ``repair_timing`` sets that source to detailed
routing whenever every net is wired. In a session that loads the routed
database, the global routes reach the pins of no routed net, so the first
tree built after that switch fails::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place137/Y' and net 'net137' at grid (4275, 3135): found route to 1 pins, expected 5
    Error: eco.tcl, 183 RSZ-0074

On release-2 the swaps' ``repair_timing -sequence vt_swap`` made the switch
and the first ``repair_design`` stopped. In eco-4's ``gcd`` case the first
``repair_design`` found nothing to do, so the block was still fully wired when
the setup repair started, and the second ``repair_design`` stopped. Release-1's
ECO went through because its first ``repair_design`` inserted buffers, whose
nets have no wires. Before any switch, the source was unset and the repairs
timed every net that they changed with no wire at all::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The smallest case
-----------------

The routed ``gcd`` below, with every cell at the low threshold voltage, the
clock at 660 ps and a 50 ps slew limit, loaded with its extraction and the
incremental global route open:

============================================================ ==========================================
Session                                                      Result
============================================================ ==========================================
``est::set_parasitics_src detailed_routing``, then            RSZ-0074 on ``net137``, no cell changed
``repair_design``
setup repair, then ``repair_design``                          RSZ-0074 on ``net137``, 132 RSZ-0075
the same with swaps alone, with sizing alone, or without      RSZ-0074 on ``net137``
pin swaps
a full ``global_route`` ahead of the incremental one          RSZ-0074 on ``net137``
each failing net set ``dont_touch`` and ``repair_design``     37 nets fail in turn, each tree reaching
run again                                                     only the pins in the driver's own gcell
setup repair, ``est::set_parasitics_src placement``, then     43 buffers in 20 nets, no error
``repair_design``
============================================================ ==========================================

The wire of ``net137`` in the database and its guides both reach all five
loads, so the fault lies in the routes that the session rebuilds, not in
the routed data.

The fix
-------

The wires session (``flow/eco.tcl``) sets the source to placement itself and
answers 0 to the routed test that ``repair_timing`` makes while the repairs
run, so every tree is a Steiner tree and every changed net is estimated with
the flow's layer RC. The unchanged nets keep their extracted parasitics.
Three more changes came out of the trials:

* The session makes the first session's swaps (now listed in
  ``eco_repaired.wires``) before its repairs. On case B's database with the
  other lines of case A, ``repair_timing`` from the unchanged database
  reached -24.1 ps (-20.0 ps in the final files), where the swaps alone had
  -8.9 ps.
* Every net left without wires is routed again, not only the nets with a
  changed pin. The resizer's swaps and the end of the incremental global
  route destroy wires on nets whose pins did not change (case B: 41 swaps,
  no pin changed, 101 nets without wires).
* When a new cell finds no gap among the locked cells, legalization runs
  again with every cell free (case D: DPL-0036 for a BUFx16f of 22 sites).

The routing session (``flow/eco_route.tcl``) now stops with an error when a
signal net is still without wires. With the net list of case A emptied by
hand, the routing was skipped and ``make eco`` stopped::

    Error: eco_route.tcl, 45 eco: 23 signal nets without wires, such as _002_ _007_ {req_msg[15]} {req_msg[14]} net36
    drt_retry: build/gcd/logs/asap7/gcd/eco/6_0_eco_route.log: failed

Set-up
------

The installed flow's ``gcd`` example for ASAP7 with its own 310 ps SDC, the
block's kit settings (``flow/tech_setup.py``: all three threshold voltages,
don't-use list, hold cells) and both corners (slow and fast, NLDM), routed to
the final stage with ``NUM_CORES=2``. At 310 ps the slow corner reads
-357.5 ps, with a minimum period of 613 ps. ``make eco`` ran with
``DESIGN_NAME=gcd``, the flow command pointed at this configuration and
``finish`` taken as made. The ECO's SDC was the final SDC with these lines
added:

==== ============================================================================
Case Lines in the ECO's SDC
==== ============================================================================
A    clock 680 ps, hold uncertainty 30 ps, 10 fF load on ``resp_msg[15]``,
     ``set_max_transition 90``, ``set_max_capacitance 12`` on the design
B    clock 660 ps, on a copy of the final database with every cell set to the
     low threshold voltage (475 ``swapMaster`` calls, as in run eco-2)
C    as A, with the clock at 670 ps
D    as A, with the clock at 700 ps and a 30 fF load, above the capacitance
     limit
E    as A, with ``ECO_WIRE_REPAIRS=0``
F    as A, with ``set_max_transition 75``
==== ============================================================================

The final files were read back in a session of their own: ``6_final.odb``,
``6_final.sdc`` and the ``6_final.spef`` of the variant's final report at
both corners, with ``drt::check_drc`` over the die.

Result
------

Cases A and F, with every miss class (F is case A with a 75 ps slew limit,
whose slew misses no swap clears):

============================== ========= ========= ========= ========= ========= =========
\                              A routed  A after   A final   F routed  F after   F final
                               database  swaps     files     database  swaps     files
============================== ========= ========= ========= ========= ========= =========
Setup WNS (ps)                 -1.2      -1.2      +0.5      -1.2      -1.2      +0.1
Setup TNS (ps)                 -1.2      -1.2      0.0       -1.2      -1.2      0.0
Hold WNS (ps)                  -8.8      -8.8      +2.8      -8.8      -8.8      +2.7
Slew pins over the limit       10        0         0         30        30        0
Pins over 12 fF                3         3         0         3         3         0
Signal nets without wires      0         --        0 of 506  0         --        0 of 507
Router's markers               --        --        0         --        --        0
Markers in ``drt::check_drc``  6         --        6         6         --        6
============================== ========= ========= ========= ========= ========= =========

In case A the swaps session took the flop that drives the slew pins to the
super-low threshold voltage. The wires session then added five capacitance
and two slew buffers on three nets, sized ``output43`` from BUFx3 to BUFx4f
for setup, and added four hold buffers (HB4xp67) for the five hold
endpoints. It routed 23 nets again: the incremental pass found 51 markers
and one repair pass left none. In case F no swap helped, and the wires
session sized that flop from DFFHQNx1 to DFFHQNx2, much as the block's last
slew pins sit behind a flop's QN, added eight buffers on four nets and the
same four hold buffers, and routed 25 nets (45 markers, then none). The
repairs' own estimates read setup +0.5 and +0.4 ps and hold +3.1 ps in both.
The six markers of the checker are those of the routed database before the
ECO, at the same places (an M2 corner spacing and five M3 end-of-line
markers on ``req_msg[25]``).

The other cases:

===== ======================== ============================== ======================================
Case  After the swaps          Final files                    Notes
===== ======================== ============================== ======================================
A     see above                setup +0.5, hold +2.8          flow of 11c7960: setup +0.6, hold +3.0,
                                                              no miss, but with EST-0027, and 12
                                                              checker markers
B     setup -8.9, hold +23.0   setup -7.2, hold +23.3, 0      flow of 11c7960: RSZ-0074 at the second
                               router markers, 11 checker     ``repair_design``; the path left is
                               markers                        gate-limited (all cells at super-low
                                                              threshold voltage, x1 loads)
C     setup -11.2, hold -8.8,  setup -8.1, hold +3.1, no      the same gate-limited output path
      3 electrical misses      electrical miss
D     setup -5.4, hold -8.8,   setup -32.2, hold +3.0, 1      DPL-0036, then legalized with every
      6 electrical misses      capacitance pin                cell free; the port's own 30 fF is over
                                                              the limit, and the second
                                                              ``repair_design``'s buffer for it cost
                                                              the setup
E     setup -1.2, hold -8.8,   the same, with 3 capacitance   no routing, every net wired
      3 electrical misses      pins
===== ======================== ============================== ======================================

So on ``gcd`` the wire path repairs setup, hold, slew and capacitance misses
that the swaps leave, routes what it changed and writes final files with
every net wired and no router marker. It cannot repair a setup path that is
limited by its gates (cases B and C) or a capacitance limit that the port's
own load exceeds (case D).

Not checked
-----------

The block itself: neither release-2's four slew pins and one capacitance pin
nor the time that its ECO routing takes with this change. In cases B and D
the checker found one new place, on ``_094_`` in M3, of the same kind and in
the same column as the routed database's own markers on ``req_msg[25]``; the
router counted none there. The swaps session's report parser skips a port
with a slew miss ("pin resp_msg[15] of the slew report not found" in case D),
as before. Targeted repairs of single nets (``insert_buffer``, or sizing each
miss's driver) were not tried, since the block-wide repairs run once the
source is set.
