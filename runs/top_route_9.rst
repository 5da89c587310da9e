Top rebuilt on the flow of c9404d6: global route, and a detailed route that stalls
===================================================================================

``top-grt-9`` is the top built from scan to global route with the flow of
commit ``c9404d6`` (``make build/wcc/final.gds``, the engine's files of
engine-signoff-5 held with make's ``-o``, top on 8 threads). It carries four
changes from top-grt-8, each aimed at a finding of top-signoff-3 or
own-checks-2 (doc/flow.rst):

- rows beside an SRAM give up its 20 um halo, so that the Metal1 followpin
  rails end 20 um short of the SRAMs (304 M1.b markers in top-signoff-3); the
  floorplan stage trimmed 412 rows, and no Metal1 rail of the grid comes within
  1 um of an SRAM (read from pdn.odb);
- a flow-only bound on the route from the reset synchronizer and ``rst_n`` to
  engine 0's ``rst_n`` pin (flat shift-mode setup -1.079 ns);
- slew and capacitance repair, then sizing for a 0.15 ns margin, after the last
  full global route (the ``resize`` step);
- a hold margin of 0.1 ns at the top (flat hold -12 and -6 ps).

Placement and global route
--------------------------

======================================  ================  ================
Figure (flow's estimate, kit Liberty)   top-grt-8         top-grt-9
======================================  ================  ================
placed setup                            not recorded      -0.116 ns
route to engine 0's ``rst_n`` (bound    not bound         2.471 ns
2.506 ns at placement)
global route, first repair round start  -13.298 ns        -0.809 ns
after the last full route               -0.869 ns         -0.383 ns
after the ``resize`` step               -0.184 ns         -0.176 ns (5
                                                          endpoints, blend
                                                          lane products)
hold at the end of global route         -0.002 ns         +0.054 ns
slew misses at the end                  13                0
capacitance misses at the end           7                 0
overflow                                0                 0
======================================  ================  ================

The ``resize`` step of top-grt-9 inserted 5 buffers on 6 nets and resized 5
cells for slew and capacitance, then resized 112 cells for setup. The fanout
list at the end of global route counts the antenna diodes as loads (up to 26
on one net); sign-off's fanout check passed on the same kind of nets in
top-signoff-3.

Detailed route
--------------

The first detailed route of top-grt-9 ends with 0 violations after 7
iterations. Its antenna check then finds 79 nets (86 pins), and the first
antenna round puts 126 diodes on them. The detailed route after that round
starts from 3,245 violations and stalls: 144 violations from iteration 5 to 10,
9 left at iteration 62, on TopMetal1 spacing and shorts and on Metal4 and
Metal5 shorts, with iterations of up to 6 minutes on single tiles. A second
build with the round's repair set to one iteration and diodes only (commit
``31ff911``) followed the same course (3,249, 1,031, 1,059, 212, 166, then 144
from iteration 5) and was stopped. The router writes its violation report
only at the end of a run, and neither run reached it, so the tiles were not
located; both runs were stopped.

The same global route, routed on 6 threads in a separate session with a
report at every iteration, also ends its first detailed route with 0
violations in 7 iterations; the stall follows the antenna round.

Clean build
-----------

``make -k JOBS=6 signoff`` on a clean clone of commit ``5a1a961`` built the
engine from synthesis to GDS and signed it off: setup +0.191 ns, hold
+0.088 ns, 61.24 mW, 40,043 cells at synthesis, SIGNOFF OPEN on rtl, the
figures of engine-signoff-5 to the last digit. Its top reached the same
detailed route stall, and the run was stopped there, so ``make signoff`` has
not yet run to its end.
