Release 1.1: clean builds of the margin work
============================================

Release 1.1 is to carry the dispatcher's select copies (runs/dispatch_select_1.rst)
and the hand-off margins of doc/flow.rst (sections Global routing, Change
stage on the routed database, Slew and capacitance margins and Slack margins)
to a signed-off build. It is not made yet: the release build clean-release-4
(last section) signed the engine off under the release bars, and its top was
still being routed when this record was written.

Each build cloned the commit into an empty folder with the lock copied beside
it, so that ``lock`` is judged, and ran ``make -j2 signoff`` with an empty
build folder in a shell with an empty environment apart from ``PATH``,
``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and a new ``HOME``.

============  =====  ===================================================================
Commit        JOBS   Outcome
============  =====  ===================================================================
``5fc7fa7``   6      stopped by hand in the engine's route stage: the CI run of the same
                     RTL found that Icarus refuses the dispatcher's table state from a
                     conditional expression, so the four-state run did not compile
``63ed08e``   6      stopped by hand in the engine's route stage, to take in the wider
                     spacing of tile SRAM A's read data (trial engine-ndr-1)
``e61dfaa``   6      stopped by hand in the engine's change stage: sign-off of trial
                     engine-ndr-1, whose routes this build repeated, failed placement,
                     DRC and LVS on nine upsized read captures that overlapped their
                     neighbours
``bcf884b``   8      clean-release-2: the engine SIGNOFF PASS; the top stopped in global
                     routing (GRT-0232); ``make`` ended after 81 min
============  =====  ===================================================================

Engine
------

``SIGNOFF PASS wcc_engine: 31 passed; not applicable: rebuilt, levels,
faults``, with ``lock`` judged and passing. The change stage resized 16
drivers and legalized the resized read captures (16 cells, one moved 98.6 um),
and routed 188 nets again. Its database equals that of engine-ndr-2, the
change stage of the same commit run on engine-ndr-1's routes.

============================================  ===================  ===================
Figure, slow corner unless stated             Release 1.0          clean-release-2
============================================  ===================  ===================
setup (sign-off, both modes)                  +0.381 ns            +0.392 ns
hold (sign-off, fast)                         +0.057 ns            +0.027 ns
workload power (typical)                      61.5 mW              61.6 mW
static IR drop                                0.097%               0.105%
worst transition at any pin                   1.790 ns             1.724 ns
worst load against the driver's limit         96.9% (SRAM A read   80.4% (read capture
                                              output, 62.0 fF)     ``tile_word[0][52]``,
                                                                   241.1 of 300 fF)
worst SRAM read output                        62.0 of 64 fF        41.9 of 64 fF
mutants, engine draw, both benches            26 of 30 (top's      28 of 30
                                              bench only)
lines, branches                               98.8%, 97.8%         100%, 100%
============================================  ===================  ===================

The load margin is missed by 0.4 points. The change stage measures each
driver before it changes anything; legalizing the upsized captures moved
them, the nets around them were routed again, and ``tile_word[0][52]``, which
the stage's own measure had below 75%, ended at 80.4%. Hold dropped by 30 ps; it is still met
in sign-off, and the engine has no hand-off hold margin of its own.

Top
---

