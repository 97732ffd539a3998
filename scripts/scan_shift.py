#!/usr/bin/env python3
"""Shift simulation through every scan chain of a gate-level netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUPPORT = os.path.join(ROOT, "scripts", "scan_shift")

# Chain k of each level is scan_in[k] to scan_out[k], shifted by the clock named
LEVELS = {
    "channel": {
        "module": "cfr_channel",
        "clocks": ["rxclk", "coreclk"],
        "chains": ["rxclk", "coreclk", "coreclk", "coreclk", "coreclk"],
    },
    "top": {
        "module": "cfr_top",
        "clocks": ["rxclk0", "rxclk1", "rxclk2", "rxclk3", "coreclk", "regclk"],
        "chains": ["rxclk0", "rxclk1", "rxclk2", "rxclk3",
                   "coreclk", "coreclk", "coreclk", "coreclk", "coreclk", "regclk"],
    },
}

CHANNEL_MODULE = "cfr_channel"
# Taps, fillers and decaps: instances without a single connection
PHYSICAL_CELL = re.compile(r"^[ \t]*(?!module\b)\w+\s+\S+\s*\(\s*\)\s*;[ \t]*\n", re.M)
CELL_FLAVOUR = re.compile(r"^([ \t]*\w+?_ASAP7_75t_)(?:L|SL|R)(?=\s)", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire\b|reg\b)?\s*(\[[^\]]*\])?\s*([^;]+);", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
ASSIGNMENT = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M | re.S)
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+")
UNKNOWN_CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_]*[xXzZ?][0-9a-fA-F_xXzZ?]*")
NET = re.compile(r"(\\\S+)|([A-Za-z_][\w$]*)(?:\s*\[\s*(\d+)\s*\])?")
UNKNOWN_BITS = 64


class ToolFailure(Exception):
    pass


def module_ports(body):
    ports = []
    for match in DECLARATION.finditer(body):
        direction, bounds = match.group(1), match.group(2)
        width = None
        if bounds:
            numbers = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", bounds)
            width = abs(int(numbers.group(1)) - int(numbers.group(2))) + 1 if numbers else 0
        for name in match.group(3).split(","):
            ports.append((name.strip(), direction, width))
    return ports


def pin_directions(paths):
    """Port directions of every module in the given Verilog files."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            directions[match.group(1)] = {name: direction for name, direction, _ in module_ports(match.group(2))}
    return directions


def connections(text):
    """(pin, expression, start, end) of every named connection in an instance."""
    found = []
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "(":
                depth += 1
            elif text[position] == ")":
                depth -= 1
            position += 1
        found.append((match.group(1), text[match.end():position - 1], match.start(), position))
    return found


def nets(expression):
    """Bits named in a connection or assignment, as (name, index or None)."""
    found = []
    for match in NET.finditer(CONSTANT.sub(" ", expression)):
        if match.group(1):
            found.append((match.group(1), None))
        else:
            found.append((match.group(2), int(match.group(3)) if match.group(3) else None))
    return found


