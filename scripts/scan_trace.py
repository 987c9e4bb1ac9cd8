# ==============================================================
# scan_trace.py
# Scan chains traced through a gate-level netlist
# ==============================================================

"""Follows every scan chain of a flat gate-level netlist from its
scan_in port to its scan_out port, through buffers, inverters, scan
flops, lockup latches and the chains of hardened blocks.

Used by scan_shift.py and chain_description.py. Any chain that forks,
stops or reaches the wrong port raises TraceError.
"""

import re
import sys

FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF|DFFASR)")
LATCH = re.compile(r"^DLLx\d|^DHLx\d")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class TraceError(Exception):
    pass


# --------------------------------------------------------------
# Netlist reader
# --------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = []

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens_of(text):
    for token in TOKEN.findall(strip_comments(text)):
        if token.startswith("\\"):
            yield token[1:]
        else:
            yield token


class Reader:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.position = 0
        self.widths = {}

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise TraceError("netlist ends inside a statement")
        if expected is not None and token != expected:
            raise TraceError(f"expected '{expected}', found '{token}' near token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def net(self):
        """One net expression as a list of bit names, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.net())
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        name = self.take()
        if re.match(r"^\d+'", name):
            width = int(name.split("'")[0])
            value = name.split("'")[1][1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[name.split("'")[1][0].lower()]
            if re.search(r"[xXzZ]", value):
                return [f"1'b{value[-1].lower()}"] * width
            number = int(value, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if self.widths.get(name):
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def read_netlist(paths):
    """Every module of the given Verilog files, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(tokens_of(handle.read()))
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            reader.widths = {}
            reader.skip_statement()
            while reader.peek() != "endmodule":
                keyword = reader.peek()
                if keyword in ("input", "output", "inout"):
                    reader.take()
                    width = reader.range() if reader.peek() == "[" else None
                    while True:
                        port = reader.take()
                        module.ports[port] = (keyword, width)
                        reader.widths[port] = width
                        if reader.take() == ";":
                            break
                elif keyword == "assign":
                    reader.take()
                    left = reader.net()
                    reader.take("=")
                    right = reader.net()
                    reader.take(";")
                    module.aliases.extend(zip(left, right))
                elif keyword in ("wire", "supply0", "supply1", "tri", "reg"):
                    reader.take()
                    width = reader.range() if reader.peek() == "[" else None
                    while True:
                        reader.widths[reader.take()] = width
                        if reader.take() == ";":
                            break
                else:
                    master = reader.take()
                    name = reader.take()
                    pins = {}
                    reader.take("(")
                    while reader.peek() != ")":
                        reader.take(".")
                        pin = reader.take()
                        reader.take("(")
                        pins[pin] = reader.net()
                        reader.take(")")
                        if reader.peek() == ",":
                            reader.take()
                    reader.take(")")
                    reader.take(";")
                    module.instances[name] = (master, pins)
            reader.take("endmodule")
            modules[module.name] = module
    return modules


# --------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------
class Connectivity:
    """Pins on each net of one module, with assign aliases merged."""

    def __init__(self, module, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.pins = {}
        self.driver = {}
        for name, (master, pins) in module.instances.items():
            block = blocks.get(master)
            for pin, bits in pins.items():
                if block is not None and pin in block.ports:
                    names = block.port_bits(pin)
                    if len(names) != len(bits):
                        raise TraceError(f"{name}.{pin}: {len(bits)} bits for a {len(names)}-bit port")
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    self.pins.setdefault(net, []).append((name, pin_bit))
                    if block is not None:
                        is_output = block.ports.get(pin, ("input",))[0] == "output"
                    else:
                        is_output = pin in CELL_OUTPUTS
                    if is_output:
                        self.driver[net] = (name, pin_bit)
        self.port_of = {}
        for port in module.ports:
            for bit in module.port_bits(port):
                self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root != right_root:
            self.parent[left_root] = right_root

    def net_of(self, instance, pin):
        master, pins = self.module.instances[instance]
        bits = pins.get(pin.split("[")[0]) if "[" in pin else pins.get(pin)
        if bits is None:
            return None
        if "[" in pin and len(bits) > 1:
            index = int(pin.split("[")[1].rstrip("]"))
            return self.find(bits[len(bits) - 1 - index])
        return self.find(bits[0])

    def master(self, instance):
        return self.module.instances[instance][0]

    def clock_root(self, instance, pin="CLK"):
        """Port that drives a clock pin, through buffers and clock gates."""
        net = self.net_of(instance, pin)
        for _ in range(64):
            if net is None:
                return None
            ports = self.port_of.get(net)
            if ports:
                return ports[0]
            if net not in self.driver:
                return None
            driver, _ = self.driver[net]
            master = self.master(driver)
            if CLOCK_GATE.match(master):
                net = self.net_of(driver, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.net_of(driver, "A")
            else:
                return driver
        return None


# --------------------------------------------------------------
# Chain trace
# --------------------------------------------------------------
def scan_steps(connectivity, net, blocks, port_out):
    """Scan elements reached from a net through buffers and inverters."""
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in connectivity.port_of.get(current, []):
            if port.startswith(port_out + "["):
                found.append(("port", port, None, inversions))
        for instance, pin in connectivity.pins.get(current, []):
            master = connectivity.master(instance)
            if BUFFER.match(master) and pin == "A":
                pending.append((connectivity.net_of(instance, "Y"), inversions))
            elif INVERTER.match(master) and pin == "A":
                pending.append((connectivity.net_of(instance, "Y"), inversions + 1))
            elif FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, pin, inversions))
            elif LATCH.match(master) and pin == "D":
                found.append(("lockup", instance, pin, inversions))
            elif master in blocks and pin.startswith("scan_in["):
                found.append(("block", instance, pin, inversions))
    return found


def trace_chain(connectivity, index, blocks, block_chains, port_in="scan_in", port_out="scan_out"):
    """One chain as a dict: its elements in shift order, length and parity."""
    start = f"{port_in}[{index}]"
    end = f"{port_out}[{index}]"
    net = connectivity.find(start)
    elements = []
    length = 0
    inversions = 0
    lockups = 0
    visited = set()
    while True:
        steps = scan_steps(connectivity, net, blocks, port_out)
        if len(steps) != 1:
            where = elements[-1]["name"] if elements else start
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in steps) or "nothing"
            raise TraceError(f"chain {index}: after {where} the scan path reaches {names}")
        kind, name, pin, path_inversions = steps[0]
        inversions += path_inversions
        if kind == "port":
            if name != end:
                raise TraceError(f"chain {index} ends at {name}, not at {end}")
            break
        if (name, pin) in visited:
            raise TraceError(f"chain {index} loops at {name}")
        visited.add((name, pin))
        master = connectivity.master(name)
        if kind == "flop":
            length += 1
            inversions += 1
            elements.append({"kind": "flop", "name": name, "master": master,
                             "clock": connectivity.clock_root(name)})
            net = connectivity.net_of(name, "QN")
        elif kind == "lockup":
            lockups += 1
            elements.append({"kind": "lockup", "name": name, "master": master,
                             "clock": connectivity.clock_root(name)})
            net = connectivity.net_of(name, "Q")
        else:
            block_index = int(pin.split("[")[1].rstrip("]"))
            inner = block_chains[master][block_index]
            length += inner["length"]
            inversions += inner["inversions"]
            lockups += inner["lockups"]
            elements.append({"kind": "block", "name": name, "master": master,
                             "chain": block_index, "length": inner["length"]})
            net = connectivity.net_of(name, f"{port_out}[{block_index}]")
        if net is None:
            raise TraceError(f"chain {index}: {name} has no scan output net")
    return {"index": index, "scan_in": start, "scan_out": end, "length": length,
            "inversions": inversions % 2, "lockups": lockups, "elements": elements}


