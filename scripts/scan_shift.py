#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a netlist
# ==============================================================================

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFH")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<literal>\d+'[bdhBDH][0-9a-fA-FxXzZ_]+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[(){}\[\],.;:=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))
        self.position = 0
        self.module = None
        self.ports = {}
        self.buses = {}
        self.alias = {}
        self.instances = {}
        self.parse()

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, offset = self.peek()
        if expected is not None and value != expected:
            self.fail(offset, f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def name(self):
        kind, value, offset = self.peek()
        if kind == "escaped":
            self.position += 1
            return value[1:]
        if kind == "ident":
            self.position += 1
            return value
        self.fail(offset, f"expected a name, found {value!r}")

    def number(self):
        kind, value, offset = self.peek()
        if kind != "number":
            self.fail(offset, f"expected a number, found {value!r}")
        self.position += 1
        return int(value)

    def parse(self):
        self.take("module")
        self.module = self.name()
        self.take("(")
        while self.peek()[1] != ")":
            self.name()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, offset = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind in ("ident", "escaped"):
                self.instance()
            else:
                self.fail(offset, f"unparsed statement at {value!r}")
        if self.position != len(self.tokens):
            self.fail(self.tokens[self.position][2], "text after endmodule")

    def declaration(self):
        direction = self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            step = 1 if high >= low else -1
            bits = list(range(high, low - step, -step))
        while True:
            name = self.name()
            if bits is not None:
                self.buses[name] = [f"{name}[{bit}]" for bit in bits]
            if direction != "wire":
                for net in self.buses.get(name, [name]):
                    self.ports[net] = direction
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self):
        kind, value, offset = self.peek()
        if value == "{":
            self.take("{")
            nets = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if kind == "literal":
            self.take()
            return [None]
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.number()
            self.take("]")
            return [f"{name}[{bit}]"]
        return self.buses.get(name, [name])

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail(self.tokens[self.position - 1][2], "assignment widths differ")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.alias[target] = source

    def instance(self):
        cell = self.name()
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}#{index}"] = net
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias:
            if net in seen:
                raise NetlistError(f"{self.path}: assignments loop at {net}")
            seen.add(net)
            net = self.alias[net]
        return net


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Buffers and inverters by their Liberty functions: {cell: (input, output, inverts)}
def repeaters(liberty_files):
    found = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([\w]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in liberty_files:
        cells = {}
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match.group(1), None
                    cells[cell] = {}
                    continue
                match = pin_pattern.match(line)
                if match and cell:
                    pin = match.group(1)
                    cells[cell].setdefault(pin, {})
                    continue
                if cell and pin:
                    match = direction_pattern.match(line)
                    if match:
                        cells[cell][pin].setdefault("direction", match.group(1))
                        continue
                    match = function_pattern.match(line)
                    if match:
                        cells[cell][pin].setdefault("function", match.group(1).replace(" ", ""))
        if not cells:
            raise NetlistError(f"{path}: no cells read")
        for cell, pins in cells.items():
            inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
            outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
            if len(inputs) != 1 or len(outputs) != 1:
                continue
            function = pins[outputs[0]].get("function", "")
            if function in (inputs[0], f"({inputs[0]})"):
                found[cell] = (inputs[0], outputs[0], False)
            elif function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
                found[cell] = (inputs[0], outputs[0], True)
    if not found:
        raise NetlistError("no buffer or inverter found in the Liberty files")
    return found


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def connectivity(netlist):
    connections = collections.defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is not None:
                connections[netlist.resolve(net)].append((name, pin))
    ports = {"input": {}, "output": {}}
    for port, direction in netlist.ports.items():
        ports.setdefault(direction, {})[netlist.resolve(port)] = port
    return connections, ports


# Scan inputs and the scan_out port reached from a net through buffers and
# inverters, each with the number of inversions on the way
def scan_targets(netlist, connections, ports, cells, net):
    targets = []
    queue = [(net, 0)]
    visited = set()
    while queue:
        current, inversions = queue.pop()
        if current in visited:
            continue
        visited.add(current)
        port = ports["output"].get(current, "")
        if port.startswith("scan_out["):
            targets.append(("port", port, inversions))
        for name, pin in connections[current]:
            cell = netlist.instances[name][0]
            if SCAN_FLOP.match(cell) and pin == "SI":
                targets.append(("flop", name, inversions))
            elif cell in cells and pin == cells[cell][0]:
                output = netlist.instances[name][1].get(cells[cell][1])
                if output is not None:
                    queue.append((netlist.resolve(output), inversions + cells[cell][2]))
    return targets


# Clock port behind a pin, through buffers, inverters and clock gates
def clock_port(netlist, connections, ports, cells, net):
    for depth in range(64):
        if net in ports["input"]:
            return ports["input"][net]
        sources = []
        for name, pin in connections[net]:
            cell = netlist.instances[name][0]
            if cell in cells and pin == cells[cell][1]:
                sources.append((name, cells[cell][0]))
            elif cell.startswith("ICG") and pin == "GCLK":
                sources.append((name, "CLK"))
        if len(sources) != 1:
            return "unknown"
        name, input_pin = sources[0]
        source = netlist.instances[name][1].get(input_pin)
        if source is None:
            return "unknown"
        net = netlist.resolve(source)
    return "unknown"


def trace_chains(netlist, cells):
    connections, ports = connectivity(netlist)
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    chains = []
    problems = []
    on_chains = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports:
            problems.append(f"chain {chain}: no port {port}")
            chains.append(None)
            continue
        net = netlist.resolve(port)
        flops = []
        inversions = 0
        clocks = collections.Counter()
        while True:
            targets = scan_targets(netlist, connections, ports, cells, net)
            if len(targets) != 1:
                problems.append(f"chain {chain}: {len(targets)} scan loads after {len(flops)} flops "
                                f"({', '.join(target[1] for target in targets[:4])})")
                break
            kind, target, steps = targets[0]
            inversions += steps
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    problems.append(f"chain {chain}: ends at {target}")
                break
            if target in on_chains:
                problems.append(f"chain {chain}: {target} is reached twice")
                break
            on_chains.add(target)
            flops.append(target)
            pins = netlist.instances[target][1]
            if pins.get("QN") is None or pins.get("CLK") is None:
                problems.append(f"chain {chain}: {target} has no QN or CLK connection")
                break
            clocks[clock_port(netlist, connections, ports, cells, netlist.resolve(pins["CLK"]))] += 1
            inversions += 1
            net = netlist.resolve(pins["QN"])
        chains.append({"flops": flops, "inverts": inversions % 2, "clocks": dict(clocks)})
    missing = scan_flops - on_chains
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[:4]}")
    return chains, problems, len(scan_flops)


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        raise NetlistError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "".join(tail))


