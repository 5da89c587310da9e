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

Trial: the route stage without its antenna rounds (top-signoff-4)
------------------------------------------------------------------

The same global route, routed in a separate checkout with
``ROUTE_ANTENNA_ROUNDS=0`` on 8 threads (route stage of commit ``6daf238``:
first detailed route only, 0 violations after 7 iterations, 79 antenna nets
left), finished, streamed to GDS and signed off in full
(``signoff run signoff/wcc.toml -j 10``, not recorded, since the route stage
was not the flow's own). Flat timing ran on its netlists and SPEF.

==============  ======  ==================================================================
Check           Result  Figure (top-signoff-3 in brackets)
==============  ======  ==================================================================
drc             open    1 TM1.b (TopMetal1 space) marker, between VSS and a read capture
                        net at (1016.71, 1205.19) um; no M1.b marker [304 M1.b]
routing         fail    the router's own check finds the same TopMetal1 spacing [0]
slack           open    setup -0.193 ns on 5 endpoints, the register file's command
                        address to the AHB answer register [-0.225 ns, 6]; hold
                        +0.088 ns [+0.016 ns]
electrical      open    43 slew misses (worst 3.32 ns on the forward bus's input logic)
                        and 32 capacitance misses (worst 447 fF) at the slow corner, none
                        at the SRAM inputs at typical [132 slew, 30 capacitance, 2 SRAM
                        inputs]
antenna         open    79 nets, as the route stage ran no antenna round [6]
record          fail    wire length 2.968e6 um against the recorded 3.268e6 um of
                        top-signoff-3: the run compares itself with the recorded one
levels          open    the engine's run is OPEN on rtl
others          pass    design, size, placement, bench, grid, structure, parasitics,
                        corners, equiv, crossings, macros, coverage (99.0% lines, 98.5%
                        branches), clocks, constrained, exceptions, sdc, gatesim, power
                        (279.5 mW), ir (0.072%), mutants (93.3%), lvs, rtl
==============  ======  ==================================================================

Flat timing on the trial's netlists: functional setup -0.316 ns (12
endpoints) [-0.395 ns], shift-mode setup +0.600 ns, met [-1.079 ns on the
reset bound], hold -0.014 ns (functional) and -0.002 ns (shift) at the fast
corner [-0.012, -0.006]. The reset route to engine 0 is now within the bound,
and the hold margin of 0.1 ns did not remove the flat hold misses.

The capacitance misses sit on nets that the flow's estimate kept under the
limit at the end of global route (for example ``u_blend.s1_pixel[18]``,
367.8 fF at the typical corner after extraction): the extracted wires of these
long write-data nets read more than the estimate.
