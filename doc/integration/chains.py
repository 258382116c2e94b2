#!/usr/bin/env python3
"""Length, delay and polarity of each scan chain, read from the shift simulation of checks/scan_flush.py."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "checks"))

from scan_flush import CHAINS, CheckError, read_chains  # noqa: E402

# The observed tail must be this long to count as a match
MIN_COMPARED = 32


def columns(path, cycles):
    """Per chain, the bits of one text file of 16-bit rows (chain 15 first)."""
    rows = Path(path).read_text().split()
    if len(rows) < cycles or any(len(row) != CHAINS for row in rows):
        raise CheckError(f"{path}: {len(rows)} rows, expected at least {cycles} of {CHAINS} bits")
    return {chain: [row[CHAINS - 1 - chain] for row in rows] for chain in range(CHAINS)}


def matches(pattern, observed):
    """Every (delay, inverted) under which the known tail of observed equals the pattern."""
    found = []
    for delay in range(1, len(observed) - MIN_COMPARED + 1):
        for inverted in (0, 1):
            if all(observed[cycle] in "01" and int(observed[cycle]) == int(pattern[cycle - delay]) ^ inverted
                   for cycle in range(delay, len(observed))):
                found.append((delay, inverted))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", default="build/flow/results/asap7/dbf/base/scan_chains_cts.txt")
    parser.add_argument("--work", default="build/checks-verify/scan_flush",
                        help="folder with pattern.txt and capture.txt of a scan_flush run")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="self-test: delay this chain's capture by one cycle before the analysis")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        work = Path(args.work)
        pattern_rows = len(Path(work / "pattern.txt").read_text().split())
        patterns = columns(work / "pattern.txt", pattern_rows)
        captures = columns(work / "capture.txt", pattern_rows)
    except (CheckError, OSError) as error:
        print(f"chains: FAIL {error}")
        return 1
    if args.break_chain is not None:
        captures[args.break_chain] = ["x"] + captures[args.break_chain][:-1]

    failed = 0
    print("chains: chain  clock     flops  delay  scan_out shows scan_in")
    for chain, (clock, length, _) in sorted(chains.items()):
        found = matches(patterns[chain], captures[chain])
        if len(found) != 1 or found[0][0] != length:
            print(f"chains: FAIL chain {chain} of {length} flops: delay and polarity {found or 'none'}")
            failed += 1
            continue
        polarity = "inverted" if found[0][1] else "as shifted in"
        print(f"chains: {chain:5d}  {clock:8s}  {length:5d}  {found[0][0]:5d}  {polarity}")
    if failed:
        print(f"chains: FAIL {failed} chains")
        return 1
    print(f"chains: done, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
