#!/usr/bin/env python3
"""Holds the hand-off views to flat timing, the pin plan and the layouts they came from."""

import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.path.join(FLOW_HOME, "platforms", "asap7")
# The pulse SRAM comes from the platform as an abstract and a typical timing
# model only; its cell in the GDS is empty, and the chip's memory compiler
# supplies the layout.
ABSTRACT_ONLY = {"fakeram7_64x21": "the platform ships no layout for this SRAM (abstract and timing model only)"}

LEVELS = ("cfr_channel", "cfr_top")
CORNERS = ("slow", "typical", "fast")
MODES = {"func": "", "shift": "_shift"}
# Levels and modes whose model is held to flat timing of that level alone
TIMING_CASES = "cfr_top:func cfr_top:shift cfr_channel:func"
DATABASES = {
    "cfr_channel": "build/chflow/results/asap7/cfr_channel/base/6_final.odb",
    "cfr_top": "build/topflow/results/asap7/cfr_top/base/6_final.odb",
}
FLOORPLAN_CHECKS = {
    "cfr_channel": ["scripts/check_floorplan.py", "--level", "channel", "--config", "flow/cfr_channel/config.mk"],
    "cfr_top": ["scripts/check_top_floorplan.py", "--config", "flow/cfr_top/config.mk"],
}
CLOCK_PORTS = re.compile(r"(coreclk|regclk|rxclk\d)$")


class Checks:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("  ok   " if condition else "  FAIL ") + message)
        if not condition:
            self.failures.append(message)

    def fail(self, message):
        self.expect(False, message)


def view(args, level, suffix):
    return os.path.join(args.views, level, level + suffix)


def readable(checks, *paths):
    missing = [path for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        checks.fail(f"{path} missing or empty")
    return not missing


# Netlist ports and macros

def netlist_ports(path):
    """Bit names and directions of the netlist's own module, in its order."""
    text = open(path).read()
    start = text.find(f"module {os.path.basename(path)[:-2]} ")
    if start < 0:
        raise ValueError(f"{path}: no module {os.path.basename(path)[:-2]}")
    body = text[start:text.index("endmodule", start)]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M)
    ports = collections.OrderedDict()
    buses = []
    for direction, high, low, name in declarations:
        buses.append((direction, high, low, name))
        if high:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    masters = collections.Counter(
        master for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", body, re.M)
        if "_ASAP7_75t_" not in master and master not in ("module", "input", "output", "inout", "wire", "assign"))
    return ports, buses, masters


def port_group(name, level="cfr_top"):
    if CLOCK_PORTS.match(name):
        return "clocks"
    if level == "cfr_channel":
        return channel_port_group(name)
    if name.endswith("_rst_n"):
        return "resets"
    for pattern, group in ((r"rx(\d)_", "rx{}"), (r"tx(\d)_", "tx{}")):
        match = re.match(pattern, name)
        if match:
            return group.format(match.group(1))
    for prefix in ("reg_", "sysref", "scan_"):
        if name.startswith(prefix):
            return prefix.rstrip("_")
    return None


# The partition's groups follow its edges. Its core reset comes registered
# from the top and is timed like the configuration, only rx_rst_n is raw.
CHANNEL_GROUPS = (
    (r"rxclk$|coreclk$", "clocks"),
    (r"rx_rst_n$", "resets"),
    (r"rx_", "rx"),
    (r"tx_", "tx"),
    (r"pm_", "pm"),
    (r"cfg_|stat_|align_|core_rst_n$", "cfg/stat"),
    (r"scan_", "scan"),
)


def channel_port_group(name):
    for pattern, group in CHANNEL_GROUPS:
        if re.match(pattern, name):
            return group
    return None


# Liberty arcs

def liberty_arcs(path):
    """{pin: {(related pin, timing type)}} of the one cell in a Liberty file."""
    arcs = {}
    pin = None
    related = None
    for line in open(path):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            arcs.setdefault(pin, set())
            continue
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match and pin is not None:
            arcs[pin].add((related or "", match.group(1)))
            related = None
    return arcs


