#!/usr/bin/env python3
"""Map a functional change's patches onto spare gates, as a tree across groups.

Reads the change's situation (patches with their nets resolved, pin places, the
free spare gates by group) as written by flow/eco_change.tcl, and writes a plan:
the spare gate for each function, its input nets and its output net, and the
loads that move. The reach comes from the changed paths' setup budget and the
slow corner's Liberty tables. Exits 1, naming the gates needed against the
spares free in reach, when a patch can't be mapped.
"""
import argparse
import bisect
import itertools
import json
import re
import sys

# Metal2 and Metal3 of the platform's extraction settings, averaged
WIRE_RES_OHM_PER_UM = 2.04
WIRE_CAP_FF_PER_UM = 0.176
GROUP_WIRE_UM = 15.0

# spare gates by use: master, input pins, output pin, pins left on their tie
USES = {
    "nand": [("sg13g2_nand2_2", ("A", "B"), "Y", ()),
             ("sg13g2_a21oi_2", ("A1", "A2"), "Y", ("B1",))],
    "and": [("sg13g2_and2_2", ("A", "B"), "X", ()),
            ("sg13g2_mux2_2", ("S", "A1"), "X", ("A0",))],
    "nor": [("sg13g2_nor2_2", ("A", "B"), "Y", ())],
    "inv": [("sg13g2_inv_2", ("A",), "Y", ())],
    "buf": [("sg13g2_buf_4", ("A",), "X", ())],
}
USE_OF_MASTER = {m: use for use, rows in USES.items() for m, *_ in rows}


# Liberty tables of the slow corner
class Liberty:
    def __init__(self, path, cells):
        text = open(path).read()
        self.cells = {}
        for cell in cells:
            match = re.search(r"\n\s*cell \(\"?%s\"?\) \{" % re.escape(cell), text)
            if not match:
                raise SystemExit(f"eco map: no cell {cell} in {path}")
            end = text.find("\n  cell (", match.end())
            self.cells[cell] = self._read_cell(text[match.end():end if end > 0 else len(text)])

    @staticmethod
    def _table(body, kind):
        tables = []
        for match in re.finditer(kind + r" \(\w+\) \{(.*?)\}", body, re.S):
            inner = match.group(1)
            index_1 = [float(v) for v in re.search(r'index_1 \("([^"]*)"\)', inner).group(1).split(",")]
            index_2 = [float(v) for v in re.search(r'index_2 \("([^"]*)"\)', inner).group(1).split(",")]
            rows = re.findall(r'"([^"]*)"', inner[inner.find("values"):])
            values = [[float(v) for v in row.split(",")] for row in rows]
            tables.append((index_1, index_2, values))
        return tables

    def _read_cell(self, body):
        pins = {}
        for match in re.finditer(r"\n\s*pin \(\"?(\w+)\"?\) \{", body):
            start = match.end()
            depth = 1
            position = start
            while depth:
                position = body.find("}", position) + 1
                opened = body.count("{", start, position)
                depth = 1 + opened - body.count("}", start, position)
            pins[match.group(1)] = body[start:position]
        cell = {"cap": {}, "delay": [], "slew": []}
        for name, pin in pins.items():
            if 'direction : "output"' in pin or "direction : output" in pin:
                cell["delay"] = self._table(pin, "cell_rise") + self._table(pin, "cell_fall")
                cell["slew"] = self._table(pin, "rise_transition") + self._table(pin, "fall_transition")
            else:
                found = re.search(r"\n\s*capacitance : ([0-9.eE+-]+);", pin)
                if found:
                    cell["cap"][name] = float(found.group(1)) * 1000.0
        return cell

    @staticmethod
    def _lookup(table, slew, load):
        index_1, index_2, values = table

        def bracket(index, value):
            position = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
            low, high = index[position - 1], index[position]
            return position - 1, position, (value - low) / (high - low)

        i0, i1, fi = bracket(index_1, slew)
        j0, j1, fj = bracket(index_2, load)
        low = values[i0][j0] + (values[i0][j1] - values[i0][j0]) * fj
        high = values[i1][j0] + (values[i1][j1] - values[i1][j0]) * fj
        return low + (high - low) * fi

    def delay(self, cell, slew_ns, load_ff):
        tables = self.cells[cell]
        load = load_ff / 1000.0
        return (max(self._lookup(t, slew_ns, load) for t in tables["delay"]),
                max(self._lookup(t, slew_ns, load) for t in tables["slew"]))

    def pin_cap(self, cell, pin):
        return self.cells[cell]["cap"].get(pin, 0.0)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def span(points):
    """Wire of a net, as half the perimeter of its pins' box, at least the longest two-pin leg."""
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def stage_delay(liberty, cell, slew, wire_um, load_ff):
    """A gate driving wire_um of wire and load_ff of pins: delay to the far end and its slew."""
    wire_cap = WIRE_CAP_FF_PER_UM * wire_um
    delay, out_slew = liberty.delay(cell, slew, wire_cap + load_ff)
    elmore = 1e-6 * WIRE_RES_OHM_PER_UM * wire_um * (0.5 * wire_cap + load_ff)
    return delay + elmore, out_slew + 2.2 * elmore


