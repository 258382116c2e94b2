# Tables of the hold buffers, their endpoints and those endpoints' slack before repair, from hold_chains.tcl's files.
"""Usage: python3 runs/analysis/hold_summary.py OUT_DIR

Reads hold_buffers.tsv, hold_buffer_stages.tsv and hold_endpoints_MODE_CORNER.tsv from OUT_DIR and writes
hold_summary.txt (the tables of runs/hold-clock-analysis.rst) and hold_endpoints_all.tsv there.
"""
import collections
import csv
import math
import statistics
import sys

MODES = ("func", "shift")
CORNERS = (("fast", "FF"), ("typical", "TT"), ("slow", "SS"))
SCENARIOS = [(mode, corner) for mode in MODES for corner, _ in CORNERS]
KIT = dict(CORNERS)
MARGINS = (8.0, 15.0)
KINDS = ("scan SI", "functional D", "memory input", "output port")
ROOT = __import__("os").path.abspath(__import__("os").path.join(__import__("os").path.dirname(__file__), "..", ".."))


def read(path):
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def number(text):
    return None if text in ("-", "") else float(text)


def kind_class(kind):
    return kind if kind in KINDS else "other"


def table(header, rows):
    """An RST simple table."""
    cells = [[str(c) for c in header]] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(cells[0], widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)) for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def quantiles(values):
    if not values:
        return "-"
    values = sorted(values)
    pick = lambda q: values[min(len(values) - 1, int(q * (len(values) - 1) + 0.5))]
    return f"{pick(0.1):.1f} / {pick(0.5):.1f} / {pick(0.9):.1f}"


def branch(path):
    """The clock gate a sink hangs under, or the ungated register tree (as clock_summary.py)."""
    for cell in path.split(">"):
        if "u_clock_gate" in cell or cell.endswith("_icg"):
            return cell.replace(".u_clock_gate.u_icg", "")
    return "ungated"


def relation(entry, scenario, sinks):
    """Where the launching and capturing clock pins of an endpoint's worst path sit in the tree."""
    launch, capture = entry[scenario]["launch"], entry[scenario]["capture"]
    if launch not in sinks:
        return "launched from a port"
    if capture not in sinks:
        return "other"
    (leaf_l, branch_l, kind_l), (leaf_c, branch_c, kind_c) = sinks[launch], sinks[capture]
    if "memory" in (kind_l, kind_c):
        return "memory clock at one end"
    if leaf_l == leaf_c:
        return "same leaf"
    if branch_l == branch_c:
        return f"same branch ({'ungated' if branch_l == 'ungated' else 'gated'}), other leaf"
    if "ungated" in (branch_l, branch_c):
        return "gated to ungated" if branch_c == "ungated" else "ungated to gated"
    return "between two gated branches"


