#!/usr/bin/env python3
import argparse
import fnmatch
import itertools
import os
import re
import sys

try:
    import odb
except ImportError:
    odb = None

# TARGETS
UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.03
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
MIN_CHANNEL_UM = 6.0
ORIENTATIONS = {"R0", "MY"}
ROUTING_LAYERS = ("M2", "M7")
REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
SCAN_CHAINS = 8
EAST_MIDDLE = (0.2, 0.8)  # share of the edge height that counts as its middle
EAST_LAYERS = {"M4", "M6"}

# Expected side of each port, first match wins; halves are parts of the west edge.
PIN_SIDES = [
    ("hq_clk", "west"), ("hq_rst_n", "west"),
    ("hq_*", "west north half"), ("cpl_*", "west south half"),
    ("treq_*", "east middle"), ("trsp_*", "east middle"),
    ("clk", "north"), ("rst_n", "north"),
    ("scan_*", "south"),
]


class Report:
    def __init__(self):
        self.failed = False

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")
        self.failed |= not ok

    def note(self, name, detail):
        print(f"N/A   {name:<24} {detail}")


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_floorplan: ERROR: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"check_floorplan: ERROR: {path} holds no block")
    return db, db.getChip().getBlock()


# UTILIZATION AND OUTLINE

def utilization(block):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    return area / (core.dx() * core.dy())


