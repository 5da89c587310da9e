"""Routed layers and repeaters along every tile bus, from the routed databases of both levels.

  openroad -python -exit scripts/bus_layers.py -- --top build/wcc/final.odb --engine build/wcc_engine/final.odb

Each bus is cut into its segments: the top region (from the top's port register through station S1
to engine 0's pins), the crossing of one engine in each slot, and each channel between two engines.
The wire length of every net on a segment is added up per layer over all wires of the slot, scan
wires included. Repeater spacing is the distance along x between successive cells of one bit.
"""

import argparse
import sys

import odb

ENGINES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
FORWARD_WIRES = 44
RETURN_WIRES = 41
DECODER = odb.dbWireDecoder


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True, help="routed database of wcc")
    parser.add_argument("--engine", required=True, help="routed database of wcc_engine")
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    return parser.parse_args(arguments)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def layer_lengths(net, lengths):
    wire = net.getWire()
    if wire is None:
        raise SystemExit(f"net {net.getName()} has no routed wire")
    decoder = DECODER()
    decoder.begin(wire)
    layer = None
    previous = None
    east = None
    while True:
        operation = decoder.next()
        if operation == DECODER.END_DECODE:
            return east
        if operation in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif operation in (DECODER.POINT, DECODER.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            east = point[0] if east is None else max(east, point[0])
            if previous is not None:
                name = layer.getName()
                lengths[name] = lengths.get(name, 0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        elif operation in (DECODER.VIA, DECODER.TECH_VIA):
            via = decoder.getTechVia() if operation == DECODER.TECH_VIA else decoder.getVia()
            top, bottom = via.getTopLayer(), via.getBottomLayer()
            layer = bottom if layer == top else top


def signal_terms(inst, output):
    terms = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if (iterm.isOutputSignal() if output else iterm.isInputSignal()):
            terms.append(iterm)
    return terms


def is_repeater(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isSequential():
        return False
    return len(signal_terms(inst, False)) == 1 and len(signal_terms(inst, True)) == 1


def is_diode(inst):
    return not signal_terms(inst, True) and not inst.getMaster().isBlock()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def walk_forward(net, stop):
    """Nets and repeaters from net to its loads, through repeaters, until stop(iterm) holds."""
    nets = []
    cells = []
    ends = []
    pending = [net]
    while pending:
        current = pending.pop()
        nets.append(current)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_diode(inst):
                continue
            if stop(iterm):
                ends.append(iterm)
            elif is_repeater(inst):
                cells.append(inst)
                pending.append(signal_terms(inst, True)[0].getNet())
            else:
                ends.append(iterm)
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ends.append(bterm)
    return nets, cells, ends


def walk_back(net):
    """Nets and repeaters from net back to the cell or port that drives it through repeaters."""
    nets = []
    cells = []
    while True:
        nets.append(net)
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
        if driver is None:
            return nets, cells, None
        inst = driver.getInst()
        if not is_repeater(inst):
            return nets, cells, driver
        cells.append(inst)
        net = signal_terms(inst, False)[0].getNet()


def spans(points):
    points = sorted(points)
    return [(points[index + 1] - points[index]) / 1000 for index in range(len(points) - 1)]


def summary(lengths, wires):
    total = sum(lengths.values())
    parts = []
    for name, length in sorted(lengths.items(), key=lambda item: -item[1]):
        share = 100 * length / total
        if share >= 0.5:
            parts.append(f"{name} {share:.0f}%")
    return f"{total / 1000 / wires:7.1f} um a wire: " + ", ".join(parts)


def engine_slots(block):
    core = block.getCoreArea()
    rows = []
    for direction, inputs, outputs, wires in (("forward", "fwd_w{}", "fwd_e{}", FORWARD_WIRES),
                                               ("return", "ret_e{}", "ret_w{}", RETURN_WIRES)):
        for slot in range(1, 4):
            source = inputs.format(slot if direction == "forward" else slot - 1)
            target = outputs.format(slot - 1 if direction == "forward" else slot)
            lengths = {}
            gaps = []
            edges = []
            counts = set()
            for bit in range(wires):
                bterm = block.findBTerm(f"{source}[{bit}]")
                nets, cells, ends = walk_forward(bterm.getNet(), lambda iterm: False)
                names = [end.getName() for end in ends if isinstance(end, odb.dbBTerm)]
                if names != [f"{target}[{bit}]"] or len(ends) != 1:
                    raise SystemExit(f"{source}[{bit}] does not reach {target}[{bit}] through repeaters alone")
                for net in nets:
                    layer_lengths(net, lengths)
                counts.add(len(cells))
                places = sorted(centre(cell)[0] for cell in cells)
                gaps += spans(places)
                edges.append((places[0] - core.xMin()) / 1000)
                edges.append((core.xMax() - places[-1]) / 1000)
            print(f"engine {direction} slot {slot} {source} to {target}: repeaters a wire {sorted(counts)}, "
                  f"spacing {min(gaps):.0f} to {max(gaps):.0f} um, pin to repeater {min(edges):.0f} to {max(edges):.0f} um "
                  f"(core {core.xMin() / 1000} to {core.xMax() / 1000}); {summary(lengths, wires)}")
            rows.append((direction, slot, lengths))

    for direction, port, scan in (("forward", "fwd_w0", "scan_in"), ("return", "ret_w0", "scan_out")):
        lengths = {}
        width = 38 if direction == "forward" else 35
        cells = {}
        for name in [f"{port}[{bit}]" for bit in range(width)] + [f"{scan}[{bit}]" for bit in range(6)]:
            net = block.findBTerm(name).getNet()
            nets, repeaters = (walk_forward(net, lambda iterm: False) if direction == "forward" else walk_back(net))[:2]
            for net in nets:
                layer_lengths(net, lengths)
            for cell in repeaters:
                cells[cell.getMaster().getName()] = cells.get(cell.getMaster().getName(), 0) + 1
        print(f"engine {direction} own bus {port}, {scan}: cells {dict(sorted(cells.items()))}; {summary(lengths, width + 6)}")


def kinds(cells):
    delays = sum(1 for cell in cells if "dly" in cell.getMaster().getName())
    return len(cells) - delays, delays


def distance(first, second):
    return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / 1000


def pin_point(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def path_spans(points):
    return [distance(points[index], points[index + 1]) for index in range(len(points) - 1)]


def top_buses(block):
    engines = {name: block.findInst(name) for name in ENGINES}
    region_end = engines["u_engine0"].getBBox().xMin()
    for direction in ("forward", "return"):
        wires = FORWARD_WIRES if direction == "forward" else RETURN_WIRES
        width = wires - 6
        for position in range(4):
            lengths = {}
            gaps = []
            scan_gaps = []
            buffers = set()
            delays = set()
            stations = set()
            overshoot = 0
            for bit in range(wires):
                registered = bit < width
                if direction == "forward":
                    pin = f"fwd_w{position}[{bit}]" if position else (f"fwd_w0[{bit}]" if registered else f"scan_in[{bit - 38}]")
                    iterm = engines["u_engine0"].findITerm(pin)
                    nets, cells, driver = walk_back(iterm.getNet())
                    chain = [centre(cell) for cell in cells]
                    if registered:
                        station = driver.getInst()
                        stations.add(station.getName().split(".")[0])
                        back, more, launch = walk_back(station.findITerm("D").getNet())
                        nets += back
                        cells = cells + more
                        chain = [centre(launch.getInst())] + [centre(cell) for cell in reversed(more)] + [centre(station)] + list(reversed(chain))
                    else:
                        chain = list(reversed(chain))
                    chain.append(pin_point(iterm))
                else:
                    pin = f"ret_w{position}[{bit}]" if position else (f"ret_w0[{bit}]" if registered else f"scan_out[{bit - 35}]")
                    iterm = engines["u_engine0"].findITerm(pin)
                    nets, cells, ends = walk_forward(iterm.getNet(), lambda iterm: iterm.getInst().getMaster().isSequential())
                    chain = [pin_point(iterm)] + [centre(cell) for cell in cells]
                    if registered:
                        if len(ends) != 1:
                            raise SystemExit(f"u_engine0.{pin} reaches {len(ends)} cells")
                        station = ends[0].getInst()
                        stations.add(station.getName().split(".")[0])
                        more_nets, more, captures = walk_forward(station.findITerm("Q").getNet(), lambda iterm: True)
                        nets += more_nets
                        cells = cells + more
                        chain += [centre(station)] + [centre(cell) for cell in more]
                        chain += [centre(end.getInst()) for end in captures[:1] if isinstance(end, odb.dbITerm)]
                for net in nets:
                    east = layer_lengths(net, lengths)
                    if east is not None:
                        overshoot = max(overshoot, east - region_end)
                counted = kinds(cells)
                buffers.add(counted[0])
                delays.add(counted[1])
                (gaps if registered else scan_gaps).extend(path_spans(chain))
            print(f"top {direction} bus {position} region: stations {sorted(stations)}, buffers a wire {min(buffers)} to {max(buffers)}, "
                  f"delay cells {min(delays)} to {max(delays)}, longest span {max(gaps):.0f} um (scan {max(scan_gaps):.0f} um), "
                  f"wire past engine 0's west edge {overshoot / 1000:.2f} um; {summary(lengths, wires)}")

            for channel in range(position):
                lengths = {}
                counts = [0, 0]
                slot = position - channel - 1
                near = engines[ENGINES[channel]]
                far = engines[ENGINES[channel + 1]]
                for bit in range(wires):
                    if direction == "forward":
                        start, source = near, f"fwd_e{slot}[{bit}]"
                        finish = far
                        target = f"fwd_w{slot}[{bit}]" if slot else (f"fwd_w0[{bit}]" if bit < 38 else f"scan_in[{bit - 38}]")
                    else:
                        start = far
                        source = f"ret_w{slot}[{bit}]" if slot else (f"ret_w0[{bit}]" if bit < 35 else f"scan_out[{bit - 35}]")
                        finish, target = near, f"ret_e{slot}[{bit}]"
                    nets, cells, ends = walk_forward(start.findITerm(source).getNet(), lambda iterm: iterm.getInst() == finish)
                    if [(end.getInst().getName(), end.getMTerm().getName()) for end in ends] != [(finish.getName(), target)]:
                        raise SystemExit(f"channel {channel}: {start.getName()}.{source} does not reach {finish.getName()}.{target} alone")
                    counted = kinds(cells)
                    counts[0] += counted[0]
                    counts[1] += counted[1]
                    for net in nets:
                        layer_lengths(net, lengths)
                print(f"top {direction} bus {position} channel {channel} ({ENGINES[channel]} to {ENGINES[channel + 1]}, slot {slot}): "
                      f"buffers {counts[0]}, delay cells {counts[1]}; {summary(lengths, wires)}")


def main():
    arguments = parse_arguments()
    _engine_database, engine = load(arguments.engine)
    engine_slots(engine)
    _top_database, top = load(arguments.top)
    top_buses(top)


if __name__ == "__main__":
    main()