# Reach from the budget
def derive_reach(liberty, budget, slew_limit, load_ff):
    """Largest distance R from the pins it joins at which one spare AND2 in an
    enable's path (wire out to it and back, 2R) adds no more than the budget. A
    buf_4 repeater goes in where the AND2's slew at the far end passes the limit."""
    def added(reach):
        delay, slew = stage_delay(liberty, "sg13g2_and2_2", 0.3, 2 * reach, load_ff)
        repeater = False
        if slew > slew_limit:
            first, slew_mid = stage_delay(liberty, "sg13g2_and2_2", 0.3, reach, 5.0)
            second, slew = stage_delay(liberty, "sg13g2_buf_4", slew_mid, reach, load_ff)
            delay = first + second
            repeater = True
        upstream = 1e-6 * WIRE_RES_OHM_PER_UM * reach * WIRE_CAP_FF_PER_UM * reach * 0.5
        return delay + upstream, repeater

    low, high = 0.0, 4000.0
    for _ in range(60):
        middle = (low + high) / 2
        if added(middle)[0] <= budget:
            low = middle
        else:
            high = middle
    delay, repeater = added(low)
    return low, delay, repeater


# Reduction of signals with polarity: (name, polarity, depth); polarity 1 is the
# AND of its leaves, 0 its complement.
def combine_options(a, b):
    if a[1] == 1 and b[1] == 1:
        return [("and", 1), ("nand", 0)]
    if a[1] == 0 and b[1] == 0:
        return [("nor", 1)]
    return []


_TEMPLATES = {}


def reduce_plan(items, stock, want=None):
    """Cheapest list of gates (use, inputs, output) that reduces items, each
    (name, polarity, depth), to one signal within the stock of gate uses, as
    (count, depth, polarity, gates, output), or None."""
    items = sorted(items, key=lambda item: (item[1], item[2], item[0]))
    template = _reduce_template(tuple((p, d) for _, p, d in items), tuple(sorted(stock.items())), want)
    if template is None:
        return None
    count, depth, polarity, gates, output = template
    names = {f"#{i}": item[0] for i, item in enumerate(items)}

    def name(symbol):
        if symbol in names:
            return names[symbol]
        parts = symbol.split("|")
        if len(parts) == 1:
            return symbol
        return "(" + "|".join(name(part) for part in parts) + ")"

    for use, inputs, out in gates:
        names[out] = "~" + name(inputs[0]) if use == "inv" else "(" + ".".join(name(i) for i in inputs) + ")"
    return count, depth, polarity, [(use, [names[i] for i in inputs], names[out]) for use, inputs, out in gates], names[output]


def _reduce_template(shape, stock_items, want):
    key = (shape, stock_items, want)
    if key in _TEMPLATES:
        return _TEMPLATES[key]
    stock = dict(stock_items)
    items = [(f"#{i}", p, d) for i, (p, d) in enumerate(shape)]
    best = _reduce(items, stock, want, [0])
    _TEMPLATES[key] = best
    return best


