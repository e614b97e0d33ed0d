ci-3: CI without the timing-driven global placement
===================================================

In run ci-2 CI's critical path was synthesis (492 s), floorplan (188 s),
placement up to global placement (1,098 s, of which the timing- and
routability-driven global placement took 907 s) and the early sign-off
(316 s). The early sign-off and the scan simulation need the stitched
chains, and the flow stitches them after that global placement.

CI now stops at the flow's skip-IO global placement and pin placement
(``3_2_place_iop``) and stitches the chains there with the flow's own stitch
script (``flow/ci_stitch.tcl`` sources ``flow/scan_chains.tcl``) into a
database of its own, ``build/.../ci/ci_place.odb``. The screens, the
floorplan check, the SLVT share, the scan simulation and ``signoff run
--early`` read that database. What CI no longer exercises is listed in the
flow guide's known weaknesses: the timing- and routability-driven global
placement, the port buffers that it adds and the removal of the synthesized
buffers ahead of it.

``make -j2 ci-flow NUM_CORES=2 SIGNOFF_JOBS=2`` ran in a fresh clone of
commit f96af51 on the machine of release-1, while detailed routing used
fourteen of its fifteen cores. It passed in 20 min 12 s::

    reset_sim: pass, 8 control outputs known in 300 core and 75 register cycles after release
    scan_sim: 80 chains of 271 to 382 flops, 446 shift cycles
    scan_sim: pass, every chain shifts its pattern with the right length and polarity
    ci_screen: pass with flow/flow.sdc
    ci_screen: pass with constraints/func.sdc
    ci_screen: pass with constraints/shift.sdc
    check_floorplan: core 262.71 x 175.23 um, utilization 62.0%
    check_floorplan: pass
    slvt_share: 0 SLVT of 152535 cells (0.0%), LVT 151586, RVT 949
    PASS  placement    2 of 2 items passed, 27 s
    PASS  exceptions   3 of 3 items passed, 562 s
    PASS  constrained  19 of 19 items passed, 563 s
    PASS  sdc          21 of 21 items passed, 565 s

================================= ============= =============
Part of the flow chain            ci-2 (alone)  ci-3 (beside
                                                the router)
================================= ============= =============
synthesis                         492 s         about 290 s
floorplan                         188 s         166 s
placement up to what CI reads     1,098 s       186 s
``signoff --early``               316 s (-j 6)  565 s (-j 2)
flow chain in all                 2,094 s       1,212 s
================================= ============= =============

The early sign-off ran with two jobs here against CI's six, so it took
longer than in ci-2. With six, as in ci-2 (316 s), the flow chain would take
about 950 s on this machine, an estimate that was not measured. The whole
``.ci/run`` was not run on this machine in this session, because the router
held it, so CI's own time comes from its machine at the landing. An earlier
trial of the stitch on release-1's ``3_2_place_iop.odb`` took 35 s and 1 GB,
and the early sign-off on its result passed the same checks.

CI's own run at the landing of 18b4619, which carries this change, took
1,187 s on CI's machine, against 1,924 s at the landing before it and the
aim of 1,200 s. How that time split between the flow chain and the bench
on CI's machine is not known here; CI reports only its total.
