clean-signoff-8: the engine's port buffer and setup margin, both levels laid out again
======================================================================================

``make -j2 signoff JOBS=8 SIGNOFF_FLAGS=--record`` in the clean checkout of
clean-signoff-7 (the lock beside it, an empty ``HOME`` and a bare environment),
brought forward to commit ``fd7a3d8`` and started at 09:02 on 2026-12-27, in
clean-signoff-7's build folder. The make ran to its end in this one run at
12:10, after 3 h 8 min, with SIGNOFF PASS at both levels and every own check
of the target passing. The layout pictures (runs/wcc_final.png,
runs/wcc_engine_final.png) were drawn from its databases with the commands of
``make images IMAGE_STAGE=final``.

What changed and why
--------------------

Clean-signoff-7 left two faults open (runs/clean_signoff_7.rst):

- The floorplan check of the routed engine failed on ``scan_in[0]``: the
  change stage's hold repair had put the delay cell ``hold14663``
  (``sg13g2_dlygate4sd3_1``) between the port and its buffer ``input6305``,
  so a level above saw a delay cell's input at that pin. The hold stage has
  held the input port nets during its repair since release 1.0; the change
  stage did not. Commit ``fd7a3d8`` holds them there too (``set_dont_touch``
  on every input port net around ``repair_timing -hold``).
- Flat functional setup at the slow corner was +0.031 ns against the
  hand-off margin of +0.10 ns, on ``u_phase.column_step[1][1]`` to
  ``column_step[0][30]`` inside each engine. The engine alone, read with the
  kit's Liberty on its extracted wires, gave the same +0.030 ns. The path ran
  through two single series repair buffers (``rebuffer13894``, an
  ``sg13g2_buf_8`` between two other buffers, and ``rebuffer14396``, 0.21 ns
  together), which the change stage left because it removed only runs of two
  and more. A count on clean-signoff-7's routed engine found 92 such single
  buffers whose driver and load stand within 60 um. Commit ``fd7a3d8`` sets
  the engine's ``eco_remove_chains`` to runs of one and more.

What ran again
--------------

- The engine's change stage (both passes), finishing, GDS, abstract and the
  three timing views, one corner a session; its route stage and everything
  before it were clean-signoff-7's (content stamps unchanged).
- The engine's change stage removed 495 series buffers in 159 chains
  (clean-signoff-7: 403 in 67), kept 2 chains longer than 60 um, upsized
  16 drivers, buffered 2 one-size gates on slow ramps and added 50 cells for
  hold (the same counts as before); 460 cells new, resized or moved and 1,046
  nets routed again; its second pass found nothing to change. Stage time
  1,622 s and 49 s.
- The top ran again from its scan stage, since the engine's views and
  abstract are inputs of every top stage from there on; its synthesis netlist
  was kept. Route stage 1,422 s (first detailed route clean after 7
  iterations; antenna rounds of 279 and 14 diodes on 88 and 8 nets), change
  stage 697 s and 327 s.

The routed engine
-----------------

The engine alone, with the kit's Liberty on its extracted wires (``sta`` on
``final.v`` and ``final_slow.spef`` with the engine's functional constraints),
after the change stage: worst setup +0.136 ns on ``u_phase.phi[0][30]``, then
``u_spectrum_mul.common_high[24]`` (+0.150 ns); ``column_step[0][30]`` reads
+0.231 ns. Before, on clean-signoff-7's engine, the same script gave +0.030 ns
on ``column_step[0][30]``.

Every input port of the routed engine has one ``sg13g2_buf_4`` as its only
load, antenna diodes aside (clk has its own structure); every output port is
driven by a buffer.

Sign-off, engine
----------------

``SIGNOFF PASS wcc_engine: 30 passed``, with ``lock`` judged and passing and
its row of runs/signoff.csv renewed with ``--record``:

==========================  =====================  =====================
Engine                      clean-signoff-7        clean-signoff-8
==========================  =====================  =====================
setup, slow corner          +0.216 ns              +0.330 ns
hold, fast corner           +0.100 ns              +0.091 ns
clock slew, port skew       71.0 ps, 69.6 ps       71.0 ps, 69.1 ps
worst load                  36.6 of 64 fF          37.4 of 64 fF
IR drop (VSS)               0.087%                 0.087%
cell area                   876,080 um2            875,400 um2
workload power (typical)    60.575 mW              60.57 mW
equivalence on random runs  437 of 18,880          436 of 18,880
==========================  =====================  =====================

The engine's scan flush of the routed netlist passes (6 chains, 991 and 992
flip-flops).

Sign-off, top
-------------

``SIGNOFF PASS wcc: 31 passed``, with ``lock`` judged and passing, ``levels``
reading the engine's PASS, and its row of runs/signoff.csv renewed with
``--record``:

