drt-resume-1: detailed routing continued from a saved database
===============================================================

The block's detailed routing takes longer than a session on a slow machine
(release-1), and the flow saves the routed database only when the stage
ends. We checked whether the router continues from a partly routed
database, on the installed flow's ``gcd`` example for ASAP7, one thread.

1. The flow's ``route`` target with ``DETAILED_ROUTE_END_ITERATION=1`` ran
   passes 0 and 1 (the router counts its passes from 0 and runs the end
   iteration too) and saved ``5_2_route.odb`` with 9 markers.
2. A new session loaded that database with the global-route SDC and ran
   ``detailed_route -droute_end_iter 20 -or_seed 1``. The global routes were
   still there (``grt::have_routes`` 1).

================================= =================== ====================
gcd, one thread                   first session       continued session
================================= =================== ====================
pass 0                            31 s, 63 markers    20 s, 13 markers
pass 1                            36 s, 9 markers     13 markers
pass 2                            --                  13 markers
pass 3 (guide tiles)              --                  0 markers
wire length at the end            763 um              763 um
================================= =================== ====================

The continued session started its passes again at 0, but from the saved
wires: its pass 0 left 13 markers where the first session's had left 63,
and took two thirds of the time, and the run ended with no marker and the
same wire length. It did not start from the 9 markers that it loaded, so a
continued step repeats some work. Pin access (35 s) was done again in both.

The flow then got ``ROUTE_STEP_PASSES`` (see the flow guide), and its step
driver was tried on the same example. Four steps with ``ROUTE_STEP_PASSES``
of 1 (passes 0 and 1 each) left 9, 13, 13 and 13 markers: such a step
repeats the first passes and makes no progress. One step with 3 (passes 0
to 3) left none. Started again after that
step, the driver found it complete and routed nothing more; a changed key
removed every step; and the flow's ``route`` target then ran only the fill
stage on the steps' database.

So detailed routing can be split into steps that each save their database,
at the cost of pin access and one more sweep over the die for each step.
On this block pin access takes about 9 minutes here and a first pass about
two hours; how long a continued pass takes on the block has not been
measured.

The installed router also has a single-step mode (``detailed_route
-single_step_dr``), after which ``drt::detailed_route_step_drt`` runs one
pass with given size, offset, maze iterations, costs, marker decay, rip-up
mode and guide following. A continued step could then run the later
passes' settings instead of starting again at pass 0. Those settings are
not documented with the installed flow, and this was not tried.

An earlier version of this record read the first session's second pass as
the router's closing guide-tiles pass. The log names it the first
optimization iteration; the guide-tiles pass is the continued session's
pass 3.
