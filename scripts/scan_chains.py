#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF|ICG|ASYNC)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class NetlistError(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.nets = set()
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.scan_outputs = set()

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.nets = {}


class Parser:
    def __init__(self, text, path):
        self.stream = (token for token in TOKEN.findall(text) if not token.startswith(("//", "/*")))
        self.path = path
        self.look = next(self.stream, None)

    def take(self, expected=None):
        token = self.look
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected or 'a token'}, found {token}")
        self.look = next(self.stream, None)
        return token

    def modules(self):
        found = {}
        while self.look is not None:
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.look == "(":
            self.take("(")
            while self.look != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while self.look != "endmodule":
            if self.look in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif self.look == "assign":
                raise NetlistError(f"{self.path}: {module.name} holds an assign, which the tracer does not follow")
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.look == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            span = (high, int(self.take()))
            self.take("]")
        while True:
            name = self.take()
            module.nets.add(name)
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                break

    def instance(self, module):
        instance = Instance(self.take(), self.take())
        if instance.name in module.instances:
            raise NetlistError(f"{self.path}: instance {instance.name} appears twice")
        self.take("(")
        while self.look != ")":
            if self.look == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.look != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance

    def expression(self, module):
        if self.look == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = bin(int(value[1:].replace("_", ""), base))[2:].zfill(int(width))[-int(width):]
            return [f"const{digit}" for digit in digits]
        if self.look == "[":
            self.take("[")
            high = low = int(self.take())
            if self.look == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return module.bits(token)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    return modules


def read_model_ports(paths):
    # Port declarations alone, from the register files' behavioural models.
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            module = Module(name)
            declarations = r"\b(input|output|inout)\s+(?:reg\s+|wire\s+)?(?:\[(\d+):(\d+)\])?\s*([\w\s,]+?);"
            for kind, high, low, names in re.findall(declarations, body):
                for port in re.findall(r"\w+", names):
                    module.ports.append(port)
                    module.directions[port] = kind
                    if high:
                        module.ranges[port] = (int(high), int(low))
            modules[name] = module
    return modules


# CONNECTIVITY
def connect(module, modules):
    module.scan_outputs = {bit for bit in module.port_bits("output") if bit.startswith("scan_out[")}
    for port in module.ports:
        if module.directions.get(port) == "input":
            for bit in module.bits(port):
                module.drivers[bit] = ("port", bit)
    for instance in module.instances.values():
        for pin, bits in instance.pins.items():
            if instance.cell in modules:
                cell = modules[instance.cell]
                if pin not in cell.directions:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no port {pin}")
                names = cell.bits(pin)
                direction = cell.directions[pin]
            else:
                names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                direction = "output" if pin in CELL_OUTPUTS else "input"
            if len(names) != len(bits):
                raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits against {len(names)}")
            for name, net in zip(names, bits):
                instance.nets[name] = net
                if direction == "output":
                    if net in module.drivers:
                        raise NetlistError(f"net {net} of {module.name} has two drivers")
                    module.drivers[net] = (instance, name)
                else:
                    module.loads.setdefault(net, []).append((instance, name))


def clock_root(module, net):
    inversions = 0
    for _ in range(256):
        driver = module.drivers.get(net)
        if driver is None:
            raise NetlistError(f"clock net {net} of {module.name} has no driver")
        instance, pin = driver
        if instance == "port":
            return net, inversions
        if BUFFER.match(instance.cell):
            net = instance.nets["A"]
        elif INVERTER.match(instance.cell):
            net = instance.nets["A"]
            inversions += 1
        elif CLOCK_GATE.match(instance.cell):
            net = instance.nets["CLK"]
        else:
            raise NetlistError(f"clock net {net} of {module.name} is driven by {instance.cell} {instance.name}")
    raise NetlistError(f"clock net {net} of {module.name} passes more than 256 cells")


# CHAINS
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.length = 0
        self.inversions = 0
        self.clocks = set()
        self.blocks = []

    @property
    def clock(self):
        return next(iter(self.clocks))


def chain_steps(module, net, blocks):
    # Scan inputs, block chains and scan outputs reached from net through
    # buffers and inverters alone. A chain has exactly one.
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in module.scan_outputs:
            found.append(("port", net, inversions))
        for instance, pin in module.loads.get(net, []):
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif instance.cell in blocks and pin.startswith("scan_in["):
                found.append(("block", (instance, int(pin[8:-1])), inversions))
            elif BUFFER.match(instance.cell) and pin == "A":
                frontier.append((instance.nets["Y"], inversions))
            elif INVERTER.match(instance.cell) and pin == "A":
                frontier.append((instance.nets["Y"], inversions + 1))
    return found


