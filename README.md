# wcc: wavefront curvature corrector

`wcc` removes the residual defocus that wavefront curvature leaves away from
scene center in a spaceborne spotlight SAR image, after polar-format image
formation. Overlapped 32x32 tiles arrive on a 32-bit AXI4-Stream input, four
identical filter engines (`wcc_engine`, a hardened partition placed four times)
filter them with exp(j*phi) in the two-dimensional frequency domain, and the top
blends the filtered tiles back into a stripe on a 32-bit AXI4-Stream output.
Configuration is over AHB-Lite. The block is built in IHP SG13G2 for a core
clock of 117.5 MHz (8.51 ns).

![Routed top](runs/wcc_final.png)

The routed top of release 1.0 (run clean-release-1, whose databases equal
those of top-signoff-11 and clean-signoff-4), drawn without its supply nets by
`make images IMAGE_STAGE=final`: from west to east the top region, whose eight
blend SRAMs lie flat along the north and south edges with the logic band
between them, then the four engine abstracts with a 40 um channel after each
of the first three and the 40 um east strip. The thin lines at mid-height over
the engines are the engine clock branches on TopMetal2.

runs/wcc_engine_final.png (`build/wcc_engine/final_units.png` of the same
target) shows the routed engine of the same run, with its standard cells
coloured by unit and without its power grid and routing. The FFT takes the
west part of the logic area between the tile SRAMs. The phase unit is placed
east of it under the table SRAM, the interpolation along the east edge and the
spectrum multiply in the south-east corner. Cells that the resizer added are
counted with the unit of most of their neighbours.

Release 1.0 is commit `384dc72` and is the signed-off release; a tag is only
a convenience of a clone. `make -j2 signoff JOBS=4` on a clean checkout of that
commit (run clean-release-1) ran to its end in 172 min with SIGNOFF PASS at
both levels: the engine with 30 checks passing and the top with 31, each within
2% of the record in runs/signoff.csv. Every own script of that build passed.
`signoff run --release` on each level of the same build gave SIGNOFF PASS too
(engine 18 min, top 16 min). Its databases are bit for bit those of
engine-signoff-7 and top-signoff-11, the recorded sign-off runs of the flow of
commit `abddc13`, and of clean-signoff-4. The figures below come from those
runs unless a row names another.

Release 1.1 is not made yet. Since release 1.0 the dispatcher keeps one copy of
its select registers per engine (RTL freeze, below), both levels repair and
change their routed databases to hand-off margins, and the engine routes tile
SRAM A's read data at wider spacing (doc/flow.rst). The clean build of commit
`bcf884b` (clean-release-2) signed the engine off and stopped in the top's
global route; its cause, write data multiplexers of an inner blend SRAM placed
in the pin channel behind it, is fixed (commit `0082c3a`), and the top's global
and detailed routes now converge (top-grt-17, top-route-18). The top's change
stage then stopped, first in legalization and then in a detailed route that
did not end. The causes were a packed left column and the stage's reroute of
antenna nets above Metal2 over their whole spans, which stalled on two blend
SRAM write data nets; the stage's own scan input delay cells had left their
1,600 um wires without a diode, and a tie cell stood behind the SRAM whose pin
it ties (runs/release_2.rst). With those fixed, the top of a development
build was finished (trial top-eco-4): flat setup read -0.248 ns and flat hold
+0.015 ns, and the top's own sign-off run -0.142 ns of setup, so the change
stage now also sizes for setup and repairs hold to margins of its own (commits
`7f1ad2d` and `2f88405`); in development trials on the same routes, flat timing
then met every hand-off slack margin (top-eco-7 with engine-eco-3's netlist:
setup +0.193 ns and +0.774 ns, hold +0.063 ns), and the sign-off command
judged that top in a scratch folder with every check passing but `record`
(`lock` not applicable there; size, equivalence and gate-level simulation in a
second run) (top-signoff-12: setup
+0.303 ns, hold +0.101 ns; margins-4: 1.725 ns and 74.3% at the top). A clean
build of commit `3c0d649` (clean-release-3) was stopped by hand after the
engine's sign-off failed its antenna check on one net, which an antenna rule of
that commit had left to the diode rounds. So no build of the
head's flow has a signed-off top yet, and the margins that release 1.1 is to
reach are met only where a row below says so.

