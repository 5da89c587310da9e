Implementation flow
===================

Both levels are built by the same Yosys and OpenROAD scripts in ``flow/``, one
script a stage, driven by ``flow/Makefile``. Each stage saves a database in
``build/LEVEL/``. A stage is redone when the content of its inputs changes
(``STAGE.sha`` holds their hashes), not their dates, and a level's
``settings.tcl`` is hashed only up to the end of the stage's own section. The
engine is built first; the top reads its abstract (LEF) and its timing views
(Liberty at the slow, typical and fast corners, each written in a session of
its own corner).

===============  =====================================================================
Stage            What it does
===============  =====================================================================
synth            Yosys synthesis with the slow corner's cells (``flow/synth.tcl``)
scan             scan flip-flops swapped in (``flow/scan.tcl``)
floorplan        outline, macros, pins (``flow/LEVEL/floorplan.tcl``)
pdn              power grid (``flow/LEVEL/pdn.tcl``)
global_place     global placement, chains stitched by location, tie cells
place            port buffers, electrical and setup repair, legalization
cts, hold        clock tree, setup repair after the tree, hold repair
global_route     global route, repair rounds, antenna repair (up to three sessions)
route            fill, detailed route, antenna rounds
finish           final database, DEF, netlists, extracted SPEF at each corner
gds              GDS stream with the kit's layouts
===============  =====================================================================

Synthesis
---------

Synthesis keeps every register of the RTL under its own name. The flip-flops
carry a keep attribute from the coarse passes until they are mapped, and
``wreduce`` runs with ``-keepdc``, so that no register is merged with an equal
one or narrowed to its sign bit. Merged registers left the sign-off comparison
with the RTL without a partner for 38 registers, and it then failed the 131
registers that read them (engine-signoff-5). At the top, the merge made one
flip-flop of the ``kind`` field's bit 1 for all four engines, at the port
register and at station S1, against the bus plan's register per engine and
bit. Keeping them costs 39 flip-flops in the engine and 17 at the top. Flip-flops
that drive nothing are still removed after mapping.

Timing models and wire estimates
--------------------------------

Every OpenROAD stage reads the kit's standard-cell Liberty (revision 0.1.4 of
``libs.ref/sg13g2_stdcell``). The sign-off command reads the copy that the
OpenROAD flow scripts' platform carries, revision 0.1.3. The two differ: on
the routed engine of the current flow's baseline, the same extracted SPEF gave
-0.358 ns of setup slack with the kit's Liberty and -0.202 ns with the
platform's, which is sign-off's figure to the picosecond. The flow keeps the
kit's files, so that what it repairs also holds with the newer cells, and the
sign-off figures come out better than the flow's own by up to that amount.

Before extraction, wires are estimated per layer with the resistance and
capacitance that the OpenROAD flow scripts' platform correlates for this
process, with two changes that follow the sign-off extraction
(``set_parasitics`` in ``flow/lib.tcl``):

- vias take the resistances of the kit's technology LEF (20 ohm on Via1 to
  Via4, 4 ohm on TopVia1, 2.2 ohm on TopVia2), where the platform's
  correlation has a tenth of those;
- the capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast
  one, as sign-off scales its extracted capacitance at those corners (its SPEF
  files carry a capacitance unit of 1.12 pF and 0.88 pF).