def check_outline(report, block, floorplan_block, floorplan_name):
    value = utilization(floorplan_block)
    report.item("utilization", abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{100 * value:.1f}% of the core on {floorplan_name} (target {100 * UTILIZATION:.0f} +- "
                f"{100 * UTILIZATION_TOLERANCE:.0f})")
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    aspect = die.dy() / die.dx()
    report.item("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, height/width {aspect:.3f} (3:2)")
    report.item("long edges", core.dy() > core.dx() and die.dy() > die.dx(),
                f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, long edges east and west")


# MACROS

def pin_side(master, orient):
    """Edge of the placed macro that carries its signal pins."""
    xs, ys = [], []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                xs.append((shape.xMin() + shape.xMax()) / 2)
                ys.append((shape.yMin() + shape.yMax()) / 2)
    if not xs:
        return None
    width, height = master.getWidth(), master.getHeight()
    distances = {
        "west": max(xs), "east": width - min(xs), "south": max(ys), "north": height - min(ys),
    }
    side = min(distances, key=distances.get)
    if orient in ("MY", "R180"):
        side = {"west": "east", "east": "west"}.get(side, side)
    if orient in ("MX", "R180"):
        side = {"north": "south", "south": "north"}.get(side, side)
    return side


def channel_in_front(box, side, others, core):
    """Free width in front of a pin edge, up to the next macro or the core edge."""
    if side == "east":
        limit = core.xMax()
        for other in others:
            if other.yMax() > box.yMin() and other.yMin() < box.yMax() and other.xMin() >= box.xMax():
                limit = min(limit, other.xMin())
        return limit - box.xMax(), limit != core.xMax()
    if side == "west":
        limit = core.xMin()
        for other in others:
            if other.yMax() > box.yMin() and other.yMin() < box.yMax() and other.xMax() <= box.xMin():
                limit = max(limit, other.xMax())
        return box.xMin() - limit, limit != core.xMin()
    if side == "north":
        limit = core.yMax()
        for other in others:
            if other.xMax() > box.xMin() and other.xMin() < box.xMax() and other.yMin() >= box.yMax():
                limit = min(limit, other.yMin())
        return limit - box.yMax(), limit != core.yMax()
    limit = core.yMin()
    for other in others:
        if other.xMax() > box.xMin() and other.xMin() < box.xMax() and other.yMax() <= box.yMin():
            limit = max(limit, other.yMax())
    return box.yMin() - limit, limit != core.yMin()


def check_macros(report, tech, block):
    dbu = block.getDbUnitsPerMicron()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.item("macros found", len(macros) > 0, f"{len(macros)} block instances")
    halo = round(HALO_UM * dbu)
    boxes = {inst.getName(): inst.getBBox() for inst in macros}

    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        orient = inst.getOrient()
        problems = []
        if not inst.isPlaced():
            problems.append("not placed")
        if orient not in ORIENTATIONS:
            problems.append(f"orientation {orient}")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append("off the manufacturing grid")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append("outside the core")
        keep_out = inst.getHalo()
        if keep_out is None or min(keep_out.xMin(), keep_out.yMin(), keep_out.xMax(), keep_out.yMax()) < halo:
            problems.append("halo under %.1f um" % HALO_UM)
        side = pin_side(inst.getMaster(), orient)
        others = [other for key, other in boxes.items() if key != name]
        free, facing_macro = channel_in_front(box, side, others, core)
        channel = (free - (2 if facing_macro else 1) * halo) / dbu
        if channel < MIN_CHANNEL_UM:
            problems.append(f"{channel:.2f} um channel in front of its pins")
        detail = f"{inst.getMaster().getName()} {orient} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}), " \
                 f"pins {side}, channel {channel:.2f} um"
        report.item(f"macro {name}", not problems, detail + ("; " + "; ".join(problems) if problems else ""))

    # std cells inside a keep-out
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for name, box in boxes.items():
            if cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo \
                    and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo:
                intruders.append(f"{inst.getName()} near {name}")
                break
    report.item("keep-outs", not intruders,
                f"{len(intruders)} cells within {HALO_UM} um of a macro" + (f", e.g. {intruders[:3]}" if intruders else ""))


# PINS

def check_pins(report, block):
    die = block.getDieArea()
    middle_x, middle_y = (die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2
    bad, placed, total = [], 0, 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        total += 1
        name = bterm.getName()
        expected = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        shapes = [(box, box.getTechLayer().getName()) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not shapes:
            continue
        placed += 1
        box, layer = shapes[0]
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        edges = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        side = min(edges, key=edges.get)
        ok = expected is not None and expected.split()[0] == side
        if ok and expected == "west north half":
            ok = y >= middle_y
        if ok and expected == "west south half":
            ok = y <= middle_y
        if ok and expected == "east middle":
            low, high = (die.yMin() + share * die.dy() for share in EAST_MIDDLE)
            ok = low <= y <= high and layer in EAST_LAYERS
        if not ok:
            bad.append(f"{name} on {side} {layer} (expected {expected})")
    if placed == 0:
        report.item("pin sides", False, f"none of the {total} signal pins is placed")
        return
    report.item("pin sides", not bad and placed == total,
                f"{placed} of {total} pins placed, {len(bad)} on the wrong side" + (f": {bad[:4]}" if bad else ""))


# ROUTING LAYERS

def check_layers(report, tech, block, args):
    names = [layer.getName() for layer in tech.getLayers()]
    left = sorted(REMOVED_LAYERS & set(names))
    report.item("database stack", not left, "no M8, M9 or their vias" if not left else f"still has {left}")

    if args.tech_lef:
        try:
            text = open(args.tech_lef).read()
            defined = set(re.findall(r"^\s*LAYER\s+(\S+)\s*$", text, re.M))
            left = sorted(REMOVED_LAYERS & defined)
            report.item("platform stack", not left, f"{args.tech_lef}: " + ("no M8 or M9" if not left else f"has {left}"))
        except OSError as error:
            report.item("platform stack", False, str(error))
    else:
        report.item("platform stack", False, "no technology LEF given (--tech-lef or TECH_LEF)")

    for label, value, wanted in (("MIN_ROUTING_LAYER", args.min_routing_layer, ROUTING_LAYERS[0]),
                                 ("MAX_ROUTING_LAYER", args.max_routing_layer, ROUTING_LAYERS[1])):
        report.item(label, value == wanted, f"{value or 'unset'} (expected {wanted})")


# SCAN CHAINS

def read_chains(path):
    """One chain a line: name domain length scan_in scan_out last_flop; '#' starts a comment."""
    chains = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[2].isdigit():
            raise ValueError(f"{path}:{number}: expected 'name domain length scan_in scan_out last_flop'")
        chains.append({"name": fields[0], "domain": fields[1], "length": int(fields[2]),
                       "in": fields[3], "out": fields[4], "last": fields[5]})
    return chains


def best_longest(domains, chains):
    """Shortest possible longest chain when each domain gets its own chains."""
    best = None
    names = sorted(domains)
    for split in itertools.product(range(1, chains + 1), repeat=len(names)):
        if sum(split) != chains:
            continue
        longest = max(-(-domains[name] // count) for name, count in zip(names, split))
        best = longest if best is None else min(best, longest)
    return best


def check_chains(report, block, args):
    if args.no_chains_yet:
        report.note("scan chains", "not stitched yet at this stage; not judged")
        return
    if not args.chains:
        report.item("scan chains", False, "no chain file given (--chains FILE, or --no-chains-yet before stitching)")
        return
    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        report.item("scan chains", False, str(error))
        return

    report.item("scan chain count", len(chains) == SCAN_CHAINS, f"{len(chains)} chains (expected {SCAN_CHAINS})")
    problems = []
    ports = {bterm.getName() for bterm in block.getBTerms()}
    for field in ("in", "out"):
        used = [chain[field] for chain in chains]
        if len(set(used)) != len(used):
            problems.append(f"scan_{field} ports shared between chains")
        problems += [f"{chain['name']}: no port {chain[field]}" for chain in chains if chain[field] not in ports]
    pattern = re.compile(args.first_stage)
    for chain in chains:
        if block.findInst(chain["last"]) is None:
            problems.append(f"{chain['name']}: last flop {chain['last']} not in the database")
        elif pattern.search(chain["last"]):
            problems.append(f"{chain['name']}: ends on a synchronizer's first stage {chain['last']}")
    report.item("scan chain ports", not problems, "; ".join(problems[:4]) or "distinct scan ports, last flops found")

    domains = {}
    for chain in chains:
        domains[chain["domain"]] = domains.get(chain["domain"], 0) + chain["length"]
    if chains and len(chains) >= len(domains):
        longest = max(chain["length"] for chain in chains)
        best = best_longest(domains, len(chains))
        report.item("scan chain balance", longest <= best + args.chain_slack,
                    f"longest {longest} flops, best split of {dict(sorted(domains.items()))} gives {best}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database and the flow settings to the floorplan targets.")
    parser.add_argument("odb", help="placed database (e.g. 3_place.odb)")
    parser.add_argument("--floorplan-odb", help="database at the floorplan stage, for utilization; "
                        "default: 2_floorplan.odb beside the placed one")
    parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF"))
    parser.add_argument("--min-routing-layer", default=os.environ.get("MIN_ROUTING_LAYER"))
    parser.add_argument("--max-routing-layer", default=os.environ.get("MAX_ROUTING_LAYER"))
    parser.add_argument("--chains", help="chain list from the scan stitching")
    parser.add_argument("--no-chains-yet", action="store_true", help="the database is from before stitching")
    parser.add_argument("--first-stage", default=r"stage1", help="regular expression for synchronizer first stages")
    parser.add_argument("--chain-slack", type=int, default=1)
    args = parser.parse_args()

    db, block = load(args.odb)
    floorplan_path = args.floorplan_odb or os.path.join(os.path.dirname(args.odb), "2_floorplan.odb")
    if not os.path.isfile(floorplan_path):
        raise SystemExit(f"check_floorplan: ERROR: no floorplan database {floorplan_path}")
    _, floorplan_block = load(floorplan_path) if os.path.abspath(floorplan_path) != os.path.abspath(args.odb) \
        else (db, block)

    report = Report()
    tech = db.getTech()
    check_outline(report, block, floorplan_block, os.path.basename(floorplan_path))
    check_macros(report, tech, block)
    check_pins(report, block)
    check_layers(report, tech, block, args)
    check_chains(report, block, args)
    print("FLOORPLAN CHECK " + ("FAILED" if report.failed else "PASSED"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    if odb is None:
        os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", "-exit",
                               os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(main())
