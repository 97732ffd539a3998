#!/usr/bin/env python3
"""Copies of rtl/cfr_final_clip.v for clip_harness.sv, each mutant applied by text."""
import sys

source = open(sys.argv[1]).read()
reader = "{{8{part_low_11[24]}}, part_low_11}"
assert source.count(reader) == 1

def variant(name, flipped):
    text = source.replace("module cfr_final_clip (", f"module {name} (")
    if flipped is not None:
        text = text.replace(reader, "{{8{part_low_11[24]}}, part_low_11 ^ (c == 3 ? %s : 25'd0)}" % flipped)
    return text

mutants = [
    ("clip_orig", None),
    # top's 2: bit 3 of component 3's low partial product inverted where it is read
    ("clip_m2", "25'd8"),
    # not a survivor, for the harness's own failing run: bit 8, the lowest that reaches the result
    ("clip_bad", "25'd256"),
]
with open("final_clips.v", "w") as out:
    for name, flipped in mutants:
        out.write(variant(name, flipped) + "\n")
print("wrote final_clips.v")