At the top, two layers take their own capacitance (``layer_rc`` in
``flow/wcc/settings.tcl``). Sign-off's extraction of the routed trial top
(top-signoff-4, typical corner) read 1.73 times the estimate on nets that run
mostly on Metal5 and 1.31 times on nets mostly on TopMetal1; nets over 300 um,
which cross the SRAMs on those layers beside the SRAMs' own Metal5 straps, read
1.29 to 1.37 times the estimate, and sign-off's slew and capacitance misses were
on such nets. ``flow/fit_layer_cap.py`` fits each layer's capacitance per
micron to that extraction by least squares over the routed lengths of 38,964
nets (Metal5 1.768e-4 pF/um against the platform's 0.857e-4, TopMetal1
1.465e-4 against the technology LEF's 1.10e-4); the other layers' estimates
read equal or higher than the extraction and stay. The engine keeps the
platform's values, with which it was signed off.

The finishing stage extracts once with the kit's rules and writes
``final.spef`` (typical), ``final_slow.spef`` and ``final_fast.spef``, the last
two with the capacitance scaled in the same way. The engine's timing views and
the flat timing script read the SPEF of their corner.

Global routing
--------------

Global routing repairs in rounds, each against the routed estimate: electrical
repair with the level's margins, setup repair in functional mode, at the engine
a second setup repair with ``test_mode`` and ``scan_en`` held high, so that the
reset bypass and the chains are repaired too, then legalization, the end of
the incremental route and a full global route. Buffers that land on a hardened
block or an SRAM are moved to the block's nearest free edge first. The
functional setup repair removes no buffer, because removing one merges the
routes of its two nets: in the engine's build at commit ``9dddfd6`` such a merge
held the first round for 35 minutes at 36 GB without progress.

Antenna diodes load the nets they sit on. The engine therefore takes the steps
``repair repair antennas repair antennas``: two repair rounds, antenna repair,
a third repair round that sees the diodes, and antenna repair again on the new
routes. The top takes the same steps since commit ``d139ce2``; until then it took
``repair repair antennas repair antennas resize``, described here: each
round's closing full route can send a net that the repair left short the long
way round the inner SRAMs (an edge SRAM's read capture went from -0.315 ns
after the third round to -0.729 ns after its full route, through
``sg13g2_buf_1`` wire buffers into 250 fF), so a ``resize`` step follows the
last full route: electrical repair, then setup repair by sizing alone with a
margin of 0.15 ns (``route_resize_margin``), and only the nets of new or
resized cells and their legalized neighbours are routed again, incrementally.
The diodes of the last antenna repair load the long nets they sit on (a net of
trial top-signoff-4 carried 8 gates and 18 diodes), so at the top the
``resize`` step comes after that repair, in a session of its own, and sizes
against their load. The top's flow constraints also hold fanout to 7, one below
the kit's limit, for the diode that an antenna round of the route stage may add
afterwards; the resizer and the timing reports count diodes as loads, while
sign-off's verdict counts them as capacitance only, so that margin serves the
flow's own reports.
The ``resize`` step was left out when its incremental route, on trial
top-grt-17, dropped the Metal3 to Metal5 guides that joined one pin of each of
two write data nets to the rest of its net (``net12932`` kept 23 of its 30
guides, its pin at SRAM 0's write data multiplexer a lone Metal1 box). The
route stage's first detailed route joined those pins, and the detailed route
of its first antenna round, which keeps every net's guides, stopped on them
(DRT-0218). The step had taken the estimated setup from -0.069 to -0.062 ns
there, and the change stage now repairs slew and capacitance against the
extracted wires.
Until commit ``c9404d6`` that step only sized, and the top's global route
(top-grt-8) ended with 7 capacitance and 13 slew misses that sign-off found
again after detailed routing (a ``sg13g2_buf_1`` into 410 fF across 1.9 mm, an
SRAM enable at 1.45 ns against 0.60). The resizer refuses to start again in the session that repaired the
antennas (EST-0104, inconsistent parasitics state), so each antenna repair that
other steps follow ends an OpenROAD session, and the next one
(``global_route_2.log``, ``global_route_3.log``) reads its database and starts
with a full route.

Two changes were tried on the engine's global route and left out, since both
made its setup worse:

- ``repair_design -max_wire_length 200`` at placement and global route (to
  split a 340 um two-pin net from an ``a221oi_1`` whose slew was 1.28 ns): at
  global route it added 2,152 buffers, legalization then moved cells up to
  357 um, and the second round started from -0.84 ns instead of -0.17 ns;
- a setup margin of 0.1 ns in each round's repair: the first round ended at
  -0.022 ns instead of -0.069 ns, but the full route after it left the phase
  unit's accumulator at -0.955 ns for the second round.

Since release 1.0 both levels repair with the hand-off margins of the section
Slew and capacitance margins below, with 5% more in reserve for the extracted
wires: ``route_slew_margin`` and ``route_cap_margin`` of 25%, so that
``repair_design`` holds every pin to 1.88 ns and every driver to 75% of its
capacitance limit (the top had 20% and 10%, the engine 0% and 20%), and a
setup margin of 0.1 ns in each round (``route_setup_margin``). Release 1.0's
top had ended with an ``sg13g2_nand2_1`` at 267 fF and 2.48 ns, and its
engine with tile SRAM A's read data at 62 of 64 fF (margins-1). The engine's
setup margin was tried once more on these settings: its global route
(engine-grt-1, on the flow of commit ``09ab89a``) ended at -0.167 ns estimated
against -0.261 ns for release 1.0's, and hold at +0.031 ns.

Tile SRAM A's read outputs above the table face the channel between the two
SRAMs, which holds no cells, so each read net runs up to about 260 um along
the channel to its capture at the channel's end. Release 1.0 had the worst of
them at 62.0 of its 64 fF (margins-1), and no buffer can stand in the channel.
The engine therefore routes every SRAM output net whose pin faces a placement
blockage at three times the layer's spacing (``channel_ndr_spacing``, a
non-default rule that global and detailed routing both keep), which lowers its
coupling. On trial engine-ndr-1 (34 nets) the worst of them fell to 37.7 fF,
the route ended with no violation, and the engine met both hand-off margins
(1.724 ns, 77.0%).

Detailed routing and antenna rounds
-----------------------------------

The route stage fills the rows, routes, and then runs up to three antenna
rounds: the antenna check, diodes, and another detailed route.
``ROUTE_ANTENNA_ROUNDS`` in the environment sets another number of rounds, for
a trial run; the antennas left after the last round go to
``antenna_final.rpt``. The engine repairs as it was signed off (five
iterations, jumpers allowed).

The global router's antenna check reads the routes more kindly than the check
on the detailed routes: top-grt-9's global route ended with no antenna
violation, and its detailed route with 79 nets over the limit, nearly all long
nets of the blend unit (SRAM write data and read captures, ratios up to 1,962
on TopMetal1). With a ratio margin of 90% instead of 30%, the global router's
check still found only 43 of those 79 nets.

At the top the rounds keep every net's guides (``flow/antenna_round.tcl``).
The resizer's antenna repair drops the wires of the nets it gives diodes and
routes those nets again globally; at the top their new guides ran over gcells
above the SRAMs where TopMetal1 has one track, and the detailed route after
the first round stalled (9 violations left after 64 iterations with jumpers
allowed, the same with diodes only, and 144 after ten iterations with every
net's wires dropped). A full global route after the diodes, with every wire
dropped, routed clean in 9 minutes but gave 210 new antenna nets. Keeping each
net's guides from the first detailed route, with Metal1 and Metal2 guides from
each diode to the nearest pin of its net, the router only joins the diodes: on
the trial top's routes (top-grt-9, 126 diodes on 79 nets) it ended with 0
violations after 6 iterations, and 14 antenna nets were left for the next
round.

Change stage on the routed database
-----------------------------------

``flow/eco.tcl`` runs between the route stage and the finish stage at both
levels. The engine's stage resizes and buffers drivers only (engine-signoff-6
found one fanout buffer at 325.1 fF against 300 fF, and the stage made it an
``sg13g2_buf_2``). At the top it also adds the delay cells below. The stage:

- extracts the routed database in a session of its own (``flow/extract.tcl``,
  each corner's capacitance scaled as sign-off scales it) and reads the SPEF
  files back, since extraction inside the stage's own session left wires that
  the detailed router refused (DRT-1010, non-orthogonal wire);
- removes, in the engine's first pass (``eco_remove_chains``,
  ``flow/remove_chains.tcl``), chains of series repair buffers: a
  ``rebuffer*`` cell that is its input net's only load and drives one load,
  alone or in a run, where the chain's driver and its last load stand
  within 60 um of each other. Clean-signoff-5's engine signed off at
  +0.083 ns on ``u_spectrum_mul.common_high[10]``, whose path ran through 24
  such buffers (2.6 ns) inside a box of 21 by 23 um; 549 of its 2,013 repair
  buffers drove only another one. On that routed engine the step removed 403
  buffers in 67 chains (trial engine-eco-chains-1, SIGNOFF PASS at
  +0.139 ns). Runs of two and more went first; clean-signoff-7's routed
  engine kept 92 single series buffers within that reach, and flat timing's
  worst functional path at the slow corner, ``u_phase.column_step[1][1]`` to
  ``column_step[0][30]`` at +0.031 ns against the hand-off's +0.10 ns, ran
  through two of them (0.21 ns), so single ones go as well. In
  clean-signoff-8 the step removed 495 buffers in 159 chains, and flat
  functional setup went to +0.136 ns (engine sign-off +0.330 ns);
- gives each driver on a path under 0.2 ns of setup slack (functional mode,
  slow corner) whose output ramps slower than 0.5 ns the same change as a
  driver over a limit (``eco_setup_drivers``, engine only): after the chains
  were gone, an ``sg13g2_xor2_1``, which has one size only, drove 72 fF to
  ``u_spectrum_mul.common_high[22]`` with a 0.94 ns ramp. With both steps the
  trial engine-eco-chains-2 signed off at +0.216 ns setup and +0.100 ns hold;
- gives each driver of a net over the slew or capacitance limit the next
  stronger cell of its kind, and a driver that has none (``sg13g2_o21ai_1``)
  one ``sg13g2_buf_4`` beside it that drives all its loads. The limits are
  the hand-off's, with 5% in reserve: 1.88 ns of transition at every pin
  (``eco_max_transition``) and 75% of each driver's own Liberty capacitance
  limit (``eco_cap_margin``), read from the verbose capacitance check of every
  pin. An SRAM or engine output has no stronger cell, so its
  ``sg13g2_buf_4`` goes to the nearest row clear of placement blockages past
  the macro's edge, and only where that row lies within 40 um of the pin
  (``eco_macro_reach``). Tile SRAM A's read outputs above the table face the
  channel that holds no cells, so they keep their wires. On release 1.0's
  routed engine (engine-eco-1, by hand on the flow of commit ``09ab89a``) the
  stage resized 18 drivers, found 5 such SRAM pins with no row near them, and
  ended with no pin over 1.88 ns and no net over the antenna ratio. Those
  pins are now routed at wider spacing (section Global routing);
- sizes cells for setup to ``eco_setup_margin`` (0.25 ns at the top; the
  engine has none: on clean-signoff-5's routed engine ``repair_timing``
  crashed on the first cell it sized, in the global router's callback, and
  sized two cells for 8 ps once ``global_route -start_incremental`` had run) in the functional mode at the slow corner, with the test
  controls held low and the scan ports left out, since the flow's mode times
  them against a 4.3 ns budget that sign-off does not use (-1.1 ns there).
  Only sizing: no buffer, clone or pin swap, so every net keeps its pins and
  the guides it was routed in. This step and the next run in the first pass
  only: in the second, ``repair_timing`` crashed in the global router's
  callback (``grt::GlobalRouter::addDirtyNet``, signal 11), first on a pin
  swap and then, without swaps, on the first cell it sized. The route stage repairs setup against the global
  route's estimate, and the top of a development build read -0.248 ns in
  flat timing and -0.142 ns in its own sign-off run after a change stage
  without this step, on ``u_regs.cmd_addr[0]`` to ``ack_rdata[4]``, a register
  read path that the stage had not touched (a 1.58 ns ramp from an
  ``sg13g2_a221oi_1`` into 79 fF). Flat timing read that path 0.106 ns below
  the top's sign-off, hence a margin of 0.25 ns for a hand-off margin of
  0.10 ns. The stream inputs on the core clock are timed 0.55 ns later in
  this step (``eco_flat_inputs``, ``eco_flat_input_shift``): their budgets
  count from the mean clock arrival, which flat timing takes over the engines'
  registers too, and after a first form of the step (trial top-eco-5) flat
  timing read ``m_axis_tready`` to ``u_blend.fifo_count[3]`` at +0.060 ns
  against +0.583 ns in the top's own view. On top-route-18's routes (trial
  top-eco-7) the step sized 30 cells and took the stage's own functional setup
  from -0.248 to +0.190 ns, and flat setup went from -0.248 to +0.193 ns;
- repairs hold to ``eco_hold_margin`` (0.08 ns at both levels) in the
  functional mode at the fast corner with delay cells
  (``repair_timing -hold``), with the input port nets held as in the hold
  stage, so that a delay cell goes behind a port buffer (unheld, the repair
  put one between the engine's ``scan_in[0]`` and its buffer after the route
  of clean-signoff-7). The engine's own sign-off kept +0.027 ns after
  its change stage (engine-signoff-8), and flat timing read +0.015 ns on the
  same engine path (``pass_wdata[18]`` into tile SRAM A of engine 0), against
  the hand-off's +0.05 ns. In trial top-eco-7 it added 11 cells (-0.057 to
  +0.095 ns in the stage's view), in trial engine-eco-3 12 (-0.003 to
  +0.080 ns), and flat hold with both went from +0.015 to +0.063 ns;
