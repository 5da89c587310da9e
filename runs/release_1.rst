Release 1.0: clean build and release sign-off
=============================================

Run clean-release-1. Release 1.0 is commit ``384dc72``; a tag is a
convenience of a clone and may be missing from a copy of the repository. The
commit was cloned into an empty folder with an empty build folder, and
``make -j2 signoff JOBS=4`` ran in a shell with an empty environment apart
from ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and a new ``HOME``.
It ended in 171 min 50 s. Then ``signoff run --release`` was run on each level
of that build, each into its own output folder.

Verdicts
--------

=============================================  ==================================================  ========
Step                                           Outcome                                             Time
=============================================  ==================================================  ========
``make signoff``: ``wcc_engine`` sign-off      SIGNOFF PASS, 30 checks passed; record 20 of 20
``make signoff``: ``wcc`` sign-off             SIGNOFF PASS, 31 checks passed; record 20 of 20
``signoff run --release``, ``wcc_engine``      SIGNOFF PASS, 30 checks passed                      18 min
``signoff run signoff/wcc.toml --release``     SIGNOFF PASS, 31 checks passed                      16 min
=============================================  ==================================================  ========

Both levels report ``lock`` as not applicable, since a clean clone has no
lock to compare against, and ``rebuilt`` and ``faults`` as not applicable,
since no rebuilt view and no fault is listed; the engine reports ``levels`` as
not applicable too, since it holds no hardened block.

The last lines of each release run::

    SIGNOFF PASS wcc_engine: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS wcc: 31 passed; not applicable: lock, rebuilt, faults

Figures
-------

The sign-off figures are those recorded in runs/signoff.csv for
engine-signoff-7 and top-signoff-11: engine setup +0.381 ns and hold +0.057
ns, 61.5 mW; top setup +0.111 ns and hold +0.086 ns, 282.1 mW. The routed
databases of both levels (``final.odb``) have the same MD5 sums as those of
engine-signoff-7, top-signoff-11 and clean-signoff-4. Compared record by
record with clean-signoff-4's, the GDS files of both levels differ only in the
dates of the library and structure headers (BGNLIB and BGNSTR records).

The project's own checks in the same ``make signoff``:

==============================  ===================================================================
Check                           Outcome
==============================  ===================================================================
scan flush, engine              6 chains (990 and 991 flip-flops) pass
scan flush, top                 31 chains pass, with the four routed engines
bus registers                   2 cycles each way on every bit of all four engines; 736 of 736 bus
                                registers serve one engine; 8 of 8 bus table rows match; fails with
                                a station bypassed, a shared station and a wrong table row
flat timing                     functional setup +0.009 ns (slow), shift +0.504 ns; hold +0.054 ns
                                (fast, both modes); fails with a tighter clock and a missing SPEF
idle power                      2.85% of workload power (limit 15%); fails with the engines' root
                                clock gates held open
floorplan check                 clean at floorplan, place and final on both levels; engine 53.0%,
                                top 50.9% at the start
views                           built; 170 engine port delays agree with the engine's sign-off
                                budgets
views check                     flat setup and hold from the views equal flat timing's within 1 ps;
                                fails with an engine SPEF missing
==============================  ===================================================================

Antenna probe
-------------

Run antenna-probe-3: the kit's antenna deck with its diode credit removed, run
by KLayout on this build's top GDS in 22 min, marks 32 markers on 8 gate
polygons. Each marker, with its polygon and ratios, equals one of the 32 that
antenna-probe-2 marked on clean-signoff-4's GDS.

Open
----

The top's starting utilization stays at 50.9% against 52% (signoff/pending).
The weaknesses listed in the README stand unchanged.