def describe(step):
    kind, target, _ = step
    if kind == "flop":
        return f"flop {target.name}"
    if kind == "block":
        return f"{target[0].name}/scan_in[{target[1]}]"
    return f"port {target}"


def trace_module(module, modules, blocks):
    connect(module, modules)
    chains = {}
    placed = {}
    for port in module.port_bits("input"):
        if not port.startswith("scan_in["):
            continue
        chain = Chain(int(port[8:-1]))
        net = port
        while True:
            steps = chain_steps(module, net, blocks)
            if len(steps) != 1:
                names = ", ".join(describe(step) for step in steps) or "nothing"
                raise NetlistError(f"{module.name} chain {chain.index}: net {net} leads to {names}")
            kind, target, inversions = steps[0]
            chain.inversions += inversions
            if kind == "port":
                if target != f"scan_out[{chain.index}]":
                    raise NetlistError(f"{module.name} chain {chain.index} ends at {target}")
                break
            if kind == "flop":
                if target.name in placed:
                    raise NetlistError(f"{module.name} chain {chain.index} meets {target.name} of chain {placed[target.name]}")
                placed[target.name] = chain.index
                clock_net = target.nets["CLK"]
                chain.flops.append(target.name)
                chain.length += 1
                chain.inversions += 1
                net = target.nets["QN"]
            else:
                instance, inner = target
                block = blocks[instance.cell][inner]
                clock_net = instance.nets[block.clock]
                chain.blocks.append(f"{instance.name}/{inner}")
                chain.flops += [f"{instance.name}/{name}" for name in block.flops]
                chain.length += block.length
                chain.inversions += block.inversions
                net = instance.nets[f"scan_out[{inner}]"]
            root, clock_inversions = clock_root(module, clock_net)
            if clock_inversions % 2:
                raise NetlistError(f"{describe(steps[0])} takes the falling edge of {root}")
            chain.clocks.add(root)
        if len(chain.clocks) != 1:
            raise NetlistError(f"{module.name} chain {chain.index} runs on {', '.join(sorted(chain.clocks)) or 'no clock'}")
        chains[chain.index] = chain

    # Every flop on a chain
    for instance in module.instances.values():
        if SEQUENTIAL.match(instance.cell) and not SCAN_FLOP.match(instance.cell) and not CLOCK_GATE.match(instance.cell):
            raise NetlistError(f"{instance.name} is a {instance.cell}, which shift mode does not cover")
    missing = sorted(name for name, instance in module.instances.items()
                     if SCAN_FLOP.match(instance.cell) and name not in placed)
    if missing:
        raise NetlistError(f"{len(missing)} scan flops of {module.name} are on no chain, {missing[0]} first")
    return chains


def trace(netlists, models, top):
    modules = read_netlists(netlists)
    for name, module in read_model_ports(models).items():
        modules.setdefault(name, module)
    if top not in modules:
        raise NetlistError(f"no module {top} in {', '.join(netlists)}")
    blocks = {}
    for name, module in modules.items():
        if name != top and module.instances and "scan_in" in module.ports:
            blocks[name] = trace_module(module, modules, {})
    return modules, trace_module(modules[top], modules, blocks)


# OUTPUTS
def write_text(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def write_chains(chains, out_dir):
    order = sorted(chains)
    if order != list(range(len(order))):
        raise NetlistError(f"chain numbers are not 0 to {len(order) - 1}")
    listed = [chains[index] for index in order]
    header = [
        f"localparam int CHAINS = {len(order)};",
        f"localparam int LONGEST = {max(chain.length for chain in listed)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain.length) for chain in listed) + "};",
        "localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(chain.inversions % 2) for chain in listed) + "};",
        "localparam bit ON_FABRIC [CHAINS] = '{" + ", ".join(str(int(chain.clock == "fabric_clk")) for chain in listed) + "};",
    ]
    write_text(os.path.join(out_dir, "chains.svh"), "\n".join(header) + "\n")

    record = {str(chain.index): {"clock": chain.clock, "length": chain.length, "inversions": chain.inversions,
                                 "blocks": chain.blocks, "flops": chain.flops} for chain in listed}
    write_text(os.path.join(out_dir, "chains.json"), json.dumps(record, indent=1) + "\n")

    table = [f"{'chain':>5}  {'clock':<10}  {'flops':>5}  {'inverters':>9}  {'output':<8}  through"]
    for chain in listed:
        polarity = "inverted" if chain.inversions % 2 else "true"
        table.append(f"{chain.index:>5}  {chain.clock:<10}  {chain.length:>5}  {chain.inversions - chain.length:>9}  "
                     f"{polarity:<8}  {', '.join(chain.blocks) or 'own flops'}")
    write_text(os.path.join(out_dir, "chains.txt"), "\n".join(table) + "\n")
    return "\n".join(table)


