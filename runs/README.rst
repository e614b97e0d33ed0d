Runs
====

One row for every run that decided something, newest last. Slack is in
picoseconds at the slow corner (setup) and the fast corner (hold), with the
functional SDC, scan flops, clock gates, OCV and uncertainty in. Before the
clock tree, clocks are ideal. Area is the core's, with the placed cell area in
parentheses. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - 4e30e61
     - detailed placement
     - +21.7
     - 0
     - -12.5 (before hold repair)
     - --
     - --
     - 44,204 (16,685)
     - `place-1 <place-1.rst>`_
   * - place-2
     - 76d0505
     - detailed placement
     - -28.9
     - -1,010.7
     - -8.6 (before hold repair)
     - --
     - --
     - 44,454 (16,772)
     - `place-2 <place-2.rst>`_
   * - bench-1
     - c71dbb8
     - RTL simulation
     - --
     - --
     - --
     - --
     - --
     - --
     - `bench-1 <bench-1.rst>`_
   * - route-1
     - 76d0505
     - global route (detailed route stopped)
     - -0.2
     - -0.2
     - -73.6
     - 0
     - --
     - 44,454 (26,200)
     - `route-1 <route-1.rst>`_
   * - bench-2
     - 90113bc
     - RTL simulation, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - `bench-2 <bench-2.rst>`_
   * - route-2
     - ab0299d
     - detailed route (running)
     - +1.9 (global route)
     - 0
     - -5.0 (global route)
     - 0
     - 7,084 (second pass)
     - 44,492 (26,971)
     - `route-2 <route-2.rst>`_
   * - cts-1
     - 90113bc
     - clock tree (stage alone)
     - +1.5
     - 0
     - +9.7 (after the tree's repair)
     - --
     - --
     - --
     - `cts-1 <cts-1.rst>`_
   * - route-3
     - 90113bc
     - GDS and sign-off; the final netlist is not equivalent
     - setup passes (sign-off)
     - 0
     - -10.1 (sign-off, 2 endpoints)
     - 0
     - 0 router markers
     - 45,206 (27,427 at global route)
     - `route-3 <route-3.rst>`_
   * - bench-3
     - 733cf14
     - RTL simulation, coverage
     - --
     - --
     - --
     - --
     - --
     - --
     - `bench-3 <bench-3.rst>`_
   * - cts-2
     - 90113bc
     - clock tree (stage alone, with a check after each step)
     - +1.1
     - 0
     - +7.0 (after the tree's repair)
     - --
     - --
     - --
     - `cts-2 <cts-2.rst>`_
   * - route-4
     - 90113bc
     - global route (not routed)
     - +0.2 (global route)
     - 0
     - -0.5 (global route)
     - 0
     - --
     - 45,206 (27,272)
     - `route-4 <route-4.rst>`_
   * - route-5
     - 733cf14
     - GDS and sign-off
     - -20.5 (sign-off, 66 endpoints)
     - -398.3 (sign-off)
     - -12.6 (sign-off, 1 endpoint)
     - 0
     - 0 router markers
     - 46,035 (27,669 at global route)
     - `route-5 <route-5.rst>`_
   * - ci-1
     - 733cf14
     - global placement (CI)
     - --
     - --
     - --
     - --
     - --
     - --
     - `ci-1 <ci-1.rst>`_
   * - ir-1
     - 733cf14
     - route-5's final database with the grid rebuilt
     - --
     - --
     - --
     - --
     - --
     - --
     - `ir-1 <ir-1.rst>`_
   * - rc-1
     - 733cf14
     - route-5's final database (analysis)
     - --
     - --
     - --
     - --
     - --
     - --
     - `rc-1 <rc-1.rst>`_
   * - place-3
     - 733cf14
     - global route (not routed)
     - +19.1 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - --
     - 46,035 (27,835)
     - `place-3 <place-3.rst>`_
   * - place-4
     - 733cf14
     - global route from place-3's placement (not routed)
     - +20.1 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - --
     - 46,035 (27,334)
     - `place-4 <place-4.rst>`_
   * - bench-4
     - 08a01c9
     - RTL simulation, coverage and mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - `bench-4 <bench-4.rst>`_
   * - route-6
     - 08a01c9
     - detailed route, stopped in its second pass
     - +19.9 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 58,089 after the first pass
     - 46,035 (30,305 at global route)
     - `route-6 <route-6.rst>`_
   * - handoff-1
     - 733cf14
     - hand-off views of route-5
     - --
     - --
     - --
     - --
     - --
     - --
     - `handoff-1 <handoff-1.rst>`_
   * - eco-1
     - 733cf14
     - ECO repairs on route-5's final database (its detailed routing stopped)
     - +0.1 (estimate on changed nets)
     - --
     - +6.8
     - --
     - --
     - --
     - `eco-1 <eco-1.rst>`_
   * - route-7
     - 08a01c9
     - detailed route, fourth pass (machine shut down)
     - +10.9 (global route)
     - 0
     - +8.4 (global route)
     - 0
     - 5,080 after the third pass
     - 46,035 (--)
     - `route-7 <route-7.rst>`_
   * - release-1
     - 08a01c9
     - ECO's routing, third try (two stopped with DRT-1231); routing stopped at two saved steps
     - -26.3 (routed, before the ECO); +1.7 after the ECO's repairs
     - -110.1 (routed); 0.0 after the repairs
     - +5.3 (routed)
     - 0
     - 38 router markers after the second step; sign-off's routing check: 16 and one short
     - 46,035 (30,315 at global route)
     - `release-1 <release-1.rst>`_
   * - drt-resume-1
     - --
     - detailed routing continued from a saved database (installed gcd example)
     - --
     - --
     - --
     - --
     - 0 after continuing
     - --
     - `drt-resume-1 <drt-resume-1.rst>`_
   * - ci-2
     - 08a01c9
     - CI's command, passed (2,096 s on a slow machine)
     - --
     - --
     - --
     - --
     - --
     - --
     - `ci-2 <ci-2.rst>`_
   * - drt-resume-2
     - --
     - detailed routing continued by an incremental pass and repair passes (installed gcd example)
     - --
     - --
     - --
     - --
     - 0 after continuing
     - --
     - `drt-resume-2 <drt-resume-2.rst>`_
   * - bench-5
     - 08a01c9
     - bench with a data length fault before the pick and the register timings; 12 of 12 at FIT_DEPTH 12, 16 and 24; coverage and mutants pass
     - --
     - --
     - --
     - --
     - --
     - --
     - `bench-5 <bench-5.rst>`_
   * - ci-3
     - 08a01c9
     - CI's flow part stopped at the skip-IO global placement, passed (20 min 12 s beside the router); CI's own run of 18b4619: 1,187 s
     - --
     - --
     - --
     - --
     - --
     - --
     - `ci-3 <ci-3.rst>`_
   * - bench-6
     - 08a01c9
     - bench with a data length fault found by the packer, in the window before the pick and after the report; 12 of 12 at FIT_DEPTH 12, 16 and 24
     - --
     - --
     - --
     - --
     - --
     - --
     - `bench-6 <bench-6.rst>`_
   * - eco-2
     - --
     - ECO by threshold-voltage swaps alone on the installed ``gcd`` example (clock 670 ps in the ECO's SDC): no routing, every net wired, 0 router markers
     - +3.5 (extracted)
     - 0
     - +9.2
     - --
     - 0
     - --
     - `eco-2 <eco-2.rst>`_
   * - place-5
     - 08a01c9
     - global route, with one site of padding on each side of every cell (flow 868eb99 with padding, not committed); not routed
     - +10.1
     - 0
     - +8.7
     - 0
     - --
     - 46,035 (30,280)
     - `place-5 <place-5.rst>`_
   * - bench-7
     - 08a01c9
     - bench with the packer's data length fault at the earlier edges of the window before the pick, with data running past its descriptor, and between the pick and the report; 12 of 12 at FIT_DEPTH 12, 16 and 24; sign-off's bench, coverage and mutants pass
     - --
     - --
     - --
     - --
     - --
     - --
     - `bench-7 <bench-7.rst>`_
   * - release-2
     - 08a01c9
     - first routing step saved (passes 0 and 1); stopped in the second step's pin access; own checks on the first step: stage margins 95.8%, RC correlation 10.4%/34.9%, 3 slew pins
     - +10.9 at global route; -33.1 extracted on the first step
     - 0 at global route
     - +10.0 at global route
     - 0
     - 6,668 router markers
     - 46,035 (30,311)
     - `release-2 <release-2.rst>`_
   * - eco-3
     - --
     - ECO's slew and capacitance swaps on the installed ``gcd`` example (slew limits of 55 to 68 ps in the ECO's SDC): misses 76 to 43 and 43 to 21 with two swaps each
     - +1.7 (estimates)
     - 0
     - +9.2
     - --
     - --
     - --
     - `eco-3 <eco-3.rst>`_
   * - eco-4
     - --
     - RSZ-0074 in the ECO's wire-changing repairs after swaps (release-2's block, ``gcd``); repairs moved to a session of their own, which on ``gcd`` still stops after the hold repair
     - -6.7 (``gcd``, after the swaps)
     - --
     - +9.2
     - --
     - --
     - --
     - `eco-4 <eco-4.rst>`_
   * - bench-8
     - 08a01c9
     - bench with the packer's data length fault of both kinds at every edge of the window before the last user's pick, one edge after the first user's pick and after the last user's pick; the bench's model decides each flag from the fault's edge and the pick's and ends the run at a mismatch; 12 of 12 at FIT_DEPTH 12, 16 and 24; sign-off's bench, coverage and mutants pass
     - --
     - --
     - --
     - --
     - --
     - --
     - `bench-8 <bench-8.rst>`_
   * - eco-5
     - --
     - ECO's repairs that change wires on the installed ``gcd`` example (setup, hold, slew and capacitance misses in the ECO's SDC that the swaps leave): RSZ-0074 traced to the parasitics source that ``repair_timing`` switches on a wired block; routed, every net wired, 0 router markers, no miss left in the final files
     - +0.1 (final files, case F)
     - 0
     - +2.7 (final files, case F)
     - --
     - 0 router markers
     - --
     - `eco-5 <eco-5.rst>`_
   * - release-3
     - 08a01c9
     - ``make signoff`` from a clean checkout, routed in one go to 0 router markers, ECO by threshold-voltage swaps alone; SIGNOFF OPEN, 27 checks pass; electrical open (5 slew pins slow, 7 fast, 1 capacitance pin); RC correlation 10.3%/34.9% (fails), stage margins 94.4%
     - 0.0 (sign-off, slow); +7.0 at global route
     - 0
     - +4.1 (sign-off, fast)
     - 0
     - 0 router markers; sign-off's drc passes
     - 46,035 (30,313 at global route)
     - `release-3 <release-3.rst>`_
   * - handoff-2
     - 08a01c9
     - hand-off views from release-3's final database, read back by ``make handoff-figures``
     - --
     - --
     - --
     - --
     - --
     - --
     - `handoff-2 <handoff-2.rst>`_
   * - eco-6
     - 08a01c9
     - the ECO's repairs that change wires on release-3's routed block: 12 cells added, 1 resized, 14 swaps, 62 nets routed again; routing 2 h 15 min (incremental pass 4,199 markers, then 256, 13, 4, 4, 0); sign-off's electrical and slack checks: no slew or capacitance miss, setup -0.4 ps at one endpoint
     - -0.4 (sign-off, slow)
     - -0.4
     - +3.7 (sign-off, fast)
     - --
     - 0 router markers
     - --
     - `eco-6 <eco-6.rst>`_
   * - ci-4
     - 08a01c9
     - ``.ci/run`` on release-3's machine beside the ECO's router, passed in 721 s
     - --
     - --
     - --
     - --
     - --
     - --
     - `ci-4 <ci-4.rst>`_
   * - hold-1
     - 08a01c9
     - global route at f2b47ab, hold repaired with ``BUFx2`` in RVT and LVT in place of the barred ``HB*xp67`` cells: 1,014 hold buffers after the tree (950 before), 221 at global route; stopped there as planned
     - +10.1 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - --
     - 46,035 (30,342 at global route)
     - `hold-1 <hold-1.rst>`_
   * - bench-9
     - 2eec5bc
     - bench with tests of the report latency of back-to-back requests, picks of one slot in flight together, the flush of a healthy slot and the crossings at a reset, each failing on 08a01c9; 12 of 12 at FIT_DEPTH 12 and 24
     - --
     - --
     - --
     - --
     - --
     - --
     - `bench-9 <bench-9.rst>`_
   * - bench-10
     - f6b5e5e
     - bench with the same-slot cases on full queues that a probe of 2eec5bc reported up to 8 cycles late (44 to 48 cycles), each held to 40, and the held pick's gap case; 12 of 12 at FIT_DEPTH 12 and 24 at 4124c4e, watchdog 40 us
     - --
     - --
     - --
     - --
     - --
     - --
     - `bench-10 <bench-10.rst>`_
   * - release-4
     - 2eec5bc
     - ``make eco`` from a clean checkout, hold repaired with ``BUFx2`` in RVT and LVT: routed in one go to 0 markers in 3 h 0 min, ECO by 64 threshold-voltage swaps; 47 slew or capacitance pins left; ``signoff run`` not started
     - +2.1 (ECO's extraction, slow); +12.3 at global route
     - 0
     - +1.5 (ECO's extraction, fast)
     - 0
     - 0 router markers
     - 46,035 (30,341 at global route)
     - `release-4 <release-4.rst>`_
   * - ci-5
     - d4ce847
     - ``.ci/run`` on a new machine beside release-5's placement, passed in 585 s
     - --
     - --
     - --
     - --
     - --
     - --
     - `ci-5 <ci-5.rst>`_
   * - bench-11
     - d4ce847
     - bench with flushes that cut a reported PSDU after part of its data, flushes written between a header and its report, and core reset pulses of one or two cycles in the status period, each failing on a broken copy; 12 of 12 at FIT_DEPTH 12 and 24, sign-off's bench 16 of 16
     - --
     - --
     - --
     - --
     - --
     - --
     - `bench-11 <bench-11.rst>`_
   * - release-5
     - d4ce847
     - ``make signoff`` from a clean checkout: routed in one go to 0 markers in 3 h 14 min, ECO by 29 threshold-voltage swaps; SIGNOFF OPEN, 27 checks pass, electrical open (2 slew pins, 1 capacitance pin); RC correlation fails (listed)
     - +2.4 (sign-off, slow); +10.2 at global route
     - 0
     - +1.3 (sign-off, fast)
     - 0
     - 0 (sign-off's drc and routing)
     - 46,035 (31,375 at global route)
     - `release-5 <release-5.rst>`_
   * - handoff-3
     - d4ce847
     - hand-off views from release-5's final database, read back by ``make handoff-figures``
     - --
     - --
     - --
     - --
     - --
     - --
     - `handoff-3 <handoff-3.rst>`_
