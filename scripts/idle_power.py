#!/usr/bin/env python3
"""Idle power ratio of the flat routed design.

  python3 scripts/idle_power.py --out build/idle

Add --stuck-gate INSTANCE to run the same check on a copy of the top netlist in which the enable
of that root clock gate is tied high. With an engine's gate, that run must fail.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = f"{PDK_ROOT}/ihp-sg13g2/libs.ref"
STDCELL_LIBERTY = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
SRAM_MODELS = [f"{KIT}/sg13g2_sram/verilog/{name}.v" for name in ["RM_IHPSG13_1P_core_behavioral_bm_bist"] + SRAMS]
SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPT_DIR)
OUT_BEATS = 576
SHORT_PREFIX = "ipn"


class PowerError(Exception):
    pass


def run(command, log, timeout, env=None, cwd=None):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env,
                                    cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            raise PowerError(f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise PowerError(f"{command[0]} not found")
    if status != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise PowerError(f"{command[0]} failed with status {status} (log {log}):\n  " + "\n  ".join(tail))


def need(path, what):
    if not os.path.isfile(path):
        raise PowerError(f"{what} {path} not found")
    return path


# simulation copy of the netlists

IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")


def sta_name(token):
    # an escaped verilog name as OpenSTA stores it: no backslash, bus brackets and dividers escaped
    if not token.startswith("\\"):
        return token
    return re.sub(r"([\[\]/])", r"\\\1", token[1:])


def tie_gate(text, instance, path):
    # an escaped instance name ends at white space, a plain one may run into its parenthesis
    raw = "\\" + instance if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else instance
    tail = r"\s+\(" if raw.startswith("\\") else r"\s*\("
    matches = list(re.finditer(r"(?<=\s)" + re.escape(raw) + tail, text))
    if len(matches) != 1:
        raise PowerError(f"--stuck-gate: found {len(matches)} instances named {instance} in {path}")
    start = matches[0].start()
    end = text.index(";", matches[0].end())
    statement, count = re.subn(r"\.GATE\s*\([^)]*\)", ".GATE(1'b1)", text[start:end])
    if count != 1:
        raise PowerError(f"--stuck-gate: {instance} in {path} has no GATE pin")
    return text[:start] + statement + text[end:]


def shorten(text, names, taken):
    # verilator hashes very long names and then fails to trace them, so the simulation copy
    # gets short names for every escaped or long identifier
    def replace(match):
        token = match.group(0)
        if not token.startswith("\\") and len(token) <= 48:
            return token
        short = names.get(token)
        if short is None:
            short = f"{SHORT_PREFIX}{len(names)}"
            names[token] = short
        return short + (" " if token.startswith("\\") else "")

    if any(re.fullmatch(SHORT_PREFIX + r"\d+", token) for token in taken):
        raise PowerError(f"the netlist already has names of the form {SHORT_PREFIX}N")
    return IDENTIFIER.sub(replace, text)


def simulation_netlists(args, out):
    names = {}
    copies = []
    texts = []
    for path in (args.engine_netlist, args.netlist):
        with open(path) as handle:
            text = handle.read()
        if path == args.netlist and args.stuck_gate:
            for instance in args.stuck_gate:
                text = tie_gate(text, instance, path)
            faulty = os.path.join(out, "stuck_" + os.path.basename(path))
            with open(faulty, "w") as handle:
                handle.write(text)
            print(f"stuck gate: GATE of {', '.join(args.stuck_gate)} tied high in {faulty}", flush=True)
            args.sta_netlist = faulty
        texts.append(text)
    taken = set()
    for text in texts:
        taken.update(re.findall(r"(?<![\\\w$])" + SHORT_PREFIX + r"\d+\b", text))
    for path, text in zip((args.engine_netlist, args.netlist), texts):
        copy = os.path.join(out, "sim_" + ("engine" if path == args.engine_netlist else "top") + ".v")
        with open(copy, "w") as handle:
            handle.write(shorten(text, names, taken))
        copies.append(copy)
    back = {short: sta_name(token) for token, short in names.items()}
    return copies, back


# simulation

def cell_models(out, timeout):
    models = os.path.join(out, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {STDCELL_LIBERTY}; write_verilog -noattr {models}"],
        os.path.join(out, "yosys.log"), timeout)
    return models


def build_simulation(args, out, netlists):
    started = time.time()
    models = cell_models(out, args.timeout)
    config = os.path.join(out, "idle_power.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        for path in SRAM_MODELS + [models, os.path.join(SCRIPT_DIR, "scan_flush_cells.v")]:
            handle.write(f'tracing_off -file "{path}"\n')
    build = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "--trace-saif", "-j", str(args.threads), "--top-module", "idle_power_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--x-assign", "unique",
               "--x-initial", "unique", "--no-sched-zero-delay", "+define+FUNCTIONAL",
               "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1", "-Mdir", build, "-o", "idle_power_sim",
               config, models, os.path.join(SCRIPT_DIR, "scan_flush_cells.v")] + SRAM_MODELS + netlists + \
              [os.path.join(SCRIPT_DIR, "idle_power_tb.sv")]
    run(command, os.path.join(out, "verilator.log"), args.timeout)
    return os.path.join(build, "idle_power_sim"), time.time() - started


def simulate(args, out, binary, mode):
    started = time.time()
    saif = os.path.join(out, f"{mode}_raw.saif")
    if os.path.exists(saif):
        os.remove(saif)
    log = os.path.join(out, f"{mode}_sim.log")
    command = [binary, f"+mode={mode}", f"+case_dir={args.case}", f"+dump={saif}", f"+period_ns={args.period_ns}",
               f"+settle_cycles={args.settle_cycles}", f"+window_cycles={args.window_cycles}",
               f"+first_tile={args.first_tile}", f"+window_tiles={args.window_tiles}", "+verilator+seed+1",
               "+verilator+rand+reset+2"]
    run(command, log, args.timeout, cwd=ROOT)
    with open(log) as handle:
        text = handle.read()
    window = re.search(r"^WINDOW mode (\w+) start_ns ([\d.]+) end_ns ([\d.]+) cycles (\d+) beats_in (\d+) beats_out (\d+)$",
                       text, re.M)
    totals = re.search(r"^RUN beats_in (\d+) beats_out (\d+) tiles_out (\d+) writes (\d+) status (\w+) mismatches (\d+) "
                       r"errors (\d+) cycles (\d+)$", text, re.M)
    if not window or not totals:
        raise PowerError(f"the {mode} run printed no window or no totals (log {log})")
    result = {
        "mode": mode, "log": log, "saif": saif, "time": time.time() - started,
        "passed": "IDLE POWER BENCH PASS" in text and "IDLE POWER BENCH FAIL" not in text,
        "start_ns": float(window.group(2)), "end_ns": float(window.group(3)), "cycles": int(window.group(4)),
        "window_in": int(window.group(5)), "window_out": int(window.group(6)),
        "beats_in": int(totals.group(1)), "beats_out": int(totals.group(2)), "tiles_out": int(totals.group(3)),
        "writes": int(totals.group(4)), "mismatches": int(totals.group(6)), "errors": int(totals.group(7)),
        "errors_text": [line for line in text.splitlines() if line.startswith("error:")][:5],
    }
    return result


def cell_pins(netlists, back):
    # standard-cell pins of each module of the simulation copy, with the net bit on each pin
    modules = {}
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"^module (\w+)(.*?)^endmodule", text, re.M | re.S):
            cells = []
            for instance in re.finditer(r"^ (sg13g2_\w+) (\w+)\s*\((.*?)\);", module.group(2), re.M | re.S):
                pins = []
                for pin, expression in re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(3)):
                    expression = expression.strip()
                    bit = re.fullmatch(r"(\w+)\s*\[(\d+)\]", expression)
                    if bit:
                        pins.append((pin, f"{bit.group(1)}\\[{bit.group(2)}\\]"))
                    elif re.fullmatch(r"\w+", expression):
                        pins.append((pin, expression))
                    elif re.fullmatch(r"1'b[01]", expression):
                        pins.append((pin, expression))
                    elif expression:
                        raise PowerError(f"{path}: unparsed connection .{pin}({expression}) of {instance.group(2)}")
                cells.append((back.get(instance.group(2), instance.group(2)), pins))
            modules[module.group(1)] = cells
    for name in ("wcc", "wcc_engine"):
        if not modules.get(name):
            raise PowerError(f"no standard cells found in module {name} of the simulation copy")
    return modules


def read_saif_nets(raw):
    # net statistics of the netlist modules, by scope below the bench
    scale = None
    duration = None
    stack = []
    nets = {}
    entry = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
    with open(raw) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                stack.append(stripped[len("(INSTANCE "):].strip())
            elif stripped == ")":
                if stack and stack[-1] != "NET":
                    stack.pop()
                elif stack:
                    stack.pop()
            elif stripped == "(NET":
                stack.append("NET")
            elif stripped.startswith("(TIMESCALE "):
                match = re.fullmatch(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", stripped)
                if not match:
                    raise PowerError(f"{raw}: unparsed {stripped}")
                scale = (int(match.group(1)), match.group(2))
            elif stripped.startswith("(DURATION "):
                duration = int(stripped[len("(DURATION "):].rstrip(")"))
            elif stack and stack[-1] == "NET":
                match = entry.match(line)
                if not match:
                    raise PowerError(f"{raw}: unparsed net line {stripped[:120]}")
                scope = tuple(stack[:-1])
                nets.setdefault(scope, {})[match.group(1)] = (int(match.group(3)), int(match.group(5)), int(match.group(7)))
    if scale is None or duration is None:
        raise PowerError(f"{raw}: no TIMESCALE or DURATION")
    return scale, nets


def write_pin_saif(raw, fixed, window_ns, modules, engines):
    # verilator counts the duration from time zero but the toggles and high times from the start
    # of the dump, so the duration is set to the window. Each cell pin takes the figures of its net.
    scale, nets = read_saif_nets(raw)
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale[1]] * scale[0]
    duration = round(window_ns / unit)
    counts = {"pins": 0, "constant": 0, "missing": 0}
    missing = []

    def block(handle, indent, scope, cells):
        table = nets.get(scope)
        if table is None:
            raise PowerError(f"{raw}: no scope {'/'.join(scope)}, so the dump does not match the netlist")
        for name, pins in cells:
            lines = []
            for pin, net in pins:
                counts["pins"] += 1
                if net in ("1'b0", "1'b1"):
                    counts["constant"] += 1
                    high = duration if net == "1'b1" else 0
                    figures = (high, 0, 0)
                elif net in table:
                    figures = table[net]
                elif net.endswith("\\[0\\]") and net[:-len("\\[0\\]")] in table:
                    figures = table[net[:-len("\\[0\\]")]]
                else:
                    counts["missing"] += 1
                    if len(missing) < 5:
                        missing.append(f"{'/'.join(scope)}/{net}")
                    continue
                high, unknown, toggles = figures
                lines.append(f"{indent}   ({pin} (T0 {max(duration - high - unknown, 0)}) (T1 {high}) (TZ 0) (TX {unknown}) "
                             f"(TB 0) (TC {toggles}))\n")
            # fill and tap cells have no signal pins, and an empty NET group stops the reader
            if not lines:
                continue
            handle.write(f"{indent}(INSTANCE {name}\n{indent}  (NET\n")
            handle.writelines(lines)
            handle.write(f"{indent}  )\n{indent})\n")

    with open(fixed, "w") as handle:
        handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                     f"(TIMESCALE {scale[0]} {scale[1]})\n(DURATION {duration})\n")
        handle.write("(INSTANCE idle_power_tb\n (INSTANCE dut\n")
        block(handle, "  ", ("idle_power_tb", "dut"), modules["wcc"])
        for engine in engines:
            handle.write(f"  (INSTANCE {engine}\n")
            block(handle, "   ", ("idle_power_tb", "dut", engine), modules["wcc_engine"])
            handle.write("  )\n")
        handle.write(" )\n)\n)\n")
    counts["examples"] = missing
    return counts


# parasitics for development runs

ESTIMATE_TCL = """source flow/lib.tcl
read_stage place
estimate_parasitics -placement -spef_file {spef}
"""


def estimate_spef(args, out, level, odb):
    spef = os.path.join(out, f"{level}_estimated.spef")
    script = os.path.join(out, f"{level}_estimate.tcl")
    with open(script, "w") as handle:
        handle.write(ESTIMATE_TCL.format(spef=spef))
    need(odb, "placed database")
    if os.path.abspath(odb) != os.path.abspath(os.path.join(ROOT, "build", level, "place.odb")):
        raise PowerError(f"--parasitics estimate reads build/{level}/place.odb through the flow, not {odb}")
    env = dict(os.environ, LEVEL=level, CORNER="typ", THREADS=str(args.threads))
    run(["openroad", "-exit", "-no_init", script], os.path.join(out, f"{level}_estimate.log"), args.timeout, env=env,
        cwd=ROOT)
    return spef


# power

def power(args, out, window, top_spef, engine_spef):
    started = time.time()
    log = os.path.join(out, f"{window['mode']}_power.log")
    env = dict(os.environ, TOP_NETLIST=args.sta_netlist, ENGINE_NETLIST=args.engine_netlist, TOP_SPEF=top_spef or "",
               ENGINE_SPEF=engine_spef or "", SAIF=window["fixed_saif"], SAIF_SCOPE="idle_power_tb/dut",
               PERIOD_NS=str(args.period_ns))
    run(["sta", "-no_init", "-exit", os.path.join(SCRIPT_DIR, "idle_power.tcl")], log, args.timeout, env=env, cwd=ROOT)
    with open(log) as handle:
        text = handle.read()

    engines = re.search(r"^engines (\d+)$", text, re.M)
    if not engines or int(engines.group(1)) != 4:
        raise PowerError(f"the design has {engines.group(1) if engines else 'no'} wcc_engine instances, expected 4 (log {log})")
    drivers = re.search(r"Found (\d+) unannotated drivers", text)
    annotation = {}
    activity = re.search(r"^activity begin\n(.*?)^activity end$", text, re.M | re.S)
    if activity:
        for key, count in re.findall(r"^\s*(\w[\w ]*?)\s+(\d+)\s*$", activity.group(1), re.M):
            annotation[key.strip()] = int(count)
    macros = re.search(r"^sram macros (\d+)$", text, re.M)
    total = re.search(r"^power total\n(.*?)^power sram$", text, re.M | re.S)
    sram = re.search(r"^power sram\n(.*?)^power end$", text, re.M | re.S)
    if not macros or not total or not sram:
        raise PowerError(f"power report not found in {log}")
    try:
        groups = json.loads(total.group(1))
    except json.JSONDecodeError as error:
        raise PowerError(f"unparsed power report in {log}: {error}")
    rows = re.findall(r"^\s*([-+\d.eE]+)\s+([-+\d.eE]+)\s+([-+\d.eE]+)\s+([-+\d.eE]+)\s+(\S+)\s*$", sram.group(1), re.M)
    if len(rows) != int(macros.group(1)):
        raise PowerError(f"{len(rows)} SRAM rows parsed for {macros.group(1)} macros (log {log})")
    sram_power = [sum(float(row[index]) for row in rows) for index in range(4)]
    whole = groups["Total"]
    cells = {
        "internal": whole["internal"] - sram_power[0],
        "switching": whole["switching"] - sram_power[1],
        "leakage": whole["leakage"] - sram_power[2],
        "total": whole["total"] - sram_power[3],
    }
    return {"log": log, "time": time.time() - started, "groups": groups, "sram": sram_power, "macros": int(macros.group(1)),
            "cells": cells, "annotation": annotation, "unannotated_drivers": int(drivers.group(1)) if drivers else None}


def annotated_pins(result):
    annotation = result["annotation"]
    saif = annotation.get("saif", 0)
    unannotated = annotation.get("unannotated", None)
    return saif, unannotated


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", default="build/wcc/final.v", help="top netlist")
    parser.add_argument("--engine-netlist", default="build/wcc_engine/final.v", help="engine netlist")
    parser.add_argument("--spef", default="build/wcc/final.spef", help="top parasitics")
    parser.add_argument("--engine-spef", default="build/wcc_engine/final.spef", help="engine parasitics, read for every instance")
    parser.add_argument("--parasitics", choices=["spef", "estimate", "none"], default="spef",
                        help="estimate (from build/LEVEL/place.odb) and none are for development runs only")
    parser.add_argument("--case", default="tests/cases/workload", help="test case whose writes and tiles are played")
    parser.add_argument("--out", default="build/idle/run", help="folder for the models, logs, activity and reports")
    parser.add_argument("--period-ns", type=float, default=8.51)
    parser.add_argument("--settle-cycles", type=int, default=1000, help="cycles after the last write before the idle window")
    parser.add_argument("--window-cycles", type=int, default=4400, help="length of the idle window")
    parser.add_argument("--first-tile", type=int, default=8, help="the workload window starts at the last beat of this tile")
    parser.add_argument("--window-tiles", type=int, default=4, help="tiles in the workload window")
    parser.add_argument("--max-ratio", type=float, default=0.15)
    parser.add_argument("--min-annotated", type=float, default=0.95, help="least fraction of cell pins with activity")
    parser.add_argument("--stuck-gate", metavar="INSTANCE", action="append", default=[],
                        help="negative run with the enable of this clock gate tied high (repeatable)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each tool run")
    args = parser.parse_args()

    os.chdir(ROOT)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    args.case = os.path.abspath(args.case)
    started = time.time()
    try:
        args.netlist = os.path.abspath(need(args.netlist, "top netlist"))
        args.engine_netlist = os.path.abspath(need(args.engine_netlist, "engine netlist"))
        args.sta_netlist = args.netlist
        need(os.path.join(args.case, "script.hex"), "case script")
        need(os.path.join(args.case, "expect.hex"), "case expectation")
        need(STDCELL_LIBERTY, "Liberty")
        for path in SRAM_MODELS:
            need(path, "SRAM model")
        top_spef = engine_spef = None
        if args.parasitics == "spef":
            top_spef = os.path.abspath(need(args.spef, "top SPEF"))
            engine_spef = os.path.abspath(need(args.engine_spef, "engine SPEF"))

        netlists, back = simulation_netlists(args, out)
        binary, build_time = build_simulation(args, out, netlists)

        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            estimates = None
            if args.parasitics == "estimate":
                estimates = [pool.submit(estimate_spef, args, out, level, os.path.join(ROOT, "build", level, "place.odb"))
                             for level in ("wcc", "wcc_engine")]
            runs = [pool.submit(simulate, args, out, binary, mode) for mode in ("idle", "workload")]
            windows = [job.result() for job in runs]
            if estimates:
                top_spef, engine_spef = [job.result() for job in estimates]

        modules = cell_pins(netlists, back)
        engines = sorted(set(re.findall(r"^ wcc_engine (\w+) ", open(netlists[1]).read(), re.M)))
        if len(engines) != 4:
            raise PowerError(f"{len(engines)} wcc_engine instances in {args.netlist}, expected 4")
        for window in windows:
            window["fixed_saif"] = os.path.join(out, f"{window['mode']}.saif")
            window["pins"] = write_pin_saif(window["saif"], window["fixed_saif"], window["end_ns"] - window["start_ns"],
                                            modules, engines)

        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            jobs = [pool.submit(power, args, out, window, top_spef, engine_spef) for window in windows]
            powers = [job.result() for job in jobs]
    except PowerError as error:
        print(f"FAIL {error}\nIDLE POWER FAIL", flush=True)
        return 1

    idle, workload = windows
    failures = []
    for window in windows:
        if not window["passed"]:
            failures.append(f"{window['mode']} run failed: " + "; ".join(window["errors_text"] or ["see " + window["log"]]))
    if idle["cycles"] != args.window_cycles or idle["window_in"] or idle["window_out"]:
        failures.append(f"idle window: {idle['cycles']} cycles with {idle['window_in']} beats in and {idle['window_out']} out, "
                        f"expected {args.window_cycles} cycles and none")
    if workload["window_out"] != OUT_BEATS * args.window_tiles:
        failures.append(f"workload window: {workload['window_out']} output beats, expected {OUT_BEATS * args.window_tiles}")
    if workload["window_in"] < 0.9 * workload["cycles"]:
        failures.append(f"workload window: {workload['window_in']} input beats in {workload['cycles']} cycles, "
                        "so the input did not run at its full rate")

    lines = []
    source = f"{os.path.relpath(args.sta_netlist, ROOT)} with {os.path.relpath(args.engine_netlist, ROOT)} x4"
    parasitics = {"spef": f"SPEF {os.path.relpath(top_spef, ROOT) if top_spef else ''} and "
                          f"{os.path.relpath(engine_spef, ROOT) if engine_spef else ''} per engine",
                  "estimate": "placement estimates (development run)", "none": "no wire parasitics (development run)"}
    lines.append(f"design {source}, typical corner, {parasitics[args.parasitics]}")
    lines.append(f"clk {args.period_ns} ns, hclk 20 ns, case {os.path.relpath(args.case, ROOT)}")
    header = f"{'window':<9} {'cycles':>7} {'beats in':>9} {'beats out':>9} {'internal':>10} {'switching':>10} " \
             f"{'leakage':>10} {'total':>10}  (standard cells, mW)"
    lines.append(header)
    for window, result in zip(windows, powers):
        cells = result["cells"]
        lines.append(f"{window['mode']:<9} {window['cycles']:>7} {window['window_in']:>9} {window['window_out']:>9} "
                     f"{cells['internal'] * 1e3:>10.4f} {cells['switching'] * 1e3:>10.4f} {cells['leakage'] * 1e3:>10.4f} "
                     f"{cells['total'] * 1e3:>10.4f}")
    for window, result in zip(windows, powers):
        saif, unannotated = annotated_pins(result)
        if unannotated is None:
            failures.append(f"{window['mode']}: no activity annotation figures in {result['log']}")
            continue
        fraction = saif / max(saif + unannotated, 1)
        macro_group = result["groups"].get("Macro", {}).get("total", 0.0)
        lines.append(f"{window['mode']}: {saif} cell pins annotated from the SAIF, {unannotated} not ({fraction:.1%}); "
                     f"{window['pins']['missing']} cell pins on nets missing from the dump; {result['macros']} SRAM "
                     f"macros {result['sram'][3] * 1e3:.4f} mW left out (Macro group {macro_group * 1e3:.4f} mW); "
                     f"unannotated drivers {result['unannotated_drivers']}")
        if window["pins"]["missing"]:
            lines.append(f"{window['mode']}: nets missing from the dump, for example {', '.join(window['pins']['examples'])}")
        if fraction < args.min_annotated:
            failures.append(f"{window['mode']}: only {fraction:.1%} of cell pins got activity from the SAIF "
                            f"(at least {args.min_annotated:.0%}); the dump's scope does not match the netlist")
        if result["macros"] != 20:
            failures.append(f"{window['mode']}: {result['macros']} SRAM macros found, expected 20")
        if abs(macro_group - result["sram"][3]) > 0.01 * max(macro_group, 1e-9) + 1e-9:
            failures.append(f"{window['mode']}: SRAM instances give {result['sram'][3]:.6e} W but the Macro group "
                            f"{macro_group:.6e} W, so another cell is counted as a macro or an SRAM is missed")
        if args.parasitics != "none" and result["unannotated_drivers"] is None:
            failures.append(f"{window['mode']}: no parasitic annotation figure in {result['log']}")
    ratio = powers[0]["cells"]["total"] / powers[1]["cells"]["total"] if powers[1]["cells"]["total"] > 0 else float("inf")
    lines.append(f"ratio idle / workload {ratio:.4f} (limit {args.max_ratio})")
    if ratio > args.max_ratio:
        failures.append(f"idle power is {ratio:.1%} of the workload's, above {args.max_ratio:.0%}")
    lines.append(f"time: build {build_time:.0f} s, simulation idle {idle['time']:.0f} s and workload {workload['time']:.0f} s, "
                 f"power {powers[0]['time']:.0f} s and {powers[1]['time']:.0f} s (in parallel), "
                 f"total {time.time() - started:.0f} s")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("IDLE POWER PASS" if not failures else "IDLE POWER FAIL")
    with open(os.path.join(out, "idle_power.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
