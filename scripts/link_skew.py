#!/usr/bin/env python3
"""Link skew record: the aligning bench runs, one row per alignment, as doc/link_skew.rst."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "cfr_top_tb.sv"
BENCH_TOP = "cfr_top_tb"
SRAM_MODEL = Path("/opt/orfs/flow/platforms/asap7/verilog/fakeram7_64x21.v")
PERIOD_NS = 0.8138
LATENCY_LIMIT = 54
MAX_SKEW = 6
CHANNELS = 4

# The bench's own runs first, then the same tests on other random streams
RUNS = [
    ("align_sweep", None),
    ("realign", None),
    ("align_sweep", 2),
    ("realign", 2),
    ("align_sweep", 3),
    ("realign", 3),
]

CLOCK_GATE_MODEL = """\
module ICGx1_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

HEADER = re.compile(r"^test (\w+), core clock period (\d+) ps$")
ALIGN = re.compile(r"^ALIGN (\d+) stop (-?\d+) sysref (-?\d+) release (-?\d+)((?: ch\d -?\d+ -?\d+ -?\d+){4})$")
CHANNEL = re.compile(r" ch(\d) (-?\d+) (-?\d+) (-?\d+)")
WINDOW = re.compile(r"^WINDOW (\d+) words (-?\d+) compared (\d+) errors (\d+)$")
FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$")
TOTALS = re.compile(r"^(\d+) core cycles, (\d+) output words compared, (\d+) checked against the clip limit, (\d+) errors$")
# Lines that carry nothing for the record
SWEEP = re.compile(r"^arm phases covered (\d+), SYSREF edge (-?\d+) to (-?\d+) cycles after the stop$")
KNOWN = re.compile(r"^(case \w+: \d+ words per channel|ERROR: .*|BENCH (PASS|FAIL)|- .*|)$")


class RecordError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"{' '.join(command)}\ntime-out after {timeout} s\n")
        raise RecordError(f"{command[0]} ran past {timeout} s, see {log}")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result


