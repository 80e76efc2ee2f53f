#!/usr/bin/env python3
"""Tests of flow/finish/hold_nets.py on small DEF files.

hold: a held net's special wiring must cover exactly the metal of its regular
wiring (a regular segment extends half its width past each end point, a
special one ends flush), its vias and patches must stay, a changed net must
stay in NETS with its wires, and wiring that the script cannot hold must stop
it. take: the routed entries of the changed nets must replace theirs, and a
changed net without routing must stop it.
"""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "finish" / "hold_nets.py"

LEF = """VERSION 5.8 ;
LAYER met1
  TYPE ROUTING ;
  WIDTH 0.14 ;
END met1
LAYER via
  TYPE CUT ;
END via
LAYER met2
  TYPE ROUTING ;
  WIDTH 0.14 ;
END met2
END LIBRARY
"""

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - u1 inv + PLACED ( 1000 1000 ) N ;
    - u2 inv + PLACED ( 9000 1000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 0 ) ( 100000 0 ) ;
END SPECIALNETS
"""

HELD = """    - b ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( 5000 * ) M1M2_PR
      NEW met2 ( 5000 2000 ) ( * 8000 )
      NEW met1 TAPER ( 6000 3000 ) ( 6000 3500 )
      NEW met1 ( 7000 4000 ) RECT ( -55 -75 0 0 ) ;
"""


def changed_net(routed):
    wires = "\n      + ROUTED met1 ( 2000 6000 ) ( 4000 * )" if routed else ""
    return f"    - a ( u1 A ) ( u2 Y ) + USE SIGNAL{wires} ;\n"


def design(nets):
    return HEAD + f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\nEND DESIGN\n"


def run(args, folder):
    return subprocess.run([sys.executable, str(SCRIPT), *args], cwd=folder, capture_output=True, text=True)


def boxes_of_special(text, net):
    """Boxes of the special paths of one net: flush ends."""
    entry = re.search(rf"^\s*- {net} .*?;\s*$", text.split("SPECIALNETS")[1], re.M | re.S)[0]
    boxes = set()
    for layer, width, x1, y1, x2, y2 in re.findall(r"(met\d) (\d+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        half, (x1, y1, x2, y2) = int(width) // 2, map(int, (x1, y1, x2, y2))
        if y1 == y2:
            boxes.add((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        else:
            boxes.add((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    vias = set(re.findall(r"(met\d) 0 \( (-?\d+) (-?\d+) \) (\S+)", entry))
    rects = set(re.findall(r"\+ RECT (met\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry))
    return entry, boxes, vias, rects


def main():
    results = []

    def expect(name, ok, detail=""):
        results.append(ok)
        print(f"{'ok  ' if ok else 'FAIL'} {name}{': ' + detail if detail and not ok else ''}")

    with tempfile.TemporaryDirectory() as work:
        folder = Path(work)
        (folder / "tech.lef").write_text(LEF)
        (folder / "changed.txt").write_text("a\n")
        (folder / "in.def").write_text(design([changed_net(True), HELD]))
        done = run(["hold", "--def", "in.def", "--changed", "changed.txt", "--lef", "tech.lef", "--out", "out.def"], folder)
        expect("hold runs on good wiring", done.returncode == 0, done.stderr.strip() or done.stdout.strip())
        text = (folder / "out.def").read_text() if done.returncode == 0 else ""
        if text:
            entry, boxes, vias, rects = boxes_of_special(text, "b")
            # regular wires of width 140: half a width past each end
            wanted = {("met1", 930, 1930, 5070, 2070), ("met2", 4930, 1930, 5070, 8070),
                      ("met1", 5930, 2930, 6070, 3570)}
            expect("held segments cover the regular wires' metal exactly", boxes == wanted, f"{sorted(boxes)}")
            expect("held via kept at its point", vias == {("met1", "5000", "2000", "M1M2_PR")}, f"{vias}")
            expect("held patch kept, grown by one grid step where both sides are odd",
                   rects == {("met1", "6945", "3925", "7000", "4005")}, f"{rects}")
            expect("held net leaves NETS", not re.search(r"^\s*- b ", text.split("\nNETS ")[1], re.M))
            nets = text.split("\nNETS ")[1]
            expect("changed net stays in NETS with its wires", "- a ( u1 A )" in nets and "( 2000 6000 )" in nets)
            expect("supply net kept", "- VDD ( * VPWR )" in text.split("SPECIALNETS")[1])

        for name, bad in [("a diagonal segment", HELD.replace("( * 8000 )", "( 6000 8000 )")),
                          ("a masked wire", HELD.replace("NEW met2 ( 5000", "NEW met2 MASK 1 ( 5000")),
                          ("a layer that is no routing layer", HELD.replace("NEW met2", "NEW met9"))]:
            (folder / "bad.def").write_text(design([changed_net(True), bad]))
            done = run(["hold", "--def", "bad.def", "--changed", "changed.txt", "--lef", "tech.lef", "--out", "x.def"], folder)
            expect(f"hold stops on {name}", done.returncode != 0, done.stdout)
        (folder / "missing.txt").write_text("a\nz\n")
        done = run(["hold", "--def", "in.def", "--changed", "missing.txt", "--lef", "tech.lef", "--out", "x.def"], folder)
        expect("hold stops on a changed net that the DEF does not hold", done.returncode != 0)

        # take: the routed scratch entry replaces the unrouted one
        (folder / "spares.def").write_text(design([changed_net(False), HELD]))
        (folder / "routed.def").write_text(design([changed_net(True)]))
        done = run(["take", "--def", "routed.def", "--into", "spares.def", "--changed", "changed.txt", "--out", "t.def"], folder)
        expect("take runs", done.returncode == 0, done.stderr.strip() or done.stdout.strip())
        if done.returncode == 0:
            spliced = (folder / "t.def").read_text()
            expect("take puts the routing in and keeps the other nets",
                   "( 2000 6000 ) ( 4000 * )" in spliced and "M1M2_PR" in spliced and "NETS 2 ;" in spliced)
        (folder / "unrouted.def").write_text(design([changed_net(False)]))
        done = run(["take", "--def", "unrouted.def", "--into", "spares.def", "--changed", "changed.txt", "--out", "t.def"], folder)
        expect("take stops on a changed net without routing", done.returncode != 0)

    print(f"hold_nets tests: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