def cell_models(liberty_files, out):
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty_files)
    script += f"write_verilog -noattr {out}/cells.v\n"
    with open(f"{out}/cells.ys", "w") as handle:
        handle.write(script)
    run(["yosys", "-q", "-s", f"{out}/cells.ys"], f"{out}/cells.log")


# Physical-only cells (taps) have no Liberty view and no connections
def physical_stubs(netlists, out, known):
    stubs = set()
    for netlist in netlists:
        for cell, pins in netlist.instances.values():
            if cell in known:
                continue
            if pins:
                raise NetlistError(f"no simulation model for {cell}")
            stubs.add(cell)
    with open(f"{out}/physical.v", "w") as handle:
        for cell in sorted(stubs):
            handle.write(f"module {cell};\nendmodule\n")
    return stubs


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
    return names


def write_header(chains, out):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(chain["inverts"]) for chain in chains)
    with open(f"{out}/chains.svh", "w") as handle:
        handle.write(f"localparam int CHAINS = {CHAINS};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
        handle.write(f"localparam int LONGEST = {max(len(chain['flops']) for chain in chains)};\n")


# ------------------------------------------------------------------------------
# Pair
# ------------------------------------------------------------------------------

COPIES        = ("u_dec0", "u_dec1")
POSITION_BITS = 12
CODE_BITS     = 16


# Length, first and last flop of each chain as the flow wrote them
def read_stitch(path):
    stitch = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].split() or lines[0].split()[0] != "chain":
        raise NetlistError(f"{path}: no chain table")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise NetlistError(f"{path}: unparsed line {line!r}")
        stitch[int(fields[0])] = (int(fields[1]), fields[-2].replace("\\", ""), fields[-1].replace("\\", ""))
    return stitch


