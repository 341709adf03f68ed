#!/usr/bin/env python3
"""Copies the top's DEF with the busiest M9 strap of the worst pad narrowed to a quarter of its width."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("report", help="the current-density report of the unchanged DEF")
parser.add_argument("def_out")
parser.add_argument("expect_out", help="gets the worst-pad text that the check must print on the copy")
args = parser.parse_args()

worst = None
with open(args.report) as report:
    for line in report:
        match = re.match(r"worst pad: (VDD|VSS) at .* busiest M9 strap at x (\d+\.\d+)$", line.strip())
        if match:
            worst = match.groups()
if worst is None:
    sys.exit(f"{args.report}: no 'worst pad' line")
net, strap_x = worst

narrowed = 0
units = None
net_now = None
section = None
wire = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M9 )(\d+)( \+ SHAPE STRIPE \( )(-?\d+)( -?\d+ \) \( )(-?\d+|\*)( -?\d+ \).*)$")
with open(args.def_in) as source, open(args.def_out, "w") as copy:
    for line in source:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["SPECIALNETS"]:
            section = "SPECIALNETS"
        elif words[:2] == ["END", "SPECIALNETS"]:
            section = None
        elif section and words[:1] == ["-"]:
            net_now = words[1]
        elif section and net_now == net and units:
            match = wire.match(line.rstrip("\n"))
            if match and int(match.group(4)) == round(float(strap_x) * units) \
                    and match.group(6) in ("*", match.group(4)):
                width = int(match.group(2))
                if width % 4:
                    sys.exit(f"{net} M9 strap at x {strap_x}: width {width} is not a multiple of 4")
                line = f"{match.group(1)}{width // 4}{''.join(match.group(3, 4, 5, 6, 7))}\n"
                narrowed += 1
        copy.write(line)

if not narrowed:
    sys.exit(f"{args.def_in}: no M9 wire of {net} at x {strap_x}")
with open(args.expect_out, "w") as expect:
    expect.write(f"worst end on M9 x {strap_x} ({width / 4 / units:.3f} um wide)\n")
print(f"narrowed {narrowed} M9 wire of {net} at x {strap_x} to {width / 4 / units:.3f} um")
