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

The routed top (run `top-grt-8`, built with the flow of commit `eefd731`): from
west to east the top region, whose eight blend SRAMs lie flat along the north
and south edges with the logic band between them, then the four engine
abstracts with a 40 um channel after each of the first three and the 40 um east
strip. runs/wcc_engine_place.png shows the placed engine.

## Targets and measured results

The routed and signed-off figures below come from the flow of commit `eefd731`
(runs/README.rst gives each run's commit): the engine built from synthesis to
GDS and signed off in full (`engine-signoff-5`, recorded in runs/signoff.csv),
and the top rebuilt from synthesis to GDS on that engine's views (`top-grt-8`)
and signed off in full (`top-signoff-3`, recorded), with the own scripts run on
both routed levels (`own-checks-2`). The rows marked `top-grt-9` come from the
top rebuilt to global route with the flow of commit `c9404d6`, whose changes
answer top-signoff-3's DRC, slew, capacitance and setup findings and the flat
reset miss (runs/top_route_9.rst); its detailed route stalled after the first
antenna round. The rows marked `top-signoff-4, trial` come from that global
route routed without the route stage's antenna rounds (`ROUTE_ANTENNA_ROUNDS=0`
with the flow of commit `6daf238`) and signed off in full, not recorded. Figures
marked "estimated" come from wires estimated before routing. The rows of the
floorplan check and the model check come from those commands on the same
RTL.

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
| Top routing | no overflow, no DRC | global route without overflow; detailed route 0 violations | met | top-grt-8 |
| Top setup after global route | not negative | -0.176 ns, 5 endpoints (estimated, with the kit's slower Liberty); -0.184 ns in top-grt-8 | missed | top-grt-9 |
| Top slew and capacitance after global route | kit limits | no miss (estimated); 13 slew and 7 capacitance misses in top-grt-8 | met | top-grt-9 |
| Top routed without the route stage's antenna rounds (trial) | SIGNOFF PASS | setup -0.193 ns (5 endpoints), hold +0.088 ns; DRC 1 TM1.b marker, no M1.b; 43 slew and 32 capacitance misses (slow), none at the SRAM inputs; 79 antenna nets; LVS, RTL comparison, equivalence, gatesim, IR 0.072%, power 279.5 mW, mutants pass; SIGNOFF FAIL (routing, record) | missed | top-signoff-4, trial |
| Flat timing on the trial | met | functional setup -0.316 ns (12 endpoints); shift-mode setup +0.600 ns, met; hold -0.014 ns (functional) and -0.002 ns (shift) at fast | missed | top-signoff-4, trial |
| Top detailed route after the antenna rounds | no DRC | the first detailed route ends with 0 violations; after the first antenna round (126 diodes) the router stalls, 9 violations left at iteration 62 of 64, and the runs were stopped | missed | top-grt-9 |
| Top setup and hold, routed | not negative | setup -0.225 ns on 6 endpoints (the dispatch unit's reset count to the AHB answer register); hold +0.016 ns (every mode and corner) | setup missed | top-signoff-3 |
| Top slew, capacitance, fanout, port buffers | kit limits | 132 slew and 30 capacitance misses at the slow corner, two SRAM input slews at typical; fanout clean; every switching port buffered | missed | top-signoff-3 |
| Top clocks | port skew at most 0.5 ns, clock slew at most 150 ps | port skew 0.231 ns (worst mode and corner), clock slew 114 ps | met | top-signoff-3 |
| Top antennas | ratio at most 200 | 6 nets, up to 846.6 | missed | top-signoff-3 |
| Top DRC, LVS | clean | 304 M1.b (Metal1 spacing) markers on the west edges of the east column's blend SRAMs; LVS clean | DRC missed | top-signoff-3 |
| Top netlist against RTL, equivalence | equal | equal (70 of 21,269 compare points on 20,000 random cycles, not a full proof) | met | top-signoff-3 |
| Top gate-level bench, power, IR drop | pass, none, at most 1.5% | gatesim passes; 280.7 mW on the workload (typical; the engines by their Liberty views); IR drop 0.074% | met | top-signoff-3 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on drc; open: slack, electrical, antenna, and levels (the engine is OPEN on rtl; a rerun of levels after the engine's repeated run) | open | top-signoff-3 |
| Bench, coverage, mutants | sign-off bars | pass (lines 98.8%, branches 97.8%, mutants 86.7% in the engine run; the top run's mutants pass) | met | engine-signoff-5, top-signoff-3 |
| Starting utilization | 52% | engine 53.3%, top 49.2% (the SRAM columns set the top region's width) | top missed | floorplan check |
| Outline | 4:1 strip | 6,480 x 1,620 um (4:1) | met | floorplan check |
| Scan chain length | at most 1,000 flip-flops | engine 989, top 963 | met | floorplan check |
| Scan flush, every chain | passes, fails on a cut chain | all 31 chains of the routed top with its four routed engines pass; engine chains pass in CI, and a cut chain fails there | met | own-checks-2, `make scan-flush-engine` |
| Four-state run, control outputs after reset | none unknown | none unknown in 3 reset orders; fails with a reset removed | met | `make xcheck` |
| Bus latency | at most 4 cycles each way, equal | 2 cycles each way on every bit of all four engines (routed netlists); fails with a station bypassed | met | own-checks-2 |
| Flat timing, both modes, slow and fast | met | functional setup -0.395 ns (20 endpoints), shift-mode setup -1.079 ns (310 endpoints, rst_n through the test-mode reset bypass into engine 3), hold -0.012 ns (functional, fast) and -0.006 ns (shift, fast); the flow now bounds the top's part of the reset path (2.471 ns against 2.506 at placement in top-grt-9), not yet checked flat on a routed top | missed | own-checks-2 |
| `make signoff` from a clean checkout | runs to its end | the engine rebuilt and signed off with engine-signoff-5's figures to the last digit; the top stopped at the detailed route stall | open | clean clone of `5a1a961` |
| Idle power | at most 15% of workload | 2.7% (9.44 against 348.9 mW of standard cells, routed netlists with extracted wires) | met | own-checks-2 |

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
the top routed to a GDS on that engine's views with LVS, equivalence, RTL
comparison, gatesim, clocks, hold, crossings, IR drop and power passing
(top-signoff-3), a buffer at every switching port of both levels, diodes at
the engines' edges, the bus register count and the idle power ratio on the
routed netlists, the flow's wire estimates scaled as sign-off scales its
extraction (doc/flow.rst), and a rebuild of the engine from a clean clone
that repeats engine-signoff-5 to the last digit (each level's thread count is
pinned in flow/Makefile).

Open (each sign-off item a row of signoff/pending):

- The top's detailed route after the route stage's first antenna round: on
  the global route of top-grt-9 the first detailed route ends clean, and the
  one after 126 antenna diodes stalls on TopMetal1, Metal4 and Metal5 shorts
  and spacing (9 left at iteration 62), with jumpers and with diodes only
  alike. The stalled tiles were not located, since the router reports its
  violations only at the end of a run. Until this is solved, the changes of
  `c9404d6` have only a trial top routed without antenna rounds
  (top-signoff-4): DRC down from 304 markers to one TopMetal1 space marker,
  setup -0.193 ns, flat shift-mode setup met, 79 antenna nets.
- Top functional setup, -0.225 ns on 6 endpoints at the slow corner, from the
  dispatch unit's reset count to the AHB answer register (top-signoff-3). The
  top's global route now ends at -0.176 ns estimated with the kit's Liberty,
  which is slower than the one sign-off reads (top-grt-9).
- Top slew and capacitance: 132 slew and 30 capacitance misses at the slow
  corner and two blend SRAM inputs over their slew limit at the typical
  corner (top-signoff-3). They stood already at the end of global route, whose
  last full route had taken repaired nets the long way round (13 slew and 7
  capacitance misses estimated); the step after that route now repairs them,
  and top-grt-9's global route ends without one. In the trial (top-signoff-4)
  43 slew and 32 capacitance misses remain after extraction, on long
  write-data nets whose extracted wires read more than the estimate, and the
  SRAM input slews pass. flow/eco.tcl, a change stage
  on the routed database, is not in the flow: the detailed router could not
  read back its own routes (DRT-1010), and with those nets rerouted its first
  iteration read 383,675 violations (doc/flow.rst).
- Top DRC: 304 Metal1 spacing (M1.b) markers, all on the west edges of the
  east column's four blend SRAMs, where a Metal1 followpin rail of the top's
  core grid ended on the SRAM's edge, 0.06 um from the SRAM's own Metal1
  (top-signoff-3). The rows beside the SRAMs now give up the SRAMs' halos, so
  the rails end 20 um short of them, and the trial's GDS (top-signoff-4) has no
  M1.b marker; it has one TM1.b (TopMetal1 space) marker between VSS and a
  read capture net, which the router's own check also reports.
- Top antennas: 6 nets into the blend SRAMs' write-data gates, up to a ratio of
  846.6, left after the route stage's three antenna rounds (top-signoff-3).
- Engine netlist against its RTL: 133 registers unproved, registers that
  synthesis merges.
- Flat timing across both routed levels misses: functional setup -0.395 ns,
  shift-mode setup -1.079 ns on the reset bound through the test-mode bypass of
  `rst_n` into the farthest engine, and hold by 12 ps and 6 ps at the fast
  corner (own-checks-2). Each level's own sign-off sees only its part of these
  paths. The flow now bounds the top's part of the reset path (the engines'
  views can't show their part) and keeps a 0.1 ns hold margin at the top;
  on the trial top (top-signoff-4) flat shift-mode setup is met (+0.600 ns),
  functional setup is -0.316 ns, and hold still misses by 14 ps and 2 ps.
- `make signoff` from a clean checkout has not run to its end: on a clean clone
  of `5a1a961` it rebuilt and signed off the engine with engine-signoff-5's
  figures to the last digit, and its top stopped at the detailed route stall.
- The kit's antenna deck made blind to diodes, run on the top's GDS (a stricter
  check than sign-off's, since the engines' abstracts carry no antenna
  values): run on the top GDS of top-grt-8, it marks 36 gate sites, 14 of them
  over a ratio of 220, up to 845.9. All but one lie in the top region, on the
  blend SRAMs' write-data nets that sign-off's antenna check also lists; one
  gate in the channel east of engine 0 reads 328.1. None is at an engine's
  input pins.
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

The design is not signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level self-checking testbench |
| model/ | the bit-exact reference model, its checks and the case generator |
| tests/cases/ | generated test cases (generator: model/gen_cases.py) |
| flow/ | Yosys and OpenROAD scripts, one per stage, with the SDC of each level |
| designs/, signoff/ | sign-off configuration; the limits files are locked |
| doc/ | specification, interface, bus plan, floorplan and clocking, review |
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
| `make signoff` | both levels to GDS, the scan flushes, a full `signoff` run of each, the bus register count, flat timing and the idle power ratio |
| `make bus-registers FLAT_STAGE=place` | the register count along every bus of the flat netlist, and once with a station bypassed, which must fail |
| `make flat-timing` | flat timing of both routed levels in both modes at the slow and fast corners, and twice on bad inputs, which must fail |
| `make idle-power` | idle against workload standard-cell power on the routed netlists, and once with the engines' root gates held open, which must fail |
| `make images IMAGE_STAGE=final` | a picture of each level at a stage |
| `make wcc_engine-place` | one level through one stage (any level and stage) |
| `make cases` | regenerates tests/cases/ from the model |

`make ci` took 17 minutes on a clean clone of commit `eefd731` (run as `.ci/run`
with an empty HOME, beside other jobs on the machine). `build/` is the build
folder; on a work machine it can be a link to a folder outside the checkout.
