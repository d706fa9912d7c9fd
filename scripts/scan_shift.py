#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = {"rrt_slice": "slice", "rrt_nack": "nack"}
EXTRA_OBSERVED = 64
SHIFT_PERIOD_NS = 10


class CheckError(Exception):
    pass


# NETLIST READER
# Reads the structural Verilog that OpenROAD writes: one module per level,
# cell instances with named pins, escaped names, concatenations on bus pins
# and an occasional assign.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.declarations = []  # (direction, name, (msb, lsb) or None)
        self.instances = []  # (cell, name, {pin: [nets]})
        self.aliases = []


def read_expression(stream):
    """One connection: a net, a bit of a bus, a constant or a concatenation."""
    token = next(stream)
    if token == "{":
        nets = []
        while True:
            nets.extend(read_expression(stream))
            token = next(stream)
            if token == "}":
                return nets
            if token != ",":
                raise CheckError(f"unexpected '{token}' in a concatenation")
    if token == ")":
        return None
    name = token
    peek = next(stream)
    if peek == "[":
        index = next(stream)
        if next(stream) != "]":
            raise CheckError(f"part select on {name} is not supported")
        name = f"{name}[{index}]"
        peek = next(stream)
    stream.pending = peek
    return [name]


class Stream:
    def __init__(self, iterator):
        self.iterator = iterator
        self.pending = None

    def __iter__(self):
        return self

    def __next__(self):
        if self.pending is not None:
            token, self.pending = self.pending, None
            return token
        return next(self.iterator)


def expand_declaration(stream, names, declarations=None, direction=None):
    width = None
    token = next(stream)
    if token == "[":
        msb = int(next(stream))
        next(stream)
        lsb = int(next(stream))
        next(stream)
        width = (msb, lsb)
        token = next(stream)
    while True:
        if width:
            step = -1 if width[0] >= width[1] else 1
            names.extend(f"{token}[{bit}]" for bit in range(width[0], width[1] + step, step))
        else:
            names.append(token)
        if declarations is not None:
            declarations.append((direction, token, width))
        token = next(stream)
        if token == ";":
            return
        if token != ",":
            raise CheckError(f"unexpected '{token}' in a declaration")
        token = next(stream)


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        stream = Stream(tokens_of(handle.read()))
    modules = {}
    for token in stream:
        if token != "module":
            continue
        module = Module(next(stream))
        depth = 0
        for token in stream:
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token == ";" and depth == 0:
                break
        for token in stream:
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                expand_declaration(stream, module.inputs if token == "input" else module.outputs,
                                   module.declarations, token)
            elif token == "wire":
                expand_declaration(stream, [])
            elif token == "assign":
                left = read_expression(stream)
                if next(stream) != "=":
                    raise CheckError("assign without '='")
                right = read_expression(stream)
                if next(stream) != ";":
                    raise CheckError("assign without ';'")
                module.aliases.extend(zip(left, right))
            else:
                cell, name = token, next(stream)
                if next(stream) != "(":
                    raise CheckError(f"instance {name} of {cell} has no pin list")
                pins = {}
                while True:
                    token = next(stream)
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    if token != ".":
                        raise CheckError(f"instance {name} uses connections by order")
                    pin = next(stream)
                    if next(stream) != "(":
                        raise CheckError(f"pin {pin} of {name} has no connection")
                    nets = read_expression(stream)
                    if nets is not None and next(stream) != ")":
                        raise CheckError(f"pin {pin} of {name} is not closed")
                    pins[pin] = nets or []
                if next(stream) != ";":
                    raise CheckError(f"instance {name} is not closed")
                module.instances.append((cell, name, pins))
        modules[module.name] = module
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


# CHAIN TRACING
def is_buffer(cell):
    return re.match(r"(BUF|HB)\w*_ASAP7_75t_\w+$", cell) is not None


def is_inverter(cell):
    return re.match(r"INV\w*_ASAP7_75t_\w+$", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def bus_bits(pin, nets):
    if len(nets) == 1 and "[" not in pin:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - k}]", net) for k, net in enumerate(nets)]


