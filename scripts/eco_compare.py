#!/usr/bin/env python3
"""Find a functional change between two gate-level netlists and a small patch.

Compares the base netlist (the final netlist of the database that the ECO
starts from) with the patched netlist (the patched RTL synthesised by the same
script). Both are simulated on the same random values of their common sources
(input ports, register outputs by register name, outputs of macros, latches
and clock gates by instance and pin), with the scan enable held low. An
endpoint (a register's next state, a macro input or an output port) whose
values differ is changed.

For each group of changed registers that share logic, the script looks for a
rectification point: one net of the base whose loads inside the group's cone
(and nowhere else) can be moved to a new net, such that a function of at most
two gates, of the kinds the spare groups hold, on nets of the cone gives the
patched next state on every endpoint of the group. Nets that the base already
has are reused as the gates' inputs. The patch is then applied to a copy of
the base netlist and every endpoint of the whole design is simulated again
against the patched netlist on fresh random values; any difference fails.

The result is a JSON file that the Tcl stage maps onto spare cells. The
script exits 1, and says why, when no endpoint changed, when a group has no
rectification point with such a patch, or when the check after the patch
finds a difference. Simulation is evidence only; the sign-off equiv check
proves the result.
"""
import argparse
import json
import random
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------- Liberty

def parse_liberty(paths):
    """Return {cell: {'pins': {pin: dir}, 'func': {out: expr}, 'ff': expr or None,
    'latch': bool, 'buses': {bus: dir}}}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        pin_depth = None
        kind = None
        for raw in open(path, encoding="utf-8", errors="replace"):
            line = raw.strip()
            m = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', line)
            if m:
                cell = m.group(1)
                cells[cell] = {"pins": {}, "func": {}, "ff": None, "latch": False, "buses": {}}
                cell_depth = depth
            m = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]$]+)"?\s*\)\s*\{', line)
            if m and cell is not None:
                kind, pin = m.group(1), m.group(2)
                pin_depth = depth
            if cell is not None:
                m = re.match(r'ff\s*\(', line)
                if m and cells[cell]["ff"] is None:
                    cells[cell]["ff"] = ""  # the first ff group; a test_cell's comes later
                m = re.match(r'latch\s*\(', line) or re.match(r'statetable\s*\(', line)
                if m:
                    cells[cell]["latch"] = True
                m = re.match(r'next_state\s*:\s*"([^"]*)"', line)
                if m and cells[cell]["ff"] == "":
                    cells[cell]["ff"] = m.group(1)
                m = re.match(r'direction\s*:\s*"?(\w+)"?', line)
                if m and pin is not None:
                    if kind == "bus" and pin_depth is not None and depth == pin_depth + 1:
                        cells[cell]["buses"][pin] = m.group(1)
                    elif kind == "pin":
                        cells[cell]["pins"][pin] = m.group(1)
                m = re.match(r'function\s*:\s*"([^"]*)"', line)
                if m and pin is not None and kind == "pin":
                    cells[cell]["func"][pin] = m.group(1)
            depth += line.count("{") - line.count("}")
            if pin_depth is not None and depth <= pin_depth:
                pin = None
                pin_depth = None
                kind = None
            if cell_depth is not None and depth <= cell_depth:
                cell = None
                cell_depth = None
    return cells


def to_python(expr):
    e = re.sub(r"([A-Za-z_][\w]*)'", r"~\1", expr)
    e = re.sub(r"\)'", ")^ALL", e)  # a postfix ' on a bracket (not met in this kit)
    e = e.replace("!", "~").replace("*", "&").replace("+", "|")
    e = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", e)  # juxtaposition is AND
    return e


_CODE = {}


def compiled(expr):
    if expr not in _CODE:
        _CODE[expr] = compile(to_python(expr), expr, "eval")
    return _CODE[expr]


# ----------------------------------------------------------------- netlist

ID = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def norm(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name.strip())


class Netlist:
    def __init__(self, path, lib):
        self.path = path
        self.insts = {}          # name -> (cell, {pin: [nets]})
        self.widths = {}         # bus net or port -> (msb, lsb)
        self.inputs = []
        self.outputs = []
        self.assigns = {}        # lhs net -> rhs net
        self.lib = lib
        self._parse(path)

    def _expand(self, name):
        name = norm(name)
        if name in self.widths and "[" not in name:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def _conn(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            body = text[1:-1]
            out = []
            for part in split_top(body):
                out.extend(self._conn(part))
            return out
        m = re.fullmatch(r"(\d+)'([bhd])(\w+)", text)
        if m:
            width = int(m.group(1))
            value = int(m.group(3), {"b": 2, "h": 16, "d": 10}[m.group(2)])
            return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
        return self._expand(text)

    def _parse(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        stmts = text.split(";")
        for stmt in stmts:
            s = " ".join(stmt.split())
            if not s:
                continue
            m = re.match(r"(?:module\s+\S+\s*\(.*\)\s*)?(input|output|wire|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", s)
            if m and not s.startswith("module") or (m and s.startswith("module")):
                kind = m.group(1)
                names = [norm(n) for n in m.group(5).split(",") if n.strip()]
                for n in names:
                    if m.group(2):
                        self.widths[n] = (int(m.group(3)), int(m.group(4)))
                    bits = self._expand(n)
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
                continue
            m = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", s)
            if m:
                lhs = self._conn(m.group(1))
                rhs = self._conn(m.group(2))
                for a, b in zip(lhs, rhs):
                    self.assigns[a] = b
                continue
            m = re.match(r"(" + ID + r")\s+(" + ID + r")\s*\((.*)\)$", s)
            if m and m.group(1) not in ("module", "endmodule"):
                cell, inst = norm(m.group(1)), norm(m.group(2))
                pins = {}
                for pm in re.finditer(r"\.(\w+)\s*\(", m.group(3)):
                    start = pm.end()
                    level = 1
                    i = start
                    body = m.group(3)
                    while level:
                        if body[i] == "(":
                            level += 1
                        elif body[i] == ")":
                            level -= 1
                        i += 1
                    pins[pm.group(1)] = self._conn(body[start:i - 1])
                self.insts[inst] = (cell, pins)
        # module header statements are split by ';' too; fix ports declared
        # inside the header (not used by these netlists)

    def pin_dir(self, cell, pin):
        info = self.lib.get(cell)
        if info is None:
            raise SystemExit(f"eco_compare: no Liberty view for cell {cell} in {self.path}")
        if pin in info["pins"]:
            return info["pins"][pin]
        if pin in info["buses"]:
            return info["buses"][pin]
        raise SystemExit(f"eco_compare: cell {cell} has no pin {pin} in its Liberty view")


def split_top(body):
    parts, level, cur = [], 0, ""
    for ch in body:
        if ch == "," and level == 0:
            parts.append(cur)
            cur = ""
            continue
        if ch in "({":
            level += 1
        if ch in ")}":
            level -= 1
        cur += ch
    if cur.strip():
        parts.append(cur)
    return parts


# ----------------------------------------------------------------- model

class Model:
    """Combinational graph of a netlist: sources, gates and endpoints."""

    def __init__(self, net, hold):
        self.net = net
        lib = net.lib
        self.driver = {}         # net -> (inst, outpin)
        self.gates = {}          # inst -> (cell, out pin, expr, {pin: net})
        self.sources = {}        # net -> source key
        self.endpoints = {}      # key -> (expr or None, {pin: net}) ; None: a single net
        self.loads = defaultdict(list)
        self.flops = {}
        self.hold = hold
        for inp in net.inputs:
            self.sources[inp] = ("port", inp)
        for inst, (cell, pins) in net.insts.items():
            info = lib.get(cell)
            if info is None:
                raise SystemExit(f"eco_compare: no Liberty view for cell {cell}")
            flat = {}
            for pin, nets in pins.items():
                if len(nets) == 1:
                    flat[pin] = nets[0]
                else:
                    width = len(nets)
                    for i, n in enumerate(nets):
                        flat[f"{pin}[{width - 1 - i}]"] = n
            outs = [p for p in flat if net.pin_dir(cell, p.split("[")[0]) == "output"]
            ins = {p: n for p, n in flat.items() if p not in outs}
            for p, n in ins.items():
                self.loads[n].append((inst, p))
            if info["ff"]:
                self.flops[inst] = (cell, flat)
                self.endpoints[("reg", inst)] = (compiled(info["ff"]), ins)
                for p in outs:
                    f = info["func"].get(p, "IQ")
                    key = ("reg", inst)
                    self.sources[flat[p]] = key if f == "IQ" else ("regn", inst)
            elif info["latch"] or not info["func"]:
                # latches, clock gates, macros: outputs are sources, inputs endpoints
                for p in outs:
                    self.sources[flat[p]] = ("out", inst, p)
                if not info["latch"]:
                    for p, n in ins.items():
                        self.endpoints[("in", inst, p)] = (None, {"X": n})
            else:
                if not outs:
                    continue  # an open output: a spare gate, read by nothing
                if len(outs) != 1:
                    raise SystemExit(f"eco_compare: {cell} has {len(outs)} outputs")
                o = outs[0]
                expr = info["func"].get(o)
                if expr is None:
                    raise SystemExit(f"eco_compare: {cell}/{o} has no function")
                self.gates[inst] = (cell, o, compiled(expr), ins)
                self.driver[flat[o]] = (inst, o)
        self.aliases = defaultdict(list)
        for lhs, rhs in net.assigns.items():
            self.driver.setdefault(lhs, ("=", rhs))
            self.aliases[rhs].append(lhs)
        for out in net.outputs:
            self.endpoints[("port", out)] = (None, {"X": out})
        # order gates so that every gate follows its drivers
        self.order = self._order()

    def _order(self):
        order, state = [], {}
        for start in self.gates:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                inst, done = stack.pop()
                if done:
                    state[inst] = 2
                    order.append(inst)
                    continue
                if state.get(inst) == 2:
                    continue
                if state.get(inst) == 1:
                    continue
                state[inst] = 1
                stack.append((inst, True))
                for n in self.gates[inst][3].values():
                    d = self.resolve_driver(n)
                    if d and d[0] in self.gates and state.get(d[0]) != 2:
                        if state.get(d[0]) == 1:
                            raise SystemExit(f"eco_compare: combinational loop through {d[0]}")
                        stack.append((d[0], False))
        return order

    def resolve_driver(self, n):
        seen = 0
        while n in self.driver and self.driver[n][0] == "=":
            n = self.driver[n][1]
            seen += 1
            if seen > 100:
                return None
        return self.driver.get(n)

    def simulate(self, values, width, forced=None, moved=None):
        """values: source key -> int. forced: net -> int for nets set by hand.
        moved: {(inst, pin): net} loads read from another net."""
        mask = (1 << width) - 1
        sig = {"1'b0": 0, "1'b1": mask, "1'bx": 0, "1'bz": 0}
        for n, key in self.sources.items():
            if key[0] == "port" and key[1] in self.hold:
                sig[n] = mask if self.hold[key[1]] else 0
            elif key[0] == "regn":
                sig[n] = ~values[("reg", key[1])] & mask
            else:
                sig[n] = values[key]
        if forced:
            sig.update(forced)

        def get(n):
            if n in sig:
                return sig[n]
            d = self.driver.get(n)
            if d and d[0] == "=":
                v = get(d[1])
                sig[n] = v
                return v
            return 0  # undriven nets read 0

        for inst in self.order:
            cell, o, expr, ins = self.gates[inst]
            out_net = self.net.insts[inst][1][o][0]
            if forced and out_net in forced:
                continue
            env = {}
            for p, n in ins.items():
                if moved and (inst, p) in moved:
                    env[p] = get(moved[(inst, p)])
                else:
                    env[p] = get(n)
            sig[out_net] = eval(expr, {"__builtins__": {}}, env) & mask
        return sig, get

    def endpoint_values(self, sig, get, width, moved=None, keys=None):
        mask = (1 << width) - 1
        res = {}
        for key, (expr, ins) in self.endpoints.items():
            if keys is not None and key not in keys:
                continue
            if expr is None:
                res[key] = get(ins["X"])
            else:
                env = {}
                for p, n in ins.items():
                    if moved and (key[1], p) in moved:
                        env[p] = get(moved[(key[1], p)])
                    else:
                        env[p] = get(n)
                res[key] = eval(expr, {"__builtins__": {}}, env) & mask
        return res


def source_keys(model):
    keys = set()
    for n, key in model.sources.items():
        if key[0] == "regn":
            keys.add(("reg", key[1]))
        else:
            keys.add(key)
    return keys


def random_values(keys, width, seed):
    """Random source values in four bands of the vectors: even odds, mostly
    ones, mostly zeros and three in four ones, so that wide conditions (many
    register bits at one at once, say) come up often enough to be seen."""
    rng = random.Random(seed)
    q = width // 4
    bands = [((1 << q) - 1) << (i * q) for i in range(4)]
    bands[3] |= ((1 << width) - 1) & ~(((1 << (4 * q)) - 1))
    values = {}
    for k in sorted(keys, key=str):
        r = [rng.getrandbits(width) for _ in range(6)]
        ones = r[0] | r[1] | r[2] | r[3] | r[4] | r[5]
        zeros = r[0] & r[1] & r[2] & r[3] & r[4] & r[5]
        values[k] = (r[0] & bands[0]) | (ones & bands[1]) | (zeros & bands[2]) | ((r[1] | r[2]) & bands[3])
    return values


# ----------------------------------------------------------------- cones

def fanin_nets(model, nets):
    """Nets of the combinational fan-in of the given nets, the nets included."""
    seen, stack = set(), list(nets)
    while stack:
        n = stack.pop()
        if n in seen:
            continue
        seen.add(n)
        d = model.driver.get(n)
        if d is None:
            continue
        if d[0] == "=":
            stack.append(d[1])
            continue
        inst = d[0]
        if inst in model.gates:
            stack.extend(model.gates[inst][3].values())
    return seen


def reach_endpoints(model, net, ep_of_inst):
    """Endpoints that a net reaches through gates."""
    seen, stack, eps = set(), [net], set()
    while stack:
        n = stack.pop()
        if n in seen:
            continue
        seen.add(n)
        for inst, pin in model.loads.get(n, []):
            if inst in model.gates:
                out = model.net.insts[inst][1][model.gates[inst][1]][0]
                stack.append(out)
            else:
                for key in ep_of_inst.get((inst, pin), []):
                    eps.add(key)
        stack.extend(model.aliases.get(n, []))
    return eps


def load_reach(model, inst, pin, ep_of_inst):
    if inst in model.gates:
        out = model.net.insts[inst][1][model.gates[inst][1]][0]
        return reach_endpoints(model, out, ep_of_inst)
    return set(ep_of_inst.get((inst, pin), []))


# ----------------------------------------------------------------- patch search

# gate kinds of the spare groups: name, inputs, function
KINDS = {
    "inv": (1, lambda a, m: ~a & m),
    "buf": (1, lambda a, m: a),
    "nand2": (2, lambda a, b, m: ~(a & b) & m),
    "nor2": (2, lambda a, b, m: ~(a | b) & m),
    "and2": (2, lambda a, b, m: a & b),
    "xor2": (2, lambda a, b, m: a ^ b),
    "a21oi": (3, lambda a1, a2, b1, m: ~((a1 & a2) | b1) & m),
}


def search_patch(cands, must1, must0, mask, limit_pairs=400):
    """A function of at most two spare gates, 1 on must1 and 0 on must0.
    cands: list of (net, value). Returns a list of gates or None."""
    care = must1 | must0

    def fits(v):
        return (v & must1) == must1 and (v & must0) == 0

    # one gate of one input
    for net, v in cands:
        if fits(v):
            return [("buf", [net])] if False else [("wire", [net])]
    for net, v in cands:
        if fits(~v & mask):
            return [("inv", [net])]
    # one gate of two inputs
    for i, (na, va) in enumerate(cands):
        for nb, vb in cands[i + 1:]:
            for kind in ("nand2", "nor2", "and2", "xor2"):
                if fits(KINDS[kind][1](va, vb, mask)):
                    return [(kind, [na, nb])]
    # a21oi: B1 must be 0 on must1; A1&A2 must be 0 on must1
    b1s = [(n, v) for n, v in cands if v & must1 == 0]
    for nb, vb in b1s:
        rest = must0 & ~vb
        for i, (na, va) in enumerate(cands):
            if va & rest == 0 and rest:
                continue
            for nc, vc in cands[i + 1:]:
                if (va & vc & must1) == 0 and (va & vc & rest) == rest:
                    return [("a21oi", [na, nc, nb])]
    # two gates: an and2 or nor2 of a candidate with a two-input gate of two others
    inner = []
    for i, (na, va) in enumerate(cands):
        for nb, vb in cands[i + 1:]:
            for kind in ("nand2", "nor2", "and2", "xor2"):
                inner.append((kind, na, nb, KINDS[kind][1](va, vb, mask)))
    for outer in ("and2", "nor2", "nand2"):
        fn = KINDS[outer][1]
        for np_, vp in cands:
            # prune: the outer input must allow must1 / must0
            for kind, na, nb, vh in inner:
                if fits(fn(vp, vh, mask)):
                    return [(kind, [na, nb], "t0"), (outer, [np_, "t0"])]
    return None


def search_cube(cands, must1, must0, mask, max_literals=16, first_only=False):
    """g = A & ~C, where A is a net that is 1 wherever g must be 1, and C the
    AND of a few nets or their complements (a cube), 0 wherever g must be 1 and
    1 wherever A is 1 and g must be 0. Returns [("andnot", [A, l1, ...])] with
    a literal written '!net' for a complement, or None."""
    best = None
    for na, va in (cands[:1] if first_only else cands):
        if va & must1 != must1:
            continue
        need1 = must0 & va          # C must be 1 here
        if need1 == 0:
            continue
        literals = []
        for n, v in cands:
            if n == na:
                continue
            if v & need1 == need1:
                literals.append((n, v))
            elif ~v & need1 == need1:
                literals.append(("!" + n, ~v & mask))
        # cover every must-1 vector with a literal that is 0 there
        left = must1
        chosen = []
        while left:
            pick = max(literals, key=lambda lv: bin(~lv[1] & left).count("1"), default=None)
            if pick is None or not (~pick[1] & left):
                break
            chosen.append(pick[0])
            left &= pick[1]
            if len(chosen) > max_literals:
                break
        if left or len(chosen) > max_literals:
            continue
        # drop literals that the others make redundant
        for lit in list(chosen):
            rest = [c for c in chosen if c != lit]
            value = mask
            for c in rest:
                value &= dict(literals)[c]
            if value & must1 == 0 and rest:
                chosen = rest
        if best is None or len(chosen) < len(best[0][1]) - 1:
            best = [("andnot", [na] + chosen)]
    return best


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--base", required=True)
    ap.add_argument("--patched", required=True)
    ap.add_argument("--liberty", nargs="+", required=True)
    ap.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists")
    ap.add_argument("--skip-ports", nargs="*", default=[],
                    help="output ports that only the base has a function on (scan outputs), by prefix")
    ap.add_argument("--width", type=int, default=4096)
    ap.add_argument("--verbose", action="store_true")
    ap.add_argument("--rounds", type=int, default=4)
    ap.add_argument("--out", required=True)
    ap.add_argument("--mutate", default="", help="for the check's own test: 'nopatch' or 'wrong'")
    args = ap.parse_args()

    lib = parse_liberty(args.liberty)
    hold = {}
    for h in args.hold:
        k, v = h.split("=")
        hold[k] = int(v)
    base = Model(Netlist(args.base, lib), hold)
    patched = Model(Netlist(args.patched, lib), hold)
    print(f"base: {len(base.net.insts)} instances, {len(base.gates)} gates, {len(base.flops)} registers")
    print(f"patched: {len(patched.net.insts)} instances, {len(patched.gates)} gates, {len(patched.flops)} registers")

    # registers and sources by name
    kb, kp = source_keys(base), source_keys(patched)
    only_b = sorted(str(k) for k in kb - kp if k[0] == "reg")
    only_p = sorted(str(k) for k in kp - kb if k[0] == "reg")
    if only_p:
        print(f"FAIL: registers of the patched netlist missing from the base: {only_p[:10]}")
        return 1
    extra_ok = [k for k in only_b]
    keys = kb | kp
    W = args.width
    mask = (1 << W) - 1
    values = random_values(keys, W, 1)
    sb, gb = base.simulate(values, W)
    sp, gp = patched.simulate(values, W)
    eb = base.endpoint_values(sb, gb, W)
    ep = patched.endpoint_values(sp, gp, W)
    def skipped(k):
        return k[0] == "port" and any(k[1].startswith(p) for p in args.skip_ports)
    common = [k for k in ep if k in eb and not skipped(k)]
    missing = [k for k in ep if k not in eb]
    if missing:
        print(f"FAIL: endpoints of the patched netlist missing from the base: {missing[:10]}")
        return 1
    changed = sorted([k for k in common if eb[k] != ep[k]], key=str)
    print(f"endpoints compared: {len(common)}; base registers not in the patched netlist: {len(extra_ok)}")
    print(f"changed endpoints: {len(changed)}")
    for k in changed:
        print(f"  {k[0]} {k[1]}")
    if not changed:
        print("FAIL: no endpoint changed between the two netlists")
        return 1
    if any(k[0] != "reg" for k in changed):
        print("FAIL: a changed endpoint is not a register; only register next states are handled")
        return 1

    # Random vectors seldom hold a wide condition and its near misses together,
    # so the vectors where a changed register differs are added again with each
    # source of the changed cones flipped in turn.
    diff = 0
    for k in changed:
        diff |= eb[k] ^ ep[k]
    picks = [i for i in range(W) if diff >> i & 1][:48]
    support = set()
    for k in changed:
        for model in (base, patched):
            for n in fanin_nets(model, data_nets(model, k)):
                key = model.sources.get(n)
                if key:
                    support.add(("reg", key[1]) if key[0] == "regn" else key)
    support = sorted(support & keys, key=str)
    extra = {k: 0 for k in keys}
    column = 0
    for i in picks:
        for flip in [None] + support:
            for k in keys:
                bit = values[k] >> i & 1
                if k == flip:
                    bit ^= 1
                extra[k] |= bit << column
            column += 1
    values = {k: values[k] | extra[k] << W for k in keys}
    W += column
    mask = (1 << W) - 1
    print(f"vectors: {W} ({column} near the change, {len(support)} sources flipped)")
    sb, gb = base.simulate(values, W)
    sp, gp = patched.simulate(values, W)
    eb = base.endpoint_values(sb, gb, W)
    ep = patched.endpoint_values(sp, gp, W)

    # endpoints by load pin of the base
    ep_of_inst = defaultdict(list)
    for key, (expr, ins) in base.endpoints.items():
        for p, n in ins.items():
            if key[0] == "reg":
                ep_of_inst[(key[1], p)].append(key)
            else:
                ep_of_inst[("__" + str(key), "X")].append(key)
    # output ports and macro inputs are reached through nets, not pins
    port_of_net = defaultdict(list)
    for key, (expr, ins) in base.endpoints.items():
        if expr is None:
            port_of_net[ins["X"]].append(key)

    def reach(net):
        eps = reach_endpoints(base, net, ep_of_inst)
        for n in fanout_nets(base, net):
            eps.update(port_of_net.get(n, []))
        return eps

    # group the changed registers: one group holds registers that read each
    # other's outputs, so that one patch serves the group
    cones = {k: fanin_nets(base, data_nets(base, k)) for k in changed}
    q_net = {}
    for n, key in base.sources.items():
        if key in changed_keys(changed):
            q_net[key] = n
    parent = {k: k for k in changed}

    def find(k):
        while parent[k] != k:
            k = parent[k]
        return k
    for k in changed:
        for j in changed:
            if j != k and q_net.get(j) in cones[k]:
                parent[find(k)] = find(j)
    groups = defaultdict(list)
    for k in changed:
        groups[find(k)].append(k)
    groups = sorted(groups.values(), key=lambda g: str(sorted(g, key=str)[0]))
    print(f"groups of changed registers: {len(groups)}")

    patches = []
    changed_set = set(changed)
    for gi, group in enumerate(groups):
        gset = set(group)
        cone = set().union(*(cones[k] for k in group))
        gate_nets = [n for n in cone if base.driver.get(n) and base.driver[n][0] in base.gates]
        print(f"group {gi}: {len(group)} registers, cone of {len(cone)} nets ({len(gate_nets)} driven by gates)")
        # candidate rectification points: nets of the cone that reach every
        # register of the group; each solution is kept and the smallest wins
        found = None
        tried = 0
        solutions = []
        cand_nets = sorted(n for n in cone if gset <= reach(n))
        cand_vals = [(n, sb[n]) for n in sorted(cone) if n in sb]
        print(f"group {gi}: {len(cand_nets)} nets reach every register of the group")
        for x in cand_nets:
            loads = base.loads.get(x, [])
            if not loads:
                continue
            move, stay = split_loads(base, x, gset, ep_of_inst, port_of_net)
            if not move:
                continue
            tried += 1
            moved = {(inst, pin): "__eco_new" + ("_n" if inverted else "") for inst, pin, inverted in move}
            res = []
            for t in (0, mask):
                s2, g2 = resimulate(base, sb, W, {"__eco_new": t, "__eco_new_n": ~t & mask}, moved)
                e2 = base.endpoint_values(s2, g2, W, moved=moved, keys=gset)
                ok = mask
                for k in group:
                    ok &= ~(e2[k] ^ ep[k]) & mask
                res.append(ok)
            f0, f1 = res
            if (f0 | f1) != mask:
                if args.verbose:
                    print(f"  {x}: {len(move)} loads moved, {len(stay)} kept; no single value fixes "
                          f"{bin(mask & ~(f0 | f1)).count('1')} vectors")
                continue
            must1 = f1 & ~f0
            must0 = f0 & ~f1
            if not must1 and not must0:
                continue
            # the patch may read no net that the moved loads feed
            below = set()
            for inst, pin, inverted in move:
                if inst in base.gates:
                    below |= fanout_nets(base, base.net.insts[inst][1][base.gates[inst][1]][0])
            usable = [(n, v) for n, v in cand_vals if n not in below]
            sol = search_patch(usable, must1, must0, mask)
            if sol is None:
                # the enable itself first, so that the cube carries only the new condition
                own = [(n, v) for n, v in usable if n == x]
                sol = search_cube(own + [(n, v) for n, v in usable if n != x], must1, must0, mask,
                                  first_only=bool(own))
                if sol is None and own:
                    sol = search_cube(usable, must1, must0, mask)
            if sol is None:
                if args.verbose:
                    print(f"  {x}: {len(move)} loads moved, {len(stay)} kept; no patch found")
                continue
            solutions.append({"group": [k[1] for k in group], "net": x, "moved": [list(m) for m in move],
                              "kept": [list(lp) for lp in stay], "gates": [list(g) for g in sol]})
            print(f"  solution at {x}: {sol}, {len(move)} loads moved, {len(stay)} kept")
        print(f"group {gi}: {tried} rectification points tried, {len(solutions)} solutions")
        for sol in sorted(solutions, key=lambda f: (patch_cost(f["gates"]), len(f["moved"]), f["net"])):
            if holds(base, patched, keys, W, [sol], gset, 2):
                found = sol
                break
            print(f"  solution at {sol['net']} fails on fresh vectors")
        if not found:
            print(f"FAIL: group {gi} ({group[0][1]} ...): no rectification point with a patch of at most two spare gates")
            return 1
        print(f"group {gi}: net {found['net']} split, {len(found['moved'])} of {len(found['moved']) + len(found['kept'])} loads moved; gates {found['gates']}")
        patches.append(found)

    if args.mutate == "wrong":
        # the check's own test: a patch with the wrong gate must fail below
        g = patches[0]["gates"][-1]
        if g[0] == "andnot":
            g[1] = g[1][:-1]  # a literal short
        else:
            g[0] = {"and2": "nor2", "nand2": "and2", "nor2": "and2", "a21oi": "nand2", "inv": "wire"}.get(g[0], "inv")
    if args.mutate == "nopatch":
        patches = []

    # apply the patches to a copy of the base and compare every endpoint
    failures = 0
    for rnd in range(args.rounds):
        vals = random_values(keys, W, 100 + rnd)
        forced_fn = []
        moved = {}
        for pi, p in enumerate(patches):
            for inst, pin, inverted in p["moved"]:
                moved[(inst, pin)] = f"__eco_{pi}" + ("_n" if inverted else "")
        s2, g2 = simulate_patched(base, vals, W, patches, moved)
        e2 = base.endpoint_values(s2, g2, W, moved=moved)
        sp2, gp2 = patched.simulate(vals, W)
        ep2 = patched.endpoint_values(sp2, gp2, W)
        diff = [k for k in ep2 if k in e2 and e2[k] != ep2[k] and not skipped(k)]
        print(f"check round {rnd}: {len(ep2)} endpoints, {len(diff)} differ")
        for k in diff[:10]:
            print(f"  differs: {k}")
        failures += len(diff)
    if failures:
        print("FAIL: the patched base differs from the patched netlist")
        return 1
    json.dump({"base": args.base, "patched": args.patched,
               "changed": [k[1] for k in changed], "patches": patches}, open(args.out, "w"), indent=1)
    print(f"ECO COMPARE PASSED: {len(changed)} changed registers in {len(patches)} groups, "
          f"{sum(patch_cost(p['gates']) for p in patches)} two-input gates")
    return 0


def split_loads(model, x, gset, ep_of_inst, port_of_net, inverted=False, depth=0):
    """Loads of net x that lead only to registers of the group move to the new
    net (or to its complement behind an inverter of x); an inverter or buffer
    that also feeds other logic is looked through, so that its own loads of
    the group can move too. Returns (moved [(inst, pin, inverted)], kept)."""
    move, stay = [], []
    for inst, pin in model.loads.get(x, []):
        reach = load_reach(model, inst, pin, ep_of_inst)
        if inst in model.gates:
            out_net = model.net.insts[inst][1][model.gates[inst][1]][0]
            for n in fanout_nets(model, out_net):
                reach |= set(port_of_net.get(n, []))
        if reach and reach <= gset:
            move.append((inst, pin, inverted))
            continue
        cell = model.gates.get(inst, (None,))[0]
        if cell and depth < 3 and reach & gset and re.match(r"sg13g2_(inv|buf)_", cell):
            out_net = model.net.insts[inst][1][model.gates[inst][1]][0]
            sub_move, sub_stay = split_loads(model, out_net, gset, ep_of_inst, port_of_net,
                                             inverted ^ cell.startswith("sg13g2_inv"), depth + 1)
            move.extend(sub_move)
        stay.append((inst, pin))
    return move, stay


def holds(base, patched, keys, W, patches, group, rounds):
    """The group's endpoints match the patched netlist on fresh vectors."""
    for rnd in range(rounds):
        vals = random_values(keys, W, 50 + rnd)
        moved = {}
        for pi, p in enumerate(patches):
            for inst, pin, inverted in p["moved"]:
                moved[(inst, pin)] = f"__eco_{pi}" + ("_n" if inverted else "")
        s2, g2 = simulate_patched(base, vals, W, patches, moved)
        e2 = base.endpoint_values(s2, g2, W, moved=moved, keys=group)
        sp2, gp2 = patched.simulate(vals, W)
        ep2 = patched.endpoint_values(sp2, gp2, W, keys=group)
        if any(e2[k] != ep2[k] for k in group):
            return False
    return True