The top was synthesized, placed and clock-tree built, and stopped in the first
session of global routing. The first full route needed 43 extra iterations to
clear its overflow and ended at 4,226,256 um, 7% longer than trial top-grt-15's
3,934,785 um. The first repair round then started at -89.2 ns, from nets that
the route had taken a long way round, inserted 295 buffers in 217 nets and
resized 113 cells, and the full route after it failed::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion was vertical, over blend SRAM 6 at the south edge of the top
region (x = 1,066, y = 79 um). Routes cross the SRAMs there on Metal5 and
TopMetal1 only, and TopMetal1 gives one track a gcell, the same kind of spot
that the top's layer adjustments already answer over the north SRAMs. Trial top-grt-15 had run the same top flow on the same RTL
logic (before the dispatcher's table state was rewritten for Icarus) and
release 1.0's engine views, and ended at -0.088 ns with no overflow. The top
region starts at 51.1% with the twelve new flip-flops (50.9% in release 1.0).
The placed netlists of this build pass the bus register count (736 of 736 bus
registers serve one engine, 8 of 8 table rows). Sign-off's equivalence needs a
routed top and did not run.

Not done for release 1.1: the routed top, its sign-off and change stage, flat
timing, idle power, the views and their read check, the scan flush of the top,
the margins of the top and the flat netlist, ``signoff run --release`` on
either level, and the bus plan's layer figures on a new build. The next step
is to find which nets cross blend SRAM 6 in this placement and why the first
route took them there (the congestion map of the first route), and to fix that
cause before another clean build.

Cause of the top's congestion, and the fixes after clean-release-2
-------------------------------------------------------------------

The flow is deterministic, so the head's flow rebuilt clean-release-2's engine
and top on another machine: the top's first repair round again started at
-89.239 ns and the full route after it failed with GRT-0232. Its worst path at
the end of the first route ran from ``u_blend.sram_source[3]`` through
fanout buffers to ``u_blend.g_sram[3].u_sram.wdata[59]``'s write data
multiplexer, whose output net to SRAM 3's ``A_DIN[59]`` carried 1.1 pF (a
25.4 ns ramp). That multiplexer stood at (1,549, 1,391) um, in the pin channel
between inner SRAM 3 and edge SRAM 2, while SRAM 3's pins face the band at
y = 1,164 um: its net had to cross SRAM 3, where a vertical route has
TopMetal1 only, and the router took it round the column. Counted on the
placed and clock-tree-built database, the pin channels held 13, 28, 6 and 7
cells (north-west, north-east, south-west, south-east) whose nets reach the
inner SRAM behind them and not the edge SRAM in front; the 28 in the
north-east channel were SRAM 3's write data multiplexers. The first repair
round buffered those detours, and the full route after it overflowed over
blend SRAM 6.

Fix at the cause (commit ``0082c3a``, doc/floorplan.rst): the cell that alone
drives an SRAM input (76 per SRAM: 64 write data multiplexers, the address,
write and enable registers and the read enable inverter) is fixed beside its
pin before global placement, as the read captures are, and released after it.
A first form kept the drivers fixed to the end (trial top-grt-16): its global
route converged (first route 16 extra iterations and 3,879,057 um, against 43
and 4,226,256 um; first repair round from -1.200 ns) but ended on DPL-0033,
since the route stage's repair upsized fixed read captures in place beside
fixed drivers and legalization could move neither. With the drivers released
after global placement (trial top-grt-17), no pin channel holds a cell of the
inner SRAM, and the global route converged: first route 3,867,559 um, repair
rounds from -1.465, -0.303 and -0.288 ns, 3,892,312 um at the end, setup
-0.062 ns and hold +0.017 ns estimated, no overflow (top-grt-15: -0.088 ns,
+0.052 ns).

The engine's load margin: ``tile_word[0][52]``'s capture, which the change
stage had left at 73.7% of its limit, read 80.4% after it, with neither its cell
nor its loads changed: its wire capacitance rose from 213.7 to 231.4 fF when
the nets of its upsized neighbours, legalized up to 98.6 um away, were routed
again beside it. The change stage now runs a second pass on the first pass's
own routes and extraction (commit ``0082c3a``, doc/flow.rst). Run by hand on
clean-release-2's first pass (trial engine-eco-2, the head's first pass being
the same code), it upsized that capture and two others that had crossed 75%
and routed 16 nets again, with no antenna net left. The engine signed off on
it in the development build (engine-signoff-8):
``SIGNOFF PASS wcc_engine: 31 passed``, setup +0.392 ns, hold +0.027 ns,
61.596 mW; ``make margins``' engine rows (scripts/margins.py, engine level
only) read 1.738 ns of transition at worst and 74.6% of a driver's limit
(``tile_word[0][47]``, 223.9 of 300 fF), both inside the hand-off margins.

