import gzip
import re
from pathlib import Path

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}  # name -> direction, function, state_function
        self.ff = None  # state, inverted, clocked_on, next_state
        self.latch = None  # state, inverted, enable, data_in
        self.gating = None

    def inputs(self):
        return sorted(name for name, pin in self.pins.items() if pin.get("direction") == "input")

    def outputs(self):
        return sorted(name for name, pin in self.pins.items() if pin.get("direction") == "output")


# LIBERTY READER
# Only the attributes that give a cell its logic are kept. Tables and power
# groups are skipped by brace depth.
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, wanted, cells):
    opener = gzip.open if str(path).endswith(".gz") else open
    stack = []
    cell = None
    pin = None
    with opener(path, "rt") as stream:
        for line in stream:
            group = GROUP.match(line)
            attribute = None if group else ATTRIBUTE.match(line)
            if group:
                kind, argument = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(argument) if argument in wanted and argument not in cells else None
                    if cell:
                        cells[argument] = cell
                elif cell and kind == "pin" and len(stack) == 3:
                    pin = cell.pins.setdefault(argument, {})
                elif cell and kind in ("ff", "latch") and len(stack) == 3:
                    names = [name.strip() for name in argument.split(",")]
                    setattr(cell, kind, {"state": names[0], "inverted": names[1] if len(names) > 1 else None})
            elif cell and attribute:
                key, value = attribute.group(1), attribute.group(2).strip()
                if len(stack) == 3 and stack[-1] == "pin" and key in ("direction", "function", "state_function"):
                    pin[key] = value
                elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                    getattr(cell, stack[-1])[key] = value
                elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell.gating = value
            for _ in range(line.count("}")):
                if not stack:
                    raise LibertyError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                elif kind == "cell":
                    cell = None
    if stack:
        raise LibertyError(f"{path}: file ends inside a group")
    return cells


def library_files(library_dir, flavours):
    files = []
    for flavour in sorted(flavours):
        vt = FLAVOURS[flavour]
        found = sorted(Path(library_dir).glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"))
        files += [path for path in found if "FAKE" not in path.name]
    return files


def load_cells(library_dir, names):
    wanted = {name for name in names if CELL_NAME.match(name)}
    flavours = {CELL_NAME.match(name).group(1) for name in wanted}
    cells = {}
    for path in library_files(library_dir, flavours):
        read_liberty(path, wanted, cells)
        if len(cells) == len(wanted):
            break
    return cells


# BOOLEAN FUNCTIONS
TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def to_verilog(expression, pins):
    """Rewrites a Liberty function with Verilog operators."""
    tokens = [match.group(1) or match.group(2) for match in TOKEN.finditer(expression) if match.group(0).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced function {expression!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token and re.match(r"^[A-Za-z_]\w*$", token) and token in pins:
            value = token
        else:
            raise LibertyError(f"cannot read {token!r} in function {expression!r}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    result = disjunction()
    if peek() is not None:
        raise LibertyError(f"trailing text in function {expression!r}")
    return result


# MODELS
def model(cell):
    inputs, outputs = cell.inputs(), cell.outputs()
    ports = ", ".join(outputs + inputs)
    lines = [f"module {cell.name} ({ports});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    states = set(inputs)

    if cell.gating:
        # Liberty gives the gate only as a state table, so the usual
        # precontrol form is written out: the latch is open while the clock
        # is low and passes the enable or the test enable.
        if cell.gating != "latch_posedge_precontrol":
            raise LibertyError(f"{cell.name}: clock gate kind {cell.gating} has no model")
        for role in ("CLK", "ENA", "SE", "GCLK"):
            if role not in cell.pins:
                raise LibertyError(f"{cell.name}: clock gate without pin {role}")
        lines += ["  reg IQ;", "  always @(CLK or ENA or SE) if (!CLK) IQ <= ENA | SE;", "  assign GCLK = CLK & IQ;"]
        lines.append("endmodule")
        return "\n".join(lines)

    if cell.ff:
        state, inverted = cell.ff["state"], cell.ff.get("inverted")
        for key in ("clocked_on", "next_state"):
            if key not in cell.ff:
                raise LibertyError(f"{cell.name}: flop without {key}")
        if any(key in cell.ff for key in ("clear", "preset")):
            raise LibertyError(f"{cell.name}: flops with clear or preset have no model")
        clock = cell.ff["clocked_on"]
        if clock not in inputs:
            raise LibertyError(f"{cell.name}: clock {clock!r} is not a plain pin")
        lines.append(f"  reg {state};")
        lines.append(f"  always @(posedge {clock}) {state} <= {to_verilog(cell.ff['next_state'], states)};")
        states.add(state)
        if inverted:
            lines.append(f"  wire {inverted} = ~{state};")
            states.add(inverted)
    elif cell.latch:
        state, inverted = cell.latch["state"], cell.latch.get("inverted")
        for key in ("enable", "data_in"):
            if key not in cell.latch:
                raise LibertyError(f"{cell.name}: latch without {key}")
        enable = to_verilog(cell.latch["enable"], states)
        data = to_verilog(cell.latch["data_in"], states)
        sensitivity = " or ".join(inputs)
        lines.append(f"  reg {state};")
        lines.append(f"  always @({sensitivity}) if ({enable}) {state} <= {data};")
        states.add(state)
        if inverted:
            lines.append(f"  wire {inverted} = ~{state};")
            states.add(inverted)

    for name in outputs:
        function = cell.pins[name].get("function")
        if function is None:
            raise LibertyError(f"{cell.name}: output {name} has no function")
        lines.append(f"  assign {name} = {to_verilog(function, states)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(cells, path):
    text = ["// Written by scripts/scan_shift/liberty.py from the ASAP7 Liberty files.", ""]
    for name in sorted(cells):
        text.append(model(cells[name]))
        text.append("")
    Path(path).write_text("\n".join(text))
