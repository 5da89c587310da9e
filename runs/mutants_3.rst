Mutant draws after the reset and rounding repairs
=================================================

The RTL changes of runs/table_reset_1.rst and runs/rounding_1.rst moved the
mutant draws of both levels. The figures are from ``.ci/run`` on a clean clone
of commit ``9dddfd6`` (``make bench-top`` and ``make bench-engine``, which run
``signoff run --only lock,design,bench,coverage,mutants`` on each level).

================================  ==============  ==============
Figure                            Engine          Top
================================  ==============  ==============
Lines                             100% (671)      1,513 of 1,532
Branches                          100% (229)      598 of 608
All modules, caught of 30         28              29
Control logic, caught of 20       19              17
================================  ==============  ==============

The survivors are the ones that runs/mutants_1.rst and runs/mutants_2.rst give
reasons for, under new numbers, and one new survivor of the top:

=========================  ====================================  ================================================
Survivor                   Mutation                              Status
=========================  ====================================  ================================================
engine 2                   ``pass_owns == 2'b00`` stuck at 1     as engine 2 before
engine 11                  table SRAM ``~we`` stuck at 0         as engine 12 before
engine 90                  ``if (start)`` stuck at 1 in          as engine 90 before
                           ``wcc_phase``
top 2                      ``busy`` at TERM_FINAL inverted       as top 2 before
top 21                     ``test_mode`` stuck at 0 in the       new, killed by ``first_tile`` (commit
                           stream ports' reset bypass            ``d8375dd``): with ``test_mode`` high
                                                                 ``s_axis_tready`` must rise one edge after
                                                                 ``rst_n``, and the mutant holds it low for two
top 92                     ``if (start)`` inverted in engine     as top 91 before
                           2's ``wcc_phase``
top 107                    ``engine_hold`` never reset           as top 106 before
top 109                    ``load_open`` term stuck at 1         as top 108 before
=========================  ====================================  ================================================

Engine 101 of the old draw (the engine's release one edge early) is gone: the
synchronous reset chain has no such mutant, and the engine's own bench kills
the new ``ret_free`` survivor (mutant 30) by a reset timed to a free pulse
(runs/table_reset_1.rst). Top 21 of the old draw was engine 101 seen from the
top; its new number belongs to the stream ports' bypass above. Mutant 21
survived the draw of commit ``b67a480``; the run at ``9dddfd6`` catches it.