class Netlist:
    """One module of a gate-level netlist, read far enough to follow its nets."""

    def __init__(self, text, module, directions, source):
        match = re.search(r"^\s*module\s+%s\s*\((.*?)^(\s*endmodule)" % re.escape(module), text, re.M | re.S)
        if not match:
            raise ToolFailure(f"no module {module} in {source}")
        self.text = text
        self.module = module
        self.span = (match.start(1), match.start(2))
        self.body = match.group(1)
        self.ports = module_ports(self.body)
        self.instances = []
        self.assignments = []
        self.drivers = {}
        self.driven_bits = {}
        self.open_pins = []

        for name, direction, width in self.ports:
            for bit in self.port_bits(name, width):
                if direction == "input":
                    self.drive(bit, ("port", name))

        for instance in INSTANCE.finditer(self.body):
            cell, name = instance.group(1), instance.group(2).strip()
            if cell not in directions:
                raise ToolFailure(f"no model for cell {cell} ({name}) in {module}")
            pins = []
            for pin, expression, start, end in connections(instance.group(3)):
                if pin not in directions[cell]:
                    raise ToolFailure(f"{cell} has no pin {pin} ({name} in {module})")
                direction = directions[cell][pin]
                bits = nets(expression)
                if direction == "output":
                    for bit in bits:
                        self.drive(bit, ("instance", len(self.instances)))
                elif not expression.strip() or UNKNOWN_CONSTANT.search(expression):
                    self.open_pins.append(f"{name}/{pin}")
                pins.append((pin, direction, expression, bits, instance.start(3) + start, instance.start(3) + end))
            self.instances.append((cell, name, instance.start(), instance.end(), pins))

        for assignment in ASSIGNMENT.finditer(self.body):
            for bit in nets(assignment.group(1)):
                self.drive(bit, ("assignment", len(self.assignments)))
            self.assignments.append((assignment.start(), assignment.end(),
                                     nets(assignment.group(2)), nets(assignment.group(1))))

        self.multiple = sorted(bit_name(bit) for bit, sources in self.drivers.items() if len(sources) > 1)

    @staticmethod
    def port_bits(name, width):
        return [(name, index) for index in range(width)] if width else [(name, None)]

    def drive(self, bit, source):
        self.drivers.setdefault(bit, []).append(source)
        self.driven_bits.setdefault(bit[0], set()).add(bit)

    def sources(self, bit):
        name, index = bit
        if index is None:
            return [source for other in self.driven_bits.get(name, ()) for source in self.drivers[other]]
        return self.drivers.get(bit, []) + self.drivers.get((name, None), [])

    def loads(self):
        for _, _, _, _, pins in self.instances:
            for pin, direction, _, bits, _, _ in pins:
                if direction != "output":
                    yield from bits
        for _, _, bits, _ in self.assignments:
            yield from bits
        for name, direction, width in self.ports:
            if direction == "output":
                yield from self.port_bits(name, width)

    def undriven(self):
        return sorted({bit for bit in self.loads() if not self.sources(bit)},
                      key=lambda bit: (bit[0], -1 if bit[1] is None else bit[1]))

    def cone(self, roots, ignored):
        """Instances, assignments and input ports that can reach the root
        bits, not counting the pins that ignored(cell, pin) names."""
        instances, assignments, inputs = set(), set(), set()
        pending = list(roots)
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for kind, key in self.sources(bit):
                if kind == "port":
                    inputs.add(key)
                elif kind == "assignment" and key not in assignments:
                    assignments.add(key)
                    pending.extend(self.assignments[key][2])
                elif kind == "instance" and key not in instances:
                    instances.add(key)
                    cell, _, _, _, pins = self.instances[key]
                    for pin, direction, _, bits, _, _ in pins:
                        if direction != "output" and not ignored(cell, pin):
                            pending.extend(bits)
        return instances, assignments, inputs

    def rewrite(self, keep_instances=None, keep_assignments=None, ignored=lambda cell, pin: False, roots=()):
        """The module with only the kept logic. Open inputs, ignored pins,
        undriven nets and output ports outside the roots see random bits."""
        counter = [0]

        def unknown(width=1):
            counter[0] += 1
            bit = f"scan_shift_bench.unknown[{(counter[0] - 1) % UNKNOWN_BITS}]"
            return bit if width == 1 else f"{{{width}{{{bit}}}}}"

        edits = []
        for index, (cell, _, start, end, pins) in enumerate(self.instances):
            if keep_instances is not None and index not in keep_instances:
                edits.append((start, end, ""))
                continue
            for pin, direction, expression, bits, pin_start, pin_end in pins:
                if direction == "output":
                    continue
                if not expression.strip() or UNKNOWN_CONSTANT.search(expression) or ignored(cell, pin):
                    edits.append((pin_start, pin_end, f".{pin}({unknown(max(len(bits), 1))})"))
        for index, (start, end, _, _) in enumerate(self.assignments):
            if keep_assignments is not None and index not in keep_assignments:
                edits.append((start, end, ""))

        pieces = []
        last = 0
        for start, end, replacement in sorted(edits):
            pieces.append(self.body[last:start])
            pieces.append(replacement)
            last = end
        pieces.append(self.body[last:])

        # Nets left without a driver, in the netlist or by the pruning
        kept = set()
        for index, (_, _, _, _, pins) in enumerate(self.instances):
            if keep_instances is None or index in keep_instances:
                kept.update(bit for _, direction, _, bits, _, _ in pins if direction == "output" for bit in bits)
        for index, (_, _, _, driven) in enumerate(self.assignments):
            if keep_assignments is None or index in keep_assignments:
                kept.update(driven)
        kept.update(bit for bit, sources in self.drivers.items() if any(kind == "port" for kind, _ in sources))
        kept_names = {name for name, _ in kept}
        needed = set(roots)
        if keep_instances is None:
            needed.update(self.loads())
        else:
            for index in keep_instances:
                cell, _, _, _, pins = self.instances[index]
                needed.update(bit for pin, direction, _, bits, _, _ in pins
                              if direction != "output" and not ignored(cell, pin) for bit in bits)
            for index in keep_assignments:
                needed.update(self.assignments[index][2])
        for name, direction, width in self.ports:
            if direction == "output":
                needed.update(self.port_bits(name, width))
        for bit in sorted(needed, key=lambda bit: (bit[0], -1 if bit[1] is None else bit[1])):
            if bit not in kept and (bit[0], None) not in kept and not (bit[1] is None and bit[0] in kept_names):
                pieces.append(f" assign {bit_name(bit, escaped=True)} = {unknown()};\n")

        start, end = self.span
        return self.text[:start] + "".join(pieces) + self.text[end:]


