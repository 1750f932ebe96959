#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", re.M)
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+)(\S+)(\s*\()", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

# Icarus ignores the models' specify blocks, so a register output would change
# in the same time step as its clock and race the buffers of the clock trees.
# Every register output is delayed by this many picoseconds. Clock gates are
# left as they are, because they sit on the clock path.
OUTPUT_DELAY = 1


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")


def wrappers(models):
    """Returns the register cells of the sequential models and a wrapper module for each."""
    cells = []
    text = ["`timescale 1ps/1ps\n"]
    for name, ports, body in MODULE.findall(models):
        if name.startswith("ICG"):
            continue
        directions = {}
        for direction, names in DIRECTION.findall(body):
            for port in names.split(","):
                directions[port.strip()] = direction
        ports = [port.strip() for port in ports.split(",")]
        outputs = [port for port in ports if directions.get(port) == "output"]
        if len(outputs) != 1 or len(directions) != len(ports):
            sys.exit(f"FAIL cannot read the ports of {name}")
        output = outputs[0]
        inputs = [port for port in ports if port != output]
        connections = ", ".join(f".{port}({port})" for port in inputs)
        text.append(
            f"\nmodule four_state_{name} ({', '.join(ports)});\n"
            f"  output {output};\n"
            f"  input {', '.join(inputs)};\n"
            f"  wire early;\n\n"
            f"  {name}_ASAP7_75t_R u_cell (.{output}(early), {connections});\n"
            f"  assign #{OUTPUT_DELAY} {output} = early;\n"
            f"endmodule\n")
        cells.append(name)
    if not cells:
        sys.exit("FAIL no register cells in the sequential models")
    return cells, "".join(text)


def prepare(text, registers):
    """Moves every cell to its RVT model or wrapper and renames instances that carry a net's name."""
    # The kit ships RVT models only, and the three threshold flavours share
    # their logic.
    text, count = re.subn(r"\b(\w+)_ASAP7_75t_(?:SL|L|R)\b",
                          lambda match: f"four_state_{match.group(1)}" if match.group(1) in registers
                          else f"{match.group(1)}_ASAP7_75t_R", text)

    # Verilog keeps instances and nets in one name space. Where a placed buffer
    # has the name of its own net, the instance is renamed, which leaves the
    # logic as it is.
    renamed = []
    modules = re.split(r"(?=^\s*module\s)", text, flags=re.M)
    for position, body in enumerate(modules):
        nets = set(DECLARATION.findall(body))

        def rename(match):
            cell, name = match.group(2), match.group(4)
            if cell in KEYWORDS or name not in nets:
                return match.group(0)
            renamed.append(name)
            return f"{match.group(1)}{cell}{match.group(3)}{name}_cell{match.group(5)}"

        modules[position] = INSTANCE.sub(rename, body)
    return "".join(modules), count, renamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sequential", required=True, help="kit's sequential cell models")
    parser.add_argument("--wrappers", required=True, help="register wrappers to write")
    parser.add_argument("--netlist", nargs=2, action="append", metavar=("IN", "OUT"), required=True)
    args = parser.parse_args()

    registers, text = wrappers(read(args.sequential))
    with open(args.wrappers, "w") as handle:
        handle.write(text)

    for source, target in args.netlist:
        text = read(source)
        if not re.search(r"^\s*module\s", text, re.M):
            sys.exit(f"FAIL {source} holds no module")
        text, count, renamed = prepare(text, set(registers))
        with open(target, "w") as handle:
            handle.write(text)
        print(f"netlist {source}: {count} cell references, {len(renamed)} instances renamed apart from their nets")
        for name in renamed:
            print(f"note: instance {name} has the name of a net and is simulated as {name}_cell")


if __name__ == "__main__":
    main()
