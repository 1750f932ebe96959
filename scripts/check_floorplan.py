import argparse
import math
import re
import sys

import odb

# SPECIFICATION TARGETS
TILE = {
    "utilization": 0.58,
    "utilization_tolerance": 0.01,
    "aspect_max": 1.2,
    "pin_edge": "north",
    "pin_span_um": 97.0,
    "chains": 8,
    "chain_max": 800,
    "min_layer": "M1",
    "max_layer": "M6",
    "supply_layer": "M6",
}
TOP = {
    "aspect_max": 1.2,
    "keepout_um": 40.0,
    "keepout_top_layer": "M7",
    "channel_max_um": 12.0,
    "chains": 8,
    "chain_max": 800,
    "min_layer": "M1",
    "max_layer": "M7",
    "bank_orientations": {"R0", "MY"},
    "west_ports": ("in_", "ring_in_"),
    "east_ports": ("tex_", "ring_out_"),
}


class Checker:
    def __init__(self):
        self.failures = []

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures.append(name)


def read_config(path):
    """The flow's level settings, from the plain 'set NAME VALUE' lines of its Tcl."""
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text.startswith("set "):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{.*\}|\S+)", text)
            if not match:
                raise SystemExit(f"{path}:{number}: unparsed setting: {text}")
            value = match.group(2)
            settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise SystemExit(f"cannot read {path}")
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def cell_utilization(block):
    """Standard cells, taps and macros over the core."""
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith("CORE") or master.isBlock():
            area += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    return area / (core.dx() * core.dy())


def check_outline(checker, name, width, height, targets):
    ratio = max(width, height) / min(width, height)
    checker.item(name, ratio <= targets["aspect_max"],
                 f"{width:.3f} x {height:.3f} um, {ratio:.3f}:1, limit {targets['aspect_max']}:1")


def overlaps(box, rect):
    """Overlap of positive area between a database box and a rectangle."""
    return (box.xMin() < rect.xMax() and rect.xMin() < box.xMax()
            and box.yMin() < rect.yMax() and rect.yMin() < box.yMax())


def layer_level(db, name):
    return db.getTech().findLayer(name).getRoutingLevel()


