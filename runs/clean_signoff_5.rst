clean-signoff-5: the head's RTL laid out again
==============================================

``make -j2 signoff JOBS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``9dddfd6`` with the lock beside it, an empty ``HOME`` and a bare environment,
started at 16:56 on 2026-12-26. The RTL carries the ``TABLE`` write and rounding
repairs (runs/table_reset_1.rst, runs/rounding_1.rst).

An earlier start at commit ``413bd99`` was stopped in the engine's route stage:
its RTL took the rounding tie from the registered sum, and the engine's scan
chains grew to 1,005 flip-flops (``9dddfd6`` finds the tie ahead of the
register).

Engine global route
-------------------

The first setup repair after global routing printed its first line and then
made no progress for 35 minutes while the process grew to 36 GB. A stack trace
showed the resizer's buffer removal (``UnbufferMove``) merging the routes of the
two nets of each removed buffer, and the parasitic estimate of the merged net
(``reducePiDfs``, ``reduceElmoreDfs``). The repair rounds now remove no buffer
(commit ``e068a8f``), and the checkout was brought forward to it; the engine's
global route ran again from its first session.

============================  ==========================  ==========================
Global route, engine          413bd99 (buffers removed)   e068a8f (none removed)
============================  ==========================  ==========================
round 1, before and after     -0.935 / -0.560 ns          -1.028 / -0.796 ns
round 2, before and after     -1.059 / -0.445 ns          -1.670 / -0.865 ns
round 3 (after the diodes)    not reached (stopped)       -1.011 / -1.012 ns
worst endpoint at the end                                 ``u_spectrum_mul.common_high[23]``
============================  ==========================  ==========================

Slack here is the routed estimate, which reads about 0.6 ns worse than the
extracted wires.

Engine change stage and sign-off
--------------------------------

The route stage ended with no violation and no antenna net. The change stage's
first pass upsized 16 drivers above 75% of their capacitance limit and added
50 hold buffers (hold -0.025 to +0.080 ns in the flow's report), and its second
pass found nothing to change. The engine's sign-off run passed 29 checks and
failed DRC:

::

  FAIL  drc          3 of 5 items passed, 1428 s
        fail rule/NW.b: 3971 of '5.1.NW.b : Min. NWell space or notch (same net)...'
        fail rule/pSD.b: 309 of 'Min. pSD space or notch ...'

Every marker lay in a gap between cells with no filler: the second pass takes
the fillers out before it looks for work, and its early exit wrote the
database without them. The early exit now places them again (commit
``163c9f5``), and the change stage ran again in the same checkout. Its second
pass again found nothing to change, and placed 60,494 fillers.

The engine's timing views written after that differed from the first ones in
one line, the block's area (1,719,759 against 1,230,375 um2), since the model
counts the fillers. The top's stages hash those views, and its route was
running on the first ones. The view session now removes the fillers before it
writes the model (commit ``e277827``); the views written again equal the first
ones byte for byte, and so does the abstract.

``signoff run signoff/wcc_engine.toml --record`` on the mended engine gave
SIGNOFF PASS with 30 checks passing, ``lock`` judged and passing and DRC clean
(33 min, 6 threads); it wrote the engine's row of runs/signoff.csv.

============================  ==================  ==================
Engine                        release 1.0         clean-signoff-5
============================  ==================  ==================
setup, slow corner            +0.381 ns           +0.083 ns
hold, fast corner             +0.057 ns           +0.092 ns
clock slew, port skew         76 ps, 47 ps        71.0 ps, 69 ps
workload power (typical)      61.5 mW             60.6 mW
static IR drop                0.097%              0.087%
longest scan chain            991                 992
mutants, all / control        28 / 18             28 / 19
============================  ==================  ==================

Mutants are of 30 and 20, caught by the engine's and the top's benches together
(release 1.0's figures after the engine's own bench was added, runs/mutants_2.rst).

The setup slack misses the hand-off margin of +0.10 ns by 17 ps. Its path is
the spectrum multiply's ``common_high`` product, which global routing left at
about -1.0 ns estimated once its repair removed no buffer. The engine's change
stage sizes no cell for setup, since the engine sets no ``eco_setup_margin``.
Setting one would change the engine's timing views and so start the top again
from its scan stage, which this build could not afford; it is the next step.
