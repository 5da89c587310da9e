engine-eco-chains-1 and -2: the engine's setup margin on clean-signoff-5's routes
=================================================================================

Clean-signoff-5's engine (runs/clean_signoff_5.rst) signed off with a setup
slack of +0.083 ns at the slow corner, 17 ps short of the hand-off margin of
+0.10 ns. Both trials below ran the change stage again on that build's routed
engine (``route.odb``, copied into a build folder of their own) and then
``signoff run signoff/wcc_engine.toml -j 6`` on the result, without
``--record`` and without the lock beside the checkout (``lock`` not
applicable). No top was placed on them.

The worst path
--------------

Sign-off's slow-corner report of clean-signoff-5's engine::

  u_datapath.u_spectrum_mul.cos_a[9]$_DFF_P_ (clock arrival 2.541 ns)
  ... 14 logic cells of the product's carry chain, to 7.049 ns
  rebuffer14574, rebuffer14257, ... rebuffer12820   24 buffers, 1 load each
  ..._xnor2_1_Y/Y  10.120 ns
  u_datapath.u_spectrum_mul.common_high[10]$_DFF_P_/D  10.124 ns
  slack +0.0831 ns

The 24 buffers (``sg13g2_buf_1`` to ``sg13g2_buf_8``, about 0.11 ns each, 2.6 ns
in all) stand inside a box of 21 by 23 um: the route stage's setup repair
strung them along the path and left them. In the whole engine, 549 of the
2,013 ``rebuffer*`` cells drive only another one.

Two things that did not help first:

- The change stage's setup sizing (``eco_setup_margin``, which the top
  uses) crashed on the engine's routed database on the first cell it sized,
  in the global router's callback (``grt::GlobalRouter::addDirtyNet`` from
  ``dbInst::swapMaster``, signal 11), in the stage and in a session of its own.
  After ``global_route -start_incremental`` it ran, and sized two cells for
  8 ps (-0.085 to -0.077 ns in the flow's view, which reads the kit's slower
  Liberty).
- Sizing can't mend the second path: after the chain, the worst endpoint was
  ``common_high[22]``, whose last gate, an ``sg13g2_xor2_1`` (one size only),
  drove 72 fF with a 0.94 ns ramp.

The trials
----------

engine-eco-chains-1 removed chains of series repair buffers (``rebuffer*``
cells that are their input net's only load and drive one load, two or more
in a row, whose chain's driver and last load stand within 60 um) before the
stage's other steps: 403 buffers in 67 chains, none kept for distance.
engine-eco-chains-2 did the same and also gave each driver on a path under
0.2 ns of setup slack whose output ramps slower than 0.5 ns the change that a
driver over a limit gets: two one-size gates took an ``sg13g2_buf_4``. Both
stages ended their second pass with nothing to change. Commit ``8cf9acb``
holds the code of engine-eco-chains-2 (``flow/remove_chains.tcl``,
``eco_remove_chains`` and ``eco_setup_drivers`` in the engine's settings).

========================  ===================  ===================  ===================
Engine, sign-off          clean-signoff-5      engine-eco-chains-1  engine-eco-chains-2
========================  ===================  ===================  ===================
result                    SIGNOFF PASS, 30     SIGNOFF PASS, 30     SIGNOFF PASS, 30
setup, slow corner        +0.083 ns            +0.139 ns            +0.216 ns
worst setup endpoint      common_high[10]      common_high[22]      column_step[0][30]
hold, fast corner         +0.092 ns            +0.092 ns            +0.100 ns
cell area                 879,872 um2          876,060 um2          876,080 um2
wire length               2,598,260 um         2,592,700 um         2,592,700 um
workload power (typical)  60.613 mW            60.574 mW            60.575 mW
========================  ===================  ===================  ===================

Figures are from the ``figures:`` line of each sign-off run (rounded as
printed there) and, for the endpoints, from its slow-corner setup report
(``u_spectrum_mul.common_high`` and ``u_phase.column_step``). The
``frozen``, ``lvs``, ``drc`` and ``equiv`` checks passed in both trials; the
equivalence check notes 436 (chains-1) and 437 (chains-2) of 18,880 compare
points resting on random cycles, against 435 in clean-signoff-5.

What is open
------------

The trials changed the engine's netlist and routes, so its timing views and
abstract change, and the top has to be placed again on them; that build has
not run. The figures above are the routed engine's alone.
