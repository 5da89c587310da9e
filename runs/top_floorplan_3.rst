Top floorplan at the outline goal
=================================

The block outline of top-signoff-8 was 6,480 x 1,620 um (10,497,600 um2),
against the goal of at most 10,440,000 um2, and its top region started at
49.2% against 52%. The goal allows a block at most 6,444.4 um long, and the top
region at 6,444 um is 1,602.1 um wide, of which the two flat SRAM columns take
1,569.0 um. Every floorplan below has that outline. Each was built from the
scan database of top-grt-10's netlist on engine-signoff-5's views, through
placement, the tree and the three global-route sessions, and judged against
top-grt-10 at the same point.

==========  ============================================  ======  ==========================================
Run         Floorplan                                     Start   Result
==========  ============================================  ======  ==========================================
top-grt-11  column gaps of 20 um and 13 um (to engine     52.0%   no converged global route: 1 overflow
            0), 30 um keep-out between the inner SRAMs            left after 50 extra iterations, in the
            and the band                                          13 um corner between the east column and
                                                                  engine 0 (capacity 1); the detours
                                                                  lengthened the route by 12%
top-grt-12  column gap 28.2 um, 4.8 um to engine 0,       52.2%   converged after 49 extra iterations with
            30 um keep-out to the band                            15% more route (demand 473,880 against
                                                                  411,925); the first repair round stopped
                                                                  on GRT-0229 at -8.1 ns
top-grt-13  as top-grt-12, 20 um keep-outs                50.7%   converged, no overflow; after repair
                                                                  setup -0.076 ns, hold +0.090 ns
top-grt-14  as top-grt-12, 20 um to the band and 30 um    52.2%   detailed placement failed (DPL-0036):
            behind the inner SRAMs                                10 um of rows per pin channel can't hold
                                                                  the edge SRAMs' captures and drivers
==========  ============================================  ======  ==========================================

top-grt-11's congestion report::

    violation type: Horizontal congestion
        srcs: net:u_blend.capture\[0\]\[43\] net:clknet_6_29_0_blend_clk
        comment: capacity:1 usage:2 overflow:1
        bbox = (1605.6000, 1137.6000) - (1612.8000, 1144.8000) on Layer -

The gap of 13 um between the east column and engine 0 left global-route cells
with almost no horizontal capacity at the band's edge. Putting the east column
4.8 um from engine 0 removed that corner, and the space went to the gap
between the columns. The other two runs at 52% cut rows from the band (30 um
keep-out in front of the inner SRAMs) or from the pin channels. The band then
held the same logic in less room and its route grew by 15%, while the pin
channels can't hold their cells in less than their 20 um. top-grt-13 is the
chosen floorplan, and 50.7% stands in signoff/pending.

=====================  ==========  ==========  ==========  ==========
Figure                 top-grt-10  top-grt-11  top-grt-12  top-grt-13
=====================  ==========  ==========  ==========  ==========
block length (um)      6,480       6,444       6,444       6,444
starting utilization   49.2%       52.0%       52.2%       50.7%
placed setup (ns)      -0.072      -0.090      not read    -0.077
route demand           407,625     470,519     473,880     411,925
overflow               0           1           0           0
setup after repair     -0.141                              -0.076
hold after repair      +0.050                              +0.090
=====================  ==========  ==========  ==========  ==========

The route demand is global route's first session. top-grt-12's placed setup
was not read before its build folder was reused. The new synthesis (every register
kept) starts at 50.9% in this floorplan.
