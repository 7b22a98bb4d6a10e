#!/usr/bin/env python3
"""Group the paths of scripts/timing_classes.tcl reports by launch and capture unit."""

import argparse
import re
import sys
from collections import OrderedDict

HEADER = re.compile(r"^timing classes: (\S+), mode (\S+), corner (\S+), (max|min) paths")
LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
FANOUT_LINE = re.compile(r"^\s*(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
EDGE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)")


class ParseError(Exception):
    pass


def owner(pin):
    """Instance of a pin, or the port itself."""
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(name):
    if name.startswith("u_"):
        return name.split(".", 1)[0]
    return "port"


def family(name, kind):
    """Register or port family: the name without bit index and cell suffix."""
    base = name.split(".", 1)[1] if name.startswith("u_") and "." in name else name
    base = re.sub(r"\$_.*$", "", base)
    base = re.sub(r"\[\d+\]", "", base)
    base = re.sub(r"\\", "", base)
    if kind == "macro":
        return base
    return base.split(".")[-1] if kind != "port" else base


def kind_of(cell, pin):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if "lgcp" in cell:
        return "gate"
    if cell in ("in", "out"):
        return "port"
    return "flop"


def parse_paths(text, source):
    header = HEADER.match(text.splitlines()[0]) if text else None
    if not header:
        raise ParseError(f"{source}: no header line")
    _, mode, corner, side = header.groups()
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    paths = []
    for block in blocks[1:]:
        paths.append(parse_path(block, mode, corner, side, source))
    return mode, corner, side, paths


def parse_path(block, mode, corner, side, source):
    lines = block.splitlines()
    names = {}
    for line in lines[:4]:
        match = POINT.match(line)
        if match:
            names[match.group(1)] = match.group(2)
    if set(names) != {"Startpoint", "Endpoint"}:
        raise ParseError(f"{source}: path without start or end point")
    start, end = names["Startpoint"], names["Endpoint"]
    edges = []
    points = []
    slack = None
    for number, line in enumerate(lines):
        edge = EDGE.match(line)
        if edge:
            edges.append((number, float(edge.group(2))))
            continue
        match = FANOUT_LINE.match(line) or LINE.match(line)
        if match:
            groups = match.groups()
            delay, time, pin, cell = groups[-4], groups[-3], groups[-2], groups[-1]
            points.append((number, float(delay), float(time), pin, cell))
            continue
        found = SLACK.match(line)
        if found:
            slack = float(found.group(1))
    if slack is None or len(edges) < 2:
        raise ParseError(f"{source}: path {start} to {end} without slack or clock edges")
    capture_line, capture_edge = edges[1]
    launch_edge = edges[0][1]
    launch_points = [p for p in points if p[0] < capture_line]
    capture_points = [p for p in points if p[0] > capture_line]

    # launch clock pin: the last point on the start instance before its output
    start_index = None
    for index, point in enumerate(launch_points):
        if owner(point[3]) == start or point[3] == start:
            start_index = index
            break
    if start_index is None:
        raise ParseError(f"{source}: start {start} not on its path")
    start_cell = launch_points[start_index][4]
    start_port = start_cell == "in"
    launch_latency = 0.0 if start_port else launch_points[start_index][2] - launch_edge
    data = launch_points[start_index:] if start_port else launch_points[start_index + 1:]
    cell_delay = 0.0
    wire_delay = 0.0
    depth = 0
    previous_owner = start
    for _, delay, _, pin, cell in data:
        if "/" in pin and owner(pin) == previous_owner:
            cell_delay += delay
            depth += 1
        elif cell == "in":
            cell_delay += delay
        else:
            wire_delay += delay
        previous_owner = owner(pin)
    end_cell = data[-1][4] if data else start_cell
    end_port = end_cell == "out"
    capture_latency = 0.0
    for _, _, time, pin, _ in capture_points:
        if owner(pin) == end or pin == end:
            capture_latency = time - capture_edge
            break
    else:
        if not end_port:
            raise ParseError(f"{source}: end {end} clock pin not in the capture clock")
    start_kind = "port" if start_port else kind_of(start_cell, "")
    end_kind = "port" if end_port else kind_of(end_cell, "")
    return {
        "mode": mode, "corner": corner, "side": side, "slack": slack,
        "start": start, "end": end, "start_kind": start_kind, "end_kind": end_kind,
        "class": (f"{unit(start)} {family(start, start_kind)} ({start_kind})",
                  f"{unit(end)} {family(end, end_kind)} ({end_kind})"),
        "launch": launch_latency, "capture": capture_latency,
        "depth": depth, "cell": cell_delay, "wire": wire_delay, "block": block,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--excerpts", type=int, default=1)
    args = parser.parse_args()
    rows = []
    try:
        for report in args.reports:
            with open(report) as handle:
                text = handle.read()
            mode, corner, side, paths = parse_paths(text, report)
            rows.extend(paths)
    except (OSError, ParseError) as error:
        print(f"timing classes: {error}", file=sys.stderr)
        return 1

    classes = OrderedDict()
    for row in sorted(rows, key=lambda r: r["slack"]):
        key = (row["mode"], row["corner"], row["side"]) + row["class"]
        classes.setdefault(key, []).append(row)

    out = []
    out.append("| mode | corner | check | launch | capture | endpoints | failing | worst (ns) | depth | wire share | skew (ns) | worst endpoint |")
    out.append("|---|---|---|---|---|---|---|---|---|---|---|---|")
    for key, members in classes.items():
        worst = members[0]
        failing = sum(1 for m in members if m["slack"] < 0)
        total = worst["cell"] + worst["wire"]
        share = worst["wire"] / total if total > 0 else 0.0
        skew = "-" if "port" in (worst["start_kind"], worst["end_kind"]) else f"{worst['capture'] - worst['launch']:+.3f}"
        check = "setup" if key[2] == "max" else "hold"
        out.append(f"| {key[0]} | {key[1]} | {check} | {key[3]} | {key[4]} | {len(members)} | {failing} | "
                   f"{worst['slack']:.3f} | {worst['depth']} | {share:.0%} | {skew} | {worst['end']} |")
    out.append("")
    shown = 0
    for key, members in classes.items():
        if shown >= args.excerpts * len(classes):
            break
        out.append(f"## {key[0]} {key[1]} {key[3]} to {key[4]}")
        out.append("")
        out.append("```")
        out.extend(members[0]["block"].rstrip().splitlines())
        out.append("```")
        out.append("")
        shown += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out[: len(classes) + 2]))
    print(f"timing classes: {len(rows)} endpoints in {len(classes)} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
