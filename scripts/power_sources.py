#!/usr/bin/env python3
# Power feed points for sign-off

import argparse
import re
import sys


def strap_pins(def_path):
    """Give {net: [(x0, y0, x1, y1), ...]} of the TopMetal1 supply pins, in microns."""
    units = 1000.0
    pins = {}
    net = None
    rects = []
    in_pins = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif not in_pins:
                continue
            found = re.match(r"\s*- \S+ \+ NET (\S+)", line)
            if found:
                net = found.group(1)
                rects = []
            found = re.search(r"\+ LAYER TopMetal1 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                rects.append([int(value) for value in found.groups()])
            found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", line)
            if found and net in ("VDD", "VSS"):
                x, y = (int(value) for value in found.groups())
                for x0, y0, x1, y1 in rects:
                    pins.setdefault(net, []).append(((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
                rects = []
    return pins


def main():
    parser = argparse.ArgumentParser(description="Write signoff's power sources where the chip's TopMetal2 crosses the block's pins")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--pitch", type=float, default=151.2, help="pitch of the chip's TopMetal2 straps of one net, um")
    parser.add_argument("--offset", type=float, default=37.8, help="height of the chip's first VDD strap over the block, um")
    arguments = parser.parse_args()

    pins = strap_pins(arguments.def_file)
    sources = {}
    for net, shift in (("VDD", 0.0), ("VSS", arguments.pitch / 2)):
        points = []
        for x0, y0, x1, y1 in pins.get(net, []):
            if y1 - y0 < 10 * (x1 - x0):
                continue
            x = round((x0 + x1) / 2, 3)
            y = arguments.offset + shift
            while y <= y1:
                if y >= y0:
                    points.append((x, round(y, 3)))
                y += arguments.pitch
        if not points:
            sys.exit(f"power_sources: no TopMetal1 pin of {net} in {arguments.def_file}")
        sources[net] = sorted(set(points))
        print(f"power_sources: {net} fed at {len(sources[net])} points")

    with open(arguments.output, "w") as out:
        out.write("# Power feed points, written by scripts/power_sources.py: where the chip's TopMetal2 straps\n")
        out.write(f"# (pitch {arguments.pitch} um, VDD from {arguments.offset} um, VSS half a pitch above) cross the TopMetal1 pins\n")
        out.write("\n[power]\n")
        for net, points in sources.items():
            items = ", ".join(f'["TopMetal1", {x}, {y}]' for x, y in points)
            out.write(f"sources.{net} = [{items}]\n")


if __name__ == "__main__":
    main()
