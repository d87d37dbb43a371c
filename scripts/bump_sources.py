#!/usr/bin/env python3
import argparse
import re
import sys

# Bump map of the package: VSS bumps at origin + pitch * (i, j), VDD bumps shifted by the stagger in x and y.
RAILS = {"VSS": 0.0, "VDD": 1.0}
VOLTS = {"VSS": 0.0, "VDD": 0.7}


def fail(message):
    print(f"bump_sources: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path, layer):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, rectangular DIEAREA or SPECIALNETS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    # NET WIRES
    straps = {rail: [] for rail in RAILS}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in straps:
            continue
        for wire in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
            head = re.match(r"\s*(\S+)\s+(\d+)\b", wire)
            if not head or head.group(1) != layer:
                continue
            half = int(head.group(2)) / scale / 2
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\d+)?\s*\)", wire)
            if len(points) == 1 and re.search(r"\)\s*[A-Za-z_]\S*\s*$", wire):
                continue
            if len(points) < 2:
                fail(f"unparsed {layer} wire of {name.group(1)}: {' '.join(wire.split())}")
            previous = None
            for x_text, y_text in points:
                x = previous[0] if x_text == "*" else int(x_text) / scale
                y = previous[1] if y_text == "*" else int(y_text) / scale
                if previous is not None:
                    if previous[0] != x and previous[1] != y:
                        fail(f"diagonal {layer} wire of {name.group(1)}")
                    vertical = previous[0] == x
                    straps[name.group(1)].append((min(previous[0], x) - (half if vertical else 0),
                                                  min(previous[1], y) - (0 if vertical else half),
                                                  max(previous[0], x) + (half if vertical else 0),
                                                  max(previous[1], y) + (0 if vertical else half)))
                previous = (x, y)
        for rect in re.finditer(r"\+\s+RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement):
            if rect.group(1) == layer:
                corners = [int(value) / scale for value in rect.groups()[1:]]
                straps[name.group(1)].append(tuple(corners))
    return die, straps


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0]) and
            min(first[3], second[3]) > max(first[1], second[1]))


def pads(die, rail, pitch, origin, stagger):
    x_min, y_min, x_max, y_max = die
    x = origin + RAILS[rail] * stagger
    while x <= x_max:
        if x >= x_min:
            y = origin + RAILS[rail] * stagger
            while y <= y_max:
                if y >= y_min:
                    yield round(x, 4), round(y, 4)
                y += pitch
        x += pitch


def feed_points(pad, strap, size, step, single):
    half = size / 2
    vertical = strap[3] - strap[1] >= strap[2] - strap[0]
    if vertical:
        along = (strap[0] + strap[2]) / 2
        low, high, centre = max(pad[1] - half, strap[1]), min(pad[1] + half, strap[3]), pad[1]
    else:
        along = (strap[1] + strap[3]) / 2
        low, high, centre = max(pad[0] - half, strap[0]), min(pad[0] + half, strap[2]), pad[0]
    if single:
        positions = [min(max(centre, low), high)]
    else:
        count = int((high - low) / step + 1e-6)
        positions = [low + index * step for index in range(count + 1)]
        if high - positions[-1] > 1e-6:
            positions.append(high)
    if vertical:
        return [(round(along, 4), round(position, 4)) for position in positions]
    return [(round(position, 4), round(along, 4)) for position in positions]


def main():
    parser = argparse.ArgumentParser(description="Supply feed points under the bump pads.")
    parser.add_argument("def_file", help="DEF of the top with its supply straps")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um, instead of the DEF's DIEAREA")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail in um")
    parser.add_argument("--origin", type=float, default=12.5, help="first VSS bump in x and y in um")
    parser.add_argument("--stagger", type=float, default=25.0, help="VDD bumps from VSS bumps in x and y in um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size in um")
    parser.add_argument("--step", type=float, default=2.0, help="feed point spacing along a strap in um")
    parser.add_argument("--single", action="store_true", help="one feed point per bump, nearest the pad centre")
    parser.add_argument("--format", choices=["toml", "vsrc"], default="toml")
    parser.add_argument("--net", choices=sorted(RAILS), help="one rail only")
    args = parser.parse_args()

    die, straps = read_def(args.def_file, args.layer)
    if args.die:
        die = [0.0, 0.0, args.die[0], args.die[1]]

    # FEED POINTS
    points = {}
    for rail in sorted(RAILS, key=lambda name: RAILS[name], reverse=True):
        if args.net and rail != args.net:
            continue
        if not straps[rail]:
            fail(f"no {args.layer} strap of {rail} in {args.def_file}")
        points[rail] = []
        for centre in pads(die, rail, args.pitch, args.origin, args.stagger):
            half = args.pad / 2
            pad = (centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half)
            under = [strap for strap in straps[rail] if overlap(pad, strap)]
            if not under:
                fail(f"{rail} pad at ({centre[0]}, {centre[1]}) has no {args.layer} strap of {rail} under it")
            pad_points = []
            for strap in under:
                pad_points += feed_points(centre, strap, args.pad, args.step, args.single)
            points[rail].append((centre, sorted(set(pad_points))))
        if not points[rail]:
            fail(f"no {rail} pad lies over the die")

    # OUTPUT
    if args.format == "vsrc":
        for rail, rail_pads in points.items():
            for _, pad_points in rail_pads:
                for x, y in pad_points:
                    print(f"{x:g},{y:g},0,{VOLTS[rail]:g}")
        return

    kind = "single point per bump" if args.single else f"points {args.step:g} um apart"
    print(f"# {args.pad:g} um pads, {args.pitch:g} um pitch, {kind}, die {die[2]:g} x {die[3]:g} um")
    print("[power]")
    for rail, rail_pads in points.items():
        total = sum(len(pad_points) for _, pad_points in rail_pads)
        print(f"# {rail}: {len(rail_pads)} pads, {total} points")
        print(f"sources.{rail} = [")
        for centre, pad_points in rail_pads:
            row = ", ".join(f'["{args.layer}", {x:g}, {y:g}]' for x, y in pad_points)
            print(f"  {row},")
        print("]")


if __name__ == "__main__":
    main()