class Level:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.parent = {}
        self.loads = {}
        self.drivers = {}
        for left, right in module.aliases:
            self.union(left, right)
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                for bit, net in bus_bits(pin, nets):
                    net = self.find(net)
                    if self.is_output(cell, bit):
                        self.drivers.setdefault(net, []).append((cell, name, bit))
                    else:
                        self.loads.setdefault(net, []).append((cell, name, bit))
        self.instance_pins = {name: (cell, pins) for cell, name, pins in module.instances}
        self.port_outputs = {self.find(port): port for port in module.outputs}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def is_output(self, cell, pin):
        if cell in self.partitions:
            return pin.startswith("scan_out[") or pin in self.partitions[cell].module_outputs
        return pin in ("Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN") or pin.startswith("rd_out")

    def net_on(self, instance, pin):
        cell, pins = self.instance_pins[instance]
        for bit, net in sum((bus_bits(p, n) for p, n in pins.items()), []):
            if bit == pin:
                return self.find(net)
        raise CheckError(f"{instance} has no connection on {pin}")

    def next_stage(self, net, where):
        """Follow buffers and inverters from a net to the next scan stage."""
        found = []
        frontier = [(self.find(net), 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.port_outputs.get(net, "").startswith("scan_out["):
                found.append(("port", self.port_outputs[net], inversions))
            for cell, name, pin in self.loads.get(net, []):
                if is_buffer(cell) and pin == "A":
                    frontier.append((self.net_on(name, "Y"), inversions))
                elif is_inverter(cell) and pin == "A":
                    frontier.append((self.net_on(name, "Y"), inversions + 1))
                elif is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif cell in self.partitions and pin.startswith("scan_in["):
                    found.append(("partition", (name, cell, pin), inversions))
        if len(found) != 1:
            targets = ", ".join(str(target[1]) for target in found) or "nothing"
            raise CheckError(f"{where} reaches {targets}")
        return found[0]

    def trace(self, bit):
        """Stages and inversions from scan_in[bit] to scan_out[bit]."""
        start = f"scan_in[{bit}]"
        if start not in self.module.inputs:
            raise CheckError(f"{self.module.name} has no port {start}")
        stages = []
        inversions = 0
        net = start
        where = start
        own = []
        entered = set()
        while True:
            kind, target, inverted = self.next_stage(net, f"chain {bit} after {where}")
            inversions += inverted
            if kind == "port":
                if target != f"scan_out[{bit}]":
                    raise CheckError(f"chain {bit} ends at {target}")
                return stages, own, inversions
            if kind == "flop":
                if target in own:
                    raise CheckError(f"chain {bit} loops at {target}")
                stages.append(target)
                own.append(target)
                inversions += 1
                net = self.net_on(target, "QN")
                where = target
            else:
                instance, cell, pin = target
                if (instance, pin) in entered:
                    raise CheckError(f"chain {bit} loops at {instance}/{pin}")
                entered.add((instance, pin))
                inner = self.partitions[cell].chains[int(pin[8:-1])]
                if inner["end"] != pin.replace("scan_in", "scan_out"):
                    raise CheckError(f"chain {pin} of {cell} does not end on the same bit")
                stages.extend(f"{instance}/{name}" for name in inner["stages"])
                inversions += inner["inversions"]
                net = self.net_on(instance, inner["end"])
                where = f"{instance}/{inner['end']}"


class Traced:
    def __init__(self, module_outputs):
        self.module_outputs = module_outputs
        self.chains = {}


def scan_bits(module):
    bits = []
    for port in module.inputs:
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if match:
            bits.append(int(match.group(1)))
    if not bits:
        raise CheckError(f"{module.name} has no scan_in port")
    return sorted(bits)


def trace_level(module, partitions):
    level = Level(module, partitions)
    traced = Traced(set(module.outputs))
    own_flops = set()
    for bit in scan_bits(module):
        stages, own, inversions = level.trace(bit)
        if not stages:
            raise CheckError(f"chain {bit} of {module.name} has no flops")
        traced.chains[bit] = {"stages": stages, "own": own, "inversions": inversions,
                              "end": f"scan_out[{bit}]"}
        overlap = own_flops.intersection(own)
        if overlap:
            raise CheckError(f"chain {bit} shares {sorted(overlap)[0]} with another chain")
        own_flops.update(own)
    flops = {name for cell, name, pins in module.instances if is_scan_flop(cell)}
    missing = flops - own_flops
    if missing:
        raise CheckError(f"{len(missing)} scan flops of {module.name} are in no chain, e.g. {sorted(missing)[0]}")
    plain = [name for cell, name, pins in module.instances if re.match(r"DFF|DHL|DLL", cell)]
    if plain:
        raise CheckError(f"{len(plain)} flops or latches of {module.name} have no scan, e.g. {plain[0]}")
    return traced


# FLOW REPORT
def read_chain_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain report {path}")
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["chain", "clock", "length"]:
            raise CheckError(f"{path} does not start with the chain table header")
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6 or not fields[0].isdigit() or not fields[2].isdigit():
                raise CheckError(f"unreadable line in {path}: {line.rstrip()}")
            chains[int(fields[0])] = {"length": int(fields[2]), "first": fields[4].replace("\\", ""),
                                      "last": fields[5].replace("\\", "")}
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def compare_with_report(level_name, traced, report):
    problems = []
    for bit, chain in sorted(traced.chains.items()):
        own = chain["own"]
        if not own and bit not in report:
            continue
        if bit not in report:
            problems.append(f"{level_name} chain {bit}: traced {len(own)} flops, not in the report")
            continue
        entry = report[bit]
        if entry["length"] != len(own):
            problems.append(f"{level_name} chain {bit}: traced {len(own)} flops, report {entry['length']}")
        elif own[0] != entry["first"] or own[-1] != entry["last"]:
            problems.append(f"{level_name} chain {bit}: ends {own[0]} .. {own[-1]} differ from the report")
    for bit in sorted(set(report) - set(traced.chains)):
        problems.append(f"{level_name} chain {bit}: in the report, no such port")
    return problems


# SIMULATION
def cell_models(work):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            libs += glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz")
        libs += glob.glob(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_SS_nldm_*.lib")
    if len(libs) != 15:
        raise CheckError(f"expected 15 Liberty files in {lib_dir}, found {len(libs)}")
    commands = []
    for lib in sorted(libs):
        if lib.endswith(".gz"):
            plain = os.path.join(work, os.path.basename(lib)[:-3])
            with gzip.open(lib, "rb") as source, open(plain, "wb") as target:
                shutil.copyfileobj(source, target)
            lib = plain
        commands.append(f"read_liberty -ignore_miss_func {lib}")
    models = os.path.join(work, "cells.v")
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], "yosys", work, 300)
    return models


def run(command, name, work, seconds):
    log = os.path.join(work, f"{name}.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds, cwd=work)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} ran past {seconds} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise CheckError(f"{name} failed, see {log}:\n" + "\n".join(tail))
    return log


def partition_wrapper(module, path):
    """A module with bus ports around a partition netlist whose ports are bits."""
    inner = module.name + "_netlist"
    with open(path) as handle:
        text = handle.read()
    text = re.sub(rf"\bmodule\s+{module.name}\b", f"module {inner}", text, count=1)

    def group(ports):
        buses = {}
        for port in ports:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
            name, index = (match.group(1), int(match.group(2))) if match else (port, None)
            buses.setdefault(name, []).append(index)
        return buses

    declarations = []
    connections = []
    for direction, ports in (("input", module.inputs), ("output", module.outputs)):
        for name, indices in group(ports).items():
            if indices == [None]:
                declarations.append(f"{direction} {name}")
                connections.append(f".{name}({name})")
            else:
                declarations.append(f"{direction} [{max(indices)}:0] {name}")
                connections.extend(f".\\{name}[{index}] ({name}[{index}])" for index in indices)
    wrapper = [f"module {module.name} (" + ", ".join(d.split()[-1] for d in declarations) + ");"]
    wrapper += [f"  {d};" for d in declarations]
    wrapper.append(f"  {inner} netlist (" + ",\n    ".join(connections) + ");")
    wrapper.append("endmodule")
    return text + "\n" + "\n".join(wrapper) + "\n"


def write_bench(work, top, bits, cycles):
    connections = []
    for direction, name, width in top.declarations:
        size = abs(width[0] - width[1]) + 1 if width else 1
        if name in ("scan_in", "scan_out") and width:
            connections.append(f".{name}({name}[{width[0]}:{width[1]}])")
        elif re.fullmatch(r"scan_(in|out)\[\d+\]", name):
            connections.append(f".{escape(name)}({name})")
        elif direction == "output":
            continue
        elif name in ("clk_core", "clk_fabric"):
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "test_mode") or name.startswith("rst_"):
            connections.append(f".{escape(name)}({size}'b1)")
        else:
            connections.append(f".{escape(name)}({size}'b0)")
    width = max(bits) + 1
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in = 0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer edge_count;

  {top.name} dut (
    {(',' + chr(10) + '    ').join(connections)});

  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;

  initial begin
    $readmemb("stimulus.txt", stimulus);
    for (edge_count = 0; edge_count < {cycles}; edge_count = edge_count + 1) begin
      scan_in = stimulus[edge_count];
      @(posedge clock);
      #1;
      $display("EDGE %0d %b", edge_count + 1, scan_out);
      @(negedge clock);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""
    with open(os.path.join(work, "scan_shift_tb.v"), "w") as handle:
        handle.write(bench)


def escape(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def simulate(work, sources, top, chains, seed, timeout):
    bits = sorted(chains)
    width = max(bits) + 1
    cycles = max(len(chain["stages"]) for chain in chains.values()) + EXTRA_OBSERVED
    generator = random.Random(seed)
    stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        for row in stimulus:
            handle.write("".join(str(row[bit]) for bit in reversed(range(width))) + "\n")
    write_bench(work, top, bits, cycles)

    run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "scan_shift_tb.v"] + sources,
        "iverilog", work, 600)
    log = run(["vvp", "-n", "scan_shift.vvp"], "vvp", work, timeout)

    # Chain length L puts the bit shifted in at edge e out after edge e + L,
    # inverted once per stage and per inverter on the path. Before edge L the
    # output is still the power-up X of the last flop.
    observed = {}
    done = False
    with open(log) as handle:
        for line in handle:
            match = re.fullmatch(r"EDGE (\d+) ([01xzXZ]+)\s*", line)
            if match:
                observed[int(match.group(1))] = match.group(2).lower()[::-1]
            elif line.strip() == "SHIFT DONE":
                done = True
    if not done or len(observed) != cycles:
        raise CheckError(f"the simulation printed {len(observed)} of {cycles} edges, see {log}")
    results = {}
    for bit in bits:
        length = len(chains[bit]["stages"])
        parity = chains[bit]["inversions"] % 2
        errors = []
        for edge in range(1, cycles + 1):
            value = observed[edge][bit]
            expected = "x" if edge < length else str(stimulus[edge - length][bit] ^ parity)
            if value != expected:
                errors.append(edge)
        results[bit] = errors
    return results, cycles


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist.")
    parser.add_argument("level", choices=["slice", "nack", "top"])
    parser.add_argument("--netlist", help="netlist of the level (default build/rrt_LEVEL/final.v)")
    parser.add_argument("--report", help="chain report of the level (default build/rrt_LEVEL/reports/scan_chains.txt)")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=NETLIST[,REPORT]",
                        help="netlist of a partition for the top")
    parser.add_argument("--work", help="scratch folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    design = f"rrt_{args.level}"
    netlist = args.netlist or os.path.join(ROOT, "build", design, "final.v")
    report = args.report or os.path.join(ROOT, "build", design, "reports", "scan_chains.txt")
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "scan_shift", args.level))
    os.makedirs(work, exist_ok=True)
    for stale in glob.glob(os.path.join(work, "*")):
        if os.path.isfile(stale):
            os.remove(stale)

    problems = []
    partitions = {}
    sources = [os.path.join(work, "cells.v")]
    sources += [os.path.join(ROOT, "tb", "macros", name) for name in sorted(os.listdir(os.path.join(ROOT, "tb", "macros")))]

    # PARTITIONS
    if args.level == "top":
        given = dict(entry.split("=", 1) for entry in args.partition)
        for name, short in PARTITIONS.items():
            paths = given.get(name, "").split(",") if name in given else []
            part_netlist = paths[0] if paths else os.path.join(ROOT, "build", name, "final.v")
            part_report = paths[1] if len(paths) > 1 else os.path.join(ROOT, "build", name, "reports", "scan_chains.txt")
            module = read_netlist(part_netlist).get(name)
            if module is None:
                raise CheckError(f"{part_netlist} has no module {name}")
            traced = trace_level(module, {})
            problems += compare_with_report(name, traced, read_chain_report(part_report))
            partitions[name] = traced
            if any(width is None and "[" in port for _, port, width in module.declarations):
                wrapped = os.path.join(work, f"{name}_wrapped.v")
                with open(wrapped, "w") as handle:
                    handle.write(partition_wrapper(module, part_netlist))
                sources.append(wrapped)
            else:
                sources.append(os.path.abspath(part_netlist))

    # TRACE
    modules = read_netlist(netlist)
    if design not in modules:
        raise CheckError(f"{netlist} has no module {design}")
    top = modules[design]
    traced = trace_level(top, partitions)
    problems += compare_with_report(design, traced, read_chain_report(report))

    # SHIFT
    cell_models(work)
    sources.append(os.path.abspath(netlist))
    results, cycles = simulate(work, sources, top, traced.chains, args.seed, args.timeout)
    print(f"{design}: {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, scan_en = 1"
          + (", test_mode = 1" if "test_mode" in top.inputs else ""))
    print(f"{'chain':>5} {'length':>7} {'own':>6} {'inverting':>9}  result")
    for bit, chain in sorted(traced.chains.items()):
        errors = results[bit]
        verdict = "PASS" if not errors else f"FAIL, {len(errors)} edges wrong from edge {errors[0]}"
        print(f"{bit:>5} {len(chain['stages']):>7} {len(chain['own']):>6} {'yes' if chain['inversions'] % 2 else 'no':>9}  {verdict}")
        if errors:
            problems.append(f"{design} chain {bit}: shifted data wrong at {len(errors)} edges")
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"scan_shift {args.level}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        message = "netlist ends early" if isinstance(error, StopIteration) else f"{type(error).__name__}: {error}"
        print(f"FAIL: {message}")
        print("scan_shift: FAIL")
        sys.exit(1)
