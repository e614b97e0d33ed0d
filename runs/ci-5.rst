ci-5: CI on a new machine
=========================

``.ci/run`` ran with an empty home folder in a fresh clone of commit
08f06d5 into an empty build folder, on a newly installed machine of the same
kind (AMD EPYC, 15 cores, 47 GB), at the lowest priority beside the
synthesis, placement and clock tree of run release-5 on eight threads. It
passed in 9 min 45 s (585 s of wall time)::

    PASS  bench        16 of 16 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 414 s
    reset_sim: pass, 8 control outputs known in 300 core and 75 register cycles after release
    scan_sim: pass, every chain shifts its pattern with the right length and polarity
    check_floorplan: pass
    PASS  sdc          21 of 21 items passed, 141 s

The bench of this commit is the one of bench-10. CI's own machine was not
measured here, and its last figure stays 1,187 s (ci-3).
