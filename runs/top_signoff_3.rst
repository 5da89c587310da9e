Top rebuilt on the engine-signoff-5 views, and its full sign-off run
=====================================================================

``top-grt-8`` is the top built from synthesis to GDS with the flow of commit
``eefd731`` on the views of the engine of ``engine-signoff-5``
(``make THREADS=8 build/wcc/final.gds``, the engine's files held with make's
``-o``). ``top-signoff-3`` is ``signoff run signoff/wcc.toml -j 8 --record``
on that GDS, every check run; its figures are the top rows of
runs/signoff.csv. ``own-checks-2`` is ``make flat-timing bus-registers
idle-power FLAT_STAGE=final`` and the scan flush of the routed top
(``scripts/scan_flush.py --netlist build/wcc/final.v --block
wcc_engine=build/wcc_engine/final.v``) on the same netlists.

Flow changes since top-grt-7
----------------------------

- Wire estimates and extracted SPEF per corner as sign-off scales them
  (doc/flow.rst). Placement now starts global route at -13.3 ns (round one),
  and the first global route overflowed by 8 on Metal4 and TopMetal1 over the
  north blend SRAMs, where a gcell holds one track; the top's layer
  adjustments are now 0.10 on Metal4 and none on TopMetal1, and global route
  ends without overflow.
- A port buffer beside the pin of 253 of the 265 ports (buffer_ports, and
  insert_buffer for scan_en and test_mode, which case analysis holds in the
  flow); the clocks keep their root gates and eight unread AHB inputs have no
  load. top-signoff-2 had 236 ports without one.
- 1,208 diodes beside the engines' inputs and 533 beside the gates that the
  engines drive, before global routing.
- Global route steps ``repair repair antennas repair resize antennas``, the
  third round in a second session. Round starts: -13.298, -11.677 (after the
  first full route; repair_design takes it back to about -0.5), -3.617 after
  the antenna diodes; the resize step took -0.869 to -0.184 ns. In top-grt-7
  the antenna diodes left one SRAM write-data net at -7.312 ns with no repair
  after them.

Global route: -0.184 ns on one endpoint, flow-mode hold -0.002 ns (estimated,
with the kit's Liberty), no overflow. Detailed route: 0 violations after its
antenna rounds.

Sign-off result
---------------

==============  ======  ==================================================================
Check           Result  Figure
==============  ======  ==================================================================
slack           open    setup -0.225 ns on 6 endpoints at the slow corner
                        (``u_dispatch.reset_count`` to ``ack_rdata[23]``), hold +0.016 ns;
                        top-signoff-2 had -1.131 ns on 34 endpoints
electrical      open    132 slew misses (worst 3.308 ns at a wire buffer's input, against
                        2.507), 30 capacitance misses (514 fF against 300), two blend SRAM
                        inputs (A_MEN 0.624 ns, A_ADDR[6] 0.599 ns, against 0.476) at the
                        typical corner; fanout and port buffers pass
antenna         open    6 nets into blend SRAM write-data gates, ratio up to 846.6
drc             fail    304 M1.b (Metal1 space 0.18 um) markers, all at x = 834.75 um, the
                        west edges of the east column's four blend SRAMs, where a
                        Metal1 followpin rail of the core grid ends on the SRAM's edge;
                        the engines were checked in their own run
clocks          pass    port skew 0.231 ns, clock slew 114 ps
levels          open    the engine's report said FAIL in this run, since the engine's
                        first full run ended before its two emptied pending rows were
                        taken out; after the engine's repeated run (OPEN on rtl),
                        ``--only levels`` reads it as open
others          pass    lock, design, size, structure, placement, bench, grid,
                        parasitics, equiv, corners, crossings, macros, coverage,
                        constrained, exceptions, sdc, power, gatesim, routing, ir, lvs,
                        rtl, mutants
==============  ======  ==================================================================

The run ended SIGNOFF FAIL (drc, levels), with slack, electrical and antenna
open; levels is open since the engine's repeated run. It took 28 minutes, most of it drc. Power on the workload is 280.7 mW
(typical, the engines by their Liberty views), IR drop 0.074%, coverage 99.0%
of lines and 98.5% of branches, mutants 93.3%.

The slow-corner slew and capacitance misses sit on nets that the route stage
changed after the last repair: its three antenna rounds add diodes and
reroute, and no repair follows them. The antenna nets are what those rounds
left. A change stage on the routed database would take both, and is the next
flow change (flow/eco.tcl exists but is not in the flow).

Own checks (own-checks-2)
-------------------------

===================  ======  =================================================================
Check                Result  Figure
===================  ======  =================================================================
scan flush           pass    31 chains of the routed top, through the four routed engines
bus registers        pass    2 cycles each way on every traced bit of all four engines; fails
                             with a station bypassed, as it must
idle power           pass    2.7% (9.44 against 348.9 mW of standard cells); fails with the
                             engines' root clock gates held open, as it must
flat timing          fail    functional setup -0.395 ns (20 endpoints), shift-mode setup
                             -1.079 ns (310 endpoints: ``rst_n`` through the test-mode reset
                             bypass into engine 3), hold -0.012 ns (functional) and -0.006 ns
                             (shift) at the fast corner
===================  ======  =================================================================

The flat shift-mode miss is the reset bound across both levels: each engine's
own run meets its part, but the top's route from ``rst_n`` to the farthest
engine is added on top of it. Flat timing reads the kit's Liberty, the slower
of the two (doc/flow.rst).

Stricter antenna deck
---------------------

The kit's antenna deck with its diode credit removed (the variant in the
closing notes of ``signoff help closing``), run by KLayout on the top GDS of
top-grt-8 in about 25 minutes, marks 36 gate sites: 14 over a ratio of 220,
the worst 845.9 on the blend SRAM write-data nets that sign-off's antenna
check lists, and one gate in the channel east of engine 0 at 328.1. No site
lies at an engine's input pins, where the flow now places diodes.
