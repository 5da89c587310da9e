clean-signoff-7: the head's RTL, both repairs of the core reset, laid out
=========================================================================

``make -j2 signoff JOBS=8 SIGNOFF_FLAGS=--record`` in the clean checkout of
clean-signoff-6 (the lock beside it, an empty ``HOME`` and a bare environment),
brought forward to commit ``c8b71db`` and started at 03:44 on 2026-12-27, then
to commit ``efc9ed0`` after a fault in the top's route stage. The build folder
is clean-signoff-6's.

What ran again and what was kept
--------------------------------

- The top's RTL changed at ``c8b71db`` (``wcc_regs``, runs/first_access_1.rst),
  so every stage of the top ran from synthesis.
- The engine's RTL did not change. Its synthesis ran again because of the
  verification line of ``b739093`` and wrote a netlist equal byte for byte to
  clean-signoff-6's, so the content stamps kept every later engine stage of
  clean-signoff-6.
- Commit ``efc9ed0`` changes ``flow/antenna_round.tcl``, which the stamps of
  every level's route and change stages hash. The procedure's behaviour
  changes only at a level with hardened blocks, the top; the engine takes the
  same branch as before. The engine's route and change stages were therefore
  not run again: the hash of that file in their two stamps
  (``build/wcc_engine/route.sha``, ``build/wcc_engine/eco.sha``) was renewed
  by hand, with the stamps' dates kept. A clean build of ``efc9ed0`` runs
  those two stages again. Run engine-repeat-1 did so: in a clean clone of
  commit ``9608f51`` (the flow of ``efc9ed0``), from clean-signoff-6's engine
  stages up to global routing, ``make build/wcc_engine/eco.odb`` ran the route
  stage (43 min) and both passes of the change stage (21 min), and ``route.odb``,
  ``eco_1.odb`` and ``eco.odb`` are equal byte for byte to the databases of
  clean-signoff-7.
- The engine's sign-off ran twice more (the ``signoff`` target runs it each
  time): SIGNOFF PASS, 30 checks, the same figures as clean-signoff-6
  (setup +0.216 ns, hold +0.100 ns), and its row of runs/signoff.csv is
  unchanged by the ``--record``.

Top route stage
---------------

The first make (``c8b71db``) routed the top clean in its first detailed route
(7 iterations, 16 min, 15,184 violations at the first iteration). Its first
antenna round put 275 diodes on 88 nets, and the detailed route after it was
killed by the kernel for lack of memory: ``openroad.bin`` held 49 GB of
resident memory when it was killed, after its last line ``Complete
TopMetal2`` of the guide reading. Make stopped there.

A probe on the first detailed route's database (``route_first.odb``) repeated
the round and listed its new guide boxes: twelve Metal1 and Metal2 boxes of 127
to 282 um ran from diodes at the blend SRAMs' data pins to the SRAMs'
centres, because the box reached the centre of the nearest pin's cell. With
the pin's own shape the largest box was 19 x 102 um. Commit ``efc9ed0`` makes
the top's rounds reach the pin's shape. Whether those boxes alone took the
memory is not known; with them gone the same round peaked at 4.4 GB.

The second make (``efc9ed0``) ran the route stage again from the same global
route: the first detailed route again ended clean after 7 iterations, and the
three antenna rounds put 275, 13 and 7 diodes on 88, 8 and 2 nets, each round
ending with no violation and the last with no antenna net. The stage took
1,977 s (33 min).

Top change stage
----------------

The first pass (1,120 s) upsized drivers above 75% of their capacitance limit,
sized 10 cells for setup (the flow's worst setup went from -0.001 to
+0.149 ns on the extracted wires), added no hold cell (hold +0.089 ns), put a
delay cell before the buffer of 40 output ports and after the buffer of 14
input ports, and routed 770 nets again; the antenna rounds after it ended
with no antenna net. The second pass (345 s) changed 4 cells and routed 18
nets again. Finishing and the GDS took 7 min.