def check_liberty(args, checks):
    print("liberty arcs")
    for level in LEVELS:
        netlist = view(args, level, ".v")
        if not readable(checks, netlist):
            continue
        ports = netlist_ports(netlist)[0]
        for mode, infix in MODES.items():
            libraries = [(corner, view(args, level, f"{infix}_{corner}.lib")) for corner in CORNERS]
            libraries += [(corner + " early", view(args, level, f"{infix}_{corner}_early.lib")) for corner in CORNERS]
            if not readable(checks, *[path for _, path in libraries]):
                continue
            per_corner = {corner: liberty_arcs(path) for corner, path in libraries}
            for corner, arcs in per_corner.items():
                missing = [name for name in ports if name not in arcs]
                checks.expect(not missing, f"{level} {mode} {corner}: {len(arcs)} pins, every netlist port among them"
                              + (": missing " + ", ".join(missing[:6]) if missing else ""))
            reference = per_corner["slow"]
            for corner in [name for name, _ in libraries if name != "slow"]:
                differ = sorted(name for name in set(reference) | set(per_corner[corner])
                                if reference.get(name) != per_corner[corner].get(name))
                count = sum(len(arcs) for arcs in per_corner[corner].values())
                checks.expect(not differ, f"{level} {mode} {corner}: {count} arcs, the same as slow's"
                              + (": differ at " + ", ".join(differ[:6]) if differ else ""))
            if level == "cfr_top" and mode == "func":
                unclocked = [name for name, direction in ports.items()
                             if port_group(name) == "resets"
                             and not any(kind == "setup_rising" for _, kind in reference.get(name, ()))]
                checks.expect(not unclocked, "every reset has a setup arc to its clock"
                              + (": " + ", ".join(unclocked) if unclocked else ""))


# Timing: model on an empty wrapper against flat timing

def write_wrapper(level, netlist, path):
    buses = netlist_ports(netlist)[1]
    names = [name for _, _, _, name in buses]
    lines = [f"module {level}_wrapper ({', '.join(names)});"]
    for direction, high, low, name in buses:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};")
    lines.append(f"  {level} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_if_changed(path, lines):
    """Leaves an unchanged file alone, so that a session's report can be reused."""
    text = "".join(lines)
    if os.path.isfile(path) and open(path).read() == text:
        return
    with open(path, "w") as stream:
        stream.write(text)


def views_sdc_lines(source):
    """The level's SDC as its views are written and measured: clock ports without a
    driving cell, at their transition budgets, and the data inputs behind the SDC's
    driving cell, as flow/model_timing.tcl takes the input constraints."""
    kept = []
    data_drivers = clock_drivers = 0
    for line in open(source):
        if re.match(r"\s*set_driving_cell\b", line):
            if re.search(r"\[all_inputs -no_clocks\]\s*$", line):
                data_drivers += 1
            else:
                clock_drivers += 1
                line = "# left out, as in the views: " + line.lstrip()
        kept.append(line)
    if data_drivers != 1 or clock_drivers == 0:
        raise ValueError(f"{source}: expected one driving cell for the data inputs and one or more for the clocks, "
                         f"found {data_drivers} and {clock_drivers}")
    return kept


def write_model_sdc(lines, source, path):
    """The views' SDC without the exceptions and the clock uncertainty on internal pins,
    which the model can't hold."""
    kept = []
    dropped = 0
    for number, line in enumerate(lines, 1):
        if "get_pins" in line:
            if (not re.match(r"\s*set_(max_delay|false_path|multicycle_path|clock_uncertainty)\b", line)
                    or line.rstrip().endswith("\\")):
                raise ValueError(f"{source} line {number}: internal pins outside a one-line exception")
            dropped += 1
            continue
        kept.append(line)
    write_if_changed(path, kept)
    return dropped


def fingerprint(paths):
    digest = hashlib.md5()
    for path in paths:
        status = os.stat(path)
        digest.update(f"{os.path.realpath(path)} {status.st_size} {status.st_mtime_ns}\n".encode())
    return digest.hexdigest()


def run_session(args, work, mode, side, corner, environment, report, key):
    """One STA session; its report is reused while every input is unchanged."""
    if os.path.isfile(report):
        with open(report) as stream:
            if stream.readline().strip() == f"key {key}":
                print(f"  note {side} {corner}: reusing {report}")
                return True
    log = report[:-4] + ".log"
    started = time.time()
    with open(report, "w") as stream:
        stream.write(f"key {key}\n")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(ROOT, "flow", "views_check.tcl")]
    env = dict(os.environ, VIEWS_SIDE=side, VIEWS_CORNER=corner, VIEWS_REPORT=report + ".part",
               PLATFORM_DIR=PLATFORM_DIR, SDC_MODE=mode, **environment)
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=work)
    if result.returncode != 0 or not os.path.isfile(report + ".part"):
        tail = open(log).read().splitlines()[-5:]
        print("\n".join("       " + line for line in tail))
        os.remove(report)
        return False
    with open(report, "a") as stream:
        stream.write(open(report + ".part").read())
    os.remove(report + ".part")
    print(f"  note {side} {corner}: {time.time() - started:.0f} s, {log}")
    return True


