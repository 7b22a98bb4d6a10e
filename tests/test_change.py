"""The change stage's scripts on small made-up cases: scripts/eco_wires.py on
DEF text, scripts/eco_map.py on a situation with the slow corner's Liberty."""

import json
import os
import pathlib
import subprocess
import sys
import tempfile
import textwrap
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
WIRES = ROOT / "scripts" / "eco_wires.py"
MAP = ROOT / "scripts" / "eco_map.py"
SLOW_LIB = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / \
    "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

LEF = """\
VIA V1 DEFAULT
  LAYER Metal1 ;
    RECT -100 -100 100 100 ;
  LAYER Via1 ;
    RECT -50 -50 50 50 ;
  LAYER Metal2 ;
    RECT -100 -100 100 100 ;
END V1
VIA V2 DEFAULT
  LAYER Metal2 ;
    RECT -100 -100 100 100 ;
  LAYER Via2 ;
    RECT -50 -50 50 50 ;
  LAYER Metal3 ;
    RECT -100 -100 100 100 ;
END V2
VIA V3 DEFAULT
  LAYER Metal3 ;
    RECT -100 -100 100 100 ;
  LAYER Via3 ;
    RECT -50 -50 50 50 ;
  LAYER Metal4 ;
    RECT -100 -100 100 100 ;
END V3
"""

