#!/usr/bin/env python3
"""Four-state Icarus run of wcc: no control output unknown in or after reset.

  python3 scripts/xcheck.py --out build/xcheck
  python3 scripts/xcheck.py --out build/xcheck --mutate hreadyout

--mutate NAME compiles a copy of the RTL in which the reset of one control register is
removed (hreadyout in the bridge, m_axis_tvalid in the blend unit, out_valid in the stream
slice). That run must fail.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
STDCELL_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
BENCH = os.path.join(ROOT, "scripts", "xcheck_tb.sv")

SRAM_MODELS = [
    f"{SRAM_DIR}/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    f"{SRAM_DIR}/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    f"{SRAM_DIR}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
GATE_MODELS = [
    f"{STDCELL_DIR}/sg13g2_udp.v",
    f"{STDCELL_DIR}/sg13g2_stdcell.v",
]

# reset release times in ns, chosen off both clock edges
RUNS = [
    ("together", 103.0, 103.0),
    ("core_first", 103.0, 361.0),
    ("fabric_first", 517.0, 143.0),
]

# file, the line that opens the reset branch, the reset assignment to drop
MUTATIONS = {
    "hreadyout": ("rtl/wcc_ahb_bridge.sv", "if (!hresetn) begin", "hreadyout <= 1'b1;"),
    "tvalid": ("rtl/wcc_blend.sv", "if (!rst_n) begin", "m_axis_tvalid <= 1'b0;"),
    "slice_valid": ("rtl/wcc_stream_slice.sv", "if (!rst_n) begin", "out_valid <= 1'b0;"),
}

RESULT_LINE = re.compile(r"^xcheck: (\S+) (PASS|FAIL)\b(.*)$")
READ_LINE = re.compile(r"^xcheck: read of (\S+) gave (0x[0-9a-f]{8})$")


class CheckError(Exception):
    pass


def mutate(files, name, out):
    path, branch, assignment = MUTATIONS[name]
    copy_dir = os.path.join(out, "rtl_mutated")
    shutil.rmtree(copy_dir, ignore_errors=True)
    os.makedirs(copy_dir)
    result = []
    for file in files:
        target = os.path.join(copy_dir, os.path.basename(file))
        shutil.copyfile(os.path.join(ROOT, file), target)
        result.append(target)

    target = os.path.join(copy_dir, os.path.basename(path))
    with open(target) as handle:
        lines = handle.readlines()
    start = None
    removed = None
    for index, line in enumerate(lines):
        if start is None and line.strip() == branch:
            start = index
        elif start is not None and line.strip() == assignment:
            removed = index
            break
        elif start is not None and line.strip().startswith("end else"):
            start = None
    if removed is None:
        raise CheckError(f"mutation {name}: '{assignment}' not found in the reset branch of {path}")
    del lines[removed]
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"mutation {name}: removed '{assignment}' from line {removed + 1} of the copy of {path}")
    return result


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout} s: {' '.join(command[:2])}, see {log}")
    with open(log) as handle:
        return process.returncode, handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/xcheck")
    parser.add_argument("--mutate", nargs="?", const="hreadyout", choices=sorted(MUTATIONS))
    parser.add_argument("--cycles", type=int, default=500)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    out = os.path.join(ROOT, args.out) if not os.path.isabs(args.out) else args.out
    os.makedirs(out, exist_ok=True)

    # tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found on PATH")
    with open(os.path.join(ROOT, "designs", "wcc.json")) as handle:
        files = json.load(handle)["files"]
    for file in files:
        if not os.path.isfile(os.path.join(ROOT, file)):
            raise CheckError(f"missing RTL file {file}")
    rtl_text = "".join(open(os.path.join(ROOT, file)).read() for file in files)
    models = list(SRAM_MODELS)
    if "sg13g2_slgcp_1" in rtl_text:
        models += GATE_MODELS
    for file in models + [BENCH]:
        if not os.path.isfile(file):
            raise CheckError(f"missing file {file}")

    if args.mutate:
        sources = mutate(files, args.mutate, out)
    else:
        sources = [os.path.join(ROOT, file) for file in files]

    # compile, bench first so that the RTL takes its timescale
    image = os.path.join(out, "xcheck.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", image, BENCH] + sources + models
    started = time.time()
    code, text = run(command, os.path.join(out, "compile.log"), args.timeout)
    if code != 0 or not os.path.isfile(image):
        errors = [line for line in text.splitlines() if "error" in line.lower()]
        for line in errors[:10]:
            print(f"  {line}")
        raise CheckError(f"compile failed (exit {code}), see {out}/compile.log")
    print(f"compiled {len(sources)} RTL files and {len(models)} PDK models in {time.time() - started:.1f} s")

    # runs
    failed = 0
    for name, core_release, fabric_release in RUNS:
        started = time.time()
        command = ["vvp", "-n", image, f"+name={name}", f"+core_release={core_release}",
                   f"+fabric_release={fabric_release}", f"+cycles={args.cycles}"]
        try:
            code, text = run(command, os.path.join(out, f"{name}.log"), args.timeout)
        except CheckError as error:
            failed += 1
            print(f"{name:13s} FAIL  {error}")
            continue
        lines = [line for line in text.splitlines() if line.startswith("xcheck: ")]
        results = [RESULT_LINE.match(line) for line in lines]
        results = [match for match in results if match and match.group(1) == name]
        reads = [f"{match.group(1)} {match.group(2)}" for match in map(READ_LINE.match, lines) if match]
        details = [line for line in lines if not RESULT_LINE.match(line) and not READ_LINE.match(line)]
        passed = code == 0 and len(results) == 1 and results[0].group(2) == "PASS" and not details
        if not passed:
            failed += 1
            for line in details[:8]:
                print(f"  {line}")
        summary = results[0].group(3).lstrip(", ") if len(results) == 1 else f"no result line (vvp exit {code})"
        releases = f"rst_n {core_release:g} ns, hresetn {fabric_release:g} ns"
        print(f"{name:13s} {'PASS' if passed else 'FAIL'}  {releases}, {summary}, {', '.join(reads) or 'no read answered'}"
              f" ({time.time() - started:.1f} s)")

    if failed:
        print(f"xcheck FAIL: {failed} of {len(RUNS)} runs")
        return 1
    print(f"xcheck PASS: {len(RUNS)} runs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"xcheck FAIL: {error}")
        sys.exit(2)
