#!/usr/bin/env python3
"""Scan shift (flush) check of the stitched dbf gate netlist against its chain list."""

import argparse
import re
import sys
from pathlib import Path

from reset_x import ROOT, CheckError, cell_models, flow_home, macro_models, run

CHAINS = 16
CORE_CHAINS = 15
MIN_COMPARED = 32

# Pattern head of every chain: a run of 0s, a run of 1s and a marker of its own. The rest is 0s.
# A sparse pattern keeps the datapath behind the scan flops quiet, which is most of the run time.
ZERO_RUN = 24
ONE_RUN = 24
MARKER_BITS = 64
TAIL = 32

BUFFERS = re.compile(r"^(BUFx|HB\dx)")
INVERTERS = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATES = re.compile(r"^ICGx")
SCAN_FLOPS = re.compile(r"^SDFH")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


# Chain list
def read_chains(path):
    """Chains as {number: (clock, length, [instances])}, names unescaped as in the netlist."""
    header = re.compile(r"^chain (\d+) (\S+) (\d+)$")
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = header.match(line)
        if match:
            current = int(match.group(1))
            if current in chains:
                raise CheckError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = (match.group(2), int(match.group(3)), [])
        elif current is not None and re.match(r"^\s+\S+$", line):
            chains[current][2].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """Instances, drivers and assigns of a flat write_verilog netlist."""

    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.driver = {}
        self.assigned = {}
        self.ports = {}
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.parse(tokens)

    def parse(self, tokens):
        position = 0
        modules = 0
        while position < len(tokens):
            word = tokens[position]
            end = tokens.index(";", position) if word != "endmodule" else position
            statement = tokens[position:end + 1]
            position = end + 1
            if word == "module":
                modules += 1
            elif word in ("input", "output", "inout"):
                self.ports[statement[-2]] = word
            elif word in ("wire", "endmodule"):
                pass
            elif word == "assign":
                equals = statement.index("=")
                self.assigned[self.net(statement[1:equals])] = self.net(statement[equals + 1:-1])
            else:
                self.instance(statement)
        if modules != 1:
            raise CheckError(f"netlist has {modules} modules, the check needs one flat module")

    @staticmethod
    def net(tokens):
        return "".join(tokens)

    def instance(self, statement):
        cell, name = statement[0], statement[1]
        if statement[2] != "(" or statement[-2:] != [")", ";"]:
            raise CheckError(f"cannot parse netlist statement '{' '.join(statement[:8])}'")
        pins = {}
        position = 3
        while position < len(statement) - 2:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != "." or statement[position + 2] != "(":
                raise CheckError(f"cannot parse the pins of {name}")
            pin = statement[position + 1]
            depth = 0
            close = position + 2
            while True:
                if statement[close] == "(":
                    depth += 1
                elif statement[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            pins[pin] = self.net(statement[position + 3:close])
            if pin in OUTPUT_PINS and pins[pin]:
                if pins[pin] in self.driver:
                    raise CheckError(f"net {pins[pin]} has two drivers")
                self.driver[pins[pin]] = (name, pin)
            position = close + 1
        if name in self.instances:
            raise CheckError(f"instance {name} twice in the netlist")
        self.instances[name] = (cell, pins)

    def trace(self, net, through_clock_gates=False):
        """Walks back from a net through buffers and inverters.

        Returns what drives it (a port name, or an instance and pin) and how many inverters
        were passed. Anything else on the way ends the walk.
        """
        inversions = 0
        for _ in range(1000):
            if net in self.assigned:
                net = self.assigned[net]
                continue
            if net not in self.driver:
                base = net.split("[")[0]
                if self.ports.get(base) == "input":
                    return ("port", net), inversions
                return ("undriven", net), inversions
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if BUFFERS.match(cell):
                net = pins["A"]
            elif INVERTERS.match(cell):
                net = pins["A"]
                inversions += 1
            elif through_clock_gates and CLOCK_GATES.match(cell):
                net = pins["CLK"]
            else:
                return ("cell", name, cell, pin), inversions
        raise CheckError(f"loop behind net {net}")

    def swap_scan_inputs(self, first, second):
        """Netlist text with the SI connections of two scan flops exchanged."""
        text = self.text
        spans = []
        for name in (first, second):
            cell = self.instances[name][0]
            escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_$]", name) else name
            found = [match.start() for match in re.finditer(re.escape(f"{cell} {escaped}") + r"\s*\(", text)]
            if len(found) != 1:
                raise CheckError(f"instance {name} not found once for the swap")
            start = found[0]
            end = text.index(";", start)
            match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
            spans.append((start + match.start(1), start + match.end(1)))
        (a_start, a_end), (b_start, b_end) = sorted(spans)
        return (text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end]
                + text[b_end:])