# Copy pins, scan ports and inverter counts reached from a net of the top
def pair_loads(pair, block, connections, ports, cells, net):
    loads = []
    queue = [(net, 0)]
    visited = set()
    while queue:
        current, inversions = queue.pop()
        if current in visited:
            continue
        visited.add(current)
        port = ports["output"].get(current, "")
        if port.startswith("scan_out["):
            loads.append((port, inversions))
        for name, pin in connections[current]:
            cell = pair.instances[name][0]
            if cell == block.module and pin.split("#")[0] == "scan_in":
                bit = block.buses["scan_in"][int(pin.split("#")[1])] if "#" in pin else pin
                loads.append((f"{name}.{bit}", inversions))
            elif cell in cells and pin == cells[cell][0]:
                output = pair.instances[name][1].get(cells[cell][1])
                if output is not None:
                    queue.append((pair.resolve(output), inversions + cells[cell][2]))
    return loads


def copy_output(pair, block, copy, bit):
    pins = pair.instances[copy][1]
    if "scan_out#0" in pins:
        index = block.buses["scan_out"].index(f"scan_out[{bit}]")
        net = pins.get(f"scan_out#{index}")
    else:
        net = pins.get(f"scan_out[{bit}]")
    return None if net is None else pair.resolve(net)


# Each chain from the top's scan_in through the copies to a scan_out port, as
# joined in the top's netlist
def trace_joins(pair, block, cells):
    connections, ports = connectivity(pair)
    for copy in COPIES:
        if copy not in pair.instances or pair.instances[copy][0] != block.module:
            raise NetlistError(f"{pair.path}: no instance {copy} of {block.module}")
    joins = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in pair.ports:
            joins.append(([port, "no port"], 0))
            continue
        steps = [port]
        inversions = 0
        net = pair.resolve(port)
        for hop in range(len(COPIES) + 1):
            loads = pair_loads(pair, block, connections, ports, cells, net)
            if len(loads) != 1:
                steps.append(f"{len(loads)} loads")
                break
            target, count = loads[0]
            inversions += count
            match = re.match(r"(\w+)\.scan_in\[(\d+)\]$", target)
            if match is None:
                steps.append(target)
                break
            copy, bit = match.group(1), int(match.group(2))
            steps.append(f"{copy}[{bit}]")
            net = copy_output(pair, block, copy, bit)
            if net is None:
                steps.append("open")
                break
        joins.append((steps, inversions))
    return joins


def write_pair_header(lengths, inverts, out):
    with open(f"{out}/chains.svh", "w") as handle:
        handle.write(f"localparam int CHAINS = {CHAINS};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(invert) for invert in inverts)}}};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")
        handle.write(f"localparam int POSITION_BITS = {POSITION_BITS};\n")
        handle.write(f"localparam int CODE_BITS = {CODE_BITS};\n")


# A probe on the output of every scan flop, bound by cell type
def write_binds(block, out):
    masters = sorted({cell for cell, pins in block.instances.values() if SCAN_FLOP.match(cell)})
    with open(f"{out}/binds.sv", "w") as handle:
        for master in masters:
            handle.write(f"bind {master} scan_probe probe (.value(QN));\n")