## Targets and measured results

Every figure names the run that made it; runs/README.rst gives each run's
commit and runs/signoff.csv the recorded sign-off figures.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Throughput, four tiles | at most 4,400 cycles | 4,195 cycles | met | engine-signoff-7, workload |
| Engine tile period | at most 4,300 cycles | 4,194 cycles | met | `python3 model/check_model.py` |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | met | engine-signoff-7 |
| Engine setup, routed, slow corner | not negative | +0.381 ns (both modes) | met | engine-signoff-7 |
| Engine hold, routed, fast corner | not negative | +0.057 ns | met | engine-signoff-7 |
| Engine slew, capacitance, fanout, port buffers | kit limits | within limits; one buffer upsized by the change stage | met | engine-signoff-7 |
| Engine clock slew, port skew | at most 150 ps, 0.5 ns | 76 ps, 47 ps | met | engine-signoff-7 |
| Engine DRC, LVS, antennas | clean | clean | met | engine-signoff-7 |
| Engine static IR drop | at most 1.5% | 0.097% | met | engine-signoff-7 |
| Engine netlist against RTL, equivalence | equal | equal (427 of 18,862 compare points rest on random runs, as the check notes) | met | engine-signoff-7 |
| Engine power, workload | none | 61.5 mW (typical) | | engine-signoff-7 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (levels: engine PASS) | met | top-signoff-11 |
| Top setup and hold, routed | not negative | setup +0.111 ns (functional, slow), +3.842 ns (shift); hold +0.086 ns (fast, both modes) | met | top-signoff-11 |
| Top slew, capacitance, fanout, port buffers | kit limits | within limits (worst capacitance 282.7 fF of 300) | met | top-signoff-11 |
| Top change stage against the routed database | only sizes and buffers; ports, outline, clock tree kept | pass (frozen): 5 cells resized, 53 added, 185 nets routed again | met | top-signoff-11 |
| Top clocks | port skew at most 0.5 ns, clock slew at most 150 ps | 0.257 ns, 87 ps | met | top-signoff-11 |
| Top antennas | ratio at most 200 | no net over the ratio, with the engines' gate areas in their abstract | met | top-signoff-11 |
| Top DRC, LVS | clean | clean | met | top-signoff-11 |
| Top netlist against RTL, equivalence | equal | equal (70 of 21,251 compare points rest on random runs, as the check notes) | met | top-signoff-11 |
| Top gate-level bench, power, IR drop | pass, none, at most 1.5% | gatesim passes; 282.1 mW on the workload (typical; each engine with its own run's 61.5 mW); IR drop 0.087% | met | top-signoff-11 |
| Static IR drop, both levels | at most 3% per rail | VDD 0.160%, VSS 0.175% (each level's worst drop added) | met | engine-signoff-7, top-signoff-11 |
| Bench, coverage, mutants | sign-off bars | lines 98.8%, branches 97.8%, mutants 86.7% (engine draw); top draw 93.3% | met | engine-signoff-7, top-signoff-11 |
| Engine sign-off, head's flow (commit `bcf884b`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks with `lock` judged; setup +0.392 ns, hold +0.027 ns (1.0: +0.381, +0.057); 61.6 mW (1.0: 61.5); IR drop 0.105% (1.0: 0.097%); engine draw 28 of 30 mutants and 100% of lines and branches with the engine's own bench (1.0: 26 of 30, 98.8%, 97.8%) | met | clean-release-2 |
| Engine sign-off, head's flow (commit `0082c3a`, development build) | SIGNOFF PASS | SIGNOFF PASS, 31 checks with `lock` judged; setup +0.392 ns, hold +0.027 ns, 61.6 mW | met | engine-signoff-8 |
| Hand-off transition, slow corner | at most 2.0 ns at every pin | release 1.0: top 2.493 ns (12 nets over, a dispatcher select gate), engine 1.790 ns; head's flow: engine 1.738 ns; top 1.725 ns and flat 1.738 ns in a development trial (top-eco-7 with engine-signoff-8's engine) | top missed in 1.0; met in a trial of the head | margins-1, engine-signoff-8 (runs/margins_3.txt), margins-4 (runs/margins_4.txt) |
| Hand-off load, slow corner | at most 80% of each driver's own capacitance limit | release 1.0: top 95.4%, engine 96.9% (tile SRAM A's read data, 62.0 of 64 fF); `bcf884b`: engine 80.4% (a read capture at 241.1 of 300 fF, whose wire grew when the change stage routed its neighbours again; worst SRAM read output 41.9 of 64 fF); head's flow, with a second change pass: engine 74.6% (a read capture at 223.9 of 300 fF); top 74.3% (a fanout buffer at 222.8 of 300 fF) and flat 74.6% in a development trial (top-eco-7) | met on the head's engine and in a trial of the top; top missed in 1.0 | margins-1, clean-release-2, engine-signoff-8 (runs/margins_3.txt), margins-4 (runs/margins_4.txt) |
| Hand-off setup and hold, flat | setup at least +0.10 ns in both modes (slow), hold at least +0.05 ns (fast) | release 1.0: setup +0.009 ns (functional), +0.504 ns (shift); hold +0.054 ns. Head's flow, development trials only (no build): `3c0d649` -0.248 ns, +0.782 ns, +0.015 ns (top-eco-4); `2f88405` +0.193 ns, +0.774 ns, +0.063 ns (top-eco-7 with engine-eco-3's netlist) | functional setup missed in 1.0; met in a trial of the head | margins-2, runs/release_2.rst |
| Each level's sign-off setup | at least +0.10 ns | release 1.0: engine +0.381 ns, top +0.111 ns; head's flow: engine +0.392 ns (engine-signoff-8); top -0.142 ns on `3c0d649` (top-eco-4, a sign-off run stopped before its end), +0.303 ns with hold +0.101 ns on `2f88405`'s change stage (top-signoff-12, a development trial) | met in a trial of the head | engine-signoff-7, top-signoff-11, engine-signoff-8, top-signoff-12 |
| Starting utilization | 52% | engine 53.0%, top 50.9% | top missed (pending) | floorplan check, top-grt-11 to 14 |
| Outline | at most 10,440,000 um2 (goal) | 6,444 x 1,620 um, 10,439,280 um2 | met | top-signoff-11 |
| Scan chain length | at most 1,000 flip-flops | engine 991, top 966 | met | floorplan check |
| Port buffers | one buffer at every switching input and output | every input pin of both levels has one buffer as its only load | met | `make check-levels` |
| Bus latency and stations | at most 4 cycles each way, equal; the bus plan's table | 2 cycles each way on every bit of all four engines; 736 of 736 bus registers serve one engine; 8 of 8 table rows match | met | clean-release-1 |
| Flat timing, both modes, slow and fast | met | setup +0.009 ns (functional), +0.504 ns (shift); hold +0.054 ns in both modes | met | clean-release-1 |
| Idle power | at most 15% of workload | 2.85% (routed netlists with extracted wires); fails with the engines' root gates stuck open | met | clean-release-1 |
| Scan flush, every chain | passes, fails on a cut chain | all 31 chains of the routed top with its four routed engines pass (990 or 991 flip-flops through each engine's chains); engine chains pass in CI, and a cut chain fails there | met | clean-release-1, `make scan-flush-engine` |
| Four-state run, control outputs after reset | none unknown | none unknown in 3 reset orders; fails with a reset removed | met | `make xcheck` |
| Hand-off views | built from the final databases and read back | block GDS, LEF, Liberty at three corners, flat netlist, SDC and SPEF; engine LEF with antenna areas on all 602 signal pins, Liberty and budgets; flat setup and hold from the views equal flat timing's within 1 ps; fails with an engine SPEF missing | met | clean-release-1 |
| `make signoff` from a clean checkout of the release | runs to its end | ran to its end in 172 min (`make -j2 signoff JOBS=4`): engine and top SIGNOFF PASS, record within 2% of runs/signoff.csv; scan flushes, bus registers, flat timing, idle power, floorplan check of both levels at three stages, views and their read check all pass; `--release` on each level: SIGNOFF PASS | met | clean-release-1 (commit `384dc72`) |

## RTL freeze

The RTL is frozen at commit `9202658`. A later RTL change needs a reason from
a report, a review finding or a failing test, and is listed here.

| Change | Reason | Checks on the changed RTL |
|---|---|---|
| The dispatcher keeps one copy of its table and pixel select registers per engine (`table_ready`, `table_entry`, `pixel_select`), each loaded with the next value of the shared decision, so that each engine's forward port registers take their selects from logic of their own. Bus latency, tile period and throughput are unchanged. | The worst functional setup path of release 1.0 (runs/worst_paths_1.rst) ran from `u_dispatch.pixel_valid` through the shared table decision and four `sg13g2_buf_1` fanout buffers to one `sg13g2_nand2_1` that drove 267 fF across the port registers of all four engines, at 2.48 ns of transition. | `make dispatch-equiv` proves the dispatcher equivalent to the frozen one by induction (666 of 666 compare points) and fails on a wrong copy; bench, coverage and mutants of the top pass (same five survivors); the bus register count passes on the placed netlists of clean-release-2 (736 of 736 bus registers serve one engine, 8 of 8 table rows); sign-off's equivalence needs a routed top and has not run on the changed RTL |

| Level | Standard cells at synthesis | Cell area after scan | Row area | Starting utilization | Outline |
|---|---|---|---|---|---|
| `wcc_engine` | 39,395 cells, 639,232 um2 | 726,201 um2 | 1,368,906 um2 | 53.0% | 1,165.44 x 1,595.16 um |
| `wcc`, top region | 24,252 cells, 492,001 um2 | 577,538 um2 | 1,133,925 um2 | 50.9% | 1,602.1 x 1,595.2 um |
| block | | | | | 6,444 x 1,620 um, 10,439,280 um2 |

## What is closed and what is open

Closed: the specification, interface, bus plan with its table of the eight
buses, chip integration manual and review table (doc/), the bit-exact
reference model and its generated cases, the RTL of every unit at full size
with all 20 SRAMs (frozen), the self-checking testbench with coverage and
mutants passing the sign-off bars, the constraints of both levels and modes,
synthesis that keeps every register of the RTL (engine-rtl-2), both levels
routed to GDS and SIGNOFF PASS (engine-signoff-7, top-signoff-11), a change
stage after routing at both levels, one port buffer as the only load of every
input pin of both levels, the engines' antenna areas in their abstract, flat
setup and hold met in both modes, the bus register count against the bus
table, idle power, scan flush of every chain, and the hand-off views with their
read check (`make views`, `make views-check`), all in release 1.0. Since then,
on the head: the engine's own testbench at its ports, the dispatcher's select
copies with their equivalence proof, the margin check (`make margins`), the
margins in the flow's repair and change stages, and the engine signed off on
that flow (clean-release-2), the top's SRAM input drivers fixed beside their
pins for global placement and a second pass of the change stage (commit
`0082c3a`), and the change stage's fixes for the routed top: a wider
legalization where the locked one fails, a diode on each scan input delay
cell's wire, a tie moved beside the SRAM pin it ties, long antenna nets left
to the diode rounds, and setup sizing and hold repair on the extracted wires
(commits `30aaf4d` to `9762a8b`). Each level's thread count is
pinned in flow/Makefile, and two builds of the same flow gave identical
databases.

Open, or listed as a weakness:

- The top region starts at 50.9%, not 52% (signoff/pending). The SRAM columns
  fill the region that the outline goal allows, and three floorplans at 52%
  failed in global routing or placement (runs/top_floorplan_3.rst).
- Release 1.1 is not made. No build of the head's flow has a routed top from a
  clean checkout: clean-release-2 stopped in the top's global route, and
  clean-release-3 (commit `3c0d649`) was stopped after the engine's sign-off
  failed its antenna check on `net5451`, a rule since reverted (commit
  `2f88405`). The head's change stage (setup sizing, hold repair, the antenna
  rules of commit `9762a8b`) has run only in development trials on
  top-route-18's routes and engine-signoff-8's routes (top-eco-7,
  engine-eco-3), each stage run by hand; the dispatcher change has routed
  timing only there. The clean build and `--release` on each level are the next
  step (runs/release_2.rst).
