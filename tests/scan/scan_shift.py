#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
WINDOW = 64                # pattern bits that must match after the chain's delay
MARGIN = 320               # cycles shifted past the longest chain expected
DEFAULT_LONGEST = 1024     # when neither a report nor the structure gives a length
CLOCKS = ("clk", "ring_clk")
HELD_HIGH = ("rst_n", "ring_rst_n", "scan_en", "scan_mode")

# A second run moves ring_clk this much ahead of clk, far more than the two
# trees' insertion differs, so a missing or wrong lockup latch loses a bit.
RING_LEAD = 5.0


class Failure(Exception):
    pass


# VERILOG NETLISTS
# Structural netlists as the flow writes them: port and wire declarations,
# assigns and instances with named connections.
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                   r"|([A-Za-z_$][A-Za-z0-9_$]*)|(\S)", re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, number, word, mark = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:], match.start(), match.end()))
        elif number:
            tokens.append(("number", number, match.start(), match.end()))
        elif word:
            tokens.append(("name", word, match.start(), match.end()))
        elif mark:
            tokens.append(("mark", mark, match.start(), match.end()))
    return tokens


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []        # (name, direction, msb, lsb)
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.drivers = None

    def port(self, name):
        for port in self.ports:
            if port[0] == name:
                return port
        return None

    def port_bits(self, name):
        _, _, msb, lsb = self.port(name)
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}         # pin -> bits, most significant first
        self.spans = {}        # pin -> text span of the connection


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise Failure(f"{self.path}: unexpected end of file")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise Failure(f"{self.path}: expected '{expected}' at offset {token[2]}, found '{token[1]}'")
        self.index += 1
        return token

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if token[0] == "number":
            self.take()
            width = re.match(r"\d*", token[1]).group(0)
            return [f"'{token[1]}"] * (int(width) if width and "'" in token[1] else 1)
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        if name in module.widths and module.widths[name][0] is not None:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def modules(self):
        found = []
        while self.index < len(self.tokens):
            token = self.take()
            if token[1] != "module":
                raise Failure(f"{self.path}: expected a module at offset {token[2]}, found '{token[1]}'")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take()[1], self.path)
        self.take("(")
        while self.peek()[1] != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            word = token[1]
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                msb, lsb = self.range()
                while True:
                    name = self.take()[1]
                    module.widths[name] = (msb, lsb)
                    if word != "wire":
                        module.ports.append((name, word, msb, lsb))
                    if self.take()[1] == ";":
                        break
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise Failure(f"{self.path}: assign of unequal widths at offset {token[2]}")
                module.assigns.extend(zip(target, source))
            elif token[0] == "name":
                if self.peek()[1] == "#":
                    raise Failure(f"{self.path}: parameters on instance at offset {token[2]}")
                instance = Instance(word, self.take()[1], token[2])
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    start = self.peek()[2]
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    instance.spans[pin] = (start, self.tokens[self.index - 1][3] if bits else start)
                    self.take(")")
                    instance.pins[pin] = bits
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                instance.end = self.take(";")[3]
                module.instances.append(instance)
            else:
                raise Failure(f"{self.path}: unparsed '{word}' at offset {token[2]}")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return text, Parser(text, path).modules()


# CELL MODELS
# Only the pin directions are needed, to find each net's driver.
def read_directions(paths):
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]*);")
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for entry in declaration.finditer(match.group(2)):
                for name in entry.group(2).split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        pins[name] = entry.group(1)
            directions[match.group(1)] = pins
    return directions


