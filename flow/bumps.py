#!/usr/bin/env python3
"""Supply feed points of a bump array over the die, as sign-off power sources."""

import argparse

# Bump array at the chip's bump pitch
# The pitch is release 1.0's die over five columns and four rows, and release 1.0 sits with its
# south-west corner on the array's origin. The depth-4 part keeps that place, since its grid counts
# from the same core origin. A part may sit elsewhere on the array (--at): every pad that lies
# wholly over its die then feeds it, and a pad's net follows its place in the chip's checkerboard.
PAD = 16.0
COLUMNS = 5
ROWS = 4
PITCH_X = 189.54 / COLUMNS
PITCH_Y = 120.42 / ROWS
FEEDS = (-6.0, 0.0, 6.0)

# M9 straps of the power grid (flow/pdn.tcl), counted from the core origin
CORE_ORIGIN = 2.16
STRAP_WIDTH = 1.6
STRAP_PITCH = 10.8
STRAP_START = {"VSS": 2.0, "VDD": 2.0 + STRAP_WIDTH + 1.0}


def straps(net, core_width, pitch=STRAP_PITCH):
    """Centre lines of one net's M9 straps."""
    x = CORE_ORIGIN + STRAP_START[net]
    lines = []
    while x + STRAP_WIDTH / 2 <= CORE_ORIGIN + core_width:
        lines.append(round(x, 3))
        x += pitch
    return lines


def pads_over(die_w, die_h, at_x, at_y):
    """Array places (column, row) of the pads wholly over a die whose corner is at (at_x, at_y)."""
    places = []
    for row in range(-2, ROWS + 8):
        for column in range(-2, COLUMNS + 8):
            x = (column + 0.5) * PITCH_X - at_x
            y = (row + 0.5) * PITCH_Y - at_y
            if PAD / 2 <= x <= die_w - PAD / 2 and PAD / 2 <= y <= die_h - PAD / 2:
                places.append((column, row))
    return places


def feed_points(die_w, die_h, margin, at=(0.0, 0.0), pitch=STRAP_PITCH):
    """Feed points of each net: every strap of the pad's net wholly under the pad, three a strap."""
    core_width = die_w - 2 * margin
    at_x, at_y = at
    places = pads_over(die_w, die_h, at_x, at_y)
    if at == (0.0, 0.0) and len(places) != COLUMNS * ROWS:
        raise SystemExit(f"bumps: the array does not fit the die {die_w} x {die_h} um")
    if not places:
        raise SystemExit(f"bumps: no pad lies wholly over the die {die_w} x {die_h} um at {at_x}, {at_y}")
    points = {"VDD": [], "VSS": []}
    for row in sorted({row for _, row in places}):
        y = round((row + 0.5) * PITCH_Y - at_y)
        for column in sorted(column for column, pad_row in places if pad_row == row):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            centre = (column + 0.5) * PITCH_X - at_x
            reach = PAD / 2 - STRAP_WIDTH / 2
            for x in straps(net, core_width, pitch):
                if abs(x - centre) <= reach:
                    points[net] += [["M9", x, y + feed] for feed in FEEDS]
    return points


def toml_list(name, points):
    lines = [f"sources.{name} = ["]
    for start in range(0, len(points), 4):
        row = ", ".join(f'["{layer}", {x:g}, {y:.1f}]' for layer, x, y in points[start:start + 4])
        lines.append(f"    {row},")
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--margin", type=float, default=2.16)
    parser.add_argument("--at", nargs=2, type=float, default=(0.0, 0.0), metavar=("X", "Y"),
                        help="the die's south-west corner on the bump array, from the array's origin")
    parser.add_argument("--strap-pitch", type=float, default=STRAP_PITCH, help="pitch of each net's M9 straps")
    args = parser.parse_args()
    points = feed_points(*args.die, args.margin, tuple(args.at), args.strap_pitch)
    for net in ("VDD", "VSS"):
        print(toml_list(net, points[net]))


if __name__ == "__main__":
    main()