- The flat hold figure of +0.063 ns joins a top built on engine-signoff-8's
  views with engine-eco-3's netlist; a build whose top is placed on the hold
  repaired engine's own views has not run. With engine-signoff-8's engine,
  `make margins`' script failed flat hold (+0.015 ns) and passed the rest
  (margins-4).
- The engine's change stage of the head's flow has finished only in a
  development trial. Its first pass (hold repair) ran in engine-eco-3, whose
  second pass moved two clock leaf buffers by one site and failed sign-off's
  frozen clock tree (fixed in commit `cb5c0ac`). With that fix the second pass
  stopped with a C++ exception in the router when routing tile SRAM A's
  capture output `tile_word[0][46]` (pins over 558 x 703 um) again above Metal2
  (engine-eco-4). Long antenna nets now go to the diode rounds. With that, the
  second pass ended with no antenna net (engine-eco-5). Sign-off's antenna,
  frozen, electrical, slack, placement and routing checks then passed on it,
  run alone (setup +0.392 ns, hold +0.093 ns against engine-signoff-8's
  +0.027 ns); its full sign-off has not run.
- Release 1.0 misses the hand-off margins that the project now checks
  (`make margins`): at the top a dispatcher select gate at 2.49 ns and 267 fF,
  95.4% of a limit at worst, and flat functional setup +0.009 ns; in the engine
  tile SRAM A's read data at 96.9% (runs/margins_1.rst, runs/margins_2.rst).
  The head's engine meets both (1.738 ns and 74.6% on engine-signoff-8, a
  development build whose change stage ran its second pass by hand on the
  first pass of the same code; runs/margins_3.txt); its hold slack is
  +0.027 ns against +0.057 ns in release 1.0.