==========================  =====================  =====================
Top                         clean-signoff-7        clean-signoff-8
==========================  =====================  =====================
setup, slow corner          +0.368 ns (func),      +0.377 ns (func),
                            +3.402 ns (shift)      +3.403 ns (shift)
hold, fast corner           +0.111 ns              +0.113 ns
clock slew                  96.8 ps                96.8 ps
port register skew (clk)    0.169 ns               0.188 ns
frozen: resized, added,     48, 56, 881            49, 55, 904
nets routed again
workload power (typical)    277.4 mW               277.4 mW
IR drop (VSS)               0.112%                 0.112%
equivalence on random runs  70 of 21,311           70 of 21,311
gate-level runs             24 of 24               24 of 24
==========================  =====================  =====================

The worst functional setup path at the top is
``u_blend.g_lane[1].u_lane.horizontal_row[1]`` to ``final_product[16]``;
worst hold ``m_axis_tdata[25]`` to the scan data pin of
``u_stream_in.skid_valid``.
The top's change stage sized 10 cells for setup (its own view: +0.009 to
+0.163 ns), added no hold cell, and put delay cells before 40 output buffers
and after 13 scan input buffers.

Own checks
----------

In the order of the ``signoff-top`` target, on the build's databases:

- ``make dispatch-equiv``: pass (666 of 666), and fails on a wrong copy;
- ``make bus-registers``: pass on the routed netlists (2 cycles each way on
  every bit of all four engines, 736 of 736 bus registers serve one engine),
  and fails on its three bad inputs;
- ``make flat-timing``: pass; functional setup +0.136 ns at the slow corner
  (``u_phase.phi[0][30]`` inside each engine), shift setup +1.103 ns, hold
  +0.068 ns at the fast corner in both modes; fails its three bad inputs;
- ``make idle-power``: pass, idle at 2.89% of the workload's power, and fails
  with the engines' root clock gates stuck open;
- ``make check-levels``: clean at floorplan, placement and the routed
  database of both levels (engine 53.2%, 59.8%, 63.9%; top 51.1%, 58.0%,
  67.2%), every input port with one buffer as its only load;
- ``make views`` and ``make views-check``: pass (views equal flat timing), and
  the check fails with an engine SPEF missing;
- the scan flush of the routed top with its four routed engines: 31 chains,
  29,717 flip-flops, pass;
- ``make margins``: MARGINS PASS (runs/margins_6.txt): transition 1.829 ns
  and load 74.9% at worst, flat functional setup +0.136 ns against +0.10 ns.

Clear paths of the table SRAM
-----------------------------

Timing arcs through clear pins are off in sign-off, so neither the engine's
sign-off run nor flat timing times the path that a core reset takes from the
engine's reset synchronizer (``u_reset_sync.released``) through the clear
pins of the forward port register controls and the transfer sequencer to the
table SRAM's pins. ``make clear-paths`` times it with those arcs on, one
corner a session (runs/table_reset_1.rst). From commit ``70106cd`` on,
``make signoff`` runs it in its engine part, beside the engine's scan flush
and sign-off run.

Run clean-signoff-8-rerun: ``make -j2 signoff JOBS=8`` at commit ``70106cd``
in this build's folder, with the same checkout brought forward, the lock beside
it, an empty ``HOME`` and a bare environment, started at 14:04 and ended at
15:52 on 2026-12-27, after 1 h 47 min. No flow stage ran: every content stamp
was unchanged, so the databases are those above. Clear paths on the delivered engine
(``final.v`` with ``final_slow.spef`` and ``final_fast.spef``, the kit's
Liberty, the engine's functional constraints with 5% OCV):

======  ===================================  ===================================
Corner  Hold                                 Setup
======  ===================================  ===================================
slow    +3.447 ns at ``A_REN``               +0.723 ns at ``A_ADDR[6]``
fast    +1.159 ns at ``A_REN``               +5.385 ns at ``A_ADDR[6]``
======  ===================================  ===================================

The endpoints are pins of ``u_table.u_macro``. The hold path runs from the
synchronizer through the reset tree to the clear pin of ``fwd_valid`` and on
to the macro's read enable; the setup path through the clear of
``u_xfer_seq.state[1]`` to the macro's address. The check fails, as it must,
with a required margin of one clock period (8.51 ns) at the fast corner.

The rest of the make gave this build's figures again. ``SIGNOFF PASS
wcc_engine: 31 passed`` and ``SIGNOFF PASS wcc: 32 passed``: the one check
more at each level is ``record``, judged against the rows that clean-signoff-8
renewed and passing, with every figure of both reports equal to this build's
but the RTL simulation time. Every own check passed with the figures above:
the engine's scan flush, dispatcher equivalence, the bus register count, flat
timing, idle power (2.89%), check-levels (the same utilizations), the views
and their check, the top's scan flush and ``make margins``. Each of those
that has runs on bad inputs (clear paths, dispatcher equivalence, bus
registers, flat timing, idle power, the views check and margins) failed them,
as it must.