def trace_design(paths, top, port_in="scan_in", port_out="scan_out"):
    """Chains of the top module and of every hardened block under it.

    paths lists the top's netlist first and the blocks' netlists after it.
    Returns {module name: [chain, ...]} and the per-module flop census.
    """
    modules = read_netlist(paths)
    if top not in modules:
        raise TraceError(f"no module {top} in {', '.join(paths)}")
    chains = {}
    census = {}

    def walk(name):
        if name in chains:
            return
        module = modules[name]
        blocks = {}
        for master, _ in module.instances.values():
            if master in modules and master != name:
                walk(master)
                blocks[master] = modules[master]
        connectivity = Connectivity(module, blocks)
        if port_in not in module.ports:
            raise TraceError(f"{name} has no {port_in} port")
        count = len(module.port_bits(port_in))
        chains[name] = [trace_chain(connectivity, index, blocks, chains, port_in, port_out)
                        for index in range(count)]

        scan_flops = {instance for instance, (master, _) in module.instances.items() if FLOP.match(master)}
        plain_flops = sorted(instance for instance, (master, _) in module.instances.items()
                             if PLAIN_FLOP.match(master))
        on_chains = {element["name"] for chain in chains[name] for element in chain["elements"]
                     if element["kind"] == "flop"}
        census[name] = {"scan_flops": len(scan_flops), "off_chain": sorted(scan_flops - on_chains),
                        "plain_flops": plain_flops}

    walk(top)
    return chains, census


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: scan_trace.py TOP NETLIST [BLOCK_NETLIST ...]")
    try:
        traced, counts = trace_design(sys.argv[2:], sys.argv[1])
    except TraceError as error:
        sys.exit(f"scan_trace: {error}")
    for module_name, module_chains in traced.items():
        for chain in module_chains:
            print(f"{module_name} chain {chain['index']}: {chain['length']} flops, "
                  f"inverting {chain['inversions']}, {chain['lockups']} lockup latches")
        print(f"{module_name}: {counts[module_name]['scan_flops']} scan flops, "
              f"{len(counts[module_name]['off_chain'])} off the chains, "
              f"{len(counts[module_name]['plain_flops'])} plain flops")
