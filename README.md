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

The routed top (run `top-grt-7`, detailed route at commit `7bdb889`): from west to east the top region, whose
eight blend SRAMs lie flat along the north and south edges with the logic band
between them, then the four engine abstracts with a 40 um channel after each of
the first three and the 40 um east strip. runs/wcc_engine_place.png shows the
placed engine.

## Targets and measured results

Figures come from the runs named in the last column, made at commits up to
`7bdb889`; runs/README.rst gives the commit of each. The engine figures
(`engine-signoff-4`) come from the engine built from synthesis to GDS with the
flow of commit `589f214` and signed off with extracted parasitics. The top
figures come from the top rebuilt to GDS on the engine-signoff-4 views with the
flow of commit `7bdb889` (`top-grt-7`, and `top-signoff-2`, a sign-off run of
six checks only on that GDS); `top-signoff-1`, on the top routed at `42cf89c`,
stopped before drc and lvs. Figures marked "estimated" come from wires
estimated before routing.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Throughput, four tiles | at most 4,400 cycles | 4,195 cycles | met | engine-signoff-3, workload |
| Engine tile period | at most 4,300 cycles | 4,194 cycles | met | `python3 model/check_model.py` |
| Engine setup, routed, slow corner | not negative | -0.202 ns in functional mode (11 endpoints); one feedthrough output -0.0021 ns | missed | engine-signoff-4 |
| Engine shift-mode recovery, routed | not negative | -0.036 ns on 8 reset pins (-1.173 in engine-signoff-3) | missed | engine-signoff-4 |
| Engine hold, routed, fast corner | not negative | +0.022 ns | met | engine-signoff-4 |
| Engine slew, capacitance | kit limits | slew clean; 3 capacitance misses (311.8 fF against 300, SRAM read data 69.0 fF against 64) | missed | engine-signoff-4 |
| Engine clock slew, port skew | at most 150 ps, 0.5 ns | 65 ps, 32 ps | met | engine-signoff-4 |
| Engine DRC, LVS, antennas | clean | clean | met | engine-signoff-4 |
| Engine static IR drop | at most 1.5% | 0.080% | met | engine-signoff-4 |
| Engine equivalence, synthesis to layout | equal | equal | met | engine-signoff-4 |
| Engine netlist against RTL | equal | 133 of 5,946 registers unproved (merged registers) | open | engine-signoff-4 |
| Engine gate-level bench | passes from random starts and all ones | passes on the synthesis and routed netlists | met | engine-signoff-4 |
| Engine power, workload | none | 60.9 mW (typical) | | engine-signoff-4 |
| Top setup after the clock tree | within 5% of 8.51 ns | +0.001 ns (estimated) | met | top-grt-7 (its clock tree stage) |
| Top routing | no overflow, no DRC | global route without overflow; detailed route 0 violations after its antenna rounds (sign-off drc not run) | met in the router | top-grt-7 |
| Top setup after global route | not negative | -7.312 ns on the SRAM write-data net of bit 14 after the antenna diodes, -0.339 ns elsewhere (estimated, engine-signoff-4 views) | missed | top-grt-7 |
| Top hold after the clock tree, flow mode | not negative | +0.051 ns (estimated) | met | top-grt-7 (its hold stage) |
| Top setup and hold, routed | not negative | setup -1.131 ns (34 endpoints); hold +0.017 ns (every mode and corner) | setup missed | top-signoff-2 |
| Top slew, capacitance, fanout | kit limits | 114 slew and 38 capacitance misses at the slow corner; fanout clean; 236 ports without a port buffer | missed | top-signoff-2 |
| Top clocks | port skew at most 0.5 ns, clock slew at most 150 ps | port skew 0.234 ns (worst mode and corner), clock slew 112 ps | met | top-signoff-2 |
| Top antennas | ratio at most 200 | 1 net at 245.8 | missed | top-signoff-2 |
| Top sign-off | SIGNOFF PASS | top-signoff-2 ran slack, electrical, clocks, antenna, crossings and structure only; top-signoff-1 stopped before drc, lvs, rtl and mutants | open | top-signoff-1, top-signoff-2 |
| Clock balance, top against engines | engine registers with the top's | top registers 2.978 ns, engine registers 3.017 ns (slow, estimated); the four top subtrees' means within 0.074 ns | within 0.1 ns | top-grt-7 (its clock tree stage) |
| Bench, coverage, mutants | sign-off bars | pass (engine run: lines 98.8%, branches 97.8%, mutants 86.7%) | met | engine-signoff-4 |
| Starting utilization | 52% | engine 53.3%, top 49.2% (the SRAM columns set the top region's width) | top missed | floorplan check |
| Outline | 4:1 strip | 6,480 x 1,620 um (4:1) | met | floorplan check |
| Scan chain length | at most 1,000 flip-flops | engine 989, top 963 | met | floorplan check |
| Scan flush, every chain | passes, fails on a cut chain | engine chains pass in CI; top chains passed on the earlier placed netlist | met for the engine | `make scan-flush-engine` |
| Four-state run, control outputs after reset | none unknown | none unknown in 3 reset orders; fails with a reset removed | met | `make xcheck` |
| Bus latency | at most 4 cycles each way, equal | 2 cycles each way on every bit of all four engines (earlier top, at its clock tree) | met, not on the routed top | bus-registers-1 |
| Flat timing, both modes | met | not run on the routed top; the earlier top at its clock tree missed (flat-cts-2) | open | flat-cts-2 |
| Idle power | at most 15% of workload | 3.0% with the earlier top at its clock tree | met, not on the routed top | idle-cts-1 |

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
mutants passing the sign-off bars (including a first tile after reset with an
uncommitted quadratic, which must use the zero shadow copy), the constraints of
both levels and modes, scan chains within 1,000 flip-flops, the engine routed
to a GDS that passes DRC, LVS, antennas, IR drop, equivalence, clocks and hold
(engine-signoff-4, recorded in runs/signoff.csv), the top's floorplan for
routing (flat blend SRAMs with a free logic band), the top's clock structure,
the top's crossing and unread-input entries, and the own scripts for scan
flush, four-state reset, bus register count, flat timing and idle power.

Open (each engine item a row of signoff/pending):

- Engine functional setup, -0.202 ns on 11 endpoints (the phase unit's load
  flag to its column deltas) after extraction, against -0.089 ns at global
  route. No change stage on the routed engine is in the flow yet.
- Engine shift-mode recovery, -0.036 ns on 8 reset pins: the flow now repairs
  the test-mode reset bypass (it was -1.173 ns), but not to the end. One
  feedthrough output is 2.1 ps short, and three pins exceed their capacitance
  limit by up to 8% with extracted wires.
- Engine netlist against its RTL: 133 registers unproved, registers that
  synthesis merges.
- Hold repair put delay cells between 43 engine input ports and their port
  buffers, so the top sees a delay cell's input at those pins.
- The top rebuilt on the engine-signoff-4 views is routed to GDS with no
  router violations, but only six checks of `signoff` ran on it
  (top-signoff-2): setup -1.131 ns, 114 slew and 38 capacitance misses on nets
  that the antenna diodes loaded after the last repair, one antenna net at
  245.8, and 236 top ports without a port buffer. Hold, clocks (port skew
  0.234 ns), fanout, crossings and structure pass. A full run (drc, lvs, rtl,
  mutants, gatesim and the rest) has not been made on this top. The next flow
  change is a repair round after the antenna repair.
- Flat timing, the bus register count and idle power have not run on a routed
  top. On the earlier top at its clock tree, flat timing missed in shift mode
  on the reset bound and by 0.956 ns of hold between two gated trees. A single
  engine root gate held open still passes the idle power check (13.9%).
- The top's starting utilization is 49.2%, below 52%, since its two SRAM
  columns set the region's width.
- The top's nets across the engine edges have no antenna cells beside the
  engines' inputs; the kit's stricter antenna deck has not been run on the top.
- Bus register count: `kind[1]` of the forward bus is one register for all
  four engines, since synthesis merges equal registers.
- Surviving mutants (within the bar) are listed in the engine and top runs:
  each is a candidate for a better test.
- The fabric reset during a write (S3) can't be seen at the ports in
  zero-delay simulation.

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
| `make wcc-place ENGINE_VIEW_STAGE=place THREADS=4` | the top through placement, on the placed engine's views |
| `make signoff-engine` | the engine to GDS, its scan flush and a full `signoff` run |
| `make signoff` | both levels to GDS, the scan flushes, a full `signoff` run of each, the bus register count, flat timing and the idle power ratio |
| `make bus-registers FLAT_STAGE=place` | the register count along every bus of the flat netlist, and once with a station bypassed, which must fail |
| `make flat-timing` | flat timing of both routed levels in both modes at the slow and fast corners, and twice on bad inputs, which must fail |
| `make idle-power` | idle against workload standard-cell power on the routed netlists, and once with the engines' root gates held open, which must fail |
| `make images IMAGE_STAGE=final` | a picture of each level at a stage |
| `make wcc_engine-place` | one level through one stage (any level and stage) |
| `make cases` | regenerates tests/cases/ from the model |

`make ci` took 19 minutes on a clean clone of commit `ef77aa6` (run as `.ci/run`
with an empty HOME, beside other jobs on the machine). `build/` is the build
folder; on a work machine it can be a link to a folder outside the checkout.
