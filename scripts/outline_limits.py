"""Outline goals of a level, read from its locked limits file"""

import os
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def outline_goals(level):
    path = os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    with open(path, "rb") as limits:
        goals = {goal["figure"]: goal for goal in tomllib.load(limits).get("goal", [])}
    wanted = ["die_area_um2"] + (["die_aspect_ratio"] if level == "cfr_top" else [])
    missing = [figure for figure in wanted if figure not in goals]
    if missing:
        raise SystemExit(f"outline_limits: {path} has no goal for " + ", ".join(missing))
    return goals
