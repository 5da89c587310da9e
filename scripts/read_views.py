#!/usr/bin/env python3
"""Reads each hand-off view once, as chip integration reads it.

  python3 scripts/read_views.py --views build/views --out build/views_check

The block's abstract and timing views go into OpenROAD around an empty outline, with the block
placed in a wrapper design; the engine's abstract goes in with its antenna data; the flat netlist
goes into OpenSTA with its SDC and the SPEF of each instance as the manifest lists them, and its
worst setup and hold in each mode at the slow and fast corners must be those of flat timing
(--reference, the summary of scripts/flat_timing.py) within 1 ps.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPT_DIR)
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
LIBERTY_CORNERS = ("slow", "typ", "fast")
ENGINES = ("u_engine0", "u_engine1", "u_engine2", "u_engine3")
TOLERANCE = 0.001
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--out", default="build/views_check")
    parser.add_argument("--reference", default="build/flat/final/summary.txt")
    parser.add_argument("--manifest", help="SPEF manifest, by default the one among the views")
    parser.add_argument("--threads", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds per session")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    return parser.parse_args()


def reference_figures(path):
    figures = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "flat timing PASS":
        return None
    for line in lines:
        words = line.split()
        if len(words) >= 5 and words[0] in MODES and words[1] in CORNERS:
            figures[(words[0], words[1])] = (float(words[2]), float(words[4]))
    return figures


def manifest_rows(path, views):
    rows = []
    problems = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3:
                problems.append(f"unparsed manifest line: {line.strip()}")
                continue
            instance, corner, file = words
            rows.append((instance, corner, os.path.join(views, file)))
    return rows, problems


def wrapper(netlist, target):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module wcc \((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        return None
    ports = [name.strip() for name in match.group(1).split(",")]
    declarations = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            declarations[name.strip()] = f"{direction} {width + ' ' if width else ''}{name.strip()};"
    with open(target, "w") as handle:
        handle.write(f"module wcc_wrapper ({', '.join(ports)});\n")
        for port in ports:
            handle.write(f"  {declarations[port]}\n")
        connections = ",\n    ".join(f".{port}({port})" for port in ports)
        handle.write(f"  wcc u_wcc (\n    {connections});\nendmodule\n")
    return ports


def run(name, command, environment, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **environment), stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "a time-out"
    with open(log_path, errors="replace") as log:
        text = log.read()
    problems = []
    if status != 0:
        problems.append(f"{name}: exited with {status}, see {log_path}")
    for line in text.splitlines():
        if line.startswith("Error") or "[ERROR" in line:
            problems.append(f"{name}: {line.strip()}")
    if not re.search(r"^read (engine )?done$", text, re.M):
        problems.append(f"{name}: session did not finish, see {log_path}")
    return name, time.monotonic() - start, text, problems


def block_figures(text):
    lines = []
    problems = []
    values = dict(re.findall(r"^read (master|pins|obstructions) (.*)$", text, re.M))
    supplies = re.findall(r"^read supply (\S+) (\S+) (.*) (\d+)$", text, re.M)
    master = values.get("master", "").split()
    if len(master) != 5 or master[0] != "wcc" or master[4] != "FIRM":
        problems.append(f"block: master read as {values.get('master')}")
    else:
        lines.append(f"block abstract: wcc {master[1]} x {master[2]} um, placed in the wrapper")
    pins = values.get("pins", "").split()
    if len(pins) < 4 or pins[0] != pins[2]:
        problems.append(f"block: pins read as {values.get('pins')}")
    else:
        lines.append(f"block abstract: {pins[0]} signal pins, {pins[2]} of them on the west edge, on {' '.join(pins[4:])}")
    obstructions = values.get("obstructions", "").split()
    layers = obstructions[1:]
    expected = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    if sorted(layers) != sorted(expected):
        problems.append(f"block: obstructions read on {layers}")
    else:
        lines.append(f"block abstract: {obstructions[0]} obstructions on {' '.join(layers)}")
    names = {name: (kind, layer) for name, kind, layer, _ in supplies}
    if names.get("VDD") != ("POWER", "TopMetal2") or names.get("VSS") != ("GROUND", "TopMetal2"):
        problems.append(f"block: supplies read as {names}")
    else:
        lines.append("block abstract: VDD and VSS on TopMetal2")
    paths = re.findall(rf"^read path (\S+) (input|output) (max|min) (none|{NUMBER} (\S+) (\S+))$", text, re.M)
    found = {}
    for corner, kind, delay, rest, slack, start, end in paths:
        found[(corner, kind, delay)] = None if rest == "none" else (float(slack), start, end)
    for corner in LIBERTY_CORNERS:
        for kind, delay in (("input", "max"), ("input", "min"), ("output", "max"), ("output", "min")):
            figure = found.get((corner, kind, delay))
            check = "setup" if delay == "max" else "hold"
            if figure is None:
                problems.append(f"block: no {check} path {'into' if kind == 'input' else 'out of'} the block at {corner}")
                continue
            slack, start, end = figure
            lines.append(f"block liberty {corner} {check} {start} -> {end}: {slack:+.3f} ns (estimate: block timing model)")
    return lines, problems


def main():
    arguments = parse_arguments()
    os.chdir(ROOT)
    start = time.monotonic()
    views = arguments.views
    os.makedirs(arguments.out, exist_ok=True)
    problems = []

    # every input first; a view that is not there fails the check before any session
    required = [os.path.join(views, "wcc", name) for name in ("wcc.lef", "wcc_flat.v", "wcc.gds")]
    required += [os.path.join(views, "wcc", f"wcc_{corner}.lib") for corner in LIBERTY_CORNERS]
    required += [os.path.join(views, "wcc", f"wcc_flat_{mode}_{corner}.sdc") for mode in MODES for corner in CORNERS]
    required += [os.path.join(views, "wcc_engine", "wcc_engine.lef")]
    manifest = arguments.manifest or os.path.join(views, "spef", "manifest.txt")
    required += [manifest, arguments.reference]
    for path in required:
        if not os.path.isfile(path):
            problems.append(f"missing {path}")
    rows = []
    if os.path.isfile(manifest):
        rows, found = manifest_rows(manifest, views)
        problems += found
        for corner in CORNERS:
            instances = sorted(instance for instance, row_corner, _ in rows if row_corner == corner)
            if instances != sorted(("wcc",) + ENGINES):
                problems.append(f"manifest lists {instances} at {corner}, expected wcc and {' '.join(ENGINES)}")
        for _, _, file in rows:
            if not os.path.isfile(file):
                problems.append(f"missing {file}")
    reference = None
    if os.path.isfile(arguments.reference):
        reference = reference_figures(arguments.reference)
        if reference is None:
            problems.append(f"{arguments.reference} is not a passing flat timing summary")
    if "PDK_ROOT" not in os.environ:
        problems.append("PDK_ROOT is not set")
    if problems:
        for problem in problems:
            print(problem)
        print("views check FAIL")
        return 1

    ports = wrapper(os.path.join(views, "wcc", "wcc_flat.v"), os.path.join(arguments.out, "wcc_wrapper.v"))
    if ports is None:
        print(f"no module wcc in {os.path.join(views, 'wcc', 'wcc_flat.v')}")
        print("views check FAIL")
        return 1

    jobs = [("block", [arguments.openroad, "-exit", "-no_init", "-no_splash", "-threads", "1",
                       "scripts/read_views_block.tcl"],
             {"VIEWS": views, "WRAPPER": os.path.join(arguments.out, "wcc_wrapper.v")}),
            ("engine", [arguments.openroad, "-python", "-exit", "scripts/read_views_engine.py", "--",
                        os.path.join(views, "wcc_engine", "wcc_engine.lef")], {})]
    for mode in MODES:
        for corner in CORNERS:
            spef = " ".join(f"{instance} {file}" for instance, row_corner, file in rows if row_corner == corner)
            jobs.append((f"flat {mode} {corner}", [arguments.sta, "-threads", "1", "-no_init", "-no_splash", "-exit",
                                                   "scripts/read_views_flat.tcl"],
                         {"VIEWS": views, "VIEW_MODE": mode, "VIEW_CORNER": corner, "VIEW_SPEF": spef}))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = [pool.submit(run, name, command, environment,
                               os.path.join(arguments.out, name.replace(" ", "_") + ".log"), arguments.timeout)
                   for name, command, environment in jobs]
        for future in concurrent.futures.as_completed(futures):
            name, seconds, text, found = future.result()
            results[name] = (seconds, text)
            problems += found
            print(f"{name}: {seconds:.0f} s{' FAIL' if found else ''}", flush=True)

    lines = []
    found_lines, found = block_figures(results["block"][1])
    lines += found_lines
    problems += found

    engine = results["engine"][1]
    for direction, total, carried in re.findall(r"^read engine (input|output) pins (\d+) with antenna area (\d+)$", engine, re.M):
        lines.append(f"engine abstract: {total} {direction} pins, {carried} with antenna area")
        if total != carried or total == "0":
            problems.append(f"engine: {int(total) - int(carried)} {direction} pins without antenna area")
    for line in re.findall(r"^read engine pin without antenna area: (.*)$", engine, re.M):
        problems.append(f"engine: pin without antenna area: {line}")

    lines.append("flat     corner  setup view  setup flat  hold view  hold flat")
    for mode in MODES:
        for corner in CORNERS:
            text = results[f"flat {mode} {corner}"][1]
            setup = re.search(rf"^worst slack max {NUMBER}$", text, re.M)
            hold = re.search(rf"^worst slack min {NUMBER}$", text, re.M)
            if not setup or not hold:
                problems.append(f"flat {mode} {corner}: no worst slack in the log")
                continue
            view = (float(setup.group(1)), float(hold.group(1)))
            flat = reference.get((mode, corner))
            if flat is None:
                problems.append(f"flat {mode} {corner}: no figure in {arguments.reference}")
                continue
            lines.append(f"{mode:<8} {corner:<7} {view[0]:>+10.4f}  {flat[0]:>+10.3f}  {view[1]:>+9.4f}  {flat[1]:>+9.3f}")
            for check, ours, theirs in (("setup", view[0], flat[0]), ("hold", view[1], flat[1])):
                if abs(round(ours, 3) - theirs) > TOLERANCE + 1e-9:
                    problems.append(f"flat {mode} {corner}: {check} {ours:+.4f} ns from the views, {theirs:+.3f} ns in flat timing")
    lines.append("flat figures: extracted parasitics of both levels, the kit's cell and SRAM Liberty of each corner")

    for line in lines:
        print(line)
    for problem in problems:
        print(problem)
    print(f"views check {'FAIL' if problems else 'PASS'} in {time.monotonic() - start:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
