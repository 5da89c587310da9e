Top rebuilt on the engine-signoff-4 views
=========================================

``top-grt-7`` is the top built from scan insertion to global route with the
flow of commit ``7bdb889`` (twelve threads at global route), on the views of
``engine-signoff-4``. It carries the changes that ``top-signoff-1`` led to.

Clock tree and hold
-------------------

The blend gate's net (9 loads) and the fabric clock's root net (16) were split
behind two ``sg13g2_buf_8`` each. The subtree pads took the four top subtrees'
mean register arrivals from 1.763, 1.446, 1.481 and 2.028 ns to 1.891, 1.865,
1.900 and 1.939 ns (slow corner, estimated wires), and four shared delay stages
then brought the top's registers to 2.978 ns against 3.017 ns for the engines'.

The first build of this top left hold at -0.308 ns in the flow mode, on six
scan inputs wired straight to a first flip-flop. With the shift budget of
12 ns at the 8.51 ns core period those paths failed setup, so hold repair put
no delay cell on them. With the bus budget of 4.3 ns in the flow mode, hold
repair ended at +0.051 ns.

Global route
------------

=============================  ==========  ============  ==========
Step                           WNS (ns)    Overflow      Note
=============================  ==========  ============  ==========
first route                    -13.359     0             before repair
after round 1                  -0.240                    39 cells moved off blocks
after the full route           -10.640     0             28 nets over slew again
after round 2                  -0.110                    5 cells moved off blocks
after the full route and       -7.312      0             396 antenna violations,
antenna repair                                           then 0
=============================  ==========  ============  ==========

A second setup repair with the test controls held high, as the engine has it,
took the top from -0.240 to -1.142 ns in the first attempt and then broke the
router's edge usage (GRT-0228). The top's test paths met without it in
``top-signoff-1``, so the top leaves it out.

The antenna repair comes after the last timing repair. Its diodes and jumpers
loaded the write-data net of bit 14, which one ``sg13g2_buf_4`` drives to the
write gates of eight SRAMs (873 fF): the input slew at the write mux of SRAMs
0 and 2 reads 19.9 ns, and the path to their ``A_DIN[14]`` misses by 7.3 ns.
Without that net the worst path is -0.339 ns (blend lane 1). Hold at the end
of global route read -0.069 ns (functional mode, estimated). A repair round
after the antenna repair, followed by another antenna check, is the next
change. It was not made at this commit, so that this top rebuilds from its
own scripts.

Detailed route and sign-off
---------------------------

The detailed route ended with 0 violations after its antenna rounds, and the
top streamed to GDS (runs/wcc_final.png). ``top-signoff-2`` is
``signoff run signoff/wcc.toml --only
slack,electrical,clocks,antenna,crossings,structure -j 10`` on it, so it is no
sign-off; drc, lvs, rtl, mutants, gatesim and the rest did not run.

==========  ======  =====================================================================
Check       Result  Figure
==========  ======  =====================================================================
slack       open    setup -1.131 ns on 34 endpoints (quad_sel to the coefficient unit's
                    operand, the blend lanes' row differences); hold +0.017 ns
electrical  open    114 slew and 38 capacitance misses at the slow corner (a wire buffer
                    at 599.6 fF against 300, a read capture at 518.1 fF); fanout clean;
                    236 ports without a port buffer
clocks      pass    port skew 0.114 ns on clk at the slow corner (0.593 before), 0.234 ns
                    worst; clock slew 112 ps; the pending row of top-signoff-1 was removed
antenna     open    1 net at ratio 245.8 against 200
crossings   pass
structure   pass
==========  ======  =====================================================================
