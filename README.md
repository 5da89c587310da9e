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

The routed top (run `top-eco-2`: the routes of `top-grt-10`, flow of commit
`15a8c3d`, through the change stage of commit `d6002a1`): from
west to east the top region, whose eight blend SRAMs lie flat along the north
and south edges with the logic band between them, then the four engine
abstracts with a 40 um channel after each of the first three and the 40 um east
strip. runs/wcc_engine_place.png shows the placed engine.

## Targets and measured results

The engine's figures come from the flow of commit `eefd731` (runs/README.rst
gives each run's commit): the engine built from synthesis to GDS and signed off
in full (`engine-signoff-5`, recorded in runs/signoff.csv). The top's figures
come from the top rebuilt from synthesis to routing on that engine's views with
the flow of commit `15a8c3d` (`top-grt-10`), taken through the change stage and
the finish stage of commit `d6002a1` by hand in the same build (`top-eco-2`),
signed off in full (`top-signoff-8`, recorded) and checked by the own scripts
(`own-checks-4`); `make signoff` on a clean clone of `d6002a1` rebuilt both
levels to the same figures (`clean-signoff-3`); runs/top_eco_1.rst has these
runs. Figures marked
"estimated" come from wires estimated before routing. The rows of the floorplan
check and the model check come from those commands on the same RTL.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Throughput, four tiles | at most 4,400 cycles | 4,195 cycles | met | engine-signoff-5, workload |
| Engine tile period | at most 4,300 cycles | 4,194 cycles | met | `python3 model/check_model.py` |
| Engine setup, routed, slow corner | not negative | +0.191 ns (functional), +0.374 ns (shift mode, recovery included); feedthroughs met | met | engine-signoff-5 |
| Engine hold, routed, fast corner | not negative | +0.088 ns | met | engine-signoff-5 |
| Engine slew, capacitance, fanout, port buffers | kit limits | within limits | met | engine-signoff-5 |
| Engine clock slew, port skew | at most 150 ps, 0.5 ns | 64 ps, 36 ps | met | engine-signoff-5 |
| Engine DRC, LVS, antennas | clean | clean | met | engine-signoff-5 |
| Engine static IR drop | at most 1.5% | 0.080% | met | engine-signoff-5 |
| Engine equivalence, synthesis to layout | equal | equal | met | engine-signoff-5 |
| Engine netlist against RTL | equal | 133 of 5,946 registers unproved (merged registers) | open | engine-signoff-5 |
| Engine gate-level bench | passes from random starts and all ones | passes on the synthesis and routed netlists | met | engine-signoff-5 |
| Engine power, workload | none | 61.2 mW (typical) | | engine-signoff-5 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, rtl open (pending) | open | engine-signoff-5 |
| Top routing | no overflow, no DRC | global route without overflow; detailed route 0 violations after each of the route stage's three antenna rounds and after the change stage | met | top-grt-10, top-eco-2 |
| Top setup and hold, routed | not negative | setup +0.081 ns, hold +0.092 ns (every mode and corner) | met | top-signoff-8 |
| Top slew, capacitance, fanout, port buffers | kit limits | within limits; every switching port buffered | met | top-signoff-8 |
| Top change stage against the routed database | only sizes and buffers; ports, outline, clock tree kept | pass (frozen) | met | top-signoff-8 |
| Top clocks | port skew at most 0.5 ns, clock slew at most 150 ps | pass | met | top-signoff-8 |
| Top antennas | ratio at most 200 | no net over the ratio | met | top-signoff-8 |
| Top DRC, LVS | clean | clean | met | top-signoff-8 |
| Top netlist against RTL, equivalence | equal | equal (70 of 21,269 compare points on 20,000 random cycles, not a full proof) | met | top-signoff-8 |
| Top gate-level bench, power, IR drop | pass, none, at most 1.5% | gatesim passes; 280.6 mW on the workload (typical; each engine with the 61.24 mW of its own run); IR drop 0.079% | met | top-signoff-8 |
| Static IR drop, both levels | at most 3% per rail | VDD 0.134%, VSS 0.158% (each level's worst drop added, doc/floorplan.rst) | met | engine-signoff-5, top-signoff-8 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 30 checks pass; open: levels (the engine is OPEN on rtl) | open | top-signoff-8 |
| Bench, coverage, mutants | sign-off bars | pass (lines 98.8%, branches 97.8%, mutants 86.7% in the engine run; the top run's mutants pass) | met | engine-signoff-5, top-signoff-8 |
| Starting utilization | 52% | engine 53.3%, top 49.2% (the SRAM columns set the top region's width) | top missed | floorplan check |
| Outline | 4:1 strip | 6,480 x 1,620 um (4:1) | met | floorplan check |
| Scan chain length | at most 1,000 flip-flops | engine 989, top 963 | met | floorplan check |
| Scan flush, every chain | passes, fails on a cut chain | all 31 chains of the routed top with its four routed engines pass; engine chains pass in CI, and a cut chain fails there | met | own-checks-4, `make scan-flush-engine` |
| Four-state run, control outputs after reset | none unknown | none unknown in 3 reset orders; fails with a reset removed | met | `make xcheck` |
| Bus latency | at most 4 cycles each way, equal | 2 cycles each way on every bit of all four engines (routed netlists); fails with a station bypassed | met | own-checks-4 |
| Flat timing, both modes, slow and fast | met | setup +0.016 ns (functional), +1.112 ns (shift mode); hold +0.060 ns in both modes | met | own-checks-4 |
| `make signoff` from a clean checkout | runs to its end | ran to its end in 182 min on a clean clone of `d6002a1` (`make -j2 signoff JOBS=4`, clean-signoff-3): engine SIGNOFF OPEN on rtl with engine-signoff-5's figures; the top rebuilt through the change stage to the database of top-eco-2 (same cell area, wire length, slack and hold as top-signoff-8); the top's run ended SIGNOFF FAIL only on the two pending rows under which nothing failed any more (electrical, antenna; removed after that commit); scan flushes, bus registers, flat timing and idle power passed with own-checks-4's figures | met | clean-signoff-3 |
| Idle power | at most 15% of workload | 2.85% (routed netlists with extracted wires) | met | own-checks-4 |

## RTL freeze

The RTL is frozen at commit `9202658`; every run in the table uses that RTL.
A later RTL change needs a reason from a report, a review finding or a failing
test, and is listed here.

| Level | Standard cells at synthesis | Cell area after scan | Row area | Starting utilization | Outline |
|---|---|---|---|---|---|
| `wcc_engine` | 40,046 cells, 643,838 um2 | 730,236 um2 | 1,368,906 um2 | 53.3% | 1,165.44 x 1,595.16 um |
| `wcc`, top region | 23,968 cells, 490,003 um2 | 575,292 um2 | 1,170,273 um2 | 49.2% | 1,638.1 x 1,595.2 um |
| block | | | | | 6,480 x 1,620 um, 10,497,600 um2 |

At 52% the engine would need 1,404,300 um2 of rows, 2.6% more than it has,
within the two points the floorplan check allows. The top region can't be
narrower than its two SRAM columns (1,629 um with the keep-out towards engine
0), so the top starts at 49.2%. The block outline, 6,480 x 1,620 um
(10,497,600 um2, a 4:1 strip), is the goal for `die_area_um2`.

## What is closed and what is open

Closed: the specification, interface, bus plan and review table (doc/), the
bit-exact reference model and its generated cases, the RTL of every unit at full
size with all 20 SRAMs (frozen), the self-checking testbench with coverage and
mutants passing the sign-off bars, the constraints of both levels and modes,
scan chains within 1,000 flip-flops and flushed on the routed top, the engine
routed to a GDS that passes every sign-off check but rtl (engine-signoff-5),
the top routed to a GDS on that engine's views that passes every sign-off check
of its own (top-signoff-8: setup and hold at every mode and corner, slew,
capacitance, antennas, DRC, LVS, equivalence, RTL comparison, gatesim, clocks,
crossings, IR drop, power, and the frozen check of the change stage), flat
setup and hold met in both modes, a buffer at every switching port of both
levels, diodes at the engines' edges, the bus register count and the idle power
ratio on the routed netlists (own-checks-4), the flow's wire estimates fitted
to sign-off's extraction at the top, and a change stage after routing
(doc/flow.rst). Each level's thread count is pinned in flow/Makefile.

Open (each sign-off item a row of signoff/pending):

- Engine netlist against its RTL (the one pending row, and through levels the
  reason the top is OPEN): 133 registers unproved, 131 of them without a
  partner in the netlist (for example `u_datapath.fft_in_re`,
  `u_phase.delta[0]`, the third FFT stage's rotation sums) and 2 whose next
  state differs (`u_xfer_seq.high_last`, `u_xfer_seq.last_delay`); the
  netlist keeps registers under the RTL's names (`u_datapath.fft_in_re[0]$_DFF_P_`),
  and the register `u_xfer_seq.last_delay[1]` is gone from it, so synthesis
  removed or merged registers in a way the comparison does not follow. Not
  yet traced to a synthesis step.
- The kit's antenna deck made blind to diodes (a stricter check than
  sign-off's, since the engines' abstracts carry no antenna values), run by
  KLayout on the top GDS of top-eco-2 as a probe, not as a project script: 42
  markers on 10 gate sites, all in the top region, none at an engine's pins;
  the worst site's per-layer ratios sum to 204.1 against 200 (on top-grt-8's
  GDS it had marked 36 sites, 14 over 220, up to 845.9).
- Hold repair puts a delay cell between 44 engine inputs (`fwd_w0`) and their
  port buffers, so the top sees a delay cell's input at those pins.
- The top's starting utilization is 49.2%, below 52%, since its two SRAM
  columns set the region's width.
- Bus register count: `kind[1]` of the forward bus is one register for all
  four engines, since synthesis merges equal registers.
- Surviving mutants (within the bar) are listed in the engine and top runs:
  each is a candidate for a better test.
- The fabric reset during a write (S3) can't be seen at the ports in
  zero-delay simulation.
- Sign-off reads the standard-cell Liberty of the OpenROAD flow scripts'
  platform (revision 0.1.3); the flow reads the kit's (0.1.4), which is slower
  (runs/engine_signoff_5.rst).

The design is not signed off: both levels are SIGNOFF OPEN, the engine on its
rtl row and the top through levels.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level self-checking testbench |
| model/ | the bit-exact reference model, its checks and the case generator |
| tests/cases/ | generated test cases (generator: model/gen_cases.py) |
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
| `make ci` | the test command: model checks, the bench with coverage and mutants through `signoff`, the engine flow through placement with its checks, `signoff --early` on both levels, the floorplan check and the engine's scan flush and the four-state run |
| `make wcc-place ENGINE_VIEW_STAGE=place` | the top through placement, on the placed engine's views |
| `make signoff-engine` | the engine to GDS, its scan flush and a full `signoff` run |
| `make signoff` | both levels to GDS, the scan flushes, a full `signoff` run of each, the bus register count, flat timing, the idle power ratio and the hand-off views with their read check |
| `make bus-registers FLAT_STAGE=place` | the register count along every bus of the flat netlist, each row of the bus plan's bus table held to the traced paths, and once each with a station bypassed, a station shared by two engines and a wrong table row, which must fail |
| `make flat-timing` | flat timing of both routed levels in both modes at the slow and fast corners, and twice on bad inputs, which must fail |
| `make idle-power` | idle against workload standard-cell power on the routed netlists, and once with the engines' root gates held open, which must fail |
| `make views` | the hand-off views of both levels into build/views/, from their final databases (no flow stage runs) |
| `make views-check` | every view read once as chip integration reads it, flat setup and hold from the views against flat timing's within 1 ps, and once with an engine SPEF missing, which must fail |
| `make images IMAGE_STAGE=final` | a picture of each level at a stage |
| `make wcc_engine-place` | one level through one stage (any level and stage) |
| `make cases` | regenerates tests/cases/ from the model |

`make ci` took 20 minutes on a clean clone of commit `bee769e` (run as `.ci/run`
with an empty HOME, beside other jobs on the machine). `build/` is the build
folder; on a work machine it can be a link to a folder outside the checkout.
