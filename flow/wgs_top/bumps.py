"""Prints the [power] sources of signoff/wgs_top.bumps.toml: one bump a rail every 50 um.

Each bump's column is a rail's pair of M9 straps (flow/wgs_top/pdn.tcl: two 1.6 um straps a rail,
their centres 2.8 um either side of the bump's, 50 um pitch, the columns of VDD from 25.28 um
and of VSS from 50.28 um on an 868 x 251.16 um die). The rows of VDD start at 12.78 um and those
of VSS at 37.78 um, so that either rail has five rows and a row in both the south band and the
north strip.

A bump is a pad of PAD um a side on the top metal, which touches every M9 strap of its rail
beneath it. Its source points lie on those straps, STEP um apart along each strap, within the
pad. The layout draws no pad: the points stand for its contact.
"""

WIDTH, HEIGHT = 868.0, 251.16
PITCH, STRAP, BUNDLE = 50.0, 1.6, 2.8
COLUMN = {"VDD": 25.28, "VSS": 50.28}
ROW = {"VDD": 12.78, "VSS": 37.78}
PAD, STEP = 16.0, 3.5


def columns(first, limit):
    position = first
    while position + BUNDLE + STRAP / 2 <= limit:
        yield round(position, 3)
        position += PITCH


def rows(first, limit):
    position = first
    while position + PAD / 2 <= limit:
        yield round(position, 3)
        position += PITCH


def pad_points(x, y):
    """Points on the two M9 straps under a pad centred at (x, y)."""
    half = int((PAD / 2 - STRAP / 2) // STEP)
    for dx in (-BUNDLE, BUNDLE):
        for k in range(-half, half + 1):
            yield round(x + dx, 3), round(y + k * STEP, 3)


def main():
    print("[power]")
    for net in COLUMN:
        points = [f'["M9", {px}, {py}]'
                  for x in columns(COLUMN[net], WIDTH) for y in rows(ROW[net], HEIGHT)
                  for px, py in pad_points(x, y)]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 6):
            print("  " + ", ".join(points[start:start + 6]) + ",")
        print("]")


if __name__ == "__main__":
    main()
