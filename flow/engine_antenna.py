"""Antenna areas of a block's pins, from its routed database, written into its abstract.

  openroad -python -exit flow/engine_antenna.py -- --db build/wcc_engine/final.odb \
    --lef build/wcc_engine/wcc_engine.lef --out build/views/wcc_engine/wcc_engine.lef

Each signal pin takes the gate area of the cell inputs its net reaches (ANTENNAGATEAREA) and the
diffusion area of the cell outputs and diodes on that net (ANTENNADIFFAREA), both from the cells'
own LEF as the database holds it. The areas apply to every layer of the pin's wire outside.
"""

import argparse
import re
import sys

import odb


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--db", required=True)
    parser.add_argument("--lef", required=True, help="abstract without antenna data")
    parser.add_argument("--out", required=True)
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    return parser.parse_args(arguments)


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    areas = [area for area, _ in mterm.getDefaultAntennaModel().getGateArea()]
    return max(areas) if areas else 0.0


def diffusion_area(mterm):
    areas = [area for area, _ in mterm.getDiffArea()]
    return max(areas) if areas else 0.0


def pin_areas(block):
    areas = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        gates = 0.0
        diffusion = 0.0
        loads = 0
        if net is not None:
            for iterm in net.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                gates += gate_area(mterm) if iterm.isInputSignal() else 0.0
                diffusion += diffusion_area(mterm)
                loads += 1
        areas[bterm.getName()] = (gates, diffusion, loads)
    return areas


def main():
    arguments = parse_arguments()
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()
    areas = pin_areas(block)

    with open(arguments.lef) as handle:
        lines = handle.read().split("\n")
    written = {}
    output = []
    pin = None
    for line in lines:
        if re.match(r"^\s*ANTENNA", line):
            sys.exit(f"antenna: {arguments.lef} already carries antenna data ({line.strip()})")
        match = re.match(r"^  PIN (\S+)$", line)
        if match:
            pin = match.group(1)
        output.append(line)
        # the areas follow USE, ahead of the pin's PORT
        if pin is not None and re.match(r"^\s*USE SIGNAL ;$", line):
            if pin not in areas:
                sys.exit(f"antenna: pin {pin} of {arguments.lef} is not a signal port of {arguments.db}")
            gates, diffusion, loads = areas[pin]
            if diffusion > 0:
                output.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
            if gates > 0:
                output.append("    ANTENNAMODEL OXIDE1 ;")
                output.append(f"      ANTENNAGATEAREA {gates:.4f} ;")
            written[pin] = (gates, diffusion, loads)
            pin = None

    missing = sorted(set(areas) - set(written))
    bare = sorted(name for name, (gates, diffusion, _) in written.items() if gates == 0 and diffusion == 0)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    inputs = [values for name, values in written.items() if values[0] > 0]
    outputs = [values for name, values in written.items() if values[1] > 0]
    print(f"antenna: {len(written)} signal pins, {len(inputs)} with gate area "
          f"(up to {max(values[0] for values in inputs):.4f} um2), {len(outputs)} with diffusion area "
          f"(up to {max(values[1] for values in outputs):.4f} um2)")
    for name in missing:
        print(f"antenna: FAIL port {name} has no PIN in {arguments.lef}")
    for name in bare:
        print(f"antenna: FAIL pin {name} reaches neither a gate nor a diffusion ({written[name][2]} cell pins)")
    if missing or bare:
        sys.exit(1)
    print(f"antenna: {arguments.out}")


if __name__ == "__main__":
    main()
