#!/usr/bin/env python3
"""Cycle-based copies of rtl/cfr_stage.v and its detection and scale for stage_harness.sv."""
import os, re, sys

rtl = sys.argv[1]

def read(name):
    return open(os.path.join(rtl, name)).read()

def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"make_stages.py: {what} not found exactly once")
    return text.replace(old, new)

# Squares, multipliers and the root table of detection and scale become 64-bit slots
# on two ports, operands out and results in, so that the harness can pair them
# between the copies. Slot numbers use the genvar of the enclosing loop.
operands = {"cfr_square": ["value"], "cfr_multiplier": ["a", "b"], "cfr_rsq_table": ["index"]}
results = {"cfr_square": ["carry", "sum"], "cfr_multiplier": ["carry", "sum"], "cfr_rsq_table": ["value"]}
instance = re.compile(r"( +)(cfr_square|cfr_multiplier|cfr_rsq_table)(?: #\(\n.*?\n +\))? (u_\w+) \(\n(.*?)\n +\);\n", re.S)

def cut_arithmetic(text, slots, module):
    found = []

    def replace(match):
        indent, kind, name, body = match.groups()
        if name not in slots:
            sys.exit(f"make_stages.py: no slot for {module}.{name}")
        found.append(name)
        ports = dict(re.findall(r"\.(\w+)\((.*?)\),?\n", body + "\n"))
        slot = f"64*({slots[name]}) +: 64"
        inputs = ", ".join(ports[port] for port in operands[kind])
        outputs = ", ".join(ports[port] for port in results[kind])
        return (f"{indent}assign arithmetic_operands[{slot}] = {{{inputs}}};\n"
                f"{indent}assign {{{outputs}}} = arithmetic_results[{slot}];\n")

    text = instance.sub(replace, text)
    if sorted(found) != sorted(slots):
        sys.exit(f"make_stages.py: arithmetic of {module} not as expected")
    return text

# Registers by depth, the number of register stages between them and the stage
# inputs. Depth d is settled d cycles after the gate opens, and pipeline d holds
# them in 512 bits.
def pipeline(text, depths, module):
    declared = set(re.findall(r"^ *(?:output )?reg +(?:\[[^\]]*\] +)?(\w+);", text, re.M))
    declared |= set(re.findall(r"^ *output reg +(?:\[[^\]]*\] +)?(\w+),?$", text, re.M))
    listed = {name.split(".")[-1] for names in depths.values() for name in names}
    if declared != listed:
        sys.exit(f"make_stages.py: registers of {module} not as listed: {sorted(declared ^ listed)}")
    groups = []
    for depth in range(8, 0, -1):
        names = depths.get(depth, [])
        groups.append("{" + ", ".join(names) + "}" if names else "1'b0")
    assign = "  assign pipeline = {" + ",\n                     ".join(f"512'({group})" for group in groups) + "};\n"
    return replace_once(text, "\nendmodule", "\n" + assign + "\nendmodule", module)

def lanes(names, scope, count=2):
    return [f"{scope}[{index}].{name}" for index in range(count) for name in names]

detect_depths = {
    1: lanes(["i_high_square", "i_low_square", "q_high_square", "q_low_square", "i_cross", "q_cross", "correction"],
             "lane_square") + ["threshold_high_square", "threshold_low_square", "threshold_cross"],
    2: lanes(["square_sum"], "lane_square") + ["threshold_square"],
    3: ["previous_magnitude1"],
    4: ["lane0_peak", "lane1_candidate"],
    5: ["peak_valid", "peak_lane"],
}
scale_depths = {
    1: lanes(["shift_c1"], "lane_root"),
    2: lanes(["shift_c2"], "lane_root"),
    3: lanes(["shift_c3", "root_c3"], "lane_root"),
    5: ["scale_lane_c4", "product_high", "product_low", "shift_c4"],
    6: ["scale_lane_c5", "product", "shift_c5"],
    7: ["gain", "selected_data"],
    8: lanes(["gain_term"], "gain_product", 4),
}

