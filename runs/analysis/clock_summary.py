# Tables of clk_core insertion delay by leaf, level, branch and sibling, from clock_spread.tcl's files.
"""Usage: python3 runs/analysis/clock_summary.py OUT_DIR

Reads clock_sinks_MODE_CORNER.tsv and clock_cells_MODE_CORNER.tsv from OUT_DIR and writes clock_summary.txt there.
The detailed tables are for func at SS, the corner of checks/clock_tree.tcl's 110.9 ps.
"""
import collections
import csv
import statistics
import sys

SCENARIOS = [(m, c) for m in ("func", "shift") for c in ("slow", "typical", "fast")]
KIT = {"slow": "SS", "typical": "TT", "fast": "FF"}


def read(path):
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def table(header, rows):
    cells = [[str(c) for c in header]] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(cells[0], widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)) for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def stats(values):
    return (len(values), f"{min(values):.1f}", f"{statistics.mean(values):.1f}", f"{max(values):.1f}",
            f"{max(values) - min(values):.1f}")


def branch(path):
    """The clock gate a sink hangs under, or the ungated register tree."""
    for cell in path.split(">"):
        if "u_clock_gate" in cell or cell.endswith("_icg"):
            return cell.replace(".u_clock_gate.u_icg", "")
    return "ungated (clk_core_regs)"