- puts a ``sg13g2_dlygate4sd3_1`` before the buffer of each stream or scan
  output whose hold slack at the top, in the flow's mode (functional and scan
  ports timed together), is under 0.35 ns, beside the register that drives it:
  the output budgets refer to the mean clock arrival, which the top's own view
  takes over the top's registers and the flat netlist over the engines'
  registers too, 0.23 ns later (own-checks-3: ``m_axis_tdata[13]`` at
  -0.001 ns hold flat and +0.230 ns at the top on the same routes); the stream
  outputs had 3.2 ns of setup slack or more. A first form that read the
  functional mode alone left the scan outputs out, and the flat shift-mode hold
  of ``scan_out[28]``, whose register also drives ``m_axis_tdata[6]``, went
  from +0.031 to -0.030 ns, since that register's output lost the long wire to
  the stream port's buffer;
- puts a ``sg13g2_dlygate4sd3_1`` after the port buffer of each scan input
  whose hold slack in the flow's mode is under 0.35 ns, placed among the
  buffer's loads, which it takes over, with an ``sg13g2_antennanp`` diode
  beside it on the port buffer's wire. That wire, 1,600 um from the west edge
  to engine 0, used to end at the engine's pin and the diode beside it; ending
  at the delay cell's gate, four of them were over the antenna ratio after
  trial top-route-18, and routing them again above Metal2 along the whole band
  stalled the router's guide-tile pass for over half an hour. The flow's mode times the scan inputs
  with the functional budget, and top-signoff-9 missed shift-mode hold at the
  fast corner by 0.093 ns from ``scan_in[0]`` to engine 0, a path the flow
  mode had met. A first form placed the delay cell beside the port buffer,
  where it drove the long wire to the engine (366 fF, top-signoff-10);