def data_nets(model, key):
    """Nets of an endpoint's next-state function (not its clock or reset)."""
    expr, ins = model.endpoints[key]
    if expr is None:
        return list(ins.values())
    return [n for p, n in ins.items() if p in expr.co_names]


def patch_cost(gates):
    """Two-input gates that a patch needs: a cube of k literals and its
    combination with the enable take k."""
    cost = 0
    for g in gates:
        if g[0] == "andnot":
            cost += len(g[1]) - 1
        elif g[0] != "wire":
            cost += 1
    return cost


def changed_keys(changed):
    return set(changed)


def resimulate(model, sig0, width, forced, moved):
    """Values after forcing nets and moving loads, recomputing only the gates
    downstream of the moved loads."""
    mask = (1 << width) - 1
    sig = dict(sig0)
    sig.update(forced)
    dirty_gates = set()
    stack = [inst for inst, pin in moved if inst in model.gates]
    while stack:
        inst = stack.pop()
        if inst in dirty_gates:
            continue
        dirty_gates.add(inst)
        out = model.net.insts[inst][1][model.gates[inst][1]][0]
        for n in fanout_nets(model, out):
            for i2, p2 in model.loads.get(n, []):
                if i2 in model.gates and i2 not in dirty_gates:
                    stack.append(i2)

    def get(n):
        if n in sig:
            return sig[n]
        d = model.driver.get(n)
        if d and d[0] == "=":
            return get(d[1])
        return 0
    for inst in model.order:
        if inst not in dirty_gates:
            continue
        cell, o, expr, ins = model.gates[inst]
        env = {p: get(moved[(inst, p)]) if (inst, p) in moved else get(n) for p, n in ins.items()}
        sig[model.net.insts[inst][1][o][0]] = eval(expr, {"__builtins__": {}}, env) & mask
    return sig, get


