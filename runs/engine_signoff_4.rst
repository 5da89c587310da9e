Engine sign-off with the test paths repaired
============================================

``engine-signoff-4`` is ``signoff run signoff/wcc_engine.toml -j 6 --record``
on the engine built from synthesis to GDS with the flow of commit ``589f214``
(eight threads; global route took 7 minutes and the detailed route 43). Its figures are the
engine rows of runs/signoff.csv.

Changes
-------

- Global route repairs in two rounds. Each round ends in a full global route,
  since the incremental route left overflow near the new buffers, and the
  antennas are repaired once, after the second round.
- After the functional setup repair, a second setup repair holds test_mode
  and scan_en high. That times the test-mode reset bypass under the reset's
  4.3 ns bound, which no flow mode repaired before. At global route it took the
  bypass from -1.091 to -0.069 ns, mostly by sizing up the seven
  ``sg13g2_buf_1`` in series on ``rst_n``.
- repair_design at global route keeps a 10% capacitance margin.
- Global placement seeds each cell by a hash of its name (since ``42cf89c``),
  so this placement differs from ``engine-signoff-3``'s.

Result
------

==============  ======  ==================================================================
Check           Result  Figure
==============  ======  ==================================================================
slack           open    functional setup -0.202 ns on 11 endpoints (the phase unit's load
                        flag to its column deltas), shift-mode recovery -0.036 ns on 8
                        reset pins (-1.173 before), feedthrough output -0.0021 ns, hold
                        +0.022 ns
electrical      open    3 pins over capacitance (311.8 fF against 300, tile A read data
                        69.0 fF against 64); slew and fanout pass
rtl             open    133 of 5,946 registers unproved, 38 without partner
clocks          pass    clock slew 65 ps, port skew 32 ps
others          pass    lock, design, size, structure, placement, antenna, crossings,
                        grid, equiv, bench, parasitics, corners, coverage (lines 98.8%,
                        branches 97.8%), routing, exceptions, constrained, sdc, macros,
                        power (60.9 mW), ir (0.080%), lvs, gatesim, mutants (86.7%,
                        control 90%), drc
==============  ======  ==================================================================

The run ends ``SIGNOFF OPEN``: every failure is a row of signoff/pending.

Open causes
-----------

Global route read -0.089 ns after repair; extraction reads -0.202 ns on the
phase unit's ``load`` flag, which fans out to every column delta register. The
routed database gets no repair after extraction, because no change stage on the
routed engine is in the flow yet. The three capacitance misses stay within 8%
of their limits, where the 10% margin at global route did not reach, since the
detailed route is longer than the estimate on those nets. Against
``engine-signoff-3`` the recovery miss is gone to within 36 ps, and the
feedthrough and capacitance misses are of the same size.
