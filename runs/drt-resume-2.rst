drt-resume-2: detailed routing continued with repair passes only
================================================================

Run drt-resume-1 showed that a new ``detailed_route`` on a saved, partly
routed database starts the router's schedule again at its first pass, which
rips up and routes every net in every clip of the die. On this block that
pass takes about two hours on the machine of release-1, so a routing step
that repeats it gains little. The installed router also has a single-step
mode: ``detailed_route -single_step_dr`` loads the design and its wires and
does pin access, ``drt::step_dr`` then runs one pass with the nine settings
that it is given (clip size, clip offset, maze iterations, costs of a rule
violation, a marker and a fixed shape, marker decay, rip-up mode, guide
following), and ``drt::step_end`` writes the wires back to the database.
These trials ran on the installed flow's ``gcd`` example for ASAP7, from the
database that drt-resume-1 saved after its first pass (9 markers), with one
to four threads.

================================= ================================ ===========
Passes after loading              markers after each pass           time
================================= ================================ ===========
three repair passes (mode 0)      0, 0, 0: none known, none routed  0 s
three passes of mode 1 (all nets) 137, 8, 0                         85 s
three passes of mode 3            13, 13, 13                        37 s
one pass of mode 3, then mode 0   13, then 0                        35 s
================================= ================================ ===========

A repair pass (rip-up mode 0, nets at a marker) right after loading does
nothing, because the router knows no marker until a pass has checked the
wires. Mode 3 (incremental) checks every clip and routes only nets without
wires, so it finds the markers without mending them; a repair pass after it
then mends them. Mode 1 rips up every net again, as a new ``detailed_route``
does.

The flow now continues in this way (``flow/drt_continue.tcl``): one
incremental pass, then repair passes with the clip grid moved by one gcell a
pass and the marker cost doubled every seven passes. The stepped route
(``ROUTE_STEP_PASSES``) runs the router's own schedule in its first step and
continues so in every later step, and the ECO routes its changed nets so.
Tried with the step driver on ``gcd`` (``flow/route_steps.sh`` with
``ROUTE_STEP_PASSES`` of 1, one thread): the first step (passes 0 and 1)
left 9 markers, and the second step's
incremental pass found 13 and its first repair pass left none, in 3 min 12 s
for both steps with pin access twice. With the wires of 20 signal nets
destroyed on the routed result, the incremental pass routed them (3 markers)
and one repair pass left none, with no signal net left without wires.

Not run: the continued steps on this block, and the ECO's routing with it.
How long an incremental pass takes on this block, and how fast repair passes
alone bring its markers down compared with the router's schedule, is not
known yet.