def bit_name(bit, escaped=False):
    name, index = bit
    if name.startswith("\\") and escaped:
        name += " "
    return name if index is None else f"{name}[{index}]"


def shift_dont_care(cell, pin):
    """Pins whose value a shift never needs: the scan flop's functional data and
    the clock gate's functional enable."""
    return (cell.startswith("SDFH") and pin == "D") or (cell.startswith("ICG") and pin == "ENA")


def prepare_netlist(source, target, module, directions, full, live_pins=None):
    """Writes the copy of a netlist that the simulator reads."""
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        raise ToolFailure(f"cannot read netlist {source}: {error}")
    text, physical = PHYSICAL_CELL.subn("", text)

    # The L and SL cells share the RVT cells' function and models
    text = CELL_FLAVOUR.sub(r"\1R", text)
    netlist = Netlist(text, module, directions, source)
    if netlist.multiple:
        raise ToolFailure(f"{len(netlist.multiple)} nets of {module} have more than one driver: "
                          + ", ".join(netlist.multiple[:5]))
    flops = sum(1 for cell, *_ in netlist.instances if cell.startswith("SDFH"))
    unknowns = [bit_name(bit) for bit in netlist.undriven()] + netlist.open_pins
    summary = f"Netlist {source}: {flops} scan flops in {module}, {physical} physical cells dropped"
    if unknowns:
        summary += f", {len(unknowns)} undriven nets or open inputs driven at random ({', '.join(unknowns[:5])})"
    print(summary)

    # Functional logic left out, shift logic kept. A pin that a shift must not
    # depend on sees random bits, so any dependence on it shows as wrong bits.
    live_pins = live_pins or {}

    def ignored(cell, pin):
        return shift_dont_care(cell, pin) or (cell in live_pins and pin not in live_pins[cell])

    roots = [bit for name, _, width in netlist.ports if name == "scan_out" for bit in netlist.port_bits(name, width)]
    instances, assignments, inputs = netlist.cone(roots, ignored)
    stranded = [name for index, (cell, name, *_) in enumerate(netlist.instances)
                if cell.startswith("SDFH") and index not in instances]
    if stranded:
        print(f"  {len(stranded)} scan flops have no path to scan_out ({', '.join(stranded[:5])})")
    if full:
        text = netlist.rewrite()
        inputs = {name for name, direction, _ in netlist.ports if direction == "input"}
    else:
        text = netlist.rewrite(instances, assignments, ignored, roots)
        print(f"  {len(instances)} of {len(netlist.instances)} cells can reach scan_out and are simulated")
    with open(target, "w") as handle:
        handle.write(text)
    return netlist, flops, inputs