HELD = ["Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def design(nets):
    body = "\n".join(textwrap.dedent(net).strip() for net in nets)
    return f"VERSION 5.8 ;\nDESIGN demo ;\nUNITS DISTANCE MICRONS 1000 ;\nNETS {len(nets)} ;\n{body}\nEND NETS\nEND DESIGN\n"


def table(header, rows):
    return "\n".join(["\t".join(header)] + ["\t".join(map(str, row)) for row in rows]) + "\n"


def connections(rows):
    return table(["net", "change", "instance", "pin", "new_net"], rows)


def pin_shapes(rows):
    return table(["net", "pin_kind", "instance", "pin", "layer", "x_min", "y_min", "x_max", "y_max"], rows)


def box(net, kind, inst, pin, layer, x, y):
    return [net, kind, inst, pin, layer, x - 100, y - 100, x + 100, y + 100]


class Work:
    def __init__(self):
        self.scratch = tempfile.TemporaryDirectory()
        self.dir = pathlib.Path(self.scratch.name)

    def write(self, name, text):
        (self.dir / name).write_text(text)
        return str(self.dir / name)

    def run(self, script, *args):
        return subprocess.run([sys.executable, str(script), *args], capture_output=True, text=True)


class PruneTest(unittest.TestCase):
    def prune(self, nets, lost, shapes):
        work = Work()
        self.addCleanup(work.scratch.cleanup)
        result = work.run(WIRES, "prune", "--def-in", work.write("edit.def", design(nets)),
                          "--def-out", str(work.dir / "scratch.def"), "--lef", work.write("tech.lef", LEF),
                          "--connections", work.write("connections.tsv", connections(lost)),
                          "--pin-shapes", work.write("pin_shapes.tsv", pin_shapes(shapes)),
                          "--held", *HELD, "--out-dir", str(work.dir))
        return work, result

    def test_branch_to_lost_pin_goes(self):
        work, result = self.prune(
            ["""- n1 ( u1 Y ) ( u2 A ) ( u3 A )
                + ROUTED Metal2 ( 0 0 ) ( 10000 0 )
                NEW Metal2 ( 5000 0 ) ( 5000 4000 ) ;"""],
            [["n1", "lost", "u3", "A", 0]],
            [box("n1", "lost", "u3", "A", "Metal2", 5000, 4000),
             box("n1", "kept", "u1", "Y", "Metal2", 0, 0), box("n1", "kept", "u2", "A", "Metal2", 10000, 0)])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("n1: 1 of 2 elements pruned", result.stdout)
        kept = (work.dir / "pruned_n1.txt").read_text().split("\n")
        self.assertEqual(sorted(line for line in kept if line),
                         ["SEG Metal2 0 0 5000 0 - -", "SEG Metal2 5000 0 10000 0 - -"])
        self.assertNotIn("4000", (work.dir / "scratch.def").read_text())

    def test_held_via_keeps_the_piece_below(self):
        work, result = self.prune(
            ["""- n3 ( u1 Y ) ( u3 A )
                + ROUTED Metal2 ( 0 0 ) ( 0 2000 ) V2
                NEW Metal3 ( 0 2000 ) ( 4000 2000 ) V3
                NEW Metal4 ( 4000 2000 ) ( 4000 9000 ) ;"""],
            [["n3", "lost", "u3", "A", 0]],
            [box("n3", "lost", "u3", "A", "Metal2", 0, 0), box("n3", "kept", "u1", "Y", "Metal4", 4000, 9000)])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("n3: 2 of 5 elements pruned, 1 stops at held layers", result.stdout)
        kept = (work.dir / "pruned_n3.txt").read_text()
        self.assertIn("SEG Metal3 0 2000 4000 2000", kept)
        self.assertIn("VIA Metal3 4000 2000 V3", kept)
        self.assertNotIn("Metal2", kept)

    def test_lost_pin_without_wire_fails(self):
        _, result = self.prune(
            ["""- n1 ( u1 Y ) ( u2 A ) ( u3 A )
                + ROUTED Metal2 ( 0 0 ) ( 10000 0 ) ;"""],
            [["n1", "lost", "u3", "A", 0]],
            [box("n1", "lost", "u3", "A", "Metal2", 5000, 4000)])
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL net n1 lost u3/A but no wire of it touched them", result.stdout)

    def test_lost_pin_on_held_wire_fails(self):
        _, result = self.prune(
            ["""- n2 ( u4 Y ) ( u5 A )
                + ROUTED Metal3 ( 0 8000 ) ( 6000 8000 ) V3
                NEW Metal4 ( 6000 8000 ) ( 6000 12000 ) ;"""],
            [["n2", "lost", "u5", "A", 0]],
            [box("n2", "lost", "u5", "A", "Metal4", 6000, 12000)])
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL net n2 lost u5/A", result.stdout)

    def test_net_missing_from_def_fails(self):
        _, result = self.prune(
            ["""- n1 ( u1 Y ) ( u2 A )
                + ROUTED Metal2 ( 0 0 ) ( 10000 0 ) ;"""],
            [["n9", "lost", "u3", "A", 0]], [])
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL net n9 is not in", result.stdout)

    def test_unread_wiring_fails(self):
        _, result = self.prune(
            ["""- n1 ( u1 Y ) ( u3 A )
                + ROUTED Metal2 ( 0 0 ) ( 0 4000 ) VX ;"""],
            [["n1", "lost", "u3", "A", 0]],
            [box("n1", "lost", "u3", "A", "Metal2", 0, 4000)])
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL unread wiring token VX", result.stdout)


class SpliceTest(unittest.TestCase):
    SCRATCH = ["""- n5 ( u1 Y ) ( u2 A )
                  + ROUTED Metal2 ( 0 0 ) ( 10000 0 ) ;""",
               """- eco_test_g0_0 ( s1 Y ) ( u6 A ) ;"""]

    def splice(self, routed):
        work = Work()
        self.addCleanup(work.scratch.cleanup)
        result = work.run(WIRES, "splice", "--routed-def", work.write("routed.def", design(routed)),
                          "--scratch-def", work.write("scratch.def", design(self.SCRATCH)),
                          "--lef", work.write("tech.lef", LEF),
                          "--connections", work.write("connections.tsv", connections(
                              [["n5", "gained", "s1", "A", 0], ["eco_test_g0_0", "gained", "s1", "Y", 1],
                               ["eco_test_g0_0", "gained", "u6", "A", 1]])),
                          "--pruned-dir", str(work.dir), "--held", *HELD, "--out", str(work.dir / "wires.txt"))
        return work, result

    def test_branch_joins_the_kept_wire(self):
        work, result = self.splice(
            ["""- n5 ( u1 Y ) ( u2 A )
                + ROUTED Metal2 ( 0 0 ) ( 10000 0 ) ;""",
             """- eco_branch__n5 ( s1 A ) ( PIN eco_branch__pin_n5 )
                + ROUTED Metal2 ( 5000 0 ) ( 5000 3000 ) ;""",
             """- eco_test_g0_0 ( s1 Y ) ( u6 A )
                + ROUTED Metal2 ( 5000 3000 ) ( 8000 3000 ) V2
                NEW Metal3 ( 8000 3000 ) ( 8000 6000 ) ;"""])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        wires = (work.dir / "wires.txt").read_text().splitlines()
        self.assertEqual(wires[:3], ["NET n5", "old SEG Metal2 0 0 10000 0 - -", "new SEG Metal2 5000 0 5000 3000 - -"])
        self.assertIn("NET eco_test_g0_0", wires)
        self.assertIn("new VIA Metal2 8000 3000 V2", wires)

    def test_wiring_on_a_held_layer_fails(self):
        _, result = self.splice(
            ["""- eco_branch__n5 ( s1 A ) ( PIN eco_branch__pin_n5 )
                + ROUTED Metal2 ( 5000 0 ) ( 5000 3000 ) ;""",
             """- eco_test_g0_0 ( s1 Y ) ( u6 A )
                + ROUTED Metal3 ( 5000 3000 ) ( 8000 3000 ) V3
                NEW Metal4 ( 8000 3000 ) ( 8000 6000 ) ;"""])
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL the change's wiring reaches held layers Metal4", result.stdout)

    def test_unrouted_branch_fails(self):
        _, result = self.splice(
            ["""- eco_test_g0_0 ( s1 Y ) ( u6 A )
                + ROUTED Metal2 ( 5000 3000 ) ( 8000 3000 ) ;"""])
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL no routed net eco_branch__n5", result.stdout)


def spare(name, master, group, x, y, blocked=()):
    return {"name": name, "master": master, "group": group, "pos": [x, y], "ties": {}, "blocked": list(blocked)}


GATES_PATCH = {"kind": "gates", "name": "patch 0 (r[0] and 3 more)",
               "gates": [{"use": "nand", "inputs": ["a", "b"], "name": "t0"},
                         {"use": "and", "inputs": ["en", "t0"], "name": ""}],
               "moved": [{"inst": "u_load", "pin": "A", "inverted": False}]}

POSITIONS = {"a": [100.0, 100.0], "b": [120.0, 90.0], "en": [90.0, 130.0], "u_load/A": [110.0, 120.0]}


@unittest.skipUnless(SLOW_LIB.exists(), f"no {SLOW_LIB}")
class MapTest(unittest.TestCase):
    def map(self, spares, slack=1.5, patch=GATES_PATCH, positions=POSITIONS):
        work = Work()
        self.addCleanup(work.scratch.cleanup)
        situation = {"budget": {"slack_ns": slack}, "patches": [patch], "positions": positions,
                     "net_pins": {name: [point] for name, point in positions.items() if "/" not in name},
                     "spares": spares}
        result = work.run(MAP, "--situation", work.write("situation.json", json.dumps(situation)),
                          "--liberty", str(SLOW_LIB), "--margin", "0.5", "--net-prefix", "eco_test",
                          "--out", str(work.dir / "plan.json"))
        plan = json.loads((work.dir / "plan.json").read_text()) if result.returncode == 0 else None
        return plan, result

    def test_short_patch_in_the_nearest_group(self):
        plan, result = self.map([spare("spare_g1_a_0", "sg13g2_nand2_2", 1, 150, 150),
                                 spare("spare_g1_a_1", "sg13g2_and2_2", 1, 152, 150),
                                 spare("spare_g2_b_0", "sg13g2_nand2_2", 2, 300, 300),
                                 spare("spare_g2_b_1", "sg13g2_and2_2", 2, 302, 300)])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual([(gate["spare"], gate["function"]) for gate in plan["gates"]],
                         [("spare_g1_a_0", "NAND2"), ("spare_g1_a_1", "AND2")])
        self.assertEqual(plan["gates"][1]["inputs"], {"A": "en", "B": plan["gates"][0]["output"]})
        self.assertTrue(all(gate["output"].startswith("eco_test_g0_") for gate in plan["gates"]))
        self.assertEqual(plan["moves"], [{"inst": "u_load", "pin": "A", "net": plan["gates"][1]["output"]}])

    def test_blocked_pin_moves_the_patch_to_another_group(self):
        plan, result = self.map([spare("spare_g1_a_0", "sg13g2_nand2_2", 1, 150, 150, blocked=["A"]),
                                 spare("spare_g1_a_1", "sg13g2_and2_2", 1, 152, 150),
                                 spare("spare_g2_b_0", "sg13g2_nand2_2", 2, 300, 300),
                                 spare("spare_g2_b_1", "sg13g2_and2_2", 2, 302, 300)])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual({gate["group"] for gate in plan["gates"]}, {2})

    def test_spares_out_of_reach_fail(self):
        _, result = self.map([spare("spare_g1_a_0", "sg13g2_nand2_2", 1, 3000, 3000),
                              spare("spare_g1_a_1", "sg13g2_and2_2", 1, 3002, 3000)])
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL patch 0 (r[0] and 3 more) needs", result.stdout)

    def test_slack_under_the_margin_fails(self):
        _, result = self.map([spare("spare_g1_a_0", "sg13g2_nand2_2", 1, 150, 150),
                              spare("spare_g1_a_1", "sg13g2_and2_2", 1, 152, 150)], slack=0.4)
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL no budget", result.stdout)

    def test_cube_as_a_tree(self):
        literals = [f"l{index}" for index in range(5)]
        positions = dict(POSITIONS, **{name: [100.0 + 10 * index, 80.0] for index, name in enumerate(literals)})
        patch = {"kind": "cube", "name": "patch 0 (r[0] and 15 more)", "enable": "en", "literals": literals,
                 "moved": [{"inst": "u_load", "pin": "A", "inverted": False}]}
        spares = [spare(f"spare_g1_a_{index}", master, 1, 150 + 2 * index, 150) for index, master in enumerate(
            ["sg13g2_nand2_2"] * 3 + ["sg13g2_nor2_2"] * 2 + ["sg13g2_and2_2"] * 2 + ["sg13g2_inv_2"])]
        plan, result = self.map(spares, patch=patch, positions=positions)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        enable_gate = [gate for gate in plan["gates"] if "en" in gate["inputs"].values()]
        self.assertEqual(len(enable_gate), 1)
        self.assertEqual(enable_gate[0]["function"], "AND2")
        self.assertEqual(plan["moves"], [{"inst": "u_load", "pin": "A", "net": enable_gate[0]["output"]}])
        read = {net for gate in plan["gates"] for net in gate["inputs"].values()}
        self.assertTrue(set(literals) <= read)


if __name__ == "__main__":
    unittest.main()