def build_design(netlists, models):
    texts = {}
    modules = {}
    for path in netlists:
        if not os.path.isfile(path):
            raise Failure(f"missing netlist {path}")
        text, found = read_netlist(path)
        texts[path] = text
        for module in found:
            if module.name in modules:
                raise Failure(f"module {module.name} in both {modules[module.name].path} and {path}")
            modules[module.name] = module
    for path in models:
        if not os.path.isfile(path):
            raise Failure(f"missing cell model {path}")
    cells = read_directions(models)

    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure(f"expected one top module, found {', '.join(sorted(tops)) or 'none'}")
    missing = sorted(cell for cell in used if cell not in modules and cell not in cells)
    if missing:
        raise Failure(f"no model for {', '.join(missing[:5])}")
    for module in modules.values():
        drivers = {}
        for target, source in module.assigns:
            drivers[target] = ("assign", source)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if instance.cell in modules:
                    block = modules[instance.cell]
                    if block.port(pin) is None:
                        raise Failure(f"{module.name}: {instance.name} has no port {pin}")
                    if block.port(pin)[1] != "output":
                        continue
                    names = block.port_bits(pin)
                    if len(names) != len(bits):
                        raise Failure(f"{module.name}: {instance.name} connects {len(bits)} bits to {pin}")
                else:
                    if cells[instance.cell].get(pin) != "output":
                        continue
                    names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                for bit, name in zip(bits, names):
                    drivers[bit] = ("instance", instance, name)
        module.drivers = drivers
    return texts, modules, modules[tops[0]]


# CHAIN STRUCTURE
# Each chain is walked back from its scan_out port: through buffers and delay
# cells, from a scan flop's Q to its SCD, from a latch's Q to its D, and
# across block ports.
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []        # scan_out end first: (hierarchical name, instance)
        self.latches = []      # (hierarchical name, instance, flops between it and scan_out)
        self.inverted = False
        self.start = None
        self.stop = None

    def latch_positions(self):
        return [len(self.flops) - after for _, _, after in self.latches]


def trace_chain(top, modules, index):
    chain = Chain(index)
    module = top
    net = f"scan_out[{index}]" if top.port("scan_out")[2] is not None else "scan_out"
    stack = []
    for _ in range(10000000):
        prefix = "".join(f"{instance.name}/" for _, instance in stack)
        if net.startswith("'"):
            chain.stop = f"constant {net[1:]}"
            return chain
        port = re.sub(r"\[\d+\]$", "", net)
        if module.port(port) is not None and module.port(port)[1] == "input":
            if not stack:
                if port == "scan_in":
                    chain.start = int(re.sub(r"\D", "", net) or 0)
                else:
                    chain.stop = f"port {net}"
                return chain
            parent, instance = stack.pop()
            if not instance.pins.get(port):
                chain.stop = f"open port {net} of {prefix.rstrip('/')}"
                return chain
            net = instance.pins[port][module.port_bits(port).index(net)]
            module = parent
            continue
        driver = module.drivers.get(net)
        if driver is None:
            chain.stop = f"undriven net {prefix}{net}"
            return chain
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver[1], driver[2]
        if instance.cell in modules:
            stack.append((module, instance))
            module = modules[instance.cell]
            net = pin
            continue
        pins = set(instance.pins)
        name = prefix + instance.name
        if {"SCD", "SCE", "CLK"} <= pins and pin == "Q":
            chain.flops.append((name, instance))
            source = "SCD"
        elif "D" in pins and pins & {"GATE", "GATE_N"} and pin == "Q":
            chain.latches.append((name, instance, len(chain.flops)))
            source = "D"
        elif pins == {"A", "X"}:
            source = "A"
        elif pins == {"A", "Y"}:
            chain.inverted = not chain.inverted
            source = "A"
        else:
            chain.stop = f"{instance.cell} {name}"
            return chain
        if not instance.pins[source]:
            chain.stop = f"open {source} of {name}"
            return chain
        net = instance.pins[source][0]
    raise Failure(f"chain {index}: loop in the scan path")


# CHAIN REPORTS
# Lines as the stitch writes them, for example
#   chain 3: 613 flops (ring_clk 105, lockup latch, clk 508), scan_in[3] ... scan_out[3]
# An entry FILE:FIRST counts the file's chain 0 as the design's chain FIRST.
def read_reports(entries):
    expected = {}
    for entry in entries:
        path, first = entry, 0
        if re.search(r":\d+$", entry):
            path, first = entry.rsplit(":", 1)
            first = int(first)
        if not os.path.isfile(path):
            raise Failure(f"missing chain report {path}")
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line:
                    continue
                match = re.match(r"chain (\d+): (\d+) flops \(([^)]*)\)", line)
                if not match:
                    raise Failure(f"unparsed line in {path}: {line[:80]}")
                count = int(match.group(2))
                latches = []
                flops = 0
                for segment in match.group(3).split(", "):
                    if segment == "lockup latch":
                        latches.append(flops)
                        continue
                    part = re.fullmatch(r"\w+ (\d+)", segment)
                    if not part:
                        raise Failure(f"unparsed segment '{segment}' in {path}")
                    flops += int(part.group(1))
                if flops != count:
                    raise Failure(f"segments of chain {match.group(1)} in {path} add to {flops}, not {count}")
                chain = first + int(match.group(1))
                if chain in expected:
                    raise Failure(f"chain {chain} given twice in the reports")
                expected[chain] = (count, latches, match.group(3))
    return expected


