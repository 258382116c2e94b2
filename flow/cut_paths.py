#!/usr/bin/env python3
"""Worst clk_core setup path at SS and hold path at FF in each mode, cut from sign-off's timing reports

Usage: cut_paths.py TIMING_DIR OUT LABEL, where TIMING_DIR is build/signoff/NAME/timing."""
import sys, os
root, out, label = sys.argv[1], sys.argv[2], sys.argv[3]
lines = ["Worst clk_core paths from signoff run signoff/dbf.toml on %s, cut by flow/cut_paths.py from" % label,
         "build/signoff/dbf/timing/MODE/CORNER/setup.rpt and hold.rpt (the first path of the clk_core",
         "group in each); times in ns.", ""]
for mode in ("func", "shift"):
    for corner, kind in (("SS", "setup"), ("FF", "hold")):
        text = open(os.path.join(root, mode, corner, kind + ".rpt")).read()
        blocks = ["Startpoint:" + b for b in text.split("Startpoint:")[1:]]
        pick = next((b for b in blocks if "Path Group: clk_core" in b), None)
        if pick is None:
            sys.exit("no clk_core path in %s %s %s" % (mode, corner, kind))
        end = pick.find("slack (")
        pick = pick[: pick.find("\n", end) + 1] if end >= 0 else pick
        lines.append("=== %s, %s, %s" % (mode, corner, kind))
        lines.append(pick.rstrip("\n"))
        lines.append("")
open(out, "w").write("\n".join(lines))
