#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
REMOVED_VIAS = ["VIA78", "VIA89", "VIA9Pad"]
REMOVED_VIARULES = ["M8_M7", "M9_M8", "Pad_M9"]
KEPT_STACK = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
TOP_METAL = 7
KIT_TOP_METAL = 10  # M9 plus the pad layer, in the extraction rules' numbering

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
SET_RC = "setRC.tcl"
MAKE_TRACKS = "openRoad/make_tracks.tcl"
RCX_RULES = "rcx_patterns.rules"
CONFIG_MK = "config.mk"
FASTROUTE = "fastroute.tcl"
EDITED = [TECH_LEF, SET_RC, MAKE_TRACKS, RCX_RULES]

# The LibreLane set-up points at $PDK_ROOT, not at this folder, and ORFS never reads it.
LEFT_OUT = ["openlane"]

REMOVED_TOKEN = re.compile(r"\b(" + "|".join(REMOVED_LAYERS) + r")\b")


class StackError(Exception):
    pass


def fail(message):
    raise StackError(message)


# TECHNOLOGY LEF

def split_lef(text):
    """Top-level LAYER, VIA and VIARULE blocks as (kind, name, lines); other lines as (None, None, [line])."""
    items = []
    lines = text.splitlines(keepends=True)
    index = 0
    start = re.compile(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)(\s+\S+)*\s*$")
    while index < len(lines):
        line = lines[index]
        match = start.match(line)
        if match and not line.rstrip().endswith(";"):
            kind, name = match.group(1), match.group(2)
            end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
            block = [line]
            index += 1
            while index < len(lines) and not end.match(lines[index]):
                block.append(lines[index])
                index += 1
            if index == len(lines):
                fail(f"{TECH_LEF}: {kind} {name} has no END line")
            block.append(lines[index])
            items.append((kind, name, block))
        else:
            items.append((None, None, [line]))
        index += 1
    return items


def block_layers(block):
    names = set()
    for line in block[1:-1]:
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if match:
            names.add(match.group(1))
    return names


def trim_tech_lef(text):
    items = split_lef(text)
    layers = [name for kind, name, _ in items if kind == "LAYER"]
    missing = [name for name in REMOVED_LAYERS + KEPT_STACK if name not in layers]
    if missing:
        fail(f"{TECH_LEF}: expected layers not found: {' '.join(missing)}")

    removed = {"LAYER": [], "VIA": [], "VIARULE": []}
    kept = []
    after_removal = False
    for kind, name, block in items:
        if kind == "LAYER" and name in REMOVED_LAYERS:
            removed["LAYER"].append(name)
            after_removal = True
        elif kind in ("VIA", "VIARULE") and block_layers(block) & set(REMOVED_LAYERS):
            removed[kind].append(name)
            after_removal = True
        elif kind is None and after_removal and not block[0].strip():
            after_removal = False
        else:
            kept.append((kind, name, block))
            after_removal = False

    if sorted(removed["VIA"]) != sorted(REMOVED_VIAS):
        fail(f"{TECH_LEF}: vias on the removed layers are {removed['VIA']}, expected {REMOVED_VIAS}")
    if sorted(removed["VIARULE"]) != sorted(REMOVED_VIARULES):
        fail(f"{TECH_LEF}: via rules on the removed layers are {removed['VIARULE']}, expected {REMOVED_VIARULES}")

    stack = [name for kind, name, block in kept if kind == "LAYER" and re.match(r"^(M|V)\d+$", name)]
    if stack != KEPT_STACK:
        fail(f"{TECH_LEF}: remaining metal and cut stack is {stack}, expected {KEPT_STACK}")

    result = "".join(line for _, _, block in kept for line in block)
    for number, line in enumerate(result.splitlines(), 1):
        code = line.split("#", 1)[0]
        if REMOVED_TOKEN.search(code):
            fail(f"{TECH_LEF}: line {number} still names a removed layer: {line.strip()}")
    return result, removed


# TCL SET-UP FILES

def drop_lines(name, text, pattern, expected):
    kept, dropped = [], []
    for line in text.splitlines(keepends=True):
        (dropped if re.search(pattern, line) else kept).append(line)
    if len(dropped) != expected:
        fail(f"{name}: {len(dropped)} lines name the removed layers, expected {expected}")
    result = "".join(kept)
    for line in result.splitlines():
        if REMOVED_TOKEN.search(line.split("#", 1)[0]):
            fail(f"{name}: a line still names a removed layer: {line.strip()}")
    return result, [line.strip() for line in dropped]


def trim_set_rc(text):
    return drop_lines(SET_RC, text, r"^\s*set_layer_rc\s+-(via|layer)\s+(" + "|".join(REMOVED_LAYERS) + r")\b", 2)


def trim_make_tracks(text):
    return drop_lines(MAKE_TRACKS, text, r"^\s*make_tracks\s+(" + "|".join(REMOVED_LAYERS) + r")\b", 3)


# EXTRACTION RULES

def metals_named(header):
    """Metal numbers that an extraction-rules section header refers to."""
    words = header.split()
    return [int(word) for word in words if word.isdigit()]


