#!/usr/bin/env python3
"""Split sign-off's instance power by part of the block.

Reads the final netlist (sign-off's export, ``dbf.v`` of ``make views``) and
sign-off's instance power table (``power/instances.tsv``).  The clock network
is every buffer, inverter and clock gate reached from ``clk_core`` and
``clk_reg`` through the clock pins of such cells; flops are the sequential
standard cells, memories the fakeram macros, and the rest is combinational
logic.  Sign-off adds the specification's full-access power of each memory on
top of the table; that figure is given with --memory-extra-mw and reported as
its own row.  Fails if an instance of the table is not in the netlist (other than taps,
fillers and decaps at zero power) or the other way round, or if no clock
cell is found.
"""
import argparse
import csv
import re
import sys

p = argparse.ArgumentParser()
p.add_argument("netlist")
p.add_argument("instances")
p.add_argument("--memory-extra-mw", type=float, required=True)
a = p.parse_args()

text = open(a.netlist).read()
body = text[text.index(");", text.index("module ")) + 2:]
cell_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_re = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)

cells = {}
for m in cell_re.finditer(body):
    master, name, conns = m.group(1), m.group(2), m.group(3)
    if master in ("module", "input", "output", "wire", "assign", "endmodule"):
        continue
    name = name[1:] if name.startswith("\\") else name
    pins = {}
    for pm in pin_re.finditer(conns.strip()):
        net = pm.group(2).strip()
        pins[pm.group(1)] = net[1:].strip() if net.startswith("\\") else net
    cells[name] = (master, pins)
if not cells:
    sys.exit("FAIL: no cell read from " + a.netlist)

by_input = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        by_input.setdefault(net, []).append((name, pin))

CLOCK_THROUGH = {"A": "Y", "CLK": "GCLK"}
clock = set()
nets = ["clk_core", "clk_reg"]
seen = set(nets)
while nets:
    net = nets.pop()
    for name, pin in by_input.get(net, []):
        master, pins = cells[name]
        through = (master.startswith(("BUF", "INV", "HB")) and pin == "A") or \
                  (master.startswith("ICG") and pin == "CLK")
        if not through:
            continue
        clock.add(name)
        out = pins.get(CLOCK_THROUGH[pin])
        if out and out not in seen:
            seen.add(out)
            nets.append(out)
if not clock:
    sys.exit("FAIL: no clock cell found from clk_core or clk_reg")

SEQ = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF", "SDFH", "SDFL")
parts = {k: [0.0, 0.0, 0.0, 0] for k in
         ("clock network", "flops", "combinational logic", "memories")}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
physical = 0
names = set()
with open(a.instances) as f:
    for row in csv.DictReader(f, delimiter="\t"):
        name, master = row["instance"], row["cell"]
        names.add(name)
        if name not in cells:
            # Taps, fillers and decaps are physical only: not in the netlist.
            if master.startswith(PHYSICAL) and float(row["total_w"]) == 0.0:
                physical += 1
                continue
            sys.exit("FAIL: instance %s of the power table is not in the netlist" % name)
        if name in clock:
            k = "clock network"
        elif master.startswith("fakeram"):
            k = "memories"
        elif master.startswith(SEQ):
            k = "flops"
        else:
            k = "combinational logic"
        parts[k][0] += float(row["internal_w"])
        parts[k][1] += float(row["switching_w"])
        parts[k][2] += float(row["leakage_w"])
        parts[k][3] += 1
missing = [n for n, (m, _) in cells.items()
           if n not in names]
if missing:
    sys.exit("FAIL: %d netlist cells have no power row, e.g. %s" % (len(missing), missing[0]))

print("%d physical-only cells (taps, fillers, decaps) at 0 mW left out" % physical)
print("part                 cells    internal  switching  leakage   total (mW)")
tot = [0.0, 0.0, 0.0]
for k, (i, s, l, n) in parts.items():
    print("%-20s %7d  %8.2f  %9.2f  %7.2f  %8.2f" % (k, n, i * 1e3, s * 1e3, l * 1e3, (i + s + l) * 1e3))
    tot = [tot[0] + i, tot[1] + s, tot[2] + l]
print("%-20s %7s  %8.2f  %9.2f  %7.2f  %8.2f" % ("from Liberty", "", tot[0] * 1e3, tot[1] * 1e3, tot[2] * 1e3, sum(tot) * 1e3))
print("%-20s %7s  %8s  %9s  %7s  %8.2f" % ("memories, added", "", "", "", "", a.memory_extra_mw))
print("%-20s %7s  %8s  %9s  %7s  %8.2f" % ("total", "", "", "", "", sum(tot) * 1e3 + a.memory_extra_mw))
