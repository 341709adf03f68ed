#!/usr/bin/env python3
"""Copies a DEF with one pin moved to the opposite edge of the die."""

import argparse
import re
import sys

# mirror of a pin's orientation across a vertical or a horizontal line
MIRROR_X = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
MIRROR_Y = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}

parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("pin")
parser.add_argument("def_out")
args = parser.parse_args()

with open(args.def_in) as def_file:
    text = def_file.read()

die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
pin = re.search(rf"^\s*- {re.escape(args.pin)} \+ NET .*?;", text, re.M | re.S)
if not die or not pin:
    sys.exit(f"{args.def_in}: no die area or no pin {args.pin}")
x0, y0, x1, y1 = map(int, die.groups())

place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", pin.group(0))
if not place:
    sys.exit(f"{args.pin} is not placed")
status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
if orient not in MIRROR_X:
    sys.exit(f"{args.pin}: orientation {orient} is not handled")

# The nearest edge decides the axis.
if min(x - x0, x1 - x) <= min(y - y0, y1 - y):
    moved = f"+ {status} ( {x0 + x1 - x} {y} ) {MIRROR_X[orient]}"
else:
    moved = f"+ {status} ( {x} {y0 + y1 - y} ) {MIRROR_Y[orient]}"
statement = pin.group(0).replace(place.group(0), moved)

with open(args.def_out, "w") as def_file:
    def_file.write(text[:pin.start()] + statement + text[pin.end():])
print(f"{args.pin}: {place.group(0)} -> {moved}")
