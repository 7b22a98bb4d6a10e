#!/usr/bin/env python3
"""Compare two DEF files of one block: cells added, removed, moved or resized,
nets whose routing changed, the layers those changes touch, and the wire
length of each changed net. Exit 1 when either file can't be read."""
import argparse
import re
import sys
from collections import defaultdict

VIA_LAYERS = {"Via1": ("Metal1", "Via1", "Metal2"), "Via2": ("Metal2", "Via2", "Metal3"),
              "Via3": ("Metal3", "Via3", "Metal4"), "Via4": ("Metal4", "Via4", "Metal5"),
              "TopVia1": ("Metal5", "TopVia1", "TopMetal1"), "TopVia2": ("TopMetal1", "TopVia2", "TopMetal2")}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    comps = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"eco_diff: no COMPONENTS in {path}")
    for stmt in section.group(1).split(";"):
        m = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", stmt, re.S)
        if m:
            comps[m.group(1)] = (m.group(2), int(m.group(3)), int(m.group(4)), m.group(5))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"eco_diff: no NETS in {path}")
    for stmt in section.group(1).split(";"):
        stmt = stmt.strip()
        if not stmt.startswith("-"):
            continue
        name = stmt.split()[1]
        route = stmt[stmt.find("+ ROUTED"):] if "+ ROUTED" in stmt else ""
        nets[name] = route
    return units, comps, nets


def segments(route):
    """Wire pieces as (layer, (x0, y0), (x1, y1)) and vias as (via, (x, y))."""
    wires, vias = [], []
    for part in re.split(r"\+ ROUTED|NEW", route):
        tokens = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z]\w*)", part)
        layer = None
        points = []
        for x, y, word in tokens:
            if word:
                if layer is None:
                    layer = word
                elif word not in ("RECT", "MASK", "VIRTUAL") and points:
                    vias.append((word, points[-1]))
                continue
            px = points[-1][0] if x == "*" and points else (int(x) if x != "*" else 0)
            py = points[-1][1] if y == "*" and points else (int(y) if y != "*" else 0)
            points.append((px, py))
        for a, b in zip(points, points[1:]):
            wires.append((layer, a, b))
    return wires, vias


def layers_of(route):
    wires, vias = segments(route)
    used = {w[0] for w in wires if w[0]}
    for via, point in vias:
        m = re.match(r"(TopVia\d|Via\d)", via)
        used.update(VIA_LAYERS.get(m.group(1), (via,)) if m else (via,))
    return used


def length(route, units):
    wires, _ = segments(route)
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for _, a, b in wires) / units


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("base")
    ap.add_argument("change")
    ap.add_argument("--fill", default="sg13g2_fill_", help="prefix of fill cell masters")
    ap.add_argument("--report", required=True)
    args = ap.parse_args()
    units, base_comps, base_nets = read_def(args.base)
    _, new_comps, new_nets = read_def(args.change)

    counts = defaultdict(list)
    for name, (master, x, y, orient) in new_comps.items():
        fill = master.startswith(args.fill)
        if name not in base_comps:
            counts["fill added" if fill else "added"].append(name)
        elif base_comps[name][0] != master:
            counts["resized"].append(name)
        elif base_comps[name][1:] != (x, y, orient):
            counts["moved"].append(name)
    for name, (master, *_rest) in base_comps.items():
        if name not in new_comps:
            counts["fill removed" if master.startswith(args.fill) else "removed"].append(name)

    changed = sorted(n for n in set(base_nets) | set(new_nets)
                     if base_nets.get(n, "") != new_nets.get(n, ""))
    layer_use = defaultdict(int)
    rows = []
    for net in changed:
        before = layers_of(base_nets.get(net, ""))
        after = layers_of(new_nets.get(net, ""))
        old_wires = set(segments(base_nets.get(net, ""))[0]) | {("via",) + v for v in segments(base_nets.get(net, ""))[1]}
        new_wires = set(segments(new_nets.get(net, ""))[0]) | {("via",) + v for v in segments(new_nets.get(net, ""))[1]}
        touched = set()
        for piece in old_wires ^ new_wires:
            if piece[0] == "via":
                m = re.match(r"(TopVia\d|Via\d)", piece[1])
                touched.update(VIA_LAYERS.get(m.group(1), (piece[1],)) if m else (piece[1],))
            else:
                touched.add(piece[0])
        for layer in touched:
            layer_use[layer] += 1
        rows.append((net, "new" if net not in base_nets else "rerouted",
                     length(base_nets.get(net, ""), units), length(new_nets.get(net, ""), units),
                     ",".join(sorted(touched))))

    with open(args.report, "w") as out:
        out.write(f"cells added {len(counts['added'])}, removed {len(counts['removed'])}, "
                  f"moved {len(counts['moved'])}, resized {len(counts['resized'])}; "
                  f"fill cells added {len(counts['fill added'])}, removed {len(counts['fill removed'])}\n")
        for kind in ("added", "removed", "moved", "resized", "fill removed"):
            if counts[kind]:
                out.write(f"{kind}: {' '.join(sorted(counts[kind]))}\n")
        out.write(f"nets with changed routing: {len(rows)}\n")
        out.write("layers with changed shapes (nets): " +
                  ", ".join(f"{layer} ({count})" for layer, count in sorted(layer_use.items())) + "\n")
        out.write("net\tstate\tlength_before_um\tlength_after_um\tlayers_changed\n")
        for net, state, before, after, touched in rows:
            out.write(f"{net}\t{state}\t{before:.1f}\t{after:.1f}\t{touched}\n")
    print(open(args.report).read().split("net\tstate")[0].rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
