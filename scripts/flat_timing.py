#!/usr/bin/env python3
"""Flat timing of wcc with its four engines, one OpenSTA session per mode and corner.

  python3 scripts/flat_timing.py --out build/flat

The defaults are the routed hand-off views of both levels: final.v, and for each corner the
extracted wires as the level's finishing stage scales them (final_slow.spef and final_fast.spef,
the capacitance at 1.12 and 0.88 of final.spef's, as sign-off scales it; final.spef at typical). The
development options --no-spef, --estimate STAGE (parasitics estimated from the placed
databases) and --ideal-clocks never give a pass. --period-scale 0.8 times the design with
a core clock at 80% of its period, which must fail.
"""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPT_DIR)
MODES = ("func", "shift")
CORNERS = ("slow", "fast", "typ")
CONTROL_VALUES = {"func": "0", "shift": "1"}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-netlist", default="build/wcc/final.v")
    parser.add_argument("--engine-netlist", default="build/wcc_engine/final.v")
    parser.add_argument("--top-spef", default="build/wcc/final{corner}.spef",
                        help="{corner} becomes _slow or _fast, and nothing at typical")
    parser.add_argument("--engine-spef", default="build/wcc_engine/final{corner}.spef")
    parser.add_argument("--sdc", default="flow/wcc/constraints.sdc")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--typ", action="store_true", help="add the typical corner")
    parser.add_argument("--engines", type=int, default=4, help="engine instances expected")
    parser.add_argument("--period-scale", type=float, default=1.0,
                        help="scale the core clock period (below 1 for the run that must fail)")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds per session")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--no-spef", action="store_true", help="development only: no parasitics")
    parser.add_argument("--ideal-clocks", action="store_true", help="development only: clocks before the tree")
    parser.add_argument("--estimate", metavar="STAGE",
                        help="development only: time build/LEVEL/STAGE.v with parasitics estimated from STAGE.odb")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    return parser.parse_args()


def corner_spef(path, corner):
    return path.replace("{corner}", "" if corner == "typ" else f"_{corner}")


def spef_design(path):
    with open(path, errors="replace") as handle:
        for index, line in enumerate(handle):
            match = re.match(r'\*DESIGN\s+"?([^"\s]+)"?', line)
            if match:
                return match.group(1)
            if index > 50:
                break
    return None


