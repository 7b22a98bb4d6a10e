#!/usr/bin/env python3
"""Clock periods and setup uncertainties as iverilog defines, from design.json and the SDC.

Usage: scripts/clock_figures.py [--design design.json] [--sdc FILE ...]
"""
import argparse
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
NUMBER = re.compile(r"[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?$|\.[0-9]+(?:[eE][-+]?[0-9]+)?$")
# options of the two commands that take a value, apart from the ones read here
CREATE_CLOCK_VALUES = {"-waveform", "-comment"}
UNCERTAINTY_VALUES = {"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"}


class Failure(Exception):
    pass


def number(text, what):
    if not isinstance(text, str) or not NUMBER.match(text):
        raise Failure(f"{what}: {text!r} does not parse as a number")
    value = float(text)
    if not math.isfinite(value):
        raise Failure(f"{what}: {text!r} is not finite")
    return value


def commands(path, wanted):
    """The SDC's commands named in wanted as (line number, words), wherever they
    stand, inside a block or not. A word is a bare word or a braced or bracketed
    group, kept with its braces or brackets."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    result = []
    start = None
    text = ""
    for line_number, line in enumerate(lines, 1):
        if start is None:
            start = line_number
        if line.endswith("\\"):
            text += line[:-1] + " "
            continue
        text += line
        first = text.split(maxsplit=1)
        if first and first[0] in wanted:
            result.append((start, words(text.strip(), f"{path}:{start}")))
        start = None
        text = ""
    return result


def words(text, where):
    result = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == ";":
            break
        begin = index
        if text[index] in "[{":
            depth = 0
            while index < len(text):
                if text[index] in "[{":
                    depth += 1
                elif text[index] in "]}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth != 0:
                raise Failure(f"{where}: unbalanced brackets or braces")
            index += 1
        else:
            while index < len(text) and not text[index].isspace() and text[index] != ";":
                index += 1
        result.append(text[begin:index])
    return result


def object_names(word, command, where):
    """Names in [command NAME] or [command {NAME ...}], or None for another form."""
    match = re.fullmatch(rf"\[\s*{command}\s+(?:\{{([^{{}}\[\]$]*)\}}|([^\s{{}}\[\]$]+))\s*\]", word)
    if not match:
        return None
    names = (match.group(1) if match.group(1) is not None else match.group(2)).split()
    if not names:
        raise Failure(f"{where}: {command} with no name")
    return names


def read_sdc(paths):
    """create_clock periods by port and setup uncertainties by clock name, each
    as {key: [(value, where), ...]}, and the clock name of each port."""
    periods = {}
    names = {}
    uncertainties = {}
    for path in paths:
        for line, command in commands(path, ("create_clock", "set_clock_uncertainty")):
            where = f"{path}:{line}"
            if command[0] == "create_clock":
                name, period, ports = None, None, []
                rest = iter(command[1:])
                for word in rest:
                    if word in ("-name", "-period") or word in CREATE_CLOCK_VALUES:
                        value = next(rest, None)
                        if value is None:
                            raise Failure(f"{where}: create_clock {word} without a value")
                        if word == "-name":
                            name = value
                        elif word == "-period":
                            period = value
                    elif word == "-add":
                        continue
                    else:
                        found = object_names(word, "get_ports", where)
                        if found is None:
                            raise Failure(f"{where}: create_clock source {word} is not [get_ports NAME]")
                        ports += found
                if period is None:
                    raise Failure(f"{where}: create_clock without -period")
                if len(ports) != 1:
                    raise Failure(f"{where}: create_clock on {len(ports)} ports, one expected")
                port = ports[0]
                name = name or port
                periods.setdefault(port, []).append((number(period, f"{where}: create_clock {name} -period"), where))
                if names.setdefault(port, name) != name:
                    raise Failure(f"{where}: port {port} has clocks {names[port]} and {name}")
            elif command[0] == "set_clock_uncertainty":
                setup, hold, inter_clock, values, clocks = False, False, False, [], None
                rest = iter(command[1:])
                for word in rest:
                    if word == "-setup":
                        setup = True
                    elif word == "-hold":
                        hold = True
                    elif word in UNCERTAINTY_VALUES:
                        inter_clock = True
                        next(rest, None)
                    elif re.match(r"\[\s*get_", word):
                        clocks = object_names(word, "get_clocks", where)
                    else:
                        values.append(word)
                # A line with neither -setup nor -hold sets both. Inter-clock
                # figures and figures on pins are no clock's own.
                if inter_clock or clocks is None or (hold and not setup):
                    continue
                if len(values) != 1:
                    raise Failure(f"{where}: set_clock_uncertainty with {len(values)} figures, one expected: "
                                  f"{' '.join(command[1:])}")
                value = number(values[0], f"{where}: set_clock_uncertainty -setup")
                for clock in clocks:
                    uncertainties.setdefault(clock, []).append((value, where))
    return periods, names, uncertainties


def single(entries, what):
    values = {value for value, _ in entries}
    if len(values) != 1:
        listed = ", ".join(f"{value!r} at {where}" for value, where in entries)
        raise Failure(f"{what} differs among its lines: {listed}")
    return entries[0][0]


def define_stem(port):
    stem = re.sub(r"^clk_|_clk$", "", port).upper()
    if not re.fullmatch(r"[A-Z][A-Z0-9_]*", stem):
        raise Failure(f"clock port {port!r} gives no define name")
    return f"PDAF_{stem}"


def read_design(path):
    try:
        design = json.loads(path.read_text())
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path} does not parse: {error}")
    clocks = design.get("clocks") if isinstance(design, dict) else None
    if not isinstance(clocks, list) or not clocks:
        raise Failure(f"{path}: no clocks list")
    periods = {}
    for entry in clocks:
        port = entry.get("port") if isinstance(entry, dict) else None
        if not isinstance(port, str) or not port:
            raise Failure(f"{path}: a clock without a port")
        period = entry.get("period_ns")
        if isinstance(period, bool) or not isinstance(period, (int, float)) or not math.isfinite(period):
            raise Failure(f"{path}: clock {port} period_ns {period!r} does not parse as a number")
        if port in periods:
            raise Failure(f"{path}: clock {port} listed twice")
        periods[port] = float(period)
    return design, periods


def figures(design_path, sdc_paths):
    design, design_periods = read_design(design_path)
    if not sdc_paths:
        listed = design.get("flow", {}).get("sdc") if isinstance(design.get("flow"), dict) else None
        if not isinstance(listed, list) or not listed or not all(isinstance(item, str) for item in listed):
            raise Failure(f"{design_path}: no flow.sdc list, and no --sdc given")
        sdc_paths = [design_path.parent / item for item in listed]
    sdc_periods, clock_names, uncertainties = read_sdc(sdc_paths)
    sdc_names = ", ".join(str(path) for path in sdc_paths)

    extra = sorted(set(sdc_periods) - set(design_periods))
    if extra:
        raise Failure(f"{sdc_names} creates clocks on {', '.join(extra)}, which {design_path} does not list")
    result = []
    stems = {}
    for port, period in design_periods.items():
        if period <= 0.0:
            raise Failure(f"{design_path}: clock {port} period_ns {period!r} is not positive")
        if port not in sdc_periods:
            raise Failure(f"{sdc_names}: no create_clock on port {port}")
        sdc_period = single(sdc_periods[port], f"create_clock period of {port}")
        if sdc_period != period:
            raise Failure(f"clock {port}: create_clock -period {sdc_period!r} at {sdc_periods[port][0][1]}, "
                          f"period_ns {period!r} in {design_path}")
        name = clock_names[port]
        if name not in uncertainties:
            raise Failure(f"{sdc_names}: no set_clock_uncertainty -setup line for clock {name}")
        uncertainty = single(uncertainties[name], f"setup uncertainty of {name}")
        if uncertainty < 0.0 or uncertainty >= period:
            raise Failure(f"clock {name}: setup uncertainty {uncertainty!r} outside 0 to the period {period!r}")
        stem = define_stem(port)
        if stem in stems:
            raise Failure(f"clock ports {stems[stem]} and {port} give the same define name {stem}")
        stems[stem] = port
        result += [f"-D{stem}_PERIOD={period!r}", f"-D{stem}_SETUP_UNCERTAINTY={uncertainty!r}"]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--sdc", type=Path, action="append", default=[],
                        help="an SDC file, repeatable; default design.json's flow.sdc")
    args = parser.parse_args()
    try:
        options = figures(args.design, args.sdc)
    except Failure as failure:
        print(f"clock_figures: {failure}", file=sys.stderr)
        return 1
    print(" ".join(options))
    return 0


if __name__ == "__main__":
    sys.exit(main())
