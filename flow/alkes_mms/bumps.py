#!/usr/bin/env python3
"""Power bump array of the top, as feed points for the IR-drop analysis."""

import argparse
import sys


def centred_origin(size, args):
    # Centre the array: as many bumps as fit with their pads inside the die.
    count = int((size - args.pad) // args.pitch) + 1
    return (size - (count - 1) * args.pitch) / 2


def bump_array(args):
    bumps = []
    column = 0
    x = args.x0
    while x <= args.width - args.pad / 2:
        row = 0
        y = args.y0
        while y <= args.height - args.pad / 2:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps.append((net, column, row, x, y))
            row += 1
            y += args.pitch
        column += 1
        x += args.pitch
    return bumps


def strap_offsets(args):
    # Centres of one rail's M9 straps through a bump column, from the column centre:
    # VDD's west of it, VSS's east, the first of each half a spacing from the centre.
    step = args.strap_width + args.strap_spacing
    return [args.strap_spacing / 2 + args.strap_width / 2 + index * step for index in range(args.strap_count)]


def pad_points(args, net, x, y):
    # Feed each bump over its pad: along every strap of its own rail that lies wholly
    # under the pad, every 2.5 um over the pad's length. The grid script centres the
    # straps on the bump columns in die coordinates.
    side = -1 if net == "VDD" else 1
    xs = [x + side * offset for offset in strap_offsets(args)
          if offset + args.strap_width / 2 <= args.pad / 2]
    if not xs:
        sys.exit("no strap lies wholly under a pad")
    steps = int(args.pad // 2.5)
    ys = [y - args.pad / 2 + index * args.pad / steps for index in range(steps + 1)]
    return [(px, py) for px in xs for py in ys]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die-area", required=True, help="die as 'x0 y0 x1 y1' in um")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=25.0)
    parser.add_argument("--strap-width", type=float, default=2.0)
    parser.add_argument("--strap-spacing", type=float, default=1.0)
    parser.add_argument("--strap-count", type=int, default=6, help="straps of each rail through a bump column")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--csv", help="also write the bump list here")
    parser.add_argument("--output", required=True, help="TOML fragment for [power]")
    args = parser.parse_args()
    args.width, args.height = [float(value) for value in args.die_area.split()[2:4]]
    args.x0 = centred_origin(args.width, args)
    args.y0 = centred_origin(args.height, args)

    bumps = bump_array(args)
    if not bumps:
        sys.exit("no bump fits the die")

    lines = [f"# {len(bumps)} bumps at {args.pitch:g} um, each fed over its {args.pad:g} um pad on its own rail's "
             f"{args.strap_width:g} um {args.layer} straps, written by flow/alkes_mms/bumps.py", "[power]"]
    for net in ("VDD", "VSS"):
        points = []
        for bump_net, _, _, x, y in bumps:
            if bump_net == net:
                points += pad_points(args, net, x, y)
        body = ",\n  ".join(f'["{args.layer}", {px:.3f}, {py:.3f}]' for px, py in points)
        lines.append(f"sources.{net} = [\n  {body},\n]")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")

    if args.csv:
        with open(args.csv, "w") as out:
            out.write("net,column,row,x_um,y_um\n")
            for net, column, row, x, y in bumps:
                out.write(f"{net},{column},{row},{x:.3f},{y:.3f}\n")

    columns = max(bump[1] for bump in bumps) + 1
    rows = max(bump[2] for bump in bumps) + 1
    vdd = sum(1 for bump in bumps if bump[0] == "VDD")
    print(f"bumps: {columns} x {rows}, {vdd} VDD and {len(bumps) - vdd} VSS, "
          f"{len(pad_points(args, 'VDD', 0, 0))} feed points each, written to {args.output}")


if __name__ == "__main__":
    main()