def build_bench(build, jobs, timeout):
    if shutil.which("verilator") is None:
        raise RecordError("verilator not found on PATH")
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    for path in sources + [BENCH, SRAM_MODEL]:
        if not path.is_file():
            raise RecordError(f"missing file {path}")
    models = build / "models.v"
    models.write_text(CLOCK_GATE_MODEL)

    # The platform's SRAM model ORs each write into the old word. That is harmless
    # from an all-zero start only, so the copy we compile writes the word plainly.
    model_text, writes = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);",
                                 "mem[addr_in] <= wd_in;", SRAM_MODEL.read_text())
    if writes != 1 and "mem[addr_in] <= (wd_in);" not in model_text:
        raise RecordError(f"no write statement found in {SRAM_MODEL}")
    sram = build / SRAM_MODEL.name
    sram.write_text(model_text)
    objects = build / "obj"
    shutil.rmtree(objects, ignore_errors=True)

    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--Mdir", str(objects), "--cc", "--main", "--exe", "--top-module", BENCH_TOP, "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique", f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}",
               str(models), str(sram)] + [str(path) for path in sources] + [str(BENCH)]
    result = run(command, build / "verilate.log", timeout)
    if result.returncode != 0:
        raise RecordError(f"verilator exited with {result.returncode}, see {build / 'verilate.log'}")
    result = run(["make", "-s", "-C", str(objects), "-f", f"V{BENCH_TOP}.mk", f"-j{jobs}",
                  "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], build / "compile.log", timeout)
    image = objects / "bench"
    if result.returncode != 0 or not image.is_file():
        raise RecordError(f"the bench did not compile, see {build / 'compile.log'}")
    return image


def run_name(test, seed):
    return test if seed is None else f"{test}.seed{seed}"


def plusargs_of(test, seed):
    plusargs = [f"+test={test}", f"+period_ns={PERIOD_NS}"]
    if seed is not None:
        plusargs += [f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    return plusargs


def plusargs_text(test, seed):
    return " ".join(argument for argument in plusargs_of(test, seed) if not argument.startswith("+period"))


def simulate(image, build, timeout):
    for test, seed in RUNS:
        plusargs = plusargs_of(test, seed)
        log = build / f"{run_name(test, seed)}.log"
        started = time.monotonic()
        result = run([str(image)] + plusargs, log, timeout)
        print(f"{run_name(test, seed)}: exit {result.returncode}, {time.monotonic() - started:.1f} s")


def parse_log(path, test):
    if not path.is_file():
        raise RecordError(f"missing bench log {path}")
    lines = path.read_text().splitlines()[1:]
    record = {"alignments": [], "windows": {}, "figures": {}, "errors": [], "totals": None, "verdict": None,
              "period": None, "sweep": None}
    for line in lines:
        match = HEADER.match(line)
        if match:
            if match.group(1) != test:
                raise RecordError(f"{path}: the log is of test {match.group(1)}, not {test}")
            record["period"] = int(match.group(2))
            continue
        match = ALIGN.match(line)
        if match:
            channels = CHANNEL.findall(match.group(5))
            if [int(k) for k, _, _, _ in channels] != list(range(CHANNELS)):
                raise RecordError(f"{path}: channels out of order in: {line}")
            record["alignments"].append({
                "number": int(match.group(1)),
                "stop": int(match.group(2)),
                "sysref": int(match.group(3)),
                "release": int(match.group(4)),
                "skew": [int(skew) for _, skew, _, _ in channels],
                "phase": [int(phase) for _, _, phase, _ in channels],
                "first": [int(first) for _, _, _, first in channels],
            })
            continue
        match = WINDOW.match(line)
        if match:
            number = int(match.group(1))
            if number in record["windows"]:
                raise RecordError(f"{path}: window {number} twice")
            record["windows"][number] = {"words": int(match.group(2)), "compared": int(match.group(3)),
                                         "errors": int(match.group(4))}
            continue
        match = FIGURE.match(line)
        if match:
            record["figures"][match.group(1)] = float(match.group(2))
            continue
        match = SWEEP.match(line)
        if match:
            record["sweep"] = [int(value) for value in match.groups()]
            continue
        match = TOTALS.match(line)
        if match:
            record["totals"] = [int(value) for value in match.groups()]
            continue
        if line.startswith("ERROR:"):
            record["errors"].append(line)
        if line in ("BENCH PASS", "BENCH FAIL"):
            record["verdict"] = line.split()[1]
        if not KNOWN.match(line):
            raise RecordError(f"{path}: unparsed line: {line}")

    if record["period"] is None:
        raise RecordError(f"{path}: no test line")
    if record["verdict"] is None:
        raise RecordError(f"{path}: no BENCH PASS or BENCH FAIL line, the run did not reach its end")
    if record["totals"] is None:
        raise RecordError(f"{path}: no totals line")
    if not record["alignments"]:
        raise RecordError(f"{path}: no ALIGN lines")
    if test == "align_sweep" and record["sweep"] is None:
        raise RecordError(f"{path}: no line of arm phases covered")
    for name in ("release_latency_cycles", "latency_spread_cycles"):
        if name not in record["figures"]:
            raise RecordError(f"{path}: no FIGURE {name}")
    numbers = [alignment["number"] for alignment in record["alignments"]]
    if numbers != list(range(len(numbers))):
        raise RecordError(f"{path}: alignments numbered {numbers[:8]}..., not 0 to {len(numbers) - 1}")
    if record["verdict"] == "PASS" and sorted(record["windows"]) != numbers:
        raise RecordError(f"{path}: WINDOW lines {sorted(record['windows'])} do not match the alignments")
    return record


def judge(record):
    period = record["period"]
    rows = []
    for alignment in record["alignments"]:
        window = record["windows"].get(alignment["number"])
        latencies = [first - alignment["release"] if first >= 0 else None for first in alignment["first"]]
        offsets = [skew * period + phase for skew, phase in zip(alignment["skew"], alignment["phase"])]
        apart = (max(offsets) - min(offsets)) / period
        skew_span = max(alignment["skew"]) - min(alignment["skew"])
        started = all(latency is not None for latency in latencies)
        same_cycle = started and len(set(latencies)) == 1
        checked = window is not None and window["compared"] > 0 and window["errors"] == 0
        aligned = same_cycle and checked
        within = started and max(latencies) <= LATENCY_LIMIT
        rows.append({
            **alignment,
            "latency": latencies,
            "apart": apart,
            "skew_span": skew_span,
            "window": window,
            "aligned": aligned,
            "pass": aligned and within and skew_span <= MAX_SKEW,
        })
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def commit():
    result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise RecordError("git describe gave no commit")
    return result.stdout.strip()


def write_record(output, records, tool_version):
    text = [
        ".. Generated by scripts/link_skew.py (make link-skew). Do not edit.",
        f".. Commit {commit()}, bench tb/cfr_top_tb.sv on the RTL of design.json, {tool_version}, runs:",
    ] + [f"..   {plusargs_text(test, seed)}" for test, seed in RUNS] + [
        "",
        "Link skew and realignment",
        "=========================",
        "",
        "The four links reach the block on their own recovered clocks, up to 6 link clock cycles apart and",
        "drifting in phase. Every alignment must release the four elastic buffers on one core cycle, so that",
        "the outputs stay sample-aligned across the channels at one latency, and that latency must be at",
        f"most {LATENCY_LIMIT} core cycles from the release register to the output register in every channel.",
        "This record lists every alignment of the bench's two skew tests. In ``align_sweep`` the arm is",
        "written in traffic at every phase of the SYSREF period, with new link skews and phases each time.",
        "In ``realign`` there are eight alignments, and between them the link phases drift by up to 40 ps",
        "every 48 core cycles. Each test also runs on two other random streams of the bench (``+seed=2``",
        "and ``+seed=3``, with random initial register and SRAM contents), which give other skews and",
        "phases.",
        "",
        "How to read the tables",
        "----------------------",
        "",
        "Alignment 0 of each run is the first one after reset, armed with SYSREF held off. The later ones",
        "are armed in traffic, and alignment 4 of ``realign`` holds SYSREF off as well. For each link the",
        "bench sets a skew in whole link clock cycles (its start of multiblock comes that many cycles after",
        "the earliest one) and a phase in picoseconds (where its clock edge falls inside a core cycle). A",
        "new phase is reached at up to 100 ps per cycle, so the link clocks are still moving while the arm",
        "takes effect. *Apart* is the span of skew times period plus phase over the four links, in link",
        "clock cycles. *Stop to SYSREF* counts core cycles from the fall of ``tx_valid`` after the arm to",
        "the SYSREF edge that was taken. *Latency* counts core cycles from the cycle in which the release",
        "register is set to the first output word with ``tx_valid``, in each channel. An alignment counts",
        "as *aligned* when all four channels start in the same cycle and every word of the traffic checked",
        "after it (*Words checked*, the bench's wait before the next arm) equals the reference model's word for",
        "word from the start of multiblock. The channels then carry the same sample of every multiblock",
        "in the same cycle.",
        "",
        "Summary",
        "-------",
        "",
    ]
    summary = []
    failures = []
    for (test, seed), record in records:
        rows = judge(record)
        name = run_name(test, seed)
        latencies = [latency for row in rows for latency in row["latency"] if latency is not None]
        passed = record["verdict"] == "PASS" and all(row["pass"] for row in rows)
        if not passed:
            failures.append(name)
        summary.append([
            f"``{name}``",
            len(rows),
            f"{min(row['skew_span'] for row in rows)} to {max(row['skew_span'] for row in rows)}",
            f"{max(row['apart'] for row in rows):.2f}",
            f"{min(latencies)} to {max(latencies)}" if latencies else "none",
            sum(1 for row in rows if row["aligned"]),
            record["totals"][1],
            record["verdict"].lower(),
            "pass" if passed else "FAIL",
        ])
    text += table(["Run", "Alignments", "Skew span", "Apart, most", "Latency", "Aligned", "Words compared",
                   "Bench", "Result"], summary)
    text += [
        "",
        f"Skew span and *apart* are in link clock cycles, latency in core cycles (limit {LATENCY_LIMIT}, equal",
        "in every channel). *Words compared* counts the output words of all four channels that the bench",
        "checked against the model over the whole run, and *words checked* in the tables below those of",
        "the traffic after one alignment.",
        "",
        "What was run",
        "------------",
        "",
        "These runs are RTL simulations in Verilator, with the bench compiled as sign-off compiles it. The",
        "clock gate and the SRAM are zero-delay models. The platform's SRAM model ORs every write into the",
        "word it replaces, which only an all-zero start hides, so the copy we compile writes the word",
        "plainly. With the model as it stands, the seeded runs fail on their first words.",
        "",
        "The record was not made on the netlists. Sign-off runs both tests on the synthesized and the final",
        "netlists of each level (the top's netlist with the partitions in RTL, and the partition's netlist",
        "four times in the RTL top), without delays, and judges them with the bench's own checks. No run",
        "simulates the whole block as netlists at once, and no run has gate or wire delays, so the timing",
        "of the release and of the pointer crossings rests on static timing.",
        "",
    ]
    for (test, seed), record in records:
        name = run_name(test, seed)
        rows = judge(record)
        title = f"Run ``{name}``"
        text += [title, "-" * len(title), ""]
        header = ["Align", "Stop to SYSREF", "Skew ch0-3", "Phase ch0-3 (ps)", "Apart", "Latency ch0-3",
                  "Words checked", "Aligned", "Result"]
        cells = []
        for row in rows:
            window = row["window"]
            cells.append([
                row["number"],
                row["sysref"] - row["stop"] if row["stop"] >= 0 and row["number"] > 0 else "idle",
                " ".join(str(skew) for skew in row["skew"]),
                " ".join(str(phase) for phase in row["phase"]),
                f"{row['apart']:.2f}",
                " ".join("none" if latency is None else str(latency) for latency in row["latency"]),
                window["compared"] if window else "none",
                "yes" if row["aligned"] else "no",
                "pass" if row["pass"] else "FAIL",
            ])
        text += table(header, cells)
        text += ["", f"The bench reports release latency {record['figures']['release_latency_cycles']:.0f} and "
                     f"spread {record['figures']['latency_spread_cycles']:.0f} cycles, "
                     f"{record['totals'][1]} words compared and {record['totals'][3]} errors "
                     f"(BENCH {record['verdict']}).", ""]
        if record["sweep"]:
            covered, nearest, farthest = record["sweep"]
            text += [f"The arm met {covered} of the 64 phases of the SYSREF period, and the SYSREF edge taken came "
                     f"{nearest} to {farthest} core cycles after the stop.", ""]
        if record["errors"]:
            text += ["Its first error lines:", ""] + [f"    {line}" for line in record["errors"][:5]] + [""]
    output.write_text("\n".join(text).rstrip() + "\n")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "link_skew"), help="output folder")
    parser.add_argument("--output", default=str(ROOT / "doc" / "link_skew.rst"), help="record to write")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    parser.add_argument("--logs-only", action="store_true", help="write the record from the logs in --build")
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
        if not version:
            raise RecordError("verilator gave no version")
        if not arguments.logs_only:
            image = build_bench(build, arguments.jobs, arguments.timeout)
            simulate(image, build, arguments.timeout)
        records = [((test, seed), parse_log(build / f"{run_name(test, seed)}.log", test)) for test, seed in RUNS]
        failures = write_record(Path(arguments.output), records, version.split(" rev")[0])
    except RecordError as error:
        print(f"link_skew: FAIL: {error}")
        return 1
    print(f"link_skew: wrote {arguments.output} in {time.monotonic() - started:.0f} s")
    if failures:
        print(f"link_skew: FAIL: {', '.join(failures)}")
        return 1
    print("link_skew: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