# SIMULATION
# Icarus sees the clock tree's buffers as zero-delay steps, so a flop deep in
# the tree can take its neighbour's new value in the same edge. The build copy
# of the kit's cell models gives every flop and latch output 0.1 ns.
def delayed_stdcell(source, target):
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.1) (\1, \2);", text)
    if count == 0:
        raise Failure(f"no flop output found to delay in {source}")
    with open(target, "w") as handle:
        handle.write(text)


def write_instance(top, path):
    names = [port[0] for port in top.ports]
    for needed in ("clk", "scan_en", "scan_mode", "scan_in", "scan_out"):
        if needed not in names:
            raise Failure(f"{top.name} has no port {needed}")
    lines = []
    for name, direction, msb, lsb in top.ports:
        width = 1 if msb is None else abs(msb - lsb) + 1
        if name in CLOCKS or name in ("scan_in", "scan_out"):
            value = name
        elif name in HELD_HIGH:
            value = "1'b1"
        elif direction == "input":
            value = f"{width}'b0"
        else:
            value = ""
        lines.append(f"    .{name}({value})")
    with open(path, "w") as handle:
        handle.write(f"  {top.name} dut (\n" + ",\n".join(lines) + "\n  );\n")


def run(command, log, timeout, what):
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{what} timed out after {timeout} s (see {log})")
    except OSError as error:
        raise Failure(f"{what} could not start: {error}")
    if result.returncode != 0:
        raise Failure(f"{what} exited with {result.returncode} (see {log})")
    return time.time() - start


def simulate(args, top, chains, longest, models):
    cycles = longest + MARGIN
    instance = os.path.join(args.out, "scan_shift_dut.svh")
    write_instance(top, instance)
    stdcell = os.path.join(args.out, "sg13g2_stdcell_delayed.v")
    delayed_stdcell(args.stdcell, stdcell)
    image = os.path.join(args.out, "scan_shift.vvp")
    parameters = [f"-Pscan_shift_tb.{name}={value}" for name, value in
                  (("CHAINS", chains), ("CYCLES", cycles), ("FLUSH", longest), ("WINDOW", WINDOW))]
    compile_log = os.path.join(args.out, "compile.log")
    compile_seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-I", args.out,
                           "-o", image] + parameters + [BENCH] + args.netlist + [stdcell] + models,
                          compile_log, args.timeout, "compile")
    runs = {}
    shift_seconds = 0.0
    for lead, log in ((0.0, "shift.log"), (RING_LEAD, "shift_ring_lead.log")):
        shift_log = os.path.join(args.out, log)
        shift_seconds += run(["vvp", "-n", image, f"+ring_lead_ns={lead}"], shift_log, args.timeout,
                             "shift simulation")
        measured = {}
        done = False
        with open(shift_log) as handle:
            for line in handle:
                match = re.match(r"CHAIN (\d+) LENGTH (-?\d+) UNKNOWN (\d+)$", line.strip())
                if match:
                    measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
                elif line.strip() == "SHIFT DONE":
                    done = True
        if not done or sorted(measured) != list(range(chains)):
            raise Failure(f"shift simulation ended without every chain's result (see {shift_log})")
        runs[lead] = measured
    return runs, cycles, compile_seconds, shift_seconds