def read_report(path, checks, label):
    """{port: (direction, setup slack, setup frame, hold slack, hold frame)} in ps, None for no path."""
    figures = {}
    count = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if number == 1 and fields[0] == "key":
            continue
        if len(fields) == 9 and fields[0] == "port" and fields[3] == "setup" and fields[6] == "hold":
            try:
                values = [None if value == "-" else float(value) for value in fields[4:6] + fields[7:9]]
            except ValueError:
                checks.fail(f"{label}: unparsed line {number}: {line.strip()}")
                continue
            figures[fields[1]] = (fields[2],) + tuple(values)
        elif len(fields) == 2 and fields[0] == "ports":
            count = int(fields[1])
        else:
            checks.fail(f"{label}: unparsed line {number}: {line.strip()}")
    if count is None or count != len(figures):
        checks.fail(f"{label}: report incomplete ({len(figures)} ports, count {count})")
    return figures


def in_flat_frame(direction, slack, model_frame, flat_frame, setup):
    """The model's slack with the flat session's input arrival or output requirement."""
    shift = flat_frame - model_frame
    if direction == "input":
        return slack - shift if setup else slack + shift
    return slack + shift if setup else slack - shift


def check_timing(args, checks):
    for case in args.cases:
        level, mode = case.split(":")
        check_level_timing(args, checks, level, mode)


def check_level_timing(args, checks, level, mode):
    print(f"timing model against flat timing, {level} in {mode}, tolerance {args.tolerance:g} ps")
    infix = MODES[mode]
    netlist = view(args, level, ".v")
    spef = view(args, level, ".spef")
    channel_views = [view(args, "cfr_channel", ".v"), view(args, "cfr_channel", ".spef")]
    netlists = [netlist, spef] + (channel_views if level == "cfr_top" else [])
    libraries = [view(args, level, f"{infix}_{corner}{kind}.lib") for corner in args.corners for kind in ("", "_early")]
    sdc = os.path.join(ROOT, "flow", "constraints", f"{level}.sdc")
    channel_sdc = os.path.join(ROOT, "flow", "constraints", "cfr_channel.sdc")
    scripts = [os.path.join(ROOT, "flow", name) for name in ("views_check.tcl", "flat_design.tcl")]
    if not readable(checks, sdc, channel_sdc, *netlists, *libraries, *scripts):
        return
    ports = netlist_ports(netlist)[0]
    ungrouped = [name for name in ports if port_group(name, level) is None]
    checks.expect(not ungrouped, f"{len(ports)} ports of {level}, every one in a port group"
                  + (": " + ", ".join(ungrouped[:6]) if ungrouped else ""))

    work = os.path.join(args.work, f"{level}_{mode}")
    os.makedirs(work, exist_ok=True)
    wrapper = os.path.join(work, f"{level}_wrapper.v")
    model_sdc = os.path.join(work, f"{level}_model.sdc")
    flat_sdc = os.path.join(work, f"{level}_flat.sdc")
    write_wrapper(level, netlist, wrapper)
    # Both sides time the level as its views were written. The views session
    # drives the clock ports at the SDC's transition budgets (at zero where it
    # has none), without the driving cell of the level's own sign-off, which
    # would start the flat clock differently from the model's.
    views_lines = views_sdc_lines(sdc)
    write_if_changed(flat_sdc, views_lines)
    dropped = write_model_sdc(views_lines, sdc, model_sdc)
    print(f"  note model SDC: {dropped} exceptions on internal pins left out")
    print(f"  note both sides without the clock ports' driving cells, as the views are written")

    flat_environment = {
        "FLAT_OUT": work, "CHANNEL_NETLIST": channel_views[0], "CHANNEL_SPEF": channel_views[1],
        "CHANNEL_SDC": flat_sdc if level == "cfr_channel" else channel_sdc,
    }
    if level == "cfr_top":
        flat_environment.update(FLAT_LEVEL="top", TOP_NETLIST=netlist, TOP_SPEF=spef, TOP_SDC=flat_sdc)
    else:
        flat_environment.update(FLAT_LEVEL="channel")
    for corner in args.corners:
        liberty = view(args, level, f"{infix}_{corner}.lib")
        early = view(args, level, f"{infix}_{corner}_early.lib")
        sessions = {
            "model": ({"VIEWS_LEVEL": level, "VIEWS_LIBERTY": liberty, "VIEWS_EARLY_LIBERTY": early,
                       "VIEWS_WRAPPER": wrapper, "VIEWS_SDC": model_sdc},
                      fingerprint([liberty, early, model_sdc, wrapper] + scripts[:1])),
            "flat": (dict(flat_environment, FLAT_CORNER=corner),
                     fingerprint(netlists + [flat_sdc, channel_sdc] + scripts)),
        }
        figures = {}
        for side, (environment, key) in sessions.items():
            report = os.path.join(work, f"{side}_{corner}.txt")
            if not run_session(args, work, mode, side, corner, environment, report, f"{level} {mode} {key}"):
                checks.fail(f"{level} {mode} {side} {corner}: session failed")
                continue
            figures[side] = read_report(report, checks, f"{level} {mode} {side} {corner}")
        if len(figures) != 2:
            continue
        compare(args, checks, level, mode, corner, ports, figures["model"], figures["flat"])


