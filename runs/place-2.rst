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
