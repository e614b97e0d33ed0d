ci-4: CI on release-3's machine
===============================

``.ci/run`` ran with an empty home folder in a fresh clone of commit
153f1b9 into an empty build folder, on release-3's machine (AMD EPYC, 15
cores), while the ECO of run eco-6 routed on fourteen threads. It passed
in 12 min 1 s (721 s of wall time, 63 min of processor time)::

    PASS  bench        16 of 16 items passed, 219 s
    PASS  coverage     3 of 3 items passed, 225 s
    PASS  mutants      2 of 2 items passed, 558 s
    reset_sim: pass, 8 control outputs known in 300 core and 75 register cycles after release
    scan_sim: pass, every chain shifts its pattern with the right length and polarity
    check_floorplan: pass
    PASS  sdc          21 of 21 items passed, 165 s

The time says what this machine gives beside a router; CI's own machine
was not measured here, and its last figure stays 1,187 s (ci-3).
