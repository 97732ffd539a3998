#!/usr/bin/env python3
"""Cycle-based copies of rtl/cfr_generator.v for the formal harness: each
'posedge gated_clk' block becomes a coreclk block enabled by the gate's enable
(what the ICG passes), and each mutant is applied by text."""
import re, sys

source = open(sys.argv[1]).read()

# ICG: the edge passes when enable or test enable was high in the cycle before it
body = source.replace("always @(posedge gated_clk)", "always @(posedge coreclk) if (gate_open)")
body = body.replace("""  cfr_clock_gate u_clock_gate (
    .clk(coreclk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );""", "  wire gate_open = clock_enable | scan_en;")
assert "gated_clk)" not in body.replace("wire gated_clk;", "")

# probes for the harness: the word register's use and the idle state behind a closed gate
body = body.replace("""  output wire [67:0] pulse_data
);""", """  output wire [67:0] pulse_data,
  output wire [63:0] probe
);""")
body = body.replace("""endmodule""", """  wire idle_state = !busy && slot_valid == 3'd0 && slot_extra == 3'd0 && !valid_c9 && !valid_c10 && zero_c9
                  && tap_results == 68'd0 && previous_odd_results == 34'd0
                  && slot_lane == {3{lane}} && lane_c9 == lane && lane_c10 == lane;
  assign probe = {held_scale_q, held_scale_i, word, 7'd0, idle_state, clock_enable, slot_valid[1] && !slot_extra[1],
                  word_valid && !word_extra};

endmodule""")

def variant(name, old, new):
    text = body.replace("module cfr_generator (", f"module {name} (")
    if old is not None:
        assert text.count(old) == 1, (name, old)
        text = text.replace(old, new)
    return text

mutants = [
    ("gen_orig", None, None),
    # 1: pm_read's value after the busy branch stuck at 1
    ("gen_m1", """      pm_read <= (slot < 5'd15);
      if (slot < 5'd15)
        pm_addr[3:0] <= slot[3:0] + 4'd1;
    end
  end""", """      pm_read <= 1'b1;
      if (slot < 5'd15)
        pm_addr[3:0] <= slot[3:0] + 4'd1;
    end else begin
      pm_read <= 1'b1;
    end
  end"""),
    # 24: slot[3] stuck at 0 in pm_read's compare only
    ("gen_m24", "      pm_read <= (slot < 5'd15);", "      pm_read <= ({slot[4], 1'b0, slot[2:0]} < 5'd15);"),
    # 2: not a survivor, for the harness's own failing run: the last word is never read
    ("gen_bad", "      pm_read <= (slot < 5'd15);", "      pm_read <= (slot < 5'd14);"),
    # 99: rst_n stuck at 0 in the clock enable
    ("gen_m99", "wire clock_enable = !rst_n || grant || active;", "wire clock_enable = 1'b1 || grant || active;"),
    # top's 100: rst_n inverted in the clock enable
    ("gen_m100", "wire clock_enable = !rst_n || grant || active;", "wire clock_enable = rst_n || grant || active;"),
]

# The same copies with the multipliers' outputs taken from a port, so that a harness
# can give both copies the same free values. Only sound where the harness also shows
# that the copies' multiplier inputs agree whenever a product is used.
def shared(text):
    blocks = re.findall(r"      cfr_multiplier #\(.*?\n      \);\n", text, re.S)
    assert len(blocks) == 2 and "u_high" in blocks[0] and "u_low" in blocks[1]
    text = text.replace(blocks[0], """      assign high_sum = multiplier_outputs[84*term +: 21];
      assign high_carry = multiplier_outputs[84*term + 21 +: 21];
""")
    text = text.replace(blocks[1], """      assign low_sum = multiplier_outputs[84*term + 42 +: 21];
      assign low_carry = multiplier_outputs[84*term + 63 +: 21];
""")
    return text.replace("  output wire [63:0] probe\n);", "  output wire [63:0] probe,\n  input  wire [335:0] multiplier_outputs\n);")

with open("generators.v", "w") as out:
    for name, old, new in mutants:
        out.write(variant(name, old, new) + "\n")
    for name, old, new in mutants:
        if name in ("gen_orig", "gen_m100"):
            out.write(shared(variant(name + "_shared", old, new)) + "\n")
print("wrote generators.v")
