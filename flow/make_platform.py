#!/usr/bin/env python3
"""The M1-M7 variant of the installed ASAP7 platform: make_platform.py KIT_DIR OUT_DIR"""

import re
import shutil
import sys
from pathlib import Path

# Pad and V9 go too: left above M7, they made Pad the eighth routing level, and the detailed
# router's track assignment crashed on it.
REMOVED_METALS = ("M8", "M9", "Pad")
REMOVED_CUTS = ("V7", "V8", "V9")
REMOVED = REMOVED_METALS + REMOVED_CUTS

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
RCX_RULES = "rcx_patterns.rules"
SET_RC = "setRC.tcl"
TRACKS = "openRoad/make_tracks.tcl"
COPIED = ("KLayout/asap7.lyt", "KLayout/asap7.lyp")


def strip_tech_lef(text):
    """Drop the LAYER blocks of the removed layers and every VIA or VIARULE that names one."""
    lines = text.splitlines(keepends=True)
    out, dropped, index = [], [], 0
    start = re.compile(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)")
    while index < len(lines):
        match = start.match(lines[index])
        # Blocks start in column 0, so a LAYER line inside a VIA body starts none.
        if match and not lines[index].startswith(" "):
            kind, name = match.groups()
            end = index + 1
            while not re.match(rf"^\s*END\s+{re.escape(name)}\s*$", lines[end]):
                end += 1
            body = lines[index:end + 1]
            named = {m.group(1) for m in re.finditer(r"^\s*LAYER\s+(\S+)\s*;", "".join(body[1:]), re.M)}
            if (kind == "LAYER" and name in REMOVED) or (kind != "LAYER" and named & set(REMOVED)):
                dropped.append(f"{kind} {name}")
                index = end + 1
                # the blank line after a dropped block goes with it
                if index < len(lines) and not lines[index].strip():
                    index += 1
                continue
            out.extend(body)
            index = end + 1
            continue
        out.append(lines[index])
        index += 1
    result = "".join(out)
    for name in REMOVED:
        if re.search(rf"\b{name}\b", result):
            raise SystemExit(f"make_platform: {name} is still named in the technology LEF")
    return result, dropped


def routing_levels(lef_text):
    """Routing layer names in stack order, as the LEF gives them."""
    names, current = [], None
    for line in lef_text.splitlines():
        match = re.match(r"^LAYER\s+(\S+)", line)
        if match:
            current = match.group(1)
        elif current and re.match(r"^\s*TYPE\s+ROUTING\s*;", line) and current not in names:
            names.append(current)
    return names


def strip_rcx_rules(text, old_levels, new_levels):
    """Drop every table that involves a removed metal and renumber the metals above them.

    The rules count metals by their place in the stack."""
    renumber = {0: 0} | {old_levels.index(name) + 1: new_levels.index(name) + 1 for name in new_levels}
    removed = {old_levels.index(name) + 1 for name in REMOVED_METALS}

    def level(number):
        return renumber[int(number)]

    blocks = re.split(r"(?m)^(?=Metal \d+ )", text)
    out = [re.sub(r"LayerCount\s+\d+", f"LayerCount {len(new_levels)}", blocks[0])]
    dropped = 0
    for block in blocks[1:]:
        head, _, rest = block.partition("\n")
        words = head.split()
        numbers = [int(word) for word in words[1:] if word.isdigit()]
        if any(number in removed for number in numbers):
            dropped += 1
            continue
        new_head = re.sub(r"\d+", lambda m: str(level(m.group(0))), head)
        out.append(new_head + "\n" + rest)
    return "".join(out), dropped


def strip_lines(text, pattern):
    kept = [line for line in text.splitlines(keepends=True) if not re.search(pattern, line)]
    return "".join(kept)


def write(path, text):
    """Write a file only when its text changes, so that the flow's stages stay up to date."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def link_tree(kit, source, target, skip):
    """Mirror source into target by symbolic links, leaving out the paths in skip (relative to kit)."""
    target.mkdir(parents=True, exist_ok=True)
    for entry in sorted(source.iterdir()):
        relative = entry.relative_to(kit)
        destination = target / entry.name
        if str(relative) in skip:
            continue
        if entry.is_dir() and any(str(path).startswith(str(relative) + "/") for path in skip):
            link_tree(kit, entry, destination, skip)
            continue
        if destination.is_symlink() or destination.exists():
            if destination.is_dir() and not destination.is_symlink():
                shutil.rmtree(destination)
            else:
                destination.unlink()
        destination.symlink_to(entry)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    kit, out = Path(sys.argv[1]).resolve(), Path(sys.argv[2])
    rewritten = (TECH_LEF, RCX_RULES, SET_RC, TRACKS) + COPIED
    link_tree(kit, kit, out, set(rewritten))

    lef_text = (kit / TECH_LEF).read_text()
    new_lef, dropped = strip_tech_lef(lef_text)
    write(out / TECH_LEF, new_lef)

    old_levels, new_levels = routing_levels(lef_text), routing_levels(new_lef)
    rules, tables = strip_rcx_rules((kit / RCX_RULES).read_text(), old_levels, new_levels)
    write(out / RCX_RULES, rules)

    names = "|".join(REMOVED)
    write(out / SET_RC, strip_lines((kit / SET_RC).read_text(), rf"-(layer|via)\s+({names})\b"))
    write(out / TRACKS, strip_lines((kit / TRACKS).read_text(), rf"^\s*make_tracks\s+({names})\b"))
    for name in COPIED:
        (out / name).parent.mkdir(parents=True, exist_ok=True)
        write(out / name, (kit / name).read_text())

    print(f"make_platform: {out}")
    print(f"  technology LEF: removed {', '.join(dropped)}")
    print(f"  routing levels: {' '.join(new_levels)}")
    print(f"  extraction rules: removed {tables} tables, LayerCount {len(new_levels)}")


if __name__ == "__main__":
    main()