def compare(args, checks, level, mode, corner, ports, model, flat):
    label = f"{level} {mode} {corner}"
    groups = collections.OrderedDict()
    missing = [name for name in ports if name not in model or name not in flat]
    checks.expect(not missing, f"{label}: every port reported by both sessions"
                  + (": " + ", ".join(missing[:6]) if missing else ""))
    for name in ports:
        if name in model and name in flat:
            groups.setdefault(port_group(name, level), []).append(name)

    print(f"  {corner:<7} {'group':<8} {'ports':>5} {'check':<5} {'flat':>9} {'model':>9} {'worst diff':>10}  port")
    for group, names in groups.items():
        if group == "clocks":
            continue
        for check, offset in (("setup", 1), ("hold", 3)):
            worst_flat = worst_model = None
            worst_difference = (0.0, "")
            one_sided = []
            timed = 0
            for name in names:
                direction = flat[name][0]
                flat_slack, flat_frame = flat[name][offset:offset + 2]
                model_slack, model_frame = model[name][offset:offset + 2]
                if flat_slack is None and model_slack is None:
                    continue
                if flat_slack is None or model_slack is None:
                    one_sided.append(f"{name} ({'flat' if model_slack is None else 'model'} only)")
                    continue
                timed += 1
                adjusted = in_flat_frame(direction, model_slack, model_frame, flat_frame, check == "setup")
                worst_flat = flat_slack if worst_flat is None else min(worst_flat, flat_slack)
                worst_model = adjusted if worst_model is None else min(worst_model, adjusted)
                if abs(adjusted - flat_slack) > abs(worst_difference[0]):
                    worst_difference = (adjusted - flat_slack, name)
            if group == "resets":
                # A raw reset is bounded by a max-delay to its first synchronizer
                # flop only, which the model's setup arc can't express. Its arc
                # is checked with the Liberty, its bound by flat timing.
                flat_only = [entry for entry in one_sided if entry.endswith("(flat only)")]
                checks.expect(len(flat_only) == len(one_sided),
                              f"{label} resets {check}: timed flat only (bound to the first synchronizer flop)"
                              + (": " + ", ".join(entry for entry in one_sided if entry not in flat_only) if len(flat_only) != len(one_sided) else ""))
                continue
            if timed == 0 and not one_sided:
                # Scan data is false-pathed at the top in func, and the scan controls are constants
                checks.expect(group == "scan" and level == "cfr_top" and mode == "func",
                              f"{label} {group} {check}: no constrained path in either session")
                continue
            flat_text = f"{worst_flat:9.1f}" if worst_flat is not None else f"{'-':>9}"
            model_text = f"{worst_model:9.1f}" if worst_model is not None else f"{'-':>9}"
            print(f"  {corner:<7} {group:<8} {timed:>5} {check:<5} {flat_text} {model_text} {worst_difference[0]:10.1f}  {worst_difference[1]}")
            checks.expect(not one_sided, f"{label} {group} {check}: every timed port has a path in both"
                          + (": " + ", ".join(one_sided[:4]) if one_sided else ""))
            checks.expect(abs(worst_difference[0]) <= args.tolerance,
                          f"{label} {group} {check}: model within {args.tolerance:g} ps of flat at every port")


# Pins: the abstract's pins are the database's, and the database's pins keep the plan

def lef_pins(path):
    """Die size and {pin: [(layer, x0, y0, x1, y1)]} of a LEF abstract, in um."""
    size = None
    pins = {}
    pin = None
    layer = None
    use = None
    for line in open(path):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            pin, use = fields[1], None
            pins[pin] = []
        elif fields[0] == "USE" and pin:
            use = fields[1]
        elif fields[0] == "LAYER" and pin:
            layer = fields[1]
        elif fields[0] == "RECT" and pin:
            pins[pin].append((layer,) + tuple(float(value) for value in fields[1:5]))
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            if use in ("POWER", "GROUND"):
                del pins[pin]
            pin = None
    return size, pins


