import re

from liberty import to_verilog

TRACE_LIMIT = 5000


class Kinds:
    """Sorts the cells of the netlist by their role on a shift path."""

    def __init__(self, cells, modules):
        self.cells = cells
        self.modules = modules
        self.scan = {}  # cell -> (scan input, output, inverts)
        self.passing = {}  # cell -> (input, output, inverts)
        self.latches = {}  # cell -> (data input, output)
        self.gates = set()
        self.registers = set()
        for name, cell in cells.items():
            self.sort(name, cell)

    def sort(self, name, cell):
        if cell.gating:
            self.gates.add(name)
            return
        outputs = cell.outputs()
        if cell.ff:
            self.registers.add(name)
            if "SI" in cell.pins and "SE" in cell.pins and len(outputs) == 1:
                state = cell.ff["state"]
                next_state = to_verilog(cell.ff["next_state"], set(cell.inputs()))
                output = to_verilog(cell.pins[outputs[0]]["function"], {state, cell.ff.get("inverted")})
                values = {pin: 0 for pin in cell.inputs()}
                values["SE"] = 1
                shifted = []
                for bit in (0, 1):
                    values["SI"] = bit
                    stored = evaluate(next_state, values)
                    shifted.append(evaluate(output, {state: stored, cell.ff.get("inverted"): 1 - stored}))
                if shifted in ([0, 1], [1, 0]):
                    self.scan[name] = ("SI", outputs[0], shifted == [1, 0])
            return
        if cell.latch:
            self.registers.add(name)
            inputs = [pin for pin in cell.inputs() if pin != "CLK"]
            function = cell.pins[outputs[0]].get("function") if len(outputs) == 1 else None
            if inputs == ["D"] and function == cell.latch["state"]:
                self.latches[name] = ("D", outputs[0])
            return
        inputs = cell.inputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = to_verilog(cell.pins[outputs[0]]["function"], set(inputs))
            values = [evaluate(function, {inputs[0]: bit}) for bit in (0, 1)]
            if values in ([0, 1], [1, 0]):
                self.passing[name] = (inputs[0], outputs[0], values == [1, 0])


def evaluate(expression, values):
    text = re.sub(r"1'b([01])", r"\1", expression)
    return eval(text, {"__builtins__": {}}, dict(values)) & 1


class Arc:
    """One traced chain from a scan input bit to the scan output it reaches."""

    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = 0
        self.inversions = 0
        self.members = []  # scan flops, scan input first
        self.lockups = []
        self.passes = []  # (instance, chain index) of lower-level chains
        self.error = None

    @property
    def inverted(self):
        return self.inversions % 2 == 1


class Graph:
    def __init__(self, module, loads, outputs):
        self.module = module
        self.loads = loads
        self.outputs = outputs
        self.constants = {"1'b0": 0, "1'b1": 1}  # net -> value held throughout shift


