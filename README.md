# wcc: wavefront curvature corrector

`wcc` removes the residual defocus that wavefront curvature leaves away from
scene center in a spaceborne spotlight SAR image, after polar-format image
formation. Overlapped 32x32 tiles arrive on a 32-bit AXI4-Stream input, four
identical filter engines (`wcc_engine`, a hardened partition placed four times)
filter them with exp(j*phi) in the two-dimensional frequency domain, and the top
blends the filtered tiles back into a stripe on a 32-bit AXI4-Stream output.
Configuration is over AHB-Lite. The block is built in IHP SG13G2 for a core
clock of 117.5 MHz (8.51 ns).

![Placed top](runs/wcc_place.png)

The block after placement (run `top-place-2`): from west to east the top region
with the eight upright blend SRAMs in two pair columns, then the four engine
abstracts with a 40 um channel after each of the first three and the 40 um east
strip. runs/wcc_engine_place.png shows the placed engine.

## Targets and measured results

Figures come from the runs named in the last column, made at commits up to
`9202658`; runs/README.rst gives the commit of each. The routed engine (`engine-signoff-1`) is the netlist of commit
`2be2ce2` routed by the flow of commit `5d6cb6a` and signed off with
extracted parasitics. Figures marked "estimated" come from wires estimated
before routing.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Throughput, four tiles | at most 4,400 cycles | 4,195 cycles | met | sign-off bench, workload |
| Engine tile period | at most 4,300 cycles | 4,194 cycles | met | `python3 model/check_model.py` |
| Engine setup, routed, slow corner | not negative | -2.780 ns (53 endpoints, TNS -45.67 ns) | missed | engine-signoff-1 |
| Engine hold, routed, fast corner | not negative | +0.054 ns | met | engine-signoff-1 |
| Engine shift-mode setup, routed | not negative | +0.205 ns | met | engine-signoff-1 |
| Engine slew, capacitance | kit limits | 47 slew and 23 capacitance misses (SRAM read data 162.7 fF against 64) | missed | engine-signoff-1 |
| Engine clock slew | at most 150 ps | 277 ps at two registers (typical corner) | missed | engine-signoff-1 |
| Engine DRC, LVS, antennas | clean | clean | met | engine-signoff-1 |
| Engine static IR drop | at most 1.5% | 0.081% | met | engine-signoff-1 |
| Engine equivalence, synthesis to layout | equal | equal | met | engine-signoff-1 |
| Engine netlist against RTL | equal | 743 of 5,020 registers unproved (synthesis renames and merges) | open | engine-signoff-1 |
| Engine gate-level bench | passes from random starts and all ones | passes on the synthesis and routed netlists (22 items); failed from one start before the QUAD reset fix of `9202658` | met | engine-gatesim-2 |
| Top setup after the clock tree | within 5% of 8.51 ns | -0.026 ns at the RTL of `2be2ce2` (top-cts-1); -4.345 ns after the rebuild at `9202658` (blend lane placement) | missed | top-cts-1, top-cts-2 |
| Top routing | no overflow | global route does not converge (7,507 overflowing cells) | missed | top-grt-0, top-grt-1 |
| Clock balance, top against engines | engine registers with the top's | top registers 4.043 ns, engine registers 4.047 ns (slow, estimated) | met | top-cts-2 |
| Bench, coverage, mutants | sign-off bars | pass (engine run: lines 98.8%, branches 97.8%, mutants 86.7% and 90%) | met | engine-signoff-1 |
| Starting utilization | 52% | engine 53.1%, top 51.1% | met | floorplan check |
| Outline | 4:1 strip | 6,480 x 1,620 um (4:1) | met | floorplan check |
| Scan chain length | at most 1,000 flip-flops | engine 989, top 963 | met | floorplan check |
| Scan flush, every chain | passes, fails on a cut chain | engine 6 and top 31 chains pass on the placed netlists; a cut chain fails | met | `make scan-flush-engine`, `make scan-flush-top` |
| Four-state run, control outputs after reset | none unknown | none unknown in 3 reset orders; fails with a reset removed | met | `make xcheck` |
| Bus latency | at most 4 cycles each way, equal | 2 cycles each way on every bit of all four engines; fails with a station bypassed | met | bus-registers-1 |
| Flat timing, both modes | met | func slow -5.744 ns, hold at fast -0.956 ns, shift slow -5.500 ns; top estimated at its clock tree | missed | flat-cts-2 |
| Idle power | at most 15% of workload | 3.0% with the routed engines and the top at its clock tree (estimated wires) | met, not on the routed top | idle-cts-1 |
| Engine power, workload | none | 61.1 mW (typical) | | engine-signoff-1 |

## What is closed and what is open

