# wcc: wavefront curvature corrector

`wcc` removes the residual defocus that wavefront curvature leaves away from
scene center in a spaceborne spotlight SAR image, after polar-format image
formation. Overlapped 32x32 tiles arrive on a 32-bit AXI4-Stream input, four
identical filter engines (`wcc_engine`, a hardened partition placed four times)
filter them with exp(j*phi) in the two-dimensional frequency domain, and the top
blends the filtered tiles back into a stripe on a 32-bit AXI4-Stream output.
Configuration is over AHB-Lite. The block is built in IHP SG13G2 for a core
clock of 117.5 MHz (8.51 ns).

![Placed engine](runs/wcc_engine_place.png)

The engine after placement (run `engine-place-3`): tile SRAMs A and B at the
north and south edges, the table SRAM under A, the slot pins in the corridor at
mid-height of the west and east edges.

## Targets and measured results

Figures come from commit `4d652d7` and the runs named in the last
column; runs/README.rst lists every run. Slack at placement is at the slow
corner with estimated parasitics and ideal clocks, not extracted.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Throughput, four tiles | at most 4,400 cycles | 4,195 cycles | met | sign-off bench, workload |
| Engine tile period | at most 4,300 cycles | 4,194 cycles | met | `python3 model/check_model.py` |
| Engine setup slack, placed | within 5% of 8.51 ns (-0.43 ns) | -0.035 ns (TNS -0.099 ns) | met | engine-place-3 |
| Top setup slack, placed | within 5% of 8.51 ns | not placed: detailed placement unfinished | open | top-place-1 |
| Bench, coverage, mutants | sign-off bars | pass | met | sign-off `--only lock,design,bench,coverage,mutants` |
| Early constraints, both levels | sign-off bars | pass | met | sign-off `--early` |
| Engine size | 19,000 cells (estimate) | 39,828 cells at `FFT_WIDTH` 16 | over | engine synthesis |
| Top size | 13,000 cells (estimate) | 23,030 cells | over | top synthesis |
| Starting utilization | 52% | engine 52.0%, top 51.9% | met | floorplan |
| Outline | 4:1 strip | 6,293.8 x 1,620 um (3.89:1) | open | floorplan |
| Scan chain length | at most 1,000 flip-flops | engine 1,013, top 1,135 | open | scan stage |
| Bus latency | at most 4 cycles each way, equal | 2 cycles by construction | not yet counted | |
| Flat timing, both modes, extracted | met | not run | open | |
| Idle power | at most 15% of workload | not run | open | |
| Static IR drop | at most 3% per rail | not run | open | |

## What is closed and what is open

Closed: the specification, interface, bus plan and review table (doc/), the
bit-exact reference model and its generated cases, the RTL of every unit at full
size with all 20 SRAMs, the self-checking testbench (eleven runs, all passing,
with coverage and mutants passing the sign-off bars), the constraints of both
levels and modes, the flow of both levels through global placement, and the
engine's placement within 5% of the period.

Open, each listed in signoff/pending where a check measures it:

- The top is not placed: its global placement converges, but detailed
  placement has not finished, and its functional paths to engine 3's scan
  inputs miss by 9.4 ns before legalization (runs/top_place.rst).
- The scan chains exceed 1,000 flip-flops at both levels. The engine has 6,075
  flip-flops on the six chains that the slot width fixes.
- The outline is 3.89:1, not 4:1 (doc/floorplan.rst, Outline).
- Clock trees, routing, GDS, the full sign-off run, flat timing, the bus
  register count, the idle power ratio and IR drop have not been run yet.
- Four mutants survive (within the bar): a constant in `wcc_coeff`'s busy
  logic, a stuck first stage of engine 3's reset synchronizer, the reset of
  `wcc_dispatch`'s gate hold counter, and a load-open term in `wcc_xfer_seq`.
  None of them changes a port in the testbench's runs; each is a candidate for
  a better test.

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
command), Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Python 3
with NumPy, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with
its SRAM macros.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, the bench with coverage and mutants through `signoff`, the engine flow through global placement with its checks, `signoff --early` on both levels, and the floorplan check |
| `make flow THREADS=4` | both levels through placement |
| `make wcc_engine-place` | one level through one stage (any level and stage) |
| `make cases` | regenerates tests/cases/ from the model |

`make ci` took 21 minutes on a clean clone of commit `4d652d7` (run as `.ci/run`
with an empty HOME). `build/` is the build folder; on a work machine it can be a link to a folder
outside the checkout.
