place-2: placement at FIT_DEPTH 12 with admission credits
=========================================================

This run placed the RTL of commit 76d0505 with ``make place`` on four
threads, from an empty build folder. Against place-1 the RTL has FIT_DEPTH 12,
eight-entry PPDU and lane order queues, and the header admission check in the
request intake.

========================== ========== ==========
Item                       place-1    place-2
========================== ========== ==========
synthesized cells          125,912    125,900
flops                      25,281     25,908
core (um)                  257.4 x    258.1 x
                           171.7      172.3
placed utilization         55.4%      55.4%
setup WNS, slow (ps)       +21.7      -28.9
setup TNS, slow (ps)       0          -1,010.7
hold WNS, fast (ps)        -12.5      -8.6
SLVT share                 0%         0%
floorplan check            pass       pass
========================== ========== ==========

The smaller windows took out about 4,000 cells, and the deeper queues put
them back, so the count barely moved. The worst setup path is the same one as
in place-1 (``excerpts/place-2-worst-setup.txt``): the descriptor's slot
number in the request intake is decoded after its register, buffered to 25
loads, and then drives the append adder of every fit window, whose sum goes
to the entry registers through a second buffer tree. WNS is 2.3% of the
period, inside the 5% (62 ps) allowed at placement.

The fix, for the next RTL change, is to register the one-hot copy and refill
strobes per slot in the descriptor queue, so that the decode leaves this path.

Timing-driven global placement took 11.4 minutes and synthesis 4.3 minutes.
Not checked: clock tree, routing and hold repair.

Cells by unit
-------------

``scripts/cells_by_unit.py`` synthesizes the RTL of this commit with the
hierarchy kept (LVT cells at the slow corner, clock gates counted as cells)
at three depths. FIT_DEPTH 12 is the nearest to 50,000 cells, so the top sets
it.

====================== ======= ======= ======= ============
Unit                   12      16      24      flops at 12
====================== ======= ======= ======= ============
packer (8)             60,240  60,240  60,552  15,536
fit_window (8)         24,040  28,168  36,544  4,064
length_calculator      9,479   9,281   9,441   1,591
lane_crossbar          8,551   8,582   8,654   1,608
duration_equalizer     7,056   7,031   7,110   1,362
request_intake         5,544   5,767   5,748   1,097
descriptor_queue       1,483   1,405   1,417   204
register_file          1,356   1,356   1,356   391
dma_intake             366     366     366     185
length_report          349     349     349     91
reset synchronizers    10      10      10      4
top                    19      19      19      0
total                  118,493 122,574 131,566 26,133
====================== ======= ======= ======= ============
