#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

PIN_LINE = re.compile(r"^\s*(?P<numbers>(?:-?\d+(?:\.\d+)?\s+)+)(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
VALUE_LINE = re.compile(r"^\s*(?P<numbers>(?:-?\d+(?:\.\d+)?\s+)+)(?P<text>[a-z].*?)\s*$")
SLACK_LINE = re.compile(r"^\s*(?P<slack>-?\d+(?:\.\d+)?)\s+slack\s+\((?P<state>\w+)\)")


class Path:
    def __init__(self, start):
        self.start = start
        self.end = ""
        self.group = ""
        self.slack = None
        self.arrival = None
        self.lines = []  # (edge, pin, cell, increment)
        self.external = 0.0
        self.done = False


def unescape(name):
    return name.replace("\\", "")


def parse(stream):
    """Yield each path of the report with its data-path pin lines."""
    path = None
    in_data = False
    for raw in stream:
        line = raw.rstrip("\n")
        if line.startswith("Startpoint:"):
            if path is not None and path.slack is not None:
                yield path
            path = Path(unescape(line.split(None, 1)[1].split(" (")[0].strip()))
            in_data = False
            continue
        if path is None or path.done:
            continue
        if line.startswith("Endpoint:"):
            path.end = unescape(line.split(None, 1)[1].split(" (")[0].strip())
        elif line.startswith("Path Group:"):
            path.group = line.split(":", 1)[1].strip()
        elif "data arrival time" in line and path.arrival is None:
            path.arrival = float(line.split()[0])
            in_data = False
        elif (match := SLACK_LINE.match(line)):
            path.slack = float(match.group("slack"))
            path.done = True
        elif (match := PIN_LINE.match(line)) and path.arrival is None:
            numbers = match.group("numbers").split()
            pin = unescape(match.group("pin"))
            instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
            if not in_data and instance == path.start:
                in_data = True
            if in_data:
                path.lines.append((match.group("edge"), pin, match.group("cell"), float(numbers[-2])))
        elif (match := VALUE_LINE.match(line)) and path.arrival is None:
            if match.group("text").startswith("input external delay"):
                path.external = float(match.group("numbers").split()[-2])
                in_data = True
    if path is not None and path.slack is not None:
        yield path


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def register_group(name, depth):
    """Instance prefix of a register, macro or port: depth levels of hierarchy, or the register's name."""
    parts = name.split(".")
    if depth and len(parts) > depth:
        return ".".join(parts[:depth])
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


def has_input_pins(path):
    """True when a cell's input pin line precedes its output pin line (report_checks -fields input_pins)."""
    instances = [instance_of(pin) for _, pin, _, _ in path.lines]
    return any(instances[index] == instances[index - 1] for index in range(2, len(instances)))


def analyse(path, macro_pattern, input_pins):
    """Wire, cell and macro delay of the data path, and its logic depth (cells after the launch)."""
    wire = cell = macro = 0.0
    depth = 0
    previous = None
    for index, (_, pin, master, increment) in enumerate(path.lines):
        instance = instance_of(pin)
        if index == 0:
            previous = instance
            continue
        is_cell_arc = instance == previous or not input_pins
        is_endpoint = index == len(path.lines) - 1
        if master in ("in", "out", "inout") or (is_endpoint and input_pins):
            wire += increment
        elif is_cell_arc and macro_pattern.search(master):
            macro += increment
        elif is_cell_arc:
            cell += increment
            if instance != path.start and not is_endpoint:
                depth += 1
        else:
            wire += increment
        previous = instance
    return wire, cell, macro, depth


def main():
    parser = argparse.ArgumentParser(
        description="Group the worst paths of an OpenSTA report by start and end register groups.",
        epilog="Write the report with input pins, so that wire and cell delay can be told apart: "
               "report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 "
               "-fields {input_pins} > paths.rpt")
    parser.add_argument("reports", nargs="*", help="report_checks output (default: standard input)")
    parser.add_argument("--depth", type=int, default=1,
                        help="hierarchy levels that name a group; 0 groups by register (default 1)")
    parser.add_argument("--macro-cells", default=r"^fake", help="regular expression for macro cell names")
    parser.add_argument("--limit", type=int, default=30, help="groups to print (default 30)")
    parser.add_argument("--paths", action="store_true", help="also print one line for every path")
    args = parser.parse_args()

    macro_pattern = re.compile(args.macro_cells)
    paths = []
    streams = [open(name) for name in args.reports] or [sys.stdin]
    for stream in streams:
        paths.extend(parse(stream))
    if not paths:
        sys.exit("timing_triage: no paths found in the report")

    groups = defaultdict(list)
    split_known = any(has_input_pins(path) for path in paths)
    for path in paths:
        wire, cell, macro, depth = analyse(path, macro_pattern, split_known)
        start_pin = path.lines[0][1] if path.lines else path.start
        start_master = path.lines[0][2] if path.lines else ""
        start = register_group(path.start, args.depth)
        end = register_group(path.end, args.depth)
        if start_master == "in":
            start = "port " + start
        if path.lines and path.lines[-1][2] == "out":
            end = "port " + end
        record = {"path": path, "wire": wire, "cell": cell, "macro": macro, "depth": depth,
                  "start_pin": start_pin}
        groups[(path.group, start, end)].append(record)

    if args.paths:
        print(f"{'slack':>9} {'depth':>5} {'wire':>7} {'cell':>7} {'macro':>7}  start -> end")
        for records in groups.values():
            for record in records:
                path = record["path"]
                print(f"{path.slack:9.1f} {record['depth']:5d} {record['wire']:7.1f} {record['cell']:7.1f} "
                      f"{record['macro']:7.1f}  {path.start} -> {path.end}")
        print()

    rows = []
    for (group, start, end), records in groups.items():
        slacks = [record["path"].slack for record in records]
        total = sum(record["wire"] + record["cell"] + record["macro"] for record in records) or 1.0
        rows.append({
            "group": group, "start": start, "end": end, "count": len(records),
            "worst": min(slacks), "tns": sum(slack for slack in slacks if slack < 0),
            "depth_max": max(record["depth"] for record in records),
            "depth_mean": sum(record["depth"] for record in records) / len(records),
            "wire": 100 * sum(record["wire"] for record in records) / total,
            "cell": 100 * sum(record["cell"] for record in records) / total,
            "macro": 100 * sum(record["macro"] for record in records) / total,
        })
    rows.sort(key=lambda row: (row["worst"], row["tns"]))

    print(f"{len(paths)} paths in {len(rows)} groups; times in the report's unit, "
          f"shares of the data path delay{'' if split_known else ' (no input pins in the report: wire counted with cells)'}")
    print(f"{'paths':>5} {'worst':>9} {'tns':>10} {'depth':>9} {'wire%':>6} {'cell%':>6} {'macro%':>6}  "
          f"{'clock':<8} start -> end")
    for row in rows[:args.limit]:
        print(f"{row['count']:5d} {row['worst']:9.1f} {row['tns']:10.1f} "
              f"{row['depth_max']:4d}/{row['depth_mean']:4.1f} {row['wire']:6.1f} {row['cell']:6.1f} "
              f"{row['macro']:6.1f}  {row['group']:<8} {row['start']} -> {row['end']}")
    if len(rows) > args.limit:
        print(f"... {len(rows) - args.limit} more groups")


if __name__ == "__main__":
    main()
