#!/usr/bin/env python3
"""Power breakdown of pdaf_top from a sign-off output folder, as reStructuredText."""
import argparse
import collections
import itertools
import json
import re
import sys
from pathlib import Path

LIBERTY = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
CORE_TOGGLES = 2.36e8
SLEW_NS = 0.1
TOP_BANKS = 60

FIGURES = [
    "power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
    "internal_power_mw", "switching_power_mw", "leakage_power_mw", "pad_power_mw",
]

FLOP = re.compile(r"^sg13g2_s?dfrbpq_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
MACRO = re.compile(r"^RM_IHPSG13_")
CLOCK_MUX = re.compile(r"^u_(\w+\.u_clock_mux|clk_\w+_mux)\.u_mux$")
FLAT = re.compile(r"^_\d+_$")

# clock tree by level, root first
CLOCK_TREE = [
    ("clock_pad_*", re.compile(r"^clock_pad_")),
    ("clk_*_port_*", re.compile(r"^(clk_\w+|scan_clk)_port_")),
    ("clk_*_head", re.compile(r"^clk_\w+_head$")),
    ("clk_core_trunk_*", re.compile(r"^clk_core_trunk_")),
    ("clk_core_htree_*", re.compile(r"^clk_core_htree_")),
    ("clk_core_region_*", re.compile(r"^clk_core_region_")),
    ("clk_*_macro_*", re.compile(r"^clk_\w+?_macro_")),
    ("clk_leaf_3_*", re.compile(r"^clk_leaf_3_")),
    ("clk_leaf_2_*", re.compile(r"^clk_leaf_2_")),
    ("clk_leaf_1_*", re.compile(r"^clk_leaf_1_")),
    ("clk_*_delay_*", re.compile(r"^clk_\w+_delay_")),
    ("clk_*_invert_*", re.compile(r"^clk_\w+_invert_")),
    ("clk_* (other)", re.compile(r"^clk_")),
]

REMAINDER = [
    ("place*", re.compile(r"^place\d")),
    ("hold*", re.compile(r"^hold\d")),
    ("macro_hold_*", re.compile(r"^macro_hold_")),
    ("input*", re.compile(r"^input\d")),
    ("output*", re.compile(r"^output\d")),
    ("fanout*", re.compile(r"^fanout\d")),
    ("wire*", re.compile(r"^wire\d")),
    ("load_slew*", re.compile(r"^load_slew\d")),
    ("rebuffer*", re.compile(r"^rebuffer\d")),
    ("max_cap*", re.compile(r"^max_cap\d")),
    ("spare_* (spare cells)", re.compile(r"^spare_")),
    ("pdaf_top* (top ties)", re.compile(r"^pdaf_top")),
    ("ANTENNA_*", re.compile(r"^ANTENNA_")),
    ("FILLER_*", re.compile(r"^FILLER_")),
]

# Synthesis names a register after the output port it drives.
ALIASES = [(re.compile(r"\.stage2$"), ".q"), (re.compile(r"^u_compensate\.read_addr$"), "u_compensate.rb_rd_addr")]


class InputError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise InputError(f"missing input file {path}")
    return path


def to_float(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text!r}") from None


def bank_of(name):
    name = name.split("$", 1)[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


# inputs

def read_figures(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no \"figures\" object")
    missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise InputError(f"{path}: figures without {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    lines = path.read_text().split("\n")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if lines[0] != header:
        raise InputError(f"{path}:1: header is not {header!r}")
    if lines[-1] != "":
        raise InputError(f"{path}:{len(lines)}: last line has no newline, the file is cut short")
    instances = []
    for line_number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise InputError(f"{where}: expected 6 fields, got {line!r}")
        internal, switching, leakage, total = (to_float(field, where) for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
            raise InputError(f"{where}: total is not the sum of its parts")
        instances.append((fields[0], fields[1], internal, switching, leakage, total))
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    lines = need(path).read_text().splitlines()
    # The file ends with the loop that hands the values to OpenSTA.
    for start, line in enumerate(lines):
        if line.startswith("foreach {objects setter}"):
            trailer = lines[start:]
            if "set_power_pin_activity" not in line or trailer[-1] != "}" or any(
                    ACTIVITY_LINE.match(text) for text in trailer):
                raise InputError(f"{path}:{start + 1}: unexpected text after the activity lines")
            lines = lines[:start]
            break
    for line_number, line in enumerate(lines, start=1):
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise InputError(f"{path}:{line_number}: not an activity line: {line[:120]!r}")
        where = f"{path}:{line_number}"
        pin = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[pin] = (to_float(match.group(2), where), to_float(match.group(3), where))
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


PROBE_LINE = re.compile(r"^ACTIVITY (\S+) (\S+) (\d+) (\d+)$")


def read_probe(path):
    items = []
    for line_number, line in enumerate(need(path).read_text().splitlines(), start=1):
        match = PROBE_LINE.match(line)
        if not match:
            raise InputError(f"{path}:{line_number}: not an ACTIVITY line: {line[:120]!r}")
        clock, item, loads, cycles = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if cycles == 0 or loads > cycles:
            raise InputError(f"{path}:{line_number}: {loads} of {cycles} cycles")
        items.append((clock, item, loads, cycles))
    if not items:
        raise InputError(f"{path}: no ACTIVITY lines")
    return items


# Liberty

def braced(text, open_at):
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise InputError("Liberty: unbalanced braces")


def groups(text, kind, argument=None):
    """Direct children of one group's text; a cell's test_cell repeats its pins one level down."""
    pattern = rf"\b{kind}\s*\(\s*{re.escape(argument) if argument else '[^)]*'}\s*\)\s*\{{"
    depth, counted = 0, 0
    for match in re.finditer(pattern, text):
        depth += text.count("{", counted, match.start()) - text.count("}", counted, match.start())
        counted = match.start()
        if depth == 0:
            yield braced(text, match.end() - 1)


def table_value(group_text, where):
    values = re.search(r"values\s*\(([^)]*)\)", group_text)
    if not values:
        raise InputError(f"{where}: table without values")
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values.group(1))]
    if not rows:
        raise InputError(f"{where}: table without values")
    index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', group_text)
    if not index:
        if len(rows) != 1 or len(rows[0]) != 1:
            raise InputError(f"{where}: table without index_1")
        return rows[0][0]
    slews = [float(value) for value in index.group(1).split(",")]
    # one row by slew, or one row a slew with the smallest load first
    column = rows[0] if len(rows) == 1 else [row[0] for row in rows]
    if len(column) != len(slews):
        raise InputError(f"{where}: {len(column)} values against {len(slews)} slews")
    if SLEW_NS <= slews[0]:
        return column[0]
    for low, high, low_value, high_value in zip(slews, slews[1:], column, column[1:]):
        if SLEW_NS <= high:
            return low_value + (high_value - low_value) * (SLEW_NS - low) / (high - low)
    return column[-1]


def parse_when(text, where):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()01]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() else None
        if token == "!":
            inner = primary()
            return lambda state: not inner(state)
        if token == "(":
            inner = either()
            if take() != ")":
                raise InputError(f"{where}: unbalanced when {text!r}")
            return inner
        if token in ("0", "1"):
            return lambda state, value=token == "1": value
        if token and re.match(r"[A-Za-z_]\w*$", token):
            return lambda state, pin=token: state[pin]
        raise InputError(f"{where}: cannot read when {text!r}")

    # Liberty binds ! first, then ^, then * & or a space, then + |.
    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else lambda state: sum(term(state) for term in terms) % 2 == 1

    def both():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() and (peek() in "!(" or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else lambda state: all(term(state) for term in terms)

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else lambda state: any(term(state) for term in terms)

    function = either()
    if peek() is not None:
        raise InputError(f"{where}: cannot read when {text!r}")
    pins = sorted(set(token for token in tokens if re.match(r"[A-Za-z_]\w*$", token)))
    return function, pins


def read_clock_pins(path, cells):
    text = re.sub(r"/\*.*?\*/", "", need(Path(path)).read_text(), flags=re.S).replace("\\\n", " ")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or 'voltage_unit : "1V"' not in text:
        raise InputError(f"{path}: energy is read as pJ, which needs 1 pF and 1 V units")
    library = list(groups(text, "library"))
    if len(library) != 1:
        raise InputError(f"{path}: no single library group")
    clock_pins = {}
    for cell in sorted(cells):
        found = list(groups(library[0], "cell", cell))
        if len(found) != 1:
            raise InputError(f"{path}: cell {cell} found {len(found)} times")
        pins = list(groups(found[0], "pin", "CLK"))
        if len(pins) != 1:
            raise InputError(f"{path}: cell {cell} has no single CLK pin")
        arcs = []
        for index, power in enumerate(groups(pins[0], "internal_power"), start=1):
            where = f"{path}: {cell} CLK internal_power group {index}"
            when = re.search(r'when\s*:\s*"([^"]*)"', power)
            rise = list(groups(power, "rise_power"))
            fall = list(groups(power, "fall_power"))
            if len(rise) != 1 or len(fall) != 1:
                raise InputError(f"{where}: needs one rise_power and one fall_power")
            condition = parse_when(when.group(1), where) if when else None
            arcs.append((condition, table_value(rise[0], where), table_value(fall[0], where)))
        if not arcs:
            raise InputError(f"{path}: cell {cell} CLK has no internal_power")
        clock_pins[cell] = arcs
    return clock_pins


def pin_probability(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise InputError(f"activity.tcl: no entry for {key}")
    return activity[key][1]


def clock_pin_energy(arcs, activity, instance):
    """Energy in pJ of one CLK transition, summed over the pin's internal_power groups as OpenSTA does."""
    energy = 0.0
    for condition, rise, fall in arcs:
        weight = 1.0
        if condition is not None:
            function, pins = condition
            high = {pin: pin_probability(activity, instance, pin) for pin in pins}
            weight = 0.0
            for values in itertools.product((False, True), repeat=len(pins)):
                state = dict(zip(pins, values))
                if function(state):
                    share = 1.0
                    for pin, value in state.items():
                        share *= high[pin] if value else 1.0 - high[pin]
                    weight += share
        energy += weight * (rise + fall) / 2.0
    return energy


# classification

def classify(name, cell):
    if MACRO.match(cell):
        return "macro", name.split(".")[0]
    if FLOP.match(cell):
        return "flop", name.split(".")[0]
    if GATE.match(cell):
        return "clock gate", name.split(".")[0]
    if CLOCK_MUX.match(name):
        return "clock mux", name.split(".")[0]
    if name.startswith("u_"):
        return "logic", name.split(".")[0]
    for label, pattern in CLOCK_TREE:
        if pattern.match(name):
            return "clock tree", label
    if FLAT.match(name):
        return "flat", "_N_"
    for label, pattern in REMAINDER:
        if pattern.match(name):
            return "remainder", label
    return "remainder", "other names"


# reStructuredText

def literal(text):
    return f"``{text}``"


def mw(watts, places=3):
    return f"{round(watts * 1e3, places) + 0.0:.{places}f}"


def table(headers, rows):
    cells = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    numeric = [all(re.match(r"^[-+]?[\d.,]+%?$|^-$|^n/a$", row[column]) for row in cells[1:]) and len(cells) > 1
               for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row, header=False):
        parts = []
        for column, cell in enumerate(row):
            parts.append(cell.rjust(widths[column]) if numeric[column] and not header else cell.ljust(widths[column]))
        return "  ".join(parts).rstrip()

    lines = [rule, line(cells[0], True), rule]
    lines += [line(row) for row in cells[1:]]
    lines.append(rule)
    return lines


def section(title, mark="-"):
    return ["", title, mark * len(title), ""]


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def build(folder, activity_path, probe_path, liberty):
    figures = read_figures(folder)
    instances = read_instances(folder)
    activity_path = activity_path or folder / "activity" / "activity.tcl"
    activity = read_activity(activity_path)
    probe = read_probe(probe_path) if probe_path else None

    total = sum(row[5] for row in instances)
    if abs(total * 1e3 - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        raise InputError(f"instances.tsv adds up to {total * 1e3:.3f} mW against report.json's {figures['power_mw']:.3f} mW;"
                         " the two files are not from one run")

    flop_cells = {cell for _, cell, *_ in instances if FLOP.match(cell)}
    clock_pins = read_clock_pins(liberty, flop_cells)

    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_flops = collections.Counter()
    banks = collections.defaultdict(lambda: {"count": 0, "power": 0.0, "internal": 0.0, "pin": 0.0, "toggles": 0.0})
    gates = []
    macros = []
    pin_total = 0.0
    for name, cell, internal, switching, leakage, power in instances:
        kind, group = classify(name, cell)
        key = (kind, group)
        classes[key][0] += 1
        for index, value in enumerate((internal, switching, leakage, power), start=1):
            classes[key][index] += value
        if kind in ("macro", "flop", "clock gate", "clock mux", "logic"):
            units[group][kind] += power
        if kind == "flop":
            unit_flops[group] += 1
            toggles = activity.get(f"{name}.CLK")
            if toggles is None:
                raise InputError(f"activity.tcl: no entry for {name}.CLK")
            pin_power = toggles[0] * clock_pin_energy(clock_pins[cell], activity, name) * 1e-12
            units[group]["pin"] += pin_power
            pin_total += pin_power
            bank = banks[bank_of(name)]
            bank["count"] += 1
            bank["power"] += power
            bank["internal"] += internal
            bank["pin"] += pin_power
            bank["toggles"] += toggles[0]
        elif kind == "clock gate":
            gates.append((name, cell, power))
        elif kind == "macro":
            macros.append((name, cell, power))

    def kind_sum(*kinds, index=4):
        return sum(values[index] for (kind, _), values in classes.items() if kind in kinds)

    out = ["Power breakdown of pdaf_top", "=" * 27, ""]
    out.append(f"From the sign-off folder ``{folder}``, with the activity of its workload run "
               f"(``{activity_path}``). Every power figure is sign-off's own "
               "(OpenSTA at the typical corner), read from ``report.json`` or summed from ``power/instances.tsv``, "
               "except the columns and rows marked *estimate*, which this script computes from Liberty and the "
               "activity file.")

    # sign-off figures
    out += section("Sign-off figures")
    spare_flops = sum(row[5] for row in instances if row[0].startswith("spare_") and re.match(r"^sg13g2_s?dfrbp", row[1]))
    ours = {
        "power_mw": total,
        "internal_power_mw": sum(row[2] for row in instances),
        "switching_power_mw": sum(row[3] for row in instances),
        "leakage_power_mw": sum(row[4] for row in instances),
        "clock_power_mw": kind_sum("clock tree", "clock gate", "clock mux"),
        "sequential_power_mw": kind_sum("flop") + spare_flops,
        "macro_power_mw": kind_sum("macro"),
    }
    ours["combinational_power_mw"] = total - sum(ours[key] for key in
                                                 ("clock_power_mw", "sequential_power_mw", "macro_power_mw"))
    rows = []
    for key in FIGURES:
        mine = ours.get(key)
        rows.append([literal(key), f"{figures[key]:.3f}",
                     mw(mine) if mine is not None else "-",
                     f"{mine * 1e3 - figures[key]:+.3f}" if mine is not None else "-"])
    out += table(["figure", "sign-off mW", "this breakdown mW", "difference mW"], rows)
    out += ["", "The breakdown's clock group is the clock tree buffers, the clock gates and the three clock muxes, "
                "its sequential group the flops with the spare flops, and its combinational group everything else. "
                "OpenSTA draws its own groups slightly differently, so those three rows can differ by a few µW."]

    # power per unit
    out += section("Power per unit")
    rows = []
    for unit in sorted(units, key=lambda name: -sum(units[name][kind] for kind in
                                                     ("flop", "clock gate", "clock mux", "logic", "macro"))):
        values = units[unit]
        unit_total = sum(values[kind] for kind in ("flop", "clock gate", "clock mux", "logic", "macro"))
        rows.append([literal(unit), unit_flops[unit], mw(values["flop"]), mw(values["pin"]),
                     mw(values["clock gate"] + values["clock mux"]), mw(values["logic"]), mw(values["macro"]),
                     mw(unit_total), share(unit_total, total)])
    flat = classes[("flat", "_N_")]
    rows.append([literal("_N_") + " (flat logic)", 0, mw(0), mw(0), mw(0), mw(flat[4]), mw(0), mw(flat[4]),
                 share(flat[4], total)])
    tree = kind_sum("clock tree")
    rows.append(["clock tree buffers", 0, mw(0), mw(0), mw(tree), mw(0), mw(0), mw(tree), share(tree, total)])
    rest = kind_sum("remainder")
    rows.append(["other buffers and spares", 0, mw(0), mw(0), mw(0), mw(rest), mw(0), mw(rest), share(rest, total)])
    rows.append(["total", sum(unit_flops.values()), mw(kind_sum("flop")), mw(pin_total),
                 mw(kind_sum("clock gate", "clock mux") + tree), mw(kind_sum("logic") + flat[4] + rest),
                 mw(kind_sum("macro")), mw(total), share(total, total)])
    out += table(["unit", "flops", "flops mW", "of which clock pins mW (estimate)", "clock cells mW",
                  "combinational mW", "macro mW", "total mW", "share"], rows)
    out += ["", "A unit is the first level of the instance name. Synthesis flattened the design, so the "
                "combinational cells it made keep only a number (``_N_``) and belong to no unit; a unit's "
                "combinational column holds its tie cells and the few cells that kept its name. Clock cells are "
                "the unit's clock gates and clock muxes. The clock-pin column is part of the flops column."]

    # clock tree
    out += section("Clock tree")
    rows = []
    for label, _ in CLOCK_TREE:
        values = classes.get(("clock tree", label))
        if values:
            rows.append([literal(label), values[0], mw(values[1]), mw(values[2]), mw(values[3], 4), mw(values[4]),
                         "sign-off"])
    for kind, label in (("clock gate", "clock gates (slgcp/lgcp)"), ("clock mux", "clock muxes")):
        count = sum(values[0] for (k, _), values in classes.items() if k == kind)
        rows.append([label, count, mw(kind_sum(kind, index=1)), mw(kind_sum(kind, index=2)),
                     mw(kind_sum(kind, index=3), 4), mw(kind_sum(kind)), "sign-off"])
    cells = kind_sum("clock tree", "clock gate", "clock mux")
    count = sum(values[0] for (kind, _), values in classes.items() if kind in ("clock tree", "clock gate", "clock mux"))
    rows.append(["clock cells", count, mw(kind_sum("clock tree", "clock gate", "clock mux", index=1)),
                 mw(kind_sum("clock tree", "clock gate", "clock mux", index=2)),
                 mw(kind_sum("clock tree", "clock gate", "clock mux", index=3), 4), mw(cells), "sign-off"])
    rows.append(["flop clock pins", sum(unit_flops.values()), mw(pin_total), "-", "-", mw(pin_total), "estimate"])
    rows.append(["clock, with the flop clock pins", "-", "-", "-", "-", mw(cells + pin_total), "estimate"])
    out += table(["level", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "source"], rows)
    cores = activity.get("clk_core", (0.0, 0.0))[0]
    flop_internal = kind_sum("flop", index=1)
    out += ["", f"The flop clock pins are an estimate. For each flop, every internal_power group of its CLK pin in "
                f"``{Path(liberty).name}`` is read at an input slew of {SLEW_NS} ns (these tables have no load "
                "axis), the mean of its rise and fall energies weighted by the probability of its ``when`` state "
                "(the pins' static probabilities in the activity file, taken as independent) and a group without "
                "``when`` at weight 1, which is how OpenSTA sums them; the sum times the CLK pin's toggle rate "
                "is the pin's power. The energy of Q switching on a clock edge is not part of it. Sign-off counts "
                f"the clock pins in the flops' internal power, {flop_internal * 1e3:.3f} mW in all, inside "
                f"``sequential_power_mw``. clk_core's port toggles {cores:.4g} times a second in this run."]

    # other buffers and spares
    out += section("Other buffers and spare cells")
    rows = []
    for label in [label for label, _ in REMAINDER] + ["other names"]:
        values = classes.get(("remainder", label))
        if values:
            rows.append([literal(label), values[0], mw(values[1]), mw(values[2]), mw(values[3], 4), mw(values[4])])
    rows.append(["total", sum(values[0] for (kind, _), values in classes.items() if kind == "remainder"),
                 mw(kind_sum("remainder", index=1)), mw(kind_sum("remainder", index=2)),
                 mw(kind_sum("remainder", index=3), 4), mw(rest)])
    out += table(["cells", "count", "internal mW", "switching mW", "leakage mW", "total mW"], rows)
    out += ["", "These are the top-level cells outside the units and the clock tree, all sign-off's figures."]

    # register banks
    out += section("Register banks")
    rows = []
    ranked = sorted(banks.items(), key=lambda item: -item[1]["power"])
    for name, bank in ranked[:TOP_BANKS]:
        rows.append([literal(name), bank["count"], mw(bank["power"]), mw(bank["internal"]), mw(bank["pin"]),
                     f"{bank['toggles'] / bank['count'] / CORE_TOGGLES:.3f}"])
    out += table(["bank", "flops", "total mW", "internal mW", "clock pins mW (estimate)", "clock runs"], rows)
    rates = ", ".join(f"{port} {activity[port][0]:.4g}" for port in ("clk_core", "clk_rd", "clk_reg") if port in activity)
    out += ["", f"The {min(TOP_BANKS, len(ranked))} banks of highest power out of {len(ranked)}. A bank is the "
                "flops of one register name, bit indices and the cell suffix taken off and generate indices "
                "merged. Total and internal power are sign-off's. *Clock runs* is the bank's mean CLK toggle "
                f"rate divided by {CORE_TOGGLES:.3g}, the share of clk_core cycles in which its clock runs; the "
                f"ports toggle {rates} times a second, so a free-running bank on clk_rd or clk_reg reads the "
                "ratio of its clock to clk_core."]

    # clock gates and macro enables
    probe_items = {item: (loads, cycles) for _, item, loads, cycles in probe} if probe else {}
    out += section("Clock gates and macro enables")
    rows = []
    for name, cell, power in sorted(gates):
        gate = activity.get(f"{name}.GATE")
        gated = activity.get(f"{name}.GCLK")
        if gate is None or gated is None:
            raise InputError(f"activity.tcl: no GATE or GCLK entry for {name}")
        owner = name.rsplit(".", 1)[0]
        measured = probe_items.get(f"{owner}.open")
        row = [literal(name), f"{gate[1]:.3f}", f"{gated[0]:.4g}", f"{gated[0] / CORE_TOGGLES:.3f}",
               f"{power * 1e6:.2f}"]
        if probe:
            row.append(f"{measured[0] / measured[1]:.3f}" if measured else "-")
        rows.append(row)
    netlist_gates = {name.rsplit(".", 1)[0] for name, _, _ in gates}
    for item, (loads, cycles) in sorted(probe_items.items()):
        if item.endswith(".open") and item[:-len(".open")] not in netlist_gates:
            rows.append([literal(item[:-len(".open")]) + " (RTL only)", "-", "-", "-", "-", f"{loads / cycles:.3f}"])
    headers = ["clock gate", "GATE high", "GCLK toggles/s", "GCLK runs", "power µW"]
    out += table(headers + (["probe open"] if probe else []), rows)
    out += ["", f"*GATE high* is the enable's static probability in the activity file, the share of time the gate "
                f"is open, and *GCLK runs* the gated clock's toggle rate divided by {CORE_TOGGLES:.3g}. Power is "
                "sign-off's." + (" *Probe open* is the share of the clock's rising edges at which the RTL probe "
                                 "saw the gate's enable high; a gate marked *RTL only* is in the probed RTL and "
                                 "not yet in the sign-off netlist." if probe else "")]
    out.append("")
    rows = []
    for name, cell, power in sorted(macros):
        row = [literal(name), cell]
        for pin in ("A_MEN", "B_MEN"):
            value = activity.get(f"{name}.{pin}")
            if value is None and pin == "A_MEN":
                raise InputError(f"activity.tcl: no entry for {name}.A_MEN")
            row.append(f"{value[1]:.3f}" if value else "-")
        if probe:
            for pin in ("A_MEN", "B_MEN"):
                measured = probe_items.get(f"{name}.{pin}")
                row.append(f"{measured[0] / measured[1]:.3f}" if measured else "-")
        row.append(mw(power))
        rows.append(row)
    headers = ["macro", "cell", "A_MEN high", "B_MEN high"]
    if probe:
        headers += ["probe A_MEN", "probe B_MEN"]
    out += table(headers + ["power mW"], rows)
    out += ["", "*A_MEN high* and *B_MEN high* are the enables' static probabilities in the activity file; a "
                "single-port macro has no B port. Power is sign-off's." +
            (" The probe columns are the shares of their port clock's rising edges with the enable high." if probe else "")]

    if probe:
        out += probe_section(probe, banks, activity)

    return "\n".join(out) + "\n"


def probe_section(probe, banks, activity):
    merged = collections.defaultdict(lambda: [set(), 0, 0, 0])
    for clock, item, loads, cycles in probe:
        if item.endswith(".open") or ".u_macro." in item:
            continue
        entry = merged[bank_of(item)]
        entry[0].add(clock)
        entry[1] += loads
        entry[2] += cycles
        entry[3] += 1
    rows = []
    unmatched = []
    for name, (clocks, loads, cycles, count) in merged.items():
        if len(clocks) != 1:
            raise InputError(f"probe: bank {name} on several clocks, {', '.join(sorted(clocks))}")
        clock = next(iter(clocks))
        if clock not in activity:
            raise InputError(f"activity.tcl: no entry for the clock port {clock}")
        netlist = name
        if netlist not in banks:
            for pattern, replacement in ALIASES:
                if pattern.search(netlist) and pattern.sub(replacement, netlist) in banks:
                    netlist = pattern.sub(replacement, netlist)
                    break
        bank = banks.get(netlist)
        share_loaded = loads / cycles
        if bank is None:
            unmatched.append(name)
            rows.append((-1.0, [literal(name), clock, count, f"{share_loaded:.4f}", "-", "-", "-", "-"]))
            continue
        runs = bank["toggles"] / bank["count"] / activity[clock][0]
        idle = bank["pin"] * max(0.0, 1.0 - share_loaded / runs) if runs > 0 else 0.0
        rows.append((idle, [literal(name), clock, count, f"{share_loaded:.4f}", f"{runs:.3f}", bank["count"],
                            mw(bank["power"]), mw(idle)]))
    rows.sort(key=lambda row: -row[0])
    out = section("Register bank loads from the RTL probe")
    if not rows:
        return out + ["The probe file holds no register bank, only clock gates and macro enables."]
    out += table(["bank", "clock", "probe items", "loads", "clock runs", "flops", "total mW",
                  "idle clock pins mW (estimate)"], [row for _, row in rows])
    out += ["", "*Loads* is the share of the clock's cycles over the whole workload run in which the RTL probe saw "
                "the bank's load condition true, gates included, over all of the bank's items (one per instance "
                "or array entry). *Clock runs* is the bank's mean CLK toggle rate in the activity file divided by "
                "its clock port's, the share of those cycles in which the sign-off netlist clocks it. *Idle "
                "clock pins* is the bank's clock-pin estimate times the share of its clocked cycles in which it "
                "does not load; a gate on its load condition saves about that and the leaf buffers behind the "
                "gate, less the gate's own power. The rows run from the largest. Flops and power are sign-off's for the netlist bank of the same name; synthesis renames "
                "a few registers after the port they drive and merges equal ones. The probe reads the RTL as it "
                "is now, the activity file the netlist that sign-off ran, so a bank gated since then shows its "
                "new loads against its old clock."]
    if unmatched:
        out += ["", f"No netlist bank of the same name for {len(unmatched)} probe banks: "
                    + ", ".join(literal(name) for name in sorted(unmatched)) + "."]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--activity", type=Path, help="activity file instead of DIR/activity/activity.tcl")
    parser.add_argument("--probe", type=Path, help="ACTIVITY lines of tests/activity/run.sh")
    parser.add_argument("--liberty", default=LIBERTY, help="standard-cell Liberty for the flop clock pins")
    parser.add_argument("--out", required=True, type=Path, help="reStructuredText file to write")
    args = parser.parse_args()
    try:
        if not args.signoff.is_dir():
            raise InputError(f"missing sign-off folder {args.signoff}")
        text = build(args.signoff, args.activity, args.probe, args.liberty)
    except InputError as error:
        print(f"power breakdown: FAIL {error}", file=sys.stderr)
        sys.exit(1)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"power breakdown: wrote {args.out}")


if __name__ == "__main__":
    main()
