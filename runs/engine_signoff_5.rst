Engine sign-off with the sign-off wire scaling in the flow
===========================================================

``engine-signoff-5`` is ``signoff run signoff/wcc_engine.toml -j 6 --record``
on the engine built from synthesis to GDS with the flow of commit ``eefd731``
(six threads, ``make THREADS=6 wcc_engine-abstract build/wcc_engine/final.gds``),
followed by ``--only slack,electrical --record`` once the two engine rows it
found empty were taken out of signoff/pending. Its figures are the engine rows
of runs/signoff.csv.

What the flow had wrong
-----------------------

The same routed engine as engine-signoff-4 was first rebuilt on a new machine
with the flow of ``fcf73e8`` and gave engine-signoff-4's figures to the
picosecond (setup -0.202 ns, shift recovery -0.036 ns, feedthrough -0.0021 ns,
hold +0.022 ns). Reading sign-off's own scripts and outputs for that run showed
three differences between what the flow repairs against and what sign-off
times:

- Sign-off scales the extracted capacitance by 1.12 at the slow corner and
  0.88 at the fast one (the capacitance unit of its SPEF files); the flow
  estimated and extracted at nominal capacitance.
- Sign-off extracts with the via resistances of the kit's technology LEF
  (20 ohm on Via1 to Via4); the platform correlation that the flow's estimate
  used has 2 ohm.
- Sign-off reads the standard-cell Liberty that the OpenROAD flow scripts'
  platform carries (revision 0.1.3); the flow reads the kit's (0.1.4). With
  sign-off's own slow SPEF read into a flow session, the kit's Liberty gave
  -0.358 ns and the platform's -0.202 ns, sign-off's figure.

The flow now scales its estimates and its extracted SPEF per corner as
sign-off does, and takes the kit's via resistances (doc/flow.rst). It keeps
the kit's Liberty, which is the slower of the two, so what it repairs holds
with both.

Other changes in this build
---------------------------

- Global route: two repair rounds, antenna repair, a third round that sees the
  diodes, and antenna repair again; the steps after the first antenna repair
  run in a second OpenROAD session, since the resizer refused to start again in
  the first (EST-0104).
- The feedthrough slots' input buffers and middle repeaters are
  ``sg13g2_buf_8``. A first build with the new estimates (not recorded) passed
  every internal setup and recovery path at sign-off, but the slot from
  ``fwd_w2[19]`` to ``fwd_e1[19]`` missed its 1.2 ns by 47 ps: its two
  500 um bus segments extracted at 189 and 166 fF, where global routing had
  estimated 79 and 62 fF, since the 44 slot wires run side by side across the
  engine. The same build had one flip-flop output at 305.1 fF against 300; the
  engine's capacitance margin in the global-route repair rose from 10 to 20%.
- Tried and left out (doc/flow.rst): ``repair_design -max_wire_length 200``
  and a 0.1 ns setup margin in each round; both left the engine worse at global
  route.

Result
------

==============  ======  ==================================================================
Check           Result  Figure
==============  ======  ==================================================================
slack           pass    setup +0.191 ns (functional, slow corner), shift-mode setup and
                        recovery +0.374 ns, hold +0.088 ns (fast corner)
electrical      pass    slew, capacitance and fanout within limits; a buffer at every port
clocks          pass    clock slew 64 ps, port skew 36 ps
ir              pass    0.080% static drop
power           pass    61.24 mW on the workload (typical)
coverage        pass    lines 98.8%, branches 97.8%
mutants         pass    86.7% killed (control 90.0%); six survivors listed in the run
rtl             open    133 of 5,946 registers unproved against the RTL, 38 without a
                        partner (registers that synthesis merges or renames)
others          pass    lock, design, size, structure, placement, grid, equiv, antenna,
                        bench, macros, parasitics, corners, crossings, routing,
                        exceptions, constrained, sdc, lvs, gatesim, drc
==============  ======  ==================================================================

The full run ended SIGNOFF FAIL only because slack and electrical passed with
their pending rows still listed ("nothing fails under the pending row"); the
rerun of those two checks without the rows passed. The full run was then
repeated with the same command on the same build: SIGNOFF OPEN, 27 checks
passed, rtl open, and the same recorded figures.

Engine figures: 53,802 placed cells, 868,114 um2 of cells on a core of
1,800,930 um2 (67.6% with the SRAMs' area counted out), 2.58 m of wire,
no router or DRC violations. The full run took 23 minutes, most of it drc.