def dump_database_pins(database, out):
    """Run inside OpenROAD: the die and every signal pin's boxes, in um."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    with open(out, "w") as stream:
        stream.write(f"die {die.xMin() / units} {die.yMin() / units} {die.xMax() / units} {die.yMax() / units}\n")
        for bterm in block.getBTerms():
            kind = "supply" if bterm.getSigType() in ("POWER", "GROUND") else "pin"
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    stream.write(f"{kind} {bterm.getName()} {box.getTechLayer().getName()} {box.xMin() / units} "
                                 f"{box.yMin() / units} {box.xMax() / units} {box.yMax() / units}\n")


def database_pins(args, database, checks, level, supply=False):
    """Die and signal pins of a level's database, or its supply pins with supply=True."""
    out = os.path.join(args.work, f"{level}_pins.txt")
    log = os.path.join(args.work, f"{level}_pins.log")
    if os.path.isfile(out):
        os.remove(out)
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__),
                                 "--dump-pins", database, out], stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(out):
        checks.fail(f"{level}: pins of {database} not read (log {log})")
        return None, {}
    die = None
    pins = collections.defaultdict(list)
    for line in open(out):
        fields = line.split()
        if fields[0] == "die":
            die = tuple(float(value) for value in fields[1:])
        elif fields[0] == ("supply" if supply else "pin"):
            pins[fields[1]].append((fields[2],) + tuple(float(value) for value in fields[3:]))
    return die, pins


def floorplan_pin_lines(args, level, database, checks):
    """The ok and FAIL lines under 'pins' of the level's own floorplan check."""
    command = [args.python_odb, FLOORPLAN_CHECKS[level][0], "--odb", database] + FLOORPLAN_CHECKS[level][1:]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = []
    section = None
    for line in result.stdout.splitlines():
        if re.match(r"^\w", line):
            section = line.strip()
        elif section == "pins" and re.match(r"^\s+(ok|FAIL)\s", line):
            lines.append(line.strip())
    if not lines:
        checks.fail(f"{level}: no pin lines from {FLOORPLAN_CHECKS[level][0]}")
        print("\n".join("       " + line for line in (result.stdout + result.stderr).splitlines()[-5:]))
    return lines


def same_box(a, b):
    return a[0] == b[0] and all(abs(x - y) < 0.0005 for x, y in zip(a[1:], b[1:]))


def check_pins(args, checks):
    print("abstract pins")
    for level in LEVELS:
        lef = view(args, level, ".lef")
        database = os.path.join(ROOT, DATABASES[level])
        if not readable(checks, lef, database, view(args, level, ".v")):
            continue
        size, pins = lef_pins(lef)
        die, placed = database_pins(args, database, checks, level)
        if die is None:
            continue
        checks.expect(size is not None and abs(size[0] - (die[2] - die[0])) < 0.0005 and abs(size[1] - (die[3] - die[1])) < 0.0005,
                      f"{level}: LEF size {size} against the die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
        ports = netlist_ports(view(args, level, ".v"))[0]
        absent = [name for name in ports if not pins.get(name)]
        checks.expect(not absent, f"{level}: {len(pins)} signal pins in the LEF, one for every port"
                      + (": missing " + ", ".join(absent[:6]) if absent else ""))
        moved = []
        for name, boxes in pins.items():
            wanted = [(layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]) for layer, x0, y0, x1, y1 in placed.get(name, [])]
            if len(boxes) != len(wanted) or not all(any(same_box(box, other) for other in wanted) for box in boxes):
                moved.append(f"{name} {boxes[0][1:] if boxes else ()} against {wanted[0][1:] if wanted else 'no pin'}")
        checks.expect(not moved, f"{level}: every LEF pin where the database has it"
                      + (": " + "; ".join(moved[:3]) if moved else ""))
        for line in floorplan_pin_lines(args, level, database, checks):
            checks.expect(line.startswith("ok"), f"{level} database: {line[4:].strip() if line.startswith('ok') else line[5:].strip()}")


# Abstract: obstructions, keep-out, supply pins and pin edges, as OpenROAD reads the LEF