# JUDGEMENT
def judge(chain, shift, unknown, lead_shift, expected, longest):
    faults = []
    notes = []
    latches = chain.latch_positions()
    if shift < 0:
        faults.append("no shift delay matches the pattern")
    if unknown:
        faults.append(f"X on scan_out in {unknown} cycles after the flush of {longest}")
    if lead_shift != shift:
        faults.append(f"{lead_shift if lead_shift >= 0 else 'no length'} with ring_clk {RING_LEAD:g} ns early")
    if chain.stop:
        faults.append(f"structure stops at {chain.stop} after {len(chain.flops)} flops")
    elif chain.start != chain.index:
        faults.append(f"structure starts at scan_in[{chain.start}]")
    elif shift >= 0 and shift != len(chain.flops):
        faults.append(f"structure holds {len(chain.flops)} flops")
    if chain.inverted:
        faults.append("structure inverts")
    if expected is None:
        notes.append("no report")
    else:
        count, report_latches, segments = expected
        notes.append(f"report {count} ({segments})")
        if shift >= 0 and shift != count:
            faults.append(f"report says {count}")
        if not chain.stop and latches != report_latches:
            faults.append(f"lockup latch after {' '.join(map(str, latches)) or 'none'}, "
                          f"report after {' '.join(map(str, report_latches)) or 'none'}")
    for name, _, after in chain.latches:
        notes.append(f"lockup latch {name} after flop {len(chain.flops) - after}")
    return faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], help="a level's netlist and those of its blocks")
    parser.add_argument("--report", action="append", default=[], help="chain report, FILE or FILE:FIRST_CHAIN")
    parser.add_argument("--stdcell", required=True)
    parser.add_argument("--model", action="append", default=[], help="other cell models, such as SRAMs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        if not args.netlist:
            raise Failure("no netlist given")
        args.netlist = list(dict.fromkeys(os.path.normpath(path) for path in args.netlist))
        os.makedirs(args.out, exist_ok=True)
        if not os.path.isfile(args.stdcell):
            raise Failure(f"missing cell model {args.stdcell}")
        models = args.model
        _, modules, top = build_design(args.netlist, [args.stdcell] + models)
        if top.port("scan_in") is None or top.port("scan_out") is None:
            raise Failure(f"{top.name} has no scan ports")
        count = len(top.port_bits("scan_in"))
        if len(top.port_bits("scan_out")) != count:
            raise Failure("scan_in and scan_out differ in width")
        chains = [trace_chain(top, modules, i) for i in range(count)]
        expected = read_reports(args.report)
        stray = sorted(chain for chain in expected if chain >= count)
        if stray:
            raise Failure(f"report lists chain {stray[0]}, the design has {count}")

        with open(os.path.join(args.out, "structure.txt"), "w") as handle:
            for chain in chains:
                end = f"stops at {chain.stop}" if chain.stop else f"from scan_in[{chain.start}]"
                handle.write(f"chain {chain.index}: {len(chain.flops)} flops, {end}\n")
                for name, _ in reversed(chain.flops):
                    handle.write(f"  {name}\n")

        lengths = [entry[0] for entry in expected.values()]
        lengths += [len(chain.flops) for chain in chains if not chain.stop]
        longest = max(lengths) if lengths else DEFAULT_LONGEST
        runs, cycles, compile_seconds, shift_seconds = simulate(args, top, count, longest, models)
    except Failure as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    except Exception as error:
        print(f"SCAN SHIFT FAIL: script error {error!r}")
        return 1

    print(f"{top.name}: {count} chains, {cycles} shift cycles in phase and with ring_clk {RING_LEAD:g} ns early, "
          f"compile {compile_seconds:.0f} s, shift {shift_seconds:.0f} s")
    measured = runs[0.0]
    failed = []
    for chain in chains:
        shift, unknown = measured[chain.index]
        lead_shift = runs[RING_LEAD][chain.index][0]
        faults, notes = judge(chain, shift, unknown, lead_shift, expected.get(chain.index), longest)
        length = f"{shift} flops" if shift >= 0 else "no length"
        verdict = "FAIL: " + ", ".join(faults) if faults else "pass"
        print(f"chain {chain.index}: {length}, structure {len(chain.flops)}, {', '.join(notes)}: {verdict}")
        if faults:
            failed.append(f"chain {chain.index} ({', '.join(faults)})")
    if failed:
        print(f"SCAN SHIFT FAIL: {'; '.join(failed)}")
        return 1
    latches = [f"{name} in chain {chain.index}" for chain in chains for name, _, _ in chain.latches]
    print(f"SCAN SHIFT PASS: {count} chains, lengths {' '.join(str(measured[i][0]) for i in range(count))}"
          f"{', lockup latch ' + ', '.join(latches) if latches else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