def estimate_parasitics(arguments):
    problems = []
    for level, option in (("wcc", "top"), ("wcc_engine", "engine")):
        database = f"build/{level}/{arguments.estimate}.odb"
        spef = os.path.join(arguments.out, f"{level}_{arguments.estimate}_estimated.spef")
        setattr(arguments, f"{option}_netlist", f"build/{level}/{arguments.estimate}.v")
        setattr(arguments, f"{option}_spef", spef)
        if not os.path.isfile(database):
            problems.append(f"missing {database}")
            continue
        environment = dict(os.environ, LEVEL=level, CORNER="slow", THREADS=str(arguments.threads),
                           FLAT_ESTIMATE_DB=database, FLAT_ESTIMATE_SPEF=spef)
        log_path = os.path.join(arguments.out, f"{level}_estimate.log")
        with open(log_path, "w") as log:
            try:
                status = subprocess.run([arguments.openroad, "-exit", "-no_init", "-no_splash",
                                         os.path.abspath(arguments.script)],
                                        cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                status = "a time-out"
        if status != 0 or not os.path.isfile(spef):
            problems.append(f"estimating parasitics of {database} failed with {status}, see {log_path}")
    return problems


def check_inputs(arguments, corners):
    problems = []
    files = [arguments.top_netlist, arguments.engine_netlist, arguments.sdc]
    spefs = []
    if not arguments.no_spef:
        for corner in corners:
            for template, design in ((arguments.top_spef, "wcc"), (arguments.engine_spef, "wcc_engine")):
                if (corner_spef(template, corner), design) not in spefs:
                    spefs.append((corner_spef(template, corner), design))
        files += [path for path, _ in spefs]
    for path in files:
        if not os.path.isfile(path):
            problems.append(f"missing {path}")
    if not arguments.no_spef:
        for path, design in spefs:
            if os.path.isfile(path) and spef_design(path) != design:
                problems.append(f"{path} is not a SPEF of {design} (*DESIGN {spef_design(path)})")
    if "PDK_ROOT" not in os.environ:
        problems.append("PDK_ROOT is not set")
    return problems


def run_session(arguments, mode, corner):
    folder = os.path.join(arguments.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": os.path.abspath(folder),
        "FLAT_TOP_NETLIST": os.path.abspath(arguments.top_netlist),
        "FLAT_ENGINE_NETLIST": os.path.abspath(arguments.engine_netlist),
        "FLAT_PARASITICS": "none" if arguments.no_spef else "spef",
        "FLAT_TOP_SPEF": "" if arguments.no_spef else os.path.abspath(corner_spef(arguments.top_spef, corner)),
        "FLAT_ENGINE_SPEF": "" if arguments.no_spef else os.path.abspath(corner_spef(arguments.engine_spef, corner)),
        "FLAT_PERIOD_SCALE": repr(arguments.period_scale),
        "FLAT_CLOCKS": "ideal" if arguments.ideal_clocks else "propagated",
        "FLAT_SDC": arguments.sdc,
    })
    command = [arguments.sta, "-threads", str(arguments.threads), "-no_init", "-no_splash", "-exit",
               os.path.abspath(arguments.script)]
    log_path = os.path.join(folder, "session.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            status = None
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        text = log.read()
    result = {"mode": mode, "corner": corner, "seconds": seconds, "log": log_path, "problems": []}
    if status is None:
        result["problems"].append(f"timed out after {arguments.timeout:.0f} s")
    elif status != 0:
        result["problems"].append(f"sta exited with status {status}")
    parse_session(text, mode, arguments, result)
    return result


NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
FIGURE_LINES = {
    "setup_wns": re.compile(rf"^worst slack max {NUMBER}$"),
    "setup_tns": re.compile(rf"^tns max {NUMBER}$"),
    "hold_wns": re.compile(rf"^worst slack min {NUMBER}$"),
    "hold_tns": re.compile(rf"^tns min {NUMBER}$"),
}


def parse_session(text, mode, arguments, result):
    problems = result["problems"]
    figures = {}
    warnings = []
    engines = None
    registers = {}
    controls = {}
    clocks = {}
    bounded = []
    done = False
    for line in text.splitlines():
        if line.startswith("Error") or "[ERROR" in line:
            problems.append(line.strip())
            continue
        if line.startswith("Warning"):
            warnings.append(line.strip())
            continue
        matched = False
        for key, pattern in FIGURE_LINES.items():
            match = pattern.match(line)
            if match:
                figures[key] = float(match.group(1))
                matched = True
        if matched or not line.startswith("flat ") and not re.match(r"^(worst slack|tns) ", line):
            continue
        words = line.split()
        try:
            key = words[1]
            if key == "engines":
                engines = words[3:]
                if int(words[2]) != len(engines):
                    raise ValueError
            elif key == "clock":
                clocks[words[2]] = (float(words[3]), words[4])
            elif key in ("setup_violations", "hold_violations", "unconstrained") and len(words) == 3:
                figures[key] = int(words[2])
            elif key in ("unannotated", "partially_unannotated"):
                if words[2] == "none" and arguments.no_spef:
                    figures[key] = None
                else:
                    figures[key] = int(words[2])
                    figures[key + "_unloaded"] = int(words[3])
            elif key == "bounded" and len(words) == 4:
                bounded.append((words[2], float(words[3])))
            elif key == "engine_registers" and len(words) == 5:
                registers[words[2]] = (int(words[3]), int(words[4]))
            elif key == "engine_control" and len(words) >= 4:
                controls[words[2]] = (int(words[3]), words[4:])
            elif key == "done" and len(words) == 2:
                done = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            problems.append(f"unparsed line: {line.strip()}")
    result.update(figures=figures, warnings=warnings, clocks=clocks, registers=registers, controls=controls,
                  bounded=bounded)

    missing = [key for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_violations",
                               "hold_violations", "unconstrained", "unannotated", "partially_unannotated")
               if key not in figures]
    if missing:
        problems.append(f"no figure for {', '.join(missing)}")
    if not done:
        problems.append("session did not finish")
        return
    if engines is None or len(engines) != arguments.engines:
        problems.append(f"expected {arguments.engines} engine instances, found {engines}")
        engines = engines or []

    core = clocks.get("clk")
    if core is None:
        problems.append("no core clock")
    elif not arguments.ideal_clocks and core[1] != "propagated":
        problems.append("core clock is not propagated")

    counts = set()
    for engine in engines:
        total, timed = registers.get(engine, (0, 0))
        counts.add(total)
        if total == 0 or timed != total:
            problems.append(f"{engine}: {timed} of {total} registers timed")
        for port in ("test_mode", "scan_en"):
            loads, values = controls.get(f"{engine}/{port}", (0, []))
            if loads == 0 or values != [CONTROL_VALUES[mode]]:
                problems.append(f"{engine}/{port} is not held at {CONTROL_VALUES[mode]} at its loads ({' '.join(values) or 'none'})")
    if len(counts) > 1:
        problems.append(f"engine register counts differ: {sorted(counts)}")

    if figures.get("unannotated"):
        problems.append(f"{figures['unannotated']} drivers without parasitics")
    if figures.get("partially_unannotated"):
        problems.append(f"{figures['partially_unannotated']} drivers with partial parasitics")
    if figures.get("unconstrained"):
        problems.append(f"{figures['unconstrained']} unconstrained endpoints")
    for key in ("setup_wns", "hold_wns"):
        if key in figures and figures[key] < 0:
            problems.append(f"{key.replace('_', ' ')} {figures[key]:.3f} ns")