- Surviving mutants. The engine's own testbench at its ports kills engine
  survivors 10 and 31 (runs/mutants_2.rst). Engine 2, 12, 90 and 101 and the
  top's 2, 21, 91, 106 and 108 survive, each with a written reason why no test
  at the engine's or the block's ports within the documents sees it
  (runs/mutants_1.rst, runs/mutants_2.rst). At a release the sign-off command
  judges the engine's draw by the top's bench alone (26 of 30).
- A TABLE write answered OKAY and then cut by a core reset within about two
  cycles is lost in all four engines. The specification gives no outcome for
  that case, so the testbench does not judge it.
- The fabric reset during a write (S3) can't be seen at the ports in
  zero-delay simulation.
- The kit's antenna deck made blind to diodes, run by KLayout on the top GDS
  as a probe: on the top GDS of release 1.0 (clean-release-1, run
  antenna-probe-3) it marks the same 32 markers as on clean-signoff-4's, on 8
  gate polygons, all in the top region and none at an engine's
  pins; the worst summed ratio is 209.2 against 200 (204.1 on top-eco-2's
  GDS). Sign-off's antenna check, which now sees the engines' gates through
  their abstract, passes.
- Sign-off reads the standard-cell Liberty of the OpenROAD flow scripts'
  platform (revision 0.1.3); the flow and flat timing read the kit's (0.1.4),
  which is slower (runs/engine_signoff_5.rst).
