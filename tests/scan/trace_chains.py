#!/usr/bin/env python3
# Scan chain tracing on a structural netlist

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*"
                         r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\\\S+|[A-Za-z_][\w$]*)")
# A synchronizer's first stage: the register stage1 of reset_sync or
# sync_2ff, or reset_sync's early_rst_n output, whose name synthesis gives
# that register where the output exists.
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|[./\\])(stage1|early_rst_n)(\\?\[\d+\\?\])?(\$|$)")


class NetlistError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def model_ports(text):
    """Port directions and widths of every module in a file of models."""
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule\b", strip_comments(text), re.S):
        ports = {}
        for declaration in DECLARATION.finditer(match.group(2)):
            direction, msb, lsb, name = declaration.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
            ports[name.lstrip("\\")] = (direction, width)
        modules[match.group(1)] = ports
    return modules


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


class Parser:
    """Structural Verilog as OpenROAD and Yosys write it."""

    def __init__(self, text, path):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"{self.path}: expected {expected or 'more'} but found {token} near: {context}")
        self.position += 1
        return token

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = self.range_width()
                while True:
                    name = self.name()
                    module.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = (keyword, width)
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
                self.take(";")
            elif keyword in ("reg", "always", "initial", "parameter", "localparam", "specify", "function", "task"):
                raise NetlistError(f"{self.path}: module {module.name} is not structural ({keyword})")
            else:
                self.instance(module, keyword)

    def range_width(self):
        if self.peek() != "[":
            return 0
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        if lsb != 0 or msb < lsb:
            raise NetlistError(f"{self.path}: range [{msb}:{lsb}] does not end at bit 0")
        return msb + 1

    def name(self):
        token = self.take()
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            raise NetlistError(f"{self.path}: expected a name, found {token}")
        return token

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token = self.peek()
        if token is None:
            self.take()
        if token in (")", ","):
            return []
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise NetlistError(f"{self.path}: constant {token} is not 0 or 1")
            width = int(size) if size else 32
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        width = module.widths.get(name, 0)
        if width:
            return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
        return [name]

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameterised instance of {cell}")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name().lstrip("\\")
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def parse_netlist(path):
    return Parser(open(path).read(), path).modules()


def pin_bits(pin, bits, width):
    """Pin bit names of one connection, as 'A' or 'bus[3]'."""
    if width == 0 and "[" in pin and len(bits) == 1:
        return {pin: bits[0]}
    if width == 0:
        if len(bits) > 1:
            raise NetlistError(f"pin {pin} takes one bit but gets {len(bits)}")
        return {pin: bits[0]} if bits else {}
    if bits and len(bits) != width:
        raise NetlistError(f"pin {pin} is {width} bits wide but gets {len(bits)}")
    return {f"{pin}[{width - 1 - index}]": net for index, net in enumerate(bits)}


class Level:
    """One module with the driver of every net, through assigns."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.pins = {}
        self.driver = {}
        self.alias = dict(module.assigns)
        self.problems = []
        for name, (cell, connections) in module.instances.items():
            ports = cells.get(cell)
            if ports is None:
                self.problems.append(f"no model of cell {cell} ({name})")
                continue
            bits = {}
            for pin, nets in connections.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if pin in ports:
                    direction, width = ports[pin]
                elif base in ports and ports[base][1]:
                    direction, width = ports[base][0], 0
                else:
                    self.problems.append(f"{cell} has no pin {pin} ({name})")
                    continue
                for pin_bit, net in pin_bits(pin, nets, width).items():
                    bits[pin_bit] = net
                    if direction == "output":
                        if net in self.driver:
                            self.problems.append(f"net {net} has two drivers")
                        self.driver[net] = (name, cell, pin_bit)
            self.pins[name] = bits
        self.inputs = set()
        for port, (direction, width) in module.ports.items():
            if direction != "input":
                continue
            if width:
                self.inputs.update(f"{port}[{bit}]" for bit in range(width))
            else:
                self.inputs.add(port)

    def source(self, net):
        """The net's own driver, after following assigns."""
        seen = set()
        while net in self.alias and net not in self.driver:
            if net in seen:
                return net, None
            seen.add(net)
            net = self.alias[net]
        return net, self.driver.get(net)

    def root(self, net, clock_gates=False):
        """Input port that a net comes from through buffers, inverters and, for clocks, clock gates."""
        for _ in range(500):
            net, driver = self.source(net)
            if driver is None:
                return net if net in self.inputs else f"undriven net {net}"
            name, cell, pin = driver
            pins = self.pins[name]
            if is_buffer(cell) or is_inverter(cell):
                net = pins.get("A")
            elif clock_gates and cell.startswith("ICG") and pin == "GCLK":
                net = pins.get("CLK")
            else:
                return f"{name}/{pin}"
            if net is None:
                return f"{name} has no input net"
        return "a loop"


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def is_scan_flop(cell, cells):
    ports = cells.get(cell, {})
    return "SI" in ports and "SE" in ports and "CLK" in ports


