#!/usr/bin/env python3
"""Late and early libraries of a level's timing model, with the level's derates in every arc."""

import argparse
import bisect
import collections
import re
import sys

# The written model must agree with the nominal figures of flow/model_timing.tcl
# before they replace its values. Constraints are scalars and agree exactly. A
# clock-to-output table is read at the SDC's load plus the pin's capacitance,
# which stands for the wire to the pin. That wire's resistance is left out, which
# cost up to 16 ps on the longest (scan_out[7], slow corner), so the table is
# moved to the figure before it is scaled.
CONSTRAINT_AGREEMENT = 0.5
TABLE_AGREEMENT = 20.0

CONSTRAINTS = {"setup_rising": "setup", "hold_rising": "hold"}


def read_figures(paths):
    """{(label, kind, port, clock, transition, side): ps}, {port: fF}"""
    figures = {}
    loads = {}
    counts = {}
    path = " and ".join(paths)
    lines = [(name, number, line) for name in paths for number, line in enumerate(open(name), 1)]
    for name, number, line in lines:
        fields = line.split()
        if len(fields) == 7 and fields[1] in ("input", "output"):
            label, kind, port, clock, transition, side, value = fields
            figures[(label, kind, port, clock, transition, side)] = float(value)
        elif len(fields) == 5 and fields[1] == "clock":
            label, _, clock, side, value = fields
            figures[(label, "clock", clock, clock, "", side)] = float(value)
        elif len(fields) == 4 and fields[1] == "load":
            loads[fields[2]] = float(fields[3])
        elif len(fields) == 3 and fields[1] == "ports":
            counts[fields[0]] = int(fields[2])
        else:
            raise ValueError(f"{name} line {number}: unparsed: {line.strip()}")
    if set(counts) != {"derated", "nominal"} or counts["derated"] != counts["nominal"]:
        raise ValueError(f"{path}: incomplete, port counts {counts}")
    return figures, loads


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def write_numbers(values):
    return ", ".join(f"{value:.5f}" for value in values)


