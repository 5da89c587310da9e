Change stage on the routed top
==============================

The change stage of ``flow/eco.tcl`` (doc/flow.rst) run on the routes of
top-grt-10, the route stage's output of the flow of ``15a8c3d``: the stage and
the finish stage were run by hand in the working build with the scripts of
commit ``d6002a1``, 8 OpenROAD threads, then sign-off and the own scripts.
Figures below are read from the stage log and the sign-off and own-script
reports of these runs.

top-eco-1 (functional mode, commit 7345377)
-------------------------------------------

The first form read the port hold slacks in functional mode only.

- Resized 5 drivers (``u_blend.s1_pixel[8]`` to ``sg13g2_sdfrbpq_2``, four
  fanout buffers one size up), one ``sg13g2_buf_4`` after the
  ``sg13g2_o21ai_1`` that drove a 573 um wire to its SRAM address register,
  34 delay cells before stream output buffers; 121 nets routed again, 0
  violations.
- The same two antenna nets as top-signoff-6, routed again above Metal2: the
  antenna check found none left.

top-signoff-7 (``signoff run signoff/wcc.toml -j 8 --record``) on that
database: every check passed but the rows of signoff/pending under which
nothing failed any more (electrical, antenna), and levels (the engine is OPEN
on rtl); ``frozen`` passed (only sizes, buffers and delay cells differ from the
route stage's database; ports, outline and clock tree kept); drc and lvs clean.

Flat timing on that database: functional hold +0.060 ns, but shift-mode hold
at the fast corner -0.030 ns on ``scan_out[28]``: its register also drives
``m_axis_tdata[6]``, whose new delay cell beside the register took the long
wire to the stream port's buffer off the register's output, so the scan port
saw its data 60 ps sooner. The stage now reads the flow's mode, where the scan
ports keep their hold relation (commit ``d6002a1``).

top-eco-2 (flow mode, commit d6002a1)
-------------------------------------

- Resized 6 drivers (one more fanout buffer, ``fanout11335`` at 0.32 pF in the
  flow's mode), one buffer after the ``sg13g2_o21ai_1``, 38 delay cells (34
  stream outputs and 4 scan outputs); 84 cells new, resized or moved, 133 nets
  routed again, 0 violations after 5 iterations.
- The two antenna nets routed again above Metal2: 0 violations, and the
  antenna check found no net over the ratio; no diode round was needed.
- The flow's slew and capacitance check on the extracted wires: none left (9
  slew and 6 capacitance misses before). The stage's own slack lines are in the
  flow's mode, where ``scan_en`` and ``test_mode`` are timed as inputs, and are
  not the sign-off modes' figures.

own-checks-4 on that database (``make bus-registers flat-timing idle-power``
with the engine of engine-signoff-5 held, and the scan flush):

=============  =======  ======  ========  ======
Mode, corner   WNS      TNS     hold WNS  result
=============  =======  ======  ========  ======
func slow      +0.016   0.000   +0.240    pass
func fast      +2.668   0.000   +0.060    pass
shift slow     +1.112   0.000   +0.240    pass
shift fast     +5.660   0.000   +0.060    pass
=============  =======  ======  ========  ======

Bus registers: 2 cycles each way on every bit of all four engines, PASS.
Idle power: ratio 0.0285 (limit 0.15), PASS. Scan flush of all 31 chains of
the routed top with its four routed engines: PASS.

top-signoff-8
-------------

``signoff run signoff/wcc.toml -j 8 --record`` on top-eco-2's database, with
the pending rows for electrical and antenna removed:

    SIGNOFF OPEN wcc (not signed off): 30 passed; open: levels

- slack: setup +0.081 ns, hold +0.092 ns (worst of every mode and corner)
- electrical: pass; antenna: pass; frozen: pass (4 of 4)
- drc: clean; routing: clean; lvs: pass; rtl and equiv: pass
- power 280.57 mW (typical); cell area 756,169 um2; wire 3,047,060 um
- levels: the engine is OPEN on rtl

clean-signoff-3
---------------

``make -j2 signoff JOBS=4`` on a clean clone of ``d6002a1`` with an empty
HOME, 182 minutes. The engine signed off OPEN on rtl with engine-signoff-5's
figures. The top was rebuilt from synthesis; its change stage made the same
changes as top-eco-2 (6 resized, 1 buffer, 38 delay cells, 133 nets routed
again, no antenna net left), and its sign-off gave top-signoff-8's figures
(setup 0.081237 ns, hold 0.092447 ns, cell area 756,170 um2). That run ended
SIGNOFF FAIL only because that commit still listed the pending rows for
electrical and antenna ("nothing fails under the pending row"); they were
removed in the next commit. Scan flushes, bus registers, flat timing (the
table above, to the picosecond) and idle power passed.