Closed: the specification, interface, bus plan and review table (doc/), the
bit-exact reference model and its generated cases, the RTL of every unit at full
size with all 20 SRAMs, the self-checking testbench with coverage and mutants
passing the sign-off bars, the constraints of both levels and modes, both
levels placed within 5% of the period, scan chains within 1,000 flip-flops, the
engine routed to a GDS that passes DRC, LVS, antennas, IR drop and equivalence,
the top's clock structure (root gates at the entry, scripted engine branches,
the top's registers balanced against the engines'), and the own scripts for
scan flush, four-state reset, bus register count, flat timing and idle power.

Open (each a row of signoff/pending where sign-off judges it):

- Engine setup after routing, -2.78 ns in the interpolation product. The
  global router takes its nets around the table SRAM (up to six times their
  length); global-route repair brings -3.77 ns to -0.70 ns and the detailed
  route loses it again. A change on the routed database (flow/eco.tcl) is
  scripted but its routing has not yet completed (runs/engine_signoff_1.rst).
  The same nets give the slew misses and the clock slew miss.
- SRAM read data drives 132 to 163 fF against the SRAM's 64 fF limit.
- The engine netlist against its RTL: synthesis widens the FFT delay lines and
  moves a twiddle register behind its ROM, so the flip-flops lose their RTL
  names, and it merges equal registers. Mapping the arrays to flip-flops before
  `synth` brings the unproved registers from 743 to 157 in a trial synthesis;
  the rest read merged registers. Not yet in the flow.
- The top does not route: the upright blend SRAMs' supply pins are joined to
  every TopMetal1 strap, and the via stacks block horizontal Metal5 over both
  SRAM columns, which every net between the west strip and the engines crosses
  (runs/top_clock_route_0.rst). The top needs a new SRAM arrangement. The top's
  detailed routing, GDS and sign-off have not run.
- The top's placement is not stable: rebuilt at the QUAD reset fix, the
  seeded global placement spread blend lane 1's product about 1 mm apart, and
  placed setup went from -0.065 ns to -4.235 ns (runs/top_clock_route_0.rst).
- Flat timing fails in shift mode on the reset bound: the reset reaches engine 3
  through three `rst_n_thru` feedthroughs (`sg13g2_buf_1` driving 0.19 pF each)
  and its reset tree at 12.7 ns against 8.51 ns. The engine's constraints give
  its feedthrough outputs a 20 fF load, which is far below the next engine's pin
  and the channel wire. At the fast corner a QUAD shadow register
  misses hold into the coefficient unit by 0.956 ns, between two gated trees.
  Flat timing has run only with the top's wires estimated at its clock tree.
- Idle power has run only with the top estimated at its clock tree. A single engine root gate
  held open still passes the check (13.9%), so the check alone does not catch
  that fault.
- No bench run starts a tile before the first commit after a reset, so the
  rule that the QUAD shadow copy reads zero after reset is untested. The
  gate-level miss that showed it (QUAD registers not cleared by a reset from a
  random start) is fixed in the RTL.
- Bus register count: `kind[1]` of the forward bus is one register for all
  four engines, since synthesis merges equal registers; the count is still 2
  cycles on every bit.
- Five top mutants survive (within the bar): a constant in `wcc_coeff`'s busy
  logic, a stuck first stage of engine 3's reset synchronizer, the inverted
  start condition of `wcc_phase`'s restart offset, the reset of
  `wcc_dispatch`'s gate hold counter, and a load-open term in `wcc_xfer_seq`.
  The engine run lists three more: `pass_owns == 2'b00` stuck at 1 in
  `wcc_xfer_seq`, the reset synchronizer's release stage never reset, and the
  table SRAM's write enable stuck at 0 in its read logic. None changes a port in
  the testbench's runs; each is a candidate for a better test.
- The fabric reset during a write (S3) can't be seen at the ports in
  zero-delay simulation.
- RTL freeze is not declared: the RTL comparison and the routing faults above
  may still call for RTL changes.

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
| `make signoff` | both levels to GDS, the scan flushes, a full `signoff` run of each, the bus register count, flat timing and the idle power ratio (the top stops in global routing for now) |
| `make bus-registers FLAT_STAGE=place` | the register count along every bus of the flat netlist, and once with a station bypassed, which must fail |
| `make flat-timing` | flat timing of both routed levels in both modes at the slow and fast corners, and twice on bad inputs, which must fail |
| `make idle-power` | idle against workload standard-cell power on the routed netlists, and once with the engines' root gates held open, which must fail |
| `make images IMAGE_STAGE=final` | a picture of each level at a stage |
| `make wcc_engine-place` | one level through one stage (any level and stage) |
| `make cases` | regenerates tests/cases/ from the model |

`make ci` took 26 minutes on a clean clone of commit `3d25c1d` (run as `.ci/run`
with an empty HOME, beside other jobs on the machine). `build/` is the build
folder; on a work machine it can be a link to a folder outside the checkout.
