#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import os
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION = 0.50
ASPECT = 1.5  # height over width, long edges east and west

# GRIDS (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048  # macro pins sit 12 nm above a multiple of this, as do the M4 tracks
EDGE_GRID = 2.16  # common multiple of rows and M4 tracks, so macros can be flush with the core edges
DIE_MARGIN = 2.16

# FLOORPLAN RULES (um)
HALO = 2.0
MIN_CHANNEL = 6.0
HOST_BAND = 14.0
PORT_STRIP = 1.08  # west of the host fence, for the port buffers and the clock roots
PROGRAM_STORE_GAP = 2.0  # least gap between the two program-store macros in one column
ALU_CHANNEL = 12.0
STACK_GAP = 4.0  # between banks stacked in one column
RESPONSE_MIDDLE_GAP = 10.0
EAST_STRIP = 8.0
EAST_PIN_SPAN = 100.0
EAST_PINS = 396  # treq_* and trsp_*, on two layers
WINDOW = 6.0  # span for a single pair of clock and reset pins

# CORE M5 STRAPS (um)
M5_PITCH = 5.4
M5_TRACK = (0.012, 0.048)  # offset and pitch of the M5 tracks
M5_PAIR = 0.192  # VSS strap centre east of the VDD strap centre
STRAP_LEAD = 0.6  # strap centre beyond the halo on a macro's pin side

MACROS = {
    "program_store": ("fakeram_256x128", 2),
    "register_file": ("fakeregfile_128x64", 4),
    "response_buffer": ("fakeregfile_64x64", 4),
}


class FloorplanError(Exception):
    pass


def snap(value, grid, mode="nearest"):
    steps = value / grid
    steps = {"nearest": round(steps), "down": math.floor(steps + 1e-9), "up": math.ceil(steps - 1e-9)}[mode]
    return round(steps * grid, 3)


# AREA FROM SYNTHESIS

def area_from_report(path, macro_areas):
    """Yosys 'stat -liberty': the chip area, the cell count and the macro rows.

    The table rounds each row to three figures, so macros are taken off at their Liberty area.
    """
    text = Path(path).read_text()
    total = re.search(r"Chip area for (?:top )?module '\\?[^']+':\s+([\d.]+)", text)
    count = re.search(r"^\s+(\d+)\s+\S+\s+cells\s*$", text, re.M)
    if not total or not count:
        raise FloorplanError(f"{path}: no 'Chip area' or cell count line")
    macro_counts = {}
    for name in macro_areas:
        rows = re.findall(r"^\s+(\d+)\s+\S+\s+" + re.escape(name) + r"\s*$", text, re.M)
        macro_counts[name] = sum(int(row) for row in rows)
    macros = sum(macro_areas[name] * macro_counts[name] for name in macro_areas)
    cells = int(count.group(1)) - sum(macro_counts.values())
    return float(total.group(1)) - macros, cells, macro_counts