The top of the development build (commit ``0082c3a``'s top flow on that
engine's views) then stopped in the route stage. The first detailed route
ended with no violation and 3,063,162 um of wire, the first antenna round put
592 diodes on 233 nets, and the detailed route after it stopped::

    [ERROR DRT-0218] Guide is not connected to design for net net8790
    [ERROR DRT-0218] Guide is not connected to design for net net12932

Both are write data nets shared by blend SRAMs of both columns or halves
(``net12932`` feeds ``wdata[34]``'s multiplexers of SRAMs 0, 2 and 3 from a
``load_slew`` buffer that the global route's last step added). In the global
route's database, ``net12932``'s guide at SRAM 0's multiplexer (468.4,
1,393.2 um) is a single Metal1 box that joins no other guide of the net; the
database of the session before that step gave the net 30 guides, the step's
incremental route left it 23. The first detailed route joined that pin all the
same; the antenna round, which keeps every net's guides and adds Metal1 and
Metal2 boxes from each diode to the nearest pin of its net, gave the router
guides that it refused. Before the sizing step the net's guides ran along the
north-west pin channel on Metal3 to Metal5 from x = 468 to x = 1,281 um; the
step's incremental route, which routes again the nets of the cells it resized
and legalized, left them out. The sizing step is left out of the top's global
route since commit ``d139ce2`` (doc/flow.rst, section Global routing): it had
moved the estimated setup from -0.069 to -0.062 ns on this build, and the
change stage repairs slew and capacitance against the extracted wires.

``.ci/run`` passed on a clean clone of ``0082c3a`` in 24 min, beside the
development build.

On the same build, the top's global route database of the session before the
sizing step (which equals what the global route of commit ``d139ce2`` writes,
as that session is now its last) was routed again by the route stage (trial
top-route-18). The first detailed route ended with no violation, the first
antenna round put 148 diodes on 79 nets, and its detailed route passed the
guide check and ended with 0 violations after 14 iterations. The second
round put 10 diodes on 5 nets and the third 3 diodes on 2 nets; the stage
ended with 0 router violations and one net over the antenna ratio. The change stage's first pass (commit ``d872756``) read -20.143 ns
in the flow's mode before its changes (the flow's mode times the functional
and scan ports together), slews up to 2.39 ns against its 1.88 ns on the
write data nets of the blend SRAMs, one load at 0.38 of 0.30 pF and 20 drivers
above 75% of their limit. It upsized 19 drivers, added 3 buffers, 40 delay
cells before output buffers and 15 after input buffers, and then stopped:
legalization of the 77 new and changed cells found no place for
``u_stream_in.out_data[27]`` within its reach (DPL-0036). The stage had
upsized that register (``sg13g2_sdfrbpq_1`` to ``_2``, as four of its
neighbours in the input stream's output register), and with every unchanged
cell locked no free span within 5 rows and 208 sites held the wider cell. A
wider reach, or unchanged neighbours free to move a little, is the next thing
to try there. The change stage, the finish stage and the top's sign-off, own
checks and margins have not run on this flow; those are the next steps before
another clean build.

The top's change stage after top-route-18
------------------------------------------

Legalization. In the top's left column, beside the input stream's output
register, the widest free span in the eleven rows within reach of
``u_stream_in.out_data[27]`` was 14.4 um, and the upsized register
(``sg13g2_sdfrbpq_2``) is 17.28 um wide. Where legalization with every
unchanged cell locked fails, the stage now frees the unchanged cells within
20 um across and 8 um up or down of a changed cell and legalizes again
(commit ``30aaf4d``): 2,034 cells were freed, and all were placed.

A stalled route. The stage then stopped twice in its own detailed route, each
time in one tile of the router's guide-tile pass that ran for over half an hour
at one thread, after 225, 77 and 92 violations (Metal4 shorts most of them);
both runs were stopped by hand (trial top-eco-3). The antenna check after the
stage's first detailed route had found six nets over the ratio, and the stage
had routed all six again above Metal2 over the span of their pins. The
database of the stage saved just before that reroute and routed on its own
reached the same 92 violations by layer and entered the same pass, where it
was stopped. The six nets were:

- four new nets of the stage: each scan input's delay cell had taken the port
  buffer's 1,600 um wire from the west edge to engine 0, which used to end at
  the engine's pin and the diode beside it, so the wire now ended at the delay
  cell's gate with no diode. Each such delay cell now gets a diode beside it
  on that wire (commit ``8e2ecc3``), and the four nets were no longer over the
  ratio;
- ``net4484``, which ties blend SRAM 3's ``A_BIST_BM[3]``. Its tie cell stood
  at (877.4, 1,375.9) um, in the pin channel north of the SRAM, while the pin is
  on the SRAM's south edge at y = 1,164 um, so the net crossed the SRAM; it was
  the one antenna net that the route stage left (221 against 200 on Metal2 at
  the pin, with three diodes on it). The stage now moves a tie whose net is
  over the ratio beside its loads, for an SRAM pin to the first row outside
  the SRAM's 20 um halo (commit ``6bf9260``; a first form, 3 um outside the
  SRAM, found no row in reach);