def main(out):
    report = []
    say = report.append
    rows = []
    for mode, corner in SCENARIOS:
        try:
            sinks = read(f"{out}/clock_sinks_{mode}_{corner}.tsv")
        except FileNotFoundError:
            continue
        for clock in ("clk_core", "clk_reg"):
            flops = [float(r["latency_ps"]) for r in sinks if r["clock"] == clock and r["kind"] == "flop"]
            mems = [float(r["latency_ps"]) for r in sinks if r["clock"] == clock and r["kind"] == "memory"]
            rows.append((clock, mode, KIT[corner]) + stats(flops) +
                        ((f"{min(mems):.1f} to {max(mems):.1f}",) if mems else ("-",)))
    say("insertion delay at the flops (ps; midway between early and late, as checks/clock_tree.tcl)")
    say(table(("clock", "mode", "corner", "flops", "min", "mean", "max", "spread", "memories"), rows))

    sinks = read(f"{out}/clock_sinks_func_slow.tsv")
    cells = {r["cell"]: r for r in read(f"{out}/clock_cells_func_slow.tsv")}
    flops = sorted((r for r in sinks if r["clock"] == "clk_core" and r["kind"] == "flop"),
                   key=lambda r: float(r["latency_ps"]))
    values = [float(r["latency_ps"]) for r in flops]

    # The two ends
    say("the earliest and latest clk_core flops at SS (func)")
    header = ("end", "register", "ps", "x, y (um)", "leaf", "depth", "gates", "leaf fanout", "leaf net (um)",
              "leaf in / out (ps)")
    rows = []
    for label, group in (("early", flops[:3]), ("late", flops[-3:])):
        for r in group:
            rows.append((label, r["pin"].rsplit("/", 1)[0], r["latency_ps"], f"{r['x_um']}, {r['y_um']}", r["leaf"],
                         r["depth"], r["gates"], r["leaf_fanout"], r["leaf_net_um"],
                         f"{r['leaf_in_ps']} / {r['leaf_out_ps']}"))
    say(table(header, rows))
    for label, r in (("earliest", flops[0]), ("latest", flops[-1])):
        say(f"tree above the {label} flop, {r['pin']} ({r['latency_ps']} ps):")
        lines = []
        for name in r["path"].split(">"):
            c = cells[name]
            lines.append((c["level"], name, c["master"], f"{c['x_um']}, {c['y_um']}", c["in_ps"], c["out_ps"],
                          c["in_slew_ps"], c["fanout"], c["net_um"], c["input_net_um"], c["siblings_on_input"]))
        say(table(("level", "cell", "master", "x, y (um)", "in (ps)", "out (ps)", "in slew", "fanout", "net (um)",
                   "input net (um)", "siblings on input"), lines))

    # Histogram
    say("histogram of clk_core flop insertion at SS (func), 5 ps bins; u = ungated register tree, g = gated")
    low = int(min(values) // 5 * 5)
    bins = collections.Counter()
    for r in flops:
        key = int(float(r["latency_ps"]) // 5 * 5)
        bins[(key, branch(r["path"]).startswith("ungated"))] += 1
    lines = []
    scale = max(bins[(k, u)] + bins[(k, not u)] for k, u in bins) / 60
    for start in range(low, int(max(values)) + 1, 5):
        u = bins[(start, True)]
        g = bins[(start, False)]
        bar = "g" * (max(1, round(g / scale)) if g else 0) + "u" * (max(1, round(u / scale)) if u else 0)
        lines.append(f"{start:5d}-{start + 5:<5d} {g + u:5d}  {bar}")
    say("\n".join(lines))

    # By branch (clock gate) and by depth
    say("clk_core flops by the clock gate above them")
    families = collections.defaultdict(list)
    for r in flops:
        families[branch(r["path"])].append(float(r["latency_ps"]))
    say(table(("branch", "flops", "min", "mean", "max", "spread"),
              [(k,) + stats(v) for k, v in sorted(families.items(), key=lambda kv: statistics.mean(kv[1]))]))
    say("clk_core flops by tree depth (cells from the port) and gates on the way")
    depths = collections.defaultdict(list)
    for r in flops:
        depths[(int(r["depth"]), int(r["gates"]))].append(float(r["latency_ps"]))
    say(table(("depth", "gates", "flops", "min", "mean", "max", "spread"),
              [k + stats(v) for k, v in sorted(depths.items())]))

    # Arrival at each level of the tree, ungated and gated apart
    say("arrival at the output of each level's cells over clk_core flops' paths (ps: min / mean / max)")
    levels = collections.defaultdict(set)
    for r in flops:
        ungated = branch(r["path"]).startswith("ungated")
        for name in r["path"].split(">"):
            levels[(ungated, int(cells[name]["level"]))].add(name)
    rows = []
    for (ungated, level), names in sorted(levels.items()):
        outs = [float(cells[n]["out_ps"]) for n in names]
        wires = [float(cells[n]["in_ps"]) for n in names]
        rows.append(("ungated" if ungated else "gated", level, len(names), f"{min(wires):.1f} / {max(wires):.1f}",
                     f"{min(outs):.1f} / {statistics.mean(outs):.1f} / {max(outs):.1f}"))
    say(table(("tree", "level", "cells", "input min / max", "output min / mean / max"), rows))

    # Siblings
    say("sinks of the leaf siblings (leaf_clkbuf_*) and the memory siblings (memory_clkbuf_*)")
    rows = []
    for r in sinks:
        if r["leaf_kind"] in ("sibling", "memory"):
            c = cells[r["leaf"]]
            rows.append((r["pin"].rsplit("/", 1)[0], r["latency_ps"], r["leaf"], f"{c['x_um']}, {c['y_um']}",
                         c["input_net_um"], f"{c['in_ps']} / {c['out_ps']}"))
    say(table(("register or memory", "ps", "sibling", "x, y (um)", "feed (um)", "in / out (ps)"), rows))
    feeds = collections.defaultdict(list)
    for name, c in cells.items():
        if c["kind"] in ("sibling", "memory"):
            feeds[c["input_net"]].append(name)
    say("leaves on the same feed as a sibling, against the other leaves of the ungated register tree")
    rows = []
    leaves = {r["leaf"] for r in flops}
    on_feed = collections.defaultdict(list)
    for r in flops:
        c = cells[r["leaf"]]
        if c["kind"] != "leaf" or not branch(r["path"]).startswith("ungated"):
            continue
        key = "beside a memory sibling" if any(n.startswith("memory") for n in feeds.get(c["input_net"], [])) else (
            "beside a leaf sibling" if c["input_net"] in feeds else "no sibling on the feed")
        on_feed[key].append(r)
    for key, group in sorted(on_feed.items()):
        lat = [float(r["latency_ps"]) for r in group]
        inputs = [float(cells[r["leaf"]]["in_ps"]) for r in group]
        stage = [float(cells[r["leaf"]]["out_ps"]) - float(cells[r["leaf"]]["in_ps"]) for r in group]
        slews = [float(cells[r["leaf"]]["in_slew_ps"]) for r in group]
        rows.append((key, len({r["leaf"] for r in group}), len(group), f"{statistics.mean(lat):.1f} / {max(lat):.1f}",
                     f"{statistics.mean(inputs):.1f} / {max(inputs):.1f}", f"{statistics.mean(stage):.1f}",
                     f"{statistics.mean(slews):.1f} / {max(slews):.1f}"))
    say(table(("ungated leaves", "leaves", "flops", "flop ps mean / max", "leaf input ps mean / max",
               "leaf stage ps mean", "leaf input slew mean / max"), rows))
    for net, names in sorted(feeds.items()):
        feed_cells = [c for c in cells.values() if c["input_net"] == net]
        say(f"feed {net} ({feed_cells[0]['input_net_um']} um): siblings {', '.join(sorted(names))}; leaves "
            + ", ".join(f"{c['cell']} in {c['in_ps']} slew {c['in_slew_ps']}" for c in
                        sorted(feed_cells, key=lambda c: c["cell"]) if c["kind"] == "leaf"))
    kept = [float(r["latency_ps"]) for r in flops if r["leaf_kind"] != "sibling"]
    say(f"spread without the leaf siblings' flops: {min(kept):.1f} to {max(kept):.1f} ps ({max(kept) - min(kept):.1f})")
    kept = [float(r["latency_ps"]) for r in flops if r["leaf_kind"] != "sibling" and
            cells[r["leaf"]]["input_net"] not in feeds]
    say(f"spread without them and without the leaves on a sibling's feed: {min(kept):.1f} to {max(kept):.1f} ps "
        f"({max(kept) - min(kept):.1f})")
    # Against the rebuild's 347.6 to 414.6 ps (runs/rebuild.rst, README of commit 238f03d); its database is gone.
    below = collections.Counter(branch(r["path"]) for r in flops if float(r["latency_ps"]) < 347.6)
    above = collections.Counter(f"{r['leaf']} on {cells[r['leaf']]['input_net']}" for r in flops
                                if float(r["latency_ps"]) > 414.6)
    say(f"flops below the rebuild's 347.6 ps: {sum(below.values())} ({', '.join(f'{k} {v}' for k, v in below.most_common())})")
    say(f"flops above the rebuild's 414.6 ps: {sum(above.values())} ({', '.join(f'{k} {v}' for k, v in above.most_common())})")
    for fraction in (0.001, 0.01):
        cut = int(len(values) * fraction)
        say(f"spread without the {cut} earliest and {cut} latest flops ({fraction:.1%} each side): "
            f"{values[cut]:.1f} to {values[-cut - 1]:.1f} ps ({values[-cut - 1] - values[cut]:.1f})")

    with open(f"{out}/clock_summary.txt", "w") as file:
        file.write("\n\n".join(report) + "\n")
    print("\n\n".join(report))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/analysis")