def pin_boxes(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            yield box


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def follow(net):
    """Loads of a net, seen through buffers and inverters."""
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if re.match(r"(BUF|INV|HB)", master):
            for out in iterm.getInst().getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    loads.extend(follow(out.getNet()))
        else:
            loads.append(iterm)
    return loads + [("port", bterm) for bterm in net.getBTerms()]


def trace_chain(block, index):
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None or bterm.getNet() is None:
        return None, "no scan_in port or net"
    net = bterm.getNet()
    length = 0
    seen = set()
    while True:
        loads = follow(net)
        ports = [load[1].getName() for load in loads if isinstance(load, tuple)]
        if f"scan_out[{index}]" in ports:
            return length, None
        scan = [load for load in loads if not isinstance(load, tuple)
                and load.getMTerm().getName() == "SI" and is_scan_flop(load.getInst())]
        if len(scan) != 1:
            return length, f"{len(scan)} SI loads after {length} flops"
        inst = scan[0].getInst()
        if inst.getName() in seen:
            return length, f"loop at {inst.getName()}"
        seen.add(inst.getName())
        length += 1
        net = inst.findITerm("QN").getNet()
        if net is None:
            return length, f"{inst.getName()} QN is open"


def check_chains(checker, block, targets, settings):
    configured = sum(len(spec.split()) - 1 for spec in re.findall(r"\{([^{}]*)\}", settings.get("scan_chains", "")))
    checker.item("chain count setting", configured == targets["chains"],
                 f"{configured} chains in scan_chains, target {targets['chains']}")
    checker.item("chain length setting", int(settings.get("scan_max_length", 0)) <= targets["chain_max"],
                 f"scan_max_length {settings.get('scan_max_length')}, target at most {targets['chain_max']}")
    total = 0
    for index in range(targets["chains"]):
        length, problem = trace_chain(block, index)
        total += length or 0
        if problem:
            checker.item(f"chain {index}", False, problem)
        else:
            checker.item(f"chain {index}", length <= targets["chain_max"], f"{length} flops")
    flops = sum(1 for inst in block.getInsts() if is_scan_flop(inst))
    checker.item("flops on chains", total == flops, f"{total} of {flops} scan flops")


def check_layers(checker, db, block, targets, settings):
    for key in ("min", "max"):
        configured = settings.get(f"{key}_routing_layer")
        target_level = layer_level(db, targets[f"{key}_layer"])
        if key == "min":
            passed = configured is not None and layer_level(db, configured) >= target_level
        else:
            passed = configured == targets["max_layer"]
        checker.item(f"{key} routing layer setting", passed, f"{configured}, target {targets[key + '_layer']}")
    top_level = layer_level(db, targets["max_layer"])
    high = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in pin_boxes(bterm):
            if box.getTechLayer().getRoutingLevel() > top_level:
                high.add(bterm.getName())
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_level and net.getSigType() not in ("POWER", "GROUND"):
                    high.add(net.getName())
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    high.add(net.getName())
    checker.item("signal layers", not high, f"above {targets['max_layer']}: {sorted(high)[:5] or 'none'}")


def check_tile(checker, db, block, start_block, settings):
    targets = TILE
    die = block.getDieArea()

    # UTILIZATION
    configured = float(settings["utilization"])
    checker.item("utilization setting", configured == targets["utilization"],
                 f"{configured:.2f}, target {targets['utilization']:.2f}")
    start = cell_utilization(start_block)
    checker.item("starting utilization", abs(start - targets["utilization"]) <= targets["utilization_tolerance"],
                 f"{100 * start:.1f}% before placement, target {100 * targets['utilization']:.0f}%")
    print(f"INFO placed utilization: {100 * cell_utilization(block):.1f}%")

    # OUTLINE
    check_outline(checker, "outline", microns(block, die.dx()), microns(block, die.dy()), targets)
    missing = [key for key in ("width_over_height", "core_margin") if key not in settings]
    if missing:
        checker.item("outline setting", False, f"no {' or '.join(missing)} in the settings")
    else:
        # Sized as the floorplan stage does it, a core of this area and width_over_height um wider than tall.
        core = start_block.getCoreArea()
        area = microns(start_block, core.dx()) * microns(start_block, core.dy())
        difference = float(settings["width_over_height"])
        margin = float(settings["core_margin"])
        height = (-difference + math.sqrt(difference ** 2 + 4 * area)) / 2
        check_outline(checker, "outline setting", height + difference + 2 * margin, height + 2 * margin, targets)

    # KEEP-OUT AND MACROS
    macros = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()]
    checker.item("macros", not macros, f"{len(macros)} in the tile, which holds none")
    print("INFO keep-out: none in the tile")

    # PINS
    span = block.getDieArea().xMin() + int(targets["pin_span_um"] * block.getDbUnitsPerMicron())
    allowed = set(settings["pin_layers"].split())
    checker.item("pin layer setting", allowed <= {"M5"}, f"{sorted(allowed)}")
    clock = settings["clock_port"]
    misplaced = []
    signals = 0
    for bterm in block.getBTerms():
        boxes = list(pin_boxes(bterm))
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            checker.item(f"supply pins {bterm.getName()}", layers == {targets["supply_layer"]},
                         f"{len(boxes)} pins on {sorted(layers)}")
            continue
        if not boxes:
            misplaced.append(f"{bterm.getName()} unplaced")
            continue
        signals += 1
        for box in boxes:
            if box.yMax() != die.yMax():
                misplaced.append(f"{bterm.getName()} off the north edge")
            elif bterm.getName() == clock:
                middle = (die.xMin() + die.xMax()) // 2
                if abs((box.xMin() + box.xMax()) // 2 - middle) > block.getDbUnitsPerMicron():
                    misplaced.append(f"{clock} off the middle of the edge")
            elif box.xMax() > span:
                misplaced.append(f"{bterm.getName()} east of {targets['pin_span_um']} um")
            elif box.getTechLayer().getName() not in allowed:
                misplaced.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
    checker.item("pin sides", not misplaced, f"{signals} signal pins; {misplaced[:5] or 'all on the north edge, west part'}")

    check_chains(checker, block, targets, settings)
    check_layers(checker, db, block, targets, settings)


def check_top(checker, db, block, start_block, settings):
    targets = TOP
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    side = int(targets["keepout_um"] * dbu)
    keepout = odb.Rect(die.xMax() - side, die.yMax() - side, die.xMax(), die.yMax())
    limit = layer_level(db, targets["keepout_top_layer"])

    # OUTLINE
    check_outline(checker, "outline", microns(block, die.dx()), microns(block, die.dy()), targets)

    # CHANNELS
    tiles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "tcu_tile"]
    gaps = []
    for box in tiles:
        east = [other.xMin() - box.xMax() for other in tiles
                if other.xMin() >= box.xMax() and other.yMin() < box.yMax() and other.yMax() > box.yMin()]
        north = [other.yMin() - box.yMax() for other in tiles
                 if other.yMin() >= box.yMax() and other.xMin() < box.xMax() and other.xMax() > box.xMin()]
        gaps += [min(east)] if east else []
        gaps += [min(north)] if north else []
    widest = microns(block, max(gaps)) if gaps else float("inf")
    checker.item("channels", bool(gaps) and widest <= targets["channel_max_um"],
                 f"{len(tiles)} tiles, widest channel between tiles {widest:.3f} um, limit {targets['channel_max_um']:.0f} um")

    # KEEP-OUT
    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and overlaps(inst.getBBox(), keepout)]
    checker.item("keep-out cells", not inside, f"{len(inside)} placed in the NE {targets['keepout_um']:.0f} um square")
    crossing = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if layer is not None and 0 < layer.getRoutingLevel() <= limit and overlaps(box, keepout):
                    crossing.add(net.getName())
    checker.item("keep-out wires", not crossing, f"{len(crossing)} nets on M1 to {targets['keepout_top_layer']} in it")

    # PINS
    misplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        for box in pin_boxes(bterm):
            if name.startswith(targets["west_ports"]) and box.xMin() != die.xMin():
                misplaced.append(f"{name} off the west edge")
            if name.startswith(targets["east_ports"]):
                if box.xMax() != die.xMax():
                    misplaced.append(f"{name} off the east edge")
                elif box.yMax() > keepout.yMin():
                    misplaced.append(f"{name} beside the keep-out")
    checker.item("pin sides", not misplaced, f"{misplaced[:5] or 'west and east ports in place'}")

    # MACROS
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in block.getInsts()
             if inst.getMaster().getName().startswith("fakeram") and inst.getOrient() not in targets["bank_orientations"]]
    checker.item("bank orientation", not wrong, f"{wrong or 'R0 and MY only'}")

    check_chains(checker, block, targets, settings)
    check_layers(checker, db, block, targets, settings)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--start-odb", required=True, help="database before placement")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    args = parser.parse_args()

    settings = read_config(args.config)
    db, block = load(args.odb)
    _, start_block = load(args.start_odb)
    checker = Checker()
    (check_tile if args.level == "tile" else check_top)(checker, db, block, start_block, settings)
    if checker.failures:
        print(f"floorplan check FAILED: {', '.join(checker.failures)}")
        sys.exit(1)
    print("floorplan check passed")


main()