- moves each tie cell whose net is over the antenna ratio beside its loads,
  for an SRAM pin to the first row outside the SRAM's halo, and routes its net
  again. The top's ties are split by load before global placement, and the
  placer can leave one on the far side of the SRAM whose pin it ties: after
  trial top-route-18 the tie of blend SRAM 3's ``A_BIST_BM[3]`` stood 215 um
  north of its pin, in the pin channel behind the SRAM, and its net, which
  crossed the SRAM, was the one antenna net that the route stage left (221
  against 200 on Metal2 at the pin, with three diodes on it);
- locks every other cell, legalizes the changed ones within 100 um across and
  20 um (five rows) up or down (a resized cell that was fixed in place, such as an SRAM read capture,
  is legalized too: on trial engine-ndr-1 nine upsized captures overlapped
  their neighbours, which sign-off's placement check failed and LVS read as a
  short). Where that fails, it frees the unchanged cells within 20 um across
  and 8 um up or down of a changed cell, other than the clock tree's buffers
  and gates, and legalizes again (freed, two leaf buffers of the engine moved
  by one site and sign-off's frozen clock tree check failed, trial
  engine-eco-3): in the top's left
  column, an upsized register of the input stream found no gap of its width
  (17.28 um) within that reach, since the widest gap in its eleven rows was
  14.4 um (DPL-0036 after trial top-route-18; the retry freed 2,034 cells and
  placed all). A level that legalizes at the first attempt is unchanged by
  this. It then routes only the nets of changed cells again, each inside the guides
  it was routed in, with Metal1 and Metal2 guides around the changed cells (a
  new net takes the guides of the net its pins were on);