def trim_rcx_rules(text):
    lines = text.splitlines(keepends=True)
    count_line = [i for i, line in enumerate(lines) if re.match(r"^LayerCount\s+\d+\s*$", line)]
    if len(count_line) != 1 or int(lines[count_line[0]].split()[1]) != KIT_TOP_METAL:
        fail(f"{RCX_RULES}: expected one 'LayerCount {KIT_TOP_METAL}' line")

    header = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)(\s+\d+)?(\s+UNDER\s+\d+)?\s*$")
    tail = re.compile(r"^END DensityModel")
    sections = []  # (header line or None, lines)
    current = (None, [])
    for line in lines:
        if header.match(line) or tail.match(line):
            sections.append(current)
            current = (line, [line])
        else:
            current[1].append(line)
    sections.append(current)

    kept, dropped_groups, dropped_tables = [], 0, 0
    group_metal = None
    group_kept = []
    for title, body in sections:
        if title is None or tail.match(title):
            kept.extend(body)
            continue
        numbers = metals_named(title)
        metal = numbers[0]
        is_group = len(numbers) == 1
        if metal > TOP_METAL:
            dropped_groups += is_group
            dropped_tables += not is_group
            continue
        if is_group:
            group_metal = metal
            # The top metal has nothing above it, so its over-and-under group goes.
            if metal == TOP_METAL and title.split()[2] == "OVERUNDER":
                dropped_groups += 1
                group_metal = None
                continue
            kept.extend(body)
            continue
        if group_metal is None:
            dropped_tables += 1
            continue
        if any(number > TOP_METAL for number in numbers[1:]) and title.split()[2] != "RESOVER":
            dropped_tables += 1
            continue
        kept.extend(body)

    kept[count_line[0]] = f"LayerCount {TOP_METAL}\n"
    result = "".join(kept)
    for line in result.splitlines():
        if header.match(line) and any(number > TOP_METAL for number in metals_named(line)[1:]) \
                and line.split()[2] != "RESOVER":
            fail(f"{RCX_RULES}: a table still refers to a removed metal: {line.strip()}")
    if dropped_groups == 0 or dropped_tables == 0:
        fail(f"{RCX_RULES}: nothing above M{TOP_METAL} was found to remove")
    return result, dropped_groups, dropped_tables


# CHECKS ON FILES LEFT AS THEY ARE

def check_routing_set(kit):
    config = (kit / CONFIG_MK).read_text()
    match = re.search(r"^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", config, re.M)
    if not match or match.group(1) != f"M{TOP_METAL}":
        fail(f"{CONFIG_MK}: MAX_ROUTING_LAYER is not M{TOP_METAL}")
    for name in (CONFIG_MK, FASTROUTE, "openRoad/tapcell.tcl") + tuple(
            str(path.relative_to(kit)) for path in (kit / "openRoad/pdn").glob("*.tcl")):
        for line in (kit / name).read_text().splitlines():
            if REMOVED_TOKEN.search(line.split("#", 1)[0]):
                fail(f"{name}: names a removed layer and has no edit rule: {line.strip()}")


def only_deletions(name, before, after, allowed_changes=()):
    """Every line of the result is a kit line in the same order, apart from the allowed replacements."""
    after_lines = after.splitlines()
    position = 0
    before_lines = before.splitlines()
    for line in after_lines:
        if line in allowed_changes:
            continue
        while position < len(before_lines) and before_lines[position] != line:
            position += 1
        if position == len(before_lines):
            fail(f"{name}: the result has a line that is not in the kit: {line.strip()}")
        position += 1


# MIRROR

def mirror(kit, out):
    for root, dirs, files in os.walk(kit):
        relative = Path(root).relative_to(kit)
        dirs[:] = [d for d in dirs if str(relative / d) not in LEFT_OUT]
        (out / relative).mkdir(parents=True, exist_ok=True)
        for name in files:
            target = out / relative / name
            if str(relative / name) in EDITED:
                continue
            target.symlink_to(Path(root) / name)


def main():
    repo = Path(__file__).resolve().parents[2]
    parser = argparse.ArgumentParser(description="Derive the seven-layer ASAP7 platform from the installed kit.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default=str(repo / "build/platform/asap7_7m"))
    args = parser.parse_args()

    kit = Path(args.kit).resolve()
    out = Path(os.path.abspath(args.out))
    build = Path(os.path.abspath(repo / "build"))
    if build not in out.parents:
        fail(f"output {out} is not under {build}")
    for name in EDITED + [CONFIG_MK, FASTROUTE]:
        if not (kit / name).is_file():
            fail(f"kit file missing: {kit / name}")

    check_routing_set(kit)

    sources = {name: (kit / name).read_text() for name in EDITED}
    tech, removed = trim_tech_lef(sources[TECH_LEF])
    set_rc, set_rc_dropped = trim_set_rc(sources[SET_RC])
    tracks, tracks_dropped = trim_make_tracks(sources[MAKE_TRACKS])
    rules, groups, tables = trim_rcx_rules(sources[RCX_RULES])
    results = {TECH_LEF: tech, SET_RC: set_rc, MAKE_TRACKS: tracks, RCX_RULES: rules}

    for name, text in results.items():
        if text == sources[name]:
            fail(f"{name}: unchanged by the edit")
        allowed = (f"LayerCount {TOP_METAL}",) if name == RCX_RULES else ()
        only_deletions(name, sources[name], text, allowed)

    staging = out.with_name(out.name + ".new")
    if staging.exists():
        shutil.rmtree(staging)
    mirror(kit, staging)
    for name, text in results.items():
        (staging / name).write_text(text)
    if out.exists():
        shutil.rmtree(out)
    staging.rename(out)

    summary = [
        f"kit       {kit}",
        f"platform  {out}",
        f"{TECH_LEF}: removed layers {' '.join(removed['LAYER'])}; vias {' '.join(removed['VIA'])}; "
        f"via rules {' '.join(removed['VIARULE'])}",
        f"{SET_RC}: removed {'; '.join(set_rc_dropped)}",
        f"{MAKE_TRACKS}: removed {'; '.join(tracks_dropped)}",
        f"{RCX_RULES}: LayerCount {KIT_TOP_METAL} -> {TOP_METAL}, removed {groups} groups and {tables} tables",
        f"left out: {' '.join(LEFT_OUT)}",
    ]
    (out / "stack.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except StackError as error:
        print(f"derive_platform: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