TECH_LEF = os.path.join(PLATFORM_DIR, "lef", "asap7_tech_1x_201209.lef")
# The partition routes M1 to M6 and the top M1 to M7, and each level's supply pins are
# straps on that layer. The PLL takes 40 x 40 um in the top's south-east corner.
ABSTRACT_PLAN = {
    "cfr_channel": {
        "top_layer": "M6",
        "keepout": None,
        "edges": {
            "north": [r"rx_.*", r"rxclk", r"rx_rst_n"],
            "south": [r"tx_.*", r"coreclk", r"core_rst_n", r"align_.*", r"cfg_.*", r"stat_.*", r"scan_.*"],
            "east": [r"pm_.*"],
        },
    },
    "cfr_top": {
        "top_layer": "M7",
        "keepout": 40.0,
        "edges": {
            "north": [r"rx\d_.*", r"rxclk\d"],
            "south": [r"tx\d_.*", r"coreclk", r"core_rst_n", r"sysref"],
            "west": [r"reg_.*", r"regclk", r"scan_.*"],
        },
    },
}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def dump_abstract(tech_lef, lef, out):
    """Run inside OpenROAD: the technology's layers, and the macro's size, obstructions and pins, in um."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    odb.read_lef(db, lef)
    tech = db.getTech()
    units = tech.getDbUnitsPerMicron()
    masters = [master for lib in db.getLibs() for master in lib.getMasters()]
    with open(out, "w") as stream:
        for layer in tech.getLayers():
            stream.write(f"layer {layer.getName()} {layer.getType()} {layer.getRoutingLevel()}\n")
        for master in masters:
            stream.write(f"macro {master.getName()} {master.getWidth() / units} {master.getHeight() / units}\n")
            for box in master.getObstructions():
                stream.write(f"obs {box.getTechLayer().getName()} {box.xMin() / units} {box.yMin() / units} "
                             f"{box.xMax() / units} {box.yMax() / units}\n")
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for box in mpin.getGeometry():
                        stream.write(f"pin {mterm.getName()} {mterm.getSigType()} {box.getTechLayer().getName()} "
                                     f"{box.xMin() / units} {box.yMin() / units} {box.xMax() / units} {box.yMax() / units}\n")


def read_abstract(args, checks, level, lef):
    """The LEF as OpenROAD reads it; None when it is not read cleanly."""
    out = os.path.join(args.work, f"{level}_abstract.txt")
    log = os.path.join(args.work, f"{level}_abstract.log")
    if os.path.isfile(out):
        os.remove(out)
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__),
                                 "--dump-abstract", TECH_LEF, lef, out], stdout=stream, stderr=subprocess.STDOUT)
    complaints = [line.strip() for line in open(log)
                  if re.search(r"\[(WARNING|ERROR) ", line) and "ORD-0039" not in line]
    read = result.returncode == 0 and os.path.isfile(out) and not complaints
    checks.expect(read, f"{level}: OpenROAD reads {os.path.basename(lef)} without a warning"
                  + (f": {complaints[0]}" if complaints else "" if read else f" (exit {result.returncode}, log {log})"))
    if not read:
        return None
    abstract = {"layers": [], "macros": [], "obs": [], "pins": collections.defaultdict(list)}
    for number, line in enumerate(open(out), 1):
        fields = line.split()
        if fields[0] == "layer" and len(fields) == 4:
            abstract["layers"].append((fields[1], fields[2], int(fields[3])))
        elif fields[0] == "macro" and len(fields) == 4:
            abstract["macros"].append((fields[1], float(fields[2]), float(fields[3])))
        elif fields[0] == "obs" and len(fields) == 6:
            abstract["obs"].append((fields[1],) + tuple(float(value) for value in fields[2:]))
        elif fields[0] == "pin" and len(fields) == 8:
            abstract["pins"][fields[1]].append((fields[2], fields[3]) + tuple(float(value) for value in fields[4:]))
        else:
            checks.fail(f"{level}: unparsed line {number} of {out}: {line.strip()}")
            return None
    return abstract


def overlap(a, b):
    return a[0] < b[2] - 0.0005 and b[0] < a[2] - 0.0005 and a[1] < b[3] - 0.0005 and b[1] < a[3] - 0.0005


def edge_of(box, size):
    x0, y0, x1, y1 = box
    touching = []
    if abs(y1 - size[1]) < 0.0005:
        touching.append("north")
    if abs(y0) < 0.0005:
        touching.append("south")
    if abs(x1 - size[0]) < 0.0005:
        touching.append("east")
    if abs(x0) < 0.0005:
        touching.append("west")
    return touching


def check_abstract(args, checks):
    print("abstract")
    for level in LEVELS:
        plan = ABSTRACT_PLAN[level]
        lef = view(args, level, ".lef")
        database = os.path.join(ROOT, DATABASES[level])
        if not readable(checks, lef):
            continue
        abstract = read_abstract(args, checks, level, lef)
        if abstract is None:
            continue
        macros = [entry for entry in abstract["macros"] if entry[0] == level]
        checks.expect(len(abstract["macros"]) == 1 and macros, f"{level}: the LEF holds the macro {level} alone"
                      + f" ({', '.join(entry[0] for entry in abstract['macros'])})")
        if not macros:
            continue
        size = macros[0][1:]

        # Obstructions: metals M1 to the level's top layer and the vias between them
        order = [name for name, _, _ in abstract["layers"]]
        kinds = {name: kind for name, kind, _ in abstract["layers"]}
        levels = {name: routing for name, kind, routing in abstract["layers"] if kind == "ROUTING"}
        top = plan["top_layer"]
        first = next(name for name, routing in levels.items() if routing == 1)
        allowed = [name for name in order[order.index(first):order.index(top) + 1] if kinds[name] in ("ROUTING", "CUT")]
        metals = [name for name in allowed if kinds[name] == "ROUTING"]
        vias = [name for name in allowed if kinds[name] == "CUT"]
        layers = collections.Counter(box[0] for box in abstract["obs"])
        stray = sorted(set(layers) - set(allowed), key=order.index)
        checks.expect(not stray, f"{level}: obstructions only on {metals[0]} to {top} and {vias[0]} to {vias[-1]}"
                      + (": also on " + ", ".join(stray) if stray else ""))
        open_metals = [name for name in metals if not layers[name]]
        checks.expect(not open_metals, f"{level}: every metal from {metals[0]} to {top} obstructed"
                      + (": open " + ", ".join(open_metals) if open_metals else ""))

        # Keep-out
        if plan["keepout"]:
            corner = (size[0] - plan["keepout"], 0.0, size[0], plan["keepout"])
            blocked = sorted({box[0] for box in abstract["obs"] if overlap(box[1:], corner)}, key=order.index)
            pins = sorted({name for name, boxes in abstract["pins"].items() for box in boxes if overlap(box[2:], corner)})
            checks.expect(not blocked and not pins, f"{level}: no shape in the {plan['keepout']:g} x {plan['keepout']:g} um "
                          f"keep-out at ({corner[0]:.3f}, 0)"
                          + (": obstructions on " + ", ".join(blocked) if blocked else "")
                          + (": pins " + ", ".join(pins[:6]) if pins else ""))

        # Supply pins: the level's straps on its top layer, as the database has them
        die, straps = database_pins(args, database, checks, level, supply=True) if os.path.isfile(database) else (None, {})
        if die is None:
            checks.fail(f"{level}: supply pins of {database} not read")
        for name, use in SUPPLIES.items():
            boxes = abstract["pins"].get(name, [])
            kinds = {box[0] for box in boxes}
            off_layer = sorted({box[1] for box in boxes if box[1] != top})
            checks.expect(boxes and kinds == {use} and not off_layer,
                          f"{level}: {name} with USE {use}, {len(boxes)} ports on {top}"
                          + (f": USE {', '.join(sorted(kinds))}" if kinds and kinds != {use} else "")
                          + (": no such pin" if not boxes else "") + (": also on " + ", ".join(off_layer) if off_layer else ""))
            if die is None:
                continue
            wanted = [(layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]) for layer, x0, y0, x1, y1 in straps.get(name, [])]
            given = [(box[1],) + box[2:] for box in boxes]
            unmatched = [box for box in given if not any(same_box(box, other) for other in wanted)]
            missing = [box for box in wanted if not any(same_box(box, other) for other in given)]
            checks.expect(wanted and not unmatched and not missing,
                          f"{level}: {name} ports are the database's {len(wanted)} supply pins"
                          + (f": {len(unmatched)} not in the database, {len(missing)} left out" if unmatched or missing else ""))

        # Signal pins on their planned edges
        misplaced = []
        for name, boxes in sorted(abstract["pins"].items()):
            if name in SUPPLIES:
                continue
            wanted = [edge for edge, patterns in plan["edges"].items()
                      if any(re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name)) for pattern in patterns)]
            if len(wanted) != 1:
                misplaced.append(f"{name} has no planned edge")
                continue
            for box in boxes:
                touching = edge_of(box[2:], size)
                if wanted[0] not in touching:
                    misplaced.append(f"{name} on {'/'.join(touching) or 'no edge'}, planned {wanted[0]}")
                    break
        signals = len([name for name in abstract["pins"] if name not in SUPPLIES])
        checks.expect(signals and not misplaced, f"{level}: {signals} signal pins, each on its planned edge"
                      + (": " + ", ".join(misplaced[:6]) if misplaced else ""))


# Layouts

def mask_layers():
    """The kit's drawn layers as 'layer/datatype', from the layer map of its KLayout technology."""
    text = open(os.path.join(PLATFORM_DIR, "KLayout", "asap7.lyt")).read()
    entries = re.findall(r"'([\w.]+) : (\d+/\d+)'", text)
    if not entries:
        raise ValueError("no layer map in the platform's asap7.lyt")
    return {number: name for name, number in entries if name not in ("BOUNDARY", "DIEAREA")}