- two write data nets of the blend SRAMs, ``u_blend.column_pair[27]`` (over
  the ratio on Metal3 and Metal4) and ``net8737`` (Metal4). With the other
  four cured, these two alone stalled the same pass again, after the same
  212, 171, 197, 106 and 92 violations (trial top-eco-6). Rerouting above
  Metal2 suits a net over the ratio on a low metal; these already climb. Since
  commit ``2f88405`` only nets over the ratio on Metal1 to Metal3
  alone are routed again above Metal2, and the rest go to the diode rounds. A
  form between, which took only Metal1 and Metal2 (commit ``6bf9260``), left the
  engine's ``net5451`` (Metal3, at tile SRAM A's ``A_BM[42]``) to the diode
  rounds, which left it at 231 against 200 in clean-release-3.

A guide box around a whole SRAM or engine, which the above-Metal2 reroute gave
a pin on a macro, is now the pin's own box (commit ``d6db563``); it was not the
cause of the stall. The second pass then stopped on an instance name that the
first pass had used (``odb::dbInst_create`` returned NULL for a diode), and
names its own since commit ``3c0d649``.

Trial top-eco-4 (commit ``6bf9260``'s first pass and ``3c0d649``'s second, on
top-route-18's routes): the first pass moved the tie to (866.3, 1,139.0) um,
legalized 450 new, resized or moved cells, routed 752 nets again to 0
violations, found two nets over the antenna ratio, put 4 and then 1 diode on
them, and ended with no antenna net. The second pass upsized one read capture,
added one output and one input delay cell with its diode, routed 12 nets again
and ended with no antenna net. On the finished top and the development
engine (engine-signoff-8's):

- ``make dispatch-equiv`` passed (666 of 666 compare points) and failed on a
  wrong select copy; ``make bus-registers`` passed on the routed netlists (2
  cycles each way on every bus of all four engines, 736 of 736 bus registers
  serve one engine, 8 of 8 table rows) and failed on its three bad inputs;
- flat timing: setup -0.248 ns in the functional mode at the slow corner (6
  endpoints), +0.782 ns in shift mode; hold +0.015 ns at the fast corner in
  both modes. The setup path is ``u_regs.cmd_addr[0]`` to ``ack_rdata[4]``,
  a register read whose cells the stage had not touched: an
  ``sg13g2_a221oi_1`` drives 79 fF at a 1.58 ns ramp, and an
  ``sg13g2_o21ai_1`` 77 fF at 1.19 ns. The hold path is inside engine 0
  (``pass_wdata[18]`` into tile SRAM A), which the engine's own sign-off had
  at +0.027 ns;
- a sign-off run of the top (stopped before its DRC and LVS ended) read setup
  -0.142 ns at the slow corner on the same path (2 endpoints). Its typical
  corner was not valid: the engine's typical view of the development build had
  been written by hand from the placed engine, without the clock tree, and gave
  the engine's clock pin 18.9 pF.

Setup and hold in the change stage
----------------------------------

The route stage repairs setup to 0.1 ns against the global route's estimate
(top-grt-17 ended at -0.062 ns estimated), and no stage after it repaired
timing on the extracted wires. Since commit ``7f1ad2d`` the change stage's
first pass sizes cells for setup to ``eco_setup_margin`` (0.25 ns, top only)
and repairs hold to ``eco_hold_margin`` (0.08 ns, both levels), in the
functional mode at the slow and fast corners, on the extracted wires
(doc/flow.rst, section Change stage on the routed database). The trials ran
the stage by hand in scratch folders, on top-route-18's routes with
engine-signoff-8's engine views, and on engine-signoff-8's routes:

- top-eco-5: 25 cells sized (-0.248 to +0.190 ns in the stage's view), 11
  hold cells; flat setup +0.060 ns, its worst path from ``m_axis_tready``
  through a hold delay cell to ``u_blend.fifo_count[3]``, which the top's own
  view had at +0.583 ns. The stream inputs' budgets count from the mean clock
  arrival, and flat timing takes that over the engines' registers too. The
  setup step now times those inputs 0.55 ns later (commit ``2f88405``). In
  this trial the second pass's ``repair_timing`` crashed (signal 11 in the
  global router's callback), first on a pin swap and then on a sizing; both
  timing steps now run in the first pass only, and without pin swaps;
- top-eco-6: the stall of top-eco-3 again, on the two write data nets (above);
- engine-eco-3: 12 hold cells (-0.003 to +0.080 ns in the stage's view), no
  antenna net left;
- top-eco-7 (commit ``2f88405``): 30 cells sized (-0.248 to +0.190 ns), 11
  hold cells, 541 cells new, resized or moved and 952 nets routed again; the
  two write data nets went to the diode rounds (4 diodes, then 1) and no
  antenna net was left; the second pass upsized one driver and routed 9 nets
  again. Commit ``9762a8b``'s span rule sends the same two nets to the diode
  rounds (their pins span 86,300 and 133,000 um2), and commit ``cb5c0ac``'s
  clock tree lock came after this trial; neither has been run on the top.

Flat timing (``scripts/flat_timing.py``) on those databases:

===========================================  ============  ============  ============  ==================
Figure                                       top-eco-4     top-eco-7     top-eco-7     hand-off margin
                                             (engine-      (engine-      and engine-
                                             signoff-8)    signoff-8)    eco-3
===========================================  ============  ============  ============  ==================
setup, functional, slow                      -0.248 ns     +0.193 ns     +0.193 ns     at least +0.10 ns
setup, shift, slow                           +0.782 ns     +0.781 ns     +0.774 ns     at least +0.10 ns
hold, both modes, fast                       +0.015 ns     +0.015 ns     +0.063 ns     at least +0.05 ns
===========================================  ============  ============  ============  ==================

The last column joins a top built on engine-signoff-8's views with
engine-eco-3's netlist, whose hold cells lie inside the engine; it is a
development figure, not a build. The worst functional setup path of
top-eco-7 is ``u_regs.cmd_addr[0]`` to ``ack_rdata[4]`` again (+0.193 ns),
and the worst hold path stays inside engine 0 at tile SRAM A's inputs.

clean-release-3
---------------

``make -j2 signoff JOBS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit
``3c0d649`` with the lock beside it, started at 22:09. The engine was built to
GDS and its views; its sign-off (with the release bars) failed
``antenna`` on one net: ``net5451 on Metal3 at u_tile_a.u_macro/A_BM[42]
(ratio 231.38, at most 200.00)``, which the change stage's antenna rule of
that commit had left to the diode rounds (above). Every other check that
finished passed (22 checks: ``lock`` judged and passing, slack, electrical,
clocks, placement, routing, LVS, equivalence, bench and coverage among them);
DRC, gate-level simulation, mutants, power and IR drop had not finished. The build was stopped by hand in the top's clock tree stage,
since the development build of the same flow had shown the top's setup below
zero (top-eco-4). No ``signoff run --release`` verdict of either level exists
for it.

The top of top-eco-7 in sign-off, and its margins
--------------------------------------------------

Trial top-eco-7's database was streamed to GDS and judged by the sign-off
command in its scratch folder, with engine-signoff-8's engine views (run
top-signoff-12): ``SIGNOFF FAIL wcc: 27 passed; failed: gatesim, size, equiv,
record; not applicable: lock``. Size, equivalence and gate-level simulation
had found no ``build/wcc/synth.v`` in that folder; run again with it
(``--only size,equiv,gatesim``) all three passed. ``record`` compares with
release 1.0's row of runs/signoff.csv and failed on the moved figures: setup
+0.303 ns (1.0: +0.111), wire length 3,066,757 um (2,990,300), 6,006 excepted
endpoints (5,968). DRC, LVS, antenna, frozen, electrical and slack passed:
setup +0.303 ns at the slow corner, hold +0.101 ns at the fast corner, clock
slew 148 ps against 150, 282.4 mW on the workload, IR drop 0.079%.

``scripts/margins.py`` on the same databases, with top-signoff-12's and
engine-signoff-8's reports (run margins-4, runs/margins_4.txt): worst
transition 1.725 ns at the top and 1.738 ns flat, worst load 74.3% at the top
(``fanout6242``, 222.8 of 300 fF) and 74.6% flat, both inside the hand-off
margins; setup margins met (flat +0.193 and +0.781 ns, sign-off +0.392 and
+0.303 ns); flat hold +0.015 ns, below +0.05 ns, since this engine has no hold
repair: ``MARGINS FAIL``.

=============================================  ================  ================
Hand-off margin, slow corner unless stated     Release 1.0       head's flow,
                                                                 trials (margins-4;
                                                                 hold with
                                                                 engine-eco-3)
=============================================  ================  ================
transition at any pin, top (at most 2.0 ns)    2.493 ns          1.725 ns
transition at any pin, flat                    2.493 ns          1.738 ns
load against the driver's limit, top           95.4%             74.3%
(at most 80%)
load, flat                                     96.9%             74.6%
flat setup, functional (at least +0.10 ns)     +0.009 ns         +0.193 ns
flat setup, shift                              +0.504 ns         +0.781 ns
flat hold, fast (at least +0.05 ns)            +0.054 ns         +0.063 ns
top sign-off setup (at least +0.10 ns)         +0.111 ns         +0.303 ns
engine sign-off setup                          +0.381 ns         +0.392 ns
=============================================  ================  ================

The engine's change stage on the head's flow
--------------------------------------------

engine-eco-3's database (hold repair in the first pass) was judged by the
sign-off command in its scratch folder (run engine-signoff-9, stopped before
its DRC ended): 16 checks passed and ``frozen`` failed on the clock tree, two
leaf buffers (``clkbuf_leaf_464_clk``, ``clkbuf_leaf_471_clk``) having moved
by one site. The second pass had legalized its upsized cells only with their
neighbours freed (118 cells), and the freed cells included those buffers.
Since commit ``cb5c0ac`` the freed cells exclude every cell that drives a
clock net. Run again with that fix (trial engine-eco-4), the second pass
upsized four read captures (``tile_word[0][47]``, ``[51]``, ``[52]``,
``[54]``), freed 115 cells, routed 77 nets again, found
``tile_word[0][46]`` over the antenna ratio and routed it again above Metal2,
and that detailed route stopped after 70, 35 and 35 violations with a C++
exception in the router::

    Error: eco.tcl, 774 vector::_M_fill_insert

It stopped the same way with the net's SRAM pin boxed by the whole SRAM as
before commit ``d6db563``, so that box is not the cause. The net is the
capture register's output, and its pins span 558 x 703 um; the top's two
write data nets whose reroute stalled span 289 x 299 and 509 x 261 um, while
the nets that the reroute had cured in engine-signoff-8 spanned at most
52 x 624 um (32,600 um2). Since commit ``9762a8b`` a net whose pins
span more than 50,000 um2 goes to the diode rounds instead (doc/flow.rst).
Run again so on engine-eco-3's first pass (trial engine-eco-5), the second
pass left ``tile_word[0][46]`` to the diode rounds, one diode cured it, and
the stage ended with no antenna net. Sign-off's antenna, frozen, electrical,
slack, placement and routing checks, run alone on that database, passed:
setup +0.392 ns at the slow corner and hold +0.093 ns at the fast corner
(engine-signoff-8: +0.392 and +0.027 ns). The engine's full sign-off on the
head's flow has not run.


Path families behind the worst, trial top-eco-8
-----------------------------------------------

Flat timing of trial top-eco-8 (functional mode, slow corner), read from the
300 worst endpoints of each path group that ``scripts/flat_timing.tcl`` now
writes (``setup_endpoints.rpt``), with the top's own families from
top-signoff-12's setup report on the same change stage (top-eco-7):

====  ===================================================  ==========  ==========
Rank  Path family                                          Flat        Top alone
====  ===================================================  ==========  ==========
1     ``u_regs.cmd_addr`` to ``ack_rdata``, the register   +0.193 ns   +0.303 ns
      file's read
2     ``u_stream_in.out_data[33]`` to                      +0.293 ns   +0.440 ns
      ``u_dispatch.pixel_data``, the dispatcher's pixel
      word
3     each engine's ``u_phase.delta`` to ``u_phase.phi``   +0.302 ns   (inside the
      (all four engines alike)                                         engine view)
====  ===================================================  ==========  ==========

The second family is limited by a shared decode and its fanout repair, the
same pattern as release 1.0's dispatcher select: the stream word's bit 33
feeds the dispatcher's ``width`` decode, whose ``sg13g2_nor3_2`` drives 157 fF
at a 1.53 ns ramp (1.24 ns of delay), and the beat and mode terms after it
reach the pixel data multiplexers through four ``sg13g2_buf_1`` fanout
buffers in series (1.6 ns), the last multiplexer gate driving 148 fF at
0.99 ns. Registering the decode once per pixel lane, or a stronger first
stage, would be the next step there. The third family is the phase
accumulator's 32-bit add (``phi_next``), about 25 cells of ripple carry and
7 ns of logic in each engine; its transitions stay below 0.32 ns. These are
development figures; the release build's families belong here once its top
is finished.

clean-release-4: the release build
----------------------------------

``make -j2 signoff JOBS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit
``5d09b03`` with the lock beside it, in a shell with an empty environment
apart from ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and a new
``HOME``, started at 02:31 with an empty build folder. ``signoff lock``
passed on the clone before the build.

Engine
~~~~~~

The engine was routed at 03:28 and its change stage ran both passes, as in
trial engine-eco-5: the first pass upsized 16 drivers above 75% of their
capacitance limit (twelve of tile SRAM A's read captures and four fanout
buffers), added 12 hold cells (hold in the stage from -0.003 to +0.080 ns)
and routed 125 nets again; two nets over the antenna ratio went to the diode
rounds. The second pass upsized four more read captures, legalized them with
115 neighbours freed (clock tree cells locked), routed 77 nets again and left
``tile_word[0][46]`` (pins over 396,367 um2) to the diode rounds, which ended
with no antenna net. GDS and the three timing views were written at 04:11.

The engine's sign-off under the release bars: ``SIGNOFF PASS wcc_engine: 31
passed; not applicable: rebuilt, levels, faults``, with ``lock`` judged and
passing (0 of 16 locked files changed) and ``record`` passing against
runs/signoff.csv. The scan flush of its six chains passed (990 or 991
flip-flops each).

============================================  ===================  ===================
Figure, slow corner unless stated             Release 1.0          clean-release-4
============================================  ===================  ===================
setup (sign-off, both modes)                  +0.381 ns            +0.392 ns
hold (sign-off, fast)                         +0.057 ns            +0.093 ns
clock slew (typical), port register skew      76 ps, 47 ps         79.6 ps, 62 ps
workload power (typical)                      61.5 mW              61.6 mW
static IR drop, VDD and VSS                   0.074%, 0.097%       0.081%, 0.105%
cells resized, added; nets routed again       1, 0                 20, 12; 318
(change stage, as sign-off counts them)
mutants (engine draw, top's bench), lines,    26 of 30, 98.8%,     26 of 30, 98.8%,
branches                                      97.8%                97.8%
============================================  ===================  ===================

runs/wcc_engine_clean_release_4.png is the routed engine of clean-release-4,
drawn by the engine part of ``make images IMAGE_STAGE=final``
(``flow/engine_units.py`` and ``flow/engine_image.py`` on the engine's final
database), with its standard cells coloured by unit: the FFT takes the west
part of the logic area between the tile SRAMs, the phase unit lies east of it
under the table SRAM, the interpolation along the east edge and the spectrum
multiply in the south-east corner, as in release 1.0.

Top
~~~

The top was placed on the signed-off engine's views from 04:12; its clock
tree connects the collector's gated clock as in top-route-18 (one register,
``u_collect.credits_left[0]``, on the trunk net ``clknet_4_0_0_collect_clk``).
Global route converged (the repair rounds ended at -0.124 ns and hold
+0.015 ns estimated). The detailed route started at 04:39 and converged far
more slowly than top-route-18's had on the same flow (0 violations after 10
iterations there, 44 min):

- the first detailed route ran all 64 iterations and ended at 06:32 with one
  Metal5 short between ``VSS`` and ``u_blend.capture[2][21]`` at
  (1,074.1, 1,170.7) um, beside blend SRAM 2's pins, and 73 nets over the
  antenna ratio;
- the first antenna round's detailed route started from 2,422 violations,
  reached 7 to 16 after 20 iterations and stood at 10 (shorts and spacing on
  Metal5 and TopMetal1, the layers that cross the SRAMs) after 53 iterations,
  at 07:47, when this record was written. The stubborn-tile iterations took
  up to ten minutes each.

Nothing after the route stage has run on this top: change stage, GDS,
sign-off, flat timing, bus registers, idle power, scan flush, views, margins
and bus layers are open. If the route ends clean, the remaining steps are
the top's change stage and sign-off in the same build, then ``--record`` on
the top (release 1.0's row of runs/signoff.csv differs in setup, wire length
and excepted endpoints) and ``signoff run --release`` on both levels at the
commit that holds the new record. If it ends with violations, their cause
over the SRAM columns is to be found on this build's database before any new
build.
