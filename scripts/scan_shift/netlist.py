import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERT_CELL = re.compile(r"^INV")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse(text):
    stream = tokens(text)
    modules = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while stream[position] != ";":
            position += 1
        position += 1
        return stream[start:position - 1]

    while position < len(stream):
        word = stream[position]
        if word != "module":
            position += 1
            continue
        position += 1
        header = statement()
        module = Module(header[0])
        module.ports = [word for word in header[1:] if word not in "(),"]
        while stream[position] != "endmodule":
            parts = statement()
            if parts[0] in ("input", "output", "inout", "wire"):
                width = 1
                names = parts[1:]
                if names[0] == "[":
                    width = int(names[1]) - int(names[3]) + 1
                    names = names[5:]
                for name in names:
                    if name != ",":
                        module.widths[name] = max(width, module.widths.get(name, 1))
                        if parts[0] != "wire":
                            module.directions[name] = parts[0]
            elif parts[0] == "assign":
                split = parts.index("=")
                module.aliases.append((bits(parts[1:split], module), bits(parts[split + 1:], module)))
            else:
                module.instances.append(instance(parts, module))
        position += 1
        modules[module.name] = module
    return modules


def bits(expression, module):
    """The bits of an expression, most significant first, as net keys."""
    if expression[0] == "{":
        result = []
        depth = 0
        start = 1
        for index, word in enumerate(expression[1:], 1):
            if word == "{":
                depth += 1
            elif word == "}" and depth:
                depth -= 1
            elif word in (",", "}") and depth == 0:
                result += bits(expression[start:index], module)
                start = index + 1
        return result
    name = expression[0]
    if "'" in name:
        return [f"constant {name}"] * int(name.split("'")[0])
    if len(expression) > 1 and expression[1] == "[":
        return [f"{name}[{expression[2]}]"]
    width = module.widths.get(name, 1)
    if width > 1:
        return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
    return [name]


def instance(parts, module):
    inst = Instance(parts[0], parts[1])
    index = 3
    while index < len(parts):
        if parts[index] == ".":
            pin = parts[index + 1]
            depth = 0
            end = index + 3
            while depth or parts[end] != ")":
                depth += {"(": 1, ")": -1}.get(parts[end], 0)
                end += 1
            expression = parts[index + 3:end]
            if expression:
                inst.pins[pin] = bits(expression, module)
            index = end + 1
        else:
            index += 1
    return inst


class Connectivity:
    """The sinks of every net bit of one module, with the nets that assign joins merged."""

    def __init__(self, module, interfaces):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            for a, b in zip(left, right):
                self.join(a, b)
        self.sinks = {}
        for inst in module.instances:
            inputs, outputs = interfaces(inst)
            for pin, nets in inst.pins.items():
                if pin not in inputs | outputs:
                    raise NetlistError(f"{inst.cell} {inst.name} has no pin {pin}")
                if pin in inputs:
                    for bit, net in enumerate(reversed(nets)):
                        self.sinks.setdefault(self.find(net), []).append((inst, pin, bit))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def port_net(self, port, bit):
        if self.module.widths.get(port, 1) > 1:
            return self.find(f"{port}[{bit}]")
        return self.find(port)


def model_pins(paths):
    """Input and output pins of every module in the given Verilog model files."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)endmodule", text, flags=re.S | re.M):
            inputs, outputs = set(), set()
            direction = None
            for separator, chunk in re.findall(r"([,;()]?)([^,;()]*)", body):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^]]*\]", " ", chunk))
                if words and words[0] in ("input", "output"):
                    direction = words[0]
                elif separator != "," or len(words) != 1:
                    direction = None
                if direction and words:
                    (inputs if direction == "input" else outputs).add(words[-1])
            pins[name] = (inputs, outputs)
    return pins


def normal_cell(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell)


def kit_models():
    """The kit's cell models, of the RVT flavour only, with the empty physical cells and without dff.v."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    models = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if len(models) != 5:
        raise NetlistError(f"found {len(models)} cell model files in {folder}, not 5")
    return models + [os.path.join(folder, "empty.v")]


def interface(pins):
    def lookup(inst):
        cell = normal_cell(inst.cell)
        if cell not in pins:
            raise NetlistError(f"{inst.name} is a {inst.cell}, which has no simulation model")
        return pins[cell]
    return lookup


def trace_chains(module, connectivity, port_count, blocks=None, block_chains=None):
    """Each chain from scan_in[i] to scan_out[i], with its scan stages, the inverters on its path and its flops.

    A chain that branches, ends in logic, meets a stage twice or reaches another output raises NetlistError, and
    so does a scan flop or a block chain that no chain passes.
    """
    blocks = blocks or {}
    block_chains = block_chains or {}
    outputs = {connectivity.port_net("scan_out", bit): bit for bit in range(port_count)}
    chains = []
    seen = {}
    for index in range(port_count):
        net = connectivity.port_net("scan_in", index)
        length = 0
        inverters = 0
        flops = []
        while True:
            stops = []
            search = [(net, 0)]
            visited = set()
            while search:
                current, inversion = search.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current in outputs and current != connectivity.port_net("scan_in", index):
                    stops.append(("out", outputs[current], inversion))
                for inst, pin, bit in connectivity.sinks.get(current, []):
                    if SCAN_FLOP.match(inst.cell) and pin == "SI":
                        stops.append(("flop", inst, inversion))
                    elif inst.cell in blocks and pin == "scan_in":
                        stops.append(("block", (inst, bit), inversion))
                    elif PASS_CELL.match(inst.cell) or INVERT_CELL.match(inst.cell):
                        step = 1 if INVERT_CELL.match(inst.cell) else 0
                        for out in inst.pins.get("Y", []):
                            search.append((connectivity.find(out), inversion + step))
            if len(stops) != 1:
                where = f"after {flops[-1]}" if flops else "at its input"
                found = ", ".join(describe(stop) for stop in stops) or "nothing"
                raise NetlistError(f"chain {index} {where} reaches {found}")
            kind, target, inversion = stops[0]
            inverters += inversion
            if kind == "out":
                if target != index:
                    raise NetlistError(f"chain {index} ends at scan_out[{target}]")
                break
            if kind == "flop":
                if target.name in seen:
                    raise NetlistError(f"chain {index} reaches {target.name} of chain {seen[target.name]} again")
                seen[target.name] = index
                flops.append(target.name)
                length += 1
                net = connectivity.find(target.pins["QN"][0])
            else:
                inst, bit = target
                stage = f"{inst.name}/scan_in[{bit}]"
                if stage in seen:
                    raise NetlistError(f"chain {index} reaches {stage} of chain {seen[stage]} again")
                seen[stage] = index
                inner = block_chains[inst.cell][bit]
                length += inner["length"]
                inverters += inner["inverters"]
                flops.append(stage)
                net = connectivity.find(list(reversed(inst.pins["scan_out"]))[bit])
        chains.append({"length": length, "inverters": inverters, "flops": flops})

    loose = [inst.name for inst in module.instances if SCAN_FLOP.match(inst.cell) and inst.name not in seen]
    loose += [f"{inst.name}/scan_in[{bit}]" for inst in module.instances if inst.cell in blocks
              for bit in range(len(block_chains[inst.cell])) if f"{inst.name}/scan_in[{bit}]" not in seen]
    if loose:
        raise NetlistError(f"{len(loose)} scan flops or block chains are on no chain, for example {loose[0]}")
    return chains


def describe(stop):
    kind, target, _ = stop
    if kind == "out":
        return f"scan_out[{target}]"
    if kind == "flop":
        return target.name
    return f"{target[0].name}/scan_in[{target[1]}]"