def derate(lines, figures, loads, problems, input_transition, pin_transitions=()):
    """The late and the early library, as lists of lines."""
    late, early = [], []
    pin = direction = related = timing_type = table = group = None
    limited = 0
    pin_capacitance = 0.0
    index = None
    replaced = collections.Counter()
    largest_move = (0.0, "")

    def figure(label, kind, port, clock, transition, side):
        key = (label, kind, port, clock, transition, side)
        if key not in figures:
            problems.append(f"{port}: no {label} {side} figure for {timing_type} {transition} from {clock}")
            return None
        return figures[key]

    for line in lines:
        match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match and match.group(1) == "bus":
            group = "bus"
        elif match:
            pin, direction, pin_capacitance, group = match.group(2), None, 0.0, "pin"
        match = re.match(r"\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", line)
        if match:
            pin_capacitance = float(match.group(1))
        match = re.match(r"(\s*)direction\s*:\s*(\w+)\s*;", line)
        if match and group == "pin":
            direction = match.group(2)
            # The input constraints are scalars, taken at the transition of the
            # level's input driver, so the model holds them up to this limit only
            if direction == "input" and input_transition is not None:
                late.append(line)
                early.append(line)
                pin_limit = input_transition
                for pattern, value in pin_transitions:
                    if re.fullmatch(pattern, pin):
                        pin_limit = value
                        replaced[f"max_transition {pattern}"] += 1
                        break
                limit = f"{match.group(1)}max_transition : {pin_limit:.4f};\n"
                late.append(limit)
                early.append(limit)
                limited += 1
                continue
        if re.match(r"\s*timing\s*\(\s*\)", line):
            related = timing_type = None
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(", line)
        if match:
            table, index = match.group(1), None
        match = re.match(r'\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;', line)
        if match:
            index = numbers(match.group(1))
        match = re.match(r'(\s*values\s*\(\s*)"([^"]*)"(\s*\)\s*;.*)$', line, re.S)
        if not match or table in (None, "rise_transition", "fall_transition"):
            late.append(line)
            early.append(line)
            continue

        head, body, tail = match.groups()
        values = numbers(body)
        transition = "rise" if table in ("cell_rise", "rise_constraint") else "fall"
        late_values = early_values = values
        if timing_type in CONSTRAINTS and direction == "input":
            check = CONSTRAINTS[timing_type]
            nominal = figure("nominal", "input", pin, related, transition, check)
            derated = figure("derated", "input", pin, related, transition, check)
            if nominal is not None and derated is not None:
                if len(values) != 1 or abs(values[0] - nominal) > CONSTRAINT_AGREEMENT:
                    problems.append(f"{pin} {timing_type} {transition}: model {values} against nominal {nominal:.3f}")
                late_values = early_values = [derated]
                replaced[timing_type] += 1
        elif timing_type == "rising_edge" and direction == "output":
            nominal = figure("nominal", "output", pin, related, transition, "late")
            derated_late = figure("derated", "output", pin, related, transition, "late")
            derated_early = figure("derated", "output", pin, related, transition, "early")
            if None not in (nominal, derated_late, derated_early):
                if pin not in loads or index is None or len(index) != len(values):
                    problems.append(f"{pin} {table}: no load or index for the table")
                else:
                    # The table counts the pin's own capacitance into its load
                    at_load = interpolate(index, values, loads[pin] + pin_capacitance)
                    if abs(at_load - nominal) > TABLE_AGREEMENT:
                        problems.append(f"{pin} {table}: model {at_load:.3f} at {loads[pin]} + {pin_capacitance} fF "
                                        f"against nominal {nominal:.3f}")
                    move = nominal - at_load
                    largest_move = max(largest_move, (abs(move), pin))
                    late_values = [(value + move) * derated_late / nominal for value in values]
                    early_values = [(value + move) * derated_early / nominal for value in values]
                    replaced[timing_type] += 1
        elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            side = timing_type[:3]
            nominal = figure("nominal", "clock", pin, pin, "", side)
            derated = figure("derated", "clock", pin, pin, "", side)
            if nominal is not None and derated is not None and nominal > 0:
                # Every buffer of the tree takes the same derate, so the
                # measured ratio carries over to the model's own latency
                late_values = early_values = [value * derated / nominal for value in values]
                replaced[timing_type] += 1
        else:
            problems.append(f"{pin}: values of {table} under {timing_type} not handled")
        late.append(f'{head}"{write_numbers(late_values)}"{tail}')
        early.append(f'{head}"{write_numbers(early_values)}"{tail}')
    replaced["max_transition"] = limited
    for pattern, _value in pin_transitions:
        if not replaced[f"max_transition {pattern}"]:
            problems.append(f"no input pin matches --pin-transition {pattern}")
    return late, early, replaced, largest_move


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="library written by write_timing_model")
    parser.add_argument("--figures", required=True, nargs=2, help="nominal and derated figures of flow/model_timing.tcl")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--max-input-transition", type=float, help="slew limit for every input pin, in the library's time unit")
    parser.add_argument("--pin-transition", action="append", default=[], metavar="REGEX=LIMIT",
                        help="slew limit for the input pins whose whole name matches REGEX, in place of the above")
    args = parser.parse_args()

    figures, loads = read_figures(args.figures)
    lines = open(args.model).read().splitlines(keepends=True)
    names = [re.match(r"\s*library\s*\(\s*(\w+)\s*\)", line) for line in lines[:5]]
    names = [match.group(1) for match in names if match]
    if len(names) != 1:
        sys.exit(f"derate_model.py: no library line in {args.model}")
    pin_transitions = []
    for entry in args.pin_transition:
        pattern, separator, value = entry.rpartition("=")
        if not separator or not pattern:
            sys.exit(f"derate_model.py: --pin-transition {entry} is not REGEX=LIMIT")
        pin_transitions.append((pattern, float(value)))
    if pin_transitions and args.max_input_transition is None:
        sys.exit("derate_model.py: --pin-transition needs --max-input-transition")
    problems = []
    late, early, replaced, largest_move = derate(lines, figures, loads, problems, args.max_input_transition,
                                                 pin_transitions)
    for number, line in enumerate(early):
        if re.match(rf"\s*library\s*\(\s*{names[0]}\s*\)", line):
            early[number] = line.replace(names[0], names[0] + "_early", 1)
            break

    header = (f"/* Generated by scripts/derate_model.py from {args.model.split('/')[-1]} and flow/model_timing.tcl:\n"
              f"   the level's derates are in every arc, so it is not derated again. {{}} */\n")
    with open(args.late, "w") as stream:
        stream.write(header.format("Late library: the latest clock-to-output delays"))
        stream.writelines(late)
    with open(args.early, "w") as stream:
        stream.write(header.format("Early library, for hold: the earliest clock-to-output delays"))
        stream.writelines(early)
    print(f"derate_model.py: {args.late}, {args.early}: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(replaced.items()))
          + f"; largest table move {largest_move[0]:.2f} ps ({largest_move[1]})")
    if problems:
        print("\n".join("  " + problem for problem in problems[:20]))
        sys.exit(f"derate_model.py: {len(problems)} problems")


if __name__ == "__main__":
    main()
