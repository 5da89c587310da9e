#!/usr/bin/env python3
"""Hand-off views of the routed block and engine, from the final databases of both levels.

  python3 scripts/views.py --out build/views

Every view is written from build/LEVEL/final.* and the engine's flow views; no flow stage runs.
The script fails on a missing input, a session that fails, or a view that does not pass its own
check (GDS cells, LEF pins and obstructions, Liberty pins, modules of the flat netlist, SPEF
designs, antenna data, engine budgets against the sign-off configuration).
"""

import argparse
import concurrent.futures
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPT_DIR)
CORNERS = ("slow", "typ", "fast")
FLAT_CORNERS = ("slow", "fast")
MODES = ("func", "shift")
ENGINES = ("u_engine0", "u_engine1", "u_engine2", "u_engine3")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default="build/views")
    parser.add_argument("--threads", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds per session")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    return parser.parse_args()


def spef_name(corner):
    return "final.spef" if corner == "typ" else f"final_{corner}.spef"


def inputs():
    files = []
    for level in ("wcc", "wcc_engine"):
        files += [f"build/{level}/final.odb", f"build/{level}/final.v", f"build/{level}/final.gds"]
        files += [f"build/{level}/{spef_name(corner)}" for corner in CORNERS]
    files += ["build/wcc_engine/wcc_engine.lef", "build/wcc_engine/wcc_engine_bare.lef"]
    files += [f"build/wcc_engine/wcc_engine_{corner}.lib" for corner in CORNERS]
    files += ["flow/wcc/constraints.sdc", "flow/wcc_engine/constraints.sdc", "signoff/wcc_engine.toml"]
    return files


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
    return name, time.monotonic() - start, text, problems


def sessions(arguments, out):
    logs = os.path.join(out, "logs")
    os.makedirs(logs, exist_ok=True)
    openroad = [arguments.openroad, "-exit", "-no_init", "-no_splash"]
    sta = [arguments.sta, "-threads", "1", "-no_init", "-no_splash", "-exit"]
    block = os.path.join(out, "wcc")
    engine = os.path.join(out, "wcc_engine")
    jobs = [("block abstract", openroad + ["flow/block_abstract.tcl"],
             {"LEVEL": "wcc", "THREADS": "1", "VIEW_OUT": block})]
    for corner in CORNERS:
        jobs.append((f"block liberty {corner}", openroad + ["flow/block_views.tcl"],
                     {"LEVEL": "wcc", "THREADS": "1", "CORNER": corner, "VIEW_OUT": block}))
    jobs.append(("engine antenna", [arguments.openroad, "-python", "-exit", "flow/engine_antenna.py", "--",
                                    "--db", "build/wcc_engine/final.odb", "--lef", "build/wcc_engine/wcc_engine_bare.lef",
                                    "--out", os.path.join(engine, "wcc_engine.lef")], {}))
    for mode in MODES:
        jobs.append((f"engine budgets {mode}", sta + ["flow/engine_budgets.tcl"], {"MODE": mode, "VIEW_OUT": engine}))
        for corner in FLAT_CORNERS:
            # the flat timing script applies the constraints and writes them out
            jobs.append((f"flat sdc {mode} {corner}", sta + [os.path.join(ROOT, "scripts/flat_timing.tcl")], {
                "FLAT_MODE": mode,
                "FLAT_CORNER": corner,
                "FLAT_OUT": os.path.abspath(logs),
                "FLAT_TOP_NETLIST": os.path.abspath("build/wcc/final.v"),
                "FLAT_ENGINE_NETLIST": os.path.abspath("build/wcc_engine/final.v"),
                "FLAT_PARASITICS": "spef",
                "FLAT_TOP_SPEF": os.path.abspath(f"build/wcc/{spef_name(corner)}"),
                "FLAT_ENGINE_SPEF": os.path.abspath(f"build/wcc_engine/{spef_name(corner)}"),
                "FLAT_PERIOD_SCALE": "1.0",
                "FLAT_CLOCKS": "propagated",
                "FLAT_SDC": "flow/wcc/constraints.sdc",
                "FLAT_WRITE_SDC": os.path.abspath(os.path.join(block, f"wcc_flat_{mode}_{corner}.sdc")),
            }))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = [pool.submit(run, name, command, environment,
                               os.path.join(logs, name.replace(" ", "_") + ".log"), arguments.timeout)
                   for name, command, environment in jobs]
        for future in concurrent.futures.as_completed(futures):
            name, seconds, text, problems = future.result()
            results[name] = (seconds, text, problems)
            print(f"{name}: {seconds:.0f} s{' FAIL' if problems else ''}", flush=True)
    return results


def copy(source, target):
    shutil.copyfile(source, target)
    return target


def check_gds(path):
    import klayout.db as db

    problems = []
    layout = db.Layout()
    layout.read(path)
    top = layout.cell("wcc")
    engine = layout.cell("wcc_engine")
    if top is None or engine is None:
        return [f"gds: {path} has no cell {'wcc' if top is None else 'wcc_engine'}"], ""
    placements = [instance for instance in top.each_inst() if instance.cell_index == engine.cell_index()]
    children = sum(1 for _ in engine.each_inst())
    shapes = 0
    for layer in layout.layer_indexes():
        shapes += engine.begin_shapes_rec(layer).at_end() is False
    box = engine.bbox()
    if len(placements) != len(ENGINES):
        problems.append(f"gds: {len(placements)} placements of wcc_engine in wcc, expected {len(ENGINES)}")
    if engine.is_empty() or children == 0 or shapes == 0:
        problems.append(f"gds: wcc_engine is empty ({children} instances, shapes on {shapes} layers)")
    size = f"{box.width() * layout.dbu:.2f} x {box.height() * layout.dbu:.2f} um"
    origins = " ".join(f"({instance.trans.disp.x * layout.dbu:.2f}, {instance.trans.disp.y * layout.dbu:.2f})"
                       for instance in sorted(placements, key=lambda instance: instance.trans.disp.x))
    return problems, (f"gds: wcc holds {len(placements)} placements of wcc_engine at {origins}; wcc_engine "
                      f"holds {children} instances with shapes on {shapes} layers, {size}")


def lef_macro(path):
    pins = {}
    obstructions = set()
    size = None
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                section = "pin"
                pins[pin] = {"use": None, "rects": [], "antenna": []}
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif words[0].startswith("ANTENNA") and section == "pin":
                pins[pin]["antenna"].append(words[0])
            elif words[0] == "LAYER":
                layer = words[1]
                if section == "obs":
                    obstructions.add(layer)
            elif words[0] == "RECT" and section == "pin":
                pins[pin]["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                section = None
    return size, pins, obstructions


def check_block_lef(path):
    problems = []
    size, pins, obstructions = lef_macro(path)
    if size is None:
        return [f"lef: no SIZE in {path}"], "", pins
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    off_west = sorted(name for name, pin in signals.items()
                      if not pin["rects"] or any(rect[1] > 0.0 for rect in pin["rects"]))
    if off_west:
        problems.append(f"lef: {len(off_west)} signal pins not on the west edge, for example {off_west[0]}")
    for name in ("VDD", "VSS"):
        layers = {rect[0] for rect in supplies.get(name, {"rects": []})["rects"]}
        if layers != {"TopMetal2"}:
            problems.append(f"lef: supply pin {name} on {sorted(layers) or 'no layer'}, expected TopMetal2")
    missing = [layer for layer in SIGNAL_LAYERS if layer not in obstructions]
    if missing:
        problems.append(f"lef: no obstruction on {' '.join(missing)}")
    pin_layers = sorted({rect[0] for pin in signals.values() for rect in pin["rects"]})
    return problems, (f"lef: {size[0]} x {size[1]} um, {len(signals)} signal pins on the west edge "
                      f"({' '.join(pin_layers)}), supplies {' '.join(sorted(supplies))} on TopMetal2, "
                      f"obstructions on {' '.join(layer for layer in SIGNAL_LAYERS if layer in obstructions)}"), pins


def liberty_pins(path):
    with open(path) as handle:
        text = handle.read()
    cells = re.findall(r"^\s*cell\s*\(\"?([^\")]+)\"?\)", text, re.M)
    names = set(re.findall(r"^\s*pin\s*\(\"?([^\")]+)\"?\)", text, re.M))
    return cells, names


def check_liberty(path, cell, lef_pins):
    cells, names = liberty_pins(path)
    problems = []
    if cells != [cell]:
        problems.append(f"liberty: {path} holds cells {cells}, expected {cell}")
    if names != set(lef_pins):
        only_lef = sorted(set(lef_pins) - names)
        only_lib = sorted(names - set(lef_pins))
        problems.append(f"liberty: {path} pins differ from the LEF (LEF only {only_lef[:3]}, Liberty only {only_lib[:3]})")
    with open(path) as handle:
        text = handle.read()
    checks = len(re.findall(r"timing_type\s*:\s*setup_rising", text))
    outputs = len(re.findall(r"timing_type\s*:\s*rising_edge", text))
    return problems, f"liberty: {os.path.basename(path)}, {len(names)} pins, {checks} setup checks, {outputs} clock-to-output arcs"


def assemble_netlist(top, engine, target):
    modules = []
    with open(target, "w") as out:
        for path in (top, engine):
            with open(path) as handle:
                text = handle.read()
            modules += re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
            out.write(text if text.endswith("\n") else text + "\n")
    with open(target) as handle:
        text = handle.read()
    problems = []
    defined = {}
    for name in re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M):
        defined[name] = defined.get(name, 0) + 1
    for name, count in sorted(defined.items()):
        if count != 1:
            problems.append(f"netlist: module {name} is defined {count} times")
    for name in ("wcc", "wcc_engine"):
        if name not in defined:
            problems.append(f"netlist: module {name} is not defined")
    instances = re.findall(r"^\s*wcc_engine\s+(\S+)\s*\(", text, re.M)
    if sorted(instances) != list(ENGINES):
        problems.append(f"netlist: wcc_engine instances {sorted(instances)}, expected {' '.join(ENGINES)}")
    return problems, f"netlist: modules {' '.join(f'{name} x{count}' for name, count in sorted(defined.items()))}, engine instances {' '.join(sorted(instances))}"


def spef_design(path):
    with open(path, errors="replace") as handle:
        for index, line in enumerate(handle):
            match = re.match(r'\*DESIGN\s+"?([^"\s]+)"?', line)
            if match:
                return match.group(1)
            if index > 50:
                break
    return None


def copy_spef(out):
    folder = os.path.join(out, "spef")
    os.makedirs(folder, exist_ok=True)
    problems = []
    rows = []
    for corner in CORNERS:
        for level, instances in (("wcc", ["wcc"]), ("wcc_engine", list(ENGINES))):
            target = copy(f"build/{level}/{spef_name(corner)}", os.path.join(folder, f"{level}_{corner}.spef"))
            design = spef_design(target)
            if design != level:
                problems.append(f"spef: {target} is a SPEF of {design}, expected {level}")
            for instance in instances:
                rows.append((instance, corner, os.path.relpath(target, out)))
    with open(os.path.join(out, "spef", "manifest.txt"), "w") as handle:
        handle.write("# instance, corner, SPEF; wcc is the top, read without -path; every engine instance reads\n")
        handle.write("# the one engine SPEF with read_spef -path INSTANCE\n")
        for row in rows:
            handle.write(f"{row[0]:<10} {row[1]:<5} {row[2]}\n")
    return problems, f"spef: {len(rows)} instance and corner rows in {os.path.join(out, 'spef', 'manifest.txt')}"


SDC_DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max)?.*\[get_ports \{(\S+)\}\]$")
SDC_DRIVER = re.compile(r"^set_driving_cell -lib_cell (\S+) .*\[get_ports \{(\S+)\}\]$")
SDC_LOAD = re.compile(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$")


def check_budgets(out):
    with open("signoff/wcc_engine.toml", "rb") as handle:
        entries = tomllib.load(handle)["timing"]["port"]
    problems = []
    counted = 0
    for mode in MODES:
        path = os.path.join(out, "wcc_engine", f"wcc_engine_{mode}.sdc")
        if not os.path.isfile(path):
            problems.append(f"budgets: missing {path}")
            continue
        delays = {}
        drivers = {}
        loads = {}
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                match = SDC_DELAY.match(line)
                if match:
                    kind, value, _, side, port = match.groups()
                    delays.setdefault((kind, port), {})[side or "both"] = float(value)
                match = SDC_DRIVER.match(line)
                if match:
                    drivers[match.group(2)] = match.group(1)
                match = SDC_LOAD.match(line)
                if match:
                    loads[match.group(2)] = float(match.group(1))
        ports = {port for _, port in delays} | set(drivers) | set(loads)
        for entry in entries:
            if "modes" in entry and mode not in entry["modes"]:
                continue
            for key, kind in (("input_ns", "input"), ("output_ns", "output")):
                if key not in entry:
                    continue
                low, high = entry[key]
                matched = [port for (side, port) in delays if side == kind and fnmatch.fnmatchcase(port, entry["name"])]
                if not matched:
                    problems.append(f"budgets {mode}: no {kind} delay on {entry['name']}")
                for port in matched:
                    values = delays[(kind, port)]
                    counted += 1
                    if abs(values.get("-min", values.get("both", -1)) - low) > 1e-4 or \
                            abs(values.get("-max", values.get("both", -1)) - high) > 1e-4:
                        problems.append(f"budgets {mode}: {port} {kind} delay {values}, expected [{low}, {high}]")
            for port in sorted(ports):
                if not fnmatch.fnmatchcase(port, entry["name"]):
                    continue
                if port in drivers and "driver" in entry and drivers[port] != entry["driver"]:
                    problems.append(f"budgets {mode}: {port} driven by {drivers[port]}, expected {entry['driver']}")
                if port in loads and "load_ff" in entry and abs(loads[port] * 1000 - entry["load_ff"]) > 1e-3:
                    problems.append(f"budgets {mode}: {port} load {loads[port] * 1000} fF, expected {entry['load_ff']}")
        if not drivers or not loads:
            problems.append(f"budgets {mode}: no drivers or loads in {path}")
    return problems, f"budgets: {counted} port delays agree with signoff/wcc_engine.toml in {' and '.join(MODES)}"


def main():
    arguments = parse_arguments()
    os.chdir(ROOT)
    start = time.monotonic()
    out = arguments.out
    missing = [path for path in inputs() if not os.path.isfile(path)]
    for path in missing:
        print(f"missing {path}")
    if "PDK_ROOT" not in os.environ:
        missing.append("PDK_ROOT")
        print("PDK_ROOT is not set")
    if missing:
        print("views FAIL")
        return 1
    for folder in ("wcc", "wcc_engine", "spef"):
        shutil.rmtree(os.path.join(out, folder), ignore_errors=True)
        os.makedirs(os.path.join(out, folder), exist_ok=True)

    results = sessions(arguments, out)
    problems = [problem for _, _, session_problems in results.values() for problem in session_problems]
    report = []
    antenna = [line for line in results["engine antenna"][1].splitlines() if line.startswith("antenna:")]
    report += antenna
    budgets = [line for name, (_, text, _) in sorted(results.items()) if name.startswith("engine budgets")
               for line in text.splitlines() if line.startswith("budgets clock")]
    report += budgets

    # block
    block = os.path.join(out, "wcc")
    gds = copy("build/wcc/final.gds", os.path.join(block, "wcc.gds"))
    found, line = check_gds(gds)
    problems += found
    report.append(line)
    lef_pins = {}
    if os.path.isfile(os.path.join(block, "wcc.lef")):
        found, line, lef_pins = check_block_lef(os.path.join(block, "wcc.lef"))
        problems += found
        report.append(line)
    for corner in CORNERS:
        path = os.path.join(block, f"wcc_{corner}.lib")
        if os.path.isfile(path):
            found, line = check_liberty(path, "wcc", lef_pins)
            problems += found
            report.append(line)
        else:
            problems.append(f"liberty: missing {path}")
    found, line = assemble_netlist("build/wcc/final.v", "build/wcc_engine/final.v", os.path.join(block, "wcc_flat.v"))
    problems += found
    report.append(line)
    for mode in MODES:
        for corner in FLAT_CORNERS:
            path = os.path.join(block, f"wcc_flat_{mode}_{corner}.sdc")
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                problems.append(f"sdc: missing {path}")
    found, line = copy_spef(out)
    problems += found
    report.append(line)

    # engine
    engine = os.path.join(out, "wcc_engine")
    _, engine_pins, _ = lef_macro("build/wcc_engine/wcc_engine.lef")
    for corner in CORNERS:
        path = copy(f"build/wcc_engine/wcc_engine_{corner}.lib", os.path.join(engine, f"wcc_engine_{corner}.lib"))
        found, line = check_liberty(path, "wcc_engine", engine_pins)
        problems += found
        report.append(line)
    found, line = check_budgets(out)
    problems += found
    report.append(line)

    for line in report:
        print(line)
    for problem in problems:
        print(problem)
    print(f"views {'FAIL' if problems else 'PASS'} in {time.monotonic() - start:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
