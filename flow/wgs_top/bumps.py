"""Prints the [power] sources of signoff/wgs_top.toml: one bump a rail every 50 um.

Each bump sits where a rail's M9 strap crosses its M8 strap (flow/wgs_top/pdn.tcl: 1.6 um
straps, 50 um pitch, VDD from 24.48 um and VSS from 49.48 um on a 765 x 333.72 um die).
"""

WIDTH, HEIGHT = 765.0, 333.72
PITCH, STRAP = 50.0, 1.6
FIRST = {"VDD": 24.48, "VSS": 49.48}


def centres(first, limit):
    position = first + STRAP / 2
    while position + STRAP / 2 <= limit:
        yield round(position, 3)
        position += PITCH


def main():
    print("[power]")
    for net, first in FIRST.items():
        points = [f'["M9", {x}, {y}]' for x in centres(first, WIDTH) for y in centres(first, HEIGHT)]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 6):
            print("  " + ", ".join(points[start:start + 6]) + ",")
        print("]")


if __name__ == "__main__":
    main()