def gate_overlap(model, a, b):
    inter = a & b
    return any(model.driver.get(n) and model.driver[n][0] in model.gates for n in inter)


def fanout_nets(model, net):
    seen, stack = set(), [net]
    while stack:
        n = stack.pop()
        if n in seen:
            continue
        seen.add(n)
        for inst, pin in model.loads.get(n, []):
            if inst in model.gates:
                stack.append(model.net.insts[inst][1][model.gates[inst][1]][0])
    return seen


def simulate_patched(base, vals, W, patches, moved):
    """Simulate the base with each patch's new net computed from its gates."""
    mask = (1 << W) - 1
    sig, get = base.simulate(vals, W)
    forced = {}
    for pi, p in enumerate(patches):
        local = {}
        for g in p["gates"]:
            kind, ins = g[0], g[1]
            out = g[2] if len(g) > 2 else f"__eco_{pi}"
            v = [local[n] if n in local else sig[n.lstrip("!")] for n in ins]
            if kind == "wire":
                local[out] = v[0]
            elif kind == "andnot":
                cube = mask
                for n in ins[1:]:
                    cube &= (~sig[n[1:]] & mask) if n.startswith("!") else sig[n]
                local[out] = sig[ins[0]] & ~cube & mask
            else:
                local[out] = KINDS[kind][1](*v, mask)
        forced[f"__eco_{pi}"] = local[f"__eco_{pi}"]
        forced[f"__eco_{pi}_n"] = ~local[f"__eco_{pi}"] & mask
    return base.simulate(vals, W, forced=forced, moved=moved)


if __name__ == "__main__":
    sys.exit(main())
