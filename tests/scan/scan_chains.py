import argparse
import glob
import os
import random
import re
import sys

# Flop outputs get this delay (ns) in the run-time cell copy. Clock buffers and clock gates are
# zero-delay, so without it a flop on a deeper clock branch could capture the bit its neighbour has just shifted.
CLOCK_TO_Q = 0.05

SEED = 7
FLUSH = 128               # bits compared on the longest chain

# Runs of equal bits have random lengths up to this. With fewer transitions than a fair coin the
# shift takes less than half as long, and any 17 compared bits still show both values.
LONGEST_RUN = 16

# dff.v in the kit repeats the DFFHQN cells for Verilator, so only the library files and empty.v are read.
KIT_FILES = ["asap7sc7p5t_*.v", "empty.v"]


class Failure(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=])
  | (?P<bad>.)
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "bad":
            raise Failure(f"{path}:{line}: unparsed character {value!r}")
        if kind in ("space", "comment"):
            line += value.count("\n")
            continue
        tokens.append((value, line))
    return tokens


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = []            # (direction, name, msb, lsb)
        self.vectors = {}          # name -> (msb, lsb)
        self.instances = {}        # name -> (cell, {pin: [bit nets]})
        self.aliases = {}
        self.constants = 0

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            return None
        return self.tokens[self.index][0]

    def where(self):
        if self.index >= len(self.tokens):
            return f"{self.path}: end of file"
        return f"{self.path}:{self.tokens[self.index][1]}"

    def take(self, expected=None):
        value = self.peek()
        if value is None:
            raise Failure(f"{self.where()}: unexpected end")
        if expected is not None and value != expected:
            raise Failure(f"{self.where()}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def identifier(self):
        value = self.peek()
        if value is None or not (value[0] == "\\" or value[0].isalpha() or value[0] == "_"):
            raise Failure(f"{self.where()}: expected a name, found '{value}'")
        return self.take()

    def integer(self):
        value = self.peek()
        if value is None or not value.isdigit():
            raise Failure(f"{self.where()}: expected a number, found '{value}'")
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.integer()
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = self.integer()
        self.take("]")
        return msb, lsb

    # Returns the bit nets of a connection, most significant first.
    def expression(self, netlist):
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(netlist)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(netlist)
            self.take("}")
            return bits
        if value is not None and (value[0].isdigit() or value[0] == "'"):
            constant = self.take()
            width = int(constant.split("'")[0] or 1) if "'" in constant else 32
            bits = []
            for _ in range(width):
                netlist.constants += 1
                bits.append(f"{constant}#{netlist.constants}")
            return bits
        name = self.identifier()
        if self.peek() == "[":
            msb, lsb = self.range()
        elif name in netlist.vectors:
            msb, lsb = netlist.vectors[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def module(self):
        netlist = Netlist()
        self.take("module")
        netlist.name = self.identifier()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.identifier()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()
            if word is None:
                raise Failure(f"{self.where()}: module {netlist.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return netlist
            if word in ("input", "output", "inout", "wire"):
                self.declaration(netlist)
            elif word == "assign":
                self.assign(netlist)
            else:
                self.instance(netlist)

    def declaration(self, netlist):
        direction = self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if span is not None:
                netlist.vectors[name] = span
            if direction != "wire":
                netlist.ports.append((direction, name) + (span or (None, None)))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, netlist):
        self.take("assign")
        where = self.where()
        left = self.expression(netlist)
        self.take("=")
        right = self.expression(netlist)
        self.take(";")
        if len(left) != len(right):
            raise Failure(f"{where}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            target = netlist.canonical(target)
            source = netlist.canonical(source)
            if target != source:
                netlist.aliases[target] = source

    def instance(self, netlist):
        where = self.where()
        cell = self.identifier()
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(netlist)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in netlist.instances:
            raise Failure(f"{where}: instance {name} appears twice")
        netlist.instances[name] = (cell, pins)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(tokenize(text, path), path)
    netlist = parser.module()
    if parser.peek() is not None:
        raise Failure(f"{parser.where()}: second module, a flat netlist is expected")
    return netlist


# CELL MODELS
MODULE = re.compile(r"\bmodule\s+(\S+?)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", re.S)
PRIMITIVE = re.compile(r"\bprimitive\s+(\w+).*?\bendprimitive\b", re.S)
VARIANT = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")


def port_directions(header, body):
    directions = {}
    text = (header or "").strip("()").replace(",", ",\n") + "\n" + body
    for line in text.splitlines():
        match = re.match(r"\s*(input|output|inout)\b(.*)", line)
        if not match:
            continue
        rest = re.sub(r"\[[^\]]*\]", " ", match.group(2))
        rest = re.sub(r"\b(wire|reg|logic|signed)\b", " ", rest)
        for name in re.split(r"[,;)\s]+", rest):
            if re.fullmatch(r"[A-Za-z_]\w*", name):
                directions[name] = match.group(1)
    return directions


def read_models(paths):
    modules = {}
    primitives = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            name, header, body = match.groups()
            modules.setdefault(name, {"text": match.group(0), "body": body,
                                      "ports": port_directions(header, body)})
    return modules, primitives


def classify(model):
    ports = model["ports"]
    inputs = [name for name, direction in ports.items() if direction == "input"]
    outputs = [name for name, direction in ports.items() if direction == "output"]
    if "SI" in inputs and ("QN" in outputs or "Q" in outputs):
        return "scan"
    if len(inputs) == 1 and len(outputs) == 1:
        gates = re.findall(r"^\s*(\w+)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", model["body"], re.M)
        if len(gates) == 1 and gates[0][1:] == (outputs[0], inputs[0]):
            if gates[0][0] == "buf":
                return "buffer"
            if gates[0][0] == "not":
                return "inverter"
    if "CLK" in inputs and outputs == ["GCLK"]:
        return "clock_gate"
    return "other"


# Project models are taken by exact name. Every other cell comes from the RVT kit model of the same
# cell, renamed to the threshold-voltage variant the netlist uses.
def build_library(netlist, project_dir, kit_dir):
    project_paths = sorted(glob.glob(os.path.join(project_dir, "*.v")))
    kit_paths = [path for pattern in KIT_FILES for path in sorted(glob.glob(os.path.join(kit_dir, pattern)))]
    if not project_paths:
        raise Failure(f"no project models in {project_dir}")
    if len(kit_paths) < len(KIT_FILES):
        raise Failure(f"no kit cell models in {kit_dir}")
    project, _ = read_models(project_paths)
    kit, primitives = read_models(kit_paths)

    library = {}
    copies = []
    missing = []
    for cell in sorted({cell for cell, _ in netlist.instances.values()}):
        if cell in project:
            library[cell] = dict(project[cell])
            continue
        match = VARIANT.match(cell)
        source = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if source not in kit:
            missing.append(cell)
            continue
        model = dict(kit[source])
        text = re.sub(r"\bmodule\s+" + re.escape(source) + r"\b", f"module {cell}", model["text"], count=1)
        if re.search(r"\baltos_dff", model["body"]):
            text, count = re.subn(r"^(\s*)buf\s*\(\s*(QN?)\s*,", rf"\1buf #{CLOCK_TO_Q} (\2,", text, flags=re.M)
            if count != 1:
                raise Failure(f"{source}: no single flop output buffer to delay")
        library[cell] = model
        copies.append(text)

    if missing:
        raise Failure(f"no model for {len(missing)} cell types: {' '.join(missing[:8])}")
    for model in library.values():
        model["kind"] = classify(model)

    used = sorted(name for name in primitives if any(re.search(rf"\b{name}\b", text) for text in copies))
    lines = ["`timescale 1ns/10ps", ""]
    lines += [primitives[name] + "\n" for name in used]
    for text in copies:
        lines += ["`celldefine", text, "`endcelldefine", ""]
    return library, "\n".join(lines)


# CHAIN TRACE
class Graph:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in netlist.instances.items():
            ports = library[cell]["ports"]
            for pin, bits in pins.items():
                direction = ports.get(pin)
                if direction is None:
                    raise Failure(f"instance {name} uses pin {pin}, which {cell} does not have")
                for bit in bits:
                    net = netlist.canonical(bit)
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def kind(self, instance):
        return self.library[self.netlist.instances[instance][0]]["kind"]

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        return self.netlist.canonical(bits[0]) if len(bits) == 1 else None

    def pins_of(self, instance, direction):
        cell, pins = self.netlist.instances[instance]
        ports = self.library[cell]["ports"]
        return [pin for pin in pins if ports.get(pin) == direction]

    # Scan inputs and scan_out ports reached from a net through buffers and inverters.
    def scan_endpoints(self, net, out_ports):
        endpoints = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in out_ports:
                endpoints.append(("port", out_ports[net], parity))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind(instance)
                if kind == "scan" and pin == "SI":
                    endpoints.append(("flop", instance, parity))
                elif kind in ("buffer", "inverter"):
                    outputs = self.pins_of(instance, "output")
                    following = self.pin_net(instance, outputs[0]) if len(outputs) == 1 else None
                    if following is not None:
                        stack.append((following, parity ^ (kind == "inverter")))
        return endpoints

    # Clock port behind a flop, through buffers, inverters and clock gates.
    def clock_root(self, instance, in_ports):
        net = self.pin_net(instance, "CLK")
        for _ in range(256):
            if net is None or net not in self.driver and net not in in_ports:
                return None
            if net in in_ports:
                return in_ports[net]
            driver, _ = self.driver[net]
            kind = self.kind(driver)
            if kind in ("buffer", "inverter"):
                net = self.pin_net(driver, self.pins_of(driver, "input")[0])
            elif kind == "clock_gate":
                net = self.pin_net(driver, "CLK")
            else:
                return None
        return None


def trace_chains(netlist, library):
    graph = Graph(netlist, library)
    spans = {name: (msb, lsb) for _, name, msb, lsb in netlist.ports}
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in spans:
            raise Failure(f"netlist has no port {port}")
    msb, lsb = spans["scan_in"]
    if msb is None or lsb != 0 or spans["scan_out"] != (msb, lsb):
        raise Failure("scan_in and scan_out must be matching vectors from bit 0")
    count = msb + 1

    out_ports = {netlist.canonical(f"scan_out[{index}]"): index for index in range(count)}
    in_ports = {}
    for direction, name, msb, lsb in netlist.ports:
        if direction == "input":
            bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(lsb, msb + 1)]
            for bit in bits:
                in_ports[netlist.canonical(bit)] = bit

    owner = {}
    chains = []
    for index in range(count):
        net = netlist.canonical(f"scan_in[{index}]")
        flops = []
        parity = 0
        while True:
            endpoints = graph.scan_endpoints(net, out_ports)
            if not endpoints:
                where = flops[-1] if flops else f"scan_in[{index}]"
                raise Failure(f"chain {index} stops after {where} ({len(flops)} flops)")
            if len(endpoints) > 1:
                names = ", ".join(str(endpoint[1]) for endpoint in endpoints[:4])
                raise Failure(f"chain {index} forks after {len(flops)} flops into {names}")
            kind, target, step = endpoints[0]
            parity ^= step
            if kind == "port":
                if target != index:
                    raise Failure(f"chain {index} leaves at scan_out[{target}]")
                break
            if target in owner:
                raise Failure(f"chain {index} reaches {target}, already on chain {owner[target]}")
            owner[target] = index
            flops.append(target)
            output = "QN" if "QN" in library[netlist.instances[target][0]]["ports"] else "Q"
            parity ^= output == "QN"
            net = graph.pin_net(target, output)
            if net is None:
                raise Failure(f"chain {index} ends at unconnected {target}/{output}")

        roots = {graph.clock_root(flop, in_ports) for flop in flops}
        if len(roots) != 1 or None in roots:
            shown = " ".join(sorted(str(root) for root in roots))
            raise Failure(f"chain {index} clock not traced to one port ({shown or 'no flops'})")
        chains.append({"chain": index, "clock": roots.pop(), "length": len(flops),
                       "parity": parity, "flops": flops})

    loose = [name for name, (cell, _) in netlist.instances.items()
             if library[cell]["kind"] == "scan" and name not in owner]
    if loose:
        raise Failure(f"{len(loose)} scan flops on no chain, e.g. {loose[0]}")
    return chains


# CHAIN REPORT
# The flow writes each flop as a Tcl list word, braced where the name holds a '$' and with its
# brackets escaped.
def tcl_word(field):
    if field.startswith("{") and field.endswith("}"):
        field = field[1:-1]
    return re.sub(r"\\(.)", r"\1", field)


def read_report(path):
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 4 or not all(field.isdigit() for field in (fields[0], fields[2], fields[3])):
                raise Failure(f"{path}:{number}: unparsed line")
            chain = int(fields[0])
            if chain in entries:
                raise Failure(f"{path}:{number}: chain {chain} listed twice")
            entries[chain] = {"clock": fields[1], "length": int(fields[2]), "parity": int(fields[3]),
                              "flops": [tcl_word(field) for field in fields[4:]]}
    return entries


def compare_report(chains, report):
    problems = []
    if sorted(report) != [chain["chain"] for chain in chains]:
        problems.append(f"report lists chains {sorted(report)}, netlist has 0 to {len(chains) - 1}")
    for chain in chains:
        entry = report.get(chain["chain"])
        if entry is None:
            continue
        for key in ("clock", "length", "parity"):
            if entry[key] != chain[key]:
                problems.append(f"chain {chain['chain']} {key} {chain[key]} in netlist, {entry[key]} in report")
        # The netlist gives escaped identifiers with their leading backslash.
        traced = [name[1:] if name.startswith("\\") else name for name in chain["flops"]]
        if entry["flops"] != traced:
            pairs = zip(traced, entry["flops"])
            stage = next((stage for stage, (name, listed) in enumerate(pairs) if name != listed),
                         min(len(traced), len(entry["flops"])))
            problems.append(f"chain {chain['chain']} flop order differs from report at stage {stage}")
    return problems


# TESTBENCH FILES
def write_dut(netlist, path):
    driven = ["clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "scan_en", "scan_in", "scan_out"]
    names = [port[1] for port in netlist.ports]
    for name in driven:
        if name not in names:
            raise Failure(f"netlist has no port {name}")

    declarations = []
    connections = []
    for direction, name, msb, lsb in netlist.ports:
        if name in ("scan_in", "scan_out"):
            kind = "reg" if direction == "input" else "wire"
            declarations.append(f"{kind} [{msb}:{lsb}] {name};")
        if name in driven:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    with open(path, "w") as handle:
        handle.write("\n".join(declarations) + f"\n\n{netlist.name} dut (\n" + ",\n".join(connections) + "\n);\n")


def write_patterns(chains, path):
    cycles = max(chain["length"] for chain in chains) + FLUSH
    generator = random.Random(SEED)
    columns = []
    for _ in chains:
        bits = []
        value = generator.randint(0, 1)
        while len(bits) < cycles:
            bits += [value] * generator.randint(1, LONGEST_RUN)
            value ^= 1
        columns.append(bits[:cycles])
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(column[cycle]) for column in reversed(columns)) + "\n")
    return cycles


def write_chains(chains, path):
    with open(path, "w") as handle:
        handle.write("# chain clock length parity flops\n")
        for chain in chains:
            handle.write(f"{chain['chain']} {chain['clock']} {chain['length']} {chain['parity']} "
                         f"{' '.join(chain['flops'])}\n")


def prepare(arguments):
    out = arguments.out
    netlist = read_netlist(arguments.netlist)
    print(f"netlist {netlist.name}: {len(netlist.instances)} instances")

    library, cells = build_library(netlist, arguments.models, arguments.kit)
    with open(os.path.join(out, "cells.v"), "w") as handle:
        handle.write(cells)

    chains = trace_chains(netlist, library)
    write_chains(chains, os.path.join(out, "chains.txt"))
    print(f"traced {sum(chain['length'] for chain in chains)} scan flops on {len(chains)} chains")

    if arguments.report:
        problems = compare_report(chains, read_report(arguments.report))
        for problem in problems[1:]:
            print(problem)
        if problems:
            more = f" (and the {len(problems) - 1} differences above)" if len(problems) > 1 else ""
            raise Failure(problems[0] + more)
        print(f"chains match {arguments.report}")

    write_dut(netlist, os.path.join(out, "dut.vh"))
    cycles = write_patterns(chains, os.path.join(out, "patterns.txt"))
    print(f"{cycles} shift cycles")


# RESULT CHECK
def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 4 or not all(field.isdigit() for field in (fields[0], fields[2], fields[3])):
                raise Failure(f"{path}:{number}: unparsed line")
            chains.append({"chain": int(fields[0]), "clock": fields[1], "length": int(fields[2]),
                           "parity": int(fields[3])})
    return chains


# Rows are written most significant bit first, so they are reversed to index by chain.
def read_rows(path, width, allowed):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            row = line.strip().lower()
            if len(row) != width or set(row) - set(allowed):
                raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
            rows.append(row[::-1])
    return rows


def check(arguments):
    out = arguments.out
    chains = read_chains(os.path.join(out, "chains.txt"))
    width = len(chains)
    patterns = read_rows(os.path.join(out, "patterns.txt"), width, "01")
    samples = read_rows(os.path.join(out, "samples.txt"), width, "01xz")
    if len(samples) != len(patterns):
        raise Failure(f"{len(samples)} samples for {len(patterns)} shift cycles")

    # The sample taken before rising edge N shows the bit that entered before edge N - length.
    failures = []
    compared = 0
    print(f"{'chain':>5} {'clock':>9} {'length':>6} {'parity':>6} {'checked':>7} {'wrong':>5} {'unknown':>7}  first")
    for chain in chains:
        index, length, parity = chain["chain"], chain["length"], chain["parity"]
        wrong = 0
        unknown = 0
        first = None
        values = set()
        for cycle in range(length, len(samples)):
            expected = str(int(patterns[cycle - length][index]) ^ parity)
            seen = samples[cycle][index]
            values.add(expected)
            if seen == expected:
                continue
            if seen in "xz":
                unknown += 1
            else:
                wrong += 1
            if first is None:
                first = cycle
        checked = len(samples) - length
        compared += checked
        print(f"{index:>5} {chain['clock']:>9} {length:>6} {parity:>6} {checked:>7} {wrong:>5} {unknown:>7}  "
              f"{'-' if first is None else first}")
        if wrong or unknown:
            failures.append(f"chain {index} has {wrong} wrong and {unknown} unknown bits from cycle {first}")
        elif values != {"0", "1"} or checked < FLUSH:
            failures.append(f"chain {index} checked only {checked} bits")

    if failures:
        more = f" (and {len(failures) - 3} more chains)" if len(failures) > 3 else ""
        raise Failure("; ".join(failures[:3]) + more)
    lengths = [chain["length"] for chain in chains]
    print(f"SCAN PASS {width} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{compared} bits checked in {len(samples)} cycles")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("netlist")
    prepare_parser.add_argument("--report")
    prepare_parser.add_argument("--out", required=True)
    prepare_parser.add_argument("--models", required=True)
    prepare_parser.add_argument("--kit", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "prepare":
            prepare(arguments)
        else:
            check(arguments)
    except (Failure, OSError) as error:
        print(f"SCAN FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