# Position code of every probed flop: the loads after the first are the code's
# bits, most significant first, each taken against the first load of zeros
def read_probes(path, loads):
    probes = {}
    pattern = re.compile(r"PROBE \S*?\.dut\.(u_dec\d)\.(\S+)\.probe (\d+) ([0-9a-fA-F]+)$")
    with open(path) as handle:
        for line in handle:
            if not line.startswith("PROBE "):
                continue
            match = pattern.match(line.strip())
            if match is None:
                raise NetlistError(f"{path}: unparsed line {line.strip()!r}")
            copy, flop, samples, history = match.groups()
            if int(samples) != loads:
                probes[(copy, flop)] = f"{samples} loads"
                continue
            history = int(history, 16)
            reference = (history >> CODE_BITS) & 1
            code = (history & ((1 << CODE_BITS) - 1)) ^ (((1 << CODE_BITS) - 1) if reference else 0)
            probes[(copy, flop)] = code
    return probes


def describe(code):
    if isinstance(code, str):
        return code
    position = (code & ((1 << POSITION_BITS) - 1)) - 1
    if position < 0:
        return "no code (all loads equal)"
    return f"chain {code >> POSITION_BITS} position {position}"


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def simulate(arguments, out, netlists, top, bench, extra):
    cell_models(arguments.liberty, out)
    known = module_names([f"{out}/cells.v"] + arguments.models + [netlist.path for netlist in netlists])
    physical_stubs(netlists, out, known)
    sources = [f"{out}/cells.v", f"{out}/physical.v"] + [os.path.abspath(path) for path in arguments.models]
    sources += [os.path.abspath(netlist.path) for netlist in netlists] + [os.path.abspath(bench)] + extra
    # The DFG optimisation is off: on the pair's two gate-level copies it took
    # 20 of the 25 minutes of verilation and gains little on a shift
    run(["verilator", "--binary", "--timing", "-fno-dfg", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", top, "--x-initial", "unique", "--x-assign", "unique",
         "-j", arguments.threads, "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--Mdir", f"{out}/obj", f"-I{out}", "-o", "scan_shift"] + sources,
        f"{out}/build.log")
    run([f"{out}/obj/scan_shift", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
        f"{out}/run.log")


def block_check(arguments, out, report_path):
    netlist = Netlist(arguments.netlist)
    cells = repeaters(arguments.liberty)
    chains, problems, scan_flops = trace_chains(netlist, cells)
    lines = [f"netlist    {arguments.netlist} ({len(netlist.instances)} instances, {scan_flops} scan flops)",
             "Shift mode (scan_en and test_mode at 1) from a random state, with clk and axi_clk at 100 MHz",
             "and rising edges aligned. Each chain takes alternating bits, a walking one, a walking zero and",
             "hashed random bits. Flops and inversions are traced in the netlist; the walking bits measure",
             "each chain's length again in simulation. Cells are modelled from their Liberty functions.",
             ""]
    if problems:
        lines += [f"FAIL {problem}" for problem in problems]
        lines.append("SCAN SHIFT FAIL (chains not traced)")
        finish(report_path, lines)

    write_header(chains, out)
    simulate(arguments, out, [netlist], "scan_shift_tb", arguments.bench, [])

    results = {}
    verdict = None
    with open(f"{out}/run.log") as handle:
        for line in handle:
            match = re.match(r"CHAIN (\d+) length (\d+) invert (\d) walking_one (-?\d+) "
                             r"walking_zero (-?\d+) checked (\d+) mismatches (\d+)", line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            elif line.startswith("SCAN SHIFT "):
                verdict = line.strip()

    lines.append(f"{'chain':<6} {'clock':<10} {'flops':>6} {'inverts':>7} {'walking 1':>9} "
                 f"{'walking 0':>9} {'checked':>8} {'mismatch':>8}  result")
    failures = 0
    for index, chain in enumerate(chains):
        clocks = ",".join(sorted(chain["clocks"]))
        expected_clock = "axi_clk" if index == CHAINS - 1 else "clk"
        if index not in results:
            lines.append(f"{index:<6} no result in run.log")
            failures += 1
            continue
        length, inverts, walking_one, walking_zero, checked, mismatches = results[index]
        good = (length == len(chain["flops"]) and walking_one == length and walking_zero == length
                and mismatches == 0 and checked > 0 and clocks == expected_clock)
        failures += not good
        lines.append(f"{index:<6} {clocks:<10} {len(chain['flops']):>6} {inverts:>7} {walking_one:>9} "
                     f"{walking_zero:>9} {checked:>8} {mismatches:>8}  {'pass' if good else 'FAIL'}")
    if verdict != "SCAN SHIFT PASS":
        failures += 1
        lines.append(f"bench verdict: {verdict}")
    lines.append("SCAN SHIFT PASS" if failures == 0 else f"SCAN SHIFT FAIL ({failures})")
    finish(report_path, lines)


def pair_check(arguments, out, report_path):
    block = Netlist(arguments.netlist)
    pair = Netlist(arguments.pair)
    cells = repeaters(arguments.liberty)
    chains, problems, scan_flops = trace_chains(block, cells)
    stitch = read_stitch(arguments.stitch)
    lines = [f"block      {arguments.netlist} ({len(block.instances)} instances, {scan_flops} scan flops a copy)",
             f"pair       {arguments.pair} ({len(pair.instances)} instances)",
             f"stitching  {arguments.stitch}",
             "Shift mode (scan_en and test_mode at 1) from a random state, with clk and axi_clk at 100 MHz",
             "and rising edges aligned. Each chain of a copy is traced in the block's netlist and held to the",
             "length, first and last flop that the flow wrote; chain i of the pair is expected to run from",
             "scan_in[i] through chain i of u_dec0, the seam and chain i of u_dec1 to scan_out[i]. Every flop",
             f"is loaded with a {CODE_BITS}-bit code of its own (chain number, and position plus one) in {CODE_BITS} loads",
             "after a load of zeros, read back at its output after each load, and every load is shifted out",
             "to the ports. Cells are modelled from their Liberty functions.",
             ""]
    if problems:
        lines += [f"FAIL {problem}" for problem in problems]
        lines.append("SCAN SHIFT FAIL (chains of the block not traced)")
        finish(report_path, lines)

    # Stitching
    failures = 0
    lines.append("Chains of one copy against the flow's chain report")
    lines.append(f"{'chain':<6} {'clock':<8} {'flops':>6} {'report':>6} {'inverts':>7}  {'first and last flop':<64} result")
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        clocks = ",".join(sorted(chain["clocks"]))
        expected_clock = "axi_clk" if index == CHAINS - 1 else "clk"
        written = stitch.get(index)
        good = (written is not None and written == (len(flops), flops[0], flops[-1])
                and clocks == expected_clock)
        failures += not good
        lines.append(f"{index:<6} {clocks:<8} {len(flops):>6} {written[0] if written else '-':>6} "
                     f"{chain['inverts']:>7}  {flops[0] + ' ' + flops[-1]:<64} {'pass' if good else 'FAIL'}")
        if written is not None and written[1:] != (flops[0], flops[-1]):
            lines.append(f"       report: {written[1]} {written[2]}")
    extra = sorted(set(stitch) - set(range(CHAINS)))
    if extra:
        failures += 1
        lines.append(f"FAIL chains {extra} in the report but not in the netlist")
    lines.append("")

    joins = trace_joins(pair, block, cells)
    lines.append("Joins in the pair's netlist")
    lines.append(f"{'chain':<6} {'inverts':>7}  {'path':<52} result")
    lengths = []
    inverts = []
    for index, (steps, inversions) in enumerate(joins):
        expected = [f"scan_in[{index}]", f"u_dec0[{index}]", f"u_dec1[{index}]", f"scan_out[{index}]"]
        good = steps == expected
        failures += not good
        lines.append(f"{index:<6} {inversions:>7}  {' > '.join(steps):<52} {'pass' if good else 'FAIL'}")
        lengths.append(2 * len(chains[index]["flops"]))
        inverts.append((2 * chains[index]["inverts"] + inversions) % 2)
    lines.append("")

    # Expected position of every flop: chain i of u_dec0, then of u_dec1
    expected = {}
    for index, chain in enumerate(chains):
        for offset, copy in enumerate(COPIES):
            for position, flop in enumerate(chain["flops"]):
                expected[(copy, flop)] = (index << POSITION_BITS) | (offset * len(chain["flops"]) + position + 1)

    write_pair_header(lengths, inverts, out)
    write_binds(block, out)
    simulate(arguments, out, [block, pair], "scan_shift_pair_tb", arguments.bench, [f"{out}/binds.sv"])

    results = {}
    verdict = None
    with open(f"{out}/run.log") as handle:
        for line in handle:
            match = re.match(r"CHAIN (\d+) length (\d+) invert (\d) checked (\d+) mismatches (\d+)", line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            elif line.startswith("SCAN SHIFT "):
                verdict = line.strip()
    probes = read_probes(f"{out}/run.log", CODE_BITS + 1)

    # Order
    found = collections.Counter()
    misplaced = collections.defaultdict(list)
    for key, code in expected.items():
        chain = code >> POSITION_BITS
        seen = probes.get(key, "missing")
        if seen == code:
            found[chain] += 1
            continue
        text = "no probe" if seen == "missing" else describe(seen)
        misplaced[chain].append(f"{key[0]}.{key[1]} holds {text}, expected {describe(code)}")
    unknown = set(probes) - set(expected)
    if unknown:
        failures += 1
        lines.append(f"FAIL {len(unknown)} probed flops on no chain, first {sorted(unknown)[:4]}")

    lines.append("Shift through the pair")
    lines.append(f"{'chain':<6} {'flops':>6} {'in place':>8} {'inverts':>7} {'checked':>8} {'mismatch':>8}  result")
    for index in range(CHAINS):
        if index not in results:
            lines.append(f"{index:<6} no result in run.log")
            failures += 1
            continue
        length, invert, checked, mismatches = results[index]
        good = (length == lengths[index] and found[index] == lengths[index] and not misplaced[index]
                and mismatches == 0 and checked > 0)
        failures += not good
        lines.append(f"{index:<6} {length:>6} {found[index]:>8} {invert:>7} {checked:>8} {mismatches:>8}  "
                     f"{'pass' if good else 'FAIL'}")
    for index in range(CHAINS):
        for text in misplaced[index][:4]:
            lines.append(f"FAIL chain {index}: {text}")
        if len(misplaced[index]) > 4:
            lines.append(f"FAIL chain {index}: {len(misplaced[index]) - 4} more flops out of place")
    if verdict != "SCAN SHIFT PASS":
        failures += 1
        lines.append(f"bench verdict: {verdict}")
    lines.append("SCAN SHIFT PASS" if failures == 0 else f"SCAN SHIFT FAIL ({failures})")
    finish(report_path, lines)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pair")
    parser.add_argument("--stitch")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--seed", default="1")
    arguments = parser.parse_args()
    if bool(arguments.pair) != bool(arguments.stitch):
        parser.error("--pair and --stitch go together")

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    report_path = f"{out}/report.txt"
    if os.path.exists(report_path):
        os.remove(report_path)

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise NetlistError(f"{tool} is not installed")
    inputs = [arguments.netlist, arguments.bench] + arguments.liberty + arguments.models
    inputs += [path for path in (arguments.pair, arguments.stitch) if path]
    for path in inputs:
        if not os.path.isfile(path):
            raise NetlistError(f"{path} does not exist")

    if arguments.pair:
        pair_check(arguments, out, report_path)
    else:
        block_check(arguments, out, report_path)


def finish(report_path, lines):
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if lines[-1] == "SCAN SHIFT PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"scan_shift.py: {error}", file=sys.stderr)
        sys.exit(2)
