#!/usr/bin/env python3

import argparse
import re
import sys

KEEPOUT_UM = 40.0
TOLERANCE_UM = 0.001

# PIN MAP
# (edge, layers, ports) in order, the first match wins. Top chains 0 to 7 and scan_en leave on
# the north edge west of the keep-out, the tiles' chains on the south edge under their columns.
TOP_SCAN_NORTH = re.compile(r"^scan_en$|^scan_(in|out)\[[0-7]\]$")
PIN_MAP = {
    "tcu_top": [
        ("north", {"M5"}, TOP_SCAN_NORTH),
        ("south", {"M5"}, re.compile(r"^scan_(in|out)\[\d+\]$")),
        ("west", {"M4", "M6"}, re.compile(r"^(clk|ring_clk|rst_n|ring_rst_n|in_\w+|ring_in_\w+)(\[\d+\])?$")),
        ("east", {"M4", "M6"}, re.compile(r"^(tex_\w+|ring_out_\w+)(\[\d+\])?$")),
    ],
    "tcu_tile": [
        ("north", {"M5"}, re.compile(r".")),
    ],
}
SUPPLY_LAYER = {"tcu_top": "M9", "tcu_tile": "M6"}
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# LEF
def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second MACRO {words[1]}")
                macro = words[1]
            elif key == "SIZE" and macro and pin is None:
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                layer = None
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obs = True
                layer = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if layer is None:
                    raise ValueError(f"{path}:{number}: RECT without a layer")
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or OBS")
            elif key in ("POLYGON", "VIA"):
                raise ValueError(f"{path}:{number}: {key} is not read by this check")
            elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, obstructions


# DEF PINS
def read_def_pins(path):
    units = None
    die = None
    pins = {}
    text = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS"):
                text = []
                for pin_line in def_file:
                    if pin_line.startswith("END PINS"):
                        break
                    text.append(pin_line)
                break
    if units is None or die is None or len(die) != 4:
        raise ValueError(f"{path}: no UNITS or rectangular DIEAREA before PINS")
    if not text:
        raise ValueError(f"{path}: no PINS section")
    body = " ".join(text)
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        special = "+ SPECIAL" in entry
        ports = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError(f"{path}: pin {name} is not placed")
            if place.group(4) != "N":
                raise ValueError(f"{path}: pin {name} has orientation {place.group(4)}, only N is read")
            x, y = int(place.group(2)), int(place.group(3))
            for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port
            ):
                ports.append(
                    (layer, ((x + int(x1)) / units, (y + int(y1)) / units, (x + int(x2)) / units, (y + int(y2)) / units))
                )
        if not ports:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = {"special": special, "shapes": ports}
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return (width, height), pins


def near(a, b):
    return abs(a - b) <= TOLERANCE_UM


def edges_touched(box, size):
    x1, y1, x2, y2 = box
    touched = set()
    if near(x1, 0.0):
        touched.add("west")
    if near(x2, size[0]):
        touched.add("east")
    if near(y1, 0.0):
        touched.add("south")
    if near(y2, size[1]):
        touched.add("north")
    return touched


def union_area(boxes, clip):
    cx1, cy1, cx2, cy2 = clip
    clipped = []
    for x1, y1, x2, y2 in boxes:
        x1, y1, x2, y2 = max(x1, cx1), max(y1, cy1), min(x2, cx2), min(y2, cy2)
        if x2 > x1 and y2 > y1:
            clipped.append((x1, y1, x2, y2))
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# CHECKS
def check(lef_path, def_path):
    macro, size, pins, obstructions = read_lef(lef_path)
    die, def_pins = read_def_pins(def_path)
    if macro not in PIN_MAP:
        fail(f"MACRO {macro} is neither tcu_top nor tcu_tile")
        return
    if not (near(size[0], die[0]) and near(size[1], die[1])):
        fail(f"SIZE {size[0]} x {size[1]} um, the DEF's die is {die[0]} x {die[1]} um")

    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    def_signal = {name for name, pin in def_pins.items() if not pin["special"]}
    for name in sorted(def_signal - set(signal)):
        fail(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(signal) - def_signal):
        fail(f"pin {name} of the LEF is not in the DEF")

    keepout = (die[0] - KEEPOUT_UM, die[1] - KEEPOUT_UM, die[0], die[1])
    edges = {}
    for name, pin in sorted(signal.items()):
        rule = next((rule for rule in PIN_MAP[macro] if rule[2].search(name)), None)
        if rule is None:
            fail(f"pin {name} has no place in the pin map")
            continue
        edge, layers, _ = rule
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} shapes, one expected")
            continue
        layer, box = pin["shapes"][0]
        if layer not in layers:
            fail(f"pin {name} is on {layer}, the pin map gives {'/'.join(sorted(layers))}")
        if edge not in edges_touched(box, size):
            fail(f"pin {name} at ({box[0]:.3f}, {box[1]:.3f}) is not on the {edge} edge")
        if name in def_pins and def_pins[name]["shapes"] != [(layer, box)]:
            def_layer, def_box = def_pins[name]["shapes"][0]
            if def_layer != layer or not all(near(a, b) for a, b in zip(def_box, box)):
                fail(f"pin {name} is {layer} {box} in the LEF and {def_layer} {def_box} in the DEF")
        if macro == "tcu_top" and box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]:
            fail(f"pin {name} lies in the keep-out")
        edges.setdefault((edge, layer), []).append(box)

    # supply pins, straps across the die
    supply_layer = SUPPLY_LAYER[macro]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            fail(f"no {name} pin")
            continue
        if pin["use"] != use:
            fail(f"{name} is USE {pin['use']}, not {use}")
        straps = 0
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            long_side = max(x2 - x1, y2 - y1)
            if layer == supply_layer and long_side >= 0.9 * min(size):
                straps += 1
        if not straps:
            fail(f"{name} has no {supply_layer} strap across the die among its {len(pin['shapes'])} shapes")
        print(f"{macro} {name}: {straps} {supply_layer} straps across the die")

    # keep-out obstructed up to M7
    if macro == "tcu_top":
        area = KEEPOUT_UM * KEEPOUT_UM
        for layer in KEEPOUT_LAYERS:
            covered = union_area(obstructions.get(layer, []), keepout)
            if covered < area - 1e-6:
                fail(f"keep-out covered {covered:.1f} of {area:.0f} um2 on {layer}")
        print(f"{macro} keep-out ({keepout[0]:.3f}, {keepout[1]:.3f}) to the corner, checked on "
              f"{KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]}")

    for (edge, layer), boxes in sorted(edges.items()):
        along = [(box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2 for box in boxes]
        print(f"{macro} {edge} {layer}: {len(boxes)} pins from {min(along):.3f} to {max(along):.3f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()
    try:
        check(args.lef, args.def_path)
    except (OSError, ValueError) as error:
        fail(f"cannot read the views: {error}")
    if failures:
        print(f"FAIL {args.lef}: {len(failures)} problems")
        sys.exit(1)
    print(f"PASS {args.lef}")


if __name__ == "__main__":
    main()
