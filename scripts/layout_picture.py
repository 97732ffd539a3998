#!/usr/bin/env python3
"""Renders a placed or routed database to a PNG for the run records."""

import argparse
import os
import subprocess
import sys
import tempfile

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

RENDER = r'''
import pya
lefs = LEFS.split(",")
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(DEF, options, True)
view.max_hier()
if LAYERS:
    wanted = LAYERS.split(",")
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name = properties.source_name or properties.name or ""
        properties.visible = any(name == item or name.startswith(item + ".") for item in wanted)
        layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(PNG, int(WIDTH), int(HEIGHT))
'''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", action="append", default=[], help="extra LEF (macros, partitions)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--height", type=int, default=560)
    parser.add_argument("--layers", default="", help="comma-separated layers to show, for routed layouts")
    args = parser.parse_args()

    work = tempfile.mkdtemp(prefix="cfr_picture_")
    def_file = os.path.join(work, "layout.def")
    tcl = os.path.join(work, "write_def.tcl")
    with open(tcl, "w") as handle:
        handle.write(f"read_db {os.path.abspath(args.odb)}\nwrite_def {def_file}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", tcl], check=True, stdout=subprocess.DEVNULL)

    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", name) for name in
             ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
    lefs += [os.path.abspath(lef) for lef in args.lef]
    script = os.path.join(work, "render.py")
    with open(script, "w") as handle:
        handle.write(RENDER)
    subprocess.run(["klayout", "-zz", "-r", script,
                    "-rd", f"LEFS={','.join(lefs)}", "-rd", f"DEF={def_file}",
                    "-rd", f"PNG={os.path.abspath(args.png)}",
                    "-rd", f"WIDTH={args.width}", "-rd", f"HEIGHT={args.height}",
                    "-rd", f"LAYERS={args.layers}"], check=True)
    if not os.path.exists(args.png):
        sys.exit("no picture written")


if __name__ == "__main__":
    main()