def scan_swap_area(report, platform):
    text = Path(report).read_text()
    flops = sum(int(row) for row in re.findall(r"^\s+(\d+)\s+\S+\s+DFFHQNx1_ASAP7_75t_L\s*$", text, re.M))
    library = sorted(Path(platform, "lib/NLDM").glob("asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib"))
    areas = liberty_areas(library)
    if flops == 0 or "SDFHx1_ASAP7_75t_L" not in areas or "DFFHQNx1_ASAP7_75t_L" not in areas:
        raise FloorplanError(f"{report}: no DFFHQNx1 rows, or no flop areas in {platform}")
    return flops * (areas["SDFHx1_ASAP7_75t_L"] - areas["DFFHQNx1_ASAP7_75t_L"])


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def area_from_netlist(netlist, liberties, macro_names):
    areas = liberty_areas(liberties)
    counts = {}
    instance = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$.\[\]]*)[ \t]*\(", re.M)
    for match in instance.finditer(Path(netlist).read_text()):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        counts[master] = counts.get(master, 0) + 1
    unknown = [name for name in counts if name not in areas and name not in macro_names]
    if unknown:
        raise FloorplanError(f"no Liberty area for {', '.join(sorted(unknown)[:5])}")
    area = sum(areas[name] * count for name, count in counts.items() if name not in macro_names)
    cells = sum(count for name, count in counts.items() if name not in macro_names)
    return area, cells, {name: counts.get(name, 0) for name in macro_names}


def macro_size(lef_dir, master):
    path = Path(lef_dir) / f"{master}.lef"
    if not path.is_file():
        raise FloorplanError(f"no LEF for {master} in {lef_dir}")
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text())
    if not match:
        raise FloorplanError(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


# OUTLINE

def outline(cell_area, macro_area):
    """Die of 3:2 whose core, one margin in from each edge, holds the cells and macros at the target."""
    core_area = (cell_area + macro_area) / UTILIZATION
    # core height = ASPECT * core width + (ASPECT - 1) * 2 * margin keeps the die at ASPECT
    offset = (ASPECT - 1) * 2 * DIE_MARGIN
    core_width = (-offset + math.sqrt(offset ** 2 + 4 * ASPECT * core_area)) / (2 * ASPECT)
    die_height = snap(ASPECT * core_width + offset + 2 * DIE_MARGIN, EDGE_GRID)
    die_width = snap(die_height / ASPECT, SITE_WIDTH)
    return round(die_width - 2 * DIE_MARGIN, 3), round(die_height - 2 * DIE_MARGIN, 3)


# MACRO SLOTS

def place(slots, name, master, size, x, y, orient):
    slots.append({"slot": name, "master": master, "x": round(x, 3), "y": round(y, 3),
                  "width": size[0], "height": size[1], "orient": orient})


def strap_phase(core, x):
    """Offset of the core M5 straps that puts a VDD strap centre on track at x."""
    on_track = M5_TRACK[0] + round((x - M5_TRACK[0]) / M5_TRACK[1]) * M5_TRACK[1]
    return round((on_track - core[0]) % M5_PITCH, 3)


def align_east_pins(core, offset, width, target):
    """Macro x nearest to target whose east halo edge has a VDD strap just beyond it.

    Cells crowd at a macro's pins, and the rails there end at the halo: a strap pair
    next to the halo keeps those rail ends from hanging 5 um from their feed.
    """
    base = core[0] + offset - STRAP_LEAD - HALO - width
    return snap(base + round((target - base) / M5_PITCH) * M5_PITCH, SITE_WIDTH)


def align_west_pins(core, offset, target, mode="nearest"):
    base = core[0] + offset + M5_PAIR + STRAP_LEAD + HALO
    steps = (target - base) / M5_PITCH
    steps = math.floor(steps + 1e-9) if mode == "down" else round(steps)
    return snap(base + steps * M5_PITCH, SITE_WIDTH)


def macro_slots(core, sizes):
    llx, lly, urx, ury = core
    middle = snap((lly + ury) / 2, M4_PITCH, "down")
    slots, blockages, notes = [], [], []

    # program store: one column flush with the north and south edges, pins east
    ps_master, _ = MACROS["program_store"]
    ps_width, ps_height = sizes[ps_master]
    ps_x = snap(llx + HOST_BAND, SITE_WIDTH, "up")
    m5_offset = strap_phase(core, ps_x + ps_width + HALO + STRAP_LEAD)
    column_gap = (ury - lly) - 2 * ps_height
    if column_gap >= PROGRAM_STORE_GAP:
        arrangement = "column"
        place(slots, "program_store_0", ps_master, sizes[ps_master], ps_x, snap(ury - ps_height, M4_PITCH, "down"), "MY")
        place(slots, "program_store_1", ps_master, sizes[ps_master], ps_x, lly, "MY")
        ps_east = ps_x + ps_width
        gap_low, gap_high = lly + ps_height + HALO, ury - ps_height - HALO
        if gap_high - gap_low > ROW_HEIGHT:
            blockages.append([ps_x - HALO, gap_low, ps_east + HALO, gap_high])
    else:
        arrangement = "side_by_side"
        notes.append(f"program-store column needs {2 * ps_height + PROGRAM_STORE_GAP:.2f} um, core is {ury - lly:.2f} um high")
        y = snap(middle - ps_height / 2, M4_PITCH, "down")
        east_x = snap(ps_x + ps_width + MIN_CHANNEL + 2 * HALO, SITE_WIDTH, "up")
        place(slots, "program_store_0", ps_master, sizes[ps_master], ps_x, y, "MY")
        place(slots, "program_store_1", ps_master, sizes[ps_master], east_x, y, "R0")
        ps_east = east_x + ps_width

    # response buffer: two pairs north and south of the middle of the east edge, pins west
    rb_master, _ = MACROS["response_buffer"]
    rb_width, rb_height = sizes[rb_master]
    rb_x = align_west_pins(core, m5_offset, urx - EAST_STRIP - rb_width, "down")
    low_north = snap(middle + RESPONSE_MIDDLE_GAP / 2, M4_PITCH, "up")
    high_north = snap(low_north + rb_height + STACK_GAP, M4_PITCH, "up")
    high_south = snap(middle - RESPONSE_MIDDLE_GAP / 2 - rb_height, M4_PITCH, "down")
    low_south = snap(high_south - STACK_GAP - rb_height, M4_PITCH, "down")
    for index, y in enumerate([high_north, low_north, high_south, low_south]):
        place(slots, f"response_buffer_{index}", rb_master, sizes[rb_master], rb_x, y, "R0")
    for low, high in ((low_north, high_north), (low_south, high_south)):
        if high - low - rb_height > 2 * HALO + ROW_HEIGHT:
            blockages.append([rb_x - HALO, low + rb_height + HALO, rb_x + rb_width + HALO, high - HALO])

    # register file: copy A west of the ALU channel (pins east), copy B east of it (pins west)
    rf_master, _ = MACROS["register_file"]
    rf_width, rf_height = sizes[rf_master]
    block = 2 * rf_width + ALU_CHANNEL
    a_x = align_east_pins(core, m5_offset, rf_width, ps_east + (rb_x - ps_east - block) / 2)
    b_x = align_west_pins(core, m5_offset, a_x + rf_width + ALU_CHANNEL)
    if b_x - a_x - rf_width < MIN_CHANNEL + 2 * HALO:
        b_x = round(b_x + M5_PITCH, 3)
    bank0_y = snap(middle + STACK_GAP / 2, M4_PITCH, "up")
    bank1_y = snap(middle - STACK_GAP / 2 - rf_height, M4_PITCH, "down")
    place(slots, "register_file_a_0", rf_master, sizes[rf_master], a_x, bank0_y, "MY")
    place(slots, "register_file_a_1", rf_master, sizes[rf_master], a_x, bank1_y, "MY")
    place(slots, "register_file_b_0", rf_master, sizes[rf_master], b_x, bank0_y, "R0")
    place(slots, "register_file_b_1", rf_master, sizes[rf_master], b_x, bank1_y, "R0")

    # channels where pins face logic
    channels = {
        "sequencer band": a_x - ps_east - 2 * HALO,
        "alu channel": b_x - a_x - rf_width - 2 * HALO,
        "response band": rb_x - b_x - rf_width - 2 * HALO,
        "east strip": urx - rb_x - rb_width - HALO,
    }
    if arrangement == "side_by_side":
        channels["program-store channel"] = slots[1]["x"] - slots[0]["x"] - ps_width - 2 * HALO
    short = {name: width for name, width in channels.items() if width < MIN_CHANNEL}
    if short:
        raise FloorplanError("; ".join(notes + ["%s arrangement leaves channels under %.1f um: %s" % (
            arrangement, MIN_CHANNEL, ", ".join(f"{name} {width:.2f}" for name, width in short.items()))]))
    if low_south < lly or high_north + rb_height > ury:
        raise FloorplanError("response-buffer stack does not fit the core height")

    # standard-cell bands, west to east, over the whole core height
    bands = [
        {"band": "host", "x": [llx, ps_x - HALO]},
        {"band": "sequencer", "x": [ps_east + HALO, a_x - HALO]},
        {"band": "alu", "x": [a_x + rf_width + HALO, b_x - HALO]},
        {"band": "response", "x": [b_x + rf_width + HALO, rb_x - HALO]},
        {"band": "east", "x": [rb_x + rb_width + HALO, urx]},
    ]
    for band in bands:
        band["x"] = [round(value, 3) for value in band["x"]]

    return (arrangement, slots, [[round(value, 3) for value in box] for box in blockages], channels, notes,
            m5_offset, bands)


# PINS

def pin_regions(die):
    _, _, die_x, die_y = die
    middle_y = die_y / 2
    middle_x = die_x / 2
    east_span = min(EAST_PIN_SPAN, die_y - 2 * DIE_MARGIN)
    return [
        {"pins": ["treq_*", "trsp_*"], "edge": "right",
         "from": round(middle_y - east_span / 2, 3), "to": round(middle_y + east_span / 2, 3)},
        {"pins": ["hq_valid", "hq_ready", "hq_data*"], "edge": "left",
         "from": round(middle_y + WINDOW / 2, 3), "to": round(die_y - DIE_MARGIN, 3)},
        {"pins": ["cpl_*"], "edge": "left",
         "from": DIE_MARGIN, "to": round(middle_y - WINDOW / 2, 3)},
        {"pins": ["hq_clk", "hq_rst_n"], "edge": "left",
         "from": round(middle_y - WINDOW / 2, 3), "to": round(middle_y + WINDOW / 2, 3)},
        {"pins": ["clk", "rst_n"], "edge": "top",
         "from": round(middle_x - WINDOW / 2, 3), "to": round(middle_x + WINDOW / 2, 3)},
        {"pins": ["scan_*"], "edge": "bottom",
         "from": DIE_MARGIN, "to": round(die_x - DIE_MARGIN, 3)},
    ]


def pin_distance(die):
    """Pin spacing on each of M4 and M6 that spreads the transport pins over the east span."""
    span = min(EAST_PIN_SPAN, die[3] - 2 * DIE_MARGIN)
    return snap(2 * span / EAST_PINS, M4_PITCH, "down")


# OUTPUT

def tcl_list(values):
    return "{" + " ".join(str(value) for value in values) + "}"


def write_outputs(out, plan):
    out.mkdir(parents=True, exist_ok=True)
    (out / 'floorplan.json').write_text(json.dumps(plan, indent=2) + "\n")

    lines = [f"set veu_halo {HALO}", f"set veu_m5_offset {plan['m5_offset_um']}",
             f"set veu_arrangement {plan['arrangement']}", "set veu_slots {}"]
    for slot in plan["slots"]:
        lines.append(f"lappend veu_slots [dict create slot {slot['slot']} master {slot['master']} "
                     f"x {slot['x']} y {slot['y']} orient {slot['orient']}]")
    lines.append("set veu_blockages {}")
    for box in plan["blockages"]:
        lines.append(f"lappend veu_blockages {tcl_list(box)}")
    lines.append("set veu_pin_regions {}")
    for region in plan["pins"]:
        lines.append(f"lappend veu_pin_regions [dict create pins {tcl_list(region['pins'])} "
                     f"edge {region['edge']} from {region['from']} to {region['to']}]")
    lines.append("set veu_bands {}")
    for band in plan["bands"]:
        lines.append(f"lappend veu_bands [dict create band {band['band']} x {tcl_list(band['x'])}]")
    lines.append(f"set veu_host_fence {tcl_list(plan['host_fence'])}")
    (out / 'floorplan.tcl').write_text("\n".join(lines) + "\n")

    die, core = plan["die"], plan["core"]
    make = [
        f"export DIE_AREA = {' '.join(str(value) for value in die)}",
        f"export CORE_AREA = {' '.join(str(value) for value in core)}",
        f"export MACRO_PLACE_HALO = {HALO} {HALO}",
        f"export MACRO_ROWS_HALO_X = {HALO}",
        f"export MACRO_ROWS_HALO_Y = {HALO}",
        "export IO_PLACER_H = M4 M6",
        "export IO_PLACER_V = M5",
        f"export PLACE_PINS_ARGS = -min_distance {plan['pin_min_distance_um']}",
        f"export VEU_FLOORPLAN_TCL = {Path(os.path.abspath(out / 'floorplan.tcl'))}",
        f"export VEU_FLOORPLAN_JSON = {Path(os.path.abspath(out / 'floorplan.json'))}",
    ]
    (out / "floorplan.mk").write_text("\n".join(make) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Derive the Shiba-VEU outline, macro slots and pin regions.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--report", help="Yosys statistics with Liberty areas (synth_stat.txt)")
    source.add_argument("--netlist", help="synthesized netlist; needs --liberty")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--platform", required=True, help="platform folder with lef/<macro>.lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = {master for master, _ in MACROS.values()}
    if args.report:
        libraries = [Path(args.platform) / "lib/NLDM" / f"{master}.lib" for master in sorted(masters)]
        macro_areas = liberty_areas(libraries)
        missing = masters - set(macro_areas)
        if missing:
            raise FloorplanError(f"no Liberty area for {', '.join(sorted(missing))}")
        cell_area, cell_count, macro_counts = area_from_report(args.report, {name: macro_areas[name] for name in masters})
    else:
        if not args.liberty:
            raise FloorplanError("--netlist needs --liberty")
        cell_area, cell_count, macro_counts = area_from_netlist(args.netlist, args.liberty, masters)

    # Scan flops replace the plain ones after the floorplan, so the core is sized for them.
    cell_area += scan_swap_area(args.report, args.platform) if args.report else 0.0

    for kind, (master, count) in MACROS.items():
        if macro_counts[master] != count:
            raise FloorplanError(f"{kind}: {macro_counts[master]} instances of {master}, expected {count}")

    sizes = {master: macro_size(Path(args.platform) / "lef", master) for master in masters}
    macro_area = sum(sizes[master][0] * sizes[master][1] * count for master, count in MACROS.values())
    width, height = outline(cell_area, macro_area)
    core = [DIE_MARGIN, DIE_MARGIN, round(DIE_MARGIN + width, 3), round(DIE_MARGIN + height, 3)]
    die = [0.0, 0.0, round(width + 2 * DIE_MARGIN, 3), round(height + 2 * DIE_MARGIN, 3)]
    arrangement, slots, blockages, channels, notes, m5_offset, bands = macro_slots(core, sizes)
    pins = pin_regions(die)

    # The hq_clk registers are held in the host band, west of the program store.
    host_fence = [round(core[0] + PORT_STRIP, 3), core[1], bands[0]["x"][1], core[3]]

    utilization = (cell_area + macro_area) / (width * height)
    die_aspect = die[3] / die[2]
    if abs(utilization - UTILIZATION) > 0.02 or abs(die_aspect - ASPECT) > 0.01 * ASPECT:
        raise FloorplanError(f"snapped outline misses the targets: {utilization:.3f}, {die_aspect:.3f}")

    plan = {
        "cell_area_um2": round(cell_area, 1), "cell_count": cell_count, "macro_area_um2": round(macro_area, 1),
        "core_width_um": width, "core_height_um": height, "utilization": round(utilization, 4),
        "die_aspect": round(die_aspect, 4), "halo_um": HALO, "min_channel_um": MIN_CHANNEL,
        "die": die, "core": core, "m5_offset_um": m5_offset, "arrangement": arrangement, "slots": slots, "blockages": blockages,
        "channels_um": {name: round(value, 2) for name, value in channels.items()},
        "bands": bands, "host_fence": host_fence, "pins": pins, "pin_min_distance_um": pin_distance(die), "notes": notes,
    }
    write_outputs(Path(args.out), plan)

    print(f"cells {cell_count}, {cell_area:.1f} um2; macros {macro_area:.1f} um2")
    print(f"die {die[2]:.3f} x {die[3]:.3f} um (height/width {die_aspect:.3f}), "
          f"core {width:.3f} x {height:.3f} um, utilization {100 * utilization:.1f}%")
    print(f"program store: {arrangement}")
    for name, value in channels.items():
        print(f"  {name:<22} {value:6.2f} um")
    for note in notes:
        print(f"note: {note}")


if __name__ == "__main__":
    try:
        main()
    except (FloorplanError, OSError) as error:
        print(f"floorplan: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
