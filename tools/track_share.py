#!/usr/bin/env python3
import argparse
import bisect
import os
import sys

try:
    import odb
except ImportError:
    odb = None

LIMITS = {"M6": 20.0, "M7": 20.0}  # percent of track length


# SUPPLY SHAPES

def supply_shapes(block):
    """Rectangles of every power and ground special wire, vias included, by routing layer."""
    shapes = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    layer = box.getTechLayer()
                    shapes.setdefault(layer.getName(), []).append(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    continue
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    shapes.setdefault(layer.getName(), []).append(
                        (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))
    return shapes


# TRACKS TAKEN

def merge(intervals):
    total, end = 0, None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def layer_share(block, layer, shapes, area):
    grid = block.findTrackGrid(layer)
    if grid is None:
        return None
    horizontal = layer.getDirection() == "HORIZONTAL"
    tracks = grid.getGridY() if horizontal else grid.getGridX()
    low, high = (area.yMin(), area.yMax()) if horizontal else (area.xMin(), area.xMax())
    start, end = (area.xMin(), area.xMax()) if horizontal else (area.yMin(), area.yMax())
    tracks = sorted(t for t in tracks if low <= t <= high)
    if not tracks:
        return None

    half_width = layer.getWidth() / 2
    blocked = {}
    for x1, y1, x2, y2 in shapes:
        across = (y1, y2) if horizontal else (x1, x2)
        along = (x1, x2) if horizontal else (y1, y2)
        # A signal wire of minimum width on a track must keep the spacing that the
        # wider of the two wires asks for.
        spacing = layer.getSpacing(min(x2 - x1, y2 - y1), max(x2 - x1, y2 - y1))
        reach = spacing + half_width
        first = across[0] - reach
        last = across[1] + reach
        segment = (max(start, along[0] - spacing), min(end, along[1] + spacing))
        if segment[1] <= segment[0]:
            continue
        for index in track_range(tracks, first, last):
            blocked.setdefault(index, []).append(segment)

    length = end - start
    taken = sum(merge(parts) for parts in blocked.values())
    full = sum(1 for parts in blocked.values() if merge(parts) >= 0.9 * length)
    return {
        "tracks": len(tracks),
        "share": 100.0 * taken / (length * len(tracks)),
        "full": full,
        "shapes": len(shapes),
        "direction": "H" if horizontal else "V",
    }


def track_range(tracks, first, last):
    """Indices of tracks strictly inside (first, last)."""
    lower = bisect.bisect_right(tracks, first)
    upper = bisect.bisect_left(tracks, last)
    return range(lower, upper)


def main():
    parser = argparse.ArgumentParser(description="Share of each routing layer's tracks taken by the power grid.")
    parser.add_argument("odb")
    parser.add_argument("--area", choices=["core", "die"], default="core")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if not os.path.isfile(args.odb):
        print(f"track_share: ERROR: no database {args.odb}", file=sys.stderr)
        return 2
    odb.read_db(db, args.odb)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"track_share: ERROR: {args.odb} holds no block", file=sys.stderr)
        return 2
    tech = db.getTech()
    area = block.getCoreArea() if args.area == "core" else block.getDieArea()
    shapes = supply_shapes(block)
    if not shapes:
        print("track_share: ERROR: no power or ground special wires", file=sys.stderr)
        return 2

    print(f"{'layer':<6} {'dir':<4} {'tracks':>7} {'full':>6} {'shapes':>7} {'share %':>8} {'limit %':>8}  status")
    status = 0
    layers = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    for layer in layers:
        name = layer.getName()
        row = layer_share(block, layer, shapes.get(name, []), area)
        limit = LIMITS.get(name)
        if row is None:
            print(f"{name:<6} no tracks")
            if limit is not None:
                status = 1
            continue
        verdict = ""
        if limit is not None:
            verdict = "ok" if row["share"] <= limit else "OVER"
            if row["share"] > limit:
                status = 1
            if row["shapes"] == 0:
                verdict = "NO STRAPS"
                status = 1
        print(f"{name:<6} {row['direction']:<4} {row['tracks']:>7} {row['full']:>6} {row['shapes']:>7} "
              f"{row['share']:>8.1f} {limit if limit is not None else '':>8}  {verdict}")
    print(f"share of track length over the {args.area} area; full = tracks taken over at least 90% of it")
    return status


if __name__ == "__main__":
    if odb is None:
        os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", "-exit",
                               os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(main())
