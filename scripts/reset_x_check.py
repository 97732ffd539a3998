#!/usr/bin/env python3
"""Four-state reset simulation of cfr_top in Icarus Verilog."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "cfr_reset_x_tb.sv"
BENCH_TOP = "cfr_reset_x_tb"
SRAM_MODEL = Path("/opt/orfs/flow/platforms/asap7/verilog/fakeram7_64x21.v")
PASS_LINE = "RESET X CHECK PASS"
FAIL_LINE = "RESET X CHECK FAIL"


def fail(message):
    print(f"reset_x_check: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {timeout} s\n")
        fail(f"{command[0]} ran past {timeout} s")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "reset_x"), help="output folder")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each tool")
    parser.add_argument("plusargs", nargs="*", help="bench options, e.g. +skip=core_rst_n or +reset_cycles=4")
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # tools
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(version[0] if version else "iverilog: no version line")

    # sources
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    for path in sources + [BENCH, SRAM_MODEL]:
        if not path.is_file():
            fail(f"missing file {path}")
    options = [f"-I{ROOT / folder}" for folder in design.get("inc", [])]
    defines = design.get("defines", [])
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    options += [f"-D{define}" for define in defines]

    # Icarus can't parse the edge path in the model's specify block, so we compile
    # a copy without it. Timing checks play no part in a zero-delay run.
    model_text = SRAM_MODEL.read_text()
    if "module fakeram7_64x21" not in model_text:
        fail(f"{SRAM_MODEL} holds no fakeram7_64x21 module")
    sram = build / SRAM_MODEL.name
    sram.write_text(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", model_text, flags=re.S | re.M))

    # compile
    image = build / "cfr_reset_x.vvp"
    image.unlink(missing_ok=True)
    compile_command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image)] + options
    compile_command += [str(BENCH)] + [str(path) for path in sources] + [str(sram)]
    result = run(compile_command, build / "compile.log", arguments.timeout)
    if result.returncode != 0 or not image.is_file():
        print(result.stdout + result.stderr)
        fail(f"iverilog exited with {result.returncode}, see {build / 'compile.log'}")

    # simulate
    result = run(["vvp", "-n", str(image)] + arguments.plusargs, build / "simulation.log", arguments.timeout)
    output = result.stdout + result.stderr
    print(output, end="")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}")
    lines = output.splitlines()
    if FAIL_LINE in output:
        fail(f"the bench reports a failure, see {build / 'simulation.log'}")
    if PASS_LINE not in lines:
        fail("the simulation did not reach its end")
    print(f"reset_x_check: PASS in {seconds:.1f} s")


if __name__ == "__main__":
    main()
