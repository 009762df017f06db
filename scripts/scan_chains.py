import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
KEYWORDS = {"input", "output", "inout", "wire", "logic", "reg", "tri", "supply0", "supply1", "signed"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def identifier(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE.match(name) else token
    return token


def constant_bits(token):
    width, value = token.split("'")
    radix = value[0].lower() if value[0].lower() in "bodh" else value[1].lower()
    digits = value[1:] if value[0].lower() in "bodh" else value[2:]
    digits = digits.replace("_", "").lower()
    if radix == "b":
        bits = digits
    elif radix == "h":
        bits = "".join("xxxx" if digit in "xz?" else f"{int(digit, 16):04b}" for digit in digits)
    elif radix == "o":
        bits = "".join("xxx" if digit in "xz?" else f"{int(digit, 8):03b}" for digit in digits)
    else:
        bits = f"{int(digits):b}"
    width = int(width)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


# NETLIST PARSER
# Structural Verilog only: ports, wires, assigns and instances with named
# connections, as the router writes them.
class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"expected a number, found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(identifier(self.take()))
        if self.peek() == "(":
            self.skip_group()
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            elif token == ";":
                continue
            else:
                self.instance(module, identifier(token))

    def declaration(self, module, kind):
        bus = None
        while self.peek() in KEYWORDS:
            self.take()
        if self.peek() == "[":
            bus = self.range()
        while True:
            name = identifier(self.take())
            if bus is not None:
                module.ranges[name] = bus
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"unexpected '{token}' in a declaration of {module.name}")

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"unexpected '{token}' in a concatenation in {module.name}")
        if "'" in token:
            return constant_bits(token)
        name = identifier(token)
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = self.number()
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.extend(zip(left, right))
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = identifier(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                raise NetlistError(f"instance {name} in {module.name} has a connection by position")
            pin = identifier(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return


# CELL PORTS
# Pin directions and widths of the leaf cells come from their simulation
# models. A master with a Vt suffix that has no model of its own takes that of
# the same cell in another Vt.
MODEL_MODULE = re.compile(r"^\s*module\s+(\\?[^\s(;#]+)\s*(#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
MODEL_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg|signed|\s)*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*((?:(?!\b(?:input|output|inout)\b)[^;()])*)")


def read_models(files):
    cells = {}
    for path in files:
        text = COMMENT.sub(" ", pathlib.Path(path).read_text())
        text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive", "", text, flags=re.S | re.M)
        for match in MODEL_MODULE.finditer(text):
            name, header, body = match.group(1), match.group(3), match.group(4)
            ports = {}
            for section in (header or "", body):
                for port in MODEL_PORT.finditer(section):
                    bus = (int(port.group(3)), int(port.group(4))) if port.group(2) else None
                    for item in port.group(5).split(","):
                        item = item.strip()
                        if SIMPLE.match(item):
                            ports[item] = (port.group(1), bus)
            cells[identifier(name)] = ports
    return cells


VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL|SRAM)$")


def cell_ports(cells, master):
    if master in cells:
        return cells[master]
    match = VT_SUFFIX.match(master)
    if match:
        for vt in ("R", "L", "SL"):
            if match.group(1) + vt in cells:
                return cells[match.group(1) + vt]
    return None


def pin_bits(pin, bus):
    if bus is None:
        return [pin]
    msb, lsb = bus
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


# CHAIN TRACE
class Design:
    def __init__(self, module, modules, cells, summaries, scan_in, scan_out):
        self.module = module
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.driver = {}
        self.buffers = {}
        self.flops = {}
        self.segments = {}
        self.sinks = []
        self.hierarchy = {}
        for left, right in module.assigns:
            self.claim(left, ("assign", right))
        for master, name, pins in module.instances:
            if master in modules:
                self.place_partition(master, name, pins, modules[master], summaries)
                continue
            ports = cell_ports(cells, master)
            if ports is None:
                raise NetlistError(f"no model for {master} (instance {name})")
            if not pins:
                continue
            connected = {}
            for pin, bits in pins.items():
                if pin not in ports:
                    raise NetlistError(f"{master} has no pin {pin} (instance {name})")
                direction, bus = ports[pin]
                names = pin_bits(pin, bus)
                if bits and len(bits) != len(names):
                    raise NetlistError(f"{name}.{pin} connects {len(bits)} bits to {len(names)}")
                for pin_bit, net in zip(names, bits):
                    connected[pin_bit] = net
                    if direction == "output":
                        self.claim(net, ("cell", name, pin_bit))
            if "SI" in ports and ("QN" in ports or "Q" in ports):
                self.flops[name] = (master, "QN" in ports)
                if "SI" in connected:
                    self.sinks.append((("flop", name), connected["SI"]))
            elif BUFFER.match(master) or INVERTER.match(master):
                inputs = [pin for pin in connected if ports[pin][0] == "input"]
                if len(inputs) == 1:
                    self.buffers[name] = (connected[inputs[0]], bool(INVERTER.match(master)))

    def claim(self, net, source):
        if net.startswith("1'b"):
            return
        if net in self.driver:
            raise NetlistError(f"net {net} of {self.module.name} has two drivers")
        self.driver[net] = source

    # A partition instance passes each of its chains from its scan_in pin to
    # its scan_out pin, as its own trace found them.
    def place_partition(self, master, name, pins, definition, summaries):
        if master not in summaries:
            raise NetlistError(f"partition {master} was not traced before {self.module.name}")
        chains = summaries[master]
        self.hierarchy[name] = master
        for pin, bits in pins.items():
            if pin not in definition.directions:
                raise NetlistError(f"{master} has no port {pin} (instance {name})")
            names = definition.bits(pin)
            if bits and len(bits) != len(names):
                raise NetlistError(f"{name}.{pin} connects {len(bits)} bits to {len(names)}")
            for pin_bit, net in zip(names, bits):
                if definition.directions[pin] == "output":
                    self.claim(net, ("cell", name, pin_bit))
                if pin_bit in chains:
                    self.sinks.append((("segment", name, pin_bit), net))
        for port_in, chain in chains.items():
            self.segments[(name, chain["out"])] = ("segment", name, port_in)

    def source(self, net):
        parity = 0
        for _ in range(10000):
            if net.startswith("1'b"):
                return ("constant", net), parity
            if self.module.directions.get(net.split("[")[0]) == "input" and net not in self.driver:
                return ("port", net), parity
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net), parity
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin = driver[1], driver[2]
            if name in self.buffers:
                net, inverts = self.buffers[name]
                parity ^= inverts
                continue
            if name in self.flops:
                return ("flop", name), parity
            if (name, pin) in self.segments:
                return self.segments[(name, pin)], parity
            return ("cell", f"{name}.{pin}"), parity
        raise NetlistError(f"net {net} of {self.module.name} sits on a buffer loop")

    def trace(self, summaries):
        for port in (self.scan_in, self.scan_out):
            if port not in self.module.directions:
                raise NetlistError(f"{self.module.name} has no port {port}")
        following = {}
        for sink, net in self.sinks:
            origin, parity = self.source(net)
            following.setdefault(origin, []).append((sink, parity))
        ends = {}
        for port in self.module.bits(self.scan_out):
            origin, parity = self.source(port)
            if origin in ends:
                raise NetlistError(f"{ends[origin][0]} and {port} both come from {describe(origin)}")
            ends[origin] = (port, parity)

        chains = {}
        chained = set()
        for port in self.module.bits(self.scan_in):
            node = ("port", port)
            length = 0
            parity = 0
            members = []
            visited = {node}
            while True:
                successors = following.get(node, [])
                if node in ends:
                    out_port, out_parity = ends[node]
                    if successors:
                        raise NetlistError(f"chain from {port} reaches {out_port} at {describe(node)}, "
                                           f"which also drives the scan input of {describe(successors[0][0])}")
                    parity ^= out_parity
                    break
                if len(successors) != 1:
                    where = f"after {length} flops at {describe(node)}"
                    if not successors:
                        raise NetlistError(f"chain from {port} stops {where}: no scan input or scan_out follows")
                    names = ", ".join(describe(item[0]) for item in successors[:4])
                    raise NetlistError(f"chain from {port} forks {where} into {names}")
                node, edge = successors[0]
                if node in visited:
                    raise NetlistError(f"chain from {port} loops back to {describe(node)}")
                visited.add(node)
                parity ^= edge
                if node[0] == "flop":
                    length += 1
                    parity ^= self.flops[node[1]][1]
                    members.append(node[1])
                    chained.add(node[1])
                else:
                    chain = summaries[self.hierarchy[node[1]]][node[2]]
                    length += chain["length"]
                    parity ^= chain["inverts"]
                    members.append(f"{node[1]} {self.hierarchy[node[1]]} {node[2]} to {chain['out']}")
            chains[port] = {"out": out_port, "length": length, "inverts": parity, "members": members}

        missing = sorted(set(self.flops) - chained)
        if missing:
            listed = ", ".join(missing[:8])
            raise NetlistError(f"{len(missing)} of {len(self.flops)} scan flops of {self.module.name} "
                               f"are on no chain from {self.scan_in} to {self.scan_out}: {listed}")
        return chains


