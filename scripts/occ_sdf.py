#!/usr/bin/env python3
"""Timed OCC simulation inputs: the SDF cut to the OCCs and their sampled clock paths, in forms Icarus reads"""
import argparse
import re
import sys
from pathlib import Path

OCCS = {"u_occ_core": "core", "u_occ_rd": "rd"}
FLOP_CELLS = re.compile(r"sg13g2_s?df\w+$")
CHAIN_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)\w*$")
STATE_CELLS = re.compile(r"(sg13g2_(s?df|dl|s?lgcp|tie)\w*|RM_\w+)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
MOST_FANIN_CELLS = 400

HEADER_ITEMS = {"SDFVERSION", "DESIGN", "DATE", "VENDOR", "PROGRAM", "VERSION", "DIVIDER", "VOLTAGE",
                "PROCESS", "TEMPERATURE", "TIMESCALE"}
TIMING_CHECKS = {"SETUP", "HOLD", "SETUPHOLD", "RECOVERY", "REMOVAL", "RECREM", "WIDTH", "PERIOD"}
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
TRIPLE = re.compile(rf"({NUMBER})?:({NUMBER})?:({NUMBER})?$")
SINGLE = re.compile(rf"{NUMBER}$")
CONDITION_TOKEN = re.compile(r"\s*(===|!==|==|!=|&&|\|\||[&|!~()]|1'b[01]|[01]|(?:\\.|[A-Za-z_])(?:\\.|\w)*)")


def fail(message):
    print(f"OCC SDF FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(name):
    # The pin follows the last dot that no backslash escapes.
    match = re.match(r"^(.*[^\\])\.(\w+)$", name)
    if not match:
        return None, name
    return unescape(match.group(1)), match.group(2)


# SDF reading
def read_sdf(path):
    text = Path(path).read_text()
    tokens = re.finditer(r'"[^"]*"|\(|\)|[^\s()"]+', text)
    root = []
    stack = [root]
    line = 1
    position = 0
    for token in tokens:
        word = token.group(0)
        if word == "(":
            line += text.count("\n", position, token.start())
            position = token.start()
            node = [line]
            stack[-1].append(node)
            stack.append(node)
        elif word == ")":
            if len(stack) == 1:
                fail(f"{path}: unbalanced parenthesis")
            stack.pop()
        else:
            stack[-1].append(word)
    if len(stack) != 1:
        fail(f"{path}: file ends inside a form")
    if len(root) != 1 or not isinstance(root[0], list) or root[0][1:2] != ["DELAYFILE"]:
        fail(f"{path}: not a DELAYFILE")
    return root[0]


def keyword(node):
    return node[1] if len(node) > 1 and isinstance(node[1], str) else None


def unknown(path, node, what):
    fail(f"{path}:{node[0]}: {what} is not a form this script knows: "
         f"({' '.join(item if isinstance(item, str) else '(...)' for item in node[1:])[:120]})")


def value(path, node, choice):
    # one delay value, a list of zero or one number or triple
    if not isinstance(node, list):
        fail(f"{path}: delay value {node} outside parentheses")
    items = node[1:]
    if not items:
        return None
    if len(items) != 1 or not isinstance(items[0], str):
        unknown(path, node, "a delay value with pulse limits")
    text = items[0]
    if SINGLE.match(text):
        return float(text)
    match = TRIPLE.match(text)
    if not match:
        unknown(path, node, f"delay value {text}")
    low, typical, high = match.groups()
    picked = {"min": low, "typ": typical, "max": high}[choice]
    if picked is None:
        fail(f"{path}:{node[0]}: delay value {text} has no {choice} entry")
    return float(picked)


def port(path, node):
    # a port, or an edge and a port
    if isinstance(node, str):
        return node, ""
    if keyword(node) in ("posedge", "negedge") and len(node) == 3 and isinstance(node[2], str):
        return node[2], node[1]
    unknown(path, node, "a port")


def flatten(items):
    words = []
    for item in items:
        if isinstance(item, list):
            words += ["("] + flatten(item[1:]) + [")"]
        else:
            words.append(item)
    return words


def check_condition(path, line, words):
    text = " ".join(words)
    position = 0
    while position < len(text):
        match = CONDITION_TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: COND expression '{text}' is not a form this script knows")
        position = match.end()
        if text[position:].strip() == "":
            break
    return text


def read_iopath(path, node, choice):
    if keyword(node) != "IOPATH" or len(node) not in (5, 6):
        unknown(path, node, "a path")
    source, edge = port(path, node[2])
    if not isinstance(node[3], str):
        unknown(path, node, "a path output")
    delays = [value(path, item, choice) for item in node[4:]]
    return source, edge, node[3], delays


def read_cells(path, delayfile, choice):
    cells = {}
    interconnects = []
    counts = {"iopath": 0, "cond": 0, "interconnect": 0, "timing check": 0}
    divider = None
    for node in delayfile[2:]:
        if not isinstance(node, list):
            fail(f"{path}: stray word {node} in DELAYFILE")
        name = keyword(node)
        if name in HEADER_ITEMS:
            if name == "DIVIDER":
                divider = node[2] if len(node) == 3 else None
            if name == "TIMESCALE" and node[2:] not in (["1ns"], ["1", "ns"], ["1.0ns"]):
                fail(f"{path}:{node[0]}: timescale {' '.join(node[2:])}, 1ns expected")
            continue
        if name != "CELL":
            unknown(path, node, name or "a form")
        if divider != ".":
            fail(f"{path}: divider {divider}, '.' expected before the first CELL")

        celltype = instance = None
        paths = []
        for item in node[2:]:
            if not isinstance(item, list):
                unknown(path, node, "a CELL")
            part = keyword(item)
            if part == "CELLTYPE" and len(item) == 3:
                celltype = item[2].strip('"')
            elif part == "INSTANCE" and len(item) <= 3:
                instance = unescape(item[2]) if len(item) == 3 else ""
                if instance == "*":
                    unknown(path, item, "a wildcard instance")
            elif part == "DELAY":
                for block in item[2:]:
                    if not isinstance(block, list) or keyword(block) != "ABSOLUTE":
                        unknown(path, block if isinstance(block, list) else item, "a delay block")
                    for entry in block[2:]:
                        kind = keyword(entry) if isinstance(entry, list) else None
                        if kind == "IOPATH":
                            counts["iopath"] += 1
                            paths.append(("",) + read_iopath(path, entry, choice))
                        elif kind == "COND":
                            if len(entry) < 4 or not isinstance(entry[-1], list) or keyword(entry[-1]) != "IOPATH":
                                unknown(path, entry, "a COND")
                            condition = check_condition(path, entry[0], flatten(entry[2:-1]))
                            counts["cond"] += 1
                            paths.append((condition,) + read_iopath(path, entry[-1], choice))
                        elif kind == "INTERCONNECT" and len(entry) in (5, 6) and all(
                                isinstance(word, str) for word in entry[2:4]):
                            counts["interconnect"] += 1
                            delays = [value(path, item, choice) for item in entry[4:]]
                            interconnects.append((entry[2], entry[3], delays, entry[0]))
                        else:
                            unknown(path, entry if isinstance(entry, list) else block, "a delay entry")
            elif part == "TIMINGCHECK":
                for check in item[2:]:
                    if not isinstance(check, list) or keyword(check) not in TIMING_CHECKS:
                        unknown(path, check if isinstance(check, list) else item, "a timing check")
                    counts["timing check"] += 1
            else:
                unknown(path, item, part or "a CELL entry")
        if celltype is None or instance is None:
            fail(f"{path}:{node[0]}: CELL without CELLTYPE or INSTANCE")
        if instance == "":
            if paths:
                fail(f"{path}:{node[0]}: paths on the top cell")
            continue
        if instance in cells:
            fail(f"{path}:{node[0]}: instance {instance} twice")
        cells[instance] = (celltype, paths, node[0])
    return cells, interconnects, counts


# netlist statements, split as occ_netlist_prep.py splits them
instance_pattern = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_instances(statements):
    instances = {}
    for index, statement in enumerate(statements):
        match = instance_pattern.match(statement)
        if not match or match.group(2) in KEYWORDS:
            continue
        name = match.group(3)
        name = name[1:] if name.startswith("\\") else name
        pins = {pin: net for pin, net in pin_pattern.findall(match.group(4))}
        instances[name] = [index, match.group(2), pins, match.group(3)]
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("prepared", help="folder of occ_netlist_prep.py, run with --clock-to-q 0")
    parser.add_argument("sdf")
    parser.add_argument("out")
    parser.add_argument("--value", choices=("min", "typ", "max"), required=True)
    parser.add_argument("--clock-to-q", type=float, default=0.1)
    parser.add_argument("--cells", required=True, help="cell library Verilog")
    parser.add_argument("--macros", nargs="*", default=[], help="SRAM model Verilog")
    parser.add_argument("--unannotated", help="drivers that report_parasitic_annotation lists without parasitics")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # SDF, every form checked
    delayfile = read_sdf(arguments.sdf)
    cells, interconnects, counts = read_cells(arguments.sdf, delayfile, arguments.value)
    print(f"occ sdf: {arguments.sdf} has {len(cells)} cells, {counts['iopath']} paths, {counts['cond']} "
          f"conditional paths, {counts['interconnect']} interconnects, {counts['timing check']} timing checks")

    # original and prepared netlists, statement by statement
    original = Path(arguments.netlist).read_text().split(";")
    prepared_path = Path(arguments.prepared) / "netlist.v"
    statements = prepared_path.read_text().split(";")
    if len(original) != len(statements):
        fail(f"{prepared_path} does not follow {arguments.netlist} statement by statement (clock to Q not 0?)")
    instances = read_instances(original)
    renamed = {}
    for name, (index, cell, pins, _) in instances.items():
        match = instance_pattern.match(statements[index])
        if not match or match.group(2) != cell:
            fail(f"statement {index} differs between the netlists")
        renamed[name] = match.group(3)
    by_new_name = {new: old for old, new in renamed.items()}

    drivers = {}
    for name, (index, cell, pins, _) in instances.items():
        for pin in OUTPUT_PINS:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = name

    # OCC cells
    selected = {name for name, (_, cell, _, _) in instances.items()
                if name.split(".")[0] in OCCS and not cell.startswith("sg13g2_tie")}
    muxes = {occ: f"{occ}.u_clock_mux.u_mux" for occ in OCCS}
    for occ, mux in muxes.items():
        if mux not in selected or not instances[mux][1].startswith("sg13g2_mux2"):
            fail(f"no clock mux {mux}")
    occ_count = len(selected)

    # their fan-in back to flops and ports: clock, scan clock, test inputs, reset
    queue = sorted(selected)
    fanin = set()
    while queue:
        name = queue.pop()
        _, cell, pins, _ = instances[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or net not in drivers:
                continue
            driver = drivers[net]
            if driver in selected or STATE_CELLS.match(instances[driver][1]):
                continue
            selected.add(driver)
            fanin.add(driver)
            queue.append(driver)
    if len(fanin) > MOST_FANIN_CELLS:
        fail(f"{len(fanin)} cells in front of the OCCs, at most {MOST_FANIN_CELLS} expected")

    # clock paths from each OCC mux to the sampled clock pins
    probe_text = (Path(arguments.prepared) / "probes.svh").read_text()
    probes = re.findall(r"assign (\w+)_probe\[(\d+)\] = dut\.(\w+)\.(\w+);", probe_text)
    if not probes:
        fail("no probes in probes.svh")
    probe_pins = set()
    tree = set()
    for short, _, new_name, pin in probes:
        name = by_new_name.get(new_name)
        if name is None:
            fail(f"probe {new_name} is not in the netlist")
        probe_pins.add((name, pin))
        occ = next(occ for occ, domain in OCCS.items() if domain == short)
        net = instances[name][2][pin]
        while True:
            driver = drivers.get(net)
            if driver == muxes[occ]:
                break
            if driver is None or not CHAIN_CELLS.match(instances[driver][1]):
                fail(f"clock pin {name}.{pin} is not reached from {muxes[occ]} through buffers alone")
            tree.add(driver)
            net = instances[driver][2]["A"]
    selected |= tree
    print(f"occ sdf: {occ_count} OCC cells, {len(fanin)} cells in their fan-in, {len(tree)} clock tree cells "
          f"to {len(probe_pins)} clock pins")

    # parasitics on every net that a selected cell drives or that feeds one from a port
    if arguments.unannotated:
        missing = {line.strip() for line in Path(arguments.unannotated).read_text().splitlines() if line.strip()}
        for name in selected:
            for pin, net in instances[name][2].items():
                if f"{name}/{pin}" in missing or (pin not in OUTPUT_PINS and net in missing):
                    fail(f"no parasitics on {name}/{pin} ({net})")

    # paths of the selected cells, one value per arc
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', ' (DESIGN "pdaf_top")', " (DIVIDER .)", " (TIMESCALE 1ns)"]
    loads = {}
    for name, (_, cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

    def reaches_clock(name):
        # whether a cell's output reaches a clock pin, through buffers
        nets = [net for pin, net in instances[name][2].items() if pin in OUTPUT_PINS]
        while nets:
            for load, pin in loads.get(nets.pop(), []):
                cell = instances[load][1]
                if pin in ("CLK", "A_CLK", "B_CLK") or (load in muxes.values() and pin in ("A0", "A1")):
                    return True
                if CHAIN_CELLS.match(cell):
                    nets += [net for out, net in instances[load][2].items() if out in OUTPUT_PINS]
        return False

    guarded = []
    bounded = []
    merged = 0
    timed_cells = set()
    for name in sorted(selected):
        if name not in cells:
            if instances[name][1].startswith("sg13g2_tie"):
                continue
            fail(f"no SDF cell for {name}")
        celltype, paths, line = cells[name]
        if celltype != instances[name][1]:
            fail(f"{name} is a {instances[name][1]} in the netlist and a {celltype} in the SDF")
        arcs = {}
        for condition, source, edge, output, delays in paths:
            if any(delay is not None and delay < 0 for delay in delays):
                fail(f"{arguments.sdf}:{line}: negative delay on {name} {source} -> {output}")
            arcs.setdefault((source, edge, output), []).append((condition, delays))
        entries = []
        for (source, edge, output), variants in arcs.items():
            plain = [delays for condition, delays in variants if not condition]
            values = {tuple(delays) for _, delays in variants}
            if len(values) == 1:
                # Every condition gives the same delays, so one unconditional path is exact.
                merged += len(variants) - 1
                chosen = variants[0][1]
            elif celltype.startswith("sg13g2_mux2") and (source, output) == ("S", "X") and name in muxes.values() \
                    and len(plain) == 1:
                # The select arc acts only while A0 and A1 differ. The testbench fails the run
                # if the OCC select moves then, so the unconditional entry is never used.
                chosen = plain[0]
                guarded.append(name)
            elif name in fanin and not reaches_clock(name):
                # A gate in front of a flop's data or reset input gets the corner's extreme over
                # its conditions, per edge. The data timing of these paths is signed off by STA.
                pick = min if arguments.value == "min" else max
                columns = [column for column in zip(*(delays for _, delays in variants))]
                chosen = [None if None in column else pick(column) for column in columns]
                spread = max([max(column) - min(column) for column in columns if None not in column] + [0.0])
                bounded.append((spread, name, source, output))
            else:
                fail(f"{arguments.sdf}:{line}: {name} ({celltype}) has {len(values)} different conditional "
                     f"delays from {source} to {output}, which Icarus cannot tell apart")
            text = " ".join("()" if delay is None else f"({delay:.4f})" for delay in chosen)
            start = f"({edge} {source})" if edge else source
            entries.append(f"    (IOPATH {start} {output} {text})")
        timed_cells.add(celltype)
        lines += [" (CELL", f'  (CELLTYPE "{celltype}_timed")', f"  (INSTANCE {renamed[name]})",
                  "  (DELAY", "   (ABSOLUTE"] + entries + ["   )", "  )", " )"]
    lines.append(")")
    (out / "occ.sdf").write_text("\n".join(lines) + "\n")

    # Icarus reads INTERCONNECT and drops it, so wire delays become delayed copies of
    # the net in front of each selected load.
    ports = {name.strip() for name in re.match(r"\s*module\s+\w+\s*\(([^)]*)\)", original[0]).group(1).split(",")}
    wires = []
    assigns = []
    for source, load, delays, line in interconnects:
        name, pin = split_pin(load)
        if name is None or name not in instances:
            continue
        if name not in selected and (name, pin) not in probe_pins:
            continue
        if len(delays) != 2 or None in delays:
            fail(f"{arguments.sdf}:{line}: interconnect to {load} without a rise and a fall delay")
        index, cell, pins, _ = instances[name]
        net = pins.get(pin)
        if not net:
            fail(f"{arguments.sdf}:{line}: {load} is not connected in the netlist")
        source_name, source_pin = split_pin(source)
        if source_name is None:
            if source not in ports or net != source:
                fail(f"{arguments.sdf}:{line}: interconnect from {source} does not drive {load}")
        elif instances.get(source_name, [None, None, {}])[2].get(source_pin) != net:
            fail(f"{arguments.sdf}:{line}: interconnect from {source} does not drive {load}")
        wire = f"sdf_wire_{len(wires)}"
        statement, count = re.subn(rf"\.{pin}\(\s*{re.escape(net)}\s*\)", f".{pin}({wire})", statements[index])
        if count != 1:
            fail(f"cannot reconnect {load}")
        statements[index] = statement
        wires.append(wire)
        assigns.append(f" assign #({delays[0]:.4f}, {delays[1]:.4f}) {wire} = {net}{' ' if net.startswith(chr(92)) else ''};")

    # timed cell types for the selected cells, the 0.1 ns clock to Q for every other flop
    flop_wires = []
    for name, (index, cell, pins, _) in instances.items():
        if name in selected:
            statement = statements[index]
            statements[index] = re.sub(rf"^(\s*){cell}\s", rf"\g<1>{cell}_timed ", statement, count=1)
        elif arguments.clock_to_q > 0.0 and FLOP_CELLS.match(cell) and pins.get("Q"):
            wire = f"flop_q_{len(flop_wires)}"
            statement, count = re.subn(rf"\.Q\(\s*{re.escape(pins['Q'])}\s*\)", f".Q({wire})", statements[index])
            if count != 1:
                fail(f"cannot reconnect {name}.Q")
            statements[index] = statement
            flop_wires.append(wire)
            net = pins["Q"]
            assigns.append(f" assign #{arguments.clock_to_q} {net}{' ' if net.startswith(chr(92)) else ''} = {wire};")
    statements[0] += ";\n" + ";\n".join(f" wire {wire}" for wire in wires + flop_wires)
    end = statements[-1].rfind("endmodule")
    statements[-1] = statements[-1][:end] + "\n".join(assigns) + "\n" + statements[-1][end:]
    (out / "netlist.v").write_text(";".join(statements))

    # guards for the select arcs and the OCC outputs, for the testbench
    svh = [f"`define OCC_CORE_OUTPUT dut.{renamed[muxes['u_occ_core']]}.X",
           f"`define OCC_RD_OUTPUT dut.{renamed[muxes['u_occ_rd']]}.X"]
    for index, name in enumerate(guarded):
        svh.append(f"occ_select_guard guard_{index} (.select(dut.{renamed[name]}.S), "
                   f".a0(dut.{renamed[name]}.A0), .a1(dut.{renamed[name]}.A1));")
    svh.append(f"localparam int SELECT_GUARDS = {len(guarded)};")
    (out / "timed.svh").write_text("\n".join(svh) + "\n")

    # cell models: the selected cell types keep their paths under a new name, every
    # other cell and macro loses them, so only the selected cells carry delay
    library = Path(arguments.cells).read_text().replace("`timescale 1ns/10ps", "`timescale 1ns/1fs")
    found = {match.group(1): match.group(0) for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", library, re.S | re.M)}
    timed = ["`timescale 1ns/1fs"]
    for cell in sorted(timed_cells):
        if cell not in found:
            fail(f"no model of {cell} in {arguments.cells}")
        timed.append(re.sub(rf"\bmodule\s+{cell}\b", f"module {cell}_timed", found[cell], count=1))
    (out / "cells_timed.v").write_text("\n".join(timed) + "\n")
    (out / "cells_zero.v").write_text(strip_paths(library, arguments.cells))
    for macro in arguments.macros:
        (out / Path(macro).name).write_text(strip_paths(Path(macro).read_text(), macro))

    print(f"occ sdf: {len(selected)} cells annotated ({len(timed_cells)} cell types), {merged} conditional paths "
          f"merged where every condition has the same delay, select arc of {len(guarded)} OCC muxes taken "
          f"unconditional and guarded in the testbench, {counts['timing check']} timing checks dropped "
          f"(Icarus does not run them)")
    if bounded:
        spread, name, source, output = max(bounded)
        print(f"occ sdf: {len(bounded)} conditional arcs of gates in front of OCC flop data and reset pins "
              f"set to the {arguments.value} over their conditions, widest spread {spread:.4f} ns "
              f"({renamed[name]} {source} -> {output})")
    print(f"occ sdf: {len(wires)} interconnects as delayed wires in the netlist, {arguments.value} of each triple")
    print(f"occ sdf: every other cell and macro at zero delay, {len(flop_wires)} flops given "
          f"{arguments.clock_to_q} ns from clock to Q")


def strip_paths(text, path):
    # Path delays go, the timing checks stay: Icarus makes their delayed signals copies.
    def clean(match):
        kept = [part.strip() for part in match.group(1).split(";")[:-1] if part.strip().startswith(("$", "specparam"))]
        return "specify\n" + "".join(f"\t\t{part};\n" for part in kept) + "\tendspecify"

    result = re.sub(r"\bspecify\b(.*?)\bendspecify\b", clean, text, flags=re.S)
    for block in re.findall(r"\bspecify\b(.*?)\bendspecify\b", result, re.S):
        if "=>" in block or "*>" in block:
            fail(f"path left in a specify block of {path}")
    return result


if __name__ == "__main__":
    main()