def write_bench(path, module, ports, clocks, chain_count):
    names = {name: (direction, width) for name, direction, width in ports}
    missing = [name for name in clocks + ["scan_en", "scan_mode", "scan_in", "scan_out"] if name not in names]
    if missing:
        raise ToolFailure(f"{module} has no port " + ", ".join(missing))
    for name in ("scan_in", "scan_out"):
        width = names[name][1] or 1
        if width != chain_count:
            raise ToolFailure(f"{module}.{name} is {width} bits wide, expected {chain_count}")

    connections = []
    for name, direction, width in ports:
        if name in clocks:
            connections.append(f".{name}(clocks[{clocks.index(name)}])")
        elif name in ("scan_en", "scan_mode"):
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(chain_in)")
        elif name == "scan_out":
            connections.append(f".{name}(chain_out)")
        elif direction == "input":
            connections.append(f".{name}({width or 1}'d0)")
        else:
            connections.append(f".{name}()")

    with open(path, "w") as handle:
        handle.write("module scan_shift_bench (\n")
        handle.write(f"  input wire [{len(clocks) - 1}:0] clocks,\n")
        handle.write(f"  input wire [{chain_count - 1}:0] chain_in,\n")
        handle.write(f"  input wire [{UNKNOWN_BITS - 1}:0] unknown,\n")
        handle.write(f"  output wire [{chain_count - 1}:0] chain_out\n")
        handle.write(");\n\n")
        handle.write(f"  {module} dut (\n    ")
        handle.write(",\n    ".join(connections))
        handle.write("\n  );\n\nendmodule\n")


def write_plan(path, level, total_flops, margin, seed):
    clocks = level["clocks"]
    with open(path, "w") as handle:
        handle.write(f"chains {len(level['chains'])}\n")
        handle.write(f"limit {total_flops + margin + 64}\n")
        handle.write(f"margin {margin}\n")
        handle.write("window 64\n")
        handle.write(f"seed {seed}\n")
        for bit, clock in enumerate(clocks):
            chains = [str(index) for index, name in enumerate(level["chains"]) if name == clock]
            if chains:
                handle.write(f"group {clock} {bit} {' '.join(chains)}\n")


def run(command, log_path, timeout, what):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise ToolFailure(f"{what}: {command[0]} not found")
        except subprocess.TimeoutExpired:
            raise ToolFailure(f"{what}: timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-20:]
        sys.stdout.write("".join(tail))
        raise ToolFailure(f"{what}: exit code {result.returncode}, see {log_path}")


def parse_results(path):
    results = {}
    tails = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                record = {key: (value if key == "clock" else int(value)) for key, value in fields.items()}
                results[int(words[1])] = record
            elif words and words[0] == "tail":
                tails[int(words[1])] = words[2] if len(words) > 2 else ""
            elif line.strip():
                raise ToolFailure(f"unexpected simulator output: {line.strip()}")
    return results, tails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist", help="gate-level netlist of the level")
    parser.add_argument("--channel-netlist", help="gate-level netlist of cfr_channel (top level only)")
    parser.add_argument("--work", help="build folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--margin", type=int, default=4096, help="bits checked after each chain's flush")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4, help="compile jobs")
    parser.add_argument("--full", action="store_true",
                        help="simulate every cell, not only those that can reach scan_out")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    level = LEVELS[args.level]
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "scan_shift", args.level))
    started = time.time()
    try:
        passed = shift(args, level, work)
    except ToolFailure as error:
        print(f"ERROR: {error}")
        print("SCAN SHIFT FAIL")
        return 2
    print(f"Run time {time.time() - started:.0f} s")
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