def describe(node):
    if node[0] == "segment":
        return f"{node[1]}.{node[2]}"
    return f"{node[0]} {node[1]}"


def index_of(port):
    return int(port[port.index("[") + 1:-1]) if "[" in port else 0


def write_include(path, top, chains, sources):
    ordered = sorted(chains.items(), key=lambda item: index_of(item[0]))
    count = len(ordered)
    lengths = ", ".join(str(chain["length"]) for _, chain in ordered)
    inverts = ", ".join(f"1'b{chain['inverts']:d}" for _, chain in ordered)
    outputs = ", ".join(str(index_of(chain["out"])) for _, chain in ordered)
    with open(path, "w") as handle:
        handle.write(f"// Written by scripts/scan_chains.py from {' '.join(sources)}\n")
        handle.write(f"localparam string SCAN_TOP = \"{top}\";\n")
        handle.write(f"localparam int SCAN_CHAINS = {count};\n")
        handle.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{{{inverts}}};\n")
        handle.write(f"localparam int SCAN_OUTPUT [SCAN_CHAINS] = '{{{outputs}}};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, partitions before the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="simulation models of the leaf cells and macros")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the testbench")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        cells = read_models(args.models)
        modules = {}
        order = []
        for path in args.netlist:
            found = Parser(pathlib.Path(path).read_text()).modules()
            modules.update(found)
            order.extend(found)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlist)}")

        # PARTITIONS FIRST
        # Every module that the top instantiates is traced on its own, and
        # the top then counts each of its chains as one segment.
        masters = {master for master, _, _ in modules[args.top].instances}
        summaries = {}
        lines = []
        for name in order:
            if name == args.top or name not in masters:
                continue
            design = Design(modules[name], modules, cells, summaries, args.scan_in, args.scan_out)
            summaries[name] = design.trace(summaries)
            lines.extend(report_lines(name, design, summaries[name]))
        design = Design(modules[args.top], modules, cells, summaries, args.scan_in, args.scan_out)
        chains = design.trace(summaries)
        lines.extend(report_lines(args.top, design, chains))
    except NetlistError as error:
        print(f"scan chains: FAIL {error}")
        return 1

    for port, chain in chains.items():
        if index_of(chain["out"]) != index_of(port):
            print(f"scan chains: FAIL the chain from {port} ends at {chain['out']}")
            return 1
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    write_include(args.include, args.top, chains, args.netlist)
    for line in lines:
        if not line.startswith(" "):
            print(line)
    return 0


def report_lines(name, design, chains):
    lines = [f"module {name}: {len(design.flops)} scan flops, {len(chains)} chains"]
    for port, chain in sorted(chains.items(), key=lambda item: index_of(item[0])):
        polarity = "inverted" if chain["inverts"] else "same"
        lines.append(f"chain {index_of(port)} {name} {port} to {chain['out']} length {chain['length']} "
                     f"polarity {polarity}")
        lines.extend(f"  {member}" for member in chain["members"])
    return lines


if __name__ == "__main__":
    sys.exit(main())