Sign-off
--------

``signoff run signoff/wcc.toml --record -j 8 --out build/signoff/wcc`` with
the bare environment, started by hand at 05:50 as soon as the GDS stood, beside
the target's own checks (the ``signoff-top`` target runs it after them):

::

  SIGNOFF PASS wcc: 31 passed; not applicable: rebuilt, faults, record
  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed, 2123 s
  PASS  lvs          11 of 11 items passed, 1017 s
  PASS  gatesim      24 of 24 items passed
  PASS  levels       1 of 1 items passed

==============================================  ===============================
Top, clean-signoff-7                            sign-off figure
==============================================  ===============================
setup, slow corner, functional / shift          +0.368 / +3.402 ns
hold, fast corner                               +0.111 ns
clock slew (typical), port register skew (clk)  96.8 ps, 0.169 ns
worst slew (slow)                               0.545 of 0.595 ns, SRAM 6 ``A_DIN[32]``
change stage (frozen)                           48 resized, 56 added, 881 nets
                                                routed again
workload power (typical), IR drop               277.4 mW, 0.112%
equivalence against the RTL                     70 of 21,311 compare points on
                                                random runs
==============================================  ===============================

The engine's sign-off runs of the two makes each gave SIGNOFF PASS with 30
checks and clean-signoff-6's figures.

Own checks
----------

The ``signoff-top`` target's own checks ran in make until idle power, which
make ran to its PASS (ratio 0.0289); the make was then stopped, so that it
would not start the sign-off run a second time into the same folder, and the
rest ran by hand with the target's commands: idle power again with its bad
input, ``check-levels``, ``views`` and ``views-check``, the scan flush of the
routed top and ``margins``.

- ``make dispatch-equiv``: 666 of 666 compare points proved; fails with a
  wrong select copy.
- ``make bus-registers`` on the routed netlists: 2 cycles each way on every
  bit of all four engines, 736 of 736 bus registers serve one engine, 8 of 8
  table rows, 774 of 774 bus registers on ``clk``; fails on each bad input.
- ``make flat-timing``: PASS in both modes and corners, and fails on each bad
  input.

  ::

    mode   corner  WNS    TNS    hold WNS  hold TNS  violations  unconstr  unannot  result
    func   slow    0.031  0.000  0.285     0.000     0/0         0         0        pass
    func   fast    2.780  0.000  0.069     0.000     0/0         0         0        pass
    shift  slow    1.101  0.000  0.285     0.000     0/0         0         0        pass
    shift  fast    5.652  0.000  0.069     0.000     0/0         0         0        pass

  The functional setup path at the slow corner lies inside each engine,
  ``u_datapath.u_phase.column_step[1][1]`` to ``column_step[0][30]``; the
  engine's sign-off reads the same path at +0.216 ns with the platform's
  Liberty.
- ``make views`` and ``make views-check``: the views give flat timing's
  figures within 1 ps in both modes and corners; fails with an engine SPEF
  missing.
- Scan flush of the routed top with its four routed engines: 31 chains, 29,717
  flip-flops, all pass; the engine's six chains pass on its routed netlist.
- ``make check-levels``: the engine passes at the floorplan (53.2%) and once
  placed, and fails once routed on ``scan_in[0]``, whose only load is the hold
  delay cell ``hold14663`` (``sg13g2_dlygate4sd3_1``) that the engine's change
  stage put between the port and its buffer ``input6305``. The target stops at
  that failure; the top's three stages, checked by hand with the same script,
  are clean (51.1%, 58.0% and 67.2% of the rows; longest top chain 969
  flip-flops).
- ``make margins`` (runs/margins_5.txt): transition 1.818 ns and load 74.9%
  of the capacitance limit at worst, at both levels and flat, pass; flat hold
  +0.069 ns and each level's sign-off setup pass; flat functional setup at the
  slow corner, +0.031 ns, fails its margin of +0.10 ns. It fails on each bad
  input.
