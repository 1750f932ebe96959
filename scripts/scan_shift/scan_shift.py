#!/usr/bin/env python3

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import chains  # noqa: E402
import liberty  # noqa: E402
import netlist  # noqa: E402

REPOSITORY = Path(__file__).resolve().parents[2]
UNKNOWNS = {"icarus": "four-state", "verilator": "two-state, random initial values"}
MARGIN = 256  # pattern bits beyond the longest chain
WINDOW = 64  # fewest compared bits for a measured length


class Failure(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, the top's first")
    parser.add_argument("--top", help="top module, by default the one that no other module instantiates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--clock", action="append", help="clock ports, by default clk and ring_clk")
    parser.add_argument("--high", action="append", help="inputs held high, by default rst_n and ring_rst_n")
    parser.add_argument("--chains", type=int, help="expected number of chains")
    parser.add_argument("--max-length", type=int, default=800)
    parser.add_argument("--edits", help="netlist edits to apply first, for the failure test")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of build and run")
    return parser.parse_args()


# MODELS
def write_models(modules, top, path):
    if "FLOW_HOME" not in os.environ:
        raise Failure("FLOW_HOME is not set, so the ASAP7 platform cannot be found")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    used = {}
    for name in chains.hierarchy(modules, top):
        for instance in modules[name].instances:
            if instance.cell not in modules:
                used.setdefault(instance.cell, []).append(instance)
    cells = liberty.load_cells(platform / "lib" / "NLDM", used)
    liberty.write_models(cells, path)

    extra = []
    missing = []
    empty = []
    for cell, instances in sorted(used.items()):
        if cell in cells:
            continue
        folders = (REPOSITORY / "macros", platform / "verilog")
        macro = [folder / f"{cell}{suffix}" for folder in folders for suffix in (".sv", ".v")]
        macro = [file for file in macro if file.exists()]
        if macro:
            extra.append(macro[0])
        elif all(not instance.pins for instance in instances):
            empty.append(cell)
        else:
            missing.append(cell)
    if missing:
        raise Failure(f"no model for cells {', '.join(missing)}")
    with open(path, "a") as stream:
        for cell in empty:
            stream.write(f"module {cell} ();\nendmodule\n\n")
    return cells, extra


# EDITS
def apply_edits(path, modules, top, tracer):
    module = modules[top]
    arcs = tracer.module_arcs(top)
    by_name = {instance.name: instance for instance in module.instances}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "break" and len(words) == 3:
            chain, position = int(words[1]), int(words[2])
            arc = arcs.get(f"scan_in[{chain}]")
            if arc is None or position < 1 or position > len(arc.members):
                raise Failure(f"{where}: chain {chain} has no flop {position}")
            by_name[arc.members[position - 1]].pins["SI"] = ["1'b0"]
        elif words[0] == "swap" and len(words) == 3:
            first, second = words[1], words[2]
            exchange = {first: second, second: first}
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    instance.pins[pin] = [exchange.get(bit, bit) for bit in bits]
            module.assigns = [(exchange.get(left, left), exchange.get(right, right)) for left, right in module.assigns]
        elif words[0] == "tie" and len(words) == 4:
            instance = by_name.get(words[1]) or by_name.get("\\" + words[1])
            if instance is None or words[2] not in instance.pins or words[3] not in ("0", "1"):
                raise Failure(f"{where}: cannot tie {words[1]} pin {words[2]}")
            instance.pins[words[2]] = [f"1'b{words[3]}"]
        else:
            raise Failure(f"{where}: cannot read edit {line.strip()!r}")
    tracer.arcs.clear()


# TESTBENCH
def write_testbench(path, module, clocks, high, width, cycles, pattern_file, output_file):
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        size = len(module.bits(port))
        if port in clocks:
            value = "clock"
        elif port == "scan_en":
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = f"{{{size}{{1'b{1 if port in high else 0}}}}}"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    body = ",\n".join(connections)
    Path(path).write_text(
        f"""module scan_shift_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer log;

  {module.name} dut (
{body}
  );

  // Each pattern word is applied after the falling edge and scan_out is
  // logged just before the next rising edge.
  initial begin
    $readmemb("{pattern_file}", pattern);
    log = $fopen("{output_file}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4 $fwrite(log, "%b\\n", scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(log);
    $finish;
  end
endmodule
"""
    )


# SIMULATION
def run(command, log, timeout, cwd=None):
    started = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    if code != 0:
        raise Failure(f"{command[0]} exited with {code}, see {log}")
    return time.time() - started


def simulate(args, out, sources, seconds):
    if args.simulator == "verilator":
        build = out / "obj"
        command = [
            "verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
            "--Mdir", str(build), "-o", "scan_shift", "--timescale", "1ns/1ps",
            "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-TIMESCALEMOD",
            "-CFLAGS", "-O1", *map(str, sources),
        ]
        seconds["build"] = run(command, out / "build.log", args.timeout)
        runner = [str(build / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    else:
        binary = out / "scan_shift.vvp"
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary), *map(str, sources)]
        seconds["build"] = run(command, out / "build.log", args.timeout)
        runner = ["vvp", "-n", str(binary)]
    seconds["run"] = run(runner, out / "run.log", args.timeout, cwd=out)


# COMPARISON
def measure(sent, seen, limit):
    """The delay and inversion under which the output repeats the input."""
    cycles = len(sent)
    flipped = sent.translate(str.maketrans("01", "10"))
    for delay in range(0, min(limit, cycles - WINDOW) + 1):
        window = seen[delay:]
        if window == sent[: cycles - delay]:
            return delay, False
        if window == flipped[: cycles - delay]:
            return delay, True
    return None, None


def expected_pass(arcs, submodules):
    """Chain index -> the (instance, chain) it must pass through, if any."""
    width = len(arcs)
    if not submodules:
        return {chain: None for chain in range(width)}
    instances = sorted(submodules, key=lambda name: [int(number) for number in re.findall(r"\d+", name)] or [0])
    per_instance = submodules[instances[0]]
    own = width - len(instances) * per_instance
    rule = {chain: None for chain in range(own)}
    for chain in range(own, width):
        rule[chain] = (instances[(chain - own) // per_instance], (chain - own) % per_instance)
    return rule


def main():
    args = arguments()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report_path = out / "chains.txt"
    report_path.unlink(missing_ok=True)
    problems = []
    rows = []
    seconds = {}
    cycles = 0
    started = time.time()

    try:
        for path in args.netlist:
            if not Path(path).is_file():
                raise Failure(f"netlist {path} not found")
        modules = netlist.read(args.netlist)
        instantiated = {instance.cell for module in modules.values() for instance in module.instances}
        tops = [name for name in modules if name not in instantiated]
        top = args.top or (tops[0] if len(tops) == 1 else None)
        if top not in modules:
            raise Failure(f"cannot tell the top module among {', '.join(sorted(modules))}")
        seconds["parse"] = time.time() - started

        models = out / "cells.v"
        cells, macros = write_models(modules, top, models)
        kinds = chains.Kinds(cells, modules)
        tracer = chains.Tracer(modules, kinds, "scan_in", "scan_out", {"scan_en": 1})
        sources = [models, *macros]
        if args.edits:
            apply_edits(args.edits, modules, top, tracer)
            edited = out / "edited.v"
            netlist.write({name: modules[name] for name in chains.hierarchy(modules, top)}, edited)
            sources.append(edited)
        else:
            sources += [Path(path).resolve() for path in args.netlist]

        module = modules[top]
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in module.directions:
                raise Failure(f"{top} has no {port} port")
        arcs = tracer.module_arcs(top)
        width = len(arcs)
        if width != len(module.bits("scan_out")):
            raise Failure(f"{top} has {width} scan inputs and {len(module.bits('scan_out'))} scan outputs")
        if args.chains is not None and width != args.chains:
            raise Failure(f"{top} has {width} chains, {args.chains} expected")
        problems += chains.loose_registers(modules, kinds, tracer, top)

        submodules = {}
        for instance in module.instances:
            if instance.cell in modules and "scan_in" in modules[instance.cell].directions:
                submodules[instance.name] = len(modules[instance.cell].bits("scan_in"))
        if len(set(submodules.values())) > 1:
            raise Failure("lower-level blocks have different chain counts")
        rule = expected_pass(arcs, submodules)
        used = {}
        for arc in arcs.values():
            for item in arc.passes:
                used[item] = used.get(item, 0) + 1
        for name, count in submodules.items():
            unused = [chain for chain in range(count) if used.get((name, chain), 0) != 1]
            if unused:
                problems.append(f"{plain(name)}: chains {unused} are not passed exactly once")

        clocks = [port for port in (args.clock or ["clk", "ring_clk"]) if port in module.directions]
        if not clocks:
            raise Failure(f"{top} has none of the clock ports {args.clock or ['clk', 'ring_clk']}")
        high = args.high or ["rst_n", "ring_rst_n"]

        traced = [arc.flops for arc in arcs.values() if not arc.error]
        cycles = max([args.max_length, *traced]) + MARGIN
        generator = random.Random(args.seed)
        streams = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(width)]
        pattern_file = out / "pattern.txt"
        with open(pattern_file, "w") as stream:
            for cycle in range(cycles):
                stream.write("".join(streams[chain][cycle] for chain in reversed(range(width))) + "\n")
        output_file = out / "scan_out.txt"
        if output_file.exists():
            output_file.unlink()
        testbench = out / "scan_shift_tb.v"
        write_testbench(testbench, module, clocks, high, width, cycles, pattern_file, output_file)
        sources.append(testbench)

        seen = None
        try:
            simulate(args, out, sources, seconds)
            if not output_file.exists():
                raise Failure("the simulation wrote no scan_out log")
            lines = output_file.read_text().split()
            if len(lines) != cycles or any(len(line) != width for line in lines):
                raise Failure(f"scan_out log has {len(lines)} of {cycles} cycles or a wrong width")
            seen = ["".join(line[width - 1 - chain] for line in lines).lower() for chain in range(width)]
        except (Failure, OSError) as error:
            problems.append(str(error))

        for chain in range(width):
            arc = arcs[f"scan_in[{chain}]"]
            notes = []
            if arc.error:
                notes.append(f"trace: {arc.error}")
            elif arc.end != f"scan_out[{chain}]":
                notes.append(f"trace: ends at {arc.end}")
            if not arc.error and arc.flops == 0:
                notes.append("no flops")
            if arc.flops > args.max_length:
                notes.append(f"over {args.max_length} flops")
            if rule[chain] is None and arc.passes:
                notes.append(f"passes {plain(arc.passes[0][0])}, which is not expected")
            if rule[chain] is not None and arc.passes != [rule[chain]]:
                passed = ", ".join(f"{plain(name)} chain {index}" for name, index in arc.passes) or "none"
                notes.append(f"must pass {plain(rule[chain][0])} chain {rule[chain][1]}, passes {passed}")

            delay, inverted = None, None
            if seen is None:
                notes.append("sim: not run")
            else:
                delay, inverted = measure(streams[chain], seen[chain], cycles - WINDOW)
                flush = arc.flops if not arc.error else cycles
                unknown = re.search(r"[^01]", seen[chain][flush:]) if flush < cycles else None
                if unknown:
                    notes.append(f"sim: {seen[chain][flush + unknown.start()]} at cycle {flush + unknown.start()}")
                elif delay is None:
                    notes.append("sim: scan_out matches no delay of the pattern")
                elif not arc.error and (delay != arc.flops or inverted != arc.inverted):
                    measured, expected = f"{delay} {parity(inverted)}", f"{arc.flops} {parity(arc.inverted)}"
                    notes.append(f"sim: measured {measured}, traced {expected}")
            through = f"{plain(arc.passes[0][0])} chain {arc.passes[0][1]}" if arc.passes else ""
            rows.append((
                chain,
                "-" if arc.error else arc.flops,
                "-" if arc.error else parity(arc.inverted),
                "-" if delay is None else delay,
                "-" if delay is None else parity(inverted),
                len(arc.lockups),
                "FAIL" if notes else "pass",
                "; ".join(notes) or through,
            ))
    except (Failure, netlist.NetlistError, liberty.LibertyError, OSError) as error:
        problems.append(str(error))

    seconds["total"] = time.time() - started
    failed = sum(1 for row in rows if row[6] == "FAIL")
    with open(report_path, "w") as report:
        report.write(f"netlist   {' '.join(args.netlist)}\n")
        report.write(f"simulator {args.simulator} ({UNKNOWNS[args.simulator]}), seed {args.seed}\n")
        report.write(f"pattern   {cycles} cycles\n" if cycles else "")
        report.write("time      " + ", ".join(f"{step} {value:.0f} s" for step, value in seconds.items()) + "\n\n")
        heading = ("chain", "length", "parity", "shift", "parity", "lockup", "result", "note")
        report.write("{:>5}  {:>6}  {:>6}  {:>6}  {:>6}  {:>6}  {:<6}  {}\n".format(*heading))
        for row in rows:
            report.write("{:>5}  {:>6}  {:>6}  {:>6}  {:>6}  {:>6}  {:<6}  {}\n".format(*row))
        for problem in problems:
            report.write(f"\nFAIL {problem}")
        report.write("\n\n")
        report.write(f"chains: {len(rows) - failed} passed, {failed} failed\n")
        report.write(f"scan shift: {'FAIL' if failed or problems or not rows else 'PASS'}\n")
    print(report_path.read_text(), end="")
    return 1 if failed or problems or not rows else 0


def parity(inverted):
    return "odd" if inverted else "even"


def plain(name):
    return name[1:] if name.startswith("\\") else name


if __name__ == "__main__":
    sys.exit(main())
