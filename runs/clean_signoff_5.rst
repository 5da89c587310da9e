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
The path ran through 24 series repair buffers; runs/engine_eco_chains.rst
gives the trials on this engine's routes that met the margin (+0.216 ns) and
the code that commit ``8cf9acb`` added for them. They change the engine's
views, so this build's top does not use them.

Top
---

The top was placed on the engine's views from 19:02 on 2026-12-26. Its stages
up to global route ran as in the flow, with no overflow at any global route
session:

============================  ==========================================
Top stage                     clean-signoff-5
============================  ==========================================
placement                     repair from -4.751 ns to +0.003 ns
clock tree, hold              setup -0.023 ns; hold -0.328 to +0.097 ns
global route, last session    setup -0.084 ns, hold +0.087 ns estimated;
                              3,874,852 um, 0 overflow
============================  ==========================================

The first start of the route stage ended with the session that ran it, at 16
violations. It was started again at 20:59 from the same database, and its
first detailed route ran all 64 iterations (2 h 35 min, 8 threads): 16,064
violations after the first, 75 after the ninth, 4 after the 33rd, then between
8 and 28 to the end, where 19 were left. ``route_drc.rpt`` of that detailed
route, summarized by ``(type, layer)`` and position (um)::

  Short  Metal5     16   x 162 to 248 and 1,237; y 1,190 to 1,352
  Short  TopMetal1   3   x 197 to 281 and 1,276; y 1,169 to 1,355

  Short  TopMetal1  (197.62, 1169.30)   u_blend.capture[0][19] / net8813
  Short  TopMetal1  (279.62, 1319.24)   net9459 / net9462
  Short  TopMetal1  (1276.74, 1308.32)  u_blend.capture[2][35] / u_blend.s1_pixel[3]
  Short  Metal5     (234.42, 1240.72)   VDD / u_blend.capture[0][18]
  Short  Metal5     (240.98, 1200.72)   VDD / net9462
  ... 13 more Metal5 shorts of a 0.2 um wire across a 2.2 um strap, with
      VDD or VSS, on u_blend.capture[0][17..19], s1_pixel[3], net8801, net9462

Every one lies over inner blend SRAM 1 (x 10.1 to 794.6, y 1,163.8 to
1,355.2) or SRAM 3 (x 822.7 to 1,607.2, same rows): a signal crossing the
SRAM upright on Metal5 through the SRAM grid's Metal5 straps (2.2 um wide,
alternately ``VDD`` and ``VSS`` every 10 um), or two crossing nets meeting on
TopMetal1. Over an SRAM, Metal1 to Metal4 are the macro's, so an upright
route has TopMetal1 alone, with 3.28 um tracks beside the core grid's
TopMetal1 straps (4 um wide, 4 um apart, a pair every 75.34 um): about 190
free tracks over the 784.5 um of SRAM 1.

The route stage then found 73 nets over the antenna ratio, put 139 diodes on
them, and its first antenna round stopped before routing::

  [ERROR DRT-0218] Guide is not connected to design for net net7342
  Error: route.tcl, 31 DRT-0218

The stage failed, so make kept no ``route.odb``: the first detailed route's
wires were lost with it, and nothing after the route stage has run on this top
(change stage, GDS, sign-off, flat timing, bus registers, idle power, scan
flush of the top, views, margins). The route stage now writes the first
detailed route to ``route_first.odb`` before any antenna round, and the
round's new guides reach only pins that stood before the repair (commit
following this record); why net7342's guides were not connected could not be
read without the database.

Cause of the shorts
-------------------

The nets that have a pin behind an inner SRAM (in the pin channel of the edge
SRAM beyond it) and a pin in front of it, counted by position on the placed
database (``global_place.odb``):

================  ===============  ================================
Inner SRAM        clean-signoff-5  edge SRAM drivers in front (trial)
================  ===============  ================================
SRAM 1 (north)    210              143
SRAM 3 (north)    211              143
SRAM 5 (south)    155              143
SRAM 7 (south)    153              143
================  ===============  ================================

On the global route database the count was 229 over SRAM 1 and 225 over
SRAM 3, more than the free TopMetal1 tracks there. Since commit ``0082c3a``
the cell that drives each blend SRAM input alone is fixed beside its pin for
global placement. For an edge SRAM that puts its write data multiplexers in
the channel behind the inner SRAM, so that both data inputs of each
multiplexer cross the inner SRAM (``net9462`` feeds the multiplexers of SRAMs
0, 1 and 3, ``net8813`` those of SRAMs 0, 1, 4 and 5) where one output would.
That placement is not the whole story: top-route-17 and top-route-18, on the
same rule, had clean first detailed routes (10 iterations), while
clean-release-4 (one short after 64 iterations, then 10 violations in its
first antenna round) and this build did not. With the crossings at or over
the free tracks, small differences of placement decide; the count says how
full the layer is, not which run routes.

The trial column fixes each edge SRAM's drivers in front of the inner SRAM
instead (``flow/wcc/sram_cells.tcl``, 304 of the 608 drivers), so that one
output net per pin crosses; the captures of the edge SRAMs' read data stay
beside their pins. That takes the crossings a third below the free tracks.
Global routing does not see the shortage (no overflow with 229 crossings), so
the detailed route is the judge, and it has not run on the trial.

Checks on the placed netlists
-----------------------------

With the top stopped, three of the top's own checks ran on what the build has
of the head's RTL, in its checkout:

- ``make bus-registers FLAT_STAGE=place`` on the placed top and engine
  netlists: every forward and return bit of all four engines takes 2 cycles,
  as the bus plan gives; 736 of 736 bus registers serve one engine; 8 of 8
  rows of the bus table match the traced paths; 774 of 774 bus registers on
  ``clk``; and the count fails with a station bypassed, a station shared by
  two engines and a wrong table row, as it must.
- ``make dispatch-equiv``: the dispatcher against its frozen RTL, 666 of 666
  compare points proved, and the check fails with a wrong select copy.
- ``make scan-flush-top JOBS=4`` on the same placed netlists: all 31 chains
  of the top with its four placed engines (29,715 flip-flops, longest 992)
  shift through in 2,048 cycles.
