#!/usr/bin/env python3
"""Four-state reset check of dbf in Icarus Verilog, on the RTL or on a gate netlist."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_CELLS = "platforms/asap7/verilog/stdcell"
KIT_SEQUENTIAL_LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"


class CheckError(Exception):
    pass


def flow_home(argument):
    return Path(argument or os.environ.get("FLOW_HOME") or "/opt/orfs/flow")


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} not found on PATH")
    return path


def run(command, log_path, timeout):
    """Runs a tool with its output in log_path and returns that output."""
    need_tool(command[0])
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log_path})")
    Path(log_path).write_text(result.stdout)
    if result.returncode != 0:
        tail = " | ".join(result.stdout.strip().splitlines()[-3:])
        raise CheckError(f"{command[0]} exited with {result.returncode}: {tail}")
    return result.stdout


def cell_models(flow, work, netlist_text):
    """Kit cell models for every threshold voltage the netlist uses.

    The kit has Verilog models for RVT (_R) only. The L and SL cells have the same functions, so
    renamed copies are written into the work folder.
    """
    kit = flow / KIT_CELLS
    sources = sorted(kit.glob("asap7sc7p5t_*.v"))
    if not sources:
        raise CheckError(f"no ASAP7 cell models in {kit}")
    # Physical-only cells (taps, fillers, decaps) have empty modules of their own
    sources.append(kit / "empty.v")
    models = list(sources)
    cells = Path(work) / "cells"
    cells.mkdir(parents=True, exist_ok=True)
    for suffix in sorted(set(re.findall(r"_ASAP7_75t_(L|SL)\b", netlist_text))):
        for source in sources:
            target = cells / f"{source.stem}_{suffix}.v"
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", source.read_text())
            target.write_text(text)
            models.append(target)
    return models


def macro_models():
    design = json.loads((ROOT / "design.json").read_text())
    models = []
    for macro in design["macros"]:
        path = ROOT / "tb" / "models" / f"{macro}.v"
        if not path.is_file():
            raise CheckError(f"no simulation model {path} for macro {macro}")
        models.append(path)
    return models


def elaborate_rtl(rtl_root, work, flow, timeout):
    """RTL of design.json through the synthesis front end, as behavioural Verilog for Icarus.

    Icarus 13 cannot elaborate the packed-struct array selects of the RTL, so read_slang and proc
    turn it into one flat module of processes and operators. pmuxtree replaces the case
    selectors, which would take their default on an unknown select, by ?: trees that give x.
    Constant tables stay logic rather than ROMs, so that no initial block is left and any initial
    value in the result would come from the RTL itself.
    """
    design = json.loads((ROOT / "design.json").read_text())
    files = [str(Path(rtl_root) / name) for name in design["files"]]
    for name in files:
        if not Path(name).is_file():
            raise CheckError(f"RTL file {name} missing")
    liberty = flow / KIT_SEQUENTIAL_LIBERTY
    if not liberty.is_file():
        raise CheckError(f"kit Liberty {liberty} missing")
    output = Path(work) / "dbf_rtl.v"
    script = Path(work) / "elaborate.ys"
    lines = [f"read_liberty -lib {liberty}"]
    lines += [f"read_verilog -lib {model}" for model in macro_models()]
    lines += [
        f"read_slang --no-proc --top {design['top']} {' '.join(files)}",
        f"hierarchy -top {design['top']}",
        "proc -norom -noopt",
        "pmuxtree",
        "opt_clean",
        f"write_verilog -noattr {output}",
    ]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], Path(work) / "elaborate.log", timeout)
    if not output.is_file():
        raise CheckError("yosys wrote no elaborated RTL")
    if re.search(r"^\s*initial\b", output.read_text(), re.MULTILINE):
        raise CheckError(f"{output} has an initial block, so not every flop starts unknown")
    return output


def check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    flow = flow_home(args.flow_home)
    kit_sequential = flow / KIT_CELLS / "asap7sc7p5t_SEQ_RVT_TT_220101.v"

    # Design and models
    if args.netlist:
        netlist = Path(args.netlist)
        if not netlist.is_file():
            raise CheckError(f"netlist {netlist} missing")
        design = [netlist]
        models = cell_models(flow, work, netlist.read_text())
        print(f"reset_x: gate netlist {netlist}")
    else:
        design = [elaborate_rtl(args.rtl_root, work, flow, args.timeout)]
        if not kit_sequential.is_file():
            raise CheckError(f"kit model {kit_sequential} missing")
        models = [kit_sequential]
        print(f"reset_x: RTL from {Path(args.rtl_root) / 'rtl'} through read_slang")
    models += macro_models()

    # Simulation
    bench = ROOT / "checks" / "reset_x_tb.sv"
    binary = work / "reset_x.vvp"
    command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(binary), str(bench)]
    command += [str(path) for path in design + models]
    run(command, work / "compile.log", args.timeout)
    plusargs = [f"+reset_ns={args.reset_ns}", f"+idle_ns={args.idle_ns}"]
    output = run(["vvp", "-n", str(binary)] + plusargs, work / "simulate.log", args.timeout)

    lines = [line for line in output.splitlines() if line.startswith("reset_x_tb:")]
    for line in lines:
        print(line)
    results = [line for line in lines if re.match(r"reset_x_tb: (PASS|FAIL)", line)]
    if len(results) != 1 or results[0] != lines[-1]:
        raise CheckError("testbench gave no result line")
    if results[0] != "reset_x_tb: PASS":
        raise CheckError(results[0][len("reset_x_tb: FAIL "):])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate netlist instead of the RTL")
    parser.add_argument("--rtl-root", default=str(ROOT), help="folder that holds rtl/ (default: repository)")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks-verify" / "reset_x"))
    parser.add_argument("--flow-home", help="OpenROAD-flow-scripts flow folder (default $FLOW_HOME)")
    parser.add_argument("--reset-ns", type=float, default=80.0, help="reset pulse, 80 ns minimum")
    parser.add_argument("--idle-ns", type=float, default=1000.0)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()

    try:
        check(args)
    except CheckError as error:
        print(f"reset_x: FAIL {error}")
        return 1
    except Exception as error:
        print(f"reset_x: FAIL {type(error).__name__}: {error}")
        return 1
    print("reset_x: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