def check_keepout_layout(checks, level, layout, top, size):
    """No drawn shape and no instance of the level's layout in its south-east keep-out."""
    import klayout.db as kdb

    outline = top.bbox()
    corner = kdb.Box(outline.right - round(size / layout.dbu), outline.bottom, outline.right,
                     outline.bottom + round(size / layout.dbu))
    inner = corner.enlarged(-1, -1)
    drawn = mask_layers()
    found = collections.Counter()
    for index in layout.layer_indexes():
        name = drawn.get(f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}")
        if name is None:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, inner)
        while not shapes.at_end():
            found[name] += 1
            shapes.next()
    instances = sorted({instance.cell.name for instance in top.each_overlapping_inst(inner)})
    checks.expect(not found and not instances,
                  f"{level}: no drawn shape or cell in the layout's {size:g} x {size:g} um keep-out"
                  + (": " + ", ".join(f"{count} on {name}" for name, count in sorted(found.items())) if found else "")
                  + (": cells " + ", ".join(instances[:6]) if instances else ""))


def check_layout(args, checks):
    print("layouts")
    try:
        import klayout.db as kdb
    except ImportError:
        checks.fail(f"klayout.db not importable by {sys.executable}")
        return
    layouts = {}
    for level in LEVELS:
        gds = view(args, level, ".gds")
        netlist = view(args, level, ".v")
        lef = view(args, level, ".lef")
        if not readable(checks, gds, netlist, lef):
            continue
        layout = kdb.Layout()
        layout.read(gds)
        layouts[level] = layout
        tops = [cell.name for cell in layout.top_cells()]
        checks.expect(tops == [level], f"{level}: top cell {', '.join(tops)}")
        if tops != [level]:
            continue
        top = layout.cell(level)
        size = lef_pins(lef)[0]
        box = top.dbbox()
        checks.expect(size is not None and abs(box.width() - size[0]) < 0.0005 and abs(box.height() - size[1]) < 0.0005,
                      f"{level}: layout {box.width():.3f} x {box.height():.3f} um, LEF {size}")
        if ABSTRACT_PLAN[level]["keepout"]:
            check_keepout_layout(checks, level, layout, top, ABSTRACT_PLAN[level]["keepout"])
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in ABSTRACT_ONLY)
        checks.expect(not empty, f"{level}: {layout.cells()} cells, every one with geometry"
                      + (": empty " + ", ".join(empty[:6]) if empty else ""))
        placed = collections.Counter(instance.cell.name for instance in top.each_inst())
        for master, count in netlist_ports(netlist)[2].items():
            cell = layout.cell(master)
            if master in ABSTRACT_ONLY:
                checks.expect(placed[master] == count and cell is not None,
                              f"{level}: {master} placed {placed[master]} times (netlist {count}), "
                              f"no geometry: {ABSTRACT_ONLY[master]}")
                continue
            checks.expect(placed[master] == count and cell is not None and not cell.is_empty(),
                          f"{level}: {master} placed {placed[master]} times (netlist {count}), "
                          + ("with geometry" if cell is not None and not cell.is_empty() else "no geometry"))

    if len(layouts) == 2:
        inside = layouts["cfr_top"].cell("cfr_channel")
        own = layouts["cfr_channel"].cell("cfr_channel")
        if inside is not None and own is not None:
            def signature(layout, cell):
                shapes = sorted((str(layout.get_info(index)), cell.shapes(index).size()) for index in layout.layer_indexes()
                                if cell.shapes(index).size())
                children = sorted(layout.cell(child).name for child in cell.each_child_cell())
                return str(cell.dbbox()), shapes, children
            checks.expect(signature(layouts["cfr_top"], inside) == signature(layouts["cfr_channel"], own),
                          "cfr_top: its cfr_channel cell equals the partition's own layout")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump-pins":
        dump_database_pins(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) == 5 and sys.argv[1] == "--dump-abstract":
        dump_abstract(sys.argv[2], sys.argv[3], sys.argv[4])
        return
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default=os.path.join(ROOT, "build", "views"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "views_check"))
    parser.add_argument("--only", default="liberty,timing,pins,abstract,layout")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--cases", default=TIMING_CASES, help="LEVEL:MODE pairs of the timing section")
    parser.add_argument("--threads", type=int, default=4)
    # The model's constraints are scalars, taken at one input transition, and
    # the wire inside to each pin is lumped into the pin's capacitance, which
    # moves a port by a few ps against flat timing. A model that is wrong by more
    # than 10 ps, 40% of the setup uncertainty, is not a usable view.
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    parser.add_argument("--python-odb", default="python3",
                        help="interpreter for the floorplan checks, which start OpenROAD themselves")
    args = parser.parse_args()
    args.views = os.path.abspath(args.views)
    args.work = os.path.abspath(args.work)
    args.corners = args.corners.split()
    args.cases = args.cases.split()
    wrong = [case for case in args.cases if case.count(":") != 1 or case.split(":")[0] not in LEVELS
             or case.split(":")[1] not in MODES]
    if wrong or not args.cases:
        parser.error(f"unknown timing case {', '.join(wrong)}")
    os.makedirs(args.work, exist_ok=True)

    sections = {"liberty": check_liberty, "timing": check_timing, "pins": check_pins,
                "abstract": check_abstract, "layout": check_layout}
    chosen = args.only.split(",")
    unknown = [name for name in chosen if name not in sections]
    if unknown or not chosen:
        parser.error(f"unknown section {', '.join(unknown)}")
    checks = Checks()
    started = time.time()
    print(f"check_views: {args.views}")
    for name in chosen:
        sections[name](args, checks)
    print(f"check_views: {time.time() - started:.0f} s")
    if checks.failures:
        print(f"check_views: FAIL, {len(checks.failures)} of the checks missed")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