class Tracer:
    def __init__(self, modules, kinds, scan_in, scan_out, held=None):
        self.modules = modules
        self.kinds = kinds
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.held = held or {}  # input port -> value held throughout shift, such as scan_en = 1
        self.arcs = {}  # module -> {input bit: Arc}

    def module_arcs(self, name):
        if name not in self.arcs:
            module = self.modules[name]
            graph = self.graph(module)
            inputs = module.bits(self.scan_in) if self.scan_in in module.directions else []
            self.arcs[name] = {bit: self.follow(graph, bit) for bit in inputs}
        return self.arcs[name]

    def graph(self, module):
        loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.pin_direction(instance.cell, pin) == "input":
                    for index, bit in enumerate(bits):
                        loads.setdefault(bit, []).append((instance, pin, index))
        for left, right in module.assigns:
            loads.setdefault(right, []).append((None, left, 0))
        outputs = set(module.bits(self.scan_out)) if self.scan_out in module.directions else set()
        graph = Graph(module, loads, outputs)
        # Held ports reach gates on the chains, such as the AND that passes a tile's scan output
        # only while scan_en is high, through buffers and inverters.
        stack = []
        for port, value in self.held.items():
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    graph.constants[bit] = value
                    stack.append(bit)
        while stack:
            net = stack.pop()
            for instance, pin, index in loads.get(net, []):
                if instance is None or instance.cell not in self.kinds.passing:
                    continue
                _, output, inverts = self.kinds.passing[instance.cell]
                for bit in instance.pins.get(output, []):
                    if bit not in graph.constants:
                        graph.constants[bit] = graph.constants[net] ^ int(inverts)
                        stack.append(bit)
        return graph

    def held_gate(self, graph, instance, pin):
        """Output and inversion of a gate that passes pin while its other inputs are held, else None."""
        cell = self.kinds.cells.get(instance.cell)
        if cell is None or cell.ff or cell.latch or cell.gating or instance.cell in self.kinds.passing:
            return None
        inputs = cell.inputs()
        outputs = cell.outputs()
        if len(outputs) != 1 or pin not in inputs or "function" not in cell.pins[outputs[0]]:
            return None
        values = {}
        for other in inputs:
            if other == pin:
                continue
            bits = instance.pins.get(other, [])
            if len(bits) != 1 or bits[0] not in graph.constants:
                return None
            values[other] = graph.constants[bits[0]]
        function = to_verilog(cell.pins[outputs[0]]["function"], set(inputs))
        passed = []
        for bit in (0, 1):
            values[pin] = bit
            passed.append(evaluate(function, values))
        if passed not in ([0, 1], [1, 0]):
            return None
        return outputs[0], passed == [1, 0]

    def pin_direction(self, cell, pin):
        if cell in self.kinds.cells:
            return self.kinds.cells[cell].pins.get(pin, {}).get("direction")
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        return None

    def reach(self, graph, net):
        """Scan inputs and scan outputs reached from a net through buffers, inverters, lockup latches
        and gates whose other inputs shift mode holds."""
        found = []
        stack = [(net, 0, ())]
        seen = {net}
        while stack:
            net, inversions, lockups = stack.pop()
            if net in graph.outputs:
                found.append(("port", net, None, inversions, lockups))
            for instance, pin, index in graph.loads.get(net, []):
                if instance is None:
                    following = [(pin, 0, lockups)]
                elif instance.cell in self.kinds.scan:
                    if pin == self.kinds.scan[instance.cell][0]:
                        found.append(("flop", instance, None, inversions, lockups))
                    continue
                elif instance.cell in self.kinds.passing:
                    _, output, inverts = self.kinds.passing[instance.cell]
                    following = [(bit, int(inverts), lockups) for bit in instance.pins.get(output, [])]
                elif instance.cell in self.kinds.latches and pin == self.kinds.latches[instance.cell][0]:
                    output = self.kinds.latches[instance.cell][1]
                    following = [(bit, 0, lockups + (instance.name,)) for bit in instance.pins.get(output, [])]
                elif instance.cell in self.modules and pin == self.scan_in:
                    found.append(("module", instance, index, inversions, lockups))
                    continue
                elif self.held_gate(graph, instance, pin) is not None:
                    output, inverts = self.held_gate(graph, instance, pin)
                    following = [(bit, int(inverts), lockups) for bit in instance.pins.get(output, [])]
                else:
                    continue
                for bit, inverts, chain_lockups in following:
                    if bit not in seen and not bit.startswith("1'b"):
                        seen.add(bit)
                        stack.append((bit, inversions + inverts, chain_lockups))
        return found

    def follow(self, graph, start):
        arc = Arc(start)
        net = start
        visited = set()
        while True:
            found = self.reach(graph, net)
            if not found:
                arc.error = f"net {net} reaches no scan input and no {self.scan_out} port"
                return arc
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                arc.error = f"net {net} forks to {names}"
                return arc
            kind, target, index, inversions, lockups = found[0]
            arc.inversions += inversions
            arc.lockups += lockups
            if kind == "port":
                arc.end = target
                return arc
            key = (target.name, index)
            if key in visited:
                arc.error = f"chain loops back to {target.name}"
                return arc
            visited.add(key)
            if kind == "flop":
                _, output, inverts = self.kinds.scan[target.cell]
                arc.flops += 1
                arc.inversions += int(inverts)
                arc.members.append(target.name)
                following = target.pins.get(output, [])
            else:
                child = self.modules[target.cell]
                inputs = child.bits(self.scan_in)
                connected = len(target.pins[self.scan_in])
                if connected != len(inputs):
                    arc.error = f"{target.name}: {self.scan_in} connects {connected} of {len(inputs)} bits"
                    return arc
                chain = inputs[index]
                inner = self.module_arcs(target.cell)[chain]
                if inner.error:
                    arc.error = f"{target.name}: {inner.error}"
                    return arc
                arc.flops += inner.flops
                arc.inversions += inner.inversions
                arc.passes.append((target.name, bit_index(chain)))
                position = child.bits(self.scan_out).index(inner.end)
                connected = target.pins.get(self.scan_out, [])
                following = [connected[position]] if position < len(connected) else []
            if len(following) != 1 or following[0].startswith("1'b"):
                arc.error = f"scan output of {target.name} is not connected"
                return arc
            net = following[0]
            if arc.flops > TRACE_LIMIT:
                arc.error = f"chain passes more than {TRACE_LIMIT} flops"
                return arc


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def describe(item):
    kind, target, index, _, _ = item
    if kind == "port":
        return f"port {target}"
    if kind == "flop":
        return f"flop {target.name}"
    return f"{target.name} chain {index}"


def loose_registers(modules, kinds, tracer, top):
    """Registers under the top that no chain passes."""
    problems = []
    for name in hierarchy(modules, top):
        chained = set()
        for arc in tracer.module_arcs(name).values():
            chained.update(arc.members)
            chained.update(arc.lockups)
        loose = sorted(
            instance.name.lstrip("\\")
            for instance in modules[name].instances
            if instance.cell in kinds.registers and instance.name not in chained
        )
        if loose:
            problems.append(f"{name}: {len(loose)} registers on no chain, for example {', '.join(loose[:3])}")
    return problems


def hierarchy(modules, top):
    order = [top]
    for name in order:
        for instance in modules[name].instances:
            if instance.cell in modules and instance.cell not in order:
                order.append(instance.cell)
    return order
