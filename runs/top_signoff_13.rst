top-route-19 and top-signoff-13: the head's top flow on clean-signoff-5's engine
================================================================================

A trial, not a clean build. A copy of clean-signoff-5's build folder
(runs/clean_signoff_5.rst) was taken into a checkout of commit ``903c5dc``
whose flow files were brought to those of the head before each stage ran:

- ``flow/wcc/sram_cells.tcl`` of commit ``fba07e6`` before the floorplan
  (the edge blend SRAMs' input drivers in front of the inner SRAM); the
  stages from the floorplan to global routing ran by ``make``;
- ``flow/route.tcl`` and ``flow/antenna_round.tcl`` of ``fba07e6`` before the
  route stage, and the rest of the head's flow before the change stage. The
  route, change (both passes), finish and GDS stages ran by hand with the
  Makefile's commands and thread count, since ``make`` would first have routed
  the engine again for the changed route script;
- ``rtl/wcc_sram_256x32.sv`` of commit ``b739093`` for the second gate-level
  run below.

The top's scripts were thus the head's, and its engine is clean-signoff-5's
(signed off, +0.083 ns setup), not the head's, whose change stage removes the
repair-buffer chains (runs/engine_eco_chains.rst). The engine's sign-off
report that the top's ``levels`` item reads was copied from clean-signoff-5.

Placement and routing
---------------------

============================  ==================  ==================
Top                           clean-signoff-5     top-route-19
============================  ==================  ==================
nets crossing inner SRAM 1,   229, 225, 176, 167  142, 152, 141, 137
3, 5, 7 (global route)
global route, last session    -0.084 / +0.087 ns  +0.033 / -0.008 ns
(setup / hold, estimated)
wire length, global route     3,874,852 um        3,830,522 um
TopMetal1 demand              28,603              19,548
first detailed route          19 shorts after     0 after 7
                              64 iterations,      iterations
                              2 h 35 min
antenna rounds                stopped (DRT-0218)  219, 16 and 6
                                                  diodes, each round
                                                  ending at 0
route stage                   failed              36 min, 0
                                                  violations, 3
                                                  antenna nets left
============================  ==================  ==================

The change stage's first pass (26 min) upsized 41 drivers, buffered 9, sized 7
cells for setup and added 2 hold cells, 56 output and 12 input delay cells,
and routed 844 nets again; two long antenna nets went to its diode rounds and
four were routed again above Metal2. Its second pass (6 min) upsized one
driver.

Sign-off
--------

``signoff run signoff/wcc.toml -j 8`` on the result, without ``--record``
and without the lock beside the checkout:

- SIGNOFF FAIL with 28 items passing: design, size, antenna, placement,
  bench, structure, grid, parasitics, electrical, slack, corners, crossings,
  equiv, macros, coverage, frozen, constrained, clocks, exceptions, sdc,
  routing, power, ir, rtl, lvs, mutants, drc (40 min; density not checked)
  and goals. Three failed: gatesim (below); ``levels``, because the
  engine's RTL file ``wcc_sram_256x32.sv`` was changed in the checkout
  during the run, after the engine's report had been written, for the
  second gate-level run below; and ``record``, since the top's row of
  runs/signoff.csv is still release 1.0's (bench times 3% later with the
  longer ``TABLE`` writes, setup +0.357 against +0.111 ns, 6,220 excepted
  endpoints against 5,968). The figures line gave 277.81 mW of workload
  power, 761,710 um2 of cells and 2,994,600 um of wire;
- gatesim failed all 24 items at the first clock edge, in the table SRAM
  wrapper's assertion (``a_control_still``): the gate-level runs start
  registers at random values, and the assertion's ``primed`` flag had no
  start value, so it could compare against an unwritten sample. Commit
  ``b739093`` starts it low; synthesis removes the check, and both levels'
  synthesis netlists stay byte for byte those of clean-signoff-5. With that
  file, ``signoff run --only gatesim`` (its own output folder) passed 24 of
  24. The changed assertion still fails the top bench's ``core_reset`` run
  on the RTL before the reset repair (``signoff run --only bench`` with
  ``a7888b1``'s ``wcc.sv``, ``wcc_ahb_bridge.sv``, ``wcc_engine.sv``,
  ``wcc_regs.sv`` and ``wcc_reset_sync.sv``: 15 of 16 items, the failure at
  engine 0's table SRAM).

Worst slack in the top's own reports (the engines by their timing views):

======  ============================  ============================
Mode    Setup, slow / fast / typical  Hold, slow / fast / typical
======  ============================  ============================
func    +0.357 / +3.143 / +2.403 ns   +0.266 / +0.091 / +0.175 ns
shift   +3.204 / +6.611 / +5.384 ns   +0.266 / +0.091 / +0.175 ns
======  ============================  ============================

Flat timing
-----------

``scripts/flat_timing.py`` on the top's and the engine's final netlists and
SPEF (the command of ``make flat-timing``, run by hand) read functional
setup -0.085 ns at the slow corner on 12 endpoints, all inside the engines:
``u_spectrum_mul.common_high[10]``, ``[22]`` and ``[23]`` of each, the paths of
clean-signoff-5's engine that runs/engine_eco_chains.rst describes. The other
three sessions passed (functional fast, shift slow and fast); functional hold
at the fast corner +0.076 ns, shift setup +1.221 ns. The first run listed each
core reset synchronizer's first stage as unconstrained; commit ``b739093``
counts those as bounded by the resets' max delay (+7.761 ns functional slow)
and fails once with that max delay removed.