def write_netlist(netlists, modules, out_path):
    # The bench's copy leaves out the fill and tap cells, which have no pins
    # and took a fifth of the top's compile.
    physical = re.compile(r"^[ \t]*(?:FILLER|TAPCELL|DECAP)\w*[ \t]+\S+[ \t]*\([ \t]*\);[ \t]*\n", re.M)
    expected = sum(1 for module in modules.values() for instance in module.instances.values()
                   if PHYSICAL.match(instance.cell))
    texts = []
    removed = 0
    for path in netlists:
        with open(path) as handle:
            text, count = physical.subn("", handle.read())
        texts.append(text)
        removed += count
    if removed != expected:
        raise NetlistError(f"{removed} fill and tap cells left out of the copy, against {expected} in the netlists")
    write_text(out_path, "".join(texts))
    return removed


# CELL MODELS
# Models are written from the Liberty functions of the cells in use. The
# kit's Verilog models update a flop from a UDP table, not by a nonblocking
# assignment, so under Verilator a flop can take the new output of its
# neighbour on the same clock edge, and chains then shift short.
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
OPERATORS = {"!": "~", "*": "&", "+": "|", "^": "^", "&": "&", "|": "|", "(": "(", ")": ")"}


def liberty_cells(paths, wanted):
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]
        for number, (start, name) in enumerate(starts):
            if name in wanted and name not in found:
                end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
                found[name] = text[start:end]
    return found


def liberty_groups(text, kind):
    # The name and body of every group of one kind, nested ones included.
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if closing == -1:
                raise NetlistError(f"unbalanced {kind} group in the Liberty")
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield match.group(1).replace('"', "").strip(), text[match.end():position - 1]


def liberty_attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def verilog_expression(function, cell):
    words = []
    for word in re.findall(r"\w+|\S", function):
        if word in ("0", "1"):
            word = f"1'b{word}"
        elif word in OPERATORS:
            word = OPERATORS[word]
        elif not re.fullmatch(r"[A-Za-z_]\w*", word):
            raise NetlistError(f"{cell}: cannot read {function}")
        # Adjacent operands are an AND in Liberty.
        starts = word not in ("&", "|", "^", ")")
        if starts and words and words[-1] not in ("~", "&", "|", "^", "("):
            words.append("&")
        words.append(word)
    return " ".join(words).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def cell_model(cell, text):
    pins = {name: body for name, body in liberty_groups(text, "pin")}
    ports = [name for name, body in pins.items() if liberty_attribute(body, "direction") in ("input", "output")]
    functions = {}
    for name in ports:
        if liberty_attribute(pins[name], "direction") == "output":
            function = liberty_attribute(pins[name], "function") or liberty_attribute(pins[name], "state_function")
            if function is None:
                raise NetlistError(f"{cell}: output {name} has no function")
            functions[name] = verilog_expression(function, cell)

    lines = [f"module {cell} ({', '.join(ports)});"]
    lines += [f"  {liberty_attribute(pins[name], 'direction')} {name};" for name in ports]
    if re.search(r"\blatch\s*\(", text):
        raise NetlistError(f"{cell}: latch groups are not modelled")
    for names, body in liberty_groups(text, "ff"):
        state, inverse = [name.strip() for name in names.split(",")]
        clock = liberty_attribute(body, "clocked_on")
        if not re.fullmatch(r"\w+", clock or "") or liberty_attribute(body, "clear") or liberty_attribute(body, "preset"):
            raise NetlistError(f"{cell}: flop group {names} is not a plain rising edge flop")
        lines.append(f"  reg {state};")
        lines.append(f"  always @(posedge {clock}) {state} <= {verilog_expression(liberty_attribute(body, 'next_state'), cell)};")
        if any(re.search(r"\b" + inverse + r"\b", function) for function in functions.values()):
            lines.append(f"  wire {inverse} = ~{state};")
    for names, body in liberty_groups(text, "statetable"):
        inputs, state = [part.strip().split() for part in names.split(",")]
        table = liberty_attribute(body.replace("\\\n", " "), "table")
        if table is None or len(state) != 1:
            raise NetlistError(f"{cell}: statetable {names}")
        lines.append(f"  reg {state[0]};")
        lines.append("  always_latch begin")
        branch = "if"
        for row in table.split(","):
            levels, _, result = [part.split() for part in row.split(":")]
            if result == ["N"]:
                continue
            if result not in (["L"], ["H"]) or len(levels) != len(inputs):
                raise NetlistError(f"{cell}: statetable row {row.strip()}")
            terms = [f"{'' if level == 'H' else '!'}{name}" for name, level in zip(inputs, levels) if level != "-"]
            lines.append(f"    {branch} ({' && '.join(terms) or '1'}) {state[0]} = 1'b{int(result == ['H'])};")
            branch = "else if"
        lines.append("  end")
    lines += [f"  assign {name} = {function};" for name, function in functions.items()]
    lines += ["endmodule", ""]
    return lines