- The supply straps are the block's pins on TopMetal2 and are taken as ideal;
  fed only at their ends they would drop about 26 mV (Floorplan and clocking,
  section IR drop across the levels).


## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level self-checking testbench, and the engine's testbench at its own ports |
| model/ | the bit-exact reference model, its checks and the case generators |
| tests/cases/ | generated test cases of the top (generator: model/gen_cases.py) |
| tests/engine/ | generated tiles and results of the engine's testbench (generator: model/gen_engine_cases.py) |
| flow/ | Yosys and OpenROAD scripts, one per stage, with the SDC of each level |
| designs/, signoff/ | sign-off configuration; the limits files are locked |
| doc/ | specification, interface, bus plan, floorplan and clocking, chip integration, review |
| runs/ | run table, run records, pictures and report excerpts |

## Tools

The project needs, as installed on the build machine: `signoff` (the sign-off
command), Yosys 0.69 with read_slang, OpenROAD 26Q2 and OpenSTA (`sta`), Verilator 5.046 with a C++
compiler, Python 3 with NumPy, KLayout's Python module (`$PYTHON_EXE`, for the
GDS stream), GNU make, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with its
SRAM macros, and the kit's extraction rules as installed with
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, the benches with coverage and mutants through `signoff` (the engine's with its own bench as well), the engine flow through placement with its checks, `signoff --early` on both levels, the floorplan check and the engine's scan flush and the four-state run |
| `make wcc-place ENGINE_VIEW_STAGE=place` | the top through placement, on the placed engine's views |
| `make signoff-engine` | the engine to GDS, its scan flush and a full `signoff` run |
| `make signoff` | both levels to GDS, the scan flushes, a full `signoff` run of each (with `SIGNOFF_FLAGS=--release`, under the release bars), the bus register count, flat timing, the idle power ratio, the hand-off views with their read check and the slew, capacitance and slack margins |
| `make bus-registers FLAT_STAGE=place` | the register count along every bus of the flat netlist, each row of the bus plan's bus table held to the traced paths, and once each with a station bypassed, a station shared by two engines and a wrong table row, which must fail |
| `make flat-timing` | flat timing of both routed levels in both modes at the slow and fast corners, and twice on bad inputs, which must fail |
| `make margins` | slew and capacitance margins of the routed engine, the top on the engine's timing view and the flat netlist at the slow corner, and the setup and hold margins of flat timing's summary and of both levels' sign-off reports, which must exist already, after runs with a transition limit of 0.5 ns, with the engine's view missing and with the slack reports missing, which must all fail |
| `make idle-power` | idle against workload standard-cell power on the routed netlists, and once with the engines' root gates held open, which must fail |
| `make views` | the hand-off views of both levels into build/views/, from their final databases (no flow stage runs) |
| `make views-check` | every view read once as chip integration reads it, flat setup and hold from the views against flat timing's within 1 ps, and once with an engine SPEF missing, which must fail |
| `make check-levels` | the floorplan check (outline, utilization, keep-outs, pin sides, port buffers, scan chains) on both routed levels at the floorplan, once placed and once routed |
| `make images IMAGE_STAGE=final` | a picture of each level at a stage, and one of the engine with its cells coloured by unit (`build/wcc_engine/final_units.png`) |
| `make wcc_engine-place` | one level through one stage (any level and stage) |
| `make cases` | regenerates tests/cases/ and tests/engine/ from the model |
| `make dispatch-equiv` | the dispatcher proved equivalent to the frozen RTL's by induction, and once with a wrong select copy, which must fail |

`make ci` took 22 minutes on a clean clone of commit `73e15d4` (run as `.ci/run`
with an empty HOME, beside other jobs on the machine). `build/` is the build
folder; on a work machine it can be a link to a folder outside the checkout.
