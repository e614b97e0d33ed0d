eco-3: slew and capacitance misses by threshold-voltage swaps
=============================================================

The ECO's first path keeps every wire: setup is repaired by threshold-voltage
swaps alone (run eco-2), and the ECO routes only when a miss remains. A
slew or capacitance miss sent it to the repairs that change wires, though a
stronger driver of the same footprint can clear some of them. Release-1's
routed block had its slew misses at the loads of a few nets of high fanout
and on long scan wires; release-2's first routing step had three pins on
one net, 7.9 ps over the limit. So ``flow/eco.tcl`` now also tries the
driver of every net with a slew or capacitance miss at each threshold
voltage of its footprint (the kit's equivalent cells with the same outline
and pin shapes, less the flow's don't-use list) and keeps the one that
leaves the fewest misses in the block, the original on a tie. At most 300
drivers are tried, since each trial recounts the block's misses.

Run
---

The installed flow's ``gcd`` example of run eco-2 (every cell at the low
threshold voltage, clock 670 ps in the ECO's SDC, extraction of the final
stage at both corners), with ``set_max_transition`` added to the ECO's SDC
so that slew misses exist. One thread; each ECO session took about 27 s.

============ ============ ====================== ================ ==============
Slew limit   Misses       Drivers with a miss    Swaps kept       Misses left
             before                                               after the swaps
============ ============ ====================== ================ ==============
55 ps        76           14                     2 (BUFx2, INVx3  43
                                                 to SLVT)
60 ps        43           8                      2 (NAND2x1,      21
                                                 BUFx2 to SLVT)
64 ps        11           3                      0                11
68 ps        0 after the  --                     --               0
             setup swaps
============ ============ ====================== ================ ==============

The misses that stay are on nets whose drivers were already at the super-low
threshold voltage after the setup swaps, or are ports and flops whose
variants do not help. With misses left, the ECO went on to the repairs that
change wires and stopped in ``repair_design`` with RSZ-0074 on ``gcd``, as
in eco-2 at 660 ps; at 68 ps it ended with no wire changes. Setup stayed at
+1.7 ps and hold at +9.2 ps in every case.

Not tried: a case where the slew swaps alone clear every miss (on ``gcd``
the setup swaps had already moved those drivers), and the block itself.
