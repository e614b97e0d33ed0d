hold-1: hold repair without the barred delay cells
===================================================

The technology set-up used to free the kit's delay cells ``HB1xp67`` to
``HB4xp67`` for hold repair, which the platform's don't-use pattern
``*xp*_ASAP7*`` bars. From commit f2b47ab it names ``BUFx2`` in RVT and then
LVT instead, and stops if the platform's list matches any cell that it picks.
This run checks, on release-3's RTL (08a01c9) and settings, that hold still
closes with those buffers. It is ``make global-route NUM_CORES=6`` into an
empty build folder at f2b47ab, and it stopped at global route as planned.

============================== ======================= =======================
Figure                         release-3 (HB cells)    hold-1 (BUFx2 R and L)
============================== ======================= =======================
Hold endpoints after the tree  3,205                   3,205
Hold buffers after the tree    950                     1,014
Setup and hold after the tree  +29.3 ps, +8.3 ps       +29.3 ps, +7.6 ps
Hold endpoints at global route 174                     364
Hold buffers at global route   151                     221
Setup and hold at global route +7.0 ps, +7.9 ps        +10.1 ps, +10.0 ps
Cell area at global route      30,313 um2 (66%)        30,342 um2 (66%)
============================== ======================= =======================

The lines from the tree and global-route logs::

    [INFO RSZ-0046] Found 3205 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1014 hold buffers.
    [INFO RSZ-0046] Found 364 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 221 hold buffers.

The global-route database holds no ``HB*`` cell. Plain buffers give less
delay a cell than the delay cells, so the tree's repair needs 64 buffers
more, and the margins at global route are met. Detailed routing, the ECO and
sign-off were not run on this database; release-4 runs them on the new RTL
with this set-up.
