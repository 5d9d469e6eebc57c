#!/usr/bin/env python3
"""Write the bump sources of sign-off's IR check from the floorplan.

Rewrites sources.VDD and sources.VSS in signoff/kithara_hse.toml; with
--check, only reports whether they match the floorplan (flow/floorplan.mk,
or the file given with --floorplan).
"""
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOORPLAN = ROOT / "flow/floorplan.mk"
CONFIG = ROOT / "signoff/kithara_hse.toml"

# BUMPS
# 16 um pads at a 40 um pitch for each rail, VDD from (19.2, 20) and VSS
# from (39.2, 40); each pad feeds the three M9 straps of its rail beneath
# it, which repeat every 8 um and are centred at 11.2 + 8k (VDD) and
# 7.2 + 8k (VSS) um, so every source lies on a strap's centre line.
PITCH = 40.0
FIRST = {"VDD": (19.2, 20.0), "VSS": (39.2, 40.0)}
PAD_HALF = 8.0
STRAP_PITCH = 8.0


def core_box(floorplan):
    text = floorplan.read_text()
    match = re.search(r"^export CORE_AREA = (.+)$", text, re.M)
    if not match:
        sys.exit("CORE_AREA not found in flow/floorplan.mk")
    return [float(value) for value in match.group(1).split()]


def sources(rail, box):
    x_low, y_low, x_high, y_high = box
    points = []
    x = FIRST[rail][0]
    while x + PAD_HALF <= x_high:
        y = FIRST[rail][1]
        while y + PAD_HALF <= y_high:
            if x - PAD_HALF >= x_low and y - PAD_HALF >= y_low:
                points += [(x + offset, y) for offset in (-STRAP_PITCH, 0.0, STRAP_PITCH)]
            y += PITCH
        x += PITCH
    return points


def block(rail, points):
    cells = [f'["M9", {x:.1f}, {y:.1f}]' for x, y in points]
    lines = [", ".join(cells[index:index + 4]) + "," for index in range(0, len(cells), 4)]
    return f"sources.{rail} = [\n" + "".join(f"  {line}\n" for line in lines) + "]\n"


def main():
    arguments = sys.argv[1:]
    floorplan = FLOORPLAN
    if "--floorplan" in arguments:
        floorplan = Path(arguments[arguments.index("--floorplan") + 1])
    box = core_box(floorplan)
    text = CONFIG.read_text()
    new = text
    for rail in ("VDD", "VSS"):
        pattern = re.compile(rf"^sources\.{rail} = \[\n(?:  .*\n)*\]\n", re.M)
        if not pattern.search(new):
            sys.exit(f"sources.{rail} not found in {CONFIG.name}")
        new = pattern.sub(block(rail, sources(rail, box)), new)
    if "--check" in arguments:
        if new != text:
            print("power sources differ from the floorplan: run flow/power_sources.py")
            return 1
        print("power sources match the floorplan")
        return 0
    CONFIG.write_text(new)
    return 0


if __name__ == "__main__":
    sys.exit(main())