- routes each net that is over the antenna ratio, and whose pins span at
  most 50,000 um2 (``eco_reroute_span``), again with Metal1 and Metal2 only at
  its pins and Metal3 to Metal5 over the span of its pins (a pin on an SRAM or
  an engine by the pin's own box, not the macro's), then runs up to two diode
  rounds as the route stage does for what is left, the longer nets included.
  Routed again above Metal2 over their whole spans, the top's write data nets
  ``u_blend.column_pair[27]`` (pins over 289 x 299 um) and ``net8737``
  (509 x 261 um) kept one tile of the router's guide-tile pass running for
  over half an hour (trials top-eco-3 and top-eco-6), and the engine's capture
  output ``tile_word[0][46]`` (558 x 703 um) stopped it with a C++ exception,
  ``vector::_M_fill_insert`` (trial engine-eco-4); one diode round cured it
  (trial engine-eco-5). ``net5451`` (216 x 62 um), ``net6020`` (242 x 51 um)
  and ``tile_word[0][32]`` (52 x 624 um) were routed so and cured in
  engine-signoff-8; a form that left ``net5451`` to the diode rounds (commit
  ``6bf9260``) ended at 231 against 200 in clean-release-3. The two
  nets that the route stage left over the ratio ran 208 um along the die edge
  on Metal2 and 166 um on Metal1; two diode rounds had put five diodes on each
  without changing their ratios, since the router joined the diodes above
  Metal2.

