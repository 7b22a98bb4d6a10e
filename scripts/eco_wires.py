#!/usr/bin/env python3
"""Wires of a metal-only change, on DEF text.

prune:  takes the branches to the pins that each net lost out of its wire,
        never a shape on a held layer, and writes the scratch DEF for routing.
splice: joins each net's kept wire with the branch routed to its new pins,
        and writes every changed net's wire, element by element.
"""
import argparse
import collections
import re
import sys

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"eco wires: FAIL {message}")
    sys.exit(1)


# Vias: name -> (bottom, cut, top)
def read_vias(lef_paths, def_text):
    vias = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END \1\b", text, re.S | re.M | re.I):
            layers = re.findall(r"LAYER (\S+) ;", match.group(2))
            metals = [l for l in layers if l in ROUTING]
            cuts = [l for l in layers if l not in ROUTING]
            if len(metals) == 2 and cuts:
                low, high = sorted(metals, key=ROUTING.index)
                vias[match.group(1)] = (low, cuts[0], high)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for match in re.finditer(r"- (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", section.group(1)):
            vias[match.group(1)] = (match.group(2), match.group(3), match.group(4))
    return vias


# Net entries of the NETS section
def net_entries(def_text):
    start = re.search(r"^NETS \d+ ;", def_text, re.M)
    end = def_text.find("\nEND NETS", start.end())
    entries = {}
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", def_text[start.end():end], re.S | re.M):
        entries[match.group(1)] = (start.end() + match.start(), start.end() + match.end(), match.group(0))
    return entries