def _reduce(items, stock, want, counter):
    best = None
    if len(items) == 1:
        name, polarity, depth = items[0]
        if want is None or polarity == want:
            return (0, depth, polarity, [], name)
        if stock.get("inv", 0) > 0:
            counter[0] += 1
            out = f"$i{counter[0]}"
            return (1, depth + 1, want, [("inv", [name], out)], out)
        return None
    seen = set()
    for i, j in itertools.combinations(range(len(items)), 2):
        a, b = items[i], items[j]
        signature = tuple(sorted([(a[1], a[2]), (b[1], b[2])]))
        if signature in seen:
            continue
        seen.add(signature)
        rest = [items[k] for k in range(len(items)) if k not in (i, j)]
        counter[0] += 1
        output = f"$g{counter[0]}"
        choices = []
        for use, polarity in combine_options(a, b):
            choices.append(([(use, [a[0], b[0]], output)], polarity, max(a[2], b[2]) + 1, {use: 1}))
        if a[1] != b[1]:
            low, high = (a, b) if a[2] <= b[2] else (b, a)
            flipped = (f"$n{counter[0]}", 1 - low[1], low[2] + 1)
            for use, polarity in combine_options(flipped, high):
                choices.append(([("inv", [low[0]], flipped[0]), (use, [flipped[0], high[0]], output)],
                                polarity, max(flipped[2], high[2]) + 1, {"inv": 1, use: 1}))
        for gates, polarity, depth, cost in choices:
            if any(stock.get(use, 0) < count for use, count in cost.items()):
                continue
            left = dict(stock)
            for use, count in cost.items():
                left[use] -= count
            result = _reduce(rest + [(output, polarity, depth)], left, want, counter)
            if result is None:
                continue
            total = result[0] + len(gates)
            if best is None or (total, result[1]) < (best[0], best[1]):
                best = (total, result[1], result[2], gates + result[3], result[4])
    return best