The stage runs twice (``ECO_PASS`` 1 and 2, logs ``eco.log`` and
``eco_2.log``). The second pass reads the first pass's database and the
extraction that the first pass made of its own routes, and changes what those
routes pushed over a margin; it writes the first pass's database on unchanged
when nothing is left to change. A driver that the first pass does not touch
can still cross a margin, since the nets that it routes again run beside
others: on the engine of clean-release-2, ``tile_word[0][52]``'s read capture
stood at 73.7% of its capacitance limit before the stage and at 80.4% after
it, with neither its cell nor its loads changed, while upsized captures beside
it were legalized and their nets routed again. On the same routes (trial
engine-eco-2, the second pass run by hand on the first pass's database of the
head's flow) the second pass upsized that capture and two others that had
crossed 75%.

Sign-off's ``frozen`` check compares the top's final database with the route
stage's: only sizes, buffers and delay cells may differ, and the ports, the
outline and the clock tree stay.

On the routes of top-grt-10 (top-eco-2 in runs/top_eco_1.rst: the stage run
by hand with the scripts of commit ``d6002a1``), the stage resized 6 drivers,
added one buffer and 38 delay cells, routed 133 nets again to 0 violations,
and routed the two antenna nets above Metal2, after which the antenna check
found no net over the ratio; the flow's slew and capacitance check on the
extracted wires went from 9 slew and 6 capacitance misses to none.

Two earlier forms were tried and left out. The first routed the changed nets
globally again with the incremental router; the new guides of every net then no
longer held the detailed routes (383,675 violations in the detailed router's
first iteration, on the top of top-grt-8). The second ran ``repair_design``
against the extracted wires: its 64 buffers in 47 nets were legalized up to
600 um from where the resizer put them, and the extracted setup went from
+0.016 to -2.256 ns (top-grt-10's routes).

Rows and the power grid at the SRAMs
------------------------------------

The Metal1 followpin rails of the top's grid follow the rows. Rows once ran up
to each SRAM's edge, and in top-signoff-3 every rail that ended on the west
edge of an east-column SRAM stood 0.06 um from the SRAM's own Metal1 (304 M1.b
markers). The floorplan now trims every row beside an SRAM by the SRAM's
20 um halo, which the hard blockage keeps free of cells anyway, so the rails
end 20 um short of the SRAMs.

Reset into the engines
----------------------

In shift mode ``rst_n`` reaches every register through the reset
synchronizers' bypass, and each engine passes it on through a feedthrough to
the next, so engine 3's registers see the top's route to engine 0, three
feedthroughs and engine 3's own reset tree. The engines' timing views can't
show that tree (they keep ``rst_n`` as a setup check against the engine clock),
so the top's sign-off constraints bound only the top's part. The flow alone,
in every mode it runs (``::flow_targets``), bounds the route to engine 0's
``rst_n`` pin so that the whole path stays within 8.51 ns; flat timing checks
it. In own-checks-2 the top's part took 4.2 ns through the reset tree of the
top's registers, and flat shift-mode setup was -1.079 ns.

Thread counts
-------------

The resizer and the routers give other results on another thread count, so
``flow/Makefile`` pins each level's count: 6 for the engine and 8 for the top,
as the recorded builds ran.

Ports and block edges
---------------------

Each level buffers every port that switches with one ``sg13g2_buf_4`` beside
its pin at placement (``flow/LEVEL/port_buffers.tcl``). The clock ports keep
their root gates instead, and the AHB inputs that the design never reads have
no load to buffer. Hold repair, in the hold stage and in the change stage,
leaves the input port nets alone, so its delay cells go behind the port
buffers and every input pin keeps one buffer as its only load (antenna diodes
aside). Before, 44 ``fwd_w0`` pins of the engine and
58 stream and scan inputs of the top met a delay cell first. The floorplan
check holds the rule from placement on (``make check-levels`` at every stage of
both routed levels).

The engine's abstract carries the gate area behind each input pin and the
diffusion area of each output's driver, taken from the routed engine by
``flow/engine_antenna.py``. OpenROAD's abstract has none, and an abstract
without them hid the engine's gates from the top's antenna repair and from
sign-off's antenna check. Before global routing, the top also puts an ``sg13g2_antennanp`` just outside each engine beside
each of its inputs, and one beside each gate that an engine output drives
(``flow/block_diodes.tcl``).

Slew and capacitance margins
----------------------------

Sign-off holds every pin to the kit's own limits. The project's margin check
(``make margins``, ``scripts/margins.py``) keeps a fifth of each limit in
reserve, because the slow standard-cell Liberty's delay and slew tables end at
an input transition of 2.5074 ns, beyond which every tool that reads them
extrapolates. At the slow corner:

- the transition at every pin of a net must be at most 2.0 ns (80% of
  2.5074 ns). Every leaf pin counts, the driver, each load, antenna diodes,
  SRAM and engine pins and the ports, on clock nets as on data nets;
- the load on every driver must be at most 80% of that driver's own Liberty
  ``max_capacitance`` (0.3 pF for most cells, 0.6, 1.2, 2.4 or 4.8 pF for
  the stronger ones, 0.064 pF at an SRAM data output).

The check reads the kit's Liberty (revision 0.1.4) as flat timing does, and
``final_slow.spef`` of each level. It times the engine alone, the top alone
with each engine as its slow timing view, and the flat netlist, each in the
functional and shift modes and once with ``scan_en`` and ``test_mode`` free,
since both sign-off modes hold those trees constant and OpenSTA checks no
limit on a constant net. The engine's timing view carries no
``max_capacitance`` on its outputs, so at the top the engine's output drivers
are judged only in the flat netlist, where they see the top's wires.

Slack margins
-------------

The same check (``make margins``) holds the hand-off timing to these margins
above zero slack:

- flat setup at least +0.10 ns in the functional and shift modes at the slow
  corner, and flat hold at least +0.05 ns in both modes at the fast corner;
- each level's worst setup slack in its own sign-off run at least +0.10 ns.

The flat figures are read from flat timing's summary of the same build
(``build/flat/final/summary.txt``), which times the kit's Liberty with the
extracted parasitics of both levels. Each level's figure is ``setup_slack_ns``
of its sign-off report (``build/signoff/wcc_engine/report.json`` and
``build/signoff/wcc/report.json``), the worst over every mode and corner and
the figure that runs/signoff.csv records as setup. Neither is run again by the
check, so ``make signoff`` runs it after the top's sign-off run. A missing
file, a figure that does not parse, a flat summary that does not end with
``flat timing PASS`` and a sign-off report of another level or without its
slack check all fail. So does a flat summary older than either level's
``final.v``, and a sign-off report whose recorded hash of ``final.odb`` is not
that of the level's database in the build folder.