# Structure
def check_structure(netlist, chains):
    """Failures per chain (and under 'all'), and the inverters on each chain's scan path."""
    failures = {chain: [] for chain in chains}
    failures["all"] = []
    inverters = {}

    listed = {}
    for chain, (clock, length, flops) in chains.items():
        if len(flops) != length:
            failures[chain].append(f"list has {len(flops)} flops under a length of {length}")
        expected_clock = "clk_core" if chain < CORE_CHAINS else "clk_reg"
        if clock != expected_clock:
            failures[chain].append(f"clock {clock}, expected {expected_clock}")
        for flop in flops:
            if flop in listed:
                failures[chain].append(f"{flop} also in chain {listed[flop]}")
            listed[flop] = chain

    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOPS.match(cell)}
    missing = sorted(set(listed) - scan_flops)
    unlisted = sorted(scan_flops - set(listed))
    if missing:
        failures["all"].append(f"{len(missing)} listed flops are no scan flop of the netlist ({missing[0]} ...)")
    if unlisted:
        failures["all"].append(f"{len(unlisted)} scan flops of the netlist in no chain ({unlisted[0]} ...)")

    # Scan enable of every scan flop and clock gate
    enabled = 0
    for name, (cell, pins) in netlist.instances.items():
        if SCAN_FLOPS.match(cell) or CLOCK_GATES.match(cell):
            source, inversions = netlist.trace(pins.get("SE", ""))
            if source != ("port", "scan_en") or inversions % 2:
                failures["all"].append(f"SE of {name} comes from {source[1]}, not scan_en")
                break
            enabled += 1
    gates = sum(1 for cell, _ in netlist.instances.values() if CLOCK_GATES.match(cell))
    print(f"scan_flush: SE of {enabled} scan flops and clock gates traced to scan_en "
          f"({len(scan_flops)} scan flops, {gates} clock gates)")

    # Scan path and clock of each chain
    for chain, (clock, length, flops) in chains.items():
        count = 0
        previous = ("port", f"scan_in[{chain}]")
        for flop in flops:
            if flop not in netlist.instances:
                break
            source, inversions = netlist.trace(netlist.instances[flop][1].get("SI", ""))
            if source[:2] != previous[:2]:
                failures[chain].append(f"SI of {flop} comes from {source[1]}, not {previous[1]}")
                break
            count += inversions
            previous = ("cell", flop, None, "QN")
            clock_source, clock_inversions = netlist.trace(netlist.instances[flop][1].get("CLK", ""), True)
            if clock_source != ("port", clock) or clock_inversions % 2:
                failures[chain].append(f"clock of {flop} comes from {clock_source[1]}, not {clock}")
                break
        else:
            source, inversions = netlist.trace(f"scan_out[{chain}]")
            if source[:2] != previous[:2]:
                failures[chain].append(f"scan_out[{chain}] comes from {source[1]}, not {previous[1]}")
            count += inversions
        inverters[chain] = count
    return failures, inverters


# Pattern
def marker(chain):
    """Bits of a 16-bit Galois LFSR (x^16 + x^14 + x^13 + x^11 + 1) seeded from the chain number."""
    state = (0xACE1 ^ (0x1357 * (chain + 1))) & 0xFFFF or 1
    bits = []
    for _ in range(MARKER_BITS):
        bit = state & 1
        bits.append(bit)
        state >>= 1
        if bit:
            state ^= 0xB400
    return bits


def patterns(cycles):
    rows = []
    for chain in range(CHAINS):
        head = [0] * ZERO_RUN + [1] * ONE_RUN + marker(chain)
        rows.append(head + [0] * (cycles - len(head)))
    return rows


# Analysis
def analyse(chain, clock, length, inverted, pattern, capture):
    """Per-chain result line, failure text or None."""
    column = CHAINS - 1 - chain
    observed = [line[column] for line in capture]
    first_known = next((cycle for cycle, value in enumerate(observed) if value in "01"), "never")
    start = first_known if first_known != "never" else len(observed)
    unknown_after = [cycle for cycle in range(start, len(observed)) if observed[cycle] not in "01"]

    # Every delay and polarity under which the whole observed tail equals the input
    matches = []
    for delay in range(1, len(observed) - MIN_COMPARED + 1):
        for polarity in (0, 1):
            if all(observed[cycle] in "01" and int(observed[cycle]) == pattern[cycle - delay] ^ polarity
                   for cycle in range(delay, len(observed))):
                matches.append((delay, polarity))

    found = ", ".join(f"{delay}{' inverted' if polarity else ''}" for delay, polarity in matches) or "none"
    line = (f"chain {chain:2d} {clock} length {length:4d} delay {found} "
            f"(expected {length}{' inverted' if inverted else ''}), first known output at cycle {first_known}")
    problem = None
    if matches != [(length, inverted)]:
        problem = f"delay {found}, expected {length}{' inverted' if inverted else ''}"
    elif first_known != length:
        problem = f"first known output at {first_known}, expected {length}"
    elif unknown_after:
        problem = f"unknown output at cycle {unknown_after[0]}"
    return line, problem


