clean-signoff-9: both levels from an empty build folder
=======================================================

``make -j2 signoff JOBS=8`` in a clean clone of commit ``30b295a``, with the
lock beside it, an empty ``HOME``, a bare environment and an empty build
folder, started at 00:04 on 2026-12-28. At 00:32, during the engine's route
stage, the clone was brought forward to commit ``39b7f71``. The commits in
between change the top bench, its generated cases, the case generator and
documents, none of which is an input of a flow stage, so every stage and both
sign-off runs used the files of ``39b7f71``. The make ran to its end at 04:11,
after 4 h 7 min, with exit status 0.

Every stage of both levels ran, from synthesis on. Stage times of the longest
stages: engine route 2,285 s, change stage 1,487 s and 68 s; top route
1,644 s, change stage 702 s and 360 s.

Results
-------

Both levels gave SIGNOFF PASS with ``record`` judged against the rows of
runs/signoff.csv, which clean-signoff-8 renewed, and passing:

- ``SIGNOFF PASS wcc_engine: 31 passed; not applicable: rebuilt, levels,
  faults``
- ``SIGNOFF PASS wcc: 32 passed; not applicable: rebuilt, faults``

Every recorded figure of both reports equals clean-signoff-8's to the six
digits of the record: engine setup +0.330154 ns, hold +0.091382 ns, 60.57 mW,
39,442 synthesis cells; top setup +0.376508 ns, hold +0.11315 ns, 277.4 mW,
24,332 synthesis cells, wire length 2,991,075 um.

The top's gate-level runs passed 24 of 24 and ran the ``core_reset`` step of
runs/band_tags_1.rst on the synthesis and the routed netlist, from three
random starts and from all ones::

  SUMMARY test=core_reset case resume: beats in 3072, out 1728 of 1728,
  tiles 3, mismatches 0, protocol errors 0, errors 0, AHB accesses 2834,
  cycles 622704

Own checks
----------

Every own check of the target passed with clean-signoff-8's figures, and each
that has runs on bad inputs failed them, as it must:

========================================  ==========================================
Check                                     Result
========================================  ==========================================
engine scan flush, routed                 6 chains, 5,951 flip-flops, pass
clear paths, slow corner                  hold +3.447 ns, setup +0.723 ns
clear paths, fast corner                  hold +1.159 ns, setup +5.385 ns
dispatcher equivalence                    666 of 666 proved
bus register count                        736 of 736 bus registers serve one engine
flat timing, functional, slow             setup +0.136 ns
flat timing, shift, slow                  setup +1.103 ns
flat timing, fast                         hold +0.068 ns in both modes
idle power                                2.89% of the workload
check-levels, engine                      53.2%, 59.8%, 63.9%, clean
check-levels, top                         51.1%, 58.0%, 67.2%, clean
views and views check                     pass
top scan flush, routed                    31 chains, 29,717 flip-flops, pass
margins                                   MARGINS PASS, 1.829 ns and 74.9% at worst
========================================  ==========================================

Two builds of the same flow, clean-signoff-8 in a kept folder and this one
from an empty folder, therefore gave the same figures. The top region still
starts at 51.1% against 52% (signoff/pending).