def shift(args, level, work):
    if args.level == "top" and not args.channel_netlist:
        raise ToolFailure("the top level needs --channel-netlist")
    if shutil.which("verilator") is None:
        raise ToolFailure("verilator not found")
    models = os.path.join(args.flow_home, "platforms", "asap7", "verilog")
    cell_models = [os.path.join(models, "stdcell", name) for name in (
        "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
        "asap7sc7p5t_AO_RVT_TT_201020.v",
        "asap7sc7p5t_OA_RVT_TT_201020.v",
        "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
        "dff.v",
    )]
    cell_models.append(os.path.join(SUPPORT, "cells.v"))
    if args.level == "top":
        cell_models.append(os.path.join(models, "fakeram7_64x21.v"))
    for path in cell_models:
        if not os.path.isfile(path):
            raise ToolFailure(f"missing cell model {path}")

    os.makedirs(work, exist_ok=True)
    shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)

    # Netlists
    directions = pin_directions(cell_models)
    module = level["module"]
    sources = []
    live_pins = {}
    if args.level == "top":
        channel = os.path.join(work, f"{CHANNEL_MODULE}.v")
        channel_netlist, channel_flops, live = prepare_netlist(args.channel_netlist, channel, CHANNEL_MODULE,
                                                               directions, args.full)
        directions[CHANNEL_MODULE] = {name: direction for name, direction, _ in channel_netlist.ports}
        live_pins[CHANNEL_MODULE] = live
        sources.append(channel)
    design = os.path.join(work, f"{module}.v")
    netlist, total_flops, _ = prepare_netlist(args.netlist, design, module, directions, args.full, live_pins)
    ports = netlist.ports
    sources.append(design)
    if args.level == "top":
        instances = sum(1 for cell, *_ in netlist.instances if cell == CHANNEL_MODULE)
        if instances != 4:
            raise ToolFailure(f"{module} has {instances} instances of {CHANNEL_MODULE}, expected 4")
        total_flops += instances * channel_flops
    if total_flops == 0:
        raise ToolFailure("no scan flops in the netlist")

    bench = os.path.join(work, "bench.v")
    write_bench(bench, module, ports, level["clocks"], len(level["chains"]))
    plan = os.path.join(work, "plan.txt")
    write_plan(plan, level, total_flops, args.margin, args.seed)

    # Build
    started = time.time()
    command = [
        "verilator", "--cc", "--exe", "--build", "--build-jobs", str(args.threads),
        "--prefix", "Vbench", "--top-module", "scan_shift_bench", "--Mdir", os.path.join(work, "obj"),
        "--x-assign", "unique", "--x-initial", "unique", "--no-timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
        "--inline-mult", "0", "-CFLAGS", "-O1", "-o", "scan_shift_bench",
        bench, *sources, *cell_models, os.path.join(SUPPORT, "harness.cpp"),
    ]
    run(command, os.path.join(work, "verilator.log"), 1800, "verilator")
    print(f"Build {time.time() - started:.0f} s")

    # Shift
    started = time.time()
    results_path = os.path.join(work, "shift.out")
    binary = os.path.join(work, "obj", "scan_shift_bench")
    with open(results_path, "w") as results:
        try:
            result = subprocess.run([binary, plan], stdout=results, stderr=subprocess.PIPE, text=True, timeout=3600)
        except subprocess.TimeoutExpired:
            raise ToolFailure("simulation timed out after 3600 s")
    if result.returncode != 0:
        raise ToolFailure(f"simulation exit code {result.returncode}: {result.stderr.strip()}")
    print(f"Shift {time.time() - started:.1f} s")
    results, tails = parse_results(results_path)

    # Report
    print()
    print(f"{'chain':<6}{'clock':<9}{'flops':>7}  {'polarity':<10}{'cycles':>8}{'checked':>9}  result")
    passed = True
    measured = 0
    for index, clock in enumerate(level["chains"]):
        record = results.get(index)
        if record is None:
            print(f"{index:<6}{clock:<9}{'-':>7}  {'-':<10}{'-':>8}{'-':>9}  FAIL (no result)")
            passed = False
            continue
        length = record["length"]
        problems = []
        if length < 0:
            problems.append(f"no delay explains scan_out[{index}], last bits {tails.get(index, '')}")
        elif length == 0:
            problems.append(f"scan_out[{index}] follows scan_in[{index}] with no flop")
        if record["mismatches"]:
            problems.append(f"{record['mismatches']} wrong bits, first at cycle {record['first_mismatch']}")
        if record["x_cycles"]:
            problems.append(f"{record['x_cycles']} bits unknown (they differ between initial states), "
                            f"first at cycle {record['first_x']}")
        if length > 0 and record["checked"] < args.margin:
            problems.append(f"only {record['checked']} bits checked")
        polarity = "-" if length < 0 else ("inverted" if record["polarity"] else "direct")
        verdict = "PASS" if not problems else "FAIL"
        print(f"{index:<6}{clock:<9}{length if length >= 0 else '-':>7}  {polarity:<10}"
              f"{record['cycles']:>8}{record['checked']:>9}  {verdict}")
        for problem in problems:
            print(f"      {problem}")
        passed = passed and not problems
        measured += max(length, 0)

    print()
    print(f"Scan flops: {measured} on the chains, {total_flops} in the netlist")
    if measured != total_flops:
        print(f"FAIL: {total_flops - measured} scan flops are on no chain" if measured < total_flops
              else f"FAIL: the chains hold {measured - total_flops} flops more than the netlist")
        passed = False
    return passed


if __name__ == "__main__":
    sys.exit(main())