def split_wiring(entry):
    """An entry's text before its wiring, and its wiring text."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", entry)
    if not match:
        return entry.rstrip().rstrip(";").rstrip(), ""
    rest = entry[match.start():]
    tail = re.search(r"\s\+ (?!ROUTED|FIXED|COVER|NOSHIELD)", rest)
    wiring = rest[:tail.start()] if tail else rest.rstrip().rstrip(";")
    head = entry[:match.start()] + (rest[tail.start():].rstrip().rstrip(";") if tail else "")
    return head.rstrip(), wiring


def parse_wiring(wiring, vias):
    """Elements: ('seg', layer, (x1, y1, e1), (x2, y2, e2)), ('via', layer, (x, y), name),
    ('rect', layer, (x, y), (a, b, c, d))."""
    elements = []
    text = re.sub(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", "NEW", wiring, count=1)
    for path in text.split("NEW")[1:]:
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in ROUTING:
            fail(f"wire on layer {layer}")
        position = 1
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                point = (x, y, ext)
                if last is not None:
                    elements.append(("seg", layer, last, point))
                last = point
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                values = tuple(int(v) for v in tokens[position + 2:close])
                elements.append(("rect", layer, last[:2], values))
                position = close + 1
            elif token in vias:
                low, _, high = vias[token]
                elements.append(("via", layer, last[:2], token))
                layer = high if layer == low else low
                position += 1
            else:
                fail(f"unread wiring token {token}")
    return elements


def element_text(element):
    kind, layer, first, second = element
    if kind == "seg":
        def point(p):
            return f"( {p[0]} {p[1]}{'' if p[2] is None else ' ' + str(p[2])} )"
        return f"NEW {layer} {point(first)} {point(second)}"
    if kind == "via":
        return f"NEW {layer} ( {first[0]} {first[1]} ) {second}"
    return f"NEW {layer} ( {first[0]} {first[1]} ) RECT ( {' '.join(map(str, second))} )"


def element_record(element, vias):
    kind, layer, first, second = element
    if kind == "seg":
        ext1 = "-" if first[2] is None else first[2]
        ext2 = "-" if second[2] is None else second[2]
        return f"SEG {layer} {first[0]} {first[1]} {second[0]} {second[1]} {ext1} {ext2}"
    if kind == "via":
        return f"VIA {layer} {first[0]} {first[1]} {second}"
    return f"RECT {layer} {first[0]} {first[1]} {' '.join(map(str, second))}"


def element_layers(element, vias):
    """Mask layers an element draws on."""
    kind, layer, _, second = element
    if kind == "via":
        return list(vias[second])
    return [layer]


# Pruning
def inside(shapes, layer, x, y):
    return any(l == layer and x0 <= x <= x1 and y0 <= y <= y1 for l, x0, y0, x1, y1 in shapes)


def split_segments(elements, vias):
    """Segments cut at every node that lies on them, so that every junction is an end."""
    nodes = collections.defaultdict(set)
    for element in elements:
        kind, layer, first, second = element
        if kind == "seg":
            nodes[layer].add(first[:2])
            nodes[layer].add(second[:2])
        elif kind == "via":
            low, _, high = vias[second]
            nodes[low].add(first)
            nodes[high].add(first)
    result = []
    for element in elements:
        kind, layer, first, second = element
        if kind != "seg":
            result.append(element)
            continue
        (x1, y1, e1), (x2, y2, e2) = first, second
        cuts = sorted(p for p in nodes[layer]
                      if p not in ((x1, y1), (x2, y2))
                      and min(x1, x2) <= p[0] <= max(x1, x2) and min(y1, y2) <= p[1] <= max(y1, y2)
                      and (x1 == x2 == p[0] or y1 == y2 == p[1]))
        if not cuts:
            result.append(element)
            continue
        forward = (x2, y2) > (x1, y1)
        cuts.sort(reverse=not forward)
        points = [(x1, y1, e1)] + [(p[0], p[1], None) for p in cuts] + [(x2, y2, e2)]
        for a, b in zip(points, points[1:]):
            result.append(("seg", layer, a, b))
    return result


def prune(elements, lost, kept, vias, held):
    """Remove the branches that led only to lost pins. Returns (kept elements,
    removed elements, stops on held layers)."""
    elements = split_segments(elements, vias)

    def ends(element):
        kind, layer, first, second = element
        if kind == "seg":
            return [(layer, first[:2]), (layer, second[:2])]
        if kind == "via":
            low, _, high = vias[second]
            return [(low, first), (high, first)]
        return [(layer, first)]

    def is_held(element):
        return any(l in held for l in element_layers(element, vias))

    incident = collections.defaultdict(set)
    for index, element in enumerate(elements):
        if element[0] != "rect":
            for node in ends(element):
                incident[node].add(index)
    removed = set()
    stops = set()
    work = []
    for node in list(incident):
        layer, (x, y) = node
        if inside(lost, layer, x, y) and not inside(kept, layer, x, y):
            work.append(node)
            for index in list(incident[node]):
                if is_held(elements[index]):
                    stops.add(node)
                    continue
                removed.add(index)
    work = [n for element in (elements[i] for i in removed) for n in ends(element)]
    removed_at = {}
    restored = set()
    for index in removed:
        if elements[index][0] == "seg":
            for node in ends(elements[index]):
                removed_at.setdefault(node, index)
    while work:
        node = work.pop()
        layer, (x, y) = node
        if inside(kept, layer, x, y):
            continue
        live = [i for i in incident[node] if i not in removed]
        if len(live) != 1:
            continue
        index = live[0]
        if index in restored:
            continue
        if is_held(elements[index]):
            # A held via keeps the piece that led to it, so its landing on the
            # layer below is not left as a pad under the minimum area.
            stops.add(node)
            if node in removed_at:
                removed.discard(removed_at[node])
                restored.add(removed_at[node])
            continue
        removed.add(index)
        if elements[index][0] == "seg":
            for end in ends(elements[index]):
                removed_at.setdefault(end, index)
        work.extend(ends(elements[index]))
    # patches on nodes with no wire left
    alive_nodes = {n for i, e in enumerate(elements) if i not in removed and e[0] != "rect" for n in ends(e)}
    for index, element in enumerate(elements):
        if element[0] == "rect" and (element[1], element[2]) not in alive_nodes:
            removed.add(index)
    kept_elements = [e for i, e in enumerate(elements) if i not in removed]
    removed_elements = [e for i, e in enumerate(elements) if i in removed]
    return kept_elements, removed_elements, stops


def read_tsv(path):
    lines = open(path).read().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line.strip()]


def command_prune(args):
    def_text = open(args.def_in).read()
    vias = read_vias(args.lef, def_text)
    entries = net_entries(def_text)
    connections = read_tsv(args.connections)
    shapes = collections.defaultdict(lambda: {"lost": [], "kept": []})
    for row in read_tsv(args.pin_shapes):
        shapes[row["net"]][row["pin_kind"]].append(
            (row["layer"], int(row["x_min"]), int(row["y_min"]), int(row["x_max"]), int(row["y_max"])))
    held = set(args.held)
    lost_nets = sorted({r["net"] for r in connections if r["change"] == "lost" and not is_tie(r["net"])})
    replaced = {}
    report = []
    for net in lost_nets:
        if net not in entries:
            fail(f"net {net} is not in {args.def_in}")
        start, end, entry = entries[net]
        head, wiring = split_wiring(entry)
        elements = parse_wiring(wiring, vias)
        kept, removed, stops = prune(elements, shapes[net]["lost"], shapes[net]["kept"], vias, held)
        lost_pins = [f"{r['instance']}/{r['pin']}" for r in connections if r["net"] == net and r["change"] == "lost"]
        report.append(f"{net}\t{len(elements)}\t{len(removed)}\t{len(stops)}\t{','.join(lost_pins)}")
        if not removed:
            fail(f"net {net} lost {', '.join(lost_pins)} but no wire of it touched them")
        replaced[net] = (start, end, head, kept)
        with open(f"{args.out_dir}/pruned_{safe(net)}.txt", "w") as channel:
            channel.write("\n".join(element_record(e, vias) for e in kept) + "\n")

    # scratch DEF: the pruned wires in place of the old
    pieces = []
    position = 0
    for net, (start, end, head, kept) in sorted(replaced.items(), key=lambda item: item[1][0]):
        pieces.append(def_text[position:start])
        text = head
        if kept:
            text += "\n      + ROUTED " + "\n      ".join(element_text(e) for e in kept)[4:]
        pieces.append(text + " ;")
        position = end
    pieces.append(def_text[position:])
    with open(args.def_out, "w") as channel:
        channel.write("".join(pieces))
    # patches of every wire, which the scratch session's path walk leaves out
    scratch_text = "".join(pieces)
    patch_rows = []
    for net, (_, _, entry) in net_entries(scratch_text).items():
        for layer, x, y, a, b, c, d in re.findall(
                r"NEW (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", entry):
            x, y = int(x), int(y)
            patch_rows.append(f"{net}\t{layer}\t{x + int(a)}\t{y + int(b)}\t{x + int(c)}\t{y + int(d)}")
    with open(f"{args.out_dir}/patches.tsv", "w") as channel:
        channel.write("\n".join(patch_rows) + "\n")
    with open(f"{args.out_dir}/pruned.tsv", "w") as channel:
        channel.write("net\telements\tremoved\tstops_on_held_layers\tlost_pins\n" + "\n".join(report) + "\n")
    for line in report:
        net, total, removed, stops, pins = line.split("\t")
        print(f"eco wires: {net}: {removed} of {total} elements pruned, {stops} stops at held layers ({pins})")


def is_tie(name):
    """Spare tie nets are routed again whole, since their trunks run over the inputs they give up."""
    return re.fullmatch(r"spare_g\d+_\w+_tie(lo|hi)_\d+_net", name) is not None


def safe(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def command_splice(args):
    routed_text = open(args.routed_def).read()
    vias = read_vias(args.lef, routed_text)
    entries = net_entries(routed_text)
    scratch_entries = net_entries(open(args.scratch_def).read())
    connections = read_tsv(args.connections)
    changed = collections.OrderedDict()
    for row in connections:
        changed.setdefault(row["net"], set()).add(row["change"])
    new_nets = {r["net"] for r in connections if r["new_net"] == "1"}
    held = set(args.held)
    out = []
    layers_used = collections.defaultdict(set)
    summary = []
    for net, kinds in changed.items():
        elements = []
        if is_tie(net):
            pass
        elif net not in new_nets and "lost" in kinds:
            for line in open(f"{args.pruned_dir}/pruned_{safe(net)}.txt").read().splitlines():
                if line.strip():
                    elements.append(("old", line))
        elif net not in new_nets and "gained" in kinds:
            if net not in scratch_entries:
                fail(f"net {net} is not in {args.scratch_def}")
            _, wiring = split_wiring(scratch_entries[net][2])
            for element in parse_wiring(wiring, vias):
                elements.append(("old", element_record(element, vias)))
        routed_name = net if net in new_nets or is_tie(net) else args.branch_prefix + net
        added = 0
        if net in new_nets or is_tie(net) or "gained" in kinds:
            if routed_name not in entries:
                fail(f"no routed net {routed_name} in {args.routed_def}")
            _, wiring = split_wiring(entries[routed_name][2])
            routed = parse_wiring(wiring, vias)
            if not routed:
                fail(f"routed net {routed_name} has no wire")
            for element in routed:
                for layer in element_layers(element, vias):
                    layers_used[layer].add(net)
                    if layer in held:
                        print(f"eco wires: {net} routed on held layer {layer}")
                elements.append(("new", element_record(element, vias)))
                added += 1
        kind = "new" if net in new_nets else "tie, routed again" if is_tie(net) else "+".join(sorted(kinds))
        summary.append(f"{net}\t{kind}\t{sum(1 for e in elements if e[0] == 'old')}\t{added}")
        out.append(f"NET {net}")
        out.extend(f"{source} {record}" for source, record in elements)
    with open(args.out, "w") as channel:
        channel.write("\n".join(out) + "\n")
    with open(args.out + ".summary.tsv", "w") as channel:
        channel.write("net\tchange\told_elements\trouted_elements\n" + "\n".join(summary) + "\n")
    for layer in ROUTING + sorted({c for v in vias.values() for c in [v[1]]}):
        if layer in layers_used:
            print(f"eco wires: routed wiring on {layer}: {len(layers_used[layer])} nets")
    bad = sorted(l for l in layers_used if l in held)
    if bad and not args.allow_held:
        fail(f"the change's wiring reaches held layers {', '.join(bad)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("prune")
    p.add_argument("--def-in", required=True)
    p.add_argument("--def-out", required=True)
    p.add_argument("--lef", nargs="+", required=True)
    p.add_argument("--connections", required=True)
    p.add_argument("--pin-shapes", required=True)
    p.add_argument("--held", nargs="+", required=True)
    p.add_argument("--out-dir", required=True)
    s = sub.add_parser("splice")
    s.add_argument("--routed-def", required=True)
    s.add_argument("--scratch-def", required=True)
    s.add_argument("--lef", nargs="+", required=True)
    s.add_argument("--connections", required=True)
    s.add_argument("--pruned-dir", required=True)
    s.add_argument("--held", nargs="+", required=True)
    s.add_argument("--branch-prefix", default="eco_branch__")
    s.add_argument("--allow-held", action="store_true")
    s.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "prune":
        command_prune(args)
    else:
        command_splice(args)


if __name__ == "__main__":
    main()
