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

The routed top of the head's build clean-signoff-8 (runs/clean_signoff_8.rst),
drawn without its supply nets by `make images IMAGE_STAGE=final`: from west to
east the top region, whose eight blend SRAMs lie flat along the north and
south edges with the logic band between them, then the four engine abstracts
with a 40 um channel after each of the first three and the 40 um east strip.
The thin lines at mid-height over the engines are the engine clock branches on
TopMetal2.

runs/wcc_engine_final.png (`build/wcc_engine/final_units.png` of the same
target) shows the routed engine of the same build, with its standard cells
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
(engine 18 min, top 16 min).

Release 1.1 is not made. The head repairs four faults of release 1.0's RTL,
found by tests at the block's ports (RTL freeze, below): a `TABLE` write lost
in all four engines, or written into another entry, when a core reset met it;
an offset of about +512 at pixel (0, 0) of every tile; and accesses refused
for up to 178 ns after a core reset, beyond the Interface's bound of 142.6 ns.

The head's build is clean-signoff-8: `make -j2 signoff JOBS=8
SIGNOFF_FLAGS=--record` in the clean checkout of clean-signoff-7 with the lock
beside it, brought forward to commit `fd7a3d8`, in clean-signoff-7's build
folder, which ran to its end in one run of 3 h 8 min (runs/clean_signoff_8.rst).
Commit `fd7a3d8` changes the change stage after routing: its hold repair
holds the input port nets, as the hold stage does, and the engine's stage
removes single series repair buffers as well as runs of them. The engine
therefore ran again from its change stage and the top from its scan stage;
the stages before were clean-signoff-7's, kept by their content stamps. Its
figures hold for the head: of the commits after `fd7a3d8`, `70106cd` adds the
engine's clear paths to the table SRAM (`make clear-paths`) to `make
signoff`, `30b295a` and `5ed4f89` add a step to the top bench's `core_reset`
run, and the others change documents and run records only. At `70106cd`
the same make, without `--record`, ran again in that build folder
(clean-signoff-8-rerun, 1 h 47 min): every stage was kept by its content stamp,
both levels gave SIGNOFF PASS again with `record` judged against the rows of
clean-signoff-8, and every own check passed, the clear paths among them.
clean-signoff-9 built both levels again from an empty build folder, by `make
-j2 signoff JOBS=8` in a clean clone with the lock beside it, which was
brought forward from `30b295a` to `39b7f71` during the engine's route stage
(those commits change the top bench, its cases and documents only). It ran to
its end in 4 h 7 min with SIGNOFF PASS at both levels (engine 31 checks, top
32, `record` judged and passing), every recorded figure equal to
clean-signoff-8's and every own check passing with the same figures
(runs/clean_signoff_9.rst).

- Both levels are signed off: SIGNOFF PASS at the engine (30 checks) and at
  the top (31 checks, `levels` reading the engine's PASS), each with `lock`
  judged and passing and its rows of runs/signoff.csv renewed with
  `--record`. Engine setup +0.330 ns and hold +0.091 ns; top setup +0.377 ns
  (functional) and +3.403 ns (shift), hold +0.113 ns.
- Every own check of the `signoff` target passed on the build: flat timing
  (functional setup +0.136 ns at the slow corner), the bus register count,
  dispatcher equivalence, idle power (2.89%), the floorplan check of all
  three stages of both levels (`make check-levels`: every input port has one
  buffer as its only load), the hand-off views with their read check, the
  scan flush of the routed engine and of the routed top, and the hand-off
  margins (`make margins`, runs/margins_6.txt). The engine's clear paths
  from its reset synchronizer to the table SRAM, run on the same databases in
  clean-signoff-8-rerun, meet setup by +0.723 ns at the slow corner
  (`u_table.u_macro/A_ADDR[6]`) and hold by +1.159 ns at the fast corner
  (`u_table.u_macro/A_REN`).
- The top bench's `core_reset` run ends with a core reset after `short` and
  the case `resume`, tile (2, 1) and then tile row 2 of columns 0 and 1, which
  must leave with neither band of `short` blended in, as the band tags are
  invalid after a core reset (runs/band_tags_1.rst, commit `5ed4f89`). It
  fails with 384 mismatches when the blend unit keeps its row tag valid bits
  over the reset, and with 192 when it keeps its column tag valid bit. At
  `5ed4f89` the bench, coverage and mutants of the top pass with the figures
  of the targets table (`make bench-top`). The sign-off runs of
  clean-signoff-8 ran the bench before this step; those of clean-signoff-9
  ran it, and the top's gate-level runs passed it on the synthesis and the
  routed netlist.

Earlier builds of the head's RTL: clean-signoff-5 signed off its engine at
+0.083 ns setup, and its top stopped in the route stage with shorts over the
inner blend SRAMs (runs/clean_signoff_5.rst); clean-signoff-6 signed off the
engine of the head's flow, and its top was not finished before the first
access repair changed the top's RTL; clean-signoff-7 signed off both levels on
the flow of `efc9ed0`, with the routed engine's `scan_in[0]` behind a hold
delay cell and flat functional setup at +0.031 ns (runs/clean_signoff_7.rst).

## Targets and measured results

Every figure names the run that made it; runs/README.rst gives each run's
commit and runs/signoff.csv the recorded sign-off figures. Release 1.0 is
commit `384dc72`, and its figures come from engine-signoff-7, top-signoff-11
and clean-release-1, which gave the same databases. The second column is the
head's build clean-signoff-8 (commit `fd7a3d8`, runs/clean_signoff_8.rst):
its sign-off runs of both levels and the own checks run on its databases, the
clear paths from clean-signoff-8-rerun on the same databases. The
margins of the hand-off (transition, load, flat setup and hold, each level's
setup) are checked by `make margins`.

| Target | Limit | Release 1.0 | clean-signoff-8 (head) | Status |
|---|---|---|---|---|
| Throughput, four tiles | at most 4,400 cycles | 4,195 cycles | 4,195 cycles (bench, both sign-off runs) | met |
| Engine tile period | at most 4,300 cycles | 4,194 cycles (`python3 model/check_model.py`) | 4,194 cycles | met |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks, `lock` judged and passing, `record` renewed with `--record`; 31 checks in clean-signoff-8-rerun, with `record` judged against that row | met |
| Engine setup, routed, slow corner | at least +0.10 ns (hand-off) | +0.381 ns | +0.330 ns | met |
| Engine hold, routed, fast corner | not negative | +0.057 ns | +0.091 ns | met |
| Engine clear paths, reset synchronizer to table SRAM, routed (`make clear-paths`) | setup at the slow corner and hold at the fast corner not negative, with extracted parasitics and 5% OCV | not checked (its core reset was not taken at a clock edge) | setup +0.723 ns at `u_table.u_macro/A_ADDR[6]`, hold +1.159 ns at `u_table.u_macro/A_REN`; fails with a margin of a whole period (clean-signoff-8-rerun) | met |
| Engine slew, capacitance, fanout | kit limits | within limits | within limits (worst SRAM read output 37.4 of 64 fF) | met |
| Engine clock slew, port register skew | at most 150 ps, 0.5 ns | 76 ps, 47 ps | 71.0 ps, 69.1 ps | met |
| Engine DRC, LVS, antennas | clean | clean | clean | met |
| Engine static IR drop | at most 1.5% | 0.097% | 0.087% | met |
| Engine netlist against RTL, equivalence | equal | equal (427 of 18,862 compare points rest on random runs, as the check notes) | equal (436 of 18,880 compare points rest on random runs, as the check notes) | met |
| Engine power, workload (typical) | none | 61.5 mW | 60.6 mW |  |
| Engine bench, coverage, mutants (engine draw, top's bench) | sign-off bars | lines 98.8%, branches 97.8%, 26 of 30 mutants | lines 100%, branches 100%, 28 of 30 mutants, 19 of 20 in control logic with both benches (the engine's sign-off run) | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (levels: engine PASS) | SIGNOFF PASS, 31 checks, `lock` judged and passing, `levels` reading the engine's PASS, `record` renewed with `--record`; 32 checks in clean-signoff-8-rerun, with `record` judged against that row | met |
| Top setup, routed, slow corner | at least +0.10 ns (hand-off) | +0.111 ns (functional), +3.842 ns (shift) | +0.377 ns (functional), +3.403 ns (shift) | met |
| Top hold, routed, fast corner | not negative | +0.086 ns | +0.113 ns | met |
| Top slew, capacitance, fanout | kit limits | within limits (worst capacitance 282.7 fF of 300) | within limits (worst slew 0.545 ns of 0.595 ns at blend SRAM 6's `A_DIN[32]`) | met |
| Top change stage against the routed database | only sizes and buffers; ports, outline, clock tree kept | frozen passes: 5 cells resized, 53 added, 185 nets routed again | frozen passes: 49 cells resized, 55 added, 904 nets routed again | met |
| Top clocks | port register skew at most 0.5 ns, clock slew at most 150 ps | 0.257 ns, 87 ps | 0.188 ns, 96.8 ps (at `u_blend.sram_source[6]`) | met |
| Top DRC, LVS, antennas | clean | clean | clean | met |
| Top netlist against RTL, equivalence | equal | equal (70 of 21,251 compare points rest on random runs) | equal (70 of 21,311 compare points rest on random runs) | met |
| Top gate-level bench, workload power, IR drop | pass, none, at most 1.5% | pass; 282.1 mW; 0.087% | pass, 24 of 24 runs; 277.4 mW; 0.112%; 24 of 24 again in clean-signoff-9, with the `core_reset` run's band tag step | met |
| Top bench, coverage, mutants | sign-off bars | top draw 93.3% | lines 98.8%, branches 98.4%, 29 of 30 mutants, 17 of 20 in control logic; the same at `5ed4f89`, whose `core_reset` run also checks the band tags after a core reset (`make bench-top`, runs/band_tags_1.rst) | met |
| Hand-off transition, slow corner | at most 2.0 ns at every pin | top 2.493 ns (12 nets over, a dispatcher select gate), engine 1.790 ns | top 1.829 ns, engine 1.390 ns, flat 1.829 ns (runs/margins_6.txt) | met |
| Hand-off load, slow corner | at most 80% of each driver's capacitance limit | top 95.4%, engine 96.9% (tile SRAM A's read data) | top 74.9%, engine 72.9% (224.6 and 218.7 of 300 fF) | met |
| Flat setup, slow corner, both modes | at least +0.10 ns | +0.009 ns (functional), +0.504 ns (shift) | +0.136 ns (functional, inside each engine at `u_phase.phi[0][30]`), +1.103 ns (shift) (`make flat-timing`) | met |
| Flat hold, fast corner | at least +0.05 ns | +0.054 ns | +0.068 ns | met |
| Starting utilization | 52% | engine 53.0%, top 50.9% | engine 53.2%, top 51.1% | top missed (pending) |
| Outline | at most 10,440,000 um2 (goal) | 6,444 x 1,620 um, 10,439,280 um2 | the same | met |
| Scan chain length | at most 1,000 flip-flops | engine 991, top 966 | engine 992, top 969; the floorplan check of the routed engine counts six chains of 991 and 992 | met |
| Port buffers | one buffer at every switching input and output | every input pin of both levels has one buffer as its only load | every input pin of both levels has one buffer as its only load at floorplan, placement and the routed database (`make check-levels`) | met |
| Bus latency and stations | at most 4 cycles each way, equal; the bus plan's table | 2 cycles each way on every bit of all four engines; 736 of 736 bus registers serve one engine; 8 of 8 table rows match | 2 cycles each way on every bit of all four engines; 736 of 736 bus registers serve one engine; 8 of 8 table rows match (`make bus-registers` on the routed netlists) | met |
| Idle power | at most 15% of workload | 2.85%; fails with the engines' root gates stuck open | 2.89%; fails with the engines' root gates stuck open | met |
| Scan flush, every chain | passes, fails on a cut chain | all 31 chains of the routed top with its four routed engines | all 31 chains of the routed top with its four routed engines (29,717 flip-flops), and the routed engine's six | met |
| Four-state run, control outputs after reset | none unknown | none unknown in 3 reset orders; fails with a reset removed (`make xcheck`) | passes on the head's RTL (`make xcheck`) | met |
| Hand-off views | built from the final databases and read back | block GDS, LEF, Liberty at three corners, flat netlist, SDC and SPEF; engine LEF with antenna areas; views equal flat timing within 1 ps; fails with an engine SPEF missing | block GDS, LEF, Liberty at three corners, flat netlist, SDC and SPEF; views equal flat timing within 1 ps; fails with an engine SPEF missing | met |
| `make signoff` from a clean checkout, with the lock beside it | runs to its end | 172 min, SIGNOFF PASS at both levels (clean-release-1, without the lock beside it) | ran to its end in one run of 3 h 8 min with SIGNOFF PASS at both levels and every own check passing, in a clean checkout with the lock beside it but in clean-signoff-7's build folder (the engine from its change stage, the top from its scan stage); at `70106cd` it ran to its end again in the same folder with every stage kept (clean-signoff-8-rerun, 1 h 47 min, the clear paths included); from an empty build folder at `39b7f71` it ran to its end in 4 h 7 min with the same results (clean-signoff-9) | met |

## RTL freeze

The RTL is frozen at commit `9202658`. A later RTL change needs a reason from
a report, a review finding or a failing test, and is listed here.

| Change | Reason | Checks on the changed RTL |
|---|---|---|
| The dispatcher keeps one copy of its table and pixel select registers per engine (`table_ready`, `table_entry`, `pixel_select`), each loaded with the next value of the shared decision, so that each engine's forward port registers take their selects from logic of their own. Bus latency, tile period and throughput are unchanged. | The worst functional setup path of release 1.0 (runs/worst_paths_1.rst) ran from `u_dispatch.pixel_valid` through the shared table decision and four `sg13g2_buf_1` fanout buffers to one `sg13g2_nand2_1` that drove 267 fF across the port registers of all four engines, at 2.48 ns of transition. | `make dispatch-equiv` proves the dispatcher equivalent to the frozen one by induction (666 of 666 compare points) and fails on a wrong copy; bench, coverage and mutants of the top pass (same five survivors); the bus register count passes on the placed netlists of clean-release-2 (736 of 736 bus registers serve one engine, 8 of 8 table rows); sign-off's equivalence of the routed top against the changed RTL passed in development trial top-signoff-12 (run again with synth.v) and has not run on a release build yet |
| The core reset is taken at a `clk` edge on both edges (`wcc_reset_sync` with `SYNC_ASSERT`), in the top and in each engine; the stream handshakes still close as soon as `rst_n` falls, through a reset chain of their own. `wcc_regs` answers a `TABLE` write at the edge that loads its entry into the engines' port registers (state `SETTLE`, two cycles after the dispatcher sends it), and its acknowledge has no core reset. The bridge sees the running flag two `hclk` cycles after the acknowledge and lets a seen acknowledge end the access first. Bus latency, tile period and throughput are unchanged; a `TABLE` write takes two `clk` cycles longer. | A `TABLE` write answered OKAY was lost in all four engines when a core reset followed the answer by two to four cycles, and a reset falling shortly before the write edge could move the table SRAM's controls inside its setup window (runs/table_reset_1.rst). | the top bench's `core_reset` run sweeps a reset over 84 `TABLE_0` writes and reads each entry back through a tile; it fails on the RTL before (5 writes answered OKAY and lost), and an assertion at the table SRAM wrapper fails there too; all 12 runs, coverage and mutants of both levels pass on the changed RTL, and the engine's own bench gained a reset timed to a free pulse |
| Every FFT stage rounds ties to even, and so does the FFT exit above `FFT_WIDTH` 16: the half-up constant stays in the adder, a tie flag (dropped bits all zero) is registered beside the sum, and the result's LSB is cleared on a tie. The specification, the model and the generated cases changed with it. | Pixel (0, 0) of every tile came out about 512 above its input on I and Q, and column 0 about 40, because halving a + b rounded every tie up (runs/rounding_1.rst). | `make model-check` compares the model with the exact transform under the identity filter and fails on the old rounding ((0, 0) +513.6 against an rms of 12.8 at `FFT_WIDTH` 16) and passes on the new (+2.6 against 15.5); benches, coverage and mutants of both levels pass on the regenerated cases |
| The table SRAM wrapper's assertion flag (`primed` in `wcc_sram_256x32`) starts low. Verification logic only: synthesis removes it. | Sign-off's gate-level runs of the top start registers at random values, and all 24 failed at the first clock edge in the assertion, which compared against an unwritten sample (trial top-signoff-13). | both levels' synthesis netlists are byte for byte those of clean-signoff-5; `signoff run --only gatesim` on that top passed 24 of 24; the assertion still fails the top bench's `core_reset` run on the RTL before the reset repair |
| `wcc_regs` arms at the fifth `clk` edge after `rst_n` rises whether or not a request is up then (two settle flip-flops, `settle_req`, tell when the request synchronizer holds the bridge's own level). A request already up at that edge was raised before the core armed: it is answered ERROR with no effect, or keeps the answer given before the reset if the acknowledge is still high, and the core waits for it to fall. The bridge is unchanged. Bus latency, tile period and throughput are unchanged. | Accesses were refused up to 178 ns after `rst_n` rose, against the Interface's bound of five `clk` and five `hclk` cycles (142.6 ns): the core armed only after it had seen the request low, so a request that the bridge raised into the core's reset, on a running flag seen four `hclk` edges late or restarted by a fabric reset, kept the core unarmed until the bridge gave it up (runs/first_access_1.rst). | the top bench's `core_reset` run sweeps a write and back-to-back reads over 48 core resets of 3 to 9 `clk` cycles and 48 with a fabric reset that ends while `rst_n` is low; it fails on the RTL before (12 and 3 accesses after the bound answered ERROR, the latest 178.3 ns after the rise) and passes after; all 12 runs, coverage (lines 98.8%, branches 98.4%) and mutants (29 of 30, 17 of 20 in control logic, the same four survivors) of the top pass, and the four-state run passes (`make xcheck`); in clean-signoff-7 sign-off's equivalence of the routed top against this RTL and its 24 gate-level runs pass, and so do the bus register count and the dispatcher's equivalence |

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
that flow (clean-release-2) and, with the change stage's hold repair, under
the release bars in clean-release-4, the top's SRAM input drivers fixed beside their
pins for global placement and a second pass of the change stage (commit
`0082c3a`), and the change stage's fixes for the routed top: a wider
legalization where the locked one fails, a diode on each scan input delay
cell's wire, a tie moved beside the SRAM pin it ties, long antenna nets left
to the diode rounds, and setup sizing and hold repair on the extracted wires
(commits `30aaf4d` to `9762a8b`). On the RTL of the head: a `TABLE`
write answered OKAY is in all four tables and one answered ERROR changed none,
at any time of a core reset, with the core reset taken at clock edges (the
top's bench reads 84 writes back through tiles, an assertion guards the table
SRAM's controls, and `make clear-paths` times the clear's path to the SRAM);
the FFT rounds ties to even, and `make model-check` holds pixel (0, 0) and
column 0 to the rounding noise; the core arms after a core reset whether or
not a request is up, so every access whose address phase ends more than five
`clk` and five `hclk` cycles after `rst_n` rises is performed (the top's bench
sweeps 96 resets); the top's bench checks that a core reset leaves every band
tag invalid, by tiles that would match the tags kept from before it. Both levels of the head are laid out and signed off in
clean-signoff-8, by one run of `make signoff`, and again from an empty build
folder in clean-signoff-9, with every target met but the
top's starting utilization (below) and every own check listed in the table
passing; the change stage's hold repair leaves the input
port nets alone, and the engine's change stage removes single series repair
buffers too, which took flat functional setup from +0.031 to +0.136 ns. Each
level's thread count is pinned in flow/Makefile, and two builds of the same
flow gave identical databases.

Open, or listed as a weakness:

- The top region starts at 51.1% in clean-signoff-8, not 52%
  (signoff/pending). The SRAM columns fill the region that the outline goal
  allows, and three floorplans at 52% failed in global routing or placement
  (runs/top_floorplan_3.rst).
- The top's clock slew at the registers is 96.8 ps of 150 ps in
  clean-signoff-8 (release 1.0: 87 ps; 148 ps in trial top-signoff-12).
- Release 1.0 misses the hand-off margins that the project now checks
  (`make margins`): at the top a dispatcher select gate at 2.49 ns and 267 fF,
  95.4% of a limit at worst, and flat functional setup +0.009 ns; in the engine
  tile SRAM A's read data at 96.9% (runs/margins_1.rst, runs/margins_2.rst).
  clean-signoff-8 meets every margin: transition and load at both levels and
  flat (1.829 ns and 74.9% at worst), flat setup (+0.136 ns functional) and
  hold (+0.068 ns), and each level's sign-off setup (runs/margins_6.txt).
- Surviving mutants (runs/mutants_3.rst, commit `9dddfd6`). Engine 2, 11
  and 90 and the top's 2, 92, 107 and 109 survive, each with a written reason
  why no test at the engine's or the block's ports within the documents sees
  it (runs/mutants_1.rst, runs/mutants_2.rst, where they carry their old
  numbers). At a release the sign-off command judges the engine's draw by the
  top's bench alone.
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
| `make signoff-engine` | the engine to GDS, its scan flush, its clear paths to the table SRAM (`make clear-paths`) and a full `signoff` run |
| `make signoff` | both levels to GDS, the scan flushes, the engine's clear paths to its table SRAM, a full `signoff` run of each (with `SIGNOFF_FLAGS=--release`, under the release bars), the bus register count, flat timing, the idle power ratio, the hand-off views with their read check and the slew, capacitance and slack margins |
| `make bus-registers FLAT_STAGE=place` | the register count along every bus of the flat netlist, each row of the bus plan's bus table held to the traced paths, and once each with a station bypassed, a station shared by two engines and a wrong table row, which must fail |
| `make flat-timing` | flat timing of both routed levels in both modes at the slow and fast corners, and three times on bad inputs (a tighter clock, a missing SPEF, the resets' max delay removed), which must fail; an endpoint that only a max delay from an unclocked input bounds (a reset synchronizer's first stage) counts as bounded; each session also writes, unjudged, its 300 worst endpoints per path group, the worst slack through each group of ports and the worst paths into the forward port registers |
| `make margins` | slew and capacitance margins of the routed engine, the top on the engine's timing view and the flat netlist at the slow corner, and the setup and hold margins of flat timing's summary and of both levels' sign-off reports, which must exist already, after runs with a transition limit of 0.5 ns, with the engine's view missing and with the slack reports missing, which must all fail |
| `make clear-paths` | setup and hold from the engine's reset synchronizer through the flip-flops' clear pins to its table SRAM, on the routed engine at the slow and fast corners, and once with a margin of a whole period, which must fail |
| `make idle-power` | idle against workload standard-cell power on the routed netlists, and once with the engines' root gates held open, which must fail |
| `make views` | the hand-off views of both levels into build/views/, from their final databases (no flow stage runs) |
| `make views-check` | every view read once as chip integration reads it, flat setup and hold from the views against flat timing's within 1 ps, and once with an engine SPEF missing, which must fail |
| `make check-levels` | the floorplan check (outline, utilization, keep-outs, pin sides, port buffers, scan chains) on both routed levels at the floorplan, once placed and once routed |
| `make images IMAGE_STAGE=final` | a picture of each level at a stage, and one of the engine with its cells coloured by unit (`build/wcc_engine/final_units.png`) |
| `make wcc_engine-place` | one level through one stage (any level and stage) |
| `make cases` | regenerates tests/cases/ and tests/engine/ from the model |
| `make dispatch-equiv` | the dispatcher proved equivalent to the frozen RTL's by induction, and once with a wrong select copy, which must fail |

`make ci` took 23 minutes on a clean clone of commit `72fbd84` (run as `.ci/run`
with an empty HOME and a bare environment, alone on the machine). `build/` is the build
folder; on a work machine it can be a link to a folder outside the checkout.