def main(out):
    buffers = read(f"{out}/hold_buffers.tsv")
    stage_of = {row["buffer"]: row["stage"] for row in read(f"{out}/hold_buffer_stages.tsv")}
    timing = {s: {row["endpoint"]: row for row in read(f"{out}/hold_endpoints_{s[0]}_{s[1]}.tsv")} for s in SCENARIOS}
    report = []
    say = report.append

    # Buffers: names, masters, stages and chains
    masters = collections.Counter((b["buffer"].rstrip("0123456789"), b["master"]) for b in buffers)
    say("buffers by name prefix and master")
    say(table(("prefix", "master", "buffers"), [(p, m, n) for (p, m), n in sorted(masters.items())]))
    stages = collections.Counter(stage_of[b["buffer"]] for b in buffers)
    say("buffers by the stage that added them")
    say(table(("stage", "buffers"), [(s, stages[s]) for s in
                                     ("tree", "global_route", "eco1", "eco2", "eco3", "eco4") if s in stages]))
    chains = collections.defaultdict(list)
    for b in buffers:
        chains[b["head"]].append(b)
    sizes = collections.Counter(min(len(c), 6) for c in chains.values())
    depths = collections.Counter(min(max(int(b["depth"]) for b in c), 6) for c in chains.values())
    say(f"chains (trees of hold buffers below one head): {len(chains)}")
    say(table(("buffers or depth", "chains by size", "chains by depth"),
              [(("6+" if k == 6 else k), sizes.get(k, 0), depths.get(k, 0)) for k in range(1, 7)]))

    # Endpoints: all that any buffer reaches, and those whose hold slack the buffers change
    served = collections.defaultdict(set)
    for b in buffers:
        for name in filter(None, b["endpoints"].split(",")):
            served[b["buffer"]].add(name)
    first = timing[("func", "fast")]
    endpoints = sorted(first)
    worst = {}
    merged = []
    for name in endpoints:
        rows = {s: timing[s].get(name) for s in SCENARIOS}
        entry = {"kind": kind_class(first[name]["kind"]), "raw_kind": first[name]["kind"], "direct": first[name]["direct"]}
        for s, row in rows.items():
            entry[s] = None if row is None or number(row["slack_before"]) is None else {
                "now": number(row["slack_now"]), "before": number(row["slack_before"]),
                "skew": number(row["skew_before"]), "launch": row["launch_pin"], "capture": row["capture_pin"],
                "buffers": int(row["buffers_on_path"] or 0)
                if row["buffers_on_path"] != "-" else 0}
        timed = [(entry[s]["before"], s) for s in SCENARIOS if entry[s]]
        entry["worst"] = min(timed) if timed else (math.inf, None)
        entry["delay"] = max((entry[s]["now"] - entry[s]["before"] for s in SCENARIOS if entry[s]), default=0.0)
        worst[name] = entry
        merged.append([name, entry["raw_kind"], entry["direct"]] +
                      [f"{entry[s]['before']:.2f}" if entry[s] else "-" for s in SCENARIOS] +
                      [f"{entry[s]['skew']:.2f}" if entry[s] else "-" for s in SCENARIOS])
    with open(f"{out}/hold_endpoints_all.tsv", "w") as file:
        file.write("\t".join(["endpoint", "kind", "direct"] + [f"before_{m}_{KIT[c]}" for m, c in SCENARIOS] +
                             [f"skew_{m}_{KIT[c]}" for m, c in SCENARIOS]) + "\n")
        for row in merged:
            file.write("\t".join(row) + "\n")

    delayed = [n for n in endpoints if worst[n]["delay"] > 0.05]
    say(f"endpoints in the buffers' fanout: {len(endpoints)}; whose hold slack the buffers raise: {len(delayed)}")
    by_kind = collections.Counter(worst[n]["kind"] for n in endpoints)
    by_kind_delayed = collections.Counter(worst[n]["kind"] for n in delayed)
    by_kind_direct = collections.Counter(worst[n]["kind"] for n in endpoints if worst[n]["direct"] == "1")
    others = collections.Counter(worst[n]["raw_kind"] for n in delayed if worst[n]["kind"] == "other")

    # Each buffer's kind: that of the endpoints whose slack it raises, or 'mixed'
    # Each buffer is counted once, for the endpoint that called for it: of the endpoints whose slack it raises,
    # the one with the lowest slack before repair in any mode and corner.
    def caller(b):
        names = [n for n in served[b["buffer"]] if n in worst and worst[n]["delay"] > 0.05]
        return min(names, key=lambda n: worst[n]["worst"][0]) if names else None
    callers = {b["buffer"]: caller(b) for b in buffers}
    mixed = sum(len({worst[n]["kind"] for n in served[b["buffer"]] if n in worst and worst[n]["delay"] > 0.05}) > 1
                for b in buffers)
    buffer_kinds = collections.Counter(worst[c]["kind"] if c else "none" for c in callers.values())
    say("endpoints and buffers by endpoint kind (a buffer counted for the endpoint that called for it)")
    rows = [(k, by_kind.get(k, 0), by_kind_direct.get(k, 0), by_kind_delayed.get(k, 0), buffer_kinds.get(k, 0))
            for k in KINDS + ("other", "none")]
    rows.append(("total", len(endpoints), sum(by_kind_direct.values()), len(delayed), len(buffers)))
    say(table(("kind", "in fanout", "driven by a hold buffer", "slack raised", "buffers"), rows))
    say(f"buffers whose raised endpoints are of more than one kind: {mixed} (mostly a buffer on a register's output "
        f"that feeds a memory or scan input and the register's own enable feedback to D)")
    if others:
        say("other endpoints: " + ", ".join(f"{k} {v}" for k, v in others.most_common()))

    # Slack before repair in each mode and corner, for the endpoints whose slack the buffers raise
    say("endpoints (of those whose slack the buffers raise) with slack before repair under 0, 8 and 15 ps")
    rows = []
    for mode, corner in SCENARIOS:
        values = [worst[n][(mode, corner)]["before"] for n in delayed if worst[n][(mode, corner)]]
        now = [worst[n][(mode, corner)]["now"] for n in delayed if worst[n][(mode, corner)]]
        rows.append((mode, KIT[corner], sum(v < 0 for v in values), sum(v < 8 for v in values),
                     sum(v < 15 for v in values), f"{min(values):.1f}", f"{min(now):.1f}"))
    say(table(("mode", "corner", "< 0", "< 8", "< 15", "worst before", "worst now"), rows))
    # Where the misses come from: only one corner, and func against shift
    negative = {s: {n for n in delayed if worst[n][s] and worst[n][s]["before"] < 0} for s in SCENARIOS}
    for corner, kit in CORNERS:
        only = negative[("func", corner)] ^ negative[("shift", corner)]
        say(f"{kit}: negative in func {len(negative[('func', corner)])}, in shift {len(negative[('shift', corner)])}, "
            f"in one mode only {len(only)}")
    any_negative = set().union(*negative.values())
    fast = negative[("func", "fast")] | negative[("shift", "fast")]
    slow = negative[("func", "slow")] | negative[("shift", "slow")]
    typical = negative[("func", "typical")] | negative[("shift", "typical")]
    say(f"negative anywhere {len(any_negative)}; at FF {len(fast)}; at SS {len(slow)}; at TT {len(typical)}; "
        f"at SS but not FF {len(slow - fast)}; at FF but not SS {len(fast - slow)}; at TT only {len(typical - fast - slow)}")

    # The split: no margin, the 8 ps and 15 ps margins, and clock spread (worst mode and corner of each endpoint)
    def band(value):
        if value < 0:
            return "needed"
        if value < 8:
            return "8 ps margin only"
        if value < 15:
            return "15 ps margin only"
        return "not needed"
    def spread(entry):
        before, scenario = entry["worst"]
        return before < 0 and before + entry[scenario]["skew"] >= 0
    bands = collections.Counter(band(worst[n]["worst"][0]) for n in delayed)
    bands_kind = collections.Counter((band(worst[n]["worst"][0]), worst[n]["kind"]) for n in delayed)
    spread_count = collections.Counter(worst[n]["kind"] for n in delayed if spread(worst[n]))

    # A buffer is placed in the band of the worst endpoint whose slack it raises
    def buffer_band(b):
        c = callers[b["buffer"]]
        return band(worst[c]["worst"][0]) if c else "no endpoint raised"
    def buffer_spread(b):
        c = callers[b["buffer"]]
        return bool(c) and spread(worst[c])
    buffer_bands = collections.Counter(buffer_band(b) for b in buffers)
    buffer_spreads = sum(buffer_spread(b) for b in buffers)
    say("split by the worst slack before repair over both modes and three corners")
    rows = []
    for name in ("needed", "8 ps margin only", "15 ps margin only", "not needed", "no endpoint raised"):
        rows.append((name, bands.get(name, 0), bands_kind.get((name, "scan SI"), 0),
                     bands_kind.get((name, "functional D"), 0), bands_kind.get((name, "memory input"), 0),
                     buffer_bands.get(name, 0)))
    say(table(("slack before repair", "endpoints", "scan SI", "functional D", "memory input", "buffers"), rows))
    cross = collections.Counter((buffer_band(b), stage_of[b["buffer"]]) for b in buffers)
    stage_names = ("tree", "global_route", "eco1", "eco2", "eco3", "eco4")
    say("buffers by band (of the endpoint that called for them) and by the stage that added them")
    say(table(("slack before repair",) + stage_names,
              [(name,) + tuple(cross.get((name, st), 0) for st in stage_names)
               for name in ("needed", "8 ps margin only", "15 ps margin only", "not needed")]))
    say(f"needed and explained by clock spread (zero-skew slack >= 0): {sum(spread_count.values())} endpoints "
        f"({', '.join(f'{k} {v}' for k, v in spread_count.most_common())}); buffers called for by such endpoints: {buffer_spreads}")

    # Spread per mode and corner
    say("endpoints with slack before repair under 0 (and under 8 ps), and how many of them pass at zero skew")
    rows = []
    for mode, corner in SCENARIOS:
        s = (mode, corner)
        neg = [n for n in delayed if worst[n][s] and worst[n][s]["before"] < 0]
        neg8 = [n for n in delayed if worst[n][s] and worst[n][s]["before"] < 8]
        zero = [n for n in neg if worst[n][s]["before"] + worst[n][s]["skew"] >= 0]
        zero8 = [n for n in neg8 if worst[n][s]["before"] + worst[n][s]["skew"] >= 8]
        skews = [worst[n][s]["skew"] for n in neg]
        rows.append((mode, KIT[corner], len(neg), len(zero), len(neg8), len(zero8), quantiles(skews)))
    say(table(("mode", "corner", "< 0", "pass at zero skew", "< 8", "reach 8 at zero skew",
               "skew of the < 0 (10/50/90%)"), rows))
    # By kind at the worst scenario of each endpoint
    rows = []
    for kind in KINDS + ("other",):
        names = [n for n in delayed if worst[n]["kind"] == kind and worst[n]["worst"][0] < 0]
        skews = [worst[n][worst[n]["worst"][1]]["skew"] for n in names]
        scenarios = collections.Counter(f"{worst[n]['worst'][1][0]} {KIT[worst[n]['worst'][1][1]]}" for n in names)
        rows.append((kind, len(names), sum(spread(worst[n]) for n in names), quantiles(skews),
                     ", ".join(f"{k} {v}" for k, v in scenarios.most_common(3))))
    say("needed endpoints by kind at their worst mode and corner")
    say(table(("kind", "needed", "spread explains", "skew 10/50/90% (ps)", "worst scenario"), rows))

    # Where launch and capture sit in the clock tree, for the endpoints that need a buffer
    sinks = {r["pin"]: (r["leaf"], branch(r["path"]), r["kind"]) for r in read(f"{out}/clock_sinks_func_slow.tsv")}
    groups = collections.defaultdict(list)
    raised_groups = collections.Counter()
    caller_buffers = collections.Counter(c for c in callers.values() if c)
    for n in delayed:
        before, scenario = worst[n]["worst"]
        raised_groups[relation(worst[n], scenario, sinks)] += 1
        if before < 0:
            groups[relation(worst[n], scenario, sinks)].append(n)
    rows = []
    for key, names in sorted(groups.items(), key=lambda kv: -len(kv[1])):
        kinds = collections.Counter(worst[n]["kind"] for n in names)
        skews = [worst[n][worst[n]["worst"][1]]["skew"] for n in names]
        rows.append((key, raised_groups[key], len(names), sum(caller_buffers[n] for n in names),
                     sum(spread(worst[n]) for n in names), quantiles(skews),
                     ", ".join(f"{k} {v}" for k, v in kinds.most_common())))
    for key in raised_groups:
        if key not in groups:
            rows.append((key, raised_groups[key], 0, 0, 0, "-", ""))
    say("endpoints by where launch and capture clock pins sit (worst mode and corner of each)")
    say(table(("launch and capture", "raised", "needed", "their buffers", "spread explains", "skew 10/50/90% (ps)",
               "kinds of the needed"), rows))

    # At FF (func): the timer's skew (late capture less CRPR, less early launch) against the difference of the
    # midway latencies that checks/clock_tree.tcl reports; the rest is the 5% derate on clock paths that CRPR
    # does not credit back
    fast_sinks = {r["pin"]: float(r["latency_ps"]) for r in read(f"{out}/clock_sinks_func_fast.tsv")}
    pairs = collections.defaultdict(list)
    sc = ("func", "fast")
    for n in delayed:
        e = worst[n][sc]
        if e and e["launch"] in fast_sinks and e["capture"] in fast_sinks:
            pairs[relation(worst[n], sc, sinks)].append((e["skew"], fast_sinks[e["capture"]] - fast_sinks[e["launch"]],
                                                         e["before"] < 0))
    rows = []
    for key, values in sorted(pairs.items(), key=lambda kv: -len(kv[1])):
        rows.append((key, len(values), sum(v[2] for v in values), f"{statistics.median(v[0] for v in values):.1f}",
                     f"{statistics.median(v[1] for v in values):.1f}"))
    say("at FF (func): the timer's skew against the difference of midway latencies, by where launch and capture sit")
    say(table(("launch and capture", "raised", "< 0 before repair", "skew median (ps)", "latency difference median (ps)"),
              rows))

    # Scan chain hops in stitch order (the flow's scan_chains.txt): where each SI's launching flop sits against
    # its own, with the buffers called for by the SI endpoints of each sort of hop
    chains_file = f"{ROOT}/build/flow/results/asap7/dbf/base/scan_chains.txt"
    hops = collections.Counter()
    hop_buffers = collections.Counter()
    hop_needed = collections.Counter()
    previous = None
    with open(chains_file) as file:
        for line in file:
            if line.startswith("chain"):
                previous = None
                continue
            flop = line.strip().replace("\\", "")
            if previous and f"{flop}/CLK" in sinks and f"{previous}/CLK" in sinks:
                (leaf_a, branch_a, _), (leaf_b, branch_b, _) = sinks[f"{previous}/CLK"], sinks[f"{flop}/CLK"]
                key = ("same leaf" if leaf_a == leaf_b else "same branch, other leaf" if branch_a == branch_b
                       else "gated to ungated" if branch_b == "ungated" else "ungated to gated" if branch_a == "ungated"
                       else "between two gated branches")
                hops[key] += 1
                name = f"{flop}/SI"
                hop_buffers[key] += caller_buffers.get(name, 0)
                hop_needed[key] += name in worst and worst[name]["worst"][0] < 0
            previous = flop
    say("scan hops in stitch order (clk_core and clk_reg chains): where the launching flop sits against the capturing one")
    say(table(("hop", "hops", "SI needing a buffer", "buffers called for by their SI"),
              [(k, v, hop_needed[k], hop_buffers[k]) for k, v in hops.most_common()] +
              [("total", sum(hops.values()), sum(hop_needed.values()), sum(hop_buffers.values()))]))

    # What-if: every gated branch moved so that its mean insertion equals the ungated register tree's, corner by
    # corner (the clock summary's means), and the slack before repair moved by the change in skew.
    shifts = {}
    for mode, corner in SCENARIOS:
        rows_c = read(f"{out}/clock_sinks_{mode}_{corner}.tsv")
        means = collections.defaultdict(list)
        for r in rows_c:
            if r["clock"] == "clk_core" and r["kind"] == "flop":
                means[branch(r["path"])].append(float(r["latency_ps"]))
        ungated = statistics.mean(means["ungated"])
        shifts[(mode, corner)] = {b: ungated - statistics.mean(v) for b, v in means.items()}
    def shifted(n, scenario):
        entry = worst[n][scenario]
        move = lambda pin: shifts[scenario].get(sinks[pin][1], 0.0) if pin in sinks and sinks[pin][2] == "flop" else 0.0
        return entry["before"] + move(entry["launch"]) - move(entry["capture"])
    rows = []
    for mode, corner in SCENARIOS:
        sc = (mode, corner)
        values = [shifted(n, sc) for n in delayed if worst[n][sc]]
        moves = shifts[sc]
        rows.append((mode, KIT[corner], ", ".join(f"{b} {moves[b]:+.1f}" for b in sorted(moves) if b != "ungated"),
                     sum(v < 0 for v in values), sum(v < 8 for v in values)))
    say("what-if: gated branches moved to the ungated tree's mean insertion; endpoints under 0 and 8 ps before repair")
    say(table(("mode", "corner", "move of each gated branch (ps)", "< 0", "< 8"), rows))
    still = {n for n in delayed if any(worst[n][sc] and shifted(n, sc) < 0 for sc in SCENARIOS)}
    say(f"needed in some mode and corner after the move: {len(still)} endpoints (against {len(any_negative)}), "
        f"calling for {sum(caller_buffers[n] for n in still)} of today's buffers")

    # Buffers on each path against what the slack before repair asks: surplus buffers at the 8 ps margin
    surplus = 0
    chains_surplus = 0
    for n in delayed:
        entry = worst[n]
        count = max((entry[s]["buffers"] for s in SCENARIOS if entry[s]), default=0)
        if count == 0:
            continue
        needed = 0
        for s in SCENARIOS:
            if not entry[s] or not entry[s]["buffers"] or entry[s]["before"] >= 8:
                continue
            each = (entry[s]["now"] - entry[s]["before"]) / entry[s]["buffers"]
            needed = max(needed, count if each <= 0 else min(count, math.ceil((8 - entry[s]["before"]) / each)))
        surplus += count - needed
        chains_surplus += count > needed
    # What-if: memory clocks earlier by a few ps at FF, where all memory inputs that need a buffer are worst
    memory = [n for n in delayed if worst[n]["kind"] == "memory input"]
    rows = []
    for early in (0, 10, 20, 30):
        rows.append((early, sum(1 for n in memory for sc in (("func", "fast"),)
                                if worst[n][sc] and worst[n][sc]["before"] + early < 0)))
    say("what-if: memory clock pins earlier at FF (func); memory inputs under 0 ps before repair")
    say(table(("memory clock earlier by (ps)", "memory inputs < 0"), rows))

    # Chains that serve one endpoint: buffers beyond what the 8 ps margin asks in any mode and corner
    single = 0
    single_buffers = 0
    single_surplus = 0
    for head, members in chains.items():
        names = {n for b in members for n in served[b["buffer"]] if n in worst and worst[n]["delay"] > 0.05}
        if len(names) != 1:
            continue
        n = names.pop()
        entry = worst[n]
        count = len(members)
        needed = 0
        for sc in SCENARIOS:
            e = entry[sc]
            if not e or e["before"] >= 8:
                continue
            on_path = e["buffers"] or count
            each = (e["now"] - e["before"]) / on_path
            needed = max(needed, count if each <= 0 else min(count, math.ceil((8 - e["before"]) / each)))
        single += 1
        single_buffers += count
        single_surplus += count - needed
    say(f"chains serving one endpoint: {single} with {single_buffers} buffers, of which {single_surplus} are more than "
        f"the 8 ps margin asks in any mode and corner at sign-off's parasitics")
    say(f"buffers on the endpoints' worst paths beyond what the 8 ps margin asks in any mode and corner: "
        f"{surplus} on {chains_surplus} endpoints (a buffer shared by several endpoints counts for each)")
    delays = [(worst[n][worst[n]["worst"][1]]["now"] - worst[n]["worst"][0]) / worst[n][worst[n]["worst"][1]]["buffers"]
              for n in delayed if worst[n]["worst"][1] and worst[n][worst[n]["worst"][1]]["buffers"]]
    say(f"delay per buffer on those paths at the worst scenario (10/50/90%): {quantiles(delays)} ps")

    with open(f"{out}/hold_summary.txt", "w") as file:
        file.write("\n\n".join(report) + "\n")
    print("\n\n".join(report))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/analysis")