def trace(level, port, blocks):
    """Walk one chain back from a scan_out bit to a scan_in bit."""
    chain = {"scan_out": port, "flops": [], "inversions": 0, "clocks": set(), "problems": []}
    net = port
    seen = set()
    while True:
        net, driver = level.source(net)
        if net in seen:
            chain["problems"].append(f"loops at net {net}")
            return chain
        seen.add(net)
        if driver is None:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match:
                chain["scan_in"] = net
            elif net in level.inputs:
                chain["problems"].append(f"starts at port {net}")
            else:
                chain["problems"].append(f"reaches undriven net {net}")
            return chain
        name, cell, pin = driver
        pins = level.pins[name]
        if is_scan_flop(cell, level.cells):
            chain["flops"].append(name)
            chain["inversions"] += pin == "QN"
            chain["clocks"].add(level.root(pins.get("CLK"), clock_gates=True))
            enable = level.root(pins.get("SE"))
            if enable != "scan_en":
                chain["problems"].append(f"{name}/SE comes from {enable}, not scan_en")
            net = pins.get("SI")
        elif is_buffer(cell):
            net = pins.get("A")
        elif is_inverter(cell):
            chain["inversions"] += 1
            net = pins.get("A")
        elif cell in blocks:
            inner = blocks[cell].get(pin)
            if inner is None or inner["problems"]:
                chain["problems"].append(f"passes {name}/{pin}, whose own chain fails")
                return chain
            chain["flops"].extend(f"{name}/{flop}" for flop in reversed(inner["flops"]))
            chain["inversions"] += inner["inversions"]
            chain.setdefault("blocks", []).append(f"{name}/{pin}")
            enable = level.root(pins.get("scan_en"))
            if enable != "scan_en":
                chain["problems"].append(f"{name}/scan_en comes from {enable}, not scan_en")
            for clock in inner["clocks"]:
                outer = pins.get(clock)
                chain["clocks"].add(level.root(outer, clock_gates=True) if outer else f"{name}/{clock} unconnected")
            net = pins.get(inner["scan_in"])
        else:
            chain["problems"].append(f"passes {cell} {name}/{pin}")
            return chain
        if net is None:
            chain["problems"].append(f"{name} has no scan input net")
            return chain


def chains_of(module, cells, blocks):
    """Every chain of a module, by scan_out bit, with the problems of each."""
    level = Level(module, cells)
    if level.problems:
        raise NetlistError(f"{module.name}: " + "; ".join(level.problems[:5]))
    direction, width = module.ports.get("scan_out", (None, 0))
    if direction != "output" or width == 0:
        raise NetlistError(f"{module.name} has no scan_out bus")
    chains = {}
    for bit in range(width):
        port = f"scan_out[{bit}]"
        chain = trace(level, port, blocks)
        chain["bit"] = bit
        if chain.get("scan_in") and chain["scan_in"] != f"scan_in[{bit}]":
            chain["problems"].append(f"starts at {chain['scan_in']}")
        if not chain["flops"]:
            chain["problems"].append("has no flops")
        if len(chain["clocks"]) > 1:
            chain["problems"].append("mixes clocks " + ", ".join(sorted(chain["clocks"])))
        if chain["flops"] and SYNCHRONIZER_FIRST_STAGE.search(chain["flops"][0]):
            chain["problems"].append(f"ends on a synchronizer's first stage, {chain['flops'][0]}")
        chain["flops"].reverse()
        chains[port] = chain

    # Every scan flop must sit on exactly one chain.
    on_chain = {}
    for chain in chains.values():
        for flop in chain["flops"]:
            if "/" not in flop:
                on_chain[flop] = on_chain.get(flop, 0) + 1
    scan_flops = [name for name, (cell, _) in module.instances.items() if is_scan_flop(cell, cells)]
    plain = [name for name, (cell, _) in module.instances.items()
             if cell.startswith(("DFF", "DHL", "DLL", "ASYNC")) and not is_scan_flop(cell, cells)]
    missing = [name for name in scan_flops if name not in on_chain]
    doubled = [name for name, count in on_chain.items() if count > 1]
    summary = []
    if missing:
        summary.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, such as {missing[0]}")
    if doubled:
        summary.append(f"{len(doubled)} flops are on more than one chain, such as {doubled[0]}")
    if plain:
        summary.append(f"{len(plain)} flops or latches have no scan, such as {plain[0]}")
    return chains, summary, len(scan_flops)


def trace_design(top, blocks, cells):
    """Chains of the top module, with hardened blocks traced first from their own modules."""
    cells = dict(cells)
    block_chains = {}
    for name, module in blocks.items():
        chains, summary, _ = chains_of(module, cells, {})
        problems = [f"{port} {'; '.join(chain['problems'])}" for port, chain in chains.items() if chain["problems"]]
        if summary or problems:
            raise NetlistError(f"partition {name}: " + "; ".join(summary + problems))
        block_chains[name] = chains
        cells[name] = module.ports
    return chains_of(top, cells, block_chains)