def write_cells(modules, libraries, out_path):
    used = {instance.cell for module in modules.values() for instance in module.instances.values()}
    used = sorted(used - set(modules))
    texts = liberty_cells(libraries, set(used))
    lines = []
    for cell in used:
        if cell in texts:
            lines += cell_model(cell, texts[cell])
        elif not PHYSICAL.match(cell):
            raise NetlistError(f"no Liberty cell {cell}")
    write_text(out_path, "\n".join(lines))


# BROKEN CHAIN
def instance_span(text, name):
    escaped = re.escape(name) + (r"\s" if name.startswith("\\") else r"\b")
    match = re.search(r"^\s*\w+\s+" + escaped, text, re.M)
    if match is None:
        raise NetlistError(f"no instance {name}")
    return match.start(), text.index(";", match.start())


def break_chain(netlist, chains_json, chain, position, out_path):
    # The flop after position takes its scan input from the net that feeds
    # position, so the flop at position drops out of the chain.
    with open(chains_json) as handle:
        flops = json.load(handle)[str(chain)]["flops"]
    if not 0 <= position < len(flops) - 1 or "/" in flops[position + 1]:
        raise NetlistError(f"chain {chain} has no flop of its own after position {position}")
    with open(netlist) as handle:
        text = handle.read()
    bypassed, target = flops[position], flops[position + 1]

    start, end = instance_span(text, bypassed)
    source = re.search(r"\.SI\(([^)]*)\)", text[start:end])
    if source is None:
        raise NetlistError(f"{bypassed} has no SI pin")
    source = source.group(1).strip()
    spacer = " " if source.startswith("\\") else ""

    start, end = instance_span(text, target)
    rewired, count = re.subn(r"\.SI\([^)]*\)", lambda match: f".SI({source}{spacer})", text[start:end])
    if count != 1:
        raise NetlistError(f"{target} has {count} SI pins")
    with open(out_path, "w") as handle:
        handle.write(text[:start] + rewired + text[end:])
    return bypassed, target, source


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    traced = commands.add_parser("trace")
    traced.add_argument("--top", required=True)
    traced.add_argument("--out", required=True)
    traced.add_argument("--liberty", action="append", required=True)
    traced.add_argument("--model", action="append", default=[])
    traced.add_argument("netlists", nargs="+")
    broken = commands.add_parser("break")
    broken.add_argument("--chains", required=True)
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--position", type=int, required=True)
    broken.add_argument("--out", required=True)
    broken.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        if arguments.command == "trace":
            modules, chains = trace(arguments.netlists, arguments.model, arguments.top)
            os.makedirs(arguments.out, exist_ok=True)
            print(write_chains(chains, arguments.out))
            write_cells(modules, arguments.liberty, os.path.join(arguments.out, "cells.v"))
            removed = write_netlist(arguments.netlists, modules, os.path.join(arguments.out, "netlist.v"))
            print(f"{sum(chain.length for chain in chains.values())} flops on {len(chains)} chains, "
                  f"{removed} fill and tap cells left out of the bench's netlist")
        else:
            bypassed, target, source = break_chain(arguments.netlist, arguments.chains, arguments.chain,
                                                   arguments.position, arguments.out)
            print(f"chain {arguments.chain}: SI of {target} moved to {source}, which bypasses {bypassed}")
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