def check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    flow = flow_home(args.flow_home)

    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            raise CheckError(f"{path} missing")
    chains = read_chains(args.chains)
    text = Path(args.netlist).read_text()
    netlist = Netlist(text)
    for port in ("scan_in", "scan_out", "scan_en", "clk_core", "clk_reg"):
        if port not in netlist.ports:
            raise CheckError(f"netlist has no port {port}")

    if args.swap:
        first, second = args.swap
        flop_a = chains[first[0]][2][first[1]]
        flop_b = chains[second[0]][2][second[1]]
        Path(args.write_netlist).write_text(netlist.swap_scan_inputs(flop_a, flop_b))
        print(f"scan_flush: wrote {args.write_netlist} with the SI of {flop_a} and {flop_b} swapped")
        return None

    print(f"scan_flush: {len(netlist.instances)} cells, "
          f"{sum(len(flops) for _, _, flops in chains.values())} flops in {CHAINS} chains")
    failures, inverters = check_structure(netlist, chains)

    # Simulation
    longest = max(length for _, length, _ in chains.values())
    cycles = longest + ZERO_RUN + ONE_RUN + MARKER_BITS + TAIL
    rows = patterns(cycles)
    pattern_file = work / "pattern.txt"
    capture_file = work / "capture.txt"
    pattern_file.write_text("".join("".join(str(rows[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n"
                                    for cycle in range(cycles)))
    if capture_file.exists():
        capture_file.unlink()

    models = cell_models(flow, work, text) + macro_models()
    binary = work / "scan_flush.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(binary),
               str(ROOT / "checks" / "scan_flush_tb.sv"), args.netlist] + [str(path) for path in models]
    run(command, work / "compile.log", args.timeout)
    output = run(["vvp", "-n", str(binary), f"+cycles={cycles}", f"+pattern={pattern_file}",
                  f"+capture={capture_file}"], work / "simulate.log", args.timeout)
    if f"scan_flush_tb: done {cycles} cycles" not in output:
        raise CheckError("shift simulation did not finish")
    capture = capture_file.read_text().split()
    if len(capture) != cycles + 1 or any(not re.fullmatch(r"[01xzXZ]{16}", line) for line in capture):
        raise CheckError(f"capture has {len(capture)} lines, expected {cycles + 1} of 16 bits")
    capture = [line.lower() for line in capture]
    print(f"scan_flush: {cycles} shift cycles")

    # Results
    failed = []
    for chain, (clock, length, _) in chains.items():
        inverted = (length + inverters.get(chain, 0)) % 2
        line, problem = analyse(chain, clock, length, inverted, rows[chain], capture)
        print(f"{line}: {'FAIL' if problem or failures[chain] else 'ok'}")
        for failure in failures[chain]:
            print(f"  structure: {failure}")
        if problem:
            print(f"  shift: {problem}")
        if problem or failures[chain]:
            failed.append(f"chain {chain} {problem or failures[chain][0]}")
    for failure in failures["all"]:
        print(f"structure: {failure}")
        failed.append(failure)
    if failed:
        raise CheckError("; ".join(failed[:4]) + (f" and {len(failed) - 4} more" if len(failed) > 4 else ""))


def position(text):
    chain, index = text.split(":")
    return int(chain), int(index)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", default=str(ROOT / "build" / "checks-verify" / "scan_flush"))
    parser.add_argument("--flow-home", help="OpenROAD-flow-scripts flow folder (default $FLOW_HOME)")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    parser.add_argument("--swap", nargs=2, type=position, metavar="CHAIN:INDEX",
                        help="only write a netlist copy with the SI of these two flops swapped")
    parser.add_argument("--write-netlist", help="output of --swap")
    args = parser.parse_args()
    if bool(args.swap) != bool(args.write_netlist):
        parser.error("--swap and --write-netlist go together")

    try:
        check(args)
    except CheckError as error:
        print(f"scan_flush: FAIL {error}")
        return 1
    except Exception as error:
        print(f"scan_flush: FAIL {type(error).__name__}: {error}")
        return 1
    if not args.swap:
        print("scan_flush: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