class Mapper:
    def __init__(self, situation, liberty, reach, verbose):
        self.situation = situation
        self.liberty = liberty
        self.reach = reach
        self.verbose = verbose
        self.spares = situation["spares"]
        self.groups = sorted({s["group"] for s in self.spares})

    @staticmethod
    def usable(spare):
        """A spare whose used pins no other net's wire covers"""
        use = USE_OF_MASTER.get(spare["master"])
        if not use:
            return None
        _, pins, out_pin, _ = next(r for r in USES[use] if r[0] == spare["master"])
        if set(spare.get("blocked", [])) & (set(pins) | {out_pin}):
            return None
        return use

    def stock(self, group, taken):
        counts = {}
        for spare in self.spares:
            if spare["group"] == group and spare["name"] not in taken:
                use = self.usable(spare)
                if use:
                    counts[use] = counts.get(use, 0) + 1
        return counts

    def take(self, group, use, taken):
        for master, *_ in USES[use]:
            for spare in sorted(self.spares, key=lambda s: s["name"]):
                if spare["group"] == group and spare["master"] == master and spare["name"] not in taken \
                        and self.usable(spare):
                    taken.add(spare["name"])
                    return spare
        raise RuntimeError(f"no {use} left in group {group}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--situation", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--slew-limit", type=float, default=0.6)
    parser.add_argument("--candidates", type=int, default=7)
    parser.add_argument("--net-prefix", default="eco", help="start of the new nets' names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    situation = json.load(open(args.situation))
    cells = sorted({row[0] for rows in USES.values() for row in rows} | {"sg13g2_dfrbp_1"})
    liberty = Liberty(args.liberty, [c for c in cells if c != "sg13g2_dfrbp_1"])

    # reach
    budget_slack = situation["budget"]["slack_ns"]
    budget = budget_slack - args.margin
    if budget <= 0:
        print(f"eco map: FAIL no budget: slack {budget_slack:.3f} ns less margin {args.margin:.3f} ns")
        return 1
    load_ff = 5 * liberty.pin_cap("sg13g2_and2_2", "A")
    reach, reach_delay, reach_repeater = derive_reach(liberty, budget, args.slew_limit, load_ff)
    print(f"eco map: budget {budget_slack:.3f} ns setup slack of the changed paths at the slow corner, "
          f"less {args.margin:.3f} ns margin, is {budget:.3f} ns")
    print(f"eco map: reach {reach:.0f} um: one spare AND2 at that distance adds {reach_delay:.3f} ns "
          f"to an enable path{' with a buf_4 repeater' if reach_repeater else ''}")

    positions = situation["positions"]

    net_pins = situation["net_pins"]

    def where(name, near=None):
        """A pin's place; for a net that gains a load, its pin nearest the point
        given, where the new branch leaves its wire."""
        if near is not None and name in net_pins:
            return min(net_pins[name], key=lambda point: distance(point, near))
        if name not in positions:
            raise SystemExit(f"eco map: no place for {name}")
        return positions[name]

    spares = situation["spares"]
    by_name = {s["name"]: s for s in spares}
    taken = set()
    plan = {"reach_um": round(reach, 1), "budget_ns": round(budget, 3), "margin_ns": args.margin,
            "reach_delay_ns": round(reach_delay, 3), "repeater_at_reach": reach_repeater,
            "gates": [], "moves": [], "estimates": []}
    mapper = Mapper(situation, liberty, reach, args.verbose)

    def group_center(group):
        members = [s["pos"] for s in spares if s["group"] == group]
        return [sum(p[0] for p in members) / len(members), sum(p[1] for p in members) / len(members)]

    centers = {g: group_center(g) for g in mapper.groups}
    new_index = [0]

    def new_net(prefix):
        name = f"{prefix}_{new_index[0]}"
        new_index[0] += 1
        return name

    # Short patches of plain gates first, in the group nearest their pins, and
    # the cube's tree from what is left
    order = sorted(range(len(situation["patches"])), key=lambda i: situation["patches"][i]["kind"] == "cube")
    for index in order:
        patch = situation["patches"][index]
        prefix = f"{args.net_prefix}_g{index}"
        loads = patch["moved"]
        load_points = [where(f"{l['inst']}/{l['pin']}") for l in loads]
        if patch["kind"] == "cube":
            result = map_cube(patch, mapper, centers, taken, where, load_points, liberty, args, prefix, new_net)
        else:
            result = map_gates(patch, mapper, centers, taken, where, load_points, liberty, prefix, new_net)
        if result is None:
            return 1
        gates, moves, estimate = result
        plan["gates"].extend(gates)
        plan["moves"].extend(moves)
        plan["estimates"].append(estimate)

    # every gate within reach of what it joins
    for gate in plan["gates"]:
        far = max(distance(gate["pos"], p) for p in gate["joins"])
        gate["far_um"] = round(far, 1)
        if far > reach:
            print(f"eco map: FAIL {gate['spare']} lies {far:.0f} um from a pin it joins, past the reach {reach:.0f} um")
            return 1
    json.dump(plan, open(args.out, "w"), indent=1)
    for gate in plan["gates"]:
        print(f"eco map: {gate['spare']} ({gate['master']}, {gate['function']}) "
              f"{', '.join(gate['inputs'].values())} -> {gate['output']}, farthest pin {gate['far_um']:.0f} um")
    for estimate in plan["estimates"]:
        print("eco map: " + estimate["text"])
    return 0


def map_gates(patch, mapper, centers, taken, where, load_points, liberty, prefix, new_net):
    """A short list of two-input gates, all in the one group nearest its pins."""
    needs = {}
    for gate in patch["gates"]:
        needs[gate["use"]] = needs.get(gate["use"], 0) + 1
    hub = [sum(p[0] for p in load_points) / len(load_points), sum(p[1] for p in load_points) / len(load_points)]
    points = load_points + [where(n, hub) for g in patch["gates"] for n in g["inputs"] if n != "t0"]
    best = None
    for group in mapper.groups:
        stock = mapper.stock(group, taken)
        if any(stock.get(use, 0) < count for use, count in needs.items()):
            continue
        far = max(distance(centers[group], p) for p in points)
        if far <= mapper.reach and (best is None or far < best[0]):
            best = (far, group)
    if best is None:
        free = sum(1 for s in mapper.spares if s["name"] not in taken and USE_OF_MASTER.get(s["master"]) in needs)
        print(f"eco map: FAIL {patch['name']} needs {needs} in one group; {free} such spare gates are free, "
              f"none in a group within {mapper.reach:.0f} um of all its pins")
        return None
    group = best[1]
    gates = []
    local = {}
    output = None
    for gate in patch["gates"]:
        spare = mapper.take(group, gate["use"], taken)
        master, pins, out_pin, _ = next(r for r in USES[gate["use"]] if r[0] == spare["master"])
        output = new_net(prefix)
        inputs = {}
        joins = []
        for pin, name in zip(pins, gate["inputs"]):
            net = local.get(name, name)
            inputs[pin] = net
            if name not in local:
                joins.append(where(name, spare["pos"]))
        if gate.get("name"):
            local[gate["name"]] = output
        gates.append({"spare": spare["name"], "master": spare["master"], "group": group,
                      "function": gate["use"].upper() + "2", "inputs": inputs, "out_pin": out_pin,
                      "output": output, "pos": spare["pos"], "joins": joins + [spare["pos"]]})
    gates[-1]["joins"] = gates[-1]["joins"] + load_points
    moves = [{"inst": l["inst"], "pin": l["pin"], "net": output} for l in patch["moved"]]
    text = (f"{patch['name']}: {len(gates)} gates in group {group}, "
            f"{best[0]:.0f} um from the farthest pin")
    return gates, moves, {"patch": patch["name"], "groups": [group], "text": text}


def map_cube(patch, mapper, centers, taken, where, load_points, liberty, args, prefix, new_net):
    """en AND NOT(AND of literals) and its complement: the literals are ANDed in
    leaf groups, the root group ends the cube and gates the enable."""
    literals = patch["literals"]
    enable = patch["enable"]
    inverted = any(l["inverted"] for l in patch["moved"])
    leaf_points = {n: where(n) for n in literals}
    hub = [sum(p[0] for p in load_points) / len(load_points), sum(p[1] for p in load_points) / len(load_points)]
    all_points = list(leaf_points.values()) + load_points
    middle = [sum(p[0] for p in all_points) / len(all_points), sum(p[1] for p in all_points) / len(all_points)]
    candidates = sorted(mapper.groups, key=lambda g: distance(centers[g], middle))[:args.candidates]
    root_needs = {"nand": 1 + (1 if inverted else 0), "and": 1}

    best = None
    for root in candidates:
        for size in (1, 2, 3, 4):
            for leaf_groups in itertools.combinations(candidates, size):
                result = try_cube(root, leaf_groups, literals, leaf_points, mapper, centers, taken,
                                  root_needs, liberty, enable, load_points, hub, where)
                if result is None:
                    continue
                if best is None or result["score"] < best["score"]:
                    best = result
    if best is None:
        needed = len(literals) - 1 + 1 + (1 if inverted else 0)
        free = [s for s in mapper.spares if s["name"] not in taken and USE_OF_MASTER.get(s["master"]) in ("nand", "nor", "and")]
        in_reach = [s for s in free if distance(s["pos"], middle) <= mapper.reach]
        print(f"eco map: FAIL {patch['name']} needs at least {needed} two-input gates; {len(free)} two-input spare gates "
              f"are free, {len(in_reach)} of them within the reach {mapper.reach:.0f} um of the patch's centre, "
              f"and no choice of up to four of the {args.candidates} nearest groups holds the tree")
        return None

    # spare instances for the chosen trees
    gates = []
    names = {}
    joins_of = {}

    def net_of(symbol):
        if symbol in names:
            return names[symbol]
        if symbol.startswith("~"):
            raise RuntimeError(f"unmapped {symbol}")
        return symbol

    def emit(group, use, inputs, symbol, function):
        spare = mapper.take(group, use, taken)
        master, pins, out_pin, _ = next(r for r in USES[use] if r[0] == spare["master"])
        output = new_net(prefix)
        names[symbol] = output
        pin_nets = {pin: net_of(s) for pin, s in zip(pins, inputs)}
        gate = {"spare": spare["name"], "master": spare["master"], "group": group, "function": function,
                "inputs": pin_nets, "out_pin": out_pin, "output": output, "pos": spare["pos"],
                "joins": [spare["pos"]]}
        gates.append(gate)
        for s in inputs:
            joins_of.setdefault(net_of(s), []).append(gate)
        return gate

    function_names = {"nand": "NAND2", "and": "AND2", "nor": "NOR2", "inv": "INV"}
    for group, tree in best["trees"]:
        for use, inputs, symbol in tree:
            emit(group, use, inputs, symbol, function_names[use])
    root = best["root"]
    for use, inputs, symbol in best["root_gates"]:
        emit(root, use, inputs, symbol, function_names[use])
    cube_n = best["root_symbol"]
    enable_gate = emit(root, "and", [enable, cube_n], "new_enable", "AND2")
    moves = []
    out_n = None
    if inverted:
        out_n = emit(root, "nand", [enable, cube_n], "new_enable_n", "NAND2")
    for load in patch["moved"]:
        net = out_n["output"] if load["inverted"] else enable_gate["output"]
        moves.append({"inst": load["inst"], "pin": load["pin"], "net": net})

    # pins each gate joins: its inputs' drivers, its output's loads
    by_output = {g["output"]: g for g in gates}
    for gate in gates:
        for net in gate["inputs"].values():
            source = by_output.get(net)
            gate["joins"].append(source["pos"] if source else where(net, gate["pos"]))
        loads = [g["pos"] for g in gates if gate["output"] in g["inputs"].values()]
        loads += [where(f"{m['inst']}/{m['pin']}") for m in moves if m["net"] == gate["output"]]
        gate["joins"].extend(loads)

    # longest path estimate
    text, worst, slews = estimate_paths(gates, moves, patch, liberty, where)
    long_nets = sorted(net for net, slew in slews.items() if slew > args.slew_limit)
    if long_nets:
        print(f"eco map: FAIL {', '.join(long_nets)} would need a buf_4 repeater "
              f"(slew over {args.slew_limit} ns), which this mapping does not place")
        return None
    groups = sorted({g["group"] for g in gates})
    text = (f"{patch['name']}: {len(gates)} gates in groups {', '.join(map(str, groups))} "
            f"(root {root}); {text}")
    return gates, moves, {"patch": patch["name"], "groups": groups, "root": root, "text": text,
                          "longest_path_ns": round(worst, 3), "wire_um": round(best["wire"], 1)}


def try_cube(root, leaf_groups, literals, leaf_points, mapper, centers, taken, root_needs, liberty,
             enable, load_points, hub, where):
    def leg(name, group):
        return distance(centers[group], where(name, centers[group]))

    stocks = {g: mapper.stock(g, taken) for g in set(leaf_groups) | {root}}
    # root keeps what the enable gating needs
    reserve = dict(root_needs)
    if any(stocks[root].get(u, 0) < c for u, c in reserve.items()):
        return None
    stocks[root] = {u: c - reserve.get(u, 0) for u, c in stocks[root].items()}

    # literals to the nearest leaf group with room, the most constrained first
    room = {}
    for group in leaf_groups:
        stock = dict(stocks[group])
        count = 1
        while count < len(literals) and reduce_plan([(f"l{i}", 1, 0) for i in range(count + 1)], stock) is not None:
            count += 1
        room[group] = count - (len(leaf_groups) - 1 if group == root else 0)
    assignment = {g: [] for g in leaf_groups}

    def regret(name):
        legs = sorted(leg(name, g) for g in leaf_groups)
        return legs[1] - legs[0] if len(legs) > 1 else 0.0

    for name in sorted(leaf_points, key=regret, reverse=True):
        open_groups = [g for g in leaf_groups if len(assignment[g]) < room[g]]
        if not open_groups:
            return None
        group = min(open_groups, key=lambda g: leg(name, g))
        assignment[group].append(name)
    if any(not members for members in assignment.values()):
        return None

    # each leaf group's tree in either polarity; the root takes the pair of
    # choices that it can finish
    options = []
    for group in leaf_groups:
        if group == root:
            continue
        members = assignment[group]
        choices = []
        for want in (0, 1):
            plan = reduce_plan([(leaf, 1, 0) for leaf in members], dict(stocks[group]), want)
            if plan is not None:
                choices.append((group, plan))
        if not choices:
            return None
        options.append(choices)
    best_root = None
    for choice in itertools.product(*options):
        partials = [(plan[4], plan[2], plan[1] + 1) for _, plan in choice]
        items = [(name, 1, 0) for name in assignment.get(root, [])] + partials
        plan = reduce_plan(items, dict(stocks[root]), 0)
        if plan is None:
            continue
        cost = (sum(p[0] for _, p in choice) + plan[0], plan[1])
        if best_root is None or cost < best_root[0]:
            best_root = (cost, choice, plan)
    if best_root is None:
        return None
    _, choice, plan = best_root
    trees = [(group, p[3]) for group, p in choice]
    partials = [(p[4], p[2], p[1] + 1, group) for group, p in choice]
    count, depth, polarity, root_gates, root_symbol = plan

    # wire: literals to their groups, partials to the root, root to the loads
    wire = 0.0
    longest = 0.0
    for group in leaf_groups:
        for name in assignment[group]:
            length = leg(name, group)
            wire += length
            to_root = 0.0 if group == root else distance(centers[group], centers[root])
            longest = max(longest, length + to_root)
    for symbol, polarity, depth_, group in partials:
        wire += distance(centers[group], centers[root])
    out_leg = max(distance(centers[root], p) for p in load_points)
    enable_leg = leg(enable, root)
    reach = mapper.reach - GROUP_WIRE_UM
    if max(out_leg, enable_leg) > reach or any(leg(n, g) > reach for g in leaf_groups for n in assignment[g]) \
            or any(distance(centers[g], centers[root]) > reach for g in leaf_groups):
        return None
    wire += out_leg + distance(centers[root], hub) + enable_leg
    longest += out_leg
    depth_total = max([d for _, _, d, _ in partials] + [0]) + depth + 1
    score = (round(longest + 60.0 * depth_total, 1), round(wire, 1))
    return {"root": root, "trees": trees, "root_gates": root_gates, "root_symbol": root_symbol,
            "wire": wire, "longest": longest, "score": score}


def estimate_paths(gates, moves, patch, liberty, where):
    """Slow-corner delay of the longest path from a literal and from the enable
    through the mapped gates to the moved loads, wire taken as each net's span."""
    by_output = {g["output"]: g for g in gates}
    loads_of = {}
    for gate in gates:
        for pin, net in gate["inputs"].items():
            loads_of.setdefault(net, []).append((gate["master"], pin, gate["pos"]))
    for move in moves:
        loads_of.setdefault(move["net"], []).append(("sg13g2_and2_2", "A", where(f"{move['inst']}/{move['pin']}")))

    def net_stage(gate):
        loads = loads_of.get(gate["output"], [])
        points = [gate["pos"]] + [p for _, _, p in loads]
        cap = sum(liberty.pin_cap(m, pin) for m, pin, _ in loads)
        return span(points), cap

    arrival = {}

    def arrive(net, slew_in=0.3):
        if net in arrival:
            return arrival[net]
        gate = by_output.get(net)
        if gate is None:
            arrival[net] = (0.0, slew_in)
            return arrival[net]
        worst = (0.0, slew_in)
        for pin, source in gate["inputs"].items():
            a, s = arrive(source)
            if a >= worst[0]:
                worst = (a, s)
        wire, cap = net_stage(gate)
        delay, slew = stage_delay(liberty, gate["master"], worst[1], wire, cap)
        arrival[net] = (worst[0] + delay, slew)
        return arrival[net]

    outputs = {m["net"] for m in moves}
    worst = max(arrive(n)[0] for n in outputs)
    for gate in gates:
        arrive(gate["output"])
    slews = {net: value[1] for net, value in arrival.items() if net in by_output}
    enable_gate = [g for g in gates if patch["enable"] in g["inputs"].values()]
    enable_delay = 0.0
    for gate in enable_gate:
        wire, cap = net_stage(gate)
        enable_delay = max(enable_delay, stage_delay(liberty, gate["master"], 0.3, wire, cap)[0])
    slowest = max(slews, key=slews.get)
    return (f"longest path from a literal {worst:.3f} ns through the gates (estimate), "
            f"the enable's added gate {enable_delay:.3f} ns, slowest slew {slews[slowest]:.3f} ns on {slowest}",
            worst, slews)


if __name__ == "__main__":
    sys.exit(main())