# detection and scale on the free clock, clocked only when the gate is open
def gated(name, source, module, slots, count, depths):
    width = 64 * count
    text = replace_once(source, f"module {module} (\n  input  wire        clk,",
                        f"module {name} (\n  input  wire        clk,\n  input  wire        clock_open,\n"
                        f"  output wire [{width - 1}:0] arithmetic_operands,\n"
                        f"  input  wire [{width - 1}:0] arithmetic_results,\n"
                        f"  output wire [4095:0] pipeline,", module)
    if "always @(posedge clk)" not in text:
        sys.exit(f"make_stages.py: no clocked block in {module}")
    text = text.replace("always @(posedge clk)", "always @(posedge clk) if (clock_open)")
    return pipeline(cut_arithmetic(text, slots, module), depths, module)

detect_slots = {"u_i_high_square": "6*lane", "u_i_low_square": "6*lane+1", "u_q_high_square": "6*lane+2",
                "u_q_low_square": "6*lane+3", "u_i_cross": "6*lane+4", "u_q_cross": "6*lane+5",
                "u_threshold_high_square": "12", "u_threshold_low_square": "13", "u_threshold_cross": "14"}
scale_slots = {"u_rsq_table": "lane", "u_root_high": "2", "u_root_low": "3", "u_multiplier": "4+term"}

# allocator with its refill counter on a port, and a copy that refills in 4 cycles
# for the failing run
allocator = read("cfr_gen_alloc.v")
if allocator.count("refill <= 4'd9;") != 2:
    sys.exit("make_stages.py: refill load of cfr_gen_alloc.v not found")
allocator = replace_once(allocator, "  output reg           peak_drop\n);",
                         "  output reg           peak_drop,\n  output wire [3:0]    refill_count\n);", "allocator ports")
allocator = replace_once(allocator, "\nendmodule", "\n  assign refill_count = refill;\n\nendmodule", "allocator end")
short_allocator = allocator.replace("module cfr_gen_alloc #(", "module alloc_refill4 #(")
short_allocator = short_allocator.replace("refill <= 4'd9;", "refill <= 4'd4;")
allocator = allocator.replace("module cfr_gen_alloc #(", "module alloc_probed #(")

# stage: delay lines become ports, detection gate becomes an enable
stage = read("cfr_stage.v")
stage = replace_once(stage, """  input  wire [21*NG-1:0] pm_data
);""", """  input  wire [21*NG-1:0] pm_data,
  input  wire [63:0]      scale_data,
  input  wire [63:0]      signal_data,
  input  wire [336*NG-1:0] multiplier_outputs,
  output wire [64*NG-1:0] probe,
  output wire [69*NG+37:0] cut,
  output wire [959:0]     detect_operands,
  input  wire [959:0]     detect_results,
  output wire [511:0]     scale_operands,
  input  wire [511:0]     scale_results,
  output wire [319*NG-1:0] generator_state,
  output wire [4095:0]    detect_pipeline,
  output wire [4095:0]    scale_pipeline
);""", "port list end")
stage = replace_once(stage, "  wire [63:0] scale_data;\n  wire [63:0] signal_data;\n", "", "delay wires")
delays = re.findall(r"  cfr_delay_line #\(.*?\n  \);\n\n", stage, re.S)
if len(delays) != 2:
    sys.exit("make_stages.py: delay lines not found")
for block in delays:
    stage = stage.replace(block, "")
stage = replace_once(stage, "  wire detect_clk;\n", "", "detection clock wire")
stage = replace_once(stage, "  wire [NG-1:0] grant;\n", "  wire [NG-1:0] grant;\n  wire [3:0]    refill;\n", "grant wire")
stage = replace_once(stage, "    .peak_drop(peak_drop)\n  );", "    .peak_drop(peak_drop),\n    .refill_count(refill)\n  );",
                     "allocator instance")
stage = replace_once(stage, "cfr_peak_detect u_peak_detect (\n    .clk(detect_clk),",
                     "detect_gated u_peak_detect (\n    .clk(coreclk),\n    .clock_open(detect_open),\n"
                     "    .arithmetic_operands(detect_operands),\n    .arithmetic_results(detect_results),\n"
                     "    .pipeline(detect_pipeline),", "detection clock")