def cell(value, digits=3):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def summary(results, arguments, input_problems):
    lines = []
    header = ("mode", "corner", "WNS", "TNS", "hold WNS", "hold TNS", "violations", "unconstr", "unannot", "time s", "result")
    rows = []
    for result in results:
        figures = result["figures"]
        violations = None
        if "setup_violations" in figures and "hold_violations" in figures:
            violations = f"{figures['setup_violations']}/{figures['hold_violations']}"
        rows.append((result["mode"], result["corner"], cell(figures.get("setup_wns")), cell(figures.get("setup_tns")),
                     cell(figures.get("hold_wns")), cell(figures.get("hold_tns")), cell(violations),
                     cell(figures.get("unconstrained")), cell(figures.get("unannotated")),
                     f"{result['seconds']:.0f}", "FAIL" if result["problems"] else "pass"))
    if rows:
        widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
        lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        for row in rows:
            lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        lines.append("violations: failing setup/hold endpoints; unannot: drivers with loads and no parasitics")
    else:
        lines.append("no session was run")

    for result in results:
        registers = " ".join(f"{engine} {timed}/{total}" for engine, (total, timed) in sorted(result["registers"].items()))
        lines.append(f"{result['mode']} {result['corner']}: registers timed {registers or 'none'}")
        if result["warnings"]:
            distinct = sorted(set(re.sub(r"^(Warning \d+: )\S+ line \d+, ", r"\1", text) for text in result["warnings"]))
            lines.append(f"  {len(result['warnings'])} warnings, for example: {distinct[0]}")
        for name, slack in result.get("bounded", []):
            lines.append(f"  bounded by a max delay, not by a clock: {name} ({slack:+.3f} ns)")
        for problem in result["problems"]:
            lines.append(f"  {problem}")
        lines.append(f"  log {result['log']}")
    for problem in input_problems:
        lines.append(problem)

    development = [name for name, used in (("--no-spef", arguments.no_spef), ("--ideal-clocks", arguments.ideal_clocks),
                                           ("--estimate", arguments.estimate)) if used]
    failed = input_problems or not results or any(result["problems"] for result in results)
    if arguments.period_scale != 1.0:
        lines.append(f"core clock period scaled by {arguments.period_scale}")
    if failed:
        verdict = "flat timing FAIL"
    elif development:
        verdict = f"flat timing clean but not a sign-off result ({' '.join(development)})"
    else:
        verdict = "flat timing PASS"
    lines.append(verdict)
    return "\n".join(lines), (0 if verdict == "flat timing PASS" else 1)


def main():
    arguments = parse_arguments()
    os.chdir(ROOT)
    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")
    if arguments.typ and "typ" not in corners:
        corners.append("typ")
    input_problems = [f"unknown mode {mode}" for mode in modes if mode not in MODES]
    input_problems += [f"unknown corner {corner}" for corner in corners if corner not in CORNERS]
    os.makedirs(arguments.out, exist_ok=True)

    # sessions run a copy of the tool script, so that an edit during a run can't reach them
    arguments.script = os.path.join(arguments.out, "flat_timing.tcl")
    shutil.copyfile(os.path.join(SCRIPT_DIR, "flat_timing.tcl"), arguments.script)

    if arguments.estimate and arguments.no_spef:
        input_problems.append("--estimate and --no-spef exclude each other")
    elif arguments.estimate:
        input_problems += estimate_parasitics(arguments)
    input_problems += check_inputs(arguments, corners)

    results = []
    if not input_problems:
        for mode in modes:
            for corner in corners:
                print(f"{mode} {corner} ...", flush=True)
                results.append(run_session(arguments, mode, corner))

    text, status = summary(results, arguments, input_problems)
    print(text)
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
