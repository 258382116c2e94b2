#!/usr/bin/env python3
"""Model less flat slack by corner, port direction and check, from views_lib.tsv of the own
checks (make views-checks) and the model's Liberty for the pin directions."""
import collections
import csv
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: model_margins.py VIEWS_LIB_TSV MODEL_LIB")
rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
library = open(sys.argv[2]).read()

directions = {}
for match in re.finditer(r'(?:pin|bus)\("([^"]+)"\)\s*\{[^{}]*?direction\s*:\s*(\w+)', library):
    directions[match.group(1)] = match.group(2)

ranges = collections.defaultdict(list)
for row in rows:
    if row["compared"] != "compared" or row["check"] not in ("setup", "hold"):
        continue
    base = row["port"].split("[")[0]
    if base not in directions:
        sys.exit("FAIL: no direction for %s in %s" % (row["port"], sys.argv[2]))
    ranges[(row["corner"], directions[base], row["check"])].append(
        (float(row["difference_ps"]), row["port"]))
if not ranges:
    sys.exit("FAIL: no compared row in " + sys.argv[1])

print("corner\tdirection\tcheck\tports\tleast_ps\tmost_ps\tmost_at")
for key in sorted(ranges):
    values = sorted(ranges[key])
    print("%s\t%s\t%s\t%d\t%+.2f\t%+.2f\t%s" % (*key, len(values), values[0][0], values[-1][0], values[-1][1]))