stage = replace_once(stage, "cfr_peak_scale u_peak_scale (\n    .clk(detect_clk),",
                     "scale_gated u_peak_scale (\n    .clk(coreclk),\n    .clock_open(detect_open),\n"
                     "    .arithmetic_operands(scale_operands),\n    .arithmetic_results(scale_results),\n"
                     "    .pipeline(scale_pipeline),", "scale clock")

# generators with shared multiplier outputs and their probes, from make_generators.py,
# with every register but the held scale on one more port
if not os.path.exists("generators.v"):
    sys.exit("make_stages.py: run make_generators.py first")
generators = open("generators.v").read()
start = generators.find("module gen_orig_shared (")
if start < 0:
    sys.exit("make_stages.py: gen_orig_shared not found in generators.v")
generator = generators[start:generators.index("endmodule", start) + len("endmodule")]
generator = generator.replace("module gen_orig_shared (", "module gen_stage (")
products = ", ".join(f"tap_product[{term}].product_high, tap_product[{term}].product_low" for term in range(4))
generator = replace_once(generator, "  input  wire [335:0] multiplier_outputs\n);",
                         "  input  wire [335:0] multiplier_outputs,\n  output wire [318:0] state\n);", "generator ports")
generator = replace_once(generator, "\nendmodule",
                         "\n  assign state = {busy, slot, lane, pm_read, pm_addr, slot_valid, slot_extra, slot_lane, word, zero_c9,\n"
                         "                   valid_c9, lane_c9, valid_c10, lane_c10, previous_odd_results, tap_results,\n"
                         f"                   {products}}};\n\nendmodule", "generator end")

stage = replace_once(stage, "      cfr_generator u_generator (", "      gen_stage u_generator (", "generator")
stage = replace_once(stage, "        .pulse_data(pulse_data[68*index +: 68])\n",
                     "        .pulse_data(pulse_data[68*index +: 68]),\n"
                     "        .probe(probe[64*index +: 64]),\n"
                     "        .multiplier_outputs(multiplier_outputs[336*index +: 336]),\n"
                     "        .state(generator_state[319*index +: 319])\n", "generator ports")
stage = replace_once(stage, "\nendmodule", "\n  assign cut = {refill, pulse_data, grant, peak_valid, peak_lane, scale_q, scale_i};\n\nendmodule", "module end")

# mutant 94 on line 56 of cfr_stage.v
gate_enable = "    .enable(enable || (|gen_busy)),\n"
if read("cfr_stage.v").splitlines(True)[55] != gate_enable:
    sys.exit("make_stages.py: line 56 of cfr_stage.v is not the detection gate enable")
gate = re.compile(r"  cfr_clock_gate u_detect_clock_gate \(\n    \.clk\(coreclk\),\n    \.enable\((.*)\),\n"
                  r"    \.test_enable\(scan_en\),\n    \.gated_clk\(detect_clk\)\n  \);\n")

def variant(name, mutate, short):
    text = stage.replace("module cfr_stage #(", f"module {name} #(")
    if mutate:
        text = replace_once(text, gate_enable, "    .enable(1'b1),\n", "detection gate enable")
    if len(gate.findall(text)) != 1:
        sys.exit("make_stages.py: detection clock gate not found")
    text = gate.sub(lambda match: f"  wire detect_open = ({match.group(1)}) || scan_en;\n", text)
    text = replace_once(text, "  cfr_gen_alloc #(", "  alloc_refill4 #(" if short else "  alloc_probed #(", "allocator")
    return text

with open("stages.v", "w") as out:
    out.write("// Generated by make_stages.py from the RTL\n")
    out.write(gated("detect_gated", read("cfr_peak_detect.v"), "cfr_peak_detect", detect_slots, 15, detect_depths) + "\n")
    out.write(gated("scale_gated", read("cfr_peak_scale.v"), "cfr_peak_scale", scale_slots, 8, scale_depths) + "\n")
    out.write(generator + "\n")
    out.write(allocator + "\n")
    out.write(short_allocator + "\n")
    out.write(variant("stage_orig", False, False) + "\n")
    out.write(variant("stage_m94", True, False) + "\n")
    out.write(variant("stage_orig_refill4", False, True) + "\n")
    out.write(variant("stage_m94_refill4", True, True) + "\n")
print("wrote stages.v")
